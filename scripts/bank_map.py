#!/usr/bin/env python3
# ============================================================================
# bank_map.py
# Enumerates footprints against the bank map and row hashes
# ============================================================================

import argparse
import itertools
import re
import sys
from fractions import Fraction

# ----------------------------------------------------------------------------
# Cube geometry
# ----------------------------------------------------------------------------
# Face selection as in OpenGL: major axis, its sign, then the axis and sign
# of s and of t.
SELECTION = {
    0: (0, +1, (2, -1), (1, -1)),
    1: (0, -1, (2, +1), (1, -1)),
    2: (1, +1, (0, +1), (2, +1)),
    3: (1, -1, (0, +1), (2, -1)),
    4: (2, +1, (0, +1), (1, -1)),
    5: (2, -1, (0, -1), (1, -1)),
}
FACE_NAMES = ["+X", "-X", "+Y", "-Y", "+Z", "-Z"]


def direction(face, s, t):
    major, sign, (s_axis, s_sign), (t_axis, t_sign) = SELECTION[face]
    vector = [Fraction(0)] * 3
    vector[major] = Fraction(sign)
    vector[s_axis] += s_sign * (2 * s - 1)
    vector[t_axis] += t_sign * (2 * t - 1)
    return vector


def project(vector):
    axis = max(range(3), key=lambda i: abs(vector[i]))
    sign = 1 if vector[axis] > 0 else -1
    face = next(f for f, v in SELECTION.items() if v[0] == axis and v[1] == sign)
    _, _, (s_axis, s_sign), (t_axis, t_sign) = SELECTION[face]
    scale = abs(vector[axis])
    return face, (s_sign * vector[s_axis] / scale + 1) / 2, (t_sign * vector[t_axis] / scale + 1) / 2


def remap(face, x, y, size):
    new_face, s, t = project(direction(face, Fraction(2 * x + 1, 2 * size), Fraction(2 * y + 1, 2 * size)))
    return new_face, int(s * size), int(t * size)


def footprints(size):
    for face in range(6):
        for x0 in range(-1, size):
            for y0 in range(-1, size):
                texels = []
                missing = False
                for x, y in [(x0, y0), (x0 + 1, y0), (x0, y0 + 1), (x0 + 1, y0 + 1)]:
                    off_x = not 0 <= x < size
                    off_y = not 0 <= y < size
                    if off_x and off_y:
                        missing = True
                    elif off_x or off_y:
                        texels.append(remap(face, x, y, size))
                    else:
                        texels.append((face, x, y))
                if missing:
                    kind = "corner"
                elif len({texel[0] for texel in texels}) > 1:
                    kind = "edge"
                else:
                    kind = "interior"
                yield face, x0, y0, kind, texels

# ----------------------------------------------------------------------------
# Bank map as the RTL has it
# ----------------------------------------------------------------------------
def read_permutation(package_path):
    text = open(package_path).read()
    body = text[text.index("function automatic logic [1:0] face_permute"):]
    body = body[:body.index("endfunction")]
    rows = {}
    for name, entries in re.findall(r"FACE_(\w+):\s*table_row\s*=\s*\{([^}]*)\}", body):
        values = [int(v.split("'d")[1]) for v in entries.split(",")]
        rows[name] = list(reversed(values))
    order = ["POS_X", "NEG_X", "POS_Y", "NEG_Y", "POS_Z", "NEG_Z"]
    if sorted(rows) != sorted(order):
        sys.exit("bank_map: cannot read face_permute from " + package_path)
    return [rows[name] for name in order]


def tag_bank(permutation, size, face, bx, by):
    if size == 4:
        return face >> 1
    return permutation[face][(bx & 1) | ((by & 1) << 1)]


def quad_bank(permutation, face, qx, qy):
    return permutation[face][(qx & 1) | ((qy & 1) << 1)]


def busiest(entries):
    per_bank = {}
    for bank, key in entries:
        per_bank.setdefault(bank, set()).add(key)
    return max(len(keys) for keys in per_bank.values())

# ----------------------------------------------------------------------------
# Row hashes as the specification gives them
# ----------------------------------------------------------------------------
def decoded_row(address):
    bit = lambda k: (address >> k) & 1
    row = [bit(1), bit(2), bit(3), 0, 0, bit(0)]
    for k in range(4, 36):
        row[3 + (k - 4) % 3] ^= bit(k)
    return sum(v << i for i, v in enumerate(row))


def compressed_row(address):
    bit = lambda k: (address >> k) & 1
    row = [bit(1), bit(2), bit(3), bit(4), 0, 0, 0, bit(0)]
    for k in range(5, 36):
        row[4 + (k - 5) % 4] ^= bit(k)
    return sum(v << i for i, v in enumerate(row))


def residency(row_function, rows, width, window, base):
    per_bank = {}
    for by in range(window):
        for bx in range(min(window, width)):
            address = (base + by * width + bx) % (1 << 36)
            per_bank.setdefault((bx & 1, by & 1), set()).add(row_function(address))
    blocks = window * min(window, width) // 4
    return all(len(found) == min(blocks, rows) for found in per_bank.values())

