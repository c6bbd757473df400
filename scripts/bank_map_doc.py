#!/usr/bin/env python3
# ============================================================================
# bank_map_doc.py
# Writes the bank map document from the RTL and routed DEFs
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys

TOP = "tmu_top"
SLICE = "tmu_slice"
WRAPPER_PREFIX = "tmu_sram_"
MACRO_COUNT = 60

# Labels of the logical banks, by the wrapper instance's path in its level
BANK_LABELS = [
    (r"^u_ccache\.u_cbank(\d+)\.u_cdata$", "compressed data {0}"),
    (r"^u_ccache\.u_cbank(\d+)\.u_ctag$", "compressed tag {0}"),
    (r"^u_dq(\d+)$", "decoded quad {0}"),
    (r"^u_dtag(\d+)$", "decoded tag {0}"),
]

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "logic", "wire", "reg", "assign",
    "always", "always_ff", "always_comb", "always_latch", "if", "else", "for", "case",
    "begin", "end", "function", "task", "return", "import", "localparam", "parameter",
    "genvar", "generate", "typedef", "struct", "enum", "initial", "int", "bit",
}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise CheckError("unbalanced parentheses in the RTL")


def split_connections(body):
    connections = {}
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        close = matching_paren(body, match.end() - 1)
        connections[match.group(1)] = " ".join(body[match.end():close].split())
    return connections


