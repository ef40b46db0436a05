import os
import random
import re
import sys
from fractions import Fraction

from model import srt
from model.case_reader import replay
from model.config import Config, decode, encode
from model.grid import Vertex, classify
from model.make_cases import CASES_DIRECTORY, case_commit
from model.make_cases import main as make_cases_main
from model.pixel import bilinear, filter_pixel, interpolate, round_channel
from model.rotation import ray_vectors, rotation_matrix
from model.tile import map_axis

FAILURES = []


def expect(condition, message):
    if not condition:
        FAILURES.append(message)


# Selection table of the SRT divider reference, section 3.1.3, as printed (b: digit, P from, P to).
PRINTED_TABLE = {
    8: [(-2, -12, -7), (-1, -6, -3), (0, -2, 1), (1, 2, 5), (2, 6, 11)],
    9: [(-2, -14, -8), (-1, -7, -3), (0, -3, 2), (1, 2, 6), (2, 7, 13)],
    10: [(-2, -15, -9), (-1, -8, -3), (0, -3, 2), (1, 2, 7), (2, 8, 14)],
    11: [(-2, -16, -9), (-1, -9, -3), (0, -3, 2), (-1, 2, 8), (2, 8, 15)],
    12: [(-2, -18, -10), (-1, -10, -4), (0, -4, 3), (1, 3, 9), (2, 9, 17)],
    13: [(-2, -19, -11), (-1, -10, -4), (0, -4, 3), (1, 3, 9), (2, 10, 18)],
    14: [(-2, -20, -11), (-1, -11, -4), (0, -4, 3), (1, 3, 10), (2, 10, 19)],
    15: [(-2, -22, -12), (-1, -12, -4), (0, -5, 4), (1, 3, 11), (2, 11, 21)],
}


# SELECTION TABLE

def test_table():
    ours = {key: {value} for key, value in srt.SELECTION.items()}
    expect(srt.check_table(ours) == [], "derived table fails its own check")

    printed = srt.check_table(srt.table_from_ranges(PRINTED_TABLE))
    wanted = ["b=11 P=%d: digit -1 is not contained" % p for p in range(2, 9)]
    expect(printed == wanted, "printed table: expected exactly the b=11 sign faults, got %s" % printed)

    corrected = dict(PRINTED_TABLE)
    corrected[11] = [(-2, -16, -9), (-1, -9, -3), (0, -3, 2), (1, 2, 8), (2, 8, 15)]
    expect(srt.check_table(srt.table_from_ranges(corrected)) == [],
           "printed table with the b=11 sign corrected should pass")

    holed = dict(ours)
    del holed[(12, 9)]
    expect(any("continuity" in fault for fault in srt.check_table(holed)), "a missing cell is not reported")

    wrong = dict(ours)
    wrong[(8, 11)] = {1}
    expect(any("not contained" in fault for fault in srt.check_table(wrong)), "a wrong digit is not reported")

    for b in srt.DIVISOR_INDEX:
        for p in srt.REMAINDER_INDEX:
            if (b, p) in srt.SELECTION:
                digit = srt.SELECTION[(b, p)]
                nearer = [k for k in range(-2, 3) if abs(k) < abs(digit) and srt.digit_contained(b, p, k)]
                expect(not nearer, "b=%d P=%d: a digit nearer zero is allowed" % (b, p))


def sampled_faults(table, points):
    faults = set()
    for d, w in points:
        b = int(16 * d)
        p = (32 * w).__floor__()
        for digit in table.get((b, p), {None}):
            if digit is None or abs(4 * w - digit * d) > srt.RHO * d:
                faults.add((b, p))
    return faults


def test_table_sampling():
    generator = random.Random(3)
    points = []
    for b in srt.DIVISOR_INDEX:
        for step in range(17):
            d = Fraction(16 * b + step, 256)
            if d >= Fraction(b + 1, 16):
                continue
            bound = srt.RHO * d
            points.extend((d, Fraction(k, 96) * bound) for k in range(-96, 97))
    for _ in range(20000):
        d = Fraction(generator.randrange(1 << 19, 1 << 20), 1 << 20)
        bound = srt.RHO * d
        points.append((d, bound * Fraction(generator.randrange(-(1 << 20), (1 << 20) + 1), 1 << 20)))
    ours = {key: {value} for key, value in srt.SELECTION.items()}
    expect(not sampled_faults(ours, points), "sampled remainders leave the bound with the derived table")
    printed = sampled_faults(srt.table_from_ranges(PRINTED_TABLE), points)
    expect(printed and all(b == 11 and 2 <= p <= 8 for b, p in printed),
           "sampling the printed table should fault only at b=11, P 2 to 8, got %s" % sorted(printed))


