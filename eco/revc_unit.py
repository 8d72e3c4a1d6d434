#!/usr/bin/env python3
"""Revision C unit cells for the ECO."""

import re
import sys


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def unescape(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def read_instances(path):
    """Return (ports, instances) of a flat netlist, each instance (master, name, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    instances = []
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, flags=re.S):
            if net == "":
                continue
            if re.match(r"\d+'[bh]", net):
                raise SystemExit(f"FAIL unit: {name} pin {pin} is tied to a constant ({net})")
            pins[pin] = unescape(net)
        instances.append((master, unescape(name), pins))
    if not instances:
        raise SystemExit(f"FAIL unit: no cell in {path}")
    return ports, instances


def main():
    unit_path, block_path, prefix, out_path = sys.argv[1:5]

    # Take the block's register names, whose suffix follows the reset's polarity
    _, block_instances = read_instances(block_path)
    register_names = {}
    for master, name, _ in block_instances:
        if name.startswith(prefix + ".") and "$" in name:
            register_names[name.split("$")[0]] = name

    ports, instances = read_instances(unit_path)
    registers = 0
    with open(out_path, "w") as out:
        for master, name, pins in instances:
            full_name = prefix + "." + name
            if "$" in name:
                base = full_name.split("$")[0]
                if base not in register_names:
                    raise SystemExit(f"FAIL unit: register {base} is not in {block_path}")
                full_name = register_names[base]
                registers += 1
            out.write(f"cell\t{escape(full_name)}\t{master}\n")
            for pin, net in pins.items():
                if net in ports:
                    out.write(f"pin\t{escape(full_name)}\t{pin}\tport\t{net}\n")
                else:
                    out.write(f"pin\t{escape(full_name)}\t{pin}\tnet\t{escape(prefix + '.' + net)}\n")
    if registers != len(register_names):
        raise SystemExit(f"FAIL unit: {registers} registers in the unit and {len(register_names)} in the block")
    print(f"unit: {len(instances)} cells, {registers} registers named as in {block_path}")


main()
