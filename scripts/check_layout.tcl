# Layout targets on the routed ide_rx database that sign-off does not judge
#   IDE_RX_ODB=build/flow/results/asap7/ide_rx/base/6_final.odb openroad -exit -no_splash -threads 4 scripts/check_layout.tcl

set repo [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Each check runs on its own, and one that cannot run fails.
# IDE_RX_LAYOUT_CHECKS may name the checks to run; the ECO runs only the
# clock tree, since its placement, layers and M7 tracks are the block's.
proc check {name body} {
  if {[info exists ::env(IDE_RX_LAYOUT_CHECKS)] && $name ni $::env(IDE_RX_LAYOUT_CHECKS)} {
    puts "INFO $name: not run (IDE_RX_LAYOUT_CHECKS is '$::env(IDE_RX_LAYOUT_CHECKS)')"
    return
  }
  if {[catch {uplevel 1 $body} message]} {
    report $name 0 "could not run: $message"
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_layout: $failures check(s) failed"
    exit 1
  }
  puts "check_layout: all checks passed"
  exit 0
}

# Inputs
if {![info exists ::env(IDE_RX_ODB)]} {
  report inputs 0 "set IDE_RX_ODB to the routed database"
  finish
}
set odb_path $::env(IDE_RX_ODB)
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

proc location {x y} {
  return [format "(%.3f, %.3f)" [um $x] [um $y]]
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
set die_width [$die dx]
set die_height [$die dy]

# Instances by LEF class
# Fillers are the FILLER and DECAP cells (CORE SPACER). Ties count as cells
# here but not in the SLVT share.
set area [dict create cells 0 macros 0 taps 0 fillers 0]
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight]}]
  switch -glob [$master getType] {
    BLOCK* { set kind macros }
    CORE_SPACER { set kind fillers }
    CORE_WELLTAP { set kind taps }
    default { set kind cells }
  }
  dict incr area $kind $size
  if {[$master getType] eq "CORE"} {
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_count
    }
  }
}

# Outline
check outline {
  set aspect [expr {double($die_width) / $die_height}]
  set aspect_ok [expr {abs($aspect / 1.6 - 1.0) <= 0.01}]
  set width_ok [expr {$die_width % round(0.192 * $unit) == 0}]
  report outline [expr {$aspect_ok && $width_ok}] [format \
    "die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um, aspect %.4f (1.6 within 1%%), width %s a multiple of 0.192 um" \
    [um $die_width] [um $die_height] [expr {[um $die_width] * [um $die_height]}] \
    [um [$core dx]] [um [$core dy]] $aspect [expr {$width_ok ? "is" : "is not"}]]
}

check utilisation {
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    error "the core area is empty"
  }
  set used [expr {[dict get $area cells] + [dict get $area macros]}]
  set percent [expr {100.0 * $used / $core_area}]
  set with_taps [expr {100.0 * ($used + [dict get $area taps]) / $core_area}]
  set with_fillers [expr {100.0 * ($used + [dict get $area taps] + [dict get $area fillers]) / $core_area}]
  report utilisation [expr {$percent < 70.0}] [format \
    "cells and macros %.2f%% of the %.1f um2 core (below 70%%), %.2f%% with taps, %.2f%% with taps, fillers and decaps" \
    $percent [expr {$core_area / $unit / $unit}] $with_taps $with_fillers]
}

# Threshold voltage
check slvt_share {
  if {$cell_count == 0} {
    error "no standard cells in the database"
  }
  set percent [expr {100.0 * $slvt_count / $cell_count}]
  report slvt_share [expr {$percent <= 35.0}] [format \
    "%d of %d cells are SLVT, %.2f%% (at most 35%%), counting LEF class CORE, so without fillers, decaps, taps and ties" \
    $slvt_count $cell_count $percent]
}

# Layers
set top_signal_layer M7
set levels {}
foreach layer [$tech getLayers] {
  dict set levels [$layer getName] [$layer getRoutingLevel]
}
set top_level [dict get $levels $top_signal_layer]

# M7 grid and the reserved tracks 3k+2
set m7 [$tech findLayer M7]
set m7_half [expr {[$m7 getWidth] / 2}]
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  set m7_tracks {}
} else {
  set m7_tracks [$grid getGridX]
}
set reserved {}
for {set track 2} {$track < [llength $m7_tracks]} {incr track 3} {
  lappend reserved [lindex $m7_tracks $track]
}

