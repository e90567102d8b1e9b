#!/usr/bin/env python3
"""Judge of make check-transition: the worst max slew of every pin in each session against its limit."""

import argparse
import re
import sys
from pathlib import Path

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
BIT_RANGE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")
BUS_BIT = re.compile(r"^(.*)\[\d+\]$")
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")
SLEW = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
PIN_LINE = re.compile(rf"^(pin|port)\t(\S+)\t(clock|data)\t(input|output|bidirect|tristate|internal)\t({SLEW})\t({SLEW})$")
LIMIT_LINE = re.compile(r"^set_max_transition\s+(?:(-clock_path)\s+)?(\d+(?:\.\d*)?)\s+\[(current_design|all_clocks)\]$")


class Unread(Exception):
    pass


class Liberty:
    """Pin limits, directions and register clock pins of the cells of one Liberty file."""

    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
        self.default_max_transition = None
        self.pins = {}
        self.clock_pins = {}
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            group, names, attribute, value = match.groups()
            if group:
                stack.append((group, names.strip().strip('"')))
                continue
            if match.group(0) == "}":
                if not stack:
                    raise Unread(f"{path}: a group closes that was not opened")
                stack.pop()
                continue
            kinds = [kind for kind, _ in stack]
            value = value.strip('"').strip()
            if kinds == ["library"] and attribute == "default_max_transition":
                self.default_max_transition = float(value)
            elif len(stack) >= 2 and kinds[:2] == ["library", "cell"]:
                cell = stack[1][1]
                if kinds[2:] == ["ff"] and attribute == "clocked_on":
                    self.clock_pins.setdefault(cell, set()).update(IDENTIFIER.findall(value))
                elif kinds[2:] in (["pin"], ["bus"], ["bus", "pin"]) and attribute in ("direction", "max_transition"):
                    for name in self.expand(stack[-1][1]):
                        self.pins.setdefault((cell, name), {})[attribute] = value
        if stack:
            raise Unread(f"{path}: {len(stack)} groups not closed")
        self.cells = {cell for cell, _ in self.pins}

    @staticmethod
    def expand(name):
        bits = BIT_RANGE.match(name)
        if not bits:
            return [name]
        low, high = sorted((int(bits.group(2)), int(bits.group(3))))
        return [f"{bits.group(1)}[{bit}]" for bit in range(low, high + 1)]

    def limit(self, cell, port):
        """The pin's own max_transition, else the library default for an output, else None."""
        attributes = {}
        bus = BUS_BIT.match(port)
        if bus:
            attributes.update(self.pins.get((cell, bus.group(1)), {}))
        attributes.update(self.pins.get((cell, port), {}))
        if "max_transition" in attributes:
            return float(attributes["max_transition"])
        if attributes.get("direction") == "output":
            return self.default_max_transition
        return None


def read_limits(path):
    """Clock and data limits of the grade step's limits file, with the line of each."""
    limits = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line.startswith("set_max_transition"):
            continue
        match = LIMIT_LINE.match(line)
        if not match or bool(match.group(1)) != (match.group(3) == "all_clocks"):
            raise Unread(f"{path}:{number}: unparsed line: {line}")
        kind = "clock" if match.group(1) else "data"
        if kind in limits:
            raise Unread(f"{path}:{number}: a second {kind} limit")
        limits[kind] = (float(match.group(2)), number)
    for kind, form in (("data", "set_max_transition VALUE [current_design]"),
                       ("clock", "set_max_transition -clock_path VALUE [all_clocks]")):
        if kind not in limits:
            raise Unread(f"{path}: no line {form}")
        if limits[kind][0] <= 0:
            raise Unread(f"{path}:{limits[kind][1]}: a {kind} limit of {limits[kind][0]} ns")
    return limits


def read_session(path):
    """Header, cells and pin rows of one session's table."""
    session = {"libraries": [], "cells": {}, "pins": []}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if ended:
            raise Unread(f"{where}: line after the end: {line}")
        fields = line.split("\t")
        match = PIN_LINE.match(line)
        if match:
            row, name, kind, direction, rise, fall = match.groups()
            session["pins"].append((name, row, kind, direction, max(float(rise), float(fall))))
        elif fields[0] == "cell" and len(fields) == 3:
            session["cells"][fields[1]] = fields[2]
        elif fields[0] == "library" and len(fields) == 2:
            session["libraries"].append(fields[1])
        elif fields[0] == "session" and len(fields) == 3:
            session["mode"], session["corner"] = fields[1:]
        elif fields[0] in ("script", "layout", "parasitics") and len(fields) == 2:
            session[fields[0]] = fields[1]
        elif fields[0] == "end" and len(fields) == 3 and fields[1].isdigit() and fields[2].isdigit():
            if (int(fields[1]), int(fields[2])) != (len(session["cells"]), len(session["pins"])):
                raise Unread(f"{where}: the end line counts {fields[1]} cells and {fields[2]} pins, "
                             f"the table holds {len(session['cells'])} and {len(session['pins'])}")
            ended = True
        else:
            raise Unread(f"{where}: unparsed line: {line}")
    if not ended:
        raise Unread(f"{path}: no end line, so the session did not finish")
    if not session["libraries"] or "mode" not in session:
        raise Unread(f"{path}: no session or library line")
    return session


