#!/usr/bin/env python3
"""Functional patch of a routed level from its resynthesized netlist."""

import argparse
import gzip
import hashlib
import itertools
import json
import math
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 16384
CLASSES = 4
MASK = (1 << (WIDTH * CLASSES)) - 1
HELD_LOW = {"scan_en", "test_mode"}
# The chains' ends, which the netlist ties low until scan is stitched.
INSERTED_OUTPUTS = {"scan_out"}


COMMON = random.Random(1).getrandbits(WIDTH)


class PatchError(Exception):
    pass


# cell library

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.clock_gate = False


def compile_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v[{m.group(1)!r}]" if m.group(1) in pins else m.group(1), expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


def read_liberty(paths, cells):
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?([\w$]+)\"?\s*\)", chunk).group(1)
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", chunk))
            cell.clock_gate = "clock_gating_integrated_cell" in chunk
            for pin, body in re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)", chunk, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    cell.outputs.append(pin)
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", body)
                    if function:
                        cell.functions[pin] = function.group(1)
                else:
                    cell.inputs.append(pin)
            cells[name] = cell
    for cell in cells.values():
        if not cell.sequential and not cell.clock_gate:
            try:
                cell.compiled = {pin: compile_function(text, cell.inputs) for pin, text in cell.functions.items()}
            except SyntaxError:
                cell.sequential = True


