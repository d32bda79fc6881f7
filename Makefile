LEVELS := tru_tx tru_bank tru_top
SIGNOFF_CORES ?= 4

include flow/flow.mk

.PHONY: ci ci-function ci-flow ci-early ci-checks model model-test lock xcheck clean
.PHONY: $(foreach level,$(LEVELS),function-$(level) early-$(level) floorplan-check-$(level))

# CI
# The function checks and the flow run side by side; each level's sign-off run
# has its own output folder.
ci:
	$(MAKE) model-test lock
	$(MAKE) -k -j 4 ci-function ci-flow
	$(MAKE) ci-early ci-checks

ci-function: $(foreach level,$(LEVELS),function-$(level))

$(foreach level,$(LEVELS),function-$(level)): function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants \
	  -j $(SIGNOFF_CORES) --out build/signoff-ci/$*

ci-flow: ci-place place-tru_tx synth-tru_top

ci-early: early-tru_bank early-tru_tx early-tru_top

early-tru_bank early-tru_tx: early-%:
	signoff run signoff/$*.toml --early $(call flow_results,$*)/3_place.odb \
	  -j $(SIGNOFF_CORES) --out build/signoff-ci/$*.early

early-tru_top:
	signoff run signoff/tru_top.toml --early $(call flow_results,tru_top)/1_2_yosys.v \
	  -j $(SIGNOFF_CORES) --out build/signoff-ci/tru_top.early

ci-checks: xcheck floorplan-check-tru_bank floorplan-check-tru_tx

# OWN CHECKS
xcheck:
	checks/xcheck.sh

$(foreach level,$(LEVELS),floorplan-check-$(level)): floorplan-check-%:
	openroad -python -no_splash -exit -threads 4 checks/floorplan_check.py $*

# MODELS
model-test:
	python3 -m pytest -q -p no:cacheprovider model

model:
	$(MAKE) -C formal

lock:
	signoff lock

clean:
	rm -rf build/*
