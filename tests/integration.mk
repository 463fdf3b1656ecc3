# Quad and SerDes timed together

INTEGRATION_DIR := $(BUILD)/integration
PHY_VIEWS := views/phy
PHY_VERILOG ?= $(PHY_VIEWS)/serdes_x4.v
PHY_LIB ?= $(PHY_VIEWS)/serdes_x4.lib
PHY_SDC ?= $(PHY_VIEWS)/serdes_x4.sdc
QUAD_LIB_slow ?= $(BUILD)/handoff/ecrins_spl_slow.lib
QUAD_LIB_fast ?= $(BUILD)/handoff/ecrins_spl_fast.lib
INTEGRATION_CORNERS := slow fast

.PHONY: integration-check phy-views

# Regenerate the SerDes views from the finished quad's south pins
PHY_VIEWS_DEF ?= $(TOP_FINAL_DIR)/ecrins_spl.def
phy-views:
	python3 scripts/phy_views.py --def $(PHY_VIEWS_DEF) --source-name "the finished quad's DEF" --out $(PHY_VIEWS)

$(INTEGRATION_DIR)/quad_phy_pair.v: $(PHY_VERILOG) scripts/integration_netlist.py
	python3 scripts/integration_netlist.py --serdes $(PHY_VERILOG) --out $@

# Time the pair at each corner, one session a corner
integration-check: $(INTEGRATION_DIR)/quad_phy_pair.v scripts/integration_timing.tcl $(PHY_LIB) $(PHY_SDC)
	@for corner in $(INTEGRATION_CORNERS); do \
	  case $$corner in slow) quad_lib=$(QUAD_LIB_slow);; fast) quad_lib=$(QUAD_LIB_fast);; esac; \
	  if [ ! -r "$$quad_lib" ]; then echo "integration-check: FAIL, no quad model $$quad_lib for the $$corner corner"; exit 1; fi; \
	  echo "integration-check: $$corner corner with $$quad_lib and $(PHY_LIB)"; \
	  rm -f $(INTEGRATION_DIR)/timing_$$corner.log $(INTEGRATION_DIR)/slacks_$$corner.txt; \
	  QUAD_LIB=$$quad_lib PHY_LIB=$(PHY_LIB) NETLIST=$(INTEGRATION_DIR)/quad_phy_pair.v PHY_SDC=$(PHY_SDC) \
	    CORNER=$$corner REPORT=$(INTEGRATION_DIR)/slacks_$$corner.txt \
	    $(PNR) -log $(INTEGRATION_DIR)/timing_$$corner.log scripts/integration_timing.tcl > /dev/null 2>&1; \
	  grep '^integration: ' $(INTEGRATION_DIR)/timing_$$corner.log | grep -v 'quad model' \
	    || { echo "integration-check: the $$corner session printed no slacks"; grep -m 3 -i 'error' $(INTEGRATION_DIR)/timing_$$corner.log; }; \
	done
	@failed=0; for corner in $(INTEGRATION_CORNERS); do \
	  grep -qx "INTEGRATION PASS $$corner" $(INTEGRATION_DIR)/timing_$$corner.log || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "integration-check: FAIL at $$failed of 2 corners, reports in $(INTEGRATION_DIR)"; exit 1; fi
	@echo "integration-check: PASS, receive and transmit budgets met at both corners"

# Trunk tap latencies of a finished quad, flat with its lanes, one session a corner
# The layouts are read where they lie and never rebuilt, so that the table can be taken from any build folder.
TRUNK_DIR ?= $(BUILD)/trunk
TRUNK_NETLIST_spl_lane ?= $(FLAT_NETLIST_spl_lane)
TRUNK_SPEF_spl_lane ?= $(FLAT_SPEF_spl_lane)
TRUNK_NETLIST_ecrins_spl ?= $(TOP_FINAL_DIR)/ecrins_spl.v
TRUNK_SPEF_ecrins_spl ?= $(TOP_FINAL_DIR)/ecrins_spl.spef
TRUNK_INPUTS = $(foreach level,$(LEVELS),$(TRUNK_NETLIST_$(level)) $(TRUNK_SPEF_$(level)))
.PHONY: trunk-latencies
trunk-latencies:
	@for file in $(TRUNK_INPUTS); do \
	  test -r $$file || { echo "trunk-latencies: FAIL, cannot read $$file"; exit 1; }; \
	done
	@mkdir -p $(TRUNK_DIR)
	@for corner in slow fast; do \
	  case $$corner in slow) libs="$(FLAT_LIBS_slow)";; fast) libs="$(FLAT_LIBS_fast)";; esac; \
	  echo "trunk-latencies: $$corner corner"; \
	  rm -f $(TRUNK_DIR)/trunk_$$corner.txt $(TRUNK_DIR)/trunk_$$corner.log; \
	  TOP_NETLIST=$(TRUNK_NETLIST_ecrins_spl) LANE_NETLIST=$(TRUNK_NETLIST_spl_lane) TOP_SPEF=$(TRUNK_SPEF_ecrins_spl) \
	    LANE_SPEF=$(TRUNK_SPEF_spl_lane) LIB_FILES="$$libs" SDC_FILE=constraints/ecrins_spl.sdc CORNER=$$corner \
	    TABLE=$(TRUNK_DIR)/trunk_$$corner.txt $(PNR) -log $(TRUNK_DIR)/trunk_$$corner.log scripts/trunk_latencies.tcl > /dev/null 2>&1; \
	  test -s $(TRUNK_DIR)/trunk_$$corner.txt || { echo "trunk-latencies: FAIL, no table at the $$corner corner, see $(TRUNK_DIR)/trunk_$$corner.log"; exit 1; }; \
	  cat $(TRUNK_DIR)/trunk_$$corner.txt; \
	done

# Picture of the trunk over the finished quad's floorplan
.PHONY: trunk-picture
trunk-picture:
	@mkdir -p doc/images
	python3 scripts/trunk_picture.py --def $(TOP_FINAL_DIR)/ecrins_spl.def \
	  --lef $(BUILD)/spl_lane/views/spl_lane.lef $(SRAM_LEFS) --out doc/images/ecrins_spl_trunk.png

# Pin map, supply pins, scan chains and timing summary of a finished quad, as tables for the integration notes
.PHONY: integration-figures
integration-figures:
	python3 scripts/integration_figures.py $(BUILD) --scan-json $(CHECKS_DIR)/ecrins_spl/scan_chains_$(CHECK_STAGE).json
