Integration notes
=================

These notes are for the chip team that places ``rcg`` between the radar
processor (south) and the NPU (north). They list what the block assumes of its
surroundings. Where a figure comes from a run, the run is named in the run
table of this project.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Requirement on the chip
   * - ``core_clk``
     - 943 ps
     - Enters at the west edge.
   * - ``cfg_clk``
     - 1,886 ps
     - core_clk divided by two in the SoC, rising edges aligned with core_clk.
       The skew between the ``core_clk`` and ``cfg_clk`` pins must stay within
       20 ps at both corners. The block's constraints add these 20 ps to the
       setup and hold uncertainty between the two clocks, because the divider
       and the chip's routing lie outside the block's timing run.
   * - ``rdr_clk``
     - 2,500 ps
     - Asynchronous to both.

The AXI4-Lite master must run on the same ``cfg_clk``, since the slave's ports
are timed against it.

The insertion delays below are those of the timing models in ``views/``,
written from the final database of release 1.1 (runs, sign-off of the reset
mend). They are
the rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
from the clock port to the earliest and the latest clock pin. The earliest
core_clk pins are the SRAMs', which the clock plan of the floorplan document
puts ahead of their input registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, earliest to latest (ps)
     - FF, earliest to latest (ps)
   * - ``core_clk``
     - 177.1 to 545.1
     - 132.4 to 369.2
   * - ``cfg_clk``
     - 466.0 to 510.9
     - 274.6 to 303.9
   * - ``rdr_clk``
     - 160.2 to 203.7
     - 101.5 to 129.2

The chip holds the two ports within 20 ps of each other, and the block must
then reach its core_clk and cfg_clk port registers within 20 ps of each other
too. The own clock balance check compares the means of the two clocks'
port registers at SS and at FF on extracted parasitics, and the ECO stage
adds or takes out cfg_clk delay buffers at the port from its figures, then
gives some of them their SLVT twins for a finer step after its route. On the
final database of release 1.1 it reads 12.4 ps at SS and 14.4 ps at FF (runs,
sign-off of the reset mend). The figures that it gave for release 1.0, 9.3 ps
at SS and 4.7 ps at FF, were timed without the routed wires, so that
database's balance is not known (runs, clock balance check on extracted
parasitics).

Resets
------

Each reset is shared with the partner on its interface, as AMBA requires one
reset at both ends: ``core_rst_n`` with the AXI4 interconnect port and the crop
receiver, ``cfg_rst_n`` with the AXI4-Lite master, ``rdr_rst_n`` with the radar
processor's output. Outstanding AXI4 reads are forgotten by a core_rst_n, so the
interconnect port must be reset with the block. A crop that a core_rst_n cuts
short is recognized by the receiver from the start bit of the next crop.

