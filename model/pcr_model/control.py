# ----------------------------------------------------------------------------
# control.py   SPRT steps, stopping bound and pose conversion
# ----------------------------------------------------------------------------

import math

from .formats import to_signed, unpack_hypothesis

# ----------------------------------------------------------------------------
# Sequential test steps
# ----------------------------------------------------------------------------

LOG_FRACTION_BITS = 12
RATIO_ONE = 1 << 16


def divide_ratio(numerator, denominator):
    """floor(numerator * 2^16 / denominator) for numerator <= denominator."""
    remainder = numerator
    quotient = 0
    for bit in range(16, -1, -1):
        if remainder >= denominator:
            quotient |= 1 << bit
            remainder -= denominator
        remainder <<= 1
    return quotient


def log2_fixed(value):
    """log2 of a 16-bit integer above 0, truncated to 2^-12."""
    integer = value.bit_length() - 1
    mantissa = value << (15 - integer)
    result = integer
    for _ in range(LOG_FRACTION_BITS):
        mantissa = (mantissa * mantissa) >> 15
        result <<= 1
        if mantissa >> 16:
            mantissa >>= 1
            result |= 1
    return result


def round_step(difference):
    """Round a log2 difference from 2^-12 to 2^-8, half up."""
    return (difference + (1 << (LOG_FRACTION_BITS - 9))) >> (LOG_FRACTION_BITS - 8)


def sprt_ratios(delta_reg, epsilon_reg, sum_inliers, sum_tested, best_valid,
                best_count, match_count):
    """Bad-model and good-model inlier ratios in Q0.16, after clamping."""
    if sum_tested:
        delta = divide_ratio(sum_inliers, sum_tested)
    else:
        delta = delta_reg
    epsilon = epsilon_reg
    if best_valid:
        epsilon = max(epsilon, divide_ratio(best_count, match_count))
    epsilon = min(max(epsilon, 2), RATIO_ONE - 1)
    delta = min(max(delta, 1), epsilon - 1)
    return delta, epsilon


def sprt_steps(delta, epsilon):
    """Inlier and outlier steps in Q8.8 for clamped ratios."""
    inlier = round_step(log2_fixed(delta) - log2_fixed(epsilon))
    outlier = round_step(log2_fixed(RATIO_ONE - delta) - log2_fixed(RATIO_ONE - epsilon))
    return inlier, outlier


# ----------------------------------------------------------------------------
# Stopping bound
# ----------------------------------------------------------------------------

MANTISSA_BITS = 26
MANTISSA_ONE = 1 << (MANTISSA_BITS - 1)
EXPONENT_MAX = 63


class Float:
    """Value mantissa / 2^25 * 2^-exponent, mantissa in [2^25, 2^26)."""

    def __init__(self, mantissa, exponent, zero=False):
        self.mantissa = mantissa
        self.exponent = exponent
        self.zero = zero

    def __repr__(self):
        if self.zero:
            return "Float(0)"
        return "Float(%d, %d)" % (self.mantissa, self.exponent)

    def value(self):
        if self.zero:
            return 0.0
        return self.mantissa / MANTISSA_ONE * 2.0 ** -self.exponent


FLOAT_ONE = Float(MANTISSA_ONE, 0)


def float_multiply(a, b):
    if a.zero or b.zero:
        return Float(0, 0, zero=True)
    product = a.mantissa * b.mantissa
    if product >> (2 * MANTISSA_BITS - 1):
        mantissa = product >> MANTISSA_BITS
        exponent = a.exponent + b.exponent - 1
    else:
        mantissa = product >> (MANTISSA_BITS - 1)
        exponent = a.exponent + b.exponent
    return Float(mantissa, min(exponent, EXPONENT_MAX))


def normalize(value, fraction_bits):
    """Float of value / 2^fraction_bits, for 0 < value < 2^fraction_bits."""
    shift = 0
    while not (value >> (MANTISSA_BITS - 1)):
        value <<= 1
        shift += 1
    # value now holds the mantissa aligned to bit 25
    exponent = shift - (MANTISSA_BITS - 1) + fraction_bits
    return Float(value, exponent)


def miss_ratio(best_count, match_count):
    """m = 1 - (best / N)^3, or the zero flag when every match is an inlier."""
    if best_count >= match_count:
        return Float(0, 0, zero=True)
    denominator = match_count ** 3
    numerator = denominator - best_count ** 3
    remainder = numerator
    quotient = 0
    for bit in range(MANTISSA_BITS - 1, -1, -1):
        remainder <<= 1
        if remainder >= denominator:
            quotient |= 1 << bit
            remainder -= denominator
    return normalize(quotient, MANTISSA_BITS)


def confidence_float(confidence):
    """1 - p from its Q0.24 register value; None when 0 (no bound)."""
    if confidence == 0:
        return None
    return normalize(confidence << 2, MANTISSA_BITS)


def float_power(base, count):
    """base^count by squaring and multiplying from the top of 16 bits."""
    result = FLOAT_ONE
    for bit in range(15, -1, -1):
        result = float_multiply(result, result)
        if (count >> bit) & 1:
            result = float_multiply(result, base)
    return result


