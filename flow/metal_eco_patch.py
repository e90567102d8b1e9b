"""Derives a metal-only patch from two synthesized netlists and a routed DEF.

The registers whose inputs changed are found by simulating both netlists on
the same random values of every register output and input port. Each changed
input's cone in the new netlist gives its truth table, which is mapped onto
unused spare cells of the layout, nearest clusters first, with the cluster's
tie cell for a constant. The patch is written as Tcl commands for
flow/metal_eco.tcl, with the list of nets that it touches.

Usage: metal_eco_patch.py OLD.v NEW.v BASE.def OUT.tcl --liberty FILE... --report FILE --touched FILE
"""

import argparse
import itertools
import random
import re
import sys
from collections import defaultdict

PREFIX = "sky130_fd_sc_hd__"
NET_PREFIX = "eco13_"
WIDTH = 256
MAX_SUPPORT = 3
MAX_CELLS = 4


def fail(message):
    sys.exit(f"metal_eco_patch: {message}")


# liberty: pin directions, output functions and sequential cells
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        body = group_body(text, match.end() - 1)
        pins = {}
        functions = {}
        for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = group_body(body, pin.end() - 1)
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
            if not direction:
                continue
            pins[pin.group(1)] = direction.group(1)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if function and direction.group(1) == "output":
                functions[pin.group(1)] = function.group(1)
        sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body))
        cells[name] = {"pins": pins, "functions": functions, "sequential": sequential}
    if not cells:
        fail(f"no cell read from {path}")
    return cells


def group_body(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:position]
    fail("unbalanced group in the liberty file")


# liberty function strings as python expressions over a dict of ints
def compile_function(function, mask):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]|\s+", function)
    if "".join(tokens) != function:
        fail(f"unparsed liberty function {function!r}")
    tokens = [token for token in tokens if not token.isspace()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        left = term()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {term()})"
        return left

    def term():
        left = xor_term()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")", "^", "'")):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {xor_term()})"
        return left

    def xor_term():
        left = factor()
        while peek() == "^":
            take()
            left = f"({left} ^ {factor()})"
        return left

    def factor():
        token = take()
        if token == "!":
            value = f"({mask} ^ {factor()})"
        elif token == "(":
            value = expression()
            if take() != ")":
                fail(f"unbalanced liberty function {function!r}")
        elif token in ("0", "1"):
            value = str(mask if token == "1" else 0)
        elif re.match(r"[A-Za-z_]\w*$", token):
            value = f"v[{token!r}]"
        else:
            fail(f"unparsed liberty function {function!r}")
        while peek() == "'":
            take()
            value = f"({mask} ^ {value})"
        return value

    source = expression()
    if position != len(tokens):
        fail(f"unparsed liberty function {function!r}")
    return eval(f"lambda v: {source}")


