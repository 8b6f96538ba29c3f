model_previous_goal := $(.DEFAULT_GOAL)

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_BUILD := build/model

MODELS := config pipeline

# each variant changes one constant and must fail with the message given
define model_variant
$(MODEL_BUILD)/$(1).m: model/$(2).m | $(MODEL_BUILD)
	sed 's/^  $(3): .*;/  $(3): $(4);/' $$< > $$@
	grep -q '^  $(3): $(4);' $$@

$(MODEL_BUILD)/$(1).fail: $(MODEL_BUILD)/$(1).bin
	timeout $(MODEL_TIMEOUT) $$< > $(MODEL_BUILD)/$(1).log 2>&1; test $$$$? -eq 1
	grep -q '$(5)' $(MODEL_BUILD)/$(1).log
	@echo "$(1): fails as expected ($(5))"
	touch $$@

MODEL_VARIANTS += $(1)
endef

$(eval $(call model_variant,config-recovery-5,config,RECOVERY_LEAD,0,request sent in step was not executed))
$(eval $(call model_variant,config-recovery-8,config,RECOVERY_LEAD,3,request sent in step was not executed))
$(eval $(call model_variant,config-hunt-3,config,HUNT_IDLES,3,request sent in step was not executed))
$(eval $(call model_variant,config-queue-3,config,QUEUE_DEPTH,3,reply queue full at an execution))
$(eval $(call model_variant,config-slots-1,config,SLOTS,1,executed request without a reply))
$(eval $(call model_variant,pipeline-bins-4,pipeline,BINS,4,pop of a younger candidate))
$(eval $(call model_variant,pipeline-credits-3,pipeline,CREDITS,PREFETCH_DEPTH+1,prefetch buffer overrun))
$(eval $(call model_variant,pipeline-full-3,pipeline,FULL_DIFFERENCE,QUEUE_ENTRIES+1,both ports on one address))
$(eval $(call model_variant,pipeline-age-4,pipeline,AGE_LIMIT,4,ages stay within the limit))
$(eval $(call model_variant,pipeline-starve-3,pipeline,STARVE_LIMIT,3,stream with packets stopped popping))
$(eval $(call model_variant,pipeline-lag-1,pipeline,CREDIT_LAG,1,ages stay within the limit))

# every verifier already runs four threads, so the runs go one at a time under -j
.NOTPARALLEL: model

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.pass) $(MODEL_VARIANTS:%=$(MODEL_BUILD)/%.fail)
	@grep -H "states, .* rules fired" $(MODELS:%=$(MODEL_BUILD)/%.log)

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.m: model/%.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	@grep -H "states, .* rules fired" $(MODEL_BUILD)/$*.log
	touch $@

.DEFAULT_GOAL := $(model_previous_goal)
