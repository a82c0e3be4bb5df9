set ::clock_tree_built 1
source $::env(TX_HOOKS)/partition_clock.tcl
source $::env(TX_SDC)
estimate_parasitics -placement

proc arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner]]
}

# register clock pins below a clock net, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set next [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
      if {[llength $next]} {
        lappend sinks {*}[clock_sinks $next]
      }
    } elseif {[get_property $pin lib_pin_name] eq "CLK" && ![string match ICG* $master]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    if {![catch {arrival $pin slow} time]} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Delay stages go in at the root of a branch until the mean arrival of its
# registers lies within one stage of the target.
proc match_branch {net target} {
  set name [get_full_name $net]
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
  lassign [$driver getLocation] x y
  for {set stage 0} {$stage < 24} {incr stage} {
    set sinks [clock_sinks [get_nets $name]]
    set mean [mean_arrival $sinks]
    puts [format "%s: %d registers, mean arrival %.1f ps, target %.1f ps" $name [llength $sinks] $mean $target]
    if {$target - $mean < 12.0} {
      return
    }
    insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 0.27 * ($stage + 1)}]] \
      -buffer_name branch_delay_$stage -net_name branch_clock_$stage
    estimate_parasitics -placement
  }
}

source $::env(TX_HOOKS)/clock_arms.tcl

# gated branches brought to the rest of the spine
# The tree builder balances each gated net on its own, and its registers came
# out about 100 ps ahead of the others, which broke hold on the scan chains.
set ungated [mean_arrival [clock_sinks [get_nets clk_core_spine]]]
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  match_branch [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]] $ungated
}

# spine tree brought to the partitions' registers
# The spine's registers should see the clock when the partitions' registers do,
# which is the tap arrival plus the middle of the partition's own tree.
match_branch [get_nets clk_core_spine] [expr {[arrival [get_pins u_link0/clk_core] slow] + [partition_insertion]}]
source $::env(TX_HOOKS)/clock_balance.tcl
detailed_placement

source $::env(TX_HOOKS)/edge_margin.tcl

# port budgets follow the tree
source $::env(TX_SDC)
partition_edge_margin
estimate_parasitics -placement
repair_timing_helper

# scan shift hold
# The functional constraints hold scan_en low, which takes the hold checks off
# the scan inputs, so hold is repaired once more under the shift constraints.
source $::env(TX_SHIFT_SDC)
partition_edge_margin
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(TX_SDC)

# with the pins fixed at their planned places, one hold buffer found no free site within the
# default reach of 500 sites and 100 rows. The reach is given in microns, and this one spans
# the die.
detailed_placement -max_displacement {1500 300}
check_placement -verbose
