import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from fractions import Fraction

import klayout.db as db


class CheckError(Exception):
    pass


# DEF COMPONENTS
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|;|[^\s;]+')
PLACEMENT_STATUS = {"PLACED", "FIXED", "COVER"}


def read_components(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as file:
            text = file.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not units or not header:
        raise CheckError(f"{path}: no UNITS or COMPONENTS statement")
    end = text.find("END COMPONENTS", header.end())
    if end < 0:
        raise CheckError(f"{path}: COMPONENTS section has no END")
    tokens = TOKEN.findall(text, header.end(), end)
    del text

    components = {}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        name, fields = parse_component(path, statement)
        if name in components:
            raise CheckError(f"{path}: component {name} is given twice")
        components[name] = fields
        statement = []
    if statement:
        raise CheckError(f"{path}: COMPONENTS section ends inside a statement")
    if len(components) != int(header.group(1)):
        raise CheckError(f"{path}: COMPONENTS gives {header.group(1)}, the section holds {len(components)}")
    return int(units.group(1)), components


def parse_component(path, statement):
    if len(statement) < 3 or statement[0] != "-":
        raise CheckError(f"{path}: component statement not understood: {' '.join(statement[:8])}")
    name, master = statement[1], statement[2]
    status, location, orientation = "UNPLACED", None, None
    index = 3
    while index < len(statement):
        if statement[index] != "+":
            index += 1
            continue
        keyword = statement[index + 1] if index + 1 < len(statement) else ""
        if keyword in PLACEMENT_STATUS:
            place = statement[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                raise CheckError(f"{path}: placement of {name} not understood")
            try:
                location = (int(place[1]), int(place[2]))
            except ValueError:
                raise CheckError(f"{path}: location of {name} not understood")
            status, orientation = keyword, place[4]
            index += 7
        elif keyword == "UNPLACED":
            status = keyword
            index += 2
        else:
            index += 2
    return name, (master, status, location, orientation)


def microns(location, units):
    if location is None:
        return "none"
    return "( {:g} {:g} )".format(*(float(Fraction(value, units)) for value in location))


def check_def(arguments):
    try:
        start = time.time()
        base_units, base = read_components(arguments.base)
        eco_units, eco = read_components(arguments.eco)
    except CheckError as error:
        print(f"METAL-ONLY DEF FAIL: {error}")
        return 1

    differences = []
    for name in sorted(base.keys() - eco.keys()):
        differences.append(f"{name}: only in the base ({base[name][0]})")
    for name in sorted(eco.keys() - base.keys()):
        differences.append(f"{name}: only in the ECO ({eco[name][0]})")

    # Locations are compared in microns, so that DEF files of other units still compare.
    for name in sorted(base.keys() & eco.keys()):
        base_master, base_status, base_location, base_orientation = base[name]
        eco_master, eco_status, eco_location, eco_orientation = eco[name]
        if base_master != eco_master:
            differences.append(f"{name}: master {base_master} in the base, {eco_master} in the ECO")
        if base_status != eco_status:
            differences.append(f"{name}: status {base_status} in the base, {eco_status} in the ECO")
        base_point = base_location and tuple(Fraction(value, base_units) for value in base_location)
        eco_point = eco_location and tuple(Fraction(value, eco_units) for value in eco_location)
        if base_point != eco_point:
            differences.append(f"{name}: location {microns(base_location, base_units)} in the base, "
                               f"{microns(eco_location, eco_units)} in the ECO")
        if base_orientation != eco_orientation:
            differences.append(f"{name}: orientation {base_orientation} in the base, {eco_orientation} in the ECO")

    print(f"base {arguments.base}: {len(base)} components")
    print(f"ECO {arguments.eco}: {len(eco)} components")
    print(f"components compared: {len(base.keys() | eco.keys())} names, {len(base.keys() & eco.keys())} in both "
          f"({time.time() - start:.1f} s)")
    for line in differences[:arguments.limit]:
        print(f"  {line}")
    if len(differences) > arguments.limit:
        print(f"  ... and {len(differences) - arguments.limit} more")
    if differences:
        print(f"METAL-ONLY DEF FAIL: {len(differences)} differences")
        return 1
    print(f"METAL-ONLY DEF PASS: {len(base)} components equal in name, master, status, location and orientation")
    return 0


# KIT LAYERS
# The routing stack of the kit, every purpose of each. All other layers lie below Metal1 or beside
# the stack (boundaries, recognition, text) and must not change in a metal-only ECO.
ROUTING_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                  "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Layers that the cells must draw, or the files hold no cells to compare
CELL_LAYERS = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing"]
NAMED_LAYERS = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing", "nSD.drawing", "pSD.drawing",
                "NWell.drawing", "ThickGateOx.drawing"]


def read_kit_layers(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer table {path}: {error}")
    names = {}
    for properties in tree.iter("properties"):
        name = properties.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.strip()
    routing = {}
    for (layer, datatype), name in names.items():
        if name.split(".")[0] in ROUTING_LAYERS:
            routing.setdefault(name.split(".")[0], set()).add(layer)
    missing = [name for name in ROUTING_LAYERS if name not in routing]
    if missing:
        raise CheckError(f"the kit's layer table has no {' '.join(missing)}")
    numbers = {name: next(iter(layers)) for name, layers in routing.items() if len(layers) == 1}
    if len(numbers) != len(ROUTING_LAYERS):
        raise CheckError("a routing layer of the kit's layer table has more than one layer number")
    return names, set(numbers.values())


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, one is needed")
    return layout


def flat_multiplicity(layout):
    top = layout.top_cell()
    multiplicity = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = multiplicity[index]
        if count:
            for instance in layout.cell(index).each_inst():
                multiplicity[instance.cell_index] += count * instance.size()
    return multiplicity


def flat_counts(layout, multiplicity, layer_index):
    shapes = 0
    strings = Counter()
    for index, count in multiplicity.items():
        cell_shapes = layout.cell(index).shapes(layer_index)
        shapes += count * cell_shapes.size()
        for shape in cell_shapes.each(db.Shapes.STexts):
            strings[shape.text_string] += count
    return shapes, strings


def check_gds(arguments):
    start = time.time()
    try:
        names, routing_numbers = read_kit_layers(arguments.layers)
        base = read_layout(arguments.base)
        eco = read_layout(arguments.eco)
    except CheckError as error:
        print(f"METAL-ONLY GDS FAIL: {error}")
        return 1
    if abs(base.dbu - eco.dbu) > 1e-12:
        print(f"METAL-ONLY GDS FAIL: database units differ, {base.dbu} um in the base, {eco.dbu} um in the ECO")
        return 1
    print(f"base {arguments.base}: top cell {base.top_cell().name}")
    print(f"ECO {arguments.eco}: top cell {eco.top_cell().name}")
    print(f"read in {time.time() - start:.1f} s")

    def present(layout):
        layers = set()
        for index in layout.layer_indexes():
            if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
                info = layout.get_info(index)
                layers.add((info.layer, info.datatype))
        return layers

    base_layers = present(base)
    eco_layers = present(eco)
    front_end = sorted(layer for layer in base_layers | eco_layers if layer[0] not in routing_numbers)

    def label(layer):
        return f"{names.get(layer, 'unnamed')} {layer[0]}/{layer[1]}"

    failures = []
    for layer in front_end:
        if layer not in base_layers:
            failures.append(f"{label(layer)} is only in the ECO")
        elif layer not in eco_layers:
            failures.append(f"{label(layer)} is only in the base")
    numbers = {name: layer for layer, name in names.items()}
    unknown = [name for name in NAMED_LAYERS if name not in numbers]
    if unknown:
        print(f"METAL-ONLY GDS FAIL: the kit's layer table has no {' '.join(unknown)}")
        return 1
    for name in CELL_LAYERS:
        for side, layers in (("base", base_layers), ("ECO", eco_layers)):
            if numbers[name] not in layers:
                failures.append(f"the {side} has no {name} {numbers[name][0]}/{numbers[name][1]}, so it holds no cells")
    print("layers compared: " + ", ".join(label(layer) for layer in front_end))
    absent = [label(numbers[name]) for name in NAMED_LAYERS if numbers[name] not in base_layers | eco_layers]
    if absent:
        print("not drawn in either file: " + ", ".join(absent))
    skipped = sorted(layer for layer in base_layers | eco_layers if layer[0] in routing_numbers)
    print("routing layers left out: " + ", ".join(label(layer) for layer in skipped))

    # FLAT XOR BY TILES
    # Every layer goes through one tiling run, so each tile is read once. Texts are compared by
    # their positions, as small squares, and by the strings they carry.
    base_multiplicity = flat_multiplicity(base)
    eco_multiplicity = flat_multiplicity(eco)
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)
    keep = []
    results = []
    for number, layer in enumerate(front_end):
        base_index = base.layer(*layer)
        eco_index = eco.layer(*layer)
        base_shapes, base_strings = flat_counts(base, base_multiplicity, base_index)
        eco_shapes, eco_strings = flat_counts(eco, eco_multiplicity, eco_index)
        processor.input(f"base{number}", base.top_cell().begin_shapes_rec(base_index))
        processor.input(f"eco{number}", eco.top_cell().begin_shapes_rec(eco_index))
        xor = db.Region()
        processor.output(f"xor{number}", xor)
        script = f"_output(xor{number}, base{number} ^ eco{number})"
        if base_strings or eco_strings:
            base_texts = db.Texts(base.top_cell().begin_shapes_rec(base_index)).polygons(1)
            eco_texts = db.Texts(eco.top_cell().begin_shapes_rec(eco_index)).polygons(1)
            keep += [base_texts, eco_texts]
            processor.input(f"base_texts{number}", base_texts)
            processor.input(f"eco_texts{number}", eco_texts)
            script = f"_output(xor{number}, (base{number} ^ eco{number}) + (base_texts{number} ^ eco_texts{number}))"
        processor.queue(script)
        results.append((layer, base_shapes, eco_shapes, base_strings != eco_strings, xor))

    xor_start = time.time()
    processor.execute("metal-only XOR")
    print(f"XOR of {len(front_end)} layers at {arguments.threads} threads in {time.time() - xor_start:.1f} s")

    print(f"{'layer':<28}{'base shapes':>14}{'ECO shapes':>14}{'XOR polygons':>14}{'XOR area um2':>16}")
    for layer, base_shapes, eco_shapes, strings_differ, xor in results:
        merged = xor.merged()
        area = merged.area() * base.dbu * base.dbu
        print(f"{label(layer):<28}{base_shapes:>14}{eco_shapes:>14}{merged.count():>14}{area:>16.4f}")
        if not merged.is_empty():
            box = merged.bbox().to_dtype(base.dbu)
            failures.append(f"{label(layer)}: XOR of {merged.count()} polygons, {area:.4f} um2, within {box}")
        if strings_differ:
            failures.append(f"{label(layer)}: the texts carry other strings")

    print(f"total {time.time() - start:.1f} s")
    for line in failures[:arguments.limit]:
        print(f"  {line}")
    if len(failures) > arguments.limit:
        print(f"  ... and {len(failures) - arguments.limit} more")
    if failures:
        print(f"METAL-ONLY GDS FAIL: {len(failures)} differences below Metal1 or beside the routing stack")
        return 1
    print(f"METAL-ONLY GDS PASS: {len(front_end)} layers below Metal1 or beside the routing stack equal")
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
def_command = commands.add_parser("def")
def_command.add_argument("--base", required=True)
def_command.add_argument("--eco", required=True)
def_command.add_argument("--limit", type=int, default=20)
gds_command = commands.add_parser("gds")
gds_command.add_argument("--base", required=True)
gds_command.add_argument("--eco", required=True)
gds_command.add_argument("--layers", required=True)
gds_command.add_argument("--threads", type=int, required=True)
gds_command.add_argument("--tile", type=float, default=200.0)
gds_command.add_argument("--limit", type=int, default=20)
arguments = parser.parse_args()
sys.exit(check_def(arguments) if arguments.command == "def" else check_gds(arguments))
