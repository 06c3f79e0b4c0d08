# rcg: radar-to-camera crop generator

`rcg` is the block of the automotive sensor-fusion SoC that turns front-radar
detections into 64 x 64 luma crops for the NPU. Each detection is projected
into every enabled camera of four, sized into a box from its class, merged
with overlapping boxes in a 16-entry window, fetched from the camera's image
pyramid over AXI4 into a double-buffered tile memory of eight 256x128 SRAMs,
and resampled by eight bilinear lanes onto a 64-bit AXI4-Stream. It is one flat
level on ASAP7, timed at 943 ps on core_clk.

![Placed layout, run 2026-12-22 fourth placement](doc/layout.png)

The design is not signed off. It has been synthesized, placed with timing
repair, and taken through the clock tree and global route with setup and hold
repair. Two detailed routes were stopped in their second iteration; their
first iterations left 45,620 and then 37,530 violations. The detailed route
stage now stops after its first iteration. GDS and the full sign-off run have not
been reached. Open items are listed in `signoff/pending`.

## Targets and results

| Target (requirements) | Result | Run |
|---|---|---|
| core_clk 943 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup WNS -52.6 ps, TNS -9.6 ns at global route after its setup repair (flow's estimate; -157.6 ps, -42.8 ns before it); 0.0 ps at placement with ideal clocks | runs: setup repair at global route |
| cfg_clk 1,886 ps, rdr_clk 2,500 ps | met at placement | runs: clock tree |
| hold 8 ps at FF | +10.0 ps at global route after 19,562 hold buffers (flow's estimate over both corners) | runs: setup repair at global route |
| cfg_clk balanced to core_clk | port registers 11.8 ps apart at SS, 7.5 ps at FF (bar 20 ps), placement parasitics | `flow/checks/clock_balance.tcl` on the clock tree database of 8f4b3f4 |
| crop interval 4,096 / LANES cycles | 512 cycles at LANES = 8 | bench `workload` |
| read-to-beat at most 8 cycles | 6 | same |
| projection within 0.25 pixel of floating point | 0.0848 pixel worst | `python3 model/wordlength.py` |
| about 50,000 placed cells | 134,699 placed before the tree, 159,679 with it and its hold buffers (129,766 synthesized at LANES = 8) | fourth placement, setup repair at global route |
| outline 3:1, 50% starting utilization | 401.76 x 136.08 um core, 50.1% at floorplan (cells, taps and SRAMs over the core) | `flow/checks/utilization.tcl` |
| SLVT at most 25% of cells | 2.7% (4,358 of 159,679 cells) | `flow/checks/vt_mix.tcl` on the global route database of 8f4b3f4 |
| no 256x256 instance in netlist or GDS | synthesized, placed and tree netlists clean; no final GDS yet | `flow/checks/no_256x256.sh` |
| static IR drop at most 3% per rail | not run | |
| full scan in 8 chains | 8 chains, 1,114 to 2,199 flops; shift simulation passes on the placed netlist | `flow/scan/shift_sim.sh` |
| signals on M1 to M7 | global route on M2 to M7, no overflow (26.0% usage); detailed route stopped in its second iteration, 37,530 violations after the first | runs: routing resources |
| coverage 90% of lines and branches | 99.8% of lines, 99.8% of branches | `signoff run --only coverage` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `rcg` |
| `tb/` | the self-checking top-level testbench and the SRAM model |
| `model/` | floating-point and bit-exact models, the word-length study and the case generator |
| `tests/cases/` | expected data written by the model (generated, see its README) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow by stage, the scan scripts and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, floorplan, integration notes, testbench, design review |
| `runs/` | table of runs and records of the runs that decided something |

## Tools and commands

The project needs the `signoff` command installed on the machine, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `signoff` is the
project's sign-off; only SIGNOFF PASS is signed off.

The test command, run by `.ci/run`:

    make ci

It checks the generated cases against the model, runs `signoff run
signoff/rcg.toml --only lock,design,bench,coverage,mutants`, takes the design through
synthesis, floorplan, power grid, global placement and scan stitching, holds the
placed database to the floorplan and scan targets and the netlist to the
256x256 rule, runs `signoff run --early` on the placed database, and runs the
four-state reset check in Icarus. `make place` goes on through timing repair
and detailed placement, `make cts` and `make groute` through the clock tree and
global routing, `make route` and `make final` through detailed routing and the
ECO on the routed database. `make signoff` builds the GDS, the hand-off views
and the layout picture, runs the full sign-off and then the project's own
checks (`make own-checks`), each of which `make own-checks-fail` shows failing
on a bad input. `build/` should be a link to a cache folder.
