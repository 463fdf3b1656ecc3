# Layout stages and checks

# Kit
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS ?= R L
slow_libs = $(foreach t,$(1),$(LIB_DIR)/asap7sc7p5t_SEQ_$(t)VT_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(t)VT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(t)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(t)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(t)VT_SS_nldm_211120.lib.gz)
SLOW_LIBS := $(call slow_libs,$(THRESHOLDS))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach t,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)

# Sources, packages first
BUILD ?= build
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_PACKAGES := $(filter %_pkg.sv,$(RTL_COMMON))
LANE_RTL := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(RTL_COMMON)) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))

# Lane stages
LANE_SETTINGS := flow/lane/settings.tcl
LANE_PLACED_DEF := $(BUILD)/spl_lane/5_place/spl_lane.def
$(eval $(call synth_rules,spl_lane,$(LANE_RTL),))
$(eval $(call stage_rules,spl_lane,1_floorplan,flow/lane/floorplan.tcl,,$(LANE_SETTINGS) $(BUILD)/spl_lane/synth/spl_lane.v constraints/spl_lane.sdc))
$(eval $(call stage_rules,spl_lane,2_scan,flow/common/scan_swap.tcl,1_floorplan,))
$(eval $(call stage_rules,spl_lane,3_power,flow/lane/power.tcl,2_scan,$(LANE_SETTINGS)))
$(eval $(call stage_rules,spl_lane,4_global,flow/lane/global_place.tcl,3_power,$(LANE_SETTINGS) constraints/spl_lane.sdc))
$(eval $(call stage_rules,spl_lane,5_place,flow/lane/place.tcl,4_global,$(LANE_SETTINGS) constraints/spl_lane.sdc flow/common/scan_stitch.tcl flow/common/report.tcl flow/common/checks.tcl))
$(eval $(call eqcheck_rules,spl_lane,$(LANE_RTL),core_clk$(comma) tx_clk$(comma) rx_clk))

.PHONY: lane-synth lane-place lane-floorplan-check lane-eqcheck
lane-synth: $(BUILD)/spl_lane/synth/spl_lane.v
lane-place: $(BUILD)/spl_lane/5_place/spl_lane.odb
lane-eqcheck: $(BUILD)/spl_lane/eqcheck.done

# Hold the placed lane to its floorplan and scan targets
lane-floorplan-check: $(BUILD)/spl_lane/5_place/spl_lane.odb
	python3 scripts/check_floorplan.py --def $(LANE_PLACED_DEF) --lef $(TECH_LEF) $(SC_LEFS) \
		--settings $(LANE_SETTINGS) --limits signoff/spl_lane.limits.toml --south 'phy_*' rx_clk --north '*'

# CI: the lane through placement, its equivalence, and its floorplan
.PHONY: ci-lane-place ci-lane-eq ci-floorplan
ci-lane-place: lane-place
ci-lane-eq: lane-eqcheck
ci-floorplan: lane-floorplan-check
