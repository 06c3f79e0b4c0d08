"""Word lengths of the projection datapath against the floating-point model.

The worst error is bounded from the formats over the input range of the
specification. Cameras and detections are also drawn over that range, the
matrix is composed in floating point and rounded to its registers, and the
bit-exact model is compared with the unrounded projection, together with two
pairs at the corner of the range. Run from the repository root:
python3 model/wordlength.py, or with --draws COUNT for the worst error of the
chosen formats on the draws of seeds 1 to COUNT.
"""

import math
import random
import sys

import numpy as np

import projection
from projection import FORMATS

REQUIREMENT = 0.25
CAMERAS = 400
PAIRS = 400

# input range
IMAGE = (320, 4096)
FIELD_OF_VIEW = (30.0, 150.0)
PITCH = 30.0
ROLL = 30.0
OFFSET = 5.0
NEAR = (0.25, 4.0)
FAR = 256.0
CLASS_SIZE = (0.1, 32.0)


def rotation(yaw, pitch, roll):
    cy, sy = math.cos(yaw), math.sin(yaw)
    cp, sp = math.cos(pitch), math.sin(pitch)
    cr, sr = math.cos(roll), math.sin(roll)
    forward = np.array([cp * cy, cp * sy, -sp])
    right = np.array([sy, -cy, 0.0])
    down = np.cross(forward, right)
    right, down = cr * right + sr * down, cr * down - sr * right
    return np.array([right, down, forward])


