# Data-flow bench at RTL and on a netlist of the quad

DATAFLOW_DIR := $(BUILD)/dataflow
DATAFLOW_CPUS ?= 4-7
DATAFLOW_RUN := rx_drop
# Arbiter register that the run triggers on; head_take stands in for it on RTL from before the cluster arrangement
DATAFLOW_GRANT ?= grant
# The RTL's assertions run unless DATAFLOW_ASSERT=off, which leaves a fault to the bench's own checks
DATAFLOW_ASSERT ?= on
DATAFLOW_FILES := $(filter-out tb/ecrins_spl_tb.sv,$(BENCH_FILES)) tests/dataflow/dataflow_tb.sv
DATAFLOW_INCLUDES := tests/dataflow/link_timers.svh tests/dataflow/link_order.svh tests/dataflow/link_start.svh \
  tests/dataflow/link_break.svh
# Link-layer runs of the same bench, and plusargs for them
DATAFLOW_LINK_RUNS := link_timers link_order link_start link_break
DATAFLOW_LINK_ARGS ?=
DATAFLOW_BIN := $(DATAFLOW_DIR)/verilator_$(DATAFLOW_GRANT)_assert_$(DATAFLOW_ASSERT)/dataflow_tb

NETLIST ?= $(BUILD)/ecrins_spl/final/ecrins_spl.v
LANE_NETLIST ?= $(BUILD)/spl_lane/final/spl_lane.v
DATAFLOW_NETLIST_DIR := $(DATAFLOW_DIR)/netlist
DATAFLOW_NETLIST_FILES := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tests/scan/sequential_cells.v \
  $(CHECKS_DIR)/cells/combinational.v $(NETLIST) $(LANE_NETLIST) $(DATAFLOW_FILES)

.PHONY: dataflow-bench dataflow-bench-build dataflow-bench-netlist dataflow-link

# Judge a run from its log: $(1) target, $(2) log, $(3) run
define dataflow_verdict
	@last=$$(grep -v '^- ' $(2) | tail -n 1); \
	grep '^bench: ' $(2) | sed 's/^/$(1): /'; \
	if [ "$$last" = "BENCH PASS" ]; then \
	  echo "$(1): $(or $(3),$(DATAFLOW_RUN)) PASS"; echo "1 passed, 0 failed"; \
	else \
	  grep -m 8 -E 'BENCH ERROR|%Error|Assertion' $(2); \
	  echo "$(1): $(or $(3),$(DATAFLOW_RUN)) FAIL, last line '$$last', see $(2)"; echo "0 passed, 1 failed"; exit 1; \
	fi
endef

# Build the bench with Verilator, as the quad testbench is built
$(DATAFLOW_BIN): $(BENCH_RTL) $(DATAFLOW_FILES) $(DATAFLOW_INCLUDES) $(BENCH_MODELS)
	@mkdir -p $(@D)
	@echo "dataflow-bench: building with the trigger u_host_rx_arbiter.$(DATAFLOW_GRANT), RTL assertions $(DATAFLOW_ASSERT)"
	@$(VERILATOR) $(BENCH_FLAGS) -Itests/dataflow $(if $(filter off,$(DATAFLOW_ASSERT)),--no-assert) -DDATAFLOW_GRANT_NAME=$(DATAFLOW_GRANT) \
	  --top-module dataflow_tb --Mdir $(@D) \
	  -o dataflow_tb $(BENCH_MODELS) $(BENCH_RTL) $(DATAFLOW_FILES) > $(DATAFLOW_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(DATAFLOW_DIR)/build.log; echo "dataflow-bench: build FAIL, see $(DATAFLOW_DIR)/build.log"; exit 1; }

dataflow-bench-build: $(DATAFLOW_BIN)

