# Own checks on bad inputs

# Read the finished build where it lies and write only under FAULTS_DIR, so that no layout stage starts again.
# Large inputs are copied from the build and changed at run time by the recipes in tests/cases.
FAULTS_DIR ?= $(BUILD)/checks-faults
FAULT_CASES := handoff-model handoff-lef handoff-sdc handoff-timing integration floorplan clock-targets scan-shift scan-spare \
  size-breakdown fifo

.PHONY: check-faults check-faults-all $(addprefix fault-,$(FAULT_CASES))

# Stop a case whose built inputs are missing: $(1) case, $(2) files
define fault_inputs
	@for file in $(2); do \
	  test -r $$file || { echo "fault-$(1): FAIL, cannot read $$file, finish the build first (make handoff, make checks)"; \
	    mkdir -p $(FAULTS_DIR)/$(1); echo "$(1): not run, $$file is missing" > $(FAULTS_DIR)/$(1)/verdict; exit 1; }; \
	done
endef

# Judge a case from its exit status and log: $(1) case, $(2) expected message, $(3) a second one or nothing
# Messages are extended patterns. A check that passes, or fails without every expected message, fails the case.
define fault_verdict
	@status=$$(cat $(FAULTS_DIR)/$(1)/status); found=1; lines=; \
	for pattern in '$(2)' $(if $(3),'$(3)'); do \
	  line=$$(grep -E -m 1 -- "$$pattern" $(FAULTS_DIR)/$(1)/check.log) || found=0; \
	  lines="$${lines:+$$lines | }$$line"; \
	done; \
	if [ "$$status" -ne 0 ] && [ $$found -eq 1 ]; then \
	  echo "$(1): caught, exit $$status: $$lines" > $(FAULTS_DIR)/$(1)/verdict; \
	else \
	  echo "$(1): NOT CAUGHT, exit $$status, see $(FAULTS_DIR)/$(1)/check.log" > $(FAULTS_DIR)/$(1)/verdict; \
	fi; \
	echo "fault-$$(cat $(FAULTS_DIR)/$(1)/verdict)"; \
	grep -q ': caught' $(FAULTS_DIR)/$(1)/verdict
endef

# Start a case in an empty folder
define fault_start
	@rm -rf $(FAULTS_DIR)/$(1)
	@mkdir -p $(FAULTS_DIR)/$(1)
	@echo "fault-$(1): $(2)"
endef

# Lane timing model with cfg_enable's setup arc raised by 10 ps, against the routed lane
FAULT_MODEL_LIB := $(HANDOFF)/spl_lane_slow.lib
FAULT_MODEL_SDC := $(HANDOFF_WORK)/spl_lane_model_slow.sdc
fault-handoff-model:
	$(call fault_inputs,handoff-model,$(FAULT_MODEL_LIB) $(FAULT_MODEL_SDC) $(BUILD)/spl_lane/final/spl_lane.odb \
	  $(BUILD)/spl_lane/final/spl_lane.spef)
	$(call fault_start,handoff-model,lane slow model with one setup arc 10 ps late)
	@dir=$(FAULTS_DIR)/handoff-model; \
	awk -v pin=cfg_enable -v type=setup_rising -v table=rise_constraint -v delta=10 \
	  -f tests/cases/model_shifted_arc.awk $(FAULT_MODEL_LIB) > $$dir/spl_lane_slow.lib || exit 1; \
	python3 scripts/check_handoff_model.py --lib $$dir/spl_lane_slow.lib --sdc $(FAULT_MODEL_SDC) --queries $$dir/queries.txt \
	  || exit 1; \
	DATABASE=$(BUILD)/spl_lane/final/spl_lane.odb SPEF=$(BUILD)/spl_lane/final/spl_lane.spef \
	  LIB_FILES="$(HANDOFF_LIBS_spl_lane_slow)" SDC_FILE=$(FAULT_MODEL_SDC) QUERIES=$$dir/queries.txt \
	  PATHS=$$dir/paths.jsonl taskset -c $(CHECK_CPUS) $(PNR) -log $$dir/paths.log scripts/handoff_model_paths.tcl > /dev/null \
	  || { echo "fault-handoff-model: the path session failed, see $$dir/paths.log"; exit 1; }; \
	python3 scripts/check_handoff_model.py --lib $$dir/spl_lane_slow.lib --sdc $(FAULT_MODEL_SDC) --paths $$dir/paths.jsonl \
	  > $$dir/check.log 2>&1; echo $$? > $$dir/status
	$(call fault_verdict,handoff-model,^model check: cfg_enable: setup from core_clk rise$(comma) data rise: model .* ps)

