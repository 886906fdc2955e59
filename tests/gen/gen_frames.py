#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_frames.py   synthetic match frames for the top-level testbench
# ----------------------------------------------------------------------------
"""Writes one hex file per frame into tests/cases/frames.

Each file holds 96-bit words for $readmemh. Word 0 is a header (matches in the
frame in 15:0, planted inliers in 31:16, flags in 47:32: bit 0 set when the
pose is known, bit 1 when the inliers carry no noise), word 1 the known rotation as a Q1.14 quaternion in pose order,
word 2 the known translation as three signed 32-bit fields (x in 31:0), and the
matches follow from word 3 in match format.

A frame with flag bit 2 set has an exact expected result, from the reference
model, in four more words after its matches. The first two give the registers
of its run: SEED in 31:0, RESIDUAL_LIMIT in 63:32, HYP_LIMIT in 79:64 and
EDGE_TOLERANCE in 87:80, then CONFIDENCE in 23:0, SPRT_DELTA in 39:24,
SPRT_EPSILON in 55:40 and SPRT_LIMIT in 71:56. The third holds BEST_HYP bits
95:0, and the fourth BEST_HYP bits 155:96 in 59:0, BEST_INLIERS in 69:60,
HYP_COUNT in 85:70, STATUS.STOP in 88:86 and STATUS.BEST_VALID in bit 89.
With flag bit 3 also set, a fifth word gives EDGE_MIN in 31:0 and AREA_MIN in
47:32, which otherwise keep their reset values.
"""

import itertools
import math
import os
import random
import sys

GENERATOR = "tests/gen/gen_frames.py"
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
OUT_DIR = os.path.join(ROOT, "tests", "cases", "frames")

sys.path.insert(0, os.path.join(ROOT, "model"))

from pcr_model import control                                  # noqa: E402
from pcr_model import front                                    # noqa: E402
from pcr_model import lane                                     # noqa: E402
from pcr_model import solver                                   # noqa: E402
from pcr_model.formats import unpack_hypothesis, unpack_match  # noqa: E402

POINT_MIN = -32768
POINT_MAX = 32767


# ----------------------------------------------------------------------------
# Rotations
# ----------------------------------------------------------------------------

def quaternion(axis, degrees):
    norm = math.sqrt(sum(a * a for a in axis))
    half = math.radians(degrees) / 2.0
    w = math.cos(half)
    x, y, z = (a / norm * math.sin(half) for a in axis)
    if w < 0.0:
        w, x, y, z = -w, -x, -y, -z
    return (w, x, y, z)


def random_quaternion(rng, max_degrees=180.0):
    axis = [rng.gauss(0.0, 1.0) for _ in range(3)]
    return quaternion(axis, rng.uniform(5.0, max_degrees))


def matrix(q):
    w, x, y, z = q
    return [
        [1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)],
    ]


def transform(rotation, point, translation, scale=1.0):
    return [scale * sum(rotation[i][j] * point[j] for j in range(3)) + translation[i]
            for i in range(3)]


# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------

def check_point(point):
    for value in point:
        if value < POINT_MIN or value > POINT_MAX:
            raise ValueError("point outside the 16-bit range: %s" % (point,))
    return point


def round_point(point, rng=None, sigma=0.0):
    noise = [0.0, 0.0, 0.0]
    if rng is not None and sigma > 0.0:
        noise = [max(-3 * sigma, min(3 * sigma, rng.gauss(0.0, sigma))) for _ in range(3)]
    return check_point([int(math.floor(value + n + 0.5)) for value, n in zip(point, noise)])


def box_surface(rng, half, centre):
    # A point on one face of a box, faces chosen by area
    areas = [half[1] * half[2], half[0] * half[2], half[0] * half[1]]
    pick = rng.uniform(0.0, sum(areas))
    axis = 0 if pick < areas[0] else (1 if pick < areas[0] + areas[1] else 2)
    point = [rng.uniform(-h, h) for h in half]
    point[axis] = half[axis] if rng.random() < 0.5 else -half[axis]
    return [int(round(p + c)) for p, c in zip(point, centre)]


def box_volume(rng, half, centre):
    return [int(round(rng.uniform(-h, h) + c)) for h, c in zip(half, centre)]


def pack_point(point):
    word = 0
    for index, value in enumerate(point):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def pack_match(model, scene):
    return pack_point(model) | (pack_point(scene) << 48)


# ----------------------------------------------------------------------------
# Frame file
# ----------------------------------------------------------------------------

class Frame:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.matches = []
        self.inliers = 0
        self.rotation = None
        self.translation = None
        self.exact = False
        self.expected = None

    def add(self, model, scene, inlier):
        self.matches.append(pack_match(model, scene))
        if inlier:
            self.inliers += 1

    def set_pose(self, q, translation):
        self.rotation = q
        self.translation = [int(round(t)) for t in translation]

    def write(self, directory):
        stored = self.matches[:512]
        if len(set(stored)) != len(stored):
            raise ValueError("frame %s repeats a match" % self.name)
        header = len(self.matches) | (self.inliers << 16)
        quaternion_word = 0
        translation_word = 0
        if self.rotation is not None:
            header |= 1 << 32
            if self.exact:
                header |= 1 << 33
            for index, value in enumerate(self.rotation):
                quaternion_word |= (int(round(value * 16384)) & 0xFFFF) << (16 * index)
            for index, value in enumerate(self.translation):
                translation_word |= (value & 0xFFFFFFFF) << (32 * index)
        extra = []
        if self.expected is not None:
            header |= 1 << 34
            extra = self.expected.words()
            if len(extra) > 4:
                header |= 1 << 35
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by %s, do not edit\n" % GENERATOR)
            handle.write("// %s\n" % self.description)
            for word in [header, quaternion_word, translation_word] + self.matches + extra:
                handle.write("%024x\n" % word)


