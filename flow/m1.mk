# METAL REVISION 1
# A metal-only ECO (flow/m1/eco.tcl) on the final database of the base and
# on that of revision B, each in a flow variant of the same work area: m1
# and revb_m1. The patched RTL's synthesis lies in variant m1 too
# (eco/m1.mk), so only the ECO's own stages are cleared.
M1_SCRIPTS = flow/m1/eco.tcl flow/m1/held_route.tcl flow/m1/splice.tcl flow/fastroute.tcl flow/global_route_layers.tcl flow/final_report.tcl flow/layer_rc.tcl \
    flow/spef_scale.tcl \
    constraints/goulburn_fmt_func.sdc constraints/goulburn_fmt_revb_func.sdc constraints/goulburn_fmt_clocks.sdc \
    constraints/goulburn_fmt_crossings.sdc
M1_SDC_base = $(CURDIR)/constraints/goulburn_fmt_func.sdc
M1_SDC_revb = $(REVB_SDC)
M1_VARIANT_base = m1
M1_VARIANT_revb = revb_m1
# The routing method (flow/m1/eco.tcl): incremental, the signed-off one,
# lets the router move neighbours on any layer; held, a trial that is not
# signed off (run 38), keeps every net but the touched ones and the
# neighbours that it frees. A round of the held route is a scratch session
# of M1_HELD_ITERATIONS router iterations.
M1_ROUTE ?= incremental
M1_HELD_ROUNDS ?= 6
M1_HELD_ITERATIONS ?= 8
M1_ENV = M1_DIR=$(CURDIR)/flow/m1 M1_ROUTE=$(M1_ROUTE) M1_HELD_ROUNDS=$(M1_HELD_ROUNDS) \
    M1_HELD_ITERATIONS=$(M1_HELD_ITERATIONS)

.PHONY: m1 revb-m1 m1-signoff revb-m1-signoff m1-checks revb-m1-checks check-routed-m1 check-routed-revb-m1 \
	signoff-m1 signoff-revb-m1 check-splice check-splice-bad

# m1_level START: the ECO on the final database of variant START
define m1_level
$(1)_M1_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/goulburn_fmt/$(M1_VARIANT_$(1))
$(1)_M1_GDS = $$($(1)_M1_RESULTS)/6_final.gds

