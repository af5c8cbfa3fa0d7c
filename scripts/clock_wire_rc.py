#!/usr/bin/env python3
"""Resistance and capacitance a micron of a level's routed clock nets.

Reads the routed DEF for each clock net's wire length by layer and the
extracted SPEF for its resistance and wire capacitance, and prints the
figures over the nets longer than --min-um, which the level's clock wire
estimate (clock_wire_rc in its setup) is taken from.
"""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def clock_nets(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nNETS ")
    if units is None or start < 0:
        fail(f"{def_path}: no units or NETS section")
    dbu = int(units.group(1))
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+) (.*?);\n", text[start:text.find("\nEND NETS", start)], re.S):
        name, body = match.groups()
        if "+ USE CLOCK" not in body:
            continue
        lengths = {}
        for layer, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (M\d+)(?: \d+)? \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)", body):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length = (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / dbu
            lengths[layer] = lengths.get(layer, 0.0) + length
        nets[name.replace("\\", "")] = lengths
    if not nets:
        fail(f"{def_path}: no clock nets")
    return nets


def parasitics(spef_path, wanted):
    names = {}
    result = {}
    section = None
    current = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    value = value.strip().replace("\\", "")
                    if value in wanted:
                        names[key] = value
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                current = names.get(fields[1], fields[1].replace("\\", ""))
                if current in wanted:
                    result[current] = [0.0, float(fields[2])]
                    section = "net"
                else:
                    current = None
                continue
            if current is None:
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                current = None
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{spef_path}: unparsed resistor line '{line.strip()}'")
                result[current][0] += float(fields[3])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--min-um", type=float, default=100.0)
    args = parser.parse_args()

    nets = clock_nets(args.def_path)
    long_nets = {name: lengths for name, lengths in nets.items() if sum(lengths.values()) >= args.min_um}
    if not long_nets:
        fail(f"no clock net of {args.min_um} um or more")
    values = parasitics(args.spef, set(long_nets))
    missing = sorted(set(long_nets) - set(values))
    if missing:
        fail(f"{len(missing)} clock nets missing from {args.spef}, first {missing[0]}")

    print(f"{'net':40s} {'um':>7s} {'ohm/um':>7s} {'fF/um':>7s}  layers")
    total_length = total_resistance = total_capacitance = 0.0
    for name in sorted(long_nets, key=lambda n: -sum(long_nets[n].values())):
        length = sum(long_nets[name].values())
        resistance, capacitance = values[name]
        total_length += length
        total_resistance += resistance
        total_capacitance += capacitance * 1000.0
        layers = " ".join(f"{layer} {um:.0f}" for layer, um in sorted(long_nets[name].items()) if um >= 1.0)
        print(f"{name:40s} {length:7.1f} {resistance / length:7.2f} {capacitance * 1000.0 / length:7.3f}  {layers}")
    print(f"{len(long_nets)} clock nets of {args.min_um:.0f} um or more: "
          f"{total_resistance / total_length:.2f} ohm/um, {total_capacitance / total_length:.3f} fF/um over {total_length:.0f} um")


if __name__ == "__main__":
    main()
