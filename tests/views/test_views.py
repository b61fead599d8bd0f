# Gate-capture view checks
import json
import os
import re
import shutil
import subprocess
from decimal import Decimal
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
VIEWS = ROOT / "views"
LEF = VIEWS / "gate_capture.lef"
MODEL = VIEWS / "gate_capture.v"
BENCH = ROOT / "tests" / "views" / "gate_capture_model_tb.sv"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
LIBERTY = {corner: VIEWS / f"gate_capture_{corner}.lib" for corner in CORNERS}

WIDTH = Decimal("300")
HEIGHT = Decimal("400")
SIGNAL_LAYER = "met3"
CORE_SUPPLIES = {"VDD", "VSS"}
ANALOG_SUPPLIES = {"VDDA": "POWER", "VSSA": "GROUND"}
KIT_SUPPLY_NAMES = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1", "vccd2", "vssd2"}
ANALOG_CURRENT_MA = Decimal("3")
SLOW_FIGURE_NS = 8.7
CLOCK_SKEW_NS = 0.6
HOLD_UNCERTAINTY_NS = 0.05
TOOL_SECONDS = 120


def kit_file(*parts):
    return Path(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", *parts)


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not on PATH"
    return path


def report(message):
    print(f"[views] {message}", flush=True)


def broken_copy(tmp_path, source, old, new, name=None):
    text = source.read_text()
    assert old in text, f"{old!r} not found in {source.name}"
    target = tmp_path / (name or source.name)
    target.write_text(text.replace(old, new, 1))
    return target


# Technology LEF

def read_technology():
    text = kit_file("techlef", "sky130_fd_sc_hd__nom.tlef").read_text()
    text = re.sub(r"#.*", "", text)
    technology = {
        "dbu": int(re.search(r"DATABASE\s+MICRONS\s+(\d+)", text).group(1)),
        "grid": Decimal(re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text).group(1)),
        "layers": {},
    }
    for name, body in re.findall(r"LAYER\s+(\S+)\s+TYPE\s+ROUTING\s*;(.*?)END\s+\1", text, re.S):
        layer = {
            "direction": re.search(r"DIRECTION\s+(\w+)", body).group(1),
            "pitch": Decimal(re.search(r"PITCH\s+([\d.]+)", body).group(1)),
            "offset": Decimal(re.search(r"OFFSET\s+([\d.]+)", body).group(1)),
            "width": Decimal(re.search(r"\bWIDTH\s+([\d.]+)\s*;", body).group(1)),
        }
        table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
        spacings = re.findall(r"WIDTH\s+[\d.]+\s+([\d.]+)", table.group(1)) if table else []
        layer["largest_spacing"] = max((Decimal(s) for s in spacings), default=Decimal(0))
        current = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", body)
        layer["current_ma_per_um"] = Decimal(current.group(1)) if current else None
        technology["layers"][name] = layer
    return technology


# Macro LEF

def read_lef(path):
    tokens = []
    for line in Path(path).read_text().splitlines():
        tokens += line.split("#")[0].replace(";", " ; ").split()
    lef = {"dbu": None, "numbers": [], "pins": {}, "obs": {}}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def shapes(target):
        nonlocal position
        layer = None
        while tokens[position] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = [Decimal(word) for word in words[1:5]]
                lef["numbers"] += words[1:5]
                target.setdefault(layer, []).append(tuple(box))
        position += 1

    while position < len(tokens):
        word = tokens[position]
        if word == "UNITS":
            position += 1
            while tokens[position] != "END":
                words = statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    lef["dbu"] = int(words[2])
            position += 2
        elif word == "MACRO":
            lef["name"] = tokens[position + 1]
            position += 2
            while not (tokens[position] == "END" and tokens[position + 1] == lef["name"]):
                if tokens[position] == "PIN":
                    name = tokens[position + 1]
                    pin = {"shapes": {}}
                    position += 2
                    while not (tokens[position] == "END" and tokens[position + 1] == name):
                        if tokens[position] == "PORT":
                            position += 1
                            shapes(pin["shapes"])
                        else:
                            words = statement()
                            pin[words[0]] = words[1:]
                    position += 2
                    lef["pins"][name] = pin
                elif tokens[position] == "OBS":
                    position += 1
                    shapes(lef["obs"])
                else:
                    words = statement()
                    lef[words[0]] = words[1:]
                    if words[0] in ("SIZE", "ORIGIN"):
                        lef["numbers"] += [w for w in words[1:] if w != "BY"]
            position += 2
        elif word == "END":
            position += 2
        else:
            statement()
    return lef


