#!/usr/bin/env python3
# Antenna ratios on the merged GDS

import argparse
import os
import re
import resource
import sys
import time
import traceback

import klayout.db as db

ROUTING = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUT_ABOVE = {"li1": "mcon", "met1": "via", "met2": "via2", "met3": "via3", "met4": "via4"}
CUT_BELOW = {cut: metal for metal, cut in CUT_ABOVE.items()}
STACK = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]

# Drawing and label purposes of the kit's KLayout layer table
DRAWING = {
    "diff": (65, 20),
    "tap": (65, 44),
    "poly": (66, 20),
    "licon": (66, 44),
    "li1": (67, 20),
    "mcon": (67, 44),
    "met1": (68, 20),
    "via": (68, 44),
    "met2": (69, 20),
    "via2": (69, 44),
    "met3": (70, 20),
    "via3": (70, 44),
    "met4": (71, 20),
    "via4": (71, 44),
    "met5": (72, 20),
}
LABEL = {"li1": (67, 5), "met1": (68, 5), "met2": (69, 5), "met3": (70, 5), "met4": (71, 5), "met5": (72, 5)}
PIN = {"li1": (67, 16), "met1": (68, 16), "met2": (69, 16), "met3": (70, 16), "met4": (71, 16), "met5": (72, 16)}
REQUIRED = ["diff", "poly", "licon", "li1"]

STANDARD_CELL = "sky130_fd_sc_hd__"
SRAM_CELL = "sky130_sram_"
NAME_PROPERTY = 1
ABSTRACT_SCALE = 100.0
DETAILED = 500
GATES_NAMED = 3
GATES_LOOKED_UP = 24


class Failure(Exception):
    pass


def progress(message):
    print(f"antenna_gds: {message}", flush=True)


def peak_memory():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0 / 1024.0


# Technology LEF rules

def parse_pwl(layer, keyword, words):
    """Return a list of (diffusion area, ratio) points from the words after the keyword."""
    text = " ".join(words)
    if re.fullmatch(r"[-+0-9.eE]+", text):
        return [(0.0, float(text))]
    match = re.fullmatch(r"PWL\s*\((.*)\)", text)
    if not match:
        raise Failure(f"cannot parse {keyword} of {layer}: '{text}'")
    points = re.findall(r"\(\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s*\)", match.group(1))
    leftover = re.sub(r"\(\s*[-+0-9.eE]+\s+[-+0-9.eE]+\s*\)", "", match.group(1)).strip()
    if not points or leftover:
        raise Failure(f"cannot parse {keyword} of {layer}: '{text}'")
    table = [(float(area), float(ratio)) for area, ratio in points]
    if any(later[0] <= earlier[0] for earlier, later in zip(table, table[1:])):
        raise Failure(f"{keyword} of {layer} has diffusion areas out of order: '{text}'")

    # Require rising ratios, since nets under the table's lowest ratio are dropped unmeasured
    if any(later[1] < earlier[1] for earlier, later in zip(table, table[1:])):
        raise Failure(f"{keyword} of {layer} has a falling ratio: '{text}'")
    return table


def read_rules(path):
    """Return THICKNESS and the antenna tables of every routing and cut layer in the stack."""
    layers = {}
    name = None
    body = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            start = re.fullmatch(r"LAYER\s+(\S+)", line)
            if name is None and start:
                name = start.group(1)
                body = []
            elif name is not None and re.fullmatch(rf"END\s+{re.escape(name)}", line):
                layers[name] = " ".join(body)
                name = None
            elif name is not None:
                body.append(line)

    rules = {}
    for layer in STACK:
        if layer not in layers:
            raise Failure(f"{path} has no LAYER {layer}")
        rule = {"type": None, "thickness": None, "table": None}
        for statement in layers[layer].split(";"):
            words = statement.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "TYPE":
                rule["type"] = words[1]
            elif keyword == "THICKNESS":
                rule["thickness"] = float(words[1])
            elif keyword == "ANTENNAMODEL":
                if words[1:] != ["OXIDE1"]:
                    raise Failure(f"{layer} uses ANTENNAMODEL {' '.join(words[1:])}, only OXIDE1 is measured")
            elif keyword in ("ANTENNADIFFSIDEAREARATIO", "ANTENNADIFFAREARATIO"):
                expected = "ANTENNADIFFSIDEAREARATIO" if layer in ROUTING else "ANTENNADIFFAREARATIO"
                if keyword != expected:
                    raise Failure(f"{layer} states {keyword}, which this check does not measure")
                rule["table"] = parse_pwl(layer, keyword, words[1:])
            elif keyword.startswith("ANTENNA"):
                raise Failure(f"{layer} states {keyword}, which this check does not measure")

        wanted = "ROUTING" if layer in ROUTING else "CUT"
        if rule["type"] != wanted:
            raise Failure(f"{layer} is TYPE {rule['type']} in {path}, expected {wanted}")
        if layer in ROUTING and not rule["thickness"]:
            raise Failure(f"cannot parse THICKNESS of {layer} in {path}")
        if rule["table"] is None:
            raise Failure(f"cannot parse the antenna ratio of {layer} in {path}")
        rules[layer] = rule
    return rules


