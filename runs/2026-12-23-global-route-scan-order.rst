Global route after the scan reorder
===================================

`make route THREADS=8` from a9f0dc7 rebuilt the design from synthesis
(4 min, 133,591 cells at LANES = 8, synth_stat.txt), floorplan and power grid (4 min), global placement with scan stitching
(3 min), placement with timing repair (9 min) and the clock tree with the scan
reorder (10 min; runs, scan order by clock arrival), and its global route stage
ran from 22:00 to 22:55. Figures are the flow's, over both corners, on global
route parasitics, against the global route of 8f4b3f4 (runs, setup repair at
global route), which had 8,014 more hold buffers from its tree stage.

Global route (no overflow on any layer):

.. code-block:: text

   M2              595331        297283           49.94%             0 /  0 /  0
   M3             1346579        467858           34.74%             0 /  0 /  0
   M4             1257079        490722           39.04%             0 /  0 /  0
   Total          6701945       1772372           26.45%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Global route stage
     - 8f4b3f4
     - a9f0dc7
   * - setup WNS before repair (ps)
     - -157.6
     - -263.1
   * - setup TNS before repair (ns)
     - -42.8
     - -75.7
   * - hold WNS before repair (ps)
     - -90.3
     - -28.4
   * - setup WNS after repair (ps)
     - -52.6
     - -53.9
   * - setup TNS after repair (ns)
     - -9.6
     - -9.6
   * - endpoints failing setup after repair
     - 382
     - 392
   * - cells moved to SLVT by setup repair
     - 4,129
     - 3,989
   * - hold buffers of the stage
     - 2,249
     - 767
   * - hold buffers in all
     - 19,562
     - 10,065
   * - cells
     - 159,679
     - 150,293
   * - stage time
     - 1 h 21 min
     - 55 min

Setup repair:

.. code-block:: text

   [INFO RSZ-0094] Found 998 endpoints with setup violations.
       final |       0 |    4069 |      139 |      0 |    35 |    +0.0% |  -52.123 |   -11932.5 |   -10077.9 |    392 | u_resample\/g_lane\[2\].u_lane\/odd_blend\[14\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 513 endpoints with hold violations.
       final |       0 |     767 |            0 |    +0.2% |  10.013 |   0.000 | u_tilebuf/g_buf[1].g_bank[0].u_sram/u_macro/wd_in[86]

The own Vt check on the saved database:

.. code-block:: text

   vt mix PASS: SLVT is 2.8% of 150293 cells in build/rcg/groute.odb

Setup before repair reads worse than on 8f4b3f4 and ends at the same place
after it: the worst endpoints are again the resampler lanes' horizontal
blend and vertical product registers. Why the figure before repair moved by
105 ps was not traced; the setup repair's own report names the same lanes in
both runs. Hold at this stage took a third of the buffers that 8f4b3f4 took,
and the design has 9,386 fewer cells going into detailed routing.

The congestion map of this global route (doc/congestion.png, from `make
congestion-picture`) has no overflow. The near-full areas are where they were
on 8f4b3f4: the front end in the west 92 um and the band north of the SRAMs;
the fewer hold buffers did not clear them.
