# ide_rx scan shift mode (ps, fF)

# Clocks
# The tester shifts both domains at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# Mode
# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads, as in the functional mode
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {link_* rst_core_n}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {fab_ready fab_np_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {reg_req reg_write reg_addr* reg_wdata* rst_reg_n scan_en scan_in*}]
set_load 4 [get_ports crd_*]
set_load 10 [get_ports {fab_valid fab_data* fab_sop fab_eop fab_abort}]
set_load 8 [get_ports {reg_ack reg_rdata* reg_irq scan_out*}]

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
set outside_reg [at_mean_arrival clk_reg]

# The tester drives and strobes the scan pins within 2 ns of the edge.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 2000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 2000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$outside_reg -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$outside_reg -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside_reg -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$outside_reg -min 0 [get_ports {scan_out[16]}]

# The functional pins keep their functional budgets, for hold.
set_input_delay {*}$outside -max 400 [get_ports link_*]
set_input_delay {*}$outside -min 0 [get_ports link_*]
set_output_delay {*}$outside -max 400 [get_ports crd_*]
set_output_delay {*}$outside -min 0 [get_ports crd_*]
set_input_delay {*}$outside -max 500 [get_ports {fab_ready fab_np_ready}]
set_input_delay {*}$outside -min 0 [get_ports {fab_ready fab_np_ready}]
set_output_delay {*}$outside -max 500 [get_ports {fab_valid fab_data* fab_sop fab_eop fab_abort}]
set_output_delay {*}$outside -min 0 [get_ports {fab_valid fab_data* fab_sop fab_eop fab_abort}]
set_input_delay {*}$outside_reg -max 1600 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside_reg -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside_reg -max 1600 [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$outside_reg -min 0 [get_ports {reg_ack reg_rdata* reg_irq}]

# Exceptions

# Functional paths stay timed in shift. At the shift period of 10 ns they
# meet setup with the margin of the functional mode's 1 ns, so no false path
# is needed; an earlier version declared the functional data pins of every
# register false for setup, and that list of about 21,000 pins made each
# timing query of the sign-off tool about a hundred times slower.

# The resets are asserted asynchronously and reach only the clear pins of the
# reset synchronisers. One core period bounds their spread across the block.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# An asynchronous input has no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# The chains never cross between the clocks, and the functional crossings
# keep their functional bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Same bound in the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
