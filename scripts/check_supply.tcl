# Supply connections and macro legality on a placed ide_rx database
#   IDE_RX_ODB=build/flow/results/asap7/ide_rx/base/3_3_place_gp.odb openroad -exit scripts/check_supply.tcl

if {![info exists ::env(IDE_RX_ODB)] || ![file exists $::env(IDE_RX_ODB)]} {
  puts "FAIL inputs: no database in IDE_RX_ODB"
  exit 1
}
read_db $::env(IDE_RX_ODB)
set block [ord::get_db_block]
set failures 0

# Supply pins of every instance
set open_pins 0
set checked 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr checked
    set iterm [$inst findITerm [$mterm getName]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "  unconnected supply pin [$inst getName]/[$mterm getName]"
      }
    }
  }
}
if {$checked == 0 || $open_pins > 0} {
  puts "FAIL supply: $open_pins of $checked supply pins not on a supply net of their kind"
  incr failures
} else {
  puts "PASS supply: all $checked supply pins connected"
}

# Macros inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
set macro_faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    puts "  [$inst getName] lies outside the core"
    incr macro_faults
  }
  if {$x0 % $grid != 0 || $y0 % $grid != 0} {
    puts "  [$inst getName] is off the manufacturing grid"
    incr macro_faults
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "  [$inst getName] is not fixed ([$inst getPlacementStatus])"
    incr macro_faults
  }
  foreach other $boxes {
    lassign $other name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      puts "  [$inst getName] overlaps $name"
      incr macro_faults
    }
  }
  lappend boxes [list [$inst getName] $x0 $y0 $x1 $y1]
}
if {[llength $boxes] != 8 || $macro_faults > 0} {
  puts "FAIL macros: [llength $boxes] macros, $macro_faults faults"
  incr failures
} else {
  puts "PASS macros: 8 macros inside the core, on the grid, fixed and apart"
}

if {$failures > 0} {
  exit 1
}
