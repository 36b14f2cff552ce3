# Goulburn-FMT

Goulburn-FMT is the channelized data formatter of a geodetic VLBI station back end. It takes the two polarization streams of a polyphase filter bank, requantizes every channel sample to 2 bits against a threshold of its own, corner-turns 800-sample epochs into a double-buffered reorder memory of eight 512 x 32 SRAMs and sends each epoch, aligned to the station's 1PPS, as one 6,432-byte frame on a 64-bit AXI4-Stream. It is one flat block in IHP SG13G2 at 120 MHz, with APB access to thresholds, header fields and level counts. It ships in two revisions: the base, with the frame stream on the east edge, and revision B, made from the base's routed database by ECO, with the frame stream on the eastern 600 um of the south edge and 4.4 ns budgets on it.

![Routed layout of the base, run 26](runs/route_layout.png)

## Release 1.0

Release 1.0 hands both revisions over from run 26, `make signoff` from a clean checkout of commit 564aa52, and revision B built on its database by the same targets at commit 4f29c4d. Neither revision is signed off. In the base's sign-off 26 checks pass, setup is met in every mode and at every corner, and two load misses at the slow corner remain open (a hold buffer at 305.7 fF against 300 fF, and one macro data output at 65.28 fF against 64 fF); they stand in `signoff/pending`. A hold miss in shift at the fast corner (-0.021 ns) lay on clock gate enables that shift does not read and was removed by a correction of the shift SDC (commit 1b1f963), confirmed by a partial sign-off run on the same database; no full run has been made with it. Revision B changed no cell of the base, met its 4.4 ns budgets and ended OPEN in its sign-off, on the same two load misses.

Closed in this release: the specification, the reference model, the RTL at 16 channels, the testbench with mutants, coverage, random-start resets and the stop window of `ENABLE`, the placed and routed layout with its GDS, the clock tree within its limits, setup in every mode and at every corner, routing, antennas, IR drop, LVS, the kit's main DRC deck, revision B by ECO with its frozen-cell comparison, and the hand-off views of both revisions (`make views`, `doc/integration.rst`).

Open: the two load misses of the base and of revision B, which carries them unchanged; the density rules and the kit's extra DRC rule sets, which were not run (`signoff` leaves the extra sets out of a release over 10,000 cells); and so the `--release` runs of both revisions, which fail on them alone apart from the base's record figure that the shift correction moved (`runs/26_release.rst`).

## Targets and results

The base, from run 26 (`make signoff` from a clean checkout of 564aa52) unless a row names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| frame rate in the sustained workload | 1 frame per 1,600 cycles | 1,600 cycles (`bench_frame_cycles`) | run 26, 564aa52 |
| `fs_tready` in the sustained workload | 60% of cycles | 60% (`bench_ready_pct`) | run 26, 564aa52 |
| testbench runs | all pass | 12 of 12 in `signoff`'s bench, 6 random-start runs and the 12-channel run beside it | run 26; `make test` at 9caaad8 |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | run 26, 564aa52 |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | run 26, 564aa52 |
| cells | at most 56,000 | 27,808 at synthesis (25,872 logic cells), 36,992 standard cells placed | run 26, 564aa52 |
| die area | at most 2,616,000 um2 | 2,615,312 um2 (frozen outline, 3,566.40 x 733.32 um) | run 26, 564aa52 |
| utilization at floorplan against the frozen core | at most 55% | 52.2% | check-floorplan on run 23, 0ef71e1 |
| setup slack, every mode and corner | 0 ns or better | +0.229 ns (func slow), +3.034 ns (typical), +3.509 ns (fast); shift at least +18.0 ns | run 26, 564aa52 |
| hold slack, every mode and corner | 0 ns or better | func +0.051 ns (fast); shift -0.021 ns at fast in the full run, +0.051 ns with the corrected shift SDC | run 26; partial run at 1b1f963 |
| clock insertion delay, `clk` | at most 2.7 ns | 2.277 ns slow, 1.452 ns typical, 0.954 ns fast | `make checks` in run 26 |
| clock skew, `clk` | at most 0.6 ns | 0.505 ns slow, 0.321 ns typical, 0.228 ns fast | `make checks` in run 26 |
| slew | Liberty's and the macros' limits | no pin over | run 26, 564aa52 |
| capacitance | Liberty's and the macros' limits | 2 pins over at slow: `hold8321/X` 305.7 fF (300), `g_bank[5]` `A_DOUT[20]` 65.28 fF (64); none at typical and fast | run 26, 564aa52 |
| static IR drop | 3% per rail | 0.117% on VDD, 0.134% on VSS | run 26, 564aa52 |
| routing, antennas, LVS | clean | 0 router violations, 0 antenna violations, LVS pass | run 26, 564aa52 |
| DRC | clean | the kit's main deck: no marker; the extra rule sets and the density rules not run | run 26, 564aa52 |
| TopMetal2 | no shape | 0 shapes | `make checks` in run 26 |
| four-state outputs, scan shift | no unknown, every chain shifts | pass, pass (10 chains) | `make checks` in run 26 |
| inner channel usage at global route | no overflow | 0 overflows; 13.6%, 35.1%, 8.5%, 57.9% of the tracks on Metal2 to Metal5 | `make channel-usage` on run 26 |
| power | none set | 74.81 mW in the sustained workload at typical | run 26, 564aa52 |

