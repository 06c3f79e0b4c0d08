Third placement: retimed fetch and timing repair
================================================

The RTL of commit 4e4616d carries the retimed fetch realigner and AR
generator and the registered core events. The placement stage gained a setup
repair pass on LVT cells (``repair_timing -setup -repair_tns 20``) after
detailed placement, followed by a second detailed placement.

.. code-block:: text

   global place   routing overflow 0.9730, 29 tiles (0.02%)
   before repair  setup wns -387.4 ps, tns -87,192.8 ps, 794 failing endpoints
   repair         161 buffers inserted, 806 cells upsized, 52 pin swaps
                  RSZ-0062 Unable to repair all setup violations.
   after repair   setup wns -131.9 ps, tns -3,910.5 ps (func, ss)
   cells          134,640, 17,877.0 um2, SLVT 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Second placement
     - Third placement
   * - Setup WNS (ps)
     - -640.8
     - -131.9
   * - Setup TNS (ns)
     - -209.9
     - -3.9
   * - Cells
     - 130,620
     - 134,640

Before repair the worst endpoint had moved to the merge window's oversize flag
in the region stage (-387 ps); the fetch paths no longer lead. After repair the
worst path is ``m_axi_arvalid`` (524.9 ps against 393.0 ps), whose only logic is
the AND that forces it low during core_rst_n, reached from the reset
synchronizer through the reset's fanout to every core flip-flop. At the
synchronizer's release edge the valid register behind that AND is still held
at 0, so the path carries no timed transition; the func SDC now declares it
false with that reason, for the core outputs and ``det_ready``. The next run
also allows SLVT cells in a second repair pass, held to the 25% cap.