# Lane abstract with core_clk moved 0.2 um east and VSS left out, against the lane's DEF
FAULT_LEF := $(HANDOFF)/spl_lane.lef
fault-handoff-lef:
	$(call fault_inputs,handoff-lef,$(FAULT_LEF) $(BUILD)/spl_lane/final/spl_lane.def)
	$(call fault_start,handoff-lef,lane abstract with a moved pin and no VSS)
	@dir=$(FAULTS_DIR)/handoff-lef; \
	awk -v pin=core_clk -v dx=0.2 -f tests/cases/abstract_moved_pin.awk $(FAULT_LEF) > $$dir/spl_lane.lef || exit 1; \
	python3 scripts/check_handoff_lef.py --lef $$dir/spl_lane.lef --def $(BUILD)/spl_lane/final/spl_lane.def \
	  > $$dir/check.log 2>&1; echo $$? > $$dir/status
	$(call fault_verdict,handoff-lef,^lef check: core_clk shape .* is missing from the abstract,^lef check: VSS is in the DEF only)

# Lane func slow hand-off constraints with core_clk's setup uncertainty at 20 ps, timed against sign-off's
FAULT_SDC := $(HANDOFF)/spl_lane_func_slow.sdc
fault-handoff-sdc:
	$(call fault_inputs,handoff-sdc,$(FAULT_SDC) $(BUILD)/spl_lane/final/spl_lane.odb $(BUILD)/spl_lane/final/spl_lane.spef)
	$(call fault_start,handoff-sdc,lane func slow constraints with a changed setup uncertainty)
	@dir=$(FAULTS_DIR)/handoff-sdc; \
	sed -f tests/cases/sdc_uncertainty.sed $(FAULT_SDC) > $$dir/spl_lane_func_slow.sdc; \
	if cmp -s $(FAULT_SDC) $$dir/spl_lane_func_slow.sdc; then echo "fault-handoff-sdc: the recipe changed nothing"; exit 1; fi; \
	for set in signoff handoff; do \
	  case $$set in signoff) sdc=constraints/spl_lane.sdc; mode=func;; handoff) sdc=$$dir/spl_lane_func_slow.sdc; mode=;; esac; \
	  DATABASE=$(BUILD)/spl_lane/final/spl_lane.odb SPEF=$(BUILD)/spl_lane/final/spl_lane.spef \
	    LIB_FILES="$(HANDOFF_LIBS_spl_lane_slow)" SDC_FILE=$$sdc MODE=$$mode SLACKS=$$dir/slacks_$$set.txt \
	    taskset -c $(CHECK_CPUS) $(PNR) -log $$dir/slacks_$$set.log scripts/handoff_slacks.tcl > /dev/null \
	    || { echo "fault-handoff-sdc: the $$set session failed, see $$dir/slacks_$$set.log"; exit 1; }; \
	done; \
	python3 scripts/check_handoff_sdc.py --signoff $$dir/slacks_signoff.txt --handoff $$dir/slacks_handoff.txt \
	  --label "spl_lane func slow" > $$dir/check.log 2>&1; echo $$? > $$dir/status
	$(call fault_verdict,handoff-sdc,^sdc check spl_lane func slow: max core_clk: sign-off .* hand-off .* ps)

