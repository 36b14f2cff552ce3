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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/goulburn_fmt_128_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/goulburn_fmt_128_shift.sdc"]
