# ordering protocol models; run from the repository root:
#   make -f model/model.mk model
#   make -f model/model.mk model-faults

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_RUMUR = rumur --threads $(MODEL_THREADS) --pack-state off
MODEL_CC = cc -O2 -mcx16

# sizes: the files hold one read and two write entries, r2w1 swaps them;
# alias gives the other line the shared line's key, a false match of the partial compare
MODEL_R2W1 = -e 's/^  NREAD: 1;/  NREAD: 2;/' -e 's/^  NWRITE: 2;/  NWRITE: 1;/'
MODEL_ALIAS = -e 's/^  OTHER_KEY: 1;/  OTHER_KEY: 0;/'

MODEL_RUNS = messages-r1w2 messages-r2w1 messages-alias cycle-r1w2 cycle-r2w1
MODEL_FAULTS = $(patsubst tests/cases/%.patch,%,$(wildcard tests/cases/model_*.patch))

.PHONY: model model-faults $(addprefix model-,$(MODEL_RUNS)) $(addprefix model-fault-,$(MODEL_FAULTS))

model: $(addprefix model-,$(MODEL_RUNS))
	@grep -H "states, " $(addsuffix /run.log,$(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS)))

model-faults: $(addprefix model-fault-,$(MODEL_FAULTS))

# one run: generate, compile and check; a violation or a run past the time limit fails
define model_run
model-$(1): model/order_$(2).m
	mkdir -p $(MODEL_BUILD)/$(1)
	sed -e '' $(3) model/order_$(2).m > $(MODEL_BUILD)/$(1)/model.m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1)/verifier.c $(MODEL_BUILD)/$(1)/model.m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1)/verifier $(MODEL_BUILD)/$(1)/verifier.c -lpthread
	/usr/bin/time -f "%e s wall, %M kB" -o $(MODEL_BUILD)/$(1)/time.log \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)/verifier > $(MODEL_BUILD)/$(1)/run.log 2>&1 \
	  || { grep -v "states explored in" $(MODEL_BUILD)/$(1)/run.log | tail -n 60; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$(1)/run.log
	cat $(MODEL_BUILD)/$(1)/time.log
endef

$(eval $(call model_run,messages-r1w2,messages,))
$(eval $(call model_run,messages-r2w1,messages,$(MODEL_R2W1)))
$(eval $(call model_run,messages-alias,messages,$(MODEL_ALIAS)))
$(eval $(call model_run,cycle-r1w2,cycle,))
$(eval $(call model_run,cycle-r2w1,cycle,$(MODEL_R2W1)))

# a fault passes only when the patched model fails with the message named on its Expect line
$(addprefix model-fault-,$(MODEL_FAULTS)): model-fault-%: tests/cases/%.patch
	mkdir -p $(MODEL_BUILD)/faults/$*
	patch -s -o - $$(sed -n 's|^+++ b/||p' $<) $< > $(MODEL_BUILD)/faults/$*/model.m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/faults/$*/verifier.c $(MODEL_BUILD)/faults/$*/model.m
	$(MODEL_CC) -o $(MODEL_BUILD)/faults/$*/verifier $(MODEL_BUILD)/faults/$*/verifier.c -lpthread
	if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/faults/$*/verifier > $(MODEL_BUILD)/faults/$*/run.log 2>&1; then \
	  echo "$*: the model passed, so the fault went unseen"; exit 1; fi
	grep -qF "$$(sed -n 's/^Expect: //p' $<)" $(MODEL_BUILD)/faults/$*/run.log \
	  || { echo "$*: the model failed for another reason"; grep -A2 "error trace" $(MODEL_BUILD)/faults/$*/run.log; exit 1; }
	@echo "$*: caught, $$(grep -m1 -E 'failed|deadlock' $(MODEL_BUILD)/faults/$*/run.log | sed 's/^[[:space:]]*//')"
