# Late kit update: the patched platform and the ECO on the signed-off layout

# The sign-off configuration of the ECO names this folder, so it stays here.
# IDE_RX_KIT is the kit that the ECO steps read, the patched one unless the
# closure of the block points them at the stock one.
IDE_RX_PATCHED_KIT := build/kit
IDE_RX_KIT := $(IDE_RX_PATCHED_KIT)
IDE_RX_KIT_SOURCES := eco/kit_update.py eco/liberty_cells.py scripts/check_kit.py signoff/ide_rx_eco.toml

.PHONY: kit-update

# Patched platform
kit-update: $(IDE_RX_PATCHED_KIT)/check.log

$(IDE_RX_PATCHED_KIT)/check.log: $(IDE_RX_KIT_SOURCES) $(FLOW_HOME)/platforms/asap7/setRC.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
	rm -rf $(IDE_RX_PATCHED_KIT)
	$(PYTHON) eco/kit_update.py --kit $(FLOW_HOME)/platforms/asap7 --out $(IDE_RX_PATCHED_KIT) -j 4
	$(PYTHON) scripts/check_kit.py --kit $(IDE_RX_PATCHED_KIT) --reference $(FLOW_HOME)/platforms/asap7 \
	  --config signoff/ide_rx_eco.toml > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

# ECO on the signed-off layout
# IDE_RX_ECO_FROM is the folder of the signed-off layout, with 6_final.odb,
# 6_final.sdc and 6_final.v; the synthesised netlist comes from the block's
# own results. make eco-start copies them once, and every later step and the
# sign-off configuration read that copy. The same steps on the stock kit
# close the block's own layout (flow/flow.mk, closure), with IDE_RX_KIT,
# IDE_RX_ECO, IDE_RX_ECO_VARIANT and IDE_RX_ECO_FROM set for it.
IDE_RX_ECO := build/eco
IDE_RX_ECO_FROM ?= $(IDE_RX_RESULTS)
IDE_RX_ECO_VARIANT ?= eco
IDE_RX_ECO_THREADS ?= 4
# 0: the first repair round may add buffers and resize drivers, whose nets
# the incremental route lays again; 1: Vt swaps only, which keep every wire
# (eco/eco_repair.tcl). The later rounds swap Vt only.
IDE_RX_ECO_SWAP_ONLY ?= 0
# The first round's corners, its clock pin slew limit at TT (ps), above
# which it splits a leaf net, and the band about the mean clock arrival at
# SS (ps) for scan chain heads; the ECO of the late kit update keeps every
# clock net and scan chain and sets neither.
IDE_RX_ECO_FIRST_CORNERS ?= slow fast
IDE_RX_ECO_CLOCK_SLEW ?=
IDE_RX_ECO_PORT_SKEW ?=
IDE_RX_ECO_RESULTS = $(IDE_RX_WORK)/results/asap7/ide_rx/$(IDE_RX_ECO_VARIANT)
IDE_RX_ECO_START = $(IDE_RX_ECO)/start/6_final.odb
IDE_RX_ECO_SPEF = $(IDE_RX_ECO)/before/ide_rx.spef
IDE_RX_ECO_REPAIRED = $(IDE_RX_ECO)/repair3/eco_repair.odb
IDE_RX_ECO_VIEWS = func_slow func_typ func_fast shift_slow shift_typ shift_fast
# An OpenROAD session at a thread count (the argument)
ide_rx_eco_run = IDE_RX_KIT=$(IDE_RX_KIT) IDE_RX_ECO_THREADS=$(1) \
  /usr/bin/time -f "elapsed %e s, peak %M kB" openroad -exit -no_splash -threads $(1)
IDE_RX_ECO_RUN = $(call ide_rx_eco_run,$(IDE_RX_ECO_THREADS))

