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
