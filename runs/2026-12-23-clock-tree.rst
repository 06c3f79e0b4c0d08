Clock tree: gated branches, cfg_clk balance and SRAM clock pins
===============================================================

The first clock tree stage built the trees with the tree builder's defaults
for gated clocks (sink clustering, clock net repair, BUFx4 to BUFx12 on M5
wire estimates) on the placed database of the fourth placement flow.

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 148 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2613 sinks.
   [INFO CTS-0011]  Clock net "cfg_clk" for macros has 474 sinks.
   Clock core_clk   821.7 source latency u_tilebuf/read_buf_out$_DFF_P_/CLK
                   -381.5 target latency u_tilebuf/bank_wr_data[18]$_DFF_P_/CLK
                    458.7 setup skew

The tree builder takes each clock gate as a macro sink, builds a sparse tree
to the gates and one to the ungated flops, and balances the two with delay
buffers. The first attempt also hung the SRAM clock pins on the nearest leaf
input of any tree, which put two banks on a net near the clock root.

A survey of every flop's clock arrival at SS (without SRAMs) gave:

.. list-table::
   :header-rows: 1

   * - Clock
     - Flops
     - Arrival (ps)
   * - core_clk
     - 11,003
     - 421 to 581, median 501
   * - cfg_clk
     - 3,839
     - 283 to 305, median 299
   * - rdr_clk
     - 1,116
     - 232 to 267

The core_clk spread comes from the gated branches. The cfg_clk tree arrives
about 200 ps before core_clk, which the register file's paths into the core
cannot carry.

Fixes in the clock tree stage:

- BUFx4 cells are added at the cfg_clk root one at a time until the two mean
  arrivals differ by less than half a buffer. Each added 25.5 ps at SS; eight
  took cfg_clk from 298.4 to 498.1 ps against 502.4 ps for core_clk.
- Each SRAM clock pin joins the nearest leaf buffer of ungated core_clk flops,
  on its input net when a tree buffer drives it, else on its output net.
- Setup repair after the tree made no progress in 30 minutes (the first pass
  printed no row), so the stage repairs hold only, and setup is left to the
  routed database.

Second pass, with the fixes above
---------------------------------

The placement stage now lifts the case analysis on scan_en and test_mode
before repair_design. The first tree runs showed why:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 15946 terminals.

With both held constant by the func SDC, the resizer saw no slew or load on
them and left the nets unbuffered. repair_design now inserts 1,689 buffers
(912 before).

.. code-block:: text

   8 buffers: core_clk 505.0 ps, cfg_clk 498.2 ps        (cfg_clk root)
   total 56 buffers                                        (gated branches)
   [INFO RSZ-0046] Found 8691 endpoints with hold violations.
       0 | ... | -250.244 | -202561.500 | u_tilebuf/g_buf[0].g_bank[3].u_sram/u_macro/wd_in[69]
   final | ... | 21722 | +5.2% | -183.864 | -8781.744 | u_fetch/u_realign/wr_addr[0]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 21722 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - cfg_clk mean arrival at SS against core_clk (ps)
     - 298.4 against 501.7
     - 498.2 against 505.0
   * - Hold buffers
     - 19,333
     - 21,722
   * - of them ahead of SRAM inputs
     - 6,442
     - 7,878
   * - Hold WNS after repair, flow's estimate (ps)
     - -128.8
     - -183.9

The hold repair is still far too large. Two SRAMs (g_bank[3] of each buffer)
joined the output of a leaf behind a wire repair buffer (BUFx24), whose leaves
are the slowest of the tree, and with the SRAM pins' load their clock arrives
at 762 ps at SS against about 505 ps for the flops that drive them. Each of
their inputs then needs the 50 ps SRAM hold plus about 250 ps of skew. The
next tree must give the SRAM clock pins their own buffer from a mid-level net
whose arrival is measured, rather than the nearest leaf.

Not run from this database: setup repair (stalled, see above), detailed
routing, extraction and sign-off timing. All figures are the flow's own
estimates on placement parasitics, with the SRAMs' typical-only view.
