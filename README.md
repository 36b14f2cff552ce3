# Goulburn-FMT

Goulburn-FMT is the channelized data formatter of a geodetic VLBI station back end. It takes the two polarization streams of a polyphase filter bank, requantizes every channel sample to 2 bits against a threshold of its own, corner-turns 800-sample epochs into a double-buffered reorder memory of eight 512 x 32 SRAMs and sends each epoch, aligned to the station's 1PPS, as one 6,432-byte frame on a 64-bit AXI4-Stream. It is one flat block in IHP SG13G2 at 120 MHz, with APB access to thresholds, header fields and level counts.

![Placed layout, units in colour](runs/place_units.png)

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

The placed figures come from the flow's own timing before the clock tree. Setup and hold at every corner, insertion delay, skew, IR drop, DRC and LVS are judged on the routed layout, which is not yet complete (see Status).

## RTL freeze

The RTL is frozen at commit 0b7cc79 (the RTL of 5ec1611 with one comment corrected), with ``CHANNELS`` = 16, 27,805 cells at synthesis (25,804 logic cells), 561,490 um2 of standard cells and 637,759 um2 of macros, and a core of 3,546.24 x 710.64 um (2.520 mm2) in a die of 3,566.40 x 733.32 um (2.615 mm2) at 52%. From here an RTL change needs a reason from a report, a review or a failing test.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from `signoff run signoff/goulburn_fmt.toml` signs the block off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

- `make test` is the test command. It runs `signoff run signoff/goulburn_fmt.toml --only lock,design,bench,mutants,coverage` beside the flow to global placement, then `signoff run --early` on the placed database, the floorplan and scan check on it (and on its bad settings, where it must fail), and the 12-channel run. `.ci/run` calls it.
- `make model` runs the reference model's self-test, and `make cases` regenerates the testbench's vectors and checks them against the model.
- `make synth`, `make floorplan`, `make place` run the flow's stages into `build/flow`.
- `make checks` runs the project's own checks on the routed layout (clock insertion and skew, four-state simulation, scan shift, TopMetal2), and `make checks-bad` shows each one failing on its bad input.

## Documents

- `doc/specification.rst`: the design, pipeline, epochs and 1PPS, memory organization, clocks, resets, floorplan and derived sizes.
- `doc/interface.rst`: ports, frame format, registers and the outcomes where requests meet.
- `doc/design_review.rst`: the review's findings and their covering runs.
- `doc/verification.rst`: the testbench, the vector format and what each run covers.
- `runs/`: the flow's run records.

## Status

Closed: the specification, the reference model, the full RTL at 16 channels, the testbench with mutants and coverage in CI, and the placed, scan-inserted layout within 5% of the period at the slow corner.

Open: the clock tree, routing, GDS and the first full sign-off run. The block is not signed off.

Two function checks are known to stand outside `signoff`: the 12-channel run, because the mutant check builds the RTL at 16 channels whatever an extra bench defines, and the four-state check, because Verilator has two states.
