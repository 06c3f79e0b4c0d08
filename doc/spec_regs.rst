Register file
-------------

The register file sits in the cfg_clk domain behind the AXI4-Lite slave. Its
registers drive the core directly, since cfg_clk is core_clk divided by two
with rising edges aligned, and a path from a cfg_clk register into the core is
an ordinary synchronous path of one core_clk period. The event counters, the
sticky status bits of the core and the flush pulse are kept in the core_clk
domain in their own unit (``rcg_regs_core``), because a one-cycle core pulse
falls between two cfg_clk edges on every second core edge.

Edges are counted below in core_clk edges. A cfg_clk edge is a core_clk edge
at which cfg_clk also rises.

AXI4-Lite slave
^^^^^^^^^^^^^^^

The slave holds one write and one read. The AW and W channels are accepted
independently, in either order or at one edge, and each ready stays low from
its handshake until the B handshake of that write. The write takes effect at
the first cfg_clk edge after both channels have been accepted, and BVALID is
raised at that edge. A read samples the register at the first cfg_clk edge
after its AR handshake, raises RVALID at that edge, and ARREADY stays low until
the R handshake. RDATA is held while RVALID waits for RREADY.

.. list-table::
   :header-rows: 1

   * - Handshake at cfg_clk edge ``n``
     - Result
   * - last of AW and W
     - the write acts and BVALID rises at edge ``n + 1``
   * - B
     - AWREADY and WREADY rise at edge ``n``, so the next write can be
       accepted at edge ``n + 1``
   * - AR
     - the register is sampled and RVALID rises at edge ``n + 1``
   * - R
     - ARREADY rises at edge ``n``, so the next read can be accepted at edge
       ``n + 1``

BRESP is OKAY, or SLVERR for a write refused by a lock. RRESP is always OKAY.
Only the bits that the register map defines are stored, so reserved bits read
0 whatever was written.

Write locks
^^^^^^^^^^^

The lock is decided at the edge at which the write acts, from the enable bits
in CTRL and from STATUS as the core last registered it. The camera registers
(offsets 0x100 to 0x4FF that hold a register) need the camera's enable bit at 0
and its busy bit clear. The class table, MERGE and FETCH need every enable bit
at 0 and the idle bit set. A refused write changes nothing, answers SLVERR and
sets IRQ_STATUS bit 3, which is kept in the cfg_clk domain. Writes to CTRL,
CMD, IRQ_STATUS, IRQ_ENABLE, read-only registers and holes are never refused.

The lock holds because a disabled camera can only drain. It relies on a busy
bit rising no later than one core cycle after a pair is issued with the old
enable bit, since the next write can act no earlier than two cfg_clk cycles
after the write that cleared the enable bit.

Commands, clears and events
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A CMD write or a W1C write of IRQ_STATUS bits 2 to 0 sets a request register
for one cfg_clk cycle, which is two core cycles. The core side detects the
rising edge of each request, so every request acts exactly once, in the first
core cycle after the write acts, whichever of the two core phases follows. A
bit whose byte strobe is low issues nothing.

.. list-table::
   :header-rows: 1

   * - Write acts at cfg_clk edge ``e``
     - Core action
   * - CMD bit 1 (clear counters)
     - every counter is 0 after core edge ``e + 2``
   * - IRQ_STATUS bits 2 to 0, written 1
     - those bits clear at core edge ``e + 1``
   * - CMD bit 0 (flush)
     - ``flush`` is high for the one core cycle after edge ``e + 1``
   * - IRQ_STATUS bit 3, written 1
     - the bit clears at edge ``e`` (cfg_clk domain)

Each event of the core is a pulse of one core cycle, in either phase. At the
core edge that samples it, IRQ_STATUS bits 0 to 2 are set for crop done, region
error and read error, and the event's counter is incremented at the next core
edge. The counters are 32 bits and wrap. When a clear and an event meet, the
clear wins for a counter and the event wins for a status bit. In the table
below, the edge of an event is the core edge that samples it:

.. list-table::
   :header-rows: 1

   * - Event at core edge ``e + 1``
     - Outcome
   * - with a counter clear acting at that edge
     - the counter reads 0
   * - with a W1C of its status bit acting at that edge
     - the bit stays set
   * - at edge ``e`` or earlier
     - counted or set, then cleared
   * - at edge ``e + 2`` or later
     - cleared, then counted or set

A read samples the counters, STATUS and IRQ_STATUS as the core holds them at
the cfg_clk edge that samples the read, so a read accepted at the same edge as
a write to IRQ_STATUS or CMD returns the values from before that write.

``irq`` is a cfg_clk register, high from the cfg_clk edge after any IRQ_STATUS
bit is set together with its IRQ_ENABLE bit.

Clock gating
^^^^^^^^^^^^

Every byte lane of a register that holds a defined bit has its own clock gate
(``rcg_clock_gate``), opened by a write with that byte's strobe and by
cfg_rst_n. A byte with a low strobe therefore keeps its value without a hold
multiplexer. test_mode holds every gate open.

Resets
^^^^^^

cfg_rst_n returns every register to its reset value. The AXI4-Lite ready and
valid outputs fall as soon as the synchronized reset is asserted, so no
handshake completes at the first edge of a reset, and the register file takes
no transfer that the port refuses. A write or read that was accepted before the
reset gets no response, as the partner shares the reset. A write whose AW and W
were both accepted before the reset asserts still acts, and any other write
does not. The request registers clear, so a cfg_clk reset itself issues no
command and clears nothing in the core. The counters and IRQ_STATUS bits 2 to
0 keep their values.

core_rst_n clears the counters, IRQ_STATUS bits 2 to 0 and ``flush``, and
leaves the configuration unchanged. A command written while core_rst_n is
asserted acts once in the core if its request is still high when the reset is
released, and otherwise not at all.

Both domains reset completely at one edge, so the register file needs no
reset longer than the two edges for which the reset synchronizer holds its
output low after the input is released.
