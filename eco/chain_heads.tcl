# New heads for scan chains whose head is clocked late

# A chain whose head flop is clocked more than the limit (ps, at SS, which
# the session must load) after its clock's mean gets a new head: the flop
# among its first 400 that is clocked nearest the mean leaves its place and
# takes scan_in, and the old head follows it. A head is a port register,
# which sign-off holds within 50 ps of the mean, and the restitch of layouts
# before 5c16b15 put it on the latest leaf of its band, often a prefetch
# block behind its own clock gate (run record "Flow of main's RTL, fourth
# run"). The hop into the old head is left to the hold repair.

# The next SI from a net, through buffers and delay cells (the hold repair
# puts them on the scan hops)
proc eco_next_si {net} {
  set work [list $net]
  for {set depth 0} {$depth < 16 && [llength $work]} {incr depth} {
    set next {}
    foreach current $work {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set work $next
  }
  return ""
}

proc eco_clock_offset {offsets inst} {
  set name [$inst getName]
  return [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : ""}]
}

proc eco_chain_heads {limit_ps} {
  set block [ord::get_db_block]
  set port_limit [expr {$limit_ps * 1e-12}]
  set offsets [dict create]
  foreach clock {clk_core clk_reg} {
    lassign [::clock_arrival::measure $clock] name latencies means
    set mean [dict get $means slow]
    dict for {pin corners} $latencies {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "" && $iterm ne "NULL"} {
        dict set offsets [[$iterm getInst] getName] [expr {[dict get $corners slow] - $mean}]
      }
    }
  }

  # The three SI pins of the old head, the new head and the flop after it
  # trade nets, so every hop keeps its buffers.
  set new_heads 0
  set chain 0
  while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    incr chain
    set head [eco_next_si [$port getNet]]
    if {$head eq ""} {
      utl::warn FLW 987 "eco: no scan head found behind [$port getName]"
      continue
    }
    set head_inst [$head getInst]
    set head_offset [eco_clock_offset $offsets $head_inst]
    if {$head_offset eq "" || $head_offset <= $port_limit} {
      continue
    }
    set best ""
    set best_offset $head_offset
    set current_si [eco_next_si [[$head_inst findITerm QN] getNet]]
    for {set position 1} {$position < 400 && $current_si ne ""} {incr position} {
      set inst [$current_si getInst]
      set next_si [eco_next_si [[$inst findITerm QN] getNet]]
      set offset [eco_clock_offset $offsets $inst]
      if {$next_si ne "" && $offset ne "" && abs($offset) < abs($best_offset)} {
        set best [list $current_si $next_si]
        set best_offset $offset
      }
      set current_si $next_si
    }
    if {$best eq "" || abs($best_offset) > $port_limit} {
      utl::warn FLW 988 "eco: chain of [$port getName] has no flop near the mean among its first 400"
      continue
    }
    lassign $best flop_si after_si
    set head_net [$head getNet]
    set flop_net [$flop_si getNet]
    set after_net [$after_si getNet]
    $flop_si disconnect
    $flop_si connect $head_net
    $head disconnect
    $head connect $after_net
    $after_si disconnect
    $after_si connect $flop_net
    incr new_heads
    utl::info FLW 989 "eco: [$port getName] head [$head_inst getName] at\
      [format %.1f [expr {$head_offset * 1e12}]] ps after the mean, new head [[$flop_si getInst] getName] at\
      [format %.1f [expr {$best_offset * 1e12}]] ps"
  }
  utl::info FLW 986 "eco: $new_heads scan chains with a new head"
  return $new_heads
}
