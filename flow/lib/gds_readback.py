# ============================================================================
# gds_readback.py
# Reads a hand-off GDS back against its routed DEF
# ============================================================================

import re

import pya


# A script that calls exit ends the layout tool with code 0, so a fault
# raises instead.
def fail(message):
    raise RuntimeError(f"gds readback: {message}")


# ----------------------------------------------------------------------------
# Expected cells
# ----------------------------------------------------------------------------
# The GDS must have the level as its only top cell, and every component of
# the DEF must be placed in it once, under its master's name.
text = open(def_path).read()
components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
expected = {}
for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(2), re.M):
    expected[master] = expected.get(master, 0) + 1
if sum(expected.values()) != int(components.group(1)):
    fail(f"{def_path} lists other components than it declares")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"{gds} has top cells {tops}, not {level}")

top = layout.cell(level)
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()

faults = []
for master, count in sorted(expected.items()):
    cell = layout.cell(master)
    if cell is None:
        faults.append(f"no cell {master}")
    elif placed.get(master, 0) != count:
        faults.append(f"{master} placed {placed.get(master, 0)} times, the DEF has {count}")
    elif cell.is_empty():
        faults.append(f"cell {master} is empty")
if faults:
    for fault in faults[:10]:
        print(f"gds readback: {fault}")
    fail(f"{gds} fails in {len(faults)} cell masters")
print(f"readback: {gds} has top cell {level} and all {sum(expected.values())} components "
      f"of {len(expected)} masters")