# Quad shift fast hand-off constraints with the tx_clk budgets counted from the tx_clk pin, timed on the quad
FAULT_TIMING_SDC := $(HANDOFF)/ecrins_spl_shift_fast.sdc
fault-handoff-timing:
	$(call fault_inputs,handoff-timing,$(FAULT_TIMING_SDC) $(TOP_FINAL_DIR)/ecrins_spl.odb $(TOP_FINAL_DIR)/ecrins_spl.spef)
	$(call fault_start,handoff-timing,quad shift fast constraints with core_clk's hold uncertainty at 40 ps)
	@dir=$(FAULTS_DIR)/handoff-timing; \
	sed -f tests/cases/sdc_hold_uncertainty.sed $(FAULT_TIMING_SDC) > $$dir/ecrins_spl_shift_fast.sdc; \
	if cmp -s $(FAULT_TIMING_SDC) $$dir/ecrins_spl_shift_fast.sdc; then echo "fault-handoff-timing: the recipe changed nothing"; exit 1; fi; \
	echo "fault-handoff-timing: timing the quad at the fast corner"; \
	DATABASE=$(TOP_FINAL_DIR)/ecrins_spl.odb SPEF=$(TOP_FINAL_DIR)/ecrins_spl.spef LIB_FILES="$(HANDOFF_LIBS_ecrins_spl_fast)" \
	  SDC_FILE=$$dir/ecrins_spl_shift_fast.sdc SLACKS=$$dir/slacks.txt \
	  taskset -c $(CHECK_CPUS) $(PNR) -log $$dir/slacks.log scripts/handoff_slacks.tcl > /dev/null \
	  || { echo "fault-handoff-timing: the timing session failed, see $$dir/slacks.log"; exit 1; }; \
	python3 scripts/check_handoff_timing.py --level ecrins_spl --slacks shift fast $$dir/slacks.txt \
	  > $$dir/check.log 2>&1; echo $$? > $$dir/status
	$(call fault_verdict,handoff-timing,^timing check ecrins_spl shift fast: hold -[0-9.]+ ps in core_clk$(comma) VIOLATED,^TIMING CHECK FAIL ecrins_spl)

# SerDes views whose receive buses are valid 1600 ps after rx_clk, 850 ps past the budget, timed with the hand-off quad models
fault-integration:
	$(call fault_inputs,integration,$(PHY_VIEWS_DEF) $(QUAD_LIB_slow) $(QUAD_LIB_fast))
	$(call fault_start,integration,SerDes views with a 1600 ps receive arc)
	@python3 scripts/phy_views.py --def $(PHY_VIEWS_DEF) --receive-valid-ps 1600 --out $(FAULTS_DIR)/integration/phy \
	  > $(FAULTS_DIR)/integration/views.log
	@$(MAKE) --no-print-directory integration-check INTEGRATION_DIR=$(FAULTS_DIR)/integration/timing \
	  PHY_VERILOG=$(FAULTS_DIR)/integration/phy/serdes_x4.v PHY_LIB=$(FAULTS_DIR)/integration/phy/serdes_x4.lib \
	  PHY_SDC=$(PHY_VIEWS)/serdes_x4.sdc > $(FAULTS_DIR)/integration/check.log 2>&1; echo $$? > $(FAULTS_DIR)/integration/status
	$(call fault_verdict,integration,^integration: slow lane [0-3] receive +setup .*FAIL,^integration-check: FAIL at)

# Placed lane with phy_rx_valid on the north edge
fault-floorplan:
	$(call fault_inputs,floorplan,$(LANE_PLACED_DEF))
	$(call fault_start,floorplan,placed lane with a SerDes pin on the north edge)
	@dir=$(FAULTS_DIR)/floorplan; \
	awk -v pin=phy_rx_valid -f tests/cases/floorplan_pin_north.awk $(LANE_PLACED_DEF) > $$dir/spl_lane.def || exit 1; \
	python3 scripts/check_floorplan.py --def $$dir/spl_lane.def --lef $(TECH_LEF) $(SC_LEFS) --settings $(LANE_SETTINGS) \
	  --limits signoff/spl_lane.limits.toml --south 'phy_*' rx_clk --north '*' > $$dir/check.log 2>&1; echo $$? > $$dir/status
	$(call fault_verdict,floorplan,^check_floorplan: FAIL 1 pins on the wrong edge: phy_rx_valid \(north\))

# Clock latencies of both finished levels, with one quad core_clk flop 300 ps late
FAULT_CLOCK_INPUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).odb $(BUILD)/$(level)/final/$(level).spef) \
  $(BUILD)/spl_lane/views/spl_lane_slow.lib
