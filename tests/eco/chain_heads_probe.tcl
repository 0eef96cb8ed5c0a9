# Exercise of the chain head step (eco/chain_heads.tcl) on a tree stage database
#   IDE_RX_ODB=.../4_cts.odb [IDE_RX_PORT_SKEW=35] openroad -exit -no_splash -threads 2 tests/eco/chain_heads_probe.tcl
# Reads the database with placement parasitics (clock wires as M5), lists
# each chain's flops and head offset, runs the step, and checks that every
# chain holds the same flops afterwards. It writes no database. With
# IDE_RX_PROBE_BREAK=1 the SI of chain 4's head is taken off its net after
# the step, which the check must report.

set repo [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $repo scripts corners.tcl]
read_db $::env(IDE_RX_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [file join $repo flow constraints ide_rx_func.sdc]
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source [file join $repo eco chain_heads.tcl]
set limit [expr {[info exists ::env(IDE_RX_PORT_SKEW)] ? $::env(IDE_RX_PORT_SKEW) : 35}]

# Flops of each chain, from scan_in to the end
proc chains {} {
  set found {}
  set chain 0
  while {[set port [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set flops {}
    set si [eco_next_si [$port getNet]]
    while {$si ne "" && [llength $flops] < 5000} {
      lappend flops [[$si getInst] getName]
      set si [eco_next_si [[[$si getInst] findITerm QN] getNet]]
    }
    lappend found $flops
    incr chain
  }
  return $found
}

proc head_offsets {label} {
  set offsets [dict create]
  lassign [::clock_arrival::measure clk_core] name latencies means
  set mean [dict get $means slow]
  dict for {pin corners} $latencies {
    set iterm [sta::sta_to_db_pin $pin]
    dict set offsets [[$iterm getInst] getName] [expr {1e12 * ([dict get $corners slow] - $mean)}]
  }
  set index 0
  foreach flops [chains] {
    set head [lindex $flops 0]
    set offset [expr {[dict exists $offsets $head] ? [format %.1f [dict get $offsets $head]] : "-"}]
    puts "chain heads probe: $label chain $index, [llength $flops] flops, head $head at $offset ps"
    incr index
  }
}

set before [chains]
head_offsets before
set moved [eco_chain_heads $limit]
if {[info exists ::env(IDE_RX_PROBE_BREAK)] && $::env(IDE_RX_PROBE_BREAK)} {
  [eco_next_si [[$block findBTerm "scan_in\[4\]"] getNet]] disconnect
}
estimate_parasitics -placement
set after [chains]
head_offsets after
set faults 0
foreach old $before new $after {
  if {[lsort $old] ne [lsort $new]} {
    incr faults
  }
}
puts "chain heads probe: $moved chains with a new head, $faults chains whose flops changed"
if {$faults} {
  error "chain heads probe: $faults chains lost or gained flops"
}
