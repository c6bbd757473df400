#!/usr/bin/env python3
# ============================================================================
# memory_pins.py
# Kit deck at the memories' pin edges
# ============================================================================

import argparse
import collections
import pathlib
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

MEMORIES = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28")

# Zone on both sides of a memory's pin edge, and the reach beyond it within
# which shapes are written whole, so that no cut edge reads as a fault
ZONE_UM = 0.3
REACH_UM = 1.0

# Drawn and pin shapes are both metal. A memory without a layout is drawn
# from its abstract, pins and supply rails on the pin datatype.
DATATYPES = (0, 251)

# Spacing rules at a line end on M4, which a wire landing on a pin meets
JUDGED = re.compile(r"^M4\.S\.[234]$")


def memory_instances(top):
    search = top.begin_instances_rec()
    search.targets = "{" + ",".join(MEMORIES) + "}"
    for found in search.each():
        yield found.inst_cell(), found.trans() * found.inst_trans()


def pin_zone(cell, place, dbu):
    # Every memory of the kit has its signal pins on the left edge of its
    # master, at x = 0
    height = cell.bbox().height()
    zone = int(round(ZONE_UM / dbu))
    return place * db.Box(-zone, 0, zone, height)


def plant(layout, cell, place):
    pins = db.Region(cell.begin_shapes_rec(layout.layer(40, 251)))
    pin = min((box for box in (polygon.bbox() for polygon in pins.each()) if box.left == 0),
              key=lambda box: box.bottom)
    reach = int(round(0.008 / layout.dbu))
    stub = db.Box(pin.left - pin.width(), pin.bottom, pin.right + reach, pin.top)
    layout.top_cell().shapes(layout.layer(40, 0)).insert(place * stub)
    print(f"planted: M4 wire to {reach * layout.dbu:.3f} um past pin {pin} of {cell.name}")


def write_clip(layout, shapes_of, zones, path):
    clip = db.Layout()
    clip.dbu = layout.dbu
    cell = clip.create_cell(layout.top_cell().name)
    reach = int(round(REACH_UM / layout.dbu))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype not in DATATYPES:
            continue
        target = cell.shapes(clip.layer(info.layer, 0))
        for zone in zones:
            target.insert(shapes_of(index, zone.enlarged(reach, reach)))
    clip.write(str(path))


def run_deck(deck, gds, folder, name):
    text = re.search(r"<text>(.*)</text>", deck.read_text(), re.S).group(1)
    for entity, char in (("&lt;", "<"), ("&gt;", ">"), ("&quot;", '"'), ("&apos;", "'"), ("&amp;", "&")):
        text = text.replace(entity, char)
    # One thread and one flat pass: the clips are small
    text = re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
    script = folder / f"{name}.drc"
    script.write_text(text + '\nputs "DECK FINISHED"\n')
    report = folder / f"{name}.lyrdb"
    log = folder / f"{name}.log"
    with open(log, "w") as out:
        status = subprocess.run(["klayout", "-b", "-r", str(script), "-rd", f"in_gds={gds}",
                                 "-rd", f"report_file={report}"], stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0 or "DECK FINISHED" not in log.read_text() or not report.exists():
        sys.exit(f"memory_pins: the deck did not finish on {gds} (see {log})")
    return report


def markers(report, zones, dbu):
    database = rdb.ReportDatabase("")
    database.load(str(report))
    found = collections.defaultdict(set)
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name().split(" :")[0].strip()
        for value in item.each_value():
            if value.is_box():
                box = value.box()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_polygon():
                box = value.polygon().bbox()
            else:
                sys.exit(f"memory_pins: marker of {rule} in {report} has no shape")
            box = box.to_itype(dbu)
            if any(box.touches(zone) for zone in zones):
                found[rule].add((box.left, box.bottom, box.right, box.top))
    return found


def main():
    parser = argparse.ArgumentParser(description="Kit deck at the memories' pin edges")
    parser.add_argument("level")
    parser.add_argument("gds")
    parser.add_argument("deck")
    parser.add_argument("folder")
    parser.add_argument("--abstract", action="store_true",
                        help="fail on the abstracts' own markers too, not only on those that routing adds")
    parser.add_argument("--plant", action="store_true",
                        help="test case: a wire reaches 8 nm past the first memory's first pin")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    # The deck reads its report path from the input file's folder
    folder = pathlib.Path(arguments.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    memories = list(memory_instances(top))
    if not memories:
        sys.exit(f"memory_pins: no memory in {arguments.gds}")
    zones = [pin_zone(cell, place, layout.dbu) for cell, place in memories]
    if arguments.plant:
        plant(layout, *memories[0])

    # The memories alone, and the memories with everything around them
    def own(index, window):
        region = db.Region()
        for cell, place in memories:
            region.insert(db.Region(cell.begin_shapes_rec_touching(index, place.inverted() * window)).transformed(place))
        return region

    def everything(index, window):
        return db.Region(top.begin_shapes_rec_touching(index, window))

    write_clip(layout, own, zones, folder / "memories.gds")
    write_clip(layout, everything, zones, folder / "routed.gds")
    deck = pathlib.Path(arguments.deck)
    alone = markers(run_deck(deck, folder / "memories.gds", folder, "memories"), zones, layout.dbu)
    routed = markers(run_deck(deck, folder / "routed.gds", folder, "routed"), zones, layout.dbu)

    # Table of markers by rule
    added = {rule: routed[rule] - alone.get(rule, set()) for rule in routed}
    rules = sorted(set(alone) | set(routed))
    print(f"{arguments.level}: {len(memories)} memories, pin edge zones of {2 * ZONE_UM:.1f} um")
    print(f"{'rule':<10} {'memories':>9} {'routed':>9} {'added':>9}")
    for rule in rules:
        print(f"{rule:<10} {len(alone.get(rule, ())):>9} {len(routed.get(rule, ())):>9} {len(added.get(rule, ())):>9}")
    own_count = sum(len(alone[rule]) for rule in alone if JUDGED.match(rule))
    added_count = sum(len(added[rule]) for rule in added if JUDGED.match(rule))
    print(f"FIGURE memory_pin_own_markers {own_count}")
    print(f"FIGURE memory_pin_added_markers {added_count}")
    for rule in sorted(added):
        for box in sorted(added[rule])[:5]:
            print(f"added {rule} at ({box[0] * layout.dbu:.3f}, {box[1] * layout.dbu:.3f})")

    failed = added_count > 0 or (arguments.abstract and own_count > 0)
    print(f"memory_pins: {arguments.level} {own_count} markers of the memories' own, {added_count} added by routing, "
          f"{'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
