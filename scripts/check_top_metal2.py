#!/usr/bin/env python3
# TopMetal2 check

import argparse
import sys

import klayout.db as db

TOP_METAL2 = 134
DATATYPE_NAMES = {0: "drawing", 1: "label", 2: "pin", 3: "net", 4: "boundary", 20: "mask", 22: "filler",
                  23: "nofill", 24: "slit", 25: "text"}


def main():
    parser = argparse.ArgumentParser(description="fail on any shape or text on TopMetal2")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default: the layout's only top cell")
    args = parser.parse_args()

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"top_metal2: cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"top_metal2: no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops) or "none"
            sys.exit(f"top_metal2: {args.gds} has {len(tops)} top cells ({names}), name one with --top")
        top = tops[0]
    if top.bbox().empty():
        sys.exit(f"top_metal2: top cell {top.name} of {args.gds} is empty")
    print(f"top_metal2: {args.gds}, top cell {top.name}, {layout.cells()} cells")

    # Count shapes and texts on every datatype of the layer, through the whole hierarchy
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOP_METAL2:
            continue
        count = 0
        first = None
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if first is None:
                box = shapes.shape().bbox().transformed(shapes.trans())
                first = f"{shapes.cell().name} at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um"
            count += 1
            shapes.next()
        name = DATATYPE_NAMES.get(info.datatype, "other")
        print(f"top_metal2: {count} shape{'' if count == 1 else 's'} on {TOP_METAL2}/{info.datatype} ({name})"
              + (f", first in {first}" if first else ""))
        total += count

    # Judge
    if total:
        print(f"top_metal2: FAIL, {total} shape{'' if total == 1 else 's'} on TopMetal2, which is left to the chip")
        sys.exit(1)
    print("top_metal2: PASS, no shape on TopMetal2, so its 5 um spacing between wide parallel lines holds")


if __name__ == "__main__":
    main()
