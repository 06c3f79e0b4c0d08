Testbench
=========

The top-level testbench ``rcg_tb`` is written from the specification and the
interface document, not from the RTL. It holds one instance of ``rcg`` as
``dut`` at the default LANES and drives it only through its ports. Four
partner models surround it:

.. list-table::
   :header-rows: 1

   * - Module
     - Port
     - Role
   * - ``rcg_tb_axil``
     - ``s_axil_``
     - AXI4-Lite master on cfg_clk. Keeps a copy of every register write that
       was answered OKAY, which the other checks read. A run can make it take
       cfg_rst_n at a clock edge, as the slave does.
   * - ``rcg_tb_det``
     - ``det_``
     - Detection source on rdr_clk, with optional random gaps.
   * - ``rcg_tb_mem``
     - ``m_axi_``
     - AXI4 read memory with a set read latency, random ARREADY and RVALID,
       and SLVERR on chosen beats.
   * - ``rcg_tb_crop``
     - ``crop_``
     - Crop receiver with planned or random crop_tready. Checks every crop
       on its own.

Common types, the memory content function and the crop arithmetic are in the
package ``rcg_tb_pkg``. Each partner is reset together with the block's side
of its interface, as AMBA requires, so it forgets its transfers while that
reset is asserted.

Clocks and runs
---------------

core_clk runs at 0.943 ns, or at ``+period_ns`` when that is given. cfg_clk is
generated in the same process with twice the period, so its rising edges fall
in the same time step as core_clk's. rdr_clk runs at 2.5 ns with a 0.37 ns
offset. The timescale is 1ns/1ps.

A run is chosen with ``+test=NAME``. It passes when its last line is
``BENCH PASS``. Every failed check prints ``BENCH FAIL`` with the core_clk
cycle, and the run ends with ``BENCH FAIL``. A watchdog stops every run at
200 us of simulated time. The bench reads the expected data of the reference
model from ``tests/cases`` with ``$readmemh`` and writes no files.

The workload run also takes ``+latency=CYCLES``, which sets the memory's read
latency, and ``+lead=CYCLES``, which replaces the FETCH value of the workload
case. Sign-off passes neither. They serve the latency measurements of the
specification's fetch section. The run also prints the most beats that the
memory model had due and not yet taken.

Checks in every run
-------------------

Each crop is checked against its own TUSER. From the camera, box and level
the bench recomputes the pyramid level and the source region as the
specification states them (section Merge) and every one of the 4,096 pixels
(section Resampling) from the memory content, with the camera geometry taken
from the registers as written. A crop with TUSER bit 1 set is accepted only
when a beat of its region was answered with SLVERR, and a crop without it only
when none was. Runs that use the bench's own detections also check that every
detection gives exactly one crop of the expected box for each enabled camera.

.. list-table::
   :header-rows: 1

   * - Port
     - Rule checked
   * - ``m_axi_``
     - ARADDR a multiple of 16, ARLEN at most 8, no burst across a 4 KB
       boundary, AR stable until ARREADY, at most 32 bursts outstanding, every
       burst inside a configured image.
   * - ``crop_``
     - TVALID, TDATA, TLAST and TUSER stable until TREADY. Start bit on beat 0
       only, TLAST on beat 511 only, TUSER equal on every beat of a crop.
   * - ``s_axil_``
     - BVALID and RVALID with their payloads stable until taken, no response
       without a request, BVALID only after both AW and W were taken. No
       ready, valid or ``irq`` at the first three cfg_clk edges after
       cfg_rst_n rises (assertion ``cfg_release_closed``). No AW, W or AR
       handshake at a cfg_clk edge while cfg_rst_n is low (assertion
       ``cfg_reset_refused``).
   * - all
     - While a domain's reset is asserted, its valid and ready outputs are low
       at every edge of its clock and 10 ps after the reset falls.

