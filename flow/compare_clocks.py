"""Compares the clock check's figures of a patched layout with those of its base.

The tables of insertion, skew and read margin by corner and aging, and the
margin of every SRAM read register, must agree within the tolerance, and each
register must keep its common point.

Usage: compare_clocks.py BASE_DIR LAYOUT_DIR --tolerance NS
"""

import argparse
import os
import sys


def fail(message):
    sys.exit(f"fail clock comparison: {message}")


def read_summary(folder):
    path = os.path.join(folder, "clocks.rpt")
    if not os.path.exists(path):
        fail(f"no {path}")
    rows, header = {}, None
    for line in open(path):
        words = line.split()
        if words[:2] == ["corner", "aging"]:
            header = words[2:]
            continue
        if header is None or len(words) != len(header) + 2:
            continue
        rows[(words[0], words[1])] = dict(zip(header, (float(word) for word in words[2:])))
    if len(rows) != 6 or header != ["mean", "max", "min", "skew", "read_margin"]:
        fail(f"{path} holds {len(rows)} rows of corner and aging, not 6, or other columns")
    layout = open(path).readline().split()[1].rstrip(",")
    return layout, rows


def read_registers(folder):
    path = os.path.join(folder, "clocks_read.rpt")
    if not os.path.exists(path):
        fail(f"no {path}")
    rows = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:3] != ["corner", "aging", "register"] or "margin" not in header:
            fail(f"{path} has no header of corner, aging, register and margin")
        for number, line in enumerate(report, 2):
            words = line.split()
            if len(words) != len(header):
                fail(f"{path}:{number}: unparsed line")
            row = dict(zip(header, words))
            rows[(row["corner"], row["aging"], row["register"])] = row
    if not rows:
        fail(f"{path} lists no read register")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("layout")
    parser.add_argument("--tolerance", type=float, required=True)
    arguments = parser.parse_args()

    base_layout, base = read_summary(arguments.base)
    layout, current = read_summary(arguments.layout)
    if base_layout == layout:
        fail(f"both reports are of {layout}")
    print(f"clock comparison: {layout} against {base_layout}, tolerance {arguments.tolerance:.3f} ns")
    faults = 0
    worst = (0.0, "")
    for key in sorted(base):
        if key not in current:
            fail(f"no row {' '.join(key)} in the layout's report")
        for figure, value in base[key].items():
            delta = current[key][figure] - value
            print(f"{key[0]} {key[1]:<5} {figure:<12} {value:+.3f} {current[key][figure]:+.3f} {delta:+.3f}")
            if abs(delta) > abs(worst[0]):
                worst = (delta, f"{' '.join(key)} {figure}")
            if abs(delta) > arguments.tolerance + 1e-9:
                print(f"fail figure {' '.join(key)} {figure}: {value:+.3f} in the base, {current[key][figure]:+.3f} now")
                faults += 1

    base_registers = read_registers(arguments.base)
    registers = read_registers(arguments.layout)
    if set(base_registers) != set(registers):
        fail(f"the reports list other read registers ({len(base_registers)} against {len(registers)} rows)")
    moved = 0
    for key in sorted(base_registers):
        before, after = base_registers[key], registers[key]
        if before["common_point"] != after["common_point"]:
            print(f"fail read_register {' '.join(key)}: common point {before['common_point']} became {after['common_point']}")
            faults += 1
        for figure in ("macro_early", "register_late", "margin"):
            delta = float(after[figure]) - float(before[figure])
            if delta:
                moved += 1
            if abs(delta) > abs(worst[0]):
                worst = (delta, f"{' '.join(key)} {figure}")
            if abs(delta) > arguments.tolerance + 1e-9:
                print(f"fail read_register {' '.join(key)} {figure}: {before[figure]} in the base, {after[figure]} now")
                faults += 1
    print(f"clock comparison: {len(base)} summary rows and {len(base_registers)} register rows, "
          f"{moved} register figures moved, largest change {worst[0]:+.3f} ns ({worst[1] or 'none'})")
    if faults:
        fail(f"{faults} figures moved by more than {arguments.tolerance:.3f} ns")
    print("pass clock comparison")


if __name__ == "__main__":
    main()
