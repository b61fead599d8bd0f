// Partition against its mutant

module bar_group_miter
  import bar_group_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        step_start,
  input logic        coupling_valid,
  input logic [31:0] coupling_data,
  input logic        stator_valid,
  input logic [47:0] stator_current,
  input logic        factor_valid,
  input logic [6:0]  factor_addr,
  input logic [17:0] factor_data,
  input logic        scan_en,
  input logic        scan_mode,
  input logic [1:0]  scan_in
);

  localparam int SEGMENTS = 4;
  localparam int WORDS = 16 * SEGMENTS + 4;

  logic        first;
  logic        flux_valid [2];
  logic [63:0] flux_data [2];
  logic [1:0]  scan_out [2];

  formal_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  bar_group #(
    .SEGMENTS (SEGMENTS)
  ) u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .step_start     (step_start),
    .coupling_valid (coupling_valid),
    .coupling_data  (coupling_data),
    .stator_valid   (stator_valid),
    .stator_current (stator_current),
    .flux_valid     (flux_valid[0]),
    .flux_data      (flux_data[0]),
    .factor_valid   (factor_valid),
    .factor_addr    (factor_addr),
    .factor_data    (factor_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out[0])
  );

  bar_group_mutant #(
    .SEGMENTS (SEGMENTS)
  ) u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .step_start     (step_start),
    .coupling_valid (coupling_valid),
    .coupling_data  (coupling_data),
    .stator_valid   (stator_valid),
    .stator_current (stator_current),
    .flux_valid     (flux_valid[1]),
    .flux_data      (flux_data[1]),
    .factor_valid   (factor_valid),
    .factor_addr    (factor_addr),
    .factor_data    (factor_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out[1])
  );

  // Compare the control registers
  logic control_equal;

  assign control_equal = (u_original.issue == u_mutant.issue)
                      && (u_original.sweeping == u_mutant.sweeping)
                      && (u_original.operation == u_mutant.operation)
                      && (u_original.bar == u_mutant.bar)
                      && (u_original.segment == u_mutant.segment)
                      && (u_original.upper_segment == u_mutant.upper_segment)
                      && (u_original.lower_segment == u_mutant.lower_segment)
                      && (u_original.operand_segment == u_mutant.operand_segment)
                      && (u_original.lower_zero == u_mutant.lower_zero)
                      && (u_original.factor_block == u_mutant.factor_block)
                      && (u_original.upper_read == u_mutant.upper_read)
                      && (u_original.lower_read == u_mutant.lower_read)
                      && (u_original.operand_read == u_mutant.operand_read)
                      && (u_original.scratch_result == u_mutant.scratch_result)
                      && (u_original.tag_valid == u_mutant.tag_valid)
                      && (u_original.tag == u_mutant.tag)
                      && (u_original.u_sweep_control.busy == u_mutant.u_sweep_control.busy)
                      && (u_original.u_sweep_control.sweeping == u_mutant.u_sweep_control.sweeping)
                      && (u_original.u_sweep_control.bar == u_mutant.u_sweep_control.bar)
                      && (u_original.u_sweep_control.segment == u_mutant.u_sweep_control.segment)
                      && (u_original.u_sweep_control.link_bar == u_mutant.u_sweep_control.link_bar)
                      && (u_original.u_sweep_control.operation == u_mutant.u_sweep_control.operation)
                      && (u_original.u_coupling_buffer.coupling_count == u_mutant.u_coupling_buffer.coupling_count)
                      && (u_original.u_coupling_buffer.stator_ready == u_mutant.u_coupling_buffer.stator_ready);

  // Compare the buffered words
  logic [BARS-1:0] entry_equal;
  logic            buffer_equal;

  for (genvar b = 0; b < BARS; b++) begin : g_entry
    assign entry_equal[b] = (u_original.u_coupling_buffer.g_entry[b].entry_word
                             == u_mutant.u_coupling_buffer.g_entry[b].entry_word)
                         && (u_original.u_coupling_buffer.g_entry[b].u_gate.u_icg.enable_latch
                             == u_mutant.u_coupling_buffer.g_entry[b].u_gate.u_icg.enable_latch);
  end

  assign buffer_equal = (&entry_equal)
                     && (u_original.u_coupling_buffer.stator_word == u_mutant.u_coupling_buffer.stator_word)
                     && (u_original.u_coupling_buffer.u_stator_gate.u_icg.enable_latch
                         == u_mutant.u_coupling_buffer.u_stator_gate.u_icg.enable_latch);

  // Compare the stored factors
  logic [WORDS-1:0] factor_equal;

  for (genvar a = 0; a < WORDS; a++) begin : g_factor
    localparam int SEGMENT = a / 16;
    localparam int KIND = (a % 16) / 4;
    localparam bit IN_LADDER = (a < 16 * SEGMENTS);
    localparam bit IN_DRIVE = (a >= 16 * SEGMENTS) && (a < 16 * SEGMENTS + 2);
    localparam bit STORED = IN_DRIVE
                         || (IN_LADDER && (KIND == 0))
                         || (IN_LADDER && (KIND == 1) && (SEGMENT < SEGMENTS - 1))
                         || (IN_LADDER && (KIND == 2) && (SEGMENT > 0))
                         || (IN_LADDER && (KIND == 3) && (SEGMENT < SEGMENTS - 1));

    if (STORED) begin : g_stored
      assign factor_equal[a] = (u_original.u_factor_store.g_word[a].g_stored.stored_word
                                == u_mutant.u_factor_store.g_word[a].g_stored.stored_word)
                            && (u_original.u_factor_store.g_word[a].g_stored.u_gate.u_icg.enable_latch
                                == u_mutant.u_factor_store.g_word[a].g_stored.u_gate.u_icg.enable_latch);
    end else begin : g_empty
      assign factor_equal[a] = 1'b1;
    end
  end

  // Compare the rings, one segment at a time
  logic [SEGMENTS-1:0] current_equal;
  logic [SEGMENTS-1:0] scratch_equal;
  logic [SEGMENTS-1:0] current_gate_equal;
  logic [SEGMENTS-1:0] scratch_gate_equal;

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_ring
    assign current_equal[k] = (u_original.u_state_bank.g_segment[k].current_ring
                               == u_mutant.u_state_bank.g_segment[k].current_ring);
    assign scratch_equal[k] = (u_original.u_state_bank.g_segment[k].scratch_ring
                               == u_mutant.u_state_bank.g_segment[k].scratch_ring);
    assign current_gate_equal[k] = (u_original.u_state_bank.g_segment[k].u_current_gate.u_icg.enable_latch
                                    == u_mutant.u_state_bank.g_segment[k].u_current_gate.u_icg.enable_latch);
    assign scratch_gate_equal[k] = (u_original.u_state_bank.g_segment[k].u_scratch_gate.u_icg.enable_latch
                                    == u_mutant.u_state_bank.g_segment[k].u_scratch_gate.u_icg.enable_latch);
  end

  // Compare the multiply-add pipelines
  logic [3:0] multiply_equal;

  for (genvar c = 0; c < 2; c++) begin : g_row
    assign multiply_equal[2 * c] = (u_original.g_row[c].u_first.factor_stage == u_mutant.g_row[c].u_first.factor_stage)
                                && (u_original.g_row[c].u_first.operand_stage == u_mutant.g_row[c].u_first.operand_stage)
                                && (u_original.g_row[c].u_first.upper_partial == u_mutant.g_row[c].u_first.upper_partial)
                                && (u_original.g_row[c].u_first.lower_partial == u_mutant.g_row[c].u_first.lower_partial)
                                && (u_original.g_row[c].u_first.product == u_mutant.g_row[c].u_first.product)
                                && (u_original.g_row[c].u_first.sum == u_mutant.g_row[c].u_first.sum);
    assign multiply_equal[2 * c + 1] = (u_original.g_row[c].u_second.factor_stage == u_mutant.g_row[c].u_second.factor_stage)
                                    && (u_original.g_row[c].u_second.operand_stage == u_mutant.g_row[c].u_second.operand_stage)
                                    && (u_original.g_row[c].u_second.upper_partial == u_mutant.g_row[c].u_second.upper_partial)
                                    && (u_original.g_row[c].u_second.lower_partial == u_mutant.g_row[c].u_second.lower_partial)
                                    && (u_original.g_row[c].u_second.product == u_mutant.g_row[c].u_second.product)
                                    && (u_original.g_row[c].u_second.sum == u_mutant.g_row[c].u_second.sum);
  end

  // Compare the drive history and the flux sums
  logic previous_equal;
  logic queue_equal;
  logic queue_gate_equal;
  logic flux_equal;
  logic result_previous_equal;

  assign previous_equal = (u_original.u_drive_history.previous == u_mutant.u_drive_history.previous)
                       && (u_original.u_drive_history.u_previous_gate.u_icg.enable_latch
                           == u_mutant.u_drive_history.u_previous_gate.u_icg.enable_latch);
  assign queue_equal = (u_original.u_drive_history.queue == u_mutant.u_drive_history.queue);
  assign queue_gate_equal = (u_original.u_drive_history.u_queue_gate.u_icg.enable_latch
                             == u_mutant.u_drive_history.u_queue_gate.u_icg.enable_latch);
  assign result_previous_equal = (u_original.scratch_result_previous == u_mutant.scratch_result_previous);
  assign flux_equal = (u_original.u_flux_accumulator.alpha_total == u_mutant.u_flux_accumulator.alpha_total)
                   && (u_original.u_flux_accumulator.beta_total == u_mutant.u_flux_accumulator.beta_total)
                   && (u_original.u_flux_accumulator.flux_data == u_mutant.u_flux_accumulator.flux_data)
                   && (u_original.u_flux_accumulator.flux_valid == u_mutant.u_flux_accumulator.flux_valid);

  // Everything outside the mutated unit
  logic common_equal;

  assign common_equal = control_equal && buffer_equal && (&factor_equal) && (&multiply_equal)
                     && previous_equal && flux_equal;

  // Mark the first clock edge
  logic clocked = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  // Follow the round from the sequencer to the issue stage
  // These hold in the original copy alone and only help the induction.
  operation_t issue_operation;
  logic [2:0] issue_segment;
  logic       round_sweeping;
  logic [2:0] round_bar;
  logic       round_follows;
  logic       decode_follows;

  assign issue_operation = u_original.operation;
  assign issue_segment = u_original.segment;
  assign round_sweeping = u_original.u_sweep_control.sweeping;
  assign round_bar = u_original.u_sweep_control.bar;

  assign round_follows = (round_bar <= 3'(BARS - 1))
                      && (!u_original.sweeping || (u_original.bar <= 3'(BARS - 1)))
                      && (!u_original.sweeping || (u_original.bar == 3'(BARS - 1))
                          || (round_sweeping
                              && (round_bar == u_original.bar + 3'd1)
                              && (u_original.u_sweep_control.operation == issue_operation)
                              && (u_original.u_sweep_control.segment == issue_segment)))
                      && (!u_original.sweeping || (u_original.bar != 3'(BARS - 1)) || (round_bar == 3'd0));

  assign decode_follows = (u_original.upper_read == ((issue_operation == OPERATION_OWN)
                                                     || (issue_operation == OPERATION_ABOVE)
                                                     || (issue_operation == OPERATION_FLUX)))
                       && (u_original.lower_read == (((issue_operation == OPERATION_OWN) && (issue_segment != 3'd0))
                                                     || (issue_operation == OPERATION_ABOVE)
                                                     || (issue_operation == OPERATION_BACK)
                                                     || (issue_operation == OPERATION_FLUX)))
                       && (u_original.operand_read == ((issue_operation == OPERATION_FORWARD)
                                                       || (issue_operation == OPERATION_BACK)
                                                       || (issue_operation == OPERATION_FLUX)))
                       && (u_original.scratch_result == !((issue_operation == OPERATION_LINK)
                                                          || (issue_operation == OPERATION_FLUX)))
                       && (u_original.upper_segment == ((issue_operation == OPERATION_ABOVE) ? issue_segment + 3'd1
                                                        : (issue_operation == OPERATION_FLUX) ? 3'(SEGMENTS - 1)
                                                        : issue_segment))
                       && (u_original.lower_segment == ((issue_operation == OPERATION_ABOVE) ? issue_segment
                                                        : (issue_operation == OPERATION_BACK) ? issue_segment + 3'd1
                                                        : (issue_operation == OPERATION_FLUX) ? 3'd0
                                                        : issue_segment - 3'd1))
                       && (u_original.operand_segment == ((issue_operation == OPERATION_BACK) ? issue_segment + 3'd1
                                                          : (issue_operation == OPERATION_FLUX) ? 3'd0
                                                          : issue_segment - 3'd1));

  // Prove the helpers first, then assume them for the outputs
  // The control run proves the sequencing facts alone, the helper run assumes those and
  // proves the relation of the two copies, and the output run assumes both. A property
  // that an earlier run proves holds in every reachable state, so a later run may assume
  // it, and no run assumes what it or a later run proves.
`ifdef CONTROL
  `define CONTROL_HELPER(property) assert (property);
  `define HELPER(property)
`elsif HELPERS
  `define CONTROL_HELPER(property) assume (property);
  `define HELPER(property) assert (property);
`else
  `define CONTROL_HELPER(property) assume (property);
  `define HELPER(property) assume (property);
`endif

`include "mutation.svh"

  always_comb begin
    // Start both copies in reset from the same state
    if (first) begin
      assume (!rst_n);
      assume (common_equal);
      assume (mutated_equal);
    end

    // Hold the reset high after the start where the mutation needs it
    if (ONE_RESET && !first) begin
      assume (rst_n);
    end

    // Keep the clock gates out of test where the mutation needs it
    if (SCAN_OFF) begin
      assume (!scan_en);
    end

`ifndef CONTROL
`ifndef HELPERS
    // Outputs
    assert (flux_valid[0] == flux_valid[1]);
    assert (flux_data[0] == flux_data[1]);
    assert (scan_out[0] == scan_out[1]);

    // Operands of the shared multipliers
    // The mutant's multipliers read the original's operand registers, so this must hold
    // for the outputs above to mean anything.
    assert (&multiply_equal);
`endif
`endif

    // Helpers
    `HELPER(control_equal)
    `HELPER(buffer_equal)
    `HELPER(&factor_equal)
    `HELPER(previous_equal)
    `HELPER(flux_equal)
    `HELPER(mutated_equal)
    `CONTROL_HELPER(clocked || (!u_original.sweeping && !u_original.issue && !round_sweeping))
    `CONTROL_HELPER((u_original.u_sweep_control.segment <= 3'(SEGMENTS - 1)) && (issue_segment <= 3'(SEGMENTS - 1)))
    `CONTROL_HELPER(round_follows)
    `CONTROL_HELPER(!clocked || decode_follows)
  end

endmodule
