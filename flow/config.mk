# ide_rx on ASAP7, read by the ORFS Makefile as DESIGN_CONFIG

export IDE_RX_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export IDE_RX_REPO_DIR := $(abspath $(IDE_RX_FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = ide_rx
export DESIGN_NICKNAME = ide_rx

export VERILOG_FILES ?= $(sort $(wildcard $(IDE_RX_REPO_DIR)/rtl/*.sv))
export SDC_FILE = $(IDE_RX_FLOW_DIR)/constraints/ide_rx_func.sdc

# POST_CTS_TCL sources the functional SDC again after the tree is built, and
# ORFS has cleared SDC_FILE by then.
export IDE_RX_FUNC_SDC = $(SDC_FILE)

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Libraries and corners
# The platform builds its library lists from these two when it is included,
# so they must be set here and not later.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(IDE_RX_FLOW_DIR)/scripts/synth_canonicalize.tcl
export ABC_AREA = 0
export ADDER_MAP_FILE =

# Floorplan
export PRE_FLOORPLAN_TCL = $(IDE_RX_FLOW_DIR)/scripts/floorplan.tcl
export FOOTPRINT_TCL = $(IDE_RX_FLOW_DIR)/scripts/pin_place.tcl
export POST_FLOORPLAN_TCL = $(IDE_RX_FLOW_DIR)/scripts/scan_replace.tcl
export IDE_RX_UTILISATION = 48
export IDE_RX_ASPECT = 1.6
export IDE_RX_CORE_MARGIN = 1.08

# Outline
# Derived by floorplan.tcl from the synthesised netlist of the first RTL
# freeze at 48% and 1.6:1, and fixed here so that no later netlist moves it.
# The core is the die less the margin, on the site grid.
export DIE_AREA = 0 0 312.384 195.210
export CORE_AREA = 1.080 1.080 311.256 194.130

# Macros
export MACRO_PLACEMENT_TCL = $(IDE_RX_FLOW_DIR)/scripts/macro_place.tcl
export IDE_RX_SRAM_HALO = 2
export MACRO_PLACE_HALO = $(IDE_RX_SRAM_HALO) $(IDE_RX_SRAM_HALO)
export MACRO_ROWS_HALO_X = $(IDE_RX_SRAM_HALO)
export MACRO_ROWS_HALO_Y = $(IDE_RX_SRAM_HALO)
export IDE_RX_SRAM_CHANNEL = 16
export IDE_RX_SRAM_SPAN = 200

# Power grid and M7 reservation
# The reserved tracks are blocked after pdngen, which would otherwise drop
# every V6 via on the M7 straps, although each lies exactly at minimum
# spacing from the blockage beside it.
export PDN_TCL = $(IDE_RX_FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(IDE_RX_FLOW_DIR)/scripts/m7_reserve.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The placer's target density follows the utilisation: the lower bound (cell
# area over free area, 0.48 on placement 6) plus 5% of the remaining space.
# A fixed 0.60 against 44% of standard cells packed the logic into a central
# blob and left the west and east fifths of the core empty.
export PLACE_DENSITY_LB_ADDON = 0.05
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(IDE_RX_FLOW_DIR)/scripts/scan_stitch.tcl
export IDE_RX_CORE_CHAINS = 16
export IDE_RX_REG_CHAINS = 1

# Electrical repair
# Routed wires raised slews up to 9% over the estimate of the same nets
# (347 ps against the SDC's 320 ps on placement 6), so repair_design aims
# 15% under the limits.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(IDE_RX_FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(IDE_RX_FLOW_DIR)/scripts/cts_post.tcl
export HOLD_SLACK_MARGIN = 10
# Hold misses by cause before the repair (scripts/hold_report.tcl)
export IDE_RX_HOLD_REPORT = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(IDE_RX_FLOW_DIR)/scripts/layer_rc.tcl

# Supply pins of cells added during placement and repair
export POST_GLOBAL_PLACE_TCL = $(IDE_RX_FLOW_DIR)/scripts/supply_connect.tcl
export POST_RESIZE_TCL = $(IDE_RX_FLOW_DIR)/scripts/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(IDE_RX_FLOW_DIR)/scripts/place_repair.tcl

# Routing
export FASTROUTE_TCL = $(IDE_RX_FLOW_DIR)/scripts/fastroute.tcl
# The tree is estimated on M5 (cts_pre.tcl), so its nets route on M5 to M7.
export MIN_CLK_ROUTING_LAYER = M5

# Reports
# The stock metrics report takes about ten minutes a stage at this size.
# Timing is read with scripts/timing_report.tcl on the saved databases instead.
export SKIP_REPORT_METRICS = 1
