# ----------------------------------------------------------------------------
# front.py   match input, stream, sampler and edge check
# ----------------------------------------------------------------------------

from .formats import unpack_match

# ----------------------------------------------------------------------------
# Match input and store
# ----------------------------------------------------------------------------

MATCH_CAPACITY = 512


def load_frame(words):
    """Store one frame, given as its match words in order (the last one
    carries the last flag). Returns the writes, N and the overflow flag."""
    writes = list(enumerate(words[:MATCH_CAPACITY]))
    return {
        "writes": writes,
        "count": len(writes),
        "overflow": len(words) > MATCH_CAPACITY,
    }


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

STREAM_LATENCY = 3          # stream_addr_valid to bc_valid, in cycles


def stream_step(lane_mults):
    return (lane_mults + 8) // lane_mults


def stream_addresses(count, length):
    return [position % count for position in range(length)]


# ----------------------------------------------------------------------------
# Random indices
# ----------------------------------------------------------------------------

def seed_state(seed):
    seed &= 0xFFFFFFFF
    return seed if seed else 1


def lfsr_step(state):
    feedback = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1
    return ((state << 1) | feedback) & 0xFFFFFFFF


def lfsr_advance(state):
    for _ in range(32):
        state = lfsr_step(state)
    return state


def draw_index(state, count):
    return (state * count) >> 32


def draw_sequence(seed, count, length):
    state = seed_state(seed)
    indices = []
    for _ in range(length):
        indices.append(draw_index(state, count))
        state = lfsr_advance(state)
    return indices


# ----------------------------------------------------------------------------
# Edge and area tests
# ----------------------------------------------------------------------------

def difference(a, b):
    return [b[axis] - a[axis] for axis in range(3)]


def squared_length(vector):
    return sum(value * value for value in vector)


def cross(u, v):
    return [u[1] * v[2] - u[2] * v[1],
            u[2] * v[0] - u[0] * v[2],
            u[0] * v[1] - u[1] * v[0]]


def lengths_agree(length_p, length_q, tolerance):
    factor = 256 - tolerance
    return (factor * length_p <= 256 * length_q
            and factor * length_q <= 256 * length_p)


def edge_lengths(match_a, match_b):
    pa, qa = unpack_match(match_a)
    pb, qb = unpack_match(match_b)
    return (squared_length(difference(pa, pb)),
            squared_length(difference(qa, qb)))


def edge_pass(match_a, match_b, tolerance, minimum):
    length_p, length_q = edge_lengths(match_a, match_b)
    return (length_p >= minimum and length_q >= minimum
            and lengths_agree(length_p, length_q, tolerance))


def triangle_pass(a, b, c, area_min):
    u = difference(a, b)
    v = difference(a, c)
    area = squared_length(cross(u, v))
    return 65536 * area >= area_min * squared_length(u) * squared_length(v)


def area_pass(match_1, match_2, match_3, area_min):
    p1, q1 = unpack_match(match_1)
    p2, q2 = unpack_match(match_2)
    p3, q3 = unpack_match(match_3)
    return (triangle_pass(p1, p2, p3, area_min)
            and triangle_pass(q1, q2, q3, area_min))


# ----------------------------------------------------------------------------
# Sampler and edge check, cycle by cycle
# ----------------------------------------------------------------------------

KIND_FIRST = 0
KIND_SECOND = 1
KIND_TRIPLE = 2
KIND_CANDIDATE2 = 3
KIND_CANDIDATE3 = 4

PHASE_FIRST = 0
PHASE_SECOND = 1
PHASE_THIRD = 2
PHASE_HANDOVER = 3

CONTEXTS = 2
CANDIDATE_LIMIT = 8         # candidates per point, and failures to abandon
RESULT_DELAY = {KIND_CANDIDATE2: 6, KIND_CANDIDATE3: 7}
AREA_DELAY = 26             # hand-over read to the area result


class Attempt:
    def __init__(self):
        self.phase = PHASE_FIRST
        self.index = [0, 0, 0]
        self.issued = 0
        self.failed = 0
        self.candidates = [0] * CANDIDATE_LIMIT

    def clear(self, phase):
        self.phase = phase
        self.issued = 0
        self.failed = 0


