# ORFS targets for ide_rx, included by the top Makefile

IDE_RX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME ?= /opt/orfs/flow
IDE_RX_FLOW_WORK ?= build/flow
IDE_RX_FLOW_THREADS ?= 8

# Repair after detailed routing, see the route stage below
IDE_RX_ROUTE_REPAIR ?= 1

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. ICG* is lifted for the clock-gate wrapper. DFFHQx4 is barred because
# it has no scan twin, which leaves DFFHQN for the scan swap to SDFH.
# Of the smallest drive strengths (xp), only the two-input NAND and NOR and
# the AOI21 and OAI21 are allowed, which brings the core into the
# specification's 48% +/- 1. With every xp cell barred it filled about two
# points more, and with every one allowed about four points less, with
# HB1xp67 delay cells used as buffers (run record "Utilisation probe: the
# smallest drive strengths").
IDE_RX_XP_BARRED := A2O1A1Ixp33_ASAP7* A2O1A1O1Ixp25_ASAP7* AOI211xp5_ASAP7* AOI21xp33_ASAP7* \
  AOI221xp5_ASAP7* AOI222xp33_ASAP7* AOI22xp33_ASAP7* AOI22xp5_ASAP7* AOI311xp33_ASAP7* \
  AOI31xp33_ASAP7* AOI31xp67_ASAP7* AOI321xp33_ASAP7* AOI322xp5_ASAP7* AOI32xp33_ASAP7* \
  AOI331xp33_ASAP7* AOI332xp33_ASAP7* AOI333xp33_ASAP7* AOI33xp33_ASAP7* HAxp5_ASAP7* HB1xp67_ASAP7* \
  HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7* INVxp33_ASAP7* INVxp67_ASAP7* MAJIxp5_ASAP7* \
  NAND2xp33_ASAP7* NAND2xp67_ASAP7* NAND3xp33_ASAP7* NAND4xp25_ASAP7* NAND4xp75_ASAP7* \
  NAND5xp2_ASAP7* NOR2xp67_ASAP7* NOR3xp33_ASAP7* NOR4xp25_ASAP7* NOR4xp75_ASAP7* NOR5xp2_ASAP7* \
  O2A1O1Ixp33_ASAP7* O2A1O1Ixp5_ASAP7* OAI211xp5_ASAP7* OAI21xp33_ASAP7* OAI221xp5_ASAP7* \
  OAI222xp33_ASAP7* OAI22xp33_ASAP7* OAI22xp5_ASAP7* OAI311xp33_ASAP7* OAI31xp33_ASAP7* \
  OAI31xp67_ASAP7* OAI321xp33_ASAP7* OAI322xp33_ASAP7* OAI32xp33_ASAP7* OAI331xp33_ASAP7* \
  OAI332xp33_ASAP7* OAI333xp33_ASAP7* OAI33xp33_ASAP7* XNOR2xp5_ASAP7* XOR2xp5_ASAP7*
IDE_RX_DONT_USE ?= *x1p*_ASAP7* $(IDE_RX_XP_BARRED) SDF* DFFHQx4_ASAP7*

# Given SLVT, ABC put half of the cells in it. Synthesis therefore maps to
# LVT and RVT only, and the resizer takes SLVT where a path needs it, which
# keeps SLVT well under 35% of the cells.
IDE_RX_SYNTH_DONT_USE ?= $(IDE_RX_DONT_USE) *_ASAP7_75t_SL

