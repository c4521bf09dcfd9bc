#!/usr/bin/env python3
"""Checks a block's LEF abstract against its GDS.

Usage: $PYTHON_EXE scripts/check_abstract.py [--lef FILE] [--gds FILE]
           [--layer-map FILE] [--tech-lef FILE] [--top-gds FILE --top-def FILE]

Defaults are the partition's views and GDS. With the top's GDS and DEF, each
placed instance of the block is checked there as well.
"""
import argparse
import os
import re
import sys

import klayout.db as db

BLOCK = "sde_correlator"
failures = 0


def report(verdict, check, text):
    global failures
    if verdict != "PASS":
        failures += 1
    print(f"{verdict:<4}  {check:<22} {text}")


def microns(box, dbu):
    return f"({box.left * dbu:g} {box.bottom * dbu:g} {box.right * dbu:g} {box.top * dbu:g})"


def sample(items, count=5):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


# LAYER MAP

def read_layer_map(path):
    """Drawing, pin and label layers of each metal, cut layers in stack order."""
    layers = {"drawing": {}, "pin": {}, "label": {}, "order": [], "metals": set()}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, kinds, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "NAME" and kinds[0].endswith("/PIN"):
                layers["label"][kinds[0][:-4]] = (number, datatype)
                continue
            if name == "DIEAREA":
                layers["die"] = (number, datatype)
                continue
            if name in ("NAME", "COMP"):
                continue
            if name not in layers["order"]:
                layers["order"].append(name)
            if "NET" in kinds:
                layers["drawing"][name] = (number, datatype)
                layers["metals"].add(name)
            elif kinds == ["PIN", "LEFPIN"] and name in layers["metals"]:
                layers["pin"][name] = (number, datatype)
            elif "VIA" in kinds and name not in layers["metals"]:
                layers["drawing"][name] = (number, datatype)
    if "die" not in layers or not layers["metals"]:
        sys.exit(f"FAIL  {path}: no die area or metal layers in the layer map")
    return layers


# LEF

def read_spacings(path, dbu):
    """Least spacing of each layer of a technology LEF, in database units."""
    spacings, layer = {}, None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) == 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and layer not in spacings:
                if words[:1] == ["SPACING"] and len(words) >= 2:
                    spacings[layer] = round(float(words[1]) / dbu)
                elif words[:1] == ["WIDTH"] and len(words) >= 3 and float(words[1]) == 0:
                    spacings[layer] = round(float(words[2]) / dbu)
    return spacings


def read_lef(path, dbu):
    """The first macro of a LEF file, in database units."""
    def scaled(words):
        return [round(float(word) / dbu) for word in words]

    macro = {"pins": {}, "obs": {}, "origin": (0, 0), "foreign": None, "size": None}
    state, pin, layer = "outside", None, None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        where = f"{path}:{number}"
        if state == "outside":
            if keyword == "MACRO":
                macro["name"], state = words[1], "macro"
            continue
        if state == "macro":
            if keyword == "SIZE":
                macro["size"] = tuple(scaled([words[1], words[3]]))
            elif keyword == "ORIGIN":
                macro["origin"] = tuple(scaled(words[1:3]))
            elif keyword == "FOREIGN":
                macro["foreign"] = (words[1], tuple(scaled(words[2:4])) if len(words) >= 4 else (0, 0))
            elif keyword == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                state = "pin"
            elif keyword == "OBS":
                state = "obs"
            elif keyword == "END" and words[1:] == [macro["name"]]:
                break
            elif keyword not in ("CLASS", "SYMMETRY", "SITE"):
                sys.exit(f"FAIL  {where}: unread statement in the macro: {line.strip()}")
            continue
        if state == "pin":
            if keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                state = "port"
            elif keyword == "END":
                state = "macro"
            elif keyword not in ("DIRECTION", "SHAPE"):
                sys.exit(f"FAIL  {where}: unread statement in a pin: {line.strip()}")
            continue
        if state in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                x1, y1, x2, y2 = scaled(words[1:5])
                box = db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if state == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].setdefault(layer, []).append(box)
            elif keyword == "END":
                state = "pin" if state == "port" else "macro"
            else:
                sys.exit(f"FAIL  {where}: unread statement in a port or obstruction: {line.strip()}")
    if "name" not in macro or macro["size"] is None:
        sys.exit(f"FAIL  {path}: no macro with a size")
    return macro


# GDS

