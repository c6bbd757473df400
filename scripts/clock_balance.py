#!/usr/bin/env python3
# ============================================================================
# clock_balance.py
# Insertion and skew per clock at both levels and flat
# ============================================================================

import argparse
import re
import sys

CORNERS = ("slow", "fast")


def fail(message):
    print(f"clock_balance: {message}")
    sys.exit(1)


def read_report(path):
    values = {}
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2 and words[0] != "stage":
                    values[words[0]] = float(words[1])
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    return values


def need(values, key, path):
    if key not in values:
        fail(f"{path} has no {key}")
    return values[key]


def read_figures(path):
    figures = {}
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words and words[0] == "FIGURE":
                    figures[tuple(words[1:-1])] = words[-1]
    except OSError as error:
        fail(f"{path}: {error}")
    return figures


def flat_figure(figures, path, *key):
    if key not in figures:
        fail(f"{path} has no figure {' '.join(key)}")
    return 1000.0 * float(figures[key])


def read_gates(path):
    values = {}
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) != 2:
                    fail(f"{path}: unparsed line {line.strip()!r}")
                if words[0] != "stage":
                    values[words[0]] = float(words[1])
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    gates = {}
    pattern = re.compile(r"^gate_(\w+)_(\w+?)_(registers|mean_late_ps|latest_late_ps)$")
    for key, value in values.items():
        match = pattern.match(key)
        if match:
            name, corner, field = match.groups()
            gates.setdefault((name, corner), {})[field] = value
        elif not re.match(r"^tex_clk_\w+_mean_ps$", key):
            fail(f"{path}: unexpected line {key}")
    if not gates:
        fail(f"{path} lists no clock gate")
    for key, fields in gates.items():
        if len(fields) != 3:
            fail(f"{path}: gate {key[0]} at {key[1]} lacks a field")
    return gates


# Each gated branch against the level's tex_clk register mean at the tree
# stage (placement estimates) and after routing (extracted wires)
def gate_table(tree_path, routed_path):
    tree = read_gates(tree_path)
    routed = read_gates(routed_path)
    if set(tree) != set(routed):
        fail(f"{tree_path} and {routed_path} list different gates")
    print(f"{'gate':58} {'corner':7} {'regs':>5} {'tree':>6} {'latest':>7} "
          f"{'routed':>7} {'latest':>7} {'drift':>6}  (ps after the mean)")
    worst = ("", "", -1e9)
    for name, corner in sorted(tree):
        before = tree[(name, corner)]
        after = routed[(name, corner)]
        print(f"{name:58} {corner:7} {after['registers']:5.0f} "
              f"{before['mean_late_ps']:6.1f} {before['latest_late_ps']:7.1f} "
              f"{after['mean_late_ps']:7.1f} {after['latest_late_ps']:7.1f} "
              f"{after['mean_late_ps'] - before['mean_late_ps']:6.1f}")
        if after["latest_late_ps"] > worst[2]:
            worst = (name, corner, after["latest_late_ps"])
    print()
    print(f"clock_balance: latest gated register after routing: {worst[0]} "
          f"at {worst[1]}, {worst[2]:.1f} ps after the mean")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", help="slice's final.clocks.rpt")
    parser.add_argument("--top", help="top's final.clocks.rpt")
    parser.add_argument("--flat", help="flat timing figures.txt")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--gates", nargs=2, metavar=("TREE", "ROUTED"),
                        help="a level's 6_cts.gates.rpt and final.gates.rpt")
    args = parser.parse_args()

    if args.gates:
        gate_table(*args.gates)
        if not (args.slice or args.top or args.flat):
            return
    if not (args.slice and args.top and args.flat):
        fail("--slice, --top and --flat go together")

    slice_values = read_report(args.slice)
    top_values = read_report(args.top)
    figures = read_figures(args.flat)

    clocks = sorted({key[:-len("_slow_registers")] for key in top_values
                     if key.endswith("_slow_registers")})
    if not clocks:
        fail(f"{args.top} has no clock section")

    print(f"{'clock':8} {'corner':6} {'level':10} {'regs':>6} {'mean':>7} "
          f"{'min':>7} {'max':>7} {'spread':>7}  (ps)")
    for corner in CORNERS:
        for level, values, path in (("slice", slice_values, args.slice),
                                    ("top", top_values, args.top)):
            for clock in clocks:
                key = f"{clock}_{corner}"
                if level == "slice" and f"{key}_registers" not in values:
                    continue
                print(f"{clock:8} {corner:6} {level:10} "
                      f"{need(values, key + '_registers', path):6.0f} "
                      f"{need(values, key + '_latency_mean_ps', path):7.1f} "
                      f"{need(values, key + '_latency_min_ps', path):7.1f} "
                      f"{need(values, key + '_latency_max_ps', path):7.1f} "
                      f"{need(values, key + '_spread_ps', path):7.1f}")

    # Each slice's mean as the top places it (pin arrival and the slice's
    # insertion), against the flat session's own figure
    print()
    print(f"{'mode':6} {'corner':6} {'instance':9} {'pin':>7} {'planned':>8} "
          f"{'flat':>7} {'error':>7} {'to top':>7}  (ps, tex_clk)")
    pin_pattern = re.compile(r"^tex_clk_(\w+?)_pin_(\w+)_ps$")
    worst = 0.0
    for mode in args.modes.split():
        for corner in CORNERS:
            insertion = need(slice_values, f"tex_clk_{corner}_insertion_mean_ps", args.slice)
            top_mean = flat_figure(figures, args.flat, "flat_tex_clk_latency_ns", mode,
                                   corner, "top", "mean")
            pins = sorted((match.group(2), value) for key, value in top_values.items()
                          if (match := pin_pattern.match(key)) and match.group(1) == corner)
            if not pins:
                fail(f"{args.top} has no tex_clk pin arrivals at {corner}")
            for instance, pin in pins:
                planned = pin + insertion
                flat = flat_figure(figures, args.flat, "flat_tex_clk_latency_ns", mode,
                                   corner, instance, "mean")
                print(f"{mode:6} {corner:6} {instance:9} {pin:7.1f} {planned:8.1f} "
                      f"{flat:7.1f} {flat - planned:7.1f} {flat - top_mean:7.1f}")
                worst = max(worst, abs(flat - top_mean))
            skew = flat_figure(figures, args.flat, "flat_tex_clk_skew_ns", mode, corner, "all")
            print(f"{mode:6} {corner:6} {'all':9} {'':>7} {'':>8} {top_mean:7.1f} "
                  f"{'':>7} {'':>7}  flat spread {skew:.1f}")
    print()
    print(f"clock_balance: worst slice mean against the top's, flat: {worst:.1f} ps")


if __name__ == "__main__":
    main()