fault-clock-targets:
	$(call fault_inputs,clock-targets,$(FAULT_CLOCK_INPUTS))
	$(call fault_start,clock-targets,quad latencies with one core_clk sink 300 ps late)
	@dir=$(FAULTS_DIR)/clock-targets; \
	for level in $(LEVELS); do \
	  case $$level in spl_lane) libs="$(CLOCK_LIBS_spl_lane)";; ecrins_spl) libs="$(CLOCK_LIBS_ecrins_spl)";; esac; \
	  echo "fault-clock-targets: clock latencies of $$level"; \
	  DATABASE=$(BUILD)/$$level/final/$$level.odb SDC_FILE=constraints/$$level.sdc LIB_FILES="$$libs" PLATFORM_DIR=$(PLATFORM_DIR) \
	    LATENCIES=$$dir/$$level.txt SPEF=$(BUILD)/$$level/final/$$level.spef \
	    taskset -c $(CHECK_CPUS) $(PNR) -log $$dir/$$level.log scripts/clock_latencies.tcl > /dev/null \
	    || { echo "fault-clock-targets: the $$level session failed, see $$dir/$$level.log"; exit 1; }; \
	done; \
	awk -v clock=core_clk -v delay=300 -f tests/cases/clock_late_sink.awk $$dir/ecrins_spl.txt > $$dir/ecrins_spl_late.txt || exit 1; \
	python3 scripts/clock_targets.py --lane $$dir/spl_lane.txt --top $$dir/ecrins_spl_late.txt \
	  --ungated 'u_link_state.u_down_sync.*' 'u_link_state.link_delay*' --results $$dir/results.txt \
	  > $$dir/check.log 2>&1; echo $$? > $$dir/status
	$(call fault_verdict,clock-targets,^clock targets: core_clk insertion .* FAIL)

# Finished lane netlist with one scan flop's scan enable tied to 0, shifted against the chains of the good netlist
# The simulation and the kit's cell copy are those of the scan check, with CHECKS_DIR moved into FAULTS_DIR.
FAULT_SCAN_DIR := $(FAULTS_DIR)/scan-shift
FAULT_SCAN_FILES := tests/scan/lane_shift_tb.sv tests/scan/scan_shift_check.sv tests/scan/sequential_cells.v \
  $(FAULTS_DIR)/cells/combinational.v $(FAULT_SCAN_DIR)/spl_lane_open.v
fault-scan-shift: CHECKS_DIR := $(FAULTS_DIR)
fault-scan-shift:
	$(call fault_inputs,scan-shift,$(BUILD)/spl_lane/final/spl_lane.odb $(KIT_VERILOG)/stdcell)
	$(call fault_start,scan-shift,lane netlist with one scan enable tied off)
	@$(MAKE) --no-print-directory CHECKS_DIR=$(FAULTS_DIR) $(FAULTS_DIR)/cells/combinational.v
	$(call write_netlist,$(BUILD)/spl_lane/final/spl_lane.odb,$(FAULT_SCAN_DIR)/spl_lane.v) > /dev/null
	@python3 scripts/scan_chains.py --top spl_lane --plusargs $(FAULT_SCAN_DIR)/scan.args \
	  --table $(FAULT_SCAN_DIR)/scan_chains.json $(FAULT_SCAN_DIR)/spl_lane.v > $(FAULT_SCAN_DIR)/trace.log \
	  || { cat $(FAULT_SCAN_DIR)/trace.log; exit 1; }
	@awk -f tests/cases/scan_enable_open.awk $(FAULT_SCAN_DIR)/spl_lane.v > $(FAULT_SCAN_DIR)/spl_lane_open.v
	@echo "fault-scan-shift: shifting every lane chain"
	$(call simulate_netlist,lane_shift_tb,$(FAULT_SCAN_FILES),$(FAULT_SCAN_DIR)/scan.args,$(FAULT_SCAN_DIR)/check.log)
	@tail -n 1 $(FAULT_SCAN_DIR)/check.log | grep -qx 'SCAN PASS'; echo $$? > $(FAULT_SCAN_DIR)/status
	$(call fault_verdict,scan-shift,^scan shift: chain [0-9]+ FAIL)

