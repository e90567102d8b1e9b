#!/usr/bin/env python3
"""Worst path of each path group, from the reports of report_timing_groups.tcl, as reStructuredText."""

import argparse
import json
import os
import pathlib
import re
import sys

GROUPS = [
    ("reg2reg", "register to register", "core_clk registers to core_clk registers, SRAMs aside"),
    ("in2reg", "input to register", "input ports to core_clk registers, SRAMs aside"),
    ("reg2out", "register to output", "core_clk registers to output ports"),
    ("sram_in", "into the SRAMs", "any start to an input pin of an SRAM"),
    ("sram_out", "out of the SRAMs", "from the clock pins of the SRAMs"),
    ("ring", "ring", "ring_clk to ring_clk, ring ports included"),
    ("ring_to_core", "ring_clk to core_clk", "crossing, bounded by set_max_delay"),
    ("core_to_ring", "core_clk to ring_clk", "crossing, bounded by set_max_delay"),
]
CHECKS = ["setup", "hold"]
# The constraints cut hold between the two clocks, so these groups have no hold path.
NO_HOLD = {"ring_to_core", "core_to_ring"}
SRAM_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"

NUMBER = r"-?\d+\.\d+"
PIN = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([v^])\s+(\S+)\s+\((\S+)\)$")
CAPTURE_PIN = re.compile(rf"^\s*({NUMBER})\s+([v^])\s+(\S+)\s+\((\S+)\)$")
STEP = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:([v^])\s+)?(.+?)\s*$")
TOTAL = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
STEPS = {
    "clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
    "input external delay", "output external delay", "clock uncertainty", "clock reconvergence pessimism",
    "library setup time", "library hold time", "library recovery time", "library removal time",
    "max_delay", "min_delay", "clock gating setup time", "clock gating hold time",
}
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")


class Unparsed(Exception):
    pass


def parse(path):
    """The paths of one report file, each a dict; an empty list for 'No paths found.'."""
    text = path.read_text()
    if not text.strip():
        raise Unparsed(f"{path}: empty report")
    if text.strip() == "No paths found.":
        return []
    paths = []
    current = None
    part = None
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{path}:{number}"
        stripped = line.strip()
        if line.startswith("Startpoint: "):
            current = {"start": stripped.split(None, 1)[1], "stages": [], "arrival_steps": [], "required_steps": [],
                       "capture": None, "file": str(path)}
            paths.append(current)
            part = "head"
            continue
        if current is None:
            if stripped:
                raise Unparsed(f"{where}: text before the first path: {stripped}")
            continue
        if not stripped or set(stripped) == {"-"}:
            continue
        if part == "head":
            if line.startswith("Endpoint: "):
                current["end"] = stripped.split(None, 1)[1]
            elif line.startswith("Path Group: "):
                current["path_group"] = stripped.split(": ", 1)[1]
            elif line.startswith("Path Type: "):
                current["type"] = stripped.split(": ", 1)[1]
            elif line.startswith(" ") and stripped.startswith("(") and stripped.endswith(")"):
                key = "end_kind" if "end" in current else "start_kind"
                current[key] = stripped[1:-1]
            elif stripped.split() == ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]:
                part = "arrival"
            else:
                raise Unparsed(f"{where}: unexpected header line: {stripped}")
            continue
        total = TOTAL.match(line)
        if total:
            value, name = float(total.group(1)), total.group(2)
            if part == "arrival" and name == "data arrival time":
                current["arrival"] = value
                part = "required"
            elif part == "required" and name == "data required time":
                current["required"] = value
                part = "tail"
            elif part != "tail":
                raise Unparsed(f"{where}: {name} out of place")
            continue
        slack = SLACK.match(line)
        if slack:
            if part != "tail":
                raise Unparsed(f"{where}: slack before the required time")
            current["slack"] = float(slack.group(1))
            current["met"] = slack.group(2) == "MET"
            current = None
            continue
        if part == "tail":
            if re.fullmatch(NUMBER, stripped):
                continue
            raise Unparsed(f"{where}: unexpected line after the required time: {stripped}")
        pin = PIN.match(line)
        step = STEP.match(line)
        if step and (step.group(4) in STEPS or CLOCK_EDGE.match(step.group(4))):
            steps = current["arrival_steps" if part == "arrival" else "required_steps"]
            steps.append({"name": step.group(4), "delay": float(step.group(1)), "time": float(step.group(2)),
                          "edge": step.group(3)})
            continue
        if pin and part == "arrival":
            fanout, cap, slew, delay, time, edge, name, cell = pin.groups()
            current["stages"].append({"pin": name, "cell": cell, "edge": edge, "slew": float(slew),
                                      "delay": float(delay), "time": float(time),
                                      "fanout": int(fanout) if fanout else None,
                                      "cap": float(cap) if cap else None})
            continue
        capture = CAPTURE_PIN.match(line)
        if capture and part == "required":
            current["capture"] = {"time": float(capture.group(1)), "edge": capture.group(2),
                                  "pin": capture.group(3), "cell": capture.group(4)}
            continue
        raise Unparsed(f"{where}: unparsed line: {stripped}")
    for found in paths:
        missing = [key for key in ("end", "type", "arrival", "required", "slack") if key not in found]
        if missing or not found["stages"]:
            raise Unparsed(f"{path}: a path from {found['start']} lacks {', '.join(missing) or 'stages'}")
    return paths


