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

# Hold at every endpoint under 150 ps
# The ECO's timing before and after is compared endpoint by endpoint.
# Endpoints that hold 150 ps or more after the ECO are not listed.
set ::end_pins [dict create]
proc endpoint_holds {} {
  set holds [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 150] {
    dict set holds [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
    dict set ::end_pins [get_full_name [$path pin]] [$path pin]
  }
  return $holds
}
set holds [endpoint_holds]
set dump [open $::env(IDE_RX_ECO_REPORTS)/hold_${mode}_$corner.tsv w]
dict for {name slack} $holds {
  puts $dump "$name\t[format %.2f $slack]"
}
close $dump
puts "eco timing: [dict size $holds] endpoints under 150 ps of hold"

# Endpoints whose hold fell by more than 1 ps, with the ECO's changes on
# their worst hold path: a changed cell on the path, or a changed cell on
# one of the path's nets (a load whose pin capacitance changed, or a net that
# was routed again). IDE_RX_ECO_HOLD_BEFORE names the dump of the start.
set changed_cells [dict create]
foreach file [expr {[info exists ::env(IDE_RX_ECO_CHANGES)] ? $::env(IDE_RX_ECO_CHANGES) : {}}] {
  set changes [open $file]
  gets $changes
  while {[gets $changes line] >= 0} {
    lassign [split $line \t] name change from to
    dict set changed_cells $name "$change $from -> $to"
  }
  close $changes
}
if {[info exists ::env(IDE_RX_ECO_HOLD_BEFORE)] && $::env(IDE_RX_ECO_HOLD_BEFORE) ne ""} {
  set before [dict create]
  set channel [open $::env(IDE_RX_ECO_HOLD_BEFORE)]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name slack
    dict set before $name $slack
  }
  close $channel
  set drops [open $::env(IDE_RX_ECO_REPORTS)/hold_drops_${mode}_$corner.tsv w]
  puts $drops "endpoint\tbefore\tafter\tdrop\tchanges on the path\tchanges on its nets"
  set dropped 0
  dict for {name slack} $holds {
    set was [expr {[dict exists $before $name] ? [dict get $before $name] : 150.0}]
    if {$was - $slack <= 1.0} {
      continue
    }
    incr dropped
    set on_path {}
    set on_nets {}
    set path [lindex [find_timing_paths -path_delay min -to [dict get $::end_pins $name] -group_path_count 1] 0]
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [get_full_name [$pin instance]]
      if {[dict exists $changed_cells $inst]} {
        dict set on_path $inst [dict get $changed_cells $inst]
      }
      if {[get_property $pin direction] eq "output"} {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
          set other [get_full_name [$load instance]]
          if {$other ne $inst && [dict exists $changed_cells $other] && ![dict exists $on_path $other]} {
            dict set on_nets $other [dict get $changed_cells $other]
          }
        }
      }
    }
    set path_text [join [lmap {cell change} $on_path {list $cell $change}] "; "]
    set net_text [join [lmap {cell change} $on_nets {list $cell $change}] "; "]
    puts $drops "$name\t[format %.1f $was]\t[format %.1f $slack]\t[format %.1f [expr {$was - $slack}]]\t$path_text\t$net_text"
  }
  close $drops
  puts "eco timing: $dropped endpoints whose hold fell by more than 1 ps (hold_drops_${mode}_$corner.tsv)"
}

# Cells that the ECO added
# Hold and setup through each added cell, since a new cell splits a net
# whose hold was judged before on its old wires (IDE_RX_ECO_CHANGES lists
# every round's changes).
dict for {name change} $changed_cells {
  if {[lindex $change 0] eq "added"} {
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
}
