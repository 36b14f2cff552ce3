SHELL = /bin/bash
SIGNOFF_CONFIG = signoff/goulburn_fmt.toml
SIGNOFF_CORES ?= 6

.PHONY: all test ci function function-m1 bench-c12 bench-c12-bad bench-faults bench-random bench-random-bad

all: test

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include flow/views.mk
include flow/revb.mk
include eco/m1.mk
include grade/128.mk
include flow/grade.mk
include flow/m1.mk

# FUNCTION
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff_function

# The metal revision's bench on the patched copy, which make eco-m1 builds
# first. Both metal revisions share the copy, so one run serves them. It has
# no prerequisite, because it runs beside the copy's synthesis, and two
# makes that check the copy at once race on its checksum file.
function-m1:
	signoff run signoff/goulburn_fmt_m1.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_function_m1

# CI
# The function checks and the flow to global placement run side by side,
# then the early sign-off and the floorplan check read the placed database.
# The metal revision's patched copy is built, synthesized and benched beside
# them, and every level gets its early sign-off. The 128 MHz grade's copy is
# built beside the first step, benched beside the metal revision's, and its
# 12-channel run and bad inputs run beside the early sign-off, which judges
# the grade on its own synthesis.
test:
	$(MAKE) function & function_job=$$!; \
	$(MAKE) grade-128 & grade_job=$$!; \
	$(MAKE) place; place_status=$$?; \
	wait $$function_job; function_status=$$?; \
	wait $$grade_job; grade_status=$$?; \
	test $$place_status -eq 0 -a $$function_status -eq 0 -a $$grade_status -eq 0
	$(MAKE) eco-m1
	$(MAKE) eco-m1-synth & synth_job=$$!; \
	$(MAKE) grade-128-function & grade_job=$$!; \
	$(MAKE) function-m1; bench_status=$$?; \
	wait $$synth_job; synth_status=$$?; \
	wait $$grade_job; grade_status=$$?; \
	test $$bench_status -eq 0 -a $$synth_status -eq 0 -a $$grade_status -eq 0
	$(MAKE) grade-128-c12 grade-128-bad & grade_job=$$!; \
	$(MAKE) early && $(MAKE) early-revb && $(MAKE) early-m1 && $(MAKE) early-revb-m1 && \
	    $(MAKE) early-128; early_status=$$?; \
	wait $$grade_job; grade_status=$$?; \
	test $$early_status -eq 0 -a $$grade_status -eq 0
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) check-floorplan-spares-bad
	$(MAKE) check-floorplan-stale-bad
	$(MAKE) bench-c12
	$(MAKE) bench-c12-bad
	$(MAKE) bench-faults
	$(MAKE) bench-random
	$(MAKE) bench-random-bad
	$(MAKE) eco-m1-c12
	$(MAKE) eco-m1-bad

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

# EPOCH FAULT RUNS
# An edge on the first bank frame of the half-second epoch, eight resyncs
# that bring a buffer's tag back while the abandoned epoch's last words wait
# in the corner turn, at 16 channels and at 12, and a COMMIT whose request
# spans the epoch start that takes it. The 12-channel run shares the build
# of make bench-c12.
bench-faults:
	@failed=0; \
	scripts/bench_c12.sh build/bench_faults 16 pps_half tag_reuse commit_repeat || failed=$$((failed + 1)); \
	scripts/bench_c12.sh build/bench_c12 12 tag_reuse_c12 || failed=$$((failed + 1)); \
	test $$failed -eq 0

# RANDOM START RUNS
# The bench in design.json holds twelve runs at most and ten are taken, so it
# carries two of the eight random-start runs and the other six run here.
RANDOM_SIGNOFF_RUNS = random_together:1 random_apb_first:2
RANDOM_RUNS = random_together:3 random_together:4 random_apb_first:5 random_apb_first:6 \
	random_core_first:7 random_core_first:8
RANDOM_PATCH = PATCH=tests/cases/random_start/unreset_station.sed PATCHED=rtl/fmt_regs.sv
RANDOM_MISS = READ 00c): expected 00000000 mask ffffffff, received
RANDOM_DIR ?= build/bench_random

bench-random:
	@failed=0; for run in $(RANDOM_RUNS); do \
	    scripts/bench_random.sh $(RANDOM_DIR) $${run%:*} $${run#*:} || failed=$$((failed + 1)); \
	done; \
	echo "bench-random: $$failed of $(words $(RANDOM_RUNS)) runs failed"; test $$failed -eq 0

# With the reset of STATION taken out, every random-start run must fail on its
# read of STATION, while a start from zero hides the loss. A run that claims a
# random start from zero must fail too.
bench-random-bad:
	@missed=0; for run in $(RANDOM_SIGNOFF_RUNS) $(RANDOM_RUNS); do \
	    log=$(RANDOM_DIR)/bad/$${run%:*}-$${run#*:}.log; \
	    if $(RANDOM_PATCH) scripts/bench_random.sh $(RANDOM_DIR)/bad $${run%:*} $${run#*:}; then \
	        echo "bench-random-bad: $$run passed without the STATION reset"; missed=$$((missed + 1)); \
	    elif ! grep -q '$(RANDOM_MISS)' $$log; then \
	        echo "bench-random-bad: $$run failed, but not on the STATION read"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	if ! $(RANDOM_PATCH) scripts/bench_random.sh $(RANDOM_DIR)/bad random_together zero; then \
	    echo "bench-random-bad: the run from zero failed, so the miss is not the start state's"; missed=$$((missed + 1)); \
	fi; \
	if scripts/bench_random.sh $(RANDOM_DIR) random_together zero-as-random || \
	        ! grep -q "bench's own registers start at zero" $(RANDOM_DIR)/random_together-zero-as-random.log; then \
	    echo "bench-random-bad: a zero start passed as a random one"; missed=$$((missed + 1)); \
	fi; \
	if [ $$missed -eq 0 ]; then echo "bench-random-bad: every bad input failed, as it must"; \
	else echo "bench-random-bad: $$missed bad inputs not caught" >&2; exit 1; fi
