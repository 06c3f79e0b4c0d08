Clock balance check on extracted parasitics
===========================================

2026-12-27, on the routed database of the reset mend (``route.odb`` of
e8037a6 with the route stage of 1d0ccee; runs, layout of the reset mend).
The ECO stage's repair of that database took 8 of the 11 cfg_clk delay
buffers out and then needed 3,005 hold buffers. This record traces why, and
gives the mend and the repair that followed it.

One corner or two
-----------------

A probe session outside the flow, which wrote nothing, loaded ``route.odb``
with ``route.spef`` (the ECO stage's extraction) three times: with the SS
corner alone, with the FF corner alone, and with both, as the flow does. It
reported the worst path each way between core_clk and cfg_clk. The three
sessions gave the same paths and slacks to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - cfg_clk to core_clk, setup
     - -26.5 ps (u_regs/u_fetch/g_bit[4] to u_fetch/u_realign/crop[209])
     - +433.0 ps
   * - cfg_clk to core_clk, hold
     - +152.3 ps
     - +49.2 ps (u_regs/u_merge/g_bit[10] to u_merge/g_entry[12].u_entry/deadline_q[12])
   * - core_clk to cfg_clk, setup
     - +25.9 ps (busy[2] to a register-file clock gate enable)
     - +415.4 ps
   * - core_clk to cfg_clk, hold
     - +70.8 ps
     - +40.8 ps

So a session with both corners loaded times the generated cfg_clk as a
session with one corner does. The reading of the ECO probe (runs, ECO probe)
that with both corners loaded cfg_clk reads about 110 ps early came from the
check below, not from the two-corner session.

What the check timed
--------------------

The own clock balance check (``flow/checks/clock_balance.tcl``) ran
``extract_parasitics`` on a routed database and timed it at once. A copy of
the check that also printed the clock arrival of three registers, at SS,
against a session that read ``route.spef``:

.. code-block:: text

   register                                  late arrival, ps
                                             check      SPEF
   busy[2]                                   295.1      524.8
   s_axil_rdata[1]                           500.3      556.9
   u_tilebuf/g_buf[0].g_bank[2].sram_addr[2] 333.0      612.4

With the SPEF, the midpoints of early and late arrival of the last two,
576.4 and 525.2 ps, are the figures that sign-off's port skew gives for them
on the same database (runs, layout of the reset mend). Static timing takes
extracted parasitics from SPEF; after ``extract_parasitics`` alone it timed
the routed nets without their wires. Two more copies ruled out the other
differences from the ECO stage's extraction: with the platform's cut
resistances set, and with the LEF and Liberty files read ahead of the
database, the check still read -194.4 ps at SS.

Commit 55740d9 makes the check write its extraction to a temporary SPEF and
read it back, with the platform's cut resistances, as the ECO stage and
sign-off extract. On ``route.odb``:

.. code-block:: text

   corner ss, build/rcg/route.odb, parasitics extracted
   core_clk        351    487.5    449.7    576.4    126.8     10540    474.8
   cfg_clk         100    532.5    525.2    544.1     18.8      3840    542.4
   core_clk less cfg_clk at the port registers: -45.0 ps
   clock balance FAIL: core_clk and cfg_clk port registers are 45.0 ps apart at ss, at most 20 ps allowed

   corner ff, build/rcg/route.odb, parasitics extracted
   core_clk        351    308.0    287.8    374.2     86.3     10540    295.6
   cfg_clk         100    310.5    302.8    316.2     13.4      3840    314.6
   core_clk less cfg_clk at the port registers: -2.5 ps
   clock balance PASS: core_clk and cfg_clk port registers are 2.5 ps apart at ff

The means over all registers, 474.8 and 542.4 ps at SS, are the means that
sign-off's port skew check gives for core_clk and cfg_clk. Before the mend
the check read -194.4 ps at SS and -113.0 ps at FF on the same database.

What it changes
---------------

Every figure that the check gave on a routed database was timed without
wires: the ECO stage's buffer count in the release build (five of nine
taken out on a reading of -129.2 ps at SS, runs, route converged) and in
the first repair of the reset mend (8 of 11 on -194.4 ps), and the release
database's 9.3 ps at SS and 4.7 ps at FF (runs, sign-off of the ECO). The
release database is not on this machine, so its true balance was not
measured again. On a database without wires the check estimates
parasitics from placement, as the tree stage does, and those figures stand.

