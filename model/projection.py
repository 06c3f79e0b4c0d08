"""Pairing, projection and box arithmetic of rcg.

project_fixed is bit-exact with rtl/rcg_project.sv and project_float is the
floating-point reference. Both take a detection (x, y, z as signed Q9.7
integers, cls, id), a camera's registers as integers (index, p[12] in row
order, img_w, img_h, fx, fy, near) and the class table (CLASS_SIZE register
values), and return a level-0 box (cam, cls, id, x0, y0, x1, y1) or None when
the pair is rejected.
"""

import math
from collections import namedtuple

Formats = namedtuple("Formats", [
    "uv_point", "depth_point", "coef_top", "coef_low",
    "mantissa", "seed_index", "seed", "recip", "error_guard",
    "coord_guard", "size_guard",
])

# binary points of the P rows and the register bits that the datapath uses:
# coef_top:coef_low for columns 0 to 2, 31:coef_low for column 3
FORMATS = Formats(
    uv_point=14, depth_point=26, coef_top=27, coef_low=0,
    mantissa=17, seed_index=8, seed=10, recip=17, error_guard=0,
    coord_guard=5, size_guard=5,
)

DET_POINT = 7
COORD_LIMIT = 4096
SIZE_LIMIT = 4096


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_detection(word):
    return {"x": signed(word, 16), "y": signed(word >> 16, 16), "z": signed(word >> 32, 16),
            "cls": word >> 48 & 0xF, "id": word >> 52 & 0xFFF}


def coefficient_point(row, fmt=FORMATS):
    return fmt.depth_point if row == 2 else fmt.uv_point


def matrix_registers(matrix, fmt=FORMATS):
    """Round a real 3x4 matrix to the register format, unused bits zero."""
    registers = []
    for row in range(3):
        for column, value in enumerate(matrix[row]):
            top = 31 if column == 3 else fmt.coef_top
            code = round(value * (1 << coefficient_point(row, fmt) - fmt.coef_low))
            limit = 1 << top - fmt.coef_low
            if not -limit <= code < limit:
                raise ValueError(f"P[{row}][{column}] = {value} is outside the register range")
            registers.append((code << fmt.coef_low) & 0xFFFF_FFFF)
    return registers


def seed_table(fmt=FORMATS):
    # midpoint of each interval of the mantissa, so the seed error is balanced
    count = 1 << fmt.seed_index
    return [round((1 << fmt.seed) / (1 + (index + 0.5) / count)) for index in range(count)]


SEED = seed_table()


def _operands(det, cam, classes):
    point = [signed(det["x"], 16), signed(det["y"], 16), signed(det["z"], 16)]
    p = [signed(value, 32) for value in cam["p"]]
    size = classes[det["cls"]]
    return point, p, size & 0xFFFF, size >> 16 & 0xFFFF


def _box(det, cam, u, v, width, height):
    left = u - width // 2
    top = v - height // 2
    return (cam["index"], det["cls"], det["id"],
            max(0, left), max(0, top),
            min(cam["img_w"] - 1, left + width - 1), min(cam["img_h"] - 1, top + height - 1))


def project_float(det, cam, classes):
    point, p, size_w, size_h = _operands(det, cam, classes)
    x, y, z = (value / (1 << DET_POINT) for value in point)
    rows = []
    for row in range(3):
        scale = 1 << coefficient_point(row)
        rows.append((p[4 * row] * x + p[4 * row + 1] * y + p[4 * row + 2] * z + p[4 * row + 3]) / scale)
    depth = rows[2]
    if depth <= cam["near"] / (1 << DET_POINT):
        return None
    u = math.floor(rows[0] / depth)
    v = math.floor(rows[1] / depth)
    if not (0 <= u < cam["img_w"] and 0 <= v < cam["img_h"]):
        return None
    width = math.floor(size_w / 256 * cam["fx"] / 16 / depth + 0.5)
    height = math.floor(size_h / 256 * cam["fy"] / 16 / depth + 0.5)
    width = max(1, min(SIZE_LIMIT, width))
    height = max(1, min(SIZE_LIMIT, height))
    return _box(det, cam, u, v, width, height)


