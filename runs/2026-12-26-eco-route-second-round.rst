ECO route, second round
=======================

`make final THREADS=8` from c9a4cff resumed the ECO route of the repaired
database (runs, ECO route in rounds: 69 slew buffers on 71 nets, 920 cells
resized, 1,708 hold buffers for 467 endpoints under the 5 ps margin) from the
round that the run before saved after its incremental step (22,626
violations), with ``flow/eco_route.tcl`` at 10 threads. No source, constraint
or setting changed between the two rounds, so make kept the saved round.

Steps
-----

The round stripped the wires of 3,728 nets whose pins the saved wires meet
outside the window of their access point (``access_pins`` at offset 0, with
the pin of the earlier DRT-1231 from ``eco_route.destroy``), and began with
the incremental step that gives the router its markers. Steps of the round,
from ``build/rcg/reports/eco_route_steps.txt`` (the minutes count from the
start of the round's routing, after about 9 minutes of loading and pin
access; step 0 is the round before):

.. code-block:: text

   step  0  7 0 3 8 8 8 0.95 3 1                       22626 violations    80 min
   step  1  7 0 3 8 8 8 0.95 3 1                       20784 violations    85 min
   step  2  7 -2 3 8 8 8 0.95 0 1                        984 violations   168 min
   step  3  7 -5 4 8 8 8 0.95 0 1                        226 violations   198 min
   step  4  7 -3 6 8 8 16 0.95 0 0                        54 violations   219 min
   step  5  7 -3 8 16 32 32 0.95 0 0                      38 violations   243 min
   step  6  7 -5 8 16 32 32 0.95 0 0                      27 violations   256 min
   step  7  7 -4 8 16 32 32 0.95 0 0                      24 violations   267 min
   step  8  7 -1 8 16 32 32 0.95 0 0                      23 violations   277 min
   step  9  7 -6 16 32 64 64 0.99 2 0                     19 violations   297 min
   eco_route: round saved, stopped by eco_route_progress.stop

The step at offset -5 that stopped the first try with DRT-1231 at 90% of its
windows (runs, ECO route in rounds) ran through here, with the failing pin's
net routed anew in the incremental step. No step stopped on a pin without
access point. Up to step 7 each step gained more than a twentieth, so the
costs stayed at their first level; step 8 gained 1 of 24, and the costs
doubled for step 9, which worked near the violations. The stop rule (at most
50 violations after three steps at the top cost that gain nothing) was not
reached. Steps at 54 to 27 violations took 13 to 24 minutes each,
most of it in a few windows: from 40% to 60% of step 5, with 39 violations
left, the router worked 12 minutes.

The file ``eco_route_progress.stop``, set during step 9 so that the round
could be saved inside the working session, ended the round after that step:
``eco_route_progress.odb`` holds step 10 next, 19 violations, costs at their
second level. The round ran 5 h 11 min (``/usr/bin/time``), with a peak of
46.7 GiB resident of the machine's 47.2 GiB.

The router's own peak reached 47,807 MB (DRT-0267), against the machine's
48,327 MB; the swap file held about 550 MB, with no paging in the two
``vmstat`` samples taken during step 2.

Cost of a resumed round
-----------------------

A round resumes by stripping the nets whose saved wires would stop its
incremental step (3,728 here) and by checking every window, which took 85
minutes here and 80 to 85 minutes in every round so far. This round resumed
from the state after an incremental step (22,626 violations), so it does not
show how many violations the stripped nets bring back to a nearly clean
route; that is measured by the next round, which resumes at 19. The ECO route
from the repair has so far taken 80 minutes for the first round and 5 h 11
min for this one, and sign-off's run after it about two hours, so the route
and its sign-off run are not done inside one working session.

What did not run
----------------

The route did not converge in this round, so there is no final database and
no sign-off of the ECO. Every figure of the routed database before its ECO
(runs, sign-off of the routed database) still stands.
