"""Writes the table of unused spare cells of the integration notes from a placed or routed DEF.

Usage: spare_table.py DEF OUT --lef CELLS.lef
"""
import argparse
import os
import re
import sys
from collections import defaultdict

PREFIX = "sky130_fd_sc_hd__"


def fail(message):
    sys.exit(f"spare_table: {message}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = lambda cells: ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()
    rule = "   " + "  ".join("=" * width for width in widths)
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def read_pins(path):
    """Direction of each signal pin of each cell of a LEF."""
    pins = defaultdict(dict)
    cell = pin = None
    direction = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                cell = words[1]
            elif cell and words[0] == "PIN" and len(words) == 2:
                pin, direction = words[1], None
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                direction = "SUPPLY"
            elif pin and words == ["END", pin]:
                if direction != "SUPPLY":
                    pins[cell][pin] = str(direction).lower()
                pin = None
    if not pins:
        fail(f"{path} holds no cell pins")
    return pins


def read_nets(text, def_path):
    """Net of each instance pin and the count of pins on each net, from the NETS section."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{def_path} has no NETS section")
    headers = []
    open_header = False
    for line in section.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "-" and len(words) > 1:
            headers.append(words)
            open_header = True
        elif words[0] == "(" and open_header:
            headers[-1] += words
        elif words[0] in ("+", "NEW"):
            open_header = False
        else:
            fail(f"unparsed net line: {line.strip()}")

    net_of = {}
    pin_count = {}
    for header in headers:
        name = header[1]
        count = 0
        index = 2
        while index < len(header) and header[index] == "(":
            close = header.index(")", index) if ")" in header[index:] else -1
            inner = header[index + 1:close]
            if close < 0 or not (len(inner) == 2 or inner[2:] == ["+", "SYNTHESIZED"]) or "(" in inner:
                fail(f"unparsed connection of net {name}: {' '.join(header[index:index + 4])}")
            net_of[(inner[0], inner[1])] = name
            count += 1
            index = close + 1
        if index < len(header) and header[index] not in ("+", ";"):
            fail(f"unparsed net line of {name}: {' '.join(header[index:index + 4])}")
        pin_count[name] = count
    return net_of, pin_count


def in_use(name, cell, tie_net, pins, net_of, pin_count):
    """Why a spare is taken, or an empty string while it is free."""
    for pin, direction in sorted(pins[cell].items()):
        net = net_of.get((name, pin))
        if direction == "input" and (net is None or net != tie_net):
            return f"{pin} on {net or 'no net'}"
        if direction == "output" and net is not None and pin_count[net] > 1:
            return f"{pin} drives {net}"
        if direction not in ("input", "output"):
            fail(f"pin {pin} of {name} is {direction}, neither input nor output")
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("out", metavar="OUT")
    parser.add_argument("--lef", required=True, help="LEF of the standard cells, for the pin directions")
    args = parser.parse_args()
    def_path, out = args.def_path, args.out
    pins = read_pins(args.lef)
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and section):
        fail(f"{def_path} has no UNITS or COMPONENTS section")
    units = int(units.group(1))
    spares = []
    pattern = re.compile(r"^\s*-\s+(spare_(\w+?)_(\d+|tie))\s+(\S+)\s.*?\+\s+(PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    cells = {}
    for line in section.group(1).splitlines():
        if "spare_" not in line:
            continue
        match = pattern.match(line)
        if not match:
            fail(f"unparsed spare line: {line.strip()}")
        name, cluster, _, cell, _, x, y, orient = match.groups()
        if cell not in pins:
            fail(f"{name} is a {cell}, which the LEF does not hold")
        cells[name] = cell
        spares.append((cluster, name, cell[len(PREFIX):] if cell.startswith(PREFIX) else cell,
                       int(x) / units, int(y) / units, orient))
    if not spares:
        fail(f"{def_path} holds no spare cell")

    # spares in use
    # Ties stay in the table. A spare is free while every input is on the net of its cluster's tie (LO)
    # and every output is open, with no net or a net of no other pin.
    net_of, pin_count = read_nets(text, def_path)
    used = {}
    for cluster, name, _, _, _, _ in spares:
        if name.endswith("_tie"):
            continue
        tie_net = net_of.get((f"spare_{cluster}_tie", "LO"))
        if tie_net is None:
            fail(f"the tie of cluster {cluster} drives no net")
        reason = in_use(name, cells[name], tie_net, pins, net_of, pin_count)
        if reason:
            used[name] = reason

    clusters = defaultdict(list)
    for spare in spares:
        clusters[spare[0]].append(spare)
    lines = [f".. generated by flow/spare_table.py from {os.path.basename(def_path)}; "
             "make spare-table writes it again", ""]
    rows = []
    for cluster in sorted(clusters, key=natural):
        members = clusters[cluster]
        xs = [spare[3] for spare in members]
        ys = [spare[4] for spare in members]
        taken = sum(spare[1] in used for spare in members)
        rows.append((cluster, len(members)) + ((taken,) if used else ()) +
                    (f"{min(xs):.1f} to {max(xs):.1f}", f"{min(ys):.1f} to {max(ys):.1f}"))
    lines += [".. table:: Spare clusters", ""]
    lines += table(("Cluster", "Cells") + (("In use",) if used else ()) + ("x (um)", "y (um)"), rows) + [""]
    rows = [(f"``{name}``", cell, f"{x:.2f}", f"{y:.2f}", orient)
            for _, name, cell, x, y, orient in sorted(spares, key=lambda spare: natural(spare[1])) if name not in used]
    lines += [".. table:: Spare cells, lower left corner of each" + (", those in use left out" if used else ""), ""]
    lines += table(("Instance", "Cell", "x (um)", "y (um)", "Turn"), rows)
    with open(out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(out + ".new", out)
    for name in sorted(used, key=natural):
        print(f"spare_table: {name} in use, {used[name]}")
    print(f"spare_table: {len(spares)} spare cells in {len(clusters)} clusters, {len(used)} in use, "
          f"{len(spares) - len(used)} written to {out}")


if __name__ == "__main__":
    main()
