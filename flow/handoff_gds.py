"""Writes the hand-off GDS with the block's own hierarchy alone, and reads it back against the abstract.

Usage: handoff_gds.py copy FINAL_GDS OUT_GDS
       handoff_gds.py check GDS LEF
"""
import re
import sys

import klayout.db as db

TOP = "trk_top"


def copy(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"{source} has no cell {TOP}")

    # The streamed GDS still holds every cell of the libraries it merged,
    # each as a top cell of its own, so only the block's tree is written.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(target, options)
    print(f"gds: {TOP} and {len(top.called_cells())} cells below it, "
          f"{len(layout.top_cells()) - 1} unused top cells left out")


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if size is None:
        sys.exit(f"{path} gives no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        pins[name] = use.group(1) if use else "SIGNAL"
    if not pins:
        sys.exit(f"{path} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def check(gds, lef):
    failures = []
    (width, height), pins = read_abstract(lef)
    layout = db.Layout()
    layout.read(gds)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        failures.append(f"top cells are {', '.join(tops[:5])}{' ...' if len(tops) > 5 else ''}, not {TOP} alone")
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"fail gds: {gds} has no cell {TOP}")

    box = top.bbox().to_dtype(layout.dbu)
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 \
            or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        failures.append(f"outline {box} against {width} x {height} in the abstract")

    # pin labels against the abstract's pins
    labels = {}
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, set()).add(layout.get_info(index).layer)
    for name in sorted(pins):
        if name not in labels:
            failures.append(f"pin {name} of the abstract has no label")
    signals = {name for name, use in pins.items() if use not in ("POWER", "GROUND")}
    for name in sorted(set(labels) - set(pins)):
        failures.append(f"label {name} is no pin of the abstract")

    for failure in failures:
        print(f"fail gds: {failure}")
    print(f"check gds: {len(tops)} top cells, {len(signals)} signal and {len(pins) - len(signals)} supply pins "
          f"against {len(labels)} labels")
    return not failures


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "copy":
        copy(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        if not check(sys.argv[2], sys.argv[3]):
            print("fail gds")
            sys.exit(1)
        print("pass gds")
    else:
        sys.exit(__doc__)
