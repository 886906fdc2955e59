#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bound_model_check.py   fixed-point control arithmetic against real values
# ----------------------------------------------------------------------------

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.pcr_model import control      # noqa: E402

# Largest CONFIDENCE for which the stop is held to 1% of k_max
CONFIDENCE_MAX = 0xE00000
HYP_LIMIT_MAX = 65535


def stop_count(best, match_count, confidence, start):
    """Result at which the controller stops, the best found at result start."""
    bound = control.Bound(match_count, confidence)
    count = start
    met = bound.result(count, True, best)
    while not met and count < HYP_LIMIT_MAX + 1000:
        count += 1
        met = bound.result(count, False, best)
    return count


def check_bound(rng):
    failures = 0
    checked = 0
    confidences = [1, 0x100, 0x28F5C, 0x100000, 0x800000, 0xC00000, CONFIDENCE_MAX]
    confidences += [rng.randint(1, CONFIDENCE_MAX) for _ in range(4)]
    for confidence in confidences:
        for match_count in (3, 4, 9, 40, 128, 300, 511, 512):
            bests = {1, 2, 3, match_count // 4 + 1, match_count // 2, match_count - 1, match_count}
            bests |= {rng.randint(1, match_count) for _ in range(4)}
            for best in sorted(b for b in bests if 1 <= b <= match_count):
                exact = control.exact_bound(best, match_count, confidence)
                if exact > HYP_LIMIT_MAX:
                    continue
                tolerance = max(1, exact // 100)
                for start in sorted({1, max(1, exact // 2), max(1, exact - 2), exact + 3}):
                    got = stop_count(best, match_count, confidence, start)
                    expected_low = start if start > exact else exact - tolerance
                    expected_high = start if start > exact else exact + tolerance
                    checked += 1
                    if not expected_low <= got <= expected_high:
                        failures += 1
                        print("bound_model_check: N %d best %d confidence %06x from %d stops at %d,"
                              " real bound %d" % (match_count, best, confidence, start, got, exact))
    return checked, failures


def check_steps(rng):
    failures = 0
    for _ in range(20000):
        delta = rng.randint(1, 65534)
        epsilon = rng.randint(delta + 1, 65535)
        inlier, outlier = control.sprt_steps(delta, epsilon)
        exact_inlier = round(256 * math.log2(delta / epsilon))
        exact_outlier = round(256 * math.log2((65536 - delta) / (65536 - epsilon)))
        if abs(inlier - exact_inlier) > 1 or abs(outlier - exact_outlier) > 1:
            failures += 1
            print("bound_model_check: steps of %d %d are %d %d" % (delta, epsilon, inlier, outlier))
    return failures


def check_pose(rng):
    failures = 0
    for index in range(20000):
        q = [rng.gauss(0, 1) for _ in range(4)]
        if index % 7 == 0:
            q[rng.randint(0, 3)] = 0.0
        norm = math.sqrt(sum(v * v for v in q))
        w, x, y, z = [v / norm for v in q]
        rotation = [
            [1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
            [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
            [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)],
        ]
        fixed = [[max(-2048, min(2047, round(v * 1024))) for v in row] for row in rotation]
        quaternion = control.shepperd(fixed)
        norm_error, entry_error = control.pose_tolerance(quaternion, fixed)
        if quaternion[0] < 0 or norm_error > 2.0 ** -9 or entry_error > 4.0 / 1024:
            failures += 1
            print("bound_model_check: pose %s of %s off by %g, %g" % (quaternion, fixed, norm_error,
                                                                     entry_error))
    return failures


def main():
    rng = random.Random(23)
    checked, bound_failures = check_bound(rng)
    step_failures = check_steps(rng)
    pose_failures = check_pose(rng)
    print("bound_model_check: %d stops, %d misses; steps %d misses; poses %d misses"
          % (checked, bound_failures, step_failures, pose_failures))
    if bound_failures or step_failures or pose_failures:
        print("bound_model_check: FAIL")
        sys.exit(1)
    print("bound_model_check: PASS")


if __name__ == "__main__":
    main()
