  // Scratch ring 3 turns through every result round and the round after
  // Ring 3 is not reset, so a reset in the middle of such a round would leave the copies
  // turned against each other. The proof therefore has one reset, at the start.
  localparam bit ONE_RESET = 1'b1;
  localparam bit SCAN_OFF = 1'b1;

  logic [2:0]  offset;
  logic [63:0] ring_original [BARS];
  logic [63:0] ring_mutant [BARS];
  logic        ring_related;
  logic        mutated_equal;

  assign offset = (u_original.sweeping && (u_original.scratch_rotate[3] != u_mutant.scratch_rotate[3]))
                ? u_original.bar : 3'd0;
  assign ring_original = u_original.u_state_bank.g_segment[3].scratch_ring;
  assign ring_mutant = u_mutant.u_state_bank.g_segment[3].scratch_ring;

  always_comb begin
    ring_related = 1'b1;
    for (int p = 0; p < BARS; p++) begin
      ring_related &= (ring_mutant[p] == ring_original[(p + 32'(offset)) % BARS]);
    end
  end

  assign mutated_equal = ring_related
                      && scratch_equal[0] && scratch_equal[1] && scratch_equal[2]
                      && scratch_gate_equal[0] && scratch_gate_equal[1] && scratch_gate_equal[2]
                      && (&current_equal) && (&current_gate_equal)
                      && queue_equal && queue_gate_equal
                      && (u_original.scratch_result_previous[2:0] == u_mutant.scratch_result_previous[2:0]);
