# ECO 1 on release 1.1's quad

# The release RTL and scripts stay as they are, so make still rebuilds release 1.1. The RTL fix and the bench run
# for it are patches in eco/eco1, applied here to a copy of rtl/ and tb/.
ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_BASE_SRC := $(ECO_DIR)/base_src
ECO_RTL_PATCH := eco/eco1/rtl.patch
ECO_BENCH_PATCH := eco/eco1/bench.patch
ECO_NEW_RUN := link_drop
ECO_FINAL := $(ECO_DIR)/final
ECO_SOURCES := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh tb/models/*.sv))

# Copy the sources and apply the patches: $(1) folder, $(2) patches
define eco_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r rtl tb $(1)/
	@for patch in $(2); do \
	  patch -s -p1 -d $(1) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: $$patch applied to $(1)"; \
	done
	@touch $(1)/.done
endef

# The patched copy, and the release RTL with only the bench run added
$(ECO_SRC)/.done: $(ECO_SOURCES) $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH)
	$(call eco_copy,$(ECO_SRC),$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH))

$(ECO_BASE_SRC)/.done: $(ECO_SOURCES) $(ECO_BENCH_PATCH)
	$(call eco_copy,$(ECO_BASE_SRC),$(ECO_BENCH_PATCH))

.PHONY: eco-src eco-bench eco-bench-new eco-bench-base
eco-src: $(ECO_SRC)/.done

# Build the bench from a copy: $(1) copy, $(2) build folder
define eco_bench_build
	@mkdir -p $(2)
	@echo "eco: building the testbench from $(1)"
	@$(VERILATOR) $(filter-out -Itb,$(BENCH_FLAGS)) -I$(1)/tb --top-module ecrins_spl_tb --Mdir $(2) -o ecrins_spl_tb \
	  $(addprefix $(1)/,$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES)) > $(2)/build.log 2>&1 \
	  || { tail -n 40 $(2)/build.log; exit 1; }
endef

$(ECO_DIR)/bench/ecrins_spl_tb: $(ECO_SRC)/.done
	$(call eco_bench_build,$(ECO_SRC),$(@D))

$(ECO_DIR)/base_bench/ecrins_spl_tb: $(ECO_BASE_SRC)/.done
	$(call eco_bench_build,$(ECO_BASE_SRC),$(@D))

# Run bench runs: $(1) bench, $(2) runs, $(3) log folder
define eco_bench_runs
	@mkdir -p $(3)
	@for run in $(2); do echo $$run; done | \
	  xargs -P $(BENCH_JOBS) -I RUN sh -c 'taskset -c $(BENCH_CPUS) $(1) +test=RUN +verilator+rand+reset+2 \
	    +verilator+seed+7 +period_ns=$(BENCH_PERIOD) > $(3)/RUN.log 2>&1; echo "eco: RUN finished"'
	@passed=0; failed=0; \
	for run in $(2); do \
	  last=$$(grep -v '^- ' $(3)/$$run.log | tail -n 1); \
	  figure=$$(grep '^FIGURE' $(3)/$$run.log); \
	  if [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "eco: $$run passed $$figure"; \
	  else failed=$$((failed + 1)); echo "eco: $$run FAILED, see $(3)/$$run.log"; \
	    grep -m 8 'BENCH ERROR' $(3)/$$run.log; fi; \
	done; \
	echo "eco: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Every run of the patched bench on the patched RTL
eco-bench: $(ECO_DIR)/bench/ecrins_spl_tb
	$(call eco_bench_runs,$<,$(BENCH_RUNS) $(ECO_NEW_RUN),$(ECO_DIR)/bench/logs)

# The new run alone on the patched RTL, for CI
eco-bench-new: $(ECO_DIR)/bench/ecrins_spl_tb
	$(call eco_bench_runs,$<,$(ECO_NEW_RUN),$(ECO_DIR)/bench/logs)

# The new run on the release RTL, which must fail there
eco-bench-base: $(ECO_DIR)/base_bench/ecrins_spl_tb
	$(call eco_bench_runs,$<,$(ECO_NEW_RUN),$(ECO_DIR)/base_bench/logs)

# Synthesis of the patched quad, the reference for equivalence
ECO_SYNTH := $(ECO_DIR)/synth/ecrins_spl.v
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
$(ECO_DIR)/synth.sum: FORCE $(ECO_SRC)/.done
	$(call content_sum,tools/synth.tcl constraints/ecrins_spl.sdc $(ECO_TOP_RTL) $(SYNTH_MACRO_LIBS_ecrins_spl))

$(ECO_SYNTH): $(ECO_DIR)/synth.sum
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(ECO_TOP_RTL)) > $(@D)/sources.txt
	@echo "synthesis of the patched ecrins_spl"
	SYNTH_LIBS="$(SLOW_LIBS) $(SYNTH_MACRO_LIBS_ecrins_spl)" SYNTH_SDC=constraints/ecrins_spl.sdc \
		$(SYNTH) tools/synth.tcl ecrins_spl $(@D) $(@D)/sources.txt spl_lane > $(ECO_DIR)/synth.log 2>&1 \
		|| (tail -40 $(ECO_DIR)/synth.log; exit 1)
	@grep -E '^cells|^registers|^area|^worst|^total' $(ECO_DIR)/synth.log

# The scripted change on release 1.1's finished quad: the edit and its routes, then the start's layout with only the
# changed cells and nets spliced in, checked and extracted
ECO_START := $(BUILD)/ecrins_spl/final
ECO_LIBS := $(MACRO_LIBS_ecrins_spl) $(FAST_MACRO_LIBS_ecrins_spl)
ECO_ENV := DESIGN_NAME=ecrins_spl BUILD_DIR=$(ECO_DIR) SDC_FILE=constraints/ecrins_spl.sdc \
	LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS_ecrins_spl)" FAST_LIB_FILES="$(FAST_LIBS) $(FAST_MACRO_LIBS_ecrins_spl)" \
	PLATFORM_DIR=$(PLATFORM_DIR)

$(ECO_DIR)/eco1_route.sum: FORCE $(ECO_START)/ecrins_spl.odb $(ECO_START)/ecrins_spl.spef $(ECO_LIBS)
	$(call content_sum,flow/top/eco1.tcl $(TOP_SETTINGS) constraints/ecrins_spl.sdc $(BACK_COMMON) \
		$(ECO_START)/ecrins_spl.odb $(ECO_START)/ecrins_spl.spef $(ECO_LIBS))

$(ECO_DIR)/eco1_route/ecrins_spl.def: $(ECO_DIR)/eco1_route.sum
	@echo "ECO 1 on the finished ecrins_spl: edit and route"
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) ECO_START_DB=$(ECO_START)/ecrins_spl.odb ECO_START_SPEF=$(ECO_START)/ecrins_spl.spef \
		$(PNR) -log $(ECO_DIR)/eco1_route.log flow/top/eco1.tcl

$(ECO_DIR)/eco1_finish.sum: FORCE $(ECO_DIR)/eco1_route/ecrins_spl.def $(ECO_START)/ecrins_spl.def $(ECO_LIBS) $(MACRO_LEFS_ecrins_spl)
	$(call content_sum,flow/top/eco1_finish.tcl flow/common/splice_def.py $(TOP_SETTINGS) constraints/ecrins_spl.sdc \
		$(BACK_COMMON) $(ECO_DIR)/eco1_route/ecrins_spl.def $(ECO_DIR)/eco1_route/changed_nets.txt \
		$(ECO_START)/ecrins_spl.def $(ECO_LIBS) $(MACRO_LEFS_ecrins_spl))

$(ECO_FINAL)/ecrins_spl.odb: $(ECO_DIR)/eco1_finish.sum
	@echo "ECO 1 on the finished ecrins_spl: splice, check and extract"
	python3 flow/common/splice_def.py --start $(ECO_START)/ecrins_spl.def --routed $(ECO_DIR)/eco1_route/ecrins_spl.def \
		--nets $(ECO_DIR)/eco1_route/changed_nets.txt --out $(ECO_DIR)/eco1_route/spliced.def
	$(ECO_ENV) ECO_SPLICED_DEF=$(ECO_DIR)/eco1_route/spliced.def TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS) $(MACRO_LEFS_ecrins_spl)" \
		$(PNR) -log $(ECO_DIR)/eco1_finish.log flow/top/eco1_finish.tcl
$(foreach kind,def v spef,$(ECO_FINAL)/ecrins_spl.$(kind)): $(ECO_FINAL)/ecrins_spl.odb

$(ECO_FINAL)/ecrins_spl.gds: $(ECO_FINAL)/ecrins_spl.odb flow/common/merge_gds.py $(BUILD)/spl_lane/final/spl_lane.gds
	@echo "layout stream of the changed ecrins_spl"
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $(ECO_FINAL)/ecrins_spl.def --lyt $(KLAYOUT_TECH) \
		--lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(BUILD)/spl_lane/views/spl_lane.lef --gds $(GDS_CELLS) \
		$(BUILD)/spl_lane/final/spl_lane.gds --allow-empty 'fakeram.*' --out $@

.PHONY: eco eco-synth
eco-synth: $(ECO_SYNTH)
eco: $(ECO_FINAL)/ecrins_spl.gds $(ECO_SYNTH)

# The project's own checks on the changed quad, with the patched RTL and its synthesis, after its equivalence
.PHONY: eco-checks
eco-checks: $(ECO_FINAL)/ecrins_spl.odb $(ECO_SYNTH) eco-equivalence
	$(MAKE) checks LEVEL_DIR_ecrins_spl=$(ECO_DIR) CHECKS_DIR=$(ECO_DIR)/checks RESET_STATES_RTL="$(ECO_TOP_RTL)"

# Layers of the GDS that the ECO changed against release 1.1's quad
.PHONY: eco-masks
eco-masks: $(ECO_FINAL)/ecrins_spl.gds $(ECO_START)/ecrins_spl.gds
	set -o pipefail; $(KLAYOUT_PYTHON) scripts/mask_changes.py --before $(ECO_START)/ecrins_spl.gds \
		--after $(ECO_FINAL)/ecrins_spl.gds --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --threads 4 | tee $(ECO_DIR)/masks.txt

# Equivalence of the changed quad with the patched RTL, the lanes as black boxes
$(eval $(call netlist_equivalence_rules,ecrins_spl,$(ECO_DIR),$(ECO_FINAL)/ecrins_spl.odb,$(ECO_TOP_RTL),core_clk$(comma) tx_clk$(comma) rx_clk0$(comma) rx_clk1$(comma) rx_clk2$(comma) rx_clk3,spl_lane,$(SRAM_LIBS),$(ECO_SRC)/.done $(ECO_SYNTH)))

.PHONY: eco-equivalence
eco-equivalence: $(ECO_FINAL)/ecrins_spl.odb $(ECO_SRC)/.done $(ECO_DIR)/equivalence.done
