from dataclasses import dataclass
from typing import Optional

from .grid import rectangle

WINDOW_PAIRS = 8
WINDOW_ROWS = 64


def map_axis(coordinate, origin, size, packed, level):
    """Return (P0, P1, fraction) of one axis of a 13.8 coordinate in layer `level`."""
    scaled = (coordinate - (origin << 8)) >> level
    scaled = min(max(scaled, 0), (size - 1) << 8)
    whole = scaled >> 8
    return packed + whole, packed + min(whole + 1, size - 1), scaled & 0xFF


def map_point(level_config, level, u, v):
    x0, x1, fx = map_axis(u, level_config.origin_x, level_config.width, level_config.packed_x, level)
    y0, y1, fy = map_axis(v, level_config.origin_y, level_config.height, level_config.packed_y, level)
    return x0, x1, fx, y0, y1, fy


@dataclass(frozen=True)
class Footprint:
    column_min: int
    column_max: int
    row_min: int
    row_max: int

    def fits(self):
        pairs = (self.column_max >> 3) - (self.column_min >> 3)
        return pairs <= WINDOW_PAIRS - 1 and self.row_max - self.row_min <= WINDOW_ROWS - 1

    @property
    def pairs(self):
        return (self.column_max >> 3) - (self.column_min >> 3) + 1

    @property
    def rows(self):
        return self.row_max - self.row_min + 1


def footprint(level_config, level, corners):
    points = [map_point(level_config, level, corner.u, corner.v) for corner in corners]
    return Footprint(min(point[0] for point in points), max(point[1] for point in points),
                     min(point[3] for point in points), max(point[4] for point in points))


@dataclass(frozen=True)
class TileDecision:
    border: bool
    reason: str                           # border rule, or "" for a fetched tile
    first_level: int                      # L0, coarsest corner level (3 if a corner is invalid)
    level: Optional[int]                  # level used, None for a border tile
    footprint: Optional[Footprint]
    monotone: bool
    corners: tuple                        # V00, V10, V01, V11


def decide(eye, corners):
    v00, v10, v01, v11 = corners
    monotone = v01.v >= v00.v and v11.v >= v10.v
    first_level = max(corner.level for corner in corners)

    def border(reason):
        return TileDecision(True, reason, first_level, None, None, monotone, corners)

    if any(not corner.valid for corner in corners):
        return border("invalid corner")

    left, right, top, bottom = rectangle(eye.level[2], 2)
    columns = [corner.u >> 8 for corner in corners]
    rows = [corner.v >> 8 for corner in corners]
    if max(columns) < left or min(columns) >= right or max(rows) < top or min(rows) >= bottom:
        return border("outside the eye buffer")

    for level in range(first_level, 3):
        area = footprint(eye.level[level], level, corners)
        if area.fits():
            return TileDecision(False, "", first_level, level, area, monotone, corners)
    return border("no level fits")


def decide_frame(config, grids):
    """Tile decisions per eye, in tile order (row t, column c)."""
    decisions = []
    for eye, rows in zip(config.eye, grids):
        eye_decisions = []
        for t in range(config.tiles_y):
            for c in range(config.tiles_x):
                corners = (rows[t][c], rows[t][c + 1], rows[t + 1][c], rows[t + 1][c + 1])
                eye_decisions.append(decide(eye, corners))
        decisions.append(eye_decisions)
    return decisions