def test_table_export():
    exported = {}
    for line in srt.systemverilog_case_list().splitlines():
        match = re.match(r"\s*10'b([01]{4})_([01]{6}): digit = (-?)3'sd(\d);", line)
        if match:
            p = int(match.group(2), 2)
            p = p - 64 if p >= 32 else p
            digit = int(match.group(4)) * (-1 if match.group(3) else 1)
            exported[(int(match.group(1), 2), p)] = digit
    expect(exported == srt.SELECTION, "SystemVerilog case list does not match the table")


# DIVIDER

def check_divide(dividend, divisor):
    overflow, quotient = srt.divide(dividend, divisor)
    in_range = -(divisor << 21) <= 256 * dividend < (divisor << 21)
    if overflow == in_range:
        FAILURES.append("divide(%d, %d): overflow flag %d is wrong" % (dividend, divisor, overflow))
    elif not overflow and quotient != (256 * dividend) // divisor:
        FAILURES.append("divide(%d, %d) = %d, floor is %d" % (dividend, divisor, quotient,
                                                              (256 * dividend) // divisor))


def test_divider():
    generator = random.Random(20240611)
    divisors = [1, 2, 3, 5, 7, 255, 256, 257, (1 << 39) - 1, (1 << 38), (1 << 38) + 1, 0x5555555555 >> 1]
    divisors += [(1 << k) + offset for k in range(1, 39) for offset in (-1, 0, 1)]
    for divisor in divisors:
        limit = divisor << 21
        edges = [0, 1, -1, limit // 256, -(limit // 256), (limit - 1) // 256, -((limit + 255) // 256),
                 (limit - 1) // 256 + 1, -((limit + 255) // 256) - 1, (1 << 39) - 1, -(1 << 39)]
        for dividend in edges:
            if -(1 << 39) <= dividend < (1 << 39):
                check_divide(dividend, divisor)
    for _ in range(40000):
        divisor = generator.randrange(1, 1 << generator.randrange(1, 40))
        limit = divisor << 21
        if generator.random() < 0.8:
            dividend = generator.randrange(-limit, limit) // 256
        else:
            dividend = generator.randrange(-(1 << 39), 1 << 39)
        check_divide(dividend, divisor)
    for _ in range(20000):
        divisor = generator.randrange(1, 1 << 39)
        quotient = generator.randrange(-(1 << 21), 1 << 21)
        dividend = (quotient * divisor + generator.randrange(divisor)) // 256
        check_divide(dividend, divisor)


# ARITHMETIC

def test_rotation():
    identity = rotation_matrix((32767, 0, 0, 0))
    expect(identity == [[32768, 0, 0], [0, 32768, 0], [0, 0, 32768]], "identity pose is not the unit matrix")

    half = rotation_matrix((23170, 0, 23170, 0))
    expect(half == [[1, 0, 32766], [0, 32768, 0], [-32767, 0, 1]], "90 degree yaw gives %s" % half)

    extreme = rotation_matrix((-32768, -32768, -32768, -32768))
    expect(all(-(1 << 17) <= entry < (1 << 17) for row in extreme for entry in row),
           "matrix entries exceed 18 bits")
    expect(extreme[0][0] == -98304 and extreme[0][2] == -(1 << 17),
           "18-bit wrap of a non-unit quaternion: %s" % extreme)

    start, step_x, step_y = ray_vectors(identity, 400 * 16, 192 * 16, 32 * 16, 300 * 16)
    expect(start == (-400 * 192 * 256, -400 * 32 * 256, 300 * 256), "identity panel ray C = %s" % (start,))
    expect(step_x == (400 * 32 * 256, 0, 0) and step_y == (0, 400 * 32 * 256, 0), "identity steps A, B")


def test_interpolation():
    generator = random.Random(7)
    for _ in range(200):
        corners = [generator.randrange(-(1 << 21), 1 << 21) for _ in range(4)]
        values = interpolate(*corners)
        direct = [bilinear(*corners, x, y) for y in range(32) for x in range(32)]
        expect(values == direct, "forward differences differ from the direct form for %s" % corners)
        expect(all(min(corners) <= value <= max(corners) for value in values), "interpolation leaves the hull")


def test_mapping():
    expect(map_axis(-5 * 256, 0, 100, 40, 0) == (40, 41, 0), "clamp at the low edge")
    expect(map_axis(300 * 256, 0, 100, 40, 0) == (139, 139, 0), "clamp at the high edge")
    expect(map_axis((20 << 8) + 3 * 256 + 128, 20, 50, 7, 1) == (8, 9, 192), "half-layer mapping")
    expect(map_axis(-1, 0, 10, 0, 2) == (0, 1, 0), "negative coordinate in the quarter layer")


def test_filter():
    expect(round_channel(0x800000) == 0 and round_channel(0x1800000) == 2 and round_channel(0x1800001) == 2,
           "ties to even")
    expect(round_channel(1023 << 24 | 0xFFFFFF) == 1023, "clamp to 1023")
    word = 0x3FF << 20 | 0x155 << 10 | 0x00A
    expect(filter_pixel(word, 0, 0, 0, 0, 0, 0) == word, "zero fractions return p00")
    pixel = filter_pixel(0, 0x3FF << 20, 0, 0, 128, 0, 0)
    expect(pixel >> 20 == 512, "half way between 0 and 1023 rounds to 512, got %d" % (pixel >> 20))
    pixel = filter_pixel(0x3FF, 0, 0, 0, 0, 0, 255)
    expect(pixel == 259, "seam weight 255 goes 255/256 of the way to the quad mean, got %d" % pixel)


def test_levels():
    config = Config()
    eye = config.eye[0]
    eye.level[0].origin_x, eye.level[0].origin_y, eye.level[0].width, eye.level[0].height = 100, 100, 64, 64
    eye.level[1].origin_x, eye.level[1].origin_y, eye.level[1].width, eye.level[1].height = 50, 50, 100, 100
    expect(classify(eye, 100, 130) == (0, 255), "seam weight on the level 0 edge")
    expect(classify(eye, 110, 130) == (0, 175), "seam weight 10 pixels inside")
    expect(classify(eye, 99, 130) == (1, 0), "level 1 next to level 0")
    expect(classify(eye, 60, 130) == (1, 255 - 8 * 10), "seam weight inside level 1")
    expect(classify(eye, 260, 130) == (2, 0), "outside level 1")
    expect(Vertex().record() == 3 << 44, "invalid vertex record")


def test_registers():
    _, frames, _ = case_commit()
    for config, _ in frames:
        expect(decode(encode(config)) == config, "register encode and decode do not round-trip")


# CASE FILES

def test_case_files():
    directory = CASES_DIRECTORY
    if not os.path.isdir(directory):
        FAILURES.append("no generated cases in %s" % directory)
        return
    for name in ("commit", "resets"):
        path = os.path.join(directory, name)
        if not os.path.isdir(path):
            FAILURES.append("case %s is missing" % name)
            continue
        for mismatch in replay(path):
            FAILURES.append("%s: %s" % (name, mismatch))
    if make_cases_main(["--check"]) != 0:
        FAILURES.append("generated cases are stale, run python3 -m model.make_cases")


TESTS = [test_table, test_table_sampling, test_table_export, test_divider, test_rotation,
         test_interpolation, test_mapping, test_filter, test_levels, test_registers, test_case_files]


def main():
    for test in TESTS:
        before = len(FAILURES)
        try:
            test()
        except Exception as error:                                  # a test that cannot run fails
            FAILURES.append("%s raised %s: %s" % (test.__name__, type(error).__name__, error))
        print("%-20s %s" % (test.__name__, "ok" if len(FAILURES) == before else "FAIL"))
    for failure in FAILURES:
        print("  " + failure, file=sys.stderr)
    print("%d failures" % len(FAILURES))
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())
