Fourth placement: SLVT in timing repair
=======================================

Same RTL and global placement as the third placement (commit 4e4616d). The
placement stage added a second setup repair pass that may use SLVT cells, with
the other barred cells still barred, followed by detailed placement. The SDC is
the one of the third placement; the false paths from the reset synchronizers
to the forced-low outputs came after this run.

.. code-block:: text

   first pass (LVT)   154 buffers, 806 cells upsized, RSZ-0062
   second pass (SLVT) 63 buffers, 862 cells changed, 849 of them by Vt swap
   timing             setup wns -20.0 ps, tns -162.1 ps (func, ss)
   cells              134,699, 17,882.6 um2, SLVT 842 (0.6%), utilization 53%

.. list-table::
   :header-rows: 1

   * - Figure
     - Third placement
     - Fourth placement
   * - Setup WNS (ps)
     - -131.9
     - -20.0
   * - Setup TNS (ns)
     - -3.9
     - -0.16
   * - SLVT share
     - 0%
     - 0.6%

The remaining misses are the merge window's union threshold (from an entry's
fold flag into the union area's product rows, -20.0 ps) and the resampler
lanes' odd-row blend (-10.7 ps). Both are placement-estimate figures with
ideal clocks: the clock tree, hold repair and routing have not been run, and
the SRAMs are timed by their typical-only view with a 10% derate, so every
figure here is an estimate.