The tree stage's estimate, -0.7 ps at SS and +24.2 ps at FF
(``cts_balance.txt``), was 44 ps and 27 ps off the routed database; the ECO
stage corrects that.

ECO repair with the mended check
--------------------------------

``make final THREADS=8`` from 55740d9 ran the ECO stage again on the same
``route.odb``:

- Clock balance: -45.0 ps at SS and -2.5 ps at FF; one buffer measured at
  25.3 ps and 13.1 ps; one of the 11 buffers taken out, for an expected
  -19.7 ps at SS and +10.6 ps at FF (``eco_balance.txt``).
- repair_design: 75 slew misses, 74 buffers.
- repair_timing setup: 481 cells resized (96 up, 385 to another threshold
  voltage), 35 pin swaps, one clone; its own worst ended at -42.7 ps, at
  u_merge/u_region/oversize_q.
- repair_timing hold (5 ps margin): 26 endpoints, 30 hold buffers (the
  first repair: 496 endpoints, 3,005 buffers).
- 1,226 nets lost their wires for the ECO route (the first repair: 6,976).
- 9 min 41 s at a peak of 6.4 GB (``eco.time``).

The estimate after the repair, with the new and rerouted nets on the
resizer's estimates (``eco_repaired.txt``): SS setup -42.7 ps on one
endpoint (TNS -42.7 ps), SS hold +5.1 ps, FF setup +198.8 ps, FF hold
+5.2 ps. The first repair's estimate was -171.7 ps (TNS -12.52 ns).

ECO route and threshold-voltage swaps
-------------------------------------

The ECO route followed in the same `make final`, at 10 threads. It
destroyed the wires of 4,320 nets for pin access, besides the 1,226 that the
repair left without wires, and ended under its end rule after step 6, with
11 violations at raised costs (``eco_route_steps.txt``):

.. code-block:: text

   step  0  7 0 3 8 8 8 0.95 3 1                       17080 violations    67 min
   step  1  7 -2 3 8 8 8 0.95 0 1                        795 violations   135 min
   step  2  7 -5 4 8 8 8 0.95 0 1                        194 violations   158 min
   step  3  7 -3 6 8 8 16 0.95 0 0                        63 violations   174 min
   step  4  7 0 8 16 32 32 0.95 0 0                       15 violations   188 min
   step  5  7 -3 8 16 32 32 0.95 0 0                      11 violations   195 min
   step  6  7 -5 8 16 32 32 0.95 0 0                      11 violations   200 min

The round took 3 h 34 min at a peak of 48.7 GB (``/usr/bin/time``), in one
round. The router's count of what is left:

.. code-block:: text

   Viol/Layer          M3     V3     M4     V4
   CutSpcTbl            0      1      0      1
   Metal Spacing        4      0      4      0
   Short                1      0      0      0

Wire length is 946,493 um. The threshold-voltage swaps (``flow/eco_vt.tcl``)
took 1,077 cells to SLVT and took none back for hold. The flow's slack on
the ECO's extraction, in ps:

.. list-table::
   :header-rows: 1

   * - Database
     - SS setup WNS
     - SS setup TNS
     - SS hold WNS
     - FF hold WNS
   * - routed, before the ECO (``eco_before.txt``)
     - -122.9
     - -4,939.1
     - -2.9
     - +4.3
   * - repaired, estimated (``eco_repaired.txt``)
     - -42.7
     - -42.7
     - +5.1
     - +5.2
   * - routed ECO (``eco_routed.txt``)
     - -55.2
     - -308.0
     - -11.0
     - +2.9
   * - after the swaps (``eco_after.txt``)
     - -19.6
     - -19.6
     - -11.0
     - +2.9

The one setup miss left is u_merge/u_region/oversize_q, the endpoint that
the repair could not bring above -42.7 ps either. On the routed ECO every
SRAM is clocked ahead of its input registers by 169.4 to 228.6 ps at SS and
78.6 to 116.1 ps at FF, at least the 50 ps that design review R10 asks
(``eco_sram_clocks.txt``).