def rigid_frame(name, description, rng, count, inlier_indices, q, translation,
                model_point, outlier_scene, sigma=0.0):
    frame = Frame(name, description)
    frame.set_pose(q, translation)
    frame.exact = sigma == 0.0
    rotation = matrix(q)
    used = set()
    for index in range(count):
        while True:
            model = model_point()
            if index in inlier_indices:
                scene = round_point(transform(rotation, model, translation), rng, sigma)
            else:
                scene = check_point(outlier_scene())
            word = pack_match(model, scene)
            if word not in used:
                break
        used.add(word)
        frame.add(model, scene, index in inlier_indices)
    return frame


def spread_indices(rng, count, inliers):
    return set(rng.sample(range(count), inliers))


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

def workload_frames(rng):
    # Part about 200 mm by 150 mm by 80 mm, about 1 m from the camera
    frames = []
    half = [800, 600, 320]
    for number in range(6):
        q = random_quaternion(rng)
        translation = [rng.uniform(-2000, 2000), rng.uniform(-2000, 2000), rng.uniform(6000, 9000)]
        centre = [rng.randint(-200, 200) for _ in range(3)]

        def outlier_scene(translation=translation):
            return box_volume(rng, [1600, 1600, 1000], translation)

        frames.append(rigid_frame(
            "wl_%d" % number, "workload: 512 matches, inlier ratio 0.5, noise 1.5 LSB",
            rng, 512, spread_indices(rng, 512, 256), q, translation,
            lambda centre=centre: box_surface(rng, half, centre), outlier_scene, sigma=1.5))
    return frames


def quick_frames(rng):
    frames = []
    for number in range(8):
        q = random_quaternion(rng)
        translation = [rng.uniform(-3000, 3000), rng.uniform(-3000, 3000), rng.uniform(5000, 10000)]

        def outlier_scene(translation=translation):
            return box_volume(rng, [1500, 1500, 1500], translation)

        frames.append(rigid_frame(
            "quick_%d" % number, "quick: 48 matches, inlier ratio 0.75, noise 1 LSB",
            rng, 48, spread_indices(rng, 48, 36), q, translation,
            lambda: box_volume(rng, [1000, 1000, 600], [0, 0, 0]), outlier_scene, sigma=1.0))
    return frames


def throughput_frame(rng):
    # Two rigid populations 8000 LSB apart on alternate indices. Every triple
    # within a population passes the edge check, every mixed edge fails, and
    # every hypothesis has exactly half the matches as inliers.
    frame = Frame("two_populations", "throughput: two rigid populations on alternate indices")
    rotation = matrix(quaternion([1, 2, 3], 30.0))
    offsets = ([-4000, 0, 8000], [4000, 0, 8000])
    used = set()
    for index in range(512):
        while True:
            model = box_volume(rng, [1000, 1000, 1000], [0, 0, 0])
            scene = round_point(transform(rotation, model, offsets[index % 2]))
            word = pack_match(model, scene)
            if word not in used:
                break
        used.add(word)
        frame.add(model, scene, True)
    return frame


def solver_frame(rng):
    q = random_quaternion(rng)
    translation = [500, -700, 7000]
    return rigid_frame("all_inliers", "solver rate: 128 inliers, noise 1 LSB", rng, 128,
                       set(range(128)), q, translation,
                       lambda: box_volume(rng, [1200, 1200, 800], [0, 0, 0]),
                       None, sigma=1.0)


def small_frames(rng):
    frames = []
    spread = lambda: box_volume(rng, [1500, 1500, 1500], [0, 0, 0])
    for count in (1, 2, 3):
        q = random_quaternion(rng)
        translation = [100, 200, 6000]
        frames.append(rigid_frame("count_%d" % count, "%d exact inliers" % count, rng, count,
                                  set(range(count)), q, translation, spread, None))

    frame = Frame("all_outliers", "64 matches, model and scene drawn independently")
    for _ in range(64):
        frame.add(spread(), box_volume(rng, [2000, 2000, 2000], [0, 0, 6000]), False)
    frames.append(frame)

    # Scene drawn at twice the model's size, so every edge fails
    q = random_quaternion(rng)
    rotation = matrix(q)
    frame = Frame("edges_fail", "32 matches, scene at twice the model's size")
    for _ in range(32):
        model = box_volume(rng, [900, 900, 900], [0, 0, 0])
        frame.add(model, round_point(transform(rotation, model, [0, 0, 6000], 2.0)), False)
    frames.append(frame)

    frames.append(line_frame(rng, "collinear", 32, 0, 0))
    return frames


def line_frame(rng, name, on_line, general, outliers):
    # Points along one line, then points in general position, then outliers
    q = random_quaternion(rng)
    rotation = matrix(q)
    translation = [-600, 900, 7000]
    direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
    norm = math.sqrt(sum(d * d for d in direction))
    direction = [d / norm for d in direction]
    start = [rng.randint(-200, 200) for _ in range(3)]
    frame = Frame(name, "%d inliers on a line, %d general inliers, %d outliers"
                  % (on_line, general, outliers))
    frame.set_pose(q, translation)
    frame.exact = True
    steps = rng.sample(range(-60, 60), on_line)
    points = []
    for step in steps:
        points.append(([int(round(s + 40 * step * d)) for s, d in zip(start, direction)], True))
    for _ in range(general):
        points.append((box_volume(rng, [1200, 1200, 1200], [0, 0, 0]), True))
    for _ in range(outliers):
        points.append((box_volume(rng, [1200, 1200, 1200], [0, 0, 0]), False))
    rng.shuffle(points)
    for model, inlier in points:
        if inlier:
            scene = round_point(transform(rotation, model, translation))
        else:
            scene = box_volume(rng, [1500, 1500, 1500], translation)
        frame.add(model, scene, inlier)
    return frame


