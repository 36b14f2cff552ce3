FLOW_WORK = $(CURDIR)/build/flow
FLOW_VARIANT = base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/goulburn_fmt/$(FLOW_VARIANT)
FLOW_CONFIG = $(CURDIR)/flow/config.mk
# The platform sets FILL_CONFIG with a plain '=', so only the command line
# overrides it.
FLOW_FILL_CONFIG = $(FLOW_WORK)/fill_without_topmetal2.json
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
    FLOW_VARIANT=$(FLOW_VARIANT) FILL_CONFIG=$(FLOW_FILL_CONFIG)
FLOW_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth floorplan place place-image spare-image cts route eco gds route-image signoff signoff-base early early-revb \
	early-m1 early-revb-m1 check-floorplan \
	check-floorplan-bad check-floorplan-spares-bad check-routed check-routed-bad channel-usage channel-usage-bad power-report

# STAGES
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

place-image: place
	IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_PNG=$(FLOW_WORK)/units.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/unit_image.tcl

spare-image: place
	IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_PNG=$(FLOW_WORK)/spares.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/spare_image.tcl

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# ECO
# Rounds of slew, load and setup repair on the routed database with
# extracted parasitics (flow/eco_extract.tcl, flow/eco.tcl). Each replaces
# 5_2_route.odb; the routed version is kept as 5_2_route_before_eco.odb, so
# that the fill and finishing steps follow. The flow runs one round.
# ECO_ROUNDS=2 ECO_DRIVE_STRENGTH=1 made run 20, which cleared the slew
# misses but ended at -0.323 ns of setup against run 18's -0.169 ns, so it
# is not the default.
ECO_DONE = $(FLOW_RESULTS)/5_4_eco.done
ECO_ROUNDS ?= 1
# Clock leaves whose sinks span more than 350 um take an sg13g2_buf_8. Such
# an sg13g2_buf_4 in the inner channel missed sign-off's clock slew limit at
# typical (150 ps) by 6 ps in the grade (run 43) and by 18 ps in the base
# (run 47).
export ECO_CLOCK_LEAF_SPAN ?= 350
export ECO_CLOCK_LEAF_BUFFER ?= sg13g2_buf_8

eco: $(ECO_DONE)

$(ECO_DONE):
	$(MAKE) route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_before_eco.odb
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$$round && \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
	done
	touch $@

gds: $(FLOW_FILL_CONFIG) $(ECO_DONE)
	$(ORFS) finish

# FILL RULES
# TopMetal2 belongs to the chip, so its entry is dropped from the platform's
# rules.
$(FLOW_FILL_CONFIG): $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
	@mkdir -p $(dir $@)
	python3 -c "import json, sys; rules = json.load(open(sys.argv[1])); \
	    del rules['layers']['TopMetal2']; json.dump(rules, open(sys.argv[2], 'w'), indent=4)" $< $@

route-image: gds
	klayout -zz -r flow/route_image.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	    -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    -rd png=$(FLOW_WORK)/route_layout.png -rd width=1800 -rd height=400

# SIGN-OFF
# The whole build from a clean checkout, then signoff and the project's own
# checks at every level: the base, revision B (flow/revb.mk), the metal
# revisions of both (flow/m1.mk) and the 128 MHz grade (flow/grade.mk). The
# grade's branch runs from the start beside the base's build and the
# revisions that follow it, two at a time at 8 threads each, and each branch
# writes its log to build/signoff/logs. Every step runs even after a miss, and the target
# fails if any failed. It takes hours, so it stays out of CI.
# SIGNOFF_ARGS=--record writes runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS = build/signoff/logs

# run_branch NAME TARGETS: the targets in order, every one run, into the
# branch's log; the branch fails if any target failed.
define run_branch
status=0; for target in $(2); do \
    echo "== make $$target" >> $(SIGNOFF_LOGS)/$(1).log; \
    $(MAKE) --no-print-directory $$target >> $(SIGNOFF_LOGS)/$(1).log 2>&1 || \
        { status=1; echo "signoff: make $$target failed (branch $(1))" | tee -a $(SIGNOFF_LOGS)/$(1).log; }; \
