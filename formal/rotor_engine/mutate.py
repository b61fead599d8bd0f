#!/usr/bin/env python3
# Mutated RTL copies

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

SAT32_MUTANT = """\
  function automatic logic signed [31:0] sat32_mutant(input logic signed [36:0] value);
    if (value[36:31] == 6'b000000 || value[36:31] == 6'b111111) begin
      return value[31:0];
    end
    return 1'b1 ? 32'sh8000_0000 : 32'sh7fff_ffff;
  endfunction

"""

OPF_HEAD = """\
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [17:0] opf"""

COUNT_PROCESS_ORIGINAL = """\
    if (!rst_n) begin
      coupling_count <= '0;
      stator_ready   <= 1'b0;
    end else if (clear) begin
      coupling_count <= '0;
      stator_ready   <= 1'b0;
    end else begin
      if (coupling_write) begin
        coupling_count <= coupling_count + 4'd1;
      end
      if (stator_write) begin"""

COUNT_PROCESS_UNRESET = """\
    if (!rst_n) begin
      stator_ready   <= 1'b0;
    end else if (clear) begin
      stator_ready   <= 1'b0;
    end else begin
      if (stator_write) begin"""

COUNT_FLOP_UNRESET = """\
  always_ff @(posedge clk) begin
    if (clear) begin
      coupling_count <= '0;
    end else if (coupling_write) begin
      coupling_count <= coupling_count + 4'd1;
    end
  end

  assign coupling_word = entry[read_bar];"""

COUNT_CLEAR_ORIGINAL = """\
    end else if (clear) begin
      coupling_count <= '0;
      stator_ready   <= 1'b0;"""

COUNT_CLEAR_LOST = """\
    end else if (clear) begin
      stator_ready   <= 1'b0;"""

MAGNITUDE_ORIGINAL = """\
    if (busy && slot == 5'd6) begin
      magnitude_alpha <= magnitude(stator_flux_alpha);
      magnitude_beta  <= magnitude(stator_flux_beta);
    end"""


def magnitude_split(alpha_condition):
    return f"""\
    if ({alpha_condition}) begin
      magnitude_alpha <= magnitude(stator_flux_alpha);
    end
    if (busy && slot == 5'd6) begin
      magnitude_beta  <= magnitude(stator_flux_beta);
    end"""


# Each case: RTL file, module, and text edits that must match exactly once
CASES = {
    # Sign-off mutant 2 and a clamp that speed does reach
    "torque_clamp": ("mech_model.sv", "mech_model", [
        (OPF_HEAD, SAT32_MUTANT + OPF_HEAD),
        ("torque <= sat32((37'(product_held)", "torque <= sat32_mutant((37'(product_held)"),
    ]),
    "torque_clamp_bad": ("mech_model.sv", "mech_model", [
        (OPF_HEAD, SAT32_MUTANT + OPF_HEAD),
        ("assign speed_next = sat32(", "assign speed_next = sat32_mutant("),
    ]),

    # A stator word broadcast in every cycle, which the top's contract proof must reject
    "top_contract_bad": ("rotor_engine.sv", None, [
        ("      stator_valid <= current_valid;", "      stator_valid <= 1'b1;"),
    ]),

    # Sign-off mutant 90 and the same flag stuck at 0
    "flux_last": ("bar_group.sv", "bar_group", [
        ("assign flux_last = (result_tag.bar == LAST_BAR);", "assign flux_last = 1'b1;"),
    ]),
    "flux_last_bad": ("bar_group.sv", "bar_group", [
        ("assign flux_last = (result_tag.bar == LAST_BAR);", "assign flux_last = 1'b0;"),
    ]),

    # Sign-off mutant 104 and a count that the step start no longer clears
    "coupling_count": ("coupling_buffer.sv", "coupling_buffer", [
        (COUNT_PROCESS_ORIGINAL, COUNT_PROCESS_UNRESET),
        ("  assign coupling_word = entry[read_bar];", COUNT_FLOP_UNRESET),
    ]),
    "coupling_count_bad": ("coupling_buffer.sv", "coupling_buffer", [
        (COUNT_CLEAR_ORIGINAL, COUNT_CLEAR_LOST),
    ]),

    # Sign-off mutant 107 and a load before the alpha flux update
    "magnitude_alpha": ("stator_model.sv", "stator_model", [
        (MAGNITUDE_ORIGINAL, magnitude_split("!(busy && slot == 5'd6)")),
    ]),
    "magnitude_alpha_bad": ("stator_model.sv", "stator_model", [
        (MAGNITUDE_ORIGINAL, magnitude_split("busy && slot == 5'd4")),
    ]),
}


def main():
    if sys.argv[1:] == ["--cases"]:
        print("\n".join(CASES))
        return
    if len(sys.argv) != 3 or sys.argv[1] not in CASES:
        sys.exit(f"usage: mutate.py {{{'|'.join(CASES)}}} OUTDIR")
    case = sys.argv[1]
    source, module, edits = CASES[case]
    text = (ROOT / "rtl" / source).read_text()

    # Apply each edit where it matches once
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: {case}: {count} matches in rtl/{source} for:\n{old}")
        text = text.replace(old, new)

    # Rename the module so that both copies can stand in one design
    # A case without a module replaces the RTL file in a single-copy proof.
    target_name = source
    if module is not None:
        header = f"module {module}"
        if text.count(header + " ") + text.count(header + "\n") != 1:
            sys.exit(f"mutate.py: {case}: no single '{header}' in rtl/{source}")
        text = text.replace(header, f"module {module}_mutant", 1)
        target_name = f"{module}_mutant.sv"

    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    target = out / target_name
    target.write_text(text)
    print(f"mutate.py: {case}: wrote {target}")


if __name__ == "__main__":
    main()