def read_modules(rtl_dir):
    modules = {}
    for name in sorted(os.listdir(rtl_dir)):
        if not name.endswith(".sv"):
            continue
        text = strip_comments(open(os.path.join(rtl_dir, name)).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = {"file": f"rtl/{name}", "text": match.group(2)}
    for module in modules.values():
        module["ports"] = port_widths(module["text"])
        module["instances"] = instances(module["text"])
    return modules


def port_widths(text):
    widths = {}
    pattern = r"\b(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)"
    for match in re.finditer(pattern, text):
        msb = int(match.group(3)) if match.group(2) else 0
        lsb = int(match.group(4)) if match.group(2) else 0
        widths[match.group(5)] = abs(msb - lsb) + 1
    return widths


def instances(text):
    found = []
    for match in re.finditer(r"(?m)^[ \t]*(\w+)", text):
        kind = match.group(1)
        if kind in KEYWORDS:
            continue
        position = match.end()
        parameters = re.match(r"\s*#\s*\(", text[position:])
        if parameters:
            position = matching_paren(text, position + parameters.end() - 1) + 1
        name = re.match(r"\s*(\w+)\s*\(", text[position:])
        if not name or name.group(1) in KEYWORDS:
            continue
        open_paren = position + name.end() - 1
        close = matching_paren(text, open_paren)
        if not re.match(r"\s*;", text[close + 1:]):
            continue
        found.append({"kind": kind, "name": name.group(1),
                      "connections": split_connections(text[open_paren + 1:close])})
    return found


def bit_range(expression, width, port):
    """Bits of a wrapper port that a macro pin connects to, as (msb, lsb)."""
    if expression == port:
        return width - 1, 0
    match = re.fullmatch(rf"{port}\s*\[(\d+):(\d+)\]", expression)
    if not match:
        raise CheckError(f"macro pin connected to '{expression}', not to a range of {port}")
    return int(match.group(1)), int(match.group(2))


def read_wrappers(modules):
    wrappers = {}
    for name, module in modules.items():
        if not name.startswith(WRAPPER_PREFIX):
            continue
        ports = module["ports"]
        for port in ("addr", "wdata", "rdata"):
            if port not in ports:
                raise CheckError(f"{name} has no port {port}")
        halves = []
        for instance in module["instances"]:
            if instance["kind"] in modules:
                continue
            connections = instance["connections"]
            if connections.get("addr_in") != "addr":
                raise CheckError(f"{name}.{instance['name']} does not take the whole address")
            write = bit_range(connections.get("wd_in", ""), ports["wdata"], "wdata")
            read = bit_range(connections.get("rd_out", ""), ports["rdata"], "rdata")
            if write != read:
                raise CheckError(f"{name}.{instance['name']} writes bits {write} and reads {read}")
            halves.append({"name": instance["name"], "master": instance["kind"], "bits": write})
        if not halves:
            raise CheckError(f"{name} holds no macro")
        covered = sorted(bit for half in halves for bit in range(half["bits"][1], half["bits"][0] + 1))
        if covered != list(range(ports["wdata"])):
            raise CheckError(f"the macros of {name} do not hold each word bit exactly once")
        wrappers[name] = {"rows": 1 << ports["addr"], "width": ports["wdata"],
                          "address_bits": ports["addr"], "macros": halves}
    return wrappers


def logical_banks(modules, wrappers, level):
    """Wrapper instances under a level's module, by their flat path."""
    banks = []

    def walk(module_name, prefix):
        for instance in modules[module_name]["instances"]:
            path = prefix + instance["name"]
            if instance["kind"] in wrappers:
                banks.append({"path": path, "wrapper": instance["kind"],
                              "write_data": resolved(modules[module_name]["text"],
                                                     instance["connections"].get("wdata", "?"))})
            elif instance["kind"] in modules and instance["kind"] != SLICE:
                walk(instance["kind"], path + ".")

    walk(level, "")
    for bank in banks:
        for pattern, label in BANK_LABELS:
            match = re.match(pattern, bank["path"])
            if match:
                bank["label"] = label.format(*match.groups())
                break
        else:
            raise CheckError(f"no label for the logical bank {bank['path']}")
    return banks


def resolved(text, expression):
    """A signal with one continuous assignment, shown with its expression."""
    if not re.fullmatch(r"\w+", expression):
        return expression
    found = re.findall(rf"\bassign\s+{expression}\s*=\s*([^;]+);", text)
    if len(found) != 1:
        return expression
    return f"{expression} = {' '.join(found[0].split())}"


def slice_instances(modules):
    return [instance["name"] for instance in modules[TOP]["instances"] if instance["kind"] == SLICE]


def package_parameters(rtl_dir):
    text = strip_comments(open(os.path.join(rtl_dir, "tmu_pkg.sv")).read())
    return {name: int(value) for name, value in
            re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    design = None
    units = None
    die = None
    components = []
    in_components = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not in_components:
                if stripped.startswith("DESIGN "):
                    design = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = numbers[:4]
                elif stripped.startswith("COMPONENTS "):
                    in_components = True
                    declared = int(stripped.split()[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            components.append(component(statement, path))
            statement = ""
    if design is None or units is None or die is None or not in_components:
        raise CheckError(f"{path} lacks its DESIGN, UNITS, DIEAREA or COMPONENTS")
    if len(components) != declared:
        raise CheckError(f"{path} declares {declared} components and lists {len(components)}")
    return {"path": path, "design": design, "units": units, "die": die, "components": components}


def component(statement, path):
    tokens = statement.replace(";", " ").split()
    if tokens[0] != "-":
        raise CheckError(f"unread line in {path}: {statement.strip()[:80]}")
    name = tokens[1].replace("\\", "")
    master = tokens[2]
    placed = None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            placed = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
    return {"name": name, "master": master, "placed": placed}


def def_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()[:12]


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
def build_map(rtl_dir, top_def, slice_def):
    modules = read_modules(rtl_dir)
    for level in (TOP, SLICE):
        if level not in modules:
            raise CheckError(f"no module {level} in {rtl_dir}")
    wrappers = read_wrappers(modules)
    masters = {half["master"] for wrapper in wrappers.values() for half in wrapper["macros"]}
    levels = {}
    for level, layout in ((TOP, top_def), (SLICE, slice_def)):
        if layout["design"] != level:
            raise CheckError(f"{layout['path']} holds {layout['design']}, not {level}")
        banks = logical_banks(modules, wrappers, level)
        placed = {}
        for item in layout["components"]:
            if item["master"] in masters:
                placed.setdefault(item["name"], []).append(item)
        expected = set()
        for bank in banks:
            bank["macros"] = []
            for half in wrappers[bank["wrapper"]]["macros"]:
                path = f"{bank['path']}.{half['name']}"
                expected.add(path)
                copies = placed.get(path, [])
                bank["macros"].append({"path": path, "master": half["master"], "bits": half["bits"],
                                       "copies": copies})
        levels[level] = {"banks": banks, "layout": layout, "placed": placed, "expected": expected}
    slices = slice_instances(modules)
    slice_places = {}
    for item in top_def["components"]:
        if item["master"] == SLICE:
            slice_places.setdefault(item["name"], []).append(item)
    return {"wrappers": wrappers, "levels": levels, "slices": slices, "slice_places": slice_places,
            "parameters": package_parameters(rtl_dir)}


def check_map(bank_map):
    problems = []
    for level, data in bank_map["levels"].items():
        for bank in data["banks"]:
            for macro in bank["macros"]:
                count = len(macro["copies"])
                if count != 1:
                    problems.append(f"{level}: {macro['path']} ({bank['label']}) placed {count} times")
                elif macro["copies"][0]["placed"] is None:
                    problems.append(f"{level}: {macro['path']} is not placed")
        for name in sorted(set(data["placed"]) - data["expected"]):
            problems.append(f"{level}: macro {name} belongs to no logical bank of the RTL")
        if not data["banks"]:
            problems.append(f"{level}: the RTL gives no logical bank")
    top_macros = sum(len(bank["macros"]) for bank in bank_map["levels"][TOP]["banks"])
    slice_macros = sum(len(bank["macros"]) for bank in bank_map["levels"][SLICE]["banks"])
    for name in bank_map["slices"]:
        count = len(bank_map["slice_places"].get(name, []))
        if count != 1:
            problems.append(f"{TOP}: slice instance {name} placed {count} times")
        elif bank_map["slice_places"][name][0]["placed"][2] != "N":
            problems.append(f"{TOP}: slice instance {name} is not in orientation N (R0)")
    for name in sorted(set(bank_map["slice_places"]) - set(bank_map["slices"])):
        problems.append(f"{TOP}: slice instance {name} is not in the RTL")
    total = top_macros + slice_macros * len(bank_map["slices"])
    if total != MACRO_COUNT:
        problems.append(f"the RTL gives {total} macros, not {MACRO_COUNT}")
    parameters = bank_map["parameters"]
    for bank in bank_map["levels"][SLICE]["banks"] + bank_map["levels"][TOP]["banks"]:
        bits = bank_map["wrappers"][bank["wrapper"]]["address_bits"]
        wanted = {"decoded tag": parameters.get("DTAG_ROW_BITS"),
                  "decoded quad": (parameters.get("DTAG_ROW_BITS") or 0) + 2,
                  "compressed tag": parameters.get("CTAG_ROW_BITS"),
                  "compressed data": parameters.get("CTAG_ROW_BITS")}[bank["label"].rsplit(" ", 1)[0]]
        if bits != wanted:
            problems.append(f"{bank['path']}: {bits} address bits, the package gives {wanted}")
    return problems, total


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def microns(value, units):
    return f"{value / units:.3f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def git_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "rtl"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise CheckError("the commit of the RTL can't be read from git")
    return commit + (" with changed RTL" if dirty else "")


def bits_text(bits):
    return f"{bits[0]}:{bits[1]}"


def write_document(bank_map, path, top_def_path, slice_def_path):
    top = bank_map["levels"][TOP]
    tile = bank_map["levels"][SLICE]
    units_top = top["layout"]["units"]
    units_slice = tile["layout"]["units"]
    wrappers = bank_map["wrappers"]

    title = "Baluster-TMU bank map"
    lines = [
        ".. " + "=" * 76,
        ".. bank_map.rst",
        ".. Logical banks and their placed macros (generated)",
        ".. " + "=" * 76,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    lines += [
        "This file is generated by ``scripts/bank_map_doc.py`` and is not edited by",
        f"hand. It was written at commit {git_commit()} from the RTL and the routed",
        "layouts below.",
        "",
    ]
    lines += table(["Level", "DEF", "SHA-256 (first 12)", "Die (um)"], [
        [level, layout, def_digest(layout), "{} x {}".format(
            microns(data["layout"]["die"][2] - data["layout"]["die"][0], data["layout"]["units"]),
            microns(data["layout"]["die"][3] - data["layout"]["die"][1], data["layout"]["units"]))]
        for level, layout, data in ((TOP, top_def_path, top), (SLICE, slice_def_path, tile))])
    lines += [""]

    lines += heading("1 Logical banks", "=")
    lines += [
        "Each logical bank is an instance of an SRAM wrapper. A wrapper's macros share",
        "its address and enables, so every macro holds all rows of the bank and a",
        "range of the bank word's bits. The wrappers are listed below.",
        "",
    ]
    rows = []
    for name, wrapper in sorted(wrappers.items()):
        halves = ", ".join(f"{half['name']} ({half['master']}) bits {bits_text(half['bits'])}"
                           for half in wrapper["macros"])
        rows.append([name, f"{wrapper['rows']} x {wrapper['width']}", halves])
    lines += table(["Wrapper", "Rows x bits", "Macros"], rows)
    lines += ["", "The logical banks of both levels, with the data that the RTL writes into",
              "each word, are listed below.", ""]
    rows = []
    for level, data in ((TOP, top), (SLICE, tile)):
        for bank in data["banks"]:
            wrapper = wrappers[bank["wrapper"]]
            rows.append([level, bank["label"], bank["path"], bank["wrapper"],
                         f"0 to {wrapper['rows'] - 1}", bank["write_data"]])
    lines += table(["Level", "Bank", "Instance", "Wrapper", "Rows", "Word written"], rows)
    lines += [""]

    lines += heading("2 Top macros", "=")
    lines += ["The compressed cache's macros are placed in the top as listed below",
              "(lower left corner of the placed macro, in um).", ""]
    lines += table(*macro_rows(top["banks"], wrappers, units_top, None))
    lines += [""]

    lines += heading("3 Slice macros", "=")
    lines += ["Each slice places its decoded cache's macros as listed below, in the",
              "slice's own coordinates (um).", ""]
    lines += table(*macro_rows(tile["banks"], wrappers, units_slice, None))
    lines += [""]

    lines += heading("4 Slice macros in the top", "=")
    lines += ["The slice instances stand in the top as listed below.", ""]
    rows = []
    for name in bank_map["slices"]:
        x, y, orient = bank_map["slice_places"][name][0]["placed"]
        rows.append([name, microns(x, units_top), microns(y, units_top), orient])
    lines += table(["Instance", "x (um)", "y (um)", "Orientation"], rows)
    lines += ["", "The slice macros of every instance, in top coordinates, are listed below.",
              "A slice stands in orientation N, so each position is the slice's",
              "position plus the macro's position in the slice.", ""]
    header = None
    rows = []
    for name in bank_map["slices"]:
        x, y, _ = bank_map["slice_places"][name][0]["placed"]
        offset = (x / units_top - tile["layout"]["die"][0] / units_slice,
                  y / units_top - tile["layout"]["die"][1] / units_slice)
        header, instance_rows = macro_rows(tile["banks"], wrappers, units_slice, (name, offset))
        rows += instance_rows
    lines += table(header, rows)
    lines += [""]

    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def macro_rows(banks, wrappers, units, placement):
    header = ["Bank", "Macro", "Master", "Rows", "Bits", "x (um)", "y (um)", "Orient"]
    rows = []
    for bank in banks:
        wrapper = wrappers[bank["wrapper"]]
        for macro in bank["macros"]:
            x, y, orient = macro["copies"][0]["placed"]
            name = macro["path"]
            x_um = x / units
            y_um = y / units
            label = bank["label"]
            if placement:
                name = f"{placement[0]}/{name}"
                label = f"{placement[0]} {label}"
                x_um += placement[1][0]
                y_um += placement[1][1]
            rows.append([label, name, macro["master"], f"0 to {wrapper['rows'] - 1}",
                         bits_text(macro["bits"]), f"{x_um:.3f}", f"{y_um:.3f}", orient])
    return header, rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top-def", default="build/tmu_top/final.def")
    parser.add_argument("--slice-def", default="build/tmu_slice/final.def")
    parser.add_argument("--out", default="doc/bank_map.rst")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    try:
        top_def = read_def(args.top_def)
        slice_def = read_def(args.slice_def)
        bank_map = build_map(args.rtl, top_def, slice_def)
        problems, total = check_map(bank_map)
    except (CheckError, OSError) as error:
        print(f"BANK MAP DOC FAIL: {error}")
        return 1

    for problem in problems:
        print(f"bank map: {problem}")
    banks = sum(len(data["banks"]) for data in bank_map["levels"].values())
    if problems:
        print(f"BANK MAP DOC FAIL: {len(problems)} problems")
        return 1
    if args.check:
        print(f"BANK MAP DOC PASS: {total} macros placed once each, {banks} logical banks "
              f"({len(bank_map['slices'])} slice instances)")
        return 0
    write_document(bank_map, args.out, args.top_def, args.slice_def)
    print(f"bank map: wrote {args.out} ({total} macros)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
