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
$(MURPHI_MODELS:%=model-%): model-%: $(MURPHI_BUILD)/%
	@echo "checking the $* model (limit $(MURPHI_SECONDS) s)"
	@set -o pipefail; timeout $(MURPHI_SECONDS) $< 2>&1 | tee $<.log; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$* model: time limit reached"; fi; \
	if [ $$status -ne 0 ]; then echo "$* model: FAIL"; exit 1; fi; \
	echo "$* model: pass"
