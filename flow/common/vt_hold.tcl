# Hold repair on the routed database by threshold voltage alone.
#
# A cell on a path that misses hold at the fast corner takes the next slower flavour (SLVT to
# LVT, LVT to RVT), which shares its footprint, so placement and routing stay. VT_CORNER=fast
# makes the swaps and writes their list; VT_CORNER=slow then takes back every swap on a path
# that no longer meets setup with VT_SETUP_MARGIN. Each corner is read in a session of its own.
# A failing path with no cell that can be slowed has its launching register slowed instead.
set corner $::env(VT_CORNER)
set output $::env(VT_OUTPUT_ODB)
set swap_list [file rootname $output].slowdown
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)

foreach library $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
  read_liberty $library
}
read_db $::env(VT_INPUT_ODB)
read_spef $::env(VT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VT_SDC)
set_propagated_clock [all_clocks]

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

# The register that launches a path: the first clocked cell that the timer's list reaches.
proc launch_register {pins} {
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      return ""
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      return [get_full_name [$pin instance]]
    }
  }
  return ""
}

proc report {label} {
  puts [format "%s: setup WNS %.2f ps, hold WNS %.2f ps TNS %.2f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

if {$corner eq "fast"} {
  report "FF before"
  set swaps {}
  for {set round 0} {$round < 3} {incr round} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_margin} break
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
      set pins [lrange [[$path path] pins] 1 end]
      set cells [data_cells $pins]
      foreach name $cells {
        dict set names $name 1
      }
      # A path with no cell between its registers, such as a scan input fed straight from the
      # chain's previous register, can only be slowed at its launching register. On the
      # nineteenth run's partition the scan input of u_retry/active, clocked 35 ps after
      # token_seq[0] that feeds it, missed hold at FF by 0.7 ps.
      set slowable 0
      foreach name $cells {
        if {[regexp {_ASAP7_75t_(SL|L)$} [[[sta::sta_to_db_inst [sta::find_instance $name]] getMaster] getName]]} {
          set slowable 1
        }
      }
      if {!$slowable && [set register [launch_register $pins]] ne ""} {
        dict set names $register 1
      }
    }
    set swapped 0
    foreach name [dict keys $names] {
      set inst [sta::sta_to_db_inst [sta::find_instance $name]]
      if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} continue
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> base tag]} continue
      set slower ${base}[dict get {SL L L R} $tag]
      if {[[ord::get_db] findMaster $slower] eq "NULL" || [get_lib_cells -quiet */$slower] eq ""} continue
      $inst swapMaster [[ord::get_db] findMaster $slower]
      dict set swaps [$inst getName] [list [$master getName] $slower]
      incr swapped
    }
    report "FF round $round, $swapped swaps"
    if {$swapped == 0} break
  }
} else {
  set swaps {}
  if {[file exists $swap_list]} {
    set file [open $swap_list]
    foreach line [split [string trim [read $file]] "\n"] {
      if {[llength $line] == 3} {
        dict set swaps [lindex $line 0] [lrange $line 1 2]
      }
    }
    close $file
  }
  report "SS with [dict size $swaps] swaps"
  for {set round 0} {$round < 10} {incr round} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_margin} break
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $setup_margin] {
      set pins [lrange [[$path path] pins] 1 end]
      # the path's cells, and the registers at both its ends, whose flavour sets the launch's
      # clock-to-output and the capture's setup time
      set ends [list [launch_register $pins]]
      if {![[$path pin] is_top_level_port]} {
        lappend ends [get_full_name [[$path pin] instance]]
      }
      foreach name [concat [data_cells $pins] $ends] {
        if {$name ne ""} {
          dict set names $name 1
        }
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
    report "SS round $round, $taken swaps taken back"
    if {$taken == 0} break
  }
}

set file [open $swap_list w]
dict for {name masters} $swaps {
  puts $file [list $name {*}$masters]
}
close $file
report "[dict get {fast FF slow SS} $corner] after, [dict size $swaps] swaps"

# With VT_HOLD_PINS, the endpoints still under VT_HOLD_PIN_MARGIN once the swaps are done are listed
# for the buffer repair (flow/common/buffer_eco.tcl), which puts a delay buffer in front of each.
# The fast corner writes them with their hold slack, in a session of its own, since a session
# with both corners loaded reads the fast corner's hold wrong; the slow corner keeps those whose
# setup slack leaves VT_HOLD_PIN_SETUP ps for the buffer.
if {[info exists ::env(VT_HOLD_PINS)] && $::env(VT_HOLD_PINS) ne ""} {
  if {$corner eq "fast"} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $::env(VT_HOLD_PIN_MARGIN)] {
      if {[[$path pin] is_top_level_port]} continue
      lappend pins [list [get_full_name [$path pin]] [format %.2f [sta::time_sta_ui [$path slack]]]]
    }
  } else {
    set pins {}
    set file [open $::env(VT_HOLD_PINS)]
    foreach line [split [string trim [read $file]] "\n"] {
      if {[llength $line] != 2} continue
      lassign $line name hold
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL"} {
        error "vt hold: no pin $name"
      }
      set setup [sta::time_sta_ui [get_property $pin slack_max]]
      if {$setup < $::env(VT_HOLD_PIN_SETUP)} {
        puts "hold pin $name ($hold ps) left without a buffer: setup slack [format %.2f $setup] ps"
        continue
      }
      lappend pins $line
    }
    close $file
  }
  set file [open $::env(VT_HOLD_PINS) w]
  foreach line $pins {
    puts $file $line
  }
  close $file
  puts "[dict get {fast FF slow SS} $corner]: [llength $pins] hold pins for the buffer repair"
}
write_db $output
