# Floorplan and scan check on a placed ide_rx database
#   IDE_RX_ODB=build/flow/results/asap7/ide_rx/base/3_place.odb openroad -exit scripts/check_floorplan.tcl

set repo [file normalize [file join [file dirname [info script]] ..]]
set failures 0
set opens 0

# A miss listed in signoff/pending as floorplan_NAME is printed as open and
# does not fail the run; a listed check that passes fails, so that the row
# is removed.
set pending {}
if {![catch {open [file join $repo signoff pending] r} channel]} {
  while {[gets $channel line] >= 0} {
    if {[regexp {^floorplan_(\w+)\s} $line -> listed]} {
      dict set pending $listed 1
    }
  }
  close $channel
}

proc report {name passed detail} {
  global failures pending
  set listed [dict exists $pending $name]
  if {$passed && !$listed} {
    puts "PASS $name: $detail"
  } elseif {$passed} {
    puts "FAIL $name: $detail (passes, yet signoff/pending lists floorplan_$name)"
    incr failures
  } elseif {$listed} {
    puts "OPEN $name: $detail (signoff/pending: floorplan_$name)"
    incr ::opens
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Each check runs on its own, and one that cannot run fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name 0 "could not run: $message"
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures check(s) failed"
    exit 1
  }
  if {$::opens} {
    puts "check_floorplan: no check failed, $::opens open (signoff/pending)"
  } else {
    puts "check_floorplan: all checks passed"
  }
  exit 0
}

# Inputs
if {![info exists ::env(IDE_RX_ODB)]} {
  report inputs 0 "set IDE_RX_ODB to the placed database"
  finish
}
set odb_path $::env(IDE_RX_ODB)
set results [file dirname $odb_path]
if {[catch {read_db $odb_path} message]} {
  report inputs 0 "cannot read $odb_path: $message"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]

proc um {value} {
  global unit
  return [expr {double($value) / $unit}]
}

# Flow settings: plain assignments from flow/config.mk
set settings {}
if {[catch {open [file join $repo flow config.mk] r} channel]} {
  report inputs 0 "cannot read flow/config.mk: $channel"
  finish
}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel
report inputs 1 "$odb_path, settings from flow/config.mk"

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend macros $inst
  }
}

# Utilisation at the floorplan
check utilisation {
  set floorplan_path [file join $results 2_1_floorplan.odb]
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_path
  set floorplan [[$floorplan_db getChip] getBlock]
  set area 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set floorplan_core [$floorplan getCoreArea]
  set core_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
  set percent [expr {100.0 * $area / $core_area}]
  set target [dict get $settings IDE_RX_UTILISATION]
  report utilisation [expr {abs($percent - $target) <= 1.0}] \
    [format "%.2f%% of %.0f um2 core in 2_1_floorplan.odb (target %s +/- 1)" $percent $core_area $target]
}

# Die shape
check aspect {
  set aspect [expr {double($die_width) / $die_height}]
  report aspect [expr {abs($aspect - 1.6) <= 0.02}] \
    [format "%.3f x %.3f um, aspect %.4f (1.6 +/- 0.02)" [um $die_width] [um $die_height] $aspect]
}

check die_grid {
  set width_ok [expr {$die_width % round(0.192 * $unit) == 0}]
  set height_ok [expr {$die_height % round(0.27 * $unit) == 0}]
  report die_grid [expr {$width_ok && $height_ok}] \
    [format "width %.3f um %s a multiple of 0.192, height %.3f um %s a multiple of 0.27" \
      [um $die_width] [expr {$width_ok ? "is" : "is not"}] [um $die_height] [expr {$height_ok ? "is" : "is not"}]]
}