def limit(table, diffusion):
    """Evaluate the PWL table at a diffusion area."""
    if diffusion <= table[0][0] or len(table) == 1:
        return table[0][1]
    for (area0, ratio0), (area1, ratio1) in zip(table, table[1:]):
        if diffusion <= area1:
            break

    # Extend the last segment beyond the table, as OpenROAD's checker does, because a supply
    # net's diffusion runs to thousands of um2 and a held end ratio would fail it on decap gates
    return ratio0 + (ratio1 - ratio0) * (diffusion - area0) / (area1 - area0)


# Black-box abstracts

def read_abstracts(paths):
    """Return the pins of every macro in the given LEF files, with their antenna areas."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")
        macro = pin = layer = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                if macro is None:
                    if words[0] == "MACRO":
                        macro = words[1]
                        macros[macro] = []
                    continue
                if words[:2] == ["END", macro]:
                    macro = None
                elif words[0] == "ORIGIN" and [float(value) for value in words[1:3]] != [0.0, 0.0]:
                    raise Failure(f"{path}:{number}: ORIGIN of {macro} is not 0 0")
                elif words[0] == "PIN":
                    pin = {"name": words[1], "gate": 0.0, "diff": 0.0, "boxes": []}
                    macros[macro].append(pin)
                elif pin is not None and words[:2] == ["END", pin["name"]]:
                    pin = None
                elif pin is not None and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    pin["gate" if words[0] == "ANTENNAGATEAREA" else "diff"] += float(words[1])
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT":
                    if layer not in ROUTING:
                        raise Failure(f"{path}:{number}: pin {pin['name']} of {macro} on unknown layer {layer}")
                    pin["boxes"].append((layer, db.DBox(*[float(value) for value in words[1:5]])))
                elif pin is not None and words[0] == "POLYGON":
                    raise Failure(f"{path}:{number}: POLYGON pins are not read, pin {pin['name']} of {macro}")
    return macros


def stand_in(box, area, dbu):
    """Return a box centred in a pin box whose area is the given area over ABSTRACT_SCALE."""
    target = area / ABSTRACT_SCALE / (dbu * dbu)
    width = min(range(60, 141), key=lambda side: abs(side * round(target / side) - target))
    height = max(1, round(target / width))
    centre = box.center()
    result = db.Box(centre.x - width // 2, centre.y - height // 2,
                    centre.x - width // 2 + width, centre.y - height // 2 + height)
    if not box.contains(result.p1) or not box.contains(result.p2):
        raise Failure(f"an antenna area of {area} um2 does not fit in a pin box of {box}")
    return result


# Per-net measurement

def expression(cut, copy_gates, abstracts):
    """Build the per-net expression, which keeps nets over the lowest ratio of either table."""
    gate = " + ".join(["area(gate)"] + [f"scale * area(gate_{metal})" for metal in abstracts])
    diff = " + ".join(["area(diff)"] + [f"scale * area(diff_{metal})" for metal in abstracts])
    text = (f"var g = {gate}; var s = perimeter * thickness; put('gate', g); put('side', s); "
            f"put('diff', {diff}); put('net', net.qname); put('cluster', net.cluster_id); ")
    over = "(s > lowest * g)"
    if cut:
        text += "var c = area(cut); put('cut', c); "
        over = "((s > lowest * g) || (c > lowest_cut * g))"
    over = f"(g > 0) && {over}"
    if copy_gates:
        layers = ", ".join(["gate"] + [f"gate_{metal}" for metal in abstracts])
        return text + f"skip(true); {over} && copy(layers=[{layers}])"
    return text + f"skip(!({over}))"


def measure(l2n, regions, rules, level, cut, copy_gates=False):
    """Return the metal (or gate) polygons, with their properties, of the nets over the lowest ratio."""
    variables = {"thickness": rules[level]["thickness"], "lowest": min(ratio for _, ratio in rules[level]["table"]),
                 "scale": ABSTRACT_SCALE}
    secondary = {"gate": regions["gate"], "diff": regions["sdiff"]}
    abstracts = [metal for metal in STACK[: STACK.index(level) + 1] if f"gate_{metal}" in regions]
    for metal in abstracts:
        secondary[f"gate_{metal}"] = regions[f"gate_{metal}"]
        secondary[f"diff_{metal}"] = regions[f"diff_{metal}"]
    keys = ["gate", "side", "diff", "net", "cluster"]
    if cut:
        variables["lowest_cut"] = min(ratio for _, ratio in rules[cut]["table"])
        secondary["cut"] = regions[cut]
        keys.append("cut")
    output = l2n.evaluate_nets(regions[level], secondary, expression(cut, copy_gates, abstracts), variables)
    shapes = []
    for polygon in output.each():
        properties = polygon.properties()
        for key in keys:
            if key not in properties:
                raise Failure(f"{level}: net measurement gave a shape without '{key}' ({properties})")
        shapes.append((db.Polygon(polygon), properties))
    return shapes


def extractor(dss, regions, level, with_cut):
    """Connect every layer up to the given routing layer, with the cut above it hanging on that layer."""
    l2n = db.LayoutToNetlist(dss)
    chain = STACK[: STACK.index(level) + 1]
    l2n.register(regions["gate"], "gate")
    l2n.register(regions["poly"], "poly")
    l2n.register(regions["sdiff"], "sdiff")
    for name in chain:
        l2n.register(regions[name], name)
    if with_cut:
        l2n.register(regions[CUT_ABOVE[level]], CUT_ABOVE[level])

    for name in ["poly", "sdiff"] + chain:
        l2n.connect(regions[name])
    l2n.connect(regions["gate"], regions["poly"])
    l2n.connect(regions["poly"], regions["licon"])
    l2n.connect(regions["sdiff"], regions["licon"])
    l2n.connect(regions["licon"], regions["li1"])
    for lower, upper in zip(chain, chain[1:]):
        l2n.connect(regions[lower], regions[upper])
    if with_cut:
        l2n.connect(regions[CUT_ABOVE[level]])
        l2n.connect(regions[level], regions[CUT_ABOVE[level]])

    # Hang a black box's stated pin areas on the pin's own metal only, never on each other
    for metal in chain:
        for kind in ("gate", "diff"):
            if f"{kind}_{metal}" in regions:
                l2n.register(regions[f"{kind}_{metal}"], f"{kind}_{metal}")
                l2n.connect(regions[f"{kind}_{metal}"], regions[metal])
    l2n.extract_netlist()
    return l2n


def self_test(rules):
    """Measure one known gate in memory, so that a changed expression syntax cannot pass silently."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_self_test")
    boxes = {
        "diff": [(0.0, 0.0, 1.0, 1.0)],
        "poly": [(0.4, -0.3, 0.6, 1.7)],
        "licon": [(0.415, 1.415, 0.585, 1.585)],
        "li1": [(0.3, 1.3, 100.3, 1.7)],
        "mcon": [(50.415, 1.415, 50.585, 1.585)],
    }
    indexes = {}
    for name, (number, datatype) in DRAWING.items():
        indexes[name] = layout.layer(number, datatype)
        for box in boxes.get(name, []):
            cell.shapes(indexes[name]).insert(db.DBox(*box))
    dss = db.DeepShapeStore()
    regions = {name: db.Region(cell.begin_shapes_rec(index), dss) for name, index in indexes.items()}
    regions["gate"] = regions["poly"] & regions["diff"]
    regions["sdiff"] = (regions["diff"] + regions["tap"]) - regions["poly"]
    l2n = extractor(dss, regions, "li1", True)
    shapes = measure(l2n, regions, rules, "li1", "mcon")
    expected_side = 2 * (100.0 + 0.4) * rules["li1"]["thickness"]
    if (len(shapes) != 1 or abs(shapes[0][1]["gate"] - 0.2) > 1e-6
            or abs(shapes[0][1]["side"] - expected_side) > 1e-6 or abs(shapes[0][1]["cut"] - 0.0289) > 1e-6):
        raise Failure(f"self test: expected one li1 piece of gate 0.2 um2, side {expected_side:.3f} um2 "
                      "and mcon 0.0289 um2, "
                      f"measured {[properties for _, properties in shapes]}")