def region_of(layout, cell, layer, recursive=True):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    if recursive:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.shapes(index))


def labels_of(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return []
    return [(shape.text_string, shape.text_pos) for shape in cell.shapes(index).each() if shape.is_text()]


def check_block(macro, layout, cell, layers, spacings):
    """Outline, pins and cover of the abstract against the block's own GDS."""
    # OUTLINE
    # GDS coordinates are moved into the LEF's by FOREIGN's offset; the LEF's
    # outline runs from minus ORIGIN over SIZE.
    foreign_name, offset = macro["foreign"] or (macro["name"], (0, 0))
    to_lef = db.Trans(db.Vector(*offset))
    die_boxes = [to_lef * box for box in region_of(layout, cell, layers["die"], False).each()]
    width, height = macro["size"]
    outline = db.Box(-macro["origin"][0], -macro["origin"][1], width - macro["origin"][0], height - macro["origin"][1])
    if len(die_boxes) != 1:
        report("FAIL", "outline", f"{len(die_boxes)} die-area shapes in {cell.name}, 1 wanted")
        return
    die = die_boxes[0].bbox()
    if foreign_name != cell.name:
        report("FAIL", "outline", f"FOREIGN names {foreign_name}, the GDS cell is {cell.name}")
    elif die != outline:
        report("FAIL", "outline", f"the GDS die area is {microns(die, layout.dbu)} in the LEF's coordinates, "
               f"the abstract's outline {microns(outline, layout.dbu)} um")
    else:
        report("PASS", "outline", f"{width * layout.dbu:g} x {height * layout.dbu:g} um from "
               f"({outline.left * layout.dbu:g}, {outline.bottom * layout.dbu:g}), as in the GDS")

    # PINS
    # Each pin shape of the GDS top cell is named by the label that it holds.
    gds_pins = {}
    unnamed = []
    for layer, pin_layer in layers["pin"].items():
        labels = labels_of(layout, cell, layers["label"].get(layer, (-1, -1)))
        for polygon in region_of(layout, cell, pin_layer, False).each():
            box = to_lef * polygon.bbox()
            names = {name for name, position in labels if polygon.bbox().contains(position)}
            if not names:
                unnamed.append((layer, box))
            for name in names:
                gds_pins.setdefault(name, set()).add((layer, box))
    power = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    lef_names = set(macro["pins"])
    missing = sorted(lef_names - set(gds_pins))
    extra = sorted(set(gds_pins) - lef_names)
    if missing or extra:
        report("FAIL", "pin names", f"{len(missing)} LEF pins have no GDS label ({sample(missing)}), "
               f"{len(extra)} GDS labels no LEF pin ({sample(extra)})")
    else:
        report("PASS", "pin names", f"{len(lef_names)} pins, {len(power)} of them supplies, named alike in both")

    # A supply is labelled once in the GDS, so its other shapes are matched
    # by position; a signal pin must have exactly its labelled shapes.
    wrong = []
    used = set()
    for name, pin in sorted(macro["pins"].items()):
        shapes = {(layer, box) for layer, box in pin["shapes"]}
        found = gds_pins.get(name, set())
        if name in power:
            loose = {(layer, box) for layer, box in unnamed}
            if not found <= shapes or not shapes <= found | loose:
                wrong.append(f"{name} ({len(shapes - found - loose)} LEF shapes not drawn)")
            used |= shapes
        elif shapes != found:
            only_lef = sample(sorted(f"{layer} {microns(box, layout.dbu)}" for layer, box in shapes - found), 2)
            only_gds = sample(sorted(f"{layer} {microns(box, layout.dbu)}" for layer, box in found - shapes), 2)
            wrong.append(f"{name} (LEF {only_lef or 'none'}, GDS {only_gds or 'none'})")
        used |= found
    stray = [f"{layer} {microns(box, layout.dbu)}" for layer, box in unnamed if (layer, box) not in used]
    if wrong or stray:
        texts = [f"{len(wrong)} pins differ: {sample(wrong, 3)}" if wrong else "",
                 f"{len(stray)} unlabelled GDS pin shapes on no supply: {sample(stray, 3)}" if stray else ""]
        report("FAIL", "pin shapes", "; ".join(text for text in texts if text))
    else:
        report("PASS", "pin shapes", f"{sum(len(pin['shapes']) for pin in macro['pins'].values())} shapes on the same "
               f"layers and boxes in both")

    # Every pin shape lies on drawn metal of its layer.
    bare = []
    pin_regions = {}
    for name, pin in macro["pins"].items():
        for layer, box in pin["shapes"]:
            pin_regions.setdefault(layer, db.Region()).insert(box)
    for layer, pins in pin_regions.items():
        drawn = region_of(layout, cell, layers["drawing"][layer]).transformed(to_lef) & pins
        uncovered = pins - drawn
        for name, pin in macro["pins"].items():
            bare += [f"{name} {layer} {microns(box, layout.dbu)}" for shape_layer, box in pin["shapes"]
                     if shape_layer == layer and not uncovered.interacting(db.Region(box)).is_empty()]
    if bare:
        report("FAIL", "pin metal", f"{len(bare)} pin shapes without drawn metal under them: {sample(bare, 3)}")
    else:
        report("PASS", "pin metal", "every pin shape lies on drawn metal")

    # OBSTRUCTIONS
    obstructions = {layer: db.Region(boxes).merged() for layer, boxes in macro["obs"].items()}
    outside = [layer for layer, region in obstructions.items() if not (region - db.Region(outline)).is_empty()]
    if outside:
        report("FAIL", "obstruction outline", f"obstructions beyond the outline on {', '.join(outside)}")
    else:
        report("PASS", "obstruction outline", f"obstructions on {len(obstructions)} layers, all inside the outline")

    covered = []
    reached = []
    for name, pin in macro["pins"].items():
        if name in power:
            continue
        for layer, box in pin["shapes"]:
            if layer in obstructions and not (obstructions[layer] & db.Region(box)).is_empty():
                reached.append(f"{name} {layer}")
    if reached:
        report("FAIL", "pin access", f"{len(reached)} signal pins under an obstruction of their own layer: {sample(reached)}")
    else:
        report("PASS", "pin access", "no signal pin lies under an obstruction of its own layer")

    # Metal that the cover leaves open may only lie within one spacing of a
    # pin shape of its layer, where no wire of the top can come. A cut is
    # closed by an obstruction on its own layer or on either metal beside it,
    # since the top's via needs both.
    pins_by_layer = {}
    for pin in macro["pins"].values():
        for layer, box in pin["shapes"]:
            pins_by_layer.setdefault(layer, db.Region()).insert(box)
    order = layers["order"]
    for position, layer in enumerate(order):
        if layer not in layers["drawing"]:
            continue
        shapes = region_of(layout, cell, layers["drawing"][layer])
        if layer in layers["pin"]:
            shapes += region_of(layout, cell, layers["pin"][layer])
        if shapes.is_empty():
            continue
        beside = [layer] if layer in layers["metals"] else order[max(0, position - 1):position + 2]
        unknown = [neighbour for neighbour in beside if neighbour in pins_by_layer and neighbour not in spacings]
        if unknown:
            report("FAIL", f"cover {layer}", f"the technology LEF gives {', '.join(unknown)} no spacing")
            continue
        closed = db.Region()
        near = db.Region()
        for neighbour in beside:
            if neighbour == layer or neighbour in layers["metals"]:
                closed += obstructions.get(neighbour, db.Region())
            if neighbour in pins_by_layer:
                near += pins_by_layer[neighbour].sized(spacings[neighbour])
        open_shapes = (shapes.transformed(to_lef) - closed).merged()
        stray = (open_shapes - near).merged()
        own = open_shapes.count() - open_shapes.not_interacting(near).count()
        if stray.is_empty():
            note = f", {own} pieces of pin metal open within a spacing of their pins" if own else ""
            report("PASS", f"cover {layer}", f"every shape of the layer is covered{note}")
        else:
            pieces = [microns(polygon.bbox(), layout.dbu) for polygon in stray.each()]
            report("FAIL", f"cover {layer}", f"{stray.count()} pieces of the block's {layer} left open, "
                   f"{stray.area() * layout.dbu ** 2:.3f} um2, as {sample(pieces, 3)} um")


# PLACEMENT IN THE TOP

ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0,
                "R0": db.Trans.R0, "R180": db.Trans.R180, "MY": db.Trans.M90, "MX": db.Trans.M0}


