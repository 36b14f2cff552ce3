# PROJECT CHECKS
# Targets that signoff does not measure. Each check target fails on a miss.
# Each *-bad target runs a check on a bad input from tests/cases and passes
# only when that check ran and reported the miss, so a crash or a pass on the
# bad input fails it.

PYTHON_EXE ?= python3
CHECKS_DIR ?= build/checks
FLOW_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/goulburn_fmt/base
FLOW_REPORTS ?= $(FLOW_WORK)/reports/ihp-sg13g2/goulburn_fmt/$(FLOW_VARIANT)
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SYNTH_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
SCAN_REPORT ?= $(FLOW_REPORTS)/scan_chains.rpt

.PHONY: checks checks-bad check-tm2 check-tm2-bad check-clock-tree check-clock-tree-bad \
	check-four-state check-four-state-bad check-scan-shift check-scan-shift-bad check-scan-shift-case

checks: check-tm2 check-clock-tree check-four-state check-scan-shift

checks-bad: check-tm2-bad check-clock-tree-bad check-four-state-bad check-scan-shift-bad \
	check-scan-shift-case

# expect_miss COMMAND LOG PATTERN: the command must exit 1 with a FAIL
# verdict and print a line that matches PATTERN.
define expect_miss
	@mkdir -p $(dir $(2))
	@$(1) >$(2) 2>&1; status=$$?; cat $(2); \
	if [ $$status -eq 1 ] && grep -q '^VERDICT .*FAIL' $(2) && grep -q '$(3)' $(2); then \
		echo "expected miss seen: exit $$status, '$(3)' in $(2)"; \
	else \
		echo "expected miss not seen: exit $$status, see $(2)"; exit 1; \
	fi
endef

# TOPMETAL2
check-tm2:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FINAL_GDS) --markers $(CHECKS_DIR)/tm2_markers.lyrdb

check-tm2-bad:
	@mkdir -p $(CHECKS_DIR)/tm2_bad
	$(PYTHON_EXE) tests/cases/tm2_spacing/make_tm2_case.py $(CHECKS_DIR)/tm2_bad/tm2_case.gds
	$(call expect_miss,$(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHECKS_DIR)/tm2_bad/tm2_case.gds,$(CHECKS_DIR)/tm2_bad/check.log,^FIGURE tm2_bR_violations 1$$)

# CLOCK TREE
check-clock-tree:
	scripts/check_clock_tree.sh $(FINAL_ODB) $(CHECKS_DIR)/clock_tree

check-clock-tree-bad:
	$(call expect_miss,LIMITS=tests/cases/clock_tree/tight_limits.tcl scripts/check_clock_tree.sh $(FINAL_ODB) $(CHECKS_DIR)/clock_tree_bad,$(CHECKS_DIR)/clock_tree_bad/check.log,^VERDICT clock_tree_clk_slow_func FAIL: latency)

# FOUR-STATE SIMULATION
check-four-state:
	scripts/four_state_sim.sh $(SYNTH_NETLIST) $(CHECKS_DIR)/four_state_synth
	scripts/four_state_sim.sh $(FINAL_NETLIST) $(CHECKS_DIR)/four_state_final

check-four-state-bad:
	$(call expect_miss,scripts/four_state_sim.sh tests/cases/four_state/unreset_flop.v $(CHECKS_DIR)/four_state_bad,$(CHECKS_DIR)/four_state_bad/check.log,fs_tvalid x)

# SCAN SHIFT
check-scan-shift:
	scripts/scan_shift_sim.sh $(FINAL_NETLIST) $(SCAN_REPORT) $(CHECKS_DIR)/scan_shift

check-scan-shift-case:
	$(PYTHON_EXE) tests/cases/scan_shift/make_scan_case.py $(CHECKS_DIR)/scan_case
	scripts/scan_shift_sim.sh $(CHECKS_DIR)/scan_case/scan_good.v $(CHECKS_DIR)/scan_case/scan_chains.rpt \
		$(CHECKS_DIR)/scan_case/good

check-scan-shift-bad:
	$(PYTHON_EXE) tests/cases/scan_shift/make_scan_case.py --cut $(CHECKS_DIR)/scan_bad
	$(call expect_miss,scripts/scan_shift_sim.sh $(CHECKS_DIR)/scan_bad/scan_cut.v $(CHECKS_DIR)/scan_bad/scan_chains.rpt $(CHECKS_DIR)/scan_bad,$(CHECKS_DIR)/scan_bad/check.log,^FIGURE scan_shift_failed_chains 1$$)

# EXTRA DRC
# The kit's extra rule sets beside its main deck, on the final GDS of one
# flow variant (signoff/goulburn_fmt_extra_drc.toml). It runs for hours, so
# it stays out of make signoff and CI: make extra-drc EXTRA_DRC_VARIANT=g128
EXTRA_DRC_VARIANT ?= base
EXTRA_DRC_CORES ?= 2

.PHONY: extra-drc
extra-drc:
	signoff run signoff/goulburn_fmt_extra_drc.toml -D flow=$(FLOW_WORK) -D variant=$(EXTRA_DRC_VARIANT) --only drc \
	    -j $(EXTRA_DRC_CORES) --out build/signoff/extra_drc_$(EXTRA_DRC_VARIANT)