# Layout queries for the report

def instance_name(element):
    name = element.inst().property(NAME_PROPERTY)
    return str(name) if name is not None else element.inst().cell.name


class Layout:
    def __init__(self, path, top_name, abstracts):
        self.layout = db.Layout()
        self.layout.read(path)
        if not self.layout.has_cell(top_name):
            raise Failure(f"{path} has no cell {top_name}")
        self.top = self.layout.cell(top_name)
        self.dbu = self.layout.dbu
        self.index = {}
        for name, (number, datatype) in (list(DRAWING.items()) + [(f"{n}_label", v) for n, v in LABEL.items()]
                                         + [(f"{n}_pin", v) for n, v in PIN.items()]):
            found = self.layout.find_layer(number, datatype)
            self.index[name] = found

        # Draw each empty macro's pins from its abstract, with stand-ins for the stated areas
        self.empty = []
        self.stand_ins = []
        self.abstract_layers = set()
        drawn = set()
        for instance in self.top.each_inst():
            cell = instance.cell
            if (cell.name.startswith(STANDARD_CELL) or cell.name.startswith("VIA_")
                    or cell.name.endswith("_DEF_FILL") or not cell.bbox().empty()):
                continue
            if cell.name not in abstracts:
                self.empty.append(cell.name)
                continue
            if cell.name not in drawn:
                drawn.add(cell.name)
                for pin in abstracts[cell.name]:
                    for metal, box in pin["boxes"]:
                        if self.index[metal] is None:
                            self.index[metal] = self.layout.layer(*DRAWING[metal])
                        shape_box = box.to_itype(self.dbu)
                        cell.shapes(self.index[metal]).insert(shape_box)
                        for kind in ("gate", "diff"):
                            if pin[kind] > 0:
                                layer = self.layout.layer(db.LayerInfo(f"{kind}_{metal}"))
                                cell.shapes(layer).insert(stand_in(shape_box, pin[kind], self.dbu))
                                self.index[f"{kind}_{metal}"] = layer
                                self.abstract_layers.add(f"{kind}_{metal}")
                        if pin["gate"] > 0:
                            self.stand_ins.append((cell.name, pin["name"], shape_box))
        self.empty = sorted(set(self.empty))

        self.macros = []
        for instance in self.top.each_inst():
            cell = instance.cell
            if (cell.name.startswith(STANDARD_CELL) or cell.name.startswith("VIA_")
                    or cell.name.endswith("_DEF_FILL") or cell.bbox().empty()):
                continue
            name = instance.property(NAME_PROPERTY)
            self.macros.append({
                "name": str(name) if name is not None else f"{cell.name}@{instance.trans.disp}",
                "cell": cell.name,
                "box": instance.bbox(),
                "disp": (instance.trans.disp.x, instance.trans.disp.y),
                "trans": instance.cplx_trans,
            })
        self.pin_cache = {}

    def placements(self, cell_name, ancestor_name):
        """Count the placements of a cell under an ancestor cell."""
        if not self.layout.has_cell(cell_name) or not self.layout.has_cell(ancestor_name):
            return 0
        ancestor = self.layout.cell(ancestor_name).cell_index()
        memo = {}

        def count(index):
            if index == ancestor:
                return 1
            if index not in memo:
                memo[index] = sum(parent.child_inst().size() * count(parent.parent_cell_index())
                                  for parent in self.layout.cell(index).each_parent_inst())
            return memo[index]

        return count(self.layout.cell(cell_name).cell_index())

    def macro_at(self, box):
        for macro in self.macros:
            if macro["box"].contains(box.p1) and macro["box"].contains(box.p2):
                return macro
        return None

    def macro_of_subcircuit(self, subcircuit):
        """Return the macro that a subcircuit of the top circuit stands for, if any."""
        disp = subcircuit.trans.disp
        circuit = subcircuit.circuit_ref().name
        cells = [macro for macro in self.macros
                 if circuit == macro["cell"] or circuit.startswith(macro["cell"] + "$")]
        for macro in cells:
            if (abs(macro["disp"][0] * self.dbu - disp.x) < 1e-3
                    and abs(macro["disp"][1] * self.dbu - disp.y) < 1e-3):
                return macro

        # Stop rather than call a piece top-only when a macro's subcircuit cannot be placed
        if cells:
            raise Failure(f"subcircuit of {circuit} at {disp} matches no instance of {cells[0]['cell']}")
        return None

    def probe(self, layer, box):
        iterator = db.RecursiveShapeIterator(self.layout, self.top, self.index[layer], box, True)
        while not iterator.at_end():
            yield iterator
            iterator.next()

    def net_name(self, layer, polygons):
        """Name the net from the routing shapes' net-name property or a label on the piece."""
        if self.index.get(layer) is None:
            return None
        for polygon in polygons[:4]:
            for part in polygon.decompose_trapezoids()[:8]:
                centre = part.bbox().center()
                for iterator in self.probe(layer, db.Box(centre, centre).enlarged(1, 1)):
                    value = iterator.shape().property(NAME_PROPERTY)
                    if value is not None:
                        path = [instance_name(element) for element in iterator.path()]
                        return "/".join(path + [str(value)])
        label = f"{layer}_label"
        if self.index.get(label) is None:
            return None
        for polygon in polygons[:4]:
            iterator = db.RecursiveShapeIterator(self.layout, self.top, self.index[label], polygon.bbox(), True)
            while not iterator.at_end():
                if iterator.shape().is_text():
                    text = iterator.shape().text.transformed(iterator.trans())
                    if polygon.inside(text.position()):
                        path = [instance_name(element) for element in iterator.path()]
                        return "/".join(path + [text.string])
                iterator.next()
        return None

    def gate_pin(self, polygon):
        """Return instance path, cell and pin of the transistor gate under the polygon."""
        centre = polygon.decompose_trapezoids()[0].bbox().center()
        macro = self.macro_at(polygon.bbox())
        if macro:
            for cell, pin, box in self.stand_ins:
                if cell == macro["cell"] and box.transformed(macro["trans"]).contains(centre):
                    return f"{macro['name']}/{pin}", f"{cell} abstract"
        for iterator in self.probe("poly", db.Box(centre, centre).enlarged(1, 1)):
            shape = iterator.shape().polygon.transformed(iterator.trans())
            if not shape.inside(centre):
                continue
            path = [instance_name(element) for element in iterator.path()]
            cell = iterator.cell()
            local = iterator.trans().inverted() * centre
            pin = self.pin_of(cell, local)
            return "/".join(path + ([pin] if pin else [])), cell.name
        return None, None

    def pin_of(self, cell, point):
        """Name the pin label that the poly at a point of a leaf cell joins on li1."""
        if cell.cell_index() not in self.pin_cache:
            l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(self.layout, cell, []))
            layers = {name: l2n.make_polygon_layer(self.index[name], name)
                      for name in ("poly", "licon", "li1") if self.index.get(name) is not None}
            if len(layers) == 3:
                for name in layers:
                    l2n.connect(layers[name])
                l2n.connect(layers["poly"], layers["licon"])
                l2n.connect(layers["licon"], layers["li1"])
                if self.index.get("li1_label") is not None:
                    texts = l2n.make_text_layer(self.index["li1_label"], "li1_label")
                    l2n.connect(layers["li1"], texts)
                l2n.extract_netlist()
                self.pin_cache[cell.cell_index()] = (l2n, layers["poly"])
            else:
                self.pin_cache[cell.cell_index()] = None
        cached = self.pin_cache[cell.cell_index()]
        if cached is None:
            return None
        net = cached[0].probe_net(cached[1], point)
        return net.name if net is not None and net.name else None


