Ingress
-------

Detections cross from rdr_clk to core_clk through a 16-entry asynchronous FIFO
of 64-bit words. The words are flip-flops, and each word has its own clock gate
(``rcg_clock_gate``), which opens only in the rdr_clk cycle that writes it. The
write and read pointers are five bits wide and cross in Gray code, bit by bit,
through two-flop synchronizers (``rcg_sync``).

``det_valid`` and ``det_data`` are registered at the pins. A word taken at an
rdr_clk edge is written into the FIFO at the next edge. ``det_ready`` comes from
a register, so the writer decides one cycle ahead: it raises ``det_ready`` only
when the words already written, less the read pointer it has seen, plus one
word for a transfer that may be completing in the current cycle, come to at
most 15. Because the synchronized read pointer lags the reader, the FIFO takes
one word per rdr_clk cycle while the core side keeps up.

The core side reads into an output register that feeds the pair unit.
``empty`` is high when the output register is empty and the core side sees no
word in the FIFO, or while the core side is stopped.

Reset
^^^^^

The FIFO is one reset domain. Either ``rdr_rst_n`` or ``core_rst_n`` discards
its contents and clears both pointers. Neither reset acts on the other side
directly. Each side holds its own pointer through its own reset, and the
pointers are cleared only after both sides have stopped, so that the running
side never sees a Gray code change more than one bit at a time. The two sides
agree on this through three flags, each a register that crosses through its own
synchronizer.

.. list-table:: Restart flags
   :header-rows: 1

   * - Flag
     - Domain
     - Set
     - Cleared
   * - ``rdr_hold``
     - rdr_clk
     - by rdr_rst_n; asks the core side to stop
     - when the rdr side sees ``core_stop``
   * - ``rdr_stopped``
     - rdr_clk
     - when the rdr side sees ``core_stop``; the write pointer is cleared at
       the same edge
     - when the rdr side sees ``core_stop`` low
   * - ``core_stop``
     - core_clk
     - by core_rst_n, or when the core side sees ``rdr_hold``
     - when the core side sees ``rdr_stopped``; the read pointer is cleared at
       the same edge

The core side then waits for ``rdr_stopped`` to fall before it reads again,
and the rdr side raises ``det_ready`` only after it has seen ``core_stop``
fall. So ``det_ready`` stays low until both sides are out of reset, both
pointers have been cleared, and each side has seen the other's cleared
pointer.

.. list-table:: One reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - rdr_rst_n
     - ``det_ready`` falls at once, through the synchronized reset after its
       port register. A word taken at the edge before is dropped. The core side
       stops reading within three core_clk cycles. A word already in its output
       register is still delivered. Every word in the FIFO is discarded.
   * - core_rst_n
     - The output register is cleared at the first core_clk edge. The rdr side
       sees ``core_stop`` within three rdr_clk cycles and lowers ``det_ready``
       from its register. Words taken until then are discarded with the rest.

After the later of the two releases, ``det_ready`` returns within nine rdr_clk
cycles at the nominal clocks (measured, below).

Minimum reset length
^^^^^^^^^^^^^^^^^^^^

A side's synchronizers are held at 0 during its own reset and sample again from
the first edge after the synchronized release, two edges after the port
releases. By then the other side must
already have seen this side's stop and answered it, or the returning side can
take the answer to an earlier stop for the answer to the new one. The core side
would then clear its read pointer while the rdr side writes, or the FIFO would
restart twice and lose words taken between the restarts. The other side sees a
flag after at most three of its own cycles: two synchronizer stages and one
cycle for a first sample that resolves to the old value. Each reset must
therefore stay asserted for at least three periods of the other clock, and for
at least one edge of its own.

.. list-table:: Minimum assertion
   :header-rows: 1

   * - Reset
     - Bound
     - Minimum
   * - rdr_rst_n
     - 3 x 943 ps = 2.83 ns
     - 2 rdr_clk cycles (5.0 ns)
   * - core_rst_n
     - 3 x 2,500 ps = 7.5 ns
     - 8 core_clk cycles (7.54 ns)

Both clocks must run during the reset and the restart.

Verification
^^^^^^^^^^^^

The unit testbench numbers each word and checks at the core side that words
leave in order, none twice, none that was never written, and none missing
unless a reset was asserted after it was taken. It ran each reset alone, both
together, and a second core reset at every cycle of the core side's release
step, at the lengths above, with random valid and ready, at clock pairs from
2,500/943 ps to 1,000/2,500 ps and 7,000/943 ps. It includes the case of write
pointer 20 and read pointer 13 followed by each reset alone.

.. list-table:: Measured at 2,500/943 ps
   :header-rows: 1

   * - Figure
     - Result
   * - words taken in 1,000 rdr_clk cycles, no stalls
     - 1,000
   * - resets applied (seed 1)
     - 845, none with a stale, repeated or unexplained lost word
   * - release to ``det_ready``
     - at most 9 rdr_clk cycles

A variant whose pointers were cleared by their own side's reset failed the
same testbench with stale words, as expected. Resets shorter than the bound
(one cycle each) did not fail in four seeds, so the bound rests on the argument
above rather than on an observed failure.
