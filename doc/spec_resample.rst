Tile buffer and read pipeline
-----------------------------

Each of the eight SRAMs has its own input register (ce, we and address) in
``rcg_tilebuf``. The register takes the write request when fetch writes that
bank of that buffer, and the read request when the resampler reads that
buffer, so each SRAM is selected by the owner of its buffer. The two requests
never meet on one buffer. The write data register serves the two SRAMs
of one bank, because only one word is written per cycle. Each bank also has a
channel register that takes the read data from the buffer that was read, one
cycle after the SRAM access. ce is asserted only in a cycle in which the SRAM
is written or read.

A word that fetch presents with ``wr_en`` in the cycle before edge t is
written by the SRAM at edge t + 1. Fetch may raise ``tile_valid`` in the cycle
of the last ``wr_en`` of a region. The handshake is then at edge t at the
earliest, and the first read of the buffer reaches the SRAMs at edge t + 3,
two edges after the last write.

Walk and reads
^^^^^^^^^^^^^^

The resampler walks the 64 by 64 output in raster order. Each read covers one
group of LANES adjacent output pixels of one row and reads all four SRAMs of
the buffer. A crop takes 512 reads at LANES = 8 and 1,024 at LANES = 4. The
row ``y`` and the word ``w`` that hold the group's first sample give the four
addresses: a bank of the same row parity as ``y`` reads row ``y``, the other
reads row ``y + 1``, and likewise for the words ``w`` and ``w + 1``. Where
``y + 1`` or ``w + 1`` lies past the region, the word read is stale or belongs
to row 0, and only neighbors of weight 0 come from it. In a four-state
simulation such a word can be unknown before the buffer is first written, and
so can the pixels that multiply it by 0.

Sample positions are formed from running sums of ``(2i + 1) x sh`` and
``(2j + 1) x sw``, so no multiplier is needed. Each lane finds its own pixel
``xi`` from the group's first position plus ``2 x lane x sw``. Pixel ``x`` of a
row lies in the bank of word parity ``x[4]`` at byte ``x[3:0]``, so the two
banks of a row form a 32-byte ring indexed by ``x[4:0]``. The ring is rotated
by the first lane's ``xi``, and lane ``l`` then picks its two pixels within the
first ``2l + 2`` bytes, because the scale is at most 2.

The lanes weight the even and the odd row rather than the top and the bottom
row, so no rows are swapped. The odd row's weight is ``fy`` when ``y`` is even
and ``128 - fy`` when ``y`` is odd, and the even row takes the rest of 128::

    h_even = 128 p_even_left + fx (p_even_right - p_even_left)
    h_odd  = 128 p_odd_left + fx (p_odd_right - p_odd_left)
    pixel  = (h_even x weight_even + h_odd x weight_odd + 8192) >> 14

These are the products of the bilinear formula regrouped, with no rounding
before the last shift, so every pixel equals the formula exactly.

Pipeline
^^^^^^^^

Edges are counted from the edge at which the SRAM input register takes the
read address (edge 0). The resampler registers the read one edge earlier.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Work in the cycle before
   * - -1
     - read issue (``rd_en``, buffer, row, word, row weight)
     - credit check, row sample and the first lane's word
   * - 0
     - SRAM input registers
     - bank addresses, owner select
   * - 1
     - SRAM
     - the SRAM samples the address
   * - 2
     - bank channel registers and lane sample positions
     - SRAM access and buffer select, each lane's ``xi`` and ``fx``
   * - 3
     - lane registers
     - ring rotation, neighborhood select, horizontal differences
   * - 4
     - horizontal blend
     - ``h_even`` and ``h_odd``
   * - 5
     - vertical products
     - ``h_even x weight_even`` and ``h_odd x weight_odd``
   * - 6
     - port register or output FIFO
     - sum, rounding and packing into a beat
   * - 7
     - port register (LANES = 4 only)
     - the second half of the beat joins the first

With the resampler idle and ``crop_tready`` high, ``crop_tvalid`` rises at
edge 6 at LANES = 8 and at edge 7 at LANES = 4, against the 8 allowed. The
first read of a tile is issued one edge after the ``tile_valid`` handshake, so
``crop_tvalid`` rises 8 edges (LANES = 8) or 9 edges (LANES = 4) after that
handshake. At LANES = 4 the first read of a beat carries the left four pixels
(``tdata[31:0]``), which wait one cycle in a holding register.

