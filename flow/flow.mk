FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/goulburn_fmt/base
FLOW_CONFIG = $(CURDIR)/flow/config.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)
FLOW_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth floorplan place place-image cts route early check-floorplan check-floorplan-bad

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

cts route:
	@echo "$@: the clock tree and routing steps are not set up yet" >&2
	@exit 1

# CHECKS
early: place
	signoff run signoff/goulburn_fmt.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff_early

CHECK_FLOORPLAN = FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
    FLOW_SDC=$(CURDIR)/constraints/goulburn_fmt_func.sdc FLOW_LIBERTY="$(FLOW_LIBERTY)" \
    openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: place
	FLOW_CONFIG=$(FLOW_CONFIG) $(CHECK_FLOORPLAN)

# The settings in tests/cases/floorplan_bad.mk break the targets, so the check
# must fail on them.
check-floorplan-bad: place
	@if FLOW_CONFIG=$(CURDIR)/tests/cases/floorplan_bad.mk $(CHECK_FLOORPLAN); then \
	    echo "check-floorplan-bad: the check passed a bad input" >&2; exit 1; \
	else \
	    echo "check-floorplan-bad: the check failed on the bad input, as it must"; \
	fi