def scope_of(layout, netlist, top_name, qname, cluster, box):
    """Classify a violating piece as inside one macro, across a macro edge, or in the top alone."""
    circuit_name = qname.rsplit(":", 1)[0]
    if circuit_name != top_name:
        macro = layout.macro_at(box)
        if macro:
            return "inside", macro
        return "top", None
    circuit = netlist.circuit_by_name(circuit_name)
    net = circuit.net_by_cluster_id(cluster) if circuit else None
    if net is None:
        raise Failure(f"net {qname} (cluster {cluster}) is missing from the extracted netlist")
    macros = []
    for pin in net.each_subcircuit_pin():
        macro = layout.macro_of_subcircuit(pin.subcircuit())
        if macro and macro not in macros:
            macros.append(macro)
    if macros:
        return "across", macros
    return "top", None


def scope_text(kind, macro):
    if kind == "top":
        return "top"
    if kind == "across":
        return "across " + ", ".join(f"{each['name']} ({each['cell']})" for each in macro)
    return f"{kind} {macro['name']} ({macro['cell']})"


# Run

def run(arguments):
    for path in (arguments.gds, arguments.lef):
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")
    rules = read_rules(arguments.lef)
    progress(f"rules of {len(rules)} layers from {arguments.lef}")
    self_test(rules)

    abstracts = read_abstracts(arguments.abstract)
    started = time.time()
    layout = Layout(arguments.gds, arguments.top, abstracts)
    progress(f"read {arguments.gds} in {time.time() - started:.0f} s, "
             f"{len(layout.macros)} macros in {arguments.top}, peak {peak_memory():.1f} GB")
    for cell in layout.empty:
        progress(f"{cell} is empty in the GDS and no abstract gives its pins, "
                 "so pieces that end on it count no gate or diffusion there")

    dss = db.DeepShapeStore()
    dss.threads = arguments.threads
    regions = {}
    empty = []
    pin_only = []
    for name in DRAWING:
        index = layout.index[name]
        if index is None:
            index = layout.layout.layer(*DRAWING[name])
        regions[name] = db.Region(layout.top.begin_shapes_rec(index), dss)

        # Join pieces through pin-purpose metal, which the GDS writer leaves off the drawing layer
        # at the partition's pins, so that a top wire ending on the outer part of a pin still meets
        # the partition's wire. The kit's LVS and pin DRC read drawing only, so the stubs are listed.
        pin = layout.index.get(f"{name}_pin")
        if pin is not None:
            pins = db.Region(layout.top.begin_shapes_rec(pin), dss)
            beyond = pins - regions[name]
            if not beyond.is_empty():
                pin_only.append((name, beyond.count(), beyond.area() * layout.dbu * layout.dbu))
            if not arguments.drawing_only:
                regions[name] = regions[name] + pins
        if regions[name].is_empty():
            empty.append(name)
    for name, count, area in pin_only:
        progress(f"{name}: {count} pin-purpose shapes reach beyond drawing ({area:.3f} um2), "
                 + ("not joined" if arguments.drawing_only else "joined as metal"))
    for name in REQUIRED:
        if name in empty:
            raise Failure(f"layer {name} {DRAWING[name][0]}/{DRAWING[name][1]} is empty in {arguments.top}")
    for lower, upper in zip(STACK, STACK[1:]):
        if lower in empty and upper not in empty:
            raise Failure(f"layer {lower} is empty under a non-empty {upper} in {arguments.top}")
    regions["gate"] = regions["poly"] & regions["diff"]
    regions["sdiff"] = (regions["diff"] + regions["tap"]) - regions["poly"]
    if regions["gate"].is_empty():
        raise Failure(f"no poly crosses diff in {arguments.top}")
    for name in sorted(layout.abstract_layers):
        regions[name] = db.Region(layout.top.begin_shapes_rec(layout.index[name]), dss)
    progress(f"layers ready in {time.time() - started:.0f} s, empty: {', '.join(empty) or 'none'}")

    rows = []
    violations = []
    for level in ROUTING:
        cut = CUT_ABOVE.get(level)
        if cut in empty:
            cut = None
        if level in empty:
            for layer in (level, CUT_ABOVE.get(level)):
                if layer:
                    progress(f"{layer}: empty, not measured")
                    rows.append((layer, "empty", 0, 0, 0.0))
            continue
        begun = time.time()
        l2n = extractor(dss, regions, level, cut is not None)
        netlist = l2n.netlist()
        nets = sum(1 for circuit in netlist.each_circuit() for _ in circuit.each_net())
        if nets == 0:
            raise Failure(f"{level}: extraction gave no nets")
        progress(f"{level}: {nets} nets up to {level} extracted in {time.time() - begun:.0f} s")

        # Judge each candidate on the metal and on the cut above it
        measured = time.time()
        groups = {}
        for polygon, properties in measure(l2n, regions, rules, level, cut):
            for layer, area in ((level, properties["side"]), (cut, properties.get("cut"))):
                if layer is None:
                    continue
                ratio = area / properties["gate"]
                allowed = limit(rules[layer]["table"], properties["diff"])
                if ratio <= allowed:
                    continue
                kind, macro = scope_of(layout, netlist, arguments.top, properties["net"],
                                       properties["cluster"], polygon.bbox())
                key = (layer, properties["net"], properties["cluster"], kind, scope_text(kind, macro))
                group = groups.setdefault(key, {
                    "net": properties["net"], "layer": layer, "ratio": ratio, "limit": allowed,
                    "gate": properties["gate"], "metal": area, "diff": properties["diff"], "kind": kind,
                    "macro": macro, "polygons": [], "gates": [],
                })
                group["polygons"].append(polygon)

        # Collect the gates of the violating nets
        if groups:
            by_net = {}
            for key, group in groups.items():
                by_net.setdefault(key[1:3], []).append(group)
            for polygon, properties in measure(l2n, regions, rules, level, cut, copy_gates=True):
                for group in by_net.get((properties["net"], properties["cluster"]), []):
                    if group["kind"] != "inside" or group["macro"] is layout.macro_at(polygon.bbox()):
                        group["gates"].append(polygon)
        violations.extend(groups.values())

        seconds = time.time() - measured
        for layer in (level, cut):
            if layer is None:
                continue
            over = sum(1 for key in groups if key[0] == layer)
            rows.append((layer, "measured", nets, over, time.time() - begun))
            progress(f"{layer}: {over} over the limit, {seconds:.0f} s, peak {peak_memory():.1f} GB")
        if CUT_ABOVE.get(level) and cut is None:
            rows.append((CUT_ABOVE[level], "empty", 0, 0, 0.0))
            progress(f"{CUT_ABOVE[level]}: empty, not measured")
        l2n._destroy()

    # Count the placements of nets that lie inside a cell below the top
    for item in violations:
        circuit = item["net"].rsplit(":", 1)[0]
        item["placements"] = 1
        if circuit != arguments.top:
            ancestor = item["macro"]["cell"] if item["macro"] else arguments.top
            item["placements"] = layout.placements(circuit, ancestor)

    # Name the nets and gates of the worst violations
    violations.sort(key=lambda item: item["ratio"] / item["limit"], reverse=True)
    for number, item in enumerate(violations):
        item["name"] = None
        item["pins"] = []
        if number >= DETAILED:
            continue
        metal = CUT_BELOW.get(item["layer"], item["layer"])
        item["name"] = layout.net_name(metal, item["polygons"])
        for gate in item["gates"][:GATES_LOOKED_UP]:
            pin, cell = layout.gate_pin(gate)
            name = f"{pin or arguments.top} ({cell})"
            if cell and name not in item["pins"]:
                item["pins"].append(name)

    return write_report(arguments, layout, rules, rows, violations, pin_only, time.time() - started)


