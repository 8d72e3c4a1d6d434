# Metal revision 1 summary

import csv
import re
import sys

if len(sys.argv) != 3:
    print("FAIL m1: usage python3 m1_summary.py ECO_DIR MASKS_LOG")
    sys.exit(1)
eco_dir, masks_log = sys.argv[1:]

lines = []

# List the spares used
with open(f"{eco_dir}/spares.tsv") as handle:
    spares = list(csv.DictReader(handle, delimiter="\t"))
lines.append(f"{len(spares)} spares used")
for row in spares:
    lines.append(f"spare {row['spare']} {row['cell']} {row['distance_um']} um for {row['use']}")
distances = [float(row["distance_um"]) for row in spares]
if distances:
    lines.append(f"largest distance from its loads {max(distances):.1f} um, mean {sum(distances) / len(distances):.1f} um")

# Count the nets routed again
with open(f"{eco_dir}/nets.txt") as handle:
    nets = [line.strip() for line in handle if line.strip()]
lines.append(f"{len(nets)} nets routed again, listed in {eco_dir}/nets.txt")

# Give each round's timing
with open(f"{eco_dir}/rounds.tsv") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        lines.append(f"round {row['round']}: setup {row['setup_slow_ns']} ns slow, {row['setup_fast_ns']} ns fast; "
                     f"hold {row['hold_slow_ns']} ns slow, {row['hold_fast_ns']} ns fast; "
                     f"worst transition {row['worst_transition_ns']} ns, {row['over_limit']} pins over the limit")

# Take the layers from the mask check
with open(masks_log) as handle:
    masks = handle.read()
changed = re.findall(r"^masks: (\S+ \(\d+/\d+\) \w+) changed (.*)$", masks, re.M)
for layer, detail in changed:
    lines.append(f"mask {layer} changed {detail}")
verdict = re.findall(r"^(PASS|FAIL) check_masks_m1\b.*$", masks, re.M)
if not verdict:
    print(f"FAIL m1: the mask check gave no verdict, see {masks_log}")
    sys.exit(1)
lines.append("mask check " + ("passed" if "FAIL" not in verdict else "failed") + f", see {masks_log}")

with open(f"{eco_dir}/summary.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
for line in lines:
    print(f"m1: {line}")
