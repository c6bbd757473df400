# ============================================================================
# gds.py
# Routed DEF to GDS with the kit's cell layouts
# ============================================================================

import os
import re
import sys
import tempfile
import time

import pya

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The kit gives its memories a LEF and no layout, so they are streamed as
# their abstracts. A hardened level brings its abstract and its final GDS.
MEMORIES = {
    "tmu_slice": ["fakeram_256x64", "fakeram7_64x28"],
    "tmu_top":   ["fakeram_256x64", "fakeram7_256x32"],
}
BLOCKS = {
    "tmu_slice": [],
    "tmu_top":   ["tmu_slice"],
}
CELL_LIBRARIES = ["R", "L", "SL", "SRAM"]

# The DEF's 1 nm unit is a multiple of the kit's 0.25 nm grid, and its
# placement and routing blockages are left out on purpose.
EXPECTED_WARNINGS = [
    r"DEF UNITS does not match reader DBU",
    r"No mapping for purpose 'BLOCKAGE' - layer is ignored",
    r"No mapping for layer 'M\d', purpose 'BLK' - layer is ignored",
]


def report(message):
    print(f"gds: {message} ({time.time() - start:.1f} s)", flush=True)


def fail(message):
    print(f"gds: error: {message}", flush=True)
    sys.exit(1)


def some(names, count=12):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return " ".join(names[:count]) + more


def existing(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return os.path.abspath(path)


# The reader reports a missing LEF macro or via only as a warning, and reads
# on without it, so its output is caught and every warning judged.
def read_checked(layout, path, options):
    sys.stdout.flush()
    saved = [os.dup(1), os.dup(2)]
    with tempfile.TemporaryFile(mode="w+") as log:
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            layout.read(path, options)
        finally:
            sys.stdout.flush()
            for stream, copy in enumerate(saved, 1):
                os.dup2(copy, stream)
                os.close(copy)
            log.seek(0)
            text = log.read()
            sys.stdout.write(text)
    warnings = [line for line in text.splitlines() if line.startswith("Warning")]
    unexpected = [line for line in warnings
                  if not any(re.search(pattern, line) for pattern in EXPECTED_WARNINGS)]
    if unexpected:
        fail(f"{len(unexpected)} reader warnings on {path}, the first: {unexpected[0]}")


def instance_count(instance):
    if instance.is_regular_array():
        return instance.na * instance.nb
    return 1


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
start = time.time()
arguments = {}
for name in ("level", "platform", "def", "out"):
    if not globals().get(name):
        fail(f"missing -rd {name}=...")
    arguments[name] = globals()[name]
level = arguments["level"]
if level not in MEMORIES:
    fail(f"unknown level {level}, known: {' '.join(MEMORIES)}")
kit = arguments["platform"]
def_file = existing(arguments["def"])
out_file = arguments["out"]

# Hardened levels are read from their build folders, or from -rd build=DIR
build_dir = globals().get("build") or "build"

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(existing(os.path.join(kit, "KLayout", "asap7.lyt")))
options = technology.load_layout_options
config = options.lefdef_config

lef_dir = os.path.join(kit, "lef")
memory_lefs = [existing(os.path.join(lef_dir, f"{memory}.lef")) for memory in MEMORIES[level]]
block_lefs = [existing(os.path.join(build_dir, block, f"{block}.lef")) for block in BLOCKS[level]]
lef_files = [existing(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))]
lef_files += [existing(os.path.join(lef_dir, f"asap7sc7p5t_28_{library}_1x_220121a.lef"))
              for library in CELL_LIBRARIES]

# The .lyt names its LEF relative to the DEF's folder, and the reader would
# also take any LEF lying beside the DEF (the slice's own abstract), so the
# list is given in full with absolute paths.
config.lef_files = lef_files + memory_lefs + block_lefs
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# A macro with a FOREIGN name stays an empty cell until its GDS is merged.
config.macro_resolution_mode = 0

