  // Drive queue with an extra advance in ABOVE rounds
  // Count the tail entries that both copies shifted in together. A shift in one copy only
  // leaves nothing known, and LINK must shift in all seven before DRIVE reads the head.
  localparam bit ONE_RESET = 1'b0;
  localparam bit SCAN_OFF = 1'b0;

  logic       shift_original;
  logic       shift_mutant;
  logic [2:0] fresh;
  logic [6:0] tail_equal;
  logic       mutated_equal;

  assign shift_original = u_original.link_write || u_original.drive_advance || scan_en;
  assign shift_mutant = u_mutant.link_write || u_mutant.drive_advance || scan_en;

  always_ff @(posedge clk) begin
    if (shift_original != shift_mutant) begin
      fresh <= 3'd0;
    end else if (shift_original && (fresh != 3'(BARS))) begin
      fresh <= fresh + 3'd1;
    end
  end

  for (genvar b = 0; b < BARS; b++) begin : g_tail
    assign tail_equal[b] = (32'(b) < (BARS - 32'(fresh)))
                        || (u_original.u_drive_history.queue[b] == u_mutant.u_drive_history.queue[b]);
  end

  // Count the linkages issued but not yet written
  operation_t round_operation;
  logic [2:0] round_segment;
  logic [3:0] link_issued;
  logic [3:0] link_pending;
  logic       before_link;
  logic       after_link;

  assign round_operation = u_original.u_sweep_control.operation;
  assign round_segment = u_original.u_sweep_control.segment;
  assign link_issued = 4'(u_original.u_sweep_control.link_bar);

  always_comb begin
    link_pending = 4'(u_original.issue && (u_original.operation == OPERATION_LINK));
    for (int i = 0; i < 4; i++) begin
      link_pending += 4'(u_original.tag_valid[i] && (u_original.tag[i].operation == OPERATION_LINK));
    end
  end

  assign before_link = ((round_operation == OPERATION_OWN) && (round_segment != 3'(SEGMENTS - 1)))
                    || (round_operation == OPERATION_ABOVE);
  assign after_link = (round_operation == OPERATION_DRIVE)
                   || (round_operation == OPERATION_FORWARD)
                   || (round_operation == OPERATION_BACK)
                   || (round_operation == OPERATION_FLUX);

  assign mutated_equal = (&tail_equal)
                      && ((u_original.operation != OPERATION_DRIVE) || (fresh == 3'(BARS)))
                      && (&current_equal) && (&current_gate_equal)
                      && (&scratch_equal) && (&scratch_gate_equal)
                      && result_previous_equal;

  // Phase of the step against the linkages written
  always_comb begin
    `HELPER(!before_link || ((link_issued == 4'd0) && (link_pending == 4'd0)))
    `HELPER((round_operation != OPERATION_LINK) || ((4'(fresh) + link_pending) >= link_issued))
    `HELPER(!((round_operation == OPERATION_OWN) && (round_segment == 3'(SEGMENTS - 1)))
            || ((link_issued == 4'(BARS)) && ((4'(fresh) + link_pending) >= 4'(BARS))))
    `HELPER(!after_link || ((fresh == 3'(BARS)) && (link_pending == 4'd0)))
    `HELPER((u_original.operation != OPERATION_DRIVE) || after_link
            || ((round_operation == OPERATION_OWN) && (round_segment == 3'd0)))
  end
