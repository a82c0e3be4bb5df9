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

# top mesh
# M8 straps of each rail every 4 um, half the width of the M9 straps: the partitions' M5
# straps are joined to M8 only where they cross it, and with a strap every 8 um the current
# of the SRAM row crowded into few stacks (3.5% drop on VDD at the seventh run's layout,
# with each partition's current drawn where its cells lie; 1.4% with the straps every 4 um)
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 1.2 -pitch 4.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# The stacks from the M5 straps to the 1.6 um M8 straps keep six cut rows, so that their
# M6 pads stay under the deck's 640 nm limit on M6 width (M6.W.2): a full stack gave
# 1.57 um pads.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions, joined from the mesh to their M5 supply pins
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
define_pdn_grid -name partitions -macro -instances $partitions -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
