Release 1.1
===========

Release 1.1 of ``rcg`` hands over the ECO stage's final database of the
four-lane design built from e8037a6, the RTL with the reset mend: the
routed database of that RTL, repaired on extracted parasitics, routed
again, and given threshold-voltage swaps and a cfg_clk trim that change no
wire. The design is not signed off. Setup misses on one path and hold at SS
on five SRAM read paths, and signal slew, clock skew and clock slew, routing,
LVS and DRC carry the misses listed below. What is left needs new wires,
another ECO route, which on this database took 3 h 34 min (runs, clock
balance check on extracted parasitics). The release goes out from the best
routed database, as the requirements allow when closure is not reached.

Release 1.1 replaces release 1.0 (46a14a2), whose netlist is of the RTL
before the reset mend. In that netlist the register file can carry out an
AXI4-Lite write that its port refused at the first cfg_clk edge of
cfg_rst_n (bench run ``reset_cfg_refused``).

The RTL from e657732 uses every coefficient bit in the projection unit and
meets the 0.25 pixel accuracy over the specification's input range. No
layout of that RTL has been made, so the netlist of release 1.1 still misses
it at the corner of that range (open item projection_accuracy).

Views
-----

Each view is built by ``make views`` from ``build/rcg/final.odb``; ``make
views STAGE=route`` builds the same from the routed database before the ECO.

.. list-table::
   :header-rows: 1

   * - View
     - Built by
     - Kept
   * - GDS with the standard cells merged (``final.gds``)
     - ``flow/gds.sh``, then the 256x256 check
     - build only
   * - LEF abstract (``rcg.lef``)
     - ``flow/views.tcl``, checked against the database by
       ``flow/checks/abstract.py``
     - ``views/``
   * - Timing models at SS and FF (``rcg_ss.lib``, ``rcg_ff.lib``)
     - ``flow/views.tcl``, one corner a session, on extracted parasitics
     - ``views/``
   * - Scan-inserted netlist, and the same with supplies and physical cells
       (``rcg.v``, ``rcg_power.v``)
     - ``flow/views.tcl``
     - build only
   * - SPEF at SS and FF (``rcg_ss.spef``, ``rcg_ff.spef``)
     - ``flow/views.tcl``
     - build only
   * - SDC of the func and shift modes
     - copied from ``constraints/``
     - ``constraints/``
   * - Pin tables of the south, north and west edges
     - ``flow/pins/tables.py``, checked against the order files and the
       abstract
     - ``doc/pins_*.rst``, in the integration notes

Sign-off's rebuilt check compares the three views in ``views/`` with the ones
that each run builds.

The die of release 1.1 is 401.760 x 140.400 um against 406.080 x 138.240 um
in release 1.0, because the floorplan follows the synthesized area, which the
reset mend raised from 15,525.5 to 15,667.2 um2 and which took the core
height one 2.16 um step up. The pin orders on every edge are unchanged, and
the pins lie at new positions, which the pin tables give.

Verdict
-------

The whole sign-off configuration ran on the release database (runs,
sign-off of the reset mend):

.. code-block:: text

   SIGNOFF OPEN rcg (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

The rebuilt check passed: the views in ``views/`` are those that the run
built. The run's database comes from a build whose route ran in saved
rounds over two working sessions; one ``make signoff`` from a fresh clone
with an empty build/ has not yet run to its end. Every open check stands in
the list below. The own checks passed on the same database, and each failed
on its bad input; the cfg_clk and core_clk port registers stand 12.4 ps
apart at SS and 14.4 ps at FF. A first run on the same database had failed
its ir check on feed points of the release 1.0 outline, so the feed points
were written again from the current power grid and the whole configuration
ran again. The design is not signed off, and ``signoff run --release`` was
not run, since nothing may be open for it.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on the release database
   * - locked_cells
     - 127,273 synthesized cells at LANES = 4 against the estimate of about
       50,000; the specification's size section gives the cause
   * - rcg:slack
     - func setup -6.7 ps at SS on one endpoint,
       u_merge/u_region/oversize_q; func hold -11.0 ps at SS on 5 SRAM
       read-data endpoints (TNS -23.9 ps), whose SRAM timing is typical only
   * - rcg:electrical
     - 243 pins over the 320 ps slew limit at SS, 228 of them clock-gate
       test enables on the test_mode net
   * - rcg:clocks
     - core_clk port skew 101.1 ps at SS (at most 47.2) on 9 of 351 port
       registers, SRAM address registers that the clock plan clocks late;
       clock slew 144.7 ps at TT on 13 pins (at most 60)
   * - rcg:routing
     - 6 violations on M3, M4, V3 and V4: 1 short and 3 spacing violations
       between VDD or VSS and another net, and 2 cut spacing violations; 4
       of the 6 on gated clock nets
   * - rcg:lvs
     - 1 short, VDD to the net ``_099948_``
   * - rcg:drc
     - 1 V4 spacing marker in the 123 windows drawn
   * - projection_accuracy
     - 0.2559 pixel on u for one camera and detection inside the input
       range, against 0.25; the specification's word length section gives
       the case

Each row of ``signoff/pending`` gives the cause and the attempts made.