def judge(session, libraries, limits, sram_cell):
    """Counts, worst pins and pins over their limit of one session."""
    by_cell = {}
    for path in session["libraries"]:
        for cell in libraries[path].cells:
            by_cell.setdefault(cell, libraries[path])
    result = {"count": {"clock": 0, "data": 0}, "worst": {}, "over": [], "registers": 0, "off_network": [],
              "slews": {"clock": [], "data": []}}
    for name, row, kind, direction, slew in session["pins"]:
        limit = limits[kind]
        if row == "pin":
            instance, port = name.rsplit("/", 1)
            cell = session["cells"].get(instance)
            if cell is None:
                raise Unread(f"pin {name} of no cell in the table")
            liberty = by_cell.get(cell)
            if liberty is None:
                raise Unread(f"cell {cell} of {instance} is in none of the libraries {session['libraries']}")
            own = liberty.limit(cell, port)
            if own is not None and own < limit:
                limit = own
            if port in liberty.clock_pins.get(cell, ()) or (cell == sram_cell and port in ("clk0", "clk1")):
                result["registers"] += 1
                if kind != "clock":
                    result["off_network"].append(name)
        if slew < 0:
            raise Unread(f"pin {name} has no slew in {session['mode']} {session['corner']}")
        result["count"][kind] += 1
        result["slews"][kind].append((slew, name, limit))
        if kind not in result["worst"] or slew - limit > result["worst"][kind][0] - result["worst"][kind][2]:
            result["worst"][kind] = (slew, name, limit)
        if slew > limit:
            result["over"].append((kind, name, slew, limit))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the session tables MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limits", type=Path, required=True,
                        help="the grade step's limits.sdc, which the constraints source")
    parser.add_argument("--sram-cell", required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--worst", type=int, default=10, help="pins of each kind listed in the report")
    args = parser.parse_args()

    # limits before any session
    try:
        read = read_limits(args.limits)
    except (Unread, OSError, ValueError) as error:
        lines = [f"fail transition limits: {error}", "fail transition: no limits, so no session judged"]
        print("\n".join(lines))
        args.report.write_text("\n".join(lines) + "\n")
        return 1
    limits = {kind: value for kind, (value, _) in read.items()}
    source = (f"limits: {limits['clock']:g} ns on the clock network (line {read['clock'][1]}) and "
              f"{limits['data']:g} ns on other pins (line {read['data'][1]}), from {args.limits}")
    print(source)
    libraries = {}
    report = [source]
    failures = []
    sessions = 0
    for mode in args.modes:
        for corner in args.corners:
            path = args.folder / f"{mode}_{corner}.tsv"
            if not path.exists():
                failures.append(f"fail transition {mode} {corner}: no session table {path}")
                continue
            try:
                session = read_session(path)
                if (session["mode"], session["corner"]) != (mode, corner):
                    raise Unread(f"{path} holds the session {session['mode']} {session['corner']}")
                for library in session["libraries"]:
                    if library not in libraries:
                        libraries[library] = Liberty(library)
                result = judge(session, libraries, limits, args.sram_cell)
            except (Unread, OSError, ValueError) as error:
                failures.append(f"fail transition {mode} {corner}: {error}")
                continue
            sessions += 1
            count = result["count"]
            lines = [f"session {mode} {corner}: {count['clock']} clock pins, {count['data']} other pins, "
                     f"{result['registers']} register and SRAM clock pins"]
            if result["off_network"]:
                lines.append(f"  {len(result['off_network'])} register or SRAM clock pins are not on the clock network, "
                             f"first {result['off_network'][0]}")
            for kind, label in (("clock", "clock pin"), ("data", "other pin")):
                if kind in result["worst"]:
                    slew, name, limit = result["worst"][kind]
                    lines.append(f"  worst {label} {name} {slew:.3f} ns, limit {limit:.3f} ns")
                    slew, name, limit = max(result["slews"][kind])
                    lines.append(f"  highest {label} {name} {slew:.3f} ns, limit {limit:.3f} ns")
            report.append(f"counts\t{mode}\t{corner}\t{count['clock']}\t{count['data']}\t{result['registers']}")
            report += lines
            print("\n".join(lines))
            if count["clock"] < result["registers"]:
                failures.append(f"fail transition {mode} {corner}: {count['clock']} clock pins, fewer than the "
                                f"{result['registers']} register and SRAM clock pins of the netlist")
            for kind in ("clock", "data"):
                if not count[kind]:
                    failures.append(f"fail transition {mode} {corner}: no {kind} pin judged")
            for kind, name, slew, limit in sorted(result["over"], key=lambda over: over[3] - over[2]):
                failures.append(f"fail transition {mode} {corner} {name} {kind} {slew:.3f} ns over {limit:.3f} ns")
            for kind in ("clock", "data"):
                report.append(f"  {args.worst} highest {kind} pins: slew, limit, pin")
                for slew, name, limit in sorted(result["slews"][kind], reverse=True)[:args.worst]:
                    report.append(f"    {slew:.3f}  {limit:.3f}  {name}")

    expected = len(args.modes) * len(args.corners)
    if failures:
        verdict = f"fail transition: {len(failures)} failures in {expected} sessions, {sessions} read"
    else:
        verdict = f"pass transition: every pin within its limit in {sessions} of {expected} sessions"
    print("\n".join(failures + [verdict]))
    args.report.write_text("\n".join(report + failures + [verdict]) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
