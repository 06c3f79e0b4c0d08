Release 1.0
===========

Release 1.0 of ``rcg`` hands over the ECO stage's final database of the
four-lane design (RTL freeze 4b86401), built from 46a14a2: the routed
database of 93ffb94, repaired on extracted parasitics, routed again, and
given threshold-voltage swaps that change no wire. The design is not signed
off. Setup and hold still miss on a few paths, and signal slew, clock skew
and clock slew, routing, LVS and DRC carry the misses listed below; what is
left needs new wires, another ECO route, which on a routed database costs
about three hours before it gains anything (runs, ECO route finished, and
threshold-voltage swaps). The release goes out from the best routed
database, as the requirements allow when closure is not reached.

The release database is of the RTL before the reset mend of e8037a6, so in
its netlist the register file can still carry out an AXI4-Lite write that the
port refused at the first cfg_clk edge of cfg_rst_n (bench run
``reset_cfg_refused``). The layout of the mended RTL has been through the
whole flow, and part of sign-off found setup -19.6 ps at SS on one endpoint
(runs, clock balance check on extracted parasitics); its views and the full
sign-off have not run.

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

Verdict
-------

The whole sign-off configuration ran on the release database with ``make
signoff`` (runs, sign-off of the ECO):

.. code-block:: text

   SIGNOFF OPEN rcg (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

The rebuilt check passed: the views in ``views/`` are those that the run
built. The run's database comes from a build whose route and ECO route ran
in saved rounds over several working sessions; one ``make signoff`` from a
fresh clone with an empty build/ has not yet run to its end. Every open check stands in the list below. The own checks passed, and each
failed on its bad input; the clock balance check's pass was timed without
the routed wires (runs, clock balance check on extracted parasitics), so
the release database's balance is not known. The design is
not signed off, and ``signoff run --release`` was not run, since nothing may
be open for it.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on the release database
   * - locked_cells
     - 126,501 synthesized cells at LANES = 4 against the estimate of about
       50,000; the specification's size section gives the cause
   * - rcg:slack
     - func setup -72.5 ps at SS (9 endpoints, TNS -0.30 ns), on paths that
       the ECO route lengthened; func hold -6.5 ps at FF on one cfg_clk to
       core_clk path
   * - rcg:electrical
     - 163 pins over the 320 ps slew limit at SS, 108 of them on the
       test_mode net
   * - rcg:clocks
     - core_clk port skew 53.2 ps at SS (at most 47.2); clock slew 102.9 ps
       at TT on 19 pins (at most 60)
   * - rcg:routing
     - 11 violations, 10 of them between VDD or VSS and register-file nets
       on M3 and M4
   * - rcg:lvs
     - 1 short, VDD to a gated clock net of the register file and two
       other nets
   * - rcg:drc
     - 6 M4 markers (M4.AUX.3, M4.S.1) in the 115 windows drawn
   * - macro_clock
     - SRAMs lead their input registers by 46.9 to 75.6 ps at FF, one of them
       3.1 ps short of its 50 ps hold requirement

Each row of ``signoff/pending`` gives the cause and the attempts made.
