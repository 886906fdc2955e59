#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_lane.py   scoring lane vectors for the unit testbench
# ----------------------------------------------------------------------------
import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pcr_model.formats import pack_hypothesis, pack_match, to_unsigned, unpack_hypothesis
from pcr_model.lane import Lane, differences, residual, score, stream_step

GENERATOR = "tests/gen/gen_lane.py"
OUTPUT = os.path.join(ROOT, "tests", "cases", "lane")
LANE_MULTS = (9, 5, 3)
SEED = 7321

MATCH_ENTRIES = 4096
HYP_ENTRIES = 256
CONFIG_ENTRIES = 16

# Default SPRT steps: delta 0.05, epsilon 0.2, threshold 4 bits, in 1/256 bit
STEP_INLIER = -512
STEP_OUTLIER = 63
STEP_LIMIT = 1024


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


def quantize_rotation(matrix):
    return [[max(-2048, min(2047, round(value * 1024))) for value in row] for row in matrix]


def clamp16(value):
    return max(-32768, min(32767, value))


def transform(rotation, translation, point):
    result = []
    for axis in range(3):
        total = sum(rotation[axis][j] * point[j] for j in range(3))
        result.append(((total + 512) >> 10) + translation[axis])
    return result


def match_with_difference(hyp_word, p, d):
    """The match (p, q) whose difference vector under hyp_word is d, or None."""
    rotation, translation = unpack_hypothesis(hyp_word)
    image = transform(rotation, translation, p)
    q = [image[axis] - d[axis] for axis in range(3)]
    if any(value < -32768 or value > 32767 for value in q):
        return None
    word = pack_match(p, q)
    assert differences(hyp_word, word) == list(d)
    return word


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

class Tables:
    def __init__(self):
        self.matches = []
        self.hyps = []
        self.configs = []
        self.frames = {}

    def add_frame(self, name, words):
        base = len(self.matches)
        self.matches.extend(words)
        assert len(self.matches) <= MATCH_ENTRIES
        self.frames[name] = (base, len(words))

    def add_hyp(self, word, inlier=STEP_INLIER, outlier=STEP_OUTLIER, limit=STEP_LIMIT):
        self.hyps.append((word, to_unsigned(inlier, 16), to_unsigned(outlier, 16), to_unsigned(limit, 16)))
        assert len(self.hyps) <= HYP_ENTRIES
        return len(self.hyps) - 1

    def add_config(self, match_count, residual_limit):
        self.configs.append((match_count, residual_limit))
        assert len(self.configs) <= CONFIG_ENTRIES
        return len(self.configs) - 1


def synthetic_frame(rng, count, inlier_ratio, rotation, translation, noise=8, spread=2400):
    words = []
    for _ in range(count):
        p = [rng.randint(-spread, spread) for _ in range(3)]
        if rng.random() < inlier_ratio:
            image = transform(rotation, translation, p)
            q = [clamp16(image[axis] + rng.randint(-noise, noise)) for axis in range(3)]
        else:
            q = [clamp16(rng.randint(-spread, spread) + translation[axis]) for axis in range(3)]
        words.append(pack_match(p, q))
    return words


# Steps whose bits reach the top of all three 16-bit fields, for the wide set
WIDE_STEPS = [(-0x1234, 0x1a5b, 0x7000), (-0x4000, 0x2f01, 0x6fff), (-0x0811, 0x5555, 0x7fff),
              (-1, 0x3000, 0x4000), (-0x2c00, 0x0f0f, 0x3333), (0, 0x6000, 0x7ffe)]


