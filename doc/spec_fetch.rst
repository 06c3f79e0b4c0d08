Fetch
-----

Fetch takes crop requests from merge, reads each source row from the camera's
pyramid level with AXI4 INCR bursts, realigns the rows and writes them into the
tile buffer, then hands the filled buffer to the resampler. It has four parts:
the crop queue, the AR generator, the realigner with its buffer writes, and the
buffer ownership.

Crop queue
^^^^^^^^^^

The queue holds four requests. A request that cannot give a legal region is
taken and dropped, with a region error event (REGION_ERR_COUNT, IRQ_STATUS
bit 1), so that no empty, negative or oversize burst can be formed from it.

.. list-table:: Dropped requests
   :header-rows: 1

   * - Condition
     - Cause
   * - ``oversize`` set
     - the region is over 128 by 128 at the camera's last level
   * - ``src_w`` or ``src_h`` is 0
     - no pixel to read
   * - ``src_w`` or ``src_h`` is over 128
     - the region does not fit one buffer
   * - ``level`` is 6 or 7
     - no such level

While ``purge`` is high (the cfg domain is in reset), the queue is held empty
and requests are taken and dropped without an event. A crop that has already
left the queue is finished with the base address and stride that it copied.

Start of a crop
^^^^^^^^^^^^^^^

The AR generator takes the queue head when it is idle and at most one other
crop is still being written. At that edge it copies ``BASE[L]`` and
``STRIDE[L]`` of the request's camera and assigns the next buffer, 0, 1, 0 and
so on. It then forms ``src_y x STRIDE[L] + src_x`` by shift and add, one
multiplier bit per cycle (at most 12 cycles), and adds ``BASE[L]`` in one more
cycle. Row addresses after the first are formed by adding the stride.

Read requests
^^^^^^^^^^^^^

For row ``r`` at byte address ``a`` with ``o = a mod 16``, the row takes
``B = ceil((o + src_w) / 16)`` beats, 1 to 9. With ``p = a[11:4]``, the
beat's position in its 4 KB page, the row is one burst when ``p + B <= 256``
and two bursts otherwise.

.. list-table:: Bursts of one row
   :header-rows: 1

   * - Case
     - ARADDR
     - ARLEN
   * - one burst
     - ``a - o``
     - ``B - 1``
   * - first of two
     - ``a - o``
     - ``255 - p``
   * - second of two
     - next 4 KB boundary
     - ``B - (256 - p) - 1``

Every burst therefore has 1 to 9 beats and never crosses 4 KB. One burst
leaves the generator per cycle, so a crop's requests take at most 256 cycles
after its start. The burst lengths and the split of a row are registered when
the row's address is formed, and the next 4 KB page a cycle later, so a burst
is formed from registers only.

At most 32 bursts are outstanding, counted from the cycle a burst enters the AR
port register or its skid entry to the cycle its RLAST beat is taken. The count
is kept as 32 credits with a registered flag that is set while a credit is
left. ``m_axi_arready`` only selects what the AR port register loads next.

A crop's reads may start when its buffer is owned by fetch, or when the
resampler is reading that buffer (``rs_busy`` with ``rs_buf`` equal to it) and
``rs_remaining`` is at most FETCH.lead.

Read data and realignment
^^^^^^^^^^^^^^^^^^^^^^^^^

``m_axi_rready`` comes from a register and is high only when the crop that the
next beat belongs to has its buffer. Beats of a crop whose buffer has not been
released are held off at the port. Because a beat may be taken in a cycle
before it is seen, the register counts one possible beat ahead, and near the
end of a crop it falls for two cycles so that the next crop's beats are checked
against their own buffer. The crop's last beat also waits until the previous
crop has been handed over.

