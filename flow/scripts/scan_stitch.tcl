# Scan stitching by placement, after global placement without pins

source $::env(IDE_RX_FLOW_DIR)/scripts/geometry.tcl

set block [ord::get_db_block]

# Clock root of a flop: back through buffers, inverters and clock gates to
# the port.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getInst] getMaster]
    switch -glob [$cell getName] {
      ICG* { set input CLK }
      BUF* - HB* - INV* - CKINV* { set input A }
      default { return "" }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return ""
}

# Scan flops by clock
set domains [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {![dict exists $domains $root]} {
    utl::error FLW 931 "[$inst getName] is clocked from '$root', not from clk_core or clk_reg"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# Chain order
# A domain is cut into horizontal bands of equal flop count, one a chain.
# Each chain runs west along the upper half of its band and back east along
# the lower half, so that both of its ends lie near the east edge.
proc band_chains {flops count} {
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach flop [concat $upper $lower] {
      lappend order [lindex $flop 0]
    }
    lappend chains $order
  }
  return $chains
}

set chains [concat \
  [band_chains [dict get $domains clk_core] $::env(IDE_RX_CORE_CHAINS)] \
  [band_chains [dict get $domains clk_reg] $::env(IDE_RX_REG_CHAINS)]]

# Stitch
# SI of each flop takes QN of the one before. SDFH has only QN, so the
# chain inverts at every stage, which the pattern generator accounts for.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    utl::error FLW 932 "scan chain $index is empty"
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 933 "scan ports of chain $index are missing"
  }

  set previous [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The scan output joins the last flop's own QN net.
  set placeholder [$scan_out getNet]
  $scan_out connect $previous
  if {[llength [$placeholder getITerms]] == 0 && [llength [$placeholder getBTerms]] == 0} {
    odb::dbNet_destroy $placeholder
  }

  puts "Scan: chain $index has [llength $chain] flops"
  incr index
}

# Scan pins
# scan_in[k] and scan_out[k] sit together on the east edge, chain 0 lowest.
lassign [dict get [east_windows] scan] low high
set names {}
for {set chain 0} {$chain < $index} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $names east M4 [expr {$low + 1.0}] $high
