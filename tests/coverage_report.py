#!/usr/bin/env python3
# ============================================================================
# coverage_report.py
# Line and branch figures from merged bench coverage
# ============================================================================
#
# Usage: tests/coverage_report.py MERGED_DAT OUT_DIR MIN_PCT
# A level is a design description with its sign-off configuration, whose
# [[coverage.exclude]] entries it takes. Instances of a module count as one.
import fnmatch
import json
import os
import re
import sys
import tomllib

LEVELS = [("tmu_slice", "designs/tmu_slice.json", "signoff/tmu_slice.toml"),
          ("tmu_top", "designs/tmu_top.json", "signoff/tmu_top.toml")]


def fail(message):
    print(f"COVERAGE FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------

def read_points(path, root):
    points = {}
    with open(path, encoding="utf-8", errors="replace") as handle:
        header = handle.readline()
        if not header.startswith("# SystemC::Coverage"):
            fail(f"{path} is not a coverage file")
        for number, line in enumerate(handle, 2):
            line = line.rstrip("\n")
            match = re.fullmatch(r"C '(.*)' (\d+)", line)
            if not match:
                fail(f"{path}:{number}: unparsed line")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01")[1:])
            if not {"f", "l", "n", "t", "page", "o"} <= fields.keys():
                fail(f"{path}:{number}: point without file, line, type or page")
            source = os.path.relpath(os.path.abspath(fields["f"]), root)
            if fields["t"] not in ("line", "branch"):
                fail(f"{path}:{number}: point of type {fields['t']}, built with more than line coverage")
            # Parameterised copies carry a suffix such as tmu_skid__W8
            module = re.sub(r"__.*", "", fields["page"].split("/", 1)[1])
            key = (source, int(fields["l"]), int(fields["n"]), fields["t"], fields["o"],
                   fields.get("S", ""), module)
            points[key] = points.get(key, 0) + int(match.group(2))
    if not points:
        fail(f"{path} holds no points")
    return points


def spans(text):
    lines = []
    for part in filter(None, text.split(",")):
        first, _, last = part.partition("-")
        lines.extend(range(int(first), int(last or first) + 1))
    return lines


FUNCTION_LINES = {}


def function_lines(source, text):
    if source in FUNCTION_LINES:
        return FUNCTION_LINES[source]
    inside = set()
    start = None
    for number, line in enumerate(text, 1):
        code = line.split("//")[0]
        if re.search(r"\bendfunction\b", code):
            if start is not None:
                inside.update(range(start, number + 1))
            start = None
        elif re.search(r"\bfunction\b", code):
            start = number
    FUNCTION_LINES[source] = inside
    return inside


# Verilator increments a block's counter after its last statement, so a block
# that ends in return never counts. Such points are left out when unhit, as
# the sign-off leaves them out, and listed.
def uncountable(point, count, sources):
    source, line, _, _, kind, ranges, _ = point
    if count or kind == "block" or not ranges:
        return False
    text = sources[source]
    last = spans(ranges)[-1]
    return last in function_lines(source, text) and re.search(r"\breturn\b", text[last - 1].split("//")[0])


# ----------------------------------------------------------------------------
# Exclusions
# ----------------------------------------------------------------------------

def read_exclusions(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    entries = config.get("coverage", {}).get("exclude", [])
    for entry in entries:
        if "module" not in entry or not entry.get("reason", "").strip():
            fail(f"{path}: a coverage exclusion needs a module and a reason")
    return entries


def uncovered_line(point, sources):
    source, line, _, _, kind, _, module = point
    return f"{source}:{line}\t{module}\t{kind}\t{sources[source][line - 1].strip()}"


def excluded_by(point, sources, entries):
    row = uncovered_line(point, sources)
    for index, entry in enumerate(entries):
        if not fnmatch.fnmatchcase(point[6], entry["module"]):
            continue
        texts = entry.get("text", [])
        if "signal" in entry and not texts:
            continue
        if not texts or any(text in row for text in texts):
            return index
    return None


# ----------------------------------------------------------------------------
# Figures of one level
# ----------------------------------------------------------------------------

def measure(points, files, sources, entries):
    counted = {}
    left_out = []
    excluded = []
    matched = set()
    for point, count in points.items():
        if point[0] not in files:
            continue
        if uncountable(point, count, sources):
            left_out.append(point)
            continue
        if count == 0:
            index = excluded_by(point, sources, entries)
            if index is not None:
                matched.add(index)
                excluded.append(point)
                continue
        counted[point] = count

    lines = {}
    arms = [0, 0]
    for point, count in counted.items():
        for line in spans(point[5]):
            lines[(point[0], line)] = lines.get((point[0], line), False) or count > 0
        if point[4] != "block":
            arms[0] += 1
            arms[1] += count > 0

    unused = [entry for index, entry in enumerate(entries)
              if index not in matched and ("text" in entry or "signal" not in entry)]
    return {
        "lines": (len(lines), sum(lines.values())),
        "branches": tuple(arms),
        "uncovered": sorted(point for point, count in counted.items() if count == 0),
        "left_out": sorted(left_out),
        "excluded": sorted(excluded),
        "unused": unused,
    }


def percent(pair):
    return 100.0 * pair[1] / pair[0] if pair[0] else 100.0


def main():
    if len(sys.argv) != 4:
        fail("usage: coverage_report.py MERGED_DAT OUT_DIR MIN_PCT")
    merged, out_dir, minimum = sys.argv[1], sys.argv[2], float(sys.argv[3])
    root = os.getcwd()
    points = read_points(merged, root)

    levels = []
    for name, design_path, config_path in LEVELS:
        with open(design_path) as handle:
            files = [path for path in json.load(handle)["files"] if path.startswith("rtl/")]
        levels.append((name, files, read_exclusions(config_path)))
    sources = {}
    for _, files, _ in levels:
        for path in files:
            with open(path) as handle:
                sources[path] = handle.read().split("\n")
    design_files = {path for _, files, _ in levels for path in files}
    stray = sorted({point[0] for point in points if point[0].startswith("rtl/")} - design_files)
    if stray:
        fail(f"points in files that no design description lists: {', '.join(stray)}")

    # Levels
    status = 0
    results = {}
    print(f"{'level':10} {'lines':>16} {'branches':>16} {'excluded':>9} {'left out':>9}")
    for name, files, entries in levels:
        result = measure(points, set(files), sources, entries)
        results[name] = result
        lines, branches = result["lines"], result["branches"]
        print(f"{name:10} {percent(lines):6.2f} {lines[1]:4d}/{lines[0]:<4d} "
              f"{percent(branches):6.2f} {branches[1]:4d}/{branches[0]:<4d} "
              f"{len(result['excluded']):9d} {len(result['left_out']):9d}")
        for entry in result["unused"]:
            print(f"COVERAGE: {name} exclusion for {entry['module']} {entry.get('text', [])} matches nothing")
            status = 1
        if lines[0] == 0 or branches[0] == 0:
            print(f"COVERAGE: {name} has no counted points")
            status = 1
        elif percent(lines) < minimum or percent(branches) < minimum:
            print(f"COVERAGE: {name} is below {minimum:g} %")
            status = 1

    # Reports
    with open(os.path.join(out_dir, "uncovered.txt"), "w") as handle:
        for name, _, _ in levels:
            for point in results[name]["uncovered"]:
                handle.write(f"{name}\t{uncovered_line(point, sources)}\n")
    with open(os.path.join(out_dir, "left_out.txt"), "w") as handle:
        for point in results["tmu_top"]["left_out"]:
            handle.write(uncovered_line(point, sources) + "\n")
    with open(os.path.join(out_dir, "excluded.txt"), "w") as handle:
        for name, _, _ in levels:
            for point in results[name]["excluded"]:
                handle.write(f"{name}\t{uncovered_line(point, sources)}\n")

    # The top's description lists every RTL file, so its figures are the design's
    for point in results["tmu_top"]["uncovered"]:
        print(f"    not {uncovered_line(point, sources)}")
    whole = results["tmu_top"]
    print(f"FIGURE coverage_line_pct {percent(whole['lines']):.2f}")
    print(f"FIGURE coverage_branch_pct {percent(whole['branches']):.2f}")
    print("COVERAGE PASS" if status == 0 else "COVERAGE FAIL")
    sys.exit(status)


if __name__ == "__main__":
    main()