def signal_pins(lef):
    return {name: pin for name, pin in lef["pins"].items() if pin.get("USE", ["SIGNAL"])[0] in ("SIGNAL", "CLOCK")}


def uncovered_area(boxes, outline):
    x0, y0, x1, y1 = outline
    edges = sorted({x0, x1} | {b[0] for b in boxes if x0 < b[0] < x1} | {b[2] for b in boxes if x0 < b[2] < x1})
    missing = Decimal(0)
    for left, right in zip(edges, edges[1:]):
        spans = sorted((max(b[1], y0), min(b[3], y1)) for b in boxes if b[0] <= left and b[2] >= right)
        covered = Decimal(0)
        reach = y0
        for low, high in spans:
            if high > reach:
                covered += high - max(low, reach)
                reach = high
        missing += (right - left) * (y1 - y0 - covered)
    return missing


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_units_and_grid(path):
    technology = read_technology()
    lef = read_lef(path)
    problems = []
    if lef["dbu"] != technology["dbu"]:
        problems.append(f"DATABASE MICRONS {lef['dbu']} differs from the technology's {technology['dbu']}")
    for number in lef["numbers"]:
        if Decimal(number) % technology["grid"] != 0:
            problems.append(f"{number} is off the {technology['grid']} um grid")
    if lef.get("CLASS") != ["BLOCK"]:
        problems.append(f"CLASS {lef.get('CLASS')}")
    if [Decimal(w) for w in lef.get("SIZE", []) if w != "BY"] != [WIDTH, HEIGHT]:
        problems.append(f"SIZE {lef.get('SIZE')}")
    if [Decimal(w) for w in lef.get("ORIGIN", [])] != [0, 0]:
        problems.append(f"ORIGIN {lef.get('ORIGIN')}")
    if sorted(lef.get("SYMMETRY", [])) != ["X", "Y"]:
        problems.append(f"SYMMETRY {lef.get('SYMMETRY')}")
    return problems


def check_signal_pins(path):
    technology = read_technology()
    track = technology["layers"][SIGNAL_LAYER]
    problems = []
    for name, pin in signal_pins(read_lef(path)).items():
        if set(pin["shapes"]) != {SIGNAL_LAYER}:
            problems.append(f"{name} has shapes on {sorted(pin['shapes'])}")
            continue
        for box in pin["shapes"][SIGNAL_LAYER]:
            centre = (box[1] + box[3]) / 2
            if (centre - track["offset"]) % track["pitch"] != 0:
                problems.append(f"{name} centre {centre} is off the {SIGNAL_LAYER} tracks")
            if box[3] - box[1] < track["width"]:
                problems.append(f"{name} is narrower than {track['width']}")
            if box[2] != WIDTH or box[0] < 0:
                problems.append(f"{name} does not reach the east edge")
        direction = pin.get("DIRECTION", ["?"])[0]
        needed = "ANTENNAGATEAREA" if direction == "INPUT" else "ANTENNADIFFAREA"
        if Decimal(pin.get(needed, ["0"])[0]) <= 0:
            problems.append(f"{name} ({direction}) has no {needed}")
    return problems


