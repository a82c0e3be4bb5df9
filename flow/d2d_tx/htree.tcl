set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Put a buffer of the H-tree at a legal site near (x, y) and fix it there.
proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$py < [$box yMin] || $py >= [$box yMax] || $px < [$box xMin] || $px >= [$box xMax]} {
      continue
    }
    set width [[$row getSite] getWidth]
    set sx [expr {[$box xMin] + (($px - [$box xMin]) / $width) * $width}]
    set sx [expr {min($sx, [$box xMax] - [[$inst getMaster] getWidth])}]
    $inst setOrient [$row getOrient]
    $inst setLocation $sx [$box yMin]
    $inst setPlacementStatus FIRM
    return $inst
  }
  utl::error FLW 1 "no row under the H-tree buffer $name at $x $y"
}

# a net never takes its driver's name, since the netlist written for sign-off could not hold both
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc drive {inst net} {
  [$inst findITerm Y] connect $net
}

proc listen {inst net} {
  [$inst findITerm A] connect $net
}

# the partitions' clock pins now take their arrival from the tree
unset_clock_latency [get_pins u_link*/clk_core]

# taps and keep-out, found by query
set clock_port [$block findBTerm clk_core]
set clock_root [$clock_port getNet]
set taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk_core]
  set box [$pin getBBox]
  dict set taps [$inst getName] [list $pin \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {[dict size $taps] != 4} {
  utl::error FLW 2 "expected four partition clock pins, found [dict size $taps]"
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
set die [$block getDieArea]
set axis [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set first_row [microns [[$block getCoreArea] yMin]]
set keepout_bottom [microns [$keepout yMin]]

# buffers of the tree
# Each partition branch and the spine branch have the same two stages after the
# centre, so the spine's tree starts at the tap arrival time.
set trunk_cell BUFx16f_ASAP7_75t_L
set bar_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set inset 2.0

set root [place_buffer htree_root $trunk_cell $axis [expr {$first_row + 0.1}]]
set repeater [place_buffer htree_trunk $trunk_cell $axis [expr {$keepout_bottom - 3.0}]]
set centre [place_buffer htree_centre $trunk_cell $axis $centre_y]

set trunk_low [clock_net htree_trunk_low]
set trunk_high [clock_net htree_trunk_high]
set bar [clock_net htree_bar]
listen $root $clock_root
drive $root $trunk_low
listen $repeater $trunk_low
drive $repeater $trunk_high
listen $centre $trunk_high
drive $centre $bar

# partition branches
set sides {}
dict for {name tap} $taps {
  lassign $tap pin x y
  set side [expr {$x < $axis ? "left" : "right"}]
  set bar_x [expr {$side eq "left" ? $x + $inset : $x - $inset}]
  if {![dict exists $sides $side]} {
    set buffer [place_buffer htree_bar_$side $bar_cell $bar_x $centre_y]
    set net [clock_net htree_bar_${side}_out]
    listen $buffer $bar
    drive $buffer $net
    dict set sides $side $net
  }
  set buffer [place_buffer htree_tap_$name $tap_cell $bar_x $y]
  set net [clock_net htree_tap_${name}_out]
  listen $buffer [dict get $sides $side]
  drive $buffer $net
  $pin disconnect
  $pin connect $net
}

# spine branch, folded to match a partition branch
# A partition's bar buffer drives two vertical bars to two taps. The spine's bar buffer, at
# half that drive, stands as far above the centre and drives one bar of the same length back
# down to the spine's tap beside the centre, so that this tap sees a partition tap's wire
# delay and input slew while the spine's tree and its arms still start at the centre. With
# both buffers beside the centre, the spine's tap led the partitions' first clock buffers by
# 20.0 ps at SS on the twelfth run, 18.6 ps of it before the taps' outputs.
set bar_reach [expr {[tcl::mathop::+ {*}[lmap {name tap} $taps {expr {abs([lindex $tap 2] - $centre_y)}}]] / [dict size $taps]}]
set spine_bar_cell BUFx6f_ASAP7_75t_L
set spine_tap_y [expr {$centre_y + 4.0}]
set spine_bar [place_buffer htree_bar_spine $spine_bar_cell [expr {$axis + $inset}] [expr {$spine_tap_y + $bar_reach}]]
set spine_tap [place_buffer htree_tap_spine $tap_cell [expr {$axis + $inset}] $spine_tap_y]
puts [format "H-tree: spine bar buffer %.1f um above the spine tap, the partition taps' distance from their bar buffers" $bar_reach]
set spine_mid [clock_net htree_bar_spine_out]
set spine_root [clock_net clk_core_spine]
listen $spine_bar $bar
drive $spine_bar $spine_mid
listen $spine_tap $spine_mid
drive $spine_tap $spine_root
foreach pin [$clock_root getITerms] {
  if {[$pin getInst] eq $root} {
    continue
  }
  $pin disconnect
  $pin connect $spine_root
}

# wide wires on M6 and M7 for the tree: double spacing, and three times the minimum width,
# since the deck forbids an even multiple of the minimum width on both layers (M6.W.3, M7.W.3)
create_ndr -name htree -width {M6 0.096 M7 0.096} -spacing {M6 0.064 M7 0.064}
foreach net [$block getNets] {
  if {[string match htree_* [$net getName]]} {
    assign_ndr -ndr htree -net [$net getName]
  }
}

# the spine's own tree, and every clock behind a gate
set names [list clk_core_spine [[[$block findBTerm clk_cfg] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend names [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The spine's registers reach the die's corners. On the seventh run one branch buffer drove
# a wire of about 140 um to a leaf at the far corner, whose port registers came out 56 ps
# after the mean. Repeaters every 40 um and balanced levels brought the registers more than
# 30 ps after the mean from 18 to 10 at placement. On the ninth run the spine's registers still
# came out 56 ps after the partitions' (mean 408 ps against 352 ps), with the leaves in the
# channel and the edge strips 50 to 90 ps late behind branch buffers that the builder had put
# far from their loads. Trials of the clock tree stage alone on the ninth run's placement
# (probe of the tree at placement estimates) gave: clusters of 10 within 50 um, 853 clusters
# and 142 late leaves; 30 within 60 um with repeaters every 40 um, mean 391 ps; the same with
# repeaters every 80 um, mean 374 ps and leaves within about 35 ps of each other, which is kept
# (SPINE_* in the top's configuration). Late leaves left over go on arms (clock_arms.tcl).
set ::env(CTS_ARGS) [list -clk_nets [lsort -unique $names] -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -distance_between_buffers $::env(SPINE_BUFFER_DISTANCE) -balance_levels \
  -sink_clustering_size $::env(SPINE_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(SPINE_CLUSTER_DIAMETER)]
puts "H-tree: [dict size $taps] partition taps and the spine branch, spine tree on [llength $names] nets"