The assertion ``cfg_release_closed`` is what the func SDC's hold exemption
from the cfg reset synchronizer to ``u_cfg_hold`` and ``u_purge_sync`` relies
on. The synchronizer releases at the second cfg_clk edge, and either first
stage may take that release an edge early without a hold check. Because the
slave stays closed for one more whole cfg_clk cycle, both synchronizers have
passed the release before a write can be taken. With the release forced
through both first stages an edge early, the reset_cfg and workload runs
still passed. With ``u_cfg_hold``'s output forced to follow its input at
once, the assertion failed at the first release.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Review finding
     - What it checks
   * - ``workload``
     - R1, R2, R3
     - The workload case at a read latency of (905 + FETCH.lead) / 4 = 242
       cycles at LANES = 4, the longest that the specification supports at the
       reset lead, and of FETCH.lead + 24 = 88 cycles at LANES = 8, compared
       with the model crop by crop and beat by beat, with the counters.
       Measures the crop interval, the lane count and read-to-beat.
   * - ``boxes``
     - R1, R4
     - The boxes case against the model. Then, on a 4,096 x 256 camera whose
       stride is offset by half a word, a 34 x 32 box whose rows alternate
       offsets 8 and 0 (realignment through the skid word), boxes that need
       levels 3 and 5, a box at 9.41 m whose reciprocal seed comes from
       the middle of the table, and two boxes near column 3987 at 14.125 m
       and 12.3125 m whose seeds give the correction product the Booth
       digits 0 and +2, each worked out in real arithmetic with a guard
       against values near a rounding step.
   * - ``merge``
     - R4
     - The merge case. Two 34 x 120 boxes 12 rows apart whose 34 x 132 union
       needs level 1. A flush written 0 to 24 cycles after the second word of
       a folding pair, which must give either the union or both boxes, never
       a box twice. Age eviction at a limit of 1,024 cycles. Two full windows
       at F = 91 (below), with FOLD_COUNT checked after each, the second with
       a box that folds into the second chain entry from the left.
   * - ``reset_core``
     - R6, R7
     - core_rst_n alone, three times in a crop and with reads outstanding,
       with detections offered through the reset. Crops cut by the reset are
       dropped, later crops are exact, and the counters count only what
       followed the reset.
   * - ``reset_cfg``
     - R5, R7
     - cfg_rst_n alone with crops in flight and an AXI4-Lite write cut by it.
       A read and a write are issued in the first cfg_clk cycle after it.
       Crops already started must match the configuration from before the
       reset. Registers read their reset values, and the block works again
       once configured. Then every read-write register is written with ones,
       CTRL last, and after a second cfg_rst_n each one must read its reset
       value. Two detections held behind a flush when cfg_rst_n asserts must
       never become crops, and PAIR_COUNT to FOLD_COUNT must not move.
   * - ``reset_cfg_refused``
     - R5, R7
     - A write offered at the cfg_clk edge before cfg_rst_n falls, by a
       master that resets at a clock edge and so still offers it at the first
       edge of the reset. The write is a counter clear (CMD bit 1), with a
       read offered alongside, after one crop has left DET_COUNT, PAIR_COUNT,
       BOX_COUNT and CROP_COUNT at 1 and set IRQ_STATUS bit 0, and then a W1C
       of IRQ_STATUS bits 2 to 0, after a crop with a read error and an
       oversize region have set all three bits. cfg_rst_n falls 200 ps after the valids rise
       in the first round and 100 ps before the next edge in the second. The
       readies must be low at that edge, no response may follow, and every
       counter and IRQ_STATUS bits 2 to 0 must keep their values. The same
       writes taken by the port then clear them. The sign-off command takes
       twelve runs at most, and its ``reset_cfg`` run ends with this one.
   * - ``reset_rdr``
     - R6, R7
     - rdr_rst_n alone three times while words are in the ingress FIFO, with a
       word offered from the first rdr_clk cycle after it. No detection is
       taken twice and DET_COUNT stays between the words taken after the reset
       and all words taken.
   * - ``reset_all``
     - R6, R7
     - All three resets together, twelve times: after a random stretch of
       traffic, in each of eight core cycles after a detection word was taken,
       and in each of three core cycles after a CMD write was taken. Each
       round ends with a checked crop and checked counters. Shift mode
       (test_mode and scan_en high) is applied inside the first reset, and
       every port must stay quiet.
   * - ``backpressure``
     - R8
     - crop_tready low for 1,000 cycles at beat phases 0 to 7, at beat 511 and
       over a crop boundary, then random, with random ARREADY and RVALID. No
       beat is lost, and the eight cycles after each stall carry a beat each.
   * - ``axi_errors``
     - R2, R7
     - SLVERR on one beat sets TUSER bit 1 on that crop only, READ_ERR_COUNT
       and IRQ_STATUS bit 2. A row that crosses 4 KB must be split. An
       oversize region is dropped and counted. irq follows IRQ_ENABLE and W1C.
   * - ``reconfig``
     - R9
     - Camera 2 is disabled while its crops are queued and the other cameras
       keep sending. Writes to it and to an enabled camera answer SLVERR and
       set IRQ_STATUS bit 3. Once it is idle it is rewritten with a new base
       and stride, enabled again, and its crops use the new geometry. Then
       each camera alone sends one crop with ARREADY high 10% of the time.
       Until the crop's first beat, STATUS must show that camera busy and no
       other, and a write to the next camera, disabled and idle, must be
       accepted. The first beat is found from the beats taken, because at
       LANES = 4 crop_tvalid is high only in every other cycle. Its waits are
       set in crop intervals of 4,096 / LANES cycles, with the lane count read
       from ID.
   * - ``registers``
     - R5
     - Reset values, a read and a write of MERGE taken at one edge, byte
       strobes, reserved bits, unmapped addresses and locks. Exact counts of
       every counter with crops ending on both core phases of a cfg_clk cycle,
       and the clear command. A W1C of the crop-done bit moved against the
       crop's last beat one or two core cycles at a time. Writes to 0x530,
       0x930, 0xD30 and 0xFFC answer OKAY, read 0 and change no register.
   * - ``projection_rate``
     -
     - 160 detections with all four cameras enabled, each rejected behind the
       camera or off the image, so that merge never stalls the projection.
       From word 32 on the ingress FIFO is full, so det_ready follows the
       pairs taken by the projection. The run fails when the 508 pairs of
       words 32 to 159 take more than three core cycles each, plus one rdr_clk
       period for the resolution of the window's ends. All counters are
       checked and no crop may appear.