# Names of the wire decoder's opcodes
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  set opcode([set ::odb::dbWireDecoder_$name]) [string tolower $name]
}
set decoder [odb::dbWireDecoder]

proc via_boxes {via} {
  global via_cache
  if {![info exists via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > 0} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set via_cache($via) $boxes
  }
  return $via_cache($via)
}

proc half_width {layer rule} {
  if {$rule ne ""} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [expr {[$layer_rule getWidth] / 2}]
    }
  }
  return [expr {[$layer getWidth] / 2}]
}

# The metal shapes of a routed wire, each as {layer xMin yMin xMax yMax kind}.
# The decoder cannot hand a patch (RECT) to Tcl, so we read the patches from
# the raw wire data, where they stand in the same order.
proc wire_shapes {wire} {
  global decoder opcode
  $decoder begin $wire
  set shapes {}
  set patches ""
  set patch 0
  set layer ""
  set rule ""
  set started 0
  while {1} {
    set op [$decoder next]
    if {![info exists opcode($op)]} {
      error "unknown wire opcode $op in net [[$wire getNet] getName]"
    }
    switch $opcode($op) {
      end_decode {
        break
      }
      path - junction - short - vwire {
        set layer [$decoder getLayer]
        set rule ""
        set half [half_width $layer $rule]
        set started 0
      }
      rule {
        set layer_rule [$decoder getRule]
        set rule [$layer_rule getNonDefaultRule]
        if {$rule eq "NULL"} {
          set rule ""
        }
        set half [expr {[$layer_rule getWidth] / 2}]
      }
      point - point_ext {
        if {$opcode($op) eq "point"} {
          lassign [$decoder getPoint] x y
          set extension ""
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {!$started || ($x == $previous_x && $y == $previous_y)} {
          if {!$started || $extension ne ""} {
            set previous_extension $extension
          }
          set previous_x $x
          set previous_y $y
          set started 1
          continue
        }
        set start_extension [expr {$previous_extension eq "" ? $half : $previous_extension}]
        set end_extension [expr {$extension eq "" ? $half : $extension}]
        set side $half
        if {$x == $previous_x} {
          if {[$layer getDirection] eq "HORIZONTAL" && $rule eq ""} {
            set side [expr {[$layer getWrongWayWidth] / 2}]
          }
          if {$y > $previous_y} {
            lappend shapes [list [$layer getName] [expr {$x - $side}] [expr {$previous_y - $start_extension}] \
              [expr {$x + $side}] [expr {$y + $end_extension}] segment]
          } else {
            lappend shapes [list [$layer getName] [expr {$x - $side}] [expr {$y - $end_extension}] \
              [expr {$x + $side}] [expr {$previous_y + $start_extension}] segment]
          }
        } else {
          if {[$layer getDirection] eq "VERTICAL" && $rule eq ""} {
            set side [expr {[$layer getWrongWayWidth] / 2}]
          }
          if {$x > $previous_x} {
            lappend shapes [list [$layer getName] [expr {$previous_x - $start_extension}] [expr {$y - $side}] \
              [expr {$x + $end_extension}] [expr {$y + $side}] segment]
          } else {
            lappend shapes [list [$layer getName] [expr {$x - $end_extension}] [expr {$y - $side}] \
              [expr {$previous_x + $start_extension}] [expr {$y + $side}] segment]
          }
        }
        set previous_x $x
        set previous_y $y
        set previous_extension $extension
      }
      via - tech_via {
        set via [expr {$opcode($op) eq "via" ? [$decoder getVia] : [$decoder getTechVia]}]
        foreach box [via_boxes $via] {
          lassign $box name lx ly ux uy
          lappend shapes [list $name [expr {$previous_x + $lx}] [expr {$previous_y + $ly}] \
            [expr {$previous_x + $ux}] [expr {$previous_y + $uy}] via]
        }
        set layer [$decoder getLayer]
        set half [half_width $layer $rule]
        set previous_extension ""
      }
      rect {
        # Patches, read once per wire
        if {$patches eq ""} {
          set patches {}
          set length [$wire length]
          for {set index 0} {$index < $length} {incr index} {
            if {([$wire getOpcode $index] & 0x1f) == 14} {
              lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            }
          }
        }
        lassign [lindex $patches $patch] x1 y1 x2 y2
        if {$x1 eq ""} {
          error "patch $patch of net [[$wire getNet] getName] not found in the wire data"
        }
        incr patch
        lappend shapes [list [$layer getName] [expr {$previous_x + min($x1, $x2)}] [expr {$previous_y + min($y1, $y2)}] \
          [expr {$previous_x + max($x1, $x2)}] [expr {$previous_y + max($y1, $y2)}] patch]
      }
    }
  }
  return $shapes
}

# The run along a full-height strip is the height of the shape.
proc m7_spacing {lx ly ux uy} {
  global m7
  return [$m7 getSpacing [expr {min($ux - $lx, $uy - $ly)}] [expr {$uy - $ly}]]
}

# Reserved track too close to a shape
proc reserved_conflict {lx ly ux uy} {
  global reserved m7_half
  set count [llength $reserved]
  if {$count < 2} {
    return ""
  }
  set first [lindex $reserved 0]
  set step [expr {[lindex $reserved 1] - $first}]
  set reach [expr {$m7_half + [m7_spacing $lx $ly $ux $uy]}]
  set low [expr {max(0, ($lx - $reach - $first) / $step + 1)}]
  set high [expr {min($count - 1, ($ux + $reach - $first - 1) / $step)}]
  if {$low <= $high} {
    return [lindex $reserved $low]
  }
  return ""
}

# Signal and clock wires
set scanned 0
check routing_layers {
  set started [clock seconds]
  set routed 0
  set layer_counts {}
  set high {}
  set high_count 0
  set m1_shapes 0
  set m1_nets 0
  set m1_kinds {}
  set m1_length 0
  set m1_stray {}
  set m1_stray_count 0
  set m7_shapes 0
  set m7_violations {}
  set m7_violation_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    set on_m1 {}
    foreach shape [wire_shapes $wire] {
      lassign $shape name lx ly ux uy kind
      dict incr layer_counts $name
      if {[dict get $levels $name] > $top_level} {
        incr high_count
        if {[llength $high] < 5} {
          lappend high "[$net getName] on $name at [location $lx $ly]"
        }
      }
      if {$name eq "M1"} {
        lappend on_m1 $shape
      } elseif {$name eq "M7"} {
        incr m7_shapes
        set x [reserved_conflict $lx $ly $ux $uy]
        if {$x ne ""} {
          incr m7_violation_count
          if {[llength $m7_violations] < 5} {
            lappend m7_violations [format "%s %s at %.3f-%.3f um near track %.3f" \
              [$net getName] $kind [um $lx] [um $ux] [um $x]]
          }
        }
      }
    }
    if {[llength $on_m1] == 0} {
      continue
    }

    # M1 only on pins of the net
    incr m1_nets
    set pins {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {[$layer getName] eq "M1"} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach shape $on_m1 {
      lassign $shape name lx ly ux uy kind
      incr m1_shapes
      dict incr m1_kinds $kind
      if {$kind eq "segment"} {
        incr m1_length [expr {max($ux - $lx, $uy - $ly)}]
      }
      set touching 0
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$lx <= $px1 && $ux >= $px0 && $ly <= $py1 && $uy >= $py0} {
          set touching 1
          break
        }
      }
      if {!$touching} {
        incr m1_stray_count
        if {[llength $m1_stray] < 5} {
          lappend m1_stray "[$net getName] $kind at [location $lx $ly]"
        }
      }
    }
  }
  set scan_seconds [expr {[clock seconds] - $started}]
  if {$routed == 0} {
    error "no signal or clock net has a routed wire, so this is not a routed database"
  }
  set scanned 1
  set counts {}
  foreach name [dict keys $levels] {
    if {[dict exists $layer_counts $name]} {
      lappend counts "$name [dict get $layer_counts $name]"
    }
  }
  set counts [join $counts ", "]
  report routing_layers [expr {$high_count == 0}] [expr {$high_count ? \
    "$high_count shapes above $top_signal_layer: [join $high {, }]" : \
    "$routed routed nets, none above $top_signal_layer (shapes by layer: $counts; $scan_seconds s)"}]
}

