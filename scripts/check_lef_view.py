# LEF abstract against the routed block

import argparse
import pathlib
import re
import sys
import time

import klayout.db as kdb

PREFIX = "lef-view-check:"
SUPPLY_LAYER = "M7"
SHOWN = 10


class ParseError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--tech-lef", type=pathlib.Path, required=True)
    parser.add_argument("--cell-lef", type=pathlib.Path, action="append", default=[])
    parser.add_argument("--macro", default="naiad_rx")
    return parser.parse_args()


def say(text):
    print(f"{PREFIX} {text}", flush=True)


def microns(value, dbu_per_micron):
    return f"{value / dbu_per_micron:.3f}"


def box_text(box, dbu_per_micron):
    return "(" + " ".join(microns(v, dbu_per_micron) for v in (box.left, box.bottom, box.right, box.top)) + ")"


def to_dbu(token, dbu_per_micron):
    value = float(token) * dbu_per_micron
    if abs(value - round(value)) > 1e-6:
        raise ParseError(f"coordinate {token} is off the {1 / dbu_per_micron} um grid")
    return round(value)


# Reader of the abstract: size, origin, pins with direction, use and shapes, and obstructions by layer.
# Any statement that it does not know stops it, so nothing of the file goes unread
class AbstractReader:
    def __init__(self, path, dbu_per_micron):
        text = re.sub(r"#[^\n]*", "", path.read_text())
        self.tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.position = 0
        self.dbu = dbu_per_micron

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            raise ParseError("unexpected end of file")
        self.position += 1
        return self.tokens[self.position - 1]

    def statement(self):
        words = []
        while (word := self.take()) != ";":
            words.append(word)
        return words

    def end(self, name):
        if self.take() != name:
            raise ParseError(f"{name} ends with another name")

    def read(self, macro_name):
        macro = None
        while self.peek() is not None:
            word = self.take()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif word == "UNITS":
                while self.peek() != "END":
                    words = self.statement()
                    if words[:2] == ["DATABASE", "MICRONS"] and self.dbu % int(words[2]):
                        raise ParseError(f"LEF units {words[2]} do not divide the DEF's {self.dbu}")
                self.take()
                self.end("UNITS")
            elif word == "MACRO":
                name = self.take()
                if name != macro_name:
                    raise ParseError(f"macro {name}, not {macro_name}")
                macro = self.macro(name)
            elif word == "END" and self.peek() == "LIBRARY":
                self.take()
            else:
                raise ParseError(f"unknown statement {word}")
        if macro is None:
            raise ParseError(f"no macro {macro_name}")
        return macro

    def macro(self, name):
        macro = {"size": None, "origin": (0, 0), "class": None, "pins": {}, "obstructions": {}}
        while (word := self.take()) != "END":
            if word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    raise ParseError(f"SIZE {' '.join(words)}")
                macro["size"] = (to_dbu(words[0], self.dbu), to_dbu(words[2], self.dbu))
            elif word == "ORIGIN":
                words = self.statement()
                macro["origin"] = (to_dbu(words[0], self.dbu), to_dbu(words[1], self.dbu))
            elif word == "CLASS":
                macro["class"] = " ".join(self.statement())
            elif word in ("FOREIGN", "SYMMETRY", "SITE"):
                self.statement()
            elif word == "PIN":
                pin_name = self.take()
                macro["pins"][pin_name] = self.pin(pin_name)
            elif word == "OBS":
                self.shapes(macro["obstructions"])
            else:
                raise ParseError(f"unknown statement {word} in macro {name}")
        self.end(name)
        return macro

    def pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
        while (word := self.take()) != "END":
            if word == "DIRECTION":
                pin["direction"] = " ".join(self.statement())
            elif word == "USE":
                pin["use"] = " ".join(self.statement())
            elif word == "SHAPE" or word.startswith("ANTENNA"):
                self.statement()
            elif word == "PORT":
                self.shapes(pin["shapes"])
            else:
                raise ParseError(f"unknown statement {word} in pin {name}")
        self.end(name)
        return pin

    # Shapes of a PORT or OBS group, up to its END, as boxes or polygons by layer
    def shapes(self, shapes):
        layer = None
        while self.peek() != "END":
            words = self.statement()
            if words[0] == "LAYER":
                layer = words[1]
                shapes.setdefault(layer, [])
            elif words[0] == "RECT" and layer is not None:
                values = words[3:] if words[1] == "MASK" else words[1:]
                if len(values) != 4:
                    raise ParseError(f"RECT {' '.join(words[1:])}")
                x1, y1, x2, y2 = (to_dbu(value, self.dbu) for value in values)
                shapes[layer].append(kdb.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] == "POLYGON" and layer is not None:
                points = [to_dbu(value, self.dbu) for value in words[1:]]
                shapes[layer].append(kdb.Polygon([kdb.Point(points[i], points[i + 1]) for i in range(0, len(points), 2)]))
            else:
                raise ParseError(f"unknown shape statement {' '.join(words)}")
        self.take()


