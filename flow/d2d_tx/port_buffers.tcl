# Port buffers at their ports
#
# buffer_ports puts a buffer on every signal port ahead of global placement, and the placer
# then moves each one towards its loads. On the tenth run 52 of the 1,786 port buffers stood
# more than 40 um from their ports: fabric inputs whose skid logic lay in the channel between
# the right-hand partitions were buffered in the top right corner, 150 um from their ports at
# the top edge, and left the port net to run that far unbuffered (0.372 ns of slew at SS
# against 0.32), and the partitions' scan buffers stood at the partitions' pins, 120 um from
# their ports at the bottom edge. A port buffer more than port_buffer_reach um from its port
# is drawn back towards it, along the line to where the placer put it, to that distance,
# before the resizer runs, so that the long wire is on the buffer's output, where the
# resizer can repeat it. The other buffers stay where the placer spread them: with every one
# of the 2,649 put at its port (first attempt of the eleventh run) the fabric buffers formed
# one dense band along the spine's top edge, global routing took 27 minutes instead of 2,
# its wires came out a fifth longer, and timing on them read -297 ps setup and -160 ps hold
# where the placement had met both.
set port_buffer_reach 25.0

proc place_port_buffers {reach_um} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [ord::microns_to_dbu $reach_um]
  set moved 0
  set far 0
  set buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} continue
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
      incr buffers
      set master [$inst getMaster]
      lassign [$inst getLocation] old_x old_y
      set distance [expr {abs($old_x - $px) + abs($old_y - $py)}]
      if {$distance > [ord::microns_to_dbu 40]} {
        incr far
      }
      if {$distance <= $reach} continue
      set scale [expr {double($reach) / $distance}]
      set x [expr {round($px + ($old_x - $px) * $scale)}]
      set y [expr {round($py + ($old_y - $py) * $scale)}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "port buffers: $far of $buffers more than 40 um from their ports, $moved drawn back to\
    $reach_um um"
  if {$buffers == 0} {
    error "port buffers: no port buffer found"
  }
}
place_port_buffers $port_buffer_reach
