# No cells under the strap via stacks in the band of spine port registers.
#
# The spine ports enter the inner edge on every second M4 track below the flit port, and their
# registers are held in the spine_* regions along that edge. One M5 strap pair of the core grid
# runs through those regions, and its M2 to M5 via stacks, one at each rail crossing, fill M3
# and M4 beside the pins of any cell placed under them: the eighteenth run's full route left
# all of its 4 markers there, and the route repair 3. Removing the stacks in the band was tried
# on that run's database and took the block's drop over its 1% (1.13% on VDD, 1.37% on VSS), so
# the stacks stay, and a placement blockage keeps cells out from under each strap pair that
# crosses a spine region, from the core's bottom edge to the top of the regions, with
# PDN_KEEPOUT_UM on either side. The regions are made deeper to keep their room (spine depth in
# scripts/floorplan_link.py).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set margin [expr {round($::env(PDN_KEEPOUT_UM) * $micron)}]

set band {}
foreach region [$block getRegions] {
    if {![string match spine_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$band eq {}} {
            set band $edges
        } else {
            lassign $band x0 y0 x1 y1
            set band [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
                [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
        }
    }
}
if {$band eq {}} {
    error "pdn_post: no spine_* port register region in the floorplan"
}
lassign $band band_x0 band_y0 band_x1 band_y1
set core [$block getCoreArea]
set band_y0 [$core yMin]

# strap pairs: the M5 straps of both nets whose centres lie within one pitch's pair width
set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            if {[$box xMax] > $band_x0 && [$box xMin] < $band_x1 && [$box yMin] <= $band_y0 && [$box yMax] >= $band_y1} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
}
if {$straps eq {}} {
    error "pdn_post: no M5 strap crosses the spine port band"
}
set straps [lsort -integer -index 0 $straps]
set columns {}
foreach strap $straps {
    lassign $strap x0 x1
    if {$columns ne {} && $x0 - [lindex $columns end 1] < round(0.5 * $micron)} {
        lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
    } else {
        lappend columns [list $x0 $x1]
    }
}

# on the site grid, widened outwards
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set origin [$core xMin]
foreach column $columns {
    lassign $column x0 x1
    set left [expr {$origin + (($x0 - $margin - $origin) / $site_width) * $site_width}]
    set right [expr {$origin + (($x1 + $margin - $origin + $site_width - 1) / $site_width) * $site_width}]
    set blockage [odb::dbBlockage_create $block $left $band_y0 $right $band_y1]
    puts [format "pdn_post: placement blockage under the strap pair at %.3f to %.3f um: %.3f %.3f %.3f %.3f um" \
        [expr {$x0 / double($micron)}] [expr {$x1 / double($micron)}] \
        {*}[lmap value [list $left $band_y0 $right $band_y1] {expr {$value / double($micron)}}]]
}
