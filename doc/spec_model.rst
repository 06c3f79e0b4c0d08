Reference model
---------------

The reference model (``model/rcg_model.py``) computes, from a register
setting and a list of detection words, every crop that the block sends, in
order, and the counters at the end. Pairing, projection and boxes come from
the projection model (``model/projection.py``). The model adds the merge
window, the level and region choice, the read bursts of each source row, the
tile buffer layout, the resampling and the TUSER packing, each as this
specification states them. All of it is integer arithmetic, so the model is
bit-exact wherever the block is.

The model has no notion of cycles. It applies to runs in which the age limit in
MERGE is 0 and the flush is written once, after every pair has been projected
(BOX_COUNT + REJECT_COUNT equals the number of pairs). The crop sequence is
then a function of the registers and the detections alone. Age eviction, a
flush during traffic, resets, read errors and backpressure are left to the
testbench, which checks each crop against this specification directly.

While it runs, the model asserts three properties of the tile buffer. No two
region words share one SRAM word. Every group of 4 or 8 adjacent output pixels
reads only words ``w`` and ``w + 1`` of rows ``yi`` and ``yi + 1``, which lie in
four different banks. No neighbour with a nonzero weight lies outside the
region. The bytes that follow a row's last pixel in its last word are left
unknown in the model, because no output pixel may depend on them.

Memory content
^^^^^^^^^^^^^^

The testbench's AXI4 memory answers every read with OKAY and returns, for the
byte at address ``A``::

    M(A) = ((A mod 2^32) x 0x9E3779B1 mod 2^32) >> 24

The model reads its source pixels through the same function.

Case files
^^^^^^^^^^

Each scenario is a folder ``tests/cases/NAME`` of five files, written for
``$readmemh``. Every line holds one word in lower-case hexadecimal, without
address marks or comments.

.. list-table::
   :header-rows: 1

   * - File
     - Digits
     - Contents
   * - ``regs.hex``
     - 11
     - Register writes ``{address[11:0], data[31:0]}`` in the order issued:
       for each camera P, IMG_SIZE, FOCAL, NEAR, LEVELS, then BASE_LO, BASE_HI
       and STRIDE of each stored level, then the class table, MERGE, FETCH,
       and CTRL with the camera enables last.
   * - ``det.hex``
     - 16
     - Detection words in the order sent.
   * - ``tuser.hex``
     - 19
     - TUSER of each crop in output order, as on beat 0 (start bit set).
       Beats 1 to 511 carry the same value with bit 0 clear.
   * - ``pixels.hex``
     - 16
     - ``crop_tdata`` of every beat, 512 lines per crop, in output order.
   * - ``counts.hex``
     - 8
     - Nine lines. DET_COUNT, PAIR_COUNT, REJECT_COUNT, BOX_COUNT, FOLD_COUNT,
       CROP_COUNT, REGION_ERR_COUNT and READ_ERR_COUNT after the last crop,
       then the number of pairs, which BOX_COUNT + REJECT_COUNT must reach
       before the flush is written.

A run writes ``regs.hex``, sends ``det.hex``, waits for the pair count of line
9, writes CMD bit 0 once, and compares the crops and the counters.
``python3 model/gen_cases.py`` writes the folders, and
``python3 model/check_model.py`` regenerates them into a temporary folder and
fails when any committed file differs.

Scenarios
^^^^^^^^^

Every scenario uses one vehicle rig, with all four cameras enabled and the
fold fraction F at 128. The radar sits at the front bumper, and its
coordinates are x forward, y left and z up.

.. list-table::
   :header-rows: 1

   * - Camera
     - Looks
     - Image
     - Levels
     - Focal length
     - Near plane
   * - 0
     - front, pitched 1.5 degrees down
     - 1920 x 1080
     - 6
     - 1200 px
     - 1.0 m
   * - 1
     - left, pitched 12 degrees down
     - 1280 x 800
     - 5
     - 640 px
     - 0.3 m
   * - 2
     - right, pitched 12 degrees down
     - 1280 x 800
     - 5
     - 640 px
     - 0.3 m
   * - 3
     - rear, level
     - 1280 x 720
     - 4
     - 700 px
     - 0.5 m

.. list-table::
   :header-rows: 1

   * - Scenario
     - Detections
     - Pairs
     - Crops
     - Output beats
     - Read beats
     - Contents
   * - workload
     - 30
     - 120
     - 25
     - 12,800
     - 5,051
     - All four cameras, source regions of at most 4,096 pixels, among them
       34 x 120 at byte offset 15 (480 read beats), 15 rows split at a 4 KB
       boundary, and 5 folds.
   * - boxes
     - 15
     - 60
     - 5
     - 2,560
     - 560
     - Two corners of the front image, each edge with a detection one step
       off it. Boxes of 1 x 1 and 2 x 9 pixels at 240 m and beyond. The near
       planes of the front and rear cameras, where the rear camera's rejected
       step lies exactly on the plane. A left-camera box over 4,096 pixels
       high, clamped to the whole image, and an oversize region at the rear
       camera's last level.
   * - merge
     - 22
     - 88
     - 19
     - 9,728
     - 3,186
     - Two 240 x 180 boxes 30 pixels apart whose 270 x 180 union takes level
       2. A fold into the oldest entry of a full window, which keeps its age.
       Three evictions of the oldest entries, then a box that folds into the
       youngest entry because its index is the lowest. The same pixels in two
       cameras, which never fold.

Against the floating-point projection, the fixed-point ``(u, v)`` stays within
0.033 pixel over the accepted pairs of the three scenarios. Three boxes differ
by one pixel, because their real coordinate or size lies within 0.02 pixel of
a rounding boundary, and two crops change with them. The expected data follows
the fixed-point model.
