# The checks' settings that every level shares are in goulburn_fmt.common.toml.
include = ["signoff/goulburn_fmt.limits.toml", "signoff/goulburn_fmt.common.toml"]
design = "design.json"

# The flow's work area; -D flow=DIR judges a copy of it.
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/goulburn_fmt/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/goulburn_fmt/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/goulburn_fmt/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/goulburn_fmt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/goulburn_fmt_shift.sdc"]