def check_top(macro, block_layout, block_cell, layers, top_gds, top_def):
    """Each instance of the block in the top's GDS stands where the DEF places the abstract."""
    with open(top_def) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        report("FAIL", "top placement", f"{top_def} gives no distance units")
        return
    scale = 1.0 / (int(units.group(1)) * block_layout.dbu)
    placed = {}
    for name, cell, x, y, orientation in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        if cell == macro["name"]:
            placed[name] = (round(int(x) * scale), round(int(y) * scale), orientation)
    if not placed:
        report("FAIL", "top placement", f"no instance of {macro['name']} in {top_def}")
        return

    # A placed abstract is turned about its origin and then moved so that its
    # outline's lower left corner is at the DEF location. Its first signal
    # pin is compared as well as the outline, which catches a mirror.
    width, height = macro["size"]
    outline = db.Box(-macro["origin"][0], -macro["origin"][1], width - macro["origin"][0], height - macro["origin"][1])
    foreign = db.Trans(db.Vector(*(macro["foreign"] or (macro["name"], (0, 0)))[1]))
    marker_name = sorted(name for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL")[0]
    marker = macro["pins"][marker_name]["shapes"][0][1]
    wanted = {}
    for name, (x, y, orientation) in placed.items():
        if orientation not in ORIENTATIONS:
            report("FAIL", "top placement", f"{name} has orientation {orientation}, which is not read here")
            return
        turn = db.Trans(ORIENTATIONS[orientation], 0, 0)
        box = turn * outline
        place = db.Trans(db.Vector(x - box.left, y - box.bottom)) * turn
        wanted[name] = (place * outline, place * marker)

    layout = db.Layout()
    layout.read(top_gds)
    if abs(layout.dbu - block_layout.dbu) > 1e-12:
        report("FAIL", "top placement", f"{top_gds} has a database unit of {layout.dbu}, the block's GDS {block_layout.dbu}")
        return
    top = layout.top_cell()
    block_index = layout.cell_by_name(block_cell.name) if layout.has_cell(block_cell.name) else None
    if block_index is None:
        report("FAIL", "top placement", f"{top_gds} has no cell {block_cell.name}")
        return
    found = []
    iterator = top.begin_instances_rec()
    iterator.targets = [block_index]
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == block_index:
            trans = iterator.trans() * iterator.inst_trans()
            to_top = trans * db.ICplxTrans(foreign.inverted())
            found.append((to_top * outline, to_top * marker))
        iterator.next()
    unmatched = [name for name, shapes in wanted.items() if shapes not in found]
    if len(found) != len(wanted) or unmatched:
        report("FAIL", "top placement", f"{len(found)} instances of {block_cell.name} in the GDS, {len(wanted)} in the DEF; "
               f"not where the DEF puts the abstract: {sample(sorted(unmatched)) or 'none'}")
    else:
        report("PASS", "top placement", f"{len(found)} instances stand where the DEF places the abstract, "
               f"outline and {marker_name} alike")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[1])
    parser.add_argument("--lef", default=os.path.join(root, "build", BLOCK, "views", f"{BLOCK}.lef"))
    parser.add_argument("--gds", default=os.path.join(root, "build", BLOCK, "6_final.gds"))
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    parser.add_argument("--layer-map", default=os.path.join(platform, "sg13g2.map"))
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "sg13g2_tech.lef"))
    parser.add_argument("--top-gds")
    parser.add_argument("--top-def")
    arguments = parser.parse_args()
    if bool(arguments.top_gds) != bool(arguments.top_def):
        parser.error("--top-gds and --top-def go together")
    for path in [arguments.lef, arguments.gds, arguments.layer_map, arguments.tech_lef, arguments.top_gds, arguments.top_def]:
        if path and not os.path.isfile(path):
            print(f"FAIL  check_abstract: {path} cannot be read")
            return 1

    layers = read_layer_map(arguments.layer_map)
    layout = db.Layout()
    layout.read(arguments.gds)
    macro = read_lef(arguments.lef, layout.dbu)
    cell_name = (macro["foreign"] or (macro["name"],))[0]
    if not layout.has_cell(cell_name):
        print(f"FAIL  check_abstract: {arguments.gds} has no cell {cell_name}")
        return 1
    cell = layout.cell(cell_name)
    print(f"check_abstract: {arguments.lef} against {arguments.gds}")
    check_block(macro, layout, cell, layers, read_spacings(arguments.tech_lef, layout.dbu))
    if arguments.top_gds:
        check_top(macro, layout, cell, layers, arguments.top_gds, arguments.top_def)
    if failures:
        print(f"check_abstract: {failures} check(s) failed")
        return 1
    print("check_abstract: every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
