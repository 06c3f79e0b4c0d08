Scan order by clock arrival
===========================

The scan chains are stitched by location at global placement, before any
clock tree exists. Once the tree is built, a flop's scan input is often clocked
a few picoseconds after the flop that drives it, and a direct QN to SI
connection at FF has only about 14 ps of hold slack at zero skew (sta on a
two-flop netlist of SDFHx1), 4 ps over the flow's 10 ps hold margin. Half of
the hold buffers of the earlier databases guarded scan inputs (runs, routing
resources).

The clock tree stage now reorders each chain before its hold repair
(flow/scan/order.tcl): each chain keeps its flops, takes them a clock net at a
time from the latest mean arrival to the earliest in bins of 8 ps, sweeps each
bin along x and turns at the end of it, keeps a synchronizer's first stage off
the chain's end, and writes the new listing to scan_chains_cts.txt, which the
shift simulation now reads.

Both runs below started from the same placed database, built on 2026-12-23 by
`make place THREADS=8` from 4dc28d9; the baseline is the stage of 4dc28d9, the
other the stage with the reorder. Both ran at 8 threads.

The reorder's own report (cts_scan_order.txt, excerpt), on placement
parasitics over both corners:

.. code-block:: text

   before: 6555 of 15945 scan inputs under the 10 ps hold margin, worst -134.5 ps
   chain 0: 1919 flops on 479 clock nets, 2 bins of 8.0 ps, 8142 um of scan wire before, 10798 um after
   chain 2: 2198 flops on 267 clock nets, 6 bins of 8.0 ps, 11503 um of scan wire before, 8499 um after
   chain 7: 1114 flops on 136 clock nets, 2 bins of 8.0 ps, 2613 um of scan wire before, 4967 um after
   15 buffers without loads removed
   after: 514 of 15945 scan inputs under the 10 ps hold margin, worst -40.8 ps

Scan wire over the eight chains grew from 57,697 to 75,201 um, flop to flop.
Shift mode runs at 10 ns, so the longer chains cost no setup.

The stage's hold repair then:

.. code-block:: text

   baseline:  [INFO RSZ-0046] Found 8363 endpoints with hold violations.
                  final |       0 |   17312 |            0 |    +4.1% | -88.375 | -3318.147 | u_tilebuf/g_buf[1].g_bank[2].sram_addr[0]$_DFF_P_/SI
   reordered: [INFO RSZ-0046] Found 2308 endpoints with hold violations.
                  final |       0 |    9295 |            0 |    +2.2% |  10.001 |   0.000 | u_ingress/words[141]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Hold buffers
     - Of them ahead of SRAM inputs
     - Hold WNS after repair (ps)
     - Stage time
   * - baseline (4dc28d9)
     - 17,312
     - 4,866
     - -88.4
     - 33 min
   * - scan reorder
     - 9,295
     - 5,228
     - +10.0 (the margin)
     - 10 min

The reorder removed 8,017 hold buffers, and the tree stage now meets the
hold margin in the flow's estimate where it ended 98 ps short. Of the 9,295
buffers left, 5,228 are ahead of SRAM inputs, from the east-end SRAMs being
clocked after the registers that write them (runs, SRAM write register skew).

The shift simulation (flow/scan/shift_sim.sh) on a netlist of the reordered
clock tree database, with the new listing:

.. code-block:: text

   SHIFT PASS: 2263 cycles, 2159 bits compared, chains 1919 1919 2198 2199 2198 2199 2199 1114

The same stage at 4 threads, run first as a trial, gave the same report and
the same 9,295 buffers. The reorder is now part of the clock tree stage.
