# Port buffers at their ports
#
# buffer_ports puts a buffer on every signal port ahead of global placement, and the placer
# then moves each one towards its loads. On the tenth run 52 of the 1,786 port buffers stood
# more than 40 um from their ports: fabric inputs whose skid logic lay in the channel between
# the right-hand partitions were buffered in the top right corner, 150 um from their ports at
# the top edge, and left the port net to run that far unbuffered (0.372 ns of slew at SS
# against 0.32), and the partitions' scan buffers stood at the partitions' pins, 120 um from
# their ports at the bottom edge. Each port buffer is put back beside its port before the
# resizer runs, so that the long wire is on the buffer's output, where the resizer can repeat
# it, and detailed placement then legalizes the buffers into the rows nearest their ports.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  set far 0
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
      set master [$inst getMaster]
      set x [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
      lassign [$inst getLocation] old_x old_y
      if {abs($old_x - $x) + abs($old_y - $y) > [ord::microns_to_dbu 40]} {
        incr far
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "port buffers: $moved put beside their ports, $far of them had been more than 40 um away"
  if {$moved == 0} {
    error "port buffers: no port buffer found"
  }
}
place_port_buffers
