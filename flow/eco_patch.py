"""Writes the Tcl patch that takes the routed base layout to a new synthesized netlist.

Usage: eco_patch.py BASE_NETLIST NEW_NETLIST LAYOUT_V LAYOUT_DEF PATCH LEF... --added FILE --clocks FILE

The registers of the changed units whose fan-in differs from the base netlist, the
new registers, and the registers of other units that read them get the new netlist's
cones. A cone is built from the layout's own nets wherever one of them carries the
same logic, and the layout's gates that lose every load are swept.
"""
import argparse
import re
import sys
import threading
from collections import defaultdict

PREFIX = "sky130_fd_sc_hd__"
BUFFER = re.compile(r"^(buf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*|bufbuf)_\d+$")
INVERTER = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)_\d+$")
FLOP = re.compile(r"^s?e?df\w+_\d+$")
CLOCK_GATES = ("sdlclkp", "dlclkp")
KEPT = re.compile(r"^(tapvpwrvgnd|decap|fill|diode|conb|sdlclkp|dlclkp)")
KEPT_NAMES = ("clk", "spare", "eco_")
CONE_FANOUT = 24
PLACE_ROUNDS = 40


def fail(message):
    sys.exit(f"eco_patch: {message}")


def kind(cell):
    return cell[len(PREFIX):] if cell.startswith(PREFIX) else cell


def function(cell):
    name = kind(cell)
    if INVERTER.match(name):
        return "inv"
    return re.sub(r"_\d+$", "", name)


def read_lef(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


TOKEN = re.compile(r"\\\S+|\d+'[bh][0-9a-fA-FxzXZ]+|\d+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|[().,;=\[\]:]|\S")


def stem(name):
    """A register's name without the flop type that synthesis appends, which can differ between runs."""
    return name.split("$_")[0]


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name).replace("\\", "")


def constant(token):
    match = re.match(r"^\d+'b([01])$", token.strip())
    return f"const:{match.group(1)}" if match else None


class Netlist:
    """A flat gate netlist: ports, cells with their pin nets, and output aliases."""

    def __init__(self, path, lef):
        self.lef = lef
        self.ports = {}
        self.insts = {}
        self.aliases = {}
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] == "wire":
                continue
            head = tokens[0]
            if head in ("input", "output", "inout"):
                rest = tokens[1:]
                bits = [None]
                if rest and rest[0] == "[":
                    high, low = int(rest[1]), int(rest[3])
                    bits = range(min(high, low), max(high, low) + 1)
                    rest = rest[5:]
                for name in [plain(token) for token in rest if token != ","]:
                    for bit in bits:
                        self.ports[name if bit is None else f"{name}[{bit}]"] = head
            elif head == "assign":
                self.aliases[plain(tokens[1])] = constant(tokens[3]) or plain(tokens[3])
            else:
                cell, name = head, plain(tokens[1])
                if cell not in self.lef:
                    fail(f"{path}: no LEF for {cell} ({name})")
                connections = {}
                for pin, net in re.findall(r"\.\s*(\w+)\s*\(\s*([^()]*?)\s*\)", statement):
                    if net.startswith("{"):
                        parts = [part for part in net.strip("{} ").split(",") if part.strip()]
                        for index, part in enumerate(parts):
                            connections[f"{pin}[{len(parts) - 1 - index}]"] = constant(part) or plain(part)
                    elif net:
                        connections[pin] = constant(net) or plain(net)
                self.insts[name] = (cell, connections)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            elif direction == "output" and name not in self.aliases:
                self.loads[name].append(("port", name))
        for port, net in self.aliases.items():
            self.loads[net].append(("port", port))
        for name, (cell, connections) in self.insts.items():
            for pin, net in connections.items():
                if net.startswith("const:"):
                    continue
                if self.lef[cell].get(pin) == "OUTPUT":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_register(self, name):
        return FLOP.match(kind(self.insts[name][0])) is not None

    def is_macro(self, name):
        return not self.insts[name][0].startswith(PREFIX)

    def inputs(self, name):
        cell, connections = self.insts[name]
        return sorted(pin for pin in connections if self.lef[cell].get(pin) != "OUTPUT")

    def clock_group(self, name):
        """The clock port or the clock gate that clocks a register."""
        source = self.driver.get(self.insts[name][1].get("CLK"))
        if source is None:
            fail(f"{name} has no clock")
        if source[0] == "port":
            return source[1]
        if function(self.insts[source[1]][0]) not in CLOCK_GATES:
            fail(f"{name} is clocked from {source[1]}, which is no clock gate")
        return source[1]


