# Murphi model checks

MURPHI_MODELS := link tracker
MURPHI_BUILD := build/murphi
MURPHI_THREADS := 4
MURPHI_SECONDS := 300
RUMUR ?= rumur
MURPHI_CC ?= cc

.PHONY: model $(MURPHI_MODELS:%=model-%) rumur-installed

model: $(MURPHI_MODELS:%=model-%)
	@echo "model checks passed: $(MURPHI_MODELS)"

# Install the checker generator when the machine lacks it
rumur-installed:
	@command -v $(RUMUR) > /dev/null || apt-get install -y rumur

# Generate and compile one verifier
$(MURPHI_BUILD)/%: model/murphi/%.m | rumur-installed
	@mkdir -p $(@D)
	@echo "generating the $* verifier"
	$(RUMUR) --deadlock-detection stuck --threads $(MURPHI_THREADS) --output $@.c $<
	$(MURPHI_CC) -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

# Run one verifier, failing on an error, a missed cover or the time limit
model-link: model-%: $(MURPHI_BUILD)/%
	@echo "checking the $* model (limit $(MURPHI_SECONDS) s)"
	@set -o pipefail; timeout $(MURPHI_SECONDS) $< 2>&1 | tee $<.log; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$* model: time limit reached"; fi; \
	if [ $$status -ne 0 ]; then echo "$* model: FAIL"; exit 1; fi; \
	echo "$* model: pass"

# Tracker runs: each sets constants of model/murphi/tracker.m as NAME:VALUE.
# A passing run must find no error; a run with one design choice flipped must
# stop on the error named after it.
TRACKER_PASSES := two-devices link-loss
TRACKER_BREAKS := no-capture-stall state-write-clears no-cancel fast-falls
TRACKER_two-devices := DEVICE_COUNT:2 LANES_LOSING_LINK:0
TRACKER_link-loss := DEVICE_COUNT:1 LANES_LOSING_LINK:2
TRACKER_no-capture-stall := DEVICE_COUNT:2 LANES_LOSING_LINK:0 HAZARD_ON_CAPTURE:0
TRACKER_state-write-clears := DEVICE_COUNT:2 LANES_LOSING_LINK:0 STATE_WRITE_KEEPS_AFFILIATION:0
TRACKER_no-cancel := DEVICE_COUNT:1 LANES_LOSING_LINK:2 CANCEL_ON_FALL:0
TRACKER_fast-falls := DEVICE_COUNT:1 LANES_LOSING_LINK:2 FALLS_BOUNDED_BY_SWEEP:0
TRACKER_ERROR_no-capture-stall := read misses an earlier write
TRACKER_ERROR_state-write-clears := release of a held affiliation refused|one owner per device
TRACKER_ERROR_no-cancel := answer for a request the lane has not made|no affiliation without its lane
TRACKER_ERROR_fast-falls := no affiliation without its lane
TRACKER_VERIFIERS := $(addprefix $(MURPHI_BUILD)/tracker-,$(TRACKER_PASSES) $(TRACKER_BREAKS))

# Generate and compile one tracker verifier with its constants set
$(TRACKER_VERIFIERS): $(MURPHI_BUILD)/tracker-%: model/murphi/tracker.m model/murphi/model.mk | rumur-installed
	@mkdir -p $(@D)
	@echo "generating the tracker verifier for $*"
	sed $(foreach setting,$(TRACKER_$*),-e 's/^  $(word 1,$(subst :, ,$(setting))): [0-9]*;/  $(word 1,$(subst :, ,$(setting))): $(word 2,$(subst :, ,$(setting)));/') $< > $@.m
	$(RUMUR) --deadlock-detection stuck --threads $(MURPHI_THREADS) --output $@.c $@.m
	$(MURPHI_CC) -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

model-tracker: $(TRACKER_VERIFIERS)
	@for run in $(TRACKER_PASSES); do \
	  echo "checking the tracker model, $$run (limit $(MURPHI_SECONDS) s)"; \
	  timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/tracker-$$run > $(MURPHI_BUILD)/tracker-$$run.log 2>&1; \
	  status=$$?; \
	  grep -E "cover|states, .* rules fired" $(MURPHI_BUILD)/tracker-$$run.log; \
	  if [ $$status -eq 124 ]; then echo "tracker $$run: time limit reached"; fi; \
	  if [ $$status -ne 0 ]; then grep -A2 "error trace for" $(MURPHI_BUILD)/tracker-$$run.log; echo "tracker $$run: FAIL"; exit 1; fi; \
	  echo "tracker $$run: pass"; \
	done
	@$(foreach run,$(TRACKER_BREAKS),\
	  echo "checking that the tracker model breaks with $(run)"; \
	  timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/tracker-$(run) > $(MURPHI_BUILD)/tracker-$(run).log 2>&1; \
	  if grep -A2 "error trace for" $(MURPHI_BUILD)/tracker-$(run).log | grep -E -q "$(TRACKER_ERROR_$(run))"; then \
	    echo "tracker $(run): breaks as expected ($$(grep -A2 'error trace for' $(MURPHI_BUILD)/tracker-$(run).log | tail -1 | sed 's/^[[:space:]]*//'))"; \
	  else echo "tracker $(run): FAIL, expected $(TRACKER_ERROR_$(run))"; exit 1; fi;)
	@echo "tracker model: pass"
