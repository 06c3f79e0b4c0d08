Floorplan
=========

``rcg`` is laid out as one flat block, three times as wide as it is tall, with
its long axis east-west in the slot between the radar processor to the south
and the NPU to the north. The eight tile buffer SRAMs stand upright along the
south edge in four bank pairs. The front end takes the west end of the block,
next to the AXI4 and AXI4-Lite pins, and the resampler lanes take a column
between the second and third bank pairs, under the crop stream pins. The
floorplan script finds every object by query and computes every position from
the figures in this section, so the layout follows the netlist when it
changes.

Outline
-------

The core is sized for a starting utilization of 50%, counting standard cells,
tap cells and SRAMs over the core area. With A\ :sub:`cells` the cell area of
the synthesized netlist, A\ :sub:`taps` the tap and end cap area and
A\ :sub:`macros` the SRAM area::

    A_core = (A_cells + A_taps + A_macros) / 0.50
    H_core = sqrt(A_core / 3), rounded up to 2.16 um
    W_core = A_core / H_core, rounded to 0.432 um

The height step of 2.16 um is the least common multiple of the row height
(0.27 um) and the M4 track pitch (0.048 um), so the SRAMs' M4 pins land on
tracks when the SRAMs sit on the core's south edge. The die adds a margin of
2.16 um on every side for the pins. The script estimates the tap count from
the tap spacing before the rows exist, which overstates it.

