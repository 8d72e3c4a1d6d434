# Clock gates to clock enables

import json
import sys

GATE_TYPE = "sg13g2_slgcp_1"
ENABLED = {"$dff": "$dffe", "$dffe": "$dffe", "$adff": "$adffe", "$adffe": "$adffe"}


def flag(value):
    return int(str(value), 2)


def bits_of(value):
    return [bit for bit in value if isinstance(bit, int)]


source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
tops = [module for module in design["modules"].values() if flag(module["attributes"].get("top", "0"))]
if len(tops) != 1:
    sys.exit("FAIL: ungate: expected one top module")
module = tops[0]
cells = module["cells"]

# Number new nets above every bit in use
highest = 1
for cell in cells.values():
    for value in cell["connections"].values():
        highest = max([highest] + bits_of(value))
for net in module["netnames"].values():
    highest = max([highest] + bits_of(net["bits"]))


def add_gate(kind, a, b):
    global highest
    highest += 1
    cells[f"$ungate${kind}${highest}"] = {
        "hide_name": 1,
        "type": f"${kind}",
        "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "B_SIGNED": "0", "B_WIDTH": "1", "Y_WIDTH": "1"},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [a], "B": [b], "Y": [highest]},
    }
    return highest


# Take out the gates, keeping clock and enable by gated clock bit
gates = {}
for name, cell in list(cells.items()):
    if cell["type"] == GATE_TYPE:
        connections = cell["connections"]
        enable = add_gate("or", connections["GATE"][0], connections["SCE"][0])
        gates[connections["GCLK"][0]] = (connections["CLK"][0], enable)
        del cells[name]
print(f"ungate: {len(gates)} clock gates")

# Move the registers to the free-running clock
# A latch-based gate passes a rising edge exactly when GATE or SCE is high
# ahead of it, so a register behind it is a register with that enable.
moved = 0
for name, cell in list(cells.items()):
    clock = cell["connections"].get("CLK")
    if not clock or clock[0] not in gates:
        continue
    parameters = cell["parameters"]
    if cell["type"] not in ENABLED or flag(parameters["CLK_POLARITY"]) != 1:
        sys.exit(f"FAIL: ungate: {cell['type']} {name} cannot take an enable")
    clk, enable = gates[clock[0]]
    if "EN" in cell["connections"]:
        if flag(parameters["EN_POLARITY"]) != 1:
            sys.exit(f"FAIL: ungate: {name} has a low enable")
        enable = add_gate("and", enable, cell["connections"]["EN"][0])
    cell["type"] = ENABLED[cell["type"]]
    parameters["EN_POLARITY"] = "1"
    cell["port_directions"]["EN"] = "input"
    cell["connections"]["CLK"] = [clk]
    cell["connections"]["EN"] = [enable]
    moved += 1
print(f"ungate: {moved} registers moved to enables")

# Stop on any other load of a gated clock
for name, cell in cells.items():
    for port, value in cell["connections"].items():
        if cell["port_directions"].get(port) == "input" and set(bits_of(value)) & set(gates):
            sys.exit(f"FAIL: ungate: gated clock still reaches {name} {port}")

# Keep every register on clk, the one clock that the proof steps
clk = module["ports"]["clk"]["bits"][0]
for name, cell in cells.items():
    clock = cell["connections"].get("CLK")
    if clock and clock[0] != clk:
        sys.exit(f"FAIL: ungate: {cell['type']} {name} is not on clk")

json.dump(design, open(target, "w"))