def build_tables(rng, wide=False):
    tables = Tables()
    hyp = {}

    # Pose frames of a part turned by 30 degrees
    true_rotation = quantize_rotation(rotation_matrix((0.3, -0.5, 0.8), math.radians(30)))
    true_translation = [1200, -800, 9000]
    true_word = pack_hypothesis(true_rotation, true_translation)
    tables.add_frame("pose64", synthetic_frame(rng, 64, 0.6, true_rotation, true_translation))
    tables.add_frame("pose37", synthetic_frame(rng, 37, 0.7, true_rotation, true_translation))
    tables.add_frame("pose3", synthetic_frame(rng, 3, 1.0, true_rotation, true_translation))

    hyp["good"] = [tables.add_hyp(true_word)]
    for angle in (1, 2, 4):
        near = quantize_rotation(rotation_matrix((0.3, -0.5, 0.8), math.radians(30 + angle)))
        hyp["good"].append(tables.add_hyp(pack_hypothesis(near, true_translation)))
    hyp["bad"] = []
    for _ in range(24):
        axis = [rng.uniform(-1, 1) for _ in range(3)]
        matrix = quantize_rotation(rotation_matrix(axis, rng.uniform(0, math.pi)))
        shift = [rng.randint(-4000, 4000) + true_translation[a] for a in range(3)]
        hyp["bad"].append(tables.add_hyp(pack_hypothesis(matrix, [clamp16(v) for v in shift])))
    hyp["mixed"] = []
    for index in range(8):
        word = true_word if index % 2 else tables.hyps[hyp["bad"][index]][0]
        if wide:
            inlier, outlier, limit = WIDE_STEPS[index % len(WIDE_STEPS)]
        else:
            inlier, outlier, limit = rng.choice([(-300, 100, 600), (-64, 200, 800), (0, 1, 2000), (-1, 1, 3)])
        hyp["mixed"].append(tables.add_hyp(word, inlier, outlier, limit))

    # Full frame of 512 exact inliers
    full_rotation = quantize_rotation(rotation_matrix((1, 2, 2), math.radians(100)))
    full_translation = [-3000, 2500, 12000]
    full_word = pack_hypothesis(full_rotation, full_translation)
    tables.add_frame("full", synthetic_frame(rng, 512, 1.0, full_rotation, full_translation, noise=0))
    hyp["full_deep"] = tables.add_hyp(full_word, -32768, 32767, 32767)
    hyp["full_reject_first"] = tables.add_hyp(full_word, -1, -1, -100)

    # Extreme rotations, points and translations
    hyp["extreme"] = []
    extreme_values = (-2048, 2047, -1, 0, 1024, -1024)
    for index in range(6):
        matrix = [[rng.choice(extreme_values) if rng.random() < 0.6 else rng.randint(-2048, 2047)
                   for _ in range(3)] for _ in range(3)]
        shift = [rng.choice((-32768, 32767, 0, rng.randint(-32768, 32767))) for _ in range(3)]
        hyp["extreme"].append(tables.add_hyp(pack_hypothesis(matrix, shift), 0, 0, 32767))
    big_rotation = [[2047, 0, 0], [0, 0, 0], [0, 0, 0]]
    big_word = pack_hypothesis(big_rotation, [34, 0, 0])
    hyp["extreme"].append(tables.add_hyp(big_word, 0, 0, 32767))
    extreme = []
    corner = (-32768, 32767)
    for _ in range(40):
        p = [rng.choice(corner) if rng.random() < 0.5 else rng.randint(-32768, 32767) for _ in range(3)]
        q = [rng.choice(corner) if rng.random() < 0.3 else rng.randint(-32768, 32767) for _ in range(3)]
        extreme.append(pack_match(p, q))
    # e = 2^32 exactly, saturated to 2^32 - 1
    extreme[5] = match_with_difference(big_word, [32767, 0, 0], [65536, 0, 0])
    assert residual(big_word, extreme[5]) == (1 << 32) - 1
    tables.add_frame("extreme", extreme)

    # Residuals at, below and above one limit
    boundary_word = tables.hyps[hyp["good"][0]][0]
    boundary = []
    for d in ([10, 20, 30], [10, 20, 31], [37, 4, 4], [10, 20, 29], [0, 0, 0], [-37, 0, 1],
              [37, 1, 0], [0, -37, -1], [1, 1, 1], [-10, -20, -30], [36, 6, 0]):
        p = [rng.randint(-2400, 2400) for _ in range(3)]
        boundary.append(match_with_difference(boundary_word, p, d))
    tables.add_frame("boundary", boundary)
    boundary_limit = 10 * 10 + 20 * 20 + 30 * 30

    # Row sums at and beside the rounding half
    rounding_rotation = [[1, 0, 0], [0, -1, 0], [0, 0, 513]]
    rounding_word = pack_hypothesis(rounding_rotation, [0, 0, 0])
    rounding = []
    for x in (511, 512, 513, -511, -512, -513, 1535, 1536, -1536, -1537, 32767, -32768):
        p = [x, x, 512 if x > 0 else -512]
        rounding.append(match_with_difference(rounding_word, p, [0, 0, 0]))
    tables.add_frame("rounding", rounding)
    hyp["rounding"] = tables.add_hyp(rounding_word, 0, 1, 0)
    hyp["boundary_count"] = tables.add_hyp(boundary_word, 0, 0, 32767)
    hyp["boundary_first"] = tables.add_hyp(boundary_word, 0, 1, 0)
    hyp["boundary_equal"] = tables.add_hyp(boundary_word, 0, 1, 1)

    # Configurations
    config = {}
    config["pose64"] = tables.add_config(64, 0x400)
    config["pose37"] = tables.add_config(37, 0x400)
    config["pose3"] = tables.add_config(3, 0x400)
    config["full"] = tables.add_config(512, 0x400)
    config["extreme_all"] = tables.add_config(40, 0xFFFFFFFF)
    config["extreme_below"] = tables.add_config(40, 0xFFFFFFFE)
    config["extreme_half"] = tables.add_config(40, 0x80000000)
    config["extreme_zero"] = tables.add_config(40, 0)
    config["boundary"] = tables.add_config(11, boundary_limit)
    config["boundary_below"] = tables.add_config(11, boundary_limit - 1)
    config["rounding"] = tables.add_config(12, 0)

    return tables, hyp, config


