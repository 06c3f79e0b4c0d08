Setup repair at global route
============================

The clock tree and global route stages of 8f4b3f4 ran by `make groute
THREADS=8` from the placed database of the SRAM clock buffer run. Against that
run, the clock tree now balances cfg_clk on the port registers at both
corners (runs, SRAM write register skew), global routing leaves M2 and M3
more room (runs, routing resources), and the global route stage repairs setup
ahead of hold. Figures are the flow's, over both corners, on global route
parasitics.

Global route:

.. code-block:: text

   M2              595331        294382           49.45%             0 /  0 /  0
   Total          6701945       1742855           26.01%             0 /  0 /  0

Before repair (groute_before_repair.txt):

.. code-block:: text

   worst slack max -157.6
   worst slack min -90.3
   tns max -42802.4

Setup repair:

.. code-block:: text

   [INFO RSZ-0094] Found 879 endpoints with setup violations.
       final |       1 |    4207 |       96 |      0 |    29 |    +0.0% |  -52.645 |   -11169.2 |    -9582.2 |    382 | u_resample\/g_lane\[1\].u_lane\/odd_product\[20
   [INFO RSZ-0040] Inserted 96 buffers.
   [INFO RSZ-0051] Resized 4207 instances: 78 up, 0 up match, 0 down, 4129 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

Setup WNS went from -157.6 to -52.6 ps and TNS from -42.8 to -9.6 ns, and 382
of 879 endpoints still fail. The repair moved 4,129 cells to SLVT. The trial
on placement parasitics (runs, SRAM clock buffers) had reached -23.7 ps on
the earlier database; global route parasitics read worse, and the worst
endpoints are now the products of the resampler lanes, which were met at
placement with ideal clocks.

Hold repair then started from -90.3 ps on 1,362 endpoints, the worst on the
scan input of an east-end SRAM address register, and met the 10 ps margin:

.. code-block:: text

       final |       0 |    2249 |            0 |    +0.5% |  10.000 |   0.000 | u_regs/g_camera[2].g_word[16].g_register.u_word/g_bit[5].g_stored.stored$_DF
   [INFO RSZ-0032] Inserted 2249 hold buffers.

With the tree's 17,313, hold took 19,562 buffers. The stage took 1 h 21 min at
8 threads: 24 min to the first timing (pin access and global route), 20 min
from there to the end of setup repair (repair_design included), and 36 min of
hold repair and legalization.
Setup was not timed again after the hold repair.

The own Vt check on the saved database:

.. code-block:: text

   vt mix PASS: SLVT is 2.7% of 159679 cells in groute.odb

This database is the start of the next detailed route, which the stage now
stops after its first iteration (runs, routing resources).

The congestion map of this global route (doc/congestion.png, from `make
congestion-picture`) has no overflow. With less M2 capacity left by the
adjustments, more of the core reads near full than in the SRAM clock buffer
run's map, and the largest near-full area is again the front end in the
west, where the placement is densest (runs, routing resources).