# SRAM band
check sram_pairs {
  set problems {}
  set pairs {}
  if {[llength $macros] != 8} {
    lappend problems "[llength $macros] SRAMs instead of 8"
  }
  set expected_channel [dict get $settings IDE_RX_SRAM_CHANNEL]
  for {set slice 0} {$slice < 4} {incr slice} {
    set found {}
    foreach bank {0 1} orientation {MY R0} {
      set match ""
      foreach inst $macros {
        if {[string match "*u_sram_bank${bank}_slice${slice}/u_macro" [$inst getName]]} {
          set match $inst
        }
      }
      if {$match eq ""} {
        lappend problems "bank $bank slice $slice missing"
        continue
      }
      if {[$match getOrient] ne $orientation} {
        lappend problems "bank $bank slice $slice is [$match getOrient], not $orientation"
      }
      if {[$match getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "bank $bank slice $slice is [$match getPlacementStatus]"
      }
      dict set found $bank [$match getBBox]
    }
    if {[dict size $found] != 2} {
      continue
    }
    set west [dict get $found 0]
    set east [dict get $found 1]
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    if {abs($gap - $expected_channel) > 0.5} {
      lappend problems [format "slice %d channel %.3f um" $slice $gap]
    }
    foreach box [list $west $east] {
      set below_top [um [expr {[$core yMax] - [$box yMax]}]]
      if {$below_top < 0 || $below_top > 0.1} {
        lappend problems [format "slice %d top edge %.3f um below the core edge" $slice $below_top]
      }
    }
    lappend pairs [list $slice [$west xMin] [$east xMax] $gap]
  }
  set order [lsort -integer -index 1 $pairs]
  if {[lsearch -all -inline -index 0 $order *] ne [lsearch -all -inline -index 0 $pairs *]} {
    lappend problems "slices are not in order from west to east"
  }
  set channels [join [lmap pair $pairs {format %.2f [lindex $pair 3]}] /]
  set span 0.0
  if {[llength $pairs] == 4} {
    set span [um [expr {[lindex $pairs 3 2] - [lindex $pairs 0 1]}]]
    set wanted [expr {min([dict get $settings IDE_RX_SRAM_SPAN], [um [$core dx]])}]
    if {abs($span - $wanted) > 0.05 * $wanted} {
      lappend problems [format "pairs span %.1f um, expected about %.0f" $span $wanted]
    }
  }
  report sram_pairs [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : \
    [format "4 facing pairs (bank 0 MY, bank 1 R0) flush north, channels %s um, span %.1f um" $channels $span]}]
}

check sram_halo {
  set halo [expr {round([dict get $settings IDE_RX_SRAM_HALO] * $unit)}]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $halo + 1}]
    set ly [expr {[$box yMin] - $halo + 1}]
    set ux [expr {[$box xMax] + $halo - 1}]
    set uy [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < $ux && [$rbox xMax] > $lx && [$rbox yMin] < $uy && [$rbox yMax] > $ly} {
        incr intruders
      }
    }
  }
  report sram_halo [expr {$intruders == 0 && [llength $macros] > 0}] \
    "$intruders rows within [dict get $settings IDE_RX_SRAM_HALO] um of an SRAM"
}

# Pins
proc pin_side {bterm} {
  global block
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} { return [list west $layer] }
      if {[$box xMax] == [$die xMax]} { return [list east $layer] }
      if {[$box yMin] == [$die yMin]} { return [list south $layer] }
      if {[$box yMax] == [$die yMax]} { return [list north $layer] }
      return [list inside $layer]
    }
  }
  return {unplaced none}
}

check pin_sides {
  set rules {
    {link_* south M5} {crd_* south M5} {fab_* north M5}
    {reg_* east M4} {scan_* east M4} {clk_* east M4} {rst_* east M4}
  }
  set wrong {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set rule ""
    foreach candidate $rules {
      if {[string match [lindex $candidate 0] $name]} {
        set rule $candidate
        break
      }
    }
    lassign [pin_side $bterm] side layer
    if {$rule eq "" || $side ne [lindex $rule 1] || $layer ne [lindex $rule 2]} {
      lappend wrong "$name ($side $layer)"
    }
    incr counted
  }
  report pin_sides [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? \
    "[llength $wrong] of $counted pins misplaced: [join [lrange $wrong 0 9] {, }]" : \
    "$counted pins on their edges and layers"}]
}

