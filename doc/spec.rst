Radar-to-camera crop generator
==============================

``rcg`` takes radar detections, projects each one into every enabled camera,
turns the projected point into a box, merges overlapping boxes, fetches each
merged box's source region from the camera's image pyramid and resamples it
into a 64 by 64 crop of 8-bit luma. The SoC has one instance, serving four
cameras and the front radar. It is one flat level on ASAP7 with eight
256x128 single-port SRAMs, closed at 943 ps on core_clk.

Ports and registers are listed in the interface document of this project. The
bit-exact reference model in ``model/`` is the arithmetic reference for every
formula below; where the two differ, the model is wrong.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Rate
   * - ingress
     - 16-entry asynchronous FIFO of detection words, rdr_clk to core_clk
     - one word per rdr_clk cycle
   * - pair
     - issues each detection once for every enabled camera, camera 0 first
     - one pair per 3 core cycles
   * - project
     - P x [x y z 1], reciprocal of the depth, u and v, near-plane and image
       rejection
     - one pair per 3 cycles
   * - box
     - box size from the class table, the focal length and the reciprocal,
       clamped to the image
     - one box per 3 cycles
   * - merge
     - 16-entry window of level-0 boxes; fold, evict, choose the level and the
       source region
     - one box per 5 cycles
   * - fetch
     - 4-entry crop queue, AXI4 reads of the source rows, realignment, buffer
       writes
     - one beat per cycle
   * - tile buffer
     - two 16 KB buffers of four 256x128 SRAMs each
     - four SRAM reads per cycle
   * - resample
     - LANES lanes of 2x2 gather and bilinear weighting, packing into beats
     - LANES pixels per cycle
   * - regs
     - AXI4-Lite slave, register file, counters and interrupt
     - cfg_clk

Each unit passes its result on with a valid/ready handshake. A full crop queue
stalls merge, which stalls box and project, which stop pair, which leaves
words in the ingress FIFO, which lowers ``det_ready``.

Pairing
-------

Each detection taken from the FIFO is paired with every camera whose enable bit
is set when that pair is issued, in camera order 0 to 3. A detection with no
camera enabled is counted and dropped. Pairs are issued at most once every three
core cycles.

Projection
----------

For camera ``c`` with matrix ``P`` and a detection ``X = (x, y, z, 1)``::

    U = P[0] . X    V = P[1] . X    D = P[2] . X

The firmware folds the intrinsics into the extrinsics, so ``D`` is the depth in
meters and ``U / D``, ``V / D`` are the level-0 pixel coordinates. The pair is
rejected when ``D`` is at or below the camera's near plane, or when the
projected pixel ``(u, v) = (floor(U / D), floor(V / D))`` lies outside
``0 <= u < W``, ``0 <= v < H``. Rejected pairs are counted and dropped.

The unit forms ``R = 1 / D`` once and obtains ``u`` and ``v`` by multiplying.
The fixed-point formats of the coefficients, the reciprocal and the products,
and the errors that they give against the 0.25 pixel requirement, are given in
the section on word lengths.

Boxes
-----

With ``Sw``, ``Sh`` the class table's nominal size in meters and ``fx``, ``fy``
the camera's focal lengths in pixels::

    w = max(1, min(4096, round(Sw * fx * R)))
    h = max(1, min(4096, round(Sh * fy * R)))
    x0 = max(0, u - floor(w / 2))       x1 = min(W - 1, u - floor(w / 2) + w - 1)
    y0 = max(0, v - floor(h / 2))       y1 = min(H - 1, v - floor(h / 2) + h - 1)

Because ``(u, v)`` is on the image and ``w``, ``h`` are at least 1, the box
always holds ``(u, v)`` and is never empty, however distant the detection.
The rounding of the products is the model's.

Merge
-----

The window holds up to 16 level-0 boxes, each with its camera, class, ID and
the cycle at which it was opened. A new box ``B`` is compared with every valid
entry ``E`` of the same camera::

    ow = min(E.x1, B.x1) - max(E.x0, B.x0) + 1
    oh = min(E.y1, B.y1) - max(E.y0, B.y0) + 1
    overlap = ow * oh if ow > 0 and oh > 0, else 0
    fold when 256 * overlap > F * min(area(E), area(B))

``F`` is the fold fraction in MERGE. Of the entries that fold, the one with the
lowest index takes ``B``: its corners become the union's, and its camera,
class, ID and opening cycle stay. A box that folds nowhere opens an entry at
the lowest free index. If none is free, the oldest entry is evicted and ``B``
takes its index. The compare, fold test, select and update take five cycles, and
the window takes one box every five cycles, so the next box always sees the
updated window without a bypass. Pairs that give a box therefore pass
through merge at one every five cycles end to end, while rejected pairs pass at
the projection's rate of one every three. Even if every box became a crop, five
cycles is far below the crop interval of 4,096 / LANES cycles (1,024 at
LANES = 4), so merge never sets the crop interval, and a full window only
stalls the projection for a few cycles.

