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
sdc = ["constraints/goulburn_fmt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/goulburn_fmt_shift.sdc"]

# FAULTS
# Each patch puts back one of the faults that the RTL was mended of, or
# lets the bridge repeat an access in every cycle of its request. The
# resync runs are an extra bench, which the bench check does not run, so
# their faults are judged by make bench-faults on a fresh build. The reset
# views need only the synthesized netlist, which the crossing check reads as
# the final one. Both builds are forced, because the copied results can be
# newer than the patched RTL.
[[fault]]
patch = "tests/cases/faults/resync_first.patch"
command = "rm -rf build/bench_faults build/bench_c12 && make bench-faults"
says = "VERDICT bench_pps_half FAIL"

[[fault]]
patch = "tests/cases/faults/hold_live.patch"
command = "rm -rf build/bench_faults build/bench_c12 && make bench-faults"
says = "VERDICT bench_tag_reuse FAIL"

[[fault]]
patch = "tests/cases/faults/armed_repeat.patch"
command = "rm -rf build/bench_faults build/bench_c12 && make bench-faults"
says = "VERDICT bench_commit_repeat FAIL"

[[fault]]
patch = "tests/cases/faults/reset_views.patch"
build = "rm -f build/flow/results/ihp-sg13g2/goulburn_fmt/base/1_* && make synth && cp build/flow/results/ihp-sg13g2/goulburn_fmt/base/1_synth.odb build/flow/results/ihp-sg13g2/goulburn_fmt/base/6_final.odb"
fails = "crossings"
