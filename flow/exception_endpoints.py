"""Counts the endpoints under each timing exception of a layout and writes their table.

Usage:
  exception_endpoints.py modes CONFIG
  exception_endpoints.py total CONFIG FOLDER [--figure N | --signoff REPORT | --record CSV]
  exception_endpoints.py table OUT LABEL=FOLDER...
"""
import csv
import json
import os
import re
import sys
import tomllib

COUNTED = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")


def fail(message):
    sys.exit(f"exception_endpoints: {message}")


def config_modes(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    modes = list(config.get("mode", []))
    if "include" in config:
        with open(config["include"], "rb") as handle:
            modes += tomllib.load(handle).get("mode", [])
    if not modes:
        fail(f"{path} names no [[mode]]")
    name = config.get("name", os.path.splitext(os.path.basename(path))[0])
    return name, modes


def print_modes(path):
    _, modes = config_modes(path)
    for mode in modes:
        aging = mode.get("vars", {}).get("AGING")
        if aging is None:
            fail(f"mode {mode['name']} sets no AGING")
        print(mode["name"], aging, *mode["sdc"], sep="\t")


def source_line(text, files, seen):
    """File and line of the nth occurrence of an exception's text in the mode's SDC files."""
    wanted = " ".join(text.split())
    occurrence = seen.get(wanted, 0)
    seen[wanted] = occurrence + 1
    for path in files:
        with open(path) as handle:
            lines = handle.read().split("\n")
        # a number set once in the file, such as the period, stands in the exceptions by its name
        values = dict(re.findall(r"^set (\w+) ([0-9.]+)\b", "\n".join(lines), re.M))
        for number, line in enumerate(lines, 1):
            resolved = re.sub(r"\$(\w+)", lambda match: values.get(match.group(1), match.group(0)), line)
            if wanted in (" ".join(line.split()), " ".join(resolved.split())):
                if occurrence == 0:
                    return f"{os.path.basename(path)}:{number}"
                occurrence -= 1
    fail(f"'{text}' not found in {' '.join(files)}")


def read_counts(folder):
    """Rows of every mode of one layout, each exception with its endpoints and held pins."""
    modes_file = os.path.join(folder, "modes.txt")
    if not os.path.exists(modes_file):
        fail(f"no {modes_file}")
    rows = []
    with open(modes_file) as handle:
        modes = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    for name, _, *files in modes:
        path = os.path.join(folder, f"{name}.tsv")
        if not os.path.exists(path):
            fail(f"no {path}")
        seen = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 9 or fields[0] not in ("exception", "case") \
                        or not (fields[5].isdigit() and fields[6].isdigit()):
                    fail(f"unparsed line {path}:{number}: {line.strip()}")
                kind, mode, _, command, text, timed, held, ends, held_pins = fields
                if mode != name:
                    fail(f"{path}:{number} is of mode {mode}")
                if kind == "exception" and command not in COUNTED:
                    fail(f"{path}:{number}: {command} is not a path exception")
                place = source_line(text, files, seen)
                rows.append(dict(kind=kind, mode=mode, place=place, command=command, text=text,
                                 timed=int(timed), held=int(held), count=int(timed) + int(held),
                                 ends=ends.split(), held_pins=held_pins.split()))
    if not any(row["kind"] == "exception" for row in rows):
        fail(f"no exception in {folder}")
    return modes, rows


def signoff_figure(args, name):
    if len(args) != 2:
        fail("give one of --figure N, --signoff REPORT, --record CSV")
    option, value = args
    if option != "--figure" and not os.path.exists(value):
        fail(f"no {value}")
    if option == "--figure":
        return int(value), f"given as {value}"
    if option == "--signoff":
        with open(value) as handle:
            figure = json.load(handle).get("figures", {}).get("excepted_endpoints")
        if figure is None:
            fail(f"{value} has no figure excepted_endpoints")
        return int(figure), f"excepted_endpoints of {value}"
    if option == "--record":
        with open(value) as handle:
            for row in csv.DictReader(handle):
                if row["name"] == name and row["figure"] == "excepted_endpoints":
                    return int(float(row["value"])), f"excepted_endpoints of {name} in {value}"
        fail(f"{value} has no excepted_endpoints of {name}")
    fail(f"unknown option {option}")


def total(config, folder, args):
    name, _ = config_modes(config)
    figure, source = signoff_figure(args, name)
    modes, rows = read_counts(folder)
    failures = 0
    for row in rows:
        if row["kind"] != "exception":
            continue
        print(f"{row['mode']:12} {row['place']:24} {row['timed']:5} {row['held']:3}  {row['text']}")
        if row["timed"] == 0:
            print(f"fail exception_paths {row['mode']} {row['place']}: {row['text']} ends no path")
            failures += 1
    for mode, *_ in modes:
        exceptions = [row for row in rows if row["mode"] == mode and row["kind"] == "exception"]
        print(f"mode {mode}: {len(exceptions)} exceptions, {sum(row['timed'] for row in exceptions)} endpoints "
              f"and {sum(row['held'] for row in exceptions)} pins held by case analysis")
    counted = sum(row["count"] for row in rows if row["kind"] == "exception")
    if counted == figure:
        print(f"pass exception_total {counted} endpoints and held pins, equal to {source}")
    else:
        print(f"fail exception_total {counted} endpoints and held pins, against {figure} ({source})")
        failures += 1
    return 1 if failures else 0


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    rule = "  ".join("=" * width for width in widths)
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def short(text):
    text = " ".join(text.split())
    for name in ("get_ports", "get_clocks", "get_pins", "get_cells"):
        text = text.replace(f"[{name} ", "[")
    return text


def table(out, columns):
    labels, results = [], []
    for column in columns:
        label, _, folder = column.partition("=")
        if not folder:
            fail(f"column {column} is not LABEL=FOLDER")
        labels.append(label)
        results.append(read_counts(folder)[1])

    # one row for each line of the constraints, with its count in each mode that reads it
    entries = {}
    for column, rows in enumerate(results):
        for row in rows:
            if row["kind"] != "exception":
                continue
            entry = entries.setdefault(row["place"], {"text": row["text"], "modes": [],
                                                      "counts": [{} for _ in results]})
            if row["mode"] not in entry["modes"]:
                entry["modes"].append(row["mode"])
            entry["counts"][column][row["mode"]] = (row["timed"], row["held"])

    def cell(pairs):
        texts = [f"{timed + held} ({held} held)" if held else f"{timed}" for timed, held in pairs]
        return texts[0] if len(set(texts)) == 1 else " / ".join(texts)

    body = []
    for place, entry in entries.items():
        body.append([f"``{place.replace('constraints/', '')}``", f"``{short(entry['text'])}``",
                     ", ".join(entry["modes"])]
                    + [cell([counts.get(mode, (0, 0)) for mode in entry["modes"]]) for counts in entry["counts"]])
    totals = []
    for column in range(len(results)):
        pairs = [pair for entry in entries.values() for pair in entry["counts"][column].values()]
        totals.append(cell([(sum(timed for timed, _ in pairs), sum(held for _, held in pairs))]))
    body.append(["all modes", "", ""] + totals)
    header = ["Line", "Exception", "Modes"] + [f"Release {label}" for label in labels]
    lines = [".. written by flow/exception_endpoints.py; make exception-table writes it again", "",
             ".. table:: Endpoints under each path exception in each mode that reads it", ""]
    lines += ["   " + line for line in rst_table(header, body)]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    args = sys.argv[1:]
    if args[:1] == ["modes"] and len(args) == 2:
        print_modes(args[1])
    elif args[:1] == ["total"] and len(args) >= 3:
        sys.exit(total(args[1], args[2], args[3:]))
    elif args[:1] == ["table"] and len(args) >= 3:
        table(args[1], args[2:])
    else:
        fail(__doc__.strip())


if __name__ == "__main__":
    main()
