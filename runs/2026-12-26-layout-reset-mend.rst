Layout of the reset mend
========================

`make signoff THREADS=8` ran from e8037a6, the RTL with the register file's
reset mend, with an empty build/ on a machine that held none of the earlier
builds. It is the first layout of the mended RTL, and it shows again that one
`make` rebuilds the stages up to the route from committed files. The first
working session ended it during the detailed route, which with the ECO route
takes longer than one session. The next one, on the same machine, finished
the route, ran the ECO stage's repair and judged the routed database with
part of sign-off (below); the ECO route, the full sign-off and the views are
still to run.

The mend adds five AND gates ahead of the register file and one in the crop
port, yet synthesis gave 772 cells more than the release build's netlist
(the flat netlist is mapped as a whole, and the difference was not traced).
The global route's repair ended better than in the release build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release build (runs, fresh clone, first stages)
     - Reset mend (e8037a6)
   * - synthesized cells
     - 126,501
     - 127,273 (26,674.8 um2 with the SRAMs)
   * - setup WNS, TNS before the global route's repair
     - -243.1 ps, -45.6 ns
     - -273.9 ps, -103.4 ns
   * - setup WNS, TNS after the global route's repair
     - -111.8 ps, -10.8 ns
     - -78.3 ps, -7.1 ns (272 endpoints)
   * - hold buffers of the global route stage
     - not recorded
     - 1,188 (635 endpoints, scan inputs the worst at -24.9 ps)
   * - global route
     - 0 overflow, 26.19% usage
     - 0 overflow, 25.47% usage before repair, 1,182,741 um

Stages by the times of their databases (the run started at 16:57):

.. list-table::
   :header-rows: 1

   * - Stage
     - Saved at
   * - synthesis
     - 17:00
   * - floorplan and power grid
     - 17:03
   * - global placement and scan stitch
     - 17:05
   * - timing repair and detailed placement
     - 17:10
   * - clock tree (4,281 hold buffers)
     - 17:21
   * - global route and its repair
     - 18:08

The route stage (10 threads) ran two rounds, each ended after its running
step by ``route_progress.stop`` and saved (``route_progress.odb``). The first
round took 2 h 2 min with a peak resident size of 47.9 GB (``route_*.time``),
so it ran alone. The release build's first iteration left 33,260 violations in 1 h 14 min
at the same thread count (runs, four-lane rebuild).

.. code-block:: text

   step  0  7 0 3 8 0 8 0.95 1 1                       33826 violations    51 min
   step  1  7 -2 3 8 8 8 0.95 0 1                       2221 violations   115 min

The minutes count from the start of the round's routing. The router's count
after step 1:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0     39      0     33      0      5      0      4
   EOL                  0     49      0      9      0     22      0      1      0      0      0
   Metal Spacing       55     55      0    681      0    164      0     24      0      1      0
   Recheck              5    234      0    163      0     21      0      0      0      0      0
   Short                0     36      1    118      0     95      0      1      0      1      0
   eolKeepOut           0    270      0     37      0     91      0      3      0      3      0

The second round stripped the wires of 4,767 nets for pin access, as a
resumed round does, and its incremental step brought the count back to
12,520 in 54 min (1 h 1 min in all, 46.3 GB peak). The release build's resumed
round left 11,140 at the same step (runs, route converged):

.. code-block:: text

   access_pins: 6050 of 469184 joined pins meet their wire outside the window of their access point (139570 routed nets, windows of 7 gcells at offsets 0)
   step  2  7 0 3 8 8 8 0.95 3 1                       12520 violations    54 min

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    112      0     58      0      5      0      4      0
   EOL                  0    101      0     39      0     41      0      2      0      0      0      0
   Metal Spacing     1490   2404      0    738      0    242      0     40      0      2      0      0
   Recheck             26   2788      0   1956      0    434      0     45      0     13      0      4
   Short                0    345     20    310      3    180      5     20      0      5      0      0
   eolKeepOut           0    636      0    187      0    244      0     18      0      3      0      0

The run was ended there, with the second round saved, since the next step
could not end within the working session.

Third round and the end of the route
------------------------------------

`make signoff THREADS=8` from 2edf4fe resumed the second round's saved
database on the same machine, at the route stage's 10 threads. It stripped
the wires of 4,035 nets for pin access (5,042 pins), ran the incremental step
again and then the targeted and shifted steps
(``build/rcg/reports/route_steps.txt``; minutes from the start of the round's
routing, after about 9 minutes of loading, access check and pin access):