# The final stage reads the patched platform through the ORFS variables that
# point at it.
IDE_RX_ECO_KIT_VARS ?= LIB_DIR=$(abspath $(IDE_RX_KIT))/lib/NLDM \
  RCX_RULES=$(abspath $(IDE_RX_KIT))/rcx_patterns.rules SET_RC_TCL=$(abspath $(IDE_RX_KIT))/setRC.tcl
IDE_RX_ECO_ORFS = $(IDE_RX_ORFS) FLOW_VARIANT=$(IDE_RX_ECO_VARIANT) NUM_CORES=$(IDE_RX_ECO_THREADS) \
  $(IDE_RX_ECO_KIT_VARS)

.PHONY: eco-start eco-time eco-repair eco-time-after eco-route eco-final eco-gds eco-check eco-time-routed

eco-start: $(IDE_RX_ECO_START)

$(IDE_RX_ECO_START): $(IDE_RX_ECO_FROM)/6_final.odb
	mkdir -p $(@D)
	cp $(addprefix $(IDE_RX_ECO_FROM)/,6_final.sdc 6_final.v) $(IDE_RX_RESULTS)/1_2_yosys.v $(@D)/
	cp $(IDE_RX_ECO_FROM)/6_final.odb $@

# Extraction and timing of the start with the new capacitance
$(IDE_RX_ECO_SPEF): $(IDE_RX_ECO_START) $(IDE_RX_KIT)/check.log eco/eco_extract.tcl eco/eco_load.tcl
	mkdir -p $(@D)
	IDE_RX_ECO_CORNERS=slow IDE_RX_ECO_ODB=$< IDE_RX_ECO_SPEF=$@ \
	  $(IDE_RX_ECO_RUN) eco/eco_extract.tcl > $(@D)/extract.log 2>&1 || { tail $(@D)/extract.log; exit 1; }

eco-time: $(foreach view,$(IDE_RX_ECO_VIEWS),$(IDE_RX_ECO)/before/timing_$(view).log)

$(IDE_RX_ECO)/before/timing_%.log: $(IDE_RX_ECO_SPEF) eco/eco_timing.tcl
	IDE_RX_ECO_MODE=$(word 1,$(subst _, ,$*)) IDE_RX_ECO_CORNER=$(word 2,$(subst _, ,$*)) \
	  IDE_RX_ECO_ODB=$(IDE_RX_ECO_START) IDE_RX_ECO_SPEF=$< IDE_RX_ECO_REPORTS=$(@D) \
	  $(IDE_RX_ECO_RUN) eco/eco_timing.tcl > $@.new 2>&1 || { tail $@.new; exit 1; }
	mv $@.new $@
	grep "^eco timing:" $@

# Swap and repair, up to the incremental global route
# The first round repairs design rules, setup and hold at SS and FF in one
# session, on the flow's reading of the functional SDC. The second and third
# start from the round before, with the nets that it changed estimated from
# placement and every other net extracted, and repair setup and hold without
# repair_design, on sign-off's reading of the SDC, at FF and then at SS
# (eco/eco_repair.tcl; run record "ECO trial on placement 6").
# flow/scripts/fastroute.tcl reads the routing layers of flow/config.mk.
IDE_RX_ECO_LAYERS = $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER,\
  $(name)=$(shell sed -n 's/^export $(name) = //p' flow/config.mk))
IDE_RX_ECO_REPAIR_INPUTS = eco/eco_repair.tcl flow/constraints/ide_rx_func.sdc flow/scripts/fastroute.tcl \
  flow/scripts/vt_repair.tcl
# Every round writes the cells on paths under the hold guard at its corners,
# and the later rounds keep them out of their setup swaps.
ide_rx_eco_guards = $(foreach round,$(1),$(IDE_RX_ECO)/$(round)/hold_guard.txt)

