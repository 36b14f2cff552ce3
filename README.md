# Goulburn-FMT

Goulburn-FMT is the channelized data formatter of a geodetic VLBI station back end. It takes the two polarization streams of a polyphase filter bank, requantizes every channel sample to 2 bits against a threshold of its own, corner-turns 800-sample epochs into a double-buffered reorder memory of eight 512 x 32 SRAMs and sends each epoch, aligned to the station's 1PPS, as one 6,432-byte frame on a 64-bit AXI4-Stream. It is one flat block in IHP SG13G2 at 120 MHz, with APB access to thresholds, header fields and level counts. It ships in two revisions: the base, with the frame stream on the east edge, and revision B, made from the base's routed database by ECO, with the frame stream on the eastern 600 um of the south edge and 4.4 ns budgets on it.

![Routed layout of the base, run 33](runs/route_layout.png)

## Release 1.2

Release 1.2 hands both revisions over again, with the block's power taken from 74.81 mW to 38.22 mW in the sustained workload at typical, against the new limit of 60 mW. The clock tree builder had put an `sg13g2_buf_16` at every leaf and branch (30 mW); its leaves, branches and gate buffers are now sized to their loads and balanced without dummy loads (`runs/30_clock_tree.rst`). 103 more clock gates stand in front of the 3,383 flops that loaded in few cycles (`runs/31_register_clocks.rst`). Decap cells (0.50 nF) go in before detailed routing, and the flow's final report times each corner at sign-off's capacitance scale.

- Run 33, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 9896886, gave SIGNOFF PASS at `goulburn_fmt` and at `goulburn_fmt_revb`, exit 0, with every own check passing and failing on its bad input (`runs/33_signoff.rst`). Its base equals that of run 32, the development build (`runs/32_release_1_2.rst`).
- Release 1.1 is commit 100567a. It was signed off by runs 28 and 29 and builds from its own checkout with `make signoff`.

Closed in this release: the power goal of both revisions, and the review findings on the weak gate of release 1.1's worst path (one-size gates on long wires are buffered at placement), on the gap between the flow's final timing and sign-off's (0.5 ns on run 29, under 1 ps on run 32's worst paths) and on decap cells. Everything closed in release 1.1 stays closed: the specification, the reference model, the RTL at 16 channels, the testbench with mutants, coverage and random-start resets, the layout, timing in every mode and at every corner, the clock tree within its limits, routing, antennas, IR drop, LVS, the kit's main DRC deck, revision B by ECO with its frozen-cell comparison, and the hand-off views of both revisions.

Not run: the density rules and the kit's extra DRC rule sets (`signoff` leaves the extra sets out of a release over 10,000 cells); the block holds no metal fill, so density is the chip's.

## Targets and results

