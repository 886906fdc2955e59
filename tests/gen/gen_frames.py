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
"""

import math
import os
import random
import sys

GENERATOR = "tests/gen/gen_frames.py"
OUT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases", "frames")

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
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by %s, do not edit\n" % GENERATOR)
            handle.write("// %s\n" % self.description)
            for word in [header, quaternion_word, translation_word] + self.matches:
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


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else OUT_DIR
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(20261222)
    frames = (workload_frames(rng) + quick_frames(rng) + [throughput_frame(rng), solver_frame(rng)]
              + small_frames(rng) + count_frames(rng) + geometry_frames(rng))
    for frame in frames:
        frame.write(directory)
    print("%d frames written to %s" % (len(frames), os.path.normpath(directory)))


if __name__ == "__main__":
    main()
