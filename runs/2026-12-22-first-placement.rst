First placement of the complete design
======================================

The complete RTL at LANES = 8 (commit 089497b) was synthesized and taken
through floorplan, power grid, global placement with scan stitching, design
repair and detailed placement. Timing repair was not part of this run.

.. code-block:: text

   synthesis      131,336 cells, 26,839 um2 of which 11,236 um2 are the eight SRAMs
   floorplan      core 54,613 um2 (3:1), utilization 52% after repair
   global place   routing overflow 2.0761, 55 tiles (0.03%)
   scan           14,872 flops in 8 chains: cfg_clk 2, core_clk 5, rdr_clk 1
   timing         setup wns -838.4 ps, tns -548,074.5 ps (func, ss)

The 3,000 worst endpoints (the report's limit) all failed, and 1,993 of them
were in the merge window, down to -838 ps.
The worst path ran from the box register through the fold test's final add and
the sixteen-way priority select to an entry's clock-gate enable (1,711 ps
against 872 ps required). The box register fans out to sixteen compares spread
across the west half of the die, so its nets alone took about 400 ps on x1
drivers. The other units failed by up to 535 ps (resampler beat register,
fetch realigner, counter increment, the reset synchronizer's fanout into
``m_axi_arvalid``).

Fix for the next run: the merge window registers the fold bits and the select
result and copies the box registers for each group of four entries, and now
takes one box every five cycles (design review entry C1). The resampler and
fetch paths go back to their units. Timing repair with SLVT cells, capped at
25% of cells, is added to the placement stage.

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints among the 3,000 worst
     - Worst slack (ps)
   * - merge
     - 1,993
     - -838
   * - resample
     - 477
     - -535
   * - fetch
     - 291
     - -407
   * - top-level registers
     - 170
     - -414
   * - regs
     - 44
     - -372
   * - project
     - 20
     - -45
   * - pair
     - 3
     - -54
   * - ingress
     - 2
     - -24
