# rcg: radar-to-camera crop generator

`rcg` is the block of the automotive sensor-fusion SoC that turns front-radar
detections into 64 x 64 luma crops for the NPU. Each detection is projected
into every enabled camera of four, sized into a box from its class, merged
with overlapping boxes in a 16-entry window, fetched from the camera's image
pyramid over AXI4 into a double-buffered tile memory of eight 256x128 SRAMs,
and resampled by four bilinear lanes (LANES = 4) onto a 64-bit AXI4-Stream.
It is one flat level on ASAP7, timed at 943 ps on core_clk.

![Final layout after the ECO, run 2026-12-27 sign-off of the reset mend (LANES = 4)](doc/layout.png)

Release 1.1 hands over the ECO stage's final database of the four-lane
design, built from e8037a6, and the design is not signed off. Its figures
come from the sign-off run on that database (runs, sign-off of the reset
mend), which passes the function, logic, power, grid, placement and view
checks and gives SIGNOFF OPEN: what fails is on the pending list. Setup
misses by 6.7 ps at SS on one endpoint, u_merge/u_region/oversize_q, which
the threshold-voltage swaps after the ECO route, given more passes, took
from -19.6 ps without changing a wire. Hold misses by 11.0 ps at SS on five
SRAM read-data paths, where the SRAM's timing view is typical only, and is
met at FF with 0.2 ps to spare. 243
pins exceed the slew limit at SS, 228 of them clock-gate test enables on the
test_mode net. The router check finds 6 violations, LVS one short of VDD to
a signal net, and DRC one V4 spacing marker. The core_clk port skew is 101.1
ps against 47.2, on SRAM address registers that the clock plan clocks late,
and 13 clock pins exceed the 60 ps clock slew at TT. The cfg_clk and
core_clk port registers stand 12.4 ps apart at SS and 14.4 ps at FF. What is
left needs new wires, which is another ECO route of about three and a half
hours. These figures come from a build whose route ran in saved rounds over
two working sessions; one `make signoff` from a fresh clone with an empty
build/ has not yet run to its end, so it is not shown that such a run gives
the same figures. Open items are listed in `signoff/pending`, and the
release notes (Release 1.1) give the views and the verdict.