$$($(1)_M1_GDS): $(FLOW_WORK)/results/ihp-sg13g2/goulburn_fmt/$(1)/6_final.odb $(FLOW_FILL_CONFIG) $(M1_SCRIPTS)
	mkdir -p $$($(1)_M1_RESULTS)
	rm -f $$($(1)_M1_RESULTS)/5_* $$($(1)_M1_RESULTS)/6_*
	rm -rf $(FLOW_WORK)/logs/ihp-sg13g2/goulburn_fmt/$(M1_VARIANT_$(1))/[56]_* \
	    $(FLOW_WORK)/reports/ihp-sg13g2/goulburn_fmt/$(M1_VARIANT_$(1))
	cp $(FLOW_WORK)/results/ihp-sg13g2/goulburn_fmt/$(1)/6_final.odb $$($(1)_M1_RESULTS)/5_0_start.odb
	cp $(FLOW_WORK)/results/ihp-sg13g2/goulburn_fmt/$(1)/6_final.sdc $$($(1)_M1_RESULTS)/5_0_start.sdc
	for corner in slow fast; do \
	    cp $(FLOW_WORK)/results/ihp-sg13g2/goulburn_fmt/$(1)/6_final_$$$${corner}.spef \
	        $$($(1)_M1_RESULTS)/5_0_start_$$$${corner}.spef || exit 1; \
	done
	M1_SDC_FILE=$(M1_SDC_$(1)) $(M1_ENV) $(ORFS) FLOW_VARIANT=$(M1_VARIANT_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/m1/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_m1_eco
	$(ORFS) FLOW_VARIANT=$(M1_VARIANT_$(1)) do-6_report do-gds
	cp $$($(1)_M1_RESULTS)/6_1_fill.sdc $$($(1)_M1_RESULTS)/6_final.sdc
endef

$(eval $(call m1_level,base))
$(eval $(call m1_level,revb))

m1: $(base_M1_GDS)

revb-m1: $(revb_M1_GDS)

m1-signoff:
	signoff run signoff/goulburn_fmt_m1.toml -j 7 --out build/signoff/goulburn_fmt_m1 $(SIGNOFF_ARGS)

revb-m1-signoff:
	signoff run signoff/goulburn_fmt_revb_m1.toml -j 7 --out build/signoff/goulburn_fmt_revb_m1 $(SIGNOFF_ARGS)

# PROJECT CHECKS ON THE METAL REVISIONS
# The base's own checks and their bad inputs on each layout, with the
# patched RTL's netlist for the four-state run. The chains are the base's.
m1-checks:
	$(MAKE) checks checks-bad FLOW_RESULTS=$(base_M1_RESULTS) CHECKS_DIR=$(CHECKS_DIR)/m1 \
	    SYNTH_NETLIST=$(ECO_M1_SYNTH) SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.rpt

revb-m1-checks:
	$(MAKE) checks checks-bad FLOW_RESULTS=$(revb_M1_RESULTS) CHECKS_DIR=$(CHECKS_DIR)/revb_m1 \
	    SYNTH_NETLIST=$(ECO_M1_SYNTH) SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.rpt

# The floorplan check on each metal revision, with the spares that the ECO
# used counted as used (SPARE_ECO). Its final database stands for the placed
# one and is held to the record of the base's placement.
check-routed-m1:
	SPARE_ECO=1 FLOW_CONFIG=$(FLOW_CONFIG) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	    PLACED_ODB=$(base_M1_RESULTS)/6_final.odb ROUTED_ODB=$(base_M1_RESULTS)/6_final.odb \
	    PLACE_RECORD=$(FLOW_RESULTS)/3_place.inputs $(CHECK_FLOORPLAN_TOOL)

check-routed-revb-m1:
	SPARE_ECO=1 PLACED_ODB=$(revb_M1_RESULTS)/6_final.odb ROUTED_ODB=$(revb_M1_RESULTS)/6_final.odb \
	    $(CHECK_ROUTED_REVB)

# The held route's splice (flow/m1/splice.tcl) replays every net of the
# base's routed database from its own DEF and must give the same DEF; the
# bad case moves one point of that DEF and must fail. They stand outside
# make signoff, like the held route that they serve.
SPLICE_CHECK = openroad -no_init -no_splash -threads 1 -exit scripts/check_splice.tcl
check-splice:
	SPLICE_ODB=$(FLOW_RESULTS)/6_final.odb SPLICE_DIR=$(CHECKS_DIR)/splice $(SPLICE_CHECK)

check-splice-bad:
	rm -rf $(CHECKS_DIR)/splice_bad
	SPLICE_ODB=$(FLOW_RESULTS)/6_final.odb SPLICE_DIR=$(CHECKS_DIR)/splice_bad/good $(SPLICE_CHECK)
	python3 tests/cases/splice/make_splice_case.py $(CHECKS_DIR)/splice_bad/good/before.def \
	    $(CHECKS_DIR)/splice_bad/bad.def
	if SPLICE_ODB=$(FLOW_RESULTS)/6_final.odb SPLICE_DIR=$(CHECKS_DIR)/splice_bad/replay \
	    SPLICE_DEF=$(CHECKS_DIR)/splice_bad/bad.def $(SPLICE_CHECK); then \
	    echo "check-splice-bad: the splice check passed a changed DEF"; exit 1; \
	else echo "check-splice-bad: the splice check failed the changed DEF, as it must"; fi

signoff-m1:
	status=0; \
	for target in m1-signoff m1-checks check-routed-m1; do $(MAKE) $$target || status=1; done; \
	exit $$status

signoff-revb-m1:
	status=0; \
	for target in revb-m1-signoff revb-m1-checks check-routed-revb-m1; do $(MAKE) $$target || status=1; done; \
	exit $$status
