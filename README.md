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
repair and scan stitching, taken through the clock tree (with the scan chains
reordered by clock arrival) and global routing with setup and hold repair,
and detailed routing has been run to the end of its first iteration, which
leaves 38,945 violations. No routed database has yet been written through
GDS, and the full sign-off run has not been reached. Open items are listed in
`signoff/pending`.

## RTL freeze

The RTL is frozen at 60305ad, the last commit that changed `rtl/`. At
freeze, synthesis at LANES = 8 gives 133,591 cells: 16,505.9 um2 of standard
cells and 11,235.8 um2 in the eight 256x128 SRAMs (16.72 x 84.00 um each).
At 50% starting utilization, with 196.5 um2 of taps, the core is
403.488 x 138.240 um and the die, with its 2.16 um margin, 407.808 x 142.560
um (58,137 um2) (`flow/checks/utilization.tcl` on the floorplan of the
2026-12-23 rebuild: 50.09%). Coverage is at the bar (99.8% of lines and of
branches) and runs in CI. The setup misses of the runs so far are on the
registers that take SRAM read data and on the resampler's port and lane
registers, each one register stage from an SRAM or one multiply, all met at
placement with ideal clocks; they come from clock arrival and wire, which the
physical flow owns. A later RTL change needs a reason from a report, a review
or a failing test.

## Targets and results

| Target (requirements) | Result | Run |
|---|---|---|
| core_clk 943 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup WNS -53.9 ps, TNS -9.6 ns at global route after its setup repair, 392 endpoints (flow's estimate; -263.1 ps, -75.7 ns before it); not timed on extracted parasitics | runs: global route after the scan reorder |
| cfg_clk 1,886 ps, rdr_clk 2,500 ps | met at placement; cfg_clk +150.8 ps at global route (placement parasitics) | runs: clock tree; the same global route |
| hold 8 ps at FF | +10.0 ps at global route after 10,065 hold buffers (flow's estimate over both corners); 5,228 of the tree stage's 9,298 are ahead of SRAM inputs | runs: scan order by clock arrival, global route after the scan reorder |
| cfg_clk balanced to core_clk | port registers 10.8 ps apart at SS, 8.2 ps at FF (bar 20 ps), placement parasitics | `flow/checks/clock_balance.tcl` on the global route database of a9f0dc7 |
| crop interval 4,096 / LANES cycles | 512 cycles at LANES = 8 | bench `workload` |
| read-to-beat at most 8 cycles | 6 | same |
| projection within 0.25 pixel of floating point | 0.0848 pixel worst | `python3 model/wordlength.py` |
| about 50,000 placed cells | 150,293 at global route, with 10,065 hold buffers (133,591 synthesized at LANES = 8) | runs: global route after the scan reorder |
| outline 3:1, 50% starting utilization | 403.488 x 138.240 um core, 50.09% at floorplan (cells, taps and SRAMs over the core) | `flow/checks/utilization.tcl` on the 2026-12-23 rebuild |
| SLVT at most 25% of cells | 2.8% of 150,293 cells | `flow/checks/vt_mix.tcl` on the global route database of a9f0dc7 |
| no 256x256 instance in netlist or GDS | synthesized, placed and tree netlists clean; no GDS yet | `flow/checks/no_256x256.sh` |
| static IR drop at most 3% per rail | not run | |
| full scan in 8 chains | 8 chains, 1,114 to 2,199 flops, reordered by clock arrival at the tree; shift simulation passes on the tree netlist | `flow/scan/shift_sim.sh`; runs: scan order by clock arrival |
| signals on M1 to M7 | global route on M2 to M7, no overflow (26.45% usage); detailed route's first iteration leaves 38,945 violations, most on M2 and M3 | runs: detailed route bound |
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
on a bad input; `make signoff STAGE=route` judges the routed database before
its ECO. `make build/rcg/STAGE.png` draws any stage's database. `build/` should be a link to a cache folder.