Word ``k`` of row ``r`` holds region pixels ``16k`` to ``16k + 15`` and is
written to bank ``{r[0], k[0]}`` at address ``{r[6:1], k[2:1]}`` of the
crop's buffer. With ``o = 0`` each beat is one word. Otherwise word ``k`` is
formed from beats ``k`` and ``k + 1`` when beat ``k + 1`` arrives, and when
the row's last word lies wholly in the row's last beat, that word is formed
from the held beat in the following cycle. Words are written one per cycle,
oldest first, through one word of skid. Bytes past ``src_w`` in a row's last
word are undefined.

The offset, last beat and tail flag of a crop's first row are formed when the
crop is queued, and those of the following row from the current row's
registers, so the end of a row only selects which set is loaded. The byte
rotate takes its amount from a register of its own.

Any beat of a crop with RRESP other than OKAY sets the crop's error flag, which
goes to the resampler as TUSER bit 1. The crop is still written and handed over.

Buffer ownership and hand-over
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both buffers belong to fetch after core_rst_n. Fetch gives up a buffer at the
edge that takes the crop's last beat into the realigner, and gets it back with
``rel_valid`` and ``rel_buf`` from the resampler. The crop's last word is on
the write port at most two edges after the edge that took its last beat, and
``tile_valid`` rises at the third edge, with ``tile_buf`` and the region. It
stays high until ``tile_ready``. ``tile_buf`` and ``tile`` follow the crop
being written while no tile is pending, so they are valid only while
``tile_valid`` is high.

.. list-table:: Hand-over timing, resampler idle
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - last R beat of the crop taken at the port
   * - 1
     - beat realigned, buffer given up
   * - 2
     - last word on the write port at the latest
   * - 4
     - tile handshake (``tile_valid`` and ``tile_ready``)
   * - 5
     - resampler's first read issued
   * - 6
     - first read address in the SRAM input registers, edge 0 of the read
       pipeline in the resampler section

Edge ``n`` in this table and in the resampler's is the edge that loads the
register, which a partner samples at edge ``n + 1``. The testbench measures
read-to-beat from the last R beat of a tile to the edge at which the receiver
first samples ``crop_tvalid``, 13 edges at LANES = 8 and 14 at LANES = 4. Less
the 6 hand-over edges and the edge of sampling, this leaves the 6 edges of the
read pipeline at LANES = 8 and 7 at LANES = 4.

Read latency and the crop interval
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Read latency ``D`` is counted from the edge of an AR handshake to the first
edge at which the burst's first beat can be taken. Let the resampler release
a buffer at edge ``E``, the edge that ends the cycle of ``rel_valid``, and
start reading the other one. The next crop's beats can be taken from
``E + 1``, and its 480 beats (34 by 120 at offset 15) end at ``E + 480`` at the
earliest. The tile handshake can follow four edges after the last beat, at
``E + 484``. The crop that the resampler is reading releases its buffer at
``E + 1,024`` at LANES = 4 and at ``E + 512`` at LANES = 8. Because
``rel_valid`` is registered, the resampler takes the next tile one edge before
that, so the tile handshake must come by ``E + 1,023`` or ``E + 511``, and the
region's last beat by ``E + 1,019`` or ``E + 507``. The first request of the
crop is taken at ``E - lead + 1``, so its data is waiting at ``E + 1`` when
``D <= lead``.

A burst credit is held from the AR request until the burst's last beat is
taken. For a burst of ``B`` beats whose first beat is taken at edge ``F``, the
last beat is taken at ``F + B - 1``, the credit is counted back at the next
edge, and the burst that reuses it is taken at the AR port at ``F + B + 2``.
Each credit therefore carries ``B`` beats every ``D + B + 2`` cycles. With one
burst of 4 beats a row, the 32 credits carry 128 beats every ``D + 6`` cycles,
so once ``D + 6`` exceeds 128 the region's 120 bursts arrive in four rounds,
three of 128 beats and one of 96. The last beat then comes
``3 (D + 6) + 95`` cycles after the first.

