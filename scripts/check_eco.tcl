# ECO targets of the late kit update against the signed-off start
#   IDE_RX_KIT=build/kit IDE_RX_ECO_START=build/eco/start/6_final.odb IDE_RX_ECO_ODB=ECO.odb \
#     openroad -exit -no_splash -threads 1 scripts/check_eco.tcl

set limit_pct [expr {[info exists ::env(IDE_RX_ECO_LIMIT_PCT)] ? $::env(IDE_RX_ECO_LIMIT_PCT) : 12.0}]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

foreach name {IDE_RX_KIT IDE_RX_ECO_START IDE_RX_ECO_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "ECO CHECK FAIL: $name names no file"
    exit 1
  }
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(IDE_RX_ECO_START)
set start [[$start_db getChip] getBlock]
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(IDE_RX_ECO_ODB)
set eco [[$eco_db getChip] getBlock]

# Banned masters, as make kit-update found them
set banned [dict create]
set table [open $::env(IDE_RX_KIT)/banned.tsv]
gets $table
while {[gets $table line] >= 0} {
  dict set banned [lindex [split $line \t] 1] 1
}
close $table
if {![dict size $banned]} {
  fail "no banned master in $::env(IDE_RX_KIT)/banned.tsv"
}

# Fill, decap and taps are no logic, and the final stage places them anew.
proc counted_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]
        || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    dict set cells [$inst getName] [$master getName]
  }
  return $cells
}

proc banned_count {cells banned} {
  set by_master [dict create]
  dict for {name master} $cells {
    if {[dict exists $banned $master]} {
      dict incr by_master $master
    }
  }
  return $by_master
}

set start_cells [counted_cells $start]
set eco_cells [counted_cells $eco]

# Banned instances
set start_banned [banned_count $start_cells $banned]
set eco_banned [banned_count $eco_cells $banned]
set total 0
dict for {master count} $eco_banned {
  puts "banned: $count instances of $master"
  incr total $count
}
puts "banned instances: [tcl::mathop::+ 0 {*}[dict values $start_banned]] at the start, $total in the ECO"
if {$total} {
  fail "$total banned instances remain"
}

# Changed instances
# A changed instance is one whose master differs from the start, one that
# the ECO added or one that it removed, counted over the start's cells.
set changed_master 0
set added 0
set removed 0
dict for {name master} $eco_cells {
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne $master} {
    incr changed_master
  }
}
dict for {name master} $start_cells {
  if {![dict exists $eco_cells $name]} {
    incr removed
  }
}
set changed [expr {$changed_master + $added + $removed}]
set share [expr {100.0 * $changed / [dict size $start_cells]}]
puts "changed instances: $changed_master new masters, $added added, $removed removed,\
  $changed of [dict size $start_cells] ([format %.2f $share]%, limit $limit_pct%)"
if {$share > $limit_pct} {
  fail "[format %.2f $share]% of the instances changed, more than $limit_pct%"
}

# Places
# A cell whose master kept its footprint (the same master, or another Vt of
# it) must keep its place and orientation; only added and resized cells may
# go into the space that fill leaves.
proc footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} cell
  return $cell
}

proc placed {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]
        || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set start_places [placed $start]
set eco_places [placed $eco]
set moved 0
set resized_moved 0
dict for {name state} $eco_places {
  if {![dict exists $start_places $name]} {
    continue
  }
  set was [dict get $start_places $name]
  if {[lrange $was 1 2] eq [lrange $state 1 2]} {
    continue
  }
  if {[footprint [lindex $was 0]] eq [footprint [lindex $state 0]]} {
    incr moved
    if {$moved <= 10} {
      fail "cell $name ([lindex $state 0]) moved from [lrange $was 1 2] to [lrange $state 1 2]"
    }
  } else {
    incr resized_moved
  }
}
puts "places: $moved unchanged cells moved, $resized_moved resized cells moved"
if {$moved > 10} {
  fail "$moved unchanged cells moved in all"
}

# Wires
# A net's wires changed when its encoding in the database differs from the
# start's. The ECO routes the nets whose pins it changed. A clock net or a
# net with a non-default rule must keep its wires as they were, encoding
# included, since the encoding records where the rule applies. Other kept
# nets may be laid again by the router, so they are counted and named, as
# neighbours of a routed net (a changed shape within 5 um of one of its
# shapes) or others.
source [file join [file dirname [info script]] .. eco wire_shapes.tcl]