Output FIFO and credits
^^^^^^^^^^^^^^^^^^^^^^^

Beats pass through an output FIFO of 8 entries into the port register. A beat
that finds the FIFO empty and the port register free, or being taken, goes
straight to the port register, which is why the FIFO adds no cycle to the read
pipeline.

The resampler holds 9 credits, one for each place a beat can occupy (the 8
FIFO entries and the port register). The first read of a beat spends a credit
at its issue edge, and a beat returns its credit when it is taken.
``crop_tready`` is used only at the port register and the FIFO read pointer,
and the take is registered before it reaches the credit counter. A credit
spent at issue edge e therefore comes back in time for a read issued at edge
e + 9. The beat enters the port register at e + 7, is taken at e + 8 at the
earliest, and the registered take frees the read at e + 9. Nine credits sustain one beat per cycle at LANES = 8, and
five would be enough at LANES = 4. Because no beat is issued without a place
to go, ``crop_tready`` may stay low for any number of cycles, in any beat of a
crop, and no beat is lost.

``crop_tvalid`` is the port register's valid bit ANDed with the core reset, so
it falls as soon as the reset is asserted.

Crop descriptor
^^^^^^^^^^^^^^^

TUSER is not stored per beat. ``tile.user`` is taken into a pending descriptor
when the tile is accepted, and copied into the port's TUSER register when the
crop's first beat enters the port register. A beat counter at the port sets
the start bit on beat 0 and ``crop_tlast`` on beat 511. One pending
descriptor is enough. The next tile is accepted only after the last read of
the current one, and by then at most 9 of the current crop's beats are held,
so its first beat has long since reached the port.

.. list-table::
   :header-rows: 1

   * - Signal
     - Behavior
   * - ``ev_crop_done``
     - One-cycle pulse in the cycle after beat 511 of a crop is taken.
   * - ``ev_read_error``
     - Pulses with ``ev_crop_done`` when that crop has TUSER bit 1 set.
   * - ``busy[c]``
     - High while the pending descriptor or the crop at the port belongs to
       camera c, that is, from the tile handshake until the crop's last beat is
       taken.
   * - ``idle``
     - High while no tile is pending and no crop is at the port.

Release and progress
^^^^^^^^^^^^^^^^^^^^

The next tile is accepted in the cycle of the current tile's last read, so its
first read follows in the next cycle and crops follow each other without a
gap. At LANES = 8 and with fetch ahead, a crop takes exactly 512 cycles.

.. list-table::
   :header-rows: 1

   * - Signal
     - Behavior
   * - ``rel_valid``, ``rel_buf``
     - One-cycle pulse in the cycle of the buffer's last ``rd_en``. Fetch may
       write that buffer from the next cycle. The write reaches the SRAM input
       register after the last read, so no SRAM sees both.
   * - ``rs_busy``, ``rs_buf``
     - High from the first ``rd_en`` of a tile through the cycle of its last,
       including cycles without a read. ``rs_buf`` is the buffer being read.
   * - ``rs_remaining``
     - Reads of that tile still to be issued after the current cycle. It is
       511 (LANES = 8) or 1,023 (LANES = 4) in the cycle of the first read and
       0 in the cycle of the last, and it holds while reads wait for credits.

Lane count
^^^^^^^^^^

LANES is a parameter of ``rcg`` and ``rcg_resample`` and may be 4 or 8 only.
At LANES = 8 each read makes one beat. At LANES = 4 two reads make one beat,
only the first of them needs a credit, and ``rs_remaining`` starts at 1,023.
Any other value breaks the banking and is not checked in the RTL.

Clock gating
^^^^^^^^^^^^

Every wide register group is clocked through ``rcg_clock_gate`` with the valid
bit of the stage before it as the enable: the write data and channel registers
of each bank, the read issue and position stages, the lane registers, the
horizontal blend and vertical product registers, the holding register at
LANES = 4, each FIFO entry, the port data and TUSER registers and the pending
descriptor. The valid bits, counters and credits run on the free clock.
