// Sweep control and coupling buffer miter

module coupling_count_miter
  import bar_group_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step_start,
  input  logic        step_done,
  input  logic        coupling_valid,
  input  logic [31:0] coupling_data,
  input  logic        stator_valid,
  input  logic [47:0] stator_current,
  input  logic [2:0]  read_bar
);

  logic        busy [2];
  logic        sweeping [2];
  logic        issue [2];
  operation_t  operation [2];
  logic [2:0]  bar [2];
  logic [2:0]  segment [2];
  logic [31:0] coupling_word [2];
  logic [47:0] stator_word [2];
  logic [3:0]  coupling_count [2];
  logic        stator_ready [2];

  // Connect each copy as the partition does
  // Step done and the read bar are free inputs that both copies share. This is sound because
  // the partition forms them from this unit's outputs, which are asserted equal below.
  sweep_control #(
    .SEGMENTS (4)
  ) original_control (
    .clk, .rst_n, .step_start, .step_done,
    .stator_ready   (stator_ready[0]),
    .coupling_count (coupling_count[0]),
    .busy           (busy[0]),
    .sweeping       (sweeping[0]),
    .issue          (issue[0]),
    .operation      (operation[0]),
    .bar            (bar[0]),
    .segment        (segment[0])
  );

  coupling_buffer original (
    .clk, .rst_n, .scan_en,
    .clear          (step_start && !busy[0]),
    .accept         (busy[0]),
    .coupling_valid, .coupling_data, .stator_valid, .stator_current, .read_bar,
    .coupling_word  (coupling_word[0]),
    .stator_word    (stator_word[0]),
    .coupling_count (coupling_count[0]),
    .stator_ready   (stator_ready[0])
  );

  sweep_control #(
    .SEGMENTS (4)
  ) mutant_control (
    .clk, .rst_n, .step_start, .step_done,
    .stator_ready   (stator_ready[1]),
    .coupling_count (coupling_count[1]),
    .busy           (busy[1]),
    .sweeping       (sweeping[1]),
    .issue          (issue[1]),
    .operation      (operation[1]),
    .bar            (bar[1]),
    .segment        (segment[1])
  );

  coupling_buffer_mutant mutant (
    .clk, .rst_n, .scan_en,
    .clear          (step_start && !busy[1]),
    .accept         (busy[1]),
    .coupling_valid, .coupling_data, .stator_valid, .stator_current, .read_bar,
    .coupling_word  (coupling_word[1]),
    .stator_word    (stator_word[1]),
    .coupling_count (coupling_count[1]),
    .stator_ready   (stator_ready[1])
  );

  // Start both copies in one arbitrary state, under reset
  // The clock gates are open in this proof, so every entry and the stator word load in every
  // cycle. Their real contents are equal in both copies when the gate enables are, which is
  // asserted below.
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
      assume (original_control.busy == mutant_control.busy);
      assume (original_control.sweeping == mutant_control.sweeping);
      assume (original_control.bar == mutant_control.bar);
      assume (original_control.segment == mutant_control.segment);
      assume (original_control.link_bar == mutant_control.link_bar);
      assume (original_control.operation == mutant_control.operation);
      assume (original.coupling_count == mutant.coupling_count);
      assume (original.stator_ready == mutant.stator_ready);
      assume (original.stator_word == mutant.stator_word);
      assume (original.g_entry[0].entry_word == mutant.g_entry[0].entry_word);
      assume (original.g_entry[1].entry_word == mutant.g_entry[1].entry_word);
      assume (original.g_entry[2].entry_word == mutant.g_entry[2].entry_word);
      assume (original.g_entry[3].entry_word == mutant.g_entry[3].entry_word);
      assume (original.g_entry[4].entry_word == mutant.g_entry[4].entry_word);
      assume (original.g_entry[5].entry_word == mutant.g_entry[5].entry_word);
      assume (original.g_entry[6].entry_word == mutant.g_entry[6].entry_word);
    end
  end

  // Compare every output and every clock gate enable in every cycle
  always_comb begin
    assert (busy[0] == busy[1]);
    assert (sweeping[0] == sweeping[1]);
    assert (issue[0] == issue[1]);
    assert (operation[0] == operation[1]);
    assert (bar[0] == bar[1]);
    assert (segment[0] == segment[1]);
    if (read_bar <= 3'd6) begin
      assert (coupling_word[0] == coupling_word[1]);
    end
    assert (stator_word[0] == stator_word[1]);
    assert (stator_ready[0] == stator_ready[1]);
    assert (original.u_stator_gate.enable == mutant.u_stator_gate.enable);
    assert (original.g_entry[0].u_gate.enable == mutant.g_entry[0].u_gate.enable);
    assert (original.g_entry[1].u_gate.enable == mutant.g_entry[1].u_gate.enable);
    assert (original.g_entry[2].u_gate.enable == mutant.g_entry[2].u_gate.enable);
    assert (original.g_entry[3].u_gate.enable == mutant.g_entry[3].u_gate.enable);
    assert (original.g_entry[4].u_gate.enable == mutant.g_entry[4].u_gate.enable);
    assert (original.g_entry[5].u_gate.enable == mutant.g_entry[5].u_gate.enable);
    assert (original.g_entry[6].u_gate.enable == mutant.g_entry[6].u_gate.enable);
  end

  // Keep the sweep bar within the seven entries
  // The partition reads the buffer at this bar one cycle later, so it never reads entry 7, which
  // is undefined, once its bar register has loaded in the first cycle after power-up. That read
  // is left out of the comparison above.
  always_comb begin
    if (!initial_cycle) begin
      assert (bar[0] <= 3'd6);
    end
  end

  // Hold the link pointer equal, and the counts whenever a step is in progress
  // After a reset the mutant keeps its count, but nothing reads it until the step start that
  // sets busy clears both counts.
  always_comb begin
    if (!initial_cycle) begin
      assert (original_control.link_bar == mutant_control.link_bar);
      if (busy[0] || sweeping[0]) begin
        assert (original.coupling_count == mutant.coupling_count);
      end
    end
  end

endmodule
