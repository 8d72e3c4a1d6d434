#!/usr/bin/env python3
"""Copy the grade's RTL with one change, for a bench run that must fail."""

import json
import os
import sys

# Each change: file, lines to find (each exactly once, stripped), and what replaces them.
# A replacement of None drops the line. An "append" entry adds lines before endmodule.
CHANGES = {
    # The read queue's full condition removed: bpm_ready never drops for the queue
    "full_removed": {
        "file": "fofb_orbit_input.sv",
        "lines": {
            "ready_next = (waiting_next == 2'd0) | ((waiting_next == 2'd1) & port_free_next);": "ready_next = 1'b1;",
            "ready_next = (waiting_next != 2'd2) | port_free_next;": "ready_next = 1'b1;",
        },
        "append": [],
    },
    # Mutant 4 of the grade's mutation run: abandon_event as a flop without reset
    "abandon_event_unreset": {
        "file": "fofb_sequencer.sv",
        "lines": {
            "abandon_event <= 1'b0;": None,
            "abandon_event <= abandon;": None,
        },
        "append": ["  always_ff @(posedge clk) abandon_event <= abandon;"],
    },
}


def fail(message):
    print(f"FAIL patch_rtl {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in CHANGES:
        fail(f"usage: patch_rtl.py DESIGN_FILE OUT_DIR {'|'.join(CHANGES)}")
    design_file, out_dir, name = sys.argv[1:]
    change = CHANGES[name]

    # Read the design file, whose paths count from the project's root
    try:
        with open(design_file) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {design_file}: {error}")
    rtl_dir = os.path.join(out_dir, "rtl")
    os.makedirs(rtl_dir, exist_ok=True)

    # Copy every file, and change the named one
    files = []
    changed = 0
    for path in design["files"]:
        with open(path) as handle:
            lines = handle.read().split("\n")
        if os.path.basename(path) == change["file"]:
            for old, new in change["lines"].items():
                found = [index for index, line in enumerate(lines) if line is not None and line.strip() == old]
                if len(found) != 1:
                    fail(f"{path} has {len(found)} lines that read '{old}', not one")
                index = found[0]
                if new is None:
                    lines[index] = None
                else:
                    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
                    lines[index] = indent + new
                changed += 1
            lines = [line for line in lines if line is not None]
            if change["append"]:
                ends = [index for index, line in enumerate(lines) if line.strip() == "endmodule"]
                if len(ends) != 1:
                    fail(f"{path} has {len(ends)} endmodule lines, not one")
                lines[ends[0]:ends[0]] = change["append"] + [""]
        copy = os.path.join(rtl_dir, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write("\n".join(lines))
        files.append(copy)
    if changed == 0:
        fail(f"no file of {design_file} is named {change['file']}")

    # Write a design file for the copies
    design["files"] = files
    with open(os.path.join(out_dir, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
    print(f"patch_rtl: {name}, {changed} lines of {change['file']} changed, "
          f"{len(files)} files and design.json in {out_dir}")


if __name__ == "__main__":
    main()