def check_supplies(path):
    technology = read_technology()
    lef = read_lef(path)
    problems = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None or pin.get("USE") != [use]:
            problems.append(f"{name} is missing or not USE {use}")
            continue
        if not set(pin["shapes"]) <= {"met4", "met5"} or not pin["shapes"]:
            problems.append(f"{name} has shapes on {sorted(pin['shapes'])}, not met4 or met5 alone")
        for box in pin["shapes"].get("met4", []):
            for block in lef["obs"].get("met4", []):
                if overlaps(box, block):
                    problems.append(f"{name} shape {box} lies under met4 obstruction {block}")
        if lef["obs"].get("met5"):
            problems.append("met5 is obstructed, so the grid above cannot reach the core supply")
    for name, use in ANALOG_SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None or pin.get("USE") != [use]:
            problems.append(f"{name} is missing or not USE {use}")
            continue
        for layer, boxes in pin["shapes"].items():
            if layer not in ("met3", "met4"):
                problems.append(f"{name} has a shape on {layer}")
                continue
            rating = technology["layers"][layer]["current_ma_per_um"]
            for box in boxes:
                if box[1] != 0:
                    problems.append(f"{name} shape {box} is not on the south edge")
                if box[2] - box[0] < ANALOG_CURRENT_MA / rating:
                    problems.append(f"{name} shape {box} is too narrow for {ANALOG_CURRENT_MA} mA")
    supplies = {name for name, pin in lef["pins"].items() if pin.get("USE", [""])[0] in ("POWER", "GROUND")}
    if supplies != CORE_SUPPLIES | set(ANALOG_SUPPLIES):
        problems.append(f"supply pins {sorted(supplies)}")
    for name in ANALOG_SUPPLIES:
        if name in CORE_SUPPLIES | KIT_SUPPLY_NAMES:
            problems.append(f"{name} is named like a core supply")
    return problems


def check_obstructions(path):
    technology = read_technology()
    lef = read_lef(path)
    outline = (Decimal(0), Decimal(0), WIDTH, HEIGHT)
    problems = []
    for layer in ("li1", "met1", "met2", "met3", "met4"):
        blocks = lef["obs"].get(layer, [])
        clearance = technology["layers"][layer]["largest_spacing"]
        pin_boxes = [box for pin in lef["pins"].values() for box in pin["shapes"].get(layer, [])]
        for box in pin_boxes:
            for block in blocks:
                if overlaps(box, block):
                    problems.append(f"{layer} obstruction {block} overlaps pin shape {box}")
        holes = [(b[0] - clearance, b[1] - clearance, b[2] + clearance, b[3] + clearance) for b in pin_boxes]
        missing = uncovered_area(blocks + holes, outline)
        if missing:
            problems.append(f"{layer} leaves {missing} um2 of the outline open")
    return problems


# Liberty

def read_liberty(path, text=None):
    text = Path(path).read_text() if text is None else text
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                node["attrs"][name] = value(tokens[position + 2])
                position += 4 if tokens[position + 3] == ";" else 3
            else:
                position += 2
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, arguments))
                else:
                    node["attrs"].setdefault(name, []).append(arguments)
                    position += 1 if tokens[position] == ";" else 0
        position += 1
        return node

    assert tokens[0] == "library", f"{path} does not start with a library group"
    position = 2
    name = value(tokens[position])
    position += 3
    return group("library", [name])


def children(node, kind):
    return [child for child in node["groups"] if child["kind"] == kind]


def only_cell(library):
    cells = children(library, "cell")
    assert len(cells) == 1, "one cell expected"
    return cells[0]


def liberty_pins(library):
    types = {t["args"][0]: t["attrs"] for t in children(library, "type")}
    pins = {}
    cell = only_cell(library)
    for node in children(cell, "pin"):
        pins[node["args"][0]] = node
    for node in children(cell, "bus"):
        kind = types[node["attrs"]["bus_type"]]
        low, high = sorted((int(kind["bit_from"]), int(kind["bit_to"])))
        for bit in range(low, high + 1):
            pins[f"{node['args'][0]}[{bit}]"] = node
    return pins


def table_values(timing, group_kind):
    numbers = []
    for node in children(timing, group_kind):
        for row in node["attrs"].get("values", []):
            for entry in row:
                numbers += [float(v) for v in entry.split(",")]
    return numbers


def arcs(pin, timing_type):
    return [t for t in children(pin, "timing") if t["attrs"].get("timing_type") == timing_type]


