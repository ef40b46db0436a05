import argparse
import sys
from fractions import Fraction

DIGIT_STEPS = 11
QUOTIENT_BITS = 22
DIVISOR_BITS = 40
DIVISOR_INDEX = range(8, 16)              # b, top four bits of d
REMAINDER_INDEX = range(-32, 32)          # P, 4w in units of 1/8
RHO = Fraction(2, 3)


# TABLE DERIVATION

def cell_bounds(b, p):
    return (Fraction(b, 16), Fraction(b + 1, 16), Fraction(p, 8), Fraction(p + 1, 8))


def cell_reachable(b, p):
    """A cell is reachable when some 4w in it satisfies |4w| <= 4*rho*d for some d in it.

    The cell is half open in both d and 4w, so the test uses strict bounds
    where the cell edge is excluded.
    """
    d0, d1, y0, y1 = cell_bounds(b, p)
    bound = 4 * RHO
    return y0 / bound < d1 and -y1 / bound < d1


def clip(polygon, keep):
    """Clip a convex polygon against the half plane keep(point) >= 0 (linear)."""
    result = []
    count = len(polygon)
    for index in range(count):
        current = polygon[index]
        following = polygon[(index + 1) % count]
        current_value = keep(current)
        following_value = keep(following)
        if current_value >= 0:
            result.append(current)
        if (current_value >= 0) != (following_value >= 0):
            t = current_value / (current_value - following_value)
            result.append((current[0] + t * (following[0] - current[0]),
                           current[1] + t * (following[1] - current[1])))
    return result


def reachable_polygon(b, p):
    """Closure of the reachable part of a cell, as a list of (d, 4w) vertices."""
    d0, d1, y0, y1 = cell_bounds(b, p)
    polygon = [(d0, y0), (d1, y0), (d1, y1), (d0, y1)]
    bound = 4 * RHO
    polygon = clip(polygon, lambda point: bound * point[0] - point[1])
    polygon = clip(polygon, lambda point: bound * point[0] + point[1])
    return polygon


def digit_contained(b, p, digit):
    """Digit keeps |4w - digit*d| <= rho*d over the reachable part of the cell.

    The constraints are linear, so holding at the vertices of the closed
    polygon is the same as holding everywhere inside it.
    """
    for d, y in reachable_polygon(b, p):
        if y - digit * d > RHO * d or digit * d - y > RHO * d:
            return False
    return True


def derive_table():
    """Digit nearest zero among the contained digits, for every reachable cell."""
    table = {}
    for b in DIVISOR_INDEX:
        for p in REMAINDER_INDEX:
            if not cell_reachable(b, p):
                continue
            allowed = [k for k in (0, 1, -1, 2, -2) if digit_contained(b, p, k)]
            if allowed:
                table[(b, p)] = {allowed[0]}
    return table


# TABLE CHECK

def check_table(table):
    """Return the list of faults of a table that maps (b, P) to a set of digits.

    Every digit listed for a cell must be contained, because the hardware may
    pick any of them where ranges overlap. Unreachable cells are not checked.
    """
    faults = []
    for b in DIVISOR_INDEX:
        for p in REMAINDER_INDEX:
            if not cell_reachable(b, p):
                continue
            digits = table.get((b, p), set())
            if not digits:
                faults.append("b=%d P=%d: reachable but no digit (continuity)" % (b, p))
            for digit in sorted(digits):
                if not digit_contained(b, p, digit):
                    faults.append("b=%d P=%d: digit %d is not contained" % (b, p, digit))
    return faults


def table_from_ranges(ranges):
    """Build a set-valued table from {b: [(digit, low, high), ...]} with inclusive P ranges."""
    table = {}
    for b, rows in ranges.items():
        for digit, low, high in rows:
            for p in range(low, high + 1):
                table.setdefault((b, p), set()).add(digit)
    return table


def table_ranges(table):
    """Inverse of table_from_ranges for a single-valued table."""
    ranges = {}
    for b in DIVISOR_INDEX:
        rows = []
        for p in REMAINDER_INDEX:
            if (b, p) not in table:
                continue
            digit = next(iter(table[(b, p)]))
            if rows and rows[-1][0] == digit and rows[-1][2] == p - 1:
                rows[-1][2] = p
            else:
                rows.append([digit, p, p])
        ranges[b] = [tuple(row) for row in rows]
    return ranges


SELECTION = {key: next(iter(value)) for key, value in derive_table().items()}


# DIVIDER

def in_range(dividend, divisor):
    limit = divisor << (QUOTIENT_BITS - 1)
    return -limit <= dividend * 256 < limit


def divide(dividend, divisor, trace=None):
    """Return (overflow, quotient) with quotient = floor(256*dividend/divisor).

    The divisor is normalized into d = D/2^40 in [1/2, 1). The partial
    remainder w is held exactly in units of 2^-54, so that w[0] =
    256*dividend/(divisor*4^11) * d and the digits form the quotient.
    """
    if divisor <= 0:
        raise ValueError("divisor must be positive")
    if not in_range(dividend, divisor):
        return True, 0

    shift = DIVISOR_BITS - divisor.bit_length()
    normalized = divisor << shift
    step = normalized << 14
    remainder = dividend << shift
    quotient = 0
    b = normalized >> (DIVISOR_BITS - 4)

    for _ in range(DIGIT_STEPS):
        p = remainder >> 49
        digit = SELECTION[(b, p)]
        remainder = 4 * remainder - digit * step
        quotient = 4 * quotient + digit
        if 3 * abs(remainder) > 2 * step:
            raise AssertionError("partial remainder left its bound")
        if trace is not None:
            trace.append((p, digit))

    if remainder < 0:
        quotient -= 1
    return False, quotient


# EXPORT

def systemverilog_case_list(table=None):
    """Case items on {b, P} (4 + 6 bits) giving the signed 3-bit digit."""
    if table is None:
        table = {key: {value} for key, value in SELECTION.items()}
    lines = []
    for b in DIVISOR_INDEX:
        for p in REMAINDER_INDEX:
            if (b, p) not in table:
                continue
            digit = next(iter(table[(b, p)]))
            sign = "-" if digit < 0 else ""
            lines.append("  10'b%s_%s: digit = %s3'sd%d;  // b %d, P %d"
                         % (format(b, "04b"), format(p & 63, "06b"), sign, abs(digit), b, p))
    lines.append("  default: digit = 3'sd0;  // unreachable")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.srt")
    parser.add_argument("--table", action="store_true", help="print the table as SystemVerilog case items")
    parser.add_argument("--ranges", action="store_true", help="print the table as P ranges per digit")
    parser.add_argument("--divide", nargs=2, type=int, metavar=("DIVIDEND", "DIVISOR"),
                        help="print P and the digit of every step of one divide")
    arguments = parser.parse_args(argv)
    faults = check_table({key: {value} for key, value in SELECTION.items()})
    if faults:
        print("\n".join(faults), file=sys.stderr)
        return 1
    if arguments.divide:
        dividend, divisor = arguments.divide
        steps = []
        overflow, quotient = divide(dividend, divisor, steps)
        for number, (p, digit) in enumerate(steps, 1):
            print("step %2d: P %3d digit %+d" % (number, p, digit))
        print("overflow" if overflow else "quotient %d" % quotient)
        return 0
    if arguments.ranges:
        for b, rows in table_ranges({k: {v} for k, v in SELECTION.items()}).items():
            print("b=%d: " % b + ", ".join("%+d [%d,%d]" % row for row in rows))
    if arguments.table or not arguments.ranges:
        print(systemverilog_case_list())
    return 0


if __name__ == "__main__":
    sys.exit(main())
