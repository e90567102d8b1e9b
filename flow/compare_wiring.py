#!/usr/bin/env python3
"""Wiring of a metal-only ECO against the routed layout that it was made on."""

import argparse
import hashlib
import sys
from pathlib import Path

HELD = {"via3", "met4", "via4", "met5"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_ATTRIBUTES = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY"}
COMPARED = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


class Unread(Exception):
    pass


def digest(text):
    return hashlib.blake2b(text.encode(), digest_size=16).digest()


def read_lef(path):
    """Routing layers and the layers of each via of a technology LEF."""
    layers = {}
    vias = {}
    via = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2 and via is None:
            via = words[1]
            vias[via] = set()
        elif via is not None and words[0] == "LAYER":
            vias[via].add(words[1])
        elif via is not None and words[:2] == ["END", via]:
            via = None
        elif via is None and words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif layer is not None and words[0] == "TYPE":
            layers[layer] = words[1]
            layer = None
    routing = {name for name, kind in layers.items() if kind == "ROUTING"}
    if not routing or not vias:
        raise Unread(f"{path}: no routing layer or via")
    return routing, vias


def entries(path):
    """Section headers and the entries of each section, as (section, line number, tokens)."""
    section = None
    tokens = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in COMPARED and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    yield section, number, ["count", words[1]]
                elif words[0] == "UNITS":
                    yield "UNITS", number, words
                continue
            if words == ["END", section]:
                if tokens:
                    raise Unread(f"{path}:{start}: entry not ended before END {section}")
                yield section, number, ["end"]
                section = None
                continue
            if not tokens:
                if words[0] != "-":
                    raise Unread(f"{path}:{number}: unparsed line: {line.strip()}")
                start = number
            tokens += words
            if tokens[-1] == ";":
                yield section, start, tokens[:-1]
                tokens = []
    if section is not None:
        raise Unread(f"{path}: END {section} missing")


def statements(tokens, where, routing, vias):
    """Wiring statements of one ROUTED, FIXED, COVER or NOSHIELD group, and those on the held layers."""
    kind = tokens[0]
    plain = []
    held = []
    current = []
    for token in tokens[1:] + ["NEW"]:
        if token != "NEW":
            current.append(token)
            continue
        if not current:
            raise Unread(f"{where}: empty wiring statement")
        layer = current[0]
        if layer not in routing:
            raise Unread(f"{where}: unparsed wiring, layer {layer}")
        on_held = layer in HELD
        index = 1
        while index < len(current):
            word = current[index]
            if word == "(":
                close = current.index(")", index) if ")" in current[index:] else -1
                inner = current[index + 1:close]
                if close < 0 or len(inner) not in (2, 3) or not all(part == "*" or part.lstrip("-").isdigit() for part in inner):
                    raise Unread(f"{where}: unparsed point in {' '.join(current)}")
                index = close + 1
            elif word in ("RECT", "VIRTUAL"):
                size = 4 if word == "RECT" else 2
                inner = current[index + 2:index + 2 + size]
                if current[index + 1:index + 2] != ["("] or current[index + 2 + size:index + 3 + size] != [")"] \
                        or not all(part.lstrip("-").isdigit() for part in inner) or len(inner) != size:
                    raise Unread(f"{where}: unparsed {word} in {' '.join(current)}")
                index += size + 3
            elif word in ("TAPERRULE", "STYLE", "MASK") and index + 1 < len(current):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word in vias:
                on_held = on_held or bool(vias[word] & HELD)
                index += 2 if index + 1 < len(current) and current[index + 1] in ORIENTS else 1
            else:
                raise Unread(f"{where}: unparsed word {word} in {' '.join(current)}")
        text = " ".join([kind] + current)
        plain.append(text)
        if on_held:
            held.append(text)
        current = []
    return plain, held


def read_net(tokens, where, routing, vias):
    """Connections, other attributes, routing digest and held statements of one NETS entry."""
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index) if ")" in tokens[index:] else -1
        inner = tokens[index + 1:close]
        if close < 0 or not (len(inner) == 2 or inner[2:] == ["+", "SYNTHESIZED"]) or "(" in inner:
            raise Unread(f"{where}: unparsed connection {' '.join(tokens[index:index + 4])}")
        connections.append(" ".join(inner))
        index = close + 1
    groups = []
    for token in tokens[index:]:
        if token == "+":
            groups.append([])
        elif not groups:
            raise Unread(f"{where}: unparsed word {token}")
        else:
            groups[-1].append(token)
    attributes = []
    wiring = []
    held = []
    for group in groups:
        if not group:
            raise Unread(f"{where}: empty attribute")
        if group[0] in WIRING:
            plain, high = statements(group, where, routing, vias)
            wiring += plain
            held += high
        elif group[0] in NET_ATTRIBUTES:
            attributes.append(" ".join(group))
        else:
            raise Unread(f"{where}: unparsed attribute {group[0]}")
    return {
        "connections": digest("\n".join(sorted(connections)) + "\n\n" + "\n".join(sorted(attributes))),
        "routing": digest("\n".join(sorted(wiring))),
        "held": sorted(held),
    }


