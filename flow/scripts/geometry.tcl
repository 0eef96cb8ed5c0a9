# SRAM band and pin windows, shared by the macro, pin and scan scripts

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc sram_master {} {
  set master [[ord::get_db] findMaster fakeram_256x64]
  if {$master eq "NULL"} {
    utl::error FLW 901 "fakeram_256x64 is not loaded"
  }
  return $master
}

# One dict per slice, west to east: the x of its bank 0 (MY) and bank 1 (R0)
# macros, their common y, and the x range of the pair.
proc sram_pairs {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_lx [um [$core xMin]]
  set core_ux [um [$core xMax]]
  set core_uy [um [$core yMax]]

  set master [sram_master]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set channel $::env(IDE_RX_SRAM_CHANNEL)

  set span [expr {min($::env(IDE_RX_SRAM_SPAN), $core_ux - $core_lx)}]
  set pitch [expr {$span / 4.0}]
  if {$pitch < 2 * $width + $channel} {
    utl::error FLW 902 "core is [format %.1f [expr {$core_ux - $core_lx}]] um wide, too narrow for four SRAM pairs"
  }
  set start [expr {($core_lx + $core_ux - $span) / 2.0}]

  # The SRAM pins sit on M4 tracks (pitch 0.048) when y is a multiple of
  # 0.048, so the band is pushed down by up to one M4 pitch from the core top.
  set y [snap_down [expr {$core_uy - $height}] 0.048]

  set pairs {}
  for {set slice 0} {$slice < 4} {incr slice} {
    set centre [expr {$start + ($slice + 0.5) * $pitch}]
    set west [snap_down [expr {$centre - $channel / 2.0 - $width}] 0.054]
    set east [snap_down [expr {$centre + $channel / 2.0}] 0.054]
    lappend pairs [dict create slice $slice west $west east $east y $y \
      lx $west ux [expr {$east + $width}] height $height]
  }
  return $pairs
}

# East edge: clocks and resets at mid-height, the register port below them
# and the scan pins above them, all under the SRAM band.
proc east_windows {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set middle [expr {[um [$die yMax]] / 2.0}]
  set band [dict get [lindex [sram_pairs] 0] y]
  set halo $::env(IDE_RX_SRAM_HALO)
  return [dict create \
    clock [list [expr {$middle - 3.0}] [expr {$middle + 3.0}]] \
    register [list [expr {[um [$core yMin]] + 2.0}] [expr {$middle - 6.0}]] \
    scan [list [expr {$middle + 6.0}] [expr {$band - $halo - 2.0}]]]
}

# Places the named ports evenly over [low, high] along one edge, in the
# order given. Positions snap to the pin layer's tracks.
proc spread_pins {names edge layer low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set position [expr {$count > 1 ? $low + $index * $step : ($low + $high) / 2.0}]
    switch $edge {
      south { set location [list $position [um [$die yMin]]]; set size {0.024 0.24} }
      north { set location [list $position [um [$die yMax]]]; set size {0.024 0.24} }
      east { set location [list [um [$die xMax]] $position]; set size {0.24 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
