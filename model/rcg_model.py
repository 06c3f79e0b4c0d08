import collections

import projection
from projection import project_fixed, project_float

CAMERAS = 4
LEVELS = 6
WINDOW = 16
SOURCE_MAX = 128
CROP_SIDE = 64
CROP_BEATS = 512
BEAT_PIXELS = 8
WORD_BYTES = 16
PAGE_BYTES = 4096
BANK_WORDS = 256

COUNTERS = ("detection", "pair", "reject", "box", "fold", "crop", "region_error", "read_error")

Box = collections.namedtuple("Box", "cam cls id x0 y0 x1 y1")
Request = collections.namedtuple("Request", "box level src_x src_y src_w src_h oversize")
Crop = collections.namedtuple("Crop", "request tuser beats bursts")
Result = collections.namedtuple("Result", "pairs requests crops counts")


def memory_byte(address):
    return ((address & 0xFFFFFFFF) * 0x9E3779B1 & 0xFFFFFFFF) >> 24


def ceil_shift(value, shift):
    return (value + (1 << shift) - 1) >> shift


# detection word

def pack_detection(det):
    return ((det["x"] & 0xFFFF)
            | (det["y"] & 0xFFFF) << 16
            | (det["z"] & 0xFFFF) << 32
            | (det["cls"] & 0xF) << 48
            | (det["id"] & 0xFFF) << 52)


# register writes

def register_writes(scenario):
    writes = []
    for index, cam in sorted(scenario["cameras"].items()):
        block = 0x100 * (index + 1)
        for position, coefficient in enumerate(cam["p"]):
            writes.append((block + 4 * position, coefficient & 0xFFFFFFFF))
        writes.append((block + 0x30, cam["img_w"] | cam["img_h"] << 16))
        writes.append((block + 0x34, cam["fx"] | cam["fy"] << 16))
        writes.append((block + 0x38, cam["near"]))
        writes.append((block + 0x3C, cam["levels"]))
        for level in range(cam["levels"]):
            base = cam["base"][level]
            writes.append((block + 0x40 + 16 * level, base & 0xFFFFFFFF))
            writes.append((block + 0x44 + 16 * level, base >> 32 & 0xFF))
            writes.append((block + 0x48 + 16 * level, cam["stride"][level]))
    for index in scenario["classes_written"]:
        writes.append((0x080 + 4 * index, scenario["classes"][index]))
    writes.append((0x018, scenario["fold_fraction"] | scenario["age_limit"] << 8))
    writes.append((0x01C, scenario["ar_lead"]))
    writes.append((0x004, scenario["enable"]))
    return writes


# merge window

class MergeWindow:

    def __init__(self, fold_fraction):
        self.fold_fraction = fold_fraction
        self.entries = [None] * WINDOW
        self.opened = [0] * WINDOW
        self.sequence = 0

    def folds(self, entry, box):
        overlap_w = min(entry.x1, box.x1) - max(entry.x0, box.x0) + 1
        overlap_h = min(entry.y1, box.y1) - max(entry.y0, box.y0) + 1
        if overlap_w <= 0 or overlap_h <= 0:
            return False
        smaller = min(area(entry), area(box))
        return 256 * overlap_w * overlap_h > self.fold_fraction * smaller

    def insert(self, box):
        for index, entry in enumerate(self.entries):
            if entry is not None and entry.cam == box.cam and self.folds(entry, box):
                self.entries[index] = entry._replace(x0=min(entry.x0, box.x0),
                                                     y0=min(entry.y0, box.y0),
                                                     x1=max(entry.x1, box.x1),
                                                     y1=max(entry.y1, box.y1))
                return True, []
        evicted = []
        if None in self.entries:
            index = self.entries.index(None)
        else:
            index = min(range(WINDOW), key=lambda slot: self.opened[slot])
            evicted.append(self.entries[index])
        self.entries[index] = box
        self.opened[index] = self.sequence
        self.sequence += 1
        return False, evicted

    def flush(self):
        valid = [slot for slot in range(WINDOW) if self.entries[slot] is not None]
        valid.sort(key=lambda slot: self.opened[slot])
        evicted = [self.entries[slot] for slot in valid]
        self.entries = [None] * WINDOW
        return evicted