def describe(item, dbu):
    metal = "side" if item["layer"] in ROUTING else "cut"
    at = item["gates"][0].bbox().center() if item["gates"] else item["polygons"][0].bbox().center()
    box = item["polygons"][0].bbox()
    if item["placements"] == 1:
        for polygon in item["polygons"][1:]:
            box += polygon.bbox()
    circuit = item["net"].rsplit(":", 1)[0]
    placed = f" | in each of {item['placements']} placements of {circuit}" if item["placements"] != 1 else ""
    pins = ", ".join(item["pins"][:GATES_NAMED])
    if len(item["pins"]) > GATES_NAMED:
        pins += f" and {len(item['pins']) - GATES_NAMED} more"
    pins = f"{pins or '-'} ({len(item['gates'])} gate shapes)"
    return (f"{item['layer']} ratio {item['ratio']:.1f} limit {item['limit']:.1f} "
            f"gate {item['gate']:.4f} um2 {metal} {item['metal']:.3f} um2 diffusion {item['diff']:.4f} um2 "
            f"| {scope_text(item['kind'], item['macro'])} "
            f"| at {at.x * dbu:.3f} {at.y * dbu:.3f} "
            f"| wire {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f} "
            f"| net {item['name'] or '-'} | gates {pins}{placed}")


