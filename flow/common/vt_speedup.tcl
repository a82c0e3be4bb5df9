# Setup and slew repair on the routed database by threshold voltage alone.
#
# The three flavours of a cell share one footprint and pin layout, so a cell on a failing
# setup path, or the driver of a pin over the slew limit, can take the SLVT master without any
# change to placement or routing. Run once with VT_CORNER=slow, which swaps the cells of the
# worst paths and the drivers of slew misses and writes the swap list, and then with
# VT_CORNER=fast, which takes back every swap on a path that misses hold at the fast corner
# and writes the database (with VT_FAST_SLEW=1 it also swaps the drivers of the fast corner's
# slew misses). Each corner is read in a session of its own, on the routed parasitics.
set corner $::env(VT_CORNER)
set output $::env(VT_OUTPUT_ODB)
set swap_list [file rootname $output].speedup
set margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)

foreach library $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
  read_liberty $library
}
read_db $::env(VT_INPUT_ODB)
read_spef $::env(VT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc flavour {name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base tag]} {
    return [list $base $tag]
  }
  return {}
}

# Cells of a path's data part: the timer lists the path from its endpoint back to its start
# and on through the launching register's clock, so the list ends at the first register or port.
proc data_cells {pins} {
  set names {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} break
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] findMTerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} break
    lappend names [get_full_name [$pin instance]]
  }
  return [lsort -unique $names]
}

proc report {label} {
  puts [format "%s: setup WNS %.2f ps TNS %.2f ps, hold WNS %.2f ps, slew violations %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]]
}

if {$corner eq "slow"} {
  report "SS before"
  set swaps {}
  for {set round 0} {$round < 20} {incr round} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $margin} break
    set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
      -slack_max $margin]
    # the paths' cells first: a swap invalidates the paths that the timer returned
    set names {}
    set gates {}
    foreach path $paths {
      foreach name [data_cells [lrange [[$path path] pins] 1 end]] {
        dict set names $name 1
      }
      set end [sta::sta_to_db_inst [[$path pin] instance]]
      if {[string match ICG* [[$end getMaster] getName]] && [string match */ENA [get_full_name [$path pin]]]} {
        dict set gates [$end getName] 1
      }
    }
    set swapped 0
    foreach name [dict keys $names] {
      set inst [sta::sta_to_db_inst [sta::find_instance $name]]
      if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} continue
      set master [$inst getMaster]
      lassign [flavour [$master getName]] base tag
      if {$tag eq "" || $tag eq "SL"} continue
      # cells on the clock network keep their master
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked} continue
      set faster [[ord::get_db] findMaster ${base}SL]
      if {$faster eq "NULL" || [get_lib_cells -quiet */${base}SL] eq ""} continue
      $inst swapMaster $faster
      dict set swaps [$inst getName] [list [$master getName] ${base}SL]
      incr swapped
    }
    # A clock gate whose enable misses setup takes SLVT itself, which cuts the enable's setup
    # time. On the eighteenth run the FIFO's gates sit 177 ps early in the tree, and their
    # enables from flit_valid missed by 3.3 ps with every cell of the path already SLVT; the
    # gates' faster flavour gave +15.8 ps. Every gate on the same clock net takes it too, since
    # the faster gate also clocks its registers earlier: with three of the six FIFO gates
    # swapped, a scan path between two entries missed hold at FF by 0.64 ps, and with all six
    # hold stayed at +2.2 ps. The gates of one bank, whose names differ only in their indices,
    # take it together too, wherever the tree put them: on the nineteenth run five of the six
    # FIFO gates shared a clock net and took SLVT, and the sixth, on another net, stayed RVT, so
    # its entry clocked later than the rest and its flit inputs missed hold at FF by 6.6 ps.
    foreach name [dict keys $gates] {
      set net [[[$block findInst $name] findITerm CLK] getNet]
      foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          dict set gates [[$iterm getInst] getName] 1
        }
      }
      set bank [regsub -all {\\?\[[0-9]+\\?\]} $name {[]}]
      foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] &&
            [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[]}] eq $bank} {
          dict set gates [$inst getName] 1
        }
      }
    }
    foreach name [dict keys $gates] {
      set inst [$block findInst $name]
      if {[dict exists $swaps $name]} continue
      set master [$inst getMaster]
      lassign [flavour [$master getName]] base tag
      if {$tag eq "" || $tag eq "SL"} continue
      set faster [[ord::get_db] findMaster ${base}SL]
      if {$faster eq "NULL" || [get_lib_cells -quiet */${base}SL] eq ""} continue
      $inst swapMaster $faster
      dict set swaps $name [list [$master getName] ${base}SL]
      incr swapped
    }
    report "SS round $round, $swapped swaps"
    if {$swapped == 0} break
  }
  # drivers of pins over the slew limit, in rounds, while the count falls
  for {set round 0} {$round < 5} {incr round} {
    set before [sta::max_slew_violation_count]
    if {$before == 0} break
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers {}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL" || [$pin is_top_level_port]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [$driver instance]] 1
      }
    }
    set swapped 0
    foreach name [dict keys $drivers] {
      set inst [sta::sta_to_db_inst [sta::find_instance $name]]
      if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} continue
      set master [$inst getMaster]
      lassign [flavour [$master getName]] base tag
      if {$tag eq "" || $tag eq "SL"} continue
      set faster [[ord::get_db] findMaster ${base}SL]
      if {$faster eq "NULL" || [get_lib_cells -quiet */${base}SL] eq ""} continue
      $inst swapMaster $faster
      dict set swaps [$inst getName] [list [$master getName] ${base}SL]
      incr swapped
    }
    report "SS slew round $round, $swapped drivers swapped"
    if {$swapped == 0 || [sta::max_slew_violation_count] >= $before} break
  }
  set file [open $swap_list w]
  dict for {name masters} $swaps {
    puts $file [list $name {*}$masters]
  }
  close $file
  report "SS after [dict size $swaps] swaps"
  write_db $output
  exit 0
}

