# REVISION B
# Built by ECO on a copy of the base's final database, in the flow variant
# revb of the same work area. FLOW_WORK=DIR builds it in a copy of that area.
REVB_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/goulburn_fmt/revb
REVB_SDC = $(CURDIR)/constraints/goulburn_fmt_revb_func.sdc
REVB_ODB = $(REVB_RESULTS)/6_final.odb
REVB_GDS = $(REVB_RESULTS)/6_final.gds
REVB_ORFS = REVB_SDC_FILE=$(REVB_SDC) $(ORFS) FLOW_VARIANT=revb
REVB_SCRIPTS = flow/revb/pins.tcl flow/revb/eco.tcl flow/revb/room.tcl flow/eco_extract.tcl $(REVB_SDC) \
    constraints/goulburn_fmt_func.sdc constraints/goulburn_fmt_clocks.sdc constraints/goulburn_fmt_crossings.sdc

.PHONY: revb revb-signoff signoff-revb revb-checks revb-image check-frozen check-frozen-bad check-routed-revb check-routed-revb-bad

revb: $(REVB_GDS)

$(FLOW_RESULTS)/6_final.odb:
	@echo "revb: no base database $@ (make gds builds it)" >&2; exit 1

$(REVB_GDS): $(FLOW_RESULTS)/6_final.odb $(FLOW_FILL_CONFIG) $(REVB_SCRIPTS)
	rm -rf $(REVB_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/goulburn_fmt/revb \
	    $(FLOW_WORK)/reports/ihp-sg13g2/goulburn_fmt/revb $(FLOW_WORK)/objects/ihp-sg13g2/goulburn_fmt/revb
	mkdir -p $(REVB_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(REVB_RESULTS)/5_0_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(REVB_RESULTS)/5_0_base.sdc
	$(REVB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/revb/pins.tcl RUN_LOG_NAME_STEM=5_1_revb_pins
	$(REVB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(REVB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/revb/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(REVB_ORFS) do-6_report do-gds
	cp $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/6_final.sdc

# SIGN-OFF
revb-signoff:
	signoff run signoff/goulburn_fmt_revb.toml -j 7 --out build/signoff/goulburn_fmt_revb $(SIGNOFF_ARGS)

signoff-revb:
	status=0; \
	for target in revb-signoff revb-checks check-frozen check-frozen-bad check-routed-revb check-routed-revb-bad; do \
	    $(MAKE) $$target || status=1; \
	done; \
	exit $$status

# FROZEN CELLS
# scripts/compare_frozen.tcl compares the revision's database with the
# base's. Its bad input is a copy of the revision's database with one flop
# moved and another resized (tests/cases/frozen/make_frozen_case.tcl).
BASE_ODB = $(FLOW_RESULTS)/6_final.odb
COMPARE_FROZEN = FLOW_LIBERTY="$(FLOW_LIBERTY)" openroad -no_init -no_splash -threads 1 -exit \
    scripts/compare_frozen.tcl
FROZEN_BAD_DIR = $(CHECKS_DIR)/frozen_bad

check-frozen:
	BASE_ODB=$(BASE_ODB) REVISION_ODB=$(REVB_ODB) $(COMPARE_FROZEN)

check-frozen-bad:
	@mkdir -p $(FROZEN_BAD_DIR)
	REVISION_ODB=$(REVB_ODB) BAD_ODB=$(FROZEN_BAD_DIR)/revb_bad.odb FLOW_LIBERTY="$(FLOW_LIBERTY)" \
	    openroad -no_init -no_splash -threads 1 -exit tests/cases/frozen/make_frozen_case.tcl
	@BASE_ODB=$(BASE_ODB) REVISION_ODB=$(FROZEN_BAD_DIR)/revb_bad.odb $(COMPARE_FROZEN) \
	    > $(FROZEN_BAD_DIR)/check.log 2>&1; \
	status=$$?; cat $(FROZEN_BAD_DIR)/check.log; \
	if [ $$status -ne 1 ] || ! grep -q '^VERDICT frozen FAIL' $(FROZEN_BAD_DIR)/check.log; then \
	    echo "check-frozen-bad: the check did not fail on the bad copy (exit $$status)" >&2; exit 1; fi; \
	for reason in '^FAIL: 1 of [0-9]* flops and latches moved' '^FAIL: 1 of [0-9]* flops and latches resized'; do \
	    if ! grep -q "$$reason" $(FROZEN_BAD_DIR)/check.log; then \
	        echo "check-frozen-bad: no line '$$reason'" >&2; exit 1; fi; \
	done; \
	echo "check-frozen-bad: the moved and the resized flop were both seen, as they must be"

# FLOORPLAN AND ROUTING
# check_floorplan.tcl with FRAME_EDGE=south holds the frame stream to the
# eastern 600 um of the south edge. The revision keeps the base's floorplan,
# and its final database stands for the placed one too. It is held to the
# record of the base's placement, from which it was built. The bad input is a
# copy with one frame stream pin back on the east edge
# (tests/cases/revb_side/make_side_case.tcl).
CHECK_ROUTED_REVB = FLOW_CONFIG=$(FLOW_CONFIG) FRAME_EDGE=south FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
    PLACE_RECORD=$(FLOW_RESULTS)/3_place.inputs FLOW_SDC=$(REVB_SDC) FLOW_LIBERTY="$(FLOW_LIBERTY)" \
    openroad -no_init -exit scripts/check_floorplan.tcl
SIDE_BAD_DIR = $(CHECKS_DIR)/revb_side_bad

check-routed-revb:
	PLACED_ODB=$(REVB_ODB) ROUTED_ODB=$(REVB_ODB) $(CHECK_ROUTED_REVB)

check-routed-revb-bad:
	@mkdir -p $(SIDE_BAD_DIR)
	REVISION_ODB=$(REVB_ODB) BAD_ODB=$(SIDE_BAD_DIR)/revb_bad.odb \
	    openroad -no_init -no_splash -threads 1 -exit tests/cases/revb_side/make_side_case.tcl
	@PLACED_ODB=$(SIDE_BAD_DIR)/revb_bad.odb ROUTED_ODB=$(SIDE_BAD_DIR)/revb_bad.odb $(CHECK_ROUTED_REVB) \
	    > $(SIDE_BAD_DIR)/check.log 2>&1; \
	status=$$?; cat $(SIDE_BAD_DIR)/check.log; \
	if [ $$status -eq 0 ]; then echo "check-routed-revb-bad: the check passed a bad input" >&2; exit 1; fi; \
	if ! grep -q '^FAIL: 67 pins fs_\* on the south edge' $(SIDE_BAD_DIR)/check.log; then \
	    echo "check-routed-revb-bad: the pin side check did not fail" >&2; exit 1; fi; \
	echo "check-routed-revb-bad: the pin side check failed on the bad input, as it must"

# PROJECT CHECKS ON THE REVISION
# The same checks as on the base, on the revision's layout and netlist. The
# synthesized netlist and the scan report are the base's, since the revision
# keeps both.
revb-checks:
	$(MAKE) checks FLOW_RESULTS=$(REVB_RESULTS) CHECKS_DIR=$(CHECKS_DIR)/revb \
	    SYNTH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.rpt

# PICTURE OF THE SOUTH-EAST CORNER
revb-image: $(REVB_GDS)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/route_image.py -rd gds=$(REVB_GDS) \
	    -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd png=$(FLOW_WORK)/revb_south_east.png \
	    -rd width=1600 -rd height=720 -rd box=2900,0,3566.4,300