def float_at_most(a, b):
    if a.zero:
        return True
    if b.zero:
        return False
    if a.exponent != b.exponent:
        return a.exponent > b.exponent
    return a.mantissa <= b.mantissa


# The controller counts results while the bound unit works and owes it their
# steps, so it stops up to this many results after the count at which Bound
# is met. Every step is still taken, in order, while results count, also
# after a triple-limit stop, so the count itself is exact.
STOP_LATE_RESULTS = 52


class Bound:
    """Stopping bound of the controller, updated once per counted result."""

    def __init__(self, match_count, confidence):
        self.match_count = match_count
        self.limit = confidence_float(confidence)
        self.ratio = None
        self.product = FLOAT_ONE

    def result(self, count, best_changed, best_count):
        """Apply the count-th result; return True when the bound is met."""
        if self.limit is None:
            return False
        if best_changed:
            self.ratio = miss_ratio(best_count, self.match_count)
            self.product = float_power(self.ratio, count)
        elif self.ratio is not None:
            self.product = float_multiply(self.product, self.ratio)
        if self.ratio is None:
            return False
        return float_at_most(self.product, self.limit)


def exact_bound(best_count, match_count, confidence):
    """Smallest k with (1 - e^3)^k <= 1 - p, real valued."""
    ratio = best_count / match_count
    miss = 1.0 - ratio ** 3
    limit = confidence / float(1 << 24)
    if miss <= 0.0:
        return 1
    return max(1, math.ceil(math.log(limit) / math.log(miss) - 1e-12))


# ----------------------------------------------------------------------------
# Pose conversion by Shepperd's method
# ----------------------------------------------------------------------------

QUATERNION_ONE = 1 << 14


def isqrt_fixed(value):
    """floor(sqrt(value)) by the restoring method, 30-bit argument."""
    root = 0
    remainder = 0
    for pair in range(14, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * pair)) & 3)
        trial = (root << 2) | 1
        root <<= 1
        if remainder >= trial:
            remainder -= trial
            root |= 1
    return root


def divide_rounded(numerator, divisor):
    """numerator / divisor rounded half away from zero, divisor above 0."""
    magnitude = abs(numerator)
    quotient = (2 * magnitude + divisor) // (2 * divisor)
    return -quotient if numerator < 0 else quotient


def shepperd(rotation):
    """Quaternion in Q1.14 from a Q1.10 rotation, w not negative."""
    r = rotation
    trace_terms = [
        1024 + r[0][0] + r[1][1] + r[2][2],
        1024 + r[0][0] - r[1][1] - r[2][2],
        1024 - r[0][0] + r[1][1] - r[2][2],
        1024 - r[0][0] - r[1][1] + r[2][2],
    ]
    largest = 0
    for index in range(1, 4):
        if trace_terms[index] > trace_terms[largest]:
            largest = index
    root = isqrt_fixed(trace_terms[largest] << 16)

    # Numerators of the other three components, in w, x, y, z order
    if largest == 0:
        numerators = [None, r[2][1] - r[1][2], r[0][2] - r[2][0], r[1][0] - r[0][1]]
    elif largest == 1:
        numerators = [r[2][1] - r[1][2], None, r[0][1] + r[1][0], r[0][2] + r[2][0]]
    elif largest == 2:
        numerators = [r[0][2] - r[2][0], r[0][1] + r[1][0], None, r[1][2] + r[2][1]]
    else:
        numerators = [r[1][0] - r[0][1], r[0][2] + r[2][0], r[1][2] + r[2][1], None]

    quaternion = []
    for numerator in numerators:
        if numerator is None:
            quaternion.append(root)
        else:
            quaternion.append(divide_rounded(numerator << 16, root))
    if quaternion[0] < 0:
        quaternion = [-value for value in quaternion]
    return quaternion


IDENTITY_QUATERNION = [QUATERNION_ONE, 0, 0, 0]


def pose_from_hypothesis(word, best_count, min_inliers, best_valid, skipped):
    """Quaternion, translation and inlier count leaving on the pose port."""
    if skipped or not best_valid or best_count < min_inliers:
        return IDENTITY_QUATERNION[:], [0, 0, 0], 0
    rotation, translation = unpack_hypothesis(word)
    return shepperd(rotation), translation, best_count


def rotation_of_quaternion(quaternion):
    """Rotation matrix of q / |q| in floating point."""
    w, x, y, z = [value / QUATERNION_ONE for value in quaternion]
    norm = math.sqrt(w * w + x * x + y * y + z * z)
    w, x, y, z = w / norm, x / norm, y / norm, z / norm
    return [
        [1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)],
    ]


def pose_tolerance(quaternion, rotation):
    """Norm error and largest entry error of a pose against a Q1.10 rotation."""
    values = [value / QUATERNION_ONE for value in quaternion]
    norm_error = abs(sum(value * value for value in values) - 1.0)
    matrix = rotation_of_quaternion(quaternion)
    entry_error = max(abs(matrix[i][j] - rotation[i][j] / 1024.0)
                      for i in range(3) for j in range(3))
    return norm_error, entry_error


def signed_hypothesis_rotation(word):
    return [[to_signed(word >> (12 * (3 * i + j)), 12) for j in range(3)] for i in range(3)]
