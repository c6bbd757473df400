#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift testbench generator and result check
# ============================================================================

import argparse
import json
import os
import random
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")
VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
SNAPSHOTS = 16
CHUNK = 4096
MARGIN = 32


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"netlist {path} not found")
        module = None
        with open(path) as netlist:
            for line in netlist:
                if line.startswith("module "):
                    name = line.split()[1].split("(")[0]
                    module = {"name": name, "ports": {}, "instances": {}, "file": path}
                    modules[name] = module
                    continue
                if module is None:
                    continue
                port = PORT.match(line)
                if port:
                    direction, msb, lsb, name = port.groups()
                    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                    module["ports"][name] = (direction, width)
                    continue
                instance = INSTANCE.match(line)
                if instance and instance.group(1) not in KEYWORDS:
                    cell, name = instance.groups()
                    module["instances"][name.lstrip("\\")] = cell
    return modules


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Chain files
# ----------------------------------------------------------------------------
def read_chains(spec, top, modules):
    path, _, placement = spec.partition("@")
    instance, offset = "", 0
    module = modules[top]
    if placement:
        instance, _, offset = placement.partition(":")
        offset = int(offset or 0)
        cell = module["instances"].get(instance)
        if cell is None:
            fail(f"instance {instance} not found in {top}")
        if cell not in modules:
            fail(f"no netlist given for {cell} of instance {instance}")
        module = modules[cell]
    if not os.path.isfile(path):
        fail(f"chain file {path} not found")

    chains = {}
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            name = re.sub(r"\\(.)", r"\1", fields[1])
            cell = module["instances"].get(name)
            if cell is None:
                fail(f"{path}:{number}: flop {name} not in module {module['name']}")
            if not cell.startswith("SDFH"):
                fail(f"{path}:{number}: {name} is a {cell}, not a scan flop")
            chains.setdefault(int(fields[0]), []).append(name)
    if not chains:
        fail(f"chain file {path} holds no chain")

    listed = {name for names in chains.values() for name in names}
    unlisted = sorted(name for name, cell in module["instances"].items()
                      if cell.startswith("SDFH") and name not in listed)
    if unlisted:
        fail(f"{len(unlisted)} scan flops of {module['name']} are on no chain of {path}, first {unlisted[0]}")

    prefix = f"dut.{identifier(instance)}." if instance else "dut."
    label = instance or top
    return [{"bit": offset + index, "index": index, "where": label, "file": path,
             "flops": [prefix + identifier(name) for name in names], "names": names}
            for index, names in sorted(chains.items())]


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def module_blocks(text):
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\w+)\s*[(;].*?^endmodule", text, flags=re.S | re.M)}


def write_cells(path, cells, kit_dir, own_models):
    library = {}
    for name in sorted(os.listdir(kit_dir)):
        # empty.v holds the tap, filler and decap cells
        usable = name.startswith("asap7sc7p5t_") and "_SEQ_" not in name or name == "empty.v"
        if usable and name.endswith(".v"):
            with open(os.path.join(kit_dir, name)) as source:
                library.update(module_blocks(source.read()))
    if not library:
        fail(f"no cell models found in {kit_dir}")
    with open(own_models) as source:
        library.update(module_blocks(source.read()))

    blocks = []
    for cell in sorted(cells):
        vt = VT_SUFFIX.match(cell)
        if not vt:
            fail(f"no model for cell {cell}")
        base = vt.group(1) + "R"
        block = library.get(base)
        if block is None or "altos_" in block or "delayed_" in block:
            fail(f"no usable model for cell {cell}")
        blocks.append(re.sub(r"^module\s+\w+", f"module {cell}", block, count=1))
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n\n" + "\n\n".join(blocks) + "\n")


# ----------------------------------------------------------------------------
# Stimulus and testbench
# ----------------------------------------------------------------------------
def make_stimulus(chains, width, seed):
    longest = max(len(chain["flops"]) for chain in chains)
    flush = longest + MARGIN
    cycles = flush + 1 + longest + SNAPSHOTS + MARGIN
    columns = {}
    for chain in chains:
        generator = random.Random(seed * 1000 + chain["bit"])
        bits = [0] * flush + [1] + [generator.getrandbits(1) for _ in range(cycles - flush - 1)]
        columns[chain["bit"]] = bits
    rows = []
    for cycle in range(cycles):
        word = 0
        for bit in range(width):
            word |= columns[bit][cycle] << bit
        rows.append(word)
    return rows, flush, cycles


def write_testbench(path, top, ports, chains, width, cycles, out_dir):
    flops = [flop for chain in chains for flop in chain["flops"]]
    padded = -(-len(flops) // CHUNK) * CHUNK
    connections = []
    for name, (direction, port_width) in sorted(ports.items()):
        if direction == "output" and name != "scan_out":
            connections.append(f".{name}()")
        elif name in ("scan_in", "scan_out", "scan_en"):
            connections.append(f".{name}({name})")
        elif name == "test_mode":
            connections.append(".test_mode(1'b1)")
        elif name.endswith("_clk"):
            connections.append(f".{name}(clock)")
        elif name.endswith("_rst_n"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")

    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        f"  localparam int WIDTH  = {width};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int FLOPS  = {padded};",
        f"  localparam int SNAP   = {cycles - SNAPSHOTS};",
        "",
        "  logic             clock   = 1'b0;",
        "  logic             scan_en = 1'b0;",
        "  logic [WIDTH-1:0] scan_in = '0;",
        "  wire  [WIDTH-1:0] scan_out;",
        "  logic [WIDTH-1:0] stimulus [0:CYCLES-1];",
        "  wire  [FLOPS-1:0] state;",
        "  integer           dump;",
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
    ]
    lines += [f"  assign state[{index}] = {flop}.QN;" for index, flop in enumerate(flops)]
    if padded > len(flops):
        lines.append(f"  assign state[FLOPS-1:{len(flops)}] = '0;")
    lines += [
        "",
        "  initial begin",
        f"    $readmemh(\"{out_dir}/stimulus.hex\", stimulus);",
        f"    dump = $fopen(\"{out_dir}/dump.txt\", \"w\");",
        "    #5 scan_en = 1'b1;",
        "    #5;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        "      #1;",
        "      $fwrite(dump, \"O %0d %b\\n\", cycle, scan_out);",
        "      if (cycle >= SNAP) begin",
        "        $fwrite(dump, \"S %0d \", cycle);",
        f"        for (int chunk = FLOPS - {CHUNK}; chunk >= 0; chunk -= {CHUNK})",
        f"          $fwrite(dump, \"%b\", state[chunk +: {CHUNK}]);",
        "        $fwrite(dump, \"\\n\");",
        "      end",
        "      #1 clock = 1'b1;",
        "      #2 clock = 1'b0;",
        "    end",
        "    $fwrite(dump, \"END\\n\");",
        "    $fclose(dump);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def prepare(args):
    modules = read_netlists(args.netlist)
    top = args.top
    if top not in modules:
        fail(f"module {top} not found in {' '.join(args.netlist)}")
    ports = modules[top]["ports"]
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            fail(f"{top} has no port {name}")
    width = max(ports["scan_in"][1], 1)

    chains = []
    for spec in args.chains:
        chains += read_chains(spec, top, modules)
    bits = sorted(chain["bit"] for chain in chains)
    if bits != list(range(width)):
        fail(f"chains cover scan_in bits {bits}, expected 0..{width - 1} once each")
    chains.sort(key=lambda chain: chain["bit"])

    cells = set()
    for module in modules.values():
        cells.update(cell for cell in module["instances"].values() if cell not in modules)
    cells -= set(args.macro)
    os.makedirs(args.out, exist_ok=True)
    write_cells(os.path.join(args.out, "cells.v"), cells, args.kit, args.models)

    rows, flush, cycles = make_stimulus(chains, width, args.seed)
    digits = (width + 3) // 4
    with open(os.path.join(args.out, "stimulus.hex"), "w") as out:
        out.write("".join(f"{row:0{digits}x}\n" for row in rows))
    out_dir = os.path.abspath(args.out)
    write_testbench(os.path.join(args.out, "scan_shift_tb.sv"), top, ports, chains, width, cycles, out_dir)

    plan = {"top": top, "width": width, "flush": flush, "cycles": cycles, "snapshots": SNAPSHOTS,
            "chains": [{key: chain[key] for key in ("bit", "index", "where", "file", "names")} for chain in chains]}
    with open(os.path.join(args.out, "plan.json"), "w") as out:
        json.dump(plan, out)
    longest = max(len(chain["names"]) for chain in chains)
    print(f"scan: {top}, {len(chains)} chains, {sum(len(chain['names']) for chain in chains)} flops, "
          f"longest {longest}, {cycles} cycles, {len(cells)} cell types")


# ----------------------------------------------------------------------------
# Result check
# ----------------------------------------------------------------------------
def read_dump(path, plan):
    outputs, states, finished = {}, {}, False
    if not os.path.isfile(path):
        fail(f"no simulation dump {path}")
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if fields == ["END"]:
                finished = True
            elif len(fields) == 3 and fields[0] in "OS" and fields[1].isdigit():
                # %b prints the most significant bit first
                target = outputs if fields[0] == "O" else states
                target[int(fields[1])] = fields[2][::-1]
            else:
                fail(f"{path}:{number}: cannot parse '{line.strip()[:60]}'")
    if not finished or len(outputs) != plan["cycles"]:
        fail(f"simulation stopped after {len(outputs)} of {plan['cycles']} cycles")
    if any(len(word) != plan["width"] for word in outputs.values()):
        fail("scan_out words of the wrong width in the dump")
    if len(states) != plan["snapshots"]:
        fail(f"{len(states)} of {plan['snapshots']} flop snapshots in the dump")
    return outputs, states


def check(args):
    with open(os.path.join(args.out, "plan.json")) as source:
        plan = json.load(source)
    with open(os.path.join(args.out, "stimulus.hex")) as source:
        rows = [int(line, 16) for line in source if line.strip()]
    outputs, states = read_dump(os.path.join(args.out, "dump.txt"), plan)
    flush, cycles = plan["flush"], plan["cycles"]
    total_flops = sum(len(chain["names"]) for chain in plan["chains"])
    if any(len(word) < total_flops for word in states.values()):
        fail("flop snapshots of the wrong width in the dump")

    print(f"{'port':>4}  {'block':<10} {'chain':>5}  {'length':>6}  {'measured':>8}  {'inverts':>7}  result")
    failures = 0
    start = 0
    for chain in plan["chains"]:
        bit, length = chain["bit"], len(chain["names"])
        parity = length & 1
        pattern = [(row >> bit) & 1 for row in rows]
        port = [outputs[cycle][bit] for cycle in range(cycles)]
        problems = []

        # Marker
        flushed = port[flush - 1]
        measured = next((cycle - flush for cycle in range(flush, cycles) if port[cycle] != flushed), None)
        inverts = flushed if flushed in "01" else "x"
        if measured is None:
            problems.append(f"marker never reached scan_out[{bit}] (stuck at {flushed})")
        elif measured != length:
            problems.append(f"measured length {measured}, chain file {length}")
        if inverts != "x" and int(inverts) != parity:
            problems.append(f"inverts {inverts}, expected {parity} for {length} flops")

        # Port compare
        mismatches = [cycle for cycle in range(length, cycles)
                      if port[cycle] != str(pattern[cycle - length] ^ parity)]
        if mismatches:
            first = mismatches[0]
            problems.append(f"scan_out[{bit}] first mismatch at cycle {first} (expected "
                            f"{pattern[first - length] ^ parity}, got {port[first]}), {len(mismatches)} of "
                            f"{cycles - length} cycles wrong")

        # Flop order
        wrong = []
        for position in range(length):
            for cycle, word in states.items():
                expected = str(pattern[cycle - 1 - position] ^ ((position + 1) & 1))
                if word[start + position] != expected:
                    wrong.append(position)
                    break
        if wrong:
            problems.append(f"{len(wrong)} flops out of place, first at position {wrong[0]} "
                            f"({chain['names'][wrong[0]]})")
        start += length

        measured_text = "-" if measured is None else str(measured)
        result = "ok" if not problems else "FAIL " + "; ".join(problems)
        failures += bool(problems)
        print(f"{bit:>4}  {chain['where']:<10} {chain['index']:>5}  {length:>6}  {measured_text:>8}  "
              f"{inverts:>7}  {result}")

    if failures:
        print(f"SCAN FAIL: {failures} of {len(plan['chains'])} chains")
        sys.exit(1)
    print(f"SCAN PASS: {len(plan['chains'])} chains, {total_flops} flops, {cycles} cycles")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--out", required=True)
    setup.add_argument("--top", required=True)
    setup.add_argument("--netlist", action="append", required=True)
    setup.add_argument("--chains", action="append", required=True,
                       help="FILE, or FILE@INSTANCE:OFFSET for the chains of a block")
    setup.add_argument("--kit", required=True)
    setup.add_argument("--models", required=True)
    setup.add_argument("--macro", action="append", default=[])
    setup.add_argument("--seed", type=int, default=1)
    result = commands.add_parser("check")
    result.add_argument("--out", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    main()
