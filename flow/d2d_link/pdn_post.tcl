# No cells under the strap via stacks where the port registers crowd.
#
# Each M5 strap pair of the core grid has an M2 to M5 via stack at every rail crossing, which
# fills M3 and M4 beside the pins of any cell placed under it. The port registers are pulled
# into their regions after global placement, and those that the placer left outside stand in
# a column along the region's inner edge, which the legalizer packs to nearly full density.
# The eighteenth run's route markers all lay at the strap pair in the spine port band, and with
# that pair kept free the nineteenth run's lay at the pair on the flit regions' inner edge.
# Removing the stacks instead took the block's drop over its 1% (1.13% on VDD and 1.37% on VSS
# on the eighteenth run's database). So a placement blockage, PDN_KEEPOUT_UM wider on either
# side, keeps cells from under every strap pair that crosses the spine port band, from the
# core's bottom edge to the top of the spine regions, and from under the pair that crosses the
# inner edge of the flit regions, over their height.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set margin [expr {round($::env(PDN_KEEPOUT_UM) * $micron)}]
set core [$block getCoreArea]

proc region_band {block pattern} {
    set band {}
    foreach region [$block getRegions] {
        if {![string match $pattern [$region getName]]} continue
        foreach box [$region getBoundaries] {
            set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$band eq {}} {
                set band $edges
                continue
            }
            set band [list [expr {min([lindex $band 0], [lindex $edges 0])}] [expr {min([lindex $band 1], [lindex $edges 1])}] \
                [expr {max([lindex $band 2], [lindex $edges 2])}] [expr {max([lindex $band 3], [lindex $edges 3])}]]
        }
    }
    if {$band eq {}} {
        error "pdn_post: no $pattern port register region in the floorplan"
    }
    return $band
}

# strap pairs as x ranges, both nets together
set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            if {[$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax] - $micron} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set pairs {}
foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap x0 x1
    if {$pairs ne {} && $x0 - [lindex $pairs end 1] < round(0.5 * $micron)} {
        lset pairs end 1 [expr {max([lindex $pairs end 1], $x1)}]
    } else {
        lappend pairs [list $x0 $x1]
    }
}

# spine band: every pair across it; flit band: the pair across its inner edge
lassign [region_band $block spine_*] spine_x0 spine_y0 spine_x1 spine_y1
lassign [region_band $block flit_*] flit_x0 flit_y0 flit_x1 flit_y1
set keepouts {}
foreach pair $pairs {
    lassign $pair x0 x1
    if {$x1 > $spine_x0 && $x0 < $spine_x1} {
        lappend keepouts [list $x0 [$core yMin] $x1 $spine_y1]
    }
    if {$x1 >= $flit_x0 && $x0 <= $flit_x0} {
        lappend keepouts [list $x0 $flit_y0 $x1 $flit_y1]
    }
}
if {[llength $keepouts] < 2} {
    error "pdn_post: expected strap pairs across the spine band and the flit regions' edge, found [llength $keepouts]"
}

# on the site grid, widened outwards
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set origin [$core xMin]
foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    set left [expr {$origin + (($x0 - $margin - $origin) / $site_width) * $site_width}]
    set right [expr {$origin + (($x1 + $margin - $origin + $site_width - 1) / $site_width) * $site_width}]
    odb::dbBlockage_create $block $left $y0 $right $y1
    puts [format "pdn_post: placement blockage under the strap pair at %.3f to %.3f um: %.3f %.3f %.3f %.3f um" \
        [expr {$x0 / double($micron)}] [expr {$x1 / double($micron)}] \
        {*}[lmap value [list $left $y0 $right $y1] {expr {$value / double($micron)}}]]
}