# Units, die and pin attributes from the DEF text, up to the end of its PINS section
def read_def_header(path):
    header = {"dbu": None, "die": None, "pins": {}}
    with open(path) as handle:
        in_pins = False
        pin_text = ""
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                header["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise ParseError("die area is not a rectangle")
                header["die"] = kdb.Box(*points)
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                pin_text += line
                if line.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", pin_text)
                    if not match:
                        raise ParseError(f"pin statement {pin_text.strip()[:80]}")
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", pin_text)
                    use = re.search(r"\+\s+USE\s+(\w+)", pin_text)
                    header["pins"][match.group(1)] = {
                        "net": match.group(2),
                        "direction": direction.group(1) if direction else None,
                        "use": use.group(1) if use else "SIGNAL",
                    }
                    pin_text = ""
    if header["dbu"] is None or header["die"] is None:
        raise ParseError("no UNITS or DIEAREA before the end of the PINS section")
    return header


# Routing and cut layers of the technology, in order
def technology_layers(path):
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", path.read_text(), re.MULTILINE)
    return [name for name, kind in layers if kind == "ROUTING"], [name for name, kind in layers if kind == "CUT"]


def read_routed(def_file, tech_lef, cell_lefs):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(path.resolve()) for path in [tech_lef, *cell_lefs]]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_pin_names = True
    config.pin_property_name = "pin"
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_labels = False
    config.produce_lef_labels = False
    layout = kdb.Layout()
    layout.read(str(def_file), options)
    return layout, options


# The one layer of this name, or None; a name given twice means the reader lost its layer table
def layer_index(layout, name):
    found = [index for index in layout.layer_indexes() if layout.get_info(index).name == name]
    if len(found) > 1:
        raise ParseError(f"layer {name} read {len(found)} times")
    return found[0] if found else None


class Verdict:
    def __init__(self):
        self.failures = []

    def judge(self, name, ok, detail=""):
        say(f"{name} {'PASS' if ok else 'FAIL'}{': ' + detail if detail else ''}")
        if not ok:
            self.failures.append(name)


