# METAL REVISION 1
# The frozen RTL, model and testbench stay as they are. make eco-m1 copies
# them to build/eco/m1, applies eco/m1/*.patch there and regenerates the
# copy's vectors from the patched model.
ECO_M1_DIR = build/eco/m1
ECO_M1_PATCHES = $(sort $(wildcard eco/m1/*.patch))
ECO_M1_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)) design.json
ECO_M1_DONE = $(ECO_M1_DIR)/done

.PHONY: eco-m1 eco-m1-synth eco-m1-function eco-m1-c12 eco-m1-bad eco-m1-inputs

eco-m1: $(ECO_M1_DONE)

# The checksums are written again only when they differ, so the copy is
# remade on a change of content and never on a touched file alone.
ECO_M1_INPUTS = build/eco/m1.sha256

$(ECO_M1_INPUTS): eco-m1-inputs
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_M1_PATCHES) $(ECO_M1_SOURCES) eco/m1.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Paths of the copied sources in the copy's design.json. The specification
# and the flow's settings are those of the project.
ECO_M1_DESIGN = import json, sys; \
    copy, design = sys.argv[1], json.load(open(sys.argv[2])); \
    moved = lambda paths: [f'{copy}/{path}' for path in paths]; \
    bench = design['bench']; \
    design.update(files=moved(design['files']), inc=moved(design['inc']), model=moved([design['model']])[0]); \
    bench.update(files=moved(bench['files']), inc=moved(bench['inc']), data=moved(bench['data'])); \
    print(json.dumps(design, indent=2))

# Frames with header word 5 bit 31 set (a first hex digit of 8 or more in
# beat 2), counted for each case of the copy
ECO_M1_COUNT = /^FRAME/ { beat = 0; next } /^\#/ { next } \
    { if (beat == 2 && substr($$2, 1, 1) ~ /[89a-f]/) count++; beat++ } \
    END { print count + 0 }

$(ECO_M1_DONE): $(ECO_M1_INPUTS)
	@test -n "$(ECO_M1_PATCHES)" || { echo "eco-m1: no patch in eco/m1" >&2; exit 1; }
	rm -rf $(ECO_M1_DIR)
	mkdir -p $(ECO_M1_DIR)
	cp -r rtl model tb design.json $(ECO_M1_DIR)/
	rm -rf $(ECO_M1_DIR)/model/__pycache__

	for patch in $(ECO_M1_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_M1_DIR) -i $(CURDIR)/$$patch || \
	        { echo "eco-m1: $$patch does not apply" >&2; exit 1; }; \
	done

	$(MODEL_PYTHON) $(ECO_M1_DIR)/model/selftest.py
	$(MODEL_PYTHON) $(ECO_M1_DIR)/model/gen_cases.py --check --held --channels $(CASE_CHANNELS) --out $(ECO_M1_DIR)/tests/cases
	@python3 -c "$(ECO_M1_DESIGN)" $(ECO_M1_DIR) design.json > $(ECO_M1_DIR)/design.json.new
	mv $(ECO_M1_DIR)/design.json.new $(ECO_M1_DIR)/design.json

	@total=0; for frames in $(ECO_M1_DIR)/tests/cases/*/frames.txt; do \
	    count=$$(awk '$(ECO_M1_COUNT)' $$frames); total=$$((total + count)); \
	    echo "eco-m1: $$(basename $$(dirname $$frames)) has $$count frames with the invalid flag"; \
	done; \
	if [ $$total -eq 0 ]; then echo "eco-m1: no frame sets the invalid flag" >&2; exit 1; fi
	touch $@

# SYNTHESIS
# The base's settings from flow/config.mk, with the copy's RTL, in the flow
# variant m1 of the same work area.
ECO_M1_SYNTH = $(FLOW_WORK)/results/ihp-sg13g2/goulburn_fmt/m1/1_2_yosys.v
ECO_M1_RTL = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; \
    print(' '.join(json.load(open('$(ECO_M1_DIR)/design.json'))['files']))"))

eco-m1-synth: $(ECO_M1_SYNTH)

$(ECO_M1_SYNTH): $(ECO_M1_DONE)
	@test -n "$(strip $(ECO_M1_RTL))" || { echo "eco-m1-synth: no RTL in $(ECO_M1_DIR)/design.json" >&2; exit 1; }
	$(ORFS) FLOW_VARIANT=m1 VERILOG_FILES="$(ECO_M1_RTL)" synth

# FUNCTION
eco-m1-function: $(ECO_M1_DONE)
	signoff run signoff/goulburn_fmt_m1.toml -j $(SIGNOFF_CORES) --only design,bench,mutants,coverage \
	    --out build/signoff_function_m1_mutants

# VERILATOR BUILDS
ECO_M1_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ECO_M1_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(ECO_M1_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(ECO_M1_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# eco_m1_bench DIR RTL DEFINES: builds the copy's testbench on the RTL in DIR
define eco_m1_bench
	@mkdir -p $(1)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique -DFUNCTIONAL $(3) \
	    --top-module goulburn_fmt_tb -Mdir $(1)/obj $(ECO_M1_CELLS) $(2) $(ECO_M1_DIR)/tb/goulburn_fmt_tb.sv \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "eco-m1: build in $(1) failed" >&2; exit 1; }
endef

# 12-CHANNEL RUN
# The copy's c12_split and tag_reuse_c12 vectors on the copy's RTL built at
# 12 channels, as make bench-c12 and bench-faults run the base's.
ECO_M1_C12 = build/eco/m1_c12

eco-m1-c12: $(ECO_M1_DONE)
	$(call eco_m1_bench,$(ECO_M1_C12),$(ECO_M1_RTL),-DFMT_CHANNELS=12)
	@failed=0; for test in c12_split tag_reuse_c12; do \
	    timeout 120 $(ECO_M1_C12)/obj/Vgoulburn_fmt_tb +test=$$test +period_ns=8.3333 > $(ECO_M1_C12)/$$test.log 2>&1; \
	    grep -E '^(ERROR|SUMMARY|BENCH)' $(ECO_M1_C12)/$$test.log | head -12; \
	    if [ "$$(grep -v '^- ' $(ECO_M1_C12)/$$test.log | tail -1)" = "BENCH PASS" ] && \
	            ! grep -q "BENCH FAIL" $(ECO_M1_C12)/$$test.log; then \
	        echo "eco-m1-c12: $$test passed"; \
	    else \
	        echo "eco-m1-c12: $$test failed, see $(ECO_M1_C12)/$$test.log" >&2; failed=1; \
	    fi; \
	done; exit $$failed

# BAD INPUTS
# The copy's testbench and vectors on two designs that lack part of the
# change. The base's RTL must fail on the version in the header and in ID.
# The patched RTL with the base's frame packer must fail on the first header
# whose invalid flag is set, once from a missing 1PPS and once from a bad beat.
ECO_M1_BAD = build/eco/m1_bad
ECO_M1_BASE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ECO_M1_NO_FLAG_RTL = $(subst $(ECO_M1_DIR)/rtl/fmt_frame_packer.sv,rtl/fmt_frame_packer.sv,$(ECO_M1_RTL))
ECO_M1_VERSION_MISS = beat 2: expected 0 [0-9a-f]\{8\}02101920, received 0 [0-9a-f]\{8\}01101920
ECO_M1_ID_MISS = READ 000): expected 00000210 mask ffffffff, received 00000110
ECO_M1_FLAG_MISS = beat 2: expected 0 8[0-9a-f]\{15\}, received 0 0[0-9a-f]\{15\}

# eco_m1_expect_miss DIR TEST MISS: the run must end BENCH FAIL and print a
# line that matches the pattern in the variable MISS. The patterns hold
# commas, so they are passed by name.
define eco_m1_expect_miss
	@timeout 120 $(1)/obj/Vgoulburn_fmt_tb +test=$(2) +period_ns=8.3333 > $(1)/$(2).log 2>&1; \
	grep -E '^(ERROR|BENCH)' $(1)/$(2).log | head -4; \
	last=$$(grep -v '^- ' $(1)/$(2).log | tail -1); \
	if ! echo "$$last" | grep -q '^BENCH FAIL'; then \
	    echo "eco-m1-bad: $(2) in $(1) did not end BENCH FAIL" >&2; exit 1; fi; \
	if ! grep -q '$($(3))' $(1)/$(2).log; then \
	    echo "eco-m1-bad: $(2) in $(1) failed, but not on '$($(3))'" >&2; exit 1; fi; \
	echo "eco-m1-bad: $(2) in $(1) failed on '$($(3))', as it must"
endef

eco-m1-bad: $(ECO_M1_DONE)
	rm -rf $(ECO_M1_BAD)
	$(call eco_m1_bench,$(ECO_M1_BAD)/base,$(ECO_M1_BASE_RTL))
	$(call eco_m1_expect_miss,$(ECO_M1_BAD)/base,apb,ECO_M1_VERSION_MISS)
	$(call eco_m1_expect_miss,$(ECO_M1_BAD)/base,apb,ECO_M1_ID_MISS)
	$(call eco_m1_bench,$(ECO_M1_BAD)/no_flag,$(ECO_M1_NO_FLAG_RTL))
	$(call eco_m1_expect_miss,$(ECO_M1_BAD)/no_flag,pps_missing,ECO_M1_FLAG_MISS)
	$(call eco_m1_expect_miss,$(ECO_M1_BAD)/no_flag,beat_faults,ECO_M1_FLAG_MISS)
	@echo "eco-m1-bad: every bad input failed, as it must"
