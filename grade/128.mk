# 128 MHZ GRADE
# The grade runs clk at 7.8125 ns and counts 80,000 epochs a second. make
# grade-128 copies the frozen RTL, model and testbench to build/grade/128,
# applies metal revision 1's patches (eco/m1) and the grade's own
# (grade/128) there, and regenerates the copy's vectors from the copy's
# model at the grade's epoch count. The RTL takes the count from the define
# FMT_EPOCHS_PER_SECOND, which the copy's design.json sets.
GRADE_128_DIR = build/grade/128
GRADE_128_EPOCHS = 80000
GRADE_128_PERIOD = 7.8125
GRADE_128_DEFINE = FMT_EPOCHS_PER_SECOND=$(GRADE_128_EPOCHS)
GRADE_128_FLOW = flow/config_128.mk constraints/goulburn_fmt_128_func.sdc
GRADE_128_PATCHES = $(ECO_M1_PATCHES) $(sort $(wildcard grade/128/*.patch))
GRADE_128_DONE = $(GRADE_128_DIR)/done

.PHONY: grade-128 grade-128-inputs grade-128-function grade-128-mutants grade-128-c12 grade-128-bad

grade-128: $(GRADE_128_DONE)

# The checksums are written again only when they differ, so the copy is
# remade on a change of content and never on a touched file alone.
GRADE_128_INPUTS = build/grade/128.sha256

$(GRADE_128_INPUTS): grade-128-inputs
	@mkdir -p $(dir $@)
	@sha256sum $(GRADE_128_PATCHES) $(ECO_M1_SOURCES) grade/128.mk grade/count_epochs.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy's design.json: paths moved into the copy, the define, clk at the
# grade's period and the grade's flow settings. signoff runs the bench at
# the first clock's period.
GRADE_128_DESIGN = import json, sys; \
    copy, define, period, config, sdc = sys.argv[1:6]; \
    design = json.load(open(sys.argv[6])); \
    moved = lambda paths: [f'{copy}/{path}' for path in paths]; \
    bench = design['bench']; \
    design.update(files=moved(design['files']), inc=moved(design['inc']), model=moved([design['model']])[0]); \
    bench.update(files=moved(bench['files']), inc=moved(bench['inc']), data=moved(bench['data'])); \
    design.update(defines=[define], flow=dict(config=config, sdc=[sdc])); \
    clocks = [clock for clock in design['clocks'] if clock['port'] == 'clk']; \
    assert len(clocks) == 1 and design['clocks'][0] is clocks[0], 'clk is not the first clock'; \
    clocks[0].update(period_ns=float(period), target_ns=float(period)); \
    print(json.dumps(design, indent=2))

$(GRADE_128_DONE): $(GRADE_128_INPUTS)
	@test -n "$(ECO_M1_PATCHES)" || { echo "grade-128: no patch in eco/m1" >&2; exit 1; }
	rm -rf $(GRADE_128_DIR)
	mkdir -p $(GRADE_128_DIR)
	cp -r rtl model tb design.json $(GRADE_128_DIR)/
	rm -rf $(GRADE_128_DIR)/model/__pycache__

	for patch in $(GRADE_128_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GRADE_128_DIR) -i $(CURDIR)/$$patch || \
	        { echo "grade-128: $$patch does not apply" >&2; exit 1; }; \
	done

	$(MODEL_PYTHON) $(GRADE_128_DIR)/model/selftest.py
	$(MODEL_PYTHON) $(GRADE_128_DIR)/model/gen_cases.py --check --channels $(CASE_CHANNELS) \
	    --epochs-per-second $(GRADE_128_EPOCHS) --clk-ns $(GRADE_128_PERIOD) --held --resync-edges \
	    --out $(GRADE_128_DIR)/tests/cases
	@python3 -c "$(GRADE_128_DESIGN)" $(GRADE_128_DIR) $(GRADE_128_DEFINE) $(GRADE_128_PERIOD) $(GRADE_128_FLOW) \
	    design.json > $(GRADE_128_DIR)/design.json.new
	mv $(GRADE_128_DIR)/design.json.new $(GRADE_128_DIR)/design.json

	$(MODEL_PYTHON) grade/count_epochs.py --epochs-per-second $(GRADE_128_EPOCHS) $(GRADE_128_DIR)/tests/cases
	touch $@

# FUNCTION
# The grade's bench on its copy, which make grade-128 builds first. It has
# no prerequisite, so that it can run beside other users of the copy, and
# two makes that check the copy at once race on its checksum file.
grade-128-function:
	signoff run signoff/goulburn_fmt_128.toml -j 4 --only lock,design,bench --out build/signoff_function_128

grade-128-mutants: $(GRADE_128_DONE)
	signoff run signoff/goulburn_fmt_128.toml -j 4 --only design,bench,mutants,coverage \
	    --out build/grade/128_mutants

# VERILATOR BUILDS
GRADE_128_RTL = $(shell python3 -c "import json; \
    print(' '.join(json.load(open('$(GRADE_128_DIR)/design.json'))['files']))")
GRADE_128_BASE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# grade_128_bench DIR RTL DEFINES: builds the copy's testbench on the RTL in DIR
define grade_128_bench
	@mkdir -p $(1)
	@test -n "$(strip $(2))" || { echo "grade-128: no RTL for $(1)" >&2; exit 1; }
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique -DFUNCTIONAL $(3) \
	    --top-module goulburn_fmt_tb -Mdir $(1)/obj $(ECO_M1_CELLS) $(2) $(GRADE_128_DIR)/tb/goulburn_fmt_tb.sv \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "grade-128: build in $(1) failed" >&2; exit 1; }
endef

# 12-CHANNEL RUN
# The copy's c12_split and tag_reuse_c12 vectors on the copy's RTL built at
# 12 channels, as make bench-c12 and bench-faults run the base's.
GRADE_128_C12 = build/grade/128_c12

grade-128-c12: $(GRADE_128_DONE)
	$(call grade_128_bench,$(GRADE_128_C12),$(GRADE_128_RTL),-D$(GRADE_128_DEFINE) -DFMT_CHANNELS=12)
	@failed=0; for test in c12_split tag_reuse_c12; do \
	    timeout 120 $(GRADE_128_C12)/obj/Vgoulburn_fmt_tb +test=$$test +period_ns=$(GRADE_128_PERIOD) > $(GRADE_128_C12)/$$test.log 2>&1; \
	    grep -E '^(ERROR|SUMMARY|BENCH)' $(GRADE_128_C12)/$$test.log | head -12; \
	    if [ "$$(grep -v '^- ' $(GRADE_128_C12)/$$test.log | tail -1)" = "BENCH PASS" ] && \
	            ! grep -q "BENCH FAIL" $(GRADE_128_C12)/$$test.log; then \
	        echo "grade-128-c12: $$test passed"; \
	    else \
	        echo "grade-128-c12: $$test failed, see $(GRADE_128_C12)/$$test.log" >&2; failed=1; \
	    fi; \
	done; exit $$failed

# BAD INPUTS
# The copy's testbench and vectors on designs that lack part of the grade.
# The copy's RTL built without the define counts 75,000 epochs a second. In
# pps_displaced it must send the loaded epoch 79,999 as 74,999, and step the
# second at the resync one bank frame into epoch 39,999, which 80,000 epochs
# do not. The base's RTL with the define must fail on the version in the
# header and in ID. The count of wraps and half-second resyncs must fail on
# the base's own vectors.
GRADE_128_BAD = build/grade/128_bad
GRADE_128_WRAP_MISS = beat 0: expected 0 0001387f[0-9a-f]\{8\}, received 0 000124f7
GRADE_128_BELOW_HALF = $(shell echo $$(($(GRADE_128_EPOCHS) / 2 - 1)))
GRADE_128_VERSION_MISS = $(ECO_M1_VERSION_MISS)
GRADE_128_ID_MISS = $(ECO_M1_ID_MISS)

# grade_128_expect_miss DIR TEST MISS: the run must end BENCH FAIL and print
# a line that matches the pattern in the variable MISS.
define grade_128_expect_miss
	@timeout 120 $(1)/obj/Vgoulburn_fmt_tb +test=$(2) +period_ns=$(GRADE_128_PERIOD) > $(1)/$(2).log 2>&1; \
	grep -E '^(ERROR|BENCH)' $(1)/$(2).log | head -4; \
	last=$$(grep -v '^- ' $(1)/$(2).log | tail -1); \
	if ! echo "$$last" | grep -q '^BENCH FAIL'; then \
	    echo "grade-128-bad: $(2) in $(1) did not end BENCH FAIL" >&2; exit 1; fi; \
	if ! grep -q '$($(3))' $(1)/$(2).log; then \
	    echo "grade-128-bad: $(2) in $(1) failed, but not on '$($(3))'" >&2; exit 1; fi; \
	echo "grade-128-bad: $(2) in $(1) failed on '$($(3))', as it must"
endef

grade-128-bad: $(GRADE_128_DONE)
	rm -rf $(GRADE_128_BAD)
	$(call grade_128_bench,$(GRADE_128_BAD)/no_define,$(GRADE_128_RTL))
	$(call grade_128_expect_miss,$(GRADE_128_BAD)/no_define,pps_displaced,GRADE_128_WRAP_MISS)
	@cycle=$$(awk '/^# edge one bank frame into epoch $(GRADE_128_BELOW_HALF)$$/ { getline; print $$1; exit }' \
	    $(GRADE_128_DIR)/tests/cases/pps_displaced/ops.txt); \
	miss="($$cycle READ 01c): expected [0-9a-f]\{8\} mask ffffffff, received"; \
	if [ -z "$$cycle" ]; then \
	    echo "grade-128-bad: pps_displaced reads no time after a resync in epoch $(GRADE_128_BELOW_HALF)" >&2; exit 1; \
	elif ! grep -q "$$miss" $(GRADE_128_BAD)/no_define/pps_displaced.log; then \
	    echo "grade-128-bad: pps_displaced in $(GRADE_128_BAD)/no_define did not fail on '$$miss'" >&2; exit 1; \
	else \
	    echo "grade-128-bad: pps_displaced in $(GRADE_128_BAD)/no_define failed on '$$miss', as it must"; \
	fi
	$(call grade_128_bench,$(GRADE_128_BAD)/base,$(GRADE_128_BASE_RTL),-D$(GRADE_128_DEFINE))
	$(call grade_128_expect_miss,$(GRADE_128_BAD)/base,apb,GRADE_128_VERSION_MISS)
	$(call grade_128_expect_miss,$(GRADE_128_BAD)/base,apb,GRADE_128_ID_MISS)
	@if $(MODEL_PYTHON) grade/count_epochs.py --epochs-per-second $(GRADE_128_EPOCHS) tests/cases \
	        > $(GRADE_128_BAD)/count.log 2>&1; then \
	    echo "grade-128-bad: the base's vectors passed the count of the grade's epochs" >&2; exit 1; fi
	@grep -q 'no case wraps after epoch 79999' $(GRADE_128_BAD)/count.log && \
	    grep -q 'no case resyncs at epoch 40000' $(GRADE_128_BAD)/count.log || \
	    { cat $(GRADE_128_BAD)/count.log; echo "grade-128-bad: the count failed for another reason" >&2; exit 1; }
	@echo "grade-128-bad: the count found no wrap and no half-second resync in the base's vectors, as it must"
	@echo "grade-128-bad: every bad input failed, as it must"
