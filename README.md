# Goulburn-FMT

Goulburn-FMT is the channelized data formatter of a geodetic VLBI station back end. It takes the two polarization streams of a polyphase filter bank, requantizes every channel sample to 2 bits against a threshold of its own, corner-turns 800-sample epochs into a double-buffered reorder memory of eight 512 x 32 SRAMs and sends each epoch, aligned to the station's 1PPS, as one 6,432-byte frame on a 64-bit AXI4-Stream. It is one flat block in IHP SG13G2 at 120 MHz, with APB access to thresholds, header fields and level counts.

![Routed layout, run 19](runs/route_layout.png)

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| frame rate in the sustained workload | 1 frame per 1,600 cycles | 1,600 cycles (`FIGURE frame_cycles`) | bench `test=sustained`, 7cbc8c3 |
| `fs_tready` in the sustained workload | 60% of cycles | 60% (`FIGURE ready_pct`) | bench `test=sustained`, 7cbc8c3 |
| testbench runs | all pass | 10 of 10, and `c12_split` at 12 channels | `signoff --only bench`, `make bench-c12`, 696dba0 |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | `signoff --only mutants`, 7cbc8c3 |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | `signoff --only coverage`, 7cbc8c3 |
| utilization at floorplan | 52% | 52.0% | placed run 7, c448a02 |
| outline | 5:1 | 3,546.24 x 710.64 um core (4.99:1) | placed run 7, c448a02 |
| placed setup slack, slow corner, scan and OCV in | -0.42 ns or better | -0.36 ns (TNS -0.80 ns) | placed run 7, c448a02 |
| scan chains | ten, equal within one flop | 10 chains of 772 to 773 flops | placed run 7, c448a02 |
| setup slack at sign-off, every mode and corner | 0 ns or better | -0.169 ns at func slow (3 endpoints, TNS -0.31 ns); met at typical (+3.234 ns) and fast (+3.534 ns) and in shift | `make signoff` from a clean checkout (run 19), 73bd428 |
| hold slack, every mode and corner | 0 ns or better | +0.054 ns (fast, `pfb_a_data[58]`) | run 19, 73bd428 |
| clock insertion delay, `clk` | at most 2.7 ns | 2.193 ns slow, 1.409 ns typical, 0.923 ns fast | `make checks` in run 19, 73bd428 |
| clock skew, `clk` | at most 0.6 ns | 0.520 ns slow, 0.327 ns typical, 0.243 ns fast | `make checks` in run 19, 73bd428 |
| static IR drop | 3% per rail | 0.105% on VDD, 0.123% on VSS | `signoff` ir in run 19, 73bd428 |
| slew, capacitance | Liberty's and the macro's limits | 1 slew miss (macro `A_ADDR[5]`, 0.596 ns against 0.5952 ns) and 5 capacitance misses (capture registers, up to 377.9 fF against 300 fF) at slow, 2 capacitance misses at typical, none at fast | `signoff` electrical in run 19, 73bd428 |
| routing, antennas, LVS | clean | 0 router violations, 0 antenna violations, LVS pass | `signoff` in run 19, 73bd428 |
| DRC | clean | the kit's main deck (590 rules): no marker; the extra rule sets and the density rules not run | `signoff` drc in run 19, 73bd428 |
| TopMetal2 | no shape | 0 shapes | `make checks` in run 19 |
| four-state outputs, scan shift | no unknown, every chain shifts | pass, pass | `make checks` in run 19 |

The placed figures come from the flow's own timing before the clock tree. Everything after the placed rows is judged on the routed layout, whose records are in `runs/`.

## RTL freeze

The RTL is frozen at commit 0b7cc79 (the RTL of 5ec1611 with one comment corrected), with ``CHANNELS`` = 16, 27,805 cells at synthesis (25,804 logic cells), 561,490 um2 of standard cells and 637,759 um2 of macros, and a core of 3,546.24 x 710.64 um (2.520 mm2) in a die of 3,566.40 x 733.32 um (2.615 mm2) at 52%. From here an RTL change needs a reason from a report, a review or a failing test.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from `signoff run signoff/goulburn_fmt.toml` signs the block off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

- `make test` is the test command. It runs `signoff run signoff/goulburn_fmt.toml --only lock,design,bench,mutants,coverage` beside the flow to global placement, then `signoff run --early` on the placed database, the floorplan and scan check on it (and on its bad settings, where it must fail), and the 12-channel run. `.ci/run` calls it. On this machine it took 13.1 minutes from a clean checkout with an empty HOME at commit 69a9620.
- `make model` runs the reference model's self-test, and `make cases` regenerates the testbench's vectors and checks them against the model.
- `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco` and `make gds` run the flow's stages into `build/flow`. `make signoff` rebuilds everything from a clean `build/flow` to GDS and runs `signoff run signoff/goulburn_fmt.toml` in full and the project's own checks; it took 119 minutes from a clean checkout (run 19) and runs outside CI. `make signoff SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, against which later full runs are compared. `signoff run signoff/goulburn_fmt.toml -D flow=DIR` judges a copy of the flow's work area.
- `make checks` runs the project's own checks on the routed layout (clock insertion and skew, four-state simulation, scan shift, TopMetal2), and `make checks-bad` shows each one failing on its bad input. `make check-routed` runs the floorplan check on the placed and the routed databases (signal layers, every net routed, no TopMetal2), and `make check-routed-bad` shows its routed part failing on a lowered top layer.

## Documents

- `doc/specification.rst`: the design, pipeline, epochs and 1PPS, memory organization, clocks, resets, floorplan and derived sizes.
- `doc/interface.rst`: ports, frame format, registers and the outcomes where requests meet.
- `doc/design_review.rst`: the review's findings and their covering runs.
- `doc/verification.rst`: the testbench, the vector format and what each run covers.
- `runs/`: the flow's run records.

## Status

Closed: the specification, the reference model, the full RTL at 16 channels, the testbench with mutants and coverage in CI, the placed, scan-inserted layout, the routed layout with its GDS, the clock tree within its insertion and skew limits, and `make signoff` from a clean checkout to GDS and a full sign-off run in both modes at every corner (run 19, 119 minutes). In that run 25 checks pass, among them bench, equivalence, gate-level simulation, crossings, clocks, routing, antennas, IR drop, LVS and the kit's main DRC deck, and the project's own checks pass and fail on their bad inputs.

Open, each with its figure in `signoff/pending`: setup at the slow corner in func (-0.169 ns on 3 endpoints, the read issue's long nets to the frame packer), one macro address pin 0.8 ps over its slew limit, and five capture register outputs over 300 fF. The block is not signed off. Every stage now estimates wires at sign-off's capacitance scale for its corner, and the ECO reads one extracted SPEF a corner at that scale (runs 15 to 19). Tighter slew and load limits for the whole flow met placed setup but did not route (run 17), and a second ECO round with a drive strength step cleared the slew miss but lost setup (run 20); both are recorded in `runs/` and neither is the default.

DRC ran without the kit's extra rule sets, which `signoff` leaves out of a release over 10,000 cells and which had not ended after 75 minutes in the first full run, and without the density rules; neither is judged.

The locked limits plan `cells = 62000`, twice the requirements' planned 31,000. Nothing fails under it, and it stands as the project row `locked_limits_cells` in `signoff/pending`.

Two function checks are known to stand outside `signoff`: the 12-channel run, because the mutant check builds the RTL at 16 channels whatever an extra bench defines, and the four-state check, because Verilator has two states.
