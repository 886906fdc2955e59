#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_solver.py   solver vectors for the unit testbench
# ----------------------------------------------------------------------------
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pcr_model.formats import pack_match
from pcr_model.solver import solve

GENERATOR = "tests/gen/gen_solver.py"
OUTPUT = os.path.join(ROOT, "tests", "cases", "solver")
SEED = 20240613

MM = 8                      # point LSB per millimetre
POINT_MAX = 32767
POINT_MIN = -32768


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def rotation_matrix(axis, angle):
    x, y, z = axis
    norm = math.sqrt(x * x + y * y + z * z)
    x, y, z = x / norm, y / norm, z / norm
    c, s = math.cos(angle), math.sin(angle)
    k = 1 - c
    return [[c + x * x * k, x * y * k - z * s, x * z * k + y * s],
            [y * x * k + z * s, c + y * y * k, y * z * k - x * s],
            [z * x * k - y * s, z * y * k + x * s, c + z * z * k]]


def random_rotation(rng):
    while True:
        q = [rng.gauss(0, 1) for _ in range(4)]
        norm = math.sqrt(sum(v * v for v in q))
        if norm > 1e-3:
            break
    w, x, y, z = [v / norm for v in q]
    return [[w * w + x * x - y * y - z * z, 2 * (x * y - w * z), 2 * (x * z + w * y)],
            [2 * (x * y + w * z), w * w - x * x + y * y - z * z, 2 * (y * z - w * x)],
            [2 * (x * z - w * y), 2 * (y * z + w * x), w * w - x * x - y * y + z * z]]


def apply(matrix, point, offset):
    return [sum(matrix[row][col] * point[col] for col in range(3)) + offset[row] for row in range(3)]


def clamp(value):
    return max(POINT_MIN, min(POINT_MAX, int(round(value))))


def triangle(rng, size_mm, centre_mm):
    """Three points around a centre that pass the default area test."""
    while True:
        points = [[rng.uniform(-size_mm, size_mm) * MM + centre_mm[axis] * MM for axis in range(3)]
                  for _ in range(3)]
        a1 = [points[1][axis] - points[0][axis] for axis in range(3)]
        a2 = [points[2][axis] - points[0][axis] for axis in range(3)]
        u = [a1[1] * a2[2] - a1[2] * a2[1], a1[2] * a2[0] - a1[0] * a2[2], a1[0] * a2[1] - a1[1] * a2[0]]
        area = sum(v * v for v in u)
        if area * 32 >= sum(v * v for v in a1) * sum(v * v for v in a2) and area > 0:
            return points


def flat_triangle(rng, size_mm, centre_mm):
    """Three points in a plane of constant z, as on a flat part."""
    while True:
        points = [[rng.uniform(-size_mm, size_mm) * MM + centre_mm[0] * MM,
                   rng.uniform(-size_mm, size_mm) * MM + centre_mm[1] * MM,
                   centre_mm[2] * MM] for _ in range(3)]
        a1 = [points[1][axis] - points[0][axis] for axis in range(2)]
        a2 = [points[2][axis] - points[0][axis] for axis in range(2)]
        cross = a1[0] * a2[1] - a1[1] * a2[0]
        if cross * cross * 32 >= (a1[0] ** 2 + a1[1] ** 2) * (a2[0] ** 2 + a2[1] ** 2) and cross != 0:
            return points


def case(model, matrix, offset_mm):
    offset = [value * MM for value in offset_mm]
    scene = [apply(matrix, point, offset) for point in model]
    return [[clamp(value) for value in point] for point in model], [[clamp(value) for value in point] for point in scene]


# ----------------------------------------------------------------------------
# Case sets
# ----------------------------------------------------------------------------

def random_cases(rng):
    cases = []
    for _ in range(240):
        model = triangle(rng, rng.uniform(20, 300), [rng.uniform(-600, 600) for _ in range(3)])
        offset = [rng.uniform(-1500, 1500) for _ in range(3)]
        cases.append(case(model, random_rotation(rng), offset))
    return cases


