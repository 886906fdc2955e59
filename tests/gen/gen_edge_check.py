#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_edge_check.py   edge length and area test cases from the model
# ----------------------------------------------------------------------------

import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pcr_model import front                                   # noqa: E402
from pcr_model.formats import pack_match                      # noqa: E402

GENERATOR = "tests/gen/gen_edge_check.py"
OUT = os.path.join(ROOT, "tests", "cases", "edge_check")

LOW = -32768
HIGH = 32767


# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------

def three_squares(length, rng):
    """An integer vector with the given squared length, or None."""
    root = math.isqrt(length)
    for _ in range(200):
        x = rng.randint(0, root)
        rest = length - x * x
        y_root = math.isqrt(rest)
        for y in range(y_root, max(-1, y_root - 400), -1):
            z2 = rest - y * y
            z = math.isqrt(z2)
            if z * z == z2 and max(x, y, z) <= HIGH - LOW:
                vector = [x, y, z]
                rng.shuffle(vector)
                return [value * rng.choice((-1, 1)) for value in vector]
    return None


def place(vector, rng):
    """Two points in range whose difference is the vector."""
    start = []
    for value in vector:
        low = max(LOW, LOW - value)
        high = min(HIGH, HIGH - value)
        start.append(rng.randint(low, high))
    end = [a + v for a, v in zip(start, vector)]
    return tuple(start), tuple(end)


def shifted(point, offset):
    return tuple(value + delta for value, delta in zip(point, offset))


def fits(*points):
    return all(LOW <= value <= HIGH for point in points for value in point)


def rotate(point):
    # Signed axis permutation: lengths and areas are kept exactly.
    x, y, z = point
    return (z, -x, y)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

class Cases:
    def __init__(self):
        self.lines = []
        self.flags = [0, 0, 0]

    def add(self, a, b, c, tolerance, minimum, area_min):
        words = [pack_match(*match) for match in (a, b, c)]
        edge_ab = front.edge_pass(words[0], words[1], tolerance, minimum)
        edge_c = (front.edge_pass(words[0], words[2], tolerance, minimum)
                  and front.edge_pass(words[1], words[2], tolerance, minimum))
        area = front.area_pass(*words, area_min)
        flags = edge_ab | (edge_c << 1) | (area << 2)
        for bit in range(3):
            self.flags[bit] += (flags >> bit) & 1
        self.lines.append(f"{words[0]:024x}{words[1]:024x}{words[2]:024x}"
                          f"{tolerance:02x}{minimum:08x}{area_min:04x}"
                          f"{flags:01x}")


def rigid_match(p, shift=(0, 0, 0)):
    return (p, shifted(rotate(p), shift))


def tolerance_cases(cases, rng):
    # (256 - t) * Lp = 256 * Lq exactly, then one LSB^2 either side
    for tolerance in (0, 1, 16, 77, 128, 255):
        done = 0
        while done < 6:
            factor = 256 - tolerance
            unit = rng.randint(2000, 400000)
            length_p = 256 * unit
            length_q = factor * unit
            for delta_p, delta_q in ((0, 0), (1, 0), (0, -1), (-1, 0),
                                     (0, 1)):
                vector_p = three_squares(length_p + delta_p, rng)
                vector_q = three_squares(length_q + delta_q, rng)
                if vector_p is None or vector_q is None:
                    continue
                pa, pb = place(vector_p, rng)
                qa, qb = place(vector_q, rng)
                if rng.random() < 0.5:
                    pa, qa = qa, pa
                    pb, qb = qb, pb
                third_p = shifted(pa, (300, -200, 100))
                third_q = shifted(qa, (300, -200, 100))
                if not fits(third_p, third_q):
                    continue
                cases.add((pa, qa), (pb, qb), (third_p, third_q),
                          tolerance, 0x100, 0x800)
                done += 1


def minimum_cases(cases, rng):
    # Squared lengths at EDGE_MIN, one below and one above, in either cloud.
    # The other cloud's edge is twice as long where it fits, and a tolerance
    # of 255 lets the two lengths differ.
    for minimum in (0, 1, 0x10000, 0x10001, 0x00123456, 0x00ABCDEF,
                    0xFFFFFFFE, 0xFFFFFFFF):
        for delta in (0, -1, 1):
            length = max(0, minimum + delta)
            vector = three_squares(length, rng) if length else [0, 0, 0]
            if vector is None:
                continue
            longer = [2 * value for value in vector]
            if max(abs(value) for value in longer) > HIGH - LOW:
                longer = vector
            for cloud in (0, 1):
                pa, pb = place(vector, rng)
                qa, qb = place(longer, rng)
                pc = shifted(pa, (5000, -4000, 3000))
                qc = shifted(qa, (5000, -4000, 3000))
                if not fits(pc, qc):
                    pc = shifted(pa, (-5000, 4000, -3000))
                    qc = shifted(qa, (-5000, 4000, -3000))
                if not fits(pc, qc):
                    continue
                if cloud:
                    cases.add((qa, pa), (qb, pb), (qc, pc), 255, minimum, 0)
                else:
                    cases.add((pa, qa), (pb, qb), (pc, qc), 255, minimum, 0)