check m1_use {
  if {!$scanned} {
    error "no routed wires were read"
  }
  set kinds [join [lmap kind [lsort [dict keys $m1_kinds]] {format "%d %s" [dict get $m1_kinds $kind] $kind}] ", "]
  if {$kinds eq ""} {
    set kinds "none"
  }
  report m1_use [expr {$m1_stray_count == 0}] [expr {$m1_stray_count ? \
    "$m1_stray_count of $m1_shapes M1 shapes touch no pin of their net: [join $m1_stray {, }]" : \
    [format "%d M1 shapes on %d nets (%s, %.3f um of M1 wire), all on a pin of their net" \
      $m1_shapes $m1_nets $kinds [um $m1_length]]}]
}

# M7 reservation
check m7_blockages {
  set problems {}
  if {[llength $m7_tracks] < 3} {
    error "the block has no M7 track grid"
  }
  lassign [$grid getGridPatternX 0] origin count step
  if {[$grid getNumGridPatternsX] != 1 || $origin - [$die xMin] != round(0.016 * $unit) || $step != round(0.064 * $unit)} {
    lappend problems "M7 tracks are not the one kit grid, offset 0.016 um and pitch 0.064 um from the west edge"
  }
  set blocked {}
  set other 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} {
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box getDX] == 2 * $m7_half && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set blocked $centre 1
    } else {
      incr other
    }
  }
  set missing {}
  foreach x $reserved {
    if {![dict exists $blocked $x]} {
      lappend missing [format %.3f [um $x]]
    }
  }
  if {[llength $missing]} {
    lappend problems "[llength $missing] reserved tracks without a full-height blockage (x = [join [lrange $missing 0 4] {, }] um)"
  }
  set stray [expr {[dict size $blocked] + [llength $missing] - [llength $reserved]}]
  if {$stray || $other} {
    lappend problems "[expr {$stray + $other}] other M7 blockages"
  }
  report m7_blockages [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : \
    "[llength $reserved] reserved tracks, [llength $reserved] blockages on them, 0.032 um wide and full height"}]
}