Each reset may be asserted alone or with the others. It is asserted
asynchronously and released on the second edge of its own clock after the
port releases, and no port accepts a transfer while the logic behind it is in
reset. The minimum lengths and the effect of each reset alone are those of
the specification (Radar-to-camera crop generator, section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``core_rst_n``
     - 8 core_clk cycles (7.54 ns)
     - The datapath, fetch, tile buffers, resampler, counters and sticky status
       bits are cleared. Outstanding AXI4 reads are forgotten and a crop in
       progress is cut. The ingress FIFO stops both sides and clears both
       pointers. The register file keeps its contents.
   * - ``cfg_rst_n``
     - 2 cfg_clk cycles (3.77 ns)
     - The register file and ``irq`` are cleared, and the core drops the
       pairs, boxes and crop requests that it holds. The crop that fetch has
       started finishes with the base and stride that it copied. The enable
       bits return to 0, so the core stays idle until it is configured again.
   * - ``rdr_rst_n``
     - 2 rdr_clk cycles (5.0 ns)
     - The write side of the ingress FIFO stops. Both pointers are cleared once
       both sides have stopped, and ``det_ready`` returns after the cleared
       pointers have crossed.

When all three are asserted together, every domain starts from its reset
state, and ``det_ready`` rises once both FIFO sides are out of reset and the
pointers have crossed. The testbench drives each reset for its minimum length,
rounded up to 7.6, 3.8 and 5.0 ns.

Interfaces
----------

The radar processor abuts the south edge and the NPU the north edge. The
floorplan script places their pins in the order of ``flow/pins/south.txt`` and
``flow/pins/north.txt``, and the pin tables below give the placed result. The
AXI4 read master connects to a NoC port across the die; its budget of 520 ps in
and out leaves 393 ps inside the block.

At LANES = 4, the default, the crop interval of 1,024 cycles holds for every
sequence of source regions of up to 4,096 pixels whose rows are one burst each
while the read latency, from the AR handshake to the first beat, stays within
(905 + FETCH.lead) / 4 cycles and within 251 cycles overall. That is 242
cycles at the reset value of 64, and 251 cycles for any lead of 99 or more.
The bound comes from the 32 outstanding bursts, which carry a region in four
round trips of the latency plus 5 or 6 cycles. The testbench's workload run,
at its default latency of 242 cycles, measures the interval of 1,024 cycles,
and with ``+latency=243`` it measures 1,027.

A row that crosses a 4 KB boundary takes two bursts and lowers the bound. The
workload run on the sweep cases that the specification's fetch section
describes kept the interval at the reset lead up to ``+latency=239`` for
consecutive 480-beat regions of which five in twelve had three or four split
rows, and up to ``+latency=127`` where every row was split. Regions of 128 rows
with every row split were not measured. At LANES = 8 the interval of 512
cycles needs the latency within FETCH.lead + 27 cycles (91 at the reset value)
and within 123 cycles overall, the bound that consecutive regions of 128 rows
set. The 131 cycles of the specification's eight-lane table hold only for a
single 480-beat region between smaller ones.

Fetch issues the next region's reads before its buffer is free and holds early
beats with ``m_axi_rready`` low, so the interconnect port must be able to hold
up to 288 beats (4,608 bytes) of read data without blocking other masters. The
figure is set by the 32 outstanding bursts of up to 9 beats and is the same at
both lane counts. The specification's fetch section derives these figures.

Pin orders
----------

The tables are generated from the final database by ``make pin-tables``, which
fails unless the south and north edges hold exactly the order of the two order
files and every pin agrees with the LEF abstract. Offsets are measured to the
middle of each pin, along the south and north edges from the block's west edge
and along the west edge from its south edge. The pitch is the distance from the
pin before. The pins of the west edge are placed by the pin placer, so their
order follows the netlist and changes with it.

.. include:: pins_south.rst

.. include:: pins_north.rst

.. include:: pins_west.rst

Power
-----

The block's grid ends on M7, with its supply pins there. The chip's M8 straps
feed it where they cross the block's M7 straps. The 3% static drop is the
block's own share, measured from those crossings down; the chip grid above has
a budget of its own. The static drop analysis assumes M8 straps every 21.6 um,
with VSS straps halfway between those of VDD, and feeds each rail at every
crossing with its own M7 straps (``make power-sources`` writes the points
into ``signoff/rcg_sources.toml`` from the power grid, with
``flow/power/sources.tcl``).

On the final database of release 1.1, sign-off's power check puts the block
at 67.4 mW at the activity of the testbench's workload run (3.3 mW of it
leakage, 47.9 mW the SRAMs'), and its static analysis from those feed points
gives a worst drop of 4.5 mV (0.71%) on VDD and 4.3 mV (0.68%) on VSS,
against the 3% of the block's own grid (runs, sign-off of the reset mend).
The chip grid's drop down to the M8 crossings adds to these figures, so the
chip's own budget must cover the
rest of the supply tolerance. The SRAMs' power is only what their Liberty
view gives, which has a typical corner only, so both figures are estimates.

Hand-off views
--------------

``make views`` builds the views below from the ECO's database, and ``make
views STAGE=route`` from the routed database before the ECO. The views of
release 1.1 are of the ECO's final database of e8037a6. The GDS is written to
``build/rcg/STAGE.gds``
and the rest to ``build/rcg/views/``. The
LEF abstract and the two timing models are also kept in ``views/``, copied
there by ``make views-commit``, and sign-off fails when a committed copy differs
from the one just built. The netlists, parasitics and GDS are handed over from
the build.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - Layout
     - ``route.gds`` (``final.gds`` after the ECO)
     - The block with its standard cells merged. The ASAP7 kit has no layout of
       ``fakeram_256x128``, so the eight SRAM instances refer to an empty cell
       of that name, which the memory's layout replaces at the chip level.
   * - Abstract
     - ``rcg.lef``
     - The die outline, every signal pin on the edge and layer that the
       floorplan gives, VDD and VSS pins on the M7 straps, and an obstruction
       over the block on each of M1 to M7 and on the Vt implant layers
       (LVTN, LVTP, SLVTN, SLVTP). Nothing is drawn on M8 or M9.
   * - Timing models
     - ``rcg_ss.lib``, ``rcg_ff.lib``
     - The functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), on
       extracted parasitics with propagated clocks. Each input has setup and
       hold against its clock, each output its clock-to-output delay, and each
       clock pin its insertion delay as ``min_clock_tree_path`` and
       ``max_clock_tree_path`` arcs.
   * - Netlists
     - ``rcg.v``, ``rcg_power.v``
     - The scan-inserted netlist without fill and tap cells, and the same with
       every cell and its supply connections.
   * - Parasitics
     - ``rcg_ss.spef``, ``rcg_ff.spef``
     - The block's extraction. The platform has one rule set, so both files
       hold the same values.
   * - Constraints
     - ``rcg_func.sdc``, ``rcg_shift.sdc``
     - The block's constraints by mode.

The timing models are written without the input driver of the block's SDC,
which would otherwise be counted into every arc, so the chip's own drivers
apply. ``scan_en`` and ``test_mode`` are held low in the functional mode and
have no arcs, and neither have the constant outputs and unread inputs that the
interface fixes (the four low ``m_axi_araddr`` bits, ``s_axil_bresp[0]``,
``s_axil_rresp`` and the two low bits of each AXI4-Lite address). The shift
mode has no model and is timed from the netlist, parasitics and shift SDC.

``make views`` also holds the abstract to its database and fails on a
pin that is missing, moved or on another edge or layer than the floorplan
gives, on a supply pin off M7, on any shape above M7 and on a layer whose
shapes the obstructions do not cover. ``make views-fail`` shows this check and
the pin order check failing on a LEF without one pin, a LEF without its M6
obstruction and an order file with two pins swapped.

What was run
------------

The figures of these notes come from the sign-off run on the final
database of release 1.1 (runs, sign-off of the reset mend), from the testbench
runs of the specification and from the own checks named with them. The
following were not run or rest on simpler models:

- The design is not signed off: the setup, hold, slew, clock skew and
  routing misses that the sign-off run lists are in these views.
- The SRAM has a Liberty view at the typical corner only. Every path into or
  out of an SRAM, the SRAMs' share of power and IR drop, and the timing
  models' arcs through the tile buffer are estimates.
- The GDS holds an empty cell for each SRAM, and sign-off's LVS and DRC take
  the SRAMs as black boxes with their LEF pins.
- The DRC deck ran on 115 of the die's 574 windows, drawn at random.
- Flat timing with the chip's netlist was not run. The chip must leave hold
  margin for the difference between these models and flat timing.
