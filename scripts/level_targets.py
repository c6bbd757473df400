#!/usr/bin/env python3
# ============================================================================
# level_targets.py
# Targets across levels from the sign-off reports
# ============================================================================

"""Usage: level_targets.py SLICE_REPORT TOP_REPORT

Reads the report.json of each level's sign-off run and judges the targets
that no single level's run can: the static drop of each rail summed over the
levels, and the bench's latency and throughput figures of the top.
"""

import json
import re
import sys

IR_TOTAL_PCT = 3.0
LATENCY_CYCLES = 24
HIT_SAMPLES_PER_CYCLE = 4.0


def fail(message):
    print(f"level_targets: {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"can't read {path}: {error}")


# Drop of each rail, in percent, from the items of the ir check
def rail_drops(report, path):
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        fail(f"{path} has no ir items")
    drops = {}
    for item in check["items"]:
        name = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if not name or not value:
            fail(f"{path}: unparsed ir item {item}")
        drops[name.group(1)] = float(value.group(1))
    return drops


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if value is None:
        fail(f"{path} has no figure {name}")
    return float(value)


def main():
    if len(sys.argv) != 3:
        fail("usage: level_targets.py SLICE_REPORT TOP_REPORT")
    slice_path, top_path = sys.argv[1:]
    slice_report = load(slice_path)
    top_report = load(top_path)
    failed = False

    # IR drop shared between the levels
    slice_drops = rail_drops(slice_report, slice_path)
    top_drops = rail_drops(top_report, top_path)
    if set(slice_drops) != set(top_drops):
        fail(f"rails differ: slice {sorted(slice_drops)}, top {sorted(top_drops)}")
    for rail in sorted(slice_drops):
        total = slice_drops[rail] + top_drops[rail]
        verdict = "pass" if total <= IR_TOTAL_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"FIGURE ir_drop_total_{rail}_pct {total:.3f} "
              f"(slice {slice_drops[rail]:.3f} + top {top_drops[rail]:.3f}, at most {IR_TOTAL_PCT}) {verdict}")

    # Latency and throughput of the top's bench
    for name in ("interior", "edge", "corner"):
        value = figure(top_report, f"bench_max_latency_{name}_cycles", top_path)
        verdict = "pass" if value <= LATENCY_CYCLES else "FAIL"
        failed |= verdict == "FAIL"
        print(f"FIGURE latency_{name}_cycles {value:.0f} (at most {LATENCY_CYCLES}) {verdict}")
    for name in ("hit", "corner"):
        value = figure(top_report, f"bench_min_{name}_samples_per_cycle", top_path)
        verdict = "pass" if value >= HIT_SAMPLES_PER_CYCLE else "FAIL"
        failed |= verdict == "FAIL"
        print(f"FIGURE {name}_samples_per_cycle {value:.3f} (at least {HIT_SAMPLES_PER_CYCLE}) {verdict}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
