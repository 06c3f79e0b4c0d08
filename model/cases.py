import itertools
import math

import projection
import rcg_model

Q7 = 128
Q8 = 256
Q4 = 16

# vehicle rig in radar coordinates: x forward, y left, z up, origin at the radar
RIG = (
    {"position": (-1.9, 0.0, 0.85), "yaw": 0.0, "pitch": 1.5, "size": (1920, 1080),
     "focal": 1200, "near": 1.0, "levels": 6, "base": 0x00_8000_0000},
    {"position": (-2.4, 0.95, 0.5), "yaw": 90.0, "pitch": 12.0, "size": (1280, 800),
     "focal": 640, "near": 0.3, "levels": 5, "base": 0x00_8400_0000},
    {"position": (-2.4, -0.95, 0.5), "yaw": -90.0, "pitch": 12.0, "size": (1280, 800),
     "focal": 640, "near": 0.3, "levels": 5, "base": 0x01_4000_0000},
    {"position": (-4.625, 0.0, 0.5), "yaw": 180.0, "pitch": 0.0, "size": (1280, 720),
     "focal": 700, "near": 0.5, "levels": 4, "base": 0x00_8800_0000},
)

CLASSES = {
    "car": (0, 2.00, 1.50),
    "pedestrian": (1, 0.50, 1.75),
    "cyclist": (2, 0.70, 1.70),
    "truck": (3, 2.50, 3.50),
    "motorcycle": (4, 0.80, 1.40),
    "pole": (5, 0.10, 0.30),
    "sign": (6, 0.80, 0.60),
    "debris": (7, 0.30, 0.20),
}


# camera geometry

def axes(rig):
    yaw = math.radians(rig["yaw"])
    pitch = math.radians(rig["pitch"])
    forward = (math.cos(pitch) * math.cos(yaw), math.cos(pitch) * math.sin(yaw), -math.sin(pitch))
    right = (math.sin(yaw), -math.cos(yaw), 0.0)
    down = (forward[1] * right[2] - forward[2] * right[1],
            forward[2] * right[0] - forward[0] * right[2],
            forward[0] * right[1] - forward[1] * right[0])
    return right, down, forward


def composed_matrix(rig):
    width, height = rig["size"]
    intrinsics = ((rig["focal"], 0.0, width / 2), (0.0, rig["focal"], height / 2), (0.0, 0.0, 1.0))
    rotation = axes(rig)
    translation = [-sum(row[k] * rig["position"][k] for k in range(3)) for row in rotation]
    extrinsics = [list(rotation[r]) + [translation[r]] for r in range(3)]
    return [[sum(intrinsics[r][k] * extrinsics[k][j] for k in range(3)) for j in range(4)] for r in range(3)]