class Keys:
    """Structural keys of nets. Buffers are transparent; registers, ports, macros, clock gates and ties are leaves."""

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.memo = {}
        self.table = table

    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        source = netlist.driver.get(net)
        if net.startswith("const:"):
            result = ("const", net[6:])
        elif source is None:
            result = ("open", net)
        elif source[0] == "port":
            result = ("port", source[1])
        else:
            _, name, pin = source
            cell, connections = netlist.insts[name]
            if function(cell) == "conb":
                result = ("const", "1" if pin == "HI" else "0")
            elif netlist.is_register(name):
                result = ("leaf", stem(name), pin)
            elif netlist.is_macro(name) or function(cell) in CLOCK_GATES:
                result = ("leaf", name, pin)
            elif BUFFER.match(kind(cell)):
                result = self.key(connections[netlist.inputs(name)[0]])
            else:
                result = (function(cell), pin) + tuple((each, self.key(connections[each])) for each in netlist.inputs(name))
        self.memo[net] = self.table.setdefault(result, result)
        return self.memo[net]

    def pin(self, name, pin):
        return self.key(self.netlist.insts[name][1].get(pin, "const:x"))


def read_places(path):
    places = {}
    ports = {}
    units = 1000
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS")
    for line in section.group(1).splitlines():
        match = component.match(line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for statement in section.group(1).split(";") if section else []:
        head = re.match(r"\s*-\s+(\S+)", statement)
        place = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if head and place:
            ports[head.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return places, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("layout")
    parser.add_argument("layout_def")
    parser.add_argument("patch")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--units", default="u_input,u_config")
    parser.add_argument("--added", required=True)
    parser.add_argument("--clocks", required=True)
    args = parser.parse_args()
    units = tuple(unit + "." for unit in args.units.split(","))

    lef = read_lef(args.lef)
    base = Netlist(args.base, lef)
    new = Netlist(args.new, lef)
    layout = Netlist(args.layout, lef)
    places, port_places = read_places(args.layout_def)
    table = {}
    base_keys, new_keys, layout_keys = Keys(base, table), Keys(new, table), Keys(layout, table)

    # registers with new fan-in, matched by name without the flop type
    layout_names = {stem(name): name for name in layout.insts if layout.is_register(name)}
    base_names = {stem(name): name for name in base.insts if base.is_register(name)}
    placed_as = {}
    changed, added, outside = [], [], []
    for name in sorted(new.insts):
        if not new.is_register(name):
            continue
        if stem(name) not in layout_names:
            if stem(name) in base_names:
                fail(f"{name} is in the base netlist but not in the layout")
            added.append(name)
            continue
        if stem(name) not in base_names:
            fail(f"{name} is in the layout but not in the base netlist")
        placed_as[name] = layout_names[stem(name)]
        base_name = base_names[stem(name)]
        if function(new.insts[name][0]) != function(base.insts[base_name][0]):
            fail(f"{name} is a {kind(new.insts[name][0])} in the new netlist and a {kind(base.insts[base_name][0])} in the base")
        if any(new_keys.pin(name, pin) != base_keys.pin(base_name, pin) for pin in new.inputs(name) if pin != "CLK"):
            (changed if name.startswith(units) else outside).append(name)
    for name in added:
        if not name.startswith(units):
            fail(f"new register {name} lies outside {args.units}")

    # Registers of other units whose logic differs are left alone, as synthesis
    # differs there by itself, unless their cones reach a new register or a gate
    # of a changed unit.
    reach = {}

    def reaches(net):
        if net not in reach:
            reach[net] = False
            source = new.driver.get(net)
            if source and source[0] == "cell" and not new.is_macro(source[1]):
                name = source[1]
                if new.is_register(name):
                    reach[net] = name in added
                else:
                    reach[net] = name.startswith(units) or any(reaches(new.insts[name][1][pin]) for pin in new.inputs(name))
        return reach[net]

    readers = [name for name in outside if any(reaches(new.insts[name][1][pin]) for pin in new.inputs(name) if pin != "CLK")]
    outside = [name for name in outside if name not in readers]
    changed += readers
    for name in changed:
        if new_keys.pin(name, "CLK") != base_keys.pin(base_names[stem(name)], "CLK"):
            fail(f"the clock of {name} differs from the base netlist")

    # outputs and macro inputs, which the patch does not drive anew
    ends = [(port, new.aliases.get(port, port), base.aliases.get(port, port)) for port, direction in new.ports.items()
            if direction == "output" and not port.startswith("scan_out")]
    ends += [(f"{name}/{pin}", net, base.insts[name][1].get(pin, "const:x")) for name, (cell, connections) in new.insts.items()
             if new.is_macro(name) for pin, net in connections.items() if lef[cell].get(pin) == "INPUT"]
    for end, net, base_net in ends:
        source = new.driver.get(net)
        if source and source[0] == "cell" and source[1].startswith(units) and new_keys.key(net) != base_keys.key(base_net):
            fail(f"{end} is driven from a changed unit and differs from the base netlist")

    # nets of the layout by key, the clock tree's aside
    candidates = defaultdict(list)
    for net, source in layout.driver.items():
        if source[0] == "cell" and not source[1].startswith("clk") and function(layout.insts[source[1]][0]) not in CLOCK_GATES:
            candidates[layout_keys.key(net)].append(net)

    def driver_place(net):
        source = layout.driver.get(net)
        if source is None:
            return None
        return port_places.get(source[1]) if source[0] == "port" else places.get(source[1])

    # cones
    cells = {}
    new_nets = {}

    def new_net(name, pin):
        return new_nets.setdefault((name, pin), f"eco_net_{len(new_nets)}")

    def realize(net):
        key = new_keys.key(net)
        if key in candidates:
            return ("layout", key)
        source = new.driver.get(net)
        if key[0] in ("const", "leaf", "port", "open") and not (source and source[1] in added):
            fail(f"no net of the layout carries {net} of the new netlist ({key[0]})")
        _, name, pin = source
        if name in added:
            return ("net", new_net(name, pin))
        cell, connections = new.insts[name]
        if BUFFER.match(kind(cell)):
            return realize(connections[new.inputs(name)[0]])
        if name not in cells:
            cells[name] = None
            cells[name] = {each: realize(connections[each]) for each in new.inputs(name)}
        return ("net", new_net(name, pin))

    # Pins that keep their logic keep their nets, such as the reset of a register whose data changed.
    targets = []
    for name in added + changed:
        for pin in new.inputs(name):
            if pin == "CLK" or name in placed_as and new_keys.pin(name, pin) == base_keys.pin(base_names[stem(name)], pin):
                continue
            targets.append((placed_as.get(name, name), pin, realize(new.insts[name][1][pin])))

    # first places: every new cell at the mean of the pins around it, from the
    # middle of its unit's registers
    members = defaultdict(list)
    for name, inputs in cells.items():
        for ref in inputs.values():
            members[ref].append(name)
        for pin in new.insts[name][1]:
            if lef[new.insts[name][0]].get(pin) == "OUTPUT":
                members[("net", new_net(name, pin))].append(name)
    for name in added:
        members[("net", new_net(name, "Q"))].append(name)
    for name, pin, ref in targets:
        members[ref].append(name)
    refs_of = defaultdict(list)
    for ref, names in members.items():
        for name in names:
            refs_of[name].append(ref)
    anchor = {ref: driver_place(min(candidates[ref[1]], key=len)) for ref in members if ref[0] == "layout"}
    centres = {}
    for unit in units:
        spots = [places[name] for name in layout.insts if name.startswith(unit) and layout.is_register(name) and name in places]
        centres[unit] = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
    movable = list(cells) + added
    position = {name: centres[next((unit for unit in units if name.startswith(unit)), units[0])] for name in movable}
    for _ in range(PLACE_ROUNDS):
        for name in movable:
            spots = []
            for ref in refs_of[name]:
                if len(members[ref]) > CONE_FANOUT:
                    continue
                spots += [position[other] if other in position else places.get(other) for other in members[ref] if other != name]
                spots.append(anchor.get(ref))
            spots = [spot for spot in spots if spot]
            if spots:
                position[name] = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

    # Each pin takes the copy of its signal whose driver is nearest, such as a
    # buffer of the reset tree or of an input port.
    loads = {net: sum(1 for load in found if load[0] == "port" or function(layout.insts[load[0]][0]) != "diode")
             for net, found in layout.loads.items()}

    def reference(ref, spot):
        if ref[0] == "net":
            return f"net {ref[1]}"
        options = [(net, driver_place(net)) for net in candidates[ref[1]]]
        options = [(net, place) for net, place in options if place]
        if not options:
            fail(f"no placed driver for {ref[1]}")
        net = min(options, key=lambda option: abs(option[1][0] - spot[0]) + abs(option[1][1] - spot[1]))[0]
        loads[net] = loads.get(net, 0) + 1
        _, source, pin = layout.driver[net]
        return f"pin {{{source}}} {pin}"

    lines = [f"eco_net {net}" for net in new_nets.values()]
    labels = {name: f"eco_{index}" for index, name in enumerate(cells)}
    for name in added:
        x, y = position[name]
        lines.append(f"eco_cell {{{name}}} {new.insts[name][0]} {x:.2f} {y:.2f}")
        lines.append(f"eco_hook {{{name}}} Q net {new_net(name, 'Q')}")
    for name, inputs in cells.items():
        cell, connections = new.insts[name]
        x, y = position[name]
        lines.append(f"eco_cell {labels[name]} {cell} {x:.2f} {y:.2f}")
        for pin in connections:
            if lef[cell].get(pin) == "OUTPUT":
                lines.append(f"eco_hook {labels[name]} {pin} net {new_net(name, pin)}")
        for pin, ref in inputs.items():
            lines.append(f"eco_hook {labels[name]} {pin} {reference(ref, (x, y))}")
    rewired = 0
    dead = []
    for name, pin, ref in targets:
        old = layout.insts[name][1].get(pin) if name in layout.insts else None
        if ref[0] == "layout" and old is not None and layout_keys.key(old) == ref[1]:
            continue
        if old is not None:
            rewired += 1
            if not old.startswith("const:"):
                loads[old] -= 1
                dead.append(old)
        lines.append(f"eco_hook {{{name}}} {pin} {reference(ref, position.get(name) or places[name])}")

    # sweep of the gates left without loads, again and again up their cones
    swept = []
    while dead:
        net = dead.pop()
        source = layout.driver.get(net)
        if loads.get(net, 0) > 0 or net in layout.ports or not source or source[0] != "cell":
            continue
        name = source[1]
        cell, connections = layout.insts[name]
        if name in swept or layout.is_register(name) or layout.is_macro(name) or KEPT.match(kind(cell)) \
                or name.startswith(KEPT_NAMES):
            continue
        if any(loads.get(each, 0) > 0 or each in layout.ports
               for pin, each in connections.items() if lef[cell].get(pin) == "OUTPUT"):
            continue
        swept.append(name)
        for pin in layout.inputs(name):
            each = connections[pin]
            if not each.startswith("const:"):
                loads[each] -= 1
                dead.append(each)
    lines += [f"eco_sweep {{{name}}}" for name in swept]

    with open(args.patch, "w") as handle:
        handle.write(f"# written by flow/eco_patch.py from {args.new} and {args.layout}\n")
        handle.write("\n".join(lines) + "\n")
    with open(args.added, "w") as handle:
        for name in added:
            group = new.clock_group(name)
            if group != "core_clk" and group not in base.insts:
                fail(f"new register {name} hangs on a new clock gate {group}")
            handle.write(f"{name} {group}\n")
    with open(args.clocks, "w") as handle:
        for name in sorted(base.insts):
            if base.is_register(name):
                handle.write(f"{name} {base.clock_group(name)}\n")

    print(f"eco_patch: {len(changed) - len(readers)} registers of {args.units} and {len(readers)} of other units "
          f"with new fan-in, {len(added)} new registers")
    print(f"eco_patch: {len(cells)} cone cells, {rewired} register pins rewired, {len(swept)} cells swept")
    if outside:
        print(f"eco_patch: {len(outside)} registers of other units differ in structure alone and keep their cones, "
              f"such as {outside[0]}")
    for name in changed:
        print(f"changed {name}")
    for name in added:
        print(f"added {name}")


if __name__ == "__main__":
    # The cones of the read mux and the counter are deep, and keys recurse.
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    status = []

    def run():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            print(stop, file=sys.stderr)
            status.append(1)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
