# The 128 MHz grade: the base's settings, with the grade's copy of the RTL
# (make grade-128) at 80,000 epochs a second and the grade's period.
GRADE_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
GRADE_COPY = $(GRADE_PROJECT_DIR)/build/grade/128

# DESIGN
export VERILOG_FILES ?= $(addprefix $(GRADE_PROJECT_DIR)/,$(shell python3 -c "import json; \
    print(' '.join(json.load(open('$(GRADE_COPY)/design.json'))['files']))"))
export VERILOG_DEFINES = -DFMT_EPOCHS_PER_SECOND=80000
export SDC_FILE ?= $(GRADE_PROJECT_DIR)/constraints/goulburn_fmt_128_flow.sdc

include $(GRADE_PROJECT_DIR)/flow/config.mk

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 7812

# FLOORPLAN
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/grade/macro_place.tcl

# CLOCK TREE
# Clock wires are estimated at the resistance of the Metal4 and Metal5 that
# the trunk is routed on, and a corner-turn channel's gates share one tap
# (run 40).
export CLOCK_WIRE_RC = 0.67E-03 1.44812E-04
export CLOCK_CHANNEL_TAPS = 1


# ROUTED ECO
# A cell on a path near the setup limit that is slower than 0.5 ns takes the
# next drive strength (flow/eco.tcl). Three fanout buffers of the word counts'
# path took 0.71 to 0.96 ns each at slow (run 48), where setup missed by
# 0.196 ns.
export ECO_SETUP_STAGE = 0.5