def worst(folder, group, check):
    """The path of least slack in a group's report, or None when it found no path."""
    path = folder / f"{group}_{check}.txt"
    if not path.exists():
        raise Unparsed(f"{path}: no report")
    paths = parse(path)
    return min(paths, key=lambda found: found["slack"]) if paths else None


def through_options(found):
    """report_checks options that pin the path down: its start, every pin between and its end, each by edge."""
    def edge(stage):
        return "rise" if stage["edge"] == "^" else "fall"

    def quoted(name):
        if re.search(r"[{}\\\s]", name):
            raise Unparsed(f"pin name {name!r} cannot be passed to the timer")
        return "{" + name + "}"

    stages = found["stages"]
    options = [f"-{edge(stages[0])}_from", quoted(stages[0]["pin"])]
    for stage in stages[1:-1]:
        options += [f"-{edge(stage)}_through", quoted(stage["pin"])]
    options += [f"-{edge(stages[-1])}_to", quoted(stages[-1]["pin"])]
    return options


def budget(found, check):
    """The terms of a path's slack, in ns, and what limits it."""
    arrival_steps = {step["name"]: step for step in found["arrival_steps"]}
    required_steps = {step["name"]: step for step in found["required_steps"]}
    launch_edge = next((step["time"] for step in found["arrival_steps"] if CLOCK_EDGE.match(step["name"])), 0.0)
    capture_edge = next((step["time"] for step in found["required_steps"] if CLOCK_EDGE.match(step["name"])), None)
    launch = sum(arrival_steps[name]["delay"] for name in ("clock source latency", "clock network delay (propagated)")
                 if name in arrival_steps)
    capture = sum(required_steps[name]["delay"] for name in ("clock source latency", "clock network delay (propagated)")
                  if name in required_steps)
    stages = found["stages"]
    cell_delay = sum(stage["delay"] for stage in stages[1:] if stage["fanout"] is not None)
    wire_delay = sum(stage["delay"] for stage in stages[1:] if stage["fanout"] is None)
    largest = max(stages[1:], key=lambda stage: stage["delay"] if stage["fanout"] is not None else -1)
    terms = {
        "clock edges": (capture_edge if capture_edge is not None else 0.0) - launch_edge,
        "launch clock latency": launch,
        "capture clock latency": capture,
        "input external delay": arrival_steps.get("input external delay", {}).get("delay", 0.0),
        "start pin": stages[0]["delay"],
        "data path cells": cell_delay,
        "data path wires": wire_delay,
        "bound (set_max_delay)": required_steps.get("max_delay", {}).get("delay", 0.0),
        "bound (set_min_delay)": required_steps.get("min_delay", {}).get("delay", 0.0),
        "output external delay": required_steps.get("output external delay", {}).get("delay", 0.0),
        "clock uncertainty": required_steps.get("clock uncertainty", {}).get("delay", 0.0),
        "clock reconvergence pessimism": required_steps.get("clock reconvergence pessimism", {}).get("delay", 0.0),
    }
    for name in ("library setup time", "library hold time", "library recovery time", "library removal time",
                 "clock gating setup time", "clock gating hold time"):
        if name in required_steps:
            terms[name] = required_steps[name]["delay"]
    terms = {name: value for name, value in terms.items() if abs(value) >= 0.0005}
    arrival = sum(terms.get(name, 0.0) for name in ("launch clock latency", "input external delay", "start pin",
                                                    "data path cells", "data path wires"))
    if abs((found["required"] - found["arrival"]) - (found["slack"] if check == "setup" else -found["slack"])) > 0.002:
        raise Unparsed(f"{found['file']}: slack {found['slack']} is not the required less the arrival time")
    # each delay is rounded to 1 ps in the report
    if abs(found["arrival"] - launch_edge - arrival) > 0.002 + 0.0005 * len(stages):
        raise Unparsed(f"{found['file']}: the stages of the path from {found['start']} do not add up to its arrival")

    # what limits it: the largest term against the path
    if check == "setup":
        against = {
            "data path cells": cell_delay,
            "data path wires": wire_delay,
            "clock skew (capture clock earlier)": launch - capture if "max_delay" not in required_steps else 0.0,
            "input external delay": terms.get("input external delay", 0.0),
            "output external delay": terms.get("output external delay", 0.0),
            "library setup or recovery time": -sum(terms.get(name, 0.0) for name in
                                                   ("library setup time", "library recovery time",
                                                    "clock gating setup time")),
            "clock uncertainty": -terms.get("clock uncertainty", 0.0),
        }
    else:
        against = {
            "clock skew (capture clock later)": capture - launch,
            "library hold or removal time": sum(terms.get(name, 0.0) for name in
                                                ("library hold time", "library removal time",
                                                 "clock gating hold time")),
            "clock uncertainty": terms.get("clock uncertainty", 0.0),
            "output external delay": -terms.get("output external delay", 0.0),
        }
    name, value = max(against.items(), key=lambda item: item[1])
    if check == "setup" and name == "data path cells":
        limit = (f"data path cells, {value:.3f} ns in {sum(1 for stage in stages[1:] if stage['fanout'] is not None)} "
                 f"cells, the slowest {largest['pin']} ({largest['cell']}) at {largest['delay']:.3f} ns")
    elif check == "hold" and value <= 0:
        limit = "nothing against it; the data path alone sets the slack"
    else:
        limit = f"{name}, {value:.3f} ns"
    return terms, limit


