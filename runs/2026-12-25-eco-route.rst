ECO route
=========

`make final THREADS=8` ran the ECO stage's route (``flow/eco_route.tcl`` of
795b578, 10 threads) on the repaired database of the run before (runs, route
converged: 67 slew buffers, 920 cells resized, 1,708 hold buffers, 5,365 nets
without wires). Its first try stopped at once, because the script set up
extraction before the design was loaded:

.. code-block:: text

   [ERROR RCX-0497] No design is loaded.
   Error: eco_route.tcl, 12 RCX-0497

With the extraction setup moved after the load, the second try stripped the
nets of pins that meet their wire outside the window of their access point, as
the route stage does, and ran the incremental step:

.. code-block:: text

   access_pins: 4832 of 444401 joined pins meet their wire outside the window of their access point (132132 routed nets, windows of 7 gcells at offsets 0)
   eco_route: wires of 3755 nets destroyed for pin access
       Completing 20% with 0 violations.
       Completing 30% with 1643636 violations.
       Completing 100% with 4007605 violations.
       elapsed time = 02:04:59, memory = 47493.51 (MB).
   Error: _101912_ 1 pin not visited #guides = 16
   Error: checkConnectivity break, net det_data[22]
   Command terminated by signal 11

The same step had left 11,140 violations on the route stage's own database.
The process ended on a segmentation fault after 2 h 17 min at 49.0 GB peak
resident memory, with 14,837 nets reported as having a pin that their wire
does not reach. None of the cells on a sample of 40 of those nets had been
added, moved or resized by the repair.

Cause
-----

The repair (``flow/eco.tcl``) extracted the routed database in the same
session in which it then edited and saved it. Extraction rewrites the wires
of every net in its own ordered form, which the detailed router reads as
wires that no longer reach their pins. The net ``_096904_``, which the repair
did not touch, shows it:

.. list-table::
   :header-rows: 1

   * - Database
     - Wire entries
     - Wire length (dbWire length)
   * - route.odb
     - 28
     - 69
   * - eco_repair.odb
     - 4
     - 30
   * - route.odb after ``extract_parasitics`` in a probe session
     - 4
     - 30

Fix
---

The routed database is now extracted in a session of its own
(``flow/eco_extract.tcl``), which writes ``route.spef`` and the slack reports
before the repair and saves no database. The repair reads that SPEF for both
corners. The ECO route still extracts, but only after it has saved
``final.odb``. The view scripts and the own checks extract without saving.

The repair then ran again with the fix, and with test_mode left free during
its slew repair (runs, sign-off of the routed database). Its saved database
now keeps the route stage's wires: the same 15 nets that the failed route had
read as open have the same wire entries and lengths as in route.odb
(``_096904_``: 28 entries, length 69), and the database shrank from 314.5 MB
to 238.8 MB. The repair found 71 nets over the slew limit (66 before, with
test_mode held) and inserted 69 buffers; the rest of its report is unchanged:

.. code-block:: text

   5369 nets on new, moved or resized cells or with changed pins lost their wires
   ss setup wns -113.8 ps, tns -3193.6 ps
   ss hold wns 14.6 ps, tns 0.0 ps
   ff hold wns 5.0 ps, tns 0.0 ps
   -5 buffers, expected slow corner -3.0 ps, fast corner -8.9 ps

What did not run
----------------

No ECO database was routed, so there is no ``final.odb`` and no figure after
the ECO. The route of the repaired database is the next run. The sign-off
run of this session therefore judged the routed database before its ECO
(runs, sign-off of the routed database).
