# ----------------------------------------------------------------------------
# frame.py   one frame from matches to pose
# ----------------------------------------------------------------------------
"""Transaction model of a whole frame.

Triples come from the cycle model of the sampler and edge check with the
solver always ready. Each hypothesis is solved, then scored alone from stream
position 0, and its result is applied before the next hypothesis is scored,
with the steps recomputed at once. The design scores four hypotheses at a
time, joins the stream wherever it stands, refreshes its steps some tens of
cycles late and counts results while its bound unit works, so that it can
stop up to control.STOP_LATE_RESULTS results after the model. A frame is
therefore compared with the design by its properties (the pose against the
best word, the stop rules and the counters), not result by result.
"""

from . import control
from . import front
from . import lane
from . import solver

# Register reset values, by name
DEFAULTS = {
    "RESIDUAL_LIMIT": 0x00000400,
    "EDGE_TOLERANCE": 0x10,
    "EDGE_MIN": 0x00010000,
    "AREA_MIN": 0x0800,
    "HYP_LIMIT": 0x07D0,
    "TRIPLE_LIMIT": 0x4E20,
    "MIN_INLIERS": 0x008,
    "CONFIDENCE": 0x028F5C,
    "SPRT_DELTA": 0x0CCD,
    "SPRT_EPSILON": 0x3333,
    "SPRT_LIMIT": 0x0400,
    "SEED": 0x1F2E3D4C,
}

# STATUS.STOP codes
STOP_BOUND = 1
STOP_HYP_LIMIT = 2
STOP_TRIPLE_LIMIT = 3
STOP_SKIPPED = 4

# Cycles allowed to the front end per attempt before the model gives up
CYCLES_PER_ATTEMPT = 400


class FrameResult:
    def __init__(self):
        self.match_count = 0
        self.overflow = False
        self.stop = 0
        self.hyp_count = 0
        self.triple_count = 0
        self.edge_fails = 0
        self.solved_count = 0
        self.saturated = False
        self.best_valid = False
        self.best_count = 0
        self.best_word = 0
        self.quaternion = list(control.IDENTITY_QUATERNION)
        self.translation = [0, 0, 0]
        self.inliers = 0


def triples(memory, count, config):
    """Triples in the order the front end hands them over, with the attempt
    and edge-failure counts reached when each one is handed over."""
    sampler = front.Sampler(memory, count, config["SEED"], config["EDGE_TOLERANCE"],
                            config["EDGE_MIN"], config["AREA_MIN"])
    limit = config["TRIPLE_LIMIT"]
    handed = 0
    cycle = 0
    cycle_limit = CYCLES_PER_ATTEMPT * (limit + 1)
    while cycle < cycle_limit:
        cycle += 1
        sampler.step(cycle, len(sampler.attempts) < limit, True)
        while handed < len(sampler.triples):
            indices = sampler.triples[handed][2]
            handed += 1
            yield indices, len(sampler.attempts), len(sampler.edge_fails)
        if len(sampler.attempts) >= limit and sampler.pending_triple is None and \
                not sampler.in_flight and sampler.issue is None:
            break
    yield None, len(sampler.attempts), len(sampler.edge_fails)


def run_frame(words, registers=None):
    """Pose of one frame, given its match words in order."""
    config = dict(DEFAULTS)
    config.update(registers or {})
    result = FrameResult()

    load = front.load_frame(words)
    count = load["count"]
    result.match_count = count
    result.overflow = load["overflow"]
    memory = [word for _, word in load["writes"]]

    if count < 3:
        result.stop = STOP_SKIPPED
        return result

    bound = control.Bound(count, config["CONFIDENCE"])
    sum_inliers = 0
    sum_tested = 0
    stopped = config["HYP_LIMIT"] == 0
    if stopped:
        result.stop = STOP_HYP_LIMIT

    for indices, attempts, fails in triples(memory, count, config):
        result.triple_count = attempts
        result.edge_fails = fails
        if indices is None or stopped:
            break

        # Solve
        word, saturated = solver.solve(*[memory[index] for index in indices])
        result.solved_count += 1
        result.saturated |= bool(saturated)

        # Score with the steps of the moment
        delta, epsilon = control.sprt_ratios(config["SPRT_DELTA"], config["SPRT_EPSILON"],
                                             sum_inliers, sum_tested, result.best_valid,
                                             result.best_count, count)
        inlier_step, outlier_step = control.sprt_steps(delta, epsilon)
        rejected, inliers, tested = lane.score(word, memory, 0, count, inlier_step & 0xFFFF,
                                               outlier_step & 0xFFFF, config["SPRT_LIMIT"],
                                               config["RESIDUAL_LIMIT"])

        # Apply the result
        result.hyp_count += 1
        better = False
        if rejected:
            sum_inliers += inliers
            sum_tested += tested
        else:
            better = not result.best_valid or inliers > result.best_count
            result.best_valid = True
            if better:
                result.best_count = inliers
                result.best_word = word
        met = bound.result(result.hyp_count, better, result.best_count)
        if result.hyp_count >= config["HYP_LIMIT"]:
            result.stop = STOP_HYP_LIMIT
            stopped = True
        elif met:
            result.stop = STOP_BOUND
            stopped = True

    if result.stop == 0:
        result.stop = STOP_TRIPLE_LIMIT

    quaternion, translation, inliers = control.pose_from_hypothesis(
        result.best_word, result.best_count, config["MIN_INLIERS"], result.best_valid, False)
    result.quaternion = quaternion
    result.translation = translation
    result.inliers = inliers
    return result