def count_frames(rng):
    frames = []
    q = random_quaternion(rng)
    translation = [1200, -800, 7500]
    inliers = spread_indices(rng, 512, 384)
    frame = rigid_frame("over_600", "600 matches: 512 stored, 88 to be dropped", rng, 512,
                        inliers, q, translation,
                        lambda: box_volume(rng, [1000, 1000, 600], [0, 0, 0]),
                        lambda: box_volume(rng, [1500, 1500, 1500], translation), sigma=1.0)
    # The dropped tail is drawn from another pose, so a stored tail would show
    other = matrix(random_quaternion(rng))
    for _ in range(88):
        model = box_volume(rng, [1000, 1000, 600], [0, 0, 0])
        frame.add(model, round_point(transform(other, model, [-2000, 2000, 5000])), False)
    frames.append(frame)

    q = random_quaternion(rng)
    translation = [-1500, 300, 8200]
    frames.append(rigid_frame("exact_512", "exactly 512 matches, inlier ratio 0.75", rng, 512,
                              spread_indices(rng, 512, 384), q, translation,
                              lambda: box_volume(rng, [1000, 1000, 600], [0, 0, 0]),
                              lambda: box_volume(rng, [1500, 1500, 1500], translation),
                              sigma=1.0))
    return frames


def geometry_frames(rng):
    frames = []
    flat = lambda: [rng.randint(-1000, 1000), rng.randint(-1000, 1000), 0]
    for name, axis in (("flip_x", [1, 0, 0]), ("flip_diagonal", [1, 1, 0]), ("flip_z", [0, 0, 1])):
        translation = [300, -400, 8000]
        frames.append(rigid_frame(name, "flat part, half turn about %s" % (axis,), rng, 96,
                                  spread_indices(rng, 96, 80), quaternion(axis, 180.0),
                                  translation, flat,
                                  lambda translation=translation:
                                      box_volume(rng, [1500, 1500, 1500], translation)))

    frames.append(line_frame(rng, "line_mixed", 24, 24, 16))

    # Inliers only at indices 256 to 383
    q = random_quaternion(rng)
    translation = [2500, 1000, 9000]
    frames.append(rigid_frame("clustered", "512 matches, inliers at indices 256 to 383", rng, 512,
                              set(range(256, 384)), q, translation,
                              lambda: box_surface(rng, [800, 600, 320], [0, 0, 0]),
                              lambda: box_volume(rng, [1600, 1600, 1000], translation)))

    # Translations near and past the 16-bit range. The near frame's one
    # outlier sits at the opposite corner, so its residual passes 2^32 - 1.
    q = quaternion([0, 0, 1], 10.0)
    frame = rigid_frame("range_near", "translation (-31000, 0, 32000), one outlier at index 40",
                        rng, 64, set(range(64)) - {40}, q, [-31000, 0, 32000],
                        lambda: box_volume(rng, [800, 600, 800], [0, 0, -1000]),
                        lambda: [32767, 32767, -32768])
    frames.append(frame)
    frames.append(rigid_frame("range_over", "translation (-33400, 0, 33500), past the range", rng,
                              64, set(range(64)), q, [-33400, 0, 33500],
                              lambda: box_volume(rng, [600, 600, 600], [1400, 0, -2000]), None))

    # Nine inliers and one outlier
    q = random_quaternion(rng)
    translation = [-700, 1100, 6500]
    frames.append(rigid_frame("nine_one", "10 matches, outlier at index 4", rng, 10,
                              set(range(10)) - {4}, q, translation,
                              lambda: box_volume(rng, [1500, 1500, 1500], [0, 0, 0]),
                              lambda: box_volume(rng, [1500, 1500, 1500], translation)))
    return frames


# ----------------------------------------------------------------------------
# Frames with an exact expected result
# ----------------------------------------------------------------------------

REGISTER_DEFAULTS = {
    "SEED": 0x1F2E3D4C,
    "RESIDUAL_LIMIT": 0x400,
    "HYP_LIMIT": 0x7D0,
    "EDGE_TOLERANCE": 0x10,
    "EDGE_MIN": 0x10000,
    "AREA_MIN": 0x800,
    "CONFIDENCE": 0x28F5C,
    "SPRT_DELTA": 0xCCD,
    "SPRT_EPSILON": 0x3333,
    "SPRT_LIMIT": 0x400,
}

SOLVER_FRAME_CYCLES = 40
LANES = 4


class Expected:
    def __init__(self, registers, word, inliers, hyp_count, stop, best_valid):
        self.registers = dict(REGISTER_DEFAULTS)
        self.registers.update(registers)
        self.word = word
        self.inliers = inliers
        self.hyp_count = hyp_count
        self.stop = stop
        self.best_valid = best_valid

    def words(self):
        r = self.registers
        first = (r["SEED"] | (r["RESIDUAL_LIMIT"] << 32) | (r["HYP_LIMIT"] << 64)
                 | (r["EDGE_TOLERANCE"] << 80))
        second = (r["CONFIDENCE"] | (r["SPRT_DELTA"] << 24) | (r["SPRT_EPSILON"] << 40)
                  | (r["SPRT_LIMIT"] << 56))
        low = self.word & ((1 << 96) - 1)
        high = ((self.word >> 96) | (self.inliers << 60) | (self.hyp_count << 70)
                | (self.stop << 86) | (int(self.best_valid) << 89))
        words = [first, second, low, high]
        if (r["EDGE_MIN"], r["AREA_MIN"]) != (REGISTER_DEFAULTS["EDGE_MIN"], REGISTER_DEFAULTS["AREA_MIN"]):
            words.append(r["EDGE_MIN"] | (r["AREA_MIN"] << 32))
        return words


def sampler_triples(memory, registers, wanted, ready=None, cycles=4000):
    """First triples taken from the front end, the cycles they were taken
    and the indices read up to the last of them."""
    sampler = front.Sampler(memory, len(memory), registers["SEED"], registers["EDGE_TOLERANCE"],
                            registers["EDGE_MIN"], registers["AREA_MIN"])
    for cycle in range(1, cycles + 1):
        sampler.step(cycle, True, ready(cycle) if ready else True)
        if len(sampler.triples) >= wanted:
            taken = [entry[1] for entry in sampler.triples[:wanted]]
            read = set(entry[2] for entry in sampler.reads if entry[0] <= taken[-1])
            return [entry[2] for entry in sampler.triples[:wanted]], taken, read
    return None, None, None


