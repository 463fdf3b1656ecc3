# Project checks on the layouts

CHECKS_DIR := $(BUILD)/checks
# Folders of the checked levels, each with synth/ and final/
LEVEL_DIR_spl_lane ?= $(BUILD)/spl_lane
LEVEL_DIR_ecrins_spl ?= $(BUILD)/ecrins_spl
RESET_STATES_RTL ?= $(TOP_RTL)
CHECK_CPUS ?= 8-11
CHECK_STAGE ?= final
KIT_VERILOG := $(PLATFORM_DIR)/verilog
KIT_CELL_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020
SRAM_MODELS := $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram_256x64.v
SCAN_FILES := tests/scan/scan_shift_check.sv tests/scan/sequential_cells.v $(CHECKS_DIR)/cells/combinational.v

.PHONY: checks scan-check lane-scan-check quad-scan-check reset-states-check reset-states-netlist-check clock-targets \
  flat-timing

checks: scan-check reset-states-check reset-states-netlist-check clock-targets flat-timing dataflow-bench-netlist

# Kit logic cells under every threshold's names, copied at run time
# The kit ships its models for one threshold only, and the netlists mix three.
$(CHECKS_DIR)/cells/combinational.v:
	@mkdir -p $(@D)
	@for threshold in R L SL; do \
	  for group in $(KIT_CELL_GROUPS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $(KIT_VERILOG)/stdcell/asap7sc7p5t_$$group.v || exit 1; \
	  done; \
	done > $@.partial
	@mv $@.partial $@
	@echo "checks: kit logic cells in $@"

# The finishing stage writes each level's final database, netlist and parasitics after its own database
$(foreach level,$(LEVELS),$(eval $(foreach kind,odb v spef,$(BUILD)/$(level)/final/$(level).$(kind)): $(BUILD)/$(level)/8_finish/$(level).odb))

# Netlist of each level at the checked stage
define netlist_rule
$(CHECKS_DIR)/$(1)/$(CHECK_STAGE).v: $(LEVEL_DIR_$(1))/$(CHECK_STAGE)/$(1).odb scripts/write_netlist.tcl
	@echo "checks: netlist of $(1) at $(CHECK_STAGE)"
	$$(call write_netlist,$$<,$$@)
endef
$(foreach level,$(LEVELS),$(eval $(call netlist_rule,$(level))))

# Trace each level's chains for the lengths and inversions that the shift must show
$(CHECKS_DIR)/spl_lane/scan_$(CHECK_STAGE).args: $(CHECKS_DIR)/spl_lane/$(CHECK_STAGE).v scripts/scan_chains.py scripts/verilog_netlist.py
	python3 scripts/scan_chains.py --top spl_lane --plusargs $@.partial --table $(@D)/scan_chains_$(CHECK_STAGE).json $<
	@mv $@.partial $@

$(CHECKS_DIR)/ecrins_spl/scan_$(CHECK_STAGE).args: $(CHECKS_DIR)/ecrins_spl/$(CHECK_STAGE).v $(CHECKS_DIR)/spl_lane/$(CHECK_STAGE).v \
		scripts/scan_chains.py scripts/verilog_netlist.py
	python3 scripts/scan_chains.py --top ecrins_spl --plusargs $@.partial --table $(@D)/scan_chains_$(CHECK_STAGE).json \
	  $(CHECKS_DIR)/ecrins_spl/$(CHECK_STAGE).v $(CHECKS_DIR)/spl_lane/$(CHECK_STAGE).v
	@mv $@.partial $@

# Shift a random pattern through every chain in shift mode
lane-scan-check: $(CHECKS_DIR)/spl_lane/scan_$(CHECK_STAGE).args $(SCAN_FILES) tests/scan/lane_shift_tb.sv
	@echo "lane-scan-check: shifting every lane chain"
	$(call simulate_netlist,lane_shift_tb,tests/scan/lane_shift_tb.sv $(SCAN_FILES) \
	  $(CHECKS_DIR)/spl_lane/$(CHECK_STAGE).v,$<,$(CHECKS_DIR)/spl_lane/scan_shift_$(CHECK_STAGE).log)
	@grep '^scan shift: chain' $(CHECKS_DIR)/spl_lane/scan_shift_$(CHECK_STAGE).log
	@tail -n 1 $(CHECKS_DIR)/spl_lane/scan_shift_$(CHECK_STAGE).log | grep -qx 'SCAN PASS' \
	  || { echo "lane-scan-check: FAIL, see $(CHECKS_DIR)/spl_lane/scan_shift_$(CHECK_STAGE).log"; exit 1; }
	@echo "lane-scan-check: PASS"

quad-scan-check: $(CHECKS_DIR)/ecrins_spl/scan_$(CHECK_STAGE).args $(SCAN_FILES) tests/scan/quad_shift_tb.sv
	@echo "quad-scan-check: shifting every quad chain through the lanes"
	$(call simulate_netlist,quad_shift_tb,tests/scan/quad_shift_tb.sv $(SCAN_FILES) $(SRAM_MODELS) \
	  $(CHECKS_DIR)/ecrins_spl/$(CHECK_STAGE).v $(CHECKS_DIR)/spl_lane/$(CHECK_STAGE).v,$<,$(CHECKS_DIR)/ecrins_spl/scan_shift_$(CHECK_STAGE).log)
	@grep '^scan shift: chain' $(CHECKS_DIR)/ecrins_spl/scan_shift_$(CHECK_STAGE).log
	@tail -n 1 $(CHECKS_DIR)/ecrins_spl/scan_shift_$(CHECK_STAGE).log | grep -qx 'SCAN PASS' \
	  || { echo "quad-scan-check: FAIL, see $(CHECKS_DIR)/ecrins_spl/scan_shift_$(CHECK_STAGE).log"; exit 1; }
	@echo "quad-scan-check: PASS"

scan-check: lane-scan-check quad-scan-check

# Check that no control output of the quad is unknown after each reset, from unknown state
RESET_STATES_LOG := $(CHECKS_DIR)/reset_states/rtl.log
reset-states-check: tests/xprop/reset_states_tb.sv tests/scan/sequential_cells.v $(RESET_STATES_RTL)
	@mkdir -p $(dir $(RESET_STATES_LOG))
	@echo "reset-states-check: every reset alone on the RTL, data inputs unknown"
	$(call simulate_rtl,reset_states_tb,tests/xprop/reset_states_tb.sv tests/scan/sequential_cells.v $(SRAM_MODELS) \
	  $(RESET_STATES_RTL),$(RESET_STATES_LOG))
	@grep '^reset states:' $(RESET_STATES_LOG)
	@tail -n 1 $(RESET_STATES_LOG) | grep -qx 'RESET STATES PASS' \
	  || { echo "reset-states-check: FAIL, see $(RESET_STATES_LOG)"; exit 1; }
	@echo "reset-states-check: PASS"

# The same check on the synthesized netlists, the lanes by their own
RESET_STATES_NETLIST_LOG := $(CHECKS_DIR)/reset_states/netlist.log
RESET_STATES_NETLISTS := $(LEVEL_DIR_ecrins_spl)/synth/ecrins_spl.v $(LEVEL_DIR_spl_lane)/synth/spl_lane.v
reset-states-netlist-check: tests/xprop/reset_states_tb.sv tests/scan/sequential_cells.v $(CHECKS_DIR)/cells/combinational.v \
		$(RESET_STATES_NETLISTS)
	@mkdir -p $(dir $(RESET_STATES_NETLIST_LOG))
	@echo "reset-states-netlist-check: every reset alone on the synthesized netlists, data inputs unknown"
	$(call simulate_rtl,reset_states_tb,tests/xprop/reset_states_tb.sv tests/scan/sequential_cells.v \
	  $(CHECKS_DIR)/cells/combinational.v $(SRAM_MODELS) $(RESET_STATES_NETLISTS),$(RESET_STATES_NETLIST_LOG))
	@grep '^reset states:' $(RESET_STATES_NETLIST_LOG)
	@tail -n 1 $(RESET_STATES_NETLIST_LOG) | grep -qx 'RESET STATES PASS' \
	  || { echo "reset-states-netlist-check: FAIL, see $(RESET_STATES_NETLIST_LOG)"; exit 1; }
	@echo "reset-states-netlist-check: PASS"

# Clock latencies of each level at the slow corner, from the database with its tree
# The finished levels are read with the flow's parasitics, other stages with wires estimated from placement.
CLOCK_STAGE ?= final
$(foreach level,$(LEVELS),$(eval CLOCK_SPEF_$(level) ?= $(if $(filter final,$(CLOCK_STAGE)),$(LEVEL_DIR_$(level))/final/$(level).spef)))
CLOCK_LIBS := $(call corner_libs,R L SL,SS)
CLOCK_LIBS_spl_lane := $(CLOCK_LIBS)
CLOCK_LIBS_ecrins_spl := $(CLOCK_LIBS) $(SRAM_LIBS) $(BUILD)/spl_lane/views/spl_lane_slow.lib
define clock_latency_rule
$(CHECKS_DIR)/$(1)/clock_latencies_$(CLOCK_STAGE).txt: $(LEVEL_DIR_$(1))/$(CLOCK_STAGE)/$(1).odb scripts/clock_latencies.tcl \
		constraints/$(1).sdc $(filter $(BUILD)/%,$(CLOCK_LIBS_$(1)))
	@echo "checks: clock latencies of $(1) at $(CLOCK_STAGE)"
	$$(call clock_latencies,$$<,constraints/$(1).sdc,$(CLOCK_LIBS_$(1)),$$@,$(CLOCK_SPEF_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call clock_latency_rule,$(level))))

