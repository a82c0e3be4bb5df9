# openroad -threads 2 -exit scripts/check_flat_timing.tcl, with the inputs in FLAT_* variables
proc input {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "$name is not set"
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

set mode [input FLAT_MODE func]
set corner [input FLAT_CORNER slow]
set top_verilog [input FLAT_TOP_V]
set link_verilog [input FLAT_LINK_V]
set top_spef [input FLAT_TOP_SPEF]
set link_spef [input FLAT_LINK_SPEF]
set top_sdc [input FLAT_TOP_SDC constraints/d2d_tx.$mode.sdc]
set link_sdc [input FLAT_LINK_SDC constraints/d2d_link.$mode.sdc]
set work [input FLAT_WORK build/checks/flat]
set tap_pattern [input FLAT_TAPS htree_tap_*]
set tap_limit [input FLAT_TAP_SPREAD_PS 15]
set insertion_limit [input FLAT_INSERTION_PS 595]
set skew_limit [input FLAT_SKEW_PS 100]
set failures {}
set clock_failures {}
puts "inputs of $mode/$corner: top_verilog $top_verilog link_verilog $link_verilog top_spef $top_spef link_spef $link_spef top_sdc $top_sdc link_sdc $link_sdc work $work threads [thread_count]"

proc body {} {
    uplevel #0 {
        foreach file [list $top_verilog $link_verilog $top_spef $link_spef $top_sdc $link_sdc] {
            if {![file readable $file]} { error "cannot read $file" }
        }
        file mkdir $work

        # libraries of the corner
        set platform $::env(FLOW_HOME)/platforms/asap7
        set tag [dict get {slow SS fast FF} $corner]
        set libs {}
        foreach vt {R L SL} {
            foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                           SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
                lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
            }
        }
        lappend libs $platform/lib/NLDM/fakeram7_128x64.lib

        # A held-open ICG passes no rising edge in OpenSTA, because the condition on its
        # falling-only arc disables the default arc. A copy without that condition is read,
        # so that shift mode still clocks the gated registers.
        file mkdir $work/liberty
        foreach lib $libs {
            if {![string match *SEQ_* $lib]} { read_liberty $lib; continue }
            set stream [open $lib]
            set text [read $stream]
            close $stream
            regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
            set copy $work/liberty/[file tail $lib]
            set stream [open $copy w]
            puts -nonewline $stream $text
            close $stream
            read_liberty $copy
        }

        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
        read_lef $platform/lef/fakeram7_128x64.lef

        # both levels, linked flat: a net that crosses a partition's edge is one net
        read_verilog $link_verilog
        read_verilog $top_verilog
        link_design d2d_tx
        set stream [open $top_verilog]
        set copies [regexp -all -inline -line {^\s*d2d_link\s+(\S+)\s*\(} [read $stream]]
        close $stream
        set copies [lsort [lmap {match name} $copies {set name}]]
        puts "partition copies: $copies"
        if {[llength $copies] != 4} { error "expected four d2d_link copies, found [llength $copies]" }

        # One SPEF over both levels, each partition port's net joined to the top net on its pin
        # (scripts/flat_spef.py). Read as two SPEFs, such a net keeps only the top's wires.
        set flat_spef $work/flat.spef
        set script [file dirname [info script]]/flat_spef.py
        if {![file exists $flat_spef] || [file mtime $flat_spef] < [file mtime $top_spef] ||
            [file mtime $flat_spef] < [file mtime $link_spef] || [file mtime $flat_spef] < [file mtime $script]} {
            puts [exec python3 $script --top $top_spef --link $link_spef --copy {*}$copies --out $flat_spef.part]
            file rename -force $flat_spef.part $flat_spef
        }

        proc read_parasitics {} {
            uplevel #0 {
                read_spef $flat_spef
            }
        }
        read_parasitics

        # constraints as sign-off reads them, with each copy's own exceptions
        source /opt/signoff/sdc.tcl
        set ::clock_tree_built 1
        set ::SIGNOFF_MODE $mode
        set ::SIGNOFF_CORNER $corner

        # The top's port budgets must count from the register that its own sign-off picks. There
        # each copy is a macro and is left out of the mean, so the copies' registers are hidden
        # from all_registers while the top SDC is read. The SDC sources sdc.tcl again, which
        # would replace a wrapper of its own procedures.
        rename ::sta::all_registers ::sta::flat_registers
        proc ::sta::all_registers {args} {
            lmap object [::sta::flat_registers {*}$args] {
                if {[lindex [split [get_full_name $object] /] 0] in $::copies} continue
                set object
            }
        }
        source $top_sdc
        set top_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
        rename ::sta::all_registers {}
        rename ::sta::flat_registers ::sta::all_registers

        # reference pins of the port budgets
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            set pin $::clock_arrival::chosen($key)
            set clock [lindex [split $key ,] 0]
            set times [lmap corners [dict values [dict get $top_latencies $clock]] {lindex [dict values $corners] 0}]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set arrival [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]] 0]
            puts "reference pin of $clock: [get_full_name $pin] at [ps $arrival] ps, mean of [llength $times] top registers [ps $mean] ps"
        }

        set applied 0
        set stream [open $link_sdc]
        set text [string map [list "\\\n" " "] [read $stream]]
        close $stream
        foreach line [split $text "\n"] {
            set line [string trim $line]
            if {![regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_timing_derate|set_case_analysis)\M} $line]} continue
            if {![string match {*\[get_*} $line]} continue
            if {[string match {*get_ports*} $line] || [string match {*$*} $line]} {
                puts "boundary constraint left to the top: $line"
                continue
            }
            if {[string match {*get_lib_cells*} $line]} {
                puts "applied once: $line"
                eval $line
                incr applied
                continue
            }
            foreach copy $copies {
                regsub -all {\[get_(pins|cells|nets)(\s+(?:-\S+\s+)*)\{?([^\]\}]*)\}?\]} $line \
                    "\[get_\\1\\2\[lmap name {\\3} {string cat $copy/ \$name}\]\]" scoped
                puts "applied to $copy: $scoped"
                eval $scoped
                incr applied
            }
        }
        puts "partition exceptions applied: $applied"
        foreach clock [all_clocks] { set_propagated_clock $clock }
        sta::set_analysis_type_cmd on_chip_variation
        read_parasitics

        # Every driver with loads must be annotated in full. Left out: drivers with no load,
        # the tree's dummy loads and unused input ports, which have no wire.
        with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
            ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
            error "parasitic annotation report not understood"
        }
        set section [lindex [split [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*)Found \d+ partially} $annotation] 1] "\n"]]
        set loaded {}
        foreach line $section {
            if {![regexp {^ (\S+)$} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
            } elseif {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } else {
                error "unannotated driver $name not found"
            }
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend loaded $name
            }
        }
        puts "parasitics: $unannotated drivers unannotated, [llength $loaded] of them with loads; $partial partially unannotated"
        if {[llength $loaded] || $partial} {
            error "parasitics missing: [llength $loaded] drivers with loads unannotated ([lrange $loaded 0 4]), $partial partially unannotated"
        }

        # slack
        set sides [dict get {slow {max min} fast {min}} $corner]
        set registers [all_registers]
        set captures [concat $registers [get_cells -hierarchical -filter "is_clock_gate == 1" *]]

        # start and end cells on each side of the partitions' edges
        set spine_starts {}
        set spine_ends {}
        set copy_starts [dict create]
        set copy_ends [dict create]
        foreach copy $copies {
            dict set copy_starts $copy {}
            dict set copy_ends $copy {}
        }
        foreach {cells spine_list copy_lists} {registers spine_starts copy_starts captures spine_ends copy_ends} {
            foreach cell [set $cells] {
                set copy [lindex [split [get_full_name $cell] /] 0]
                if {$copy in $copies} { dict lappend $copy_lists $copy $cell } else { lappend $spine_list $cell }
            }
        }
        set crossings [dict create \
            spine-to-partition [list [list $spine_starts [concat {*}[dict values $copy_ends]]]] \
            partition-to-spine [list [list [concat {*}[dict values $copy_starts]] $spine_ends]]]
        foreach copy $copies {
            set others [concat {*}[lmap other $copies {if {$other eq $copy} continue; dict get $copy_ends $other}]]
            dict lappend crossings partition-to-partition [list [dict get $copy_starts $copy] $others]
        }
        foreach side $sides {
            set check [dict get {max setup min hold} $side]
            set worst [sta::worst_slack_cmd $side]
            set total [sta::total_negative_slack_cmd $side]
            puts "FIGURE $check/$mode/$corner wns_ps [ps $worst] tns_ps [ps $total]"
            foreach end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
                puts "  [format %8.1f [sta::time_sta_ui [$end slack]]] ps  [get_full_name [[$end path] pin]]"
            }
            if {$worst < 0} { lappend failures "$check WNS [ps $worst] ps" }

            # register-to-register and port paths apart
            foreach {group filter} [list register-to-register [list -from $registers -to $captures] \
                                        input-port [list -from [all_inputs -no_clocks]] output-port [list -to [all_outputs]]] {
                set ends [find_timing_paths {*}$filter -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
                if {![llength $ends]} {
                    puts "FIGURE $check/$mode/$corner/$group wns_ps none"
                    continue
                }
                set group_worst [[lindex $ends 0] slack]
                puts "FIGURE $check/$mode/$corner/$group wns_ps [ps $group_worst]"
                foreach end [lrange $ends 0 4] {
                    puts "  [format %8.1f [sta::time_sta_ui [$end slack]]] ps  [get_full_name [[$end path] pin]] from [get_full_name [[[$end path] start_path] pin]]"
                }
                if {$group_worst < 0} { lappend failures "$group $check WNS [ps $group_worst] ps" }
            }

            # Paths across the partitions' edges are reported only. A negative slack there has
            # already failed the register-to-register group. The next search frees the path
            # ends, so their figures are copied out at once.
            dict for {group queries} $crossings {
                set found {}
                foreach query $queries {
                    lassign $query from to
                    if {![llength $from] || ![llength $to]} continue
                    foreach end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
                        lappend found [list [$end slack] [get_full_name [[$end path] pin]] [get_full_name [[[$end path] start_path] pin]]]
                    }
                }
                if {![llength $found]} {
                    puts "FIGURE $check/$mode/$corner/$group wns_ps none"
                    continue
                }
                set found [lrange [lsort -real -index 0 $found] 0 2]
                puts "FIGURE $check/$mode/$corner/$group wns_ps [ps [lindex $found 0 0]]"
                foreach item $found {
                    lassign $item slack end start
                    puts "  [format %8.1f [sta::time_sta_ui $slack]] ps  $end from $start"
                }
            }
        }

        # clock figures, in functional mode only since the tree is the same in shift
        if {$mode eq "func"} {
            sta::worst_slack_cmd max
            set taps {}
            foreach tap [get_cells -hierarchical $tap_pattern] {
                set driven [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == output"]]
                set best ""
                set loads {}
                foreach pin [get_pins -of_objects $driven -filter "direction == input"] {
                    if {[llength [$pin vertices]]} { lappend loads $pin; continue }
                    # a partition's clock pin: its loads are on the net of the same name inside
                    lappend loads {*}[get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]] -filter "direction == input"]
                }
                foreach pin $loads {
                    set vertex [lindex [$pin vertices] 0]
                    if {$vertex eq ""} continue
                    set found [::clock_arrival::at_vertex $vertex rise 1]
                    if {![dict exists $found clk_core]} continue
                    set time [lindex [dict values [dict get $found clk_core]] 0]
                    if {$best eq "" || $time > [lindex $best 0]} { set best [list $time [get_full_name $pin]] }
                }
                if {$best eq ""} { error "tap [get_full_name $tap] reaches no clk_core load" }
                lappend taps [list {*}$best [get_full_name $tap]]
            }
            if {[llength $taps] != 5} { error "expected five taps ($tap_pattern), found [llength $taps]" }
            set taps [lsort -real -index 0 $taps]
            foreach tap $taps { puts "tap [lindex $tap 2]: [ps [lindex $tap 0]] ps at [lindex $tap 1]" }
            set spread [expr {[lindex $taps end 0] - [lindex $taps 0 0]}]
            puts "FIGURE tap_spread/$corner ps [ps $spread] from [lindex $taps 0 1] to [lindex $taps end 1]"
            if {$spread * 1e12 > $tap_limit} { lappend clock_failures "tap spread [ps $spread] ps" }

            # every flip-flop of both levels, at the mean of early and late; the SRAM clocks run early by design
            set sinks {}
            set latest {}
            set memories 0
            dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
                if {[string match fakeram* [get_property [$pin instance] ref_name]]} { incr memories; continue }
                set time [lindex [dict values $corners] 0]
                lappend sinks [list $time [get_full_name $pin]]
                set vertex [lindex [$pin vertices] 0]
                set late [::clock_arrival::edges $vertex [::clock_arrival::active_edge $vertex] max]
                foreach {key value} $late {
                    if {[lindex $key 0] ne "clk_core"} continue
                    if {$latest eq "" || $value > [lindex $latest 0]} { set latest [list $value [get_full_name $pin]] }
                }
            }
            set sinks [lsort -real -index 0 $sinks]
            set inside [llength [lsearch -all -regexp -index 1 $sinks {^u_link\d/}]]
            puts "register clock pins: [llength $sinks], $inside of them in the partitions, $memories SRAM clock pins left out"
            puts "FIGURE insertion/$corner ps [ps [lindex $latest 0]] at [lindex $latest 1] (late arrival)"
            if {[lindex $latest 0] * 1e12 > $insertion_limit} { lappend clock_failures "insertion [ps [lindex $latest 0]] ps" }
            set skew [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
            puts "FIGURE flat_skew/$corner ps [ps $skew] from [lindex $sinks 0 1] ([ps [lindex $sinks 0 0]]) to [lindex $sinks end 1] ([ps [lindex $sinks end 0]])"
            if {$skew * 1e12 > $skew_limit} { lappend clock_failures "flat skew [ps $skew] ps" }
        }
    }
}

proc verdict {name found} {
    if {[llength $found]} { puts "CHECK $name FAIL [join $found {, }]" } else { puts "CHECK $name PASS" }
}

set names [list flat_timing/$mode/$corner]
if {$mode eq "func"} { lappend names clock_figures/$corner }
if {[catch body message]} {
    puts $::errorInfo
    foreach name $names { puts "CHECK $name FAIL cannot run: $message" }
    exit 1
}
verdict flat_timing/$mode/$corner $failures
if {$mode eq "func"} { verdict clock_figures/$corner $clock_failures }
exit [expr {[llength $failures] + [llength $clock_failures] > 0}]
