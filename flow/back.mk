# Clock trees, routing and finishing after placement

GDS_CELLS := $(foreach t,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_PYTHON ?= python3
FAST_MACRO_LIBS_ecrins_spl := $(SRAM_LIBS) $(BUILD)/spl_lane/views/spl_lane_fast.lib
BACK_COMMON := flow/common/open.tcl flow/common/corners.tcl scripts/port_reference.tcl

# One stage at the slow and fast corners: $(1) level, $(2) stage, $(3) script, $(4) previous stage, $(5) other inputs
# The blocks' timing models at both corners count among its inputs.
define back_stage_rules
$(BUILD)/$(1)/$(2).sum: FORCE $(5) $(MACRO_LIBS_$(1)) $(FAST_MACRO_LIBS_$(1)) $(BUILD)/$(1)/$(4)/$(1).odb
	$$(call content_sum,$(3) $(5) $(MACRO_LIBS_$(1)) $(FAST_MACRO_LIBS_$(1)) $(BACK_COMMON) $(BUILD)/$(1)/$(4)/$(1).odb)

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2).sum
	@echo "stage $(2) of $(1)"
	@mkdir -p $$(@D)
	DESIGN_NAME=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc \
		LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS_$(1))" FAST_LIB_FILES="$(FAST_LIBS) $(FAST_MACRO_LIBS_$(1))" \
		PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -log $(BUILD)/$(1)/$(2).log $(3)
endef

# Stream the finished level with its cells' layouts: $(1) level, $(2) other LEFs, $(3) other layouts
define gds_rules
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/8_finish/$(1).odb flow/common/merge_gds.py $(3)
	@echo "layout stream of $(1)"
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $(BUILD)/$(1)/final/$(1).def --lyt $(KLAYOUT_TECH) \
		--lef $(TECH_LEF) $(SC_LEFS) $(2) --gds $(GDS_CELLS) $(3) --allow-empty 'fakeram.*' --out $$@
endef

# Lane
$(eval $(call back_stage_rules,spl_lane,6_cts,flow/lane/cts.tcl,5_place,$(LANE_SETTINGS) constraints/spl_lane.sdc flow/common/scan_order.tcl))
$(eval $(call back_stage_rules,spl_lane,7_route,flow/lane/route.tcl,6_cts,$(LANE_SETTINGS) constraints/spl_lane.sdc tools/routed_repair.tcl))
$(eval $(call back_stage_rules,spl_lane,8_finish,flow/lane/finish.tcl,7_route,$(LANE_SETTINGS) constraints/spl_lane.sdc))
$(eval $(call gds_rules,spl_lane,,))

.PHONY: lane-cts lane-route lane-finish
lane-cts: $(BUILD)/spl_lane/6_cts/spl_lane.odb
lane-route: $(BUILD)/spl_lane/7_route/spl_lane.odb
lane-finish: $(BUILD)/spl_lane/final/spl_lane.gds

# Quad, after the lane is finished and its views are written
$(eval $(call back_stage_rules,ecrins_spl,6_cts,flow/top/cts.tcl,5_place,$(TOP_SETTINGS) constraints/ecrins_spl.sdc flow/common/scan_order.tcl flow/top/trunk_report.tcl tools/back_net_layers.tcl tools/repair_price.tcl $(LANE_VIEWS)))
$(eval $(call back_stage_rules,ecrins_spl,7_route,flow/top/route.tcl,6_cts,$(TOP_SETTINGS) constraints/ecrins_spl.sdc tools/back_net_layers.tcl tools/repair_price.tcl tools/routed_repair.tcl))
# The ECO stage answers the sign-off DRC markers listed in flow/top/eco_markers.txt on the routed database
$(eval $(call back_stage_rules,ecrins_spl,7_eco,flow/top/eco.tcl,7_route,$(TOP_SETTINGS) constraints/ecrins_spl.sdc flow/top/eco_markers.txt))
$(eval $(call back_stage_rules,ecrins_spl,8_finish,flow/top/finish.tcl,7_eco,$(TOP_SETTINGS) constraints/ecrins_spl.sdc flow/top/trunk_report.tcl))
$(eval $(call gds_rules,ecrins_spl,$(SRAM_LEFS) $(BUILD)/spl_lane/views/spl_lane.lef,$(BUILD)/spl_lane/final/spl_lane.gds))

.PHONY: top-cts top-route top-eco top-finish
top-cts: $(BUILD)/ecrins_spl/6_cts/ecrins_spl.odb
top-route: $(BUILD)/ecrins_spl/7_route/ecrins_spl.odb
top-eco: $(BUILD)/ecrins_spl/7_eco/ecrins_spl.odb
top-finish: $(BUILD)/ecrins_spl/final/ecrins_spl.gds

# Hold buffers of a saved stage by endpoint class: HOLD_LEVEL (default the quad) and HOLD_STAGE (default finished)
HOLD_LEVEL ?= ecrins_spl
HOLD_STAGE ?= 8_finish
.PHONY: hold-classes
hold-classes:
	DESIGN_NAME=$(HOLD_LEVEL) BUILD_DIR=$(BUILD)/$(HOLD_LEVEL) SDC_FILE=constraints/$(HOLD_LEVEL).sdc \
		LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS_$(HOLD_LEVEL))" FAST_LIB_FILES="$(FAST_LIBS) $(FAST_MACRO_LIBS_$(HOLD_LEVEL))" \
		PLATFORM_DIR=$(PLATFORM_DIR) HOLD_DB=$(BUILD)/$(HOLD_LEVEL)/$(HOLD_STAGE)/$(HOLD_LEVEL).odb \
		HOLD_SPEF=$(if $(filter 8_finish,$(HOLD_STAGE)),$(BUILD)/$(HOLD_LEVEL)/final/$(HOLD_LEVEL).spef) \
		HOLD_OUT=$(BUILD)/$(HOLD_LEVEL)/reports/hold_classes_$(HOLD_STAGE).txt \
		$(PNR) -log $(BUILD)/$(HOLD_LEVEL)/hold_classes_$(HOLD_STAGE).log scripts/hold_buffer_classes.tcl
	@tail -8 $(BUILD)/$(HOLD_LEVEL)/reports/hold_classes_$(HOLD_STAGE).txt