def reciprocal(mantissa, fmt=FORMATS, seed=None):
    """1/m for a mantissa 1 <= m < 2 with fmt.mantissa - 1 fraction bits.

    Returns r close to 1/m with fmt.recip fraction bits.
    """
    seed = SEED if seed is None else seed
    frac = fmt.mantissa - 1
    index = mantissa >> (frac - fmt.seed_index) & ((1 << fmt.seed_index) - 1)
    first = seed[index]

    # one Newton-Raphson step written as r = t + t * (1 - m * t)
    error_frac = fmt.recip + fmt.error_guard
    product = mantissa * first >> (frac + fmt.seed - error_frac)
    error = (1 << error_frac) - product
    correction = first * error >> (fmt.seed + fmt.error_guard)
    return (first << fmt.recip - fmt.seed) + correction


def _scale(value, shift, guard):
    # value * 2^-shift, floored, or None when negative or not below 2^(13 + guard)
    scaled = value << -shift if shift < 0 else value >> shift
    if scaled < 0 or scaled >> (12 + guard + 1):
        return None
    return scaled


def fixed_terms(det, cam, classes, fmt=FORMATS, seed=None):
    """Every intermediate word of the datapath, for the RTL testbench and the study."""
    point, p, size_w, size_h = _operands(det, cam, classes)
    terms = {}

    # dot products on the used coefficient bits
    rows = []
    for row in range(3):
        coefficient = [signed(value >> fmt.coef_low, fmt.coef_top + 1 - fmt.coef_low)
                       for value in p[4 * row:4 * row + 3]]
        offset = p[4 * row + 3] >> fmt.coef_low
        rows.append(sum(c * x for c, x in zip(coefficient, point)) + (offset << DET_POINT))
    uv_frac = fmt.uv_point - fmt.coef_low + DET_POINT
    depth_frac = fmt.depth_point - fmt.coef_low + DET_POINT
    terms["u_sum"], terms["v_sum"], terms["depth"] = rows

    # near plane
    depth = rows[2]
    terms["behind"] = depth <= cam["near"] << (depth_frac - DET_POINT)
    if terms["behind"]:
        return terms

    # normalize the depth: depth = m * 2^exponent, 1 <= m < 2
    exponent = depth.bit_length() - 1
    top = fmt.mantissa - 1
    mantissa = depth << (top - exponent) if exponent < top else depth >> (exponent - top)
    terms["exponent"] = exponent
    terms["mantissa"] = mantissa

    recip = reciprocal(mantissa, fmt, seed)
    terms["recip"] = recip

    # u * m and v * m with coord_guard fraction bits, then one multiply each
    coord_shift = exponent - (depth_frac - uv_frac + fmt.coord_guard)
    scaled_u = _scale(rows[0], coord_shift, fmt.coord_guard)
    scaled_v = _scale(rows[1], coord_shift, fmt.coord_guard)
    coord_frac = fmt.coord_guard + fmt.recip
    u = None if scaled_u is None else scaled_u * recip
    v = None if scaled_v is None else scaled_v * recip
    terms["u_full"] = u
    terms["v_full"] = v
    terms["coord_frac"] = coord_frac
    u = None if u is None else u >> coord_frac
    v = None if v is None else v >> coord_frac
    terms["off_image"] = u is None or v is None or u >= cam["img_w"] or v >= cam["img_h"]
    if terms["off_image"]:
        return terms
    terms["u"] = u
    terms["v"] = v

    # box size: class size (Q8.8) times focal length (Q12.4) times 1/depth
    size_frac = fmt.size_guard + fmt.recip
    size_shift = exponent - (depth_frac - 12 + fmt.size_guard)
    sizes = []
    for size, focal in ((size_w, cam["fx"]), (size_h, cam["fy"])):
        scaled = _scale(size * focal, size_shift, fmt.size_guard)
        if scaled is None:
            sizes.append((None, SIZE_LIMIT))
            continue
        full = scaled * recip
        sizes.append((full, max(1, min(SIZE_LIMIT, (full + (1 << size_frac - 1)) >> size_frac))))
    (terms["w_full"], terms["w"]), (terms["h_full"], terms["h"]) = sizes
    terms["size_frac"] = size_frac
    return terms


def project_fixed(det, cam, classes):
    terms = fixed_terms(det, cam, classes)
    if terms["behind"] or terms["off_image"]:
        return None
    return _box(det, cam, terms["u"], terms["v"], terms["w"], terms["h"])