def is_estimate(found):
    cells = [stage["cell"] for stage in found["stages"]]
    if found.get("capture"):
        cells.append(found["capture"]["cell"])
    return SRAM_CELL in cells


def table(header, rows):
    columns = list(zip(header, *rows)) if rows else [[name] for name in header]
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def literal(text):
    return f"``{text}``"


def command_paths(arguments):
    folder = pathlib.Path(arguments.aged)
    for group, _, _ in GROUPS:
        for check in CHECKS:
            found = worst(folder, group, check)
            if found:
                print(group, check, " ".join(through_options(found)))


def summary(folder):
    path = folder / "summary.txt"
    if not path.exists():
        raise Unparsed(f"{path}: no summary")
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "worst":
            match = re.fullmatch(rf"slack (max|min) ({NUMBER})", value)
            if not match:
                raise Unparsed(f"{path}: unparsed line: {line}")
            values[f"worst_{match.group(1)}"] = float(match.group(2))
        elif key == "transition":
            match = re.fullmatch(rf"(clock|data) ({NUMBER}) (\S+)", value)
            if not match:
                raise Unparsed(f"{path}: unparsed line: {line}")
            values[f"transition_{match.group(1)}"] = (float(match.group(2)), match.group(3))
        else:
            values[key] = value
    for key in ("aging", "root", "layout", "parasitics", "libraries", "constraints", "worst_max", "worst_min"):
        if key not in values:
            raise Unparsed(f"{path}: no {key}")
    return values


def find_figure(node, key):
    """A figure anywhere in sign-off's report, as a number or as {"value": number}."""
    if isinstance(node, dict):
        if key in node:
            value = node[key]
            value = value.get("value") if isinstance(value, dict) else value
            if isinstance(value, (int, float)):
                return float(value)
        for child in node.values():
            found = find_figure(child, key)
            if found is not None:
                return found
    elif isinstance(node, list):
        for child in node:
            found = find_figure(child, key)
            if found is not None:
                return found
    return None


