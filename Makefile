# Trinidad-FRG build: memory release, synthesis, layout, simulation and checks

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
include mk/platform.mk
include mk/synth.mk
include mk/slice.mk
include mk/top.mk
include mk/sim.mk
include mk/reports.mk
include mk/dft.mk
include mk/lint.mk
-include mk/model.mk
-include mk/handoff.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

.PHONY: help all test ci early signoff-quick signoff

help:
	@echo "make platform        run-time platform copy without the 256-word memories"
	@echo "make synth           synthesis of the slice and the top"
	@echo "make slice-place     slice floorplan and placement"
	@echo "make top-place       top floorplan and placement"
	@echo "make slice-finish    slice clock tree, routing, timing ECO and GDS; slice-views its LEF and Liberty"
	@echo "make top-finish      top clock tree, routing, timing ECO and GDS"
	@echo "make sim             every bench run on the RTL"
	@echo "make sim-4state      the bench in four states"
	@echo "make model           the ordering models (outside CI)"
	@echo "make scan-shift-slice, scan-shift-top   shift through every chain of the stitched netlist"
	@echo "make reset-x-slice, reset-x-top         control outputs known after reset, four states"
	@echo "make reports         flat timing, utilization, SLVT, port clocks, GDS memories, IR split"
	@echo "make reports-test    each report on its bad inputs"
	@echo "make test            the landing checks that CI runs"
	@echo "make signoff         every level, then the sign-off command"
	@echo "                     (SIGNOFF_FLAGS=--release for the release bars, --record to renew runs/signoff.csv)"
	@echo "make handoff         hand-off views of both levels in build/handoff; handoff-check checks them"

all: synth slice-place top-place

# Sign-off of the sources only, at both levels
signoff-quick:
	$(SIGNOFF) run signoff/frg_slice.toml --only lock,design,bench --out build/signoff/quick_frg_slice
	$(SIGNOFF) run signoff/frg_top.toml --only lock,design,bench --out build/signoff/quick_frg_top

# Constraints and taps on the placed slice and the synthesized top
early: slice-place synth-top
	$(SIGNOFF) run signoff/frg_slice.toml -j $(SIGNOFF_JOBS) --early $(SLICE_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/frg_top.toml -j $(SIGNOFF_JOBS) --early build/frg_top/synth/frg_top.v

# Every level from the sources to GDS, then the whole sign-off run of each,
# the slice first, since the top's run reads the slice's verdict
signoff: synth slice-finish slice-views top-finish top-sources
	$(SIGNOFF) run signoff/frg_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/frg_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

test:
	bash scripts/landing_checks.sh

ci:
	bash .ci/run