def main():
    arguments = parse_arguments()
    start = time.time()
    verdict = Verdict()
    for path in [arguments.lef, arguments.def_file, arguments.tech_lef, *arguments.cell_lef]:
        if not path.is_file():
            say(f"missing {path}")
            say("FAIL: inputs missing")
            sys.exit(1)

    # Read the DEF's header, the abstract and the technology
    say(f"reading {arguments.def_file}")
    try:
        header = read_def_header(arguments.def_file)
        dbu_per_micron = header["dbu"]
        say(f"reading {arguments.lef}")
        macro = AbstractReader(arguments.lef, dbu_per_micron).read(arguments.macro)
    except (ParseError, ValueError, IndexError) as error:
        say(f"unreadable input: {error}")
        say("FAIL: an input could not be read")
        sys.exit(1)
    routing_layers, cut_layers = technology_layers(arguments.tech_lef)
    die = header["die"]
    say(f"die {box_text(die, dbu_per_micron)} um, {len(header['pins'])} pins in the DEF, "
        f"{len(macro['pins'])} in the abstract; routing layers {' '.join(routing_layers)}")

    # Size and class
    width, height = die.width(), die.height()
    size = macro["size"]
    verdict.judge("size", size == (width, height),
                  f"abstract {size and ' x '.join(microns(v, dbu_per_micron) for v in size)} um, "
                  f"die {microns(width, dbu_per_micron)} x {microns(height, dbu_per_micron)} um")
    verdict.judge("class", macro["class"] == "BLOCK", f"CLASS {macro['class']}")

    # Place abstract shapes in the DEF's frame: the die's lower left corner is the macro's origin
    shift = kdb.Trans(die.left - macro["origin"][0], die.bottom - macro["origin"][1])

    def region(shapes):
        result = kdb.Region()
        for shape in shapes:
            result.insert(shape.transformed(shift))
        result.merge()
        return result

    # Read the routed layout with net and pin names on its shapes
    say(f"reading the routed layout through the DEF reader, {len(arguments.cell_lef)} cell LEF files")
    layout, options = read_routed(arguments.def_file, arguments.tech_lef, arguments.cell_lef)
    top = layout.cell(arguments.macro)
    if top is None:
        say(f"FAIL: no cell {arguments.macro} in the DEF")
        sys.exit(1)
    say(f"read in {time.time() - start:.0f} s")
    via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")}
    library_cells = {cell.cell_index() for cell in layout.each_cell()} - via_cells - {top.cell_index()}
    empty_vias = [layout.cell(index).name for index in via_cells if layout.cell(index).bbox().empty()]
    ghosts = [layout.cell(index).name for index in library_cells if layout.cell(index).is_ghost_cell()]
    say(f"{len(via_cells)} via definitions, {len(library_cells)} cell and macro masters")
    if not via_cells or empty_vias or ghosts:
        say(f"FAIL: the reader left vias without shapes ({' '.join(empty_vias[:SHOWN])}) "
            f"or masters without a LEF ({' '.join(ghosts[:SHOWN])})")
        sys.exit(1)

    # Pin shapes of the DEF by pin name and layer, taken from the top cell alone
    def_pin_shapes = {}
    for layer in routing_layers:
        index = layer_index(layout, f"{layer}.PIN")
        if index is None:
            continue
        for shape in top.shapes(index).each():
            name = shape.property("pin")
            if name is None:
                say(f"FAIL: a pin shape on {layer} without a pin name")
                sys.exit(1)
            def_pin_shapes.setdefault(name, {}).setdefault(layer, kdb.Region()).insert(shape.polygon)

    # Pins: the same names, direction, use, layers and shapes
    names = sorted(set(header["pins"]) | set(macro["pins"]) | set(def_pin_shapes))
    pin_failures = 0
    for name in names:
        problems = []
        routed = header["pins"].get(name)
        abstract = macro["pins"].get(name)
        if routed is None or name not in def_pin_shapes:
            problems.append("not in the DEF")
        if abstract is None:
            problems.append("not in the abstract")
        if not problems:
            if routed["direction"] != abstract["direction"]:
                problems.append(f"direction {abstract['direction']}, DEF {routed['direction']}")
            if routed["use"] != abstract["use"]:
                problems.append(f"use {abstract['use']}, DEF {routed['use']}")
            routed_layers = def_pin_shapes[name]
            abstract_layers = {layer: region(shapes) for layer, shapes in abstract["shapes"].items() if shapes}
            for layer in sorted(set(routed_layers) | set(abstract_layers)):
                if layer not in abstract_layers:
                    problems.append(f"no shape on {layer}, DEF {box_text(routed_layers[layer].bbox(), dbu_per_micron)}")
                elif layer not in routed_layers:
                    problems.append(f"shape on {layer} {box_text(abstract_layers[layer].bbox(), dbu_per_micron)}, none in the DEF")
                elif not (routed_layers[layer].merged() ^ abstract_layers[layer]).is_empty():
                    problems.append(f"shape on {layer} {box_text(abstract_layers[layer].bbox(), dbu_per_micron)}, "
                                    f"DEF {box_text(routed_layers[layer].bbox(), dbu_per_micron)}")
        if problems:
            pin_failures += 1
            say(f"pin {name}: {'; '.join(problems)}")
    verdict.judge("pins", pin_failures == 0, f"{len(names)} pins, {pin_failures} differ")

    # Supplies on the top layer
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    uses = sorted({pin["use"] for pin in supplies.values()})
    off_layer = [f"{name} on {layer}" for name, pin in supplies.items() for layer, shapes in pin["shapes"].items()
                 if shapes and layer != SUPPLY_LAYER]
    empty = [name for name, pin in supplies.items() if not pin["shapes"].get(SUPPLY_LAYER)]
    listed = " ".join(f"{name}({pin['use']}, {len(pin['shapes'].get(SUPPLY_LAYER, []))} on {SUPPLY_LAYER})"
                      for name, pin in sorted(supplies.items()))
    verdict.judge("supply_pins", uses == ["GROUND", "POWER"] and not off_layer and not empty, listed
                  + (f"; off {SUPPLY_LAYER}: {', '.join(off_layer)}" if off_layer else "")
                  + (f"; without {SUPPLY_LAYER} shapes: {', '.join(empty)}" if empty else ""))

    # Everything of the abstract inside its own outline
    outline = kdb.Region(kdb.Box(0, 0, *size).transformed(shift)) if size else kdb.Region(die)
    outside = []
    for layer, shapes in macro["obstructions"].items():
        if not (region(shapes) - outline).is_empty():
            outside.append(f"OBS {layer}")
    for name, pin in macro["pins"].items():
        for layer, shapes in pin["shapes"].items():
            if not (region(shapes) - outline).is_empty():
                outside.append(f"{name} {layer}")
    verdict.judge("inside_outline", not outside, ", ".join(outside[:SHOWN]) or "every shape")

    # Metal of each layer: covered by obstructions or by the abstract's pins
    pin_net = {name: pin["net"] for name, pin in header["pins"].items()}
    say("wires under a pin must be of the pin's net; the reader names no net for vias, so vias are not matched to nets")
    for layer in routing_layers:
        started = time.time()
        obstruction = region(macro["obstructions"].get(layer, []))
        pins = kdb.Region()
        pin_boxes = []
        for name, pin in macro["pins"].items():
            for shape in pin["shapes"].get(layer, []):
                placed = shape.transformed(shift)
                pins.insert(placed)
                pin_boxes.append((name, placed.bbox()))
        cover = obstruction + pins
        index = layer_index(layout, layer)
        wires = kdb.Region(top.shapes(index)) if index is not None else kdb.Region()
        vias = kdb.Region()
        cells = kdb.Region()
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            iterator.unselect_all_cells()
            iterator.select_cells(list(via_cells))
            vias = kdb.Region(iterator)
        for suffix in ("PIN", "OBS"):
            index_cell = layer_index(layout, f"{layer}.{suffix}")
            if index_cell is None:
                continue
            iterator = top.begin_shapes_rec(index_cell)
            iterator.unselect_all_cells()
            iterator.select_cells(list(library_cells))
            cells += kdb.Region(iterator)
        routed = wires + vias
        uncovered = (routed - cover).merged()
        uncovered_cells = (cells - cover).merged()

        # A wire under a pin belongs to that pin's net
        foreign = []
        if index is not None:
            for name, box in pin_boxes:
                for shape in top.shapes(index).each_overlapping(box):
                    net = shape.property("net")
                    if net != pin_net.get(name, name) and not (kdb.Region(shape.polygon) & kdb.Region(box)).is_empty():
                        foreign.append(f"{net} under pin {name}")
        detail = (f"{routed.count()} wire and via shapes, {cells.count()} cell and macro shapes, "
                  f"{len(macro['obstructions'].get(layer, []))} obstruction rectangles, {time.time() - started:.1f} s")
        say(f"{layer}: {detail}")
        for polygon in list(uncovered.each())[:SHOWN]:
            nets = sorted({shape.property("net") for shape in top.shapes(index).each_overlapping(polygon.bbox())
                           if shape.property("net")}) if index is not None else []
            say(f"{layer}: routed metal uncovered at {box_text(polygon.bbox(), dbu_per_micron)} um, "
                f"{'nets ' + ' '.join(nets) if nets else 'a via (the reader names no net for vias)'}")
        for polygon in list(uncovered_cells.each())[:SHOWN]:
            say(f"{layer}: cell or macro metal uncovered at {box_text(polygon.bbox(), dbu_per_micron)} um")
        for text in foreign[:SHOWN]:
            say(f"{layer}: {text}")
        verdict.judge(f"{layer}_routed_metal_covered", uncovered.is_empty() and not foreign,
                      f"{uncovered.count()} pieces, {uncovered.area() / dbu_per_micron ** 2:.4f} um2 uncovered"
                      + (f", {len(foreign)} wires of other nets under pins" if foreign else ""))
        verdict.judge(f"{layer}_cell_metal_covered", uncovered_cells.is_empty(),
                      f"{uncovered_cells.count()} pieces, {uncovered_cells.area() / dbu_per_micron ** 2:.4f} um2 uncovered")

    # Obstructions over the abstract's own signal pins, reported for the top's pin access
    covered_pins = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, shapes in pin["shapes"].items():
            if not (region(shapes) & region(macro["obstructions"].get(layer, []))).is_empty():
                covered_pins.append(name)
                break
    say(f"signal pins overlapped by an obstruction on their own layer, not judged: {len(covered_pins)} "
        f"({' '.join(sorted(covered_pins)[:SHOWN])}{' ...' if len(covered_pins) > SHOWN else ''})")

    # Layers that the obstructions name beyond the metal
    other = sorted(set(macro["obstructions"]) - set(routing_layers))
    say(f"cut layers {' '.join(cut_layers)}: not judged, since every cut lies inside metal of the layers above and below it")
    say(f"other obstruction layers, not judged: {' '.join(other) or 'none'}")

    elapsed = time.time() - start
    if verdict.failures:
        say(f"FAIL: {len(verdict.failures)} checks failed ({' '.join(verdict.failures)}), {elapsed:.0f} s")
        sys.exit(1)
    say(f"PASS: size, {len(names)} pins and the metal of {len(routing_layers)} layers agree with the routed block, {elapsed:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except ParseError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