proc wire_code {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set code {}
  set count [$wire count]
  for {set i 0} {$i < $count} {incr i} {
    lappend code [$wire getOpcode $i] [$wire getData $i]
  }
  return $code
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# A wire that names the pins it joins (opcodes ITERM and BTERM) was encoded
# anew by OpenRCX: a database saved after extraction has them, the router
# writes none, and such a save drops wire pieces and the extension of wire
# ends (run record "ECO on placement 9 with buffers").
proc reencoded {block} {
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set n [$wire count]
    for {set i 0} {$i < $n} {incr i} {
      if {([$wire getOpcode $i] & 0x1F) in {9 10}} {
        incr count
        break
      }
    }
  }
  return $count
}

foreach {label block} [list start $start ECO $eco] {
  set count [reencoded $block]
  puts "wires encoded by extraction: $count nets in the $label"
  if {$count} {
    fail "$count nets of the $label carry wires encoded by extraction (a database saved after extraction)"
  }
}

# Routed nets: new, or with other pins than at the start
set routed {}
set wire_new 0
foreach net [$eco getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set old [$start findNet [$net getName]]
  if {$old eq "NULL"} {
    incr wire_new
    lappend routed $net
  } elseif {[net_pins $old] ne [net_pins $net]} {
    lappend routed $net
  }
}

# Shapes of the routed nets in 5 um bins
set bin 5000
set routed_bins [dict create]
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  foreach box [eco_wire_boxes [$net getWire]] {
    lassign $box layer xl yl xh yh
    for {set i [expr {($xl - $bin) / $bin}]} {$i <= ($xh + $bin) / $bin} {incr i} {
      for {set j [expr {($yl - $bin) / $bin}]} {$j <= ($yh + $bin) / $bin} {incr j} {
        dict set routed_bins $i,$j 1
      }
    }
  }
}

proc near_routed {shapes} {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - - x y
    } else {
      lassign $shape - xl yl xh yh
      set x [expr {($xl + $xh) / 2}]
      set y [expr {($yl + $yh) / 2}]
    }
    if {[dict exists $::routed_bins [expr {$x / $::bin}],[expr {$y / $::bin}]]} {
      return 1
    }
  }
  return 0
}

set clock_changed {}
set clock_same_shapes 0
set neighbours {}
set others {}
set pins_changed 0
foreach net [$start getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set other [$eco findNet [$net getName]]
  if {$other eq "NULL" || [wire_code $net] eq [wire_code $other]} {
    continue
  }
  if {[net_pins $net] ne [net_pins $other]} {
    incr pins_changed
    continue
  }
  set was [expr {[$net getWire] eq "NULL" ? {} : [eco_wire_shapes [$net getWire]]}]
  set is [expr {[$other getWire] eq "NULL" ? {} : [eco_wire_shapes [$other getWire]]}]
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    lappend clock_changed [$net getName]
    if {$was eq $is} {
      incr clock_same_shapes
    }
    continue
  }
  set diff {}
  foreach shape $was {
    if {[lsearch -exact -sorted $is $shape] < 0} {
      lappend diff $shape
    }
  }
  foreach shape $is {
    if {[lsearch -exact -sorted $was $shape] < 0} {
      lappend diff $shape
    }
  }
  if {[near_routed $diff]} {
    lappend neighbours [$net getName]
  } else {
    lappend others [$net getName]
  }
}
puts "wires: [llength $routed] routed nets ($wire_new new, $pins_changed of the start with other pins)"
puts "wires: [llength $clock_changed] clock or rule nets with other wires\
  ([expr {[llength $clock_changed] - $clock_same_shapes}] with other shapes)"
puts "wires: [llength $neighbours] other kept nets laid again next to a routed net: [lrange $neighbours 0 19]"
puts "wires: [llength $others] other kept nets laid again elsewhere: [lrange $others 0 19]"
if {[llength $clock_changed]} {
  fail "[llength $clock_changed] clock or rule nets have other wires than at the start, [llength $clock_changed]\
    of them without changed pins ([expr {[llength $clock_changed] - $clock_same_shapes}] with other shapes;\
    for example [lrange $clock_changed 0 4])"
}

