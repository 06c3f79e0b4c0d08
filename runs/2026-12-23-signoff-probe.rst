Sign-off checks on the global route database
============================================

`signoff run --only structure,crossings,equiv,rtl,gatesim -D stage=groute` ran
on the global route database of the SRAM clock buffer run, to learn how the
netlist checks behave at 159,498 cells before a routed database exists.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - structure
     - FAIL: 7 constant outputs and 4 unread inputs not listed
     - 110 s
   * - equiv
     - PASS, 6 of 6, compared with scan_en = 0
     - 280 s
   * - crossings
     - PASS, 8 of 8
     - 306 s
   * - gatesim
     - PASS, 22 of 22
     - 647 s
   * - rtl
     - PASS, 7 of 7
     - 1,301 s

The constant outputs are m_axi_araddr[3:0], s_axil_bresp[0] and
s_axil_rresp, and the unread inputs are bits 1:0 of s_axil_awaddr and
s_axil_araddr, all as the interface specification states. They are now listed
under [[allow]] with their reasons, and `--only structure` then passed, 7 of 7.
No check that reads routing, parasitics or the GDS was run.