# ----------------------------------------------------------------------------
# Worst quads
# ----------------------------------------------------------------------------
# A quad is four footprints whose origins are a 2x2 grid with a step of 1 to
# 4 texels on one face, the shapes that magnified and minified pixel quads
# give. Each distinct block in a compressed bank costs one read cycle, so a
# quad's extra latency is the busiest bank's distinct blocks less one.
def worst_quads(permutation, sizes):
    worst = {}
    for size in sizes:
        table = {(face, x0, y0): texels for face, x0, y0, kind, texels in footprints(size)}
        for face in range(6):
            for step in range(1, 5):
                for x0 in range(-1, size - step):
                    for y0 in range(-1, size - step):
                        blocks = set()
                        faces = set()
                        for dx, dy in [(0, 0), (step, 0), (0, step), (step, step)]:
                            for f, x, y in table[(face, x0 + dx, y0 + dy)]:
                                blocks.add((f, x >> 2, y >> 2))
                                faces.add(f)
                        banks = [(tag_bank(permutation, size, f, bx, by), (f, bx, by)) for f, bx, by in blocks]
                        extra = busiest(banks) - 1
                        key = len(faces)
                        if extra > worst.get(key, (-1,))[0]:
                            worst[key] = (extra, size, face, x0, y0, step)
    return worst

# The testbench reads one quad a line: faces touched, extra reads, face size,
# face index and the footprint origin and step of the quad's 2x2 grid.
def write_cases(path, worst):
    with open(path, "w") as stream:
        stream.write("# " + "=" * 76 + "\n")
        stream.write("# worst_quads.txt\n")
        stream.write("# Worst pixel quads by faces touched (generated)\n")
        stream.write("# " + "=" * 76 + "\n")
        stream.write("# Written by scripts/bank_map.py --cases from rtl/tmu_pkg.sv.\n")
        stream.write("# faces extra size face x0 y0 step\n")
        for faces, (extra, size, face, x0, y0, step) in worst:
            stream.write("%d %d %d %d %d %d %d\n" % (faces, extra, size, face, x0, y0, step))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default="rtl/tmu_pkg.sv")
    parser.add_argument("--swap", help="exchange two banks of one face, e.g. 0:1:2 (a bad input)")
    parser.add_argument("--cases", help="write the worst quads to this file for the testbench")
    arguments = parser.parse_args()

    permutation = read_permutation(arguments.package)
    if arguments.swap:
        face, first, second = (int(v) for v in arguments.swap.split(":"))
        row = permutation[face]
        row[first], row[second] = row[second], row[first]
    for row in permutation:
        if sorted(row) != [0, 1, 2, 3]:
            sys.exit("bank_map: face_permute is not a permutation")

    failures = 0
    print("%-6s %-9s %10s %10s %10s" % ("size", "class", "footprints", "tag_worst", "quad_worst"))
    for size in [4, 8, 16, 32]:
        summary = {}
        for face, x0, y0, kind, texels in footprints(size):
            tags = [(tag_bank(permutation, size, f, x >> 2, y >> 2), (f, x >> 2, y >> 2)) for f, x, y in texels]
            quads = [(quad_bank(permutation, f, x >> 1, y >> 1), (f, x >> 1, y >> 1)) for f, x, y in texels]
            count, tag_worst, quad_worst = summary.get(kind, (0, 0, 0))
            summary[kind] = (count + 1, max(tag_worst, busiest(tags)), max(quad_worst, busiest(quads)))
            if busiest(tags) > 1 or busiest(quads) > 1:
                failures += 1
                if failures <= 5:
                    print("collision: size %d face %s x0 %d y0 %d %s" % (size, FACE_NAMES[face], x0, y0, kind))
        for kind in ["interior", "edge", "corner"]:
            count, tag_worst, quad_worst = summary[kind]
            print("%-6d %-9s %10d %10d %10d" % (size, kind, count, tag_worst, quad_worst))

    print()
    print("%-11s %6s %6s %8s %8s" % ("cache", "width", "window", "base", "resident"))
    # A whole cache-sized face needs a 16 KiB-aligned base (1,024 blocks). A
    # window of a larger face needs the base aligned to the face itself,
    # because a carry out of the base would reach the hashed bits.
    for name, function, rows, window in [("decoded", decoded_row, 64, 16), ("compressed", compressed_row, 256, 32)]:
        for width in [2, 4, 8, 16, 32, 64, 1024, 4096]:
            if width <= window:
                bases = [0, 1 << 10, 0x3A5C00]
                alignment = "16 KiB"
            else:
                bases = [0, width * width, 0x5 * width * width]
                alignment = "face"
            resident = all(residency(function, rows, width, window, base) for base in bases)
            print("%-11s %6d %6d %8s %8s" % (name, width, window, alignment, "yes" if resident else "no"))
            if not resident:
                failures += 1

    print()
    print("%-6s %6s %5s %5s %4s %4s %5s" % ("faces", "extra", "size", "face", "x0", "y0", "step"))
    worst = sorted(worst_quads(permutation, [4, 8, 16]).items())
    for faces, (extra, size, face, x0, y0, step) in worst:
        print("%-6d %6d %5d %5s %4d %4d %5d" % (faces, extra, size, FACE_NAMES[face], x0, y0, step))
    if arguments.cases:
        write_cases(arguments.cases, worst)

    print()
    print("BANK MAP %s" % ("PASS" if failures == 0 else "FAIL (%d)" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