.. code-block:: text

   step  3  7 0 3 8 8 8 0.95 3 1                       12333 violations    56 min
   step  4  7 -2 3 8 8 8 0.95 0 1                       1535 violations   114 min
   step  5  7 -5 4 8 8 8 0.95 0 1                        629 violations   147 min
   step  6  7 -3 6 8 8 16 0.95 0 0                       223 violations   173 min
   step  7  7 -4 8 16 32 32 0.95 0 0                      29 violations   188 min
   step  8  7 -1 8 16 32 32 0.95 0 0                      18 violations   202 min
   step  9  7 -6 8 16 32 32 0.95 0 0                      18 violations   213 min
   step 10  7 -2 16 32 64 64 0.99 0 0                     17 violations   227 min
   step 11  7 0 16 32 64 64 0.99 2 0                      15 violations   241 min

Step 9 gained nothing, so the costs doubled for step 10. Below 20
violations a step that gains one keeps the costs where they are, so the route
stage's end rule of 2edf4fe (three steps that gain nothing at the top cost,
eight times the base) was still at least five steps of 11 to 14 minutes
away. ``route_progress.stop``, set during step 11, ended the round after it:
4 h 9 min, with a peak resident size of 48.98 GB (``route_*.time``). The
router's count after step 11:

.. code-block:: text

   Viol/Layer          M2     M3     M4     V4
   CutSpcTbl            0      0      0      2
   Metal Spacing        3      2      7      0
   Short                1      0      0      0

1d0ccee gives the route stage the ECO route's end rule: once the costs have
been raised and at most 50 violations are left, the route ends. Under that
rule this round would have ended after step 9, with 18 violations; the saved
round holds two more steps. The new rule changes only when the loop stops,
not any step, so the saved round was carried over to the changed stage: its
stamp (``route_progress.hash``) was set to the new stage stamp by hand, which
make would otherwise have taken as a reason to route again from the global
route. A route from an empty build/ does not repeat this one in any case:
without stops it runs its steps in one round, with no second strip and
incremental step.

`make eco-repair THREADS=8` from 1d0ccee then read the saved round, found it
finished, and wrote ``route.odb`` in 1 min 59 s (744,003 filler cells;
``build/rcg/reports/route_open.txt``):

.. code-block:: text

   0 nets without wires
   15 violations left to the ECO stage

Wire length 947,534 um (the release route: 972,156 um after its ECO).

Part of sign-off on the routed database
---------------------------------------

Two partial runs of the sign-off command (1.6d) judged ``route.odb`` before
its ECO: ``signoff run signoff/rcg.toml -D stage=route --only
slack,clocks,electrical,lvs -j 4 --out build/signoff/route-mend`` (its lvs
found no GDS yet), and, once ``make build/rcg/route.gds`` had written the
GDS (231 MB, no 256x256 cell), ``--only lvs,routing -j 3 --out
build/signoff/route-mend-lvs``. The release build's routed database before
its ECO is beside it (runs, sign-off of the routed database):

.. list-table::
   :header-rows: 1

   * - Check
     - Reset mend, routed, before the ECO
     - Release build, routed, before the ECO
   * - slack, func setup at SS
     - -122.9 ps, 244 of 32,690 endpoints, TNS -4.81 ns; worst
       u_merge/head[2] to u_merge/u_region/oversize_q
     - -93.4 ps, 286 endpoints, TNS -6.67 ns
   * - slack, hold
     - func and shift -2.9 ps at SS on 9 endpoints (TNS -17.3 ps), SRAM
       rd_out[64] to rd_data[448] of g_buf[1].g_bank[3]; FF met
     - -3.7 ps at FF on 6 endpoints (scan inputs)
   * - clocks, core_clk port skew
     - 101.5 ps at SS on 9 of 351 port registers (at most 47.2), worst
       u_tilebuf/g_buf[0].g_bank[2].sram_addr[2]; 87.4 ps at TT, 78.5 ps
       at FF
     - 53.0 ps at SS on one register
   * - clocks, clock slew at TT
     - 144.4 ps on 13 pins (at most 60), worst u_tilebuf/read_buf_sampled
     - 102.9 ps on 19 pins
   * - electrical, signal slew
     - 578 pins over 320 ps at SS (263 at TT, 269 at FF), worst 673.4 ps
       on a clock gate's test enable (clone_1_u_resample/u_port/u_user_gate)
     - 463 at SS (154 at TT, 174 at FF), worst 677 ps on a clock gate's test
       enable
   * - lvs
     - 1 short, net1558 to the gated clock of
       u_regs/g_class[6].u_size/g_lane[3]
     - 2 shorts, VDD and VSS each to the gated clock net of one
       register-file word
   * - routing
     - 5 violations (2 V4 cut spacing, 1 M3 and 1 M4 spacing to VDD, 1 M2
       short), each on the gated clock net of a register-file word or size
       lane, within x 23 to 73 um and y 60 to 83 um; wire length 947,530 um
     - 11 violations on the ECO's final database