# Arguments: the database, its extraction, whether repair_design runs, the
# mode as sign-off reads it (empty for the flow's reading), the corners,
# whether the round swaps Vt only, the earlier rounds' hold guard lists, and
# the clock pin slew (ps at TT) above which the round splits leaf nets
# (empty for none), and the offset from the mean clock arrival (ps at SS)
# beyond which a scan chain gets a new head (empty for none)
define ide_rx_eco_repair
	mkdir -p $(@D)
	IDE_RX_ECO_ODB=$(1) IDE_RX_ECO_SPEF=$(2) IDE_RX_ECO_DESIGN=$(3) IDE_RX_ECO_SIGNOFF_MODE=$(4) \
	  IDE_RX_ECO_CORNERS='$(5)' IDE_RX_ECO_SWAP_ONLY=$(6) IDE_RX_ECO_HOLD_GUARD_FROM='$(7)' \
	  IDE_RX_ECO_OUT=$(@D) IDE_RX_ECO_DONT_USE='$(IDE_RX_DONT_USE)' IDE_RX_ECO_CLOCK_SLEW=$(8) IDE_RX_ECO_PORT_SKEW=$(9) \
	  $(IDE_RX_ECO_LAYERS) $(IDE_RX_ECO_RUN) eco/eco_repair.tcl > $(@D)/repair.log 2>&1 || { tail $(@D)/repair.log; exit 1; }
	grep "FLW-097" $(@D)/repair.log
endef

eco-repair: $(IDE_RX_ECO_REPAIRED)

$(IDE_RX_ECO)/repair1/eco_repair.odb: $(IDE_RX_ECO_SPEF) $(IDE_RX_ECO_REPAIR_INPUTS)
	$(call ide_rx_eco_repair,$(IDE_RX_ECO_START),$(IDE_RX_ECO_SPEF),1,,$(IDE_RX_ECO_FIRST_CORNERS),$(IDE_RX_ECO_SWAP_ONLY),,$(IDE_RX_ECO_CLOCK_SLEW),$(IDE_RX_ECO_PORT_SKEW))

$(IDE_RX_ECO)/repair2/eco_repair.odb: $(IDE_RX_ECO)/repair1/ide_rx.spef $(IDE_RX_ECO_REPAIR_INPUTS)
	$(call ide_rx_eco_repair,$(IDE_RX_ECO)/repair1/eco_repair.odb,$<,0,func,fast,1,$(call ide_rx_eco_guards,repair1))

$(IDE_RX_ECO)/repair3/eco_repair.odb: $(IDE_RX_ECO)/repair2/ide_rx.spef $(IDE_RX_ECO_REPAIR_INPUTS)
	$(call ide_rx_eco_repair,$(IDE_RX_ECO)/repair2/eco_repair.odb,$<,0,func,slow,1,$(call ide_rx_eco_guards,repair1 repair2))

.PRECIOUS: $(IDE_RX_ECO)/repair%/ide_rx.spef

$(IDE_RX_ECO)/repair%/ide_rx.spef: $(IDE_RX_ECO)/repair%/eco_repair.odb eco/eco_extract.tcl
	IDE_RX_ECO_CORNERS=slow IDE_RX_ECO_ODB=$< IDE_RX_ECO_SPEF=$@ \
	  $(IDE_RX_ECO_RUN) eco/eco_extract.tcl > $(@D)/extract.log 2>&1 || { tail $(@D)/extract.log; exit 1; }

# Timing after the repair
# The changed nets have no wires yet, so the extraction leaves them out and
# eco_timing.tcl estimates them from placement.
$(IDE_RX_ECO)/after/ide_rx.spef: $(IDE_RX_ECO_REPAIRED) eco/eco_extract.tcl
	mkdir -p $(@D)
	IDE_RX_ECO_CORNERS=slow IDE_RX_ECO_ODB=$< IDE_RX_ECO_SPEF=$@ \
	  $(IDE_RX_ECO_RUN) eco/eco_extract.tcl > $(@D)/extract.log 2>&1 || { tail $(@D)/extract.log; exit 1; }