An entry is also evicted when the age limit in MERGE is not 0 and the entry
has been open for at least limit x 1,024 cycles, and by the flush command,
which evicts every entry valid at the command, oldest first. Evictions leave
one at a time, oldest first.

At eviction the pyramid level and the source region are chosen on the final
union, with ``w = x1 - x0 + 1`` and ``h = y1 - y0 + 1``::

    L     = smallest L in 0..5 with ceil(w / 2^L) <= 128 and ceil(h / 2^L) <= 128
    sw    = ceil(w / 2^L)           sh = ceil(h / 2^L)
    sx    = x0 >> L                 sy = y0 >> L

Because the box lies inside the image, the region lies inside the level's
image of ceil(W / 2^L) by ceil(H / 2^L) pixels. When ``L`` is not below the
camera's LEVELS, the request is marked oversize.
Fetch drops it, counts a region error and raises IRQ_STATUS bit 1.

Fetch
-----

The crop queue holds four requests. When fetch takes a request, it copies the
camera's base address and stride for the chosen level, so that later register
writes and a cfg_rst_n do not change a crop in progress.

Row ``r`` of the region (``0 <= r < sh``) starts at the byte address
``a = BASE[L] + (sy + r) x STRIDE[L] + sx``. With ``o = a mod 16``, the row takes
``ceil((o + sw) / 16)`` beats from the 16-byte aligned address ``a - o``, as one
INCR burst, or two where it would cross a 4 KB boundary. A region of ``sw`` by
``sh`` pixels therefore takes ``sh x ceil((o + sw) / 16)`` beats, summed over
its rows' offsets. Among regions of up to 4,096 pixels the worst is 34 by 120 at
offset 15: 4 beats a row, 480 beats. Up to 32 bursts are outstanding.

The realigner writes each row so that its first pixel lands in byte 0 of
word 0: word ``k`` of row ``r`` holds region pixels ``16k`` to ``16k + 15``. The
word is written to bank ``{r[0], k[0]}`` at SRAM address ``{r[6:1], k[2:1]}``.
A 128-pixel row is 8 words and a 128-row region is 1,024 words, one buffer.

Any RRESP other than OKAY on a beat of a crop sets that buffer's error flag. The
crop is still resampled and sent, with TUSER bit 1 set on every beat, and is
counted in READ_ERR_COUNT with IRQ_STATUS bit 2.

Tile buffer
-----------

Buffer ``b`` (0 or 1) holds banks 0 to 3, each one 256x128 SRAM, instance
``u_tilebuf/g_buf[b].g_bank[k].u_sram``. A buffer is owned by fetch from its
release until the last word of a region is written, then by the resampler until
its last read. Fetch fills the buffers in turn, 0, 1, 0, and so on. The two
owners never address one SRAM in the same cycle.

AR lead
^^^^^^^

Fetch may start the next region's reads before its target buffer is released,
once the resampler has at most FETCH.lead cycles of reads left on that buffer.
Read data that arrives before the release is held off with ``m_axi_rready``
low. At LANES = 4 the crop interval of 1,024 cycles then holds for regions
whose rows are one burst each at any read latency up to (905 + lead) / 4
cycles, 242 at the reset lead, and up to 251 cycles for any lead of 99 or
more, because the 32 outstanding bursts must carry a region in four round
trips. Rows split at a 4 KB boundary lower the bound. At LANES = 8 the
interval of 512 cycles holds up to lead + 27 cycles and 123 overall, the bound
that consecutive regions of 128 rows set. In
both cases the interconnect port must hold the beats of the bursts issued
ahead. The fetch section derives these figures, and the integration notes give
the beats that the port must hold.

Resampling
----------

The output pixel ``(i, j)`` (row ``i``, column ``j``, both 0 to 63) samples the
source region at::

    nx = (2j + 1) x sw - 64      (in 1/128 pixel; 0 where negative)
    xi = nx >> 7,  fx = nx mod 128
    if xi >= sw - 1 then xi = sw - 1, fx = 0

and ``yi``, ``fy`` alike from ``i`` and ``sh``. With ``p00 = S(xi, yi)``,
``p01 = S(xi + 1, yi)``, ``p10 = S(xi, yi + 1)`` and ``p11 = S(xi + 1, yi + 1)``::

    pixel = (p00 (128 - fx)(128 - fy) + p01 fx (128 - fy)
             + p10 (128 - fx) fy + p11 fx fy + 8192) >> 14

A neighbor outside the region carries weight 0. Because the scale ``sw / 64``
is at most 2, the LANES adjacent pixels of one cycle need at most 16
consecutive source pixels of rows ``yi`` and ``yi + 1``, which lie in words
``w`` and ``w + 1`` of each row. Those four words are in four different banks,
so each cycle reads each SRAM of the buffer once.

