# Ecrins-SPL build

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

LEVELS := spl_lane ecrins_spl
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tests/tests.mk
include tools/bench.mk
include model/murphi/model.mk
include tests/checks.mk
include tests/integration.mk
include tests/faults.mk
include tests/dataflow/dataflow.mk

.PHONY: help ci ci-rtl ci-early signoff clean

help:
	@echo "make ci         checks run on every landing (RTL sign-off groups, unit tests, lane placement, equivalence, early checks)"
	@echo "make bench      top-level testbench, every run"
	@echo "make fifo-test  frame FIFO at every even depth from 24 to 48"
	@echo "make dataflow-bench  receive link drops across the arbiter's grants (dataflow-bench-netlist on a netlist)"
	@echo "make model      protocol and tracker model checks (outside CI)"
	@echo "make signoff    every level from a clean checkout, then the sign-off command"
	@echo "make handoff    views of the finished lane and quad in build/handoff (handoff-check compares them with the layout)"

# Check the RTL, design files, bench and mutants at each level
RTL_GROUPS := lock,design,bench,coverage,mutants
.PHONY: ci-rtl-lane ci-rtl-top
ci-rtl: ci-rtl-lane ci-rtl-top
ci-rtl-lane:
	$(SIGNOFF) run signoff/spl_lane.toml --only $(RTL_GROUPS) -j 4 --out build/signoff/spl_lane.rtl
ci-rtl-top:
	$(SIGNOFF) run signoff/ecrins_spl.toml --only $(RTL_GROUPS) -j 4 --out build/signoff/ecrins_spl.rtl

# Hold each level's constraints to the limits before routing
ci-early: lane-place lane-views top-place
	$(SIGNOFF) run signoff/spl_lane.toml --early $(LANE_PLACED_DEF) --out build/signoff/spl_lane.early
	$(SIGNOFF) run signoff/ecrins_spl.toml --early $(TOP_EARLY_INPUT) --out build/signoff/ecrins_spl.early

# Run the landing checks four at a time
.PHONY: ci-all
ci:
	$(MAKE) -j 4 --output-sync=target ci-all
	@echo "CI PASS"

ci-all: tools-present ci-rtl fifo-test dataflow-bench dataflow-link ci-lane-place ci-lane-eq ci-floorplan ci-early

# Rebuild every level to GDS, then run sign-off at each level and the project's own checks
# Pass SIGNOFF_FLAGS=--record to renew runs/signoff.csv from these runs, and --release for the release bars.
signoff: lane-finish lane-views top-finish
	@status=0; \
	$(SIGNOFF) run signoff/spl_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/ecrins_spl.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