def steady_triples(memory, registers, wanted, cycles=4000):
    """The first triples, provided that no acceptance delay of the solver up
    to one solver frame changes them."""
    triples, taken, read = sampler_triples(memory, registers, wanted, cycles=cycles)
    if triples is None:
        return None, None, None
    for phase in range(SOLVER_FRAME_CYCLES):
        late, _, _ = sampler_triples(memory, registers, wanted,
                                     lambda cycle, phase=phase: cycle % SOLVER_FRAME_CYCLES == phase,
                                     cycles)
        if late != triples:
            return None, None, None
    return triples, taken, read


def solve_all(memory, triples):
    words = []
    for indices in triples:
        word, saturated = solver.solve(*[memory[index] for index in indices])
        if saturated:
            raise solver.RangeFault("saturated translation")
        words.append(word)
    return words


def inlier_count(word, memory, limit):
    return sum(1 for match in memory if lane.is_inlier(word, match, limit))


def mapped_point(word, point):
    # The lane's own rounding of R p + t
    return lane.differences(word, pack_match(point, [0, 0, 0]))


def sphere(radius_squared):
    """Integer vectors whose squared length is exactly radius_squared."""
    vectors = []
    reach = math.isqrt(radius_squared)
    for x in range(-reach, reach + 1):
        for y in range(-reach, reach + 1):
            rest = radius_squared - x * x - y * y
            if rest < 0:
                continue
            z = math.isqrt(rest)
            if z * z == rest:
                vectors.append((x, y, z))
                if z:
                    vectors.append((x, y, -z))
    return vectors


def counted_results(memory, words, registers, hyp_limit):
    """Best word, its count, the results counted and the stop, for results
    applied in the order of the words, none of them rejected."""
    bound = control.Bound(len(memory), registers["CONFIDENCE"])
    best_word = 0
    best_count = -1
    for number, word in enumerate(words, 1):
        count = inlier_count(word, memory, registers["RESIDUAL_LIMIT"])
        better = count > best_count
        if better:
            best_word, best_count = word, count
        if bound.result(number, better, best_count):
            return best_word, best_count, number, 1
        if number == hyp_limit:
            return best_word, best_count, number, 2
    raise ValueError("too few words for the hypothesis limit")


def no_rejection(memory, registers):
    delta, epsilon = control.sprt_ratios(registers["SPRT_DELTA"], registers["SPRT_EPSILON"],
                                         0, 0, False, 0, len(memory))
    _, outlier = control.sprt_steps(delta, epsilon)
    return len(memory) * outlier <= registers["SPRT_LIMIT"]


def solver_triangle_frames(rng):
    # Three exact inliers each, from small to wide triangles, with half turns
    # and translations near the range limit among them. Every order of the
    # triple must give three inliers, so the first hypothesis stays the best.
    frames = []
    cases = [(None, 400, [100, -200, 6000]), (None, 3000, [-2500, 1800, 9000]),
             ([1, 0, 0], 1500, [300, 400, 7000]), ([1, 1, 0], 1500, [-300, 900, 8000]),
             ([0, 1, 1], 800, [1200, -700, 5000]), (None, 1200, [-28000, 26000, 30000]),
             (None, 5000, [0, 0, 0]), ([0, 0, 1], 2000, [3000, 3000, 12000])]
    for number, (axis, spread, translation) in enumerate(cases):
        while True:
            q = quaternion(axis, 180.0) if axis else random_quaternion(rng)
            rotation = matrix(q)
            points = [box_volume(rng, [spread, spread, spread], [0, 0, 0]) for _ in range(3)]
            try:
                memory = [pack_match(p, round_point(transform(rotation, p, translation))) for p in points]
            except ValueError:
                continue
            registers = dict(REGISTER_DEFAULTS, SEED=rng.getrandbits(32) | 1, HYP_LIMIT=2, CONFIDENCE=0)
            triples, _, _ = sampler_triples(memory, registers, 1)
            if triples is None:
                continue
            try:
                words = solve_all(memory, itertools.permutations(range(3)))
            except solver.RangeFault:
                continue
            if any(inlier_count(word, memory, registers["RESIDUAL_LIMIT"]) != 3 for word in words):
                continue
            word = solve_all(memory, triples)[0]
            break
        frame = Frame("exact_triangle_%d" % number, "three exact inliers, first hypothesis from the models")
        for p, match in zip(points, memory):
            frame.matches.append(match)
        frame.inliers = 3
        frame.expected = Expected(registers, word, 3, 2, 2, True)
        frames.append(frame)
    return frames


def quarter_turn_frame(rng):
    # A quarter turn about z maps integer points onto integer points, so every
    # edge agrees exactly and passes with EDGE_TOLERANCE at 0. Every edge
    # between the two clusters is over 32768 LSB long in z.
    frame = Frame("exact_rigid", "quarter turn about z, two clusters 34000 LSB apart in z")
    translation = [120, -340, 0]
    points = [[1500, -300, -17000], [-1400, 600, -16900], [900, 1300, 16800], [-700, -1600, 17000]]
    memory = []
    for p in points:
        memory.append(pack_match(p, [-p[1] + translation[0], p[0] + translation[1], p[2] + translation[2]]))
    registers = dict(REGISTER_DEFAULTS, SEED=rng.getrandbits(32) | 1, HYP_LIMIT=2, CONFIDENCE=0,
                     EDGE_TOLERANCE=0)
    orders = list(itertools.permutations(range(4), 3))
    words = solve_all(memory, orders)
    if len(set(words)) != 1 or inlier_count(words[0], memory, registers["RESIDUAL_LIMIT"]) != 4:
        raise ValueError("the quarter turn does not solve exactly")
    frame.matches = memory
    frame.inliers = 4
    frame.expected = Expected(registers, words[0], 4, 2, 2, True)
    return frame