def read_lef_macros(paths, cells):
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            cell = Cell(name)
            cell.sequential = True
            for pin, pin_body in re.findall(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                # A bus comes as one pin a bit, which the netlists name by bus.
                side = cell.outputs if direction and direction.group(1) == "OUTPUT" else cell.inputs
                if bit_base(pin) not in side:
                    side.append(bit_base(pin))
            cells[name] = cell


# netlists

def plain(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self):
        self.insts = {}  # name: [master, {pin: net}]
        self.ports = {}  # name: (direction, net)
        self.places = {}  # name: (x, y)
        self.db_names = {}  # plain name: database name, instances and nets

    def finish(self, cells):
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if direction == "input":
                self.drivers[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for name, (master, pins) in self.insts.items():
            cell = cells.get(master)
            if cell is None:
                raise PatchError(f"no Liberty or LEF cell for {master} of {name}")
            for pin, net in pins.items():
                if bit_base(pin) in cell.outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def bit_base(pin):
    return pin.split("[")[0]


# A register keeps its name through synthesis, but the suffix that names its
# kind can change with its logic (an enable added, say).
def register_key(name):
    return name.split("$_")[0]


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[{}(),.;=]")


def read_verilog(path):
    """The flat netlist that Yosys writes."""
    netlist = Netlist()
    widths = {}
    tokens = TOKEN.findall(Path(path).read_text())
    position = 0

    def net_bits(items):
        bits = []
        index = 0
        while index < len(items):
            token = items[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0]]
                number = int(value[1:].replace("_", ""), base)
                bits += [f"const{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
                index += 1
                continue
            name = plain(token)
            if index + 1 < len(items) and items[index + 1].startswith("["):
                bits.append(f"{name}[{items[index + 1].strip('[] ')}]")
                index += 2
                continue
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(name)
            index += 1
        return bits

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "wire", "inout"):
            end = tokens.index(";", position)
            items = tokens[position + 1:end]
            span = None
            if items and items[0].startswith("["):
                high, low = (int(value) for value in items[0].strip("[] ").split(":"))
                span = (high, low)
                items = items[1:]
            for name in (plain(item) for item in items if item != ","):
                if span:
                    widths[name] = span
                if token in ("input", "output"):
                    step = -1 if span and span[0] >= span[1] else 1
                    for bit in ([f"{name}[{b}]" for b in range(span[0], span[1] + step, step)] if span else [name]):
                        netlist.ports[bit] = (token, bit)
            position = end + 1
        elif token in ("module", "endmodule", "assign"):
            if token == "assign":
                raise PatchError(f"{path}: assign statements are not expected in a mapped netlist")
            position = tokens.index(";", position) + 1 if token == "module" else position + 1
        elif re.match(r"[A-Za-z_\\]", token) and position + 2 < len(tokens) and tokens[position + 2] == "(":
            master, name = token, plain(tokens[position + 1])
            depth, index = 0, position + 2
            pins = {}
            while True:
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif tokens[index] == "." and depth == 1:
                    pin = tokens[index + 1]
                    close = index + 3
                    level = 1
                    while level:
                        level += {"(": 1, ")": -1}.get(tokens[close], 0)
                        close += 1
                    bits = net_bits(tokens[index + 3:close - 1])
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    index = close - 1
                index += 1
            netlist.insts[name] = [master, {pin: net for pin, net in pins.items() if net}]
            position = tokens.index(";", index) + 1
        else:
            position += 1
    return netlist


def read_dump(path):
    """The routed database as the route step's dump gives it."""
    netlist = Netlist()
    for line in Path(path).read_text().splitlines():
        kind, *fields = line.split("\t")
        if kind == "inst":
            name, master, x, y = fields
            netlist.insts[plain(name)] = [master, {}]
            netlist.places[plain(name)] = (float(x), float(y))
            netlist.db_names[plain(name)] = name
        elif kind == "pin":
            inst, pin, net = fields
            netlist.insts[plain(inst)][1][plain(pin)] = plain(net)
            netlist.db_names.setdefault("net:" + plain(net), net)
        elif kind == "port":
            name, direction, net = fields
            netlist.ports[plain(name)] = (direction, plain(net))
            netlist.db_names.setdefault("net:" + plain(net), net)
    return netlist


# signatures
# Each start point takes random words of four kinds: even, mostly equal to
# one common word, mostly 0 and mostly 1. The skewed kinds reach wide
# compares and reductions, which even words leave constant.

SEED = b""


def start_value(key):
    seed = int.from_bytes(hashlib.blake2b(SEED + key.encode(), digest_size=16).digest(), "little")
    draw = random.Random(seed)
    words = [draw.getrandbits(WIDTH) for _ in range(11)]
    full = (1 << WIDTH) - 1
    rare16 = words[1] & words[2] & words[3] & words[4]
    rare8 = words[5] & words[6] & words[7]
    rare8b = words[8] & words[9] & words[10]
    return words[0] | ((COMMON ^ rare16) << WIDTH) | (rare8 << 2 * WIDTH) | ((full ^ rare8b) << 3 * WIDTH)


# A register's QN takes the complement of its Q word. The kit's scan flops
# have QN alone, so words drawn for QN would make every compare of a register
# with a memory output or a port unequal in the skewed kinds.
def state_value(inst, pin):
    if pin == "QN":
        return MASK ^ start_value(f"state:{register_key(inst)}/Q")
    return start_value(f"state:{register_key(inst)}/{pin}")


def signatures(netlist, cells):
    values = {"const0": 0, "const1": MASK}
    for name, (direction, net) in netlist.ports.items():
        if direction == "input":
            values[net] = 0 if bit_base(name) in HELD_LOW else start_value("port:" + name)
    stack = []

    def value(net):
        if net in values:
            return values[net]
        stack.append(net)
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            master, pins = netlist.insts[inst]
            cell = cells[master]
            if cell.sequential or cell.clock_gate or pin not in getattr(cell, "compiled", {}):
                values[current] = state_value(inst, pin)
                stack.pop()
                continue
            missing = [pins[p] for p in cell.inputs if p in pins and pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: values[pins[p]] if p in pins else 0 for p in cell.inputs}
            values[current] = cell.compiled[pin](inputs)
            stack.pop()
        return values[net]

    for net in list(netlist.drivers) + list(netlist.loads):
        value(net)
    return values


# end points
# Register and clock gate inputs, macro inputs and output ports. A clock
# gate is known by the registers that it clocks, since its name is the
# synthesis tool's own.

def clock_root(netlist, cells, net, depth=0):
    driver = netlist.drivers.get(net)
    if driver is None or depth > 64:
        return None
    inst, pin = driver
    if inst == "port":
        return ("port", pin)
    master, pins = netlist.insts[inst]
    cell = cells[master]
    if cell.clock_gate:
        return ("gate", inst)
    if not cell.sequential and len([p for p in cell.inputs if p in pins]) == 1:
        source = next(pins[p] for p in cell.inputs if p in pins)
        return clock_root(netlist, cells, source, depth + 1)
    return None


def registers(netlist, cells):
    found = {}
    for name, (master, pins) in netlist.insts.items():
        cell = cells[master]
        if cell.sequential and not cell.clock_gate and "D" in pins and "CLK" in pins and master.startswith(("DFF", "SDF")):
            found[name] = pins
    return found


def gate_groups(netlist, cells, flops):
    groups = defaultdict(set)
    for name, pins in flops.items():
        root = clock_root(netlist, cells, pins["CLK"])
        if root:
            groups[root].add(register_key(name))
    return groups


def end_points(netlist, cells, flops, gate_names):
    ends = {}
    for name, pins in flops.items():
        ends[f"reg:{register_key(name)}"] = (name, "D", pins["D"])
    for name, (master, pins) in netlist.insts.items():
        cell = cells[master]
        if cell.clock_gate and name in gate_names:
            ends[f"gate:{gate_names[name]}"] = (name, "ENA", pins.get("ENA", "const0"))
        elif cell.sequential and not master.startswith(("DFF", "SDF", "DLL", "DHL", "ICG")):
            for pin, net in pins.items():
                if bit_base(pin) in cell.inputs and bit_base(pin) not in ("clk", "CLK"):
                    ends[f"macro:{name}/{pin}"] = (name, pin, net)
    for name, (direction, net) in netlist.ports.items():
        if direction == "output" and bit_base(name) not in INSERTED_OUTPUTS:
            ends[f"port:{name}"] = ("port", name, net)
    return ends


# proofs
# ABC proves each pair of nets equal, one cone at a time, with the start
# points of both netlists shared by name.

def cone_lines(netlist, cells, nets, prefix, names, inputs, lines):
    stack = list(nets)
    while stack:
        net = stack.pop()
        if (prefix, net) in names:
            continue
        name = f"{prefix}{len(names)}"
        names[(prefix, net)] = name
        driver = netlist.drivers.get(net)
        if net in ("const0", "const1") or driver is None:
            lines.append(f".names {name}\n" + ("1\n" if net == "const1" else ""))
            continue
        inst, pin = driver
        if inst == "port":
            if bit_base(pin) in HELD_LOW:
                lines.append(f".names {name}\n")
                continue
            key = f"port:{pin}"
        else:
            master, pins = netlist.insts[inst]
            cell = cells[master]
            if not (cell.sequential or cell.clock_gate or pin not in getattr(cell, "compiled", {})):
                used = [p for p in cell.inputs if p in pins]
                stack += [pins[p] for p in used]
                lines.append((name, cell, pin, [(prefix, pins[p]) for p in used], used))
                continue
            key = f"state:{register_key(inst)}/{'Q' if pin == 'QN' else pin}"
        inputs.setdefault(key, f"s{len(inputs)}")
        lines.append(f".names {inputs[key]} {name}\n" + ("0 1\n" if inst != "port" and pin == "QN" else "1 1\n"))


def prove_equal(new, old, cells, pairs, folder):
    """The pairs (net of the netlist, net of the database) that ABC proves equal."""
    if not pairs:
        return set()
    names, inputs, lines = {}, {}, []
    cone_lines(new, cells, [n for n, o in pairs], "n", names, inputs, lines)
    cone_lines(old, cells, [o for n, o in pairs], "o", names, inputs, lines)
    text = []
    for line in lines:
        if isinstance(line, str):
            text.append(line)
            continue
        name, cell, pin, sources, used = line
        count = len(used)
        values = {p: 0 for p in cell.inputs}
        for index, p in enumerate(used):
            values[p] = sum(1 << row for row in range(1 << count) if row >> (count - 1 - index) & 1)
        table = cell.compiled[pin](values)
        rows = [(format(row, f"0{count}b") + " 1") if count else "1" for row in range(1 << count) if table >> row & 1]
        text.append(f".names {' '.join(names[s] for s in sources)} {name}\n" + "".join(r + "\n" for r in rows))
    for index, (n, o) in enumerate(pairs):
        text.append(f".names {names[('n', n)]} {names[('o', o)]} m{index}\n10 1\n01 1\n")
    blif = Path(folder) / "eco_proof.blif"
    blif.write_text(".model proof\n.inputs " + " ".join(inputs.values()) + "\n.outputs "
                    + " ".join(f"m{index}" for index in range(len(pairs))) + "\n" + "".join(text) + ".end\n")
    # Each cone is swept (fraig) ahead of SAT: plain SAT had not ended after
    # 12 minutes on the valid-bit selects of the second eco2 patch, which
    # fraig proves at once. A proof still undecided counts as refuted.
    script = "; ".join(f"read_blif {blif}; strash; cone -O {index}; fraig; sat -C 1000000" for index in range(len(pairs)))
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=3600)
    verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", result.stdout, re.M)
    if len(verdicts) != len(pairs):
        raise PatchError(f"ABC gave {len(verdicts)} verdicts for {len(pairs)} proofs: {result.stdout[-500:]}")
    return {pair for pair, verdict in zip(pairs, verdicts) if verdict == "UNSATISFIABLE"}