# gate-level netlist of one flat module
def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for kind, body in re.findall(r"\b(input|output|inout)\b([^;]*);", text):
        width = re.match(r"\s*\[(\d+):(\d+)\]", body)
        names = re.sub(r"\s*\[\d+:\d+\]", "", body).replace(",", " ").split()
        for name in names:
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    for assign in re.findall(r"\bassign\b[^;]*;", text):
        fail(f"netlist assignment not handled: {assign.strip()}")
    instances = {}
    pattern = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    body = re.sub(r"\b(input|output|inout|wire)\b[^;]*;", "", body)
    for cell, name, connections in pattern.findall(body):
        if cell not in cells:
            fail(f"{path}: cell {cell} of {name} is not in the liberty file")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [item.strip() for item in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net_name(bit)
            elif net:
                pins[pin] = net_name(net)
        instances[plain(name)] = (cell, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return ports, instances


def direction(cell, pin):
    pins = cell["pins"]
    return pins.get(pin) or pins.get(pin.split("[")[0])


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_name(net):
    net = plain(net.strip())
    constant = re.match(r"1'[bh]([01])$", net)
    if constant:
        return f"<{constant.group(1)}>"
    return net.replace(" ", "")


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path, cells)
        self.cells = cells
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if direction(cells[cell], pin) == "output":
                    self.driver[net] = (name, pin)

    def is_leaf(self, name):
        cell = self.cells[self.instances[name][0]]
        return cell["sequential"] or not cell["functions"]

    # input pins of registers, clock gates and macros, and output ports
    def endpoints(self):
        points = {}
        for name, (cell, pins) in self.instances.items():
            if not self.is_leaf(name):
                continue
            for pin, net in pins.items():
                if direction(self.cells[cell], pin) == "input":
                    points[(name, pin)] = net
        for port, kind in self.ports.items():
            if kind == "output":
                points[("port", port)] = port
        return points

    def leaf_key(self, net):
        if net.startswith("<"):
            return net
        if net in self.driver:
            name, pin = self.driver[net]
            if self.is_leaf(name):
                return (name, pin)
            return None
        if self.ports.get(net) == "input":
            return ("port", net)
        fail(f"net {net} has no driver")

    def evaluate(self, net, leaves, values, mask):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if isinstance(key, str):
                    values[current] = mask if key == "<1>" else 0
                else:
                    values[current] = leaves(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            inputs = [pins[input_pin] for input_pin, kind in self.cells[cell]["pins"].items()
                      if kind == "input" and input_pin in pins]
            missing = [input_net for input_net in inputs if input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            function = self.cells[cell]["compiled"][pin]
            named = {input_pin: values[pins[input_pin]] for input_pin, kind in self.cells[cell]["pins"].items()
                     if kind == "input" and input_pin in pins}
            values[current] = function(named)
            stack.pop()
        return values[net]

    def cone_leaves(self, net):
        seen, leaves, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.leaf_key(current)
            if key is not None:
                if not isinstance(key, str):
                    leaves.add(key)
                continue
            name, _ = self.driver[current]
            cell, pins = self.instances[name]
            stack.extend(net for pin, net in pins.items() if direction(self.cells[cell], pin) == "input")
        return sorted(leaves)

    def cone_gates(self, net):
        seen, gates, stack = set(), [], [net]
        while stack:
            current = stack.pop()
            if current in seen or self.leaf_key(current) is not None:
                continue
            seen.add(current)
            name, _ = self.driver[current]
            cell, pins = self.instances[name]
            gates.append((name, cell))
            stack.extend(net for pin, net in pins.items() if direction(self.cells[cell], pin) == "input")
        return gates


def changed_endpoints(old, new, mask):
    randomness = random.Random(13)
    draws = {}

    def leaves(key):
        if key not in draws:
            draws[key] = randomness.getrandbits(WIDTH)
        return draws[key]

    old_points, new_points = old.endpoints(), new.endpoints()
    only_old = sorted(set(old_points) - set(new_points))
    only_new = sorted(set(new_points) - set(old_points))
    if only_old or only_new:
        fail(f"endpoints differ between the netlists: {only_old[:5]} {only_new[:5]}")
    old_values, new_values, changed = {}, {}, []
    for key in sorted(old_points):
        if old.evaluate(old_points[key], leaves, old_values, mask) != new.evaluate(new_points[key], leaves, new_values, mask):
            changed.append(key)
    return changed


def truth_table(netlist, net, support):
    table = 0
    for row in range(1 << len(support)):
        values = {key: (row >> index) & 1 for index, key in enumerate(support)}
        if netlist.evaluate(net, lambda key: values[key], {}, 1) & 1:
            table |= 1 << row
    return table


# DEF: components, pins of each net, and the spare clusters
def read_def(path):
    components, nets, section, entry = {}, {}, None, ""
    pin_nets = {}
    for line in open(path):
        stripped = line.strip()
        if re.match(r"(COMPONENTS|NETS|PINS) \d+ ;", stripped):
            section = stripped.split()[0]
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        entry += " " + stripped
        if not stripped.endswith(";"):
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not match:
                fail(f"unparsed component: {entry.strip()[:120]}")
            components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif section == "NETS":
            match = re.match(r"\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", entry)
            if not match:
                fail(f"unparsed net: {entry.strip()[:120]}")
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            nets[match.group(1)] = pins
            for inst, pin in pins:
                pin_nets[(inst, pin)] = match.group(1)
        entry = ""
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return components, nets, pin_nets


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def spare_clusters(components, nets, pin_nets, cells):
    clusters = defaultdict(lambda: {"cells": [], "tie": None})
    for name, (master, x, y) in components.items():
        match = re.match(r"spare_(\w+?)_(\d+|tie)$", name)
        if not match:
            continue
        cluster = clusters[match.group(1)]
        if match.group(2) == "tie":
            cluster["tie"] = name
        else:
            cluster["cells"].append(name)
        cluster.setdefault("points", []).append((x, y))
    for name, cluster in clusters.items():
        tie = cluster["tie"]
        if tie is None:
            fail(f"spare cluster {name} has no tie cell")
        cluster["low"] = pin_nets.get((tie, "LO"))
        cluster["high"] = pin_nets.get((tie, "HI"))
        free = []
        for inst in cluster["cells"]:
            master = components[inst][0]
            pins = cells[master]["pins"]
            inputs_tied = all(pin_nets.get((inst, pin)) in (cluster["low"], cluster["high"])
                              for pin, kind in pins.items() if kind == "input")
            outputs_open = all(len(nets.get(pin_nets.get((inst, pin)), [])) <= 1
                               for pin, kind in pins.items() if kind == "output")
            if inputs_tied and outputs_open and not cells[master]["sequential"] and cells[master]["functions"]:
                free.append(inst)
        cluster["free"] = sorted(free, key=natural)
        xs = [point[0] for point in cluster["points"]]
        ys = [point[1] for point in cluster["points"]]
        cluster["centre"] = (sum(xs) / len(xs), sum(ys) / len(ys))
    return clusters


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# truth tables over up to three variables, with their cheapest trees of spare cells
def gate_types(masters, cells):
    types = {}
    for master in masters:
        pins = [pin for pin, kind in cells[master]["pins"].items() if kind == "input"]
        outputs = list(cells[master]["functions"])
        if len(outputs) != 1:
            continue
        types[master] = (pins, outputs[0], cells[master]["compiled"][outputs[0]])
    return types


def cheapest_trees(variables, types, wanted):
    mask = (1 << (1 << variables)) - 1
    tree = {}
    for index in range(variables):
        table = 0
        for row in range(1 << variables):
            if (row >> index) & 1:
                table |= 1 << row
        tree.setdefault(table, ("var", index))
    tree.setdefault(0, ("const", 0))
    tree.setdefault(mask, ("const", 1))
    cost = {table: 0 for table in tree}
    by_cost = {0: sorted(tree)}
    tops = defaultdict(list)
    for total in range(1, MAX_CELLS + 1):
        found = {}
        for master, (pins, _, function) in sorted(types.items(), key=lambda item: (len(item[1][0]), item[0])):
            for split in compositions(total - 1, len(pins)):
                for inputs in itertools.product(*(by_cost.get(part, []) for part in split)):
                    table = function(dict(zip(pins, inputs))) & mask
                    if table in wanted:
                        tops[table].append((total, (master, inputs)))
                    if table not in cost and table not in found:
                        found[table] = (master, inputs)
        for table, node in found.items():
            cost[table], tree[table] = total, node
        by_cost[total] = sorted(found)
    return cost, tree, tops


def compositions(total, parts):
    if parts == 1:
        yield (total,)
        return
    for first in range(total + 1):
        for rest in compositions(total - first, parts - 1):
            yield (first,) + rest


def expand(table, tree):
    node = tree[table]
    if node[0] in ("var", "const"):
        return node
    master, inputs = node
    return (master, tuple(expand(item, tree) for item in inputs))


def global_node(node, support):
    if node[0] == "var":
        return ("net", support[node[1]])
    if node[0] == "const":
        return ("const", node[1])
    master, inputs = node
    return (master, tuple(global_node(item, support) for item in inputs))


def collect(node, nodes):
    if node[0] in ("net", "const"):
        return
    for item in node[1]:
        collect(item, nodes)
    nodes.setdefault(node, len(nodes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("base_def")
    parser.add_argument("out")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--touched", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    mask = (1 << WIDTH) - 1
    for cell in cells.values():
        cell["compiled"] = {pin: compile_function(function, mask) for pin, function in cell["functions"].items()}
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    report = []

    # changed register inputs
    changed = changed_endpoints(old, new, mask)
    if not changed:
        fail("the netlists differ at no register input or output port")
    report.append(f"changed inputs: {len(changed)} of {len(new.endpoints())} register, macro and port inputs")
    components, nets, pin_nets = read_def(arguments.base_def)
    targets = []
    for inst, pin in changed:
        if inst == "port":
            fail(f"output port {pin} changed, which a spare cell cannot serve without a new pin")
        net = new.instances[inst][1][pin]
        support = new.cone_leaves(net)
        if len(support) > MAX_SUPPORT:
            fail(f"{inst}/{pin} depends on {len(support)} leaves, more than the {MAX_SUPPORT} that the mapping handles")
        table = truth_table(new, net, support)
        gates = new.cone_gates(net)
        report.append(f"input {inst}/{pin}: leaves {', '.join(f'{leaf[0]}/{leaf[1]}' for leaf in support)}; "
                      f"truth table {table:#04x}; synthesized cone {', '.join(f'{cell[len(PREFIX):]} {name}' for name, cell in sorted(gates))}")
        layout_inst = def_name(inst)
        if layout_inst not in components:
            fail(f"register {inst} is not in the layout")
        leaf_nets = []
        for leaf_inst, leaf_pin in support:
            if leaf_inst == "port":
                leaf_net = def_name(leaf_pin)
            else:
                leaf_net = pin_nets.get((def_name(leaf_inst), leaf_pin))
            if leaf_net is None:
                fail(f"leaf {leaf_inst}/{leaf_pin} has no net in the layout")
            leaf_nets.append(leaf_net)
        targets.append({"inst": layout_inst, "pin": pin, "support": leaf_nets, "table": table,
                        "old_net": pin_nets.get((layout_inst, pin))})

    # clusters by distance from the changed registers and their leaves
    clusters = spare_clusters(components, nets, pin_nets, cells)
    points = []
    for target in targets:
        points.append(components[target["inst"]][1:])
        for leaf_net in target["support"]:
            for inst, _ in nets[leaf_net]:
                if inst in components and components[inst][0].startswith(PREFIX) and cells[components[inst][0]]["sequential"]:
                    points.append(components[inst][1:])
    centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    order = sorted(clusters, key=lambda name: abs(clusters[name]["centre"][0] - centre[0]) + abs(clusters[name]["centre"][1] - centre[1]))
    report.append("clusters by distance from the registers (um): " + ", ".join(
        f"{name} {(abs(clusters[name]['centre'][0] - centre[0]) + abs(clusters[name]['centre'][1] - centre[1])) / 1000:.0f}"
        for name in order))

    # trees of each target over its own leaves, with the other top gates as alternatives
    masters = sorted({components[inst][0] for name in order for inst in clusters[name]["free"]})
    types = gate_types(masters, cells)
    trees = {}
    for target in targets:
        variables = len(target["support"])
        wanted = {other["table"] for other in targets if len(other["support"]) == variables}
        if variables not in trees:
            trees[variables] = cheapest_trees(variables, types, wanted)
        cost, tree, tops = trees[variables]
        if target["table"] not in cost:
            fail(f"{target['inst']}/{target['pin']} has no tree of {MAX_CELLS} spare cells or fewer")
        if cost[target["table"]] == 0:
            fail(f"{target['inst']}/{target['pin']} needs no gate, which a metal-only patch serves without spares")
        candidates = []
        for total, (master, inputs) in tops[target["table"]]:
            if total > cost[target["table"]] + 1:
                continue
            local = (master, tuple(expand(item, tree) for item in inputs))
            node = global_node(local, target["support"])
            if node not in candidates:
                candidates.append(node)
        target["candidates"] = candidates

    # the combination that fits the fewest nearest clusters, then the fewest cells
    def clusters_needed(needed):
        available = defaultdict(int)
        for count, name in enumerate(order, 1):
            for inst in clusters[name]["free"]:
                available[components[inst][0]] += 1
            if all(available[master] >= number for master, number in needed.items()):
                return count
        return None

    # depth-first over the targets, cheapest additions first, bounded by the best so far
    best = None
    chosen_nodes = []

    def search(index, nodes):
        nonlocal best
        needed = defaultdict(int)
        for node in nodes:
            needed[node[0]] += 1
        count = clusters_needed(needed)
        if count is None or (best is not None and (count, len(nodes)) >= best[0]):
            return
        if index == len(targets):
            best = ((count, len(nodes)), tuple(chosen_nodes), dict(nodes))
            return
        options = []
        for node in targets[index]["candidates"]:
            extended = dict(nodes)
            collect(node, extended)
            options.append((len(extended), len(options), node, extended))
        for _, _, node, extended in sorted(options, key=lambda option: option[:2]):
            chosen_nodes.append(node)
            search(index + 1, extended)
            chosen_nodes.pop()

    search(0, {})
    if best is None:
        fail("the spare clusters hold too few free cells of the needed kinds")
    (count, cells_used), combination, nodes = best
    for target, node in zip(targets, combination):
        target["node"] = node
    chosen = defaultdict(list)
    for name in order[:count]:
        for inst in clusters[name]["free"]:
            chosen[components[inst][0]].append((name, inst))
    report.append(f"mapping: {cells_used} spare cells in the nearest {count} cluster(s), "
                  f"from {' x '.join(str(len(target['candidates'])) for target in targets)} candidate trees")

    # patch
    commands, touched, assignment = [], set(), {}
    for node, index in sorted(nodes.items(), key=lambda item: item[1]):
        cluster, inst = chosen[node[0]].pop(0)
        assignment[node] = (cluster, inst)
    for node, (cluster, inst) in sorted(assignment.items(), key=lambda item: nodes[item[0]]):
        master = node[0]
        pins, output, _ = types[master]
        touched.add(clusters[cluster]["low"])
        for pin in pins:
            old_net = pin_nets.get((inst, pin))
            touched.add(old_net)
        out_net = f"{NET_PREFIX}{inst}_{output}"
        commands.append(f"eco_net {out_net}")
        commands.append(f"eco_connect {inst} {output} {out_net}")
        touched.add(out_net)
        for pin, item in zip(pins, node[1]):
            if item[0] == "net":
                net = item[1]
            elif item[0] == "const":
                net = clusters[cluster]["high" if item[1] else "low"]
                if net is None:
                    net = f"{NET_PREFIX}{clusters[cluster]['tie']}_HI"
                    if f"eco_net {net}" not in commands:
                        commands.append(f"eco_net {net}")
                        commands.append(f"eco_connect {clusters[cluster]['tie']} HI {net}")
                    clusters[cluster]["high"] = net
            else:
                net = f"{NET_PREFIX}{assignment[item][1]}_{types[item[0]][1]}"
            if pin_nets.get((inst, pin)) != net:
                commands.append(f"eco_connect {inst} {pin} {net}")
                touched.add(net)
        report.append(f"spare {inst} ({master[len(PREFIX):]}, cluster {cluster}): "
                      + ", ".join(f"{pin} {describe(item, assignment, types)}" for pin, item in zip(pins, node[1]))
                      + f" -> {out_net}")
    for target in targets:
        cluster, inst = assignment[target["node"]]
        out_net = f"{NET_PREFIX}{inst}_{types[target['node'][0]][1]}"
        commands.append(f"eco_connect {target['inst']} {target['pin']} {out_net}")
        touched.add(target["old_net"])
        report.append(f"register {target['inst']}/{target['pin']}: {target['old_net']} -> {out_net}")
    touched.discard(None)

    with open(arguments.out, "w") as out:
        out.write("# written by flow/metal_eco_patch.py\n")
        for command in commands:
            out.write(" ".join("{" + word + "}" for word in command.split()) + "\n")
    with open(arguments.touched, "w") as out:
        out.write("\n".join(sorted(touched, key=natural)) + "\n")
    report.append(f"spare cells used: {len(assignment)}; nets touched: {len(touched)}")
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    for line in report:
        print(f"metal_eco_patch: {line}")


def describe(item, assignment, types):
    if item[0] == "net":
        return item[1]
    if item[0] == "const":
        return "tie high" if item[1] else "tie low"
    return f"{assignment[item][1]}/{types[item[0]][1]}"


if __name__ == "__main__":
    main()
