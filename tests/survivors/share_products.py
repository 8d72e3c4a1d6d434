# Products of a copied unit as a shared function

import json
import sys


def flag(value):
    return int(str(value), 2)


def bits_of(value):
    return [bit for bit in value if isinstance(bit, int)]


source, target, copy_prefix, own_prefix = sys.argv[1:5]
design = json.load(open(source))
tops = [module for module in design["modules"].values() if flag(module["attributes"].get("top", "0"))]
if len(tops) != 1:
    sys.exit("FAIL: share_products: expected one top module")
module = tops[0]
cells = module["cells"]

highest = 1
names = {}
for name, net in module["netnames"].items():
    for bit in bits_of(net["bits"]):
        names.setdefault(bit, []).append(name)
        highest = max(highest, bit)
for cell in cells.values():
    for value in cell["connections"].values():
        highest = max([highest] + bits_of(value))


def new_bits(count):
    global highest
    highest += count
    return list(range(highest - count + 1, highest + 1))


def add_cell(kind, parameters, directions, connections):
    cells[f"$share_products${kind}${highest + 1}"] = {
        "hide_name": 1,
        "type": f"${kind}",
        "parameters": {key: format(value, "032b") for key, value in parameters.items()},
        "attributes": {},
        "port_directions": directions,
        "connections": connections,
    }


# Name a product that loads a register at once by the register's output
loads = {}
for cell in cells.values():
    if cell["type"] in ("$dff", "$dffe", "$sdff", "$sdffe"):
        for bit in bits_of(cell["connections"]["D"]):
            loads.setdefault(bit, []).extend(bits_of(cell["connections"]["Q"]))


def owner_of(path):
    if any(name.startswith(copy_prefix) for name in path):
        return "copy"
    if any(name.startswith(own_prefix) for name in path):
        return "own"
    return None


def owner(cell):
    first = cell["connections"]["Y"][0]
    found = owner_of(names.get(first, []))
    if found is None:
        found = owner_of([name for bit in loads.get(first, []) for name in names.get(bit, [])])
    return found


# Pair each product of the copy with the unit's own by source line
products = {}
for name, cell in cells.items():
    if cell["type"] == "$mul" and owner(cell):
        products.setdefault(cell["attributes"].get("src"), {})[owner(cell)] = cell
pairs = [pair for pair in products.values() if len(pair) == 2]
if not pairs or len(pairs) != len(products):
    sys.exit(f"FAIL: share_products: {len(pairs)} pairs of {len(products)} products")

# Let the copy's product follow the unit's own wherever both take the same
# operands, and take any value elsewhere. That is true of every function, so
# the copy keeps all of its behaviour, and no solver has to compare two
# multipliers bit by bit.
for pair in pairs:
    copy, own = pair["copy"], pair["own"]
    width = flag(copy["parameters"]["Y_WIDTH"])
    same = []
    for port in ("A", "B"):
        bit = new_bits(1)
        size = flag(copy["parameters"][f"{port}_WIDTH"])
        add_cell("eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": size, "B_WIDTH": size, "Y_WIDTH": 1},
                 {"A": "input", "B": "input", "Y": "output"},
                 {"A": copy["connections"][port], "B": own["connections"][port], "Y": bit})
        same += bit
    both = new_bits(1)
    add_cell("and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
             {"A": "input", "B": "input", "Y": "output"},
             {"A": [same[0]], "B": [same[1]], "Y": both})
    free = new_bits(width)
    add_cell("anyseq", {"WIDTH": width}, {"Y": "output"}, {"Y": free})
    result = copy["connections"]["Y"]
    copy["connections"]["Y"] = new_bits(width)
    add_cell("mux", {"WIDTH": width}, {"A": "input", "B": "input", "S": "input", "Y": "output"},
             {"A": free, "B": own["connections"]["Y"], "S": both, "Y": result})
print(f"share_products: {len(pairs)} products of {copy_prefix} follow {own_prefix}")

json.dump(design, open(target, "w"))
