Projection arithmetic
---------------------

The projection unit forms the three rows of ``P x [x y z 1]`` exactly, normalizes
the depth row to a mantissa and an exponent, takes the reciprocal of the mantissa
by a table seed and one Newton-Raphson step, and scales ``U``, ``V`` and the two
box sizes by that reciprocal. The word lengths below were fixed by bounding the
error that each format adds over the input range of this section, and the
bit-exact model is checked against that bound. ``project_fixed`` in
``model/projection.py`` is the reference for every bit, and the RTL matches it
exactly.

Formats
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Bits used by the datapath
   * - P[0][j], P[1][j], j = 0 to 2
     - signed Q17.14, pixels per meter
     - 27:0, range -8192 to 8192
   * - P[0][3], P[1][3]
     - signed Q17.14, pixels
     - 31:0
   * - P[2][j], j = 0 to 2
     - signed Q5.26, no unit
     - 27:0, range -2 to 2
   * - P[2][3]
     - signed Q5.26, meters
     - 31:0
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
31:28 of columns 0 to 2, and firmware must round the composed matrix to the
nearest code of each register. A rotation column of rows 0 and 1 holds ``fx r0j + cx r2j``, which is below 5,800
in magnitude for any focal length and principal point on a 4,096-pixel image.

Arithmetic
^^^^^^^^^^

#. The row sums ``U``, ``V`` and ``D`` are exact 45-bit values with 21, 21 and
   33 fraction bits. Their magnitude is below 3 x 2^42 + 2^38, so no wider
   word is needed.
#. The pair is rejected when ``D <= NEAR x 2^26``. This compare is exact.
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
   scaled by ``2^(26 - e)`` and floored to an 18-bit word with 5 fraction bits,
   which saturates the size to 4,096 when it overflows. The size is the product
   with ``r``, rounded half up at 22 fraction bits and clamped to 1 to 4,096.

Every other truncation is a floor. Because ``r`` differs from ``1 / m`` by up
to 2^-15.87 relative, a coordinate that falls within about 0.1 pixel of a pixel
boundary, the near plane or the image edge can land on the other side of it
than in the floating-point model.

Input range
^^^^^^^^^^^

The error bound below holds over this range, which covers the front, side and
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

The error is the distance between the fixed-point value before its final floor
or rounding and the floating-point value. The matrix is composed in floating
point and rounded to its registers, so the error includes the coefficient
formats. Over the input range, for a pair that lands on the image, each step of
the arithmetic moves ``u``, ``v`` or a box size by at most the amount below.
The largest value of ``u``, ``v`` or a size is taken as 4,096.

.. list-table::
   :header-rows: 1

   * - Step
     - Direction
     - Largest change (pixels)
   * - coefficient rounding, ``u`` and ``v``
     - either
     - 0.0029
   * - coefficient rounding, sizes
     - either
     - 0.0015
   * - mantissa truncation
     - up
     - 0.0625
   * - reciprocal
     - down
     - 0.0685
   * - reciprocal
     - up
     - 0.0312
   * - floor of the scaled coordinate or size
     - down
     - 0.0312

A rounded coefficient is off by at most 2^-15 (rows 0 and 1) or 2^-27 (row 2).
That error enters ``U`` and ``D`` in proportion to ``|x| + |y| + |z| + 1`` and
is divided by ``D``, and the error of ``D`` is also multiplied by ``u``. The
camera centre lies within 5 m of the radar, and a ray through the image is at
most 5.58 times as long as its depth (a 150 degree field of view, the principal
point 3% off centre and ``fy`` 2% below ``fx``). So
``(|x| + |y| + |z| + 1) / D`` is at most ``(1 + 5 sqrt(3)) / 0.25 + 5.58
sqrt(3) = 48.3`` at the nearest plane, which gives the first two rows. The
mantissa is truncated by less than 2^-16 of itself, which raises the result by
at most 2^-16 of it. Over all 2^16 mantissas, ``r m`` lies between
``1 - 2^-15.87`` and ``1 + 2^-17.0``. The floor before the last multiply
removes less than 2^-5 of the scaled value, and ``r`` is below 1.

The steps that raise a value add up to 0.0967 pixel and those that lower it to
0.1027 pixel, coefficient rounding included. The worst error of ``u``, ``v`` and
the box sizes over the input range is therefore 0.103 pixel, which leaves a
margin of 0.147 pixel against the 0.25 pixel requirement. For matrix registers
written directly, against the floating-point projection of those register
values, the coefficient rows are zero and the bound is 0.0997 pixel.

``python3 model/wordlength.py`` computes this bound from the formats, checks
the reciprocal over every mantissa, and compares the bit-exact model with the
floating-point projection on 400 cameras with 400 detections each, drawn over
the input range (a quarter within two pixels of an image edge and a third just
beyond the near plane), and on two pairs at the corner of the range. It fails
when any error exceeds the bound or the bound reaches 0.25 pixel. With each word
length one bit shorter, the bound becomes the following.

.. list-table::
   :header-rows: 1

   * - Word length shortened by one bit
     - Bound (pixels)
   * - coefficients (lowest used bit 1)
     - 0.106
   * - mantissa (16 bits)
     - 0.159
   * - seed index (7 bits)
     - 0.131
   * - seed (9 bits)
     - 0.120
   * - reciprocal (16 bits)
     - 0.158
   * - coordinate guard (4 bits)
     - 0.134
   * - size guard (4 bits)
     - 0.133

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
