#!/usr/bin/env python3
# Spoiled revision bits

import re
import sys

INSTANCE = r"u_access_port\.gen_revision_bit\[{bit}\]\.u_bit\.{cell}"


def cell_statement(text, bit, cell):
    pattern = re.compile(r"^\s*sg13g2_tie\w+\s+\\" + INSTANCE.format(bit=bit, cell=cell) + r"\s+\((.*?)\);\s*\n",
                         re.MULTILINE | re.DOTALL)
    match = pattern.search(text)
    if not match:
        sys.exit(f"spoil: no {cell} of bit {bit} in the netlist")
    return match


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("remove", "fold"):
        sys.exit("usage: spoil.py remove|fold NETLIST OUTPUT")
    mode, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # Remove the tie-low cell that drives bit 2
    if mode == "remove":
        match = cell_statement(text, 2, "u_tie_low")
        text = text[:match.start()] + text[match.end():]
        print("spoil: removed u_access_port.gen_revision_bit[2].u_bit.u_tie_low")

    # Tie the loads of bit 1 to a constant, leaving its tie-low cell open
    else:
        match = cell_statement(text, 1, "u_tie_low")
        net = re.search(r"\.L_LO\(\s*(\S+)\s*\)", match.group(1)).group(1)
        load = re.compile(r"\(\s*" + re.escape(net) + r"\s*\)")
        before, count_before = load.subn("(1'b0)", text[:match.start()])
        after, count_after = load.subn("(1'b0)", text[match.end():])
        text = before + match.group(0) + after
        if count_before + count_after == 0:
            sys.exit(f"spoil: {net} has no load to fold")
        print(f"spoil: folded bit 1, {count_before + count_after} load(s) of {net} tied to 1'b0")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