# Via cells carry the level in their name, so that the top's vias never meet
# like-named ones of the slice in the merge.
via_prefix = f"{level}_VIA_"
config.via_cellname_prefix = via_prefix

# Blockages and regions are no mask layers, and the map gives them no number.
config.produce_placement_blockages = False
config.produce_regions = False

# ----------------------------------------------------------------------------
# Memory abstracts
# ----------------------------------------------------------------------------
# Read alone and drawn from their LEF, then handed to the DEF reader in place
# of the layouts that their FOREIGN statements ask for.
abstracts = []
abstract_config = config.dup()
abstract_config.lef_files = lef_files[:1]
abstract_config.macro_resolution_mode = 1
abstract_options = options.dup()
abstract_options.lefdef_config = abstract_config
for memory, lef in zip(MEMORIES[level], memory_lefs):
    abstract = pya.Layout()
    read_checked(abstract, lef, abstract_options)
    if not abstract.has_cell(memory) or abstract.cell(memory).bbox().empty():
        fail(f"{lef} gives no abstract of {memory}")
    abstracts.append(abstract)
config.macro_layouts = abstracts

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
options.lefdef_config = config
layout = pya.Layout()
read_checked(layout, def_file, options)
report(f"read {def_file}")
design = [cell.name for cell in layout.top_cells()]
if design != [level]:
    fail(f"the DEF holds top cells {design}, expected {level}")
top = layout.cell(level)

masters = {}
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith(via_prefix):
        masters[name] = masters.get(name, 0) + instance_count(instance)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Hardened levels first, so that the kit's own cell layouts are read last.
gds_files = [existing(os.path.join(build_dir, block, "final.gds")) for block in BLOCKS[level]]
gds_files += [existing(os.path.join(kit, "gds", f"asap7sc7p5t_28_{library}_220121a.gds"))
              for library in CELL_LIBRARIES]

provided = {}
for gds in gds_files:
    library = pya.Layout()
    library.read(gds)
    if abs(library.dbu - layout.dbu) > 1e-12:
        fail(f"{gds} has a database unit of {library.dbu}, the DEF {layout.dbu}")
    for cell in library.each_cell():
        provided.setdefault(cell.name, gds)

kept = sorted(name for name in masters if name in MEMORIES[level])
missing = sorted(name for name in masters if name not in provided and name not in kept)
for name in kept:
    print(f"gds: no layout for {name} ({masters[name]} placed), its LEF abstract is kept")
if missing:
    fail(f"no layout for {len(missing)} cells: {some(missing)}")

# Abstracts and empty FOREIGN cells give way to the read cell whole.
merge_options = technology.load_layout_options
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files:
    layout.read(gds, merge_options)

# The kit's unused cells go in one batch: the layout would be updated after
# each single removal, which takes minutes on a routed level.
layout.start_changes()
for cell in list(layout.top_cells()):
    if cell.name != level:
        cell.prune_cell()
layout.end_changes()
report(f"merged {len(gds_files)} GDS files")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
design = [cell.name for cell in layout.top_cells()]
if design != [level]:
    fail(f"after the merge the top cells are {design}, expected {level}")
top = layout.cell(level)

ghosts = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()]
if ghosts:
    fail(f"{len(ghosts)} placed cells have no content: {some(ghosts)}")
for name in masters:
    cell = layout.cell(name)
    if cell.bbox().empty():
        fail(f"{name} is empty")
for block in BLOCKS[level]:
    if block in masters and layout.cell(block).child_instances() == 0:
        fail(f"{block} holds no cells after the merge")

# Every component is placed once, and every pin has its label.
with open(def_file) as stream:
    def_text = stream.read()
components = re.search(r"^COMPONENTS\s+(\d+)\s*;", def_text, re.M)
if not components:
    fail(f"{def_file} has no COMPONENTS section")
placed = sum(masters.values())
if placed != int(components.group(1)):
    fail(f"{placed} cells placed, the DEF has {components.group(1)} components")

pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS", def_text, re.M | re.S)
if not pins:
    fail(f"{def_file} has no PINS section")