def read_def(path, lef_routing, lef_vias):
    """Units, vias, components, pins, special nets and nets of one DEF."""
    layout = {"units": None, "sections": {name: {} for name in COMPARED}, "counts": {}, "nets": {}}
    vias = dict(lef_vias)
    for section, number, tokens in entries(path):
        where = f"{path}:{number}"
        if section == "UNITS":
            layout["units"] = " ".join(tokens)
            continue
        if tokens[0] == "count":
            if section in layout["counts"]:
                raise Unread(f"{where}: second {section} section")
            layout["counts"][section] = int(tokens[1]) if tokens[1].isdigit() else -1
            continue
        if tokens[0] == "end":
            found = len(layout["nets"] if section == "NETS" else layout["sections"][section])
            if found != layout["counts"][section]:
                raise Unread(f"{where}: {section} declares {layout['counts'][section]} entries and holds {found}")
            continue
        if len(tokens) < 2:
            raise Unread(f"{where}: entry without a name")
        name = tokens[1]
        table = layout["nets"] if section == "NETS" else layout["sections"][section]
        if name in table:
            raise Unread(f"{where}: {name} twice in {section}")
        if section == "VIAS":
            if "LAYERS" in tokens:
                at = tokens.index("LAYERS")
                vias[name] = set(tokens[at + 1:at + 4])
            else:
                vias[name] = {tokens[index + 1] for index, token in enumerate(tokens[:-1]) if token in ("RECT", "POLYGON")}
        if section == "NETS":
            table[name] = read_net(tokens, f"{where} ({name})", lef_routing, vias)
        else:
            table[name] = digest(" ".join(tokens))
    missing = [name for name in COMPARED if name not in layout["counts"] and name != "VIAS"]
    if missing or layout["units"] is None:
        raise Unread(f"{path}: no {' or '.join(missing or ['UNITS'])} section")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path, help="DEF of the release that the ECO starts from")
    parser.add_argument("layout", type=Path, help="DEF of the ECO")
    parser.add_argument("--touched", type=Path, required=True, help="nets that the ECO rewired, one a line")
    parser.add_argument("--lef", type=Path, required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        routing, vias = read_lef(args.lef)
        touched = [line.strip() for line in args.touched.read_text().splitlines() if line.strip()]
        if not touched:
            raise Unread(f"{args.touched} lists no net")
        if len(set(touched)) != len(touched):
            raise Unread(f"{args.touched} lists a net twice")
        base = read_def(args.base, routing, vias)
        layout = read_def(args.layout, routing, vias)
    except (Unread, OSError, ValueError) as error:
        print(f"fail wiring: {error}")
        if args.report:
            args.report.write_text(f"fail wiring: {error}\n")
        return 1

    for role, path, read in (("base", args.base, base), ("layout", args.layout, layout)):
        lines.append(f"{role} {path}: {len(read['nets'])} nets, {len(read['sections']['SPECIALNETS'])} special nets, "
                     f"{len(read['sections']['COMPONENTS'])} components")
    if base["units"] != layout["units"]:
        failures.append(f"fail wiring: units differ, {base['units']} and {layout['units']}")

    # every section but NETS as it was, new vias aside
    for section in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        before = base["sections"][section]
        after = layout["sections"][section]
        for name in sorted(before.keys() | after.keys()):
            if section == "VIAS" and name not in before:
                continue
            if name not in after:
                failures.append(f"fail {section.lower()} {name}: only in the base")
            elif name not in before:
                failures.append(f"fail {section.lower()} {name}: only in the layout")
            elif before[name] != after[name]:
                failures.append(f"fail {section.lower()} {name}: differs")

    # nets
    names = base["nets"].keys() | layout["nets"].keys()
    changed = {}
    held = []
    for name in names:
        before = base["nets"].get(name)
        after = layout["nets"].get(name)
        if before is None or after is None:
            changed[name] = "only in the base" if after is None else "only in the layout"
        else:
            parts = [part for part in ("connections", "routing") if before[part] != after[part]]
            if parts:
                changed[name] = " and ".join(parts) + (" differ" if len(parts) > 1 else " differs")
        kept = (before or {"held": []})["held"]
        made = (after or {"held": []})["held"]
        if kept != made:
            gone = [text for text in kept if text not in made]
            new = [text for text in made if text not in kept]
            first = (gone or new or ["a statement count"])[0]
            held.append(f"fail held_layers {name}: {len(gone)} statements on via3 to met5 only in the base, "
                        f"{len(new)} only in the layout, first {first}")

    listed = set(touched)
    for name in sorted(changed.keys() - listed):
        failures.append(f"fail wiring {name}: not touched, but {changed[name]}")
    for name in touched:
        if name not in names:
            failures.append(f"fail wiring {name}: touched, but in neither layout")
        elif name not in changed:
            failures.append(f"fail wiring {name}: touched, but unchanged")
    failures += sorted(held)

    lines.append(f"nets compared {len(names)}, nets changed {len(changed)}, touched {len(touched)}, "
                 f"touched and changed {len(listed & changed.keys())}")
    for name in touched:
        if name in changed:
            lines.append(f"touched {name}: {changed[name]}")
    if failures:
        verdict = f"fail wiring: {len(failures)} failures, {args.layout} against {args.base}"
    else:
        verdict = (f"pass wiring: exactly the {len(touched)} touched nets changed, nothing on via3 to met5 did, "
                   f"and the components, pins and special nets are unchanged")
    print("\n".join(lines + failures + [verdict]))
    if args.report:
        args.report.write_text("\n".join(lines + failures + [verdict]) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
