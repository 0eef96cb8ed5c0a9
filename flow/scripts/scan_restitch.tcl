# Scan restitching after the clock tree, by leaf clock net

# Chains stitched in placement order mix flops of different clock leaves, and
# each such hop is a QN to SI wire without logic, where the skew between the
# leaves is all the hold margin. After placement 3 the tree left 6,827 such
# hold misses at the fast corner. Here the chains are stitched again so that
# the flops of one leaf net follow each other, and only the hops between
# leaves are left to hold repair.

set block [ord::get_db_block]

# Net sinks and drivers
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The net that feeds the first SI of a chain, past any input buffers
proc chain_head_net {port} {
  set net [$port getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  utl::error FLW 951 "no scan input net found behind [$port getName]"
}

# The pin that takes the last QN of a chain: the port, or the input of the
# output buffers in front of it. The walk back passes a buffer only while its
# output feeds nothing but the pin behind it: placement buffers the last QN
# of a chain together with that flop's own loads, and moving such a buffer's
# input moved those loads onto the new chain's last flop (placement 5b: 15
# GHASH registers read a prefetch flop in place of their multiplier stage).
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc chain_tail_sink {port} {
  set sink $port
  set net [$port getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [net_loads $net] != 1} {
      return $sink
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  utl::error FLW 952 "no scan output driver found in front of [$port getName]"
}

# Clock port behind a leaf net
proc leaf_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set input CLK }
      BUF* - HB* - INV* - CKINV* - CKBUF* { set input A }
      default { return "" }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Clock arrivals of the new tree, for the order inside each chain
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Chain ends, taken before anything is rewired
set chain_count [expr {$::env(IDE_RX_CORE_CHAINS) + $::env(IDE_RX_REG_CHAINS)}]
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend heads [chain_head_net [$block findBTerm "scan_in\[$chain\]"]]
  lappend tails [chain_tail_sink [$block findBTerm "scan_out\[$chain\]"]]
}

# Leaf groups by clock
set groups [dict create clk_core {} clk_reg {}]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend leaves [$leaf getName] [list $inst $x $y]
}
dict for {leaf flops} $leaves {
  set root [leaf_root [$block findNet $leaf]]
  if {![dict exists $groups $root]} {
    utl::error FLW 953 "leaf net $leaf is clocked from '$root', not from clk_core or clk_reg"
  }
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  set count [llength $flops]
  set first [lindex $flops 0 0]
  set arrival [get_property [get_pins "[$first getName]/CLK"] arrival_min_rise]
  dict lappend groups $root [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $arrival $flops]
}

# Chain order
# Leaf groups are sorted by height and dealt out to the chains whole, so each
# chain covers a band of the die. In its band a chain visits the leaves from
# the latest clock arrival to the earliest, in steps of 10 ps, so that a hop
# between leaves never goes to a flop clocked later than its driver by more
# than a step. Leaves behind the entry clock gates arrive about 100 ps ahead
# of their neighbours at the fast corner, which hold repair could not cover
# by buffers on SI (placement 5). Inside a step the chain sweeps the band
# from east to west and back.
#
# The chain head is a port register (scan_in to SI), which sign-off holds
# within 50 ps of the mean clock arrival, and the latest leaf of a band is
# often a prefetch block behind its own clock gate: heads there came 47 to
# 56 ps after the mean at the tree stage and up to 93 ps after routing. So
# one flop of the band's leaf nearest the clock's mean arrival goes first,
# and only its hop into the latest leaf is left to hold repair.
proc mean_arrival {groups} {
  set sum 0.0
  set count 0
  foreach group $groups {
    set flops [llength [lindex $group 3]]
    set sum [expr {$sum + $flops * [lindex $group 2]}]
    incr count $flops
  }
  return [expr {$sum / $count}]
}

