SRAM clock buffers
==================

The second clock tree pass (runs, clock tree) joined each SRAM clock pin to a
net of the register tree. Its latency report showed the SRAMs far later than
the flops that drive them:

.. code-block:: text

   Clock core_clk
     256.3         network latency u_fetch/u_realign/wr_data[28]$_DFF_P_/CLK
             762.0 network latency u_tilebuf/g_buf[0].g_bank[3].u_sram/u_macro/clk
     686.6 source latency u_fetch/u_realign/wr_bank[0]$_DFF_P_/CLK ^

An SRAM clock pin is 25 fF in its Liberty view, the load of about forty flop
clock pins. Two SRAMs shared the output of one leaf buffer, which already
stood behind a wire repair buffer, and the extra 50 fF slowed that leaf and
every flop on it as well. The other six pins sat on leaf input nets and slowed
the level above.

Fix
---

Each SRAM now gets a BUFx8 of its own beside its clock pin, on the input net
of the nearest leaf buffer of ungated flops, so the pin's load no longer sits
on any flop's leaf. The stage reports each SRAM's clock against the clocks of
the registers that drive its inputs (cts_sram_clocks.txt):

.. code-block:: text

   g_buf[0].g_bank[0] on clknet_5_20_0_core_clk_regs: clock 522.7 ps, its 138 input registers 489.0 to 534.3 ps, mean 493.2 ps
   g_buf[0].g_bank[1] on clknet_5_20_0_core_clk_regs: clock 548.5 ps, its 138 input registers 514.3 to 543.9 ps, mean 517.2 ps
   g_buf[0].g_bank[2] on net1927: clock 640.9 ps, its 138 input registers 507.7 to 630.2 ps, mean 518.7 ps
   g_buf[0].g_bank[3] on net1927: clock 656.0 ps, its 138 input registers 490.8 to 630.0 ps, mean 511.4 ps

Banks 0 and 1 are now within 30 ps of their write registers. Banks 2 and 3 of
both buffers stand at the east end, which the tree reaches over about 250 um
of buffered wire, and they are still clocked 120 to 140 ps after their write
data registers, which sit farther west on the earlier part of the tree.

Tried and dropped
-----------------

- Moving each SRAM buffer up the tree to the net whose arrival meets the
  registers' mean less 30 ps. All eight moved to one level-3 net, whose added
  wire to eight far pins slowed that net's whole subtree, and the SRAMs came
  out at 540 to 650 ps.
- The same move limited to nets within 100 um of the pin, with the buffer
  placed beside the net's driver. Banks 0 reached 490 and 429 ps, against
  targets of 464 ps, but banks 2 and 3 have no tree node earlier than 530 ps
  within that reach, and stayed at 640 to 658 ps.
- clock_tree_synthesis with -distance_between_buffers 60 and -balance_levels.
  The east-end flops stayed at 600 to 625 ps while the write data registers
  moved earlier, to 431 to 440 ps, so the east SRAMs' skew to them grew to
  about 200 ps.

The remaining skew at banks 2 and 3 is a property of the tree's reach to the
east end. Hold repair covers it with buffers ahead of those SRAMs' inputs.

Clock tree and global route with the buffers
--------------------------------------------

The clock tree and global route stages were run again from the same placed
database with the buffers in place. Figures are the flow's, over both corners,
on placement parasitics at the tree and global route parasitics after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second tree pass
     - SRAM clock buffers
   * - Hold buffers at the tree
     - 21,722
     - 17,816
   * - of them ahead of SRAM inputs
     - 7,878
     - 4,848
   * - Hold WNS after the tree's repair
     - -183.9 ps
     - -88.4 ps
   * - Setup WNS at global route, before repair
     - -227.5 ps
     - -139.1 ps
   * - Setup TNS at global route, before repair
     - -37.5 ns
     - -37.0 ns
   * - Hold WNS at global route, before repair
     - -143.3 ps
     - -89.3 ps
   * - Hold buffers at global route
     - 2,239
     - 1,691
   * - Cells after global route
     - 161,625
     - 159,498
   * - Global route usage, overflow
     - 24.5%, 0
     - 24.2%, 0

The SRAMs at banks 0 and 1 take about 395 hold buffers each, and those at
banks 2 and 3 about 815. The tree's repair stops with RSZ-0064 at -88.4 ps on
the scan inputs of the east-end address registers, whose chain neighbours are
clocked up to 150 ps earlier. Global route repair then meets the 10 ps margin.

Setup TNS is about unchanged. The worst endpoints are the enables of the crop
port's clock gates, whose clock pins are about 110 ps earlier than the flops
that launch into them, and the merge window's area products. All of these
were met at placement with ideal clocks.

Congestion
----------

The congestion map of this global route (doc/congestion.png, written by
`make congestion-picture`) has no overflow, but shows two areas near full use:
the front end west of the SRAM pairs, which holds projection, boxes and the
merge window, and a band along the north edge. The detailed route of the earlier database
(runs, first detailed route) left most of its violations in such areas.

Clock balance
-------------

The own clock balance check on this global route database reads the core_clk
and cfg_clk port registers 12.6 ps apart at SS (pass) and 21.7 ps at FF, over
the 20 ps bar, because the cfg_clk root buffers are counted at SS only.

Setup repair trial
------------------

repair_timing -setup -repair_tns 100 was run on this global route database,
outside the stage and on placement parasitics, to see whether setup repair
with the built tree ends at this size:

.. code-block:: text

   TRIAL before wns -111.78 tns -12701.3
   final | 4 | 3762 | 60 | 0 | 29 | +0.0% | -23.663 | -6262.4 | -1094.9 | 123 | u_merge/u_region/oversize_q$_DFF_P_/D
   [INFO RSZ-0051] Resized 3762 instances: 53 up, 0 up match, 0 down, 3709 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   TRIAL after wns -23.66 tns -1094.9 seconds 1604

It ended in 27 minutes, mostly by moving 3,709 cells to SLVT (about 2.5% of
the cells), with 123 endpoints still failing. The global route stage now
repairs setup this way ahead of its hold repair. That stage has not been run
with it yet.
