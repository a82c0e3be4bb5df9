add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# spine edges from the partitions
set spine_left 0
set spine_right $die_width
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box xMax]] < $die_width / 2} {
    set spine_left [expr {max($spine_left, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set spine_right [expr {min($spine_right, [ord::dbu_to_microns [$box xMin]])}]
  }
}

# spine, channel and strip rails
# The spine's M5 straps start and end 1 um inside its edges, so that no rail beside a
# partition hangs from one strap 10 um away, and stand about 5.4 um apart: the 0.018 um
# rails between them carried most of the spine's drop at 10.8 um. The 4 um strips,
# whose short rows no other strap reaches, get a pair each of their own.
set strap_pair 0.312
set edge_gap 1.0
set strap_pitch 5.4
set spine_span [expr {$spine_right - $spine_left - 2 * $edge_gap - $strap_pair}]
set spine_gaps [expr {round($spine_span / $strap_pitch)}]
set m5_pitch [expr {round($spine_span / $spine_gaps * 1000) / 1000.0}]
set m5_offset [expr {fmod($spine_left + $edge_gap, $m5_pitch)}]
set strip_strap 1.5
set strip_offset [expr {$strip_strap - 0.096}]
set strip_pitch [expr {$die_width - 2 * $strip_offset - $strap_pair}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strip_pitch -offset $strip_offset

# partitions' supply pin middles, one row for the lower and one for the upper pair
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set middles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set low {}
  set high {}
  foreach shape [[$inst findITerm VSS] getGeometries] {
    set box [lindex $shape 1]
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  lappend middles [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2}]]
}
set middles [lsort -real -unique $middles]
if {[llength $middles] != 2} {
  utl::error FLW 20 "expected two rows of partition supply pins, found middles at $middles"
}

# top mesh
# M8 straps of each rail about every 2 um. The partitions' M5 supply pins are joined to M8
# only where they cross a strap of their rail, and sign-off draws each partition's current at
# the middle of its pins. With straps every 4 um the middles of the lower pair lay on a VDD
# strap and 2 um from a VSS strap, and on the twelfth run VSS read 2.42% there against 1.53%
# for VDD. The pitch divides the distance between the two rows of partitions, so that every
# copy meets the same pattern, and each row's middle lies halfway between a VSS and a VDD
# strap. The stacks down to M5 keep three cut rows, about as many cuts in all as six rows
# every 4 um gave, so that M6 over the partitions keeps its free tracks.
set rows_apart [expr {[lindex $middles 1] - [lindex $middles 0]}]
set m8_pitch [expr {round($rows_apart / round($rows_apart / 2.0) * 1000) / 1000.0}]
set m8_width 0.5
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
set m8_offset [expr {fmod([lindex $middles 0] - $m8_pitch / 4 - $core_bottom + 10 * $m8_pitch, $m8_pitch)}]
puts [format "M8 straps: pitch %.3f um, offset %.3f um, partition pin middles at %s" $m8_pitch $m8_offset $middles]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 3
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions, joined from the mesh to their M5 supply pins
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
define_pdn_grid -name partitions -macro -instances $partitions -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 3