def kit_header(corner):
    with open(kit_file("lib", f"sky130_fd_sc_hd__{corner}.lib")) as kit:
        head = kit.read(200000)
    return read_liberty(None, head[:head.index("\n    cell (")] + "\n}\n")


def check_liberty_library(path, corner):
    kit = kit_header(corner)
    library = read_liberty(path)
    problems = []
    for unit in ("time_unit", "voltage_unit", "current_unit", "pulling_resistance_unit", "leakage_power_unit"):
        if library["attrs"].get(unit) != kit["attrs"].get(unit):
            problems.append(f"{unit} {library['attrs'].get(unit)} differs from the kit's {kit['attrs'].get(unit)}")
    loads = [library["attrs"].get("capacitive_load_unit"), kit["attrs"].get("capacitive_load_unit")]
    if None in loads or len({(float(a[0][0]), a[0][1].lower()) for a in loads}) != 1:
        problems.append("capacitive_load_unit differs from the kit's")
    kit_condition = children(kit, "operating_conditions")[0]
    conditions = children(library, "operating_conditions")
    if len(conditions) != 1 or conditions[0]["args"] != kit_condition["args"]:
        problems.append(f"operating conditions are not named {kit_condition['args']}")
    else:
        for key in ("voltage", "process", "temperature"):
            if float(conditions[0]["attrs"].get(key, "nan")) != float(kit_condition["attrs"][key]):
                problems.append(f"operating condition {key} differs from the kit's")
    voltages = {args[0]: float(args[1]) for args in library["attrs"].get("voltage_map", [])}
    if set(voltages) != CORE_SUPPLIES | set(ANALOG_SUPPLIES):
        problems.append(f"voltage_map names {sorted(voltages)}")
    if voltages.get("VDD") != float(kit_condition["attrs"]["voltage"]):
        problems.append("VDD differs from the corner's voltage")
    cell = only_cell(library)
    if cell["args"] != ["gate_capture"] or float(cell["attrs"].get("area", 0)) != 120000:
        problems.append("cell gate_capture with area 120000 expected")
    for flag in ("dont_touch", "dont_use"):
        if cell["attrs"].get(flag) != "true":
            problems.append(f"{flag} is not set")
    supplies = {node["args"][0]: node["attrs"] for node in children(cell, "pg_pin")}
    expected = {"VDD": "primary_power", "VSS": "primary_ground", "VDDA": "primary_power", "VSSA": "primary_ground"}
    for name, kind in expected.items():
        if supplies.get(name, {}).get("pg_type") != kind or supplies[name].get("voltage_name") != name:
            problems.append(f"pg_pin {name} is not a {kind} on its own voltage")
    return problems


def check_liberty_pins(path):
    library = read_liberty(path)
    pins = liberty_pins(library)
    problems = []
    clock = pins.get("clk")
    if clock is None or clock["attrs"].get("clock") != "true":
        problems.append("clk is not a clock pin")
    for name, pin in pins.items():
        attrs = pin["attrs"]
        if name.startswith("control"):
            if abs(float(attrs.get("capacitance", 0)) - 0.005) > 0.002:
                problems.append(f"{name} capacitance {attrs.get('capacitance')}")
            if not arcs(pin, "setup_rising") or not arcs(pin, "hold_rising"):
                problems.append(f"{name} lacks setup or hold on the rising clock")
        if name.startswith("gate_in") and children(pin, "timing"):
            problems.append(f"{name} has a timing arc")
        if name.startswith("timestamp"):
            if "max_capacitance" not in attrs or "max_transition" not in attrs:
                problems.append(f"{name} lacks max_capacitance or max_transition")
            if not arcs(pin, "rising_edge"):
                problems.append(f"{name} lacks a rising_edge arc")
            for arc in arcs(pin, "rising_edge"):
                slews = table_values(arc, "rise_transition") + table_values(arc, "fall_transition")
                if not slews or max(slews) > float(attrs.get("max_transition", 0)):
                    problems.append(f"{name} output transition exceeds its max_transition")
    return problems


