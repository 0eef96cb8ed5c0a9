# ide_rx functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan shift is off in this mode. Only sign-off holds scan_en at 0, so that
  # the flow also repairs hold on the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The clocks come from the top-level tree, whose last stage is taken as a BUFx8.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg}]

# The data link layer sits across the south edge. Its output flops drive
# through a BUFx4 and about 20 um of top-level wire (4 fF with the far pin).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {link_* rst_core_n}]
set_load 4 [get_ports crd_*]

# The fabric port crosses the switch. The two readies are repeated with a BUFx8, and
# fab_* see about 50 um of wire and a repeater pin (10 fF).
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {fab_ready fab_np_ready}]
set_load 10 [get_ports {fab_valid fab_data* fab_sop fab_eop fab_abort}]

# The register bus and the test pins are slow and shared, so a BUFx2 drives
# them and their loads include about 40 um of wire (8 fF).
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {reg_req reg_write reg_addr* reg_wdata* rst_reg_n scan_en}]
set_load 8 [get_ports {reg_ack reg_rdata* reg_irq}]

set scan_in [get_ports -quiet scan_in*]
set scan_out [get_ports -quiet scan_out*]
if {[llength $scan_in]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_in
  set_load 8 $scan_out
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 400 [get_ports link_*]
set_input_delay {*}$outside -min 0 [get_ports link_*]
set_output_delay {*}$outside -max 400 [get_ports crd_*]
set_output_delay {*}$outside -min 0 [get_ports crd_*]
set_input_delay {*}$outside -max 500 [get_ports {fab_ready fab_np_ready}]
set_input_delay {*}$outside -min 0 [get_ports {fab_ready fab_np_ready}]
set_output_delay {*}$outside -max 500 [get_ports {fab_valid fab_data* fab_sop fab_eop fab_abort}]
set_output_delay {*}$outside -min 0 [get_ports {fab_valid fab_data* fab_sop fab_eop fab_abort}]

# scan_en settles long before a capture, so its tree to the SE pins gets the
# whole cycle. Sign-off holds it at 0 in this mode.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
if {![info exists ::env(SIGNOFF_MODE)]} {
  # The flow runs this file alone, and scan_en changes only under test, where
  # the shift mode clocks both domains at 10 ns and holds scan_en for whole
  # shift periods (interface, Clocks and resets). Its setup here is therefore given the
  # shift period of ten core cycles, so that timing repair spends no effort
  # on a 21,000-pin tree at 1 ns; its hold stays as it is.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

set outside_reg [at_mean_arrival clk_reg]
set_input_delay {*}$outside_reg -max 1600 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside_reg -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside_reg -max 1600 [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$outside_reg -min 0 [get_ports {reg_ack reg_rdata* reg_irq}]

# Chains 0 to 15 shift on clk_core and chain 16 on clk_reg.
if {[llength $scan_in]} {
  set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
  set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
  set_input_delay {*}$outside -max 400 $core_scan_in
  set_input_delay {*}$outside -min 0 $core_scan_in
  set_output_delay {*}$outside -max 400 $core_scan_out
  set_output_delay {*}$outside -min 0 $core_scan_out
  set_input_delay {*}$outside_reg -max 1600 [get_ports {scan_in[16]}]
  set_input_delay {*}$outside_reg -min 0 [get_ports {scan_in[16]}]
  set_output_delay {*}$outside_reg -max 1600 [get_ports {scan_out[16]}]
  set_output_delay {*}$outside_reg -min 0 [get_ports {scan_out[16]}]
}

# Exceptions

# The resets are asserted asynchronously and reach only the clear pins of the
# reset synchronisers. One core period bounds their spread across the block.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# An asynchronous input has no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Register port to core: the request passes a two-flop synchroniser, and the
# address and data it qualifies are stable long before it arrives. One core
# period keeps their skew below a synchroniser delay.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Core to register port: the acknowledge and status bits pass two-flop
# synchronisers, and the read data they qualify is held until the request
# drops. One core period bounds the skew as above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
