SRAM write register skew, and the clock balance at both corners
================================================================

Two changes to the clock tree stage were run from the same placed database on
2026-12-23: the cfg_clk balance on the port registers at both corners, which
is now the stage's (8f4b3f4), and a trial that delays the clocks of the
registers that write the east-end SRAMs, which is not (flow/trials/sram_skew.tcl).

Clock balance at both corners
-----------------------------

The stage used to add buffers at the cfg_clk root until the mean arrivals of
all flops differed by less than half a buffer at the slow corner. It stopped
at 8 buffers, and the own check then read the port registers 21.7 ps apart at
FF (runs, SRAM clock buffers). The stage now takes the means over the port
registers, as the check does, at both corners, and adds a buffer while the
step of the last one would bring the larger difference down
(cts_balance.txt of the stage, core_clk less cfg_clk):

.. code-block:: text

   7 buffers: slow corner 43.8 ps, fast corner 33.7 ps
   8 buffers: slow corner 18.3 ps, fast corner 20.4 ps
   9 buffers: slow corner -7.2 ps, fast corner 7.2 ps

The stage stopped at 9. The own check (flow/checks/clock_balance.tcl, one
corner a session) on the stage's database, with parasitics estimated from
placement:

.. code-block:: text

   corner ss, cts.odb, parasitics estimated from placement
   difference of the means: 11.8 ps at the port registers, 14.1 ps over all registers
   clock balance PASS: core_clk and cfg_clk port registers are 11.8 ps apart at ss
   corner ff, cts.odb, parasitics estimated from placement
   difference of the means: 7.5 ps at the port registers, 3.9 ps over all registers
   clock balance PASS: core_clk and cfg_clk port registers are 7.5 ps apart at ff

Write register skew trial
-------------------------

The SRAMs of banks 2 and 3 are clocked 120 to 140 ps after the registers that
write them (runs, SRAM clock buffers). The trial gave each register that
drives an SRAM, and arrives less than 20 ps after that SRAM's clock, a chain
of BUFx4 ahead of its clock pin, one chain for each leaf net and count: 261
buffers for 588 registers. Both databases were then repaired for hold as the
stage does, and timed by the flow on placement parasitics over both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage (8f4b3f4)
     - With the write register skew
   * - Hold buffers at the tree
     - 17,313
     - 15,427
   * - of them ahead of SRAM inputs
     - 4,848
     - 2,835
   * - Hold WNS after the tree's repair
     - -88.4 ps
     - -123.8 ps
   * - Setup WNS
     - -111.8 ps
     - -114.9 ps
   * - Setup TNS
     - -14.5 ns
     - -12.7 ns
   * - Instances, taps included
     - 163,958
     - 162,332

The trial saved 1,886 hold buffers, 2,013 of them at the SRAM inputs, and
cost no setup. Its hold repair stopped (RSZ-0064) at -126.5 ps on the scan
input of a delayed address register, since the chain neighbour that drives
it was not delayed with it. The trial is kept out of the stage until the scan
chains are ordered by clock leaf (runs, routing resources), which is meant to
remove that case and has not been tried.
