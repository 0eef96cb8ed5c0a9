# Functional pins, placed by rule at the floorplan

source $::env(IDE_RX_FLOW_DIR)/scripts/geometry.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set middle_x [expr {[um [$die xMax]] / 2.0}]
set pairs [sram_pairs]

# Bits of data slice S sit under or over SRAM pair S. The control pins share
# a window at the middle of the edge, which the two inner slices leave free.
proc slice_pins {edge bus pairs controls middle_x} {
  set window [expr {0.48 * [llength $controls] / 2.0 + 1.0}]
  foreach pair $pairs {
    set slice [dict get $pair slice]
    set low [expr {[dict get $pair lx] + 1.0}]
    set high [expr {[dict get $pair ux] - 1.0}]
    if {$high > $middle_x - $window && $low < $middle_x} {
      set high [expr {$middle_x - $window}]
    }
    if {$low < $middle_x + $window && $high > $middle_x} {
      set low [expr {$middle_x + $window}]
    }
    spread_pins [bus_bits $bus [expr {64 * $slice}] [expr {64 * $slice + 63}]] $edge M5 $low $high
  }
  spread_pins $controls $edge M5 [expr {$middle_x - $window + 0.5}] [expr {$middle_x + $window - 0.5}]
}

# South: link beats in, credits out
set link_controls [concat link_valid \
  [bus_bits link_start 0 1] [bus_bits link_start_dw0 0 2] [bus_bits link_start_dw1 0 2] \
  [bus_bits link_end 0 1] [bus_bits link_end_dw0 0 2] [bus_bits link_end_dw1 0 2] \
  crd_valid [bus_bits crd_type 0 1] [bus_bits crd_data 0 4] crd_ready]
slice_pins south link_data $pairs $link_controls $middle_x

# North: fabric port
slice_pins north fab_data $pairs {fab_valid fab_sop fab_eop fab_abort fab_ready fab_np_ready} $middle_x

# East: clocks and resets, then the register port
set windows [east_windows]
spread_pins {rst_reg_n clk_reg clk_core rst_core_n} east M4 {*}[dict get $windows clock]

set register_pins [concat reg_req reg_write [bus_bits reg_addr 0 7] \
  [bus_bits reg_wdata 0 31] reg_ack [bus_bits reg_rdata 0 31] reg_irq]
spread_pins $register_pins east M4 {*}[dict get $windows register]

lassign [dict get $windows scan] scan_low scan_high
spread_pins scan_en east M4 $scan_low $scan_low
