ECO route in rounds
===================

`make final THREADS=8` from 0fe339d routed the repaired database of the run
before (runs, ECO route: repair with the extraction in its own session, 69
slew buffers on 71 nets, 920 cells resized, 1,708 hold buffers for 467
endpoints under the 5 ps margin, 5,369 nets without wires), with
``flow/eco_route.tcl`` at 10 threads. It stripped the nets of 4,832 pins
whose wire meets them outside the window of their access point (3,755 nets),
as the route stage does.

Steps
-----

.. code-block:: text

   step  0  7 0 3 8 8 8 0.95 3 1                       22625 violations    85 min
   step  1  7 -2 3 8 8 8 0.95 0 1                        942 violations   167 min
   [ERROR DRT-1231] Pin u_regs\/g_camera\[2\].g_word\[6\].g_register.u_word\/g_bit\[13\].g_stored.stored$_DFF_P_/D does not have access point
   Error: eco_route.tcl, 87 DRT-1231

The incremental step left 22,625 violations (5,832 shorts, 3,601 metal
spacing, 6,711 to be checked again, 4,500 end-of-line keep-outs), twice the
11,140 that the same step left on a resumed round of the route stage (runs,
route converged). The first targeted step took them to 942. The second one
stopped at 90% of its windows (346 violations then, 31 minutes in) on a pin
without access point, after 3 h 30 min at a peak of 46.5 GiB resident
(``/usr/bin/time``) of the machine's 47.2 GiB. The script saved a database
only once the route converged, so the three steps were lost, and the try
that make started next began again from the repair. It was stopped after 6
minutes, since it could not end within the working session.

The failing pin is not one that the stripping predicts: a probe
(``access_pins`` of ``flow/route_access.tcl`` on the repaired database) does
not list it at any of the seven window offsets that the steps use (0 and -1
to -6), which flag 4,832 to 7,720 pins each, 44,992 pins on 32,440 nets
together. Stripping for every offset would route a quarter of the die's nets
again and would still not have caught this pin.

Change
------

The ECO route now runs in rounds, as the route stage does: a step that stops
on an error, the file ``eco_route_progress.stop`` or the time ``ECO_UNTIL``
ends the round after the router has written what the earlier steps routed,
and the round is saved (``eco_route_progress.odb``). make adds the pin that
a DRT-1231 names to ``eco_route.destroy`` and starts the next round from the
saved one, whose first step is the incremental one at offset 0. The route
ends, as in the route stage, once at most 50 violations have resisted three
steps at the top cost, and sign-off's routing check reports what is left.

The round logic ran with the router's four commands replaced by stubs on the
repaired database: a step stopped at the second call gave a saved round at
step 1 with its 100 violations, and the next round loaded it, stripped the
listed pins, and ended after three stalled steps at the top cost. With the router,
a first round ran from 5be9329 (`ECO_UNTIL` set 45 minutes ahead, so that
the round ended after its first step):

.. code-block:: text

   step  0  7 0 3 8 8 8 0.95 3 1                       22626 violations    80 min
   eco_route: round saved, ECO_UNTIL passed

It saved ``eco_route_progress.odb`` (245.7 MB) after 1 h 31 min at a peak of
46.0 GiB resident, which the next round resumes. Whether the router writes a
usable database after a step that stopped has not been seen yet: if it does
not, the next round starts from the last saved one or from the repair.

Cost
----

One round costs an incremental step of about 85 minutes before it gains
anything, and the first two steps of this run took 2 h 47 min. With the
sign-off run (about 1 h 40 min), the ECO route and its judgement take most
of a working session, so they are the first runs of the next one.
