Global route on the second clock tree
=====================================

The global route stage ran on the clock tree database of the second pass
(runs, clock tree), with layer adjustments of 0.45 on M2, 0.3 on M3, 0.2 on M4
and M5 and 0.15 on M6 and M7, and signals on M2 to M7.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              869232        391879           45.08%             0 /  0 /  0
   M3             1488663        514790           34.58%             0 /  0 /  0
   M4             1257079        419070           33.34%             0 /  0 /  0
   M5             1330991        142067           10.67%             0 /  0 /  0
   M6             1081132        248492           22.98%             0 /  0 /  0
   M7             1090833         26466            2.43%             0 /  0 /  0
   Total          7117930       1742764           24.48%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1261054 um

The route has no overflow after five extra iterations, so routing resources
are not what limits the design. The merge window's padding and the 50%
starting utilization leave M2 at 45%.

On global route parasitics, before the stage's own repair, func mode over both
corners reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS
     - -227.5 ps
   * - Setup TNS
     - -37.5 ns
   * - Hold WNS
     - -143.3 ps

The setup figure is the first with a built tree. It is not repaired, because
setup repair after the tree stalled (runs, clock tree), and the hold figure
still carries the SRAM clock skew found there. Both must be fixed in the clock
tree stage before detailed routing is worth starting; detailed routing, the
ECO, GDS and the full sign-off run were not run.

The stage's repair then buffered 43 nets (83 buffers) and repaired hold on
global route parasitics:

.. code-block:: text

   [INFO RSZ-0046] Found 1114 endpoints with hold violations.
       0 | ... | -143.286 | -7561.168 | u_fetch/u_realign/wr_addr[0]$_DFF_P_/SI
   final | 0 | 2239 | 0 | +0.5% | 10.002 | 0.000 | u_regs/...
   [INFO RSZ-0032] Inserted 2239 hold buffers.

Hold then meets the 10 ps margin in the flow's estimate, with 23,961 hold
buffers in all. Setup was not repaired, and the final global route after the
incremental repairs was not read for overflow beyond the stage's completion.
