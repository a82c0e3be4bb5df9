# The spine ports' register bands at the foot of the inner edge ran one or two
# horizontal tracks over at the stock 25%. M4 and M5 are offered a little more;
# offered whole, they let the global router put more wire into those bands than
# the detailed router could place.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15

# M5 obstruction along each SRAM pin edge
#
# The retry-store SRAM's view obstructs all of M4 over the macro and leaves M5 open, and its
# supply bars on M4 stop 48 nm inside the pin edge. Where no core strap crosses the macro near
# its pin edge (the MY-oriented banks 1 and 3), the router took M5 tracks over the macro's
# edge: on the sixth pass net3603 ran on M5 0.12 um inside g_bank[3] and stepped through the
# macro's M4; in a trial with another placement a net dropped a via 20 nm inside g_bank[1]
# onto its pin, and the via's M4 reached the supply bar. Both stayed until the last pass. M5
# is obstructed from 0.25 um inside each pin edge to 0.1 um outside it, over the macro's
# height, so that the router reaches each pin on M4 from outside and puts its via far enough
# out that the via's M4 does not reach back over the edge. The obstructions go in before
# global routing, so that placement and the tree are those of the sixth pass.
#
# They are a trial, not part of the flow: set PIN_EDGE_OBSTRUCTION=1 on make's command line.
# On the seventh pass they removed the markers at the pin edges, and the router then left 8
# markers at the strap column beside the flit regions in place of the sixth pass's 1
# (runs/d2d_link_seventh_pass.rst), so the sixth pass, with 4, stays the partition's result.
proc pin_edge_obstructions {inside outside} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set inside [expr {round($inside * $micron)}]
    set outside [expr {round($outside * $micron)}]
    set layer [[[ord::get_db] getTech] findLayer M5]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        # the retry-store SRAM has its pins on its left edge; MY puts them on the right
        if {[$inst getOrient] == "MY"} {
            set x0 [expr {[$box xMax] - $inside}]
            set x1 [expr {[$box xMax] + $outside}]
        } else {
            set x0 [expr {[$box xMin] - $outside}]
            set x1 [expr {[$box xMin] + $inside}]
        }
        odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
        incr count
    }
    if {$count == 0} {
        error "pin edge obstructions: no SRAM found"
    }
    puts [format "pin edge obstructions: M5 from %.3f um inside to %.3f um outside the pin edges of %d SRAMs" \
        [expr {$inside / double($micron)}] [expr {$outside / double($micron)}] $count]
}
if {[info exists ::env(PIN_EDGE_OBSTRUCTION)] && $::env(PIN_EDGE_OBSTRUCTION)} {
    pin_edge_obstructions 0.25 0.1
}
