# Repair on the routed database with extracted wires, by Vt swaps only
#
# It reads 5_3_fillcell.odb and writes the list of swaps, which
# route_swap.tcl applies to 5_3_fillcell.odb to write 5_route.odb, so a
# second run repeats the first and never repairs its own output. Buffers and resized cells would
# need an incremental route, and the router's first pass on this routed
# block read about 2.46 million violations against the kept wires (run record
# "Repair after routing on placement 8"), so the repair keeps every wire.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(IDE_RX_FLOW_DIR)/scripts/vt_repair.tcl

# Corners: the flow's slow and fast, and the typical corner, at which the
# specification limits the slew on clock pins (60 ps). The kit names its
# typical Liberty as its slow one with TT for SS; the SRAM has one view.
set typ_lib_files {}
foreach file $::env(SLOW_LIB_FILES) {
  set typ_file [string map {_SS_ _TT_} $file]
  if {![file exists $typ_file]} {
    utl::error FLW 969 "route repair: no typical Liberty $typ_file"
  }
  lappend typ_lib_files $typ_file
}
if {[llength [lsearch -all $typ_lib_files *_TT_*]] < 15} {
  utl::error FLW 970 "route repair: only [llength [lsearch -all $typ_lib_files *_TT_*]] typical cell libraries found"
}
define_corners slow fast typ
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) typ $typ_lib_files] {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set ::vt_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics
# The functional SDC is read after the extraction, so that its port budgets
# count from the mean clock arrival of the routed tree.
set spef $::env(RESULTS_DIR)/5_4_route_repair.spef
proc read_extraction {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  foreach corner {slow fast typ} {
    read_spef -corner $corner $::spef
  }
}
define_process_corner -ext_model_index 0 X
read_extraction
set ::clock_tree_built 1
read_sdc $::env(IDE_RX_FUNC_SDC)
set_propagated_clock [all_clocks]

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::info FLW 960 "route repair, $label: $corner setup WNS [format %.1f [worst_slack -max -corner $corner]] ps,\
      TNS [format %.1f [total_negative_slack -max -corner $corner]] ps, hold WNS\
      [format %.1f [worst_slack -min -corner $corner]] ps, TNS\
      [format %.1f [total_negative_slack -min -corner $corner]] ps"
  }
}
report_slack before

# Clock pin slew
# The specification limits the slew on every clock pin to 60 ps at the
# typical corner. A fix needs a clock buffer and so a route, so the stage
# only reports the pins over the limit.
set typ_scene [sta::find_scene typ]
proc typ_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  expr {max([$vertex slew_scenes_string rise [list $::typ_scene] max 0 3],\
            [$vertex slew_scenes_string fall [list $::typ_scene] max 0 3])}
}
set worst_clock_slew 0
set clock_pins 0
set slow_clock_pins 0
foreach pin [all_registers -clock_pins] {
  if {[catch {typ_slew $pin} slew]} {
    continue
  }
  incr clock_pins
  set worst_clock_slew [expr {max($worst_clock_slew, $slew)}]
  if {$slew > 60} {
    incr slow_clock_pins
    utl::warn FLW 971 "route repair: clock pin [get_full_name $pin] at [format %.1f $slew] ps at TT"
  }
}
utl::info FLW 972 "route repair: $clock_pins clock pins, worst slew [format %.1f $worst_clock_slew] ps at TT,\
  $slow_clock_pins over 60 ps"

# Port registers
# Sign-off holds every register on a port path within 50 ps of its clock's
# mean arrival. The tree stage balances them; this reports where they are.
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
foreach clock {clk_core clk_reg} {
  lassign [::clock_arrival::measure $clock] name latencies means
  set mean [dict get $means slow]
  set worst_early 0
  set worst_late 0
  dict for {pin corners} $latencies {
    if {![dict exists $port_clock_pins [get_full_name $pin]]} {
      continue
    }
    set offset [expr {[dict get $corners slow] - $mean}]
    set worst_early [expr {min($worst_early, $offset)}]
    set worst_late [expr {max($worst_late, $offset)}]
  }
  utl::info FLW 967 "route repair: $clock port registers at SS from\
    [format %.1f [expr {$worst_early * 1e12}]] to [format %.1f [expr {$worst_late * 1e12}]] ps\
    about the mean of [format %.1f [expr {$mean * 1e12}]] ps"
}

# Slew and setup
# The margins leave room for the difference between this reading and
# sign-off's.
set cells_before [vt_placed_cells]
set setup_margin [expr {[info exists ::env(IDE_RX_ROUTE_SETUP_MARGIN)] ? $::env(IDE_RX_ROUTE_SETUP_MARGIN) : 10}]
# The swaps go through the timer, outside the resizer, so every net keeps
# its extracted wires. Hold is read once, ahead of every swap: with the
# three corners loaded, the first search for hold paths after a swap stopped
# the session on a failed bounds check in the timing graph (run record
# "Repair after routing on placement 8").
set hold_guard [expr {[info exists ::env(IDE_RX_ROUTE_HOLD_GUARD)] ? $::env(IDE_RX_ROUTE_HOLD_GUARD) : 10}]
set hold_margin [expr {[info exists ::env(IDE_RX_ROUTE_HOLD_MARGIN)] ? $::env(IDE_RX_ROUTE_HOLD_MARGIN) : 5}]
vt_repair_hold $hold_guard $hold_margin $setup_margin
vt_repair_slew 10
vt_repair_setup $setup_margin
foreach corner {slow fast} {
  utl::info FLW 960 "route repair, after: $corner setup WNS [format %.1f [worst_slack -max -corner $corner]] ps,\
    TNS [format %.1f [total_negative_slack -max -corner $corner]] ps"
}
file delete $spef
vt_check_changes $cells_before

# Swap list
# The extraction rewrites every wire in another order, and KLayout's DEF
# reader then joined 19 short M2 segments and dropped them from the GDS
# (sign-off LVS, run record "Repair after routing on placement 8"). So this
# session writes only the swaps, and route_swap.tcl applies them to the
# routed database as it was.
set swaps [open $::env(RESULTS_DIR)/5_4_route_repair_swaps.tsv w]
dict for {name state} [vt_placed_cells] {
  if {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
    puts $swaps "$name\t[lindex $state 0]"
  }
}
close $swaps
