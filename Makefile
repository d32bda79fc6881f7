LEVELS := tru_tx tru_bank tru_top
SIGNOFF_OUT := build/signoff-ci

.PHONY: ci model model-test lock bench early signoff clean

ci: model-test lock bench

model-test:
	python3 -m pytest -q model

lock:
	signoff lock

bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done

model:
	$(MAKE) -C formal

clean:
	rm -rf build/*
