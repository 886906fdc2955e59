#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frame_model_check.py   whole-frame model on synthetic frames
# ----------------------------------------------------------------------------

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.pcr_model import control      # noqa: E402
from model.pcr_model import formats      # noqa: E402
from model.pcr_model import frame        # noqa: E402
from model.pcr_model import lane         # noqa: E402


def rotation_of(q):
    w, x, y, z = q
    return [
        [1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)],
    ]


def synthetic(rng, count, inliers, angle, axis, translation):
    norm = math.sqrt(sum(a * a for a in axis))
    q = [math.cos(angle / 2)] + [a / norm * math.sin(angle / 2) for a in axis]
    rotation = rotation_of(q)
    words = []
    for index in range(count):
        p = [rng.randint(-3000, 3000) for _ in range(3)]
        if index < inliers:
            s = [round(sum(rotation[i][j] * p[j] for j in range(3)) + translation[i]) for i in range(3)]
        else:
            s = [rng.randint(-3000, 3000) for _ in range(3)]
        words.append(formats.pack_match(p, s))
    rng.shuffle(words)
    return words, q


def main():
    rng = random.Random(31)
    failures = []

    # A rotated and shifted part with a quarter of outliers
    words, q = synthetic(rng, 120, 90, 2.5, [0.2, 0.9, -0.4], [800, -1500, 2500])
    result = frame.run_frame(words)
    recount = sum(lane.is_inlier(result.best_word, word, frame.DEFAULTS["RESIDUAL_LIMIT"])
                  for word in words)
    truth = [round(v * 16384) for v in q]
    if truth[0] < 0:
        truth = [-v for v in truth]
    error = max(abs(a - b) for a, b in zip(result.quaternion, truth)) / 16384
    rotation, _ = formats.unpack_hypothesis(result.best_word)
    norm_error, entry_error = control.pose_tolerance(result.quaternion, rotation)
    print("frame_model_check: stop %d after %d results, %d triples, %d inliers, quaternion off %.4f"
          % (result.stop, result.hyp_count, result.triple_count, result.inliers, error))
    if result.stop != frame.STOP_BOUND or result.inliers < 85 or result.inliers != recount:
        failures.append("rotated frame")
    if error > 0.01 or norm_error > 2.0 ** -9 or entry_error > 4.0 / 1024:
        failures.append("rotated frame pose")

    # Stops
    if frame.run_frame(words[:2]).stop != frame.STOP_SKIPPED:
        failures.append("two matches")
    limited = frame.run_frame(words, {"HYP_LIMIT": 2})
    if limited.stop != frame.STOP_HYP_LIMIT or limited.hyp_count != 2:
        failures.append("hypothesis limit")
    limited = frame.run_frame(words, {"TRIPLE_LIMIT": 3, "CONFIDENCE": 0})
    if limited.stop != frame.STOP_TRIPLE_LIMIT or limited.triple_count != 3:
        failures.append("triple limit")

    # Outliers only leave the identity
    words, _ = synthetic(rng, 60, 0, 0.0, [1, 0, 0], [0, 0, 0])
    result = frame.run_frame(words, {"TRIPLE_LIMIT": 200})
    if result.quaternion != control.IDENTITY_QUATERNION or result.inliers != 0:
        failures.append("outlier frame")

    for failure in failures:
        print("frame_model_check: %s wrong" % failure)
    print("frame_model_check: %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
