Route converged
===============

The round saved by the route resume (runs, route resume: step 3, 1,969
violations) ran on by `make route THREADS=8` at the route stage's 10 threads,
with the route stage of 4a8b85a, until it converged. The route stage of
93ffb94 then ended it and filled the rows.

Round
-----

As in the run before, the round began by stripping the nets of the pins that
``flow/route_access.tcl`` lists for the windows of the incremental step, and
the step routed them again:

.. code-block:: text

   access_pins: 5547 of 459042 joined pins meet their wire outside the window of their access point (135726 routed nets, windows of 7 gcells at offsets 0)
   droute: 5547 listed pins, wires of 4338 nets destroyed

Steps of the round (``build/rcg/reports/route_steps.txt``; the minutes count
from the start of the round's routing, after 9 minutes of loading, access
check and pin access):

.. list-table::
   :header-rows: 1

   * - Step
     - Arguments (size, offset, maze passes, costs, decay, mode, guide)
     - Violations after
     - Step time
   * - 3
     - 7 0 3 8 8 8 0.95 incremental 1
     - 11,140
     - 1 h 25 min
   * - 4
     - 7 0 8 16 32 32 0.95 at violations 0
     - 1,458
     - 1 h 45 min
   * - 5
     - 7 -3 8 16 32 32 0.95 at violations 0
     - 163
     - 36 min
   * - 6
     - 7 -5 8 16 32 32 0.95 at violations 0
     - 9
     - 12 min
   * - 7
     - 7 -4 8 16 32 32 0.95 at violations 0
     - 7
     - 9 min
   * - 8 to 11
     - offsets -1, -6, -2, 0; costs raised to 128, 256, 256; near violations every other step
     - 7
     - about 5 min each

The incremental step left 11,140 violations, against 29,712 for the same
step on the round before, since the saved wires were far cleaner. The router's
check after step 4 and after step 6:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0     23      0     22      0      2      0
   EOL                  0      0     14      0     10      0     10      0      0      0      1
   Metal Spacing       43      0    138      0    200      0    107      0     25      0      8
   Recheck              2      0    137      0    122      0     25      0      6      0      1
   Short                0      1    155      7     94      2     52      0     12      0      3
   eolKeepOut           0      0    126      0     33      0     71      0      3      0      3

   Viol/Layer          M2     M3     M4
   Metal Spacing        0      2      4
   Short                1      0      2

Seven violations (M4 spacing 4, M4 shorts 2, M3 spacing 1) then stood through
five steps, the last at sixteen times the base costs. The round was ended by
``route_progress.stop`` after step 11 and saved (step 12, 7 violations,
escalation 8). It ran 4 h 40 min with a peak resident size of 49.0 GB
(``route_*.time``) and up to 1.9 GB of swap in use at 10 threads.

End of the route
----------------

The route stage of 93ffb94 ends a route whose costs have reached their top
once three steps in a row have gained nothing, if at most 50 violations are
left, and a saved round in that state ends the same way, without routing.
Its next run read the saved round, found no net without wires, filled the
rows with 746,240 filler cells and wrote ``route.odb``
(``build/rcg/reports/route_open.txt``):

.. code-block:: text

   0 nets without wires
   7 violations left to the ECO stage

The same change makes a resumed round take the targeted steps after its
incremental step, as a fresh round does. This round took the steps with
raised costs instead, since the step count went on from the saved round.

The seven violations are left to the ECO stage, whose route begins with an
incremental step over every window and then rips up the nets at its
violations, and to sign-off's routing check. Their places were not read: the
router's report of markers was not written in the stepped route.

Layout
------

``make build/rcg/route.gds build/rcg/route.png`` wrote the GDS (228 MB) and
the layout picture, which is ``doc/layout.png``.

Routed database on extracted parasitics
---------------------------------------

``make eco-repair`` began on ``route.odb``. The own clock balance check, one
corner a session (``build/rcg/reports/eco_balance_*.txt``), and the ECO
stage's own extraction and timing with both corners loaded
(``eco_before.txt``, func mode with scan_en free, as the flow times it):

.. code-block:: text

   core_clk      351    272.6    252.1    289.5     37.4     10540    269.1     (ss: port registers, mean, earliest, latest, spread; all registers, mean)
   cfg_clk       101    401.8    401.1    407.0      5.9      3840    406.7
   core_clk less cfg_clk at the port registers: -129.2 ps       (ff: -74.4 ps)

   ss setup wns -93.4 ps, tns -6044.5 ps
   ss hold wns 6.8 ps, tns 0.0 ps
   ff setup wns 203.3 ps, tns 0.0 ps
   ff hold wns -3.7 ps, tns -13.8 ps

The worst setup paths end in the projection unit's dot product
(``u_project/dot_sum[25]``, -93.4 ps) and the merge window's area and
oversize registers (-75.1 ps); the worst hold paths are scan inputs (SI) of
the fetch and resampler registers. cfg_clk arrives 129.2 ps after core_clk at
SS: the tree stage's nine delay buffers at the cfg_clk port matched core_clk
on placement estimates (-12.1 ps), which put core_clk's trunk far later than
extraction does, as on the eight-lane database. From one buffer measured at
25.2 ps (SS) and 13.1 ps (FF), the ECO takes five of the nine out, for an
expected -3.0 ps at SS and -8.9 ps at FF (``eco_balance.txt``).

ECO repair
----------

The repair part of the ECO stage (``flow/eco.tcl`` of f597c92 and later) ran
to its saved database ``eco_repair.odb`` in 21 min 38 s, with a peak
resident size of 6.4 GB at 8 threads (``eco.time``). From its log:

.. code-block:: text

   [INFO RSZ-0034] Found 66 slew violations.
   [INFO RSZ-0038] Inserted 67 buffers in 66 nets.
   [INFO RSZ-0051] Resized 920 instances: 228 up, 0 up match, 0 down, 692 VT
   [INFO RSZ-0043] Swapped pins on 164 instances.
   [INFO RSZ-0049] Cloned 3 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |       0 |     920 |        0 |      3 |   164 |    +0.0% |  -25.121 |    -5788.5 |      -34.7 |      2 | u_project\/dot_sum\[25\]$_DFF_P_/D
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 467 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1708 hold buffers.
   eco: 5365 nets to route again

The slack after the repair (``eco_repaired.txt``), with the nets that the
repair made or changed on the resizer's wire load estimate, the rest on the
extraction:

.. code-block:: text

   ss setup wns -113.8 ps, tns -3193.6 ps
   ss hold wns 14.6 ps, tns 0.0 ps
   ff setup wns 196.1 ps, tns 0.0 ps
   ff hold wns 5.0 ps, tns 0.0 ps

The setup repair reached -25.1 ps in its own view and halved the total
negative slack, but the figure after the hold repair reads -113.8 ps at SS.
The 467 hold endpoints (-49.3 ps with the 5 ps margin) appeared once five
cfg_clk delay buffers were taken out, and 1,708 buffers repaired them. Which
paths the -113.8 ps are, and how much of it is the wire load estimate on the
new nets, was not read: it is judged on extracted parasitics once the ECO
route has run. The ECO route (``flow/eco_route.tcl``), which rewires the
5,365 nets and takes up the 7 violations left by the route stage, has not yet run.

Not run: the router's check of the filled database, the ECO route, the own
checks and sign-off on the routed or the ECO database.
