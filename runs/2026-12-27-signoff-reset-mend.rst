Sign-off of the reset mend
==========================

2026-12-27, on the final database of the reset mend (e8037a6), whose ECO
stage ran with the mended clock balance check (runs, clock balance check on
extracted parasitics). Two changes to the stage's last step, which changes
no wire, came first: a cfg_clk trim and more threshold-voltage swap passes.
The whole sign-off configuration then ran on the result, which becomes the
database of release 1.1.

cfg_clk trim
------------

The ECO stage's repair moves cfg_clk in whole BUFx4 steps of 25.3 ps at SS
and 13.1 ps at FF. After the ECO route the own clock balance check read the
port registers 20.2 ps apart at SS, against a limit of 20 ps, and 12.1 ps at
FF, so one buffer more or less would fail one corner or the other.

From 5ac5699 the last step (``flow/eco_vt.tcl``) gives delay buffers their
SLVT twins, which have the same footprint and pins. ``make final`` runs the
own check on the routed database first, and the step measures the change of
one twin in its session and picks the count whose worse corner is least
(``eco_vt_balance.txt``):

.. code-block:: text

   core_clk less cfg_clk, own check on the routed database: slow corner -20.2 ps, fast corner +12.1 ps
   one SLVT delay buffer: +8.3 ps slow, +2.1 ps fast; 10 delay buffers
   1 SLVT delay buffers, expected slow corner -11.9 ps, fast corner +14.2 ps

The own check on the final database read 12.4 ps at SS and 14.4 ps at FF,
and both pass. The twin costs setup on core_clk to cfg_clk paths, whose
capture clock it moves earlier: the worst, to a register-file clock-gate
enable, has 7.8 ps left at SS in sign-off, where a probe session read 15.1
ps on the database before the trim.

Swap passes
-----------

The swap step gives each LVT combinational cell on a setup path within 5 ps
of missing at SS its SLVT twin, one worst path per endpoint a pass, and
finds the paths again after each pass. It stopped at 10 passes, with 3 swaps
in the last, and left u_merge/u_region/oversize_q at -19.6 ps behind a
chain of LVT cells (``_125853_`` to ``_131087_``), since each pass moved the
worst path of that endpoint onto another branch. A probe copy of the step
with 40 passes, which wrote no database, swapped nothing after pass 25 and
read -6.7 ps. From e4a81b1 the step runs at most 50 passes:

.. list-table::
   :header-rows: 1

   * - Flow estimate on the extraction (``eco_after.txt``)
     - 10 passes
     - 26 passes
   * - Cells swapped to SLVT
     - 1,052
     - 1,134
   * - SS setup
     - -19.6 ps, 1 endpoint
     - -6.7 ps, 1 endpoint
   * - SS hold
     - -11.0 ps
     - -11.0 ps
   * - FF hold
     - +3.0 ps
     - +3.0 ps

A first sign-off run on the database of 10 passes was stopped after 24
minutes for this change; it judged nothing that is kept.

Sign-off
--------

`make views-commit THREADS=8` and then `make signoff THREADS=8
SIGNOFF="signoff run signoff/rcg.toml -j 8 --record"` ran from e4a81b1. The
views did not change with the swap passes, and the pin tables moved with the
new outline (341281f). That run's ir check stopped on its feed points:

.. code-block:: text

   ERROR ir           0 of 2 items passed, 2984 s
           error drop/VDD: power.sources: ['M7', 403.464, 12.96] lies on no wire of VDD
           error drop/VSS: power.sources: ['M7', 402.76, 23.76] lies on no wire of VSS
   SIGNOFF FAIL rcg (not signed off): 22 passed; failed: ir; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

``signoff/rcg_sources.toml`` had been written from the power grid of release
1.0, whose die is 4.32 um wider, by hand. From a9a4538 `make power-sources`
writes it from the current grid. The whole configuration then ran again on
the same database, `signoff run signoff/rcg.toml -j 8 --record -D
stage=final`, in 4,605 s to its last check (routing):