def corner_figures(path):
    pins = liberty_pins(read_liberty(path))
    figures = {"clock_to_output": [], "setup": [], "hold": []}
    for name, pin in pins.items():
        for arc in arcs(pin, "rising_edge"):
            figures["clock_to_output"] += table_values(arc, "cell_rise") + table_values(arc, "cell_fall")
        for arc in arcs(pin, "setup_rising"):
            figures["setup"] += table_values(arc, "rise_constraint") + table_values(arc, "fall_constraint")
        for arc in arcs(pin, "hold_rising"):
            figures["hold"] += table_values(arc, "rise_constraint") + table_values(arc, "fall_constraint")
    return figures


def check_liberty_timing(paths):
    problems = []
    figures = {corner: corner_figures(path) for corner, path in paths.items()}
    slow = figures["ss_100C_1v60"]
    for kind in ("clock_to_output", "setup"):
        if not slow[kind] or any(v != SLOW_FIGURE_NS for v in slow[kind]):
            problems.append(f"slow {kind} is not {SLOW_FIGURE_NS} ns throughout")
    for corner in ("tt_025C_1v80", "ff_n40C_1v95"):
        for kind in ("clock_to_output", "setup"):
            if not figures[corner][kind] or max(figures[corner][kind]) >= SLOW_FIGURE_NS:
                problems.append(f"{corner} {kind} is not below the slow figure")
        if not figures[corner]["hold"] or min(figures[corner]["hold"]) <= 0:
            problems.append(f"{corner} gives no positive hold time")
    fast = figures["ff_n40C_1v95"]["clock_to_output"]
    if not fast or min(fast) <= CLOCK_SKEW_NS + HOLD_UNCERTAINTY_NS:
        problems.append("fast clock-to-output does not cover the 0.6 ns clock offset and hold uncertainty")
    return problems


def run(command, cwd):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=TOOL_SECONDS)
    return result.returncode, result.stdout + result.stderr


def check_opensta(path, workdir):
    script = workdir / "read.tcl"
    script.write_text(f"read_liberty {path}\nputs \"cells [llength [get_lib_cells */gate_capture]]\"\nexit\n")
    code, output = run([tool("sta"), "-no_init", "-exit", str(script)], workdir)
    problems = [line for line in output.splitlines() if re.search(r"warning|error", line, re.I)]
    if code != 0:
        problems.append(f"sta exited with {code}")
    if "cells 1" not in output:
        problems.append("sta did not find gate_capture")
    return problems


def check_yosys(path, workdir):
    code, output = run([tool("yosys"), "-p", f"read_liberty -lib {path}; write_json {workdir / 'cell.json'}"], workdir)
    problems = [line for line in output.splitlines() if re.search(r"warning|error", line, re.I)]
    if code != 0:
        problems.append(f"yosys exited with {code}")
    elif "gate_capture" not in json.loads((workdir / "cell.json").read_text())["modules"]:
        problems.append("yosys did not import gate_capture")
    return problems


# Verilog model

def model_ports(path, workdir):
    code, output = run([tool("yosys"), "-q", "-p", f"read_verilog {path}; proc; write_json {workdir / 'model.json'}"], workdir)
    assert code == 0, output
    module = json.loads((workdir / "model.json").read_text())["modules"]["gate_capture"]
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        for bit in range(width):
            ports[f"{name}[{bit}]" if width > 1 else name] = port["direction"]
    return ports


def check_agreement(lef_path, liberty_paths, model_path, workdir):
    problems = []
    lef_pins = {name: pin["DIRECTION"][0].lower() for name, pin in signal_pins(read_lef(lef_path)).items()}
    views = {"model": model_ports(model_path, workdir)}
    for corner, path in liberty_paths.items():
        views[corner] = {name: pin["attrs"]["direction"] for name, pin in liberty_pins(read_liberty(path)).items()}
    for view, pins in views.items():
        for name in sorted(set(lef_pins) ^ set(pins)):
            problems.append(f"{name} is in only one of the LEF and the {view}")
        for name in sorted(set(lef_pins) & set(pins)):
            if lef_pins[name] != pins[name]:
                problems.append(f"{name} is {lef_pins[name]} in the LEF and {pins[name]} in the {view}")
    return problems