The base, from run 33 (`make signoff` from a clean checkout of 9896886) unless a row names another run. Sign-off: SIGNOFF PASS.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| frame rate in the sustained workload | 1 frame per 1,600 cycles | 1,600 cycles (`bench_frame_cycles`) | run 33, 9896886 |
| `fs_tready` in the sustained workload | 60% of cycles | 60% (`bench_ready_pct`) | run 33, 9896886 |
| power in the sustained workload at typical | at most 60 mW | 38.22 mW (clock network 12.54, sequential 18.73, combinational 4.82, macros 2.12) | run 33, 9896886 |
| testbench runs | all pass | 12 of 12 in `signoff`'s bench, 6 random-start runs and the 12-channel run beside it | run 33; `make test` at 10529e3 |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | run 33, 9896886 |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | run 33, 9896886 |
| cells | at most 56,000 | 24,454 at synthesis (22,896 logic cells), 33,314 standard cells placed | run 33, 9896886 |
| die area | at most 2,616,000 um2 | 2,615,312 um2 (frozen outline, 3,566.40 x 733.32 um) | run 33, 9896886 |
| utilization at floorplan against the frozen core | at most 55% | 51.0% | check-floorplan in `make test` at 10529e3 |
| setup slack, every mode and corner | 0 ns or better | +0.247 ns (func slow), +2.790 ns (typical), +3.543 ns (fast); shift at least +19.1 ns | run 33, 9896886 |
| hold slack, every mode and corner | 0 ns or better | +0.008 ns (fast) in func and shift; +0.067 ns typical, +0.153 ns slow | run 33, 9896886 |
| clock insertion delay, `clk` | at most 2.7 ns | 2.342 ns slow, 1.484 ns typical, 0.921 ns fast | `make checks` in run 33 |
| clock skew, `clk` | at most 0.6 ns | 0.499 ns slow, 0.313 ns typical, 0.177 ns fast | `make checks` in run 33 |
| slew | Liberty's and the macros' limits | no pin over | run 33, 9896886 |
| capacitance | Liberty's and the macros' limits | no pin over | run 33, 9896886 |
| static IR drop | 3% per rail | 0.119% on VDD, 0.095% on VSS | run 33, 9896886 |
| routing, antennas, LVS | clean | 0 router violations, 0 antenna violations, LVS pass | run 33, 9896886 |
| DRC | clean | the kit's main deck: no marker; the extra rule sets and the density rules not run | run 33, 9896886 |
| TopMetal2 | no shape | 0 shapes | `make checks` in run 33 |
| four-state outputs, scan shift | no unknown, every chain shifts | pass, pass (10 chains) | `make checks` in run 33 |
| inner channel usage at global route | no overflow | 0 overflows; 13.5%, 35.6%, 8.4%, 57.7% of the tracks on Metal2 to Metal5 | `scripts/channel_usage.py` on run 32 |

Revision B, from run 33's base database (`make revb`, `make revb-signoff SIGNOFF_ARGS=--record` and its own checks in the same `make signoff`). Sign-off: SIGNOFF PASS.

| Target | Limit | Measured | Run, check |
|---|---|---|---|
| frame stream pins | eastern 600 um of the south edge | 67 pins on the south edge, in the order of their registers | run 33, `check-routed-revb` |
| frame stream budgets in func | 4.4 ns in and out | judged at 4.4 ns; worst `fs_tready` path +0.192 ns slow, +1.545 ns typical, +2.316 ns fast; the ECO's view +0.166 ns at slow | run 33 |
| cells added, resized or moved | at most 4% of the base's (1,332 of 33,314) | 0 (`signoff` and `make check-frozen`); no antenna diode was needed | run 33 |
| flops, clock gates, clock buffers | unchanged | unchanged (`make check-frozen`) | run 33 |
| power in the sustained workload at typical | at most 60 mW | 38.30 mW | run 33 |
| setup slack, every mode and corner | 0 ns or better | +0.192 ns (func slow), +1.545 ns (typical), +2.316 ns (fast); shift at least +19.1 ns | run 33 |
| hold slack, every mode and corner | 0 ns or better | +0.008 ns (fast) | run 33 |
| slew and capacitance | Liberty's and the macros' limits | no pin over | run 33 |
| other checks | pass | 29 of `signoff`'s checks pass, among them equivalence against the base's netlist, frozen, routing, LVS and the main DRC deck; `make revb-checks` passes | run 33 |

## RTL

The RTL froze at commit 0b7cc79 with `CHANNELS` = 16. Two changes have been made since. The frame packer forms header beats a cycle ahead in a header register (commit bb8bac6), because run 19's sign-off report showed the failing setup paths crossing the die twice through the header select. The register groups that load in few cycles hang on clock gates of their own (commit a1c3878), because release 1.1's power report in the sustained workload showed their clock pins taking most of the sequential power. Function, latency, credits and FIFO depth are unchanged. The outline is frozen at a die of 3,566.40 x 733.32 um and a core of 3,546.24 x 710.64 um.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from `signoff run signoff/goulburn_fmt.toml` and `signoff run signoff/goulburn_fmt_revb.toml` signs a revision off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

