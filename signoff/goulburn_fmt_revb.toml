# The revision's own limits come first, because the first port entry that
# matches binds.
include = ["signoff/goulburn_fmt_revb.limits.toml", "signoff/goulburn_fmt.limits.toml",
           "signoff/goulburn_fmt.common.toml"]
design = "design.json"

# The flow's work area, which holds the base and the revb variant; -D flow=DIR
# judges a copy of it.
[vars]
flow = "build/flow"

# The RTL is the base's, so equivalence is proved against the base's
# synthesized netlist, from which the frozen database was built.
[files]
synth = "$flow/results/ihp-sg13g2/goulburn_fmt/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/goulburn_fmt/revb/6_final.odb"
gds = "$flow/results/ihp-sg13g2/goulburn_fmt/revb/6_final.gds"

# FROZEN BASE
# Kept from the base's final routed database:
# - ports: the interface is the base's, only its pins move
# - logic: the ECO adds and resizes buffers only, and registers keep their names
# - clock_tree: clock buffers, clock gates and flops keep their masters and places
# - outline: the die and core are frozen at RTL freeze
# - pins, pin_order: every pin but the frame stream's stays where the base has it
# Placement is not kept, because the new buffers take the place of fill cells.
[frozen]
start = "$flow/results/ihp-sg13g2/goulburn_fmt/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "outline", "pins", "pin_order"]
except = ["fs_*"]
reason = "revision B moves the frame stream to the eastern 600 um of the south edge"

# RESYNC RUNS
# The design's bench holds twelve runs, so the edge on the half second's
# first frame, the run of eight resyncs and the COMMIT across an abandoned
# epoch's start are a second bench of the same testbench.
[[extra_bench]]
top = "goulburn_fmt_tb"
files = ["tb/goulburn_fmt_tb.sv"]
plusargs = ["+test=pps_half", "+test=tag_reuse", "+test=commit_repeat"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/goulburn_fmt_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/goulburn_fmt_shift.sdc"]
