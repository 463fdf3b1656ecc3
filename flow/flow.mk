# Layout stages and checks

# Kit
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS ?= R L
corner_libs = $(foreach t,$(1),$(LIB_DIR)/asap7sc7p5t_SEQ_$(t)VT_$(2)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(t)VT_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(t)VT_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(t)VT_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(t)VT_$(2)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,$(THRESHOLDS),SS)
TYPICAL_LIBS := $(call corner_libs,$(THRESHOLDS),TT)
FAST_LIBS := $(call corner_libs,$(THRESHOLDS),FF)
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
$(eval $(call stage_rules,spl_lane,2_scan,flow/common/scan_swap.tcl,1_floorplan,flow/common/absorb_inverters.tcl))
$(eval $(call stage_rules,spl_lane,3_power,flow/lane/power.tcl,2_scan,$(LANE_SETTINGS)))
$(eval $(call stage_rules,spl_lane,4_global,flow/lane/global_place.tcl,3_power,$(LANE_SETTINGS) constraints/spl_lane.sdc))
$(eval $(call stage_rules,spl_lane,5_place,flow/lane/place.tcl,4_global,$(LANE_SETTINGS) constraints/spl_lane.sdc flow/common/spares.tcl flow/common/scan_stitch.tcl flow/common/report.tcl flow/common/checks.tcl))
$(eval $(call equivalence_rules,spl_lane,$(LANE_RTL),core_clk$(comma) tx_clk$(comma) rx_clk))

.PHONY: lane-synth lane-place lane-floorplan-check lane-equivalence
lane-synth: $(BUILD)/spl_lane/synth/spl_lane.v
lane-place: $(BUILD)/spl_lane/5_place/spl_lane.odb
lane-equivalence: $(BUILD)/spl_lane/equivalence.done

# Hold the placed lane to its floorplan and scan targets
lane-floorplan-check: $(BUILD)/spl_lane/5_place/spl_lane.odb
	python3 scripts/check_floorplan.py --def $(LANE_PLACED_DEF) --lef $(TECH_LEF) $(SC_LEFS) \
		--settings $(LANE_SETTINGS) --limits signoff/spl_lane.limits.toml --south 'phy_*' rx_clk --north '*'

# CI: the lane through placement, its equivalence, and its floorplan
.PHONY: ci-lane-place ci-lane-eq ci-floorplan
ci-lane-place: lane-place
ci-lane-eq: lane-equivalence
ci-floorplan: lane-floorplan-check

# Lane views for the top from the routed lane, one session a corner
LANE_VIEWS := $(BUILD)/spl_lane/views/spl_lane.lef $(foreach corner,slow typical fast,$(BUILD)/spl_lane/views/spl_lane_$(corner).lib)
$(LANE_VIEWS) &: $(BUILD)/spl_lane/final/spl_lane.gds flow/lane/views.tcl flow/common/lef_pin_windows.py constraints/spl_lane.sdc \
		scripts/port_reference.tcl
	for corner in slow typical fast; do \
		case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
		DESIGN_NAME=spl_lane BUILD_DIR=$(BUILD)/spl_lane SDC_FILE=constraints/spl_lane.sdc LIB_FILES="$$libs" VIEW_CORNER=$$corner \
			PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -log $(BUILD)/spl_lane/views_$$corner.log flow/lane/views.tcl || exit 1; \
	done
	python3 flow/common/lef_pin_windows.py --def $(BUILD)/spl_lane/final/spl_lane.def $(BUILD)/spl_lane/views/spl_lane.lef
.PHONY: lane-views
lane-views: $(LANE_VIEWS)

