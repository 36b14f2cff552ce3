# 128 MHZ GRADE
# A full implementation of the grade's copy of the RTL (grade/128.mk) in the
# flow variant g128 of the same work area, with its own settings
# (flow/config_128.mk). Every stage runs through the base's targets with the
# grade's settings and variant.
GRADE_VARIANT = g128
GRADE_CONFIG = $(CURDIR)/flow/config_128.mk
GRADE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/goulburn_fmt/$(GRADE_VARIANT)
GRADE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/goulburn_fmt/$(GRADE_VARIANT)
GRADE_SYNTH = $(GRADE_RESULTS)/1_2_yosys.v
# The routed ECO runs twice. The first round's reroute and antenna diodes
# left one read-mux path at -0.187 ns and one pin over its load at sign-off
# (run 43), which the second round, on the extracted reroute, repairs.
GRADE_ECO_ROUNDS = 2
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_CONFIG=$(GRADE_CONFIG) FLOW_VARIANT=$(GRADE_VARIANT) \
    ECO_ROUNDS=$(GRADE_ECO_ROUNDS)

.PHONY: grade-synth grade-place grade-cts grade-route grade-gds early-128 grade-128-signoff signoff-128

grade-synth: $(GRADE_128_DONE)
	$(GRADE_MAKE) synth

grade-place: grade-synth
	$(GRADE_MAKE) place

grade-cts: grade-place
	$(GRADE_MAKE) cts

grade-route: grade-cts
	$(GRADE_MAKE) route

grade-gds: grade-route
	$(GRADE_MAKE) gds

early-128: grade-synth
	signoff run signoff/goulburn_fmt_128.toml --early $(GRADE_SYNTH) --out build/signoff_early_128

grade-128-signoff:
	signoff run signoff/goulburn_fmt_128.toml -j 7 --out build/signoff/goulburn_fmt_128 $(SIGNOFF_ARGS)

# The grade's sign-off and the project's own checks on its layout, every one
# run even after a miss. The checks read the grade's variant and constraints.
GRADE_CHECKS = FLOW_VARIANT=$(GRADE_VARIANT) FLOW_CONFIG=$(GRADE_CONFIG) CHECKS_DIR=$(CHECKS_DIR)/$(GRADE_VARIANT) \
    SDC_STEM=constraints/goulburn_fmt_128 CHECK_SDC=$(CURDIR)/constraints/goulburn_fmt_128_func.sdc \
    ROUTED_BAD_SED=tests/cases/routed_bad_128.sed

signoff-128:
	status=0; \
	$(MAKE) grade-128-signoff || status=1; \
	for target in checks checks-bad check-routed check-routed-bad; do \
	    $(MAKE) $$target $(GRADE_CHECKS) || status=1; \
	done; \
	exit $$status
