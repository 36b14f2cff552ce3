# HAND-OFF VIEWS
# One set for each revision in VIEWS_DIR/REVISION, from the revision's final
# database in FLOW_WORK: the base, revision B, the metal revisions m1 and
# revb_m1, and the 128 MHz grade g128. The base's comes from make gds and the
# grade's from make grade-gds, and a missing one stops make. The others are
# remade by their ECO rules when they are older than their start or the ECO
# scripts. Run without -j, since each OpenROAD
# session already takes VIEWS_THREADS.
VIEWS_DIR ?= build/views
REVISIONS ?= base revb m1 revb_m1 g128
VIEWS_THREADS ?= 2
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_PYTHON ?= $(PYTHON_EXE)

# Mode SDCs and frame stream edge by revision. Revision B keeps the base's
# shift constraints unless it has its own.
VIEWS_SDC_func_base = constraints/goulburn_fmt_func.sdc
VIEWS_SDC_shift_base = constraints/goulburn_fmt_shift.sdc
VIEWS_SDC_func_revb = constraints/goulburn_fmt_revb_func.sdc
VIEWS_SDC_shift_revb = $(firstword $(wildcard constraints/goulburn_fmt_revb_shift.sdc) constraints/goulburn_fmt_shift.sdc)
VIEWS_SDC_func_m1 = $(VIEWS_SDC_func_base)
VIEWS_SDC_shift_m1 = $(VIEWS_SDC_shift_base)
VIEWS_SDC_func_revb_m1 = $(VIEWS_SDC_func_revb)
VIEWS_SDC_shift_revb_m1 = $(VIEWS_SDC_shift_revb)
VIEWS_SDC_func_g128 = constraints/goulburn_fmt_128_func.sdc
VIEWS_SDC_shift_g128 = constraints/goulburn_fmt_128_shift.sdc
VIEWS_FRAME_SIDE_base = east
VIEWS_FRAME_SIDE_revb = south
VIEWS_FRAME_SIDE_m1 = east
VIEWS_FRAME_SIDE_revb_m1 = south
VIEWS_FRAME_SIDE_g128 = east

.PHONY: views check-views check-views-bad $(addprefix views-,$(REVISIONS)) $(addprefix check-views-,$(REVISIONS))

views: $(addprefix views-,$(REVISIONS))

# views_revision REVISION
define views_revision
$(1)_VIEWS = $(VIEWS_DIR)/$(1)
$(1)_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/goulburn_fmt/$(1)/6_final
$(1)_LIBERTY = $$(foreach corner,$(VIEWS_CORNERS),$$($(1)_VIEWS)/goulburn_fmt_$$(corner).lib)
$(1)_SPEF = $$(foreach corner,$(VIEWS_CORNERS),$$($(1)_VIEWS)/goulburn_fmt_$$(corner).spef)
$(1)_SDC = $$(foreach mode,$(VIEWS_MODES),$$($(1)_VIEWS)/goulburn_fmt_$$(mode).sdc)
$(1)_MODEL_SDC = $$($(1)_VIEWS)/work/goulburn_fmt_func_models.sdc

views-$(1): $$($(1)_VIEWS)/goulburn_fmt.gds $$($(1)_VIEWS)/goulburn_fmt.v $$($(1)_VIEWS)/goulburn_fmt.lef \
	$$($(1)_LIBERTY) $$($(1)_SPEF) $$($(1)_SDC)

# LAYOUT AND NETLIST
$$($(1)_VIEWS)/goulburn_fmt.gds: $$($(1)_FINAL).gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$$($(1)_VIEWS)/goulburn_fmt.v: $$($(1)_FINAL).v
	@mkdir -p $$(dir $$@)
	cp $$< $$@

# ABSTRACT
$$($(1)_VIEWS)/goulburn_fmt.lef: $$($(1)_FINAL).odb flow/views/abstract.tcl
	@mkdir -p $$($(1)_VIEWS)/logs
	ODB=$$< LEF=$$@ $(VIEWS_OPENROAD) flow/views/abstract.tcl > $$($(1)_VIEWS)/logs/abstract.log 2>&1 || \
	    { tail -20 $$($(1)_VIEWS)/logs/abstract.log; rm -f $$@; exit 1; }

# PARASITICS
$$($(1)_SPEF) &: $$($(1)_FINAL).odb flow/views/extract.tcl flow/spef_scale.tcl
	@mkdir -p $$($(1)_VIEWS)/logs
	ODB=$$< SPEF_DIR=$$($(1)_VIEWS) $(VIEWS_OPENROAD) flow/views/extract.tcl > $$($(1)_VIEWS)/logs/extract.log 2>&1 || \
	    { tail -20 $$($(1)_VIEWS)/logs/extract.log; rm -f $$($(1)_SPEF); exit 1; }

