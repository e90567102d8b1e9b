"""Puts the wiring of the touched nets, routed in the scratch layout, into the patched layout.

Every other line of the patched DEF is kept as it is. A touched net must have
the same pins in both DEFs and wiring in the scratch one.

Usage: metal_eco_splice.py PATCHED.def SCRATCH.def TOUCHED OUT.def
"""

import re
import sys


def fail(message):
    sys.exit(f"metal_eco_splice: {message}")


def net_entries(path):
    entries, lines, name, section = {}, [], None, False
    for line in open(path):
        if re.match(r"NETS \d+ ;", line):
            section = True
            continue
        if line.startswith("END NETS"):
            section = False
            continue
        if not section:
            continue
        if name is None:
            match = re.match(r"\s*-\s+(\S+)", line)
            if not match:
                fail(f"{path}: unparsed line in NETS: {line.strip()[:100]}")
            name, lines = match.group(1), []
        lines.append(line)
        if line.rstrip().endswith(";"):
            entries[name] = lines
            name = None
    if not entries:
        fail(f"{path} has no NETS section")
    return entries


def pins(lines):
    text = " ".join(line.strip() for line in lines)
    head = re.split(r"\s\+\s", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) != 5:
        fail("usage: metal_eco_splice.py PATCHED.def SCRATCH.def TOUCHED OUT.def")
    patched_path, scratch_path, touched_path, out_path = sys.argv[1:]
    touched = [line.strip() for line in open(touched_path) if line.strip()]
    if not touched:
        fail(f"{touched_path} lists no net")
    scratch = net_entries(scratch_path)
    patched = net_entries(patched_path)
    for name in touched:
        if name not in scratch or name not in patched:
            fail(f"touched net {name} is missing from a DEF")
        if pins(scratch[name]) != pins(patched[name]):
            fail(f"touched net {name} has other pins in the scratch layout")
        if not any(re.search(r"\b(ROUTED|NEW)\b", line) for line in scratch[name]):
            fail(f"touched net {name} has no wiring in the scratch layout")

    spliced, section, name = 0, False, None
    with open(out_path, "w") as out:
        for line in open(patched_path):
            if re.match(r"NETS \d+ ;", line):
                section = True
            elif line.startswith("END NETS"):
                section = False
            elif section:
                if name is None:
                    name = re.match(r"\s*-\s+(\S+)", line).group(1)
                    if name in touched:
                        out.writelines(scratch[name])
                        spliced += 1
                done = line.rstrip().endswith(";")
                skip = name in touched
                if done:
                    name = None
                if skip:
                    continue
            out.write(line)
    if spliced != len(touched):
        fail(f"spliced {spliced} of {len(touched)} touched nets")
    print(f"metal_eco_splice: wiring of {spliced} touched nets spliced into {out_path}")


if __name__ == "__main__":
    main()