def rejection_frame(rng):
    # RESIDUAL_LIMIT 0 makes all three matches outliers, and a good-model
    # ratio close to 1 gives a large outlier step. SPRT_LIMIT sits one unit
    # below three such steps, so every hypothesis is rejected at its third
    # match, and an outlier step smaller by one unit would let it complete.
    rotation = matrix(quaternion([2, -1, 3], 37.0))
    translation = [-400, 250, 7000]
    registers = dict(REGISTER_DEFAULTS, SEED=rng.getrandbits(32) | 1, HYP_LIMIT=4, CONFIDENCE=0,
                     RESIDUAL_LIMIT=0, SPRT_EPSILON=0xFFF4)
    while True:
        points = [box_volume(rng, [1500, 1500, 1500], [0, 0, 0]) for _ in range(3)]
        memory = [pack_match(p, round_point(transform(rotation, p, translation))) for p in points]
        if sampler_triples(memory, registers, 1)[0] is None:
            continue
        try:
            words = solve_all(memory, itertools.permutations(range(3)))
        except solver.RangeFault:
            continue
        if all(inlier_count(word, memory, 0) == 0 for word in words):
            break
    steps = []
    for delta in (registers["SPRT_DELTA"], 1):
        steps.append(control.sprt_steps(*control.sprt_ratios(delta, registers["SPRT_EPSILON"], 0, 0,
                                                             False, 0, 3))[1])
    outlier = steps[0]
    registers["SPRT_LIMIT"] = 3 * outlier - 1
    if not (2 * max(steps) <= registers["SPRT_LIMIT"] and 3 * min(steps) > registers["SPRT_LIMIT"]):
        raise ValueError("no SPRT limit between two and three outlier steps")
    frame = Frame("exact_rejects", "three outliers at RESIDUAL_LIMIT 0, every hypothesis rejected")
    frame.matches = memory
    frame.expected = Expected(registers, 0, 0, 4, 2, False)
    return frame


def lane_frames(rng):
    # Half exact inliers and half outliers, until the fourth hypothesis has
    # been taken. Every match that the front end has not read by then is moved
    # to a residual of exactly RESIDUAL_LIMIT under one of the first four
    # hypotheses, which is then the best by far and lands in lane k. An error
    # of one LSB in that lane's residual turns some of these into outliers.
    frames = []
    limit = 1000
    shell = sphere(limit)
    for target in range(LANES):
        while True:
            q = random_quaternion(rng)
            rotation = matrix(q)
            translation = [rng.uniform(-2000, 2000), rng.uniform(-2000, 2000), rng.uniform(6000, 9000)]
            memory = []
            used = set()
            while len(memory) < 512:
                p = box_volume(rng, [1000, 1000, 600], [0, 0, 0])
                if rng.random() < 0.5:
                    scene = round_point(transform(rotation, p, translation))
                else:
                    scene = box_volume(rng, [1500, 1500, 1500], translation)
                word = pack_match(p, scene)
                if word not in used:
                    used.add(word)
                    memory.append(word)
            registers = dict(REGISTER_DEFAULTS, SEED=rng.getrandbits(32) | 1, RESIDUAL_LIMIT=limit,
                             SPRT_LIMIT=0x7FFF, HYP_LIMIT=LANES, CONFIDENCE=0)
            triples, taken, read = steady_triples(memory, registers, LANES)
            if triples is None or taken[-1] - taken[0] > 350:
                continue
            try:
                words = solve_all(memory, triples)
            except solver.RangeFault:
                continue

            for index in range(512):
                if index in read:
                    continue
                p, _ = unpack_match(memory[index])
                base = mapped_point(words[target], p)
                offset = shell[rng.randrange(len(shell))]
                memory[index] = pack_match(p, check_point([b - o for b, o in zip(base, offset)]))
            if len(set(memory)) != 512:
                continue
            counts = [inlier_count(word, memory, limit) for word in words]
            if any(counts[other] >= counts[target] - 8 for other in range(LANES) if other != target):
                continue

            # The last lane's frame also stops by the bound at its own result
            if target == LANES - 1:
                registers["CONFIDENCE"] = REGISTER_DEFAULTS["CONFIDENCE"]
                registers["HYP_LIMIT"] = 2 * LANES
                best, count, results, stop = counted_results(memory, words, registers, 2 * LANES)
                if (results, stop) != (LANES, 1):
                    continue
            else:
                best, count, results, stop = counted_results(memory, words, registers, LANES)
            if best != words[target] or not no_rejection(memory, registers):
                continue
            break
        frame = Frame("exact_lane_%d" % target,
                      "512 matches, best hypothesis in lane %d, %d matches at the residual limit"
                      % (target, 512 - len(read)))
        frame.matches = memory
        frame.inliers = count
        frame.expected = Expected(registers, best, count, results, stop, True)
        frames.append(frame)
    return frames


def magnitude_bits(value):
    return (~value if value < 0 else value).bit_length()