# patch

def patch(arguments):
    parser = argparse.ArgumentParser(prog="functional_eco.py patch")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the revised RTL")
    parser.add_argument("--dump", required=True, help="dump of the routed database")
    parser.add_argument("--views", required=True, help="Liberty, LEF and scan twins, as the dump step lists them")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--chains", required=True, help="scan chain report of the start")
    parser.add_argument("--out", required=True, help="folder for the patch and its report")
    parser.add_argument("--seed", default="", help="another draw of the simulation words")
    args = parser.parse_args(arguments)
    global SEED

    views = defaultdict(list)
    for line in Path(args.views).read_text().splitlines():
        kind, *fields = line.split("\t")
        views[kind].append(fields)
    cells = {}
    read_liberty([path for path, in views["liberty"]], cells)
    read_lef_macros([path for path, in views["lef"]], cells)
    twins = dict(views["twin"])

    new = read_verilog(args.netlist)
    old = read_dump(args.dump)
    new.finish(cells)
    old.finish(cells)
    # Two independent draws, so that a net is taken as equal to another only
    # if both agree. One draw alone matched a few nets by chance.
    new_values, old_values = {}, {}
    for draw in (b"first:", b"second:"):
        SEED = args.seed.encode() + draw
        for netlist, values in ((new, new_values), (old, old_values)):
            for net, value in signatures(netlist, cells).items():
                values[net] = values.get(net, ()) + (value,)

    new_flops = registers(new, cells)
    old_flops = registers(old, cells)
    new_keys = {register_key(name): name for name in new_flops}
    old_keys = {register_key(name): name for name in old_flops}
    removed = sorted(name for key, name in old_keys.items() if key not in new_keys)
    if removed:
        raise PatchError(f"registers of the database are missing from the netlist: {', '.join(removed[:10])}")
    added_flops = sorted(name for key, name in new_keys.items() if key not in old_keys)

    # clock gates matched by the registers that they clock
    new_groups = gate_groups(new, cells, new_flops)
    old_groups = gate_groups(old, cells, old_flops)
    gate_match = {}
    for root, members in new_groups.items():
        if root[0] == "port":
            continue
        best = max(((len(members & others), other) for other, others in old_groups.items() if other[0] == "gate"), default=(0, None))
        if best[0] == 0:
            raise PatchError(f"clock gate {root[1]} of the netlist matches none of the database, and new clock gates are not supported")
        gate_match[root[1]] = best[1][1]
    new_gate_names = {gate: f"{old_gate}" for gate, old_gate in gate_match.items()}
    old_gate_names = {old_gate: old_gate for old_gate in gate_match.values()}

    new_ends = end_points(new, cells, new_flops, new_gate_names)
    old_ends = end_points(old, cells, old_flops, old_gate_names)
    changed = []
    for key, (inst, pin, net) in sorted(new_ends.items()):
        if key not in old_ends:
            if key.startswith("reg:") and inst in added_flops:
                continue
            raise PatchError(f"end point {key} of the netlist is not in the database")
        if new_values[net] != old_values[old_ends[key][2]]:
            changed.append(key)

    # buffer trees ahead of the end points
    # A changed end point often sits behind buffers that the base's repairs
    # sized and placed (eco1's data pair enable behind place4627, F10). The
    # patch drives the top of the chain of buffers that leads to changed end
    # points alone, all with the same new value, so that the buffers stay.
    def single_output(inst):
        master, pins = old.insts[inst]
        cell = cells[master]
        outputs = [net for pin, net in pins.items() if bit_base(pin) in cell.outputs]
        return outputs[0] if len(outputs) == 1 else None

    def is_buffer(inst):
        cell = cells[old.insts[inst][0]]
        return (not cell.sequential and not cell.clock_gate and len(cell.inputs) == 1 and len(cell.outputs) == 1
                and cell.functions.get(cell.outputs[0], "").strip() == cell.inputs[0])

    def leaves(net):
        found = []
        for inst, pin in old.loads.get(net, []):
            if inst != "port" and is_buffer(inst) and single_output(inst):
                found += leaves(single_output(inst))
            else:
                found.append((inst, pin))
        return found

    def tree_tops(keys):
        end_of = {old_ends[key][:2]: key for key in keys if old_ends[key][0] != "port"}

        def exclusive(net, value):
            found = leaves(net)
            return bool(found) and all(item in end_of and new_values[new_ends[end_of[item]][2]] == value for item in found)

        tops = {}
        for item, key in end_of.items():
            value = new_values[new_ends[key][2]]
            top = old_ends[key][2]
            if not exclusive(top, value):
                continue
            while True:
                driver = old.drivers.get(top)
                if driver is None or driver[0] == "port" or not is_buffer(driver[0]):
                    break
                above = old.insts[driver[0]][1].get(cells[old.insts[driver[0]][0]].inputs[0])
                if above is None or not exclusive(above, value):
                    break
                top = above
            tops[key] = top
        return tops

    # database nets by signature, constants left out
    by_value = defaultdict(list)
    for net, value in old_values.items():
        if value not in ((0, 0), (MASK, MASK)) and net in old.drivers:
            by_value[value].append(net)

    def place_of_net(net):
        driver = old.drivers.get(net)
        if driver and driver[0] != "port":
            return old.places.get(driver[0])
        return None

    created = []  # (name, master, {pin: net})
    new_nets = set()
    resolved = {}
    anchors = {}

    # A port's own net is taken last, since its wire runs from the edge.
    def nearest(candidates, anchor):
        placed = [net for net in candidates if place_of_net(net)]
        if not placed:
            return candidates[0]
        if anchor is None:
            return placed[0]
        return min(placed, key=lambda net: math.dist(place_of_net(net), anchor))

    refuted = set()
    proved = set()
    matches = []
    copied = set()

    def resolve(net, anchor):
        if net in resolved:
            return resolved[net]
        if net in ("const0", "const1"):
            raise PatchError(f"a constant {net} in a changed cone; the netlist is expected to tie every constant pin")
        driver = new.drivers.get(net)
        if driver is None:
            raise PatchError(f"net {net} of the netlist has no driver")
        inst, pin = driver
        if inst == "port":
            candidates = [o for o in by_value.get(new_values[net], []) if (net, o) not in refuted]
            result = nearest(candidates + [old.ports[pin][1]], anchor)
            if result != old.ports[pin][1]:
                matches.append((net, result))
        elif cells[new.insts[inst][0]].sequential and old_keys.get(register_key(inst), inst) in old.insts:
            result = old.insts[old_keys.get(register_key(inst), inst)][1].get(pin)
            if result is None:
                raise PatchError(f"{inst}/{pin} has no net in the database")
        elif inst in added_flops:
            result = f"{args.prefix}_q_{next(serial)}"
            new_nets.add(result)
        elif [o for o in by_value.get(new_values[net], []) if (net, o) not in refuted]:
            result = nearest([o for o in by_value[new_values[net]] if (net, o) not in refuted], anchor)
            matches.append((net, result))
        else:
            master, pins = new.insts[inst]
            if cells[master].sequential or cells[master].clock_gate:
                raise PatchError(f"{inst} ({master}) of the netlist has no counterpart in the database")
            result = f"{args.prefix}_net_{next(serial)}"
            new_nets.add(result)
            copied.add(net)
            resolved[net] = result
            name = f"{args.prefix}_cell_{len(created)}"
            connections = {pin: result}
            created.append([name, master, connections])
            anchors[name] = anchor
            for input_pin in cells[master].inputs:
                if input_pin in pins:
                    connections[input_pin] = resolve(pins[input_pin], anchor)
        resolved[net] = result
        return result

    # Nets matched by simulation are proved by ABC, and a patch that used a
    # match that fails is made again without it.
    for attempt in range(20):
        # Net names take a count of their own, since a net that takes an old
        # net's name leaves the set (F14's new register cone reused a name).
        serial = itertools.count()
        created.clear()
        new_nets.clear()
        resolved.clear()
        anchors.clear()
        matches.clear()
        copied.clear()
        edits = []  # (instance or port, pin, net)
        tops = tree_tops(changed)
        top_results = {}
        for key in changed:
            inst, pin, net = old_ends[key]
            anchor = old.places.get(inst) if inst != "port" else None
            result = resolve(new_ends[key][2], anchor)
            if key in tops:
                top_results[tops[key]] = result
            else:
                edits.append((inst, pin, result))

        # The new driver takes the place of the top's old driver where that
        # is a gate of its own and the new cone does not read the top; else
        # the top buffer's input, or the top's loads, take the new net.
        driven = {}  # top net: the old driver that the new cell replaces
        renamed = {}
        outputs_of = {connections[pin]: name for name, master, connections in created
                      for pin in cells[master].outputs if pin in connections}
        read = {net for name, master, connections in created for pin, net in connections.items() if pin in cells[master].inputs}
        for top, result in top_results.items():
            driver = old.drivers.get(top)
            if (driver and driver[0] != "port" and not is_buffer(driver[0]) and single_output(driver[0]) == top
                    and not cells[old.insts[driver[0]][0]].sequential and result in outputs_of
                    and result not in renamed and top not in read):
                renamed[result] = top
                driven[top] = (driver[0], outputs_of[result])
            elif driver and driver[0] != "port" and is_buffer(driver[0]):
                edits.append((driver[0], cells[old.insts[driver[0]][0]].inputs[0], result))
            else:
                edits += [(inst, pin, result) for inst, pin in old.loads.get(top, [])]
        for name, master, connections in created:
            for pin, net in connections.items():
                connections[pin] = renamed.get(net, net)
        edits = [(inst, pin, renamed.get(net, net)) for inst, pin, net in edits]
        for net in renamed:
            new_nets.discard(net)
        for net, result in resolved.items():
            resolved[net] = renamed.get(result, result)

        # new registers, with their data and output
        flop_cells = {}
        for flop in added_flops:
            pins = new.insts[flop][1]
            master = twins.get(new.insts[flop][0])
            if master is None:
                raise PatchError(f"no scan twin of {new.insts[flop][0]}")
            connections = {"D": resolve(new_flops[flop]["D"], None), "QN": resolve(pins["QN"], None)}
            created.append([flop, master, connections])
            flop_cells[flop] = connections
        # End points that read the new logic but kept their simulated value
        # are proved unchanged too.
        tainted, stack = set(), list(copied)
        while stack:
            net = stack.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for inst, pin in new.loads.get(net, []):
                if inst == "port" or cells[new.insts[inst][0]].sequential or cells[new.insts[inst][0]].clock_gate:
                    continue
                stack += [n for p, n in new.insts[inst][1].items() if bit_base(p) in cells[new.insts[inst][0]].outputs]
        readers = [(new_ends[key][2], old_ends[key][2]) for key in sorted(new_ends)
                   if key in old_ends and key not in changed and new_ends[key][2] in tainted]
        unproved = sorted(set(matches) - proved) + [pair for pair in readers if pair not in proved]
        equal = prove_equal(new, old, cells, unproved, args.out)
        proved |= equal
        refuted |= set(unproved) - equal
        missed = [key for key in sorted(new_ends) if key in old_ends and key not in changed
                  and (new_ends[key][2], old_ends[key][2]) in refuted]
        changed += missed
        checked_readers = len(readers)
        if not set(unproved) - equal:
            break
    else:
        raise PatchError("matches are still refuted after 20 patches")
    print(f"proved {len(proved)} nets equal and refuted {len(refuted)}, {checked_readers} unchanged end points among them")

    # placement beside the cones: each new cell moves to the mean of the
    # cells that it meets, the database's own and the new ones as they stand
    positions = {name: anchors.get(name) for name, _, _ in created}
    fixed = set()
    for top, (driver, name) in driven.items():
        positions[name] = old.places[driver]
        fixed.add(name)
    relax(created, positions, fixed, edits, new_nets, place_of_net, old, cells)

    # Each new register takes the leaf clock net and the scan chain place of
    # the nearest register on its clock gate, or on the ungated clock.
    chain_of, successor = scan_chains(old, cells)
    chain_added = defaultdict(int)
    neighbours = {}
    for flop, connections in flop_cells.items():
        root = clock_root(new, cells, new_flops[flop]["CLK"])
        if root is None:
            raise PatchError(f"the clock of the new register {flop} is not traced")
        group = old_groups.get(("port", root[1]) if root[0] == "port" else ("gate", gate_match[root[1]]))
        usable = [old_keys[key] for key in group or () if old_keys.get(key) in successor]
        if not usable:
            raise PatchError(f"no register on the clock of the new register {flop} has a scan successor")
        neighbour = min(usable, key=lambda name: math.dist(old.places[name], positions[flop]))
        old_pins = old.insts[neighbour][1]
        connections.update({"CLK": old_pins["CLK"], "SE": old_pins["SE"], "SI": old_pins["QN"]})
        next_inst, next_pin = successor[neighbour][:2]
        edits.append((next_inst, next_pin, connections["QN"]))
        chain_added[chain_of[neighbour]] += 1
        neighbours[flop] = neighbour
        positions[flop] = old.places[neighbour]
        fixed.add(flop)
    relax(created, positions, fixed, edits, new_nets, place_of_net, old, cells)

    # Dead cells after the edits: combinational cells whose outputs no longer
    # reach a load. Cells that were dead before stay.
    def dead(inst, loads):
        master, pins = old.insts[inst]
        cell = cells[master]
        outputs = [net for pin, net in pins.items() if bit_base(pin) in cell.outputs]
        if cell.sequential or cell.clock_gate or not outputs:
            return False
        return all(not loads[net] for net in outputs)

    loads = defaultdict(set)
    for net, items in old.loads.items():
        loads[net] = set(items)
    was_dead = {inst for inst in old.insts if dead(inst, loads)}
    queue = []
    for inst, pin, net in edits:
        old_net = old.ports[pin][1] if inst == "port" else old.insts[inst][1].get(pin)
        if old_net:
            loads[old_net].discard((inst, pin))
            if old_net in old.drivers and old.drivers[old_net][0] != "port":
                queue.append(old.drivers[old_net][0])
    for name, _, connections in created:
        for pin, net in connections.items():
            loads[net].add((name, pin))
    for inst, pin, net in edits:
        loads[net].add((inst, pin))
    removed_cells = []
    for top, (driver, name) in driven.items():
        removed_cells.append(driver)
        master, pins = old.insts[driver]
        for pin, net in pins.items():
            if bit_base(pin) in cells[master].inputs:
                loads[net].discard((driver, pin))
                if net in old.drivers and old.drivers[net][0] != "port":
                    queue.append(old.drivers[net][0])
    while queue:
        inst = queue.pop()
        if inst in removed_cells or inst in was_dead or not dead(inst, loads):
            continue
        removed_cells.append(inst)
        master, pins = old.insts[inst]
        for pin, net in pins.items():
            if bit_base(pin) in cells[master].inputs:
                loads[net].discard((inst, pin))
                if net in old.drivers and old.drivers[net][0] != "port":
                    queue.append(old.drivers[net][0])

    write_patch(args, old, created, edits, removed_cells, positions, new_nets)
    (Path(args.out) / "eco_fixed.txt").write_text("".join(f"{name}\n" for driver, name in driven.values()))
    ends = [old_ends[key][:2] for key in changed if old_ends[key][0] != "port"] + [(flop, "D") for flop in flop_cells]
    (Path(args.out) / "eco_ends.txt").write_text("".join(f"{plain(inst)}/{pin}\n" for inst, pin in ends))
    write_chains(args, chain_added)
    with (Path(args.out) / "frozen.toml").open("w") as out:
        out.write(f"# Written by flow/lib/functional_eco.py with the patch of {args.prefix}.\n[frozen]\nexcept = [\n")
        replaced = {driver: name for driver, name in driven.values()}
        for name in sorted(removed_cells):
            if name in replaced:
                out.write(f'  "{name}",  # removed, since {replaced[name]} drives its net\n')
            else:
                out.write(f'  "{name}",  # removed, since no load is left on its output\n')
        for flop, neighbour in sorted(neighbours.items()):
            out.write(f'  "{flop}",  # new register, on the leaf clock net and chain of {neighbour}\n')
        out.write("]\n")
    report = Path(args.out) / "eco_patch.txt"
    with report.open("w") as out:
        out.write(f"changed end points {len(changed)}\n")
        for key in changed:
            out.write(f"  {key}\n")
        out.write(f"cells added {len(created)}, of them registers {len(added_flops)}\n")
        for name, master, _ in created:
            out.write(f"  {name} {master}\n")
        out.write(f"cells removed {len(removed_cells)}\n")
        for name in sorted(removed_cells):
            out.write(f"  {name} {old.insts[name][0]}\n")
        out.write(f"pins reconnected {len(edits)}\n")
        out.write(f"nets driven by a new cell in place of the old driver {len(driven)}\n")
        for top, (driver, name) in sorted(driven.items()):
            out.write(f"  {top}: {name} for {driver}\n")
    print(report.read_text().splitlines()[0], f"; cells added {len(created)}, removed {len(removed_cells)}")


