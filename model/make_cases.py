import argparse
import math
import os
import sys

from .config import Config, Eye, Level, decode, encode, held_offsets
from .frame import beat_word, run_frame
from .grid import rectangle
from .pixel import interpolate
from .rotation import pack_pose
from .tile import map_point

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

BORDER_COLOURS = (0x02A05011, 0x00F03C0F)


# POSES

def quaternion(yaw=0.0, pitch=0.0, roll=0.0):
    """Q1.15 unit quaternion of yaw (about y), then pitch (about x), then roll (about z), in degrees."""
    def axis(angle, index):
        half = math.radians(angle) / 2
        part = [math.cos(half), 0.0, 0.0, 0.0]
        part[index] = math.sin(half)
        return part

    def product(a, b):
        aw, ax, ay, az = a
        bw, bx, by, bz = b
        return [aw * bw - ax * bx - ay * by - az * bz,
                aw * bx + ax * bw + ay * bz - az * by,
                aw * by - ax * bz + ay * bw + az * bx,
                aw * bz + ax * by - ay * bx + az * bw]

    q = product(product(axis(yaw, 2), axis(pitch, 1)), axis(roll, 3))
    return tuple(max(-32768, min(32767, round(part * 32768))) for part in q)


def pose(yaw=0.0, pitch=0.0, roll=0.0, frame=0):
    return pack_pose(quaternion(yaw, pitch, roll), 0x0000_0100_0000_0000 + 0x0010_3A00 * (frame + 1))


# CONFIGURATION

def pixels16(value):
    """U12.4 from pixels."""
    return int(round(value * 16))


def coordinate(value):
    """Signed 13.8 from pixels."""
    return int(round(value * 256))


