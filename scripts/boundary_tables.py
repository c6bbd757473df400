#!/usr/bin/env python3
# ============================================================================
# boundary_tables.py
# Outline, pin, supply and scan tables of the top
# ============================================================================

import argparse
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

EDGE_TOLERANCE_UM = 1.0


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and pins):
        raise TableError(f"{path} lacks its DESIGN, UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    found = []
    for statement in re.split(r";\s*\n", pins.group(2)):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        found.append(read_pin(statement, scale))
    if len(found) != int(pins.group(1)):
        raise TableError(f"{path} declares {pins.group(1)} pins and lists {len(found)}")
    return {"design": design.group(1), "die": box, "pins": found}


def read_pin(statement, scale):
    name = statement.split()[1]
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
    shapes = re.findall(r"\+ LAYER (\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if not (direction and place and shapes):
        raise TableError(f"unread pin {name}")
    if place.group(3) != "N":
        raise TableError(f"pin {name} is placed in orientation {place.group(3)}, which is not read")
    x, y = int(place.group(1)), int(place.group(2))
    rectangles = [(layer, (x + int(x0)) / scale, (y + int(y0)) / scale, (x + int(x1)) / scale, (y + int(y1)) / scale)
                  for layer, x0, y0, x1, y1 in shapes]
    return {"name": name.replace("\\", ""), "direction": direction.group(1).lower(),
            "use": use.group(1) if use else "SIGNAL", "shapes": rectangles}


def edge_of(rectangle, die):
    _, x0, y0, x1, y1 = rectangle
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    distances = {"south": centre_y - die[1], "north": die[3] - centre_y,
                 "west": centre_x - die[0], "east": die[2] - centre_x}
    edge = min(distances, key=distances.get)
    if distances[edge] > EDGE_TOLERANCE_UM:
        raise TableError(f"a pin shape at ({centre_x:.3f}, {centre_y:.3f}) is on no edge")
    position = centre_x if edge in ("south", "north") else centre_y
    return edge, position


def bus_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def signal_rows(layout):
    groups = defaultdict(list)
    order = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, _ = bus_name(pin["name"])
        edge, position = edge_of(pin["shapes"][0], layout["die"])
        key = (base, pin["direction"], edge, pin["shapes"][0][0])
        if key not in groups:
            order.append(key)
        groups[key].append(position)
    rows = []
    for key in sorted(order, key=lambda item: ({"north": 0, "south": 1, "west": 2, "east": 3}[item[2]],
                                               min(groups[item]))):
        base, direction, edge, layer = key
        positions = groups[key]
        rows.append([base, direction, len(positions), edge, layer,
                     f"{min(positions):.3f}", f"{max(positions):.3f}"])
    return rows


def count_rows(layout):
    counts = defaultdict(int)
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, _ = edge_of(pin["shapes"][0], layout["die"])
        counts[(edge, pin["shapes"][0][0])] += 1
    return [[edge, layer, count] for (edge, layer), count in sorted(counts.items())]


def supply_rows(layout):
    rows = []
    for pin in layout["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            by_layer[layer].append((x0, y0, x1, y1))
        for layer, boxes in sorted(by_layer.items()):
            upright = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in boxes)
            centres = sorted((x0 + x1) / 2 if upright else (y0 + y1) / 2 for x0, y0, x1, y1 in boxes)
            widths = {round((x1 - x0) if upright else (y1 - y0), 3) for x0, y0, x1, y1 in boxes}
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            rows.append([pin["name"], pin["use"].lower(), layer, "vertical" if upright else "horizontal",
                         len(boxes), "/".join(f"{width:.3f}" for width in sorted(widths)),
                         "/".join(f"{pitch:.3f}" for pitch in sorted(pitches)) or "-",
                         f"{centres[0]:.3f}"])
    if not rows:
        raise TableError("the top DEF has no supply pins")
    return rows


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def chain_lengths(path):
    lengths = defaultdict(int)
    for line in open(path):
        fields = line.split()
        if fields:
            lengths[int(fields[0])] += 1
    if not lengths:
        raise TableError(f"{path} lists no chain")
    return lengths


def scan_domains(config):
    text = open(config).read()
    match = re.search(r"^export\s+SCAN_DOMAINS\s*=\s*(.+)$", text, re.M)
    if not match:
        raise TableError(f"{config} sets no SCAN_DOMAINS")
    domains = {}
    for item in match.group(1).split():
        clock, first, count = item.split(":")
        for chain in range(int(first), int(first) + int(count)):
            domains[chain] = clock
    return domains


def slice_chain_ports(rtl):
    text = open(rtl).read()
    ports = {}
    for match in re.finditer(r"\btmu_slice\s+(u_slice\d+)\s*\((.*?)\);", text, re.S):
        scan = re.search(r"\.scan_in\s*\(\s*scan_in\[(\d+):(\d+)\]\s*\)", match.group(2))
        if not scan:
            raise TableError(f"{match.group(1)} takes no range of scan_in")
        high, low = int(scan.group(1)), int(scan.group(2))
        for chain in range(low, high + 1):
            ports[chain] = (match.group(1), chain - low)
    return ports


def scan_rows(top_chains, slice_chains, top_config, slice_config, rtl):
    top_domains = scan_domains(top_config)
    slice_domains = scan_domains(slice_config)
    through_slice = slice_chain_ports(rtl)
    rows = []
    for chain in sorted(set(top_domains) | set(through_slice)):
        if chain in through_slice:
            instance, inner = through_slice[chain]
            if inner not in slice_chains:
                raise TableError(f"the slice has no chain {inner}")
            rows.append([chain, slice_domains[inner], f"{instance} chain {inner}", slice_chains[inner]])
        else:
            if chain not in top_chains:
                raise TableError(f"the top has no chain {chain}")
            rows.append([chain, top_domains[chain], "top", top_chains[chain]])
    return rows


# ----------------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------------
def pending_rows(path):
    rows = []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        rows.append([key, " ".join(reason.split())])
    return rows


def wrapped_table(header, rows, width):
    """A grid table, for cells too long for one line."""
    widths = [max(len(header[0]), max(len(row[0]) for row in rows)), width]
    rule = "+" + "+".join("-" * (size + 2) for size in widths) + "+"
    head = "+" + "+".join("=" * (size + 2) for size in widths) + "+"

    def lines_of(row):
        words = row[1].split()
        wrapped = [""]
        for word in words:
            if wrapped[-1] and len(wrapped[-1]) + 1 + len(word) > width:
                wrapped.append(word)
            else:
                wrapped[-1] = f"{wrapped[-1]} {word}".strip()
        out = []
        for index, text in enumerate(wrapped):
            first = row[0] if index == 0 else ""
            out.append(f"| {first.ljust(widths[0])} | {text.ljust(widths[1])} |")
        return out

    lines = [rule, f"| {header[0].ljust(widths[0])} | {header[1].ljust(widths[1])} |", head]
    for row in rows:
        lines += lines_of(row) + [rule]
    return lines + [""]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", default="build/tmu_top/final.def")
    parser.add_argument("--top-chains", default="build/tmu_top/scan_chains.txt")
    parser.add_argument("--slice-chains", default="build/tmu_slice/scan_chains.txt")
    parser.add_argument("--out", default="doc/generated/tmu_top_boundary.rst")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--open-items", default="doc/generated/open_items.rst")
    args = parser.parse_args()

    try:
        layout = read_def(args.layout)
        if layout["design"] != "tmu_top":
            raise TableError(f"{args.layout} holds {layout['design']}, not tmu_top")
        signals = signal_rows(layout)
        counts = count_rows(layout)
        supplies = supply_rows(layout)
        chains = scan_rows(chain_lengths(args.top_chains), chain_lengths(args.slice_chains),
                           "flow/tmu_top/config.mk", "flow/tmu_slice/config.mk", "rtl/tmu_top.sv")
        pending = pending_rows(args.pending)
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
    except (TableError, OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"boundary tables: {error}")
        return 1

    die = layout["die"]
    lines = [
        ".. " + "=" * 76,
        ".. tmu_top_boundary.rst",
        ".. Outline, pins and chains of the routed top (generated)",
        ".. " + "=" * 76,
        "",
        ".. This file is written by scripts/boundary_tables.py and is not edited by hand.",
        "",
        f"The tables below are generated by ``scripts/boundary_tables.py`` at commit {commit}",
        f"from ``{args.layout}`` (SHA-256 {digest(args.layout)}) and the scan chain lists",
        f"of both levels. The die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, with its",
        f"origin at ({die[0]:.3f}, {die[1]:.3f}).",
        "",
        "The signal pins are listed below by port, edge and layer. Positions are the",
        "pin centres along the edge, in um from the die's origin.",
        "",
    ]
    lines += table(["Port", "Direction", "Pins", "Edge", "Layer", "From (um)", "To (um)"], signals)
    lines += ["The signal pins are counted by edge and layer below.", ""]
    lines += table(["Edge", "Layer", "Pins"], counts)
    lines += ["The supply pins are listed below. Each is a set of straps across the die.", ""]
    lines += table(["Net", "Use", "Layer", "Straps", "Count", "Width (um)", "Pitch (um)", "First at (um)"],
                   supplies)
    lines += ["The scan chains are listed below by their port index, with the clock that",
              "shifts them and their length in flip-flops.", ""]
    lines += table(["Chain", "Clock", "Held in", "Flip-flops"], chains)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    lines = [
        ".. " + "=" * 76,
        ".. open_items.rst",
        ".. Open items of the sign-off runs (generated)",
        ".. " + "=" * 76,
        "",
        f"The open items below are the rows of ``{args.pending}`` at commit {commit}, as",
        "written by ``scripts/boundary_tables.py``, each with its figure and cause.",
        "",
    ]
    if pending:
        lines += wrapped_table(["Key", "Figure and cause"], pending, 72)
    else:
        lines += [f"``{args.pending}`` lists no open item.", ""]
    with open(args.open_items, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    print(f"boundary tables: wrote {args.out} ({len(signals)} ports, {len(chains)} chains) "
          f"and {args.open_items} ({len(pending)} open items)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
