Projection arithmetic
---------------------

The projection unit forms the three rows of ``P x [x y z 1]`` exactly, normalizes
the depth row to a mantissa and an exponent, takes the reciprocal of the mantissa
by a table seed and one Newton-Raphson step, and scales ``U``, ``V`` and the two
box sizes by that reciprocal. The word lengths below were fixed by running the
bit-exact model against the floating-point projection over the input range of
this section. ``project_fixed`` in ``model/projection.py`` is the reference for
every bit, and the RTL matches it exactly.

Formats
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Bits used by the datapath
   * - P[0][j], P[1][j], j = 0 to 2
     - signed Q17.14, pixels per meter
     - 27:6, range -8192 to 8192
   * - P[0][3], P[1][3]
     - signed Q17.14, pixels
     - 31:6
   * - P[2][j], j = 0 to 2
     - signed Q5.26, no unit
     - 27:6, range -2 to 2
   * - P[2][3]
     - signed Q5.26, meters
     - 31:6
   * - x, y, z
     - signed Q9.7, meters
     - all
   * - fx, fy
     - unsigned Q12.4, pixels
     - all
   * - class width and height
     - unsigned Q8.8, meters
     - all
   * - near plane
     - unsigned Q9.7, meters
     - all

The P registers store and read back all 32 bits. The datapath ignores bits
5:0 of every coefficient and bits 31:28 of columns 0 to 2. A
rotation column of rows 0 and 1 holds ``fx r0j + cx r2j``, which is below 5,800
in magnitude for any focal length and principal point on a 4,096-pixel image.

Arithmetic
^^^^^^^^^^

#. The row sums ``U``, ``V`` and ``D`` are exact 39-bit values with 15, 15 and
   27 fraction bits. Their magnitude is below 3 x 2^36 + 2^32, so no wider
   word is needed.
#. The pair is rejected when ``D <= NEAR x 2^20``. This compare is exact.
#. ``D`` is written as ``m x 2^e`` with ``e`` the position of its highest set
   bit and ``m`` truncated to 17 bits (16 fraction bits).
#. The seed ``t`` is read from a 256-entry table indexed by the 8 fraction bits
   below the highest set bit. Entry ``i`` is ``round(2^19 / (513 + 2i))``, the
   reciprocal at the middle of its interval, in 10 fraction bits.
#. One Newton-Raphson step gives ``r = t + t (1 - m t)``, with ``1 - m t``
   truncated to 17 fraction bits and the correction ``t (1 - m t)`` floored to
   17 fraction bits. ``|1 - m t|`` is at most 311 x 2^-17 over every mantissa,
   which the RTL relies on to keep only 10 bits of it.
#. ``U x 2^(17 - e)`` is floored to an 18-bit word with 5 fraction bits. A
   negative value, or one of 2^18 or more, means that the point is off the
   image. Then ``u = floor(Un x r / 2^22)``, and ``v`` the same way.
#. The class size times the focal length (32 bits, 12 fraction bits) is
   scaled by ``2^(19 - e)`` and floored to a 17-bit word with 4 fraction bits,
   which saturates the size to 4,096 when it overflows. The size is the product
   with ``r``, rounded half up at 21 fraction bits and clamped to 1 to 4,096.

Every other truncation is a floor. Because ``r`` differs from ``1 / m`` by up
to 2^-15.87 relative, a coordinate that falls within about 0.1 pixel of a pixel
boundary, the near plane or the image edge can land on the other side of it
than in the floating-point model.

Input range
^^^^^^^^^^^

The error figure below holds over this range, which covers the front, side and
rear cameras of a car and its radar.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
   * - image width
     - 320 to 4,096 pixels, height from half the width to the width
   * - horizontal field of view
     - 30 to 150 degrees, with fx below 4,095 pixels
   * - fy
     - within 2% of fx
   * - principal point
     - within 3% of the image centre
   * - camera rotation
     - any yaw, pitch and roll within 30 degrees
   * - camera centre
     - within 5 m of the radar
   * - near plane
     - 0.25 to 4 m
   * - depth
     - from the near plane to 256 m
   * - class size
     - 0.1 to 32 m

Accuracy
^^^^^^^^

The study ``python3 model/wordlength.py`` draws 400 cameras and 400 detections
for each over the input range, a quarter of them within two pixels of an image
edge and a third just beyond the near plane. The matrix is composed in floating
point and rounded to its registers, so the figure includes the coefficient
formats. The error is the distance between the fixed-point value before its
final floor or rounding and the floating-point value.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Worst error (pixels)
   * - u
     - 0.0709
   * - v
     - 0.0658
   * - box width
     - 0.0848
   * - box height
     - 0.0806

