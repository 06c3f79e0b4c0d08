Route resume
============

The route stage runs in rounds that each save the database (runs, route in
steps and rounds), but the first resumed round stopped at 20% of its
incremental step with DRT-1231 on ``u_merge/entry[865]``. This run made the
saved round continue, on the four-lane database of that record (first round
saved after the router's first iteration, 33,260 violations), at 12 threads.

Cause of DRT-1231
-----------------

The router's source gives the condition: in an incremental step a window
takes every pin that a via or a wire end inside the window touches, and
stops when none of that pin's access points lies inside the window. A probe
of the saved round put the gcell grid at 0.57 um, so that a window of 7
gcells is 4 um wide, and found each of the pins that stopped a round lying
across a window edge at a multiple of 7 gcells in x (gcells 237 and 238, 97
and 98, 111 and 112, 160 and 161). Each pin's saved wire met it on one side
of the edge and its preferred access point lay on the other:

.. code-block:: text

   pin u_merge\/entry\[865\]$_DFF_P_/D touch (135660, 115443) ... (135693, 115443) aps [(135585, 115443)]
   pin u_fetch\/u_queue\/entry\[236\]$_DFFE_PP_/D touch (63840, 116217) ... aps [(63765, 116217)]
   pin u_project\/exponent1\[0\]$_SDFF_PP1_/SI touch (91737, 31437) ... aps [(91773, 31437)]

The pins lying across a window edge are too many to strip (15,674 across an
x edge, 18,067 across a y edge), but the condition itself is narrow.
``flow/route_access.tcl`` lists every pin whose saved wire meets it in
another window than its preferred access point. On the saved first round it
lists 5,049 of 459,042 joined pins (154 s), among them all seven pins that
stopped a round here. The list is wider than the router's own test, because
the database keeps only each pin's preferred access point, not all of them.
On the global route database, which has no wires, the procedure stops with
an error instead of returning an empty list.

The route stage now strips the nets of the listed pins of their wires before
the resumed step, together with any pin that stopped an earlier try, which
make lists in ``route_progress.destroy`` before it runs the round again
(commits 6de626e, 51e3c05, a19565e). The ECO stage calls the same procedure
before its incremental route, for the windows of the router's three
incremental iterations (offsets 0, -2 and -5).

Rounds
------

A resumed round begins with an incremental step that visits every window and
gives the router the markers that its later steps rip up at. That step takes
about as long as the first iteration, so a round of 45 minutes would have
saved after it every time and gained nothing. A round now runs until the
route converges, until the file ``route_progress.stop`` appears, or until the
time ``ROUTE_UNTIL`` passes, and saves after the step that is running then.

.. list-table::
   :header-rows: 1

   * - Try
     - Nets stripped first
     - Result
   * - 1 (session before)
     - none
     - DRT-1231 on 1 pin at 20% of the incremental step, after 21 min
   * - 2
     - 1
     - DRT-1231 on 4 pins at 40%, after 39 min, 42.5 GB
   * - 3
     - 5
     - DRT-1231 on 2 pins at 70%, 1 h 8 min in all, 47.0 GB peak
   * - 4
     - 4,036 nets of 5,049 listed pins
     - incremental step ended: 29,712 violations

The incremental step of the fourth try, from the round's log (the count in
the progress lines grows as windows are checked; the router's total follows
them):

.. code-block:: text

   droute: 5049 listed pins, wires of 4036 nets destroyed
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 12383 violations.
       elapsed time = 00:31:17, memory = 43140.26 (MB).
       Completing 100% with 24387 violations.
       elapsed time = 01:24:07, memory = 44415.40 (MB).
   [INFO DRT-0199]   Number of violations = 29712.
   [INFO DRT-0267] cpu time = 16:08:57, elapsed time = 01:24:09, memory = 44415.39 (MB), peak = 47687.30 (MB)

The 4,036 nets routed again in that step did not add violations: the count
fell from 33,260 to 29,712, since the incremental step also repairs what it
finds.

The next step rips up only the nets at violations, in 7 x 7 windows at
offset -5. It went faster than the router's own second iteration, which rips
up every net (18,981 at 60% after 1 h 17 min, runs, four-lane rebuild):

.. code-block:: text

   droute: step 1 (7 0 3 8 8 8 0.95 3 1): 29712 violations
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 21875 violations.
       elapsed time = 00:34:11, memory = 46734.46 (MB).
       Completing 60% with 15747 violations.
       elapsed time = 01:01:33, memory = 46683.16 (MB).
       Completing 100% with 1603 violations.
       elapsed time = 01:27:19, memory = 44380.43 (MB).
   [INFO DRT-0199]   Number of violations = 1969.
   droute: step 2 (7 -5 4 8 8 8 0.95 0 1): 1969 violations

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     38      0     29      0      7      0      2      0
   EOL                  0     48      6      0     10      0      2      0      0      0      0
   Metal Spacing       41     66    630      0    160      0     26      0      9      0      1
   Recheck              5    211    142      0     14      0      0      0      0      0      0
   Short                0     24    101      1     69      0      3      0      2      0      0
   eolKeepOut           0    222     32      0     59      0      9      0      0      0      0

One targeted step took the route from 29,712 to 1,969 violations in
1 h 27 min. M3 metal spacing (630) is now the largest class, and the M2
end-of-line keep-outs fell from 5,340 to 222. The round then saved
``route_progress.odb`` (213 MB, step 3, 1,969 violations) and ended on
``route_progress.stop``, since the session had no time for another step. The
round took 3 h 7 min from start to saved database, with a peak resident size
of 48.9 GB (``route_*.time``) and up to 3.3 GB of the machine's swap in use:
12 threads leave no headroom, and the route stage now runs at 10.

Not run: the next round, which begins again with an incremental step of
about 1 h 25 min before its targeted steps; the ECO stage, GDS, own checks
and sign-off on a four-lane routed database, which does not exist yet.
