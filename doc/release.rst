Release 1.0
===========

Release 1.0 of ``rcg`` hands over the routed four-lane database of the RTL
freeze 4b86401, as the route stage of 93ffb94 left it, before its ECO. The
design is not signed off. The ECO stage, which repairs setup, hold, slew and
the cfg_clk balance on extracted parasitics and routes the repair, has not
yet completed a routed database, so the release goes out from the best routed
database, as the requirements allow when closure is not reached.

Views
-----

Each view is built by ``make views STAGE=route`` from ``build/rcg/route.odb``.
With STAGE left at ``final`` the same target builds them from the ECO's
database once it exists.

.. list-table::
   :header-rows: 1

   * - View
     - Built by
     - Kept
   * - GDS with the standard cells merged (``route.gds``)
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
signoff STAGE=route`` (runs, sign-off of the routed database):

.. code-block:: text

   SIGNOFF OPEN rcg (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record

rebuilt was open only because the views had not yet been committed when the
run started, and passes since. Every other open check stands in the list
below. The own clock balance check fails, and the rest of the own checks pass
and fail on their bad inputs. The design is not signed off, and ``signoff run
--release`` was not run, since nothing may be open for it.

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
     - func setup -93.4 ps at SS (286 endpoints, TNS -6.67 ns), 92.5 ps of
       clock skew on the worst path; hold -3.7 ps at FF on 6 scan inputs
   * - rcg:electrical
     - 463 pins over the 320 ps slew limit at SS, 150 of them on the test_mode
       net
   * - rcg:clocks
     - core_clk port skew 53.0 ps at SS (at most 47.2); clock slew 102.9 ps
       at TT on 19 pins (at most 60)
   * - rcg:lvs
     - 2 shorts, VDD and VSS to two gated clock nets of the register file
   * - rcg:drc
     - 6 M4 markers (M4.AUX.3, M4.S.1) in the 115 windows drawn
   * - rcg:routing
     - 6 violations between VDD or VSS and register-file clock nets (2 M4
       shorts, 3 M4 and 1 M3 spacing)
   * - clock_balance
     - cfg_clk port registers 129.2 ps after core_clk's at SS, 74.4 ps at FF
       (at most 20)
   * - macro_clock
     - SRAMs lead their input registers by 46.9 to 75.8 ps at FF, one of them
       3.1 ps short of its 50 ps hold requirement

Each row of ``signoff/pending`` gives the cause and the attempts made.