def make_eye(size, rect0, rect1, center, focal, base, border, depth_min=0):
    """Eye with its three layers packed side by side on one row of the packed buffer.

    rect0 and rect1 are (left, top, width, height) in full-resolution pixels,
    and the quarter layer covers the whole eye buffer of `size`.
    """
    width, height = size
    eye = Eye(center_x=coordinate(center[0]), center_y=coordinate(center[1]), focal=pixels16(focal),
              depth_min=depth_min, base=base, border=border)
    eye.level[0] = Level(rect0[0], rect0[1], rect0[2], rect0[3], 0, 0)
    eye.level[1] = Level(rect1[0], rect1[1], rect1[2] // 2, rect1[3] // 2, 0, 0)
    eye.level[2] = Level(0, 0, width // 4, height // 4, 0, 0)
    column = 0
    for level in eye.level:
        level.packed_x = column
        level.packed_y = 0
        column += (level.width + 7) // 8 * 8 + 8
    eye.pitch = (4 * column + 31) // 32 * 32
    return eye


def make_config(tiles, panel_focal, eyes):
    tiles_x, tiles_y = tiles
    return Config(tiles_x=tiles_x, tiles_y=tiles_y, panel_cx=pixels16(16 * tiles_x),
                  panel_cy=pixels16(16 * tiles_y), panel_focal=pixels16(panel_focal), eye=list(eyes))


def check_config(config):
    if not 1 <= config.tiles_x <= 80 or not 1 <= config.tiles_y <= 80:
        raise ValueError("tile count out of range")
    for eye in config.eye:
        if eye.base % 4096 or eye.pitch % 32 or eye.pitch == 0:
            raise ValueError("BASE must be 4 KB aligned and PITCH a multiple of 32")
        columns = eye.pitch // 4
        for level in eye.level:
            if level.width == 0 or level.height == 0:
                raise ValueError("empty layer")
            if level.packed_x + level.width > columns:
                raise ValueError("layer outside the packed buffer")


# CASE FILES

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def case_files(frames):
    """File name to lines for a list of (config, pose word) frames."""
    files = {"frames.hex": ["%08x" % len(frames)]}
    previous = None
    results = []
    for number, (config, pose_word) in enumerate(frames):
        check_config(config)
        image = encode(config)
        if previous is None:
            writes = [(offset, image[offset]) for offset in held_offsets()]
        else:
            writes = [(offset, image[offset]) for offset in held_offsets() if image[offset] != previous[offset]]
        previous = image
        result = run_frame(decode(image), pose_word)
        results.append(result)
        files["apb_%d.hex" % number] = ["%011x" % len(writes)] + ["%03x%08x" % write for write in writes]
        files["pose_%d.hex" % number] = ["%032x" % pose_word]
        files["expect_%d.hex" % number] = ["%016x" % len(result.beats)] + [
            "%016x" % beat_word(beat) for beat in result.beats]
    return files, results


# CASE SUMMARY

def tile_name(config, index):
    return "(%d,%d)" % (index // config.tiles_x, index % config.tiles_x)


def frame_summary(config, result):
    lines = []
    for eye, decisions in enumerate(result.decisions):
        border = [d for d in decisions if d.border]
        levels = [sum(1 for d in decisions if d.level == level) for level in range(3)]
        fallback = [i for i, d in enumerate(decisions) if not d.border and d.level > d.first_level]
        falling = [i for i, d in enumerate(decisions) if not d.monotone]
        reasons = {}
        for d in border:
            reasons[d.reason] = reasons.get(d.reason, 0) + 1
        reason_text = ", ".join("%d %s" % (count, reason) for reason, count in sorted(reasons.items()))
        lines.append("  eye %d: %d tiles, border %d%s, level 0/1/2 %d/%d/%d, fallback %d, non-monotone %d"
                     % (eye, len(decisions), len(border), " (%s)" % reason_text if border else "",
                        levels[0], levels[1], levels[2], len(fallback), len(falling)))
    return lines


def tile_list(config, indices):
    return " ".join(tile_name(config, index) for index in indices) if indices else "none"


def config_summary(config):
    lines = ["  TILES %dx%d, PANEL_CX %.4f, PANEL_CY %.4f, PANEL_FOCAL %.4f px"
             % (config.tiles_x, config.tiles_y, config.panel_cx / 16, config.panel_cy / 16,
                config.panel_focal / 16)]
    for number, eye in enumerate(config.eye):
        lines.append("  eye %d: EYE_CX %.4f, EYE_CY %.4f, EYE_FOCAL %.4f px, DEPTH_MIN 0x%x, BASE 0x%010x, "
                     "PITCH %d, BORDER 0x%08x"
                     % (number, eye.center_x / 256, eye.center_y / 256, eye.focal / 16, eye.depth_min,
                        eye.base, eye.pitch, eye.border))
        for index, level in enumerate(eye.level):
            left, right, top, bottom = rectangle(level, index)
            lines.append("    level %d: covers [%d,%d)x[%d,%d), %dx%d layer pixels at packed (%d,%d)"
                         % (index, left, right, top, bottom, level.width, level.height,
                            level.packed_x, level.packed_y))
    return lines


def describe(name, purpose, frames, results, notes):
    lines = ["%s: generated by model/make_cases.py, do not edit." % name, "", purpose, ""]
    for number, ((config, pose_word), result) in enumerate(zip(frames, results)):
        quaternion_value = [((pose_word >> (16 * k)) & 0xFFFF) for k in range(4)]
        signed_value = [value - 65536 if value & 0x8000 else value for value in quaternion_value]
        lines.append("frame %d: pose w %d x %d y %d z %d, %d beats"
                     % (number, *signed_value, len(result.beats)))
        if number == 0 or frames[number - 1][0] != config:
            lines.extend(config_summary(config))
        lines.extend(frame_summary(config, result))
    if notes:
        lines.append("")
        lines.extend(notes)
    return lines


# CASES

def full_resolution(results):
    for number, result in enumerate(results):
        for decisions in result.decisions:
            if any(decision.border or decision.level != 0 for decision in decisions):
                raise AssertionError("frame %d has a tile that is not fetched at level 0" % number)
    return []


def base_address(case_number, eye):
    return 0x01_0000_0000 + case_number * 0x0400_0000 + eye * 0x0100_0000 + 0x3000 * (eye + 1)


def simple_eye(case_number, eye, tiles, panel_focal, center_shift, level0_fraction=1.0):
    """Eye buffer centred on the panel, level 0 around the central `level0_fraction` of it."""
    span_x, span_y = 32 * tiles[0], 32 * tiles[1]
    size = ((span_x + 256) // 64 * 64, (span_y + 128) // 64 * 64)
    center = (size[0] / 2 + center_shift[0], size[1] / 2 + center_shift[1])
    inner_x = int(span_x * level0_fraction / 2) + 8
    inner_y = span_y // 2 + 8
    rect0 = (int(center[0]) - inner_x, int(center[1]) - inner_y, 2 * inner_x, 2 * inner_y)
    rect1 = (rect0[0] - 32, rect0[1] - 16, rect0[2] + 64, rect0[3] + 32)
    return make_eye(size, rect0, rect1, center, panel_focal, base_address(case_number, eye), BORDER_COLOURS[eye])


def case_workload():
    tiles = (12, 2)
    eyes = [simple_eye(1, 0, tiles, 400, (0.375, 0.25)), simple_eye(1, 1, tiles, 400, (3.5, -1.25))]
    config = make_config(tiles, 400, eyes)
    frames = [(config, pose(yaw=0.3, pitch=-0.2, roll=0.15))]
    return ("Sustained full-resolution workload. Every tile is at level 0 and none is a border tile."), frames, \
        full_resolution


def case_load90():
    tiles = (4, 2)
    eyes = [simple_eye(2, 0, tiles, 360, (0.625, 0.5)), simple_eye(2, 1, tiles, 360, (-2.25, 1.75))]
    config = make_config(tiles, 360, eyes)
    frames = [(config, pose(yaw=0.25, roll=-0.1, frame=0)), (config, pose(yaw=-0.2, roll=0.2, frame=1))]
    return "Two frames at full resolution with idle time between them (90 Hz load).", frames, full_resolution


def case_backpressure():
    tiles = (4, 2)
    eyes = [simple_eye(3, 0, tiles, 300, (0.5, 0.0), level0_fraction=0.5),
            simple_eye(3, 1, tiles, 300, (-1.5, 0.75), level0_fraction=0.5)]
    config = make_config(tiles, 300, eyes)
    frames = [(config, pose(yaw=3.0, roll=2.0, frame=0)), (config, pose(yaw=-2.0, roll=-4.0, pitch=1.0, frame=1))]
    return ("Output and AR back-pressure with small yaw and roll. Level 0 covers only the centre of the "
            "panel, so the tiles use all three levels."), frames, []


def case_fillrate():
    tiles = (8, 2)
    eyes = [simple_eye(4, 0, tiles, 500, (0.375, 0.625)), simple_eye(4, 1, tiles, 500, (0.5, 0.125))]
    config = make_config(tiles, 500, eyes)
    frames = [(config, pack_pose((32767, 0, 0, 0), 0x0000_0100_0000_1000))]
    return "Identity pose at full resolution, for the fill rate with a beat every cycle.", frames, full_resolution



def footprints(result):
    return [(eye, index, decision) for eye, decisions in enumerate(result.decisions)
            for index, decision in enumerate(decisions) if not decision.border]


def case_offsets():
    tiles = (4, 2)
    eyes = [simple_eye(5, 0, tiles, 400, (0.25, 0.5)), simple_eye(5, 1, tiles, 400, (1.75, -0.5))]
    config = make_config(tiles, 400, eyes)
    frames = [(config, pose(yaw=0.14 * k - 0.5, roll=-6.0 + 1.7 * k, frame=k)) for k in range(8)]

    def notes(results):
        lines = ["Footprint start offsets (column_min mod 8) and word pairs, eye 0 then eye 1:"]
        reached = set()
        wide = 0
        for number, result in enumerate(results):
            items = footprints(result)
            reached |= {decision.footprint.column_min % 8 for _, _, decision in items}
            wide += sum(1 for _, _, decision in items if decision.footprint.pairs >= 5)
            lines.append("  frame %d: offsets %s, pairs %s" % (
                number, " ".join(str(d.footprint.column_min % 8) for _, _, d in items),
                " ".join(str(d.footprint.pairs) for _, _, d in items)))
        if reached != set(range(8)):
            raise AssertionError("offsets case misses start offsets %s" % sorted(set(range(8)) - reached))
        lines.append("Offsets reached: %s. Footprints of 5 or more word pairs: %d."
                     % (" ".join(str(offset) for offset in sorted(reached)), wide))
        return lines

    return ("Roll and yaw stepped over eight frames so that tile footprints start at every word offset "
            "within a word pair."), frames, notes


# Quaternion (a roll of 2.70 or 2.75 degrees) and eye-focal scale per level at which tile (1,0) lands
# on exactly the window slots of tile (0,19). Found by a search over the model and checked below.
ALIAS_POSES = (((32759, 0, 0, -772), 1.0564), ((32759, 0, 0, -772), 1.0564), ((32759, 0, 0, -786), 1.0524))


def alias_config(level, scale, panel_focal=600):
    factor = 1 << level
    focal = scale * factor * panel_focal
    span_x = 640 * scale * factor
    span_y = 104 * scale * factor
    size = (int(span_x + 512 + 256 * factor) // 64 * 64, int(span_y + 512) // 64 * 64)
    eyes = []
    for number in range(2):
        center = (size[0] / 2 + 0.3 + 64 * factor * number, size[1] / 2 + 0.4)
        cover = (int(center[0] - span_x / 2 - 96 * factor), int(center[1] - span_y / 2 - 96 * factor),
                 int(span_x + 192 * factor) // 4 * 4, int(span_y + 192 * factor) // 4 * 4)
        rect0 = cover if level == 0 else (0, 0, 16, 16)
        rect1 = (cover[0] - 32, cover[1] - 32, cover[2] + 64, cover[3] + 64) if level <= 1 else (0, 0, 32, 32)
        eyes.append(make_eye(size, rect0, rect1, center, focal, base_address(6, number), BORDER_COLOURS[number]))
    return make_config((20, 2), panel_focal, eyes)


def slot_set(area):
    rows = {row % 64 for row in range(area.row_min, area.row_max + 1)}
    pairs = {pair % 8 for pair in range(area.column_min >> 3, (area.column_max >> 3) + 1)}
    return rows, pairs


def case_alias():
    frames = []
    for level, (rotation, scale) in enumerate(ALIAS_POSES):
        frames.append((alias_config(level, scale), pack_pose(rotation, 0x0000_0100_0030_0000 + level)))

    def notes(results):
        lines = ["Tile (0,19) and tile (1,0) of each eye, at the level each frame uses:"]
        for number, result in enumerate(results):
            for eye in range(2):
                last, first = result.decisions[eye][19], result.decisions[eye][20]
                if last.border or first.border or last.level != number or first.level != number:
                    raise AssertionError("alias case: frame %d does not use level %d" % (number, number))
                if slot_set(last.footprint) != slot_set(first.footprint):
                    raise AssertionError("alias case: frame %d eye %d slots differ" % (number, eye))
                rows, pairs = slot_set(first.footprint)
                for name, decision in (("(0,19)", last), ("(1,0)", first)):
                    area = decision.footprint
                    lines.append("  frame %d eye %d tile %s level %d: columns %d-%d (pairs %d-%d), rows %d-%d"
                                 % (number, eye, name, decision.level, area.column_min, area.column_max,
                                    area.column_min >> 3, area.column_max >> 3, area.row_min, area.row_max))
                pair_text = " ".join(str(pair) for pair in sorted(pairs))
                lines.append("    same slots: %d row slots from %d (mod 64), pair slots %s, "
                             "packed columns %d apart, rows %d apart"
                             % (len(rows), first.footprint.row_min % 64, pair_text,
                                last.footprint.column_min - first.footprint.column_min,
                                first.footprint.row_min - last.footprint.row_min))
        return lines

    return ("Tile (1,0) maps onto the same window slots as tile (0,19), the tile just before it, with other "
            "packed rows and columns. Frame 0 falls in the full layer, frame 1 in the half layer and frame 2 "
            "in the quarter layer. A slot tag that ignores the row or column gives wrong pixels here."), \
        frames, notes


def case_resets():
    tiles = (4, 2)
    eyes = [simple_eye(7, 0, tiles, 380, (0.125, 0.375)), simple_eye(7, 1, tiles, 380, (2.5, 0.0))]
    config = make_config(tiles, 380, eyes)
    frames = [(config, pose(yaw=0.4, roll=0.3))]
    return "Short frame that the testbench repeats around core and APB resets.", frames, []


def commit_config(center_x, base_offset, borders):
    tiles = (4, 2)
    eyes = []
    for number in range(2):
        size = (192, 128)
        center = (center_x + 1.5 * number, 64.25)
        eye = make_eye(size, (40, 24, 96, 80), (16, 8, 160, 112), center, 300,
                       base_address(8, number) + base_offset, borders[number])
        eyes.append(eye)
    return make_config(tiles, 300, eyes)


def case_commit():
    config_a = commit_config(20.0, 0, BORDER_COLOURS)
    config_b = commit_config(26.5, 0x0080_0000, (0x1FF_7FDF, 0x3FF_0000))
    frames = [(config_a, pose(yaw=0.2, frame=0)), (config_b, pose(yaw=0.2, frame=0))]

    def notes(results):
        for result in results:
            for decisions in result.decisions:
                if not decisions[0].border or not decisions[4].border:
                    raise AssertionError("commit case: tile column 0 is not a border tile")
        return []

    return ("Frame 0 uses configuration A. Frame 1 has the same pose and commits configuration B with another "
            "BASE, BORDER and EYE_CX. Tile column 0 lies wholly outside the eye buffer in both, so both border "
            "colours appear."), frames, notes


LIMIT_FRAMES = ("identity", "180 degree roll", "large yaw against DEPTH_MIN", "tiles outside the eye buffer",
                "45 degree roll with 1.3x eye focal", "corners beyond the 13.8 range",
                "last vertex column at the top of the 13.8 range")


def limits_config(focal_scale=1.0, depth_min=0, panel_focal=120, size=(448, 320)):
    tiles = (6, 3)
    eyes = []
    for number in range(2):
        center = (size[0] / 2 + 0.5 + number, size[1] / 2 + 0.25)
        rect0 = (64, 32, size[0] - 128, size[1] - 64)
        rect1 = (32, 16, size[0] - 64, size[1] - 32)
        eyes.append(make_eye(size, rect0, rect1, center, panel_focal * focal_scale, base_address(9, number),
                             BORDER_COLOURS[number], depth_min=depth_min))
    return make_config(tiles, panel_focal, eyes)


def case_limits():
    depth_reference = 120 * 256
    frames = [
        (limits_config(), pose(frame=0)),
        (limits_config(), pack_pose((0, 0, 0, 32767), 0x0000_0100_0020_0000)),
        (limits_config(depth_min=int(depth_reference * 0.3)), pose(yaw=58.0, frame=2)),
        (limits_config(size=(256, 192)), pose(yaw=22.0, pitch=-6.0, frame=3)),
        (limits_config(focal_scale=1.3), pose(roll=45.0, frame=4)),
        (limits_config(), pack_pose(LIMITS_EDGE_POSE, 0x0000_0100_0020_0005)),
        (range_edge_config(), pack_pose((32767, 0, 0, 0), 0x0000_0100_0020_0006)),
    ]

    def notes(results):
        lines = ["Tiles (row,column) that hit each rule, per frame and eye:"]
        for number, ((config, _), result) in enumerate(zip(frames, results)):
            lines.append("  frame %d, %s:" % (number, LIMIT_FRAMES[number]))
            for eye in range(2):
                decisions = result.decisions[eye]
                rows = result.grids[eye]
                invalid = {}
                for j, row in enumerate(rows):
                    for i, vertex in enumerate(row):
                        if not vertex.valid:
                            invalid.setdefault(vertex.reason, []).append("(%d,%d)" % (j, i))
                level2 = rectangle(config.eye[eye].level[2], 2)

                def partly_outside(decision):
                    columns = [corner.u >> 8 for corner in decision.corners]
                    rows_ = [corner.v >> 8 for corner in decision.corners]
                    return (min(columns) < level2[0] or max(columns) >= level2[1]
                            or min(rows_) < level2[2] or max(rows_) >= level2[3])

                groups = [
                    ("border, invalid corner",
                     [i for i, d in enumerate(decisions) if d.reason == "invalid corner"]),
                    ("border, outside the eye buffer",
                     [i for i, d in enumerate(decisions) if d.reason == "outside the eye buffer"]),
                    ("border, no level fits", [i for i, d in enumerate(decisions) if d.reason == "no level fits"]),
                    ("fallback to a coarser level",
                     [i for i, d in enumerate(decisions) if not d.border and d.level > d.first_level]),
                    ("partly outside, clamped",
                     [i for i, d in enumerate(decisions) if not d.border and partly_outside(d)]),
                    ("mixed valid and invalid corners",
                     [i for i, d in enumerate(decisions)
                      if any(c.valid for c in d.corners) and not all(c.valid for c in d.corners)]),
                    ("non-monotone", [i for i, d in enumerate(decisions) if not d.monotone]),
                ]
                lines.append("    eye %d:" % eye)
                for name, indices in groups:
                    if indices:
                        lines.append("      %s: %s" % (name, tile_list(config, indices)))
                for reason, names in sorted(invalid.items()):
                    lines.append("      invalid vertices (j,i), %s: %s" % (reason, " ".join(names)))
        check_range_edge(results[6])
        lines.append("      valid vertices at u = 2^21 - 1, the top of the 13.8 range: (0,2) (1,2)")
        return lines

    return "Limits of the tile decision, one rule per frame.", frames, notes


# Identity pose, 2x1 tiles, eye focal 1.1 times the panel focal: vertex column 2 has qx = 9011.
# EYE_CX then puts that column on u = 2^21 - 1 in eye 1, the largest valid sum, and on 2^21 in
# eye 0, the smallest one out of range. qx is not a multiple of 2^11, so a sum formed in two
# parts carries into the upper part in eye 0 and not in eye 1. The quarter layer is 2080 pixels
# wide, so that eye 1 fetches tile (0,1) from its right edge.
RANGE_EDGE_QUOTIENT = 9011


def range_edge_config():
    panel_focal = 300
    eyes = []
    for number in range(2):
        center_x = ((1 << 21) - RANGE_EDGE_QUOTIENT - number) / 256
        eyes.append(make_eye((8320, 256), (0, 0, 16, 16), (0, 0, 32, 32), (center_x, 128.25), 1.1 * panel_focal,
                             base_address(9, number), BORDER_COLOURS[number]))
    return make_config((2, 1), panel_focal, eyes)


def check_range_edge(result):
    for row in result.grids[1]:
        if not row[2].valid or row[2].u != (1 << 21) - 1:
            raise AssertionError("limits case: eye 1 vertex column 2 is not at u = 2^21 - 1")
    for row in result.grids[0]:
        if row[2].reason != "coordinate":
            raise AssertionError("limits case: eye 0 vertex column 2 does not leave the 13.8 range")
    if result.decisions[1][1].border or not result.decisions[0][1].border:
        raise AssertionError("limits case: tile (0,1) is not fetched in eye 1 and a border tile in eye 0")


# Yaw of 50.47 degrees and roll of -0.15 degrees. Vertex column 6 then holds a valid vertex near
# u = 8077 px, two whose sum EYE_CX + qx leaves the 13.8 range and one whose quotient overflows.
LIMITS_EDGE_POSE = (29641, -18, 13970, -39)


def full_width(results):
    for decisions in results[0].decisions:
        if any(decisions[79 + 80 * row].border for row in range(2)):
            raise AssertionError("fullwidth case: the last tile of a row is a border tile")
    return []


def case_fullwidth():
    tiles = (80, 2)
    panel_focal = 1280
    eyes = []
    for number in range(2):
        size = (2816, 256)
        center = (1408.375 + 2 * number, 128.5)
        rect0 = (896, 64, 1024, 128)
        rect1 = (512, 32, 1792, 192)
        eyes.append(make_eye(size, rect0, rect1, center, panel_focal, base_address(10, number),
                             BORDER_COLOURS[number]))
    config = make_config(tiles, panel_focal, eyes)
    frames = [(config, pose(yaw=1.5, roll=0.2))]
    return ("Full-width panel of 80 tiles with a small yaw. The last tile of each row uses vertex column 80, "
            "which the grid writes and retires after tile 79."), frames, full_width


def covered_eye(case_number, eye, size, center_shift, focal):
    """Eye whose full and half layers both cover the whole eye buffer of `size`."""
    center = (size[0] / 2 + center_shift[0], size[1] / 2 + center_shift[1])
    whole = (0, 0, size[0], size[1])
    return make_eye(size, whole, whole, center, focal, base_address(case_number, eye), BORDER_COLOURS[eye])


# Pose of the frame after a stopped one, with about 8 degrees of roll, 5 of pitch and 3.4 of yaw.
STOPSTART_POSE = (32641, 1439, 959, 2303)


def case_stopstart():
    eyes = [covered_eye(11, 0, (384, 256), (0.375, 0.25), 300), covered_eye(11, 1, (384, 256), (-1.5, 0.625), 300)]
    config = make_config((1, 1), 300, eyes)
    frames = [(config, pose(yaw=0.5, roll=0.4)), (config, pack_pose(STOPSTART_POSE, 0x0000_0100_0050_0001))]
    return ("Frame 0 is the frame that STOP ends before its first tile and frame 1 the frame that follows it, "
            "on one tile at unit scale and level 0."), frames, full_resolution


def case_latency():
    tiles = (6, 1)
    eyes = [simple_eye(12, 0, tiles, 500, (0.375, 0.625)), simple_eye(12, 1, tiles, 500, (0.5, 0.125))]
    config = make_config(tiles, 500, eyes)
    frames = [(config, pack_pose((32767, 0, 0, 0), 0x0000_0100_0060_0000))]
    return ("Identity pose at unit scale and full resolution on one row of six tiles, for the fetch rate "
            "at long fabric latencies."), frames, full_resolution


# Eye 0's tile starts at packed column 0.375 and row 40.25, so its footprint starts at pair slot 0
# and row slot 40 and is fetched as pairs 0-3 and pair 4 a row. The last pixel of each output row
# reads pairs 3 and 4, and the first seven of those reads fall in row slots 41 to 47. Eye 1 lies
# wholly left of its eye buffer, so it fetches nothing and every beat belongs to eye 0.
SLOWFILL_SIZE = (128, 128)


def case_slowfill():
    eyes = []
    for number, center in enumerate(((16.375, 56.25), (-300.0, 56.25))):
        eyes.append(make_eye(SLOWFILL_SIZE, (0, 0, 64, 96), (0, 0, 96, 112), center, 300,
                             base_address(14, number), BORDER_COLOURS[number]))
    config = make_config((1, 1), 300, eyes)
    frames = [(config, pack_pose((32767, 0, 0, 0), 0x0000_0100_0070_0000))]

    def notes(results):
        decisions = results[0].decisions
        tile = decisions[0][0]
        if tile.border or tile.level != 0 or not decisions[1][0].border:
            raise AssertionError("slowfill case: eye 0 is not fetched at level 0 or eye 1 is fetched")
        area = tile.footprint
        if area.column_min % 64 > 7 or area.pairs != 5 or area.row_min % 64 != 40:
            raise AssertionError("slowfill case: eye 0 footprint does not start at pair slot 0 and row slot 40")
        eye = config.eye[0]
        v00, v10, v01, v11 = tile.corners
        us = interpolate(v00.u, v10.u, v01.u, v11.u)
        vs = interpolate(v00.v, v10.v, v01.v, v11.v)
        crossing = []
        for position, (u, v) in enumerate(zip(us, vs)):
            x0, x1, fx, y0, y1, fy = map_point(eye.level[0], 0, u, v)
            if (x0 >> 3) % 8 == 3 and (x1 >> 3) % 8 == 4 and 40 <= y1 % 64 <= 47 and fx != 0:
                crossing.append(position)
        if not crossing:
            raise AssertionError("slowfill case: no eye 0 pixel reads pair slots 3 and 4 in row slots 40 to 47")
        return ["Eye 0 footprint: columns %d-%d (pairs %d-%d), rows %d-%d."
                % (area.column_min, area.column_max, area.column_min >> 3, area.column_max >> 3,
                   area.row_min, area.row_max),
                "Eye 0 pixels that read pair slots 3 and 4 in row slots 40 to 47: %s."
                % " ".join(str(position) for position in crossing)]

    return ("One tile fetched by eye 0 alone, for a fabric that returns a beat only every few cycles. "
            "Pixels wait on each word pair, including the second burst of a row."), frames, notes


# Pose times differ in both halves from one frame to the next, so that a read of either
# half tells the frames apart.
STATUS_TIMES = (0x1357_0100_2468_0001, 0x1357_0203_2468_1002, 0x1357_0305_2468_2003, 0x1357_0407_2468_3004)


def case_status():
    tiles = (1, 1)
    eyes = [simple_eye(13, 0, tiles, 300, (0.25, 0.375)), simple_eye(13, 1, tiles, 300, (-0.75, 0.5))]
    config = make_config(tiles, 300, eyes)
    angles = ((0.3, 0.2), (-0.4, 0.5), (0.2, -0.6), (-0.1, -0.3))
    frames = [(config, pack_pose(quaternion(yaw=yaw, roll=roll), time))
              for (yaw, roll), time in zip(angles, STATUS_TIMES)]
    return ("Single-tile frames with pose times that differ in both words, for the status snapshots, the "
            "read responses and the status copy at an APB reset release."), frames, []


# MAIN

CASES = {}


def register_cases():
    for name, function in (("workload", case_workload), ("load90", case_load90),
                           ("backpressure", case_backpressure), ("fillrate", case_fillrate),
                           ("offsets", case_offsets), ("alias", case_alias), ("resets", case_resets),
                           ("commit", case_commit), ("limits", case_limits), ("fullwidth", case_fullwidth),
                           ("stopstart", case_stopstart), ("latency", case_latency), ("status", case_status),
                           ("slowfill", case_slowfill)):
        CASES[name] = function


def build(name):
    purpose, frames, notes = CASES[name]()
    files, results = case_files(frames)
    extra = notes(results) if callable(notes) else notes
    files["case.txt"] = describe(name, purpose, frames, results, extra)
    return files


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.make_cases")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    parser.add_argument("--output", default=CASES_DIRECTORY)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args(argv)
    register_cases()
    names = arguments.cases or list(CASES)
    stale = []
    for name in names:
        files = build(name)
        directory = os.path.join(arguments.output, name)
        if arguments.check:
            present = sorted(os.listdir(directory)) if os.path.isdir(directory) else []
            if present != sorted(files):
                stale.append("%s: file set differs" % name)
            for file_name, lines in files.items():
                path = os.path.join(directory, file_name)
                if not os.path.exists(path) or open(path).read() != "\n".join(lines) + "\n":
                    stale.append("%s/%s" % (name, file_name))
            continue
        os.makedirs(directory, exist_ok=True)
        for file_name in os.listdir(directory):
            if file_name not in files:
                os.remove(os.path.join(directory, file_name))
        for file_name, lines in files.items():
            write_lines(os.path.join(directory, file_name), lines)
        beats = sum(len(lines) - 1 for file_name, lines in files.items() if file_name.startswith("expect_"))
        print("%-13s %7d beats" % (name, beats))
    if stale:
        print("stale case files:\n  " + "\n  ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
