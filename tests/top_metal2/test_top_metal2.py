#!/usr/bin/env python3
# TopMetal2 check on small layouts

import os
import subprocess
import sys
import tempfile

import klayout.db as db

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_top_metal2.py")


# Write a top cell holding one child with a Metal1 and a TopMetal1 box, plus the given extras
def write_layout(path, top_metal2_box=False, top_metal2_text=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wetland_demux")
    child = layout.create_cell("leaf")
    child.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 2000, 500))
    child.shapes(layout.layer(126, 0)).insert(db.Box(0, 0, 2200, 60000))
    if top_metal2_box:
        child.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 6000, 60000))
    if top_metal2_text:
        top.shapes(layout.layer(134, 25)).insert(db.Text("VDD", db.Trans(db.Point(1000, 1000))))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(10000, 10000))))
    layout.write(path)


def run(name, path, expected):
    result = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    passed = (result.returncode == 0) == expected
    print(f"test_top_metal2: {name}: exit {result.returncode}, {'as expected' if passed else 'WRONG'}")
    return passed


def main():
    results = []
    with tempfile.TemporaryDirectory() as folder:
        clean = os.path.join(folder, "clean.gds")
        write_layout(clean)
        results.append(run("clean layout passes", clean, True))

        drawn = os.path.join(folder, "drawn.gds")
        write_layout(drawn, top_metal2_box=True)
        results.append(run("TopMetal2 box in a child cell fails", drawn, False))

        text = os.path.join(folder, "text.gds")
        write_layout(text, top_metal2_text=True)
        results.append(run("TopMetal2 text fails", text, False))

        broken = os.path.join(folder, "broken.gds")
        with open(broken, "w") as output:
            output.write("not a layout\n")
        results.append(run("unreadable file fails", broken, False))

        results.append(run("missing file fails", os.path.join(folder, "missing.gds"), False))

        empty = os.path.join(folder, "empty.gds")
        layout = db.Layout()
        layout.create_cell("wetland_demux")
        layout.write(empty)
        results.append(run("empty layout fails", empty, False))

    if not all(results):
        print(f"test_top_metal2: FAIL, {results.count(False)} of {len(results)} cases wrong")
        sys.exit(1)
    print(f"test_top_metal2: PASS, {len(results)} cases")


if __name__ == "__main__":
    main()
