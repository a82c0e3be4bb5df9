# Soft placement blockages over the channels between stacked partitions
#
# The top's own cells (about 8,600 um2 after synthesis) do not fit in the spine column at the
# placement density of 0.55, so global placement spilled spine logic into the channels between
# stacked partitions. On the eleventh run's first placement the channels filled with ingress
# and skid logic far from its fabric ports and registers; global routing then took 700 to
# 1,600 s instead of about 120 s, its overflow lay over the partitions (where only M6 and M7
# are free) and in the channels, and its wires read -255 to -336 ps of setup and -120 to
# -295 ps of hold where the placement had met both. A soft blockage keeps global placement
# out of each channel; the resizer and the legalizer may still put buffers there, which the
# clock arms and the lane-status nets along the channel need. The spine's placement density
# rises to PLACE_DENSITY to hold what the channels held.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set channels 0
foreach lower $partitions {
  foreach upper $partitions {
    if {[$lower xMin] != [$upper xMin] || [$lower yMax] >= [$upper yMin]} continue
    set blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
    $blockage setSoft
    incr channels
    puts [format "channel blockage: (%.2f, %.2f) to (%.2f, %.2f)" \
      [ord::dbu_to_microns [$lower xMin]] [ord::dbu_to_microns [$lower yMax]] \
      [ord::dbu_to_microns [$lower xMax]] [ord::dbu_to_microns [$upper yMin]]]
  }
}
if {$channels != 2} {
  error "channel blockage: $channels channels found between stacked partitions, 2 expected"
}

# Band under the fabric pins
#
# The 1,096 fabric pins enter the spine's top edge over 62 um, and their input buffers and
# ingress skid registers settle in the band below them. Global placement filled that band to
# the spine's density (65% of its top 20 um on the thirteenth run), and the clock tree step
# then added the fabric inputs' hold buffers there (233 um2), leaving 80% and 87% of cell area
# in its two top 10 um rows against 42% or less between 30 and 90 um. The router detoured the
# band's nets, and the port buffers, hold buffers and skid selects in it were the top's slew
# misses on the twelfth and thirteenth runs. A partial blockage over the band's 24 um and the
# spine's full width leaves global placement 75% of its sites, which at the placement density
# keeps the placed cells to about half the band, so that the hold buffers find room next to
# the registers they serve. Detailed placement ignores a soft blockage, so the resizer and the
# clock tree's buffers are free to use it.
# On a trial from the thirteenth run's floorplan, the band's two top 10 um rows held 52% and 50%
# after placement and 78% and 56% after the tree, the global route took 43 s instead of about
# 400 s, and no pin was over the slew limit on its wires before or after the hook's repairs.
set port_band_depth 24.0
set port_band_density 75
set dbu [$block getDbUnitsPerMicron]
set fabric_x {}
foreach bterm [$block getBTerms] {
  if {![string match fab_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend fabric_x [$box xMin] [$box xMax]
}
if {[llength $fabric_x] == 0} {
  error "port band: no fabric pins found"
}
set spine_left [[$block getCoreArea] xMin]
set spine_right [[$block getCoreArea] xMax]
foreach box $partitions {
  if {[$box xMax] <= [tcl::mathfunc::min {*}$fabric_x]} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } elseif {[$box xMin] >= [tcl::mathfunc::max {*}$fabric_x]} {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
set band_top [[$block getCoreArea] yMax]
set band_bottom [expr {$band_top - round($port_band_depth * $dbu)}]
set band [odb::dbBlockage_create $block $spine_left $band_bottom $spine_right $band_top]
$band setSoft
$band setMaxDensity $port_band_density
puts [format "port band blockage: (%.2f, %.2f) to (%.2f, %.2f), at most %d%% of its sites for global placement" \
  [ord::dbu_to_microns $spine_left] [ord::dbu_to_microns $band_bottom] \
  [ord::dbu_to_microns $spine_right] [ord::dbu_to_microns $band_top] $port_band_density]
