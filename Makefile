# ide_rx: top-level targets
SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8

CONFIG := signoff/ide_rx.toml
SIGNOFF_OUT := build/signoff

RTL := $(sort $(wildcard rtl/*.sv))
SIM_MODELS := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v

.PHONY: all lint bench mutants coverage xcheck resetcheck model model-test cases ci ci-function place-gp early check-gp signoff signoff-eco scan-shift check-layout image clean

all: place

-include flow/flow.mk
-include model/model.mk
-include eco/eco.mk
-include flow/views.mk

# rtl lint
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME --top-module ide_rx $(RTL) $(SIM_MODELS)

# function checks of the sign-off tool
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j $(JOBS)

coverage:
	signoff run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage -j $(JOBS)

# Release latency tests outside the bench runs of design.json: those that
# miss 13 cycles, and latency_idle_load, since the sign-off command takes at
# most 12 bench runs. A miss whose key signoff/pending lists prints OPEN.
LATENCY_RUNS := build/latency_runs
LATENCY_TESTS := key_load:latency_key_load latency_key_load:latency_key_load \
  latency_long_writes:latency_long_writes latency_group_pairs:release_latency_group_members \
  latency_idle_load:latency_idle_load

.PHONY: latency-misses
latency-misses:
	mkdir -p $(LATENCY_RUNS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --Mdir $(LATENCY_RUNS)/obj --top-module ide_rx_tb -o bench -j 4 $(SIM_MODELS) \
	  $$($(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
	  > $(LATENCY_RUNS)/build.log 2>&1 || { tail $(LATENCY_RUNS)/build.log; exit 1; }
	for entry in $(LATENCY_TESTS); do \
	  test=$${entry%%:*}; \
	  timeout 600 $(LATENCY_RUNS)/obj/bench +test=$$test +keep_going > $(LATENCY_RUNS)/$$test.log 2>&1 || true; \
	done
	$(PYTHON) scripts/check_latency_runs.py signoff/pending \
	  $(foreach entry,$(LATENCY_TESTS),$(word 1,$(subst :, ,$(entry))):$(LATENCY_RUNS)/$(word 1,$(subst :, ,$(entry))).log:$(word 2,$(subst :, ,$(entry))))

# four-state check after reset
xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/xcheck.vvp -s ide_rx_xcheck_tb tb/ide_rx_xcheck_tb.sv $(RTL) $(SIM_MODELS)
	vvp -n build/xcheck/xcheck.vvp | tee build/xcheck/xcheck.log
	grep -q "^XCHECK PASS" build/xcheck/xcheck.log
	! grep -q "XCHECK FAIL" build/xcheck/xcheck.log

# flip-flops without a reset whose load sees an asynchronous reset
resetcheck:
	$(PYTHON) scripts/check_reset_loads.py --work build/resetcheck

# SymbiYosys proofs, each in its own folder; any failure,
# time-out or undecided task fails the target
.PHONY: formal
FORMAL_PROOFS := $(sort $(basename $(notdir $(wildcard tests/formal/*.sby))))

formal:
	mkdir -p build/formal
	status=0; \
	for proof in $(FORMAL_PROOFS); do \
	  if (cd tests/formal && sby -f -j 2 --prefix ../../build/formal/$$proof $$proof.sby) > build/formal/$$proof.log 2>&1; then \
	    echo "formal $$proof: pass"; \
	  else \
	    echo "formal $$proof: FAIL (build/formal/$$proof.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# reference model
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

clean:
	rm -rf build/*

# continuous integration: function checks, then the flow through global placement
GP_ODB := build/flow/results/asap7/ide_rx/base/3_3_place_gp.odb

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci -j $(JOBS)

# CI places without timing and routability modes: its checks judge
# constraints, supplies, the floorplan and the scan chains, none of which
# depends on them, and the timing-driven placement took 12 of CI's 36 minutes.
# The thread count is pinned so that the run repeats.
CI_PLACE_THREADS ?= 8

place-gp: floorplan
	$(IDE_RX_ORFS) NUM_CORES=$(CI_PLACE_THREADS) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 $(GP_ODB)

check-gp: place-gp
	IDE_RX_ODB=$(GP_ODB) openroad -exit -no_splash -threads 1 scripts/check_supply.tcl
	IDE_RX_ODB=$(GP_ODB) openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

early: place-gp
	signoff run $(CONFIG) --early $(GP_ODB) -j $(JOBS)

# Sign-off
# Rebuilds the final layout from the committed files if anything changed, then
# runs the project's own checks on it and the sign-off command.
FINAL := build/flow/results/asap7/ide_rx/base

scan-shift: final
	python3 scripts/scan_shift.py --netlist $(FINAL)/6_final.v --odb $(FINAL)/6_final.odb \
	  --work build/scan_shift --jobs 4

# README picture of the routed block (scripts/layout_image.py)
image: final
	openroad -python -exit -no_splash -threads 1 scripts/layout_image.py $(FINAL)/6_final.odb runs/block_units.png

# The clock tree is timed on the final stage's extraction.
check-layout: final
	IDE_RX_ODB=$(FINAL)/6_final.odb IDE_RX_SPEF_SLOW=$(FINAL)/6_final.spef IDE_RX_SPEF_FAST=$(FINAL)/6_final.spef \
	  openroad -exit -no_splash -threads 4 scripts/check_layout.tcl

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

# ide_rx, then its ECO for the late kit update. Every check runs even when an
# earlier one fails; the target fails if any did.
signoff: gds
	status=0; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/full -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-eco: eco-gds
	status=0; \
	$(MAKE) --no-print-directory eco-check || status=1; \
	$(MAKE) --no-print-directory eco-check-layout || status=1; \
	$(MAKE) --no-print-directory -j 4 eco-time-routed || status=1; \
	signoff run signoff/ide_rx_eco.toml --out $(SIGNOFF_OUT)/eco -j $(JOBS) || status=1; \
	exit $$status

# The function checks and the flow run side by side, at 6 and 8 threads.
ci:
	$(MAKE) model-test xcheck resetcheck latency-misses formal
	$(MAKE) -j2 ci-function check-gp JOBS=6
	$(MAKE) early
