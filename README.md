# Goulburn-FMT

Goulburn-FMT is the channelized data formatter of a geodetic VLBI station back end. It takes the two polarization streams of a polyphase filter bank, requantizes every channel sample to 2 bits against a threshold of its own, corner-turns 800-sample epochs into a double-buffered reorder memory of eight 512 x 32 SRAMs and sends each epoch, aligned to the station's 1PPS, as one 6,432-byte frame on a 64-bit AXI4-Stream. It is one flat block in IHP SG13G2 at 120 MHz, with APB access to thresholds, header fields and level counts. It ships in two revisions: the base, with the frame stream on the east edge, and revision B, made from the base's routed database by ECO, with the frame stream on the eastern 600 um of the south edge and 4.4 ns budgets on it.

![Routed layout of the base, run 28](runs/route_layout.png)

## Release 1.1

Release 1.1 hands both revisions over, each signed off by `signoff`.

- The base is from run 28, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 585cf72: SIGNOFF PASS at `goulburn_fmt`, with 28 checks passing, setup +0.075 ns and hold +0.051 ns at worst, and no pin over its slew or load limit. The `--release` run on the same database also ended SIGNOFF PASS (29 checks, the record among them).
- Revision B is from the same clone. Run 28's own revision B step at 585cf72 stopped in its pin stage: an antenna diode found no free site on the base's filled database (DPL-0036). The revision's scripts were corrected at commit e7e9664, which changes only files that the revision B targets read, and `make revb`, its sign-off with `--record` and its own checks then ran on run 28's base database: SIGNOFF PASS at `goulburn_fmt_revb`, with 29 checks passing, no cell of the base resized or moved (one antenna diode added), and setup +0.076 ns at worst. Its `--release` run also ended SIGNOFF PASS (30 checks).