# Rule spacing from the routed nets
# The router reads the kept clock wires with the default spacing on the
# layers where the tree's rule is tapered at pins (eco/eco_route.tcl), so it
# may keep routed wires there only at the default spacing from them. Each
# metal box of a routed net must keep the rule's spacing from every clock
# segment laid under the rule, on every layer.
set rule_bins [dict create]
set rule_boxes 0
foreach net [$eco getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach box [eco_wire_boxes [$net getWire]] {
    lassign $box layer xl yl xh yh spacing
    if {!$spacing} {
      continue
    }
    incr rule_boxes
    set entry [list $xl $yl $xh $yh $spacing [$net getName]]
    for {set i [expr {$xl / $bin}]} {$i <= $xh / $bin} {incr i} {
      for {set j [expr {$yl / $bin}]} {$j <= $yh / $bin} {incr j} {
        dict lappend rule_bins $layer,$i,$j $entry
      }
    }
  }
}
set rule_misses 0
set worst_gap ""
foreach net $routed {
  if {[$net getWire] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  foreach box [eco_wire_boxes [$net getWire]] {
    lassign $box layer xl yl xh yh
    set seen [dict create]
    for {set i [expr {($xl - $bin) / $bin}]} {$i <= ($xh + $bin) / $bin} {incr i} {
      for {set j [expr {($yl - $bin) / $bin}]} {$j <= ($yh + $bin) / $bin} {incr j} {
        if {![dict exists $rule_bins $layer,$i,$j]} {
          continue
        }
        foreach entry [dict get $rule_bins $layer,$i,$j] {
          if {[dict exists $seen $entry]} {
            continue
          }
          dict set seen $entry 1
          lassign $entry cxl cyl cxh cyh spacing name
          set dx [expr {max(0, max($cxl - $xh, $xl - $cxh))}]
          set dy [expr {max(0, max($cyl - $yh, $yl - $cyh))}]
          set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
          if {$gap < $spacing} {
            incr rule_misses
            if {$worst_gap eq "" || $gap < $worst_gap} {
              set worst_gap $gap
            }
            if {$rule_misses <= 5} {
              puts "rule spacing: [$net getName] $layer ($xl $yl $xh $yh) [format %.0f $gap] from $name\
                ($cxl $cyl $cxh $cyh), rule [format %.0f $spacing] (database units)"
            }
          }
        }
      }
    }
  }
}
puts "rule spacing: $rule_boxes ruled clock boxes, $rule_misses routed boxes closer than the rule"
if {$rule_misses} {
  fail "$rule_misses boxes of routed nets lie closer to a ruled clock segment than the rule allows (closest $worst_gap)"
}

# Macros
set macros 0
foreach inst [$start getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set other [$eco findInst [$inst getName]]
  if {$other eq "NULL"} {
    fail "macro [$inst getName] is missing"
    continue
  }
  set was [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  set is [list [[$other getMaster] getName] [$other getLocation] [$other getOrient] [$other getPlacementStatus]]
  if {$was ne $is} {
    fail "macro [$inst getName] was $was and is $is"
  }
}
foreach inst [$eco getInsts] {
  if {[[$inst getMaster] isBlock] && [$start findInst [$inst getName]] eq "NULL"} {
    fail "macro [$inst getName] is new"
  }
}
puts "macros: $macros compared"

# Pins
proc pin_shapes {block} {
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
      }
    }
    dict set pins [$bterm getName] [lsort $shapes]
  }
  return $pins
}

set start_pins [pin_shapes $start]
set eco_pins [pin_shapes $eco]
if {[lsort [dict keys $start_pins]] ne [lsort [dict keys $eco_pins]]} {
  fail "the ports differ from the start"
}
set moved_pins 0
dict for {name shapes} $start_pins {
  if {[dict exists $eco_pins $name] && [dict get $eco_pins $name] ne $shapes} {
    incr moved_pins
    if {$moved_pins <= 10} {
      fail "pin $name changed its shapes"
    }
  }
}
puts "pins: [dict size $start_pins] compared, $moved_pins changed"

# Power grid
# Every special wire and via of the supply nets, on every layer
proc grid_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          lappend boxes [list via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lappend boxes [list [[$box getTechLayer] getName] [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set shapes [$net getName] [lsort $boxes]
  }
  return $shapes
}

set start_grid [grid_shapes $start]
set eco_grid [grid_shapes $eco]
if {![dict size $start_grid]} {
  fail "the start has no supply net"
}
dict for {name boxes} $start_grid {
  if {![dict exists $eco_grid $name]} {
    fail "supply net $name is missing"
  } elseif {[dict get $eco_grid $name] ne $boxes} {
    fail "supply net $name: [llength $boxes] shapes at the start, [llength [dict get $eco_grid $name]] in the ECO, not all equal"
  } else {
    puts "grid: $name, [llength $boxes] shapes equal"
  }
}

if {[llength $failures]} {
  puts "ECO CHECK FAIL: [llength $failures] problems"
  exit 1
}
puts "ECO CHECK PASS"
