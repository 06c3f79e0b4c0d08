Detailed route in steps and rounds
==================================

The four-lane rebuild's route (runs, four-lane rebuild) spent 1 h 14 min on
its first iteration and about two hours on its second, in which the router
rips up and reroutes every net again, as it does once more in its third. No
session was long enough for the whole route, and a stopped route kept
nothing. Two changes followed, both on the global route database of the
four-lane rebuild, at 12 threads.

Steps
-----

The route stage drives the router one step at a time
(``detailed_route -single_step_dr`` and ``drt::step_dr``): the router's own
first iteration, then steps that rip up only the nets at violations, in 5 x 5
and then 7 x 7 gcell windows whose origin moves from step to step, with the
costs doubled when a step removes less than a twentieth of the violations.
Each step's count and time go to ``route_steps.txt`` (commit e03fb25).

The first iteration gave the same count as the router's own schedule, 33,260
violations, in 74 min (14 h 8 min of CPU time, 43.4 GB peak):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    719      0    532      0     68      0     43      0
   EOL                  0    705      0    291      0    390      0     72      0      7      0      2
   Metal Spacing      329    644      0   3079      0   1653      0    442      0    113      0     52
   Recheck             40   5499      0   3770      0   1196      0    267      0     96      0     28
   Short                0   1560     67    752     28   1290     39    332     17    176      7     21
   eolKeepOut           0   5340      0   1122      0   2084      0    321      0     60      0      6

The first targeted step (5 x 5 windows at offset -5, violations only) was no
faster than the router's second iteration. Almost every window holds a
violation, so nearly every window runs, and memory rose past the machine's
48 GB into swap:

.. code-block:: text

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 33260 violations.
       elapsed time = 00:25:33, memory = 44537.05 (MB).
       Completing 20% with 24937 violations.
       elapsed time = 00:31:45, memory = 46800.54 (MB).

The router's own second iteration, for comparison, had reached 30% after
38 min. The step was stopped at 42 min, because it could not end before the
session did and would have kept nothing.

Rounds
------

The route stage now runs in rounds of about 45 minutes. Each round ends the
router's steps (``drt::step_end``), saves the database as
``route_progress.odb`` with its step count, and exits, and make starts the
next round in a new session (commit 3d6d44f). A saved round is read back as
initial routing, which the router checks and repairs first in its
incremental mode, as its own schedule does with a routed database. make
drops the saved round when the stage's inputs change. The first round is the
first iteration alone, since it takes 74 minutes.

The first round ran again from the global route database and saved
``route_progress.odb`` (216 MB) with the same 33,260 violations, in 1 h 22 min
from start to saved database and 44.1 GB peak (``route_*.time``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33260.
   [INFO DRT-0267] cpu time = 13:59:04, elapsed time = 01:13:15, memory = 40430.87 (MB), peak = 43049.33 (MB)
   droute: step 0 (7 0 3 8 0 8 0.95 1 1): 33260 violations

The congestion map of the global route (``make congestion-picture``, reduced
to 800 pixels) shows where the violations come from: the west front end and
the band north of the SRAM pairs run at 80 to 100% of their global-routing
capacity, while the channels between the SRAMs stay well below.

.. image:: ../doc/congestion_four_lanes.png

Not run: the ECO stage, GDS, own checks and sign-off on a routed four-lane
database, which does not exist yet.

The second round read the saved database back and stopped on the router's
first step with an assertion:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   stl_vector.h:1149: ... operator[](size_type) const [with _Tp = std::vector<std::map<drt::frNet*, ...
   Assertion '__n < this->size()' failed.
   Signal 6 received

In the router's first step of a session the windows also take their boundary
pins, which are indexed from the window's origin, and the step had been given
the offset -2. The router's own schedule keeps its first iteration at offset
0. The resumed step now does the same (commit of this record). The saved
round was kept across that change by hand, since the change touches only the
step that reads it back.

With the offset at 0 the resumed round ran its incremental step to 20% in
21 min (39.7 GB) and then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_merge\/entry\[865\]$_DFF_P_/D does not have access point
   Error: droute.tcl, 67 DRT-1231

This is the known stop of a detailed route on a routed database: a pin whose
saved via the pin access of the new session does not offer. The workaround
is to destroy that net's wires and run the round again. The resumed round
does not do this yet, so a saved round cannot be continued. The saved
database of the first round (33,260 violations) is kept under ``build/``.
Not run: any step after the first iteration to its end, the ECO stage, GDS,
own checks and sign-off on a four-lane routed database.
