# Tool commands and stage rules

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

# Tools, four threads each
SYNTH := gatesyn
PNR := laypnr -threads 4 -no_splash -exit
EQCHECK := eqcheck

BUILD := build
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_PACKAGES := $(filter %_pkg.sv,$(RTL_COMMON))
LANE_RTL := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(RTL_COMMON)) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))

.PHONY: FORCE
FORCE:

# Write a content sum, touching the file only when the sum changes
define content_sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis of a level: $(1) level, $(2) RTL files, $(3) black boxes
define synth_rules
$(BUILD)/$(1)/synth.sum: FORCE
	$$(call content_sum,tools/synth.tcl constraints/$(1).sdc $(2))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.sum
	@mkdir -p $$(@D)
	@printf '%s\n' $(abspath $(2)) > $$(@D)/sources.txt
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_SDC=constraints/$(1).sdc \
		$(SYNTH) tools/synth.tcl $(1) $$(@D) $$(@D)/sources.txt $(3) > $(BUILD)/$(1)/synth.log 2>&1 \
		|| (tail -40 $(BUILD)/$(1)/synth.log; exit 1)
	@grep -E 'FLOW-040|^cells|^worst|^total' $(BUILD)/$(1)/synth.log
endef

# One layout stage: $(1) level, $(2) stage, $(3) script, $(4) previous stage, $(5) other inputs
define stage_rules
$(BUILD)/$(1)/$(2).sum: FORCE $(5) $(if $(4),$(BUILD)/$(1)/$(4)/$(1).odb)
	$$(call content_sum,$(3) $(5) flow/common/open.tcl $(if $(4),$(BUILD)/$(1)/$(4)/$(1).odb))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2).sum
	DESIGN_NAME=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC_FILE=constraints/$(1).sdc \
		LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS_$(1))" TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS) $(MACRO_LEFS_$(1))" \
		PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -log $(BUILD)/$(1)/$(2).log $(3)
endef

LANE_SETTINGS := flow/lane/settings.tcl
$(eval $(call synth_rules,spl_lane,$(LANE_RTL),))
$(eval $(call stage_rules,spl_lane,1_floorplan,flow/lane/floorplan.tcl,,$(LANE_SETTINGS) $(BUILD)/spl_lane/synth/spl_lane.v constraints/spl_lane.sdc))
$(eval $(call stage_rules,spl_lane,2_scan,flow/common/scan_swap.tcl,1_floorplan,))
$(eval $(call stage_rules,spl_lane,3_power,flow/lane/power.tcl,2_scan,$(LANE_SETTINGS)))
$(eval $(call stage_rules,spl_lane,4_global,flow/lane/global_place.tcl,3_power,$(LANE_SETTINGS) constraints/spl_lane.sdc))
$(eval $(call stage_rules,spl_lane,5_place,flow/lane/place.tcl,4_global,$(LANE_SETTINGS) constraints/spl_lane.sdc flow/common/scan_stitch.tcl flow/common/report.tcl flow/common/checks.tcl))

.PHONY: lane-synth lane-place
lane-synth: $(BUILD)/spl_lane/synth/spl_lane.v
lane-place: $(BUILD)/spl_lane/5_place/spl_lane.odb

# Floorplan and scan targets of the placed lane
LANE_LEFS := $(TECH_LEF) $(SC_LEFS)
.PHONY: lane-floorplan-check
lane-floorplan-check: $(BUILD)/spl_lane/5_place/spl_lane.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/spl_lane/5_place/spl_lane.def --lef $(LANE_LEFS) \
		--settings $(LANE_SETTINGS) --limits signoff/spl_lane.limits.toml --south 'phy_*' rx_clk --north '*'

# Equivalence of the placed lane with its RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the resolved folder with inputs one below.
comma := ,
quoted_libs = $(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))
LANE_EQCHECK = $(shell readlink -f $(BUILD))/spl_lane/eqcheck
$(BUILD)/spl_lane/eqcheck.done: $(BUILD)/spl_lane/5_place/spl_lane.odb tools/eqcheck.yaml.in tools/eqcheck_netlist.tcl
	rm -rf $(LANE_EQCHECK) $@
	mkdir -p $(LANE_EQCHECK)/in
	$(SYNTH) ref --top spl_lane $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(LANE_EQCHECK)/in/ref.v --findings $(LANE_EQCHECK)/in/ref.findings $(LANE_RTL)
	cp -r $(BUILD)/spl_lane/synth/stages $(LANE_EQCHECK)/in/stages
	DESIGN_NAME=spl_lane BUILD_DIR=$(BUILD)/spl_lane EQCHECK_NETLIST=$(LANE_EQCHECK)/in/netlist.v \
		$(PNR) -log $(BUILD)/spl_lane/eqcheck_netlist.log tools/eqcheck_netlist.tcl
	sed -e "s|@TOP@|spl_lane|" -e "s|@LIBS@|$(quoted_libs)|" -e "s|@CLOCKS@|core_clk, tx_clk, rx_clk|" \
		tools/eqcheck.yaml.in > $(LANE_EQCHECK)/job.yaml
	cd $(LANE_EQCHECK) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
	touch $@

.PHONY: lane-eqcheck ci-lane-place
lane-eqcheck: $(BUILD)/spl_lane/eqcheck.done

# The lane through global placement, held to its floorplan, scan and equivalence
ci-lane-place: lane-place lane-floorplan-check lane-eqcheck