# fast corner: take back the swaps on paths that miss hold
set swaps {}
set file [open $swap_list]
foreach line [split [string trim [read $file]] "\n"] {
  if {[llength $line] == 3} {
    dict set swaps [lindex $line 0] [lrange $line 1 2]
  }
}
close $file
report "FF with [dict size $swaps] swaps"
for {set round 0} {$round < 10} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_margin} break
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    foreach name [data_cells [lrange [[$path path] pins] 1 end]] {
      dict set names $name 1
    }
  }
  set taken 0
  foreach name [dict keys $names] {
    set inst [sta::sta_to_db_inst [sta::find_instance $name]]
    if {$inst eq "NULL" || ![dict exists $swaps [$inst getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $swaps [$inst getName]] 0]]
    dict unset swaps [$inst getName]
    incr taken
  }
  report "FF round $round, $taken swaps taken back"
  if {$taken == 0} break
}
# With VT_FAST_SLEW=1, drivers of pins over the fast corner's own slew limit (lower than the
# slow corner's) take the SLVT master too; a swap that leaves hold below the margin and worse
# than before it is taken back.
proc slew_drivers {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL" || [$pin is_top_level_port]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [$driver instance]] 1
    }
  }
  return [dict keys $drivers]
}
if {[info exists ::env(VT_FAST_SLEW)] && $::env(VT_FAST_SLEW)} {
  for {set round 0} {$round < 3} {incr round} {
    set before [sta::max_slew_violation_count]
    if {$before == 0} break
    set swapped 0
    foreach name [slew_drivers] {
      set inst [sta::sta_to_db_inst [sta::find_instance $name]]
      if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} continue
      set master [$inst getMaster]
      lassign [flavour [$master getName]] base tag
      if {$tag eq "" || $tag eq "SL"} continue
      set faster [[ord::get_db] findMaster ${base}SL]
      if {$faster eq "NULL" || [get_lib_cells -quiet */${base}SL] eq ""} continue
      set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
      $inst swapMaster $faster
      set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
      if {$hold_after < $hold_margin && $hold_after < $hold_before} {
        $inst swapMaster $master
        puts "FF slew: $name kept [$master getName], hold WNS would fall to [format %.2f $hold_after] ps"
        continue
      }
      dict set swaps [$inst getName] [list [$master getName] ${base}SL]
      puts "FF slew: $name [$master getName] -> ${base}SL"
      incr swapped
    }
    report "FF slew round $round, $swapped drivers swapped"
    if {$swapped == 0 || [sta::max_slew_violation_count] >= $before} break
  }
}
set file [open $swap_list w]
dict for {name masters} $swaps {
  puts $file [list $name {*}$masters]
}
close $file
report "FF after, [dict size $swaps] swaps kept"
write_db $output
