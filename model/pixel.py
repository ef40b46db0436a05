from .tile import map_point

TILE = 32
CHANNEL_MAX = 1023
ADDRESS_MASK = (1 << 40) - 1


def memory_word(address):
    """Packed pixel that the testbench memory returns at byte address `address`."""
    h = ((address >> 2) * 0x9E3779B1) & 0xFFFFFFFF
    return h ^ (h >> 15)


def pixel_address(eye, x, y):
    return (eye.base + y * eye.pitch + 4 * x) & ADDRESS_MASK


def bilinear(q00, q10, q01, q11, x, y):
    """Direct form of the corner interpolation, S >>> 10."""
    s = ((TILE - x) * (TILE - y) * q00 + x * (TILE - y) * q10
         + (TILE - x) * y * q01 + x * y * q11)
    return s >> 10


def interpolate(q00, q10, q01, q11):
    """All 1,024 values of one quantity in pixel order, by forward differences."""
    values = []
    row_start = TILE * TILE * q00
    row_step = TILE * (q01 - q00)
    difference = TILE * (q10 - q00)
    difference_step = (q11 - q01) - (q10 - q00)
    for _ in range(TILE):
        s = row_start
        for _ in range(TILE):
            values.append(s >> 10)
            s += difference
        row_start += row_step
        difference += difference_step
    return values


def round_channel(blend):
    whole = blend >> 24
    rest = blend & 0xFFFFFF
    if rest > 0x800000 or (rest == 0x800000 and whole & 1):
        whole += 1
    return min(whole, CHANNEL_MAX)


def filter_pixel(p00, p10, p01, p11, fx, fy, seam):
    result = 0
    for shift in (20, 10, 0):
        a00 = p00 >> shift & 0x3FF
        a10 = p10 >> shift & 0x3FF
        a01 = p01 >> shift & 0x3FF
        a11 = p11 >> shift & 0x3FF
        top = 256 * a00 + fx * (a10 - a00)
        bottom = 256 * a01 + fx * (a11 - a01)
        bil = 256 * top + fy * (bottom - top)
        mean = 16384 * (a00 + a10 + a01 + a11)
        blend = 256 * bil + seam * (mean - bil)
        result |= round_channel(blend) << shift
    return result


def tile_pixels(eye, decision):
    """The 1,024 output pixels of one eye's tile, in pixel order."""
    if decision.border:
        return [eye.border] * (TILE * TILE)

    v00, v10, v01, v11 = decision.corners
    level = decision.level
    level_config = eye.level[level]
    area = decision.footprint
    us = interpolate(v00.u, v10.u, v01.u, v11.u)
    vs = interpolate(v00.v, v10.v, v01.v, v11.v)
    seams = interpolate(v00.seam, v10.seam, v01.seam, v11.seam)

    pixels = []
    for u, v, seam in zip(us, vs, seams):
        x0, x1, fx, y0, y1, fy = map_point(level_config, level, u, v)
        if not (area.column_min <= x0 and x1 <= area.column_max
                and area.row_min <= y0 and y1 <= area.row_max):
            raise AssertionError("quad outside the tile footprint")
        p00 = memory_word(pixel_address(eye, x0, y0))
        p10 = memory_word(pixel_address(eye, x1, y0))
        p01 = memory_word(pixel_address(eye, x0, y1))
        p11 = memory_word(pixel_address(eye, x1, y1))
        pixels.append(filter_pixel(p00, p10, p01, p11, fx, fy, seam))
    return pixels
