set block [ord::get_db_block]

# rows split at the fuse keep-out, 1 um short of it
# On the twelfth run a BUFx2 ended 0.15 um from the keep-out, whose obstructions cover M1 to
# M7, and the router could reach its input only with an M2 end 15 nm from the obstruction
# (the one marker left, net7505).
set keepout_gap [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set keepout [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax]} {
      continue
    }
    if {[$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set name [$row getName]
    set left_sites [expr {([$keepout xMin] - $keepout_gap - $x) / $pitch}]
    set right_x [expr {$x + (([$keepout xMax] + $keepout_gap - $x + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {([$box xMax] - $right_x) / $pitch}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_left $site $x $y $orient HORIZONTAL $left_sites $pitch
    odb::dbRow_create $block ${name}_right $site $right_x $y $orient HORIZONTAL $right_sites $pitch
  }
}

# taps and end caps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