def small_triangle_frames(rng):
    # Three exact inliers within 6 LSB of a centre, at EDGE_MIN 1. The first
    # model edge of the first triple is under 8 LSB in every axis and longest
    # in x or y, so the solver normalises a group whose largest magnitude has
    # three bits.
    frames = []
    while len(frames) < 2:
        q = random_quaternion(rng)
        rotation = matrix(q)
        translation = [rng.randint(-3000, 3000), rng.randint(-3000, 3000), rng.randint(5000, 9000)]
        centre = [rng.randint(-500, 500) for _ in range(3)]
        points = [box_volume(rng, [6, 6, 6], centre) for _ in range(3)]
        memory = [pack_match(p, round_point(transform(rotation, p, translation))) for p in points]
        if len(set(memory)) != 3:
            continue
        registers = dict(REGISTER_DEFAULTS, SEED=rng.getrandbits(32) | 1, HYP_LIMIT=2, CONFIDENCE=0,
                         EDGE_TOLERANCE=0xFF, EDGE_MIN=1)
        triples, _, _ = sampler_triples(memory, registers, 1)
        if triples is None:
            continue
        first, second = [unpack_match(memory[index])[0] for index in triples[0][:2]]
        edge = [b - a for a, b in zip(first, second)]
        bits = [magnitude_bits(value) for value in edge]
        if max(bits) != 3 or bits[2] == 3:
            continue
        try:
            words = solve_all(memory, itertools.permutations(range(3)))
        except solver.RangeFault:
            continue
        if any(inlier_count(word, memory, registers["RESIDUAL_LIMIT"]) != 3 for word in words):
            continue
        frame = Frame("exact_small_%d" % len(frames), "three exact inliers within 6 LSB of a centre")
        frame.matches = memory
        frame.inliers = 3
        frame.expected = Expected(registers, solve_all(memory, triples)[0], 3, 2, 2, True)
        frames.append(frame)
    return frames


# Triples whose scalar sums in the solver lie within 64 LSB of a rounding or
# truncation step, found by search, with the SEED that draws them first
ROUNDING_TRIPLES = [
    (0x20869629, [0x1e5601b80085fd61feec02b9, 0x20f1fbfafc1802630189fd7b, 0x1c63fcddfdad02a1fd850049]),
    (0x2b5a6195, [0x1a29fbacf0ca0423042f00d6, 0x12a8fdeef9a1faaafde3fda7, 0x136bfe41f319fcdb026401ed]),
]


def rounding_frames():
    frames = []
    for number, (seed, memory) in enumerate(ROUNDING_TRIPLES):
        registers = dict(REGISTER_DEFAULTS, SEED=seed, HYP_LIMIT=2, CONFIDENCE=0)
        triples, _, _ = sampler_triples(memory, registers, 1)
        words = solve_all(memory, itertools.permutations(range(3)))
        if any(inlier_count(word, memory, registers["RESIDUAL_LIMIT"]) != 3 for word in words):
            raise ValueError("rounding triple %d is not three inliers in every order" % number)
        frame = Frame("exact_rounding_%d" % number, "three exact inliers near a rounding step of the solver")
        frame.matches = list(memory)
        frame.inliers = 3
        frame.expected = Expected(registers, solve_all(memory, triples)[0], 3, 2, 2, True)
        frames.append(frame)
    return frames


def queue_frame(rng):
    # Every edge agrees, so with the edge check opened up every triple passes
    # and the solver outpaces four lanes that reject nothing
    q = random_quaternion(rng)
    translation = [-800, 600, 7000]
    return rigid_frame("queue_fill", "512 exact inliers for a full hypothesis queue", rng, 512,
                       set(range(512)), q, translation,
                       lambda: box_volume(rng, [1000, 1000, 1000], [0, 0, 0]), None)


def mixed_rejection_frame(rng):
    # Four exact inliers of a quarter turn about z at addresses 1, 2, 4 and
    # 5, and outliers at 0 and 3, so every triple that passes the edge check
    # gives the same word. The first steps are 0 for an inlier and
    # SPRT_LIMIT / 1.3 for an outlier, so a hypothesis is rejected at its
    # second outlier having tested at least two inliers of at most six
    # matches. Later rejections test at most three matches each, so the ratio
    # of rejected inliers to tested matches stays well above 0, and its steps
    # reject at the first outlier after at most two inliers.
    translation = [-260, 410, 0]
    hyp_limit = 24
    registers = dict(REGISTER_DEFAULTS, SEED=rng.getrandbits(32) | 1, HYP_LIMIT=hyp_limit, CONFIDENCE=0,
                     EDGE_TOLERANCE=0, SPRT_DELTA=0xFFFF, SPRT_EPSILON=0xFFF0)
    while True:
        inliers = [box_volume(rng, [1500, 1500, 1500], [0, 0, 7000]) for _ in range(4)]
        memory = [pack_match(p, [-p[1] + translation[0], p[0] + translation[1], p[2] + translation[2]])
                  for p in inliers]
        words = solve_all(memory, itertools.permutations(range(4), 3))
        if len(set(words)) != 1 or inlier_count(words[0], memory, registers["RESIDUAL_LIMIT"]) != 4:
            continue
        outliers = [pack_match(box_volume(rng, [1500, 1500, 1500], [0, 0, 7000]),
                               box_volume(rng, [1500, 1500, 1500], [0, 0, 7000])) for _ in range(2)]
        memory = [outliers[0], memory[0], memory[1], outliers[1], memory[2], memory[3]]
        if inlier_count(words[0], memory, registers["RESIDUAL_LIMIT"]) != 4:
            continue
        if sampler_triples(memory, registers, hyp_limit)[0] is None:
            continue
        break

    first = control.sprt_steps(*control.sprt_ratios(registers["SPRT_DELTA"], registers["SPRT_EPSILON"],
                                                    0, 0, False, 0, len(memory)))
    if first[0] != 0:
        raise ValueError("first inlier step %d, expected 0" % first[0])
    registers["SPRT_LIMIT"] = first[1] * 13 // 10
    for tested in range(4, 6 + 3 * (hyp_limit - 1) + 1):
        for inliers_seen in range(2, tested):
            inlier, outlier = control.sprt_steps(*control.sprt_ratios(
                registers["SPRT_DELTA"], registers["SPRT_EPSILON"], inliers_seen, tested, False, 0, 6))
            if 2 * inlier + outlier <= registers["SPRT_LIMIT"] or outlier <= registers["SPRT_LIMIT"]:
                raise ValueError("steps at %d of %d let a hypothesis complete" % (inliers_seen, tested))
    frame = Frame("exact_rejects_mixed", "four inliers and two outliers, every hypothesis rejected")
    frame.matches = memory
    frame.inliers = 4
    frame.expected = Expected(registers, 0, 0, hyp_limit, 2, False)
    return frame