def shown(path, root):
    """A path as the project names it: from the project's root, or from the kit's."""
    path = pathlib.Path(path)
    for base, name in ((pathlib.Path(root), ""), (pathlib.Path(root) / "build", "build"),
                       (pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")), "$PDK_ROOT")):
        for form in {base, base.resolve()}:
            if path.is_relative_to(form):
                return str(pathlib.PurePosixPath(name, path.relative_to(form))) if name else str(path.relative_to(form))
    return str(path)


def command_rst(arguments):
    aged, fresh = pathlib.Path(arguments.aged), pathlib.Path(arguments.fresh)
    aged_summary, fresh_summary = summary(aged), summary(fresh)
    if aged_summary["aging"] != "aged" or fresh_summary["aging"] != "fresh":
        raise Unparsed("the first folder must hold the aged session and the second the fresh one")
    missing = []
    results = {}
    for group, _, _ in GROUPS:
        for check in CHECKS:
            found = worst(aged, group, check)
            if found is None:
                if not (check == "hold" and group in NO_HOLD):
                    missing.append(f"{group} {check}")
                results[group, check] = None
                continue
            again = worst(fresh, group, check)
            if again is None:
                raise Unparsed(f"{group} {check}: the fresh session found no path along the aged one")
            if [stage["pin"] for stage in again["stages"]] != [stage["pin"] for stage in found["stages"]]:
                raise Unparsed(f"{group} {check}: the fresh session timed another path than the aged one")
            terms, limit = budget(found, check)
            results[group, check] = (found, again, terms, limit)

    signoff_figures = {}
    if arguments.signoff_report:
        report = json.loads(pathlib.Path(arguments.signoff_report).read_text())
        for check in CHECKS:
            key = f"{check}_slack_func_aged_{arguments.corner}_ns"
            value = find_figure(report, key)
            if value is None:
                raise Unparsed(f"{arguments.signoff_report}: no figure {key}")
            signoff_figures[check] = value
            own = aged_summary["worst_max" if check == "setup" else "worst_min"]
            # sign-off rounds its figures, and the reports here give 1 ps
            if abs(own - value) > 0.002:
                raise Unparsed(f"worst {check} slack {own:+.3f} ns here against {value:+.3f} ns in sign-off: "
                               f"the sessions did not load what sign-off timed")

    lines = []
    title = "Timing by path group, func_aged at ss"
    lines += [title, "=" * len(title), ""]
    lines += [f".. Generated by flow/timing_groups.py from the reports of flow/report_timing_groups.tcl "
              f"(make report-timing) on the run {arguments.run}. Do not edit.", ""]
    lines += [
        f"The block is timed in mode ``func_aged`` at ``{arguments.corner}`` (ss, 1.60 V, 100 C) with the aged "
        f"derates, one corner to a session, as sign-off times it. The layout, parasitics, libraries and constraints "
        f"are those of the sign-off run ``{arguments.run}``:",
        "",
    ]
    root = aged_summary["root"]
    for key in ("layout", "parasitics", "libraries", "constraints"):
        if aged_summary[key] != fresh_summary[key]:
            raise Unparsed(f"the aged and fresh sessions read other {key}")
    lines += table(["Input", "File"], [
        ["layout", literal(shown(aged_summary["layout"], root))],
        ["parasitics", literal(shown(aged_summary["parasitics"], root))],
        ["libraries", ", ".join(literal(shown(lib, root)) for lib in aged_summary["libraries"].split())],
        ["constraints", ", ".join(literal(shown(sdc, root)) for sdc in aged_summary["constraints"].split())
         + ", with ``AGING`` set to ``aged`` and to ``fresh``"],
    ])
    lines += [""]
    lines += [
        "A second session reads the same files with ``AGING`` set to ``fresh`` and times the same paths, start, "
        "pins and edges, so that each worst path is shown aged and fresh. The SRAM has a typical view only, "
        "scaled by the derates, so every slack of a path through an SRAM is an estimate (marked *est.*). "
        "Slacks are in ns.",
        "",
    ]
    rows = [["whole mode, setup", f"{aged_summary['worst_max']:+.3f}", f"{fresh_summary['worst_max']:+.3f}",
             f"{signoff_figures['setup']:+.3f}" if "setup" in signoff_figures else "not read"],
            ["whole mode, hold", f"{aged_summary['worst_min']:+.3f}", f"{fresh_summary['worst_min']:+.3f}",
             f"{signoff_figures['hold']:+.3f}" if "hold" in signoff_figures else "not read"]]
    lines += table(["Worst slack", "Aged", "Fresh", "Sign-off, aged"], rows)
    lines += [""]

    rows = []
    for kind, limit in (("clock", 0.5), ("data", 0.75)):
        key = f"transition_{kind}"
        if key not in aged_summary or key not in fresh_summary:
            raise Unparsed(f"no worst {kind} transition in the summaries")
        slew, pin = aged_summary[key]
        rows.append([f"{kind} pins", f"{slew:.3f}", literal(pin), f"{fresh_summary[key][0]:.3f}", f"{limit:.2f}"])
    lines += table(["Worst transition", "Aged (ns)", "Pin", "Fresh (ns)", "Limit (ns)"], rows)
    lines += ["", "Clock pins are those that a clock reaches as a clock. The SRAM address and mask pins are held "
              "to 0.1 ns as macro pins, which sign-off's electrical check judges.", ""]

    heading = "Groups"
    lines += [heading, "-" * len(heading), ""]
    rows = []
    for group, name, scope in GROUPS:
        row = [name]
        for check in CHECKS:
            result = results[group, check]
            if result is None:
                row += ["no path" if group in NO_HOLD and check == "hold" else "MISSING", ""]
                continue
            found, again, _, _ = result
            mark = " est." if is_estimate(found) else ""
            row += [f"{found['slack']:+.3f}{mark}", f"{again['slack']:+.3f}{mark}"]
        setup = results[group, "setup"]
        row.append(setup[3] if setup else "")
        rows.append(row)
    lines += table(["Group", "Setup aged", "Setup fresh", "Hold aged", "Hold fresh", "Setup limited by"], rows)
    lines += [""]
    lines += [
        "The crossings between ``ring_clk`` and ``core_clk`` are bounded by ``set_max_delay -ignore_clock_latency`` "
        "of one ``core_clk`` period each way, and their hold is cut by ``set_false_path -hold``, so they have no "
        "hold path.",
        "",
    ]
    rows = [[name, scope] for group, name, scope in GROUPS]
    lines += table(["Group", "Paths"], rows)
    lines += [""]

    for group, name, scope in GROUPS:
        heading = name[0].upper() + name[1:]
        lines += [heading, "-" * len(heading), ""]
        for check in CHECKS:
            result = results[group, check]
            if result is None:
                if group in NO_HOLD and check == "hold":
                    lines += [f"No {check} path: hold is not checked across the clocks.", ""]
                else:
                    lines += [f"**No {check} path was found.** The group is missing.", ""]
                continue
            found, again, terms, limit = result
            estimate = " The slack is an estimate, because the path passes an SRAM." if is_estimate(found) else ""
            lines += [
                f"Worst {check} path, from ``{found['start']}`` to ``{found['end']}`` (path group "
                f"``{found['path_group']}``), slack {found['slack']:+.3f} ns aged and {again['slack']:+.3f} ns "
                f"fresh. Limited by {limit}.{estimate}",
                "",
            ]
            rows = [[term, f"{value:+.3f}"] for term, value in terms.items()]
            rows.append(["slack", f"{found['slack']:+.3f}"])
            lines += table(["Term", "ns"], rows)
            lines += [""]
            rows = []
            for stage in found["stages"]:
                rows.append([literal(stage["pin"]), stage["cell"], stage["edge"].replace("^", "rise").replace("v", "fall"),
                             f"{stage['delay']:.3f}", f"{stage['time']:.3f}", f"{stage['slew']:.3f}",
                             "" if stage["fanout"] is None else stage["fanout"],
                             "" if stage["cap"] is None else f"{stage['cap']:.3f}"])
            lines += table(["Pin", "Cell", "Edge", "Incr", "Time", "Slew", "Fanout", "Cap (pF)"], rows)
            lines += [""]

    heading = "Missing groups"
    if missing:
        lines += [heading, "-" * len(heading), "", "No path was found for: " + ", ".join(missing) + ".", ""]
    pathlib.Path(arguments.out).write_text("\n".join(lines).rstrip() + "\n")
    if missing:
        print(f"missing: {', '.join(missing)}", file=sys.stderr)
        return 1
    for group, name, _ in GROUPS:
        for check in CHECKS:
            result = results[group, check]
            if result:
                print(f"{group:13} {check:5} aged {result[0]['slack']:+.3f} fresh {result[1]['slack']:+.3f}"
                      f"{' estimate' if is_estimate(result[0]) else ''}")
            else:
                print(f"{group:13} {check:5} no path")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths")
    paths.add_argument("aged")
    rst = commands.add_parser("rst")
    rst.add_argument("aged")
    rst.add_argument("fresh")
    rst.add_argument("--run", required=True)
    rst.add_argument("--corner", default="ss_100C_1v60")
    rst.add_argument("--signoff-report")
    rst.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "paths":
            command_paths(arguments)
            return 0
        return command_rst(arguments)
    except (Unparsed, OSError, ValueError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
