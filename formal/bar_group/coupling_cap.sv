// Coupling count cap against its mutant

module coupling_cap_miter
  import bar_group_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        clear,
  input logic        accept,
  input logic        coupling_valid,
  input logic [31:0] coupling_data,
  input logic        stator_valid,
  input logic [47:0] stator_current,
  input logic [2:0]  read_bar
);

  logic        first;
  logic [31:0] coupling_word [2];
  logic [47:0] stator_word [2];
  logic [3:0]  coupling_count [2];
  logic        stator_ready [2];
  logic [3:0]  offered;
  logic        state_equal;

  formal_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  coupling_buffer u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .accept         (accept),
    .coupling_valid (coupling_valid),
    .coupling_data  (coupling_data),
    .stator_valid   (stator_valid),
    .stator_current (stator_current),
    .read_bar       (read_bar),
    .coupling_word  (coupling_word[0]),
    .stator_word    (stator_word[0]),
    .coupling_count (coupling_count[0]),
    .stator_ready   (stator_ready[0])
  );

  coupling_buffer_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .accept         (accept),
    .coupling_valid (coupling_valid),
    .coupling_data  (coupling_data),
    .stator_valid   (stator_valid),
    .stator_current (stator_current),
    .read_bar       (read_bar),
    .coupling_word  (coupling_word[1]),
    .stator_word    (stator_word[1]),
    .coupling_count (coupling_count[1]),
    .stator_ready   (stator_ready[1])
  );

  // Count the words offered since the last clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered <= '0;
    end else if (clear) begin
      offered <= '0;
    end else if (accept && coupling_valid) begin
      offered <= offered + 4'd1;
    end
  end

  // Compare every register and clock gate latch
  logic [BARS-1:0] entry_equal;

  for (genvar b = 0; b < BARS; b++) begin : g_entry
    assign entry_equal[b] = (u_original.g_entry[b].entry_word == u_mutant.g_entry[b].entry_word)
                         && (u_original.g_entry[b].u_gate.u_icg.enable_latch
                             == u_mutant.g_entry[b].u_gate.u_icg.enable_latch);
  end

  assign state_equal = (u_original.coupling_count == u_mutant.coupling_count)
                    && (u_original.stator_ready == u_mutant.stator_ready)
                    && (u_original.stator_word == u_mutant.stator_word)
                    && (u_original.u_stator_gate.u_icg.enable_latch == u_mutant.u_stator_gate.u_icg.enable_latch)
                    && (&entry_equal);

  always_comb begin
    // Start both copies in reset from the same state
    if (first) begin
      assume (!rst_n);
      assume (state_equal);
      assume (offered == '0);
    end

    // The partition accepts words only while busy and clears only while idle
    assume (!(clear && accept));

    // The top sends at most seven coupling words a step
    assume (!(accept && coupling_valid && !clear && (offered >= 4'(BARS))));

    // Outputs, with the word read only from an entry that exists
    assert ((read_bar >= 3'(BARS)) || (coupling_word[0] == coupling_word[1]));
    assert (stator_word[0] == stator_word[1]);
    assert (coupling_count[0] == coupling_count[1]);
    assert (stator_ready[0] == stator_ready[1]);

    // Strengthen the induction
    assert (state_equal);
    assert (u_original.coupling_count == offered);
  end

endmodule
