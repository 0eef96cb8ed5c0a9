# ORFS targets for ide_rx, included by the top Makefile

IDE_RX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME ?= /opt/orfs/flow
IDE_RX_FLOW_WORK ?= build/flow
IDE_RX_FLOW_THREADS ?= 8

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. ICG* is lifted for the clock-gate wrapper. DFFHQx4 is barred because
# it has no scan twin, which leaves DFFHQN for the scan swap to SDFH.
IDE_RX_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

# Given SLVT, ABC put half of the cells in it. Synthesis therefore maps to
# LVT and RVT only, and the resizer takes SLVT where a path needs it, which
# keeps SLVT well under 35% of the cells.
IDE_RX_SYNTH_DONT_USE ?= $(IDE_RX_DONT_USE) *_ASAP7_75t_SL

IDE_RX_MAKE = cd $(IDE_RX_ROOT) && $(MAKE) --no-print-directory \
  --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(IDE_RX_ROOT)/flow/config.mk \
  WORK_HOME=$(IDE_RX_FLOW_WORK) \
  NUM_CORES=$(IDE_RX_FLOW_THREADS) \
  $(if $(IDE_RX_VERILOG),VERILOG_FILES='$(IDE_RX_VERILOG)')
IDE_RX_ORFS = $(IDE_RX_MAKE) DONT_USE_CELLS='$(IDE_RX_DONT_USE)'

# Stage results
# ORFS would rebuild earlier stages from its own rules, with the cell list of
# the later stage. Here each stage runs through its do- target and depends
# on the stage before and on its own hooks, which ORFS does not track.
IDE_RX_WORK = $(if $(filter /%,$(IDE_RX_FLOW_WORK)),$(IDE_RX_FLOW_WORK),$(IDE_RX_ROOT)/$(IDE_RX_FLOW_WORK))
IDE_RX_RESULTS = $(IDE_RX_WORK)/results/asap7/ide_rx/base
IDE_RX_HOOKS = $(IDE_RX_ROOT)/flow/scripts
IDE_RX_RTL = $(if $(IDE_RX_VERILOG),$(IDE_RX_VERILOG),$(wildcard $(IDE_RX_ROOT)/rtl/*.sv))

$(IDE_RX_RESULTS)/1_synth.odb: $(IDE_RX_RTL) $(IDE_RX_ROOT)/flow/config.mk \
    $(IDE_RX_ROOT)/flow/constraints/ide_rx_func.sdc
	$(IDE_RX_MAKE) clean_synth && $(IDE_RX_MAKE) DONT_USE_CELLS='$(IDE_RX_SYNTH_DONT_USE)' synth

$(IDE_RX_RESULTS)/2_floorplan.odb: $(IDE_RX_RESULTS)/1_synth.odb \
    $(addprefix $(IDE_RX_HOOKS)/,floorplan.tcl geometry.tcl pin_place.tcl \
      scan_replace.tcl macro_place.tcl pdn.tcl m7_reserve.tcl)
	$(IDE_RX_ORFS) do-floorplan

$(IDE_RX_RESULTS)/3_place.odb: $(IDE_RX_RESULTS)/2_floorplan.odb \
    $(addprefix $(IDE_RX_HOOKS)/,geometry.tcl scan_stitch.tcl)
	$(IDE_RX_ORFS) do-place

$(IDE_RX_RESULTS)/4_cts.odb: $(IDE_RX_RESULTS)/3_place.odb \
    $(addprefix $(IDE_RX_HOOKS)/,cts_pre.tcl cts_post.tcl)
	$(IDE_RX_ORFS) do-cts

.PHONY: synth floorplan place cts check-floorplan

synth: $(IDE_RX_RESULTS)/1_synth.odb

floorplan: $(IDE_RX_RESULTS)/2_floorplan.odb

place: $(IDE_RX_RESULTS)/3_place.odb

cts: $(IDE_RX_RESULTS)/4_cts.odb

# Reads the placed database as it stands and builds nothing.
check-floorplan:
	cd $(IDE_RX_ROOT) && IDE_RX_ODB=$(IDE_RX_RESULTS)/3_place.odb \
	  openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl
