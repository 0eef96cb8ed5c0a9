# After the clock tree: SRAM clocks, constraints again, timing repair

set block [ord::get_db_block]

# SRAM clocks
# Each SRAM clock pin gets a leaf buffer of its own, a twin of a register leaf
# buffer of the same clock, fed from the same net and placed at the pin. Of
# the leaf buffers within 50 um of the pin, the one whose input is reached
# earliest is taken, with half a picosecond added for every micron to the pin.
# The leaves next to the SRAMs sit at the end of long branches, so on the
# nearest leaf the SRAMs came up to 34 ps behind the mean register arrival.
# A twin placed beside its leaf, 30 um from the pin, gave the pin 63 to 66
# ps of slew at TT on estimated wires against 60 ps, and 31 ps at 11 um.
proc register_clock_pin {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]}
}

proc tree_cell_input {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[$iterm isInputSignal] && ([string match BUF* $master] || [string match ICG* $master])}
}

# A leaf drives registers and no other tree cell.
proc leaf_nets {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set sinks 0
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[register_clock_pin $iterm]} {
        incr sinks
      } elseif {[tree_cell_input $iterm]} {
        incr branches
      }
    }
    if {$driver eq "" || $sinks == 0 || $branches || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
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
        if {[string match ICG* [$cell getName]]} {
          return [[$iterm getInst] getName]
        }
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

set leaf_buffers {}
foreach leaf [leaf_nets] {
  lassign $leaf net driver
  set root [clock_source $net]
  if {$root ne ""} {
    lappend leaf_buffers [list $net $driver $root]
  }
}

# A leaf whose input has no arrival is never chosen.
proc late_arrival {iterm} {
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  if {$vertex eq ""} {
    utl::warn FLW 943 "no timing vertex at [$iterm getName], leaf not used"
    return 1e9
  }
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "" || $path eq "NULL"} {
    utl::warn FLW 943 "no arrival at [$iterm getName], leaf not used"
    return 1e9
  }
  return [expr {1e12 * [$path arrival]}]
}

sta::worst_slack_cmd max
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
foreach entry $::ide_rx_sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set source [clock_source [$block findNet $net_name]]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set nearest_distance 0
  set candidates {}
  foreach leaf $leaf_buffers {
    lassign $leaf net driver root
    if {$root ne $source} {
      continue
    }
    lassign [$driver getLocation] bx by
    set distance [expr {double(abs($bx - $x) + abs($by - $y)) / $unit}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
    if {$distance <= 50} {
      set arrival [late_arrival [$driver findITerm A]]
      if {$arrival < 1e9} {
        lappend candidates [list $driver [expr {$arrival + 0.5 * $distance}]]
      }
    }
  }
  set best [expr {[llength $candidates] ? [lindex [lsort -real -index 1 $candidates] 0 0] : $nearest}]
  if {$best eq ""} {
    utl::warn FLW 941 "no leaf of $source found for $inst_name, its clock is rejoined at the root net"
    $pin connect [$block findNet $net_name]
    continue
  }

  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_[$inst getId]"]
  set sram_net [odb::dbNet_create $block "clknet_sram_[$inst getId]"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "CTS: $inst_name clocked by [$buffer getName] at its pin, a twin of [$best getName],\
    [llength $candidates] leaf buffers within 50 um"
}

# Registers on branch nets
# The builder can hang a register on a net that also drives tree cells
# (placement 8: u_prefetch/block0_wanted[3] on a level-2 net, 61.6 ps of
# slew at TT against 60 ps, and early against its leaf neighbours). Each
# such register moves to the nearest leaf of the same clock or gate within
# 50 um.
set branch_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {[register_clock_pin $iterm]} {
      lappend registers $iterm
    } elseif {[tree_cell_input $iterm]} {
      incr branches
    }
  }
  if {!$branches || ![llength $registers]} {
    continue
  }
  set source [clock_source $net]
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set nearest_distance 50
    foreach leaf $leaf_buffers {
      lassign $leaf leaf_net driver root
      if {$root ne $source} {
        continue
      }
      lassign [$driver getLocation] bx by
      set distance [expr {double(abs($bx - $x) + abs($by - $y)) / $unit}]
      if {$distance <= $nearest_distance} {
        set nearest $leaf_net
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      utl::warn FLW 944 "no leaf within 50 um for [[$iterm getInst] getName] on the branch net [$net getName]"
      continue
    }
    $iterm disconnect
    $iterm connect $nearest
    incr branch_registers
  }
}
puts "CTS: $branch_registers registers moved from branch nets to leaves"