Run 29, `make signoff SIGNOFF_ARGS=--record` of both revisions from a clean checkout of e7e9664, then gave the same two SIGNOFF PASS verdicts, the same figures (its `runs/signoff.csv` equals run 28's byte for byte) and exit 0 with every own check passing (`runs/29_signoff.rst`).

Closed in this release: the specification, the reference model, the RTL at 16 channels, the testbench with mutants, coverage, random-start resets and the stop window of `ENABLE`, the placed and routed layout with its GDS, timing in every mode and at every corner, slew and load limits, the clock tree within its limits, routing, antennas, IR drop, LVS, the kit's main DRC deck, revision B by ECO with its frozen-cell comparison, and the hand-off views of both revisions (`make views`, `doc/integration.rst`).

Not run: the density rules and the kit's extra DRC rule sets (`signoff` leaves the extra sets out of a release over 10,000 cells); the block holds no metal fill, so density is the chip's.

Release 1.0 handed both revisions over from run 26 without sign-off, on two load misses (`runs/26_release.rst`).

## Targets and results

The base, from run 28 (`make signoff` from a clean checkout of 585cf72) unless a row names another run. Sign-off: SIGNOFF PASS.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| frame rate in the sustained workload | 1 frame per 1,600 cycles | 1,600 cycles (`bench_frame_cycles`) | run 28, 585cf72 |
| `fs_tready` in the sustained workload | 60% of cycles | 60% (`bench_ready_pct`) | run 28, 585cf72 |
| testbench runs | all pass | 12 of 12 in `signoff`'s bench, 6 random-start runs and the 12-channel run beside it | run 28; `make test` at 6fcf1e2 |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | run 28, 585cf72 |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | run 28, 585cf72 |
| cells | at most 56,000 | 27,808 at synthesis (25,872 logic cells), 36,988 standard cells placed | run 28, 585cf72 |
| die area | at most 2,616,000 um2 | 2,615,312 um2 (frozen outline, 3,566.40 x 733.32 um) | run 28, 585cf72 |
| utilization at floorplan against the frozen core | at most 55% | 52.2% | check-floorplan on run 23, 0ef71e1 |
| setup slack, every mode and corner | 0 ns or better | +0.075 ns (func slow), +3.034 ns (typical), +3.509 ns (fast); shift at least +18.0 ns | run 28, 585cf72 |
| hold slack, every mode and corner | 0 ns or better | +0.051 ns (fast) in func and shift; +0.099 ns typical, +0.145 ns slow | run 28, 585cf72 |
| clock insertion delay, `clk` | at most 2.7 ns | 2.276 ns slow, 1.451 ns typical, 0.954 ns fast | `make checks` in run 28 |
| clock skew, `clk` | at most 0.6 ns | 0.504 ns slow, 0.320 ns typical, 0.228 ns fast | `make checks` in run 28 |
| slew | Liberty's and the macros' limits | no pin over | run 28, 585cf72 |
| capacitance | Liberty's and the macros' limits | no pin over | run 28, 585cf72 |
| static IR drop | 3% per rail | 0.117% on VDD, 0.134% on VSS | run 28, 585cf72 |
| routing, antennas, LVS | clean | 0 router violations, 0 antenna violations, LVS pass | run 28, 585cf72 |
| DRC | clean | the kit's main deck: no marker; the extra rule sets and the density rules not run | run 28, 585cf72 |
| TopMetal2 | no shape | 0 shapes | `make checks` in run 28 |
| four-state outputs, scan shift | no unknown, every chain shifts | pass, pass (10 chains) | `make checks` in run 28 |
| inner channel usage at global route | no overflow | 0 overflows; 13.6%, 35.1%, 8.5%, 57.9% of the tracks on Metal2 to Metal5 | `scripts/channel_usage.py` on run 28 |
| power | none set | 74.81 mW in the sustained workload at typical | run 28, 585cf72 |

Revision B, from run 28's base database (`make revb`, `make revb-signoff SIGNOFF_ARGS=--record` and its own checks at e7e9664). Sign-off: SIGNOFF PASS.

| Target | Limit | Measured | Run, check |
|---|---|---|---|
| frame stream pins | eastern 600 um of the south edge | 67 pins, x 2,976.48 to 3,546.24 um, in the order of their registers | run 28, `check-routed-revb` |
| frame stream budgets in func | 4.4 ns in and out | judged at 4.4 ns; worst `fs_tready` path +1.791 ns typical, +2.495 ns fast, the ECO's view +0.595 ns at slow | run 28 |
| cells added, resized or moved | at most 4% of the base's | `signoff`: 0 of 36,988 (it counts no antenna diode or fill cell); `make check-frozen`: 1 added (the antenna diode `ANTENNA_66` beside the `fs_tready` port buffer), 0.003% | run 28 |
| flops, clock gates, clock buffers | unchanged | 7,784, 100 and 2,078 unchanged | run 28, `make check-frozen` |
| setup slack, every mode and corner | 0 ns or better | +0.076 ns (func slow), +1.791 ns (typical), +2.495 ns (fast); shift at least +18.0 ns | run 28 |
| hold slack, every mode and corner | 0 ns or better | +0.051 ns (fast) | run 28 |
| slew and capacitance | Liberty's and the macros' limits | no pin over | run 28 |
| other checks | pass | 29 of `signoff`'s checks pass, among them equivalence against the base's netlist, frozen, routing, LVS and the main DRC deck; `make revb-checks` passes | run 28 |

## RTL

The RTL froze at commit 0b7cc79 with `CHANNELS` = 16. One change has been made since: the frame packer forms header beats a cycle ahead in a header register (commit bb8bac6), because run 19's sign-off report showed the failing setup paths crossing the die twice through the header select. Latency, credits and FIFO depth are unchanged. The outline is frozen at a die of 3,566.40 x 733.32 um and a core of 3,546.24 x 710.64 um.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from `signoff run signoff/goulburn_fmt.toml` and `signoff run signoff/goulburn_fmt_revb.toml` signs a revision off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

- `make test` is the test command. It runs `signoff run signoff/goulburn_fmt.toml --only lock,design,bench,mutants,coverage` beside the flow to global placement, then `signoff run --early` on the placed database, the floorplan and scan check on it (and on its bad settings, where it must fail), the 12-channel run and the random-start reset runs, each with its bad input. `.ci/run` calls it. On this machine it took 12.2 minutes from a clean checkout with an empty HOME at commit 6fcf1e2, beside a flow run.
- `make model` runs the reference model's self-test, and `make cases` regenerates the testbench's vectors and checks them against the model.
- `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco` and `make gds` run the flow's stages into `build/flow`. `make channel-usage` measures the inner channel's global-route usage by layer. `make power-report POWER_STAGE=4_cts` estimates a stage's power at typical with the activity of an earlier sign-off run (`POWER_ACTIVITY`), to judge a clock tree before routing.
- `make signoff` rebuilds the base from a clean `build/flow` to GDS, runs `signoff run signoff/goulburn_fmt.toml` in full and the project's own checks, then builds revision B (`make revb`), runs `signoff run signoff/goulburn_fmt_revb.toml` and the checks on its layout, and compares the two databases (`make check-frozen`). In run 28 the base's part took 76 minutes to GDS and 20.5 minutes of sign-off, and revision B's 24 minutes of ECO and 19.5 minutes of sign-off, at 8 threads. It runs outside CI. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, against which later full runs are compared. `signoff run ... -D flow=DIR` judges a copy of the flow's work area.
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
- The views' timing model logs report 490 drivers without parasitics. On run 26's base database all 490 drive nothing: 488 clock-tree dummy loads (`clkload*`, outputs unconnected) and `apb_paddr[1:0]`, which the block does not read. Run 28's logs report the same count; they were not listed again.
- The ECO's `repair_design` left two nets that were over their load limit in the stage's own extracted view (run 26); such drivers are now buffered by a load split before it (`flow/eco.tcl`, run 27). A slew miss of that kind has no such step; none was left in run 28.
