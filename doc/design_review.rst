Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second round of cases came later, also by
reading. Each row gives the failing case, its severity, what was done about it
and the testbench run or flow run that covers it. Run names are those of the
top-level testbench (``+test=NAME``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With about 1,750 cells a lane, a cell-count rule picks 5 to 7 lanes. At 7
       lanes a 64-pixel row takes 10 cycles and a crop 640 cycles against
       4096 / 7 = 585; letting a cycle span two rows makes one bank take two
       addresses in one cycle.
     - serious
     - LANES is 4 or 8 only, the values that divide the row and the beat.
       LANES = 4 is the default, the value whose synthesis comes nearest the
       planned size (RTL freeze 4b86401, runs, four-lane rebuild).
     - ``workload`` (crop interval of 1,024 cycles at LANES = 4)
   * - R2
     - A 34 x 120 region at byte offset 15 takes 480 beats; with the buffer
       released only at the last read, about 30 cycles remain for the whole
       read latency.
     - serious
     - Fetch issues the next region's reads up to a programmable lead before the
       release and holds early beats with ``m_axi_rready`` low. The supported
       latency and the beats the interconnect holds are stated.
     - ``workload`` (holds the 480-beat region at the stated latency)
   * - R3
     - Counted edge by edge, the read-to-beat pipeline was 8 edges at LANES = 8
       and 9 at LANES = 4.
     - serious
     - Neighborhood select shares the transport cycle, and round and pack share
       the output register.
     - ``workload`` (read-to-beat figure)
   * - R4
     - Two 240 x 180 boxes 30 px apart, placed at level 1, fold into
       270 x 180, which is 135 px wide at level 1 and breaks the banking.
     - serious
     - The window holds level-0 boxes; the level and region are chosen on the
       final union at eviction; fetch drops a region over 128 x 128 as an error.
     - ``merge``
   * - R5
     - A one-cycle core pulse between two cfg_clk edges is never seen, and a
       cfg write strobe lasts two core cycles and acts twice.
     - serious
     - Events, counters and sticky bits are kept in the core domain; commands
       reach the core as single core-cycle pulses.
     - ``registers`` (each event and command in both core phases)
   * - R6
     - With wptr 20 and rptr 13, rdr_rst_n alone zeroes wptr, four Gray bits
       change at once and the reader pops stale words.
     - serious
     - The FIFO is one reset domain with a stop handshake; the pointers are
       cleared only when both sides have stopped.
     - ``reset_rdr``, ``reset_core``, ``reset_all``
   * - R7
     - A reset 1 ns before an edge completes a transfer while the logic resets;
       bursts outstanding at core_rst_n return after it; a cut crop merges
       with the next.
     - serious
     - The synchronizer's asserted output forces ready and valid outputs low
       after their port registers, and the register file and the crop port
       take a transfer only at an edge at which the port shows one; each AXI
       interface shares its partner's reset; TUSER carries a start-of-crop
       bit.
     - ``reset_core``, ``reset_cfg``, ``reset_cfg_refused``, ``reset_rdr``,
       ``reset_all``
   * - R8
     - At LANES = 8 about 8 beats are in flight when crop_tready falls, and a
       two-entry skid buffer keeps 2.
     - serious
     - An output FIFO deep enough to close the credit loop, and a read only
       against a reserved entry.
     - ``backpressure``
   * - R9
     - Twelve coefficient writes take 48 core cycles, in which pairs of that
       camera use a mix of old and new rows.
     - minor
     - A camera's registers accept writes only while it is disabled and not
       busy; other writes answer SLVERR.
     - ``reconfig``
   * - R10
     - Clocking the macros late raises their 50 ps hold need to about five
       buffers an input.
     - minor
     - Each SRAM clock buffer is fed from the core_clk tree net whose arrival
       and wire put the SRAM ahead of its earliest input register by the
       tree target of the floorplan document's clock plan.
     - Clock tree run: met at the tree stage of the four-lane rebuild, where
       every SRAM is clocked 118 to 163 ps at SS and 62 to 81 ps at FF ahead
       of its earliest input register and no hold buffer sits ahead of an
       SRAM input, against 5,228 in the eight-lane build (runs, four-lane
       rebuild). On extracted parasitics of the routed database the SRAMs
       lead by 95.3 to 148.4 ps at SS and 46.9 to 75.8 ps at FF (runs,
       sign-off of the routed database), and on the ECO's final database by
       95.4 to 148.1 ps at SS and 46.9 to 75.6 ps at FF, one of them 3.1 ps
       short of its 50 ps hold at FF (runs, sign-off of the ECO). On the
       final database of release 1.1 they lead by 169.4 to 228.6 ps at SS and
       78.6 to 116.1 ps at FF, and no SRAM input misses hold at sign-off;
       the larger lead costs hold on five SRAM read paths at SS (runs,
       sign-off of the reset mend; open item rcg:slack).
   * - R11
     - The chip grid's drop adds to the block's 3%.
     - serious as reported
     - Not changed. The 3% is the block's own share, from the feed points at the
       chip's M8 crossings down; the chip grid has its own budget. The
       integration notes state the feed-point pitch and the block's current.
     - IR drop run with those feed points: sign-off's ir check on the routed
       database of d86b222 reads 1.02% on VDD and 0.93% on VSS, static, with
       the SRAMs' power taken from their views (runs, first sign-off); on the
       routed four-lane database, 0.84% on VDD and 0.78% on VSS at 67.2 mW
       (runs, sign-off of the routed database), and on the ECO's final
       database the same at 67.4 mW (runs, sign-off of the ECO); on the
       final database of release 1.1, 0.71% on VDD and 0.68% on VSS at 67.4 mW (runs, sign-off of the reset
       mend)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - cfg_rst_n alone returns the register file to reset values while fetch is
       on row 40 of a region and four requests are queued, so the remaining
       rows and the queued crops are read with wrong addresses and sent as
       good crops.
     - serious
     - Fetch copies the camera's base and stride when it starts a crop. While
       the cfg domain is in reset the core drops queued pairs, boxes and
       requests; the crop in progress finishes.
     - ``reset_cfg``
   * - S2
     - Skew between the core_clk and cfg_clk ports is invisible to the block's
       timing run, so a core-to-cfg path repaired to zero hold slack fails in
       silicon.
     - serious
     - The integration notes limit the skew between the two ports to 20 ps,
       and the SDC adds it to the setup and hold uncertainty between the two
       clocks in both directions.
     - sign-off timing, func mode, both corners
   * - S3
     - A reset of one FIFO side lowers det_ready, or disturbs the read pointer,
       asynchronously to the side that keeps running.
     - serious
     - Each side sees the other's reset through a two-flop synchronizer on
       assertion and release; det_ready comes from an rdr_clk register.
     - ``reset_rdr``, ``reset_core``; crossings check
   * - S4
     - A 0.5 m class at 250 m seen with a 400-pixel focal length is 0.8 pixel
       wide, truncates to 0 and can make fetch issue ARLEN = -1 or nothing.
     - serious
     - Width and height are at least one pixel after clamping, and the box
       always holds the projected point.
     - ``boxes``
   * - S5
     - A read answered SLVERR has no defined outcome, so a corrupt crop can
       pass as good.
     - serious
     - Each buffer keeps an error flag; the crop is sent with TUSER bit 1 on
       every beat, counted, and raises irq.
     - ``axi_errors``

Changes after the first placement
---------------------------------

The change below alters the plan, so it was worked through against the
requirements in the same way before it was made.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Placed at SS, the merge window's fold test, priority select and entry
       clock-gate enable in one cycle arrive at 1,711 ps against 872 ps
       required, because the box registers fan out to sixteen compares spread
       over the die.
     - serious
     - The fold bits and the select result are registered, the box registers
       are copied once for every four entries, and the window takes one box
       every five cycles. A burst of 16 detections seen by four cameras gives
       at most 64 boxes, which pass in 320 cycles, well inside one 512-cycle
       crop interval, so the crop rate is unchanged.
     - ``workload`` (crop interval), ``merge``; placement run