The W1C sweep cannot see from the ports at which edge the clear and the event
act inside the block. It therefore checks that the bit stays set whenever the
clear was taken at least 10 cycles before the last beat, that it is clear
whenever the clear came at least 10 cycles after it, and that the outcome
changes only once in between. The clear is written from 4 cycles before
crop_tready returns to 12 plus 8 beat periods after it (20 cycles at
LANES = 8, 28 at LANES = 4), because the crop's last beats follow the
return one beat period apart.

Full merge windows
------------------

The window part of the ``merge`` run places boxes pixel by pixel with the
bench camera and the class sizes below, written into CLASS_SIZE[4] to [7] in
every run. Each detection gives
the same box in all four cameras, so four detections fill the 16 entries and
entry ``4k + c`` holds detection ``k`` of camera ``c``. The bench keeps its own
window as the specification states it and expects every eviction and every
entry left at the flush as a crop with the first ID and the union box.

.. list-table::
   :header-rows: 1

   * - Class
     - Q8.8 size (m)
     - Box (pixels)
   * - 2
     - 1.0 x 1.0
     - 34 x 32
   * - 4
     - 1.5 x 1.25
     - 51 x 40
   * - 5
     - 2.5 x 1.25
     - 85 x 40
   * - 6
     - 3.5 x 1.875
     - 119 x 60
   * - 7
     - 1.0 x 0.90625
     - 34 x 29

Each window begins with a chain of three class-2 boxes, each overlapping the
one before by 20 x 6 pixels below and to the right, and a 51 x 40 entry E that
overlaps the last of them in the same way, so E occupies entries 12 to 15.
These overlaps stay below the threshold and would fold if the overlap took
the upper box's top row.

