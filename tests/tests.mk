# Testbench and unit test targets

BENCH_DIR := build/bench
BENCH_CPUS ?= 0-3
BENCH_JOBS ?= 4
BENCH_PERIOD ?= 0.833
VERILATOR ?= verilator

BENCH_RUNS := workload sata_hold stp smp errors link_updown resets stall quarter_rate reg_race spread link_drop

# Design files: the package first, then the common units, the lane and the top
BENCH_RTL := rtl/common/spl_pkg.sv \
  $(filter-out rtl/common/spl_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/lane/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv))) \
  $(sort $(wildcard rtl/top/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))

BENCH_FILES := tb/bench_pkg.sv tb/bench_clock.sv tb/bench_remote.sv tb/bench_host_receive.sv \
  tb/bench_host_transmit.sv tb/bench_register_port.sv tb/ecrins_spl_tb.sv

# Memory models with a plain write, for runs outside sign-off
BENCH_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv

BENCH_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -Itb -j $(BENCH_JOBS)

FIFO_FILES := rtl/common/spl_pkg.sv rtl/common/spl_sync.sv rtl/common/spl_reset_sync.sv \
  rtl/common/spl_frame_fifo.sv tests/fifo/frame_fifo_tb.sv

.PHONY: bench bench-build fifo-test

# Build the quad testbench
$(BENCH_DIR)/verilator/ecrins_spl_tb: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) tb/bench_runs.svh
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "bench: building the testbench"
	$(VERILATOR) $(BENCH_FLAGS) --top-module ecrins_spl_tb --Mdir $(BENCH_DIR)/verilator -o ecrins_spl_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/verilator/ecrins_spl_tb

# Run every run from random register contents; a run passes on a last line of BENCH PASS
bench: $(BENCH_DIR)/verilator/ecrins_spl_tb
	@start=$$(date +%s); \
	for run in $(BENCH_RUNS); do echo $$run; done | \
	  xargs -P $(BENCH_JOBS) -I RUN sh -c 'taskset -c $(BENCH_CPUS) $< +test=RUN +verilator+rand+reset+2 \
	    +verilator+seed+7 +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/RUN.log 2>&1; \
	    echo "bench: RUN finished"'; \
	passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  figure=$$(grep '^FIGURE' $(BENCH_DIR)/$$run.log); \
	  if [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "bench: $$run passed $$figure"; \
	  else failed=$$((failed + 1)); echo "bench: $$run FAILED, see $(BENCH_DIR)/$$run.log"; \
	    grep -m 5 'BENCH ERROR' $(BENCH_DIR)/$$run.log; fi; \
	done; \
	echo "bench: $$(( $$(date +%s) - start )) s elapsed, $$(cat $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/$(run).log) \
	  | sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' | awk '{ total += $$1 } END { printf "%.1f", total }') s of runs together"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Frame FIFO at every even depth from 24 to 48
fifo-test: $(FIFO_FILES)
	@mkdir -p $(BENCH_DIR)/fifo
	@echo "fifo-test: building"
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module frame_fifo_tb \
	  --Mdir $(BENCH_DIR)/fifo -o frame_fifo_tb -j $(BENCH_JOBS) $(FIFO_FILES) > $(BENCH_DIR)/fifo/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/fifo/build.log; exit 1; }
	@echo "fifo-test: running"
	@taskset -c $(BENCH_CPUS) $(BENCH_DIR)/fifo/frame_fifo_tb | tee $(BENCH_DIR)/fifo/run.log | grep -v '^- '
	@grep -qx 'FIFO PASS' $(BENCH_DIR)/fifo/run.log
