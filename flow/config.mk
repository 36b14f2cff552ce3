export DESIGN_NAME = goulburn_fmt
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_DIR)/flow

# RUN CONTROL
export NUM_CORES = 8
export OR_SEED = 1

# DESIGN
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/goulburn_fmt_flow.sdc
export FLOW_SDC_FILE := $(SDC_FILE)

# LIBRARIES
SRAM_NAME = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export CORNERS = slow fast
# Wire estimates with sign-off's capacitance scale at each corner
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# SYNTHESIS
# ABC_AREA selects the script that maps for delay. The default one gives
# slower logic on this kit.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# FLOORPLAN
# The outline is frozen. It was derived from the synthesized area at 52%
# utilization and an aspect of 5 (specification, floorplan section).
export DIE_AREA = 0 0 3566.40 733.32
export CORE_AREA = 10.08 11.34 3556.32 721.98
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/blockages.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# Timing-driven global placement stays off. Measured on this design, it
# placed with +0.566 ns of setup against +0.176 ns, but pulled logic into
# the inner channel and left 7 global-route overflows there, against none
# (runs 22 and 21).
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 10
# Spare cells, after the chains are stitched (specification, spare cells)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PITCH = 230 160
export SPARE_ORIGIN = 173 80
export SPARE_CELLS = sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 \
    sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 \
    sg13g2_xnor2_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_sdfrbpq_1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_REPAIR_TNS = 20
export MAX_WIRE_LENGTH = 300
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/unit_report.tcl

# CLOCK TREE
# clock_tree.tcl builds the trunk and hands the leaves to the tree builder.
# Timing is repaired in clock_tree_repair.tcl, after the SDC is read again.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 150
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# A leaf drives at most 8 flops (about 25 fF of pins and 20 fF of wire), well
# inside an sg13g2_buf_4's limits. Branches and the builder's roots below the
# trunk get sg13g2_buf_8, at the same insertion delay as sg13g2_buf_16 on
# run 29's placement. A clock gate's buffer drives its leaves across the
# gate's whole span, up to 1 mm, and the gated leaves drive flops spread
# along it, so both are stronger; they run only while the gate is open. The
# clock gates are clustered within 150 um, in place of the tree builder's
# 833 um.
export CTS_LEAF_BUFFER = sg13g2_buf_4
export CTS_GATED_LEAF_BUFFER = sg13g2_buf_8
export CTS_TREE_BUFFER = sg13g2_buf_8
export CTS_ROOT_BUFFER = sg13g2_buf_8
export CTS_GATE_BUFFER = sg13g2_buf_16
export CTS_MACRO_DIAMETER = 150
export CTS_DUMMY_LOADS = 0
export CLOCK_MEMORY_STAGES = 4
# Leaves are balanced on the placement estimate to within CLOCK_SPREAD of the
# latest sink. Routed and extracted, the spread came out at 0.52 ns (run 19)
# and 0.705 ns (run 23) for a spread of 0.5 ns, against the 0.6 ns limit.
# A balance buffer drives one leaf buffer, so the smallest that meets the
# slew limit serves.
export CLOCK_SPREAD = 0.35
export CLOCK_BALANCE_BUFFER = sg13g2_buf_2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_repair.tcl
export HOLD_SLACK_MARGIN = 0.05
# Slew and load are repaired with margins at placement and at global route.
# On run 19 the extracted wire capacitance of long nets was up to 1.32 times
# the estimate at the 90th percentile, and the nets left over their limits
# were the long capture and address nets.
export CAP_MARGIN = 25
export SLEW_MARGIN = 20
# On run 19 setup read +0.338 ns at global route and -0.169 ns at sign-off,
# mostly on long nets rerouted by detailed routing and the ECO. The tree and
# global route repair with a margin that covers that gap.
export SETUP_SLACK_MARGIN = 0.5

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_layers.tcl
# The inner channel needed 18 extra rounds at Metal2 0.65, Metal3 0.5 and
# Metal5 0.15, and overflowed by 114 gcells once the corner turns took their
# hold-word checks. These routed the 128 MHz grade, whose channel is fuller,
# with no overflow (run 42).
export GRT_LAYER_ADJUSTMENTS = Metal2 0.6 Metal3 0.3 Metal5 0.05
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_TARGET_PF = 500
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# FINISHING
# Fill cells without decap cells, which decap.tcl places before routing.
# The platform's metal fill rules include TopMetal2, which belongs to the
# chip, so flow.mk passes a copy without it on make's command line. USE_FILL
# stays off, so no metal fill is drawn yet.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
