# ----------------------------------------------------------------------------
# formats.py   packing of points, matches, hypotheses and poses
# ----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# Point: x, y, z, 16 bits each, x in the low bits
def pack_point(point):
    word = 0
    for index, value in enumerate(point):
        word |= to_unsigned(value, 16) << (16 * index)
    return word


def unpack_point(word):
    return tuple(to_signed(word >> (16 * index), 16) for index in range(3))


# Match: model point p in 47:0, scene point q in 95:48
def pack_match(p, q):
    return pack_point(p) | (pack_point(q) << 48)


def unpack_match(word):
    return unpack_point(word), unpack_point(word >> 48)


# Hypothesis: r00..r22 in Q1.10 (12 bits each), then tx, ty, tz (16 bits each)
def pack_hypothesis(rotation, translation):
    word = 0
    for index, value in enumerate(v for row in rotation for v in row):
        word |= to_unsigned(value, 12) << (12 * index)
    for index, value in enumerate(translation):
        word |= to_unsigned(value, 16) << (108 + 16 * index)
    return word


def unpack_hypothesis(word):
    flat = [to_signed(word >> (12 * index), 12) for index in range(9)]
    rotation = [flat[0:3], flat[3:6], flat[6:9]]
    translation = [to_signed(word >> (108 + 16 * index), 16) for index in range(3)]
    return rotation, translation


# Pose: qw, qx, qy, qz in Q1.14, then tx, ty, tz
def pack_pose(quaternion, translation):
    word = 0
    for index, value in enumerate(list(quaternion) + list(translation)):
        word |= to_unsigned(value, 16) << (16 * index)
    return word


def unpack_pose(word):
    values = [to_signed(word >> (16 * index), 16) for index in range(7)]
    return values[0:4], values[4:7]
