# rcg: radar-to-camera crop generator

`rcg` is the block of the automotive sensor-fusion SoC that turns front-radar
detections into 64 x 64 luma crops for the NPU. Each detection is projected
into every enabled camera of four, sized into a box from its class, merged
with overlapping boxes in a 16-entry window, fetched from the camera's image
pyramid over AXI4 into a double-buffered tile memory of eight 256x128 SRAMs,
and resampled by four bilinear lanes (LANES = 4) onto a 64-bit AXI4-Stream.
It is one flat level on ASAP7, timed at 943 ps on core_clk.

![Routed layout, run 2026-12-25 route converged (LANES = 4)](doc/layout.png)

The design is not signed off. The last full sign-off run (runs, first
sign-off) judged the routed database of the earlier eight-lane build and gave
SIGNOFF FAIL on routing, LVS, DRC, slack, electrical and clock checks, all of
them traced to a detailed route stopped after its first iteration and to an
ECO stage that had not run. The design has since been rebuilt at LANES = 4
with pin-access cells left out of synthesis and a new SRAM clock plan (runs,
four-lane rebuild), and its detailed route has converged: run in rounds that
each save the database, it went from 33,260 violations after the first
iteration to 7 (M4 spacing and shorts, one M3 spacing) that stood through
five steps at rising costs, and the route stage then filled and saved the
routed database with those 7 left to the ECO stage (runs, route in steps and
rounds; route resume; route converged). The ECO stage now repairs and saves
its database first and then routes it in steps as a resumed round does; it
has not yet run to its end, and no own check or sign-off has yet run on a
four-lane routed database, so the sign-off figures below are still those of
the eight-lane database. Open items are listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at 4b86401, the commit that set LANES = 4 as the top-level
default, because four is the lane count whose synthesis comes nearest the
planned size. Synthesis at LANES = 4 gives 126,501 cells, 126,493 standard
cells (15,525.5 um2) and the eight 256x128 SRAMs (11,235.8 um2, 16.72 x
84.00 um each). At 50% starting utilization the core is 401.760 x 133.920 um
and the die, with its 2.16 um margin, 406.080 x 138.240 um (56,136.5 um2,
under the locked 58,138 um2) (`flow/checks/utilization.tcl` on the floorplan
of the four-lane rebuild: 50.10%). The specification's size section gives the
cells by unit against the planned 50,000. A later RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

Figures marked "eight-lane" come from the first sign-off run on the routed
database of d86b222 (LANES = 8), the last run to reach sign-off.

| Target (requirements) | Result | Run |
|---|---|---|
| core_clk 943 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | four-lane: -8.4 ps at placement (ideal clocks), -243.1 ps at global route before its repair; eight-lane sign-off: -97.0 ps at SS on extracted parasitics, 396 endpoints | runs: four-lane rebuild; first sign-off |
| cfg_clk 1,886 ps, rdr_clk 2,500 ps | eight-lane sign-off: cfg_clk -10.0 ps on one clock-gating check, rdr_clk +1,270.4 ps | runs: first sign-off |
| hold 8 ps at FF | eight-lane sign-off: -1.9 ps at FF in func and shift (6 endpoints) | runs: first sign-off |
| cfg_clk balanced to core_clk | four-lane tree stage, placement estimate: -12.1 ps at SS, +4.0 ps at FF; eight-lane extracted: 128.7 ps at SS, 74.2 ps at FF (bar 20 ps) | `flow/cts.tcl` report; `flow/checks/clock_balance.tcl` on d86b222 |
| SRAMs clocked ahead of their input registers (design review R10) | four-lane tree stage: 118 to 163 ps at SS and 62 to 81 ps at FF ahead, no hold buffer at SRAM inputs | runs: four-lane rebuild |
| crop interval 4,096 / LANES cycles | 1,024 cycles at LANES = 4, at a read latency of 242 cycles | bench `workload` |
| read-to-beat at most 8 cycles | 7 | same |
| projection at one pair every 3 cycles | 3.001 cycles a pair over 508 pairs | bench `projection_rate` |
| projection within 0.25 pixel of floating point | 0.0848 pixel worst | `python3 model/wordlength.py` |
| about 50,000 placed cells | 126,501 synthesized and 128,598 placed at LANES = 4; the specification's size section gives the cause | runs: four-lane rebuild |
| outline 3:1, 50% starting utilization | 401.760 x 133.920 um core, 50.10% at floorplan | `flow/checks/utilization.tcl` on the four-lane rebuild |
| SLVT at most 25% of cells | 0.5% at placement (605 of 128,598); eight-lane routed: 2.8% | place report; `flow/checks/vt_mix.tcl` on d86b222 |
| no 256x256 instance in netlist or GDS | four-lane netlist clean; eight-lane routed netlist and GDS clean | `flow/checks/no_256x256.sh` |
| static IR drop at most 3% per rail | eight-lane: 1.02% on VDD, 0.93% on VSS | runs: first sign-off |
| full scan in 8 chains | eight-lane: shift simulation passes on the routed netlist (2,263 cycles) | `flow/scan/shift_sim.sh` on d86b222 |
| signals on M1 to M7 | four-lane global route: 0 overflow, 26.19% usage; detailed route 33,260 violations after its first iteration, 7 at its end (left to the ECO stage) | runs: four-lane rebuild; route in steps and rounds; route resume; route converged |
| coverage 90% of lines and branches | 100% of lines and of branches | `signoff run --only coverage` |
| mutants | 30 of 30 over all modules, 19 of 20 in control logic (rs_busy stuck at 1 is not observable at any port) | `signoff run --only mutants` |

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
| `views/` | the LEF abstract and the SS and FF timing models handed over, copied from the build by `make views-commit` |

## Tools and commands

The project needs the `signoff` command installed on the machine, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3, GNU time and the ASAP7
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
global routing, `make route` through detailed routing, in rounds
that each save the database and end once the route converges or at most 50
violations resist three steps at the top cost (`touch build/rcg/route_progress.stop` or
`ROUTE_UNTIL=<seconds since 1970>` ends a round after its running step, and
the next `make route` goes on from it), and `make final`
through the ECO on the routed database (`make eco-repair` stops after its
repair, whose database the ECO route then reads). `make signoff` builds the GDS, the hand-off views
and the layout picture, runs the full sign-off and then the project's own
checks (`make own-checks`), each of which `make own-checks-fail` shows failing
on a bad input; `make signoff STAGE=route` judges the routed database before
its ECO. `make views` builds the hand-off views from the final database and
checks the abstract against it. `make views-commit` copies the abstract and the
two timing models into `views/`, where sign-off compares them with the built
ones, and regenerates the pin tables of the integration notes (`make
pin-tables`), which are checked against the neighbors' order files and the
abstract. `make views-fail` shows both checks failing on bad inputs.
`make build/rcg/STAGE.png` draws any stage's database. `build/` should be a link to a cache folder.