done; exit $$status
endef

signoff:
	rm -rf $(FLOW_WORK) build/eco build/grade build/signoff build/checks
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) $(FLOW_FILL_CONFIG)
	status=0; \
	( $(call run_branch,grade,grade-gds signoff-128) ) & grade=$$!; \
	( $(call run_branch,start,eco-m1 eco-m1-synth gds) ) || status=1; \
	( $(call run_branch,base,signoff-base) ) & base=$$!; \
	( $(call run_branch,revisions,revb m1) ) & revisions=$$!; \
	wait $$base || status=1; wait $$revisions || status=1; \
	( $(call run_branch,revb,signoff-revb signoff-m1) ) & revb=$$!; \
	( $(call run_branch,revb_m1,revb-m1 signoff-revb-m1) ) & revb_m1=$$!; \
	wait $$revb || status=1; wait $$revb_m1 || status=1; wait $$grade || status=1; \
	grep -h '^SIGNOFF \|^signoff: make' $(SIGNOFF_LOGS)/*.log; \
	exit $$status

# Each level's sign-off and own checks, every one run even after a miss
signoff-base:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 7 --out build/signoff/goulburn_fmt $(SIGNOFF_ARGS) || status=1; \
	for target in checks checks-bad check-routed check-routed-bad; do $(MAKE) $$target || status=1; done; \
	exit $$status

# CHECKS
# The early sign-off of every level. Revision B keeps the base's placement
# and is judged on it with its own constraints. The metal revisions are not
# placed in CI, so they are judged on the patched RTL's synthesis.
early: place
	signoff run signoff/goulburn_fmt.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff_early

early-revb: place
	signoff run signoff/goulburn_fmt_revb.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff_early_revb

early-m1: eco-m1-synth
	signoff run signoff/goulburn_fmt_m1.toml --early $(ECO_M1_SYNTH) --out build/signoff_early_m1

early-revb-m1: eco-m1-synth
	signoff run signoff/goulburn_fmt_revb_m1.toml --early $(ECO_M1_SYNTH) --out build/signoff_early_revb_m1

# The check reads the databases that it is given and never runs the flow. A
# placement whose record of its inputs is missing, or differs from the
# current settings, constraints and RTL, fails as stale (check_floorplan.tcl,
# PLACEMENT INPUTS), so run make place first.
CHECK_SDC = $(CURDIR)/constraints/goulburn_fmt_func.sdc
CHECK_FLOORPLAN_TOOL = FLOW_SDC=$(CHECK_SDC) FLOW_LIBERTY="$(FLOW_LIBERTY)" \
    openroad -no_init -exit scripts/check_floorplan.tcl
CHECK_FLOORPLAN = FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
    $(CHECK_FLOORPLAN_TOOL)

check-floorplan:
	FLOW_CONFIG=$(FLOW_CONFIG) $(CHECK_FLOORPLAN)

# tests/cases/floorplan_bad.sed turns the flow's settings into ones that break
# the targets (die area, chain count, top routing layer), so the check must
# fail on each of them. The copy is stale as well.
BAD_CONFIG = build/checks/floorplan_bad.mk
BAD_REASONS = 'die area setting 0 0 3600.00 733.32 is the frozen' 'scan chain target 9 is 10' \
	'highest routing layer TopMetal2 is Metal5' 'stale placement: inputs changed .*: config build/checks/floorplan_bad.mk'

check-floorplan-bad:
	@mkdir -p $(dir $(BAD_CONFIG))
	sed -f tests/cases/floorplan_bad.sed $(FLOW_CONFIG) > $(BAD_CONFIG)
	@if cmp -s $(FLOW_CONFIG) $(BAD_CONFIG); then echo "check-floorplan-bad: the bad settings were not made" >&2; exit 1; fi
	@FLOW_CONFIG=$(CURDIR)/$(BAD_CONFIG) $(CHECK_FLOORPLAN) > build/checks/floorplan_bad.log 2>&1; \
	status=$$?; grep '^FAIL' build/checks/floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a bad input" >&2; exit 1; fi; \
	for reason in $(BAD_REASONS); do \
	    if ! grep -q "^FAIL: $$reason" build/checks/floorplan_bad.log; then \
	        echo "check-floorplan-bad: no failure '$$reason'" >&2; exit 1; fi; \
	done; \
	echo "check-floorplan-bad: the die area, chain count and routing layer were all seen, as they must be"

# tests/cases/spares/make_spare_case.tcl copies the placed database with one
# spare moved off its grid point, one spare input on the clock and one spare
# removed, and the spare plan's checks must fail on each. The copy is held to
# the record of the placement that it was made from.
SPARES_BAD_DIR = build/checks/spares_bad
SPARES_BAD_REASONS = 'hold 15 cells each in the planned mix spare_r3_c05' 'within 40 um of its grid point {spare_r0_c00' \
	'tied low in its own cluster spare_r1_c00_inv_1_0/A' 'no spare input is on a clock net spare_r1_c00_inv_1_0/A'

check-floorplan-spares-bad:
	@mkdir -p $(SPARES_BAD_DIR)
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=$(SPARES_BAD_DIR)/spares_bad.odb \
	    openroad -no_init -no_splash -threads 1 -exit tests/cases/spares/make_spare_case.tcl
	@FLOW_CONFIG=$(FLOW_CONFIG) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(SPARES_BAD_DIR)/spares_bad.odb \
	    PLACE_RECORD=$(FLOW_RESULTS)/3_place.inputs $(CHECK_FLOORPLAN_TOOL) > $(SPARES_BAD_DIR)/check.log 2>&1; \
	status=$$?; grep -E '^(FAIL|FIGURE spare)' $(SPARES_BAD_DIR)/check.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-spares-bad: the check passed a bad input" >&2; exit 1; fi; \
	for reason in $(SPARES_BAD_REASONS); do \
	    if ! grep -q "^FAIL: .*$$reason" $(SPARES_BAD_DIR)/check.log; then \
	        echo "check-floorplan-spares-bad: no failure '$$reason'" >&2; exit 1; fi; \
	done; \
	echo "check-floorplan-spares-bad: the moved, clocked and missing spares were all seen, as they must be"

# Three stale placements, each of which must fail with its stale line and no
# other failure: the settings changed after placement in a setting that the
# check does not judge (tests/cases/stale_place/changed_config.sed), the
# placed database without its record, and the record beside a copy with one
# cell moved (tests/cases/stale_place/move_cell.tcl).
STALE_BAD_DIR = build/checks/stale_bad

# stale_case NAME PATTERN: the check ran to its end in NAME.log with exactly
# one failure, which matches PATTERN.
define stale_case
if ! grep -q '^check_floorplan: 1 failures$$' $(STALE_BAD_DIR)/$(1).log || \
        ! grep -q '^FAIL: stale placement: $(2)' $(STALE_BAD_DIR)/$(1).log; then \
    echo "check-floorplan-stale-bad: $(1) did not fail on its stale line alone" >&2; exit 1; fi
endef

.PHONY: check-floorplan-stale-bad
check-floorplan-stale-bad:
	rm -rf $(STALE_BAD_DIR)
	mkdir -p $(STALE_BAD_DIR)/no_record
	sed -f tests/cases/stale_place/changed_config.sed $(FLOW_CONFIG) > $(STALE_BAD_DIR)/changed.mk
	@if cmp -s $(FLOW_CONFIG) $(STALE_BAD_DIR)/changed.mk; then \
	    echo "check-floorplan-stale-bad: the changed settings were not made" >&2; exit 1; fi
	ln -s $(FLOW_RESULTS)/3_place.odb $(STALE_BAD_DIR)/no_record/3_place.odb
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=$(STALE_BAD_DIR)/moved.odb \
	    openroad -no_init -no_splash -threads 1 -exit tests/cases/stale_place/move_cell.tcl
	cp $(FLOW_RESULTS)/3_place.inputs $(STALE_BAD_DIR)/moved.inputs
	-FLOW_CONFIG=$(CURDIR)/$(STALE_BAD_DIR)/changed.mk $(CHECK_FLOORPLAN) > $(STALE_BAD_DIR)/changed.log 2>&1
	-FLOW_CONFIG=$(FLOW_CONFIG) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(STALE_BAD_DIR)/no_record/3_place.odb \
	    $(CHECK_FLOORPLAN_TOOL) > $(STALE_BAD_DIR)/no_record.log 2>&1
	-FLOW_CONFIG=$(FLOW_CONFIG) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(STALE_BAD_DIR)/moved.odb \
	    $(CHECK_FLOORPLAN_TOOL) > $(STALE_BAD_DIR)/moved.log 2>&1
	@grep -H '^FAIL' $(STALE_BAD_DIR)/*.log
	@$(call stale_case,changed,inputs changed .*: config $(STALE_BAD_DIR)/changed.mk)
	@$(call stale_case,no_record,no record of its inputs at )
	@$(call stale_case,moved,.*moved.inputs records other cells than )
	@echo "check-floorplan-stale-bad: the changed settings, the missing record and the moved cell were all seen, as they must be"

# The same check with the routed database as well (make signoff). Its bad
# input lowers the highest routing layer to Metal4 in a copy of the
# settings, and the routed part must then fail on the Metal5 wires.
ROUTED_BAD_CONFIG = $(CHECKS_DIR)/routed_bad.mk
ROUTED_BAD_SED = tests/cases/routed_bad.sed

check-routed:
	FLOW_CONFIG=$(FLOW_CONFIG) ROUTED_ODB=$(FINAL_ODB) $(CHECK_FLOORPLAN)

check-routed-bad:
	@mkdir -p $(dir $(ROUTED_BAD_CONFIG))
	sed -f $(ROUTED_BAD_SED) $(FLOW_CONFIG) > $(ROUTED_BAD_CONFIG)
	@if cmp -s $(FLOW_CONFIG) $(ROUTED_BAD_CONFIG); then echo "check-routed-bad: the bad settings were not made" >&2; exit 1; fi
	@FLOW_CONFIG=$(CURDIR)/$(ROUTED_BAD_CONFIG) ROUTED_ODB=$(FINAL_ODB) $(CHECK_FLOORPLAN) > $(CHECKS_DIR)/routed_bad.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/routed_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-routed-bad: the check passed a bad input" >&2; exit 1; fi; \
	if ! grep -q '^FAIL: signal wires lie on Metal1 to Metal4' $(CHECKS_DIR)/routed_bad.log; then \
	    echo "check-routed-bad: the routed layer check did not fail" >&2; exit 1; fi; \
	echo "check-routed-bad: the routed layer check failed on the bad input, as it must"

# Placement density by region of the floorplan (design review R3)
region-density: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -exit scripts/region_density.tcl

# Global-route usage by layer in the inner channel between the macro rows
# (flow/macros.tcl on the frozen outline), from the router's guides
CHANNEL_BOX = 932.6 202.7 2779.1 275.9

channel-usage:
	python3 scripts/channel_usage.py $(FLOW_RESULTS)/route.guide --box $(CHANNEL_BOX)

channel-usage-bad:
	@if python3 scripts/channel_usage.py tests/cases/channel_usage_bad.guide --box $(CHANNEL_BOX); then \
	    echo "channel-usage-bad: a guide line with four fields passed" >&2; exit 1; \
	else \
	    echo "channel-usage-bad: the malformed guide failed, as it must"; \
	fi

# POWER BY STAGE
# The flow's own power estimate of a stage's database, for judging a clock
# tree before routing: make power-report POWER_STAGE=4_cts
# POWER_ACTIVITY=build/signoff/goulburn_fmt/activity/activity.tcl
POWER_STAGE ?= 4_cts
POWER_ACTIVITY ?= build/signoff/goulburn_fmt/activity/activity.tcl

power-report:
	test -f $(POWER_ACTIVITY)
	POWER_ODB=$(FLOW_RESULTS)/$(POWER_STAGE).odb POWER_GUIDES=$(FLOW_RESULTS)/route.guide \
	    POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY)) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    FLOW_SDC_FILE=$(CURDIR)/constraints/goulburn_fmt_flow.sdc LAYER_PARASITICS_FILE=$(CURDIR)/flow/layer_rc.tcl \
	    openroad -no_init -exit flow/power_report.tcl
