BUILD := ../build/formal
THREADS := 4
RUMUR_FLAGS := --deadlock-detection off --pack-state off --colour off
CFLAGS := -O2 -mcx16
MODELS := messages release release-wide

.PHONY: all $(MODELS) faults clean

all: $(MODELS)

$(BUILD) $(BUILD)/faults:
	mkdir -p $@

# MODELS
$(BUILD)/release-wide.m: release.m | $(BUILD)
	sed "s/^  WIDE_BANK : 0;/  WIDE_BANK : 1;/" $< > $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

$(MODELS): %: $(BUILD)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	$(BUILD)/$* > $(BUILD)/$*.log; status=$$?; \
	echo "$* took $$(( $$(date +%s) - start )) s"; \
	grep -A 3 "error trace for" $(BUILD)/$*.log; \
	grep -E "cover|No error found|error\(s\) found|states," $(BUILD)/$*.log; \
	exit $$status

# BROKEN RULES
# Every line of the file faults runs one model with one broken rule, which must fail with
# the given message. The rules that fired are kept as the counterexample. ONLY=release
# runs the lines of one model.
ONLY :=

faults: | $(BUILD)/faults
	@grep "^$(ONLY)" faults > $(BUILD)/faults/selected
	@failed=0; \
	while read model number name threads message; do \
	  base=$(BUILD)/faults/$$model-$$name; \
	  sed "s/^  FAULT : 0;/  FAULT : $$number;/" $$model.m > $$base.m; \
	  rumur --threads $$threads $(RUMUR_FLAGS) --output $$base.c $$base.m || exit 1; \
	  cc $(CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	  $$base > $$base.log; status=$$?; \
	  grep "fired" $$base.log | grep -v "rules fired" > $$base.trace; \
	  if [ $$status -ne 0 ] && grep -qF "$$message" $$base.log; then \
	    echo "fails as expected: $$model $$name ($$message)"; \
	  else \
	    echo "NOT FAILING AS EXPECTED: $$model $$name"; failed=1; \
	  fi; \
	done < $(BUILD)/faults/selected; \
	exit $$failed

clean:
	rm -rf $(BUILD)