At LANES = 8 the 480 beats must arrive almost without a gap. The 27 cycles
between ``E + 484`` and ``E + 511`` let the interval hold while
``D <= lead + 27``. The beats in flight must also cover the latency. With the
data waiting, the last beat comes at ``E + 3 (D + 6) + 96``, so 32 bursts of 4
beats cover up to 131 cycles, and 32 bursts of 2 beats, with every row split
into two, about 63. These figures hold for a single 480-beat region between
smaller ones. Regions of 128 rows take 128 bursts in four whole rounds, so
consecutive ones hold only while ``4 (D + B + 2) <= 512``. With 32 pixels at a
nonzero offset ``B`` is 3, so ``D <= 123``, the bound at LANES = 8 for every
region whose rows are one burst each. The workload run, built on a copy of ``rcg.sv`` with
LANES = 8, kept 512 cycles up to ``+latency=91`` and gave 513 at 92, with
``+lead=80`` it kept 512 up to 107 and gave 513 at 108, and with ``+lead=300``
it kept 512 up to 131 and gave 515 at 132. The unit testbench, with its
resampler model, found 92 and 129 instead.

.. list-table:: 480-beat region between smaller regions, one crop per 512 cycles (LANES = 8)
   :header-rows: 1

   * - Rows
     - FETCH.lead
     - Range of D in the unit testbench
     - Largest D in the workload run
   * - one burst each
     - 64 (reset value)
     - 2 to 92
     - 91
   * - one burst each
     - 300
     - 2 to 129
     - 131 (``+lead=300``)
   * - two bursts each
     - 300
     - 2 to 63
     - not run

At LANES = 4 the 539 cycles between ``E + 484`` and ``E + 1,023`` hold several
rounds, so the 32-burst limit bounds the throughput rather than the start. When
``D > lead`` the first beat comes at ``E - lead + 1 + D``, and the interval
holds while ``4 D <= 905 + lead``. When the data is waiting at ``E + 1``, it
holds while ``3 D + 114 <= 1,019``, that is up to 301 cycles. A single
480-beat region between smaller ones is therefore supported up to
``min(301, (905 + lead) / 4)`` cycles, rounded down.

When 480-beat regions follow each other, the previous region's last round
still holds 24 credits when the next region's requests start. The next region's
first 8 bursts take the free credits, and the rest follow the previous round
by ``D + 6`` cycles. One region then occupies the read channel for
``4 (D + 6) - 32`` cycles, which must not exceed 1,024, so ``D <= 258``. At the
reset lead of 64 the start bound of 242 cycles is the lower of the two.

Regions of 128 rows take 128 bursts, four whole rounds, so no credit is free
early and consecutive regions hold only while ``4 (D + B + 2) <= 1,024``. With
32 pixels at a nonzero offset, ``B`` is 3 and ``D <= 251``, the lowest bound of
any region of up to 4,096 pixels whose rows are one burst each. For a single
such region the start bound is ``(908 + lead) / 4``. The range for every
region with one burst a row is therefore up to ``min(251, (905 + lead) / 4)``
cycles, 242 at the reset lead and 251 from a lead of 99. A row that crosses a
4 KB boundary is two bursts, and each split row adds a burst to the region,
which lowers the bound further.