def level_layout(rig):
    width, height = rig["size"]
    base = rig["base"]
    bases = []
    strides = []
    for level in range(rig["levels"]):
        stride = -(-rcg_model.ceil_shift(width, level) // 64) * 64
        bases.append(base)
        strides.append(stride)
        base += -(-stride * rcg_model.ceil_shift(height, level) // 4096) * 4096
    return bases + [0] * (rcg_model.LEVELS - rig["levels"]), strides + [0] * (rcg_model.LEVELS - rig["levels"])


def camera_registers(index, rig):
    width, height = rig["size"]
    bases, strides = level_layout(rig)
    return {"index": index,
            "p": projection.matrix_registers(composed_matrix(rig)),
            "img_w": width,
            "img_h": height,
            "fx": rig["focal"] * Q4,
            "fy": rig["focal"] * Q4,
            "near": round(rig["near"] * Q7),
            "levels": rig["levels"],
            "base": bases,
            "stride": strides}


def class_table():
    table = [0] * 16
    for index, width, height in CLASSES.values():
        table[index] = round(width * Q8) | round(height * Q8) << 16
    return table


# detections

def place(point, name):
    x, y, z = (round(value * Q7) for value in point)
    return {"x": x, "y": y, "z": z, "cls": CLASSES[name][0], "id": 0}


def aim(rig, u, v, depth):
    width, height = rig["size"]
    right, down, forward = axes(rig)
    lateral = (u + 0.5 - width / 2) * depth / rig["focal"]
    vertical = (v + 0.5 - height / 2) * depth / rig["focal"]
    return tuple(rig["position"][k] + lateral * right[k] + vertical * down[k] + depth * forward[k]
                 for k in range(3))


def aimed(scenario, index, u, v, depth, name, accept, reach=4):
    # walk outwards from the aimed point in Q9.7 steps until the fixed-point box is the wanted one
    det = place(aim(RIG[index], u, v, depth), name)
    steps = sorted(itertools.product(range(-reach, reach + 1), repeat=3), key=lambda step: sum(map(abs, step)))
    for dx, dy, dz in steps:
        trial = dict(det, x=det["x"] + dx, y=det["y"] + dy, z=det["z"] + dz)
        if accept(projection.project_fixed(trial, scenario["cameras"][index], scenario["classes"])):
            return trial
    raise ValueError(f"no detection near pixel ({u}, {v}) of camera {index} gives the wanted box")


def scan(scenario, index, det, axis, sign, limit=2048):
    # step one LSB at a time along one radar axis until the pair is rejected
    cam = scenario["cameras"][index]
    key = "xyz"[axis]
    previous = det
    for step in range(1, limit):
        trial = dict(det, **{key: det[key] + sign * step})
        if projection.project_fixed(trial, cam, scenario["classes"]) is None:
            return previous, trial
        previous = trial
    raise ValueError(f"no rejection within {limit} steps of {det}")


def append(scenario, *dets):
    for det in dets:
        scenario["detections"].append(dict(det, id=scenario["next_id"]))
        scenario["next_id"] += 1


def add(scenario, point, name):
    append(scenario, place(point, name))


def any_box(box):
    return box is not None


def box_size(box):
    return box[5] - box[3] + 1, box[6] - box[4] + 1


def new_scenario(first_id):
    return {"cameras": {index: camera_registers(index, rig) for index, rig in enumerate(RIG)},
            "classes": class_table(),
            "classes_written": sorted(index for index, width, height in CLASSES.values()),
            "fold_fraction": 128,
            "age_limit": 0,
            "ar_lead": 64,
            "enable": 0xF,
            "detections": [],
            "next_id": first_id}


def box_centre(box):
    # inverse of the box rule, valid while the box is not clipped
    width, height = box_size(box)
    return box[3] + width // 2, box[4] + height // 2


# scenarios

def workload():
    scenario = new_scenario(0x100)

    # front traffic ahead
    add(scenario, (42.0, 1.6, 0.3), "car")
    add(scenario, (55.0, -3.4, 0.3), "car")
    add(scenario, (40.0, 5.2, 0.4), "pedestrian")
    add(scenario, (63.0, 0.2, 1.2), "truck")

    # pedestrian region of 34 x 120 pixels starting at byte 15 of a word
    def offset_15(box):
        return box is not None and box_size(box) == (34, 120) and box[3] % 16 == 15
    append(scenario, aimed(scenario, 0, 592, 560, 17.5, "pedestrian", offset_15))

    add(scenario, (28.0, -6.0, 0.5), "cyclist")
    add(scenario, (28.0, -6.3, 0.5), "cyclist")
    add(scenario, (46.0, -1.5, 0.3), "car")
    add(scenario, (46.0, -1.8, 0.3), "car")

    # left and right sides
    add(scenario, (-3.0, 7.5, 0.4), "pedestrian")
    add(scenario, (-8.0, 19.0, 0.3), "car")
    add(scenario, (-1.0, -7.0, 0.4), "pedestrian")
    add(scenario, (-6.0, -21.0, 0.3), "car")
    add(scenario, (-2.0, 13.5, 0.2), "motorcycle")
    add(scenario, (-0.5, -13.0, 0.2), "motorcycle")

    # traffic behind
    add(scenario, (-30.0, 0.3, 0.3), "car")
    add(scenario, (-18.0, 3.5, 0.4), "pedestrian")
    add(scenario, (-45.0, -3.2, 1.2), "truck")
    add(scenario, (-30.0, 0.5, 0.3), "car")

    # more ahead, some close pairs that fold
    add(scenario, (70.0, 3.8, 0.3), "car")
    add(scenario, (22.0, 2.5, 0.5), "pedestrian")
    add(scenario, (22.2, 2.7, 0.5), "pedestrian")
    add(scenario, (36.0, -9.0, 0.4), "motorcycle")
    add(scenario, (80.0, -2.0, 1.2), "truck")
    add(scenario, (30.0, 8.0, 2.8), "sign")
    add(scenario, (-7.0, 9.0, 0.4), "cyclist")
    add(scenario, (-5.0, -8.5, 0.4), "cyclist")
    add(scenario, (-25.0, -4.0, 0.3), "motorcycle")
    add(scenario, (60.0, -7.5, 0.3), "car")
    add(scenario, (-14.0, -24.0, 0.3), "car")
    return scenario


def boxes():
    scenario = new_scenario(0x200)
    front_w, front_h = RIG[0]["size"]

    # front image corners, each edge with its neighbour one step off the image
    for u, v, sign, name in ((3, 3, 1, "sign"), (front_w - 4, front_h - 4, -1, "debris")):
        corner = aimed(scenario, 0, u, v, 12.0, name, any_box)
        inside, outside = scan(scenario, 0, corner, 1, sign)
        append(scenario, inside, outside)
        inside, outside = scan(scenario, 0, corner, 2, sign)
        append(scenario, inside, outside)

    # distant objects of one or two pixels
    add(scenario, (250.0, -20.0, 0.0), "pole")
    add(scenario, (240.0, 12.0, 0.4), "pedestrian")

    # rear near plane: the first step rejected is at the plane, and the huge box before it is oversize
    inside, outside = scan(scenario, 3, place((-5.5, 0.0, 0.5), "truck"), 0, 1)
    append(scenario, outside, inside)

    # huge box in the left camera, clamped to the image
    append(scenario, aimed(scenario, 1, 640, 400, 0.45, "truck", any_box))

    # front near plane
    inside, outside = scan(scenario, 0, place((-0.6, 0.0, 0.85), "pole"), 0, -1)
    append(scenario, outside, inside)
    return scenario


def merge():
    scenario = new_scenario(0x300)

    def car(u, v, depth):
        def accept(box):
            return box is not None and box_size(box) == (240, 180) and box_centre(box) == (u, v)
        append(scenario, aimed(scenario, 0, u, v, depth, "car", accept))

    # two 240 x 180 boxes 30 pixels apart, whose union needs level 2
    car(700, 560, 10.0)
    car(730, 560, 10.0)

    # the same pixels in the left camera, which must not fold
    def near_pixels(box):
        return (box is not None and box_size(box) == (240, 180)
                and max(abs(a - b) for a, b in zip(box_centre(box), (700, 560))) <= 2)
    append(scenario, aimed(scenario, 1, 700, 560, 5.33, "car", near_pixels))

    # fill the window with distant pedestrians and one car
    for column in range(13):
        append(scenario, aimed(scenario, 0, 90 + 110 * column, 380, 40.0, "pedestrian", any_box))
    append(scenario, aimed(scenario, 0, 1500, 800, 40.0, "car", any_box))

    # a fold into the oldest entry, which keeps its age
    car(715, 560, 10.0)

    # three new boxes evict the three oldest entries
    append(scenario, aimed(scenario, 0, 1540, 800, 40.0, "car", any_box))
    append(scenario, aimed(scenario, 2, 640, 420, 12.0, "pedestrian", any_box))
    append(scenario, aimed(scenario, 3, 640, 360, 20.0, "car", any_box))

    # overlaps the young entry at index 0 and an older one, and must go to index 0
    append(scenario, aimed(scenario, 0, 1520, 800, 40.0, "car", any_box))
    return scenario


SCENARIOS = {"workload": workload, "boxes": boxes, "merge": merge}


# checks that each scenario still holds what it was written for

def require(condition, text):
    if not condition:
        raise ValueError(text)


def confirm(name, scenario, result):
    requests = [crop.request for crop in result.crops]
    sizes = [(request.box.x1 - request.box.x0 + 1, request.box.y1 - request.box.y0 + 1) for request in requests]

    if name == "workload":
        require({request.box.cam for request in requests} == set(range(4)), "workload misses a camera")
        require(all(request.src_w * request.src_h <= 4096 for request in requests), "region over 4,096 pixels")

        def at_offset_15(request):
            cam = scenario["cameras"][request.box.cam]
            return all(rcg_model.row_address(request, cam, row) % 16 == 15 for row in range(request.src_h))

        require(any((request.src_w, request.src_h) == (34, 120) and at_offset_15(request) for request in requests),
                "no 34 x 120 region at offset 15")
        require(any(len(crop.bursts) > crop.request.src_h for crop in result.crops), "no row crosses 4 KB")
        require(result.counts["fold"] > 0, "nothing folds")

    if name == "boxes":
        terms = [projection.fixed_terms(det, scenario["cameras"][index], scenario["classes"])
                 for det, index, box in result.pairs]
        require(any(term["behind"] for term in terms), "nothing behind a camera")
        require(any(not term["behind"] and term["off_image"] for term in terms), "nothing off the image")
        near_shift = projection.FORMATS.depth_point - projection.FORMATS.coef_low
        require(any(term["behind"] and term["depth"] == scenario["cameras"][index]["near"] << near_shift
                    for term, (det, index, box) in zip(terms, result.pairs)), "no depth exactly at the near plane")
        require((1, 1) in sizes, "no box of one pixel")
        require(any(request.box.x0 == 0 and request.box.y0 == 0 for request in requests), "no top left corner")
        require(any(request.box.x1 == scenario["cameras"][request.box.cam]["img_w"] - 1
                    and request.box.y1 == scenario["cameras"][request.box.cam]["img_h"] - 1
                    for request in requests), "no bottom right corner")
        require(any(size == (scenario["cameras"][request.box.cam]["img_w"],
                             scenario["cameras"][request.box.cam]["img_h"])
                    for size, request in zip(sizes, requests)), "no box clamped to the whole image")
        require(result.counts["region_error"] > 0, "no oversize region")

    if name == "merge":
        require(any(size == (270, 180) and request.level == 2 for size, request in zip(sizes, requests)),
                "no 270 x 180 union at level 2")
        require(result.counts["box"] - result.counts["fold"] > rcg_model.WINDOW, "the window never fills")
        window = rcg_model.MergeWindow(scenario["fold_fraction"])
        require(any(first.box.cam != second.box.cam and window.folds(first.box, second.box)
                    for first in requests for second in requests), "no overlap between cameras")
