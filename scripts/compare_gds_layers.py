"""Mask layers and placed cells that differ between two GDS files of the block."""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

LAYER_FILE = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def kit_names():
    names = {}
    for entry in tree.parse(LAYER_FILE).getroot().iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        name = (entry.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def read(path):
    # The GDS header is checked first, because KLayout reads a DEF or OASIS file here just as well.
    with open(path, "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            raise RuntimeError(f"{path} is not a GDS file")
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise RuntimeError(f"{path} has {len(layout.top_cells())} top cells")
    return layout, layout.top_cell()


def instances(top):
    # DEF vias are judged by their layers alone. The merge keeps the DEF
    # instance name as GDS property 1, which pairs a moved cell with its old place.
    found = {}
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA_"):
            text = instance.to_s(True)
            found[instance.property(1) or text] = text
    return found


def flatten_vias(layout):
    # Routes over half a million via instances make the deep XOR slow, so the
    # vias become plain shapes of the top cell first.
    top = layout.top_cell()
    vias = {}
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_") and not cell.child_cells() and list(cell.each_parent_cell()) == [top.cell_index()]:
            vias[cell.cell_index()] = [(index, cell.shapes(index)) for index in layout.layer_indexes()
                                       if not cell.shapes(index).is_empty()]
    for instance in top.each_inst():
        if instance.cell_index not in vias:
            continue
        for transformation in instance.cell_inst.each_cplx_trans():
            for index, shapes in vias[instance.cell_index]:
                top.shapes(index).insert(shapes, transformation)
    layout.delete_cells(list(vias))


def shapes(layout, top, layer, datatype, store):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region(), set()
    labels = set(shape.text.to_s() for shape in top.shapes(index).each(db.Shapes.STexts))
    return db.Region(top.begin_shapes_rec(index), store), labels


def compare(arguments, say):
    # Layer names and both layouts
    try:
        names = kit_names()
        before, before_top = read(arguments.before)
        after, after_top = read(arguments.after)
    except (OSError, RuntimeError, tree.ParseError) as error:
        say(f"compare gds layers: cannot read: {error}")
        return True
    known = set(names.values()) | set(name.split(".")[0] for name in names.values())
    unknown = sorted(set(arguments.allow or []) - known)
    if unknown:
        say(f"compare gds layers: --allow names no kit layer: {' '.join(unknown)}")
        return True
    say(f"compare gds layers: before {arguments.before} ({before_top.name}), after {arguments.after} ({after_top.name})")

    old, new = instances(before_top), instances(after_top)
    for layout in (before, after):
        flatten_vias(layout)

    # Every layer of either file, flattened and XORed in deep mode
    # Labels become 2 dbu squares so that a moved one shows, and the strings
    # of the top cell's own labels are compared as well.
    store = db.DeepShapeStore()
    store.threads = 2
    store.text_enlargement = 1
    pairs = sorted(set((info.layer, info.datatype) for layout in (before, after)
                       for info in (layout.get_info(index) for index in layout.layer_indexes())))
    changed, refused, unnamed = [], [], []
    for layer, datatype in pairs:
        old_region, old_labels = shapes(before, before_top, layer, datatype, store)
        new_region, new_labels = shapes(after, after_top, layer, datatype, store)
        difference = old_region ^ new_region
        name = names.get((layer, datatype))
        state = "same" if difference.is_empty() and old_labels == new_labels else "changed"
        say(f"  {name or '(unnamed)':24} {layer:3}/{datatype:<3} {state:8} {difference.area() * before.dbu ** 2:16.6f} um2")
        if name is None and (state == "changed" or f"{layer}/{datatype}" not in arguments.unnamed):
            unnamed.append(f"{layer}/{datatype}")
        if state == "changed":
            changed.append(name or f"{layer}/{datatype}")
            if name is None or not {name, name.split(".")[0]} & set(arguments.allow or []):
                refused.append(changed[-1])

    # Placed cells of the top cell
    added = sorted(new.keys() - old.keys())
    removed = sorted(old.keys() - new.keys())
    moved = sorted(key for key in old.keys() & new.keys() if old[key] != new[key])
    for key in added[:10]:
        say(f"  added: {new[key]}")
    for key in removed[:10]:
        say(f"  removed: {old[key]}")
    for key in moved[:10]:
        say(f"  moved: {old[key]} -> {new[key]}")

    say(f"compare gds layers: changed layers: {' '.join(changed) or 'none'}")
    say(f"compare gds layers: {len(old)} placed cells before, {len(added)} added, {len(removed)} removed, "
        f"{len(moved)} moved or changed")
    if unnamed:
        say(f"compare gds layers: layers the kit does not name: {' '.join(unnamed)}")
    if arguments.allow is None:
        return bool(unnamed)
    if refused:
        say(f"compare gds layers: changed and not allowed: {' '.join(refused)}")
    return bool(unnamed or refused or added or removed or moved)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--allow", nargs="*", metavar="LAYER",
                        help="layers that may change, by the kit's name (Metal2) or name and purpose (Metal2.pin)")
    parser.add_argument("--unnamed", nargs="*", default=[], metavar="L/D",
                        help="layer/datatype pairs the kit does not name, accepted while unchanged")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    failed = compare(arguments, say)
    if failed:
        say("FAIL: compare gds layers")
    else:
        say("PASS: compare gds layers" if arguments.allow is not None else "compare gds layers: report only")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
