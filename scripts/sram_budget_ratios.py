#!/usr/bin/env python3
# Standard-cell delay ratios between corners

import argparse
import math
import os
import re
import statistics
import sys

CELLS = [
    "sky130_fd_sc_hd__inv_1",
    "sky130_fd_sc_hd__inv_2",
    "sky130_fd_sc_hd__inv_4",
    "sky130_fd_sc_hd__inv_8",
    "sky130_fd_sc_hd__buf_1",
    "sky130_fd_sc_hd__buf_2",
    "sky130_fd_sc_hd__buf_4",
    "sky130_fd_sc_hd__buf_8",
    "sky130_fd_sc_hd__nand2_1",
    "sky130_fd_sc_hd__nand2_4",
    "sky130_fd_sc_hd__nor2_1",
    "sky130_fd_sc_hd__nor2_4",
    "sky130_fd_sc_hd__dfxtp_1",
    "sky130_fd_sc_hd__dfxtp_4",
]
SLEW = 0.1
LOADS = [0.010, 0.050]
CORNERS = {"typical": "tt_025C_1v80", "slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}

# The kit's other OpenRAM macro, characterised at several corners, for comparison only
MACRO = "sram_1rw1r_32_256_8_sky130"
MACRO_REFERENCE = "TT_1p8V_25C"
MACRO_CORNERS = ["SS_1p8V_25C", "FF_1p8V_25C", "TT_1p7V_25C", "TT_1p9V_25C", "TT_1p8V_0C", "TT_1p8V_100C"]

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, argument=None):
        return [group for group in self.groups
                if group.kind == kind and (argument is None or group.arguments[:1] == [argument])]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_group(tokens, position):
    """Parse one group starting at its name, return it and the position after its closing brace."""
    kind = tokens[position]
    position, arguments = parse_arguments(tokens, position + 1)
    if tokens[position] != "{":
        raise LibertyError(f"group {kind} has no opening brace")
    group = Group(kind, arguments)
    position += 1
    while tokens[position] != "}":
        name = tokens[position]
        following = tokens[position + 1]
        if following == ":":
            group.attributes[name] = unquote(tokens[position + 2])
            position += 3
            if tokens[position] == ";":
                position += 1
        elif following == "(":
            end, values = parse_arguments(tokens, position + 1)
            if tokens[end] == "{":
                child, position = parse_group(tokens, position)
                group.groups.append(child)
            else:
                group.complex[name] = values
                position = end + 1 if tokens[end] == ";" else end
        else:
            raise LibertyError(f"unexpected '{following}' after {name} in {kind}")
    return group, position + 1


def parse_arguments(tokens, position):
    if tokens[position] != "(":
        raise LibertyError(f"expected '(' at token {position}")
    values = []
    position += 1
    while tokens[position] != ")":
        if tokens[position] != ",":
            values.append(unquote(tokens[position]))
        position += 1
    return position + 1, values


