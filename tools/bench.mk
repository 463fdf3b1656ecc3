# Testbench runs in the simulator

POPPY ?= poppy
POPPY_RUNS ?= $(BENCH_RUNS)

.PHONY: bench-four-state

# Every run in four states from the same files as the bench target; a run passes on BENCH PASS
bench-four-state:
	@mkdir -p $(BENCH_DIR)/poppy
	@passed=0; failed=0; \
	for run in $(POPPY_RUNS); do \
	  echo "bench-four-state: run $$run"; \
	  taskset -c $(BENCH_CPUS) $(POPPY) sim --threads 4 --cache $(BENCH_DIR)/poppy/cache -Itb --top ecrins_spl_tb \
	    $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) +test=$$run +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/poppy/$$run.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/poppy/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "bench-four-state: $$run passed"; \
	  else failed=$$((failed + 1)); echo "bench-four-state: $$run FAILED, see $(BENCH_DIR)/poppy/$$run.log"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
