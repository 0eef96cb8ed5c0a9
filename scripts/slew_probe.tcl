# Nets with pins over a slew bound on a routed database, extracted and estimated
#   IDE_RX_ODB=build/flow/results/asap7/ide_rx/base/5_route.odb [IDE_RX_SLEW_BOUND=288] \
#     openroad -exit -no_splash -threads 4 scripts/slew_probe.tcl

set repo [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set odb_path $::env(IDE_RX_ODB)
set bound [expr {[info exists ::env(IDE_RX_SLEW_BOUND)] ? $::env(IDE_RX_SLEW_BOUND) : 288}]

source [file join $repo scripts corners.tcl]
read_db $odb_path
set ::clock_tree_built 1
read_sdc [file join $repo flow constraints ide_rx_func.sdc]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# Worst slew of each load pin over both corners
set scenes [list [sta::find_scene slow] [sta::find_scene fast]]
proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0
  foreach rf {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $rf $::scenes max 0 3])}]
  }
  return $worst
}

proc worst_pins {} {
  set found [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set worst [expr {max($worst, [pin_slew $pin])}]
    }
    dict set found [$net getName] $worst
  }
  return $found
}

# Extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join [file dirname $odb_path] slew_probe.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef
report_worst_slack -max
set extracted [worst_pins]

# Placement estimate of the same nets
estimate_parasitics -placement
report_worst_slack -max
set estimated [worst_pins]

# Report
set over 0
puts [format "%-48s %-28s %6s %8s %8s %8s  %s" net driver loads extract estimate ratio "wire um by layer"]
foreach {name slew} [lsort -stride 2 -index 1 -real -decreasing $extracted] {
  if {$slew <= $bound} {
    break
  }
  incr over
  set net [$block findNet $name]
  set driver -
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    } else {
      incr loads
    }
  }
  set layers [dict create]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  if {[$net getWire] ne "NULL"} {
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {![$shape isVia]} {
          set length [expr {max([$shape getDX], [$shape getDY])}]
          dict incr layers [[$shape getTechLayer] getName] $length
        }
      }
    }
  }
  set lengths {}
  dict for {layer length} $layers {
    lappend lengths "$layer [format %.1f [ord::dbu_to_microns $length]]"
  }
  set estimate [dict get $estimated $name]
  puts [format "%-48s %-28s %6d %8.1f %8.1f %8.2f  %s" $name $driver $loads $slew $estimate \
    [expr {$estimate > 0 ? $slew / $estimate : 0}] [join $lengths ", "]]
}
puts "slew probe: $over nets with a load pin over $bound ps (extracted, worst of SS and FF)"
