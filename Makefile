# Ecrins-SPL build

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

LEVELS := spl_lane ecrins_spl
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include tests/tests.mk
include tools/bench.mk
include model/murphi/model.mk
include tests/checks.mk

.PHONY: help ci ci-rtl ci-mutants ci-early signoff clean

help:
	@echo "make ci         checks run on every landing (RTL sign-off groups, unit tests, lane placement, equivalence, early checks)"
	@echo "make bench      top-level testbench, every run"
	@echo "make fifo-test  frame FIFO at every even depth from 24 to 48"
	@echo "make model      protocol and tracker model checks (outside CI)"
	@echo "make signoff    every level from a clean checkout, then the sign-off command"

# Check the RTL, design files and bench at both levels
ci-rtl:
	@for level in $(LEVELS); do \
	  echo "== sign-off lock, design, bench: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.rtl || exit 1; \
	done

# Hold each level's constraints to the limits before routing
ci-early: lane-place lane-views top-synth
	$(SIGNOFF) run signoff/spl_lane.toml --early $(LANE_PLACED_DEF) --out build/signoff/spl_lane.early
	$(SIGNOFF) run signoff/ecrins_spl.toml --early $(TOP_EARLY_INPUT) --out build/signoff/ecrins_spl.early

ci: ci-rtl fifo-test ci-lane-place ci-lane-eq ci-floorplan ci-early
	@echo "CI PASS"

clean:
	rm -rf build/*