def random_camera(rng, index):
    while True:
        width = rng.randint(*IMAGE)
        height = rng.randint(max(IMAGE[0] // 2, width // 2), width)
        angle = math.radians(rng.uniform(*FIELD_OF_VIEW))
        fx = width / 2 / math.tan(angle / 2)
        fy = fx * rng.uniform(0.98, 1.02)
        if fx < 4095 and fy < 4095:
            break
    fx_code = round(fx * 16)
    fy_code = round(fy * 16)
    cx = width / 2 * rng.uniform(0.97, 1.03)
    cy = height / 2 * rng.uniform(0.97, 1.03)
    axes = rotation(rng.uniform(0, 2 * math.pi), math.radians(rng.uniform(-PITCH, PITCH)),
                    math.radians(rng.uniform(-ROLL, ROLL)))
    while True:
        centre = np.array([rng.uniform(-OFFSET, OFFSET) for _ in range(3)])
        if np.linalg.norm(centre) <= OFFSET:
            break
    intrinsics = np.array([[fx_code / 16, 0, cx], [0, fy_code / 16, cy], [0, 0, 1]])
    extrinsics = np.hstack([axes, (-axes @ centre)[:, None]])
    matrix = intrinsics @ extrinsics
    near = rng.uniform(*NEAR)
    registers = {"index": index, "p": projection.matrix_registers(matrix.tolist()),
                 "img_w": width, "img_h": height, "fx": fx_code, "fy": fy_code,
                 "near": round(near * 128)}
    geometry = {"matrix": matrix, "axes": axes, "centre": centre, "cx": cx, "cy": cy,
                "fx": fx_code / 16, "fy": fy_code / 16}
    return registers, geometry


def pick(rng, limit):
    # a quarter of the coordinates within two pixels of an image edge
    if rng.random() < 0.25:
        return rng.choice([rng.uniform(-2, 2), rng.uniform(limit - 2, limit + 2)])
    return rng.uniform(0, limit)


def random_detection(rng, cam, geometry):
    near = cam["near"] / 128
    while True:
        u = pick(rng, cam["img_w"])
        v = pick(rng, cam["img_h"])
        draw = rng.random()
        if draw < 0.3:
            depth = near * rng.uniform(1.0, 1.05)
        elif draw < 0.5:
            depth = rng.uniform(FAR / 2, FAR)
        else:
            depth = near * (FAR / near) ** rng.random()
        ray = np.array([(u - geometry["cx"]) / geometry["fx"], (v - geometry["cy"]) / geometry["fy"], 1.0])
        point = geometry["centre"] + geometry["axes"].T @ (ray * depth)
        code = [round(value * 128) for value in point]
        if all(-32768 <= value < 32768 for value in code):
            return {"x": code[0], "y": code[1], "z": code[2], "cls": rng.randrange(16), "id": 0}


def random_classes(rng):
    return [round(rng.uniform(*CLASS_SIZE) * 256) | round(rng.uniform(*CLASS_SIZE) * 256) << 16
            for _ in range(16)]


def draw(seed=1):
    rng = random.Random(seed)
    pairs = []
    for index in range(CAMERAS):
        cam, geometry = random_camera(rng, index % 4)
        classes = random_classes(rng)
        for _ in range(PAIRS):
            pairs.append((random_detection(rng, cam, geometry), cam, geometry, classes))
    return pairs


def corner_pairs(fmt):
    # a wide lens on a 4,096-pixel image, its centre 5 m from the radar, and a
    # detection just beyond a 0.25 m near plane near the right image edge
    pairs = []
    classes = [26 | 26 << 16] * 16
    fx_code, fy_code = 8818, 8849
    intrinsics = np.array([[fx_code / 16, 0, 2076.4481779922276], [0, fy_code / 16, 2013.3999261391245], [0, 0, 1]])
    axes = rotation(2.307297824158632, 0.3158089263703722, -0.19641022742598152)
    centre = np.array([2.9221815432968685, 2.855434516625323, -2.880468627932274])
    matrix = intrinsics @ np.hstack([axes, (-axes @ centre)[:, None]])
    cam = {"index": 0, "p": projection.matrix_registers(matrix.tolist(), fmt), "img_w": 4096, "img_h": 4096,
           "fx": fx_code, "fy": fy_code, "near": 32}
    geometry = {"matrix": matrix, "fx": fx_code / 16, "fy": fy_code / 16}
    pairs.append(({"x": 476, "y": 461, "z": -467, "cls": 0, "id": 0}, cam, geometry, classes))

    # registers written at full precision, against the projection of those same values
    registers = [0x01f6ba00, 0x0079f63f, 0x003901bf, 0xfc68f440, 0x01cf3bbe, 0x00f1d2f1,
                 0xff9fb572, 0xfc738727, 0x0379b83f, 0x01f40b40, 0x00534080, 0xfca4a83f]
    fx_code, fy_code = 9020, 8920
    values = [projection.signed(value, 32) for value in registers]
    matrix = np.array([[values[4 * row + column] / (1 << projection.coefficient_point(row)) for column in range(4)]
                       for row in range(3)])
    cam = {"index": 0, "p": registers, "img_w": 4096, "img_h": 4096, "fx": fx_code, "fy": fy_code, "near": 32}
    geometry = {"matrix": matrix, "fx": fx_code / 16, "fy": fy_code / 16}
    pairs.append(({"x": 464, "y": -464, "z": -447, "cls": 0, "id": 0}, cam, geometry, classes))
    return pairs


def worst_error(pairs, fmt, seed):
    worst = {"u": 0.0, "v": 0.0, "w": 0.0, "h": 0.0}
    for det, cam, geometry, classes in pairs:
        terms = projection.fixed_terms(det, cam, classes, fmt, seed)
        point = np.array([det["x"], det["y"], det["z"]]) / 128
        exact = geometry["matrix"] @ np.append(point, 1.0)
        depth = exact[2]
        if terms["behind"] or depth <= cam["near"] / 128:
            continue
        for name, full, value in (("u", terms["u_full"], exact[0] / depth), ("v", terms["v_full"], exact[1] / depth)):
            if full is not None:
                worst[name] = max(worst[name], abs(full / (1 << terms["coord_frac"]) - value))
        if terms["off_image"]:
            continue
        size = classes[det["cls"]]
        for name, full, value in (("w", terms["w_full"], (size & 0xFFFF) / 256 * geometry["fx"] / depth),
                                  ("h", terms["h_full"], (size >> 16) / 256 * geometry["fy"] / depth)):
            if full is not None and value < projection.SIZE_LIMIT:
                worst[name] = max(worst[name], abs(full / (1 << terms["size_frac"]) - value))
    return worst


def reciprocal_error(fmt, seed):
    # every mantissa: worst relative error of r against 1/m, and the largest r
    below, above, largest, error = reciprocal_extremes(fmt, seed)
    return max(below, above), largest, error


def reciprocal_extremes(fmt, seed):
    # every mantissa: how far r m falls below and rises above 1
    frac = fmt.mantissa - 1
    mantissa = np.arange(1 << frac, 1 << frac + 1, dtype=np.int64)
    index = (mantissa >> (frac - fmt.seed_index)) & ((1 << fmt.seed_index) - 1)
    first = np.array(seed, dtype=np.int64)[index]
    error_frac = fmt.recip + fmt.error_guard
    product = (mantissa * first) >> (frac + fmt.seed - error_frac)
    error = (1 << error_frac) - product
    recip = (first << (fmt.recip - fmt.seed)) + ((first * error) >> (fmt.seed + fmt.error_guard))
    relative = recip / (1 << fmt.recip) * (mantissa / (1 << frac)) - 1
    check = projection.reciprocal(int(mantissa[12345]), fmt, seed)
    assert check == recip[12345]
    return max(0.0, -relative.min()), max(0.0, relative.max()), int(recip.max()), int(np.abs(error).max())


def error_bound(fmt, seed):
    """Worst error of u, v and the box sizes over the input range, from the formats.

    Returns the bound and its terms in pixels.
    """
    # (|x| + |y| + |z| + 1) / depth for a point on the image, from the camera
    # centre's offset and the widest ray of a 150 degree lens
    slope = 1.03 * math.tan(math.radians(FIELD_OF_VIEW[1]) / 2)
    ray = math.sqrt(1 + slope ** 2 + (slope / 0.98) ** 2)
    spread = (1 + math.sqrt(3) * OFFSET) / NEAR[0] + math.sqrt(3) * ray

    # a coefficient is off by half a used step once rounded, or by the unused bits it carries
    def step(point):
        return 2.0 ** (fmt.coef_low - point) * max(0.5, 1 - 2.0 ** -fmt.coef_low)

    limit = projection.COORD_LIMIT
    coefficient_uv = (step(fmt.uv_point) + limit * step(fmt.depth_point)) * spread
    coefficient_size = limit * step(fmt.depth_point) * spread
    below, above, largest, error = reciprocal_extremes(fmt, seed)
    mantissa = 2.0 ** -(fmt.mantissa - 1)
    terms = {
        "coefficients (u, v)": coefficient_uv,
        "coefficients (size)": coefficient_size,
        "mantissa": limit * mantissa / (1 - mantissa),
        "reciprocal below": limit * below,
        "reciprocal above": limit * above,
        "coordinate floor": 2.0 ** -fmt.coord_guard,
        "size floor": 2.0 ** -fmt.size_guard,
    }
    rises = terms["mantissa"] + terms["reciprocal above"]
    falls = terms["reciprocal below"]
    coordinate = max(rises, falls + terms["coordinate floor"]) + coefficient_uv
    size = max(rises, falls + terms["size floor"]) + coefficient_size
    return max(coordinate, size), terms


def evaluate(pairs, fmt):
    seed = projection.seed_table(fmt)
    relative, largest, error = reciprocal_error(fmt, seed)
    worst = worst_error(pairs, fmt, seed)
    bound, terms = error_bound(fmt, seed)
    return worst, relative, largest, error, bound, terms


def report(label, result):
    worst, relative, largest, error, bound, terms = result
    figure = max(worst.values())
    print(f"{label:<28} u {worst['u']:.4f}  v {worst['v']:.4f}  w {worst['w']:.4f}  h {worst['h']:.4f}"
          f"  recip {math.log2(relative):6.2f}  worst {figure:.4f}  bound {bound:.4f} px")
    if figure > bound:
        sys.exit(f"{label}: error {figure:.4f} px above the bound {bound:.4f} px")
    return figure


def draws(count):
    # the chosen formats on the draws of seeds 1 to count
    largest = 0.0
    for seed in range(1, count + 1):
        largest = max(largest, report(f"draw {seed}", evaluate(draw(seed), FORMATS)))
    print(f"worst error over {count} draws {largest:.4f} px against {REQUIREMENT} px")
    if largest >= REQUIREMENT:
        sys.exit("requirement missed")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--draws":
        draws(int(sys.argv[2]))
        return
    if len(sys.argv) != 1:
        sys.exit("usage: python3 model/wordlength.py [--draws COUNT]")
    pairs = draw()
    print(f"{len(pairs)} pairs over {CAMERAS} cameras")
    result = evaluate(pairs, FORMATS)
    worst, relative, largest, error, bound, terms = result
    figure = report("chosen", result)
    if largest >> FORMATS.recip:
        sys.exit("reciprocal reaches 1.0 and overflows its word")
    # the RTL keeps ten bits of 1 - m t
    if error >= 1 << 9:
        sys.exit("1 - m t needs more than ten bits")
    print(f"largest reciprocal {largest:#x}, largest |1 - m t| {error:#x}")
    for name, value in terms.items():
        print(f"  {name:<24} {value:.4f} px")

    # the corner of the input range
    corner = report("corner pairs", evaluate(corner_pairs(FORMATS), FORMATS))

    # each word length one bit shorter
    shorter = [("coef_low", 1), ("mantissa", -1), ("seed_index", -1), ("seed", -1), ("recip", -1),
               ("coord_guard", -1), ("size_guard", -1)]
    for name, step in shorter:
        fmt = FORMATS._replace(**{name: getattr(FORMATS, name) + step})
        report(f"{name} {getattr(fmt, name)}", evaluate(pairs, fmt))

    print(f"worst error {figure:.4f} px drawn, {corner:.4f} px at the corner, bound {bound:.4f} px,"
          f" margin {REQUIREMENT - bound:.4f} px against {REQUIREMENT} px")
    if max(figure, corner, bound) >= REQUIREMENT:
        sys.exit("requirement missed")


if __name__ == "__main__":
    main()
