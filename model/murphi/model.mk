MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODELS := bank_pipeline command_handshake
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model $(MODELS:%=model-%)
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODELS:%=model-%)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --set-capacity 268435456 --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a time-out, a crash or a missing summary fails as surely as a counterexample
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -E "^[[:space:]]*[0-9]+ states, " $(MODEL_BUILD)/$*.log | sed "s/^[[:space:]]*/$*: /"; \
	if [ $$status -eq 124 ]; then echo "$*: time-out after $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
		echo "$*: failed, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi

# each seeded fault must end in a counterexample, not in a pass, a time-out or a build failure
MODEL_FAULTS := $(basename $(notdir $(wildcard tests/cases/murphi/*.patch)))

.PHONY: model-faults $(MODEL_FAULTS:%=model-fault-%)

model-faults: $(MODEL_FAULTS:%=model-fault-%)

$(MODEL_FAULTS:%=model-fault-%): model-fault-%:
	rm -rf $(MODEL_BUILD)/faults/$*
	mkdir -p $(MODEL_BUILD)/faults/$*/model/murphi
	cp $(MODEL_SOURCE)/*.m $(MODEL_BUILD)/faults/$*/model/murphi/
	patch -s -d $(MODEL_BUILD)/faults/$* -p1 < tests/cases/murphi/$*.patch
	file=$$(sed -n 's|^+++ b/model/murphi/\(.*\)\.m.*|\1|p' tests/cases/murphi/$*.patch); \
	cd $(MODEL_BUILD)/faults/$* && \
	rumur --quiet --threads $(MODEL_THREADS) --set-capacity 268435456 --output model.c model/murphi/$$file.m && \
	cc -O2 -mcx16 -o verifier model.c -lpthread && \
	{ timeout $(MODEL_SECONDS) ./verifier > run.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$*: time-out"; exit 1; fi; \
	  if grep -q "No error found" run.log; then echo "$*: not caught"; exit 1; fi; \
	  grep -m1 -E "failed|deadlock" run.log | sed "s/^[[:space:]]*/$*: caught: /"; }