The figures are the largest errors of the study's one draw (seed 1), not a
bound over the input range. The same study on the draws of seeds 1 to 21
(``python3 model/wordlength.py --draws 21``) reaches 0.1553 pixel on ``u`` at
seed 17, for a point 3,940 pixels from the image's left edge at a depth of
0.256 m, just beyond a near plane of 0.25 m, and at most 0.0928 pixel on a box
size (seed 5, a box height). These draws leave 0.095 pixel against the 0.25
pixel requirement, but the formats do not: the camera below, inside the
input range, misses it (open item projection_accuracy).

.. list-table::
   :header-rows: 1

   * - Case
     - Value
   * - image, fx and fy codes
     - 4,096 x 4,096, 8818 and 8849
   * - principal point (pixels)
     - 2076.4481779922276, 2013.3999261391245
   * - yaw, pitch, roll (rad)
     - 2.307297824158632, 0.3158089263703722, -0.19641022742598152
   * - camera centre (m)
     - 2.9221815432968685, 2.855434516625323, -2.880468627932274
   * - NEAR, detection x, y, z (Q9.7 codes)
     - 32; 476, 461, -467
   * - depth, error on u
     - 0.25534 m, 0.2559 pixel

The datapath uses no coefficient bit below bit 6, so the rounding of the
coefficients enters U and D in proportion to the detection's coordinates
and is then divided by a depth just above the near plane. The reciprocal's relative error, checked over all
2^16 mantissas, is at most 2^-15.87. On the first draw, each word length one
bit shorter raises the worst error as follows.

.. list-table::
   :header-rows: 1

   * - Word length shortened by one bit
     - Worst error (pixels)
   * - coefficients (lowest used bit 7)
     - 0.153
   * - mantissa (16 bits)
     - 0.127
   * - seed index (7 bits)
     - 0.121
   * - seed (9 bits)
     - 0.098
   * - reciprocal (16 bits)
     - 0.138
   * - coordinate guard (4 bits)
     - 0.086
   * - size guard (3 bits)
     - 0.146

Pipeline
^^^^^^^^

The unit takes a pair at most every third cycle. Every multiplier recodes one
operand in radix-4 Booth digits and reduces the partial products with a tree of
3:2 compressors to a sum word and a carry word, which are registered. The
carry-propagate add follows in the next cycle. The three dot-product
multipliers, the other multipliers, the adders and the shifters each serve one
pair over at most three consecutive cycles, and the next pair reaches them
three cycles later. A stage register is read at most three cycles after it was
loaded, so the pair's camera, class and ID are copied into a new slot register
every three cycles. A pair takes 12 cycles from acceptance to the box register.

.. list-table::
   :header-rows: 1

   * - Cycle after acceptance
     - Work
   * - 0 to 2
     - carry-save products of the depth, u and v rows
   * - 1 to 3
     - row sums ``D``, ``U`` and ``V``
   * - 2
     - near-plane compare, exponent of ``D``, class width times fx
       (carry-save)
   * - 3
     - mantissa, class width times fx (add), class height times fy
       (carry-save)
   * - 4
     - seed lookup, class height times fy (add)
   * - 5
     - ``m t`` (carry-save), scaling of ``U``
   * - 6
     - ``m t`` (add), ``t (1 - m t)`` (carry-save), scaling of ``V`` and
       the width
   * - 7
     - reciprocal (add), scaling of the height
   * - 8
     - u and v times ``r`` (carry-save)
   * - 9
     - u and v (add), width and height times ``r`` (carry-save)
   * - 10
     - width and height (add), size rounding and clamps, off-image test
   * - 11
     - box corners, box register

In cycle 6 the error ``1 - m t`` is not negated. The unit forms
``t x ~low + t``, where ``low`` holds the ten bits of ``m t`` that define the
error, because the bound on ``|1 - m t|`` guarantees that ``~low + 1`` never
wraps. The rounding half of the size is added as one more row of the
carry-save tree in cycle 9.

Every stage register is clocked through an ``rcg_clock_gate`` that is enabled
in the cycles in which the register loads, and the whole pipeline stops
together while the box register holds a box that merge has not taken and
another box is due. No shared unit ever sees two pairs at once and no box is
lost. ``busy`` has a bit set for every camera with a pair in the pipeline or a
box in the box register. A purge clears every stage and the box register.
Pairs cleared from the stages are not counted. A box that a purge drops from
the box register or the merge loop was counted in PAIR_COUNT and is not counted
in BOX_COUNT, so PAIR_COUNT can exceed REJECT_COUNT + BOX_COUNT by up to three
after a purge.