def read_block(text, header, path):
    """Return the text of the group that starts with header, up to its closing brace."""
    start = text.find(header)
    if start < 0:
        raise LibertyError(f"{path} has no {header}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise LibertyError(f"{path}: {header} is not closed")


def parse_text(text, path):
    tokens = TOKEN.findall(re.sub(r"/\*.*?\*/", " ", text, flags=re.S))
    try:
        group, _ = parse_group(tokens, 0)
    except IndexError:
        raise LibertyError(f"{path}: group ends early")
    except LibertyError as error:
        raise LibertyError(f"{path}: {error}")
    return group


def numbers(values, what):
    try:
        return [float(item) for value in values for item in value.split(",")]
    except ValueError:
        raise LibertyError(f"{what} holds a value that is not a number")


def read_table(group, what):
    """Return the slew index, load index and value rows of a delay table."""
    if "index_1" not in group.complex or "index_2" not in group.complex:
        raise LibertyError(f"{what} has no inline index_1 and index_2")
    slews = numbers(group.complex["index_1"], what)
    loads = numbers(group.complex["index_2"], what)
    flat = numbers(group.complex.get("values", []), what)
    if len(flat) != len(slews) * len(loads):
        raise LibertyError(f"{what} has {len(flat)} values for a {len(slews)} x {len(loads)} table")
    if slews != sorted(slews) or loads != sorted(loads):
        raise LibertyError(f"{what} has an index that does not rise")
    rows = [flat[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
    return slews, loads, rows


def bracket(index, value):
    """Return the two index positions around value, the end pair outside the table."""
    if len(index) < 2:
        raise LibertyError("a table index has fewer than two points")
    upper = 1
    while upper < len(index) - 1 and index[upper] < value:
        upper += 1
    return upper - 1, upper


def interpolate(table, slew, load):
    """Interpolate a delay table bilinearly, as the timer does."""
    slews, loads, rows = table
    low_slew, high_slew = bracket(slews, slew)
    low_load, high_load = bracket(loads, load)
    slew_weight = (slew - slews[low_slew]) / (slews[high_slew] - slews[low_slew])
    load_weight = (load - loads[low_load]) / (loads[high_load] - loads[low_load])

    def along_load(row):
        return rows[row][low_load] + load_weight * (rows[row][high_load] - rows[row][low_load])

    low = along_load(low_slew)
    return low + slew_weight * (along_load(high_slew) - low)


def check_templates(library_text, path, names):
    """Require the tables' templates to put the input slew first and the load second."""
    for name in names:
        block = parse_text(read_block(library_text, f'lu_table_template ("{name}")', path), path)
        order = [block.attributes.get("variable_1"), block.attributes.get("variable_2")]
        if order != ["input_net_transition", "total_output_net_capacitance"]:
            raise LibertyError(f"{path}: template {name} has variables {order}")


def cell_arcs(library_text, path, cell):
    """Return {(related pin, output, edge): table} for the delay tables of one cell."""
    group = parse_text(read_block(library_text, f'cell ("{cell}")', path), path)
    arcs = {}
    templates = set()
    for pin in group.find("pin"):
        if pin.attributes.get("direction") != "output":
            continue
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type", "combinational") not in ("combinational", "rising_edge"):
                continue
            related = timing.attributes.get("related_pin")
            for edge in ("cell_rise", "cell_fall"):
                tables = timing.find(edge)
                if len(tables) != 1:
                    raise LibertyError(f"{path}: {cell} {related} to {pin.arguments[0]} has {len(tables)} {edge} tables")
                templates.add(tables[0].arguments[0])
                what = f"{path}: {cell} {related} to {pin.arguments[0]} {edge}"
                arcs[(related, pin.arguments[0], edge)] = read_table(tables[0], what)
    if not arcs:
        raise LibertyError(f"{path}: {cell} has no delay arc")
    check_templates(library_text, path, templates)
    return arcs


def read_library(path):
    if not os.path.isfile(path):
        raise LibertyError(f"missing Liberty file {path}")
    with open(path) as handle:
        return handle.read()


def macro_figures(path):
    """Return the clock-to-dout table values and the setup value of one OpenRAM view."""
    text = read_library(path)
    found = re.search(r'timing_type\s*:\s*falling_edge;.*?cell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"', text, re.S)
    setup = re.search(r'timing_type\s*:\s*setup_rising;.*?rise_constraint\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"', text, re.S)
    if not found or not setup:
        raise LibertyError(f"{path}: no clock-to-dout or setup table")
    return numbers([found.group(1)], path), numbers([setup.group(1)], path)


def main():
    parser = argparse.ArgumentParser()
    library_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref")
    for role, corner in CORNERS.items():
        parser.add_argument(f"--{role}", default=f"{library_dir}/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib")
    parser.add_argument("--macro-dir", default=f"{library_dir}/sky130_sram_macros/lib")
    parser.add_argument("--out", default="build/sram_budget/ratios.tsv")
    arguments = parser.parse_args()

    # Read the delay tables of the cell set at each corner
    tables = {}
    try:
        for role in CORNERS:
            path = getattr(arguments, role)
            print(f"sram_budget_ratios: reading {path}", flush=True)
            text = read_library(path)
            tables[role] = {cell: cell_arcs(text, path, cell) for cell in CELLS}
    except LibertyError as error:
        print(f"FAIL ratios: {error}", flush=True)
        return 1

    # Ratio of every arc, edge and load against the typical corner
    rows = []
    for cell in CELLS:
        for arc, typical_table in tables["typical"][cell].items():
            for role in ("slow", "fast"):
                if arc not in tables[role][cell]:
                    print(f"FAIL ratios: {cell} {arc[0]} to {arc[1]} is missing at the {role} corner", flush=True)
                    return 1
            for load in LOADS:
                typical = interpolate(typical_table, SLEW, load)
                if typical <= 0:
                    print(f"FAIL ratios: {cell} {arc[0]} to {arc[1]} {arc[2]} is {typical} ns at the typical corner", flush=True)
                    return 1
                slow = interpolate(tables["slow"][cell][arc], SLEW, load)
                fast = interpolate(tables["fast"][cell][arc], SLEW, load)
                rows.append((cell, arc, load, typical, slow / typical, fast / typical))

    # Print the ratios per cell and arc
    print(f"\nDelay at {SLEW} ns input slew, interpolated in each table, and its ratio to {CORNERS['typical']}")
    print(f"{'cell':26} {'arc':12} {'edge':5} {'load pF':>7} {'tt ns':>7} {'ss / tt':>8} {'ff / tt':>8}")
    for cell, (related, output, edge), load, typical, slow, fast in rows:
        short = cell.replace("sky130_fd_sc_hd__", "")
        print(f"{short:26} {related + ' to ' + output:12} {edge[5:]:5} {load:7.3f} {typical:7.4f} {slow:8.3f} {fast:8.3f}")

    slow_ratios = [row[4] for row in rows]
    fast_ratios = [row[5] for row in rows]
    summary = {
        "slow_mean": statistics.mean(slow_ratios),
        "slow_worst": max(slow_ratios),
        "fast_mean": statistics.mean(fast_ratios),
        "fast_worst": min(fast_ratios),
    }
    print(f"\n{len(rows)} arcs: ss / tt mean {summary['slow_mean']:.3f}, largest {summary['slow_worst']:.3f}; "
          f"ff / tt mean {summary['fast_mean']:.3f}, smallest {summary['fast_worst']:.3f}")

    # Take the largest slow and the smallest fast ratio, rounded outwards
    slow_ratio = math.ceil(summary["slow_worst"] * 100) / 100
    fast_ratio = math.floor(summary["fast_worst"] * 100) / 100
    print(f"slow ratio {slow_ratio:.2f}, fast ratio {fast_ratio:.2f}", flush=True)

    # Compare with the kit's multi-corner OpenRAM view
    print(f"\n{MACRO}: clock to dout and setup against {MACRO_REFERENCE} (comparison only)")
    try:
        reference, reference_setup = macro_figures(f"{arguments.macro_dir}/{MACRO}_{MACRO_REFERENCE}.lib")
        for corner in MACRO_CORNERS:
            values, setup = macro_figures(f"{arguments.macro_dir}/{MACRO}_{corner}.lib")
            ratios = [value / base for value, base in zip(values, reference)]
            print(f"  {corner:13} clock to dout {values[0]:.3f} to {values[-1]:.3f} ns, ratio {min(ratios):.3f} to "
                  f"{max(ratios):.3f}; setup {setup[0]:.3f} ns against {reference_setup[0]:.3f}")
    except LibertyError as error:
        print(f"FAIL ratios: {error}", flush=True)
        return 1

    # Write the ratios for the timing sessions
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(f"slow\t{slow_ratio:.2f}\nfast\t{fast_ratio:.2f}\n")
        for key, value in summary.items():
            handle.write(f"{key}\t{value:.4f}\n")
        handle.write(f"arcs\t{len(rows)}\n")
    print(f"sram_budget_ratios: wrote {arguments.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
