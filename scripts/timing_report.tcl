# Timing summary of a flow database at the slow and fast corners
#   IDE_RX_ODB=build/flow/results/asap7/ide_rx/base/4_cts.odb [IDE_RX_PROPAGATED=1] \
#     [IDE_RX_PARASITICS=extract] [IDE_RX_CLOCK_RC=M5] \
#     openroad -exit -no_splash -threads 4 scripts/timing_report.tcl

set repo [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set odb_path $::env(IDE_RX_ODB)
set paths [expr {[info exists ::env(IDE_RX_PATHS)] ? $::env(IDE_RX_PATHS) : 3000}]

source [file join $repo scripts corners.tcl]
read_db $odb_path
if {[info exists ::env(IDE_RX_PROPAGATED)] && $::env(IDE_RX_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc [file join $repo flow constraints ide_rx_func.sdc]
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
# IDE_RX_PARASITICS: placement (default) estimates wires from placement;
# extract reads the routed wires with the platform's extraction rules.
set parasitics [expr {[info exists ::env(IDE_RX_PARASITICS)] ? $::env(IDE_RX_PARASITICS) : "placement"}]
switch -- $parasitics {
  placement {
    # IDE_RX_CLOCK_RC=M5 estimates the clock wires as the clock tree stage
    # and check_layout.tcl do. Without it they take the platform's clock RC,
    # and the clock tree of placement 6 read -44.6 ps of hold at FF, against
    # +0.7 ps with M5.
    if {[info exists ::env(IDE_RX_CLOCK_RC)]} {
      set_wire_rc -clock -layer $::env(IDE_RX_CLOCK_RC)
    }
    estimate_parasitics -placement
  }
  extract {
    # The extraction reaches the timer only through a SPEF, as in the flow's
    # final report; without read_spef the wires stay unannotated.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [file dirname $odb_path] timing_report.spef]
    write_spef $spef
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    file delete $spef
  }
  default {
    error "timing_report: IDE_RX_PARASITICS must be placement or extract, not $parasitics"
  }
}
puts "parasitics: $parasitics"

# Summary
foreach corner {slow fast} {
  puts "corner $corner: setup WNS [format %.1f [worst_slack -max -corner $corner]] ps,\
    TNS [format %.1f [total_negative_slack -max -corner $corner]] ps,\
    hold WNS [format %.1f [worst_slack -min -corner $corner]] ps,\
    hold TNS [format %.1f [total_negative_slack -min -corner $corner]] ps"
}

# Failing setup endpoints at the slow corner by unit
proc unit_of {name} {
  if {[regexp {^(u_[a-z_0-9]+)/} $name -> unit]} {
    return $unit
  }
  regsub {/[^/]+$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

foreach {delay label} {max setup min hold} {
  set groups [dict create]
  foreach path [find_timing_paths -path_delay $delay -corner [expr {$delay eq "max" ? "slow" : "fast"}] \
      -group_path_count $paths -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path slack] >= 0} {
      break
    }
    set from [unit_of [get_full_name [get_property $path startpoint]]]
    set to [unit_of [get_full_name [get_property $path endpoint]]]
    set key "$from -> $to"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 [get_property $path slack]]
    }
    dict set groups $key [list [expr {[lindex [dict get $groups $key] 0] + 1}] [lindex [dict get $groups $key] 1]]
  }
  puts "failing $label endpoints by unit (count, worst ps):"
  dict for {key value} $groups {
    puts "  [format %6d [lindex $value 0]] [format %8.1f [lindex $value 1]]  $key"
  }
}

report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 1
if {[info exists ::env(IDE_RX_THROUGH)]} {
  report_checks -path_delay max -corner slow -to [get_ports $::env(IDE_RX_THROUGH)] -fields {fanout cap slew} -digits 1
}
report_checks -path_delay min -corner fast -group_path_count 1 -fields {fanout cap slew} -digits 1