.. list-table:: Outline from the synthesized netlist at LANES = 4, RTL of e8037a6
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Standard cells
     - 15,667.2 um2
     - 127,265 cells, LEF footprints
   * - SRAMs
     - 11,235.8 um2
     - 8 x 16.72 x 84 um
   * - Taps and end caps
     - 191.4 um2
     - 6,565 cells as inserted (the script's estimate before the rows exist is 8,963)
   * - Core
     - 397.440 x 136.080 um
     - 54,083.6 um2, 50.10% filled at the floorplan
   * - Die
     - 401.760 x 140.400 um
     - 56,407.1 um2

The script recomputes these figures from the synthesized netlist on every
run. The utilization is that of the own utilization check on the floorplan
database. The die stays under the 58,138 um2 of the first outline at
LANES = 8, which the specification holds as a ceiling. The core is 1.6 times
the area of the planning estimate (311.04 x 108.00 um), because the complete
RTL synthesizes to about 127,300 cells instead of 50,000.

Unit areas
----------

The flat netlist keeps unit names only on registers. The floorplan script
therefore gives every gate to the unit of the nearest register whose input
cone contains it, and uses the resampler's share to size the lane column.
Registers whose output is a net between units carry the top-level net name,
so the gates in front of them count as top level.

.. list-table:: Cell area by unit at LANES = 4
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - merge
     - 48,576
     - 5,811.4
   * - resample
     - 23,503
     - 2,642.1
   * - project
     - 20,018
     - 2,218.5
   * - regs
     - 6,707
     - 1,489.9
   * - top level
     - 12,831
     - 1,451.6
   * - fetch
     - 12,448
     - 1,435.6
   * - ingress
     - 1,410
     - 356.3
   * - tile buffer (registers)
     - 1,530
     - 224.8
   * - pair, reset synchronizers
     - 242
     - 36.8

Macro placement
---------------

The instance ``u_tilebuf/g_buf[b].g_bank[k].u_sram`` holds buffer ``b``, bank
``k``. Both SRAMs of bank ``k`` form pair ``k``. Within a pair, buffer 0's SRAM
is mirrored (MY, pins east) and buffer 1's is not (R0, pins west), so both pin
edges face one channel. That channel holds the bank's write registers, its
read data registers and the select between the two buffers.

.. list-table:: Pair geometry
   :header-rows: 1

   * - Quantity
     - Value
     - Reason
   * - SRAM width
     - 16.74 um
     - 16.72 um rounded up to whole sites of 0.054 um
   * - Pin channel
     - 18.36 um
     - 270 pins a side at 0.288 um escape on M4, plus two halos and the
       channel's registers
   * - Pair width
     - 51.84 um
     - two SRAMs and the channel
   * - Halo
     - 2.16 um
     - rows are cut this far from every SRAM edge
   * - Gap between pairs placed back to back
     - 4.32 um
     - two halos, covered by a hard placement blockage
   * - Lane column
     - 35.316 um
     - resampler area over the core height at 55% (2,642.1 um2 / 136.08 um
       / 0.55), rounded to whole sites

The pairs are placed from the east edge of the core westwards: pair 3 is flush
with the east edge, pair 2 backs onto it across a gap, the lane column follows,
then pair 1, a gap and pair 0. Every SRAM is flush with the core's south edge
and on the site grid. The front end takes the rest of the core west of pair 0,
which is 146.124 um. The band of 49.9 um north of the SRAMs carries the write
bus eastwards and the read data to the lanes, and takes front end logic too,
since the front end holds 12,800 um2 of cells against 19,885 um2 of core west
of pair 0.

.. list-table:: Column positions from the west edge of the core
   :header-rows: 1

   * - Column
     - From
     - To
   * - front end
     - 0
     - 146.124 um
   * - pair 0
     - 146.124 um
     - 197.964 um
   * - pair 1
     - 202.284 um
     - 254.124 um
   * - lane column
     - 254.124 um
     - 289.440 um
   * - pair 2
     - 289.440 um
     - 341.280 um
   * - pair 3
     - 345.600 um
     - 397.440 um

The merge window's compare-and-select is where congestion is expected, so
every cell of the merge unit, found by the register cones described under
unit areas, is padded by one site on each side in placement. With cells of
about five sites this lowers their local density from the placement target of
60% to about 43%.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``det_``
     - south
     - M5
     - under the west quarter of the front end, 0.432 um pitch, in the order
       of ``flow/pins/south.txt`` from west to east
   * - ``crop_``
     - north
     - M5
     - centered over the lane column, 0.192 um pitch, in the order of
       ``flow/pins/north.txt`` from west to east
   * - ``m_axi_``, ``s_axil_``, ``irq``, clocks, resets, ``scan_``, ``test_mode``
     - west
     - M4
     - by the pin placer, at least 0.192 um apart

The two order files are the block's side of the abutment with the radar
processor and the NPU. Both neighbors place their pins in the same order, so a
change to either file is an interface change.

Power grid
----------

The block's grid ends on M7, where its VDD and VSS pins are. M8 and M9 belong
to the chip, whose M8 straps land on the block's M7 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Role
   * - M1, M2
     - horizontal
     - 0.018 um
     - every row
     - cell rails
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - core straps, and straps over each SRAM that reach its M4 supply pins
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - straps
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - straps and supply pins

The V6 cuts between the M6 and M7 straps are spaced at 0.078 um, because the
default via array breaks the via spacing rule.

The limit is a static drop of 3% of 0.63 V (18.9 mV) on each rail at SS,
measured from feed points where the chip's M8 straps cross the block's M7
straps. The sizing assumes 133 mA: the eight SRAMs at 3 mW each and 60 mW of
logic, an allowance that the power run replaces. Over the core that is
4.0 uA/um2. Each term below is the drop at the middle of a uniformly loaded
strap fed at both ends, I x R / 8, with the platform's wire resistances.

.. list-table:: Drop estimate per rail
   :header-rows: 1

   * - Layer
     - Span between feeds
     - Resistance
     - Drop
   * - M7
     - 21.6 um (assumed M8 pitch)
     - 0.74 ohm/um
     - 1.8 mV
   * - M6
     - 10.8 um
     - 1.32 ohm/um
     - 0.4 mV
   * - M5
     - 5.4 um
     - 3.9 ohm/um
     - 0.3 mV
   * - M2
     - 5.4 um
     - 46 ohm/um
     - 0.4 mV

The sum, about 2.9 mV (0.5%), is an estimate. The M7 term grows with the
square of the feed pitch, so the 3% limit holds for a chip M8 pitch of up to
about 60 um. Each SRAM draws 4.8 mA through three pairs of M5 straps and the
15 M6 straps that cross it, at about the same density as the logic.

Tap cells (``TAPCELL_ASAP7_75t_L``) are inserted with a spacing setting of
25 um and as end caps at every row end. Every cell must lie within 30 um of a
tap along both of its wells.

Clock plan
----------

core_clk, cfg_clk and rdr_clk enter on the west edge. The core_clk trunk runs
east along the band north of the SRAMs, with branches down each pin channel.

The tree targets follow from the period and the 5% derate of sign-off. Each
picosecond of insertion that a launch and a capture path do not share costs
about 0.1 ps of setup at SS, so core_clk's insertion is held near 300 ps at
SS, which costs at most 30 ps (3% of the 943 ps period). Sign-off allows the
registers on port paths 5% of the period (47.2 ps) from their mean, and the
registers inside get the same figure as a target.

.. list-table:: Tree targets at SS
   :header-rows: 1

   * - Item
     - Target
     - Reason
   * - core_clk insertion to ungated flops
     - about 300 ps
     - derate cost at most 30 ps
   * - skew among port registers of one clock
     - 47.2 ps
     - sign-off, 5% of the period
   * - cfg_clk against core_clk, mean at the port registers
     - within 20 ps at SS and FF
     - the chip holds the two clock pins within 20 ps, and the register file
       feeds the core datapath directly
   * - SRAM clock pin against its earliest input register
     - at least 100 ps earlier
     - covers the SRAM's 50 ps hold and the 8 ps uncertainty at FF, where
       arrivals are about 0.55 of those at SS, with the derates
   * - clock pin slew at TT
     - 60 ps
     - sign-off

The tree builder gives the cfg_clk tree about 210 ps less insertion than the
core_clk tree at SS, so the clock tree stage adds BUFx4 cells at the cfg_clk
port one at a time while the larger of the slow and fast differences falls.
The ECO stage measures the same difference on extracted parasitics and adds
or takes out buffers there, since the estimate and the extraction need not
agree.

The tree builder would put the SRAMs on a tree of their own, so their clock
pins are disconnected before the tree is built. Each SRAM then gets a BUFx8
beside its clock pin, fed from the net of the ungated core_clk tree whose
driver's arrival, plus the buffer and the wire to the pin, lands 100 ps before
the SRAM's earliest input register. Every net of the tree is a candidate, since
a tap high in the tree is often far from the SRAM, and two rounds of placement
estimates correct the choice. The read paths (218 ps from the clock to data
out into a nearby register) gain the lead.

.. list-table:: SRAM clock lead at the tree stage of the four-lane rebuild (placement estimate)
   :header-rows: 1

   * - SRAM (buffer, bank)
     - Clock, SS / FF (ps)
     - Earliest input register, SS / FF (ps)
     - Lead, SS / FF (ps)
   * - 0, 0
     - 316.2 / 169.6
     - 478.7 / 250.2
     - 162.5 / 80.7
   * - 0, 1
     - 354.2 / 191.6
     - 477.3 / 256.0
     - 123.1 / 64.4
   * - 0, 2
     - 363.1 / 207.6
     - 505.9 / 273.5
     - 142.8 / 65.9
   * - 0, 3
     - 325.0 / 186.1
     - 468.1 / 256.7
     - 143.1 / 70.6
   * - 1, 0
     - 349.2 / 187.8
     - 477.9 / 250.2
     - 128.7 / 62.4
   * - 1, 1
     - 376.7 / 198.3
     - 494.8 / 267.2
     - 118.2 / 69.0
   * - 1, 2
     - 359.1 / 200.5
     - 505.9 / 273.5
     - 146.8 / 73.0
   * - 1, 3
     - 325.5 / 186.5
     - 468.1 / 256.7
     - 142.6 / 70.2

With these leads the tree stage's hold repair put no buffer ahead of an SRAM
input, against 5,228 with the SRAMs clocked after their registers (runs, first
sign-off). The clock tree stage writes the same table on every run
(``cts_sram_clocks.txt``), and the ECO stage on extracted parasitics
(``eco_sram_clocks.txt``).

Clock gates are ICG cells behind ``rcg_clock_gate``.

Vt plan
-------

Synthesis maps every cell to LVT. Only timing repair may use SLVT, on at most
25% of the cells, because SLVT leakage at the automotive junction temperature
sets the budget. The ECO stage's last step swaps LVT combinational cells on
setup paths within 5 ps of missing at SS to their SLVT twins on the routed
database, since a twin has the same footprint and pins and no wire changes;
a swap goes back where its cell lies on a hold path within the 5 ps hold
margin at FF and on no such setup path, or on a path that misses hold
(``flow/eco_vt.tcl``).
On the final database of release 1.1 SLVT is 4.0% of the cells (runs,
sign-off of the reset mend). RVT appears only as the port driver model
(``BUFx4_ASAP7_75t_R``). Flip-flops map to cells with a scan twin
(``DFFHQNx1`` to ``DFFHQNx3``). ``DFFHQx4`` has none and is excluded. The
reset synchronizers keep ``DFFASRHQNx1`` for their asynchronous clear.

Routing layers
--------------

Signals route on M2 to M7 and clocks on M4 to M7. M1 carries only cell pins
and rails.

Placement
---------

Global placement is routability driven at a target density of 60%, with the
merge padding above. It is not timing driven, because on this netlist a
timing-driven pass had not reached its first placement iteration after 23
minutes. The scan stitch follows global placement. The detailed placement
stage gives every constant load its own tie cell, buffers every port, repairs
slew, capacitance and long wires (``repair_design``), repairs setup on LVT
cells and then with SLVT allowed, legalizes and mirrors.

The figures below come from ``make place`` of the four-lane rebuild (freeze
4b86401, 8 threads, 25 min 19 s from synthesis to the placement reports).
Timing is in the func mode at the SS corner, with wire parasitics estimated
from placement and ideal clocks.

.. list-table:: Placement results at LANES = 4
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells after synthesis
     - 126,493 and 8 SRAMs
   * - Cells after placement
     - 128,598 (17,061.4 um2), without taps and end caps
   * - Setup WNS and TNS, core_clk
     - -8.4 ps and -236.6 ps, worst at ``u_project/dot_sum[23]``
   * - Worst setup slack, cfg_clk and rdr_clk
     - +274.9 ps and +1,224.0 ps
   * - SLVT cells
     - 605 (0.5%)