eco-time-after: $(foreach view,$(IDE_RX_ECO_VIEWS),$(IDE_RX_ECO)/after/timing_$(view).log)

$(IDE_RX_ECO)/after/timing_%.log: $(IDE_RX_ECO)/after/ide_rx.spef eco/eco_timing.tcl
	IDE_RX_ECO_MODE=$(word 1,$(subst _, ,$*)) IDE_RX_ECO_CORNER=$(word 2,$(subst _, ,$*)) \
	  IDE_RX_ECO_ODB=$(IDE_RX_ECO_REPAIRED) IDE_RX_ECO_SPEF=$< IDE_RX_ECO_REPORTS=$(@D) \
	  $(IDE_RX_ECO_RUN) eco/eco_timing.tcl > $@.new 2>&1 || { tail $@.new; exit 1; }
	mv $@.new $@
	grep "^eco timing:" $@

# Timing of the routed ECO, every net extracted
$(IDE_RX_ECO)/routed/ide_rx.spef: $(IDE_RX_ECO_RESULTS)/6_final.odb eco/eco_extract.tcl
	mkdir -p $(@D)
	IDE_RX_ECO_CORNERS=slow IDE_RX_ECO_ODB=$< IDE_RX_ECO_SPEF=$@ \
	  $(IDE_RX_ECO_RUN) eco/eco_extract.tcl > $(@D)/extract.log 2>&1 || { tail $(@D)/extract.log; exit 1; }

eco-time-routed: $(foreach view,$(IDE_RX_ECO_VIEWS),$(IDE_RX_ECO)/routed/timing_$(view).log)

IDE_RX_ECO_CHANGE_LISTS = $(foreach round,repair1 repair2 repair3 hold4 repair4,$(IDE_RX_ECO)/$(round)/changes.tsv)

$(IDE_RX_ECO)/routed/timing_%.log: $(IDE_RX_ECO)/routed/ide_rx.spef $(IDE_RX_ECO)/before/timing_%.log eco/eco_timing.tcl
	IDE_RX_ECO_MODE=$(word 1,$(subst _, ,$*)) IDE_RX_ECO_CORNER=$(word 2,$(subst _, ,$*)) \
	  IDE_RX_ECO_ODB=$(IDE_RX_ECO_RESULTS)/6_final.odb IDE_RX_ECO_SPEF=$< IDE_RX_ECO_REPORTS=$(@D) \
	  IDE_RX_ECO_CHANGES='$(IDE_RX_ECO_CHANGE_LISTS)' IDE_RX_ECO_HOLD_BEFORE=$(IDE_RX_ECO)/before/hold_$*.tsv \
	  $(IDE_RX_ECO_RUN) eco/eco_timing.tcl > $@.new 2>&1 || { tail $@.new; exit 1; }
	mv $@.new $@
	grep "^eco timing:" $@

# Incremental detailed route and fill, then the flow's final stage and GDS
# The router's incremental mode goes over every clip of the block in its
# first iterations, as a route from empty does, and needs as much memory (up
# to about 40 GB), so it is a stage of its own, at the block route's pinned
# thread count.
IDE_RX_ECO_ROUTE_THREADS ?= 14
eco-route: $(IDE_RX_ECO_RESULTS)/5_route.odb

$(IDE_RX_ECO)/route/5_route.odb: $(IDE_RX_ECO_REPAIRED) eco/eco_route.tcl eco/wire_shapes.tcl
	mkdir -p $(@D)
	IDE_RX_ECO_CORNERS=slow IDE_RX_ECO_ODB=$< IDE_RX_ECO_OUT=$(@D) IDE_RX_ECO_ROUTED=$@ \
	  $(call ide_rx_eco_run,$(IDE_RX_ECO_ROUTE_THREADS)) eco/eco_route.tcl > $(@D)/route.log 2>&1 || { tail $(@D)/route.log; exit 1; }