# CONSTRAINTS
# The mode SDCs are flattened, so that they stand without constraints/.
# They still source the sign-off command's sdc.tcl for at_mean_arrival.
$$($(1)_VIEWS)/goulburn_fmt_func.sdc: $$(VIEWS_SDC_func_$(1)) $$(wildcard constraints/*.sdc) flow/views/flatten_sdc.py
	python3 flow/views/flatten_sdc.py $$< $$@

$$($(1)_VIEWS)/goulburn_fmt_shift.sdc: $$(VIEWS_SDC_shift_$(1)) $$(wildcard constraints/*.sdc) flow/views/flatten_sdc.py
	python3 flow/views/flatten_sdc.py $$< $$@

# The timing models are written without set_driving_cell, which the model
# would count into every arc (about 55 ps on the clock tree path at slow).
$$($(1)_MODEL_SDC): $$(VIEWS_SDC_func_$(1)) $$(wildcard constraints/*.sdc) flow/views/flatten_sdc.py
	python3 flow/views/flatten_sdc.py --drop set_driving_cell $$< $$@

# TIMING MODELS
# One OpenROAD session for each corner.
$$($(1)_LIBERTY): $$($(1)_VIEWS)/goulburn_fmt_%.lib: $$($(1)_VIEWS)/goulburn_fmt_%.spef $$($(1)_FINAL).odb \
	$$($(1)_MODEL_SDC) flow/views/timing_model.tcl
	@mkdir -p $$($(1)_VIEWS)/logs
	CORNER=$$* ODB=$$($(1)_FINAL).odb SPEF=$$< SDC=$$($(1)_MODEL_SDC) LIBERTY=$$@ \
	    $(VIEWS_OPENROAD) flow/views/timing_model.tcl > $$($(1)_VIEWS)/logs/timing_model_$$*.log 2>&1 || \
	    { tail -20 $$($(1)_VIEWS)/logs/timing_model_$$*.log; rm -f $$@; exit 1; }
	@grep '^views: ' $$($(1)_VIEWS)/logs/timing_model_$$*.log
	@test -s $$@ || { echo "views: $$@ was not written" >&2; exit 1; }
endef

$(foreach revision,$(REVISIONS),$(eval $(call views_revision,$(revision))))

# CHECKS
# Every view is there, each Liberty and the LEF carry every port of the
# netlist, each corner has one SPEF at its capacitance scale, and OpenROAD
# reads the abstract and the models.
define views_check
check-views-$(1): views-$(1)
	@mkdir -p $(VIEWS_DIR)/$(1)/logs
	@$(VIEWS_PYTHON) flow/views/check_views.py $(VIEWS_DIR)/$(1) --revision $(1) \
	    --frame-side $(VIEWS_FRAME_SIDE_$(1)) > $(VIEWS_DIR)/$(1)/logs/check.log 2>&1; \
	    status=$$$$?; cat $(VIEWS_DIR)/$(1)/logs/check.log; exit $$$$status
endef

$(foreach revision,$(REVISIONS),$(eval $(call views_check,$(revision))))

check-views: $(addprefix check-views-,$(REVISIONS))

# tests/cases/views_bad/make_bad_views.sh copies the first revision's views
# with one fault each, and the check must fail on every copy for its reason.
# In the case frame_side the files are good and the check expects the frame
# stream on the other revision's edge.
VIEWS_BAD_DIR = $(VIEWS_DIR)/bad
VIEWS_BAD_SOURCE = $(VIEWS_DIR)/$(firstword $(REVISIONS))
VIEWS_BAD_SIDE = $(VIEWS_FRAME_SIDE_$(firstword $(REVISIONS)))
VIEWS_BAD_OTHER_SIDE = $(if $(filter east,$(VIEWS_BAD_SIDE)),south,east)
VIEWS_BAD_CASES = missing_spef:'one SPEF for each' lef_pin:'goulburn_fmt.lef lacks 1 pins' \
	liberty_port:'goulburn_fmt_typical.lib lacks 1 ports' liberty_corner:'goulburn_fmt_fast.lib is at 1.08 V' \
	frame_side:'^FAIL: fs_.* expected the'

check-views-bad: views-$(firstword $(REVISIONS))
	@status=0; for entry in $(VIEWS_BAD_CASES); do \
	    case=$${entry%%:*}; reason=$${entry#*:}; side=$(VIEWS_BAD_SIDE); \
	    if [ $$case = frame_side ]; then side=$(VIEWS_BAD_OTHER_SIDE); fi; \
	    tests/cases/views_bad/make_bad_views.sh $(VIEWS_BAD_SOURCE) $(VIEWS_BAD_DIR)/$$case $$case || { status=1; continue; }; \
	    $(VIEWS_PYTHON) flow/views/check_views.py $(VIEWS_BAD_DIR)/$$case --revision bad_$$case \
	        --frame-side $$side > $(VIEWS_BAD_DIR)/$$case.log 2>&1; result=$$?; \
	    grep -E '^(FAIL|VERDICT)' $(VIEWS_BAD_DIR)/$$case.log; \
	    if [ $$result -eq 1 ] && grep -q '^VERDICT .*FAIL' $(VIEWS_BAD_DIR)/$$case.log && \
	        grep -q "$$reason" $(VIEWS_BAD_DIR)/$$case.log; then \
	        echo "check-views-bad: $$case failed for its reason, as it must"; \
	    else \
	        echo "check-views-bad: $$case was not caught (exit $$result, no '$$reason'), see $(VIEWS_BAD_DIR)/$$case.log" >&2; \
	        status=1; \
	    fi; \
	done; exit $$status