Revision B, from the same database (run 26, `make revb` at 522cf6e and its sign-off at 4f29c4d).

| Target | Limit | Measured | Run, check |
|---|---|---|---|
| frame stream pins | eastern 600 um of the south edge | 67 pins, x 2,976.48 to 3,546.24 um, in the order of their registers | run 26, `check-routed-revb` |
| frame stream budgets in func | 4.4 ns in and out | judged at 4.4 ns; worst `fs_tready` path +1.790 ns typical, +2.494 ns fast, the ECO's view +0.593 ns at slow | run 26 |
| cells added, resized or moved | at most 4% of the base's | 0 of 36,992 | `signoff` frozen and goals, `make check-frozen` |
| flops, clock gates, clock buffers | unchanged | 7,784, 100 and 2,078 unchanged | `make check-frozen` |
| setup slack, every mode and corner | 0 ns or better | +0.181 ns (func slow), +1.790 ns (typical), +2.494 ns (fast); shift at least +18.0 ns | run 26 |
| hold slack, every mode and corner | 0 ns or better | +0.051 ns (fast) | run 26 |
| capacitance | Liberty's and the macros' limits | the base's 2 misses at slow, unchanged | run 26 |
| other checks | pass | 28 of `signoff`'s checks pass, among them equivalence against the base's netlist, frozen, routing, LVS and the main DRC deck; `make revb-checks` passes | run 26 |

## RTL

The RTL froze at commit 0b7cc79 with `CHANNELS` = 16. One change has been made since: the frame packer forms header beats a cycle ahead in a header register (commit bb8bac6), because run 19's sign-off report showed the failing setup paths crossing the die twice through the header select. Latency, credits and FIFO depth are unchanged. The outline is frozen at a die of 3,566.40 x 733.32 um and a core of 3,546.24 x 710.64 um.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from `signoff run signoff/goulburn_fmt.toml` and `signoff run signoff/goulburn_fmt_revb.toml` signs a revision off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

- `make test` is the test command. It runs `signoff run signoff/goulburn_fmt.toml --only lock,design,bench,mutants,coverage` beside the flow to global placement, then `signoff run --early` on the placed database, the floorplan and scan check on it (and on its bad settings, where it must fail), the 12-channel run and the random-start reset runs, each with its bad input. `.ci/run` calls it. On this machine it took 13.9 minutes from a clean checkout with an empty HOME at commit 9caaad8, beside a sign-off run.
- `make model` runs the reference model's self-test, and `make cases` regenerates the testbench's vectors and checks them against the model.
- `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco` and `make gds` run the flow's stages into `build/flow`. `make channel-usage` measures the inner channel's global-route usage by layer.
- `make signoff` rebuilds the base from a clean `build/flow` to GDS, runs `signoff run signoff/goulburn_fmt.toml` in full and the project's own checks, then builds revision B (`make revb`), runs `signoff run signoff/goulburn_fmt_revb.toml` and the checks on its layout, and compares the two databases (`make check-frozen`). The base's part took 75 minutes to GDS and 22 minutes of sign-off in run 26, and revision B's 22 minutes of ECO and 22 minutes of sign-off. It runs outside CI. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, against which later full runs are compared. `signoff run ... -D flow=DIR` judges a copy of the flow's work area.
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
- The views' timing model logs report about 490 drivers without parasitics; on run 19 they were 441 clock-tree dummy loads and the two unread address bits, and they were not examined again on run 26.
- Why the ECO's `repair_design` left the two load misses of run 26 was not found.