# ----------------------------------------------------------------------------
# Cycle script
# ----------------------------------------------------------------------------

class Driver:
    def __init__(self, tables, lane_mults, rng):
        self.tables = tables
        self.rng = rng
        self.step = stream_step(lane_mults)
        self.lane = Lane(lane_mults)
        self.rows = []
        self.stream_on = False
        self.frame = None
        self.position = 0
        self.wait = 0
        self.extra_gap = 0.0
        self.config = 0
        self.match_at = {}
        self.frame_at_load = {}
        self.loads = 0

    def set_frame(self, name, config):
        self.frame = self.tables.frames[name]
        self.config = config
        self.position = 0
        self.wait = 0

    def tick(self, load=None, reset=False):
        now = len(self.rows)
        if now > 60000:
            raise RuntimeError("scenario does not end")
        base, count = self.frame if self.frame else (0, 1)

        # One match every step cycles, with optional gaps
        valid = 0
        index = self.rng.randrange(len(self.tables.matches))
        if self.stream_on and not reset:
            if self.wait == 0:
                valid = 1
                index = base + self.position
                self.match_at[now] = self.position
                self.position = (self.position + 1) % count
                self.wait = self.step - 1
                if self.rng.random() < self.extra_gap:
                    self.wait += self.rng.randint(1, 4)
            else:
                self.wait -= 1

        hyp_index = load if load is not None else self.rng.randrange(len(self.tables.hyps))
        hyp_word, inlier, outlier, limit = self.tables.hyps[hyp_index]
        match_count, residual_limit = self.tables.configs[self.config]

        if reset:
            out = self.lane.reset()
        else:
            out = self.lane.cycle(valid, self.tables.matches[index], int(load is not None), hyp_word,
                                  inlier, outlier, limit, residual_limit, match_count)
        if load is not None:
            self.loads += 1
            self.frame_at_load[now] = self.tables.matches[base:base + count]
        self.rows.append(dict(reset=int(reset), valid=valid, match=index, load=int(load is not None),
                              hyp=hyp_index, config=self.config, out=out))
        return out

    def run(self, cycles):
        for _ in range(cycles):
            self.tick()

    def pending_result(self):
        if self.lane.due is not None:
            return self.lane.due.due_cycle
        return None

    def until_idle(self, limit=4000):
        for _ in range(limit):
            if self.lane.outputs["res_idle"] and self.lane.due is None and self.lane.busy_from is None:
                return
            self.tick()
        raise RuntimeError("lane did not finish")

    def until_result(self, limit=4000):
        for _ in range(limit):
            if self.tick()["res_valid"]:
                return len(self.rows) - 1
        raise RuntimeError("no result")

    def load_as(self, position, hyp_index):
        """Load in the cycle that streams the match at position."""
        while self.position != position or self.wait != 0:
            self.tick()
        self.tick(load=hyp_index)

    def load_at_offset(self, hyp_index, offset):
        """Load offset cycles after the pending result, or before it when negative."""
        while self.pending_result() is None:
            self.tick()
        target = self.pending_result() + offset
        while len(self.rows) < target:
            self.tick()
        self.tick(load=hyp_index)