proc leaf_chains {groups count} {
  set mean [mean_arrival $groups]
  set groups [lsort -integer -index 1 $groups]
  set total 0
  foreach group $groups {
    incr total [llength [lindex $group 3]]
  }
  set chains {}
  set band {}
  set filled 0
  set chain 0
  foreach group $groups {
    lappend band $group
    incr filled [llength [lindex $group 3]]
    if {$chain < $count - 1 && $filled >= ($chain + 1) * $total / $count} {
      lappend chains $band
      set band {}
      incr chain
    }
  }
  lappend chains $band
  if {[llength $chains] != $count} {
    utl::error FLW 954 "[llength $chains] bands of leaf groups for $count chains"
  }

  set orders {}
  foreach band $chains {
    set steps [dict create]
    foreach group $band {
      dict lappend steps [expr {int(floor([lindex $group 2] / 10.0))}] $group
    }
    set order {}
    set westward 1
    foreach step [lsort -integer -decreasing [dict keys $steps]] {
      set direction [expr {$westward ? "-decreasing" : "-increasing"}]
      foreach group [lsort -integer $direction -index 0 [dict get $steps $step]] {
        foreach flop [lsort -integer $direction -index 1 [lindex $group 3]] {
          lappend order [lindex $flop 0]
        }
      }
      set westward [expr {!$westward}]
    }
    set head_group [lindex [lsort -command [list nearer_to $mean] $band] 0]
    set head [lindex [lsort -integer -index 1 [lindex $head_group 3]] 0 0]
    set position [lsearch -exact $order $head]
    set order [linsert [lreplace $order $position $position] 0 $head]
    lappend orders $order
  }
  return $orders
}

proc nearer_to {mean first second} {
  set a [expr {abs([lindex $first 2] - $mean)}]
  set b [expr {abs([lindex $second 2] - $mean)}]
  return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

set chains [concat \
  [leaf_chains [dict get $groups clk_core] $::env(IDE_RX_CORE_CHAINS)] \
  [leaf_chains [dict get $groups clk_reg] $::env(IDE_RX_REG_CHAINS)]]

# Guard: the driver of every input pin but SI, before and after
# The restitch may change only SI pins and the pins that take the chain tails.
proc functional_drivers {} {
  set drivers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [net_driver $net]
      set name [expr {$driver eq "" ? "[$net getName] (port)" : [[$driver getInst] getName]}]
      dict set drivers "[$inst getName] [[$iterm getMTerm] getName]" $name
    }
  }
  return $drivers
}
set drivers_before [functional_drivers]

# Rewire
# Every SI is taken off its net first, and the nets left without loads are
# cleaned up afterwards.
set old_nets [dict create]
foreach chain $chains {
  foreach inst $chain {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set old_nets [$net getName] 1
    }
    $iterm disconnect
  }
}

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
foreach chain $chains head $heads tail $tails {
  set previous $head
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set tail_net [$tail getNet]
  if {$tail_net ne "NULL"} {
    dict set old_nets [$tail_net getName] 1
  }
  $tail connect $previous
  puts "Scan: chain $index restitched with [llength $chain] flops, head [[lindex $chain 0] getName]"
  incr index
}

# Loose ends
# Buffers and QN nets that only fed the old chains. A buffer left without
# loads goes, and so may the one in front of it.
set removed 0
set work [dict keys $old_nets]
while {[llength $work]} {
  set work [lassign $work name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[is_buffer $inst]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend work [$input getName]
    }
  } elseif {[string match *_scan_qn $name]} {
    [lindex $iterms 0] disconnect
    odb::dbNet_destroy $net
  }
}
puts "Scan: $removed buffers of the old chains removed"

# A tail pin may change only on a buffer whose output feeds nothing but the
# path to the port.
set tail_pins {}
foreach tail $tails {
  if {[string match *dbITerm* $tail]} {
    set output [[[$tail getInst] findITerm Y] getNet]
    if {$output ne "NULL" && [net_loads $output] == 1} {
      lappend tail_pins "[[$tail getInst] getName] [[$tail getMTerm] getName]"
    }
  }
}
set changed {}
dict for {pin driver} [functional_drivers] {
  if {[dict exists $drivers_before $pin] && [dict get $drivers_before $pin] ne $driver
      && $pin ni $tail_pins} {
    lappend changed "$pin: [dict get $drivers_before $pin] -> $driver"
  }
}
if {[llength $changed]} {
  utl::error FLW 955 "restitch changed the driver of [llength $changed] functional pins: [lrange $changed 0 4]"
}
puts "Scan: no functional pin changed its driver"