# Judge insertion, skew, trunk, lane pins, gating and the SLVT share over both levels
# Only the link-state synchronizer and its delay stages stay ahead of the lane's gate.
clock-targets: $(foreach level,$(LEVELS),$(CHECKS_DIR)/$(level)/clock_latencies_$(CLOCK_STAGE).txt) scripts/clock_targets.py
	python3 scripts/clock_targets.py --lane $(CHECKS_DIR)/spl_lane/clock_latencies_$(CLOCK_STAGE).txt \
	  --top $(CHECKS_DIR)/ecrins_spl/clock_latencies_$(CLOCK_STAGE).txt \
	  --ungated 'u_link_state.u_down_sync.*' 'u_link_state.link_delay*' \
	  --results $(CHECKS_DIR)/clock_targets_$(CLOCK_STAGE).txt

# The flow's netlist and parasitics of each finished level, unless FLAT_NETLIST_<level> and FLAT_SPEF_<level> name others
$(foreach level,$(LEVELS),$(eval FLAT_NETLIST_$(level) ?= $(LEVEL_DIR_$(level))/final/$(level).v))
$(foreach level,$(LEVELS),$(eval FLAT_SPEF_$(level) ?= $(LEVEL_DIR_$(level))/final/$(level).spef))

# Time the quad flat, each lane by its own netlist and parasitics, in both modes at both corners
FLAT_LIBS_slow := $(call corner_libs,R L SL,SS) $(SRAM_LIBS)
FLAT_LIBS_fast := $(call corner_libs,R L SL,FF) $(SRAM_LIBS)
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_INPUTS = $(foreach level,$(LEVELS),$(FLAT_NETLIST_$(level)) $(FLAT_SPEF_$(level))) scripts/flat_timing.tcl \
  constraints/ecrins_spl.sdc constraints/spl_lane.sdc
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS_DIR)/flat
	@for run in $(FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  echo "flat-timing: $$mode mode at the $$corner corner"; \
	  case $$corner in slow) libs="$(FLAT_LIBS_slow)";; fast) libs="$(FLAT_LIBS_fast)";; esac; \
	  $(call flat_timing_run,$$mode,$$corner,$$libs,$(CHECKS_DIR)/flat/$$run) \
	  grep '^flat timing: .* setup WNS' $(CHECKS_DIR)/flat/$$run.log \
	    || { echo "flat-timing: $$run did not finish"; grep -m 1 '^Error' $(CHECKS_DIR)/flat/$$run.log; }; \
	done
	@failed=0; for run in $(FLAT_RUNS); do \
	  grep -qx "FLAT TIMING PASS $${run%_*} $${run#*_}" $(CHECKS_DIR)/flat/$$run.log || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat-timing: FAIL, $$failed of 4 runs, reports in $(CHECKS_DIR)/flat"; exit 1; fi
	@echo "flat-timing: PASS"

include tools/checks.mk
