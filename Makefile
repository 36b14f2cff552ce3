SHELL = /bin/bash
SIGNOFF_CONFIG = signoff/goulburn_fmt.toml
SIGNOFF_CORES ?= 6

.PHONY: all test ci function signoff-function

all: test

include flow/flow.mk
include model/model.mk
include scripts/checks.mk

# FUNCTION
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff_function

# CI
# The function checks and the flow to global placement run side by side,
# then the early sign-off and the floorplan check read the placed database.
test:
	$(MAKE) function & function_job=$$!; \
	$(MAKE) place; place_status=$$?; \
	wait $$function_job; function_status=$$?; \
	test $$place_status -eq 0 -a $$function_status -eq 0
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

ci: test