def scenario(driver, hyp, config):
    rng = driver.rng
    step = driver.step
    good = hyp["good"]
    bad = hyp["bad"]

    # Reset, then a load before the stream starts
    for _ in range(4):
        driver.tick(reset=True)
    driver.set_frame("pose64", config["pose64"])
    driver.run(3)
    driver.tick(load=good[0])
    driver.run(5)
    driver.stream_on = True
    driver.until_result()

    # Reload around each result, from three cycles before it to four after
    for offset in (-3, -2, -1, 0, 1, 2, 3, 4):
        driver.tick(load=rng.choice(bad))
        driver.load_at_offset(rng.choice(bad + good[:1]), offset)
        driver.until_idle()

    # Load into the first cycle after a result, then complete a good hypothesis
    driver.tick(load=bad[0])
    driver.load_at_offset(good[1], 0)
    driver.load_at_offset(good[2], 1)
    driver.until_idle()

    # Back-to-back loads and loads while active
    for run in (2, 3, 5):
        for _ in range(run):
            driver.tick(load=rng.choice(bad + good))
        driver.run(rng.randint(0, 3 * step))
    for spacing in range(1, step + 8):
        driver.tick(load=rng.choice(bad))
        driver.run(spacing - 1)
    driver.tick(load=good[3])
    driver.run(20 * step)
    driver.tick(load=good[0])
    driver.until_idle()

    # Joins at every phase of the stream
    for _ in range(4 * step + 4):
        driver.run(rng.randint(0, 2 * step))
        driver.tick(load=rng.choice(bad + hyp["mixed"]))
        driver.until_idle()

    # Irregular stream: gaps, a pause in mid-hypothesis, a restart
    driver.extra_gap = 0.3
    for _ in range(4):
        driver.tick(load=rng.choice(bad + hyp["mixed"]))
        driver.until_idle()
    driver.extra_gap = 0.0
    driver.tick(load=good[1])
    driver.run(10 * step)
    driver.stream_on = False
    driver.run(17)
    driver.stream_on = True
    driver.until_idle()

    # Odd and minimum frames
    driver.stream_on = False
    driver.set_frame("pose37", config["pose37"])
    driver.stream_on = True
    for name in good + hyp["mixed"][:4]:
        driver.run(rng.randint(0, 5))
        driver.tick(load=name)
        driver.until_idle()
    driver.stream_on = False
    driver.set_frame("pose3", config["pose3"])
    driver.stream_on = True
    for offset in range(2 * step + 2):
        driver.run(offset)
        driver.tick(load=good[offset % len(good)])
        driver.until_idle()

    # Residual rule: saturation, extremes, exact limits, rounding halves
    for name, count in (("extreme_all", 2), ("extreme_below", 7), ("extreme_half", 4), ("extreme_zero", 2)):
        driver.stream_on = False
        driver.set_frame("extreme", config[name])
        driver.stream_on = True
        for hyp_index in hyp["extreme"][-count:]:
            driver.tick(load=hyp_index)
            driver.until_idle()
    for name in ("boundary", "boundary_below"):
        driver.stream_on = False
        driver.set_frame("boundary", config[name])
        driver.stream_on = True
        for hyp_index in (hyp["boundary_count"], hyp["boundary_first"], hyp["boundary_equal"]):
            for start in range(0, 11, 3):
                driver.run(start)
                driver.tick(load=hyp_index)
                driver.until_idle()
        # Loaded as match 2 passes, the lane meets the outliers at 1 and 2
        # last, so the second one rejects on the Nth match.
        driver.load_as(2, hyp["boundary_equal"])
        driver.until_idle()
    driver.stream_on = False
    driver.set_frame("rounding", config["rounding"])
    driver.stream_on = True
    for start in range(3):
        driver.run(start * step)
        driver.tick(load=hyp["rounding"])
        driver.until_idle()

    # Reset in mid-hypothesis, then a load in the first cycle after it
    driver.stream_on = False
    driver.set_frame("pose64", config["pose64"])
    driver.stream_on = True
    driver.tick(load=good[0])
    driver.run(12 * step + 1)
    for _ in range(4):
        driver.tick(reset=True)
    driver.tick(load=good[0])
    driver.run(6 * step)
    driver.tick(load=bad[1])
    while driver.pending_result() is None:
        driver.tick()
    while len(driver.rows) < driver.pending_result():
        driver.tick()
    for _ in range(4):
        driver.tick(reset=True)
    driver.tick(load=bad[2])
    driver.until_idle()

    # Full frame: 512 matches, deepest accumulator, rejection at the last match
    driver.stream_on = False
    driver.set_frame("full", config["full"])
    driver.stream_on = True
    driver.run(7 * step)
    driver.tick(load=hyp["full_deep"])
    driver.until_idle()
    driver.tick(load=hyp["full_reject_first"])
    driver.until_idle()
    driver.run(4)


