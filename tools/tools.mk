# Tool commands and their recipes

# Tools, four threads each
SYNTH := gatesyn
PNR := laypnr -threads 4 -no_splash -exit
EQCHECK := eqcheck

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
	$$(call content_sum,tools/synth.tcl constraints/$(1).sdc $(2) $(SYNTH_MACRO_LIBS_$(1)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.sum
	@mkdir -p $$(@D)
	@printf '%s\n' $(abspath $(2)) > $$(@D)/sources.txt
	@echo "synthesis of $(1)"
	SYNTH_LIBS="$(SLOW_LIBS) $(SYNTH_MACRO_LIBS_$(1))" SYNTH_SDC=constraints/$(1).sdc \
		$(SYNTH) tools/synth.tcl $(1) $$(@D) $$(@D)/sources.txt $(3) > $(BUILD)/$(1)/synth.log 2>&1 \
		|| (tail -40 $(BUILD)/$(1)/synth.log; exit 1)
	@grep -E 'FLOW-040|^cells|^registers|^area|^worst|^total' $(BUILD)/$(1)/synth.log
endef

# One layout stage: $(1) level, $(2) stage, $(3) script, $(4) previous stage, $(5) other inputs
# The blocks' timing models and abstracts that every stage reads count among its inputs.
define stage_rules
$(BUILD)/$(1)/$(2).sum: FORCE $(5) $(MACRO_LIBS_$(1)) $(MACRO_LEFS_$(1)) $(if $(4),$(BUILD)/$(1)/$(4)/$(1).odb)
	$$(call content_sum,$(3) $(5) $(MACRO_LIBS_$(1)) $(MACRO_LEFS_$(1)) flow/common/open.tcl $(if $(4),$(BUILD)/$(1)/$(4)/$(1).odb))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2).sum
	@echo "stage $(2) of $(1)"
	DESIGN_NAME=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC_FILE=constraints/$(1).sdc \
		LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS_$(1))" TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS) $(MACRO_LEFS_$(1))" \
		PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -log $(BUILD)/$(1)/$(2).log $(3)
endef

# Equivalence of a placed level with its RTL: $(1) level, $(2) RTL files, $(3) clocks
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the resolved folder with its inputs one below.
comma := ,
quoted_libs = $(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))
define equivalence_rules
$(BUILD)/$(1)/equivalence.done: $(BUILD)/$(1)/5_place/$(1).odb tools/eqcheck.yaml.in tools/eqcheck_netlist.tcl
	@echo "equivalence of the placed $(1) with its RTL"
	rm -rf $(BUILD)/$(1)/eqcheck $$@
	mkdir -p $(BUILD)/$(1)/eqcheck/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(BUILD)/$(1)/eqcheck/in/ref.v --findings $(BUILD)/$(1)/eqcheck/in/ref.findings $(2)
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/eqcheck/in/stages
	DESIGN_NAME=$(1) BUILD_DIR=$(BUILD)/$(1) EQCHECK_NETLIST=$(BUILD)/$(1)/eqcheck/in/netlist.v \
		$(PNR) -log $(BUILD)/$(1)/eqcheck_netlist.log tools/eqcheck_netlist.tcl
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(quoted_libs)|" -e "s|@CLOCKS@|$(3)|" \
		tools/eqcheck.yaml.in > $(BUILD)/$(1)/eqcheck/job.yaml
	cd $$$$(readlink -f $(BUILD)/$(1)/eqcheck) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$$$?; tail -3 run.log; exit $$$$status
	touch $$@
endef

# Check that the team's tools are installed
.PHONY: tools-present
tools-present:
	@for command in $(firstword $(SYNTH)) $(firstword $(PNR)) $(EQCHECK) $(POPPY); do \
	  command -v $$command >/dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done
	@echo "tools: synthesis, place and route, equivalence and simulation tools found"
