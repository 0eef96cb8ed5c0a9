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
# start's. The router may lay a neighbour of a changed net again, so these
# are counted, not judged.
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

set wire_changed 0
set wire_new 0
set examples {}
foreach net [$start getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set other [$eco findNet [$net getName]]
  if {$other eq "NULL"} {
    continue
  }
  if {[wire_code $net] ne [wire_code $other]} {
    incr wire_changed
    if {[llength $examples] < 5} {
      lappend examples [$net getName]
    }
  }
}
foreach net [$eco getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$start findNet [$net getName]] eq "NULL"} {
    incr wire_new
  }
}
puts "wires: $wire_changed nets of the start with other wires (for example $examples), $wire_new new nets"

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