check pin_slices {
  set wrong 0
  set counted 0
  foreach bus {link_data fab_data} {
    for {set slice 0} {$slice < 4} {incr slice} {
      set west ""
      set east ""
      foreach inst $macros {
        if {[string match "*u_sram_bank0_slice${slice}/u_macro" [$inst getName]]} { set west [$inst getBBox] }
        if {[string match "*u_sram_bank1_slice${slice}/u_macro" [$inst getName]]} { set east [$inst getBBox] }
      }
      set previous -1
      for {set bit [expr {64 * $slice}]} {$bit < 64 * $slice + 64} {incr bit} {
        set bterm [$block findBTerm "$bus\[$bit\]"]
        incr counted
        if {$bterm eq "NULL" || $west eq "" || $east eq ""} {
          incr wrong
          continue
        }
        set x [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$x xMin] + [$x xMax]) / 2}]
        if {$x < [$west xMin] || $x > [$east xMax] || $x <= $previous} {
          incr wrong
        }
        set previous $x
      }
    }
  }
  report pin_slices [expr {$wrong == 0}] "$wrong of $counted data pins outside their SRAM pair or out of bit order"
}

# Routing layers
check routing_layers {
  set top [dict get $settings MAX_ROUTING_LAYER]
  report routing_layers [expr {$top eq "M7"}] "MAX_ROUTING_LAYER is $top (M7 expected), M8 and M9 left to the grid"
}

# M7 reservation
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_half [expr {[$m7 getWidth] / 2}]
set reserved {}
for {set track 2} {$track < [llength $m7_tracks]} {incr track 3} {
  lappend reserved [lindex $m7_tracks $track]
}

check m7_blockages {
  set problems {}
  if {[lindex $m7_tracks 0] - [$die xMin] != round(0.016 * $unit) || [lindex $m7_tracks 1] - [lindex $m7_tracks 0] != round(0.064 * $unit)} {
    lappend problems "M7 grid is not offset 0.016, pitch 0.064 from the west edge"
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} {
      continue
    }
    if {[$box getDX] == 2 * $m7_half && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set missing 0
  foreach x $reserved {
    if {![dict exists $blocked $x]} {
      incr missing
    }
  }
  if {$missing} {
    lappend problems "$missing reserved tracks without a full-height blockage"
  }
  if {[dict size $blocked] != [llength $reserved]} {
    lappend problems "[dict size $blocked] blockages for [llength $reserved] reserved tracks"
  }
  report m7_blockages [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : \
    "[llength $reserved] blockages 0.032 um wide on tracks 3k+2, full height"}]
}

# M7 shapes of the block itself: supply wires and vias, pins and signal wires.
proc m7_shapes {} {
  global block m7
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          lassign [$sbox getViaXY] vx vy
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m7} {
              lappend shapes [list [expr {$vx + [$box xMin]}] [expr {$vx + [$box xMax]}] [$net getName]]
            }
          }
        } elseif {[$sbox getTechLayer] eq $m7} {
          lappend shapes [list [$sbox xMin] [$sbox xMax] [$net getName]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lappend shapes {*}[m7_wire_shapes $wire [$net getName]]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend shapes [list [$box xMin] [$box xMax] [$bterm getName]]
        }
      }
    }
  }
  return $shapes
}

proc m7_wire_shapes {wire name} {
  global m7
  set shapes {}
  foreach shape [$wire getShapes] {
    if {[$shape getTechLayer] eq $m7} {
      lappend shapes [list [$shape xMin] [$shape xMax] $name]
    }
  }
  return $shapes
}

check m7_clearance {
  # Spacing to a reserved wire is 0.032 um beside a shape one track wide
  # and 0.072 um beside anything wider.
  set narrow [expr {round(0.032 * $unit)}]
  set wide [expr {round(0.072 * $unit)}]
  set pitch [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
  set first [lindex $reserved 0]
  set shapes [m7_shapes]
  set violations {}
  foreach shape $shapes {
    lassign $shape lx ux name
    set spacing [expr {$ux - $lx > 2 * $m7_half ? $wide : $narrow}]
    set low [expr {max(0, ($lx - $first) / $pitch - 1)}]
    for {set index $low} {$index <= $low + 3 && $index < [llength $reserved]} {incr index} {
      set x [lindex $reserved $index]
      if {$ux > $x - $m7_half - $spacing && $lx < $x + $m7_half + $spacing} {
        lappend violations [format "%s at %.3f-%.3f um" $name [um $lx] [um $ux]]
      }
    }
  }
  report m7_clearance [expr {[llength $violations] == 0 && [llength $shapes] > 0}] [expr {[llength $violations] ? \
    "[llength $violations] block shapes too close to a reserved track: [join [lrange $violations 0 4] {, }]" : \
    "[llength $shapes] M7 shapes of the block, none within spacing of a reserved track"}]
}

check m7_straps {
  # The M7 supply straps must stay on the block's own tracks, VDD on 3k and
  # VSS on 3k+1, and neither net may lose straps to the reservation.
  set problems {}
  set counts {}
  foreach net {VDD VSS} wanted {0 1} {
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m7} {
          continue
        }
        set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set index [lsearch -exact -integer $m7_tracks $centre]
        if {$index < 0 || $index % 3 != $wanted} {
          lappend problems [format "%s strap at %.3f um is not on a track 3k+%d" $net [um $centre] $wanted]
        }
        incr count
      }
    }
    dict set counts $net $count
  }
  if {[dict get $counts VDD] == 0 || [dict get $counts VDD] != [dict get $counts VSS]} {
    lappend problems "[dict get $counts VDD] VDD and [dict get $counts VSS] VSS straps"
  }
  report m7_straps [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : \
    "[dict get $counts VDD] VDD straps on tracks 3k and [dict get $counts VSS] VSS straps on tracks 3k+1"}]
}

