# Iligan-LDV: test, implementation and sign-off
SIGNOFF_CONFIG = signoff/ldv_top.toml
PLACED = build/ldv_top/placed.odb
JOBS ?= 8

.PHONY: test function place early check cases signoff clean

# The test command of CI
test: function place early check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/function

place:
	$(MAKE) -C flow place NUM_CORES=$(JOBS)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) -j $(JOBS) --out build/signoff/early

check: place
	$(MAKE) -C flow check

# Test cases, generated from the reference model
cases:
	python3 tests/gen_cases.py

# Every stage to GDS, then the whole sign-off run
signoff:
	$(MAKE) -C flow final NUM_CORES=$(JOBS)
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS)

clean:
	rm -rf build/flow build/ldv_top build/signoff
