"""Writes the pin and scan chain tables of the integration notes.

Usage: integration_tables.py DEF SCAN_CHAINS OUT_DIR

Writes pin_table.inc and scan_chain_table.inc into OUT_DIR.
"""
import os
import re
import sys
from collections import defaultdict

SUPPLY_NETS = ("VPWR", "VGND")
EDGE_ORDER = ("west", "north", "east", "south")

# pin orientations as (x, y) -> (x', y')
TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"integration_tables: {message}")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    return int(units.group(1)), [int(value) for value in die.groups()], section.group(1)


def port_shapes(statement):
    shapes = []
    ports = re.split(r"\+\s*PORT\b", statement)
    for port in ports[1:] if len(ports) > 1 else ports:
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        if not place:
            continue
        origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient not in TURNS:
            fail(f"unknown pin orientation {orient}")
        turn = TURNS[orient]
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s*LAYER\s+(\S+)(?:\s+\+\s*\w+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            corners = [turn(int(x0), int(y0)), turn(int(x1), int(y1))]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    die_x0, die_y0, die_x1, die_y1 = die
    if x0 <= die_x0:
        return "west"
    if x1 >= die_x1:
        return "east"
    if y0 <= die_y0:
        return "south"
    if y1 >= die_y1:
        return "north"
    return None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def um(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = lambda cells: ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()
    rule = "   " + "  ".join("=" * width for width in widths)
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def read_chains(path):
    chains = []
    pattern = re.compile(r"^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                chains.append(match.groups())
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def write(path, lines):
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def main():
    if len(sys.argv) != 4:
        fail("usage: integration_tables.py DEF SCAN_CHAINS OUT_DIR")
    def_path, chains_path, out_dir = sys.argv[1:]
    units, die, section = read_def(def_path)

    signals = []
    supplies = defaultdict(dict)
    for statement in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        shapes = port_shapes(statement)
        if not shapes:
            fail(f"pin {name} has no placed shape")
        if name in SUPPLY_NETS:
            for shape in shapes:
                edge = edge_of(shape, die)
                if edge is None:
                    fail(f"supply pin of {name} off the die edge")
                layer, x0, y0, x1, y1 = shape
                centre = (y0 + y1) // 2 if edge in ("west", "east") else (x0 + x1) // 2
                size = (x1 - x0, y1 - y0)
                known = supplies[(name, edge, layer)].get(centre)
                if known is None or size[0] * size[1] > known[0] * known[1]:
                    supplies[(name, edge, layer)][centre] = size
            continue
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes")
        edge = edge_of(shapes[0], die)
        if edge is None:
            fail(f"pin {name} lies off the die edge")
        layer, x0, y0, x1, y1 = shapes[0]
        kind = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(direction.group(1) if direction else "", "?")
        signals.append((name, kind, edge, layer, x0 + x1, y0 + y1, x1 - x0, y1 - y0))

    chains = read_chains(chains_path)
    die_x0, die_y0, die_x1, die_y1 = die

    # pins
    lines = [f".. generated by flow/integration_tables.py from {os.path.basename(def_path)}; "
             "make integration-tables writes it again", ""]
    lines += [f"Die {um(die_x1 - die_x0, units)} x {um(die_y1 - die_y0, units)} um, "
              f"lower left corner at {um(die_x0, units)}, {um(die_y0, units)} um.", ""]
    sizes = sorted({(layer, width, height) for _, _, _, layer, _, _, width, height in signals})
    lines += ["Signal pin shapes: " + ", ".join(
        f"{um(width, units)} x {um(height, units)} um on {layer}" for layer, width, height in sizes) + ".", ""]

    along = lambda pin: pin[5] if pin[2] in ("west", "east") else pin[4]
    signals.sort(key=lambda pin: (EDGE_ORDER.index(pin[2]), along(pin), natural(pin[0])))
    rows = [(f"``{name}``", kind, edge, layer, um(x2 / 2, units), um(y2 / 2, units))
            for name, kind, edge, layer, x2, y2, _, _ in signals]
    lines += [".. table:: Signal pins, centre of each pin", ""]
    lines += table(("Port", "Dir", "Edge", "Layer", "x (um)", "y (um)"), rows) + [""]

    rows = []
    for name, edge, layer in sorted(supplies, key=lambda key: (key[0] != "VPWR", EDGE_ORDER.index(key[1]))):
        shapes = supplies[(name, edge, layer)]
        centres = sorted(shapes)
        steps = {later - earlier for earlier, later in zip(centres, centres[1:])}
        pitch = um(steps.pop(), units) if len(steps) == 1 else "uneven"
        width, height = max(shapes.values(), key=lambda size: size[0] * size[1])
        axis = "y" if edge in ("west", "east") else "x"
        rows.append((f"``{name}``", edge, layer, len(centres), f"{um(width, units)} x {um(height, units)}",
                     f"{axis} = {um(centres[0], units)} to {um(centres[-1], units)}", pitch))
    lines += [".. table:: Supply pins", ""]
    lines += table(("Net", "Edge", "Layer", "Pins", "Size (um)", "Centres (um)", "Pitch (um)"), rows)
    write(os.path.join(out_dir, "pin_table.inc"), lines)

    # scan chains
    lines = [f".. generated by flow/integration_tables.py from {os.path.basename(chains_path)}; "
             "make integration-tables writes it again", ""]
    rows = [(number, f"``{clock}``", f"``{scan_in}``", f"``{scan_out}``", length)
            for number, clock, scan_in, scan_out, length in chains]
    lines += [".. table:: Scan chains", ""]
    lines += table(("Chain", "Clock", "In", "Out", "Flops"), rows)
    write(os.path.join(out_dir, "scan_chain_table.inc"), lines)

if __name__ == "__main__":
    main()