.. list-table:: Regions up to 4,096 pixels, one crop per 1,024 cycles (LANES = 4)
   :header-rows: 1

   * - Regions
     - Rows
     - FETCH.lead
     - Derived range of D
     - Largest D measured
   * - one of 34 by 120, between smaller regions
     - one burst each
     - 64 (reset value)
     - 2 to 242
     - 242 (workload run)
   * - one of 34 by 120, between smaller regions
     - one burst each
     - 200
     - 2 to 276
     - 276 (workload run, ``+lead=200``)
   * - one of 34 by 120, between smaller regions
     - one burst each
     - 300 or more
     - 2 to 301
     - 301 (workload run, ``+lead=300`` and ``+lead=1023``)
   * - consecutive, 34 by 120
     - one burst each
     - 64 (reset value)
     - 2 to 242
     - 242 (sweep case)
   * - consecutive, 34 by 120
     - one burst each
     - 127 or more
     - 2 to 258
     - 258 (sweep case, ``+lead=300`` and ``+lead=1023``)
   * - consecutive, 32 by 128 at a nonzero offset
     - one burst each
     - 64 (reset value)
     - 2 to 243
     - 243 (sweep case)
   * - consecutive, 32 by 128 at a nonzero offset
     - one burst each
     - 300
     - 2 to 251
     - 251 (sweep case)
   * - consecutive, 34 by 120
     - three or four split in five regions
     - 64 (reset value)
     -
     - 239 (sweep case)
   * - consecutive, 34 by 120
     - three or four split in five regions
     - 300
     -
     - 254 (sweep case)
   * - consecutive, 34 by 120
     - two bursts each
     - 64 (reset value)
     -
     - 127 (sweep case)
   * - consecutive, 34 by 120
     - two bursts each
     - 300
     -
     - 132 (sweep case)

At each measured latency the crop interval was 1,024 cycles, and at the next
one it was longer, which fails the run. At the reset lead the workload run also
passed at 20, 65 and 88 cycles and from 120 to 240 cycles in steps of 20.
Latencies below 20 were not run. The workload run is the testbench run of that
name with ``+latency`` set to the latency and ``+lead`` to the lead, on the
workload case, whose one 480-beat region follows smaller ones. With
``+lead=64`` it measured 1,024 cycles at 242 and 1,027 at 243, with
``+lead=200`` 1,024 at 276 and 1,027 at 277, and with ``+lead=300`` 1,024 at
301 and 1,027 at 302. With ``+lead=66`` it measured 1,024 at 242 and 1,025 at
243, and with ``+lead=202`` 1,025 at 277, which fixes the constant of the start
bound at 905. The sweep cases were the same run on cases that the reference
model generated for the sweep and that are not kept in ``tests/cases``.
Sign-off does not repeat them. They hold camera 0 alone and are twelve
consecutive 34 by 120 regions at offset 15 with one burst a row, twelve such
regions of which five have three or four rows split at 4 KB, eight such regions
with a stride of 4,096 and every row at byte 4,079 of its page, so that each
row is two bursts of 2 beats, and twelve consecutive 32 by 128 regions, for
which class 1 was set to 0.5 by 2.0 m. The last case has no 480-beat region,
which the run reports as a failure, so only its interval was read. The
two-burst rows are given as measured only, because at a lead of 300 the range
is wider than the same accounting, with eight rounds of ``D + 4`` cycles,
predicts. Regions of 128 rows with every row split were not measured.

Beats that arrive before the release wait in the interconnect with
``m_axi_rready`` low. At most 32 bursts can be waiting at either lane count,
because a credit returns only with a burst's last beat. The port must
therefore hold up to 288 beats (4,608 bytes) in general and 128 beats
(2,048 bytes) for the 480-beat region. In the workload run with ``+latency=20``
and ``+lead`` set to 64, 300 and 1023, the memory model held at most 160 beats
that were due and not yet taken.

Busy
^^^^

``busy[c]`` is high while a request of camera ``c`` is in the queue, while a
crop of camera ``c`` is being started, read or written, and until its tile has
been taken by the resampler.

Verification
^^^^^^^^^^^^

The unit testbench drives random requests against an AXI4 memory model with
random latency (1 to 200 cycles), random ARREADY and RVALID gaps and error
responses, and a resampler model that reads each tile for 512 cycles. It checks
every AR request against a reference list of rows and bursts, every region byte
in the buffer model, the error bit, writes into a buffer held by the resampler,
the burst count in flight, dropped requests, purge with the configuration
cleared during it, and core_rst_n in mid-traffic. The eight-lane latency range
above was found by sweeping fixed latencies with the resampler accepting the
next tile while busy. Variants with the 4 KB split removed, with
``m_axi_rready`` ignoring ownership, or with the last-word path removed failed
the testbench.