def relax(created, positions, fixed, edits, new_nets, place_of_net, old, cells):
    members = defaultdict(list)
    for name, _, connections in created:
        for net in connections.values():
            members[net].append(name)
    for _ in range(30):
        for name, master, connections in created:
            if name in fixed:
                continue
            points = []
            for net in connections.values():
                if net not in new_nets and place_of_net(net):
                    points.append(place_of_net(net))
                points += [positions[other] for other in members[net] if other != name and positions.get(other)]
                points += [old.places[inst] for inst, pin, edited in edits if edited == net and inst in old.places]
            if points:
                positions[name] = tuple(sum(axis) / len(points) for axis in zip(*points))
    for name, _, _ in created:
        if positions.get(name) is None:
            raise PatchError(f"no place found for the new cell {name}")


def scan_chains(netlist, cells):
    """The chain of every scan flop, and the first pin on the way to its successor."""

    def scan_pin(inst, pin):
        master = netlist.insts[inst][0]
        return (pin == "SI" and master.startswith("SDF")) or (pin == "D" and master.startswith("DLL"))

    # A shift path may pass buffers that carry nothing else.
    def follow(inst, pin, depth=0):
        if inst == "port" or depth > 16:
            return None
        if scan_pin(inst, pin):
            return inst
        master, pins = netlist.insts[inst]
        cell = cells[master]
        if cell.sequential or cell.clock_gate or len([p for p in cell.inputs if p in pins]) != 1:
            return None
        out = [net for p, net in pins.items() if p in cell.outputs]
        if len(out) != 1 or len(netlist.loads.get(out[0], [])) != 1:
            return None
        return follow(*netlist.loads[out[0]][0], depth + 1)

    successor = {}
    for name, (master, pins) in netlist.insts.items():
        if not master.startswith(("SDF", "DLL")):
            continue
        out = pins.get("QN") or pins.get("Q")
        found = [(inst, pin, follow(inst, pin)) for inst, pin in netlist.loads.get(out, [])]
        found = [item for item in found if item[2]]
        if len(found) == 1:
            successor[name] = found[0]
    chain_of = {}
    for port, (direction, net) in netlist.ports.items():
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        first = [follow(inst, pin) for inst, pin in netlist.loads.get(net, [])]
        current = next((inst for inst in first if inst), None)
        while current and current not in chain_of:
            chain_of[current] = int(match.group(1))
            current = successor[current][2] if current in successor else None
    return chain_of, {name: step for name, step in successor.items() if name in chain_of}


