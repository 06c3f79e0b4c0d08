Second placement: merge loop of five cycles
===========================================

The RTL of commit 45e420e, with the merge window's fold bits and select result
registered and the box registers copied for each group of four entries, went
through the same stages as the first placement. Timing repair was again not
part of the run.

.. code-block:: text

   synthesis      131,336 cells
   global place   routing overflow 0.1931, 9 tiles (0.01%)
   placement      130,620 cells, 17,269.6 um2, utilization 52%
   timing         setup wns -640.8 ps, tns -209,914.1 ps (func, ss)

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints, first run (of the 3,000 worst)
     - Worst (ps), first run
     - Failing endpoints, this run (all)
     - Worst (ps), this run
   * - merge
     - 1,993
     - -838
     - 132
     - -473
   * - fetch
     - 291
     - -407
     - 298
     - -641
   * - resample
     - 477
     - -535
     - 265
     - -590
   * - top-level registers and ports
     - 170
     - -414
     - 112
     - -414
   * - regs
     - 44
     - -372
     - 33
     - -241
   * - project
     - 20
     - -45
     - 34
     - -68

The merge window fell from 1,993 failing endpoints to 132 and its worst from
-838 to -473 ps; global placement's overflow fell tenfold. The worst paths are
now the fetch realigner's crop register (before its retiming, which landed in
commit ac8c7c4), the resampler's beat register and the hand-over register into
the resampler (``tile``). The ``m_axi_arvalid`` and ``m_axi_rready`` outputs
still fail through the core reset synchronizer's fanout, which reaches every
core flip-flop before the AND gates that force the port outputs low.

Open after this run: timing repair with SLVT cells has not been run, the reset
fanout needs a tree or an exception with a written reason, and the resampler's
beat register path goes back to its unit.
