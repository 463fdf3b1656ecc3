# Hand-off views of the finished lane and quad

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Finished files that the views are built from
# The views hang on a content sum of these files only, so that a hand-off never starts a layout stage again.
TOP_FINAL_DIR := $(BUILD)/ecrins_spl/final
FINAL_DIR_spl_lane := $(BUILD)/spl_lane/final
FINAL_DIR_ecrins_spl := $(TOP_FINAL_DIR)
LANE_FINISHED := $(foreach ext,odb def gds spef,$(FINAL_DIR_spl_lane)/spl_lane.$(ext)) \
	$(BUILD)/spl_lane/views/spl_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/spl_lane/views/spl_lane_$(corner).lib)
TOP_FINISHED := $(foreach ext,odb def gds spef,$(TOP_FINAL_DIR)/ecrins_spl.$(ext))

$(HANDOFF_WORK)/finished.sum: FORCE
	@for file in $(LANE_FINISHED) $(TOP_FINISHED); do \
		test -s $$file || { echo "handoff: $$file is missing, finish both levels first"; exit 1; }; \
	done
	$(call content_sum,$(LANE_FINISHED) $(TOP_FINISHED))

# Libraries of each level at each corner
HANDOFF_LIBS_spl_lane_slow := $(SLOW_LIBS) $(SRAM_LIBS)
HANDOFF_LIBS_spl_lane_typical := $(TYPICAL_LIBS) $(SRAM_LIBS)
HANDOFF_LIBS_spl_lane_fast := $(FAST_LIBS) $(SRAM_LIBS)
HANDOFF_LIBS_ecrins_spl_slow := $(SLOW_LIBS) $(SRAM_LIBS) $(BUILD)/spl_lane/views/spl_lane_slow.lib
HANDOFF_LIBS_ecrins_spl_typical := $(TYPICAL_LIBS) $(SRAM_LIBS) $(BUILD)/spl_lane/views/spl_lane_typical.lib
HANDOFF_LIBS_ecrins_spl_fast := $(FAST_LIBS) $(SRAM_LIBS) $(BUILD)/spl_lane/views/spl_lane_fast.lib

# Layouts, the lane's abstract and views, and the extracted wires, as the flow wrote them
# ASAP7's extraction rules have a single corner, so one SPEF serves every timing corner.
HANDOFF_COPIES := $(HANDOFF)/spl_lane.gds $(HANDOFF)/ecrins_spl.gds $(HANDOFF)/spl_lane.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spl_lane_$(corner).lib) $(HANDOFF)/spl_lane.spef $(HANDOFF)/ecrins_spl.spef
$(HANDOFF_COPIES) &: $(HANDOFF_WORK)/finished.sum flow/handoff/lef_supply_pins.py
	@mkdir -p $(HANDOFF)
	cp $(FINAL_DIR_spl_lane)/spl_lane.gds $(TOP_FINAL_DIR)/ecrins_spl.gds $(HANDOFF)/
	cp $(BUILD)/spl_lane/views/spl_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/spl_lane/views/spl_lane_$(corner).lib) $(HANDOFF)/
	cp $(FINAL_DIR_spl_lane)/spl_lane.spef $(TOP_FINAL_DIR)/ecrins_spl.spef $(HANDOFF)/
	python3 flow/handoff/lef_supply_pins.py --lef $(HANDOFF)/spl_lane.lef --def $(FINAL_DIR_spl_lane)/spl_lane.def

# Constraints of a level, mode and corner, resolved against the routed layout as sign-off resolves them
# $(1) level, $(2) mode, $(3) corner, $(4) other outputs
define handoff_constraints_rules
$(HANDOFF)/$(1)_$(2)_$(3).sdc $(4) &: $(HANDOFF_WORK)/finished.sum constraints/$(1).sdc flow/handoff/constraints.tcl \
		scripts/port_reference.tcl /opt/signoff/sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	DESIGN_NAME=$(1) DATABASE=$(FINAL_DIR_$(1))/$(1).odb SPEF=$(FINAL_DIR_$(1))/$(1).spef \
		SDC_FILE=constraints/$(1).sdc MODE=$(2) VIEW_CORNER=$(3) LIB_FILES="$(HANDOFF_LIBS_$(1)_$(3))" HANDOFF_DIR=$(HANDOFF) \
		NETLISTS=$(if $(4),1) ABSTRACT=$(filter %.lef,$(4)) \
		$(PNR) -log $(HANDOFF_WORK)/$(1)_$(2)_$(3).log flow/handoff/constraints.tcl
