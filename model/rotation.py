from .config import signed

ONE = 1 << 30
MATRIX_BITS = 18                          # Q2.15
RAY_BITS = 40                             # units 2^-8


def wrap(value, bits):
    return signed(value, bits)


def unpack_pose(word):
    """Split a 128-bit pose word into (w, x, y, z) Q1.15 and the 64-bit pose time."""
    parts = [signed(word >> (16 * index), 16) for index in range(4)]
    return tuple(parts), word >> 64


def pack_pose(quaternion, time):
    word = time << 64
    for index, part in enumerate(quaternion):
        word |= (part & 0xFFFF) << (16 * index)
    return word


def rotation_matrix(quaternion):
    w, x, y, z = quaternion
    xx, yy, zz = x * x, y * y, z * z
    xy, xz, yz = x * y, x * z, y * z
    wx, wy, wz = w * x, w * y, w * z

    entries = [
        [ONE - 2 * (yy + zz), 2 * (xy - wz), 2 * (xz + wy)],
        [2 * (xy + wz), ONE - 2 * (xx + zz), 2 * (yz - wx)],
        [2 * (xz - wy), 2 * (yz + wx), ONE - 2 * (xx + yy)],
    ]
    return [[wrap(value >> 15, MATRIX_BITS) for value in row] for row in entries]


def ray_vectors(matrix, eye_focal, panel_cx, panel_cy, panel_focal):
    """Return (C, A, B), each three 40-bit components in units of 2^-8."""
    folded = [
        [(entry * eye_focal) >> 4 for entry in matrix[0]],
        [(entry * eye_focal) >> 4 for entry in matrix[1]],
        list(matrix[2]),
    ]
    corner = (-panel_cx, -panel_cy, panel_focal)
    start = tuple(wrap(sum(folded[k][j] * corner[j] for j in range(3)) >> 11, RAY_BITS)
                  for k in range(3))
    step_x = tuple(wrap(folded[k][0] >> 2, RAY_BITS) for k in range(3))
    step_y = tuple(wrap(folded[k][1] >> 2, RAY_BITS) for k in range(3))
    return start, step_x, step_y