def tcl_name(name):
    return "{" + name + "}"


def write_patch(args, old, created, edits, removed_cells, positions, new_nets):
    def db_net(net):
        return net if net in new_nets else old.db_names.get("net:" + net, net)

    def db_inst(name):
        return old.db_names.get(name, name.replace("[", "\\[").replace("]", "\\]"))

    with (Path(args.out) / "eco_patch.tcl").open("w") as out:
        for net in sorted(new_nets):
            out.write(f"eco_net {tcl_name(net)}\n")
        for name, master, connections in created:
            x, y = positions[name]
            out.write(f"eco_cell {tcl_name(db_inst(name))} {master} {x:.3f} {y:.3f}\n")
            for pin, net in sorted(connections.items()):
                out.write(f"eco_connect {tcl_name(db_inst(name))} {pin} {tcl_name(db_net(net))}\n")
        for inst, pin, net in edits:
            if inst == "port":
                out.write(f"eco_port {tcl_name(pin)} {tcl_name(db_net(net))}\n")
            else:
                out.write(f"eco_connect {tcl_name(db_inst(inst))} {pin} {tcl_name(db_net(net))}\n")
        for name in removed_cells:
            out.write(f"eco_remove {tcl_name(db_inst(name))}\n")


def write_chains(args, chain_added):
    lines = Path(args.chains).read_text().splitlines()
    out = []
    for line in lines:
        fields = line.split()
        if len(fields) == 7 and fields[0].isdigit() and int(fields[0]) in chain_added:
            fields[2] = str(int(fields[2]) + chain_added[int(fields[0])])
            line = "{:<5} {:<11} {:>5} {:>8} {:>10}  {}  {}".format(*fields)
        out.append(line)
    (Path(args.out) / "scan_chains.txt").write_text("\n".join(out) + "\n")


