  // Current ring 1 turns in every sweeping cycle
  // In a round that does not touch ring 1, the mutant is ahead by the bar count, and it
  // comes back into line after the seventh turn.
  logic [2:0]  offset;
  logic [63:0] ring_original [BARS];
  logic [63:0] ring_mutant [BARS];
  logic        ring_related;
  localparam bit ONE_RESET = 1'b0;
  localparam bit SCAN_OFF = 1'b1;

  logic        mutated_equal;

  assign offset = (u_original.sweeping && !u_original.current_rotate[1]) ? u_original.bar : 3'd0;
  assign ring_original = u_original.u_state_bank.g_segment[1].current_ring;
  assign ring_mutant = u_mutant.u_state_bank.g_segment[1].current_ring;

  always_comb begin
    ring_related = 1'b1;
    for (int p = 0; p < BARS; p++) begin
      ring_related &= (ring_mutant[p] == ring_original[(p + 32'(offset)) % BARS]);
    end
  end

  assign mutated_equal = ring_related
                      && current_equal[0] && current_equal[2] && current_equal[3]
                      && current_gate_equal[0] && current_gate_equal[2] && current_gate_equal[3]
                      && (&scratch_equal) && (&scratch_gate_equal)
                      && queue_equal && queue_gate_equal && result_previous_equal;