Release 1.1 replaces release 1.0 (46a14a2), whose netlist is of the RTL
before the reset mend of e8037a6. The projection unit of both misses the
0.25 pixel accuracy at the edge of the specification's input range. The RTL
meets it from e657732 (see the targets below), which no layout contains yet.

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
from a report, a review or a failing test. There are two such changes, and
neither adds a function. The reset mend of e8037a6 has the failing bench run
`reset_cfg_refused` as its reason. The projection mend of e657732 has the
word-length study's two pairs at the corner of the input range and the bench
run `boxes` as its reason. The reset mend's synthesis gives 127,273
cells, 127,265 standard cells (15,667.2 um2), which takes the core of
release 1.1 to 397.440 x 136.080 um and the die to 401.760 x 140.400 um
(56,407.1 um2, still under the locked 58,138 um2), at 50.10%
(`flow/checks/utilization.tcl` on the floorplan of the reset mend's layout).

## Targets and results

Figures marked "sign-off" come from the sign-off run on the final database
of release 1.1 (runs, sign-off of the reset mend), run from a9a4538; own
checks ran on the same database in the `make signoff` just before it, which
differed only in its drop analysis feed points.

| Target (requirements) | Result | Run |
|---|---|---|
| core_clk 943 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | sign-off: -6.7 ps at SS on extracted parasitics, 1 endpoint | runs: sign-off of the reset mend |
| cfg_clk 1,886 ps, rdr_clk 2,500 ps | sign-off: cfg_clk paths 7.8 ps to spare at SS, on a core_clk to cfg_clk clock-gate enable, rdr_clk paths 1,296.4 ps | same |
| hold 8 ps at FF | sign-off: +0.2 ps at FF; -11.0 ps at SS on 5 SRAM read-data endpoints, an estimate on the SRAM's typical-only view | same |
| cfg_clk balanced to core_clk within 20 ps | 12.4 ps at SS, 14.4 ps at FF between the port registers' means | `flow/checks/clock_balance.tcl` on the final database |
| clock port skew and slew | sign-off: core_clk port skew 101.1 ps at SS on 9 of 351 port registers (at most 47.2), clock slew 144.7 ps at TT on 13 pins (at most 60) | runs: sign-off of the reset mend |
| SRAMs clocked ahead of their input registers by their 50 ps hold (design review R10) | extracted: 169.4 to 228.6 ps ahead at SS, 78.6 to 116.1 ps at FF | `flow/eco_route.tcl` (`eco_sram_clocks.txt`) on the routed ECO, whose clocks the last step leaves as they are |
| crop interval 4,096 / LANES cycles | 1,024 cycles at LANES = 4, at a read latency of 242 cycles | bench `workload` |
| read-to-beat at most 8 cycles | 7 | same |
| projection at one pair every 3 cycles | 3.001 cycles a pair over 508 pairs | bench `projection_rate` |
| projection within 0.25 pixel of floating point | RTL from e657732: at most 0.103 pixel over the specification's input range, derived from the formats, a margin of 0.147; not in the release 1.1 layout, whose RTL gives 0.2559 pixel on u at the corner of that range | `python3 model/wordlength.py`; bench `boxes` |
| about 50,000 placed cells | 127,273 synthesized; 139,360 standard cells in the final database, without SRAMs, taps and fill; the specification's size section gives the cause | runs: sign-off of the reset mend; `flow/checks/vt_mix.tcl` on the final database |
| outline 3:1, 50% starting utilization | 397.440 x 136.080 um core, 50.10% at floorplan | `flow/checks/utilization.tcl` |
| SLVT at most 25% of cells | 4.0% of 139,360 cells in the final database | `flow/checks/vt_mix.tcl` on the final database |
| no 256x256 instance in netlist or GDS | final netlist and GDS clean | `flow/checks/no_256x256.sh` on the final database |
| slew at most 320 ps | sign-off: 243 pins over at SS, worst 604.5 ps, 235 of them on the test_mode tree | runs: sign-off of the reset mend |
| static IR drop at most 3% per rail | sign-off: 0.71% on VDD, 0.68% on VSS, at 67.4 mW | same |
| full scan in 8 chains | shift simulation passes on the final netlist, 2,170 cycles through chains of 1,114 to 2,106 flops | `flow/scan/shift_sim.sh` on the final netlist |
| signals on M1 to M7, clean route, DRC and LVS | ECO route: 11 violations left in its own count; sign-off: 6 routing violations, 1 LVS short of VDD to a signal net, 1 DRC marker on V4 in the 123 windows drawn | runs: clock balance check on extracted parasitics; sign-off of the reset mend |
| coverage 90% of lines and branches | 100% of lines and of branches | sign-off `coverage` |
| mutants | 30 of 30 over all modules, 19 of 20 in control logic (rs_busy stuck at 1 is not observable at any port) | sign-off `mutants` |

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
repair, whose database the ECO route then reads; the ECO route also runs in
saved rounds, ended by `touch build/rcg/eco_route_progress.stop` or
`ECO_UNTIL=<seconds since 1970>`, and ends once a step at raised costs leaves
at most 50 violations; threshold-voltage swaps on the routed database,
which change no wire, then write the final database). `make signoff` builds the GDS, the hand-off views
and the layout picture, runs the full sign-off and then the project's own
checks (`make own-checks`), each of which `make own-checks-fail` shows failing
on a bad input; `make signoff STAGE=route` judges the routed database before
its ECO. `make views` builds the hand-off views from the final database and
checks the abstract against it, and `make views STAGE=route` does the same
for the routed database before the ECO. `make views-commit` copies the abstract and the
two timing models into `views/`, where sign-off compares them with the built
ones, and regenerates the pin tables of the integration notes (`make
pin-tables`), which are checked against the neighbors' order files and the
abstract. `make views-fail` shows both checks failing on bad inputs.
`make build/rcg/STAGE.png` draws any stage's database. `make power-sources`
writes the feed points of sign-off's drop analysis (`signoff/rcg_sources.toml`)
from the power grid, and must run again whenever the outline changes. `build/` should be a link to a cache folder.