# routing of the changed nets alone

def def_sections(text):
    """The DEF's text before NETS, the net statements, and the text after."""
    head, rest = text.split("\nNETS ", 1)
    count, rest = rest.split(";", 1)
    body, tail = rest.split("\nEND NETS", 1)
    statements = [statement.strip() + " ;" for statement in body.split(" ;") if statement.strip()]
    return head, statements, "END NETS" + tail


def net_name(statement):
    return statement.split()[1]


def layer_widths(lef, scale):
    widths = {}
    for name, body in re.findall(r"\nLAYER (\S+)(.*?)\nEND \1", Path(lef).read_text(), re.S):
        if re.search(r"TYPE ROUTING", body):
            width = re.search(r"\n\s*WIDTH ([\d.]+)", body)
            widths[name] = round(float(width.group(1)) * scale)
    return widths


def rule_widths(head):
    rules = {}
    section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", head, re.S)
    for rule in (section.group(1).split(" ;") if section else []):
        name = re.search(r"-\s+(\S+)", rule)
        if name:
            rules[name.group(1)] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+)\s+WIDTH (\d+)", rule)}
    return rules


def special_wiring(statement, widths, rules):
    """A routed net as special wiring, every segment drawn out by its extension."""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
    own = rules.get(rule.group(1), {}) if rule else {}
    routing = re.search(r"\+ (?:ROUTED|FIXED|COVER)\s(.*?)(?=\s\+ (?!RECT|MASK)|\s;$)", statement, re.S)
    head = statement[:routing.start()].rstrip()
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
    paths, rects = [], []
    for path in re.split(r"\sNEW\s", routing.group(1)):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        layer = tokens[0]
        width = own.get(layer, widths.get(layer, 0))
        points, index = [], 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                last = points[-1][:2] if points else (0, 0)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                points.append((x, y, int(values[2]) if len(values) > 2 else width // 2))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                x, y = points[-1][:2]
                rects.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                index = close + 1
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            else:
                x, y = points[-1][:2]
                paths.append(f"{layer} {width} ( {x} {y} ) {token}")
                index += 1
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if y1 == y2:
                low, high = sorted([(x1, e1), (x2, e2)])
                paths.append(f"{layer} {width} ( {low[0] - low[1]} {y1} ) ( {high[0] + high[1]} * )")
            else:
                low, high = sorted([(y1, e1), (y2, e2)])
                paths.append(f"{layer} {width} ( {x1} {low[0] - low[1]} ) ( * {high[0] + high[1]} )")
    wiring = ("\n      + ROUTED " + "\n      NEW ".join(paths)) if paths else ""
    return head + wiring + "".join(f"\n      {rect}" for rect in rects) + " ;"


def crosses(statement, boxes, reach):
    """Whether a net's wires on M1 and M2, or its vias from them, meet one of the boxes."""
    for path in re.split(r"\sNEW\s|\+ ROUTED\s", statement)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens or tokens[0] not in ("M1", "M2"):
            continue
        points = [tuple(values) for values in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", re.sub(r"RECT\s*\([^)]*\)", "", path))]
        if not points:
            continue
        x1, y1 = int(points[0][0]), int(points[0][1])
        x2 = x1 if len(points) < 2 or points[1][0] == "*" else int(points[1][0])
        y2 = y1 if len(points) < 2 or points[1][1] == "*" else int(points[1][1])
        low_x, high_x, low_y, high_y = min(x1, x2) - reach, max(x1, x2) + reach, min(y1, y2) - reach, max(y1, y2) + reach
        for bx1, by1, bx2, by2 in boxes:
            if low_x <= bx2 and bx1 <= high_x and low_y <= by2 and by1 <= high_y:
                return True
    return False


def hold(arguments):
    parser = argparse.ArgumentParser(prog="functional_eco.py hold")
    parser.add_argument("--placed", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--cells", help="boxes of the new cells, in the first pass")
    parser.add_argument("--release", help="nets that the check named in the pass before")
    parser.add_argument("--part", help="K/N: route the nets whose first pin lies in the K-th of N strips of the new cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(arguments)
    tech_lef = next(line.split("\t")[1] for line in Path(args.views).read_text().splitlines() if line.startswith("tech_lef\t"))
    text = Path(args.placed).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    head, statements, tail = def_sections(text)
    widths, rules = layer_widths(tech_lef, scale), rule_widths(head)
    boxes = [tuple(int(value) for value in line.split()) for line in Path(args.cells).read_text().splitlines() if line.strip()] if args.cells else []
    reach = widths.get("M2", 0)
    released = set()
    if args.release and Path(args.release).is_file():
        released = {plain(name) for name in Path(args.release).read_text().split()}

    # A net whose low wires cross a new cell would keep the router from its
    # pins, so it is routed again too.
    held, left, crossing = [], [], 0
    for statement in statements:
        routing = re.search(r"\s\+ (ROUTED|FIXED|COVER)\s", statement)
        if not routing:
            left.append(statement)
        elif plain(net_name(statement)) in released or (boxes and crosses(statement, boxes, reach)):
            left.append(statement[:routing.start()] + " ;")
            crossing += 1
        else:
            held.append(special_wiring(statement, widths, rules))

    # The router's memory grows with the nets that it routes (eco2's first
    # pass of 677 nets passed 9 GB), so the first pass can route its nets in
    # parts, upright strips split at quantiles of the new cells' x, each net
    # taken by the x of its first pin. The nets of the other strips wait as
    # special nets: held with their wires, or left out if they have none.
    if args.part:
        part, parts = (int(value) for value in args.part.split("/"))
        places = {name: int(x) for name, x in re.findall(r"\n\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \)", head)}

        def first_x(statement):
            pins = re.findall(r"\( (\S+) \S+ \)", statement.split("+")[0])
            return next((places[pin] for pin in pins if pin in places), 0)

        centres = sorted((x1 + x2) // 2 for x1, y1, x2, y2 in boxes)
        low = centres[len(centres) * (part - 1) // parts] if part > 1 else None
        high = centres[len(centres) * part // parts] if part < parts else None
        originals = {net_name(statement): statement for statement in statements}
        kept = []
        for statement in left:
            x = first_x(statement)
            if (low is None or x >= low) and (high is None or x < high):
                kept.append(statement)
            else:
                original = originals[net_name(statement)]
                routed = re.search(r"\s\+ (ROUTED|FIXED|COVER)\s", original)
                held.append(special_wiring(original, widths, rules) if routed else statement)
        left = kept
    match = re.search(r"\nSPECIALNETS (\d+) ;(.*?)\nEND SPECIALNETS", head, re.S)
    total = int(match.group(1)) + len(held)
    head = head[:match.start()] + f"\nSPECIALNETS {total} ;" + match.group(2) + "\n    " + "\n    ".join(held) + "\nEND SPECIALNETS" + head[match.end():]
    Path(args.out).write_text(head + f"\nNETS {len(left)} ;\n    " + "\n    ".join(left) + "\n" + tail)
    print(f"held nets {len(held)}, nets to route {len(left)}, of them {crossing} over the new cells or named again")


def join(arguments):
    parser = argparse.ArgumentParser(prog="functional_eco.py join")
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--boxes", help="bounding boxes of the nets routed in this pass")
    args = parser.parse_args(arguments)
    placed_head, placed, tail = def_sections(Path(args.placed).read_text())
    routed_head, routed, _ = def_sections(Path(args.routed).read_text())
    new = {net_name(statement): statement for statement in routed}
    joined = [new.get(net_name(statement), statement) for statement in placed]
    missing = set(new) - {net_name(statement) for statement in placed}
    if missing:
        raise PatchError(f"routed nets that the placed database lacks: {', '.join(sorted(missing)[:5])}")
    # The router may have made vias of its own.
    vias = re.search(r"\nVIAS \d+ ;.*?\nEND VIAS", routed_head, re.S)
    old_vias = re.search(r"\nVIAS \d+ ;.*?\nEND VIAS", placed_head, re.S)
    if vias and old_vias:
        placed_head = placed_head[:old_vias.start()] + vias.group(0) + placed_head[old_vias.end():]
    Path(args.out).write_text(placed_head + f"\nNETS {len(joined)} ;\n    " + "\n    ".join(joined) + "\n" + tail)
    if args.boxes:
        with open(args.boxes, "w") as out:
            for name, statement in new.items():
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", re.sub(r"RECT\s*\([^)]*\)", "", statement))]
                if points:
                    xs, ys = zip(*points)
                    out.write(f"{name} {min(xs)} {min(ys)} {max(xs)} {max(ys)}\n")
    print(f"nets routed again {len(new)}")


# the revision's design description

def design(arguments):
    parser = argparse.ArgumentParser(prog="functional_eco.py design")
    parser.add_argument("--source", required=True, help="design JSON of the project or of the revision's tree")
    parser.add_argument("--tree", required=True, help="the revision's source tree")
    parser.add_argument("--macro", nargs="*", default=[], help="NAME=JSON for a hardened partition's own revision")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(arguments)
    tree = Path(args.tree)
    macros = dict(item.split("=", 1) for item in args.macro)

    # Every file that the revision's tree holds is read from there.
    def rebase(value):
        if isinstance(value, dict):
            return {key: rebase(item) for key, item in value.items()}
        if isinstance(value, list):
            return [rebase(item) for item in value]
        if isinstance(value, str) and "/" in value and (tree / value).is_file():
            return str(tree / value)
        return value

    text = json.loads(Path(args.source).read_text())
    text = rebase(text)
    for macro in text.get("macros", []):
        if macro.get("name") in macros:
            macro["design"] = macros.pop(macro["name"])
    if macros:
        raise PatchError(f"no macro {', '.join(macros)} in {args.source}")
    Path(args.out).write_text(json.dumps(text, indent=2) + "\n")


if __name__ == "__main__":
    try:
        {"patch": patch, "hold": hold, "join": join, "design": design}[sys.argv[1]](sys.argv[2:])
    except PatchError as error:
        print(f"functional eco: {error}", file=sys.stderr)
        sys.exit(1)
