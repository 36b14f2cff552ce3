# Goulburn-FMT

Goulburn-FMT is the channelized data formatter of a geodetic VLBI station back end. It takes the two polarization streams of a polyphase filter bank, requantizes every channel sample to 2 bits against a threshold of its own, corner-turns 800-sample epochs into a double-buffered reorder memory of eight 512 x 32 SRAMs and sends each epoch, aligned to the station's 1PPS, as one 6,432-byte frame on a 64-bit AXI4-Stream. It is one flat block in IHP SG13G2 at 120 MHz, with APB access to thresholds, header fields and level counts. It ships in two floorplans: the base, with the frame stream on the east edge, and revision B, made from the base's routed database by ECO, with the frame stream on the eastern 600 um of the south edge and 4.4 ns budgets on it. Each also ships as metal revision 1, a metal-only ECO from the base's spare cells that sends header format version 2. A 128 MHz speed grade of the base floorplan, a mask set of its own, sends format version 2 too.

## Release 1.4

Release 1.4 mends three faults of the RTL and lays every level out again from the mended RTL. It also adds a 128 MHz speed grade, `goulburn_fmt_128`, for stations whose filter bank samples at 2,048 MS/s (64 MS/s a channel).

- The mend (commits 1e9117d, 7fa6523 and 5574696, `runs/45_rtl_mend.rst`). A resync whose edge falls on the first bank frame of epoch 37,500 steps the seconds count, as the specification states. A corner-turn hold word whose buffer has been taken again is dropped at the next edge, so no word of an abandoned epoch reaches its buffer once the buffer is taken again. Each side of the APB bridge sees the other side's reset as a level through a two-register synchronizer that only its own reset clears, and the request and the acknowledge rise a cycle after the holds that they qualify, so a reset of either domain cannot split an access. `signoff`'s fault check plants each fault and sees it caught, by the resync runs `pps_half` and `tag_reuse` and by the crossing check.
- The layout. The base's global route takes the grade's adjustments (`runs/46_mended_base_route.rst`), and its ECO upsizes clock leaves wider than 350 um (`runs/47_signoff.rst`). Revision B and both metal revisions are made from it by the ECO scripts and patches of release 1.3. Metal revision 1's patch has a spare `sg13g2_buf_8` half way along each of its two long runs to header bit 63, which keeps both within the antenna ratio (`runs/49_m1_half_way.rst`). The held route of run 38 (`M1_ROUTE=held`, `make check-splice`) stays outside the build and CI. It ran at commit 20a079c on run 36's databases and has not been run on this release's.
- The 128 MHz grade is a new mask set in the base's outline, macro plan and pin plan, with the frame stream on the east edge. Its RTL is the mended RTL with metal revision 1's patches in a copy (`make grade-128`, `build/grade/128`) at 80,000 epochs a second, so it sends header format version 2 (`doc/specification.rst`, "128 MHz grade"). It is a full implementation in the flow variant `g128` (`flow/config_128.mk`, `flow/grade.mk`), with the capture registers placed at their macro pins (runs 39 to 44). Its routed ECO gives cells slower than 0.5 ns on paths near the setup limit the next drive strength (`runs/50_grade_slow_stages.rst`).
- The testbench's extra runs add `commit_repeat`, a `COMMIT` whose request spans the epoch start that takes it, which catches a bridge that carries an access out more than once.
- Release 1.4 is commit 4d53c29, signed off by run 51: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 4d53c29 beside the working checkout ended with exit 0 after 184 minutes, with SIGNOFF PASS at `goulburn_fmt` (29 checks, the fault check among them), `goulburn_fmt_revb`, `goulburn_fmt_m1`, `goulburn_fmt_revb_m1` (30 each) and `goulburn_fmt_128` (29), and with every own check passing on each layout and failing on its bad input (`runs/51_signoff.rst`). The lock was compared by the sign-off of every level but the base, which ended before the clone could reach it. `signoff run signoff/goulburn_fmt.toml --only lock` in the same clone afterwards passed. `runs/signoff.csv` is the file that run 51 wrote. Commit 4cbb584 (runs 47 and 48) signed off the base and revision B only.
- Release 1.3 is commit a322fe8 (run 37), release 1.2 is commit ab70077 (run 33) and release 1.1 is commit 100567a. Each builds from its own checkout with `make signoff`.