class Sampler:
    """Cycle model of pcr_sampler and pcr_edge_check. Cycle 0 carries
    run_start. draw_enable(cycle) and tri_ready(cycle) give the inputs."""

    def __init__(self, memory, count, seed, tolerance, minimum, area_min):
        self.memory = memory
        self.count = count
        self.tolerance = tolerance
        self.minimum = minimum
        self.area_min = area_min

        self.lfsr = seed_state(seed)
        self.draw = draw_index(self.lfsr, count)
        self.attempt = [Attempt() for _ in range(CONTEXTS)]
        self.turn = 0

        self.issue = None           # (kind, address, context) this cycle
        self.in_flight = []         # (result cycle, kind, address, context)
        self.free_cycle = 0         # first cycle the triple register is free
        self.pending_triple = None  # (valid cycle, indices)

        self.reads = []             # (cycle, kind, address, context)
        self.attempts = []
        self.edge_fails = []
        self.handovers = []         # (read cycle, indices, area result)
        self.triples = []           # (valid cycle, taken cycle, indices)

    # ------------------------------------------------------------------
    def candidate_pass(self, kind, address, context):
        held = self.attempt[context].index
        word = self.memory[address]
        result = edge_pass(self.memory[held[0]], word, self.tolerance,
                           self.minimum)
        if kind == KIND_CANDIDATE3:
            result = result and edge_pass(self.memory[held[1]], word,
                                          self.tolerance, self.minimum)
        return result

    def consume(self):
        address = self.draw
        self.lfsr = lfsr_advance(self.lfsr)
        self.draw = draw_index(self.lfsr, self.count)
        return address

    def start(self, context):
        attempt = self.attempt[context]
        attempt.index[0] = self.consume()
        attempt.clear(PHASE_SECOND)
        return (KIND_FIRST, attempt.index[0], context)

    def hand_over(self, cycle, context):
        attempt = self.attempt[context]
        self.attempts.append(cycle)
        indices = tuple(attempt.index)
        words = [self.memory[index] for index in indices]
        result = area_pass(*words, self.area_min)
        read_cycle = cycle + 1
        self.handovers.append((read_cycle, indices, result))
        if result:
            self.pending_triple = (read_cycle + AREA_DELAY, indices)
            self.free_cycle = None
        else:
            self.free_cycle = read_cycle + AREA_DELAY
        attempt.clear(PHASE_FIRST)
        return (KIND_TRIPLE, indices[2], context)

    def triple_free(self, cycle):
        return self.free_cycle is not None and cycle >= self.free_cycle

    def decide(self, cycle, context, passed):
        """A result of the context's oldest candidate. Returns the read that
        the decision issues, or None, and the kill flag."""
        attempt = self.attempt[context]
        if passed:
            address = attempt.candidates[attempt.failed]
            if attempt.phase == PHASE_SECOND:
                attempt.index[1] = address
                attempt.clear(PHASE_THIRD)
                return (KIND_SECOND, address, context)
            attempt.index[2] = address
            if self.triple_free(cycle):
                return self.hand_over(cycle, context)
            attempt.clear(PHASE_HANDOVER)
            return None
        self.edge_fails.append(cycle)
        if attempt.failed == CANDIDATE_LIMIT - 1:
            self.attempts.append(cycle)
            return self.start(context)
        attempt.failed += 1
        return None

    def serve(self, cycle, context, blocked):
        """The free read slot offered to one context. Returns the read, the
        string 'used' for a duplicate draw, or None if the context declines."""
        attempt = self.attempt[context]
        if attempt.phase == PHASE_FIRST:
            return self.start(context)
        if attempt.phase == PHASE_HANDOVER:
            return self.hand_over(cycle, context) \
                if self.triple_free(cycle) else None
        if attempt.issued == CANDIDATE_LIMIT or blocked:
            return None
        held = attempt.index
        duplicate = self.draw == held[0] or (
            attempt.phase == PHASE_THIRD and self.draw == held[1])
        address = self.consume()
        if duplicate:
            return "used"
        kind = (KIND_CANDIDATE2 if attempt.phase == PHASE_SECOND
                else KIND_CANDIDATE3)
        attempt.candidates[attempt.issued] = address
        attempt.issued += 1
        return (kind, address, context)

    # ------------------------------------------------------------------
    def step(self, cycle, draw_enable, tri_ready):
        # Output handshake
        if self.pending_triple and cycle >= self.pending_triple[0] \
                and tri_ready:
            self.triples.append((self.pending_triple[0], cycle,
                                 self.pending_triple[1]))
            self.pending_triple = None
            self.free_cycle = cycle + 1

        if self.issue is not None:
            self.reads.append((cycle,) + self.issue)
            if self.issue[0] in RESULT_DELAY:
                self.in_flight.append(
                    (cycle + RESULT_DELAY[self.issue[0]],) + self.issue)

        result = None
        if self.in_flight and self.in_flight[0][0] == cycle:
            _, kind, address, context = self.in_flight.pop(0)
            result = (context,
                      self.candidate_pass(kind, address, context))

        issue = None
        killed = set()
        if not draw_enable or self.count < 3:
            for attempt in self.attempt:
                attempt.clear(PHASE_FIRST)
            killed = set(range(CONTEXTS))
        else:
            # A CANDIDATE3 occupies the edge unit for two cycles.
            blocked = (self.issue is not None
                       and self.issue[0] == KIND_CANDIDATE3)
            if result is not None:
                context, passed = result
                failed = self.attempt[context].failed
                issue = self.decide(cycle, context, passed)
                if passed or failed == CANDIDATE_LIMIT - 1:
                    killed.add(context)
            if issue is None:
                for context in (self.turn, 1 - self.turn):
                    offer = self.serve(cycle, context, blocked)
                    if offer is not None:
                        self.turn = 1 - context
                        issue = offer if offer != "used" else None
                        break

        if killed:
            self.in_flight = [entry for entry in self.in_flight
                              if entry[3] not in killed]
        self.issue = issue

    def run(self, cycles, draw_enable=None, tri_ready=None):
        for cycle in range(1, cycles + 1):
            enable = draw_enable(cycle) if draw_enable else True
            ready = tri_ready(cycle) if tri_ready else True
            self.step(cycle, enable, ready)
        return self
