Detailed route bound
====================

The detailed route stage of 4ceb8fe ran from the global route database of the
scan reorder (runs, global route after the scan reorder) by `make route` at 12
threads, with `-droute_end_iter 1`, meant to stop the router after its first
iteration. Pin access took 4 min 56 s, track assignment 50 s, and the first
iteration 1 h 5 min, in at most 44.4 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38945.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    723      0    525      0     79      0     30      0
   EOL                  0      0   1331      0    310      0    449      0     66      0     11      0      2
   Metal Spacing      212      0    813      0   3057      0   1760      0    384      0     65      0     33
   Recheck             34      0   4977      0   3589      0   1399      0    368      0     89      0      7
   Short                0      1   1827     89    748     34   1452     61    330     23    221      3     10
   eolKeepOut           0      0   9963      0   1164      0   2316      0    324      0     57      0      9
   [INFO DRT-0267] cpu time = 12:28:28, elapsed time = 01:05:19, memory = 41712.12 (MB), peak = 44360.44 (MB)
   Total wire length = 1021266 um.

and then:

.. code-block:: text

   [INFO DRT-0195] Start 1st optimization iteration.

The router counts iterations from 0 and stops once the count passes
`-droute_end_iter`, so the value 1 gives two iterations. The second had
reported nothing after 6 minutes, as on the earlier databases (runs, routing
resources), and the run was stopped there, with no routed database written.
The stage now passes 0, which gives the one iteration that its comment meant.

Against the second detailed route of the earlier database (runs, routing
resources: 37,530 violations after 1 h 36 min), the first iteration took a
third less time on 9,386 fewer cells and left about as many violations. Most
are on M2 (eolKeepOut 9,963, Recheck 4,977, Short 1,827) and M3, the layers
of pin access and the first turns, which the congestion map shows near full in
the west front end and the band north of the SRAMs (doc/congestion.png).

The stage was run again with the bound at 0 (d68c0d3). It stopped after the
first iteration, at the same 38,945 violations in 1 h 8 min, and found no
net without wires:

.. code-block:: text

   droute: 0 nets without wires
   [ERROR DPL-0050] No fillers found for SLVTN.

Fill then failed, because the fill list held only LVT fillers and the timing
repair had placed SLVT cells, and the stage wrote no database. The stage now
writes route_unfilled.odb before fill and fills with the SLVT fillers too;
that fill, run alone on the global route database, placed 758,153 fillers
and passed check_placement. The routed stage itself has not been run again.
