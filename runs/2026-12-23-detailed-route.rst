First detailed route
====================

The detailed route stage ran on the global route database of 945fc94 (runs,
global route), at 12 threads, with signals on M2 to M7. Its first start
stopped at once, because this OpenROAD no longer takes the layer range as
options of detailed_route:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now relies on the set_routing_layers of its setup. The second start
ran pin access and track assignment in about 10 minutes, and the first
iteration took 1 h 26 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45620.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    768      0    583      0     66      0     22      0
   EOL                  0      0   1956      0    551      0    471      0     91      0     15      0      3
   Metal Spacing      198      0   1045      0   4101      0   1723      0    410      0     69      0     21
   Recheck             32      0   5245      0   3433      0   1238      0    322      0     59      0      4
   Short                0      2   3004    140   1319     36   1343     60    284     17    157      3     10
   eolKeepOut           0      0  11973      0   1954      0   2390      0    432      0     60      0      9
   [INFO DRT-0267] cpu time = 16:37:12, elapsed time = 01:25:54, memory = 42844.19 (MB), peak = 45624.79 (MB)
   Total wire length = 1014448 um.
   Total number of vias = 1684576.

Half of the violations are on M2, and most of those are end-of-line keep-outs
around pin access, where global routing had left M2 at 45% usage. The router
held 43 to 47 GB at 12 threads on a 48 GB machine. A 24 GB swap file was added
outside the repository so that the other stages could run beside it.

The second iteration had not reported after 1 h 32 min, and the run was
stopped there, 3 h 28 min after it started. No routed database, GDS or
sign-off run came from it.

Next
----

- Route the database of the SRAM clock buffer change (runs, SRAM clock
  buffers), which needs about 4,000 fewer hold buffers.
- Move routing off M2 at global route (a larger M2 adjustment), since the
  keep-outs there are the largest class, and judge it by the first iteration's
  count.
- Try 8 threads, to see whether the memory held follows the thread count, and
  start the run at the beginning of a working session, since at this size the
  route alone takes several hours.
