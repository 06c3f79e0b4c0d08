Interface of the radar-to-camera crop generator
================================================

The block ``rcg`` has three clocks, three resets, four bus interfaces, an
interrupt and the scan ports. Every signal port is registered next to its pin.
The functions behind the ports are described in the specification; this
document states what is seen at the ports and in the registers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 1.06 GHz (943 ps). Datapath, fetch, tile buffer, resampler, crop stream.
   * - ``cfg_clk``
     - in
     - 530 MHz, core_clk divided by two in the SoC, rising edges aligned with
       core_clk. AXI4-Lite slave, register file and ``irq``.
   * - ``rdr_clk``
     - in
     - 400 MHz, asynchronous to both. Detection stream.
   * - ``core_rst_n``
     - in
     - Active low, asserted asynchronously, released synchronously inside the
       block. Shared with the ``m_axi_`` and ``crop_`` partners.
   * - ``cfg_rst_n``
     - in
     - As above, for the cfg_clk domain. Shared with the ``s_axil_`` partner.
   * - ``rdr_rst_n``
     - in
     - As above, for the rdr_clk domain. Shared with the ``det_`` partner.

Detection stream (``det_``, rdr_clk)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``det_valid``
     - 1
     - in
     - A detection word is offered.
   * - ``det_ready``
     - 1
     - out
     - The ingress FIFO accepts the word at this edge.
   * - ``det_data``
     - 64
     - in
     - Detection word (below).

.. list-table:: Detection word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - x
     - signed Q9.7 meters
   * - 31:16
     - y
     - signed Q9.7 meters
   * - 47:32
     - z
     - signed Q9.7 meters
   * - 51:48
     - class hint
     - index into the class table
   * - 63:52
     - detection ID
     - carried to TUSER unchanged

Crop stream (``crop_``, core_clk, AXI4-Stream master)
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``crop_tvalid``
     - 1
     - out
     - A beat is offered.
   * - ``crop_tready``
     - 1
     - in
     - The receiver takes the beat at this edge.
   * - ``crop_tdata``
     - 64
     - out
     - Eight 8-bit luma pixels of one output row, pixel 0 (leftmost) in bits 7:0.
   * - ``crop_tlast``
     - 1
     - out
     - Set on beat 511, the last beat of a crop.
   * - ``crop_tuser``
     - 73
     - out
     - Crop descriptor (below), equal on every beat of one crop.

A crop is 512 beats: output row ``i`` is carried by beats ``8i`` to
``8i+7``, left to right. tvalid, once raised, stays high with tdata, tlast and
tuser unchanged until the beat is taken, as AXI4-Stream requires.

.. list-table:: TUSER
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - start
     - Set on beat 0 of a crop only. A crop that core_rst_n cut short is
       recognized by the receiver because the next crop begins with start set.
   * - 1
     - error
     - A read of this crop's source region returned a response other than OKAY.
       The pixels are then undefined. Set on every beat of the crop.
   * - 3:2
     - camera
     -
   * - 6:4
     - level
     - Pyramid level of the source region.
   * - 10:7
     - class
     - Class hint of the detection that opened the merged box.
   * - 22:11
     - detection ID
     - ID of the detection that opened the merged box.
   * - 34:23
     - box x
     - Left column of the merged box at level 0.
   * - 46:35
     - box y
     - Top row of the merged box at level 0.
   * - 59:47
     - box width
     - Width of the merged box at level 0, 1 to 4,096.
   * - 72:60
     - box height
     - Height of the merged box at level 0, 1 to 4,096.

AXI4 read master (``m_axi_``, core_clk)
---------------------------------------