# ----------------------------------------------------------------------------
# Cross-check and output
# ----------------------------------------------------------------------------

def check(driver):
    """Hold every reported result to score() from the match it started at."""
    results = 0
    for scored in driver.lane.log:
        if scored.result_cycle is None:
            continue
        residual_limit, match_count = scored.config
        first = driver.match_at[scored.first_cycle]
        frame = driver.frame_at_load[scored.load_cycle]
        expected = score(scored.test.hyp_word, frame, first, match_count, *scored.llr, residual_limit)
        row = driver.rows[scored.result_cycle]["out"]
        got = (bool(row["res_rejected"]), row["res_inliers"], row["res_tested"])
        if got != expected:
            raise AssertionError("result at cycle %d: %s, score() gives %s" % (scored.result_cycle, got, expected))
        sequence = [frame[(first + k) % match_count] for k in range(got[2])]
        assert scored.matches == sequence
        results += 1
    return results


def write_table(path, width_digits, words, comment):
    with open(path, "w") as handle:
        handle.write("// generated by %s\n" % GENERATOR)
        handle.write("// %s\n" % comment)
        for word in words:
            handle.write("%0*x\n" % (width_digits, word))


def cycle_word(row):
    out = row["out"]
    word = row["reset"] << 65 | row["valid"] << 64 | row["match"] << 52 | row["load"] << 48
    word |= row["hyp"] << 40 | row["config"] << 36
    word |= out["res_valid"] << 32 | out["res_rejected"] << 28 | out["res_inliers"] << 16
    word |= out["res_tested"] << 4 | out["res_idle"]
    return word


def main():
    parser = argparse.ArgumentParser(description="Write the scoring lane vectors.")
    parser.add_argument("--output", default=OUTPUT)
    parser.add_argument("--mults", type=int, nargs="+", default=LANE_MULTS)
    parser.add_argument("--wide-steps", action="store_true",
                        help="give the mixed hypotheses SPRT steps that set the high bits of every field")
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)

    rng = random.Random(SEED)
    tables, hyp, config = build_tables(rng, args.wide_steps)

    write_table(os.path.join(args.output, "lane_match.hex"), 24, tables.matches,
                "match words, p in 47:0 and q in 95:48")
    write_table(os.path.join(args.output, "lane_hyp.hex"), 51,
                [limit << 188 | outlier << 172 | inlier << 156 | word
                 for word, inlier, outlier, limit in tables.hyps],
                "llr_limit, llr_outlier, llr_inlier, hypothesis word")
    write_table(os.path.join(args.output, "lane_config.hex"), 11,
                [count << 32 | limit for count, limit in tables.configs],
                "match_count in 43:32, residual_limit in 31:0")

    for lane_mults in args.mults:
        driver = Driver(tables, lane_mults, random.Random(SEED + lane_mults))
        scenario(driver, hyp, config)
        results = check(driver)
        rows = [cycle_word(row) for row in driver.rows] + [1 << 67]
        write_table(os.path.join(args.output, "lane_m%d_cycle.hex" % lane_mults), 17, rows,
                    "reset 65, bc_valid 64, match 63:52, hyp_load 48, hyp 47:40, config 39:36, "
                    "res_valid 32, res_rejected 28, res_inliers 25:16, res_tested 13:4, res_idle 0, "
                    "and bit 67 ends the run")
        rejected = sum(1 for scored in driver.lane.log if scored.result_cycle is not None and scored.test.rejected)
        replaced = sum(1 for scored in driver.lane.log if scored.replaced)
        print("LANE_MULTS %d: %d cycles, %d loads, %d results (%d rejected), %d replaced"
              % (lane_mults, len(rows) - 1, driver.loads, results, rejected, replaced))


if __name__ == "__main__":
    main()