def half_turn_cases(rng):
    axes = [(1, 0, 0), (0, 1, 0), (0, 0, 1), (1, 1, 0), (1, 0, -1), (0, 1, 1), (1, 1, 1),
            (1, -2, 3), (-3, 1, 2)]
    offsets = [0.0, 1e-4, -1e-4, 1e-3, -1e-3, 1e-2, -1e-2, 0.1, -0.1]
    cases = []
    for axis in axes:
        for delta in offsets:
            model = triangle(rng, 150, [rng.uniform(-200, 200) for _ in range(3)])
            cases.append(case(model, rotation_matrix(axis, math.pi + delta), [rng.uniform(-500, 500) for _ in range(3)]))
    # Rotation axis along the model normal (edges opposite in the plane) and
    # in the plane (normals opposite)
    for delta in offsets:
        model = flat_triangle(rng, 150, [0, 0, 100])
        cases.append(case(model, rotation_matrix((0, 0, 1), math.pi + delta), [10, -20, 30]))
        model = flat_triangle(rng, 150, [0, 0, 100])
        angle = rng.uniform(0, 2 * math.pi)
        cases.append(case(model, rotation_matrix((math.cos(angle), math.sin(angle), 0), math.pi + delta), [0, 0, 0]))
    return cases


def flat_cases(rng):
    """A flat part upside down: half turn about x after a turn about z."""
    cases = []
    flip = rotation_matrix((1, 0, 0), math.pi)
    for index in range(40):
        model = flat_triangle(rng, rng.uniform(40, 200), [rng.uniform(-300, 300), rng.uniform(-300, 300), rng.uniform(-100, 100)])
        turn = rotation_matrix((0, 0, 1), rng.uniform(0, 2 * math.pi) if index else 0.0)
        matrix = [[sum(flip[row][k] * turn[k][col] for k in range(3)) for col in range(3)] for row in range(3)]
        cases.append(case(model, matrix, [rng.uniform(-400, 400), rng.uniform(-400, 400), rng.uniform(500, 1500)]))
    return cases


def identity_cases(rng):
    cases = []
    identity = [[1, 0, 0], [0, 1, 0], [0, 0, 1]]
    for index in range(20):
        model = triangle(rng, rng.uniform(20, 300), [rng.uniform(-600, 600) for _ in range(3)])
        offset = [0, 0, 0] if index < 10 else [rng.uniform(-1000, 1000) for _ in range(3)]
        cases.append(case(model, identity, offset))
    model = flat_triangle(rng, 100, [0, 0, 0])
    cases.append(case(model, identity, [0, 0, 0]))
    return cases


def saturation_cases(rng):
    """Translations near the limit of 4096 mm, some past it."""
    cases = []
    identity = [[1, 0, 0], [0, 1, 0], [0, 0, 1]]
    flip = rotation_matrix((1, 0, 0), math.pi)
    # Scene centroid at z = 1900 mm, model centroid at z = -150 mm
    for index in range(6):
        model = triangle(rng, 100, [rng.uniform(-50, 50), rng.uniform(-50, 50), -150])
        matrix = identity if index < 3 else random_rotation(rng)
        centroid = [sum(point[axis] for point in model) / 3 / MM for axis in range(3)]
        turned = apply(matrix, [value * MM for value in centroid], [0, 0, 0])
        offset = [-turned[0] / MM, -turned[1] / MM, 1900 - turned[2] / MM]
        cases.append(case(model, matrix, offset))
    # Clouds on opposite sides, so that the translation saturates
    for index in range(12):
        flipped = index % 2 == 1
        model_z = rng.uniform(2300, 3900) if flipped else -rng.uniform(2300, 3900)
        model = triangle(rng, 80, [rng.uniform(-200, 200), rng.uniform(-200, 200), model_z])
        turned_z = -model_z if flipped else model_z
        scene_z = rng.uniform(1900, 3900)
        cases.append(case(model, flip if flipped else identity, [rng.uniform(-200, 200), rng.uniform(-200, 200), scene_z - turned_z]))
    # Translation one LSB either side of the limit on each axis
    for axis in range(3):
        for limit in (POINT_MAX, POINT_MAX + 1, POINT_MIN, POINT_MIN - 1):
            shift = -16000 if limit > 0 else 16000
            model = [[shift if k == axis else 0 for k in range(3)] for _ in range(3)]
            model[1][(axis + 1) % 3] += 800
            model[2][(axis + 2) % 3] += 800
            scene = [[point[k] + (limit if k == axis else 0) for k in range(3)] for point in model]
            cases.append((model, scene))
    return cases