Every routing violation and the LVS short lie on register-file clock gate
nets, as in the release build. Those nets carry the tree's non-default rule
(the global route dropped it on at least one of them, GRT-0273), and sign-off
held them to the LEF's spacing only; why the router leaves its last
violations there was not traced.

The ECO stage's own timing on the same database, with its own extraction
(``build/rcg/reports/eco_before.txt``), agrees with sign-off's slack: SS
setup -122.9 ps (TNS -4.94 ns), SS hold -2.9 ps, FF hold +4.3 ps.

ECO repair
----------

The same `make eco-repair` then ran the clock balance check, the extraction
and the repair (``flow/eco.tcl``): 21 min 22 s at a peak of 6.5 GB
(``eco.time``).

- Clock balance (own check, one corner a session): the cfg_clk port
  registers are clocked 194.4 ps after the core_clk ones at SS and 113.0 ps
  at FF (the release build: 129.2 and 74.4). The tree stage put 11 delay
  buffers at the cfg_clk port; the ECO takes 8 of them out, for an
  expected +7.7 ps at SS and -8.1 ps at FF.
- repair_design: 75 slew misses, 74 buffers.
- repair_timing setup: 611 cells resized (142 up, 469 to another threshold
  voltage), 36 pin swaps, one clone; its own worst ended at -22.7 ps.
- repair_timing hold (5 ps margin): 496 endpoints, starting at -59.3 ps
  (TNS -18.9 ns), worst u_merge/g_entry[12].u_entry/deadline_q[12];
  3,005 hold buffers (the release build: 1,708 for 467 endpoints).
- 6,976 nets lost their wires for the ECO route.

Its estimate after the repair, with the new and rerouted nets on the
resizer's estimates (``eco_repaired.txt``): SS setup -171.7 ps (TNS
-12.52 ns), SS hold +5.1 ps, FF setup +198.8 ps, FF hold +5.0 ps. The
setup estimate is 48.8 ps worse than before the repair, although the setup
repair's own figure ended at -22.7 ps. Neither figure was traced to its
paths. Taking 8 buffers out of the cfg_clk port clocks the 3,840 cfg_clk
registers about 200 ps earlier at SS, which takes hold margin from the paths
that they start and setup margin from the paths that end at them; the
pre-ECO hold report had only 9 endpoints below 0. A probe session outside
the flow, writing nothing, loaded ``route.odb`` with ``route.spef`` as the
ECO does and reported the crossings between the two clocks:

- cfg_clk to core_clk, hold at FF: the worst is the repair's first hold
  endpoint, u_merge/g_entry[12].u_entry/deadline_q[12], from the register
  file's u_regs/u_merge/g_bit[10] register, at +49.2 ps; the cfg_clk
  delay buffers at the port each take 13.4 to 18.2 ps at FF there, so 8 of
  them out gives about -59 ps, the figure that the hold repair started
  from.
- core_clk to cfg_clk, setup at SS: the worst ends at the clock gate
  enables of register-file words (u_regs/g_camera[2].g_word[24] lane 1,
  +25.9 ps); with the cfg_clk registers about 200 ps earlier that becomes
  about -174 ps, near the -171.7 ps of the estimate after the repair.

So the balance step of the ECO, which brings the cfg_clk port registers to
within 20 ps of the core_clk ones, accounts by these figures for the 3,005
hold buffers and for the setup loss on the paths into the register file's
clock gates; the repaired database's own paths were not read. The ECO route
was not started on this repair.

Not run yet: the ECO stage's route (about 5 hours in the release build),
the threshold-voltage swaps, the final GDS, the views and the full sign-off.
The figures of the README and the release notes stay those of the release
database, whose RTL is the one before the mend.