# Rounds on the routed database
# The first three rounds read the changed nets from placement estimates. On
# placement 9 the routed ECO then missed setup at SS by 1.2 ps on a path
# through an added buffer (run record "ECO on placement 9 with buffers").
# The routed database is extracted in a session of its own. A hold round at
# FF then mends hold by slower Vt and lists the cells under the hold guard,
# and the fourth round swaps Vt for slew and setup at SS without them, both
# on sign-off's reading of the SDC. Vt swaps keep every wire, so the
# extraction serves both rounds and no route follows; each round writes its
# database after read_spef, never after an extraction.
$(IDE_RX_ECO)/route/ide_rx.spef: $(IDE_RX_ECO)/route/5_route.odb eco/eco_extract.tcl
	IDE_RX_ECO_CORNERS=slow IDE_RX_ECO_ODB=$< IDE_RX_ECO_SPEF=$@ \
	  $(IDE_RX_ECO_RUN) eco/eco_extract.tcl > $(@D)/extract.log 2>&1 || { tail $(@D)/extract.log; exit 1; }

$(IDE_RX_ECO)/hold4/eco_repair.odb: $(IDE_RX_ECO)/route/ide_rx.spef $(IDE_RX_ECO_REPAIR_INPUTS)
	$(call ide_rx_eco_repair,$(IDE_RX_ECO)/route/5_route.odb,$<,0,func,fast,1,$(call ide_rx_eco_guards,repair1 repair2 repair3))

$(IDE_RX_ECO)/repair4/eco_repair.odb: $(IDE_RX_ECO)/hold4/eco_repair.odb $(IDE_RX_ECO_REPAIR_INPUTS)
	$(call ide_rx_eco_repair,$<,$(IDE_RX_ECO)/route/ide_rx.spef,0,func,slow,1,$(call ide_rx_eco_guards,hold4))

$(IDE_RX_ECO_RESULTS)/5_route.odb: $(IDE_RX_ECO)/repair4/eco_repair.odb
	mkdir -p $(@D)
	cp $< $@
	cp $(IDE_RX_ECO)/start/6_final.sdc $(IDE_RX_ECO_RESULTS)/5_route.sdc

eco-final: $(IDE_RX_ECO_RESULTS)/6_final.odb

$(IDE_RX_ECO_RESULTS)/6_final.odb: $(IDE_RX_ECO_RESULTS)/5_route.odb
	$(IDE_RX_ECO_ORFS) do-finish

eco-gds: $(IDE_RX_ECO_RESULTS)/6_final.gds

$(IDE_RX_ECO_RESULTS)/6_final.gds: $(IDE_RX_ECO_RESULTS)/6_final.odb
	$(IDE_RX_ECO_ORFS) do-gds

# ECO targets on a database of the ECO (the final one unless named)
IDE_RX_ECO_ODB ?= $(IDE_RX_ECO_RESULTS)/6_final.odb

eco-check:
	IDE_RX_KIT=$(IDE_RX_KIT) IDE_RX_ECO_START=$(IDE_RX_ECO_START) IDE_RX_ECO_ODB=$(IDE_RX_ECO_ODB) \
	  openroad -exit -no_splash -threads 1 scripts/check_eco.tcl

# Our clock tree check on the ECO, with the patched Liberty and the routed
# extraction with the patched rules
.PHONY: eco-check-layout
eco-check-layout: $(IDE_RX_ECO)/routed/ide_rx.spef
	IDE_RX_ODB=$(IDE_RX_ECO_RESULTS)/6_final.odb IDE_RX_LAYOUT_CHECKS=clock_tree \
	  IDE_RX_LIB_DIR=$(abspath $(IDE_RX_KIT))/lib/NLDM \
	  IDE_RX_SPEF_SLOW=$< IDE_RX_SPEF_FAST=$< \
	  openroad -exit -no_splash -threads 4 scripts/check_layout.tcl
