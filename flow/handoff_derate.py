"""Scales the clock-to-output and clock tree delays of a written timing view by the mode's cell derates.

Usage: handoff_derate.py DERATE_SDC WRITTEN_LIB OUT_LIB

The writer puts the derates into the check arcs only. Transitions and checks are left as written.
"""
import re
import sys

NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?")


def cell_derates(path):
    factors = {}
    for line in open(path):
        found = re.fullmatch(r"set_timing_derate -(early|late) -cell_delay ([0-9.]+)\s*", line)
        if found:
            factors[found.group(1)] = float(found.group(2))
    if set(factors) != {"early", "late"}:
        sys.exit(f"{path} sets no design-wide early and late cell derate")
    return factors


def timing_groups(lines):
    """Each timing group with its pin, direction, type, related pin and the line numbers of its delay tables."""
    groups = []
    pin = direction = group = None
    table = False
    for number, line in enumerate(lines):
        text = line.strip()
        found = re.match(r'pin\("([^"]+)"\)', text)
        if found:
            pin, direction = found.group(1), None
        found = re.match(r"direction : (\w+);", text)
        if found:
            direction = found.group(1)
        if text == "timing() {":
            group = {"pin": pin, "direction": direction, "type": None, "related": None, "rows": [], "sum": 0.0}
            groups.append(group)
            continue
        if group is None:
            continue
        found = re.match(r"timing_type : (\w+);", text)
        if found:
            group["type"] = found.group(1)
        found = re.match(r'related_pin : "([^"]+)";', text)
        if found:
            group["related"] = found.group(1)
        if re.match(r"cell_(rise|fall)\(", text):
            table = True
            continue
        if table and text.startswith(("values(", '"')):
            group["rows"].append(number)
            group["sum"] += sum(float(value) for value in NUMBER.findall(text))
            table = not text.endswith(");")
    return groups


def main(derate_sdc, written, out):
    factors = cell_derates(derate_sdc)
    lines = open(written).read().split("\n")

    # Each output has an early and a late group for its clock, told apart by
    # their delays, because the writer marks them only by a convention of its own.
    scaled = {}
    pairs = {}
    for group in timing_groups(lines):
        if group["type"] in ("rising_edge", "falling_edge") and group["direction"] == "output":
            pairs.setdefault((group["pin"], group["related"], group["type"]), []).append(group)
        elif group["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
            scaled.setdefault("clock tree", []).append((group, "early" if group["type"].startswith("min") else "late"))
    for key, pair in sorted(pairs.items()):
        if len(pair) != 2:
            sys.exit(f"{written}: {key[0]} has {len(pair)} {key[2]} groups from {key[1]}, not an early and a late one")
        early, late = sorted(pair, key=lambda group: group["sum"])
        scaled.setdefault("clock-to-output", []).extend([(early, "early"), (late, "late")])
    if not scaled.get("clock-to-output"):
        sys.exit(f"{written} has no clock-to-output arc")

    for kind in scaled.values():
        for group, side in kind:
            for number in group["rows"]:
                line = lines[number]
                indent = line[: len(line) - len(line.lstrip())]
                lines[number] = indent + NUMBER.sub(lambda value: f"{float(value.group()) * factors[side]:.5f}", line.strip())

    lines.insert(1, f"/* clock-to-output and clock tree delays scaled by flow/handoff_derate.py with the cell derates "
                    f"of {derate_sdc.split('/')[-1]}: late {factors['late']}, early {factors['early']} */")
    with open(out, "w") as target:
        target.write("\n".join(lines))
    print("derate: " + ", ".join(f"{len(groups)} {kind} groups" for kind, groups in scaled.items())
          + f" scaled, late {factors['late']}, early {factors['early']}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