# The final report saves layout pictures through OpenROAD's GUI, which stops
# the stage without a display (GUI-0077); Qt's offscreen platform serves.
export QT_QPA_PLATFORM ?= offscreen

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
# on the stage before and on a stamp of its own inputs. A stamp is rewritten
# only when the content of the inputs changes, so a fresh checkout with new
# file dates rebuilds nothing that an earlier run has built.
IDE_RX_WORK = $(if $(filter /%,$(IDE_RX_FLOW_WORK)),$(IDE_RX_FLOW_WORK),$(IDE_RX_ROOT)/$(IDE_RX_FLOW_WORK))
IDE_RX_RESULTS = $(IDE_RX_WORK)/results/asap7/ide_rx/base
IDE_RX_STAMPS = $(IDE_RX_WORK)/stamps
IDE_RX_HOOKS = $(IDE_RX_ROOT)/flow/scripts
IDE_RX_RTL = $(if $(IDE_RX_VERILOG),$(IDE_RX_VERILOG),$(sort $(wildcard $(IDE_RX_ROOT)/rtl/*.sv)))
IDE_RX_SETTINGS = $(IDE_RX_ROOT)/flow/config.mk

define ide_rx_stamp
$(IDE_RX_STAMPS)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@cd $(IDE_RX_ROOT) && sha256sum $(patsubst $(IDE_RX_ROOT)/%,%,$(2)) > $$@.new
	@echo "DONT_USE $(IDE_RX_DONT_USE) $(IDE_RX_SYNTH_DONT_USE)" >> $$@.new
	$(if $(3),@echo "$(3)" >> $$@.new)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call ide_rx_stamp,synth,$(IDE_RX_RTL) $(IDE_RX_SETTINGS) $(IDE_RX_HOOKS)/synth_canonicalize.tcl $(IDE_RX_ROOT)/flow/constraints/ide_rx_func.sdc))
$(eval $(call ide_rx_stamp,floorplan,$(IDE_RX_SETTINGS) $(addprefix $(IDE_RX_HOOKS)/,floorplan.tcl geometry.tcl pin_place.tcl scan_replace.tcl macro_place.tcl pdn.tcl m7_reserve.tcl supply_connect.tcl)))
$(eval $(call ide_rx_stamp,place,$(IDE_RX_SETTINGS) $(addprefix $(IDE_RX_HOOKS)/,geometry.tcl scan_stitch.tcl supply_connect.tcl place_repair.tcl)))
$(eval $(call ide_rx_stamp,cts,$(IDE_RX_SETTINGS) $(IDE_RX_ROOT)/flow/constraints/ide_rx_func.sdc $(IDE_RX_ROOT)/scripts/hold_report.tcl $(addprefix $(IDE_RX_HOOKS)/,cts_pre.tcl cts_post.tcl scan_restitch.tcl)))
$(eval $(call ide_rx_stamp,grt,$(IDE_RX_SETTINGS) $(IDE_RX_HOOKS)/fastroute.tcl))
$(eval $(call ide_rx_stamp,route,$(IDE_RX_SETTINGS)))
$(eval $(call ide_rx_stamp,route_repair,$(IDE_RX_SETTINGS) $(addprefix $(IDE_RX_HOOKS)/,route_repair.tcl vt_repair.tcl route_swap.tcl),ROUTE_REPAIR $(IDE_RX_ROUTE_REPAIR)))
$(eval $(call ide_rx_stamp,final,$(IDE_RX_SETTINGS) $(IDE_RX_HOOKS)/layer_rc.tcl))

.PHONY: FORCE
FORCE:

$(IDE_RX_RESULTS)/1_synth.odb: $(IDE_RX_STAMPS)/synth.sha256
	$(IDE_RX_MAKE) clean_synth && $(IDE_RX_MAKE) DONT_USE_CELLS='$(IDE_RX_SYNTH_DONT_USE)' synth

$(IDE_RX_RESULTS)/2_floorplan.odb: $(IDE_RX_RESULTS)/1_synth.odb $(IDE_RX_STAMPS)/floorplan.sha256
	$(IDE_RX_ORFS) do-floorplan

$(IDE_RX_RESULTS)/3_place.odb: $(IDE_RX_RESULTS)/2_floorplan.odb $(IDE_RX_STAMPS)/place.sha256
	$(IDE_RX_ORFS) do-place

$(IDE_RX_RESULTS)/4_cts.odb: $(IDE_RX_RESULTS)/3_place.odb $(IDE_RX_STAMPS)/cts.sha256
	$(IDE_RX_ORFS) do-cts

$(IDE_RX_RESULTS)/5_1_grt.odb: $(IDE_RX_RESULTS)/4_cts.odb $(IDE_RX_STAMPS)/grt.sha256
	$(IDE_RX_ORFS) do-5_1_grt

# Detailed routing
# The router holds every clip of one checkerboard colour of a pass in memory
# until that colour is done (at most 1,024 clips; 7 x 7 gcells, about 37 MB
# each at this die size), so its first pass alone grows past the 47 GB of
# this machine (run record "Placement 5"). Running the passes on 3 x 3 clips
# kept the memory near 45 GB but took an hour for the first pass and left
# 88,089 violations, and the second pass ran at a third of that speed (run
# record "Route of placement 5b"). The stage therefore runs the router's own
# schedule and needs swap: 48 GB of swap beside 47 GB of memory (see README).
# Memory does not depend on the thread count, so the stage takes 14 threads.
# The platform has no antenna diode (GRT-0246), so the repair after routing
# could only rerun the router; antennas are checked and reported instead.
IDE_RX_ROUTE_THREADS ?= 14
IDE_RX_ROUTE_VARS = NUM_CORES=$(IDE_RX_ROUTE_THREADS) SKIP_ANTENNA_REPAIR_POST_DRT=1

$(IDE_RX_RESULTS)/5_3_fillcell.odb: $(IDE_RX_RESULTS)/5_1_grt.odb $(IDE_RX_STAMPS)/route.sha256
	$(IDE_RX_ORFS) $(IDE_RX_ROUTE_VARS) do-5_2_route
	$(IDE_RX_ORFS) do-5_3_fillcell

# Repair on the routed database (flow/scripts/route_repair.tcl): slew, setup
# and hold with extracted wires, by Vt swaps only, so that every wire stays.
# The router's first pass on the routed block, meant to route the few nets
# that buffers and resized cells change, read about 2.46 million violations
# against the kept wires (run record "Repair after routing on placement 8").
# It reads 5_3_fillcell.odb and writes a list of swaps, which
# flow/scripts/route_swap.tcl applies to the same database to write
# 5_route.odb, so that every wire keeps its encoding. IDE_RX_ROUTE_REPAIR=0 skips it. ORFS's run target pipes its log
# through tee, so the database is removed first and must exist afterwards.
$(IDE_RX_RESULTS)/5_route.odb: $(IDE_RX_RESULTS)/5_3_fillcell.odb $(IDE_RX_STAMPS)/route_repair.sha256
	rm -f $@
ifeq ($(IDE_RX_ROUTE_REPAIR),1)
	$(IDE_RX_ORFS) $(IDE_RX_ROUTE_VARS) run RUN_SCRIPT=$(IDE_RX_HOOKS)/route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair
	$(IDE_RX_ORFS) run RUN_SCRIPT=$(IDE_RX_HOOKS)/route_swap.tcl RUN_LOG_NAME_STEM=5_5_route_swap
else
	$(IDE_RX_ORFS) do-5_route
endif
	test -f $@
	$(IDE_RX_ORFS) do-5_route.sdc

$(IDE_RX_RESULTS)/6_final.odb: $(IDE_RX_RESULTS)/5_route.odb $(IDE_RX_STAMPS)/final.sha256
	$(IDE_RX_ORFS) do-finish

$(IDE_RX_RESULTS)/6_final.gds: $(IDE_RX_RESULTS)/6_final.odb
	$(IDE_RX_ORFS) do-gds

.PHONY: synth floorplan place cts check-floorplan

synth: $(IDE_RX_RESULTS)/1_synth.odb

floorplan: $(IDE_RX_RESULTS)/2_floorplan.odb

place: $(IDE_RX_RESULTS)/3_place.odb

cts: $(IDE_RX_RESULTS)/4_cts.odb

# Reads the placed database as it stands and builds nothing.
check-floorplan:
	cd $(IDE_RX_ROOT) && IDE_RX_ODB=$(IDE_RX_RESULTS)/3_place.odb \
	  openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

# Closure
# The repair after routing swaps Vt only, and a few misses can outlast it: a
# long net whose SLVT driver already meets the slew limit at the driver, a
# hold miss on a path of cells that are all RVT, or a register clock pin at
# the end of a long leaf wire. make close runs the steps of the late kit
# update ECO (eco/eco.mk) on the stock kit to mend them: buffers, delay cells
# and leaf buffer twins for clock pins over 58 ps at TT, an incremental
# route that keeps every other wire, and Vt rounds on the routed result. The
# stock kit is read through a folder of links laid out as make kit-update
# lays out the patched kit, with no banned cell, and the result is the flow
# variant close. Its first trial left shorts between new nets and kept
# wires, which the router may not rip up (run record "Closure trial on the
# mended RTL"), so sign-off still reads the block's own final stage.
IDE_RX_CLOSE_RESULTS = $(IDE_RX_WORK)/results/asap7/ide_rx/close
IDE_RX_STOCK_KIT := build/kit_stock
IDE_RX_STOCK_LIBS = $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT,\
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib \
  asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz))
IDE_RX_CLOSE = $(MAKE) --no-print-directory IDE_RX_KIT=$(IDE_RX_STOCK_KIT) IDE_RX_ECO=build/close \
  IDE_RX_ECO_VARIANT=close IDE_RX_ECO_FROM=$(IDE_RX_RESULTS) IDE_RX_ECO_KIT_VARS= IDE_RX_ECO_SWAP_ONLY=0 \
  IDE_RX_ECO_FIRST_CORNERS='slow fast typ' IDE_RX_ECO_CLOCK_SLEW=58 IDE_RX_ECO_PORT_SKEW=35

.PHONY: stock-kit close

stock-kit: $(IDE_RX_STOCK_KIT)/check.log

$(IDE_RX_STOCK_KIT)/check.log: flow/flow.mk
	rm -rf $(IDE_RX_STOCK_KIT)
	mkdir -p $(IDE_RX_STOCK_KIT)/lib/NLDM
	for file in $(IDE_RX_STOCK_LIBS); do \
	  test -f $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$file || { echo "no $$file in the platform"; exit 1; }; \
	  ln -s $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$file $(IDE_RX_STOCK_KIT)/lib/NLDM/$$file; \
	done
	ln -s $(FLOW_HOME)/platforms/asap7/setRC.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(IDE_RX_STOCK_KIT)/
	printf 'corner\tmaster\tsubstitute\treason\n' > $(IDE_RX_STOCK_KIT)/banned.tsv
	echo "stock platform $(FLOW_HOME)/platforms/asap7, $(words $(IDE_RX_STOCK_LIBS)) Liberty files, no cell banned" > $@

# The ECO steps' own make run defines the closed layout's rules.
ifneq ($(IDE_RX_ECO_VARIANT),close)
$(IDE_RX_CLOSE_RESULTS)/6_final.gds: $(IDE_RX_RESULTS)/6_final.gds $(IDE_RX_STOCK_KIT)/check.log \
  $(wildcard eco/*.tcl) flow/scripts/vt_repair.tcl flow/constraints/ide_rx_func.sdc
	$(IDE_RX_CLOSE) eco-gds
endif

close: $(IDE_RX_CLOSE_RESULTS)/6_final.gds

.PHONY: grt detail-route route final gds

grt: $(IDE_RX_RESULTS)/5_1_grt.odb

detail-route: $(IDE_RX_RESULTS)/5_3_fillcell.odb

route: $(IDE_RX_RESULTS)/5_route.odb

final: $(IDE_RX_RESULTS)/6_final.odb

gds: $(IDE_RX_RESULTS)/6_final.gds

# Hand-off views
# Each corner's timing model is written in a session of its own, because with
# both corners loaded the fast model would take the slow clock-to-output.
IDE_RX_HANDOFF = $(IDE_RX_WORK)/handoff

.PHONY: handoff

handoff: $(IDE_RX_RESULTS)/6_final.gds
	$(IDE_RX_ORFS) CORNERS=slow do-generate_abstract
	$(IDE_RX_ORFS) CORNERS=fast do-generate_abstract
	mkdir -p $(IDE_RX_HANDOFF)
	cp $(addprefix $(IDE_RX_RESULTS)/,6_final.gds 6_final.v 6_final.sdc 6_final.spef \
	  ide_rx.lef ide_rx_slow.lib ide_rx_fast.lib) $(IDE_RX_HANDOFF)/
