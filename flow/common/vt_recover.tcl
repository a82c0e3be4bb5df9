set started [clock seconds]
set corner [expr {[info exists ::env(VT_CORNER)] ? $::env(VT_CORNER) : "slow"}]
set output $::env(VT_OUTPUT_ODB)
set swap_list [file rootname $output].swaps

# one corner in each session
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
    read_liberty $library
}
read_db [expr {$corner eq "slow" ? $::env(VT_INPUT_ODB) : $output}]
set block [ord::get_db_block]

# parasitics
if {$::env(VT_SPEF) ne "none"} {
    read_spef $::env(VT_SPEF)
} else {
    if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
        source $::env(LAYER_PARASITICS_FILE)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
    }
    if {![grt::have_routes]} {
        error "no SPEF given and no global route guides in $::env(VT_INPUT_ODB)"
    }
    estimate_parasitics -global_routing
}

set ::clock_tree_built 1
read_sdc $::env(VT_SDC)
set_propagated_clock [all_clocks]

proc flavour {name} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base tag]} {
        return [list $base $tag]
    }
    return {}
}

proc slvt_share {} {
    set standard 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        incr standard
        if {[lindex [flavour [$master getName]] 1] eq "SL"} {
            incr slvt
        }
    }
    return [list $slvt $standard [expr {100.0 * $slvt / $standard}]]
}

proc timing_figures {label} {
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    puts [format "%-7s setup WNS %.2f ps, TNS %.2f ps, hold WNS %.2f ps, TNS %.2f ps, slew violations %d, capacitance violations %d" \
        $label $setup_wns $setup_tns $hold_wns $hold_tns [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return [list $setup_wns $hold_wns]
}

# fast corner hold of the result, then of the input with the swaps undone
if {$corner eq "fast"} {
    set swaps {}
    set file [open $swap_list]
    foreach line [split [string trim [read $file]] "\n"] {
        if {[llength $line] == 3} {
            lappend swaps $line
        }
    }
    close $file
    lassign [timing_figures "FF after"] - hold_after
    foreach swap $swaps {
        lassign $swap name before after
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $before]
    }
    lassign [timing_figures "FF before"] - hold_before
    puts [format "hold WNS at FF %.1f ps -> %.1f ps over %d swaps" $hold_before $hold_after [llength $swaps]]
    if {$hold_after < 0 && $hold_after < $hold_before} {
        puts "the swaps made hold at FF worse"
        exit 1
    }
    exit 0
}

lassign [slvt_share] slvt standard share_before
puts [format "SLVT before: %d of %d standard cells, %.2f%%" $slvt $standard $share_before]
lassign [timing_figures "SS before"] setup_before hold_before
set margin $::env(VT_SETUP_MARGIN)
set target $::env(VT_SLVT_TARGET)
set allowed [expr {int(floor($target * $standard / 100.0))}]

proc pin_slack {pin} {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        return 1e30
    }
    return $slack
}

# candidates with every pin off the clock network, most slack first
set candidates {}
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    lassign [flavour [$master getName]] base tag
    if {$tag ne "SL"} continue
    set held [$inst isDoNotTouch]
    set own {}
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} {
            set held 1
            break
        }
        lappend own [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend drivers [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            }
        }
    }
    if {$held} {
        incr skipped
        continue
    }
    set slack [tcl::mathfunc::min 1e30 {*}[lmap pin $own {pin_slack $pin}]]
    lappend candidates [list $inst $base $slack $own $drivers]
}
puts "SLVT cells on the clock network or marked dont_touch, left as they are: $skipped"

# swap and recheck the pins whose paths the swap can change: the cell's own pins, and the
# drivers of its inputs, whose other loads see the new input capacitance. A weaker output can
# also break a slew limit, so the violation count may not rise either.
set slew_violations [sta::max_slew_violation_count]
set swaps {}
set counts {R 0 L 0 refused 0}
set checked 0
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    if {$slvt <= $allowed} break
    lassign $candidate inst base slack own drivers
    if {$slack < $margin} break
    set pins [concat $own $drivers]
    set floors [lmap pin $pins {expr {min($margin, [pin_slack $pin])}}]
    set original [$inst getMaster]
    set taken ""
    foreach tag {R L} {
        set master [[ord::get_db] findMaster $base$tag]
        if {$master eq "NULL" || [get_lib_cells -quiet */$base$tag] eq ""} continue
        $inst swapMaster $master
        incr checked
        set kept 1
        foreach pin $pins floor $floors {
            if {[pin_slack $pin] < $floor} {
                set kept 0
                break
            }
        }
        if {$kept && [sta::max_slew_violation_count] <= $slew_violations} {
            set taken $tag
            break
        }
    }
    if {$taken eq ""} {
        $inst swapMaster $original
        dict incr counts refused
        continue
    }
    dict incr counts $taken
    lappend swaps [list [$inst getName] [$original getName] $base$taken]
    incr slvt -1
}
puts [format "swaps: %d to RVT, %d to LVT, %d refused, %d trials, %d s" \
    [dict get $counts R] [dict get $counts L] [dict get $counts refused] $checked [expr {[clock seconds] - $started}]]

lassign [slvt_share] slvt standard share_after
puts [format "SLVT after: %d of %d standard cells, %.2f%%" $slvt $standard $share_after]
lassign [timing_figures "SS after"] setup_after hold_after
puts [format "hold WNS at SS %.1f ps -> %.1f ps" $hold_before $hold_after]

# the masters share one footprint and pin layout, so routing and fill stay as they are
write_db $output
set file [open $swap_list w]
foreach swap $swaps {
    puts $file $swap
}
close $file

set failed 0
# compared in tenths of a ps, the resolution of the report
if {round(10 * $setup_after) < round(10 * min($margin, $setup_before))} {
    puts [format "setup WNS %.1f ps is below the margin of %s ps" $setup_after $margin]
    set failed 1
}
set ::env(VT_CORNER) fast
if {[catch {exec [info nameofexecutable] -no_splash -no_init -threads [thread_count] -exit [info script] >@ stdout 2>@ stderr}]} {
    set failed 1
}
if {$share_after > $target} {
    puts [format "SLVT share %.2f%% is above the target of %s%%" $share_after $target]
    set failed 1
}
puts [format "run time %d s" [expr {[clock seconds] - $started}]]
puts [format "VT RECOVER %.2f%% -> %.2f%%" $share_before $share_after]
exit $failed
