# The revision's own limits come first. The checks' settings that every
# level shares are in goulburn_fmt.common.toml.
include = ["signoff/goulburn_fmt_revb_m1.limits.toml", "signoff/goulburn_fmt_revb.limits.toml",
           "signoff/goulburn_fmt.limits.toml", "signoff/goulburn_fmt.common.toml"]

# The patched copy of the RTL, model, testbench and vectors (make eco-m1)
design = "build/eco/m1/design.json"

# The flow's work area; -D flow=DIR judges a copy of it.
[vars]
flow = "build/flow"

# Equivalence is proved against the patched RTL's own synthesis.
[files]
synth = "$flow/results/ihp-sg13g2/goulburn_fmt/m1/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/goulburn_fmt/revb_m1/6_final.odb"
gds = "$flow/results/ihp-sg13g2/goulburn_fmt/revb_m1/6_final.gds"

# FROZEN REVISION B
# Only spare cells and the five cut registers change their connections,
# which the netlist comparison holds with those names excepted. The cells,
# fill included, stay where revision B has them, and the upper layers that the
# ECO's routing holds are listed under layers.
[frozen]
start = "$flow/results/ihp-sg13g2/goulburn_fmt/revb/6_final.odb"
keep = ["base_layers", "netlist", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
except = ["spare_*", "u_frame_packer.header_beat[24]*", "u_frame_packer.header_beat[25]*",
          "u_frame_packer.header_beat[63]*", "u_apb_bridge.rdata_hold[8]*", "u_apb_bridge.rdata_hold[9]*"]
reason = "metal revision 1 changes header word 5 bit 31 and the format version in the metal layers alone"

# RESYNC RUNS
# The design's bench holds twelve runs, so the edge on the half second's
# first frame, the run of eight resyncs and the COMMIT across an abandoned
# epoch's start are a second bench of the same testbench.
[[extra_bench]]
top = "goulburn_fmt_tb"
files = ["build/eco/m1/tb/goulburn_fmt_tb.sv"]
plusargs = ["+test=pps_half", "+test=tag_reuse", "+test=commit_repeat"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/goulburn_fmt_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/goulburn_fmt_shift.sdc"]
