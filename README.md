# rcg: radar-to-camera crop generator

`rcg` is the block of the automotive sensor-fusion SoC that turns front-radar
detections into 64 x 64 luma crops for the NPU. Each detection is projected
into every enabled camera of four, sized into a box from its class, merged
with overlapping boxes in a 16-entry window, fetched from the camera's image
pyramid over AXI4 into a double-buffered tile memory of eight 256x128 SRAMs,
and resampled by eight bilinear lanes onto a 64-bit AXI4-Stream. It is one flat
level on ASAP7, timed at 943 ps on core_clk.

![Placed layout, run 2026-12-22 fourth placement](doc/layout.png)

The design is not signed off. It has been synthesized and placed with timing
repair; the clock tree, routing, GDS and the full sign-off run have not been
made yet. Open items are listed in `signoff/pending`.

## Targets and results

| Target (requirements) | Result | Run |
|---|---|---|
| core_clk 943 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | placed WNS -20.0 ps, TNS -0.16 ns, ideal clocks (estimate) | runs: 2026-12-22 fourth placement |
| cfg_clk 1,886 ps, rdr_clk 2,500 ps | met at placement (worst +315 ps on cfg_clk) | same |
| hold 8 ps at FF | not run | |
| crop interval 4,096 / LANES cycles | 512 cycles at LANES = 8 | bench `workload` |
| read-to-beat at most 8 cycles | 6 | same |
| projection within 0.25 pixel of floating point | 0.0848 pixel worst | `python3 model/wordlength.py` |
| about 50,000 placed cells | 134,699 placed (129,766 synthesized at LANES = 8, 112,845 at LANES = 4) | fourth placement |
| outline 3:1, 50% starting utilization | 401.76 x 136.08 um core, 49.8% at floorplan, 53% after repair | fourth placement |
| SLVT at most 25% of cells | 0.6% (842 cells) | fourth placement |
| no 256x256 instance in netlist or GDS | netlist clean; no GDS yet | `flow/checks/no_256x256.sh` |
| static IR drop at most 3% per rail | not run | |
| full scan in 8 chains | 8 chains stitched after global placement; shift simulation not yet run on the full design | `build/rcg/scan_chains.txt` |
| signals on M1 to M7 | not routed yet | |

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
signoff/rcg.toml --only lock,design,bench,mutants`, takes the design through
synthesis, floorplan, power grid, global placement and scan stitching, holds the
placed database to the floorplan and scan targets and the netlist to the
256x256 rule, runs `signoff run --early` on the placed database, and runs the
four-state reset check in Icarus. `make place` goes on through timing repair
and detailed placement. `build/` should be a link to a cache folder.