.. list-table::
   :header-rows: 1

   * - Window
     - Boxes after E
     - Outcome
   * - 1
     - 85 x 40 over E's top right corner, overlap equal to E's threshold of
       725
     - opens an entry, evicting the oldest
   * - 1
     - 85 x 40 over E's bottom right corner, overlap 726
     - folds, giving a 103 x 58 union U
   * - 1
     - 119 x 60 over U's bottom left corner, overlap 2,120, three below U's
       threshold
     - opens an entry, evicting the oldest
   * - 1
     - 119 x 60 over U's bottom right corner, overlap one above U's threshold
     - folds into U
   * - 2
     - 34 x 29 over E's bottom left corner, overlap equal to its own
       threshold of 350
     - opens an entry, evicting the oldest

F = 91 gives products with more than one partial product, which the reset
value of 128 does not. The overlap shape is the widest that gives exactly the
wanted area.

Figures
-------

The workload run prints three figures for the sign-off command, and the
projection_rate run a fourth. The values below are from LANES = 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Measured
   * - ``crop_interval``
     - Longest gap in core_clk cycles between the first beats of consecutive
       crops, from the third crop on, with crop_tready high
     - 1,024
   * - ``lanes``
     - ID bits 7:0
     - 4
   * - ``read_to_beat``
     - Edge at which the receiver first samples crop_tvalid of the first tile,
       less the edge of its last R beat, less the 6 hand-over edges to the SRAM
       input registers and the edge of sampling
     - 7 (14 edges measured, less 6 and 1)
   * - ``projection_interval``
     - Core cycles per pair over the 508 rejected pairs of the projection_rate
       run
     - 3.001

The bench takes the hand-over count (6 edges) from the specification's fetch
section, and drives each reset for its minimum length from the specification:
core_rst_n 7.6 ns (8 core_clk cycles), cfg_rst_n 3.8 ns (2 cfg_clk cycles) and
rdr_rst_n 5.0 ns (2 rdr_clk cycles).

Results
-------

The runs below were made with the sign-off command at LANES = 4 on 15308e5
(``signoff run --only lock,design,bench,coverage,mutants`` at four jobs, beside
a layout run). The bench
check cannot override a parameter, so the twelve runs and
``reset_cfg_refused`` were also built on 15308e5 with Verilator on a copy of
``rcg.sv`` with LANES = 8, outside the sign-off command and with its Verilator
options. All of them passed, with crop interval 512, read-to-beat 6 (13 edges
measured) and projection interval 3.001. Every row is from the bench with the workload run at 242 cycles
(the mutants check took 625 s).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - all 12 runs pass, 122 s for the check
   * - coverage
     - 100% of lines (1,115) and of branches (416), one point excluded in
       ``rcg_fetch_realign``
   * - mutants, all modules
     - 30 of 30 caught, 2 more proved equivalent
   * - mutants, control logic
     - 19 of 20 caught, 1 more proved equivalent

Mutant survivors
----------------

In the mutant draw of the sign-off command, one mutant in control logic is
not caught by any run: ``u_resample.rs_busy`` stuck at 1 (rcg_resample.sv,
line 156). The signal only enables the fetch unit's early address term for
the buffer that the resampler read last. While it is really low, that buffer
is either owned by the fetch unit again, and so ready anyway, or holds a tile
written after its release while the address generator works on the other
buffer, so the extra ready is never used. The AR, R and crop beat traces of
the workload, backpressure, reset_core and reconfig runs were the same with
and without the mutant at LANES = 8, and those of all twelve runs at
LANES = 4. No test can catch it at the ports, and it stays
listed here.

Known gaps
----------

No run checks that a write whose AW and W were both accepted before cfg_rst_n
asserts still acts, as the specification's register file section says. The
assertion ``cfg_reset_refused`` watches the port only, and the port's readies
were masked before the reset mend too, so only the counter and IRQ_STATUS
reads of ``reset_cfg_refused`` catch a register file that takes a refused
write. The crop port's part of that mend, which takes a beat from
``crop_tvalid`` as the port drives it, is caught by no run, because every
register that such a beat changes is reset at the same edge.