def run_bench(model_path, workdir):
    problems = []
    if "$" in Path(model_path).read_text():
        problems.append("the model calls a system task")
    code, output = run([tool("verilator"), "--binary", "--timing", "--timescale", "1ns/1ps",
                        "--top-module", "gate_capture_model_tb", "-Mdir", str(workdir / "verilator"),
                        "-o", "model_tb", str(model_path), str(BENCH)], workdir)
    if code != 0:
        return problems + ["verilator build failed:\n" + output[-2000:]]
    code, output = run([str(workdir / "verilator" / "model_tb")], workdir)
    if code != 0 or "BENCH PASS" not in output or "FAIL" in output:
        problems.append("verilator run did not pass:\n" + output[-2000:])
    code, output = run([tool("iverilog"), "-g2012", "-o", str(workdir / "model_tb.vvp"), str(model_path), str(BENCH)], workdir)
    if code != 0:
        return problems + ["icarus build failed:\n" + output]
    code, output = run([tool("vvp"), "-n", str(workdir / "model_tb.vvp")], workdir)
    if code != 0 or "BENCH PASS" not in output or "FAIL" in output:
        problems.append("icarus run did not pass:\n" + output[-2000:])
    return problems


# Pin access

ACCESS_SCRIPT = """\
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef {lef}
read_liberty $platform/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty {liberty}
read_verilog access_top.v
link_design access_top

initialize_floorplan -die_area {{0 0 520 500}} -core_area {{5.52 10.88 514.48 489.6}} -site unithd
source $platform/make_tracks.tcl

# Keep the macro's y origin a multiple of the 0.68 um met3 pitch, so its pins stay on the die's tracks
place_macro -macro_name u_gate_capture -location {{10.12 10.88}} -orientation R0
cut_rows -halo_width_x 40 -halo_width_y 40
place_pins -hor_layers met3 -ver_layers met2 -exclude left:* -exclude bottom:*

global_placement -skip_initial_place -density 0.3
detailed_placement
check_placement

set_routing_layers -signal met1-met5
global_route
set_thread_count 2
detailed_route -output_drc access_drc.rpt
write_def access.def
exit
"""

MACRO_ORIGIN_DBU = (10120, 10880)


def write_access_design(workdir):
    lines = ["module access_top (input clk_port, input [5:0] gate_port, input [15:0] control_port,",
             "                    output [63:0] timestamp_port);",
             "  wire clk_net;",
             "  wire [5:0] gate_net;",
             "  wire [15:0] control_net;",
             "  wire [63:0] timestamp_net;",
             "  sky130_fd_sc_hd__buf_2 u_clk (.A(clk_port), .X(clk_net));"]
    for bit in range(6):
        lines.append(f"  sky130_fd_sc_hd__buf_2 u_gate{bit} (.A(gate_port[{bit}]), .X(gate_net[{bit}]));")
    for bit in range(16):
        lines.append(f"  sky130_fd_sc_hd__buf_2 u_control{bit} (.A(control_port[{bit}]), .X(control_net[{bit}]));")
    for bit in range(64):
        lines.append(f"  sky130_fd_sc_hd__buf_2 u_timestamp{bit} (.A(timestamp_net[{bit}]), .X(timestamp_port[{bit}]));")
    lines.append("  gate_capture u_gate_capture (.clk(clk_net), .gate_in(gate_net), .control(control_net),")
    lines.append("                               .timestamp(timestamp_net));")
    lines.append("endmodule")
    (workdir / "access_top.v").write_text("\n".join(lines) + "\n")


