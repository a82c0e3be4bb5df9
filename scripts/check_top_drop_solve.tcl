# Second session of the top drop check: the grid of the database that check_top_drop.tcl wrote,
# with the power it recorded for each instance, fed at the bumps.
read_db $::env(DROP_WORK)/regions.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set file [open $::env(DROP_WORK)/resistances.tcl]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} {
    [$tech findLayer [lindex $line 0]] setResistance [lindex $line 1]
  }
}
close $file
source $::env(DROP_WORK)/draw.tcl
set total 0.0
dict for {name watts} $::draw {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the written database"
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
puts [format "power set on %d instances: %.2f mW" [dict size $::draw] [expr {$total * 1000}]]
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net $::env(DROP_NETS) {
  analyze_power_grid -net $net -vsrc $::env(DROP_WORK)/$net.loc -voltage_file $::env(DROP_WORK)/$net.voltage.csv
}
puts "DROP ANALYSIS DONE"
