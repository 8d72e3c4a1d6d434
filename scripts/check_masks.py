# Mask check of a metal-only change

import collections
import sys
import time

import pya

KEY = globals().get("key", "check_masks")
started = time.time()


def say(text):
    print(text, flush=True)


def fail_now(message):
    say(f"FAIL {KEY} {message}")
    sys.exit(1)


for name in ("ref", "gds", "top"):
    if name not in globals() or not globals()[name]:
        fail_now(f"needs -rd {name}=...")

# Layers of the back end, by GDS layer number
# Metal1 to Metal5 with Via1 to Via4 carry the signal routing and may change.
# TopVia1 and TopMetal1 carry only the supply straps, and TopVia2 and
# TopMetal2 nothing, so those must stay equal. Every other layer is taken as
# a base layer: the front-end layers under Metal1 in the kit's map (Activ,
# GatPoly, Cont, nSD, pSD, NWell, PWell, nBuLay, ThickGateOx, SalBlock and the
# rest) are drawn only inside the cells and the SRAMs, and the markers there
# (DigiBnd, SRAM, prBoundary) follow the cells, so any difference on them
# means a changed or moved cell.
ROUTING = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
           67: "Metal5"}
SUPPLY = {125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
BASE_NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 16: "DigiBnd", 25: "SRAM", 28: "SalBlock",
              31: "NWell", 32: "nBuLay", 44: "ThickGateOx", 46: "PWell", 63: "TEXT", 189: "prBoundary"}

# Straps are the parts of Metal5 wider than this, in microns
STRAP_WIDTH = 1.5


def layer_name(info):
    number = info.layer
    name = ROUTING.get(number) or SUPPLY.get(number) or BASE_NAMES.get(number) or "layer"
    return f"{name} ({number}/{info.datatype})"


def layer_class(info):
    if info.layer in ROUTING:
        return "routing"
    if info.layer in SUPPLY:
        return "supply"
    return "base"


def is_via(cell):
    return cell.name.startswith("VIA_")


