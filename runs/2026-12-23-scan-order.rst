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
bin along x and turns at the end of it, keeps each chain's last flop last, and
writes the new listing to scan_chains_cts.txt, which the shift simulation now
reads.

Both runs below started from the same placed database, built on 2026-12-23 by
`make place THREADS=8` from 4dc28d9; the baseline is the stage of 4dc28d9, the
other the stage with the reorder. Both ran at 8 threads.

The reorder's own report (cts_scan_order.txt, excerpt), on placement
parasitics over both corners:

.. code-block:: text

   before: 6555 of 15945 scan inputs under the 10 ps hold margin, worst -134.5 ps
   chain 0: 1919 flops on 479 clock nets, 2 bins of 8.0 ps, 8142 um of scan wire before, 10798 um after
   chain 2: 2198 flops on 267 clock nets, 6 bins of 8.0 ps, 11503 um of scan wire before, 8628 um after
   chain 7: 1114 flops on 136 clock nets, 2 bins of 8.0 ps, 2613 um of scan wire before, 4981 um after
   15 buffers without loads removed
   after: 516 of 15945 scan inputs under the 10 ps hold margin, worst -40.8 ps

Scan wire over the eight chains grew from 57,697 to 75,842 um, flop to flop.
Shift mode runs at 10 ns, so the longer chains cost no setup.

The stage's hold repair then:

.. code-block:: text

   baseline:  [INFO RSZ-0046] Found 8363 endpoints with hold violations.
                  final |       0 |   17312 |            0 |    +4.1% | -88.375 | -3318.147 | u_tilebuf/g_buf[1].g_bank[2].sram_addr[0]$_DFF_P_/SI
   reordered:     final |       0 |    9298 |            0 |    +2.2% |  10.004 |   0.000 | u_regs/u_merge/g_bit[7].g_stored.stored$_SDFF_PN1_/SI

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
     - 9,298
     - 5,228
     - +10.0 (the margin)
     - 10 min

The reorder removed 8,014 hold buffers, and the tree stage now meets the
hold margin in the flow's estimate where it ended 98 ps short. Of the 9,298
buffers left, 5,228 are ahead of SRAM inputs, from the east-end SRAMs being
clocked after the registers that write them (runs, SRAM write register skew).

A first version of the reorder also moved each chain's end, by moving the
input of the last buffer on the path to scan_out onto the new last flop. The
shift simulation (flow/scan/shift_sim.sh) passed on a netlist of that
database, with the new listing:

.. code-block:: text

   SHIFT PASS: 2263 cycles, 2159 bits compared, chains 1919 1919 2198 2199 2198 2199 2199 1114

but `signoff run --only equiv,gatesim,rtl -D stage=cts` on the same database
failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 379 s
           fail registers: 2 of 15951 registers' next states differ from the synthesised netlist: u_fetch.u_queue.entry[177], u_fetch.u_queue.entry[294]
   FAIL  gatesim      12 of 22 items passed, 1137 s

The net of port scan_out[6] also drives a functional buffer (load_slew911),
which placement's repair put on the output of the scan_out buffer, so moving
that buffer's input moved a functional load off the queue entry that ends
chain 6. The reorder now keeps each chain's last flop last and leaves the
path to scan_out untouched; the figures above are of that version (22:00 run
of the stage; 9,295 buffers for the first version). On its database:

.. code-block:: text

   $ signoff run signoff/rcg.toml -j 4 -D stage=cts --only equiv,structure,gatesim,rtl
   PASS  structure    7 of 7 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  gatesim      22 of 22 items passed, 1148 s
   PASS  rtl          7 of 7 items passed, 1818 s

and the shift simulation on a netlist of it (flow/netlist.tcl) with the new
listing:

.. code-block:: text

   SHIFT PASS: 2263 cycles, 2159 bits compared, chains 1919 1919 2198 2199 2198 2199 2199 1114
