from dataclasses import dataclass

from .rotation import RAY_BITS, ray_vectors, rotation_matrix, wrap
from .srt import divide

COORD_LOW = -(1 << 21)
COORD_HIGH = 1 << 21
INVALID = 3


@dataclass(frozen=True)
class Vertex:
    u: int = 0                            # signed 13.8
    v: int = 0
    level: int = INVALID
    seam: int = 0
    reason: str = ""                      # why it is invalid

    @property
    def valid(self):
        return self.level != INVALID

    def record(self):
        """64-bit vertex record as stored in the vertex SRAM."""
        return (self.u & 0x3FFFFF) | (self.v & 0x3FFFFF) << 22 | self.level << 44 | self.seam << 46


def rectangle(level_config, level):
    left = level_config.origin_x
    top = level_config.origin_y
    return left, left + (level_config.width << level), top, top + (level_config.height << level)


def classify(eye, ui, vi):
    """Level and seam weight of a valid vertex at integer position (ui, vi)."""
    for level in (0, 1):
        left, right, top, bottom = rectangle(eye.level[level], level)
        if left <= ui < right and top <= vi < bottom:
            distance = min(ui - left, right - 1 - ui, vi - top, bottom - 1 - vi)
            return level, max(0, 255 - 8 * distance)
    return 2, 0


def make_vertex(eye, ray):
    depth = ray[2]
    if depth <= eye.depth_min:
        return Vertex(reason="depth")

    overflow_x, quotient_x = divide(ray[0], depth)
    overflow_y, quotient_y = divide(ray[1], depth)
    if overflow_x or overflow_y:
        return Vertex(reason="quotient")

    u = eye.center_x + quotient_x
    v = eye.center_y + quotient_y
    if not (COORD_LOW <= u < COORD_HIGH and COORD_LOW <= v < COORD_HIGH):
        return Vertex(reason="coordinate")

    level, seam = classify(eye, u >> 8, v >> 8)
    return Vertex(u=u, v=v, level=level, seam=seam)


def vertex_grid(config, quaternion):
    """Return per eye a list of rows j = 0..TILES_Y, each of columns i = 0..TILES_X."""
    matrix = rotation_matrix(quaternion)
    grids = []
    for eye in config.eye:
        start, step_x, step_y = ray_vectors(matrix, eye.focal, config.panel_cx,
                                            config.panel_cy, config.panel_focal)
        rows = []
        row_ray = start
        for j in range(config.tiles_y + 1):
            ray = row_ray
            row = []
            for i in range(config.tiles_x + 1):
                row.append(make_vertex(eye, ray))
                ray = tuple(wrap(ray[k] + step_x[k], RAY_BITS) for k in range(3))
            rows.append(row)
            row_ray = tuple(wrap(row_ray[k] + step_y[k], RAY_BITS) for k in range(3))
        grids.append(rows)
    return grids
