SHELL = /bin/bash
SIGNOFF_CONFIG = signoff/goulburn_fmt.toml
SIGNOFF_CORES ?= 6

.PHONY: all test ci function bench-c12 bench-c12-bad

all: test

include flow/flow.mk
include model/model.mk
include scripts/checks.mk

# FUNCTION
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff_function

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
	$(MAKE) bench-c12
	$(MAKE) bench-c12-bad

ci: test

# 12-CHANNEL RUN
# The c12_split vectors need the design built at 12 channels. signoff's
# mutant check builds the RTL at 16 whatever an extra bench defines, so this
# run stands outside it. Built at 16, it must fail.
bench-c12:
	scripts/bench_c12.sh build/bench_c12 12

bench-c12-bad:
	@if scripts/bench_c12.sh build/bench_c12_bad 16; then \
	    echo "bench-c12-bad: the 12-channel vectors passed a 16-channel build" >&2; exit 1; \
	else \
	    echo "bench-c12-bad: the 12-channel vectors failed on a 16-channel build, as they must"; \
	fi
