BUILD ?= build
MURPHI_BUILD := $(BUILD)/model
MURPHI_MODELS := slot_messages slot_pipeline

.PHONY: model $(MURPHI_MODELS:%=model-%)
.SECONDARY: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.c)

model: $(MURPHI_MODELS:%=model-%)

# a verifier that errs, times out or ends without its verdict fails the target
$(MURPHI_MODELS:%=model-%): model-%: $(MURPHI_BUILD)/%
	timeout 300 $< > $<.log 2>&1 || { cat $<.log; exit 1; }
	grep -q "No error found" $<.log
	grep -E "states, [0-9]+ rules fired" $<.log

$(MURPHI_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MURPHI_BUILD)
	rumur --threads 4 --output $@ $<

$(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
