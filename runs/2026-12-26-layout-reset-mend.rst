Layout of the reset mend
========================

`make signoff THREADS=8` ran from e8037a6, the RTL with the register file's
reset mend, with an empty build/ on a machine that held none of the earlier
builds. It is the first layout of the mended RTL, and it shows again that one
`make` rebuilds the stages up to the route from committed files. It was ended during the
detailed route, which with the ECO route takes longer than one working
session, so nothing after global route was judged and sign-off did not run.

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

Not run: the rest of the detailed route, the ECO stage, the GDS, the views and
sign-off. The figures of the README and the release notes stay those of the
release database, whose RTL is the one before the mend.