def area(box):
    return (box.x1 - box.x0 + 1) * (box.y1 - box.y0 + 1)


# level and source region

def choose_region(box, cam):
    width = box.x1 - box.x0 + 1
    height = box.y1 - box.y0 + 1
    level = next(level for level in range(LEVELS)
                 if ceil_shift(width, level) <= SOURCE_MAX and ceil_shift(height, level) <= SOURCE_MAX)
    src_w = ceil_shift(width, level)
    src_h = ceil_shift(height, level)
    src_x = box.x0 >> level
    src_y = box.y0 >> level
    assert src_x + src_w <= ceil_shift(cam["img_w"], level), "region leaves the level's image"
    assert src_y + src_h <= ceil_shift(cam["img_h"], level), "region leaves the level's image"
    return Request(box, level, src_x, src_y, src_w, src_h, level >= cam["levels"])


# fetch

def row_address(request, cam, row):
    level = request.level
    return cam["base"][level] + (request.src_y + row) * cam["stride"][level] + request.src_x


def row_bursts(address, width):
    offset = address % WORD_BYTES
    start = address - offset
    beats = -(-(offset + width) // WORD_BYTES)
    bursts = []
    while beats:
        room = (PAGE_BYTES - start % PAGE_BYTES) // WORD_BYTES
        length = min(beats, room)
        bursts.append((start, length))
        start += WORD_BYTES * length
        beats -= length
    return bursts


def region_bursts(request, cam):
    bursts = []
    for row in range(request.src_h):
        bursts.extend(row_bursts(row_address(request, cam, row), request.src_w))
    return bursts


# tile buffer

def bank_slot(row, word):
    return (row & 1) << 1 | word & 1, (row >> 1 & 63) << 2 | word >> 1 & 3


def fill_tile(request, cam):
    # bytes past the region's last pixel are left unknown, because no output may depend on them
    banks = [[None] * BANK_WORDS for bank in range(4)]
    for row in range(request.src_h):
        address = row_address(request, cam, row)
        for word in range(-(-request.src_w // WORD_BYTES)):
            data = [memory_byte(address + WORD_BYTES * word + byte)
                    if WORD_BYTES * word + byte < request.src_w else None
                    for byte in range(WORD_BYTES)]
            bank, slot = bank_slot(row, word)
            assert banks[bank][slot] is None, "two region words share one buffer word"
            banks[bank][slot] = data
    return banks


def tile_pixel(banks, x, y):
    bank, slot = bank_slot(y, x // WORD_BYTES)
    word = banks[bank][slot]
    assert word is not None and word[x % WORD_BYTES] is not None, "weighted neighbour outside the region"
    return word[x % WORD_BYTES]


# resampling

def sample_axis(index, size):
    position = max(0, (2 * index + 1) * size - CROP_SIDE)
    whole = position >> 7
    fraction = position & 127
    if whole >= size - 1:
        return size - 1, 0
    return whole, fraction


def check_lane_words(request, lanes):
    for row in range(CROP_SIDE):
        top, weight_y = sample_axis(row, request.src_h)
        for first in range(0, CROP_SIDE, lanes):
            word = sample_axis(first, request.src_w)[0] // WORD_BYTES
            for column in range(first, first + lanes):
                left, weight_x = sample_axis(column, request.src_w)
                needed = {left, left + 1} if weight_x else {left}
                assert {x // WORD_BYTES for x in needed} <= {word, word + 1}, "lane group spans three words"
            assert len({bank_slot(line, word + step)[0] for line in (top, top + 1) for step in (0, 1)}) == 4


def resample(request, banks):
    pixels = []
    for row in range(CROP_SIDE):
        top, weight_y = sample_axis(row, request.src_h)
        line = []
        for column in range(CROP_SIDE):
            left, weight_x = sample_axis(column, request.src_w)
            total = 8192
            for dy, factor_y in ((0, 128 - weight_y), (1, weight_y)):
                for dx, factor_x in ((0, 128 - weight_x), (1, weight_x)):
                    if factor_x and factor_y:
                        total += tile_pixel(banks, left + dx, top + dy) * factor_x * factor_y
            line.append(total >> 14)
        pixels.append(line)
    return pixels


def pack_beats(pixels):
    beats = []
    for beat in range(CROP_BEATS):
        row = pixels[beat // BEAT_PIXELS]
        first = beat % BEAT_PIXELS * BEAT_PIXELS
        beats.append(sum(row[first + lane] << 8 * lane for lane in range(BEAT_PIXELS)))
    return beats


# crop descriptor

def pack_tuser(request):
    # beat 0 of a crop from a clean read: start set, error clear
    box = request.box
    return (1
            | box.cam << 2
            | request.level << 4
            | box.cls << 7
            | box.id << 11
            | box.x0 << 23
            | box.y0 << 35
            | (box.x1 - box.x0 + 1) << 47
            | (box.y1 - box.y0 + 1) << 60)


def make_crop(request, cam):
    for lanes in (4, 8):
        check_lane_words(request, lanes)
    banks = fill_tile(request, cam)
    beats = pack_beats(resample(request, banks))
    return Crop(request, pack_tuser(request), beats, region_bursts(request, cam))


# whole chain

def run(scenario, project=project_fixed):
    if scenario["age_limit"]:
        raise ValueError("age eviction depends on timing and is not modelled")
    counts = dict.fromkeys(COUNTERS, 0)
    window = MergeWindow(scenario["fold_fraction"])
    classes = scenario["classes"]
    pairs = []
    evicted = []

    for det in scenario["detections"]:
        counts["detection"] += 1
        for index in range(CAMERAS):
            if not scenario["enable"] >> index & 1:
                continue
            counts["pair"] += 1
            cam = scenario["cameras"][index]
            box = project(det, cam, classes)
            pairs.append((det, index, box))
            if box is None:
                counts["reject"] += 1
                continue
            counts["box"] += 1
            folded, leaving = window.insert(Box(*box))
            counts["fold"] += folded
            evicted.extend(leaving)

    # flush once the pipeline has drained
    evicted.extend(window.flush())

    requests = [choose_region(box, scenario["cameras"][box.cam]) for box in evicted]
    crops = []
    for request in requests:
        if request.oversize:
            counts["region_error"] += 1
            continue
        crops.append(make_crop(request, scenario["cameras"][request.box.cam]))
    counts["crop"] = len(crops)
    return Result(pairs, requests, crops, counts)


def exact_position(det, cam):
    point = [det["x"] / 128, det["y"] / 128, det["z"] / 128, 1.0]
    rows = []
    for row in range(3):
        coefficients = [projection.signed(value, 32) for value in cam["p"][4 * row:4 * row + 4]]
        scale = 1 << projection.coefficient_point(row)
        rows.append(sum(c * x for c, x in zip(coefficients, point)) / scale)
    return rows[0] / rows[2], rows[1] / rows[2]


def projection_error(scenario):
    # worst distance of the fixed-point (u, v) from the real quotient, over pairs that both models accept
    stats = {"pairs": 0, "accepted": 0, "verdicts_differ": 0, "boxes_differ": 0, "position_error": 0.0}
    classes = scenario["classes"]
    for det in scenario["detections"]:
        for index in range(CAMERAS):
            if not scenario["enable"] >> index & 1:
                continue
            cam = scenario["cameras"][index]
            fixed = project_fixed(det, cam, classes)
            exact = project_float(det, cam, classes)
            stats["pairs"] += 1
            if (fixed is None) != (exact is None):
                stats["verdicts_differ"] += 1
            if fixed is None or exact is None:
                continue
            stats["accepted"] += 1
            stats["boxes_differ"] += fixed != exact
            terms = projection.fixed_terms(det, cam, classes)
            scale = 1 << terms["coord_frac"]
            u, v = exact_position(det, cam)
            error = max(abs(terms["u_full"] / scale - u), abs(terms["v_full"] / scale - v))
            stats["position_error"] = max(stats["position_error"], error)
    return stats
