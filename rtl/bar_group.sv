// Bar group partition

module bar_group
  import bar_group_pkg::*;
#(
  parameter int SEGMENTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_start,
  input  logic        coupling_valid,
  input  logic [31:0] coupling_data,
  input  logic        stator_valid,
  input  logic [47:0] stator_current,
  output logic        flux_valid,
  output logic [63:0] flux_data,
  input  logic        factor_valid,
  input  logic [6:0]  factor_addr,
  input  logic [17:0] factor_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam logic [2:0] LAST_SEGMENT = 3'(SEGMENTS - 1);
  localparam logic [2:0] LAST_BAR = 3'(BARS - 1);
  localparam logic [4:0] DRIVE_BLOCK = 5'(4 * SEGMENTS);

  typedef struct packed {
    operation_t operation;
    logic [2:0] bar;
    logic [2:0] segment;
  } tag_t;

  // Saturate a 33-bit sum to 32 bits
  function automatic logic [31:0] saturate32(input logic [32:0] value);
    if (value[32] == value[31]) begin
      return value[31:0];
    end
    return {value[32], {31{~value[32]}}};
  endfunction

  // Saturate a 26-bit increment to an operand
  function automatic logic [17:0] saturate18(input logic [25:0] value);
    if (value[25:17] == {9{value[25]}}) begin
      return value[17:0];
    end
    return {value[25], {17{~value[25]}}};
  endfunction

  logic        busy;
  logic        round_sweeping;
  logic        round_issue;
  operation_t  round_operation;
  logic [2:0]  round_bar;
  logic [2:0]  round_segment;
  logic [2:0]  next_upper_segment;
  logic [2:0]  next_lower_segment;
  logic [2:0]  next_operand_segment;
  logic        next_lower_zero;
  logic [4:0]  next_factor_block;
  logic        next_upper_read;
  logic        next_lower_read;
  logic        next_operand_read;
  logic        next_scratch_result;

  logic        sweeping;
  logic        issue;
  operation_t  operation;
  logic [2:0]  bar;
  logic [2:0]  segment;
  logic        step_done;

  logic [31:0] coupling_word;
  logic [47:0] stator_word;
  logic [3:0]  coupling_count;
  logic        stator_ready;

  logic [17:0] block_word [4];
  logic [4:0]  factor_block;

  logic [2:0]  upper_segment;
  logic [2:0]  lower_segment;
  logic [2:0]  operand_segment;
  logic        lower_zero;
  logic        upper_read;
  logic        lower_read;
  logic        operand_read;
  logic        scratch_result;
  logic [SEGMENTS-1:0] current_rotate;
  logic [SEGMENTS-1:0] scratch_rotate;
  logic [SEGMENTS-1:0] scratch_result_segment;
  logic [SEGMENTS-1:0] scratch_result_previous;
  logic [63:0] upper_current;
  logic [63:0] lower_current;
  logic [63:0] operand_scratch;
  logic [63:0] base_scratch;
  logic        current_write;
  logic [63:0] current_write_data;
  logic        scratch_write;
  logic [63:0] scratch_write_data;

  logic [31:0] branch [2];
  logic [17:0] branch_operand [2];
  logic [17:0] scratch_operand [2];
  logic [17:0] coupling_alpha;
  logic [17:0] coupling_beta;
  logic [17:0] drive_operand;
  logic [17:0] factor [2][2];
  logic [17:0] operand [2][2];

  logic [35:0] product [2][2];
  logic [36:0] sum [2][2];

  logic [3:0]  tag_valid;
  tag_t        issue_tag;
  tag_t [3:0]  tag;
  tag_t        result_tag;
  logic        result_valid;
  logic        link_write;
  logic        flux_accumulate;
  logic        flux_first;
  logic        flux_last;
  logic        drive_advance;
  logic [31:0] base [2];
  logic [32:0] scaled [2];
  logic [31:0] result [2];

  assign scan_out = 2'b00;

  // Sequence the sweep
  sweep_control #(
    .SEGMENTS (SEGMENTS)
  ) u_sweep_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .step_start     (step_start),
    .step_done      (step_done),
    .stator_ready   (stator_ready),
    .coupling_count (coupling_count),
    .busy           (busy),
    .sweeping       (round_sweeping),
    .issue          (round_issue),
    .operation      (round_operation),
    .bar            (round_bar),
    .segment        (round_segment)
  );

  // Buffer the words of this step
  coupling_buffer u_coupling_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (step_start && !busy),
    .accept         (busy),
    .coupling_valid (coupling_valid),
    .coupling_data  (coupling_data),
    .stator_valid   (stator_valid),
    .stator_current (stator_current),
    .read_bar       (bar),
    .coupling_word  (coupling_word),
    .stator_word    (stator_word),
    .coupling_count (coupling_count),
    .stator_ready   (stator_ready)
  );

  // Decode the round one cycle ahead of its issue
  always_comb begin
    next_upper_segment   = round_segment;
    next_lower_segment   = round_segment - 3'd1;
    next_operand_segment = round_segment - 3'd1;
    next_lower_zero      = 1'b0;
    next_factor_block    = {round_segment, 2'd0};
    next_upper_read      = 1'b0;
    next_lower_read      = 1'b0;
    next_operand_read    = 1'b0;
    next_scratch_result  = 1'b1;

    case (round_operation)
      OPERATION_OWN: begin
        next_lower_zero = (round_segment == 3'd0);
        next_upper_read = 1'b1;
        next_lower_read = (round_segment != 3'd0);
      end

      OPERATION_ABOVE: begin
        next_upper_segment = round_segment + 3'd1;
        next_lower_segment = round_segment;
        next_factor_block  = {round_segment, 2'd1};
        next_upper_read    = 1'b1;
        next_lower_read    = 1'b1;
      end

      OPERATION_LINK: begin
        next_scratch_result = 1'b0;
      end

      OPERATION_DRIVE: begin
        next_factor_block = DRIVE_BLOCK;
      end

      OPERATION_FORWARD: begin
        next_factor_block = {round_segment, 2'd2};
        next_operand_read = 1'b1;
      end

      // Update the current above while reading its increment
      OPERATION_BACK: begin
        next_lower_segment   = round_segment + 3'd1;
        next_operand_segment = round_segment + 3'd1;
        next_factor_block    = {round_segment, 2'd3};
        next_lower_read      = 1'b1;
        next_operand_read    = 1'b1;
      end

      // Read the air-gap current and finish the bottom update
      OPERATION_FLUX: begin
        next_upper_segment   = LAST_SEGMENT;
        next_lower_segment   = 3'd0;
        next_operand_segment = 3'd0;
        next_lower_zero      = 1'b1;
        next_upper_read      = 1'b1;
        next_lower_read      = 1'b1;
        next_operand_read    = 1'b1;
        next_scratch_result  = 1'b0;
      end

      default: begin
      end
    endcase
  end

  // Register the issue controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue    <= 1'b0;
      sweeping <= 1'b0;
    end else begin
      issue    <= round_issue;
      sweeping <= round_sweeping;
    end
  end

  always_ff @(posedge clk) begin
    operation       <= round_operation;
    bar             <= round_bar;
    segment         <= round_segment;
    upper_segment   <= next_upper_segment;
    lower_segment   <= next_lower_segment;
    operand_segment <= next_operand_segment;
    lower_zero      <= next_lower_zero;
    factor_block    <= next_factor_block;
    upper_read      <= next_upper_read;
    lower_read      <= next_lower_read;
    operand_read    <= next_operand_read;
    scratch_result  <= next_scratch_result;
  end

  // Rotate a ring only in the rounds that touch it
  // Results of the last four bars land in the next round, so a ring that
  // takes results also turns through the round after. Every ring then turns
  // in whole rounds and stays aligned with the bar slot.
  for (genvar k = 0; k < SEGMENTS; k++) begin : g_ring
    assign scratch_result_segment[k] = scratch_result && (segment == 3'(k));
    assign current_rotate[k] = sweeping
                            && ((upper_read && (upper_segment == 3'(k)))
                             || (lower_read && (lower_segment == 3'(k))));
    assign scratch_rotate[k] = sweeping
                            && ((operand_read && (operand_segment == 3'(k)))
                             || scratch_result_segment[k]
                             || scratch_result_previous[k]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_result_previous <= '0;
    end else if (sweeping && (bar == LAST_BAR)) begin
      scratch_result_previous <= scratch_result_segment;
    end
  end

  // Hold the factors
  factor_store #(
    .SEGMENTS (SEGMENTS)
  ) u_factor_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (factor_valid && !busy),
    .write_address (factor_addr),
    .write_data    (factor_data),
    .read_block    (factor_block),
    .block_word    (block_word)
  );

  // Hold the segment currents and the sweep scratch
  state_bank #(
    .SEGMENTS (SEGMENTS)
  ) u_state_bank (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .current_rotate        (current_rotate),
    .scratch_rotate        (scratch_rotate),
    .upper_segment         (upper_segment),
    .lower_segment         (lower_segment),
    .operand_segment       (operand_segment),
    .upper_current         (upper_current),
    .lower_current         (lower_current),
    .operand_scratch       (operand_scratch),
    .current_write         (current_write),
    .current_write_data    (current_write_data),
    .scratch_write         (scratch_write),
    .scratch_write_segment (result_tag.segment),
    .scratch_write_data    (scratch_write_data),
    .base_scratch          (base_scratch)
  );

  // Form the branch currents and the increment operands
  for (genvar i = 0; i < 2; i++) begin : g_component
    logic [31:0] lower;

    assign lower = lower_zero ? 32'd0 : lower_current[32*i +: 32];
    assign branch[i] = saturate32(33'($signed(upper_current[32*i +: 32])) - 33'($signed(lower)));
    assign branch_operand[i] = branch[i][31:14];
    assign scratch_operand[i] = saturate18(operand_scratch[32*i+6 +: 26]);
    assign current_write_data[32*i +: 32] = saturate32(33'($signed(lower_current[32*i +: 32])) + 33'($signed(operand_scratch[32*i +: 32])));
  end

  assign current_write = issue && ((operation == OPERATION_BACK) || (operation == OPERATION_FLUX));

  // Split the couplings and stator currents for the linkage
  assign coupling_alpha = 18'($signed(coupling_word[31:16]));
  assign coupling_beta = 18'($signed(coupling_word[15:0]));

  // Choose the multiplier inputs, unit [c][i] forming row c, column i
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 2; i++) begin
        factor[c][i] = block_word[2 * c + i];
        operand[c][i] = scratch_operand[i];
      end
    end

    case (operation)
      OPERATION_OWN,
      OPERATION_ABOVE: begin
        for (int c = 0; c < 2; c++) begin
          for (int i = 0; i < 2; i++) begin
            operand[c][i] = branch_operand[i];
          end
        end
      end

      // The drive block holds C[0] and C[1] in its first row
      OPERATION_DRIVE: begin
        factor[1][0]  = block_word[1];
        operand[0][0] = drive_operand;
        operand[1][0] = drive_operand;
        operand[0][1] = 18'd0;
        operand[1][1] = 18'd0;
      end

      // Row 0 takes the upper 18 current bits, row 1 the lower 6
      OPERATION_LINK: begin
        factor[0][0]  = coupling_alpha;
        factor[0][1]  = coupling_beta;
        factor[1][0]  = coupling_alpha;
        factor[1][1]  = coupling_beta;
        operand[0][0] = stator_word[47:30];
        operand[0][1] = stator_word[23:6];
        operand[1][0] = {12'd0, stator_word[29:24]};
        operand[1][1] = {12'd0, stator_word[5:0]};
      end

      OPERATION_FLUX: begin
        factor[0][0]  = coupling_alpha;
        factor[1][0]  = coupling_beta;
        operand[0][0] = branch_operand[0];
        operand[1][0] = branch_operand[0];
        operand[0][1] = 18'd0;
        operand[1][1] = 18'd0;
      end

      default: begin
      end
    endcase
  end

  // Multiply, unit [c][1] adding the product of unit [c][0]
  for (genvar c = 0; c < 2; c++) begin : g_row
    mac_unit u_first (
      .clk     (clk),
      .factor  (factor[c][0]),
      .operand (operand[c][0]),
      .addend  (36'd0),
      .product (product[c][0]),
      .sum     (sum[c][0])
    );

    mac_unit u_second (
      .clk     (clk),
      .factor  (factor[c][1]),
      .operand (operand[c][1]),
      .addend  (product[c][0]),
      .product (product[c][1]),
      .sum     (sum[c][1])
    );
  end

  // Carry the operation tag beside the multipliers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], issue};
    end
  end

  assign issue_tag.operation = operation;
  assign issue_tag.bar = bar;
  assign issue_tag.segment = segment;

  always_ff @(posedge clk) begin
    tag <= {tag[2:0], issue_tag};
  end

  assign result_valid = tag_valid[3];
  assign result_tag = tag[3];

  // Scale the sums and add them to the word they replace
  for (genvar c = 0; c < 2; c++) begin : g_result
    logic [32:0] history_scaled;
    logic [32:0] drive_scaled;
    logic [32:0] solve_scaled;

    assign history_scaled = 33'($signed(sum[c][1][36:10]));
    assign drive_scaled = 33'($signed(sum[c][1][36:11]));
    assign solve_scaled = 33'($signed(sum[c][1][36:18]));
    assign base[c] = (result_tag.operation == OPERATION_OWN) ? 32'd0 : base_scratch[32*c +: 32];
    assign scaled[c] = ((result_tag.operation == OPERATION_OWN) || (result_tag.operation == OPERATION_ABOVE))
                     ? history_scaled
                     : (result_tag.operation == OPERATION_DRIVE)
                     ? drive_scaled
                     : solve_scaled;
    assign result[c] = saturate32(33'($signed(base[c])) + scaled[c]);
    assign scratch_write_data[32*c +: 32] = result[c];
  end

  assign scratch_write = result_valid
                      && (result_tag.operation != OPERATION_LINK)
                      && (result_tag.operation != OPERATION_FLUX);

  // Route the results by operation
  assign link_write = result_valid && (result_tag.operation == OPERATION_LINK);
  assign flux_accumulate = result_valid && (result_tag.operation == OPERATION_FLUX);
  assign flux_first = (result_tag.bar == 3'd0);
  assign flux_last = (result_tag.bar == LAST_BAR);
  assign drive_advance = issue && (operation == OPERATION_DRIVE);

  // Keep the linkage of each bar and queue its drive term
  // The upper linkage sum stays within 2^33, so its low 35 bits carry it whole.
  drive_history u_drive_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .link_write    (link_write),
    .upper_sum     (sum[0][1][34:0]),
    .lower_sum     (sum[1][1]),
    .drive_advance (drive_advance),
    .drive_operand (drive_operand)
  );

  // Sum the flux of the seven bars
  flux_accumulator u_flux_accumulator (
    .clk           (clk),
    .rst_n         (rst_n),
    .accumulate    (flux_accumulate),
    .first         (flux_first),
    .last          (flux_last),
    .alpha_product (sum[0][1][35:0]),
    .beta_product  (sum[1][1][35:0]),
    .step_done     (step_done),
    .flux_valid    (flux_valid),
    .flux_data     (flux_data)
  );

endmodule