# Far registers
# The builder can spread the leaves of a gated branch over 40 um or more,
# since the flip-flops of one prefetch entry sit next to their data. After
# routing, registers 29 to 46 um from their leaf buffer saw up to 91.8 ps of
# clock slew at TT against 60 ps (run record "Flow of the mended RTL, first
# run"). The registers of a leaf that lie more than IDE_RX_LEAF_REACH um
# from its buffer move, by quadrant, to a twin of that buffer fed from the
# same net and placed at their centre. The twin adds no stage.
set leaf_reach [expr {[info exists ::env(IDE_RX_LEAF_REACH)] ? $::env(IDE_RX_LEAF_REACH) : 24}]
set far_leaves 0
set far_registers 0
foreach leaf [leaf_nets] {
  lassign $leaf net driver
  lassign [[$driver findITerm Y] getAvgXY] found bx by
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![register_clock_pin $iterm]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {double(abs($x - $bx) + abs($y - $by)) / $unit > $leaf_reach} {
      dict lappend groups "[expr {$x > $bx}][expr {$y > $by}]" $iterm
    }
  }
  dict for {quadrant members} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    incr far_leaves
    set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_far_$far_leaves"]
    set far_net [odb::dbNet_create $block "clknet_far_$far_leaves"]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $far_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $far_net
      incr far_registers
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
}
puts "CTS: $far_registers registers more than $leaf_reach um from their leaf moved to $far_leaves leaf twins"

# Scan chains by leaf clock net
# The restitch script has its own variable named leaves.
source $::env(IDE_RX_FLOW_DIR)/scripts/scan_restitch.tcl

# Constraints again
# With the tree built, the port budgets count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(IDE_RX_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port registers
# Sign-off holds every register on a port path within 50 ps of its clock's
# mean arrival at SS. Here, on estimated wires, the band is 30 ps
# (IDE_RX_PORT_SKEW_PS), which leaves room for what routing adds (the routed
# tree of placement 6 moved port registers by up to 20 ps). An early register
# gets a BUFx2 in front of its clock pin. A late one is moved to a leaf
# buffer of its own, a twin of the leaf within 50 um whose input is reached
# earliest, as for the SRAMs. Three rounds at most.
set port_skew [expr {[env_var_exists_and_non_empty IDE_RX_PORT_SKEW_PS] ? $::env(IDE_RX_PORT_SKEW_PS) : 30} * 1e-12]
set port_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk_core clk_reg rst_core_n rst_reg_n scan_en}} {
    lappend port_inputs $port
  }
}
set port_clock_pins [dict create]
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/CLK"]
  if {[llength $clock_pin]} {
    dict set port_clock_pins [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    dict set port_clock_pins [get_full_name $pin] 1
  }
}
puts "CTS: [dict size $port_clock_pins] port registers"