def degenerate_cases(rng):
    cases = []
    for _ in range(6):
        # Collinear model points
        p1 = [rng.randint(-3000, 3000) for _ in range(3)]
        step = [rng.randint(-500, 500) for _ in range(3)]
        model = [p1, [p1[k] + step[k] for k in range(3)], [p1[k] + 3 * step[k] for k in range(3)]]
        scene = [[rng.randint(-3000, 3000) for _ in range(3)] for _ in range(3)]
        cases.append((model, scene))
        # Collinear scene points
        cases.append((scene, model))
    point = [rng.randint(-1000, 1000) for _ in range(3)]
    cases.append(([point, point, point], [point, point, point]))
    cases.append(([point, point, [0, 0, 0]], [[1, 2, 3], [4, 5, 6], [7, 8, 10]]))
    cases.append(([[0, 0, 0], [0, 0, 0], [0, 0, 0]], [[0, 0, 0], [0, 0, 0], [0, 0, 0]]))
    cases.append(([[POINT_MAX] * 3, [POINT_MIN] * 3, [POINT_MAX] * 3], [[0, 0, 1], [0, 1, 0], [1, 0, 0]]))
    return cases


def extreme_cases(rng):
    """Corners of the point range, tiny triangles and thin ones."""
    cases = []
    corners = [POINT_MIN, POINT_MAX]
    for _ in range(10):
        model = [[rng.choice(corners) for _ in range(3)] for _ in range(3)]
        scene = [[rng.choice(corners) for _ in range(3)] for _ in range(3)]
        cases.append((model, scene))
    for _ in range(10):
        base = [rng.randint(-20000, 20000) for _ in range(3)]
        model = [[base[k] + rng.randint(-2, 2) for k in range(3)] for _ in range(3)]
        scene = [[base[k] + rng.randint(-2, 2) for k in range(3)] for _ in range(3)]
        cases.append((model, scene))
    for _ in range(10):
        model = [[rng.randint(POINT_MIN, POINT_MAX) for _ in range(3)] for _ in range(3)]
        scene = [[rng.randint(POINT_MIN, POINT_MAX) for _ in range(3)] for _ in range(3)]
        cases.append((model, scene))
    # Thin triangle: third point a few LSB off the line
    for _ in range(6):
        model = [[0, 0, 0], [20000, 100, -300], [10000, 50 + rng.randint(1, 3), -150]]
        cases.append(case(model, random_rotation(rng), [0, 0, 0]))
    return cases


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def vector_word(model, scene):
    words = [pack_match(tuple(model[k]), tuple(scene[k])) for k in range(3)]
    hypothesis, saturated = solve(*words)
    triple = words[0] | (words[1] << 96) | (words[2] << 192)
    return triple | (hypothesis << 288) | (saturated << 444), saturated


def write(name, cases):
    path = os.path.join(OUTPUT, name + ".hex")
    saturated_count = 0
    with open(path, "w") as handle:
        handle.write("// generated by %s\n" % GENERATOR)
        handle.write("// triple in 287:0, hypothesis in 443:288, saturated in 444\n")
        for model, scene in cases:
            word, saturated = vector_word(model, scene)
            saturated_count += saturated
            handle.write("%0112x\n" % word)
    print("%s: %d vectors, %d saturated" % (path, len(cases), saturated_count))


def main():
    rng = random.Random(SEED)
    os.makedirs(OUTPUT, exist_ok=True)
    write("random", random_cases(rng))
    write("half_turn", half_turn_cases(rng))
    write("flat", flat_cases(rng))
    write("identity", identity_cases(rng))
    write("saturation", saturation_cases(rng))
    write("degenerate", degenerate_cases(rng))
    write("extreme", extreme_cases(rng))


if __name__ == "__main__":
    main()
