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

# Link runs: the model as built must pass; each flipped design choice must stop
# on the error named after it.
LINK_BREAKS := release-on-close ready-at-once rrdy-after-done no-give-way high-watermark
LINK_release-on-close := RELEASE_AFTER_ANSWER:0
LINK_ready-at-once := READY_BELOW_WATERMARK:0
LINK_rrdy-after-done := RRDY_AFTER_DONE_IGNORED:0
LINK_no-give-way := LOSER_GIVES_WAY:0
LINK_high-watermark := HOLD_WATERMARK:4
LINK_ERROR_release-on-close := a lane keeps the affiliation while the device owes it a FIS
LINK_ERROR_ready-at-once := receive buffer overflow
LINK_ERROR_rrdy-after-done := lane: unexpected RRDY
LINK_ERROR_no-give-way := deadlock
LINK_ERROR_high-watermark := receive buffer overflow
LINK_VERIFIERS := $(addprefix $(MURPHI_BUILD)/link-,$(LINK_BREAKS))

# Generate and compile one link verifier with a design choice flipped
$(LINK_VERIFIERS): $(MURPHI_BUILD)/link-%: model/murphi/link.m model/murphi/model.mk | rumur-installed
	@mkdir -p $(@D)
	@echo "generating the link verifier for $*"
	sed $(foreach setting,$(LINK_$*),-e 's/^  $(word 1,$(subst :, ,$(setting))): [0-9]*;/  $(word 1,$(subst :, ,$(setting))): $(word 2,$(subst :, ,$(setting)));/') $< > $@.m
	$(RUMUR) --deadlock-detection stuck --threads $(MURPHI_THREADS) --output $@.c $@.m
	$(MURPHI_CC) -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

# Run the link model, failing on an error, a missed cover or the time limit
model-link: $(MURPHI_BUILD)/link $(LINK_VERIFIERS)
	@echo "checking the link model (limit $(MURPHI_SECONDS) s)"
	@set -o pipefail; timeout $(MURPHI_SECONDS) $< 2>&1 | tee $<.log; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "link model: time limit reached"; fi; \
	if [ $$status -ne 0 ]; then echo "link model: FAIL"; exit 1; fi; \
	echo "link model: pass"
	@$(foreach run,$(LINK_BREAKS),\
	  echo "checking that the link model breaks with $(run)"; \
	  timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/link-$(run) > $(MURPHI_BUILD)/link-$(run).log 2>&1; \
	  if grep -A2 "error trace for" $(MURPHI_BUILD)/link-$(run).log | grep -q "$(LINK_ERROR_$(run))"; then \
	    echo "link $(run): breaks as expected ($$(grep -A2 'error trace for' $(MURPHI_BUILD)/link-$(run).log | tail -1 | sed 's/^[[:space:]]*//'))"; \
	  else echo "link $(run): FAIL, expected $(LINK_ERROR_$(run))"; exit 1; fi;)
	@echo "link model: every flipped choice breaks it"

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
