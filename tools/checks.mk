# Tool lines of the project's own checks

CHECK_SIM := poppy sim --threads 4

# Write a database's netlist: $(1) database, $(2) netlist
define write_netlist
	@mkdir -p $(dir $(2))
	DATABASE=$(1) NETLIST=$(2) taskset -c $(CHECK_CPUS) $(PNR) -log $(2).log scripts/write_netlist.tcl
endef

# Simulate from unknown state: $(1) top, $(2) files, $(3) argument file, $(4) log
# The log's last line decides, so the exit status is not passed on.
define simulate_netlist
	-taskset -c $(CHECK_CPUS) $(CHECK_SIM) --cache $(CHECKS_DIR)/sim_cache --top $(1) $(2) -f $(3) > $(4) 2>&1
endef

# Simulate RTL in four states: $(1) top, $(2) files, $(3) log
define simulate_rtl
	-taskset -c $(CHECK_CPUS) $(CHECK_SIM) --cache $(CHECKS_DIR)/sim_cache --top $(1) $(2) > $(3) 2>&1
endef

# Clock latencies of a level: $(1) database, $(2) constraints, $(3) libraries, $(4) output, $(5) parasitics or nothing
define clock_latencies
	@mkdir -p $(dir $(4))
	DATABASE=$(1) SDC_FILE=$(2) LIB_FILES="$(3)" PLATFORM_DIR=$(PLATFORM_DIR) LATENCIES=$(4) SPEF=$(5) \
	  taskset -c $(CHECK_CPUS) $(PNR) -log $(4).log scripts/clock_latencies.tcl
endef

# One flat timing run, as a shell command ending in a semicolon: $(1) mode, $(2) corner, $(3) libraries, $(4) output stem
define flat_timing_run
TOP_NETLIST=$(FLAT_NETLIST_ecrins_spl) LANE_NETLIST=$(FLAT_NETLIST_spl_lane) TOP_SPEF=$(FLAT_SPEF_ecrins_spl) \
	  LANE_SPEF=$(FLAT_SPEF_spl_lane) LIB_FILES="$(3)" SDC_FILE=constraints/ecrins_spl.sdc \
	  LANE_SDC_FILE=constraints/spl_lane.sdc MODE=$(1) CORNER=$(2) REPORT=$(4).txt \
	  taskset -c $(CHECK_CPUS) $(PNR) -log $(4).log scripts/flat_timing.tcl > /dev/null 2>&1;
endef
