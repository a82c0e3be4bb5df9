# middle of the partition's own clock tree at the slow corner, from its view
proc partition_insertion {} {
  set view [open $::env(TX_LINK_LIB_SLOW)]
  set text [read $view]
  close $view
  set values {}
  foreach kind {min max} {
    if {![regexp "${kind}_clock_tree_path;.*?values\\s*\\(\\s*\"(\[0-9.eE+-\]+)\"" $text -> value]} {
      utl::error FLW 3 "no $kind clock tree path in $::env(TX_LINK_LIB_SLOW)"
    }
    lappend values $value
  }
  set unit [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 * $unit}]
}