# Signal wires, supply wires, via pads and pins
check m7_tracks {
  if {!$scanned} {
    error "no routed wires were read"
  }
  if {[llength $reserved] == 0} {
    error "no reserved tracks found"
  }
  set other_shapes 0
  set other_violations {}
  set other_count 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes {}
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          lassign [$sbox getViaXY] vx vy
          foreach box [via_boxes $via] {
            lassign $box name lx ly ux uy
            if {$name eq "M7"} {
              lappend boxes [list [expr {$vx + $lx}] [expr {$vy + $ly}] [expr {$vx + $ux}] [expr {$vy + $uy}]]
            }
          }
        } elseif {[$sbox getTechLayer] eq $m7} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        foreach box $boxes {
          incr other_shapes
          set x [reserved_conflict {*}$box]
          if {$x ne ""} {
            incr other_count
            if {[llength $other_violations] < 5} {
              lappend other_violations [format "%s supply at %.3f-%.3f um" [$net getName] [um [lindex $box 0]] [um [lindex $box 2]]]
            }
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $m7} {
          continue
        }
        incr other_shapes
        if {[reserved_conflict [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne ""} {
          incr other_count
          lappend other_violations [format "pin %s at %.3f um" [$bterm getName] [um [$box xMin]]]
        }
      }
    }
  }
  set count [expr {$m7_violation_count + $other_count}]
  set examples [lrange [concat $m7_violations $other_violations] 0 4]
  report m7_tracks [expr {$count == 0}] [expr {$count ? \
    "$count of [expr {$m7_shapes + $other_shapes}] M7 shapes within spacing of one of the [llength $reserved] reserved tracks: [join $examples {, }]" : \
    "[llength $reserved] reserved tracks clear of $m7_shapes signal and clock shapes and $other_shapes supply and pin shapes on M7"}]
}

# Clock tree
#
# Limits for clk_core at SS. The 30 ps setup uncertainty covers jitter and
# the skew between the two flops of one path, so the spread over the whole
# tree is not a setup budget. We hold it to 60 ps so that hold repair stays
# small. The port budgets count from the mean register arrival, and an
# insertion delay under 400 ps keeps the registers on port paths near that
# mean. The environment can lower either limit for a test, never raise it.
set skew_limit 60.0
set insertion_limit 400.0
set limit_problem ""
foreach {variable name} {IDE_RX_CLOCK_SKEW_PS skew_limit IDE_RX_CLOCK_INSERTION_PS insertion_limit} {
  if {![info exists ::env($variable)]} {
    continue
  }
  set value $::env($variable)
  if {![string is double -strict $value] || $value > [set $name]} {
    set limit_problem "$variable is '$value', and may only lower the limit of [format %g [set $name]] ps"
  } else {
    set $name $value
  }
}

proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Arrival of the active edge at a sink, in ps, for each clock and corner.
# We take the midpoint of the early and late arrival, as the port budgets
# do, so that the derates do not widen the spread.
proc sink_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    return {}
  }
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> corner clock mark]} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      dict lappend times [list $clock $corner] $time
    }
    $paths finish
  }
  set found {}
  dict for {key values} $times {
    dict set found {*}$key [expr {1e12 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $found
}

proc spread {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%.1f/%.1f/%.1f ps" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

check clock_tree {
  if {$limit_problem ne ""} {
    error $limit_problem
  }
  set started [clock seconds]

  # Libraries, as the platform lists them for each threshold voltage, or
  # from the folder that IDE_RX_LIB_DIR names (the ECO's patched kit)
  suppress_message STA 1212
  set library_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  if {[info exists ::env(IDE_RX_LIB_DIR)]} {
    set library_dir $::env(IDE_RX_LIB_DIR)
  }
  define_corners slow fast
  foreach corner {slow fast} code {SS FF} {
    foreach vt [dict get $settings ASAP7_USE_VT] {
      foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty -corner $corner [file join $library_dir asap7sc7p5t_[format $family $vt $code]]
      }
    }
    # The SRAM has one view, which the kit update leaves as it is.
    read_liberty -corner $corner [file join $::env(FLOW_HOME) platforms asap7 lib NLDM fakeram_256x64.lib]
  }

  # Constraints and parasitics
  # The SDC is read before the clocks are propagated, so its port delays
  # count from the clock edge. That saves two timing updates and moves no
  # clock arrival.
  read_sdc [file join $repo flow constraints ide_rx_func.sdc]
  set_propagated_clock [all_clocks]
  set sources {}
  set estimated 0
  foreach corner {slow fast} {
    set variable IDE_RX_SPEF_[string toupper $corner]
    if {![info exists ::env($variable)]} {
      set estimated 1
    }
  }
  if {$estimated} {
    source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
    # The tree is routed on M5 and M6, not at the platform's average clock RC.
    set_wire_rc -clock -layer M5
    set method [expr {[grt::have_routes] ? "-global_routing" : "-placement"}]
    estimate_parasitics $method
  }
  foreach corner {slow fast} {
    set variable IDE_RX_SPEF_[string toupper $corner]
    if {[info exists ::env($variable)]} {
      read_spef -corner $corner $::env($variable)
      dict set sources $corner [file tail $::env($variable)]
    } else {
      dict set sources $corner "estimate_parasitics $method"
    }
  }

  # Register and SRAM clock pins
  set macro_masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macro_masters [[$inst getMaster] getName] 1
    }
  }
  sta::worst_slack_cmd max
  foreach clock {clk_core clk_reg} {
    foreach corner {slow fast} {
      set arrivals($clock,$corner,register) {}
      set arrivals($clock,$corner,sram) {}
    }
    foreach pin [all_registers -clock_pins -clock $clock] {
      set cell [[[$pin instance] cell] name]
      if {[string match ICG* $cell]} {
        continue
      }
      set kind [expr {[dict exists $macro_masters $cell] ? "sram" : "register"}]
      set found [sink_arrivals $pin]
      if {![dict exists $found $clock]} {
        continue
      }
      dict for {corner time} [dict get $found $clock] {
        lappend arrivals($clock,$corner,$kind) $time
      }
    }
  }

  # Figures
  puts [format "INFO clock_tree: slow from %s, fast from %s, %d s" [dict get $sources slow] [dict get $sources fast] \
    [expr {[clock seconds] - $started}]]

  foreach clock {clk_core clk_reg} {
    foreach corner {slow fast} {
      set registers $arrivals($clock,$corner,register)
      set srams $arrivals($clock,$corner,sram)
      set all [concat $registers $srams]
      if {[llength $all] == 0} {
        report clock_tree 0 "$clock at $corner reaches no register"
        continue
      }
      set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
      set insertion [tcl::mathfunc::max {*}$all]
      set detail [format "%s %s: %d registers %s, %d SRAMs %s (min/mean/max), skew %.1f ps, insertion %.1f ps" \
        $clock $corner [llength $registers] [spread $registers] [llength $srams] [spread $srams] $skew $insertion]
      if {$clock eq "clk_core" && $corner eq "slow"} {
        report clock_tree [expr {$skew <= $skew_limit && $insertion <= $insertion_limit}] \
          [format "%s (limits %g and %g ps)" $detail $skew_limit $insertion_limit]
      } else {
        puts "INFO clock_tree: $detail"
      }
    }
  }
}

finish