endef
HANDOFF_SDCS := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF)/$(level)_$(mode)_$(corner).sdc)))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(if $(filter func_slow,$(mode)_$(corner)),,$(eval $(call handoff_constraints_rules,$(level),$(mode),$(corner),))))))
$(eval $(call handoff_constraints_rules,spl_lane,func,slow,$(HANDOFF)/spl_lane.v $(HANDOFF)/spl_lane_pg.v))
$(eval $(call handoff_constraints_rules,ecrins_spl,func,slow,$(HANDOFF)/ecrins_spl.v $(HANDOFF)/ecrins_spl_pg.v $(HANDOFF_WORK)/ecrins_spl.lef))

# Quad abstract, with windows over its edge pins and its supply pins checked
$(HANDOFF)/ecrins_spl.lef: $(HANDOFF_WORK)/ecrins_spl.lef flow/common/lef_pin_windows.py flow/handoff/lef_supply_pins.py
	cp $< $@.partial
	python3 flow/common/lef_pin_windows.py $@.partial
	python3 flow/handoff/lef_supply_pins.py --lef $@.partial --def $(TOP_FINAL_DIR)/ecrins_spl.def
	mv $@.partial $@

# Constraints for the timing models, without driving cells, kept for the model check
HANDOFF_MODEL_SDCS := $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)_model_$(corner).sdc))
.SECONDARY: $(HANDOFF_MODEL_SDCS)
$(HANDOFF_WORK)/spl_lane_model_%.sdc: $(HANDOFF)/spl_lane_func_%.sdc
	grep -v '^set_driving_cell' $< > $@
$(HANDOFF_WORK)/ecrins_spl_model_%.sdc: $(HANDOFF)/ecrins_spl_func_%.sdc
	grep -v '^set_driving_cell' $< > $@

# Quad timing models, one session a corner
$(HANDOFF)/ecrins_spl_%.lib: $(HANDOFF_WORK)/ecrins_spl_model_%.sdc $(HANDOFF_WORK)/finished.sum flow/handoff/model.tcl
	DESIGN_NAME=ecrins_spl DATABASE=$(TOP_FINAL_DIR)/ecrins_spl.odb SPEF=$(TOP_FINAL_DIR)/ecrins_spl.spef \
		SDC_FILE=$< LIB_FILES="$(HANDOFF_LIBS_ecrins_spl_$*)" VIEW_CORNER=$* HANDOFF_DIR=$(HANDOFF) \
		$(PNR) -log $(HANDOFF_WORK)/ecrins_spl_$*_model.log flow/handoff/model.tcl

HANDOFF_FILES := $(HANDOFF_COPIES) $(HANDOFF)/ecrins_spl.lef \
	$(foreach level,$(LEVELS),$(HANDOFF)/$(level).v $(HANDOFF)/$(level)_pg.v) $(HANDOFF_SDCS) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ecrins_spl_$(corner).lib)

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# Checks of the hand-off views against the finished layout
HANDOFF_CHECK := $(BUILD)/handoff_check

# Timing model of a level at a corner against the routed level's port paths: $(1) level, $(2) corner
# The lane's models are the flow's own views, which the quad was built with.
define handoff_model_check_rules
$(HANDOFF_CHECK)/model_$(1)_$(2).txt: $(HANDOFF)/$(1)_$(2).lib $(HANDOFF_WORK)/$(1)_model_$(2).sdc scripts/check_handoff_model.py scripts/handoff_model_paths.tcl
	@mkdir -p $$(@D)
	python3 scripts/check_handoff_model.py --lib $$< --sdc $(HANDOFF_WORK)/$(1)_model_$(2).sdc --queries $$(@D)/model_$(1)_$(2)_queries.txt
	DATABASE=$(FINAL_DIR_$(1))/$(1).odb SPEF=$(FINAL_DIR_$(1))/$(1).spef \
		LIB_FILES="$(HANDOFF_LIBS_$(1)_$(2))" SDC_FILE=$(HANDOFF_WORK)/$(1)_model_$(2).sdc \
		QUERIES=$$(@D)/model_$(1)_$(2)_queries.txt PATHS=$$(@D)/model_$(1)_$(2)_paths.jsonl \
		$(PNR) -log $$(@D)/model_$(1)_$(2)_paths.log scripts/handoff_model_paths.tcl > /dev/null
	python3 scripts/check_handoff_model.py --lib $$< --sdc $(HANDOFF_WORK)/$(1)_model_$(2).sdc \
		--paths $$(@D)/model_$(1)_$(2)_paths.jsonl > $$(@D)/model_$(1)_$(2).log; status=$$$$?; cat $$(@D)/model_$(1)_$(2).log; exit $$$$status
	cp $$(@D)/model_$(1)_$(2).log $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_check_rules,$(level),$(corner)))))

