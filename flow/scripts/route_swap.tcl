# Vt swaps of the repair after routing, applied to the routed database

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]

set swaps [open $::env(RESULTS_DIR)/5_4_route_repair_swaps.tsv]
set count 0
while {[gets $swaps line] >= 0} {
  lassign [split $line \t] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 996 "route swap: no instance $name or master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 997 "route swap: $name from [$old getName] to $master_name changes size"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
utl::info FLW 998 "route swap: $count instances swapped"

# The final stage extracts the routed wires again and reports the slack.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
