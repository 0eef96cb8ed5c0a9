# Timing of one mode at one corner with the new capacitance, as sign-off reads it

set mode $::env(IDE_RX_ECO_MODE)
set corner $::env(IDE_RX_ECO_CORNER)
set ::env(IDE_RX_ECO_CORNERS) $corner
source [file join [file dirname [info script]] eco_load.tcl]

# Parasitics
# Nets that the repair has changed have no wires until the incremental route,
# and the extraction leaves them out. They keep the placement estimate made
# here, and read_spef replaces it on every extracted net.
estimate_parasitics -placement
read_spef $::env(IDE_RX_ECO_SPEF)

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $repo/flow/constraints/ide_rx_$mode.sdc
set_propagated_clock [all_clocks]

# Summary
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set setup_failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr setup_failing
}
set hold_failing 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr hold_failing
}
set slew_report $::env(IDE_RX_ECO_REPORTS)/slew_${mode}_$corner.rpt
report_check_types -max_slew -violators > $slew_report
set report [open $slew_report]
set slew_pins [regexp -all -line {VIOLATED} [read $report]]
close $report
puts "eco timing: $mode $corner setup WNS [format %.1f $setup_wns] ps TNS [format %.1f $setup_tns] ps\
  ($setup_failing endpoints), hold WNS [format %.1f $hold_wns] ps TNS [format %.1f $hold_tns] ps\
  ($hold_failing endpoints), max slew violations $slew_pins"

report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1

# Cells that the ECO added
# Hold and setup through each added cell, since a new cell splits a net
# whose hold was judged before on its old wires (IDE_RX_ECO_CHANGES names the
# first round's list of changes).
if {[info exists ::env(IDE_RX_ECO_CHANGES)] && $::env(IDE_RX_ECO_CHANGES) ne ""} {
  set changes [open $::env(IDE_RX_ECO_CHANGES)]
  gets $changes
  while {[gets $changes line] >= 0} {
    lassign [split $line \t] name change
    if {$change ne "added"} {
      continue
    }
    set pin [get_pins -quiet -filter "direction==output" [string map {[ \\[ ] \\]} $name]/*]
    if {[llength $pin] != 1} {
      utl::error FLW 967 "eco timing: added cell $name has no single output in the database"
    }
    # The pin's slack is the worst of the paths through it; nothing was
    # edited in this session, so it is current.
    set hold_slack [format %.1f [get_property $pin slack_min]]
    set setup_slack [format %.1f [get_property $pin slack_max]]
    puts "eco timing: added $name: hold $hold_slack ps, setup $setup_slack ps"
  }
  close $changes
}
