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

# Equivalence of a netlist with its RTL: $(1) top, $(2) folder with synth/stages, $(3) database, $(4) RTL files,
# $(5) clocks, $(6) black boxes, $(7) macro libraries, $(8) other inputs
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the resolved folder with its inputs one below.
comma := ,
quoted_list = $(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))
define netlist_equivalence_rules
$(2)/equivalence.done: $(3) tools/eqcheck.yaml.in tools/eqcheck_netlist.tcl $(8)
	@echo "equivalence of $(3) with its RTL"
	rm -rf $(2)/eqcheck $$@
	mkdir -p $(2)/eqcheck/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(7),--lib $(lib)) $(addprefix --blackbox ,$(6)) --remove-port scan_out \
		-o $(2)/eqcheck/in/ref.v --findings $(2)/eqcheck/in/ref.findings $(4)
	cp -r $(2)/synth/stages $(2)/eqcheck/in/stages
	DESIGN_NAME=$(1) BUILD_DIR=$(2) EQCHECK_DB=$(3) EQCHECK_NETLIST=$(2)/eqcheck/in/netlist.v \
		$(PNR) -log $(2)/eqcheck_netlist.log tools/eqcheck_netlist.tcl
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(call quoted_list,$(SLOW_LIBS) $(7))|" -e "s|@CLOCKS@|$(5)|" \
		tools/eqcheck.yaml.in > $(2)/eqcheck/job.yaml
	cd $$$$(readlink -f $(2)/eqcheck) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$$$?; tail -3 run.log; exit $$$$status
	touch $$@
endef

# Equivalence of a placed level with its RTL: $(1) level, $(2) RTL files, $(3) clocks
define equivalence_rules
$(call netlist_equivalence_rules,$(1),$(BUILD)/$(1),$(BUILD)/$(1)/5_place/$(1).odb,$(2),$(3))
endef

# Check that the team's tools are installed
.PHONY: tools-present
tools-present:
	@for command in $(firstword $(SYNTH)) $(firstword $(PNR)) $(EQCHECK) $(POPPY); do \
	  command -v $$command >/dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done
	@echo "tools: synthesis, place and route, equivalence and simulation tools found"
