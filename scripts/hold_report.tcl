# Hold misses by cause, before hold repair
#
# Sourced by the clock tree stage when IDE_RX_HOLD_REPORT is 1, with the tree
# built and the constraints read. For every endpoint that misses hold at the
# fast corner it splits the miss into the clock skew (capture minus launch
# arrival, which is not meaningful for a path from an input port) and the rest, and counts the endpoints that would pass with no
# skew, by endpoint kind.

if {![info exists ::hold_report_slack]} {
  set ::hold_report_slack 0
}
set hold_ends [find_timing_paths -path_delay min -corner fast -slack_max $::hold_report_slack \
  -group_path_count 100000 -endpoint_path_count 1]
set counts [dict create]
foreach path_end $hold_ends {
  set iterm [sta::sta_to_db_pin [[$path_end vertex] pin]]
  if {$iterm eq "NULL"} {
    set master ""
    set port ""
  } else {
    set master [[[$iterm getInst] getMaster] getName]
    set port [[$iterm getMTerm] getName]
  }
  set start [get_full_name [[[$path_end path] start_path] pin]]
  if {[llength [get_ports -quiet $start]]} {
    set kind "from input port"
  } elseif {$master eq ""} {
    set kind "output port"
  } elseif {$master eq "fakeram_256x64"} {
    set kind "SRAM input"
  } elseif {[string match SDF* $master] && $port eq "SI"} {
    set kind "scan input"
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    set kind "register $port"
  } else {
    set kind "other $port"
  }
  set slack [expr {[$path_end slack] * 1e12}]
  set skew [expr {-[$path_end clk_skew] * 1e12}]
  if {![dict exists $counts $kind]} {
    dict set counts $kind {}
  }
  foreach key {ends skew_only slack skew} value [list 1 [expr {$slack + $skew >= 0}] $slack $skew] {
    dict update counts $kind entry {
      if {![dict exists $entry $key]} {
        dict set entry $key 0
      }
      dict set entry $key [expr {[dict get $entry $key] + $value}]
    }
  }
}
utl::info FLW 970 "hold report: [llength $hold_ends] endpoints miss hold at FF before repair"
dict for {kind entry} $counts {
  set ends [dict get $entry ends]
  utl::info FLW 971 [format "hold report: %-16s %6d ends, %6d pass without skew, mean slack %6.1f ps, mean skew %6.1f ps" \
    $kind $ends [dict get $entry skew_only] [expr {[dict get $entry slack] / $ends}] [expr {[dict get $entry skew] / $ends}]]
}