def read(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        fail_now(f"{path} has no cell {top}")
    say(f"masks: read {path}, {layout.cells()} cells")
    return layout, cell


reference, reference_top = read(ref)
candidate, candidate_top = read(gds)
if abs(reference.dbu - candidate.dbu) > 1e-12:
    fail_now(f"database units differ, {reference.dbu} against {candidate.dbu}")
dbu = reference.dbu

# Pair the layers of both files
layers = {}
for layout, side in ((reference, 0), (candidate, 1)):
    for index in layout.layer_indices():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

failures = []
changed = collections.OrderedDict()


def note(info, reason, area=None):
    changed.setdefault((info.layer, info.datatype), []).append((reason, area))


# Compare the library cells, shapes and instances alike
# Each cell other than the top and the routing vias is compared on its own
# shapes and its own instances, so that equal cells prove equal layouts
# under them without flattening.
def instance_key(instance):
    array = ""
    if instance.is_regular_array():
        array = f" {instance.a} {instance.b} {instance.na} {instance.nb}"
    return f"{instance.cell.name} {instance.dcplx_trans}{array}"


def cell_differs(name):
    first = reference.cell(name)
    second = candidate.cell(name)
    differences = []
    first_instances = collections.Counter(instance_key(instance) for instance in first.each_inst())
    second_instances = collections.Counter(instance_key(instance) for instance in second.each_inst())
    if first_instances != second_instances:
        differences.append((None, "instances"))
    for (number, datatype), (first_index, second_index) in layers.items():
        first_shapes = first.shapes(first_index) if first_index is not None else None
        second_shapes = second.shapes(second_index) if second_index is not None else None
        first_count = first_shapes.size() if first_shapes is not None else 0
        second_count = second_shapes.size() if second_shapes is not None else 0
        if first_count == 0 and second_count == 0:
            continue
        if first_count != second_count:
            differences.append(((number, datatype), "shape count"))
            continue
        first_region = pya.Region(first_shapes)
        second_region = pya.Region(second_shapes)
        first_texts = sorted(str(shape.text) for shape in first_shapes.each() if shape.is_text())
        second_texts = sorted(str(shape.text) for shape in second_shapes.each() if shape.is_text())
        if not (first_region ^ second_region).is_empty() or first_texts != second_texts:
            differences.append(((number, datatype), "shapes"))
    return differences


reference_cells = {cell.name for cell in reference.each_cell() if cell.name != top and not is_via(cell)}
candidate_cells = {cell.name for cell in candidate.each_cell() if cell.name != top and not is_via(cell)}
for name in sorted(reference_cells ^ candidate_cells):
    where = "the grade" if name in reference_cells else "the changed layout"
    failures.append(f"cells: {name} is only in {where}")
for name in sorted(reference_cells & candidate_cells):
    for layer, what in cell_differs(name):
        if layer is None:
            failures.append(f"cells: {name} differs in its instances")
        else:
            info = pya.LayerInfo(*layer)
            failures.append(f"cells: {name} differs on {layer_name(info)} ({what})")
            note(info, f"inside {name}")
say(f"masks: {len(reference_cells & candidate_cells)} library cells compared, "
    f"{len(reference_cells ^ candidate_cells)} in one file only")

# Compare the placements of the top
# Vias of the routing are instances too, and go with the routing below.
def placements(cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        if not is_via(instance.cell):
            found[instance_key(instance)] += 1
    return found


reference_places = placements(reference_top)
candidate_places = placements(candidate_top)
only_reference = reference_places - candidate_places
only_candidate = candidate_places - reference_places
say(f"masks: {sum(reference_places.values())} placed instances in the grade, "
    f"{sum(candidate_places.values())} in the changed layout")
if only_reference or only_candidate:
    examples = "; ".join(list(only_reference)[:2] + list(only_candidate)[:2])
    failures.append(f"placement: {sum(only_reference.values())} instances of the grade are not in the changed layout "
                    f"and {sum(only_candidate.values())} are new or moved, for example {examples}")


# Collect the placements that differ into a scratch cell of each layout, to
# measure their area layer by layer
def scratch(layout, cell, keys):
    holder = layout.create_cell("CHECK_MASKS_SCRATCH")
    wanted = collections.Counter(keys)
    for instance in cell.each_inst():
        key_text = instance_key(instance)
        if not is_via(instance.cell) and wanted[key_text] > 0:
            wanted[key_text] -= 1
            holder.insert(instance.cell_inst)
    return holder


say(f"masks: cells and placements compared after {time.time() - started:.0f} s")
reference_moved = scratch(reference, reference_top, only_reference)
candidate_moved = scratch(candidate, candidate_top, only_candidate)


# Shapes of the top and its vias on one layer, without the placed cells
# Layers that neither the top nor a via holds are skipped, since walking the
# whole top for each of them takes most of the time.
def routing_indices(layout, cell):
    found = set()
    for index in layout.layer_indices():
        if not cell.shapes(index).is_empty():
            found.add(index)
        elif any(not other.shapes(index).is_empty() for other in layout.each_cell() if is_via(other)):
            found.add(index)
    return found


reference_used = routing_indices(reference, reference_top)
candidate_used = routing_indices(candidate, candidate_top)


def top_region(layout, cell, index):
    used = reference_used if layout is reference else candidate_used
    if index is None or index not in used:
        return pya.Region()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = pya.Shapes.SPolygons | pya.Shapes.SBoxes | pya.Shapes.SPaths
    shapes.unselect_cells([other.cell_index() for other in layout.each_cell()
                           if other.cell_index() != cell.cell_index() and not is_via(other)])
    return pya.Region(shapes)


def top_texts(cell, index):
    if index is None:
        return []
    return sorted(str(shape.text) for shape in cell.shapes(index).each() if shape.is_text())


def area(region):
    return region.area() * dbu * dbu


# Compare every layer
metal5_strap_change = None
for (number, datatype), (first_index, second_index) in sorted(layers.items()):
    info = pya.LayerInfo(number, datatype)
    first = top_region(reference, reference_top, first_index)
    second = top_region(candidate, candidate_top, second_index)
    added = second - first
    removed = first - second
    if not added.is_empty() or not removed.is_empty():
        note(info, "routing", (area(added), area(removed)))
    if top_texts(reference_top, first_index) != top_texts(candidate_top, second_index):
        note(info, "labels")
    if only_reference or only_candidate:
        moved_first = pya.Region(reference_moved.begin_shapes_rec(first_index)) if first_index is not None else pya.Region()
        moved_second = pya.Region(candidate_moved.begin_shapes_rec(second_index)) if second_index is not None else pya.Region()
        difference = moved_first ^ moved_second
        if not difference.is_empty():
            note(info, "placement", (area(moved_second - moved_first), area(moved_first - moved_second)))

    # Keep the supply straps on Metal5 apart from its signal wires
    if number == 67 and datatype == 0:
        half = int(round(STRAP_WIDTH / 2 / dbu))
        first_straps = first.sized(-half).sized(half)
        second_straps = second.sized(-half).sized(half)
        metal5_strap_change = area(first_straps ^ second_straps)

# Report each layer
for (number, datatype) in sorted(layers):
    info = pya.LayerInfo(number, datatype)
    kind = layer_class(info)
    reasons = changed.get((number, datatype))
    if not reasons:
        say(f"masks: {layer_name(info)} {kind} unchanged")
        continue
    added = sum(item[1][0] for item in reasons if item[1] is not None)
    removed = sum(item[1][1] for item in reasons if item[1] is not None)
    where = ", ".join(sorted({item[0] for item in reasons}))
    say(f"masks: {layer_name(info)} {kind} changed ({where}), {added:.3f} um2 added, {removed:.3f} um2 removed")
    if kind == "base":
        failures.append(f"base layer {layer_name(info)} changed ({where}), {added:.3f} um2 added, "
                        f"{removed:.3f} um2 removed")
    elif kind == "supply":
        failures.append(f"supply layer {layer_name(info)} changed ({where})")
    elif "placement" in where or "inside" in where:
        failures.append(f"{layer_name(info)} changed inside or under a cell ({where})")

if metal5_strap_change is None:
    say("masks: Metal5 (67/0) holds no shapes in either file")
elif metal5_strap_change > 0.0:
    failures.append(f"the Metal5 supply straps changed by {metal5_strap_change:.3f} um2")
else:
    say("masks: Metal5 supply straps unchanged")

# Give the verdict
routing_changed = sorted({layer_name(pya.LayerInfo(*layer)) for layer in changed
                          if layer_class(pya.LayerInfo(*layer)) == "routing"})
say(f"masks: routing layers changed: {', '.join(routing_changed) if routing_changed else 'none'}")
say(f"masks: took {time.time() - started:.0f} s")
if failures:
    for message in failures:
        say(f"FAIL {KEY} {message}")
    sys.exit(1)
say(f"PASS {KEY} base layers, placements and supply straps of {gds} equal those of {ref}")