def extreme_cases(cases, rng):
    corner_low = (LOW, LOW, LOW)
    corner_high = (HIGH, HIGH, HIGH)
    mixed = (HIGH, LOW, HIGH)
    for tolerance, minimum, area_min in ((0, 0, 0), (16, 0xFFFFFFFF, 0x800),
                                         (255, 0x10000, 0xFFFF),
                                         (16, 0x10000, 0x800)):
        cases.add((corner_low, corner_low), (corner_high, corner_high),
                  (mixed, mixed), tolerance, minimum, area_min)
        cases.add((corner_high, corner_low), (corner_low, corner_high),
                  (mixed, (LOW, HIGH, LOW)), tolerance, minimum, area_min)
        cases.add(((LOW, HIGH, 0), (0, 0, 0)), ((HIGH, LOW, 0), (0, 0, 0)),
                  ((0, 0, HIGH), (1, 1, 1)), tolerance, minimum, area_min)


def collinear_cases(cases, rng):
    # Three points on the x axis, 20 mm and 60 mm from the first
    line = [(0, 0, 0), (160, 0, 0), (480, 0, 0)]
    for minimum, area_min in ((0x100, 0x800), (0x10000, 0x800), (0x100, 0),
                              (0x100, 1)):
        cases.add(*[rigid_match(p) for p in line], 16, minimum, area_min)
    # Points on random lines, and lines bent by one LSB
    for _ in range(20):
        base = [rng.randint(-8000, 8000) for _ in range(3)]
        step = [rng.randint(-900, 900) for _ in range(3)]
        first = tuple(base)
        second = tuple(b + 3 * s for b, s in zip(base, step))
        third = tuple(b + 7 * s for b, s in zip(base, step))
        bent = tuple(value + (axis == 0) for axis, value in enumerate(third))
        for area_min in (1, 0x800):
            cases.add(rigid_match(first), rigid_match(second),
                      rigid_match(third), 16, 0x100, area_min)
            cases.add(rigid_match(first), rigid_match(second),
                      rigid_match(bent), 16, 0x100, area_min)


def area_boundary_cases(cases, rng):
    # AREA_MIN at the largest passing value, and one above
    found = 0
    while found < 40:
        u = [rng.randint(-3000, 3000) for _ in range(3)]
        v = [rng.randint(-3000, 3000) for _ in range(3)]
        if found % 2:
            # Nearly parallel edges give small factors
            v = [3 * value + rng.randint(-40, 40) for value in u]
        area = front.squared_length(front.cross(u, v))
        product = front.squared_length(u) * front.squared_length(v)
        if product == 0:
            continue
        largest = 65536 * area // product
        if largest >= 0xFFFF:
            continue
        a = tuple(rng.randint(-10000, 10000) for _ in range(3))
        b = shifted(a, u)
        c = shifted(a, v)
        if not fits(b, c):
            continue
        for area_min in (largest, largest + 1):
            cases.add(rigid_match(a), rigid_match(b), rigid_match(c),
                      255, 0, area_min)
        found += 1
    # Exact equality: 65536 |u x v|^2 = s |u|^2 |v|^2
    equal = 0
    while equal < 12:
        u = [rng.randint(-12, 12) for _ in range(3)]
        v = [rng.randint(-12, 12) for _ in range(3)]
        area = front.squared_length(front.cross(u, v))
        product = front.squared_length(u) * front.squared_length(v)
        if product == 0 or (65536 * area) % product:
            continue
        exact = 65536 * area // product
        if not 0 < exact < 0xFFFF:
            continue
        scale = rng.randint(20, 200)
        a = tuple(rng.randint(-2000, 2000) for _ in range(3))
        b = shifted(a, [scale * value for value in u])
        c = shifted(a, [scale * value for value in v])
        for area_min in (exact - 1, exact, exact + 1):
            cases.add(rigid_match(a), rigid_match(b), rigid_match(c),
                      255, 0, area_min)
        equal += 1
    # One cloud passes, the other is flat
    for _ in range(10):
        a = tuple(rng.randint(-9000, 9000) for _ in range(3))
        b = shifted(a, (2000, 0, 0))
        c = shifted(a, (0, 2000, 0))
        flat = shifted(a, (4000, 0, 0))
        cases.add((a, a), (b, b), (c, flat), 255, 0, 0x800)
        cases.add((a, a), (b, b), (flat, c), 255, 0, 0x800)


def random_cases(cases, rng):
    for _ in range(300):
        span = rng.choice((300, 3000, 32000))
        points = []
        for _ in range(3):
            p = tuple(rng.randint(-span, span) for _ in range(3))
            if rng.random() < 0.7:
                q = rotate(p)
            else:
                q = tuple(value + rng.randint(-span // 10, span // 10)
                          for value in rotate(p))
            q = tuple(max(LOW, min(HIGH, value)) for value in q)
            points.append((p, q))
        cases.add(*points, rng.randint(0, 255),
                  rng.choice((0, 0x100, 0x10000, rng.randint(0, 1 << 24))),
                  rng.choice((0, 0x800, rng.randint(0, 0xFFFF))))


def main():
    os.makedirs(OUT, exist_ok=True)
    rng = random.Random(2024)
    cases = Cases()
    tolerance_cases(cases, rng)
    minimum_cases(cases, rng)
    extreme_cases(cases, rng)
    collinear_cases(cases, rng)
    area_boundary_cases(cases, rng)
    random_cases(cases, rng)
    path = os.path.join(OUT, "cases.hex")
    with open(path, "w") as handle:
        handle.write(f"// generated by {GENERATOR}\n")
        for line in cases.lines:
            handle.write(line + "\n")
    print(f"{len(cases.lines)} cases; passes: edge AB {cases.flags[0]}, "
          f"third point {cases.flags[1]}, area {cases.flags[2]}")


if __name__ == "__main__":
    main()
