# After the clock tree: SRAM clocks, constraints again, timing repair

set block [ord::get_db_block]

# SRAM clocks
# Each SRAM clock pin joins the leaf net that drives flops from the clock
# buffer nearest to it, on the same clock as before.
proc leaf_nets {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$driver eq "" || $sinks == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend leaves [list $net [$driver getInst]]
  }
  return $leaves
}

proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [[$iterm getInst] getMaster]
        if {![string match BUF* [$cell getName]] && ![string match INV* [$cell getName]]} {
          return ""
        }
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set leaves {}
foreach leaf [leaf_nets] {
  lassign $leaf net driver
  set root [clock_source $net]
  if {$root ne ""} {
    lappend leaves [list $net $driver $root]
  }
}

foreach entry $::ide_rx_sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set source [clock_source [$block findNet $net_name]]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver root
    if {$root ne $source} {
      continue
    }
    lassign [$driver getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::warn FLW 941 "no leaf of $source found for $inst_name, its clock is rejoined at the root net"
    set best [$block findNet $net_name]
  }
  $pin connect $best
}

# Scan chains by leaf clock net
source $::env(IDE_RX_FLOW_DIR)/scripts/scan_restitch.tcl

# Constraints again
# With the tree built, the port budgets count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(IDE_RX_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