pin_names = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\b", pins.group(2), re.M))
if len(pin_names) != int(pins.group(1)):
    fail(f"{len(pin_names)} pins read of the {pins.group(1)} in {def_file}")
labels = set()
for index in layout.layer_indexes():
    if layout.get_info(index).name.endswith(".LABEL"):
        labels.update(shape.text_string for shape in top.shapes(index).each(pya.Shapes.STexts))
if pin_names - labels:
    fail(f"{len(pin_names - labels)} pins have no label: {some(pin_names - labels)}")

# Every via of the routing is an instance of a via cell, and every layer
# holds the DEF's wire length in paths. Patches and lone vias are no wires,
# and a virtual point starts a new wire.
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", def_text, re.M)
if not units:
    fail(f"{def_file} has no UNITS statement")
def_units = int(units.group(1))
to_def_units = layout.dbu * def_units
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
def_vias = 0
def_length = {}
for section in re.findall(r"^(?:SPECIAL)?NETS\s+\d+\s*;(.*?)^END\s+(?:SPECIAL)?NETS", def_text, re.M | re.S):
    for name, columns, rows in re.findall(
            r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s()]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", section):
        if name not in ("NEW", "RECT", "VIRTUAL", "MASK"):
            def_vias += int(columns) * int(rows) if columns else 1
    for layer, body in re.findall(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)([^;]*?)(?=\bNEW\b|;)", section):
        body = re.sub(r"\b(?:RECT|POLYGON)\b(?:\s+[A-Za-z]\w*)?(?:\s*\([^)]*\))+", "", body)
        for run in re.split(r"\bVIRTUAL\b", body):
            x = y = None
            for next_x, next_y in point.findall(run):
                next_x = x if next_x == "*" else int(next_x)
                next_y = y if next_y == "*" else int(next_y)
                if x is not None:
                    def_length[layer] = def_length.get(layer, 0) + abs(next_x - x) + abs(next_y - y)
                x, y = next_x, next_y
del def_text

gds_vias = sum(instance_count(instance) for instance in top.each_inst()
               if instance.cell.name.startswith(via_prefix))
if gds_vias != def_vias:
    fail(f"{gds_vias} vias in the layout, the DEF routes {def_vias}")

shapes = {}
gds_length = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer < 0:
        fail(f"layer {info.name} has no GDS number")
    count = top.shapes(index).size()
    if count:
        shapes[info] = shapes.get(info, 0) + count
    if info.name in def_length and info.datatype == 0:
        for shape in top.shapes(index).each(pya.Shapes.SPaths):
            path = shape.path
            gds_length[info.name] = gds_length.get(info.name, 0) + \
                (path.length() - path.bgn_ext - path.end_ext) * to_def_units
for layer in sorted(def_length):
    if abs(gds_length.get(layer, 0) - def_length[layer]) > 1:
        fail(f"{gds_length.get(layer, 0) / def_units:.3f} um of wire on {layer} in the layout, "
             f"{def_length[layer] / def_units:.3f} um in the DEF")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
save_options = technology.save_layout_options
save_options.gds2_write_timestamps = False
os.makedirs(os.path.dirname(os.path.abspath(out_file)), exist_ok=True)
partial = f"{out_file}.part"
layout.write(partial, save_options)
os.replace(partial, out_file)

macros = kept + BLOCKS[level]
cells = sum(count for name, count in masters.items() if name not in macros)
print(f"gds: {level}: {cells} kit cells of {len(masters) - len(macros)} masters, "
      f"{sum(masters.get(name, 0) for name in macros)} macros, {gds_vias} vias, {len(pin_names)} pins")
print(f"  {'layer':<22} {'shapes':>9} {'wire um':>10}")
for info in sorted(shapes, key=lambda info: (info.layer, info.datatype)):
    wire = f"{gds_length[info.name] / def_units:.0f}" if info.datatype == 0 and info.name in gds_length else ""
    print(f"  {info.to_s():<22} {shapes[info]:>9} {wire:>10}")
report(f"wrote {out_file}")
