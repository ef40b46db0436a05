from dataclasses import dataclass, field
from typing import List

# REGISTER OFFSETS
TILES = 0x020
PANEL_CX = 0x024
PANEL_CY = 0x028
PANEL_FOCAL = 0x02C

EYE_BLOCK = 0x100
EYE_STRIDE = 0x100
EYE_CX = 0x00
EYE_CY = 0x04
EYE_FOCAL = 0x08
DEPTH_MIN = 0x0C
BASE_LO = 0x10
BASE_HI = 0x14
PITCH = 0x18
BORDER = 0x1C
LEVEL_BLOCK = 0x20
LEVEL_STRIDE = 0x10
L_ORIGIN = 0x0
L_SIZE = 0x4
L_PACKED = 0x8

LEVELS = 3
EYES = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Level:
    origin_x: int = 0
    origin_y: int = 0
    width: int = 0
    height: int = 0
    packed_x: int = 0
    packed_y: int = 0


@dataclass
class Eye:
    center_x: int = 0                     # signed 13.8
    center_y: int = 0
    focal: int = 0                        # U12.4
    depth_min: int = 0                    # units 2^-8
    base: int = 0
    pitch: int = 0
    border: int = 0
    level: List[Level] = field(default_factory=lambda: [Level() for _ in range(LEVELS)])


@dataclass
class Config:
    tiles_x: int = 1
    tiles_y: int = 1
    panel_cx: int = 0                     # U12.4
    panel_cy: int = 0
    panel_focal: int = 0
    eye: List[Eye] = field(default_factory=lambda: [Eye() for _ in range(EYES)])


def eye_offset(eye, register):
    return EYE_BLOCK + EYE_STRIDE * eye + register


def level_offset(eye, level, register):
    return eye_offset(eye, LEVEL_BLOCK + LEVEL_STRIDE * level + register)


def held_offsets():
    offsets = [TILES, PANEL_CX, PANEL_CY, PANEL_FOCAL]
    for eye in range(EYES):
        for register in (EYE_CX, EYE_CY, EYE_FOCAL, DEPTH_MIN, BASE_LO, BASE_HI, PITCH, BORDER):
            offsets.append(eye_offset(eye, register))
        for level in range(LEVELS):
            for register in (L_ORIGIN, L_SIZE, L_PACKED):
                offsets.append(level_offset(eye, level, register))
    return offsets


# Write masks of the held registers. Bits outside a mask are ignored on write.
def write_mask(offset):
    if offset == TILES:
        return 0x7F7F
    if offset in (PANEL_CX, PANEL_CY, PANEL_FOCAL):
        return 0xFFFF
    register = (offset - EYE_BLOCK) % EYE_STRIDE
    if register in (EYE_CX, EYE_CY):
        return 0x3FFFFF
    if register == EYE_FOCAL:
        return 0xFFFF
    if register == DEPTH_MIN:
        return 0xFFFFFFFF
    if register == BASE_LO:
        return 0xFFFFF000
    if register == BASE_HI:
        return 0xFF
    if register == PITCH:
        return 0xFFE0
    if register == BORDER:
        return 0x3FFFFFFF
    level_register = (register - LEVEL_BLOCK) % LEVEL_STRIDE
    if level_register in (L_ORIGIN, L_PACKED):
        return 0x1FFF1FFF
    return 0x0FFF0FFF


def encode(config):
    """Register image {offset: value} of a configuration."""
    registers = {
        TILES: config.tiles_x | config.tiles_y << 8,
        PANEL_CX: config.panel_cx,
        PANEL_CY: config.panel_cy,
        PANEL_FOCAL: config.panel_focal,
    }
    for index, eye in enumerate(config.eye):
        registers[eye_offset(index, EYE_CX)] = eye.center_x & 0x3FFFFF
        registers[eye_offset(index, EYE_CY)] = eye.center_y & 0x3FFFFF
        registers[eye_offset(index, EYE_FOCAL)] = eye.focal
        registers[eye_offset(index, DEPTH_MIN)] = eye.depth_min
        registers[eye_offset(index, BASE_LO)] = eye.base & 0xFFFFFFFF
        registers[eye_offset(index, BASE_HI)] = eye.base >> 32
        registers[eye_offset(index, PITCH)] = eye.pitch
        registers[eye_offset(index, BORDER)] = eye.border
        for number, level in enumerate(eye.level):
            registers[level_offset(index, number, L_ORIGIN)] = level.origin_x | level.origin_y << 16
            registers[level_offset(index, number, L_SIZE)] = level.width | level.height << 16
            registers[level_offset(index, number, L_PACKED)] = level.packed_x | level.packed_y << 16
    for offset, value in registers.items():
        if value & ~write_mask(offset):
            raise ValueError("register 0x%03x: value 0x%x does not fit" % (offset, value))
    return registers


def decode(registers):
    """Configuration seen by the core after a commit of the held registers."""
    def read(offset):
        return registers.get(offset, 0) & write_mask(offset)

    config = Config()
    config.tiles_x = read(TILES) & 0x7F
    config.tiles_y = read(TILES) >> 8 & 0x7F
    config.panel_cx = read(PANEL_CX)
    config.panel_cy = read(PANEL_CY)
    config.panel_focal = read(PANEL_FOCAL)
    for index, eye in enumerate(config.eye):
        eye.center_x = signed(read(eye_offset(index, EYE_CX)), 22)
        eye.center_y = signed(read(eye_offset(index, EYE_CY)), 22)
        eye.focal = read(eye_offset(index, EYE_FOCAL))
        eye.depth_min = read(eye_offset(index, DEPTH_MIN))
        eye.base = read(eye_offset(index, BASE_HI)) << 32 | read(eye_offset(index, BASE_LO))
        eye.pitch = read(eye_offset(index, PITCH))
        eye.border = read(eye_offset(index, BORDER))
        for number, level in enumerate(eye.level):
            origin = read(level_offset(index, number, L_ORIGIN))
            size = read(level_offset(index, number, L_SIZE))
            packed = read(level_offset(index, number, L_PACKED))
            level.origin_x, level.origin_y = origin & 0x1FFF, origin >> 16
            level.width, level.height = size & 0xFFF, size >> 16
            level.packed_x, level.packed_y = packed & 0x1FFF, packed >> 16
    return config
