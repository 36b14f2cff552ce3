# The grade's own limits, and the checks' settings that every level shares
include = ["signoff/goulburn_fmt_128.limits.toml", "signoff/goulburn_fmt.common.toml"]

# The grade's copy of the RTL, model, testbench and vectors (make grade-128)
design = "build/grade/128/design.json"

# The flow's work area; -D flow=DIR judges a copy of it.
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/goulburn_fmt/g128/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/goulburn_fmt/g128/6_final.odb"
gds = "$flow/results/ihp-sg13g2/goulburn_fmt/g128/6_final.gds"

# RESYNC RUNS
# The design's bench holds twelve runs, so the edge on the half second's
# first frame, the run of eight resyncs and the COMMIT across an abandoned
# epoch's start are a second bench of the same testbench.
[[extra_bench]]
top = "goulburn_fmt_tb"
files = ["build/grade/128/tb/goulburn_fmt_tb.sv"]
plusargs = ["+test=pps_half", "+test=tag_reuse", "+test=commit_repeat"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/goulburn_fmt_128_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/goulburn_fmt_128_shift.sdc"]