# Late leaves
# The builder can hang a leaf far from its parent. On placement 8 the
# pending flags in the north-east corner came 47 ps after the mean, behind a
# leaf 80 um from the buffer that drove it, and set both skew and insertion.
# A leaf whose latest register is more than IDE_RX_LEAF_SKEW_PS after the
# mean takes its input from the input net of the leaf within 50 um that is
# reached earliest, with half a picosecond added for every micron. A net
# takes at most three such leaves, and the move must gain 10 ps.
set leaf_skew [expr {[env_var_exists_and_non_empty IDE_RX_LEAF_SKEW_PS] ? $::env(IDE_RX_LEAF_SKEW_PS) : 25} * 1e-12]
set moved_leaves 0
set added_loads [dict create]
for {set round 1} {$round <= 2} {incr round} {
  lassign [::clock_arrival::measure clk_core] name latencies means
  set mean [dict get $means slow]
  set leaf_late [dict create]
  dict for {pin corners} $latencies {
    set clock_iterm [sta::sta_to_db_pin $pin]
    if {$clock_iterm eq "NULL" || $clock_iterm eq ""} {
      continue
    }
    set net [$clock_iterm getNet]
    set offset [expr {[dict get $corners slow] - $mean}]
    if {$net ne "NULL" && (![dict exists $leaf_late $net] || [dict get $leaf_late $net] < $offset)} {
      dict set leaf_late $net $offset
    }
  }

  sta::worst_slack_cmd max
  set round_moves 0
  foreach leaf $leaf_buffers {
    lassign $leaf net driver root
    if {![dict exists $leaf_late $net] || [dict get $leaf_late $net] <= $leaf_skew} {
      continue
    }
    set input [$driver findITerm A]
    set own_arrival [late_arrival $input]
    lassign [$driver getLocation] x y
    set best ""
    set best_arrival $own_arrival
    foreach other $leaf_buffers {
      lassign $other other_net other_driver other_root
      set other_input [[$other_driver findITerm A] getNet]
      if {$other_root ne $root || $other_input eq [$input getNet]} {
        continue
      }
      if {[dict exists $added_loads $other_input] && [dict get $added_loads $other_input] >= 3} {
        continue
      }
      lassign [$other_driver getLocation] bx by
      set distance [expr {double(abs($bx - $x) + abs($by - $y)) / $unit}]
      if {$distance > 50} {
        continue
      }
      set arrival [expr {[late_arrival [$other_driver findITerm A]] + 0.5 * $distance}]
      if {$arrival < $best_arrival - 10} {
        set best $other_input
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      continue
    }
    puts "CTS: leaf [$driver getName] [format %.1f [expr {[dict get $leaf_late $net] * 1e12}]] ps late,\
      input from [$best getName] ([format %.1f [expr {$own_arrival - $best_arrival}]] ps earlier)"
    $input disconnect
    $input connect $best
    dict incr added_loads $best
    incr round_moves
  }
  incr moved_leaves $round_moves
  if {!$round_moves} {
    break
  }
  estimate_parasitics -placement
}
puts "CTS: $moved_leaves late leaves moved to an earlier net"

# A failure in the balancing prints its Tcl trace before the stage stops.
if {[catch {
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set early_count 0
  set late_count 0
  for {set round 1} {$round <= 3} {incr round} {
    set early {}
    set late {}
    foreach clock {clk_core clk_reg} {
      lassign [::clock_arrival::measure $clock] name latencies means
      set mean [dict get $means slow]
      set worst_early 0
      set worst_late 0
      dict for {pin corners} $latencies {
        set pin_name [get_full_name $pin]
        if {![dict exists $port_clock_pins $pin_name]} {
          continue
        }
        set offset [expr {[dict get $corners slow] - $mean}]
        set worst_early [expr {min($worst_early, $offset)}]
        set worst_late [expr {max($worst_late, $offset)}]
        if {$offset < -$port_skew} {
          lappend early $pin_name
        } elseif {$offset > $port_skew} {
          lappend late $pin_name
        }
      }
      puts "CTS: round $round, $clock port registers at SS from\
        [format %.1f [expr {$worst_early * 1e12}]] to [format %.1f [expr {$worst_late * 1e12}]] ps\
        about the mean of [format %.1f [expr {$mean * 1e12}]] ps"
    }
    if {![llength $early] && ![llength $late]} {
      break
    }

    # insert_buffer crashes on this database (signal 11 in makeNewInstName),
    # so buffers are built with odb.
    foreach pin_name $early {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 end-4]]]
      set iterm [$inst findITerm CLK]
      incr early_count
      set buffer [odb::dbInst_create $block $delay_master "port_clock_delay_$early_count"]
      set delayed [odb::dbNet_create $block "port_clock_delay_net_$early_count"]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect [$iterm getNet]
      [$buffer findITerm Y] connect $delayed
      $iterm disconnect
      $iterm connect $delayed
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
    }

    sta::worst_slack_cmd max
    foreach pin_name $late {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 end-4]]]
      set iterm [$inst findITerm CLK]
      set source [clock_source [$iterm getNet]]
      lassign [$iterm getAvgXY] found x y
      set candidates {}
      foreach leaf $leaf_buffers {
        lassign $leaf net driver root
        if {$root ne $source} {
          continue
        }
        lassign [$driver getLocation] bx by
        set distance [expr {double(abs($bx - $x) + abs($by - $y)) / $unit}]
        if {$distance <= 50} {
          set arrival [late_arrival [$driver findITerm A]]
          if {$arrival < 1e9} {
            lappend candidates [list $driver [expr {$arrival + 0.5 * $distance}]]
          }
        }
      }
      if {![llength $candidates]} {
        utl::warn FLW 942 "no leaf within 50 um for the late port register [$inst getName]"
        continue
      }
      set best [lindex [lsort -real -index 1 $candidates] 0 0]
      incr late_count
      set buffer [odb::dbInst_create $block [$best getMaster] "port_clock_leaf_$late_count"]
      set leaf_net [odb::dbNet_create $block "port_clock_leaf_net_$late_count"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect [[$best findITerm A] getNet]
      [$buffer findITerm Y] connect $leaf_net
      $iterm disconnect
      $iterm connect $leaf_net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
    }
    global_connect
    estimate_parasitics -placement
  }
} message options]} {
  puts $::errorInfo
  return -options $options $message
}
puts "CTS: $early_count delay buffers on early and $late_count own leaf buffers on late port registers"

if {[env_var_equals IDE_RX_HOLD_REPORT 1]} {
  source $::env(IDE_RX_REPO_DIR)/scripts/hold_report.tcl
}

# SRAM hold margin
# After routing, two SRAM write-data pins missed hold at FF by 3.1 ps in
# sign-off, where the flow's global route had read +10 ps (run record "Flow
# of the mended RTL, first run"), and Vt swaps can't slow a path that is
# already RVT. The repairs from here to global route therefore hold every
# SRAM input to 15 ps more, by a hold uncertainty on the SRAM clock pins. It
# is written into the stage's SDC and never into sign-off's.
set sram_clock_pins {}
foreach entry $::ide_rx_sram_clocks {
  lappend sram_clock_pins [get_pins "[lindex $entry 0]/clk"]
}
set_clock_uncertainty -hold 15 $sram_clock_pins
puts "CTS: hold uncertainty of 15 ps on [llength $sram_clock_pins] SRAM clock pins"

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