# Finished lane netlist with a plain flop that is no spare, traced for its chains
FAULT_SPARE_DIR := $(FAULTS_DIR)/scan-spare
fault-scan-spare:
	$(call fault_inputs,scan-spare,$(BUILD)/spl_lane/final/spl_lane.odb)
	$(call fault_start,scan-spare,lane netlist with a plain flop that is no spare)
	$(call write_netlist,$(BUILD)/spl_lane/final/spl_lane.odb,$(FAULT_SPARE_DIR)/spl_lane.v) > /dev/null
	@sed -f tests/cases/spare_renamed.sed $(FAULT_SPARE_DIR)/spl_lane.v > $(FAULT_SPARE_DIR)/spl_lane_renamed.v
	@if cmp -s $(FAULT_SPARE_DIR)/spl_lane.v $(FAULT_SPARE_DIR)/spl_lane_renamed.v; then \
	  echo "fault-scan-spare: the recipe changed nothing"; exit 1; fi
	@python3 scripts/scan_chains.py --top spl_lane --plusargs $(FAULT_SPARE_DIR)/scan.args \
	  --table $(FAULT_SPARE_DIR)/scan_chains.json $(FAULT_SPARE_DIR)/spl_lane_renamed.v > $(FAULT_SPARE_DIR)/check.log 2>&1; \
	echo $$? > $(FAULT_SPARE_DIR)/status
	$(call fault_verdict,scan-spare,^scan chains: FAIL$(comma) spl_lane: 1 plain flops off the chains that are no spares)

# Size breakdown of a netlist without instances
fault-size-breakdown:
	$(call fault_start,size-breakdown,a netlist without instances)
	@python3 scripts/size_breakdown.py tests/cases/empty_netlist.v > $(FAULTS_DIR)/size-breakdown/check.log 2>&1; \
	echo $$? > $(FAULTS_DIR)/size-breakdown/status
	$(call fault_verdict,size-breakdown,^size_breakdown: no instances read from)

# Frame FIFO whose full flag misses the write of the same cycle
fault-fifo:
	$(call fault_start,fifo,frame FIFO with a late full flag)
	@sed -f tests/cases/fifo_full_late.sed rtl/common/spl_frame_fifo.sv > $(FAULTS_DIR)/fifo/spl_frame_fifo.sv
	@if cmp -s rtl/common/spl_frame_fifo.sv $(FAULTS_DIR)/fifo/spl_frame_fifo.sv; then \
	  echo "fault-fifo: the recipe changed nothing"; exit 1; fi
	@$(MAKE) --no-print-directory fifo-test BENCH_DIR=$(FAULTS_DIR)/fifo/bench \
	  FIFO_FILES="$(subst rtl/common/spl_frame_fifo.sv,$(FAULTS_DIR)/fifo/spl_frame_fifo.sv,$(FIFO_FILES))" \
	  > $(FAULTS_DIR)/fifo/check.log 2>&1; echo $$? > $(FAULTS_DIR)/fifo/status
	$(call fault_verdict,fifo,^frame FIFO depth [0-9]+: item [0-9a-f]+ read$(comma) sequence [0-9]+ expected,^FIFO FAIL)

# Run every case, then list each verdict
check-faults-all: $(addprefix fault-,$(FAULT_CASES))
check-faults:
	@mkdir -p $(FAULTS_DIR)
	@rm -f $(foreach case,$(FAULT_CASES),$(FAULTS_DIR)/$(case)/verdict)
	@$(MAKE) -k --no-print-directory check-faults-all; \
	echo "check-faults: one line per case"; \
	failed=0; \
	for case in $(FAULT_CASES); do \
	  if [ -r $(FAULTS_DIR)/$$case/verdict ]; then echo "check-faults: $$(cat $(FAULTS_DIR)/$$case/verdict)"; \
	  else echo "check-faults: $$case: did not finish"; fi; \
	  grep -qs ': caught' $(FAULTS_DIR)/$$case/verdict || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "CHECK FAULTS FAIL, $$failed of $(words $(FAULT_CASES)) checks passed a bad input or did not run"; exit 1; fi; \
	echo "CHECK FAULTS PASS, $(words $(FAULT_CASES)) checks failed on their bad inputs"