def completion_frame(rng):
    # The frame of exact_rejects with SPRT_LIMIT 64 above three outlier
    # steps, so every hypothesis completes with no inlier and the first one
    # stays the best. The outlier step has bit 5 clear, so one 32 larger, or
    # an accumulator that starts anywhere from 65 up, rejects all four.
    rotation = matrix(quaternion([2, -1, 3], 37.0))
    translation = [-400, 250, 7000]
    registers = dict(REGISTER_DEFAULTS, SEED=rng.getrandbits(32) | 1, HYP_LIMIT=4, CONFIDENCE=0,
                     RESIDUAL_LIMIT=0, SPRT_EPSILON=0xFFF4)
    _, outlier = control.sprt_steps(*control.sprt_ratios(registers["SPRT_DELTA"], registers["SPRT_EPSILON"],
                                                         0, 0, False, 0, 3))
    if outlier & 0x20:
        raise ValueError("outlier step %d has bit 5 set" % outlier)
    registers["SPRT_LIMIT"] = 3 * outlier + 64
    while True:
        points = [box_volume(rng, [1500, 1500, 1500], [0, 0, 0]) for _ in range(3)]
        memory = [pack_match(p, round_point(transform(rotation, p, translation))) for p in points]
        triples, _, _ = sampler_triples(memory, registers, 1)
        if triples is None:
            continue
        try:
            words = solve_all(memory, itertools.permutations(range(3)))
        except solver.RangeFault:
            continue
        if all(inlier_count(word, memory, 0) == 0 for word in words):
            break
    frame = Frame("exact_completes", "three outliers at RESIDUAL_LIMIT 0, every hypothesis completes")
    frame.matches = memory
    frame.expected = Expected(registers, solve_all(memory, triples)[0], 0, 4, 2, True)
    return frame


def saturation_frame(rng):
    # Three exact inliers and one match whose residual passes 2^32 under
    # every hypothesis, at a RESIDUAL_LIMIT just below the saturated value.
    # Only the saturation to 0xFFFFFFFF keeps that match an outlier.
    far_model = [-30000, -30000, -30000]
    far_scene = [30000, 30000, 30000]
    registers = dict(REGISTER_DEFAULTS, SEED=rng.getrandbits(32) | 1, HYP_LIMIT=4, CONFIDENCE=0,
                     RESIDUAL_LIMIT=0xFFFFFFFE, SPRT_LIMIT=0x7FFF)
    while True:
        q = random_quaternion(rng, 30.0)
        rotation = matrix(q)
        translation = [rng.uniform(-500, 500), rng.uniform(-500, 500), rng.uniform(6000, 8000)]
        points = [box_volume(rng, [1500, 1500, 1500], [0, 0, 0]) for _ in range(3)]
        memory = [pack_match(p, round_point(transform(rotation, p, translation))) for p in points]
        memory.insert(rng.randrange(4), pack_match(far_model, far_scene))
        triples, _, _ = steady_triples(memory, registers, 4)
        if triples is None:
            continue
        try:
            words = solve_all(memory, triples)
        except solver.RangeFault:
            continue
        far = memory.index(pack_match(far_model, far_scene))
        if any(sum(d * d for d in lane.differences(word, memory[far])) <= lane.RESIDUAL_MAX for word in words):
            continue
        best, count, results, stop = counted_results(memory, words, registers, 4)
        if count != 3 or not no_rejection(memory, registers):
            continue
        break
    frame = Frame("exact_saturated", "three exact inliers and one match with a residual above 2^32")
    frame.matches = memory
    frame.inliers = 3
    frame.expected = Expected(registers, best, count, results, stop, True)
    return frame


def reload_busy_frame(rng):
    # With the edge check opened up every triple passes, so the first six
    # triples follow from the seed alone. Their points decide the kinds:
    # hypotheses 1, 3 and 4 from exact inliers complete with equal counts,
    # and 2, 5 and 6 each hold a random point and have no inlier at all. With
    # SPRT_DELTA at 1 the steps never change, and the rejections come after
    # the same number of matches from any start.
    inliers = 64
    while True:
        registers = dict(REGISTER_DEFAULTS, SEED=rng.getrandbits(32) | 1, RESIDUAL_LIMIT=16,
                         HYP_LIMIT=6, EDGE_TOLERANCE=0xFF, EDGE_MIN=0, AREA_MIN=0,
                         SPRT_DELTA=1, SPRT_EPSILON=0x2A00, SPRT_LIMIT=0x7FFF)
        q = random_quaternion(rng)
        rotation = matrix(q)
        translation = [rng.uniform(-1500, 1500), rng.uniform(-1500, 1500), rng.uniform(6000, 8000)]
        points = [box_volume(rng, [1000, 1000, 600], [0, 0, 0]) for _ in range(512)]
        exact = [pack_match(p, round_point(transform(rotation, p, translation))) for p in points]
        triples, _, _ = steady_triples(exact, registers, 6)
        if triples is None:
            continue
        good = set(triples[0]) | set(triples[2]) | set(triples[3])
        bad = [set(triples[number]) - good for number in (1, 4, 5)]
        if not all(bad):
            continue
        rest = [index for index in range(512) if index not in good and not any(index in b for b in bad)]
        good |= set(rng.sample(rest, inliers - len(good)))
        memory = [exact[index] if index in good
                  else pack_match(points[index], box_volume(rng, [1200, 1200, 900], translation))
                  for index in range(512)]
        if len(set(memory)) != 512 or steady_triples(memory, registers, 6)[0] != triples:
            continue
        try:
            words = solve_all(memory, triples)
        except solver.RangeFault:
            continue

        # Steps from the registers, and the same after a best and a rejection
        delta, epsilon = control.sprt_ratios(1, registers["SPRT_EPSILON"], 0, 0, False, 0, 512)
        counts = [inlier_count(word, memory, registers["RESIDUAL_LIMIT"]) for word in words]
        if control.sprt_ratios(1, registers["SPRT_EPSILON"], 0, 512, True, max(counts), 512) != (delta, epsilon):
            continue
        inlier_step, outlier_step = control.sprt_steps(delta, epsilon)
        outcomes = []
        for word in words:
            outcomes.append(set(lane.score(word, memory, start, 512, inlier_step & 0xFFFF, outlier_step & 0xFFFF,
                                           registers["SPRT_LIMIT"], registers["RESIDUAL_LIMIT"])
                                for start in range(512)))
        if any(len(outcome) != 1 for outcome in outcomes):
            continue
        kinds = [next(iter(outcome)) for outcome in outcomes]
        if [kind[0] for kind in kinds] != [False, True, False, False, True, True]:
            continue
        if kinds[2][1] > kinds[0][1] or kinds[3][1] > kinds[0][1]:
            continue
        break
    frame = Frame("reload_busy", "first best in lane 0, then a rejection in lane 1 after %d matches"
                  % kinds[1][2])
    frame.set_pose(q, translation)
    frame.exact = True
    frame.matches = memory
    frame.inliers = inliers
    frame.expected = Expected(registers, words[0], kinds[0][1], 6, 2, True)
    return frame


