set block [ord::get_db_block]
set failures {}

# the SDC as written, since the canonical copy that the flow reads has dropped unmatched names
sta::redirect_string_begin
foreach sdc $::env(CHECKED_SDC) {
    read_sdc $sdc
}
set text [sta::redirect_string_end]
foreach line [split $text \n] {
    if {[string match "*not found*" $line]} {
        lappend failures "sdc: $line"
    }
}

# unclocked registers, clocks and loops
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks -no_output_delay
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
    lappend failures "check_setup: $text"
}

# the names that check_setup lists under its warning
proc check_setup_list {flag} {
    sta::redirect_string_begin
    check_setup -verbose $flag
    set names {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {[string match "Warning:*" $line]} continue
        set name [string trim $line]
        if {$name ne ""} {
            lappend names $name
        }
    }
    return $names
}

# An input without a port delay, and an endpoint that check_setup finds unconstrained, pass
# only where a set_max_delay bounds their paths: an asynchronous input is timed by its bound
# alone. Each such endpoint needs a bounded path and no path without a bound, and each such
# input a bounded path; an endpoint behind the input that no bound reaches is listed as
# unconstrained and fails as such (seen on a trial SDC that bounded cfg_rst_n into clk_core
# alone: the clk_cfg reset's port register failed).
proc bounded_ends {args} {
    set bounded 0
    set unbounded 0
    foreach end [find_timing_paths {*}$args -path_delay max -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint -unconstrained] {
        if {[$end is_path_delay]} {
            incr bounded
        } else {
            incr unbounded
        }
    }
    return [list $bounded $unbounded]
}
foreach pin [check_setup_list -unconstrained_endpoints] {
    lassign [bounded_ends -to [get_pins $pin]] bounded unbounded
    if {!$bounded || $unbounded} {
        lappend failures "unconstrained endpoint $pin: $bounded paths bounded by set_max_delay, $unbounded not"
    } else {
        puts "placement check: $pin is timed by set_max_delay alone"
    }
}
foreach port [check_setup_list -no_input_delay] {
    lassign [bounded_ends -from [get_ports $port]] bounded unbounded
    if {!$bounded || $unbounded} {
        lappend failures "input $port without set_input_delay: $bounded paths bounded by set_max_delay, $unbounded not"
    } else {
        puts "placement check: input $port is timed by set_max_delay alone"
    }
}

# macros inside the core, on the grid, apart and fixed
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        set width [expr {min([$box xMax], [$them xMax]) - max([$box xMin], [$them xMin])}]
        set height [expr {min([$box yMax], [$them yMax]) - max([$box yMin], [$them yMin])}]
        if {$width > 0 && $height > 0} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# every supply pin on a supply net, and every supply net on the grid with block pins; the placer's
# cells are still off the rows, so only fixed instances are held to the grid here
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getBTerms]]} {
        lappend failures "supply net [$net getName] has no block pin"
    }
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
        lappend failures "supply net [$net getName]: $message"
    }
}

foreach failure $failures {
    puts "CHECK FAILED $failure"
}
if {[llength $failures]} {
    error "[llength $failures] placement checks failed"
}
puts "placement checks passed: [llength $macros] macros, constraints and supplies"
