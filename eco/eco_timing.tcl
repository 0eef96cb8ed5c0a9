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