.. code-block:: text

   SIGNOFF OPEN rcg (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss (release 1.0 in brackets; runs, sign-off of the
       ECO)
   * - lock, rebuilt, size, design, structure, bench, coverage, equiv,
       crossings, grid, placement, macros, gatesim, power, mutants,
       parasitics, corners, ir, rtl, exceptions, constrained, sdc, goals
     - pass
     - gatesim 24 of 24, the final netlist included; power 67.4 mW (67.4), 3.3 mW of it leakage and 47.9 mW the SRAMs'; IR drop 0.71% on VDD, 0.68% on VSS (0.84% and 0.78%); coverage 100% of 1,115 lines and 416 branches; mutants 30 of 30, 19 of 20 in control logic; rebuilt 3 of 3
   * - slack
     - open
     - func setup -6.7 ps at SS on 1 of 32,690 endpoints (-72.5 ps, 9
       endpoints); func and shift hold -11.0 ps at SS on 5 endpoints, SRAM
       rd_out to rd_data (met at SS); FF hold met (-6.5 ps on one endpoint)
   * - electrical
     - open
     - 243 pins over the 320 ps slew limit at SS, 237 at TT, 250 at FF,
       worst 604.5 ps at _169992_/A (163, 131 and 156, worst 561.1 ps)
   * - clocks
     - open
     - core_clk port skew 101.1 ps at SS on 9 of 351 port registers, worst
       u_tilebuf/g_buf[0].g_bank[2].sram_addr[2] (53.2 ps on one); clock
       slew 144.7 ps at TT on 13 pins, worst u_tilebuf/read_buf_sampled
       (102.9 ps on 19)
   * - routing
     - open
     - 6 violations (11): a short of VDD to _099948_ on M3 at (72.8, 73.7)
       um, M3 spacing of VSS to two nets at x 56.5 um, M4 spacing of VDD to
       a gated clock net at (24.3, 79.7) um, and cut spacing on V3 at (64.9,
       75.0) um and on V4 at (28.2, 60.6) um, both on register-file gated
       clock nets
   * - lvs
     - open
     - 1 short, VDD to _099948_ (1 short, VDD to a register-file gated clock
       net and two other nets)
   * - drc
     - open
     - 1 V4.S.1-2-3 marker at (28.24, 60.56) um, at the router check's V4
       violation, in the 123 windows of 615 that the deck drew (6 M4 markers
       in 115 of 574)

runs/signoff.csv holds this run's figures.

The own checks, from the same `make signoff`, on the same database, netlist
and GDS:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization of the floorplan
     - pass, 50.10%
   * - Vt mix
     - pass, SLVT 4.0% of 139,360 cells
   * - clock balance
     - pass, cfg_clk port registers 12.4 ps from core_clk's at SS and 14.4
       ps at FF
   * - no 256x256 cell
     - pass, netlist and GDS
   * - floorplan and scan
     - pass, 8 chains of 1,114 to 2,106 flops
   * - scan shift simulation
     - pass, 2,170 cycles, 1,878 bits compared, on the final netlist
   * - four-state reset simulation (RTL, Icarus)
     - pass

`make own-checks-fail` showed each of them failing on its bad input: 44.30%
utilization, 36.0% SLVT, cfg_clk 838.4 and 446.6 ps apart, irq on the east
edge, a 256x256 cell in the netlist and by name and footprint in the GDS, 64
of 1,878 shifted bits wrong, and 352 cycles with an unknown control output.

Causes
------

Setup. The one endpoint left, u_merge/u_region/oversize_q, is reached over a
path that carries four of the ECO's hold buffers, and its combinational
cells are SLVT after the swaps. What is left needs new wires or the hold
buffers taken out, another ECO route.

Hold. The five misses are read paths of the two SRAMs of bank 3, from rd_out
to rd_data registers, four of them from g_buf[1].g_bank[3]. On the worst, to
rd_data[399], the SRAM's clock arrives at 210.7 ps at SS and the register's
at 492.0 ps, behind the delay buffers gate_delay_72097 and gate_delay_82098
ahead of the bank's read clock gate, while the SRAM's view gives 196.2 ps
from clock to rd_out. That view is typical only, so its clock to output does
not slow at SS, and these misses are estimates. The SRAMs of bank 3 lead
their input registers most, by 227.7 and 228.6 ps at SS
(``eco_sram_clocks.txt``); in release 1.0 no SRAM led by more than 148.1
ps.

Port skew. The port registers furthest from the mean are SRAM address
registers, which the clock plan clocks late behind their SRAMs; the clock
tree stage of this layout put the SRAMs 188 to 215 ps ahead at SS on
placement estimates (``cts_sram_clocks.txt``), where the plan targets 100 ps.
Why the tree stage overshot was not traced.

Slew. 228 of the 243 pins are test enables of clock gates and 7
more are buffers and gates of the same test_mode tree. Its net net1519,
driven by the BUFx24 wire1528, reaches 108 loads over 52.7 fF of routed wire
and 604.5 ps of slew at its far end. The ECO's repair_design, which runs
with test_mode free of its case analysis, had buffered that tree on
estimated wires. The other 8 pins are within 2.3 ps of the limit.

Routing, LVS and DRC. Four of the six violations are on gated clock nets of
the register file, with the tree's double-spacing rule, and sign-off holds
nets with a non-default rule to the LEF's spacing. The LVS short is the
router check's M3 short.

Not run
-------

`make signoff` from a fresh clone with an empty build/ was not run; this
build's route ran in saved rounds over two working sessions. The tree
stage's SRAM lead, the SS hold misses on the SRAM read paths and the slew on
the test_mode net need the clock tree or another ECO route, which did not
run.