The own clock balance check on ``final.odb``, one corner a session:

.. code-block:: text

   corner ss, build/rcg/final.odb, parasitics extracted
   core_clk        351    487.7    449.8    576.3    126.6     10540    475.1
   cfg_clk         100    508.0    500.7    520.3     19.7      3840    518.2
   clock balance FAIL: core_clk and cfg_clk port registers are 20.2 ps apart at ss, at most 20 ps allowed

   corner ff, build/rcg/final.odb, parasitics extracted
   core_clk        351    308.3    287.9    374.1     86.3     10540    295.8
   cfg_clk         100    296.2    288.5    302.7     14.2      3840    300.5
   clock balance PASS: core_clk and cfg_clk port registers are 12.1 ps apart at ff

The ECO's one buffer brought SS from 45.0 to 20.2 ps, as its measured step
predicted (19.7 ps), and FF from 2.5 to 12.1 ps. A whole BUFx4 moves the
two corners by 25.3 and 13.1 ps, so no count of them meets 20 ps at both;
a finer step (a faster twin of one delay buffer, which keeps its wires) is
not yet in the ECO stage.

Part of sign-off on the final database
--------------------------------------

``signoff run signoff/rcg.toml -j 8 -D stage=final --only
slack,clocks,electrical --out build/signoff/final-mend``:

.. code-block:: text

   OPEN  slack        39 of 42 items passed, 1083 s
           fail setup/func/SS: -0.01962 ns (at least 0), u_merge/head[1]$_DFFE_PP_/QN to u_merge/u_region/oversize_q$_DFF_P_/D; 1 of 32690 endpoints miss, by 0.01962 ns in all
           fail hold/func/SS: -0.01098 ns (at least 0), u_tilebuf/g_buf[1].g_bank[3].u_sram/u_macro/rd_out[15] to rd_data[399]$_DFF_P_/D; 5 of 32689 endpoints miss, by 0.02388 ns in all
           fail hold/shift/SS: -0.01098 ns (at least 0), (the same path)
   OPEN  electrical   7 of 13 items passed, 1082 s
           fail slew/func/SS: 243 pins over; worst _169992_/A 0.6045 ns (at most 0.32)

FF hold passes in both modes. The SS hold misses start at SRAM read
outputs, whose timing views are typical only, so sign-off marks them as
estimates. Of the 243 slew pins at SS, 227 are clock-gate test enables on
the test_mode net, which the ECO's slew repair did not bring under the
limit. Against the release build's final database (runs, sign-off of the
ECO), setup went from -72.5 ps on 9 endpoints to -19.6 ps on one, FF hold
from -6.5 ps to met, and the slew pins at SS from 163 to 243.

The clocks group (1,802 s) fails as on the routed database before the ECO,
since the ECO stage repairs no clock net: core_clk port skew 101.1 ps at SS
(at most 47.2) on 9 of 351 port registers, worst
u_tilebuf/g_buf[0].g_bank[2].sram_addr[2], and clock slew 144.7 ps at TT
(at most 60) on 13 pins, worst u_tilebuf/read_buf_sampled. cfg_clk and
rdr_clk port skew pass.

``flow/gds.sh`` wrote ``final.gds`` (no 256x256 cell), and ``signoff run
signoff/rcg.toml -j 4 -D stage=final --only lvs,routing --out
build/signoff/final-mend-lvs`` found 1 short in LVS, VDD to the net
_099948_ (6 of 7 items passed, 297 s). The routing check (1,807 s)
found 6 violations: 1 short on M3 (VDD and _099948_ at 72.8, 73.7 um), 2
spacing violations on M3 and 1 on M4 between a supply and another net, and
one cut spacing violation each on V3 and V4. Four of the six are on gated
clock nets of the register file or the ingress unit (release build: 11).

Not run on this database: the views, the rest of sign-off (function,
equivalence, DRC, power, IR and the others) and the own checks besides the
clock balance. The release database stays the one that sign-off of the ECO
judged (runs, sign-off of the ECO).