# Run from random register contents, printing each drop case as it ends
dataflow-bench: $(DATAFLOW_BIN)
	@echo "dataflow-bench: running $(DATAFLOW_RUN) on CPUs $(DATAFLOW_CPUS)"
	@start=$$(date +%s); \
	taskset -c $(DATAFLOW_CPUS) $< +test=$(DATAFLOW_RUN) +verilator+rand+reset+2 +verilator+seed+7 \
	  +period_ns=$(BENCH_PERIOD) 2>&1 | tee $(DATAFLOW_DIR)/$(DATAFLOW_RUN).log \
	  | grep --line-buffered -E 'bench: rx_drop|BENCH ERROR' | sed -u 's/^/dataflow-bench: /'; \
	echo "dataflow-bench: $$(( $$(date +%s) - start )) s elapsed"
	$(call dataflow_verdict,dataflow-bench,$(DATAFLOW_DIR)/$(DATAFLOW_RUN).log)

# Probes of the grant register in a netlist, whose flops drive only QN
$(DATAFLOW_NETLIST_DIR)/dataflow_netlist_probes.svh: FORCE tests/dataflow/netlist_probes.py
	@mkdir -p $(@D)
	@test -r $(NETLIST) || { echo "dataflow-bench-netlist: FAIL, cannot read $(NETLIST)"; exit 1; }
	@python3 tests/dataflow/netlist_probes.py --netlist $(NETLIST) --register u_host_rx_arbiter.$(DATAFLOW_GRANT) \
	  --width 4 --probe grant_probe --out $@

# The same run on a netlist of the quad, with the lane's netlist and the kit's cells, from unknown state
dataflow-bench-netlist: CHECK_CPUS := $(DATAFLOW_CPUS)
dataflow-bench-netlist: $(DATAFLOW_NETLIST_DIR)/dataflow_netlist_probes.svh $(CHECKS_DIR)/cells/combinational.v
	@for file in $(NETLIST) $(LANE_NETLIST); do \
	  test -r $$file || { echo "dataflow-bench-netlist: FAIL, cannot read $$file"; exit 1; }; \
	done
	@printf '%s\n' +define+DATAFLOW_NETLIST_PROBES +incdir+$(DATAFLOW_NETLIST_DIR) +incdir+tb +incdir+tests/dataflow +test=$(DATAFLOW_RUN) \
	  +period_ns=$(BENCH_PERIOD) $(DATAFLOW_NETLIST_ARGS) > $(DATAFLOW_NETLIST_DIR)/run.args
	@echo "dataflow-bench-netlist: running $(DATAFLOW_RUN) on $(NETLIST) with $(LANE_NETLIST)"
	@date +%s > $(DATAFLOW_NETLIST_DIR)/start
	$(call simulate_netlist,dataflow_tb,$(DATAFLOW_NETLIST_FILES),$(DATAFLOW_NETLIST_DIR)/run.args,$(DATAFLOW_NETLIST_DIR)/$(DATAFLOW_RUN).log)
	@echo "dataflow-bench-netlist: $$(( $$(date +%s) - $$(cat $(DATAFLOW_NETLIST_DIR)/start) )) s elapsed"
	@grep -E 'bench: rx_drop' $(DATAFLOW_NETLIST_DIR)/$(DATAFLOW_RUN).log | sed 's/^/dataflow-bench-netlist: /'
	$(call dataflow_verdict,dataflow-bench-netlist,$(DATAFLOW_NETLIST_DIR)/$(DATAFLOW_RUN).log)

# Link-layer runs at RTL, each with its own log
dataflow-link: $(addprefix dataflow-run-,$(DATAFLOW_LINK_RUNS))

dataflow-run-%: $(DATAFLOW_BIN)
	@echo "dataflow-bench: running $* on CPUs $(DATAFLOW_CPUS)"
	@start=$$(date +%s); \
	taskset -c $(DATAFLOW_CPUS) $< +test=$* +verilator+rand+reset+2 +verilator+seed+7 \
	  +period_ns=$(BENCH_PERIOD) $(DATAFLOW_LINK_ARGS) 2>&1 | tee $(DATAFLOW_DIR)/$*.log \
	  | grep --line-buffered -E 'bench: $*|BENCH ERROR' | sed -u 's/^/dataflow-bench: /'; \
	echo "dataflow-bench: $* $$(( $$(date +%s) - start )) s elapsed"
	$(call dataflow_verdict,dataflow-bench,$(DATAFLOW_DIR)/$*.log,$*)
