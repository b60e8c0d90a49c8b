"""TopMetal2 in the block's GDS: the chip owns the layer, and any line there
must keep 5 um to a neighbour when one of them is wider than 5 um and they
run side by side for more than 50 um (the kit's TM2.bR)."""
import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134
WIDE_UM = 5.0
SPACE_UM = 5.0
PARALLEL_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--allow-shapes", action="store_true",
                        help="judge the spacing rule only, instead of requiring an empty layer")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"check topmetal2: cannot read {arguments.gds}: {error}")
        print("FAIL: check topmetal2")
        return 1
    top = layout.top_cell()
    if top is None:
        print(f"check topmetal2: {arguments.gds} has no top cell")
        print("FAIL: check topmetal2")
        return 1

    # Every datatype of the layer, through the whole hierarchy
    shapes = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOPMETAL2:
            shapes.insert(db.Region(top.begin_shapes_rec(index)))
    shapes.merge()
    count = shapes.count()
    print(f"check topmetal2: {count} merged shapes on layer {TOPMETAL2} in {top.name}")

    # Lines wider than 5 um against every other line
    dbu = layout.dbu
    half = int(round(WIDE_UM / 2 / dbu))
    wide = shapes.sized(-half).sized(half) & shapes
    markers = wide.separation_check(shapes - wide, int(round(SPACE_UM / dbu)), False, db.Metrics.Projection,
                                    None, int(round(PARALLEL_UM / dbu)))
    markers += wide.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection,
                                None, int(round(PARALLEL_UM / dbu)))
    print(f"check topmetal2: {markers.count()} places closer than {SPACE_UM} um over more than {PARALLEL_UM} um")

    failed = markers.count() > 0 or (count > 0 and not arguments.allow_shapes)
    print("FAIL: check topmetal2" if failed else "PASS: check topmetal2")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