# Quad stages, with the lanes as blocks
TOP_SETTINGS := flow/top/settings.tcl
TOP_PLACED_DEF := $(BUILD)/ecrins_spl/5_place/ecrins_spl.def
TOP_EARLY_INPUT := $(TOP_PLACED_DEF)
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
SYNTH_MACRO_LIBS_ecrins_spl := $(SRAM_LIBS)
MACRO_LIBS_ecrins_spl := $(SRAM_LIBS) $(BUILD)/spl_lane/views/spl_lane_slow.lib
MACRO_LEFS_ecrins_spl := $(SRAM_LEFS) $(BUILD)/spl_lane/views/spl_lane.lef
$(eval $(call synth_rules,ecrins_spl,$(TOP_RTL),spl_lane))
$(eval $(call stage_rules,ecrins_spl,1_floorplan,flow/top/floorplan.tcl,,$(TOP_SETTINGS) $(BUILD)/ecrins_spl/synth/ecrins_spl.v constraints/ecrins_spl.sdc $(LANE_VIEWS)))
$(eval $(call stage_rules,ecrins_spl,2_scan,flow/common/scan_swap.tcl,1_floorplan,flow/common/absorb_inverters.tcl))
$(eval $(call stage_rules,ecrins_spl,3_power,flow/top/power.tcl,2_scan,$(TOP_SETTINGS)))
$(eval $(call stage_rules,ecrins_spl,4_global,flow/top/global_place.tcl,3_power,$(TOP_SETTINGS) constraints/ecrins_spl.sdc))
$(eval $(call stage_rules,ecrins_spl,5_place,flow/top/place.tcl,4_global,$(TOP_SETTINGS) constraints/ecrins_spl.sdc flow/common/spares.tcl flow/common/scan_stitch.tcl flow/common/report.tcl flow/common/checks.tcl tools/repair_price.tcl))

.PHONY: top-synth top-place top-floorplan-check
top-synth: $(BUILD)/ecrins_spl/synth/ecrins_spl.v
top-place: $(BUILD)/ecrins_spl/5_place/ecrins_spl.odb

# Hold the placed quad to its floorplan and scan targets
top-floorplan-check: $(BUILD)/ecrins_spl/5_place/ecrins_spl.odb
	python3 scripts/check_floorplan.py --def $(TOP_PLACED_DEF) --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) \
		$(BUILD)/spl_lane/views/spl_lane.lef --settings $(TOP_SETTINGS) --limits signoff/ecrins_spl.limits.toml \
		--south 'phy_*' 'rx_clk*' tx_clk --north core_clk 'm_axis_*' 's_axis_*' 'reg_*'

# Pictures of the placed levels for the documents
.PHONY: pictures
pictures: $(BUILD)/ecrins_spl/5_place/ecrins_spl.odb
	@mkdir -p doc/images
	python3 scripts/layout_picture.py --def $(LANE_PLACED_DEF) --lef $(TECH_LEF) $(SC_LEFS) --out doc/images/spl_lane_placed.png
	python3 scripts/layout_picture.py --def $(TOP_PLACED_DEF) --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) \
		$(BUILD)/spl_lane/views/spl_lane.lef --clusters $(BUILD)/ecrins_spl/clusters.txt --out doc/images/ecrins_spl_placed.png

# Long nets of the placed quad by the bus or unit that drives them
.PHONY: long-buses
long-buses: $(BUILD)/ecrins_spl/5_place/ecrins_spl.odb
	python3 scripts/long_buses.py --def $(TOP_PLACED_DEF)

# Repair buffers of the finished quad by the class of the driver at the root of their tree
.PHONY: repair-classes
repair-classes: $(BUILD)/ecrins_spl/8_finish/ecrins_spl.odb
	python3 scripts/repair_buffer_classes.py --def $(BUILD)/ecrins_spl/final/ecrins_spl.def \
		--clusters $(BUILD)/ecrins_spl/clusters.txt --lef $(BUILD)/spl_lane/views/spl_lane.lef $(SRAM_LEFS)

# Distance from launch to capture flop of each crossing between the clusters and the centre, on the finished quad
.PHONY: crossing-lengths
crossing-lengths: $(BUILD)/ecrins_spl/8_finish/ecrins_spl.odb
	python3 scripts/crossing_lengths.py --def $(BUILD)/ecrins_spl/final/ecrins_spl.def

# Clock trees, routing and finishing, which the lane views need
include flow/back.mk

# Pictures of the finished levels' routing for the documents
.PHONY: pictures-routed
pictures-routed: $(BUILD)/ecrins_spl/final/ecrins_spl.gds
	@mkdir -p doc/images
	$(KLAYOUT_PYTHON) scripts/routed_picture.py --gds $(BUILD)/spl_lane/final/spl_lane.gds \
		--lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --out doc/images/spl_lane_routed.png
	$(KLAYOUT_PYTHON) scripts/routed_picture.py --gds $(BUILD)/ecrins_spl/final/ecrins_spl.gds \
		--lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --width 1400 --out doc/images/ecrins_spl_routed.png