Only the AR and R channels are present. ARSIZE is 16 bytes and ARBURST is INCR
at every request, the AXI4 defaults for absent signals. One ID is used, so read
data returns in request order.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``m_axi_arvalid``
     - 1
     - out
     -
   * - ``m_axi_arready``
     - 1
     - in
     -
   * - ``m_axi_araddr``
     - 40
     - out
     - Byte address, a multiple of 16.
   * - ``m_axi_arlen``
     - 8
     - out
     - Beats less one, 0 to 8. A burst never crosses a 4 KB boundary.
   * - ``m_axi_rvalid``
     - 1
     - in
     -
   * - ``m_axi_rready``
     - 1
     - out
     - Held low while the target tile buffer is still being read (see the
       specification, AR lead).
   * - ``m_axi_rdata``
     - 128
     - in
     - Byte 0 of the beat is the byte at the lowest address.
   * - ``m_axi_rresp``
     - 2
     - in
     - Any value other than OKAY marks the crop as an error crop.
   * - ``m_axi_rlast``
     - 1
     - in
     - Not needed for framing; the block counts beats.

AXI4-Lite slave (``s_axil_``, cfg_clk)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1
     - in, out
   * - ``s_axil_awaddr``
     - 12
     - in
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1
     - in, out
   * - ``s_axil_wdata``
     - 32
     - in
   * - ``s_axil_wstrb``
     - 4
     - in
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1
     - out, in
   * - ``s_axil_bresp``
     - 2
     - out
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1
     - in, out
   * - ``s_axil_araddr``
     - 12
     - in
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1
     - out, in
   * - ``s_axil_rdata``
     - 32
     - out
   * - ``s_axil_rresp``
     - 2
     - out
   * - ``irq``
     - 1
     - out

Address bits 1:0 are ignored. Byte strobes apply to every register; a bit whose
strobe is low keeps its value. Reserved bits read 0 and ignore writes. An
address that holds no register reads 0 and answers OKAY to reads and writes.

Scan (``scan_``)
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``test_mode``
     - 1
     - in
     - Bypasses the reset synchronizers and holds every clock gate open. 0 in
       functional operation.
   * - ``scan_en``
     - 1
     - in
     - Shift enable of the eight chains.
   * - ``scan_in``
     - 8
     - in
     - Chain inputs.
   * - ``scan_out``
     - 8
     - out
     - Chain outputs. In the RTL they are driven low; the chains are stitched
       in the layout.

Registers
---------

All registers are 32 bits wide. The access types are RW (read and write), RO
(read only, writes ignored), W1C (write 1 to clear) and WP (write 1 to issue a
command, reads 0).

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x5243_01LL
     - Bits 31:16 0x5243, bits 15:8 revision 1, bits 7:0 the lane count (8 or 4).
   * - 0x004
     - CTRL
     - RW
     - 0
     - Bits 3:0 enable camera 0 to 3.
   * - 0x008
     - CMD
     - WP
     - 0
     - Bit 0 flush the merge window. Bit 1 clear the counters.
   * - 0x00C
     - STATUS
     - RO
     - 0
     - Bits 3:0 camera busy (pairs, boxes or crops of that camera in flight).
       Bit 4 the core is idle: FIFO empty, no pair, box, request, tile or beat
       in flight.
   * - 0x010
     - IRQ_STATUS
     - W1C
     - 0
     - Bit 0 crop done, bit 1 region error, bit 2 read error, bit 3 write to a
       locked register. Each bit is set by its event and cleared by writing 1.
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - Same bits. ``irq`` is high while any enabled status bit is set.
   * - 0x018
     - MERGE
     - RW
     - 0x0000_0080
     - Bits 7:0 fold fraction F, so a box folds when the overlap area exceeds
       F/256 of the smaller box. Bits 15:8 age limit in units of 1,024
       core_clk cycles, 0 for none.
   * - 0x01C
     - FETCH
     - RW
     - 64
     - Bits 9:0 AR lead in core_clk cycles.
   * - 0x020
     - DET_COUNT
     - RO
     - 0
     - Detections taken from the ingress FIFO.
   * - 0x024
     - PAIR_COUNT
     - RO
     - 0
     - Detection-camera pairs whose projection finished.
   * - 0x028
     - REJECT_COUNT
     - RO
     - 0
     - Pairs rejected behind the camera or off the image.
   * - 0x02C
     - BOX_COUNT
     - RO
     - 0
     - Boxes entering the merge window.
   * - 0x030
     - FOLD_COUNT
     - RO
     - 0
     - Boxes folded into an entry.
   * - 0x034
     - CROP_COUNT
     - RO
     - 0
     - Crops whose last beat left the block.
   * - 0x038
     - REGION_ERR_COUNT
     - RO
     - 0
     - Requests dropped because the region is over 128 by 128 at the camera's
       last level.
   * - 0x03C
     - READ_ERR_COUNT
     - RO
     - 0
     - Crops sent with the error bit.
   * - 0x080 + 4k
     - CLASS_SIZE[k], k = 0 to 15
     - RW
     - 0
     - Bits 15:0 nominal width, bits 31:16 nominal height, unsigned Q8.8 meters.

