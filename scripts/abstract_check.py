#!/usr/bin/env python3
# ============================================================================
# abstract_check.py
# Compares a built abstract with the committed pin table
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from abstract_table import AbstractError, read_lef, read_table  # noqa: E402

# Coordinates are written to the nanometre
TOLERANCE_UM = 0.0005


def same(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def compare(lef_path, table_path, limit):
    macro, size, lef_pins = read_lef(lef_path)
    table_macro, die, core, table_pins = read_table(table_path)
    faults = []

    # Outline
    if macro != table_macro:
        faults.append(f"macro {macro}, table {table_macro}")
    if die[0] != 0.0 or die[1] != 0.0 or not same(size, (die[2], die[3])):
        faults.append(f"outline {size[0]:.3f} x {size[1]:.3f} um, table {die[2] - die[0]:.3f} x "
                      f"{die[3] - die[1]:.3f} um")

    # Pins by name
    def by_name(pins):
        found = {}
        for name, direction, layer, *box in pins:
            found.setdefault(name, []).append((direction, layer, tuple(box)))
        return found

    built = by_name(lef_pins)
    held = by_name(table_pins)
    for name in sorted(set(held) - set(built)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(built) - set(held)):
        faults.append(f"pin {name} added")
    for name in sorted(set(built) & set(held)):
        new = sorted(built[name], key=lambda shape: (shape[1], shape[2]))
        old = sorted(held[name], key=lambda shape: (shape[1], shape[2]))
        if {shape[0] for shape in new} != {shape[0] for shape in old}:
            faults.append(f"pin {name} direction {new[0][0]}, table {old[0][0]}")
        if len(new) != len(old):
            faults.append(f"pin {name} has {len(new)} shapes, table {len(old)}")
            continue
        for (_, layer, box), (_, old_layer, old_box) in zip(new, old):
            if layer != old_layer:
                faults.append(f"pin {name} on {layer}, table {old_layer}")
            elif not same(box, old_box):
                if same((box[2] - box[0], box[3] - box[1]), (old_box[2] - old_box[0], old_box[3] - old_box[1])):
                    kind = "moved"
                else:
                    kind = "reshaped"
                faults.append(f"pin {name} {kind}: ({', '.join(f'{v:.3f}' for v in box)}), "
                              f"table ({', '.join(f'{v:.3f}' for v in old_box)})")

    for fault in faults[:limit]:
        print(f"abstract_check: {fault}")
    if len(faults) > limit:
        print(f"abstract_check: {len(faults) - limit} more differences")
    shapes = len(lef_pins)
    verdict = "FAIL" if faults else "PASS"
    print(f"abstract_check: {verdict} {macro}, {len(built)} pins, {shapes} shapes against {table_path}, "
          f"{len(faults)} differences")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Compare a level's abstract with its committed pin table.")
    parser.add_argument("lef", help="abstract LEF just built")
    parser.add_argument("table", help="committed outline and pin table")
    parser.add_argument("--limit", type=int, default=20, help="differences printed")
    args = parser.parse_args()
    try:
        return compare(args.lef, args.table, args.limit)
    except (AbstractError, OSError, ValueError, IndexError) as error:
        print(f"abstract_check: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