def check_pin_access(lef_path, workdir):
    write_access_design(workdir)
    script = workdir / "access.tcl"
    script.write_text(ACCESS_SCRIPT.format(lef=lef_path, liberty=LIBERTY["tt_025C_1v80"]))
    code, output = run([tool("openroad"), "-no_init", "-exit", str(script)], workdir)
    problems = [line for line in output.splitlines() if "ERROR" in line or "No access point" in line]
    if code != 0:
        problems.append(f"openroad exited with {code}")
    counts = re.findall(r"Number of violations = (\d+)", output)
    if not counts or counts[-1] != "0":
        problems.append(f"detailed routing ends with {counts[-1] if counts else 'no'} violations")
    definition = workdir / "access.def"
    if not definition.exists():
        return problems + ["no routed DEF"]
    text = definition.read_text()
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    left, bottom = MACRO_ORIGIN_DBU
    right, top = left + int(WIDTH * 1000), bottom + int(HEIGHT * 1000)
    strip = right - 2000
    connected = set()
    for net in nets.split(";"):
        for layer, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(li1|met\d)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*(?:\(\s*(\S+)\s+(\S+)[^)]*\))?", net):
            xs = sorted(int(x) for x in (x0, x0 if x1 in ("", "*") else x1))
            ys = sorted(int(y) for y in (y0, y0 if y1 in ("", "*") else y1))
            if xs[0] < right and xs[1] > left and ys[0] < top and ys[1] > bottom:
                if layer != "met5" and xs[0] < strip:
                    problems.append(f"{layer} wire crosses the macro at ({xs[0]}, {ys[0]})")
                connected.add(net.split()[1] if len(net.split()) > 1 else net)
    if len(connected) != len(signal_pins(read_lef(lef_path))):
        problems.append(f"{len(connected)} nets reach the macro")
    return problems


# Tests

def expect_fault_then_pass(check, broken, real, label):
    found = check(broken)
    report(f"{label}: broken copy gives {len(found)} problem(s), first: {found[:1]}")
    assert found, f"{label}: the broken copy was not caught"
    problems = check(real)
    report(f"{label}: real view gives {len(problems)} problem(s)")
    assert problems == [], "\n".join(problems)


def test_lef_units_and_grid(tmp_path):
    broken = broken_copy(tmp_path, LEF, "RECT 298.000 9.710", "RECT 298.003 9.710")
    expect_fault_then_pass(check_units_and_grid, broken, LEF, "LEF units and grid")


def test_lef_signal_pins(tmp_path):
    broken = broken_copy(tmp_path, LEF, "RECT 298.000 9.710 300.000 10.010", "RECT 298.000 9.810 300.000 10.110")
    expect_fault_then_pass(check_signal_pins, broken, LEF, "LEF signal pins")


def test_lef_pin_on_wrong_edge(tmp_path):
    broken = broken_copy(tmp_path, LEF, "RECT 298.000 9.710 300.000 10.010", "RECT 0.000 9.710 2.000 10.010")
    expect_fault_then_pass(check_signal_pins, broken, LEF, "LEF east edge")


def test_lef_antenna(tmp_path):
    broken = broken_copy(tmp_path, LEF, "    ANTENNADIFFAREA 0.891 ;\n", "")
    expect_fault_then_pass(check_signal_pins, broken, LEF, "LEF antenna")


def test_lef_supplies(tmp_path):
    broken = broken_copy(tmp_path, LEF, "RECT 20.000 0.000 26.000 4.000", "RECT 20.000 396.000 26.000 400.000")
    expect_fault_then_pass(check_supplies, broken, LEF, "LEF supplies")


def test_lef_analog_names(tmp_path):
    text = LEF.read_text().replace("PIN VDDA", "PIN VPWR").replace("END VDDA", "END VPWR")
    broken = tmp_path / "renamed.lef"
    broken.write_text(text)
    expect_fault_then_pass(check_supplies, broken, LEF, "LEF analog supply names")


def test_lef_obstructions(tmp_path):
    broken = broken_copy(tmp_path, LEF, "    LAYER met2 ;\n      RECT 0.000 0.000 300.000 400.000 ;\n",
                         "    LAYER met2 ;\n      RECT 0.000 0.000 300.000 200.000 ;\n")
    expect_fault_then_pass(check_obstructions, broken, LEF, "LEF obstructions")