The counters are 32 bits, wrap, and are cleared by CMD bit 1 or core_rst_n.

Camera registers
~~~~~~~~~~~~~~~~

Camera ``c`` (0 to 3) has its registers at 0x100 x (c + 1).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00 + 4(4r + j)
     - P[r][j], r = 0 to 2, j = 0 to 3
     - RW
     - 0
     - Composed projection matrix, signed, format in the specification.
   * - 0x30
     - IMG_SIZE
     - RW
     - 0
     - Bits 12:0 level-0 width, bits 28:16 level-0 height, 1 to 4,096 pixels.
   * - 0x34
     - FOCAL
     - RW
     - 0
     - Bits 15:0 fx, bits 31:16 fy, unsigned Q12.4 pixels.
   * - 0x38
     - NEAR
     - RW
     - 0
     - Bits 15:0 near plane depth, unsigned Q9.7 meters.
   * - 0x3C
     - LEVELS
     - RW
     - 0
     - Bits 2:0 pyramid levels stored, 1 to 6.
   * - 0x40 + 16l
     - BASE_LO[l], l = 0 to 5
     - RW
     - 0
     - Byte address bits 31:0 of level l, pixel (0, 0).
   * - 0x44 + 16l
     - BASE_HI[l]
     - RW
     - 0
     - Bits 7:0 byte address bits 39:32.
   * - 0x48 + 16l
     - STRIDE[l]
     - RW
     - 0
     - Bits 15:0 bytes from one row of level l to the next.

Level ``l`` of a camera is an 8-bit luma image of ceil(W / 2^l) by
ceil(H / 2^l) pixels.

Write locks
~~~~~~~~~~~

A camera's registers accept a write only while the camera's enable bit is 0 and
its busy bit is clear. The class table, MERGE and FETCH accept a write only
while every enable bit is 0 and STATUS bit 4 is set. A write that is refused
leaves the register unchanged, answers SLVERR and sets IRQ_STATUS bit 3.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI4-Lite read and write of one register accepted at one edge
     - The read returns the value from before the write.
   * - Write to a busy or enabled camera
     - Refused as above. Pairs in flight keep the matrix they started with.
   * - Event and W1C clear of the same IRQ_STATUS bit at one edge
     - The bit stays set.
   * - Counter increment and clear command at one edge
     - The counter reads 0 afterwards; the increment is lost.
   * - Flush while a box is being folded
     - The fold completes first; the folded entry is evicted by the flush.
       Boxes that arrive after the command wait until the flush has evicted
       every entry it found.
   * - Flush while the window is empty
     - No effect.
   * - core_rst_n during a burst
     - Outstanding reads are forgotten; the partner is in reset with the block,
       as AXI4 requires. ``m_axi_arvalid`` and ``m_axi_rready`` fall at once.
   * - core_rst_n during a crop
     - ``crop_tvalid`` falls at once; the crop is cut. The receiver shares the
       reset.
   * - cfg_rst_n alone during traffic
     - See the specification: crops already started finish with the
       configuration they copied; queued pairs, boxes and requests are dropped.
   * - rdr_rst_n or core_rst_n alone during a FIFO pointer update
     - See the specification, ingress reset.