def owed_steps_frame(rng):
    # The drain after a stop with steps owed. Every hypothesis completes, and
    # 28 matches take a lane less than one solver frame, so results come one
    # per solver frame in the order drawn and none is in flight at the stop.
    # The first triple of exact inliers is drawn at result 767 (binary
    # 1011111111), whose restart of the bound unit takes 93 cycles against
    # 95 for the steps that the same best starts. The two results after it
    # are counted during the restart, and the second is the stop.
    count = 28
    inliers = 4
    best_result = 767
    results = best_result + 2
    cycles = (results + 25) * SOLVER_FRAME_CYCLES
    while True:
        registers = dict(REGISTER_DEFAULTS, SEED=rng.getrandbits(32) | 1, RESIDUAL_LIMIT=16,
                         HYP_LIMIT=results, EDGE_TOLERANCE=0xFF, EDGE_MIN=0, AREA_MIN=0,
                         SPRT_DELTA=1, SPRT_EPSILON=0x2A00, SPRT_LIMIT=0x7FFF)
        q = random_quaternion(rng)
        rotation = matrix(q)
        translation = [rng.uniform(-1500, 1500), rng.uniform(-1500, 1500), rng.uniform(6000, 8000)]
        points = [box_volume(rng, [1000, 1000, 600], [0, 0, 0]) for _ in range(count)]
        exact = [pack_match(p, round_point(transform(rotation, p, translation))) for p in points]
        triples, _, _ = sampler_triples(exact, registers, results, cycles=cycles)
        if triples is None:
            continue

        # Inliers: the best triple and more points, holding no earlier triple
        best = set(triples[best_result - 1])
        earlier = [set(triple) for triple in triples[:best_result - 1]]
        if best in earlier:
            continue
        rest = [index for index in range(count) if index not in best]
        extra = [index for index in rest if not any(triple <= best | {index} for triple in earlier)]
        if len(extra) < inliers - 3:
            continue
        good = best | set(rng.sample(extra, inliers - 3))
        if any(triple <= good for triple in earlier):
            continue
        memory = [exact[index] if index in good
                  else pack_match(points[index], box_volume(rng, [1200, 1200, 900], translation))
                  for index in range(count)]
        if len(set(memory)) != count:
            continue
        if steady_triples(memory, registers, results, cycles)[0] != triples:
            continue
        try:
            words = solve_all(memory, triples)
        except solver.RangeFault:
            continue
        if not no_rejection(memory, registers):
            continue

        # One new best late in the run, no earlier one within four results,
        # and no stop by the bound
        counts = [inlier_count(word, memory, registers["RESIDUAL_LIMIT"]) for word in words]
        if counts[best_result - 1] != inliers or max(counts[:best_result - 1]) >= inliers:
            continue
        if max(counts[best_result:]) > inliers:
            continue
        bound = control.Bound(count, registers["CONFIDENCE"])
        best_count = -1
        new_best = []
        met = False
        for number, inlier_total in enumerate(counts, 1):
            better = inlier_total > best_count
            if better:
                best_count = inlier_total
                new_best.append(number)
            met = met or bound.result(number, better, best_count)
        if met or new_best[-2] > best_result - 4:
            continue
        break
    frame = Frame("owed_steps", "new best at result %d of %d, every hypothesis completes" % (best_result, results))
    frame.set_pose(q, translation)
    frame.exact = True
    frame.matches = memory
    frame.inliers = inliers
    frame.expected = Expected(registers, words[best_result - 1], inliers, results, 2, True)
    return frame


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else OUT_DIR
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(20261222)
    frames = (workload_frames(rng) + quick_frames(rng) + [throughput_frame(rng), solver_frame(rng)]
              + small_frames(rng) + count_frames(rng) + geometry_frames(rng))
    exact_rng = random.Random(20260107)
    frames += (solver_triangle_frames(exact_rng) + [quarter_turn_frame(exact_rng), rejection_frame(exact_rng)]
               + lane_frames(exact_rng))
    more_rng = random.Random(20261223)
    frames += (small_triangle_frames(more_rng) + rounding_frames() + [queue_frame(more_rng)]
               + [mixed_rejection_frame(more_rng)])
    limit_rng = random.Random(20261229)
    frames += [completion_frame(limit_rng), saturation_frame(limit_rng)]
    reload_rng = random.Random(4471)
    frames += [reload_busy_frame(reload_rng)]
    owed_rng = random.Random(5501)
    frames += [owed_steps_frame(owed_rng)]
    for frame in frames:
        frame.write(directory)
    print("%d frames written to %s" % (len(frames), os.path.normpath(directory)))


if __name__ == "__main__":
    main()
