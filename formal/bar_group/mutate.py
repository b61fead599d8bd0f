#!/usr/bin/env python3
"""Mutated copies of the partition RTL for the equivalence proofs."""

import argparse
import pathlib
import re
import sys

# Each entry changes one expression on one line of one file. The text before
# and after is given whole, so that a change to the RTL stops the run instead
# of mutating the wrong line. Generate loops are mutated for one index only.
MUTATIONS = {
    # Sign-off mutant 28: operation[1] stuck at 1 in the DRIVE compare
    "drive_advance": {
        "file": "rtl/bar_group.sv",
        "line": 461,
        "before": "assign drive_advance = issue && (operation == OPERATION_DRIVE);",
        "after": "assign drive_advance = issue && ({operation[2], 1'b1, operation[0]} == OPERATION_DRIVE);",
    },
    # Bad case: DRIVE also advances in LINK rounds
    "drive_advance_bad": {
        "file": "rtl/bar_group.sv",
        "line": 461,
        "before": "assign drive_advance = issue && (operation == OPERATION_DRIVE);",
        "after": "assign drive_advance = issue && ({operation[2], operation[1], 1'b1} == OPERATION_DRIVE);",
    },
    # Sign-off mutant 91: the cap at seven words stuck at 1
    "coupling_cap": {
        "file": "rtl/coupling_buffer.sv",
        "line": 27,
        "before": "assign coupling_write = accept && coupling_valid && (coupling_count < 4'(BARS));",
        "after": "assign coupling_write = accept && coupling_valid && 1'b1;",
    },
    # Bad case: the cap at six words
    "coupling_cap_bad": {
        "file": "rtl/coupling_buffer.sv",
        "line": 27,
        "before": "assign coupling_write = accept && coupling_valid && (coupling_count < 4'(BARS));",
        "after": "assign coupling_write = accept && coupling_valid && (coupling_count < 4'(BARS - 1));",
    },
    # Bad case for the coupling stream: one read more, so eight words a step
    "coupling_stream_bad": {
        "file": "rtl/coupling_interp.sv",
        "line": 47,
        "before": "read_enable <= read_index != 4'd13;",
        "after": "read_enable <= read_index != 4'd14;",
    },
    # Sign-off mutant 98: segment compare stuck at 1 for ring 3
    "scratch_result_ring3": {
        "file": "rtl/bar_group.sv",
        "line": 267,
        "before": "assign scratch_result_segment[k] = scratch_result && (segment == 3'(k));",
        "after": "assign scratch_result_segment[k] = scratch_result && ((k == 3) || (segment == 3'(k)));",
    },
    # Bad case: ring 3 takes one extra turn at bar 0 of every result round
    "scratch_result_ring3_bad": {
        "file": "rtl/bar_group.sv",
        "line": 267,
        "before": "assign scratch_result_segment[k] = scratch_result && (segment == 3'(k));",
        "after": "assign scratch_result_segment[k] = scratch_result && ((segment == 3'(k)) || ((k == 3) && (bar == 3'd0)));",
    },
    # Sign-off mutant 105: operand segment constant 1 read as 0 for ring 1
    "scratch_operand_ring1": {
        "file": "rtl/bar_group.sv",
        "line": 272,
        "before": "&& ((operand_read && (operand_segment == 3'(k)))",
        "after": "&& ((operand_read && (operand_segment == ((k == 1) ? 3'd0 : 3'(k))))",
    },
    # Bad case: ring 1 takes one extra turn at bar 2 of every sweeping round
    "scratch_operand_ring1_bad": {
        "file": "rtl/bar_group.sv",
        "line": 272,
        "before": "&& ((operand_read && (operand_segment == 3'(k)))",
        "after": "&& (((k == 1) && (bar == 3'd2)) || (operand_read && (operand_segment == 3'(k)))",
    },
    # Sign-off mutant 110: lower read term stuck at 1 for ring 1
    "current_ring1": {
        "file": "rtl/bar_group.sv",
        "line": 270,
        "before": "|| (lower_read && (lower_segment == 3'(k))));",
        "after": "|| ((k == 1) || (lower_read && (lower_segment == 3'(k)))));",
    },
    # Bad case: ring 1 turns in six of the seven cycles of every sweeping round
    "current_ring1_bad": {
        "file": "rtl/bar_group.sv",
        "line": 270,
        "before": "|| (lower_read && (lower_segment == 3'(k))));",
        "after": "|| ((k == 1) ? (bar != 3'd0) : (lower_read && (lower_segment == 3'(k)))));",
    },
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutation", nargs="?", choices=sorted(MUTATIONS))
    parser.add_argument("out", nargs="?", type=pathlib.Path, help="folder for the mutated file")
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    parser.add_argument("--list", action="store_true", help="print the mutation names")
    arguments = parser.parse_args()

    # List the mutations
    if arguments.list:
        print("\n".join(sorted(MUTATIONS)))
        return
    if arguments.mutation is None or arguments.out is None:
        parser.error("give a mutation and a folder")

    mutation = MUTATIONS[arguments.mutation]
    source = arguments.root / mutation["file"]
    lines = source.read_text().splitlines(keepends=True)

    # Check the line before changing it
    index = mutation["line"] - 1
    if index >= len(lines) or lines[index].count(mutation["before"]) != 1:
        sys.exit(f"mutate: {source}:{mutation['line']} no longer reads '{mutation['before']}'")
    lines[index] = lines[index].replace(mutation["before"], mutation["after"])

    # Rename the module, so both copies can be read together
    module = source.stem
    text = "".join(lines)
    text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
    if count != 1:
        sys.exit(f"mutate: no single module {module} in {source}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    target = arguments.out / f"{module}_mutant.sv"
    target.write_text(text)
    print(f"mutate: {arguments.mutation} at {mutation['file']}:{mutation['line']} -> {target}")


if __name__ == "__main__":
    main()