# Abstract pins against each level's DEF
$(HANDOFF_CHECK)/lef_%.txt: $(HANDOFF)/%.lef scripts/check_handoff_lef.py
	@mkdir -p $(@D)
	python3 scripts/check_handoff_lef.py --lef $< --def $(FINAL_DIR_$*)/$*.def > $(@D)/lef_$*.log; \
		status=$$?; cat $(@D)/lef_$*.log; exit $$status
	cp $(@D)/lef_$*.log $@

# Worst slacks with the sign-off and the hand-off constraints: $(1) level, $(2) mode, $(3) corner
define handoff_sdc_check_rules
$(HANDOFF_CHECK)/slacks_signoff_$(1)_$(2)_$(3).txt: constraints/$(1).sdc $(HANDOFF_WORK)/finished.sum scripts/handoff_slacks.tcl \
		scripts/port_reference.tcl
	@mkdir -p $$(@D)
	DATABASE=$(FINAL_DIR_$(1))/$(1).odb SPEF=$(FINAL_DIR_$(1))/$(1).spef LIB_FILES="$(HANDOFF_LIBS_$(1)_$(3))" \
		SDC_FILE=constraints/$(1).sdc MODE=$(2) SLACKS=$$@ $(PNR) -log $$@.log scripts/handoff_slacks.tcl > /dev/null

$(HANDOFF_CHECK)/slacks_handoff_$(1)_$(2)_$(3).txt: $(HANDOFF)/$(1)_$(2)_$(3).sdc scripts/handoff_slacks.tcl
	@mkdir -p $$(@D)
	DATABASE=$(FINAL_DIR_$(1))/$(1).odb SPEF=$(FINAL_DIR_$(1))/$(1).spef LIB_FILES="$(HANDOFF_LIBS_$(1)_$(3))" \
		SDC_FILE=$(HANDOFF)/$(1)_$(2)_$(3).sdc SLACKS=$$@ $(PNR) -log $$@.log scripts/handoff_slacks.tcl > /dev/null

$(HANDOFF_CHECK)/sdc_$(1)_$(2)_$(3).txt: $(HANDOFF_CHECK)/slacks_signoff_$(1)_$(2)_$(3).txt $(HANDOFF_CHECK)/slacks_handoff_$(1)_$(2)_$(3).txt scripts/check_handoff_sdc.py
	python3 scripts/check_handoff_sdc.py --signoff $$(word 1,$$^) --handoff $$(word 2,$$^) --label "$(1) $(2) $(3)" \
		> $$(@D)/sdc_$(1)_$(2)_$(3).log; status=$$$$?; cat $$(@D)/sdc_$(1)_$(2)_$(3).log; exit $$$$status
	cp $$(@D)/sdc_$(1)_$(2)_$(3).log $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_check_rules,$(level),$(mode),$(corner))))))

# Worst setup and hold of each level under its hand-off constraints, every mode and corner: $(1) level
define handoff_timing_rules
HANDOFF_TIMING_SLACKS_$(1) := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/slacks_handoff_$(1)_$(mode)_$(corner).txt))
$(HANDOFF_CHECK)/timing_$(1).txt: $$(HANDOFF_TIMING_SLACKS_$(1)) scripts/check_handoff_timing.py
	python3 scripts/check_handoff_timing.py --level $(1) \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--slacks $(mode) $(corner) $(HANDOFF_CHECK)/slacks_handoff_$(1)_$(mode)_$(corner).txt)) \
		> $$(@D)/timing_$(1).log; status=$$$$?; cat $$(@D)/timing_$(1).log; exit $$$$status
	cp $$(@D)/timing_$(1).log $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_timing_rules,$(level))))

.PHONY: handoff-timing
handoff-timing: $(foreach level,$(LEVELS),$(HANDOFF_CHECK)/timing_$(level).txt)

HANDOFF_CHECKS := $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/model_$(level)_$(corner).txt)) \
	$(foreach level,$(LEVELS),$(HANDOFF_CHECK)/lef_$(level).txt) \
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/sdc_$(level)_$(mode)_$(corner).txt))) \
	$(foreach level,$(LEVELS),$(HANDOFF_CHECK)/timing_$(level).txt)

# Run every check, then list each verdict
.PHONY: handoff-check handoff-check-all
handoff-check-all: $(HANDOFF_CHECKS)
handoff-check: handoff
	@$(MAKE) -k --no-print-directory handoff-check-all; status=$$?; \
	grep -h "CHECK PASS\|CHECK FAIL" $(HANDOFF_CHECK)/model_*.log $(HANDOFF_CHECK)/lef_*.log $(HANDOFF_CHECK)/sdc_*.log \
		$(HANDOFF_CHECK)/timing_*.log; \
	if [ $$status -ne 0 ]; then echo "HANDOFF CHECK FAIL"; exit 1; fi; \
	echo "HANDOFF CHECK PASS, $(words $(HANDOFF_CHECKS)) checks"