def write_report(arguments, layout, rules, rows, violations, pin_only, elapsed):
    sram = [item for item in violations if item["kind"] == "inside" and item["macro"]["cell"].startswith(SRAM_CELL)]
    judged = [item for item in violations if item not in sram]
    counts = {kind: sum(1 for item in judged if item["kind"] == kind) for kind in ("inside", "across", "top")}
    dbu = layout.dbu

    lines = [f"Antenna ratios of {arguments.top}", "",
             f"Layout: {arguments.gds}", f"Rules: {arguments.lef}",
             f"Run time {elapsed:.0f} s, peak memory {peak_memory():.1f} GB, {arguments.threads} threads", "",
             "Each piece joins the shapes of every layer up to the measured one. Its ratio is side area",
             "(perimeter times THICKNESS) or cut area over the gate area on it, and its limit is the layer's",
             "PWL table at the source and drain diffusion on it, its last segment extended beyond the table.",
             "Pieces without a gate are not judged.", "",
             f"{'Layer':8}{'Limit table':50}{'Nets':>10}{'Over':>8}{'Level (s)':>11}"]
    for layer, state, nets, over, seconds in rows:
        table = " ".join(f"({area:g} {ratio:g})" for area, ratio in rules[layer]["table"])
        if state == "empty":
            lines.append(f"{layer:8}{table:50}{'empty':>10}{'-':>8}{'-':>11}")
        else:
            lines.append(f"{layer:8}{table:50}{nets:>10}{over:>8}{seconds:>11.0f}")

    macros = ", ".join(f"{macro['name']} ({macro['cell']})" for macro in layout.macros[:20])
    if len(layout.macros) > 20:
        macros += f" and {len(layout.macros) - 20} more"
    lines += ["", f"Macros: {macros or 'none'}"]
    if arguments.abstract:
        lines.append(f"Pins and antenna areas of empty macros from: {', '.join(arguments.abstract)}")
    if layout.empty:
        lines.append(f"Empty in the GDS without an abstract, measured as bare wire ends: {', '.join(layout.empty)}")
    for name, count, area in pin_only:
        lines.append(f"Pin purpose beyond drawing on {name}: {count} shapes, {area:.3f} um2, "
                     + ("not joined (drawing only)" if arguments.drawing_only else "joined as metal"))
    lines += ["",
              f"Violations outside SRAM macros: {len(judged)} "
              f"({counts['inside']} inside a macro, {counts['across']} across a macro edge, {counts['top']} in the top)"]
    lines += [f"VIOLATION {describe(item, dbu)}" for item in judged]
    lines += ["", f"Violations inside SRAM macros (the kit's layout): {len(sram)}"]
    lines += [f"SRAM VIOLATION {describe(item, dbu)}" for item in sram]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for prefix, items in (("VIOLATION", judged), ("SRAM VIOLATION", sram)):
        for item in items[:50]:
            print(f"{prefix} {describe(item, dbu)}")
        if len(items) > 50:
            print(f"... {len(items) - 50} more in {arguments.report}")
    summary = (f"{counts['inside']} inside a macro, {counts['across']} across a macro edge, "
               f"{counts['top']} in the top, {len(sram)} inside SRAM macros, "
               f"{elapsed:.0f} s, peak {peak_memory():.1f} GB, report {arguments.report}")
    if judged:
        print(f"FAIL antenna_gds: {len(judged)} violations ({summary})")
        return 1
    print(f"PASS antenna_gds: 0 violations ({summary})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Measure partial antenna ratios on a merged GDS.")
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("lef")
    parser.add_argument("report")
    parser.add_argument("threads", type=int)
    parser.add_argument("--drawing-only", action="store_true",
                        help="join pieces through drawing shapes only, leaving pin-purpose metal out")
    parser.add_argument("--abstract", action="append", default=[], metavar="LEF",
                        help="LEF of a macro that is empty in the GDS, whose pins and antenna areas then stand in")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except Failure as error:
        print(f"FAIL antenna_gds: {error}")
    except Exception:
        traceback.print_exc()
        print("FAIL antenna_gds: the measurement stopped on an error")
    return 2


if __name__ == "__main__":
    sys.exit(main())
