# ----------------------------------------------------------------------------
# solver.py   closed-form quaternion solver, bit for bit
# ----------------------------------------------------------------------------
from math import isqrt

from .formats import pack_hypothesis, saturate, unpack_match

MANTISSA_BITS = 18
MANTISSA_TOP = 1 << (MANTISSA_BITS - 1)
THIRD = 87381                       # round(2^18 / 3)
RECIPROCAL_DIVIDEND = (1 << 49) - 1
IDENTITY = [[1024, 0, 0], [0, 1024, 0], [0, 0, 1024]]


class RangeFault(Exception):
    pass


def fit(value, bits):
    """Check that a value fits a signed register of the given width."""
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise RangeFault("%d does not fit %d bits" % (value, bits))
    return value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def dot(a, b):
    return a[0] * b[0] + a[1] * b[1] + a[2] * b[2]


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1],
            a[2] * b[0] - a[0] * b[2],
            a[0] * b[1] - a[1] * b[0]]


def difference(a, b):
    return [b[axis] - a[axis] for axis in range(3)]


# ----------------------------------------------------------------------------
# Block normalisation
# ----------------------------------------------------------------------------

def redundant_bits(value, width):
    """Leading bits below the sign bit that equal it (width - 1 for 0 and -1)."""
    if value < 0:
        value = ~value
    return width - 1 - value.bit_length()


def normalise(values, width):
    """Shift a group left by its common redundant sign bits, keep the top
    18 bits of each. The largest magnitude lands in [2^16, 2^17]."""
    for value in values:
        fit(value, width)
    shift = min(redundant_bits(value, width) for value in values)
    return [(value << shift) >> (width - MANTISSA_BITS) for value in values]


def normalise_exact(values):
    """Same for a 17-bit edge: a left shift only, so nothing is lost."""
    shift = min(redundant_bits(value, MANTISSA_BITS) for value in values)
    return [value << shift for value in values]


def scale_down(value):
    """Right shift (0, 1 or 2) that brings an unsigned sum below 2^17."""
    if value < MANTISSA_TOP:
        return 0
    if value < 2 * MANTISSA_TOP:
        return 1
    return 2


# ----------------------------------------------------------------------------
# Fixed-point steps
# ----------------------------------------------------------------------------

def centroid(total):
    return fit((total * THIRD + (1 << 17)) >> 18, 16)


def half_angle(scalar, vector):
    """[sqrt(s^2 + |x|^2) + |s|, x] scaled below 2^17, and whether s < 0."""
    root = isqrt(scalar * scalar + dot(vector, vector))
    total = root + abs(scalar)
    shift = scale_down(total)
    return total >> shift, [value >> shift for value in vector], scalar < 0, shift


def quaternion_product(a, b):
    vector = cross(a[1:], b[1:])
    product = [a[0] * b[0] - dot(a[1:], b[1:])]
    for axis in range(3):
        product.append(a[0] * b[1 + axis] + b[0] * a[1 + axis] + vector[axis])
    return product


def rotation_terms(q, scaled):
    """Products of q and the scaled q that form the rotation, with the
    constant subtracted on the diagonal, row by row."""
    w, x, y, z = q
    ws, xs, ys, zs = scaled
    half = 1 << 31
    return [[w * ws + x * xs - half, x * ys - w * zs, x * zs + w * ys],
            [y * xs + w * zs, w * ws + y * ys - half, y * zs - w * xs],
            [z * xs - w * ys, z * ys + w * xs, w * ws + z * zs - half]]


def rotation(m1, m2, m3):
    """Rotation in Q1.10, and 1 for a degenerate triple."""
    points = [unpack_match(word) for word in (m1, m2, m3)]
    model = [point for point, _ in points]
    scene = [point for _, point in points]

    # Edges and normals
    a1 = difference(model[0], model[1])
    a2 = difference(model[0], model[2])
    b1 = difference(scene[0], scene[1])
    b2 = difference(scene[0], scene[2])
    u = cross(a1, a2)
    v = cross(b1, b2)
    if not any(u) or not any(v):
        return [row[:] for row in IDENTITY], 1
    u_n = normalise(u, 34)
    v_n = normalise(v, 34)

    # Normals aligned, guard for opposite normals
    group = normalise([dot(u_n, v_n)] + cross(u_n, v_n), 37)
    w_a, k_a, flip_normal, shift = half_angle(group[0], group[1:])
    c_a = abs(group[0]) >> shift
    sign = -1 if flip_normal else 1

    # First model edge turned into the scene plane
    a_n = normalise_exact(a1)
    b_n = normalise_exact(b1)
    along = fit(round_shift(dot(k_a, a_n), 18), 18)
    across = [fit(round_shift(value, 18), 18) for value in cross(k_a, a_n)]
    diagonal = fit(round_shift(c_a * w_a, 18), 18)
    turned = [diagonal * a_n[axis] + along * k_a[axis] + sign * w_a * across[axis]
              for axis in range(3)]
    e_n = normalise(turned, 37)

    # In-plane angle, guard for opposite edges
    edge_cross = cross(e_n, b_n)
    if flip_normal:
        edge_cross = [-value for value in edge_cross]
    group = normalise([dot(e_n, b_n)] + edge_cross, 37)
    sine = fit(round_shift(dot(group[1:], v_n), 18), 19)
    w_b, x_b, flip_edge, shift = half_angle(group[0], group[1:])
    if flip_edge:
        q_b = [fit(sine >> shift, 18)]
        q_b += [fit(round_shift(w_b * value, 18), 18) for value in v_n]
    else:
        q_b = [w_b] + x_b

    # Normal step, with the half turn about b1 when the normals were opposite
    if flip_normal:
        turn = cross(k_a, b_n)
        q_a = normalise([dot(b_n, k_a)] + [w_a * b_n[axis] + turn[axis] for axis in range(3)], 37)
    else:
        q_a = [w_a] + k_a

    # Composition, norm and reciprocal
    q = normalise(quaternion_product(q_b, q_a), 38)
    norm = sum(value * value for value in q)
    wide = 1 if norm >= (1 << 34) else 0
    reciprocal = RECIPROCAL_DIVIDEND // (norm >> (2 * wide))
    scaled = [fit(round_shift(value * reciprocal, 17 + 2 * wide), 18) for value in q]

    # Matrix
    matrix = [[fit(round_shift(term, 21), 12) for term in row]
              for row in rotation_terms(q, scaled)]
    return matrix, 0


def translation(m1, m2, m3, matrix):
    """t = c_q - R c_p with rounded centroids, saturated to 16 bits."""
    points = [unpack_match(word) for word in (m1, m2, m3)]
    model_centroid = [centroid(sum(point[axis] for point, _ in points)) for axis in range(3)]
    scene_centroid = [centroid(sum(point[axis] for _, point in points)) for axis in range(3)]
    result = []
    saturated = 0
    for axis in range(3):
        turned = round_shift(dot(matrix[axis], model_centroid), 10)
        value = scene_centroid[axis] - turned
        clipped = saturate(value, 16)
        saturated |= int(clipped != value)
        result.append(clipped)
    return result, saturated


def solve(m1, m2, m3):
    """Hypothesis word and saturation flag for one triple of match words."""
    matrix, _ = rotation(m1, m2, m3)
    offset, saturated = translation(m1, m2, m3, matrix)
    return pack_hypothesis(matrix, offset), saturated