- `make test` is the test command. It runs `signoff run signoff/goulburn_fmt.toml --only lock,design,bench,mutants,coverage` beside the flow to global placement, then `signoff run --early` on the placed database, the floorplan and scan check on it (and on its bad settings, where it must fail), the 12-channel run and the random-start reset runs, each with its bad input. `.ci/run` calls it. On this machine `.ci/run` took 11.8 minutes from a clean checkout with an empty HOME at commit 10529e3, beside a flow run.
- `make model` runs the reference model's self-test, and `make cases` regenerates the testbench's vectors and checks them against the model.
- `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco` and `make gds` run the flow's stages into `build/flow`. `make channel-usage` measures the inner channel's global-route usage by layer. `make power-report POWER_STAGE=4_cts` estimates a stage's power at typical with the activity of an earlier sign-off run (`POWER_ACTIVITY`), to judge a clock tree before routing.
- `make signoff` rebuilds the base from a clean `build/flow` to GDS, runs `signoff run signoff/goulburn_fmt.toml` in full and the project's own checks, then builds revision B (`make revb`), runs `signoff run signoff/goulburn_fmt_revb.toml` and the checks on its layout, and compares the two databases (`make check-frozen`). In run 33 the base's part took 83 minutes to GDS and 24 minutes of sign-off, and revision B's 18 minutes of ECO and 20 minutes of sign-off, at 8 threads, 162 minutes in all with the own checks. It runs outside CI. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, against which later full runs are compared. `signoff run ... -D flow=DIR` judges a copy of the flow's work area.
- `make checks` runs the project's own checks on the routed layout (clock insertion and skew, four-state simulation, scan shift, TopMetal2) and `make checks-bad` shows each one failing on its bad input. `make check-routed` runs the floorplan check on the placed and routed databases, `make revb-checks` and `make check-routed-revb` the same on revision B, and `make check-frozen` compares every flop, clock gate and clock buffer of revision B with the base; each has a `-bad` target.
- `make views` builds the hand-off views of both revisions into `build/views` (GDS, abstract LEF, Liberty at three corners, netlist, SPEF at three corners, SDC of both modes), and `make check-views` reads them against the netlist.

## Documents

- `doc/specification.rst`: the design, pipeline, epochs and 1PPS, memory organization, clocks, resets, floorplan and derived sizes.
- `doc/interface.rst`: ports, frame format, registers and the outcomes where requests meet.
- `doc/integration.rst`: for chip integration, the views of both revisions, pins and sides, budgets, clock insertion, power, resets, scan and what was not checked.
- `doc/design_review.rst`: the review's findings and their covering runs.
- `doc/verification.rst`: the testbench, the vector format, what each run covers and the listed misses.
- `runs/`: the flow's run records, the layout pictures and the worst paths of each revision.

## Known limits of the checks

- DRC ran without the kit's extra rule sets and without the density rules; neither is judged.
- Two function checks stand outside `signoff`: the 12-channel run, because the mutant check builds the RTL at 16 channels whatever an extra bench defines, and the four-state check, because Verilator has two states. Six of the eight random-start reset runs also run beside it, because its bench holds twelve runs.
- Resets shorter than their specified minimum also pass the random-start runs, so those runs do not show that the minimum lengths are needed (`doc/verification.rst`).
- The views' timing model logs of release 1.1 reported 490 drivers without parasitics, 488 of them clock-tree dummy loads. Release 1.2's tree has no dummy loads.
- The ECO's `repair_design` left two nets that were over their load limit in the stage's own extracted view (run 26); such drivers are now buffered by a load split before it (`flow/eco.tcl`, run 27). A slew miss of that kind has no such step; none was left in run 33, whose worst slew is 2.413 ns against 2.507 ns.
- The worst hold path of run 33 is met by 8 ps at fast (`scan_in[2]` into a gated descriptor flop).
- The flow's power estimate before routing (`make power-report`) matches pins by name to an earlier sign-off's activity, so the gates that run 29 did not have kept the tool's default activity; only sign-off's figure is measured.
- Dynamic supply drop is not analysed. The decap cells (0.50 nF) are sized from the clock network's switched capacitance, not from a drop target.
