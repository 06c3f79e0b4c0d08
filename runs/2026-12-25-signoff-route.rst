Sign-off of the routed database
===============================

The ECO stage had not completed a routed database (runs, ECO route), so the
whole sign-off configuration ran on the routed four-lane database before its
ECO, the route stage's database of 93ffb94 (runs, route converged), with
`make signoff STAGE=route THREADS=8 SIGNOFF="signoff run signoff/rcg.toml -j 8
--record"` from 795b578. The later commits of this session change no source,
constraint or sign-off setting, only the pending list and the committed
views. `make views STAGE=route` built the hand-off views from
the same database beside it, and `make -k own-checks own-checks-fail` ran the
own checks on its database, netlist and GDS.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - lock, size, design, structure, bench, coverage, equiv, crossings,
       grid, placement, gatesim, macros, power, parasitics, corners, mutants,
       rtl, exceptions, constrained, sdc, ir
     - pass
     - gatesim 24 of 24; power 67.2 mW; IR drop 0.84% on VDD, 0.78% on VSS
   * - rebuilt
     - open
     - no committed views yet when the run started; run again once
       ``views/`` was committed, ``--only rebuilt`` passes 3 of 3
   * - lvs
     - open
     - 2 shorts: VDD and VSS each to the gated clock net of one register-file
       word, whose wires pass (29.6, 67.8) um
   * - drc
     - open
     - 2 M4.AUX.3 markers at (29.6, 67.8) um and 4 M4.S.1, in the 115 windows
       of 574 that the deck drew; 65,803 markers of 16 rules that stock blocks
       also break are not judged
   * - electrical
     - open
     - 463 pins over the 320 ps slew limit at SS (154 at TT, 174 at FF), worst
       677 ps on a clock gate's test enable
   * - slack
     - open
     - func setup -93.4 ps at SS (286 of 32,690 endpoints, TNS -6.67 ns); func
       and shift hold -3.7 ps at FF (6 endpoints, scan inputs)
   * - clocks
     - open
     - core_clk port skew 53.0 ps at SS on one of 351 port registers (at most
       47.2); clock slew 102.9 ps at TT on 19 pins (at most 60)
   * - routing
     - open
     - 6 violations: 2 shorts and 3 spacing violations on M4 and 1 spacing
       violation on M3, every one between VDD or VSS and a gated clock net of
       the register file

Against the first sign-off run on the eight-lane database (runs, first
sign-off), the converged route took the LVS shorts from 1,898 to 2 and the DRC
rules with markers from 14 to 2, and the clock-gating miss on cfg_clk is
gone. Setup and hold are about where they were, because
no repair on extracted parasitics has yet been routed.

The own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization of the floorplan
     - pass, 50.10%
   * - Vt mix
     - pass, SLVT 2.9% of 135,414 cells
   * - clock balance
     - fail, cfg_clk port registers 129.2 ps after core_clk's at SS, 74.4 ps
       at FF (at most 20)
   * - no 256x256 cell
     - pass, netlist and GDS
   * - floorplan and scan
     - pass, 8 chains of 1,114 to 2,106 flops
   * - scan shift simulation
     - pass, 2,170 cycles, 1,878 bits compared
   * - four-state reset simulation (RTL, Icarus)
     - pass

`make -k own-checks-fail` showed each of them failing on its bad input: 44.32%
utilization, 35.3% SLVT, cfg_clk 956.9 and 536.1 ps apart, irq on the east
edge, a 256x256 cell in the netlist and by name and footprint in the GDS, 64
of 1,878 shifted bits wrong, and 352 cycles with an unknown control output.

Causes
------

Setup. The worst path runs from the projection unit's detection registers to
its dot-product sum. Its data path takes 913.4 ps, which alone would miss by
under 1 ps, but its launch clock reaches det0[5] at 480.7 ps through four of
the tree's delay buffers ahead of the pair_clk gate, while the capture clock
reaches dot_sum[25] at 388.2 ps. The tree stage balanced the gated branches
on placement estimates; on extracted parasitics they stand 92.5 ps apart:

.. code-block:: text

   Startpoint: u_project/det0[5]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_project/dot_sum[25]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   22.5427    0.0989    0.0602    0.0602 ^ core_clk (in)
        2   14.7777    0.0266    0.0364    0.0967 ^ wire2133/Y (BUFx12f_ASAP7_75t_L)
        2   12.0871    0.0236    0.0546    0.1513 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.5280    0.0179    0.0344    0.1857 ^ clkbuf_1_0_0_core_clk/Y (BUFx12_ASAP7_75t_L)
        3   18.0729    0.0296    0.0375    0.2232 ^ clkbuf_2_0_0_core_clk/Y (BUFx12_ASAP7_75t_L)
        3   15.7965    0.0270    0.0390    0.2621 ^ delaybuf_45_core_clk/Y (BUFx12_ASAP7_75t_L)
        4   14.5444    0.0258    0.0365    0.2986 ^ delaybuf_44_core_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.3958    0.0173    0.0330    0.3316 ^ delaybuf_43_core_clk/Y (BUFx12_ASAP7_75t_L)
        2   17.4679    0.0290    0.0328    0.3645 ^ delaybuf_42_core_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3066    0.0206    0.0352    0.3997 ^ u_project/u_pair_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
        8   16.8595    0.0282    0.0344    0.4341 ^ clkbuf_0_u_project/pair_clk/Y (BUFx12_ASAP7_75t_L)
       14   11.7600    0.0228    0.0407    0.4748 ^ clkbuf_3_4__f_u_project/pair_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0278    0.0058    0.4807 ^ u_project/det0[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.6807    0.0340    0.0690    0.5497 v u_project/det0[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        7    9.4345    0.0363    0.0390    0.5886 v _198603_/Y (BUFx3_ASAP7_75t_L)
       10   12.6266    0.0611    0.0532    0.6419 v _198682_/Y (XOR2x2_ASAP7_75t_SL)
      ... 15 more cells ...
        2    2.2722    0.0417    0.0275    1.3551 ^ _209452_/Y (AOI21x1_ASAP7_75t_SL)
        1    1.1068    0.0316    0.0112    1.3662 v _209454_/Y (OAI21x1_ASAP7_75t_SL)
        1    2.6378    0.0397    0.0271    1.3934 ^ _209459_/Y (NAND2x1_ASAP7_75t_SL)
                       0.0397    0.0008    1.3941 ^ u_project/dot_sum[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.3941   data arrival time

                                 0.9430    0.9430   clock core_clk (rise edge)
                                 0.0000    0.9430   clock source latency
        1   22.0106    0.0971    0.0531    0.9961 ^ core_clk (in)
        2   14.1927    0.0258    0.0326    1.0287 ^ wire2133/Y (BUFx12f_ASAP7_75t_L)
        2   11.5020    0.0228    0.0481    1.0768 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
        2    6.9430    0.0171    0.0305    1.1073 ^ clkbuf_1_0_0_core_clk/Y (BUFx12_ASAP7_75t_L)
        3   17.1227    0.0284    0.0329    1.1402 ^ clkbuf_2_0_0_core_clk/Y (BUFx12_ASAP7_75t_L)
        3   15.1056    0.0261    0.0344    1.1746 ^ delaybuf_45_core_clk/Y (BUFx12_ASAP7_75t_L)
        2   11.7762    0.0284    0.0468    1.2215 ^ clkbuf_leaf_36_core_clk/Y (BUFx8_ASAP7_75t_L)
        3   13.5683    0.0244    0.0328    1.2543 ^ delaybuf_32_core_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0070    0.0166    0.0208    1.2750 ^ u_project/u_dot_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
        8    9.5627    0.0196    0.0272    1.3022 ^ clkbuf_0_u_project/dot_clk/Y (BUFx12_ASAP7_75t_L)
       11    7.2955    0.0167    0.0279    1.3301 ^ clkbuf_3_4__f_u_project/dot_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0170    0.0011    1.3312 ^ u_project/dot_sum[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.3012   clock uncertainty
                                 0.0305    1.3317   clock reconvergence pessimism
                                -0.0310    1.3007   library setup time
                                           1.3007   data required time
   -------------------------------------------------------------------------------------
                                           1.3007   data required time
                                          -1.3941   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0934   slack (VIOLATED)

A probe session on the same database and parasitics took the pair_clk gate's
clock from ahead of its four delay buffers (clknet_2_0_0_core_clk). The path
to dot_sum[25] then read -43.8 ps, with the moved pin's new wire unextracted,
but the next paths (dot_rows[1082] of the projection, oversize_q and
span_y_q of the merge unit) still missed by up to 75.2 ps, and the earlier
launch broke hold at FF by up to 64.1 ps on the projection's id1 registers
and 68.2 ps on a scan input. The change alone therefore does not close setup,
and it is not in the ECO script. The paths at -75 ps must be read next for
the same kind of skew.

Hold. The six misses are scan inputs between neighbouring flops whose clocks
come from different branches, as on the worst one:

.. code-block:: text

   Startpoint: req[46]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_fetch/u_ar/product[22]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   22.5262    0.0405    0.0331    0.0331 ^ core_clk (in)
        2   14.6675    0.0103    0.0165    0.0496 ^ wire2133/Y (BUFx12f_ASAP7_75t_L)
        2   11.9768    0.0131    0.0333    0.0829 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.4178    0.0096    0.0188    0.1016 ^ clkbuf_1_0_0_core_clk/Y (BUFx12_ASAP7_75t_L)
        2   34.8508    0.0125    0.0193    0.1209 ^ delaybuf_46_core_clk/Y (BUFx12_ASAP7_75t_L)
        3   13.8497    0.0131    0.0230    0.1439 ^ clkbuf_2_1_0_core_clk/Y (BUFx12_ASAP7_75t_L)
        5   26.3940    0.0204    0.0235    0.1674 ^ delaybuf_31_core_clk/Y (BUFx12_ASAP7_75t_L)
        3   10.1017    0.0136    0.0257    0.1931 ^ clkbuf_leaf_9_core_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.3053    0.0095    0.0122    0.2053 ^ u_merge/u_region/u_request_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
        8   16.3449    0.0148    0.0156    0.2209 ^ clkbuf_0_u_merge/u_region/request_clk/Y (BUFx12_ASAP7_75t_L)
       22   13.8516    0.0136    0.0256    0.2465 ^ clkbuf_3_0__f_u_merge/u_region/request_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0163    0.0030    0.2494 ^ req[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        4    7.9041    0.0470    0.0454    0.2949 v req[46]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0482    0.0039    0.2988 v u_fetch/u_ar/product[22]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2988   data arrival time

                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   22.9982    0.0404    0.0375    0.0375 ^ core_clk (in)
        2   15.2377    0.0105    0.0184    0.0559 ^ wire2133/Y (BUFx12f_ASAP7_75t_L)
        1    6.2205    0.0091    0.0307    0.0866 ^ delaybuf_47_core_clk/Y (BUFx12_ASAP7_75t_L)
        1    5.7228    0.0081    0.0203    0.1069 ^ delaybuf_48_core_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5199    0.0062    0.0189    0.1258 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.4295    0.0094    0.0153    0.1411 ^ clkbuf_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
        1    8.1372    0.0097    0.0201    0.1612 ^ clkbuf_1_0_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
        2    9.6353    0.0110    0.0206    0.1818 ^ clkbuf_1_0_1_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
        2   21.5827    0.0178    0.0238    0.2056 ^ clkbuf_2_1_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   13.6227    0.0140    0.0309    0.2366 ^ clkbuf_3_2_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
       13   29.9760    0.0222    0.0284    0.2650 ^ clkbuf_5_9_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
       11    8.4977    0.0121    0.0308    0.2958 ^ clkbuf_leaf_134_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
                       0.0124    0.0011    0.2969 ^ u_fetch/u_ar/product[22]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3049   clock uncertainty
                                -0.0064    0.2985   clock reconvergence pessimism
                                 0.0039    0.3024   library hold time
                                           0.3024   data required time
   -------------------------------------------------------------------------------------
                                           0.3024   data required time
                                          -0.2988   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0037   slack (VIOLATED)

Slew. 150 of the 463 pins are clock gates' test enables on the test_mode net,
which the flow holds at 0 by case analysis after placement, so that no repair
since placement has seen its slew. The ECO's slew repair now frees the net
while it runs. The rest are logic inputs on nets last repaired on estimates.

Routing, LVS and DRC. The shorts and markers stand where the route stage left
its last 7 violations, which resisted three steps at the router's top cost.
Every one lies between a supply net and the gated clock net of a register-file
word in the west front end. These clock nets carry the tree's non-default rule
of double spacing, which leaves them fewer tracks beside the supply straps,
and sign-off holds them to the LEF's spacing only. The verdict of the run:

.. code-block:: text

   SIGNOFF OPEN rcg (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record
   figures: ... die_area_um2=56136 core_area_um2=53804 cell_area_um2=18113 wire_length_um=9.6749e+05 power_mw=67.164 period_ns=0.943 setup_slack_ns=-0.093438 hold_slack_ns=-0.003658 ...

runs/signoff.csv holds these figures.

SRAM clocks. ``flow/eco_extract.tcl`` on the same database reads the SRAMs'
clock pins 95.3 to 148.4 ps ahead of their earliest input register at SS and
46.9 to 75.8 ps ahead at FF; u_tilebuf/g_buf[1].g_bank[0] is 3.1 ps short of
the SRAM's 50 ps hold requirement at FF, and no SRAM input misses hold.

What did not run
----------------

The ECO stage, and with it every figure after a repair on extracted
parasitics. The DRC deck drew 115 of 574 windows. The fresh-clone ``make
signoff`` from an empty build/ was not run: the route stage alone takes longer
than a working session.
