Merge pipeline
--------------

The merge unit is built around a 16-entry window, a compare-select-write loop
that takes one box every five cycles, an opening-order list, and a two-stage
pipeline that turns an evicted entry into a crop request. Every entry has its
own compare, so the sixteen overlap tests of a box run in parallel and the
select is one priority tree over their registered results.

Window entry
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Written
   * - valid
     - 1
     - set when the entry opens, cleared at eviction and by purge
   * - camera, class, detection ID
     - 18
     - when the entry opens
   * - x0, y0, x1, y1
     - 48
     - when the entry opens and at every fold
   * - deadline
     - 18
     - when the entry opens
   * - due
     - 1
     - set when the age limit is reached, cleared when the entry opens
   * - threshold sum and carry rows, low carry
     - 49
     - when the entry opens, and two cycles after each fold

The threshold is ``floor(F x area / 256)`` of the entry's box. Because the
overlap is an integer, ``256 x overlap > F x min(area(E), area(B))`` holds
exactly when the overlap is greater than the threshold of ``E`` or the
threshold of ``B``. Storing the threshold instead of the area removes a
multiplier from every entry. The stored value is only valid while F is
constant. This holds because MERGE accepts a write only while the core is
idle, which requires an empty window.

The threshold is kept in carry-save form, as two 24-bit rows ``ts`` and ``tc``
and one bit ``low``, and equals ``ts + tc + low``. The rows are the bits above
2^8 of the two rows that the product tree leaves, and ``low`` is the carry out
of their low bytes. A carry-propagate add after the product tree would add a
fourth stage to the area unit, so the add is done instead in the fold test,
where it costs one more 3:2 level per threshold.

The area unit that computes a threshold has three register stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Registered
   * - scaled
     - Spans of the box, ``F x (span + 1)`` reduced from 9 rows to two
     - ``F x width`` as two 20-bit rows, height span
   * - partial
     - The 26 rows of ``F x width x height``, reduced in two halves of 13
       rows each
     - Four 32-bit rows
   * - final
     - Four rows reduced to two, and the carry out of their low bytes
     - In the box threshold or in the folded entry

Compare, select and write
^^^^^^^^^^^^^^^^^^^^^^^^^

A box is taken into the input register at edge ``t``. The table counts the
edges after ``t``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Work
     - Loaded at the end of the cycle
   * - t + 1
     - start
     - Scaled stage of the box threshold.
     - Four copies of the box, one for every four entries. ``F x width`` rows
       and height span of the box.
   * - t + 2
     - overlap
     - In every entry: the overlap edges ``max(x0)``, ``min(x1)``,
       ``max(y0)``, ``min(y1)``, the spans ``sw = min(x1) - max(x0)`` and
       ``sh = min(y1) - max(y0)``, and whether the entry is a candidate
       (valid, same camera, neither span negative). Partial stage of the box
       threshold.
     - Spans (12 bits each), the candidate flag and the four corner
       comparisons that the union reuses. Four product rows of the box.
   * - t + 3
     - product
     - In every candidate entry: ``overlap - 1 = sw x sh + sw + sh``, reduced
       by a 3:2 tree from 14 rows to two. Final stage of the box threshold.
     - Overlap rows (24 bits each). Four copies of the box threshold.
   * - t + 4
     - fold
     - In every entry: the fold test against both thresholds, masked with the
       entry's valid bit.
     - The 16 fold flags.
   * - t + 5
     - select
     - Fold flags masked with the current valid bits. Lowest folding index,
       else lowest free index, else the oldest entry.
     - Open and fold write enables (one-hot), the folded entry, the index of
       the opened entry.
   * - t + 6
     - write
     - Entry write. For a fold, the union corners of the folded entry are
       taken from its compare and the scaled stage of the union threshold
       starts.
     - Corners of the folded entry, or every field of the opened entry.
       ``F x width`` rows and height span of the union.
   * - t + 7
     -
     - Partial stage of the union threshold.
     - Four product rows of the union.
   * - t + 8
     -
     - Final stage of the union threshold.
     - Threshold of the folded entry.

The fold test for one threshold is ``s + c >= ts + tc + low``, where ``s`` and
``c`` are the overlap rows. It is taken as bit 25 of
``s + c + ~ts + ~tc + 2 - low``, with the complements over 24 bits, so two 3:2
levels and one carry chain decide it. No row of either tree carries out of its
width, because every total fits (``overlap - 1 < 2^24`` and
``F x width x height < 2^32``).

The next box can be taken at edge ``t + 5``. Its start step runs during the
write step, its overlap step reads the corners written at ``t + 6``, and its
fold step reads the thresholds at ``t + 10``, after the union's threshold was
written at ``t + 8``. No value is forwarded around the window.