The resampler walks the output in raster order, LANES pixels a cycle. LANES is
4 or 8, the only values that divide both the 64-pixel row and the 8-pixel
beat, so a cycle never spans two output rows. At LANES = 8 a crop is 512
beats in 512 cycles, and the next crop's reads start in the cycle after the
last read of the current one. At LANES = 4, the default, a crop takes 1,024
cycles, two for each beat.

Resets
------

Each reset is asserted asynchronously into a synchronizer of its own domain and
released on the second edge of that domain's clock after the port releases.
Logic behind the synchronizer uses a synchronous reset, because the kit's scan
flip-flop has no asynchronous one. The synchronizer's output also forces the
domain's ready and valid outputs low after their port registers, so no port
completes a handshake while its logic is in reset. ``test_mode`` bypasses the
synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Clears the datapath, fetch, tile buffers, resampler, counters and sticky
       status bits. Outstanding AXI4 reads are forgotten (the interconnect port
       shares the reset) and a crop in progress is cut; the next crop starts
       with the start bit. The ingress FIFO stops both sides and clears both
       pointers (see Ingress). The register file keeps its contents.
   * - ``cfg_rst_n``
     - Clears the register file and ``irq``. The register file enters reset two
       cfg_clk edges after the synchronizer asserts, by which time the core has
       seen the reset through its own two-stage synchronizer and drops queued
       pairs, boxes and crop requests. The crop that fetch has started
       finishes with the base and stride it copied. The enable bits return to
       0, so the core stays idle until it is configured again.
   * - ``rdr_rst_n``
     - Stops the write side of the ingress FIFO; both pointers are cleared once
       both sides have stopped, and ``det_ready`` returns after the cleared
       pointers have crossed.
   * - all together
     - Every domain starts from its reset state. ``det_ready`` rises once both
       FIFO sides are out of reset and the pointers have crossed.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - Minimum
     - Set by
   * - ``core_rst_n``
     - 8 core_clk cycles (7.54 ns)
     - three rdr_clk periods for the FIFO's stop handshake
   * - ``cfg_rst_n``
     - 2 cfg_clk cycles (3.77 ns)
     - the register file's delayed reset and the core's purge synchronizer,
       both of which must sample the asserted synchronizer output
   * - ``rdr_rst_n``
     - 2 rdr_clk cycles (5.0 ns)
     - three core_clk periods for the FIFO's stop handshake

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - core_clk 943 ps, cfg_clk 1,886 ps, rdr_clk 2,500 ps
   * - shift
     - 1
     - 1
     - all three at 10 ns from the tester

Every flip-flop but the reset synchronizers' is a scan flip-flop. Eight chains
are stitched after placement, none crossing a clock domain and none ending on
a synchronizer's first stage. In both scan modes ``test_mode`` holds every clock
gate open.

Size
----

The plan estimated about 50,000 placed cells. At LANES = 4, the default and
the lane count nearest that estimate, synthesis gives 126,493 standard cells
(15,525.5 um2) beside the eight SRAMs (11,235.8 um2). The table
gives each unit the cells in the input cones of its own registers, as the
floorplan script counts them. Cells that no register of a unit claims, such as
the port logic and the shared decoders, are listed as the top level.

.. list-table:: Synthesized cells by unit at LANES = 4
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - merge window (``u_merge``)
     - 48,561
     - 5,803.0
   * - resampler (``u_resample``)
     - 22,759
     - 2,561.6
   * - projection (``u_project``)
     - 19,381
     - 2,152.6
   * - top level
     - 13,550
     - 1,473.7
   * - fetch (``u_fetch``)
     - 12,356
     - 1,427.0
   * - register file (``u_regs``)
     - 6,712
     - 1,489.7
   * - tile buffer control (``u_tilebuf``)
     - 1,530
     - 224.8
   * - ingress FIFO (``u_ingress``)
     - 1,404
     - 356.3
   * - pairing and reset synchronizers
     - 240
     - 36.6
   * - total
     - 126,493
     - 15,525.5

The estimate missed three structures. The merge window compares a new box
with all sixteen entries at once, each compare with its own overlap product
and area products for the fold test, and this alone is near the estimate's
whole figure. The projection unit's multipliers form the camera matrix rows
and the reciprocal for one pair every three cycles. The register file holds
the four cameras' matrices and class tables in flip-flops. None of them can
shrink without changing the block's function or rate, so the planned size is
corrected to about 126,500 synthesized cells.

.. include:: spec_ingress.rst

.. include:: spec_projection.rst

.. include:: spec_merge.rst

.. include:: spec_fetch.rst

.. include:: spec_resample.rst

.. include:: spec_regs.rst

.. include:: spec_model.rst
