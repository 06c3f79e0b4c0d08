Layout of the reset mend
========================

`make signoff THREADS=8` ran from e8037a6, the RTL with the register file's
reset mend, with an empty build/ on a machine that held none of the earlier
builds. It is the first layout of the mended RTL, and it shows again that one
`make` rebuilds the stages from committed files. It was ended during the
detailed route, which with the ECO route takes longer than one working
session, so nothing after global route was judged and sign-off did not run.

The mend adds five AND gates ahead of the register file and one in the crop
port, yet synthesis gave 772 cells more than the release build's netlist,
because ABC maps the whole flat netlist again. The global route's repair
ended better than in the release build, with more hold buffers:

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

ROUTE_PROGRESS

Not run: the rest of the detailed route, the ECO stage, the GDS, the views and
sign-off. The figures of the README and the release notes stay those of the
release database, whose RTL is the one before the mend.
