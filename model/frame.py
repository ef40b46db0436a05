from dataclasses import dataclass
from typing import List

from .grid import vertex_grid
from .pixel import TILE, tile_pixels
from .rotation import unpack_pose
from .tile import decide_frame


@dataclass
class Frame:
    beats: List[tuple]                    # (sof, eot, lane 0 pixel, lane 1 pixel)
    grids: list                           # per eye, rows of vertices
    decisions: list                       # per eye, tile decisions in tile order


def run_frame(config, pose_word):
    quaternion, _ = unpack_pose(pose_word)
    grids = vertex_grid(config, quaternion)
    decisions = decide_frame(config, grids)

    beats = []
    tile_count = config.tiles_x * config.tiles_y
    for index in range(tile_count):
        lanes = [tile_pixels(eye, decisions[number][index]) for number, eye in enumerate(config.eye)]
        for position in range(TILE * TILE):
            sof = index == 0 and position == 0
            eot = position == TILE * TILE - 1
            beats.append((int(sof), int(eot), lanes[0][position], lanes[1][position]))
    return Frame(beats, grids, decisions)


def beat_word(beat):
    sof, eot, lane0, lane1 = beat
    return sof << 63 | eot << 62 | lane1 << 30 | lane0