The rate of one box every five cycles is set by the window. The corners are
read in the overlap step and written at the end of the write step, and the
product, fold and select steps lie between them as whole cycles. Each of
these steps either collects results from the entries or drives them, never
both, so that no path crosses the window twice in one cycle. The write
enables come from registers, and every entry clock gate is enabled by such a
register or by one gate after it. A rate of four would need the overlap
product and the fold test in one cycle. At the SS corner the product step
alone takes about 555 ps and the fold step about 505 ps after synthesis, so
the two do not fit in one 943 ps cycle. The rate is well above what the crop rate needs, and a slower
merge only stalls the projection.

The box and its threshold are held in four copies, one for every four
entries, so that every bit of them drives four compares. The start step
exists for these copies and for the first stage of the box threshold, and it
overlaps the write step of the previous box.

The box stays in the select step only when it folds nowhere, every entry is
valid and the request pipeline has no free stage for the oldest entry. It
then completes at the first edge at which a stage is free, and no new box is
taken before. ``in_ready`` is computed from registers alone, so it is low
during the select step whenever the window is full and the request pipeline
is occupied, even when the box would have folded.

ev_box is high in the cycle after the edge that writes a box into the window,
and ev_fold in the same cycle when that write was a fold. A box dropped by a
purge raises neither.

Opening order and age
^^^^^^^^^^^^^^^^^^^^^

Entries leave the window only in the order in which they opened, whether they
leave because the window is full, by age or by flush. The unit keeps a list
of entry indices in opening order, so the oldest entry is always the head of
the list and no search over the entries is needed.

A free-running 18-bit cycle counter gives the opening cycle ``N``. The entry
stores ``N + limit x 1024`` as its deadline and sets its due flag in the cycle
in which the counter equals the deadline. The flag stays set until the entry
is evicted, so a long stall of the request pipeline cannot hide an expired
entry. The head's flag is registered before the eviction decision, to keep
the path from the entries back to their valid bits out of one cycle. This
register lags a change of head by one cycle, so no age eviction is made in
the cycle after the opening list moved. The largest limit, 255 x 1,024 cycles, is below the counter's range of
262,144. Because every entry gets the same limit, deadlines fall in opening
order and only the head's due flag is needed for the eviction decision. An
entry that becomes due is evicted no earlier than ``limit x 1024 + 2`` cycles
after it opened. It is evicted later when the request pipeline is full, in
the cycle after the opening list moved, or when the loop is in its select or
write step, because age evictions are not made in those steps.

An age eviction made while a box is in the loop is seen by that box. Its fold
flags are masked with the current valid bits in the select step, so it neither
folds into the evicted entry nor finds the window full.

Flush
^^^^^

The flush pulse sets a flushing state, which lowers ``in_ready``. A box taken at
the edge that samples the pulse, or earlier, completes its update first. Once
the loop is empty, the head of the opening list is evicted whenever the
request pipeline has a free stage, until the window is empty. The flushing
state then ends and ``in_ready`` rises. A flush with an empty window and an
empty loop lowers ``in_ready`` for one cycle and has no other effect.

Level and source region
^^^^^^^^^^^^^^^^^^^^^^^

The evicted entry passes through two stages before it is offered on
``out_valid``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - level
     - Spans ``x1 - x0`` and ``y1 - y0`` of the head entry. The level is the
       smallest ``L`` at which the OR of both spans, shifted right by
       ``7 + L``, is 0, which is the rule ``ceil(w / 2^L) <= 128`` for both
       sides. Oversize when ``L`` is not below the camera's LEVELS.
   * - request
     - ``sw = (span >> L) + 1`` and ``sx = x0 >> L``, the same for ``y``.
       TUSER fields with box width and height ``span + 1`` and start and error
       at 0.

The region needs no clamp to the level's image. A box inside the image has
``x0 + w <= W``, so ``(x0 >> L) + ceil(w / 2^L) <= ceil(W / 2^L)``.

A stage counts as free when either the level stage or the request register is
empty. Both are registers, so the decision to evict never depends on
``out_ready`` in the same cycle. The request holds its value while
``out_valid`` is high and ``out_ready`` is low.

Purge
^^^^^

While purge is high the window, the opening list, the loop, the flushing state
and both request stages are cleared, ``in_ready`` is low and ``out_valid`` is
low. Nothing is evicted. A box whose update would fall on or after the first
edge of the purge is dropped.

Busy
^^^^

``busy[c]`` is high while camera ``c`` has a valid entry, a box in the loop or a
request in either request stage. It is formed from registers only, with no
gap when a box moves from the box unit into the loop or a request moves to
fetch.

Clock gating
^^^^^^^^^^^^

Each entry has three gated clocks: the open fields, the corners (open or
fold) and the threshold (open or the union write). The per-entry compare
registers have one gate for the overlap step and one for the overlap rows,
which opens only for candidate entries. The input register, the four box
copies, the four box threshold copies, the fold flags, the select result, the
opening list, both stages of each area unit and each request stage have their
own gate. The valid and due flags, the write enables and the control state
run on the free clock because they are reset.
