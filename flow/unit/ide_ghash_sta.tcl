# Unit timing of ide_ghash after ide_ghash_synth.tcl
set repo [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize [expr {[info exists ::env(GHASH_BUILD)] ? $::env(GHASH_BUILD) : "$repo/build/ghash/synth"}]]

foreach lib [lsort [glob $build_dir/lib/*.lib]] {
  read_liberty $lib
}
read_verilog $build_dir/ide_ghash.v
link_design ide_ghash

# Clock and interface
# Inputs are taken to come straight from flops, so the input delay stands
# for the upstream clock-to-output time.
create_clock -name clk -period 1000 [get_ports clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 80 -clock clk $inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]

# Register groups
# Stage registers carry mixed net names after optimisation, so they are
# taken as every register that is not an accumulator, key or control flop.
proc driving_cells {pattern} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets $pattern] -filter "direction == output"]]
}
set accumulator_cells [driving_cells {state*}]
set key_cells [driving_cells {hash_key*}]
set control_cells [driving_cells {out_valid out_accumulator* stage_accumulator* stage_last multiply.out_valid}]
set stage_cells [all_registers -cells]
foreach group [list $accumulator_cells $key_cells $control_cells] {
  set stage_cells [delete_from_list $stage_cells $group]
}
puts "registers: [llength [all_registers -cells]] stage [llength $stage_cells] accumulator [llength $accumulator_cells] key [llength $key_cells] control [llength $control_cells]"
if {[llength $stage_cells] == 0 || [llength $accumulator_cells] != 384} {
  error "register groups not found"
}

# Reports
puts "== stage 1: into the partial-product registers"
report_checks -path_delay max -to $stage_cells -format full -digits 1
puts "== stage 2: into the accumulators"
report_checks -path_delay max -to $accumulator_cells -format full -digits 1
puts "== key and control registers"
report_checks -path_delay max -to [concat $key_cells $control_cells] -format full -digits 1
puts "== outputs"
report_checks -path_delay max -to [all_outputs] -format end -digits 1
puts "== summary"
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay min -format end -digits 1

# Stage budget
# Every register-to-register stage must fit in 850 ps with clock-to-output
# and setup included, which leaves 150 ps of the period for wires and skew.
set worst [worst_slack -max]
puts [format "worst slack %.1f ps" $worst]
if {$worst < 150} {
  error "stage budget of 850 ps exceeded"
}