@pytest.mark.parametrize("corner", CORNERS)
def test_liberty_library(tmp_path, corner):
    source = LIBERTY[corner]
    broken = broken_copy(tmp_path, source, 'voltage_map ("VDDA"', 'voltage_map ("VDD_ANALOG"')
    expect_fault_then_pass(lambda path: check_liberty_library(path, corner), broken, source, f"Liberty {corner} library")


@pytest.mark.parametrize("corner", CORNERS)
def test_liberty_pins(tmp_path, corner):
    source = LIBERTY[corner]
    broken = broken_copy(tmp_path, source, "            max_capacitance : 0.1;\n", "")
    expect_fault_then_pass(check_liberty_pins, broken, source, f"Liberty {corner} pins")


def test_liberty_timing(tmp_path):
    broken = dict(LIBERTY)
    broken["ss_100C_1v60"] = broken_copy(tmp_path, LIBERTY["ss_100C_1v60"], 'values ("8.7, 8.7"', 'values ("8.5, 8.7"')
    expect_fault_then_pass(check_liberty_timing, broken, LIBERTY, "Liberty timing")


@pytest.mark.parametrize("corner", CORNERS)
def test_liberty_opensta(tmp_path, corner):
    source = LIBERTY[corner]
    broken = broken_copy(tmp_path, source, "timing_type : rising_edge;", "timing_type : rising_edges;")
    expect_fault_then_pass(lambda path: check_opensta(path, tmp_path), broken, source, f"OpenSTA {corner}")


@pytest.mark.parametrize("corner", CORNERS)
def test_liberty_yosys(tmp_path, corner):
    source = LIBERTY[corner]
    broken = broken_copy(tmp_path, source, '    cell ("gate_capture") {', '    cell ("gate_capture") {{')
    expect_fault_then_pass(lambda path: check_yosys(path, tmp_path), broken, source, f"Yosys {corner}")


def test_views_agree(tmp_path):
    broken = broken_copy(tmp_path, MODEL, "    input [15:0] control,", "    input [14:0] control,")
    expect_fault_then_pass(lambda path: check_agreement(LEF, LIBERTY, path, tmp_path), broken, MODEL, "pins across views")


def test_views_agree_directions(tmp_path):
    broken = broken_copy(tmp_path, LIBERTY["tt_025C_1v80"], "            direction : output;", "            direction : input;")
    liberty = dict(LIBERTY, tt_025C_1v80=broken)
    found = check_agreement(LEF, liberty, MODEL, tmp_path)
    report(f"directions: broken copy gives {len(found)} problem(s)")
    assert found
    problems = check_agreement(LEF, LIBERTY, MODEL, tmp_path)
    report(f"directions: real views give {len(problems)} problem(s)")
    assert problems == [], "\n".join(problems)


def test_model_bench(tmp_path):
    broken_folder = tmp_path / "broken"
    broken_folder.mkdir()
    broken = broken_copy(broken_folder, MODEL, "window_count <= next_window_count;", "window_count <= window_count;")
    real_folder = tmp_path / "real"
    real_folder.mkdir()
    found = run_bench(broken, broken_folder)
    report(f"model bench: broken model gives {len(found)} problem(s)")
    assert found, "the bench passed a model whose window count never advances"
    problems = run_bench(MODEL, real_folder)
    report(f"model bench: real model gives {len(problems)} problem(s)")
    assert problems == [], "\n".join(problems)


def test_lef_pin_access(tmp_path):
    broken_folder = tmp_path / "broken"
    broken_folder.mkdir()
    real_folder = tmp_path / "real"
    real_folder.mkdir()
    broken = broken_copy(broken_folder, LEF, "RECT 297.600 0.000 300.000 9.310", "RECT 297.600 0.000 300.000 9.410")
    found = check_pin_access(broken, broken_folder)
    report(f"pin access: obstruction 0.3 um from the pins gives {len(found)} problem(s), first: {found[:1]}")
    assert found
    problems = check_pin_access(LEF, real_folder)
    report(f"pin access: real view gives {len(problems)} problem(s)")
    assert problems == [], "\n".join(problems)