![Routed layout of the base, run 47 (run 51's DEF is equal)](runs/route_layout.png)

![Routed layout of the 128 MHz grade, run 51](runs/g128_route_layout.png)

## Release 1.3

Release 1.3 puts spare cells into the base and makes the first late change as a metal-only ECO on the routed databases of both revisions. The change, metal revision 1, adds the invalid flag in header word 5 bit 31 and raises the format version to 2 (`doc/interface.rst`), so the block now ships as four levels: the base and revision B as before (format version 1), and `goulburn_fmt_m1` and `goulburn_fmt_revb_m1`, which keep their base layers (format version 2).

- 660 spare cells (1.9% of the 34,226 placed cells) stand in 44 clusters of 15 on a 230 x 160 um grid over the standard-cell rows, each with its four tie cells (`flow/spares.tcl`, the specification's "Spare cells"). No row is more than 225 um from a cluster. The floorplan check in CI holds the placed design to the plan.
- The RTL, model and testbench change are patches in `eco/m1/` that make applies to a copy in `build/eco/m1`, whose vectors are regenerated from the patched model. The frozen design's files build the base and revision B as before.
- `flow/m1/eco.tcl` cuts the D nets of five registers and drives them from 27 spares on either revision, found by query, with no cell added, removed, resized or moved. It reroutes only the touched nets. The router also moves neighbours to clear its own violations, so Metal1 to Metal5 and Via1 to Via4 change and TopVia1 and TopMetal1 are held (`runs/34_first_spare_grid.rst`). A held route that would keep Metal4 and up was tried after the release run and did not close (`runs/38_held_route.rst`).
- Release 1.3 is commit a322fe8, signed off by run 37: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of a322fe8 beside the working checkout ended with exit 0 after 180 minutes, with SIGNOFF PASS at `goulburn_fmt`, `goulburn_fmt_revb`, `goulburn_fmt_m1` and `goulburn_fmt_revb_m1`, the lock checked in the same run, and the own checks passing on each layout and failing on their bad inputs (`runs/37_signoff.rst`). `runs/signoff.csv` is the file that it wrote; it equals run 36's, and the two runs' final DEFs of the base and revision B are equal byte for byte, so the figures below, taken from run 36, are run 37's too. Run 36 (5c96a23) ended with exit 1 only because `check-frozen-bad`'s generator chose a dont_touch spare flop (`runs/36_signoff.rst`); run 35, the development build, decided the spares' supply fix and the final patch (`runs/35_release_1_3.rst`).
- `make views check-views` built and checked the hand-off views of all four levels on run 37's databases.
- Release 1.2 is commit ab70077 (signed off by run 33 at 9896886) and release 1.1 is commit 100567a. Each builds from its own checkout with `make signoff`.

## Targets and results

The base, from run 51 (the release run, `runs/51_signoff.rst`), whose final DEF equals run 51's: `signoff run signoff/goulburn_fmt.toml --record` ended SIGNOFF PASS (29 checks, the fault check among them, and the lock passed on its own in the same clone), and `make checks checks-bad check-routed check-routed-bad` passed, with every bad input failing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| frame rate in the sustained workload | 1 frame per 1,600 cycles | 1,600 cycles (`bench_frame_cycles`) | run 51 |
| `fs_tready` in the sustained workload | 60% of cycles | 60% (`bench_ready_pct`) | run 51 |
| power in the sustained workload at typical | at most 60 mW | 38.16 mW (clock network 12.30, sequential 18.70, combinational 5.03, macros 2.13) | run 51 |
| testbench runs | all pass | 12 of 12 in `signoff`'s bench, the runs `pps_half`, `tag_reuse` and `commit_repeat` in its extra bench, 6 random-start runs, the 12-channel runs and `make bench-faults` beside it | run 51; `make test` |
| faults put back | each caught | 4 of 4 (`signoff`'s fault check) | run 51 |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (28 of 30 by the design's own bench alone) | run 51 |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | run 51 |
| cells | at most 56,000 | 24,864 at synthesis (23,298 logic cells), 34,530 standard cells placed | run 51 |
| spare cells | about 2% in clusters on a grid | 660 in 44 clusters of 15 (2.13% of the 31,017 standard cells that the check counts), every row within 225 um of a cluster | `check-routed`, run 51 |
| die area | at most 2,616,000 um2 | 2,615,312 um2 (frozen outline, 3,566.40 x 733.32 um) | run 51 |
| utilization at floorplan against the frozen core | at most 55% | 51.17% | `check-routed`, run 51 |
| setup slack, every mode and corner | 0 ns or better | +0.176 ns (func slow, `u_read_issue.mark_pair` to `beat_data[6]`), +2.934 ns (typical), +3.672 ns (fast); shift at least +19.03 ns | run 51 |
| hold slack, every mode and corner | 0 ns or better | +0.053 ns (fast, bank 2 write data into bank 3's `A_DIN[19]`) in func and shift; +0.107 ns typical, +0.211 ns slow | run 51 |
| clock insertion delay, `clk` | at most 2.7 ns | 2.171 ns slow, 1.373 ns typical, 0.862 ns fast | `make checks` in run 51 |
| clock skew, `clk` | at most 0.6 ns | 0.478 ns slow, 0.309 ns typical, 0.201 ns fast | `make checks` in run 51 |
| slew and capacitance | Liberty's and the macros' limits; clock slew 150 ps at typical | no pin over; clock slew 130.6 ps | run 51 |
| static IR drop | 3% per rail | 0.085% on VDD (1.02 mV), 0.072% on VSS (0.86 mV) | run 51 |
| routing, antennas, LVS | clean | 0 router violations, 0 antenna violations, LVS pass | run 51 |
| DRC | clean | the kit's main deck: no marker; the extra rule sets and the density rules not run | run 51 |
| TopMetal2 | no shape | 0 shapes | `make checks` in run 51 |
| four-state outputs, scan shift | no unknown, every chain shifts | pass, pass (10 chains) | `make checks` in run 51 |

Revision B, from run 51's base database, with a final DEF equal to run 47's (`make revb`, then `signoff run signoff/goulburn_fmt_revb.toml --record` and its own checks). Sign-off: SIGNOFF PASS (30 checks).

| Target | Limit | Measured | Run, check |
|---|---|---|---|
| frame stream pins | eastern 600 um of the south edge | 67 pins on the south edge, in the order of their registers | run 51, `check-routed-revb` |
| frame stream budgets in func | 4.4 ns in and out | judged at 4.4 ns; worst `fs_tready` path +1.714 ns typical, +2.461 ns fast, worst output +2.285 ns slow | run 51 |
| cells added, resized or moved | at most 1,369 (4% of release 1.3's 34,226; 4% of this base's 34,530 is 1,381) | 0 in `signoff`'s frozen check; `make check-frozen` counts 1 added cell, the antenna diode `ANTENNA_56`; 98 nets rerouted | run 51 |
| flops, clock gates, clock buffers | unchanged | unchanged (`frozen`: ports, logic and clock tree, 0 changes) | run 51 |
| power in the sustained workload at typical | at most 60 mW | 38.23 mW | run 51 |
| setup slack, every mode and corner | 0 ns or better | +0.178 ns (func slow, the base's read issue path), +1.714 ns (typical), +2.461 ns (fast) | run 51 |
| hold slack, every mode and corner | 0 ns or better | +0.052 ns (fast) | run 51 |
| slew and capacitance | Liberty's and the macros' limits | no pin over | run 51 |
| other checks | pass | 30 of `signoff`'s checks pass, among them the lock, equivalence against the base's netlist, frozen, routing, LVS and the main DRC deck; `make revb-checks`, `check-frozen` and `check-routed-revb` pass, and their bad inputs fail | run 51 |

The metal revisions, from run 51 (`make m1` on its base and `make revb-m1` on its revision B, then each level's `signoff run --record` and own checks). Both ended SIGNOFF PASS (30 checks). `goulburn_fmt_revb_m1` ends setup at slow at +0.153 ns, draws 38.24 mW and has 105 nets rerouted; its other figures are those of the base's metal revision below.

| Target | Limit | `goulburn_fmt_m1` (on the base) |
|---|---|---|
| header change | word 5 bit 31 invalid flag, format version 2 | `equiv` against the patched RTL's synthesis (100 of 100 outputs, 7,789 registers) and `rtl` against the patched RTL pass |
| bench on the patched RTL | all pass; one frame per 1,600 cycles at 60% ready | 12 of 12 and the extra runs, 1,600 cycles, 60% |
| mutants, coverage on the patched RTL | 26 of 30 and 14 of 20; 90% | 29 of 30 and 20 of 20; 100% lines, 99.6% branches |
| spares used | from the base's 660 | 29 (28 gates and one tap buffer), 77 nets touched |
| cells added, removed, resized or moved | 0 | 0, 0, 0, 0 (`frozen`, 114 nets rerouted) |
| layers | TopVia1 and TopMetal1 held | held (`frozen`); Metal1 to Metal5 change |
| antennas | no net over its ratio | 0 nets over, with no jumper round |
| setup slack, every mode and corner | 0 ns or better | +0.163 ns (func slow, the base's read issue path), +2.934 ns (typical), +3.672 ns (fast) |
| hold slack, every mode and corner | 0 ns or better | +0.053 ns (fast) |
| power in the sustained workload at typical | at most 60 mW | 38.17 mW |
| routing, LVS, DRC, IR drop | clean, 3% | 0 router violations, LVS and the main DRC deck pass, 0.085% |

The 128 MHz grade, from run 51 (the grade's branch: `make grade-gds` and `make signoff-128`). Sign-off: SIGNOFF PASS (29 checks, the lock among them).

| Target | Limit | `goulburn_fmt_128` | Run, check |
|---|---|---|---|
| frame rate and `fs_tready` in the sustained workload at 7.8125 ns | 1 frame per 1,600 cycles, 60% | 1,600 cycles, 60% | run 51 |
| power in the sustained workload at typical | at most 60 mW | 41.21 mW (clock network 13.80, sequential 20.09, combinational 5.07, macros 2.26) | run 51 |
| bench, mutants, coverage on the grade's copy | all pass; 26 of 30 and 14 of 20; 90% | 12 of 12 runs and the extra runs; 29 of 30 and 20 of 20; 100% lines, 99.6% branches | run 51 |
| cells | at most 56,000 | 24,893 at synthesis, 23,328 logic cells, 34,552 placed | run 51 |
| die area | 2,616,000 um2 | 2,615,312 um2 (frozen outline) | run 51 |
| setup slack, every mode and corner | 0 ns or better | +0.413 ns (func slow, `u_corner_a.hold_valid[0]` to `u_corner_a.wr_data[6]`), +2.251 ns (typical), +2.941 ns (fast); shift at least +17.9 ns | run 51 |
| hold slack, every mode and corner | 0 ns or better | +0.054 ns (fast), +0.080 ns typical, +0.105 ns slow | run 51 |
| clock insertion delay, `clk` | at most 2.7 ns | 2.364 ns slow | `make checks` in run 51 |
| clock skew, `clk` | at most 0.6 ns (aim 0.5) | 0.525 ns slow | `make checks` in run 51 |
| slew and capacitance | Liberty's and the macros' limits; clock slew 150 ps at typical | no pin over; clock slew 119.8 ps | run 51 |
| static IR drop | 3% per rail | 0.112% on VDD (1.35 mV), 0.092% on VSS (1.10 mV) | run 51 |
| routing, antennas, LVS, main DRC deck | clean | 0 violations, 0 antenna violations, LVS pass, no marker | run 51 |

## RTL

The RTL froze at commit 0b7cc79 with `CHANNELS` = 16. Three changes have been made since. The frame packer forms header beats a cycle ahead in a header register (commit bb8bac6), because run 19's sign-off report showed the failing setup paths crossing the die twice through the header select. The register groups that load in few cycles hang on clock gates of their own (commit a1c3878), because release 1.1's power report in the sustained workload showed their clock pins taking most of the sequential power. Three faults were mended in release 1.4 (commits 1e9117d and 7fa6523, `runs/45_rtl_mend.rst`): a resync on the first bank frame of epoch 37,500 now steps the seconds count, a corner-turn hold word whose buffer has been taken again is dropped before eight resyncs can bring its tag back, and each side of the APB bridge sees the other side's reset through a synchronizer of its level, with the request and the acknowledge a cycle behind their holds. An APB access is longer, and its lengths are given once, in the specification's "Registers and the bridge". Frame latency, credits and FIFO depth are unchanged. The outline is frozen at a die of 3,566.40 x 733.32 um and a core of 3,546.24 x 710.64 um.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from `signoff run signoff/LEVEL.toml` signs a level off (`goulburn_fmt`, `goulburn_fmt_revb`, `goulburn_fmt_m1`, `goulburn_fmt_revb_m1` and `goulburn_fmt_128`). It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

- `make test` is the test command. For the 128 MHz grade it builds the grade's copy, runs its bench at 7.8125 ns, its 12-channel run and its bad inputs, and `signoff run --early` on its synthesis. It runs `signoff run signoff/goulburn_fmt.toml --only lock,design,bench,mutants,coverage` beside the flow to global placement, then builds the metal revision's patched copy (`make eco-m1`), synthesizes it beside its bench (`signoff run signoff/goulburn_fmt_m1.toml --only lock,design,bench`), runs `signoff run --early` on every level (the base and revision B on the placed database, the metal revisions on the patched synthesis), the floorplan, spare and scan check on the placed database (and on its bad settings and a bad spare placement, where it must fail), the 12-channel runs and the random-start reset runs of both RTLs, each with its bad input, and the extra runs (`make bench-faults`: `pps_half`, `tag_reuse` and `commit_repeat` at 16 channels, `tag_reuse_c12` at 12). `.ci/run` calls it. On this machine `.ci/run` took 24.2 minutes from a clean checkout of commit 4d53c29 with an empty HOME and `env -i`, at the lowest CPU priority beside the release run.
- `make model` runs the reference model's self-test, and `make cases` regenerates the testbench's vectors and checks them against the model. `make eco-m1` does the same for the patched copy in `build/eco/m1`, and `make eco-m1-bad` shows its vectors failing the unpatched RTL.
- `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco` and `make gds` run the flow's stages into `build/flow`, and `make spare-image` draws the spare clusters on the placed database. `make channel-usage` measures the inner channel's global-route usage by layer. `make power-report POWER_STAGE=4_cts` estimates a stage's power at typical with the activity of an earlier sign-off run (`POWER_ACTIVITY`), to judge a clock tree before routing.
- `make revb`, `make m1` and `make revb-m1` build revision B and the two metal revisions from the base's final database in flow variants of `build/flow`. `M1_ROUTE=held` routes the metal revisions by the held route of run 38, a trial that is not signed off and stops with an error on this design; `make check-splice` and `make check-splice-bad` test the splice that it uses on the base's routed database.
- `make signoff` rebuilds the base from a clean `build/flow` to GDS, then runs the base's sign-off and own checks beside the builds of revision B and the base's metal revision, and then revision B's and the metal revisions' sign-off and checks, two branches at a time at 8 threads each (logs in `build/signoff/logs`). The 128 MHz grade's build, sign-off and checks run in a branch of their own beside all of these from the start. In run 51 it took 184 minutes for all five levels at 8 threads a branch, with the base's GDS at 78 minutes and the grade's branch ending at 136. It runs outside CI. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, against which later full runs are compared. `signoff run ... -D flow=DIR` judges a copy of the flow's work area.
- `make checks` runs the project's own checks on the routed layout (clock insertion and skew, four-state simulation, scan shift, TopMetal2) and `make checks-bad` shows each one failing on its bad input. `make check-routed` runs the floorplan and spare check on the placed and routed databases, `make revb-checks`, `make m1-checks`, `make revb-m1-checks` and the matching `check-routed-*` targets the same on the other levels, and `make check-frozen` compares every flop, clock gate and clock buffer of revision B with the base; the checks have `-bad` targets.
- `make grade-128` builds the 128 MHz grade's copy with its own vectors, `make grade-128-function` runs its bench under `signoff`, and `make grade-128-bad` shows its vectors failing on a build without the grade's epoch count and on the base's header. `make grade-gds` builds the grade to GDS in the variant `g128`, `make early-128` judges its synthesis, and `make signoff-128` runs its sign-off and own checks. `make extra-drc EXTRA_DRC_VARIANT=base` (or `g128`) runs the kit's extra DRC rule sets, which take hours, outside `make signoff`.
- `make views` builds the hand-off views of the five levels into `build/views` (GDS, abstract LEF, Liberty at three corners, netlist, SPEF at three corners, SDC of both modes), and `make check-views` reads them against the netlist.

## Documents

- `doc/specification.rst`: the design, pipeline, epochs and 1PPS, memory organization, clocks, resets, floorplan and derived sizes.
- `doc/interface.rst`: ports, frame format, registers and the outcomes where requests meet.
- `doc/integration.rst`: for chip integration, the views of both revisions, pins and sides, budgets, clock insertion, power, resets, scan and what was not checked.
- `doc/design_review.rst`: the review's findings and their covering runs.
- `doc/verification.rst`: the testbench, the vector format, what each run covers and the listed misses.
- `runs/`: the flow's run records, the layout pictures and the worst paths of each revision.

## Known limits of the checks

- DRC ran without the kit's extra rule sets and without the density rules; neither is judged by `make signoff`. The block carries no metal fill, so the kit's density rules are the chip's, judged on the chip's layout after its fill, which must cover the block's area too. The extra rule sets run as one flat single-thread KLayout run of the kit's `sg13g2_maximal.drc` (`make extra-drc`). Beside run 51 it ran on run 47's base GDS, whose DEF equals run 51's, and on run 51's grade GDS. After 228 and 112 CPU-minutes it had not ended on either, and the session's stop ends both, so they have no result. No run of it has ever ended on this block.
- `tag_reuse_c12` cannot fail on the RTL before its mend. An edge needs a low cycle before it, so eight buffer takes need 14 cycles, and at 12 channels the hold words leave within 12 cycles. It only shows that the mend keeps the restarts' own words at 12 channels.
- A core reset shorter than its minimum of 32 `clk` cycles can end before the APB side refuses the access in flight, so the core carries the access out again, and a read can return a mix of the values before and after the reset. The minimum lengths exclude this.
- The bridge's reset views cannot be shown by a two-state simulation. They are judged by `signoff`'s crossing check, and no run places a reset assertion in the setup window of a handshake edge.
- Two function checks stand outside `signoff`: the 12-channel run, because the mutant check builds the RTL at 16 channels whatever an extra bench defines, and the four-state check, because Verilator has two states. Six of the eight random-start reset runs also run beside it, because its bench holds twelve runs.
- Resets shorter than their specified minimum also pass the random-start runs, so those runs do not show that the minimum lengths are needed (`doc/verification.rst`).
- The views' timing model logs of release 1.1 reported 490 drivers without parasitics, 488 of them clock-tree dummy loads. Release 1.2's tree has no dummy loads.
- The ECO's `repair_design` left two nets that were over their load limit in the stage's own extracted view (run 26); such drivers are now buffered by a load split before it (`flow/eco.tcl`, run 27). A slew miss of that kind has no such step; none was left in run 33, whose worst slew is 2.413 ns against 2.507 ns.
- The grade's clock skew of `clk` at slow is 0.525 ns (run 51), inside the 0.6 ns limit but above the 0.5 ns aim. The base's is 0.478 ns (run 51).
- The metal revisions change Metal1 to Metal5: the incremental route moves nets that the patch did not touch, the clock trunk `clk_tap_2_clk` among them, to clear its own violations. A held route on Metal1 to Metal3 with every other net fixed (`M1_ROUTE=held`, run 38) did not close: its last round left a clock net against a spare's tie, and it reroutes seven touched nets whose own wiring uses Metal4 and Metal5, which still changes those masks (12 shapes against 38). Keeping the touched nets' old wiring and routing only the new branches was not tried. The aim of a change on Metal1 to Metal3 alone is missed by all three methods tried.
- The flow's power estimate before routing (`make power-report`) matches pins by name to an earlier sign-off's activity, so the gates that run 29 did not have kept the tool's default activity; only sign-off's figure is measured.
- Dynamic supply drop is not analysed. The decap cells (0.50 nF) are sized from the clock network's switched capacitance, not from a drop target.
