# ----------------------------------------------------------------------------
# lane.py   scoring lane: residual, sequential test, port timing
# ----------------------------------------------------------------------------
from .formats import to_signed, unpack_hypothesis, unpack_match

RESIDUAL_MAX = (1 << 32) - 1
ACCUMULATOR_BITS = 26


def stream_step(lane_mults):
    return (9 + lane_mults - 1) // lane_mults


# ----------------------------------------------------------------------------
# Residual
# ----------------------------------------------------------------------------

def differences(hyp_word, match_word):
    rotation, translation = unpack_hypothesis(hyp_word)
    p, q = unpack_match(match_word)
    result = []
    for axis in range(3):
        row = rotation[axis]
        total = row[0] * p[0] + row[1] * p[1] + row[2] * p[2]
        result.append(((total + 512) >> 10) + translation[axis] - q[axis])
    return result


def residual(hyp_word, match_word):
    total = sum(d * d for d in differences(hyp_word, match_word))
    return min(total, RESIDUAL_MAX)


def is_inlier(hyp_word, match_word, limit):
    return residual(hyp_word, match_word) <= (limit & RESIDUAL_MAX)


# ----------------------------------------------------------------------------
# Sequential test
# ----------------------------------------------------------------------------

class Test:
    """Sequential test of one hypothesis, one match at a time."""

    def __init__(self, hyp_word, llr_inlier, llr_outlier, llr_limit, limit, count):
        self.hyp_word = hyp_word
        self.step_inlier = to_signed(llr_inlier, 16)
        self.step_outlier = to_signed(llr_outlier, 16)
        self.reject_limit = to_signed(llr_limit, 16)
        self.limit = limit
        self.count = count
        self.accumulator = 0
        self.inliers = 0
        self.tested = 0
        self.rejected = False
        self.done = False

    def add(self, match_word):
        inlier = is_inlier(self.hyp_word, match_word, self.limit)
        self.accumulator += self.step_inlier if inlier else self.step_outlier
        self.accumulator = to_signed(self.accumulator, ACCUMULATOR_BITS)
        self.inliers += int(inlier)
        self.tested += 1
        self.rejected = self.accumulator > self.reject_limit
        self.done = self.rejected or self.tested % 1024 == self.count
        return self.done

    def result(self):
        return self.rejected, self.inliers % 1024, self.tested % 1024


def score(hyp_word, matches, start, n, llr_inlier, llr_outlier, llr_limit, limit):
    """Test matches start, start + 1 and on, modulo n, until a result."""
    test = Test(hyp_word, llr_inlier, llr_outlier, llr_limit, limit, n)
    for offset in range(n):
        if test.add(matches[(start + offset) % n]):
            break
    return test.result()


# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

IDLE_OUTPUTS = dict(res_valid=0, res_rejected=0, res_inliers=0, res_tested=0, res_idle=1)


class Scored:
    """One loaded hypothesis and what became of it."""

    def __init__(self, load_cycle, test, llr, config):
        self.load_cycle = load_cycle
        self.test = test
        self.llr = llr
        self.config = config
        self.matches = []
        self.first_cycle = None
        self.due_cycle = None
        self.result_cycle = None
        self.replaced = False


class Lane:
    """The lane seen at its ports, one call of cycle() or reset() per clock.

    The inputs are those driven during the cycle and the outputs those seen
    during the same cycle. log holds every loaded hypothesis in order.
    """

    # From the bc_valid cycle of the deciding match to res_valid, after STEP
    RESULT_DELAY = 5

    def __init__(self, lane_mults=9):
        self.step = stream_step(lane_mults)
        self.now = 0
        self.log = []
        self.clear()

    def clear(self):
        self.current = None
        self.due = None
        self.last_taken = None
        self.busy_from = None
        self.outputs = dict(IDLE_OUTPUTS)

    def reset(self):
        self.clear()
        self.now += 1
        return dict(self.outputs)

    def cycle(self, bc_valid, bc_data, hyp_load, hyp_data, llr_inlier, llr_outlier, llr_limit,
              residual_limit, match_count):
        now = self.now
        config = (residual_limit, match_count)

        # Outputs
        out = dict(self.outputs, res_valid=0)
        if self.due is not None and self.due.due_cycle == now:
            rejected, inliers, tested = self.due.test.result()
            out.update(res_valid=1, res_rejected=int(rejected), res_inliers=inliers, res_tested=tested,
                       res_idle=1)
            self.due.result_cycle = now
            self.due = None
        if self.busy_from == now:
            out["res_idle"] = 0
            self.busy_from = None
        self.outputs = out

        # Broadcast match
        current = self.current
        live = current is not None and not current.test.done
        if live and config != current.config:
            raise ValueError("configuration changed during a hypothesis at cycle %d" % now)
        if bc_valid and live and now > current.load_cycle:
            if self.last_taken is not None and now - self.last_taken < self.step:
                raise ValueError("matches closer than %d cycles at cycle %d" % (self.step, now))
            self.last_taken = now
            if current.first_cycle is None:
                current.first_cycle = now
            current.matches.append(bc_data)
            if current.test.add(bc_data):
                assert self.due is None
                current.due_cycle = now + self.step + self.RESULT_DELAY
                self.due = current

        # A load drops a result due two cycles on or later
        if hyp_load:
            if self.due is not None and self.due.due_cycle >= now + 2:
                self.due = None
            if current is not None and current.result_cycle is None and self.due is not current:
                current.replaced = True
            test = Test(hyp_data, llr_inlier, llr_outlier, llr_limit, residual_limit, match_count)
            self.current = Scored(now, test, (llr_inlier, llr_outlier, llr_limit), config)
            self.log.append(self.current)
            self.last_taken = None
            if self.busy_from is None:
                self.busy_from = now + 2

        self.now += 1
        return out