# Clock gates
check clock_gates {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
  }
  set missing {}
  # The prefetch has no unit gate, only the gates of its stored blocks
  foreach gate {u_gate_aes_0 u_gate_aes_1 u_gate_ghash u_prefetch u_gate_keys} {
    if {[lsearch -glob $gates "$gate/*"] < 0} {
      lappend missing $gate
    }
  }
  report clock_gates [expr {[llength $missing] == 0}] [expr {[llength $missing] ? "missing [join $missing {, }]" : \
    "[llength $gates] ICG cells, the unit gates of the RTL and the prefetch block gates among them"}]
}

# Scan
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        switch -glob [[$driver getMaster] getName] {
          ICG* { set next [[$driver findITerm CLK] getNet] }
          BUF* - HB* - INV* - CKINV* { set next [[$driver findITerm A] getNet] }
        }
      }
    }
    set net $next
  }
  return ""
}

check scan_flops {
  set scan 0
  set plain 0
  set misplaced {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp {(^|/)u_[^/]*sync[^/]*/} $name]} {
        lappend misplaced $name
      }
    } elseif {[string match DFFHQN* $master]} {
      incr plain
    }
  }
  report scan_flops [expr {$scan > 0 && [llength $misplaced] == 0}] [expr {[llength $misplaced] ? \
    "synchroniser flops made scan flops: [join [lrange $misplaced 0 4] {, }]" : \
    "$scan SDFH scan flops, $plain plain DFFHQN left (synchronisers)"}]
}

# Loads of a net, through any buffers that the flow has put on it
proc loads_through_buffers {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[loads_through_buffers $next]
      }
    } else {
      lappend loads [list pin $iterm]
    }
  }
  return $loads
}

check scan_chains {
  set core_chains [dict get $settings IDE_RX_CORE_CHAINS]
  set reg_chains [dict get $settings IDE_RX_REG_CHAINS]
  set problems {}
  set lengths {}
  set visited {}
  for {set chain 0} {$chain < $core_chains + $reg_chains} {incr chain} {
    set expected [expr {$chain < $core_chains ? "clk_core" : "clk_reg"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      lappend problems "chain $chain has no ports"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set ended 0
    while {$net ne "NULL"} {
      set next ""
      foreach load [loads_through_buffers $net] {
        lassign $load kind object
        if {$kind eq "port" && $object eq [$scan_out getName]} {
          set ended 1
        } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
          set next [$object getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      if {[dict exists $visited [$next getName]]} {
        lappend problems "chain $chain loops or shares [$next getName]"
        break
      }
      dict set visited [$next getName] 1
      if {[clock_port $next] ne $expected} {
        lappend problems "chain $chain holds [$next getName] on '[clock_port $next]'"
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$length == 0} {
      lappend problems "chain $chain is not stitched"
    } elseif {!$ended} {
      lappend problems "chain $chain does not end at scan_out\[$chain\]"
    }
    lappend lengths $length
  }
  set unchained 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
      incr unchained
    }
  }
  if {$unchained} {
    lappend problems "$unchained scan flops on no chain"
  }
  set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
  report scan_chains [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : \
    "$core_chains chains on clk_core ([tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops) and $reg_chains on clk_reg ([lrange $lengths $core_chains end] flops)"}]
}

finish
