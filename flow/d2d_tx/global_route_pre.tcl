# legaliser reach inside the global-route step
# The repeaters that the resizer puts on the nets between the edge ports and the spine land on
# the straight line between them, which crosses a partition, and the flow's legalisation after
# the repair looks only 500 sites and 100 rows around each. The reach is given in microns, and
# covers a partition's width.
if {[info commands ::detailed_placement_default] eq ""} {
  rename ::detailed_placement ::detailed_placement_default
  proc ::detailed_placement {args} {
    ::detailed_placement_default -max_displacement {150 150} {*}$args
  }
}

# The resizer's margins serve placement, where wires are estimates. With them also at global
# route, the repair put six repeaters where the legaliser found no site within its reach
# (DPL-0036), so the repair on global-route wires goes without them, as on the seventh run.
set ::env(SLEW_MARGIN) 0
set ::env(CAP_MARGIN) 0
