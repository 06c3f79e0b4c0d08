Routing resources and the second detailed route
===============================================

The first detailed route (runs, first detailed route) left about half of its
violations on M2, most of them end-of-line keep-outs around pin access. Its
global route had left M2 with an adjustment of 0.45.

Global route trials
-------------------

The global route database of the SRAM clock buffer run (runs, SRAM clock
buffers) was routed globally again, outside the stage, with two sets of layer
adjustments. Both left out pin_access ahead of global_route, which the stage
runs, to save its 25 minutes at 4 threads; the detailed router computes its
own.

.. list-table::
   :header-rows: 1

   * - Adjustments M2, M3, M4, M5, M6, M7
     - M2 demand
     - Overflow
     - Usage
     - Wire length (um)
   * - 0.45, 0.30, 0.20, 0.20, 0.15, 0.15 (the stage, for reference)
     - 387,547
     - 0
     - 24.16%
     - 1,243,336
   * - 0.60, 0.35, 0.20, 0.20, 0.15, 0.15
     - 294,907
     - 0
     - 26.14%
     - 1,266,461
   * - 0.65, 0.45, 0.30, 0.25, 0.15, 0.15
     - not reached
     - not reached
     - not reached
     - not reached

The second set moved about a quarter of the M2 demand to the layers above for
1.9% more wire. The third was still in its ninth extra iteration against
overflow when it was stopped, and was not judged. On the second set's
parasitics the flow read setup WNS -142.7 ps, TNS -39.2 ns and hold WNS
-11.1 ps (before any repair of this database's global route: its hold
buffers were sized on the earlier guides).

The second set is now the stage's (flow/route_settings.tcl). The adjustments
moved out of flow/late_settings.tcl into a file of their own, so that a change
to them reruns the stages from global route on and not the clock tree.

Second detailed route
---------------------

flow/droute.tcl of 4b2ed8f ran on the second set's database at 12 threads.
Pin access took 9 min 33 s and track assignment 1 min 13 s. The first
iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37530.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0    709      0    516      0     80      0     43      0
   EOL                  0      0   1282      0    318      0    424      0     63      0     10      0      3
   Metal Spacing      185      0    715      0   3007      0   1604      0    353      0     68      0     13
   Recheck             27      0   4712      0   3427      0   1258      0    290      0     55      0      7
   Short                0      3   1788     91    856     33   1314     51    343     11    177      1     20
   eolKeepOut           0      0   9939      0   1190      0   2156      0    330      0     48      0      9
   [INFO DRT-0267] cpu time = 18:08:26, elapsed time = 01:36:11, memory = 42843.79 (MB), peak = 45224.19 (MB)

Against the first detailed route, the first iteration left 37,530 violations
in place of 45,620 (M2 end-of-line keep-outs 9,939 in place of 11,973, M2
shorts 1,788 in place of 3,004) and took 1 h 36 min in place of 1 h 26 min.
Memory was again 43 to 45 GB. Nothing else ran beside it, and the swap file
was not used.

The second iteration started at once. After 31 minutes it had not reported
its first tenth of windows (the first iteration reported it after 5 minutes),
and the run was stopped, 2 h 21 min after it started, to free the machine for
the clock tree and global route runs below. No routed database came from it.

Where the router struggles
--------------------------

Placement density of the same database, in 10 x 10 um bins of the core
outside the SRAMs (a script run beside the flow, not committed): standard
cells fill 46.3% of the free core area on average, but 68 bins are at 75% or
more and 20 at 90% or more. All but two of those bins lie in the west 92 um
of the core, where the front end sits. That strip holds, besides its logic:

.. list-table::
   :header-rows: 1

   * - Cells in the west 92 um
     - Count
     - Area (um2)
   * - scan flops and clock gates
     - 9,013
     - 3,231.7
   * - other logic
     - 33,146
     - 3,256.7
   * - hold buffers
     - 7,935
     - 578.5
   * - clock tree buffers
     - 2,612
     - 542.1
   * - timing repair buffers
     - 282
     - 51.8

More than half of the design's flops and 41% of its hold buffers sit in that
strip, at about 0.9 hold buffer a flop. Following each hold buffer chain to
its first other load (a second script, not committed) gives:

.. list-table::
   :header-rows: 1

   * - Load at the end of the chain
     - West 92 um
     - Rest of the core
   * - scan input (SDFH SI)
     - 5,310
     - 4,441
   * - flop data input (SDFH D)
     - 1,067
     - under 100
   * - inverter input
     - 488
     - 4,557
   * - other gates
     - 367 (NAND2 and AO21 above 100 each)
     - under 100 a kind

Half of all hold buffers, 9,751, guard scan inputs, whose path from the chain
neighbour's output is little more than a wire. Chain neighbours are chosen by
location at global placement, before the tree, so they may sit on clock
leaves that arrive far apart. The 4,557 chains that end on an inverter in
the rest of the core were not traced further.
The congestion map (doc/congestion.png) has its largest near-full area at the
same place.

Decision
--------

- The detailed route stage now stops after the first iteration and keeps
  the database, listing any net left without wires, so that the first full
  pass reaches GDS and sign-off within a working session. Its violations are
  sign-off misses.
- Next: spread the front end (its placement density and padding) and order
  each scan chain by clock leaf after the tree, so that chain neighbours
  share a leaf and need fewer hold buffers; both are judged by the hold
  buffer count and the first iteration's violations and time.
