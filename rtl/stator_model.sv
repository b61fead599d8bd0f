// Stator model

module stator_model (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [31:0] volt_seconds_alpha,
  input  logic signed [31:0] volt_seconds_beta,
  input  logic signed [31:0] rotor_flux_alpha,
  input  logic signed [31:0] rotor_flux_beta,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [31:0] angle,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [17:0] rs_h,
  input  logic signed [17:0] k00,
  input  logic signed [17:0] k01,
  input  logic signed [17:0] k10,
  input  logic signed [17:0] k11,
  input  logic signed [17:0] g00,
  input  logic signed [17:0] g01,
  input  logic signed [17:0] g10,
  input  logic signed [17:0] g11,
  output logic               saturation_read,
  output logic        [7:0]  saturation_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [31:0] saturation_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               slotting_read,
  output logic        [7:0]  slotting_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [31:0] slotting_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               current_valid,
  output logic signed [23:0] current_alpha,
  output logic signed [23:0] current_beta,
  output logic signed [31:0] stator_flux_alpha,
  output logic signed [31:0] stator_flux_beta
);

  // Operand A sources
  typedef enum logic [3:0] {
    A_RS_H,
    A_K00,
    A_K01,
    A_K10,
    A_K11,
    A_G00,
    A_G01,
    A_G10,
    A_G11,
    A_SATURATION,
    A_SLOTTING
  } operand_a_source;

  // Operand B sources
  typedef enum logic [3:0] {
    B_CURRENT_ALPHA,
    B_CURRENT_BETA,
    B_EMF_ALPHA,
    B_EMF_BETA,
    B_RAW_ALPHA_HIGH,
    B_RAW_ALPHA_LOW,
    B_RAW_BETA_HIGH,
    B_RAW_BETA_LOW,
    B_SATURATED_ALPHA_HIGH,
    B_SATURATED_ALPHA_LOW,
    B_SATURATED_BETA_HIGH,
    B_SATURATED_BETA_LOW
  } operand_b_source;

  logic               busy;
  logic        [4:0]  slot;
  logic               issue;
  logic               issue_first;
  logic               issue_shift;
  operand_a_source    select_a;
  operand_b_source    select_b;
  logic signed [17:0] next_a;
  logic signed [17:0] next_b;
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic        [2:0]  issued;
  logic        [2:0]  first;
  logic        [1:0]  shift;
  logic        [35:0] product_sum;
  logic        [35:0] product_carry;
  logic signed [35:0] product_total;
  logic signed [41:0] product;
  logic signed [42:0] accumulator;
  logic signed [33:0] flux_plus_volts_alpha;
  logic signed [33:0] flux_plus_volts_beta;
  logic signed [33:0] flux_difference_alpha;
  logic signed [33:0] flux_difference_beta;
  logic signed [33:0] emf_alpha;
  logic signed [33:0] emf_beta;
  logic signed [23:0] raw_alpha;
  logic signed [23:0] raw_beta;
  logic signed [23:0] saturated_alpha;
  logic signed [23:0] saturated_beta;
  logic signed [17:0] saturation_gain;
  logic signed [17:0] slotting_gain;
  logic        [31:0] magnitude_alpha;
  logic        [31:0] magnitude_beta;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [32:0] magnitude_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic signed [31:0] sat32(input logic signed [33:0] value);
    if (value[33:31] == 3'b000 || value[33:31] == 3'b111) begin
      return value[31:0];
    end
    return value[33] ? 32'sh8000_0000 : 32'sh7fff_ffff;
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [42:0] value);
    if (value[42:23] == 20'h00000 || value[42:23] == 20'hfffff) begin
      return value[23:0];
    end
    return value[42] ? 24'sh80_0000 : 24'sh7f_ffff;
  endfunction

  // Take the EMF operand from the unsaturated sum
  // Checking bits 33 to 27 gives the same operand as saturating to 32 bits first, so the
  // saturation is left out of the EMF add.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [17:0] ope(input logic signed [33:0] value);
    if (value[33:27] == 7'h00 || value[33:27] == 7'h7f) begin
      return value[27:10];
    end
    return value[33] ? 18'sh20000 : 18'sh1ffff;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [31:0] magnitude(input logic signed [31:0] value);
    if (value == 32'sh8000_0000) begin
      return 32'h7fff_ffff;
    end
    return value[31] ? 32'(-value) : value;
  endfunction

  // Count the schedule slots from start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      slot <= 5'd1;
    end else if (busy) begin
      busy <= slot != 5'd28;
      slot <= slot + 5'd1;
    end
  end

  // Issue one product per slot
  // Each product reaches the accumulator four slots after it is selected, and a post step
  // reads the accumulator in that slot. The gaps wait for the EMF and the table gains.
  always_comb begin
    issue       = 1'b0;
    issue_first = 1'b1;
    issue_shift = 1'b0;
    select_a    = A_RS_H;
    select_b    = B_CURRENT_ALPHA;
    if (start || busy) begin
      unique case (start ? 5'd0 : slot)
        5'd0: begin
          issue    = 1'b1;
        end
        5'd1: begin
          issue    = 1'b1;
          select_b = B_CURRENT_BETA;
        end
        5'd2: begin
          issue    = 1'b1;
          select_a = A_K10;
        end
        5'd3: begin
          issue       = 1'b1;
          issue_first = 1'b0;
          select_a    = A_K11;
          select_b    = B_CURRENT_BETA;
        end
        5'd4: begin
          issue    = 1'b1;
          select_a = A_K00;
        end
        5'd5: begin
          issue       = 1'b1;
          issue_first = 1'b0;
          select_a    = A_K01;
          select_b    = B_CURRENT_BETA;
        end
        5'd8: begin
          issue    = 1'b1;
          select_a = A_G01;
          select_b = B_EMF_BETA;
        end
        5'd10: begin
          issue       = 1'b1;
          issue_first = 1'b0;
          select_a    = A_G00;
          select_b    = B_EMF_ALPHA;
        end
        5'd11: begin
          issue    = 1'b1;
          select_a = A_G11;
          select_b = B_EMF_BETA;
        end
        5'd12: begin
          issue       = 1'b1;
          issue_first = 1'b0;
          select_a    = A_G10;
          select_b    = B_EMF_ALPHA;
        end
        5'd15: begin
          issue       = 1'b1;
          issue_shift = 1'b1;
          select_a    = A_SATURATION;
          select_b    = B_RAW_ALPHA_HIGH;
        end
        5'd16: begin
          issue       = 1'b1;
          issue_first = 1'b0;
          select_a    = A_SATURATION;
          select_b    = B_RAW_ALPHA_LOW;
        end
        5'd17: begin
          issue       = 1'b1;
          issue_shift = 1'b1;
          select_a    = A_SATURATION;
          select_b    = B_RAW_BETA_HIGH;
        end
        5'd18: begin
          issue       = 1'b1;
          issue_first = 1'b0;
          select_a    = A_SATURATION;
          select_b    = B_RAW_BETA_LOW;
        end
        5'd21: begin
          issue       = 1'b1;
          issue_shift = 1'b1;
          select_a    = A_SLOTTING;
          select_b    = B_SATURATED_ALPHA_HIGH;
        end
        5'd22: begin
          issue       = 1'b1;
          issue_first = 1'b0;
          select_a    = A_SLOTTING;
          select_b    = B_SATURATED_ALPHA_LOW;
        end
        5'd23: begin
          issue       = 1'b1;
          issue_shift = 1'b1;
          select_a    = A_SLOTTING;
          select_b    = B_SATURATED_BETA_HIGH;
        end
        5'd24: begin
          issue       = 1'b1;
          issue_first = 1'b0;
          select_a    = A_SLOTTING;
          select_b    = B_SATURATED_BETA_LOW;
        end
        default: begin
        end
      endcase
    end
  end

  // Select operand A
  always_comb begin
    unique case (select_a)
      A_K00:        next_a = k00;
      A_K01:        next_a = k01;
      A_K10:        next_a = k10;
      A_K11:        next_a = k11;
      A_G00:        next_a = g00;
      A_G01:        next_a = g01;
      A_G10:        next_a = g10;
      A_G11:        next_a = g11;
      A_SATURATION: next_a = saturation_gain;
      A_SLOTTING:   next_a = slotting_gain;
      default:      next_a = rs_h;
    endcase
  end

  // Select operand B
  // A 24-bit factor enters as two products, the high part weighted by 64.
  always_comb begin
    unique case (select_b)
      B_CURRENT_BETA:         next_b = current_beta[23:6];
      B_EMF_ALPHA:            next_b = ope(emf_alpha);
      B_EMF_BETA:             next_b = ope(emf_beta);
      B_RAW_ALPHA_HIGH:       next_b = raw_alpha[23:6];
      B_RAW_ALPHA_LOW:        next_b = {12'd0, raw_alpha[5:0]};
      B_RAW_BETA_HIGH:        next_b = raw_beta[23:6];
      B_RAW_BETA_LOW:         next_b = {12'd0, raw_beta[5:0]};
      B_SATURATED_ALPHA_HIGH: next_b = saturated_alpha[23:6];
      B_SATURATED_ALPHA_LOW:  next_b = {12'd0, saturated_alpha[5:0]};
      B_SATURATED_BETA_HIGH:  next_b = saturated_beta[23:6];
      B_SATURATED_BETA_LOW:   next_b = {12'd0, saturated_beta[5:0]};
      default:                next_b = current_alpha[23:6];
    endcase
  end

  // Register the operands
  always_ff @(posedge clk) begin
    operand_a <= next_a;
    operand_b <= next_b;
  end

  // Track each product through the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 3'd0;
      first  <= 3'd0;
      shift  <= 2'd0;
    end else begin
      issued <= {issued[1:0], issue};
      first  <= {first[1:0], issue_first};
      shift  <= {shift[0], issue_shift};
    end
  end

  // Multiply, first stage
  // The rows are reduced to a sum and a carry word by six levels of full adders, so that no
  // carry ripples in this stage.
  always_ff @(posedge clk) begin
    {product_sum, product_carry} <= multiply_pkg::carry_save(multiply_pkg::partial_rows(operand_a, operand_b));
  end

  // Multiply, second stage, weighting the high part of a 24-bit factor
  assign product_total = $signed(product_sum + product_carry);

  always_ff @(posedge clk) begin
    product <= shift[1] ? (42'(product_total) <<< 6) : 42'(product_total);
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (issued[2]) begin
      accumulator <= first[2] ? 43'(product) : accumulator + 43'(product);
    end
  end

  // Add the volt-seconds a cycle ahead
  // The volt-seconds hold from before start to the next step, and each flux word changes only in
  // its own update slot, so the sum taken a cycle early equals the one in that slot.
  always_ff @(posedge clk) begin
    flux_plus_volts_alpha <= 34'(stator_flux_alpha) + 34'(volt_seconds_alpha);
    flux_plus_volts_beta  <= 34'(stator_flux_beta) + 34'(volt_seconds_beta);
  end

  // Update the stator flux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stator_flux_alpha <= 32'sd0;
      stator_flux_beta  <= 32'sd0;
    end else if (busy && slot == 5'd4) begin
      stator_flux_alpha <= sat32(flux_plus_volts_alpha - 34'(accumulator >>> 12));
    end else if (busy && slot == 5'd5) begin
      stator_flux_beta <= sat32(flux_plus_volts_beta - 34'(accumulator >>> 12));
    end
  end

  // Subtract the rotor flux
  // The rotor flux only changes late in the step, long after these slots.
  always_ff @(posedge clk) begin
    if (busy && slot == 5'd6) begin
      flux_difference_beta <= 34'(stator_flux_beta) - 34'(rotor_flux_beta);
    end
    if (busy && slot == 5'd8) begin
      flux_difference_alpha <= 34'(stator_flux_alpha) - 34'(rotor_flux_alpha);
    end
  end

  // Form the EMF terms
  always_ff @(posedge clk) begin
    if (busy && slot == 5'd7) begin
      emf_beta <= flux_difference_beta + 34'(accumulator >>> 6);
    end
    if (busy && slot == 5'd9) begin
      emf_alpha <= flux_difference_alpha + 34'(accumulator >>> 6);
    end
  end

  // Apply the transient inductance
  always_ff @(posedge clk) begin
    if (busy && slot == 5'd14) begin
      raw_alpha <= sat24(accumulator >>> 4);
    end
    if (busy && slot == 5'd16) begin
      raw_beta <= sat24(accumulator >>> 4);
    end
  end

  // Apply the saturation gain
  always_ff @(posedge clk) begin
    if (busy && slot == 5'd20) begin
      saturated_alpha <= sat24(accumulator >>> 16);
    end
    if (busy && slot == 5'd22) begin
      saturated_beta <= sat24(accumulator >>> 16);
    end
  end

  // Apply the slotting gain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_alpha <= 24'sd0;
      current_beta  <= 24'sd0;
      current_valid <= 1'b0;
    end else begin
      if (busy && slot == 5'd26) begin
        current_alpha <= sat24(accumulator >>> 16);
      end
      if (busy && slot == 5'd28) begin
        current_beta <= sat24(accumulator >>> 16);
      end
      current_valid <= busy && slot == 5'd28;
    end
  end

  // Register the flux magnitudes
  // The magnitudes and their sum take two cycles, because the pair did not fit one at the slow corner.
  always_ff @(posedge clk) begin
    if (busy && slot == 5'd6) begin
      magnitude_alpha <= magnitude(stator_flux_alpha);
      magnitude_beta  <= magnitude(stator_flux_beta);
    end
  end

  // Index the saturation curve by the flux magnitude
  assign magnitude_sum = 33'(magnitude_alpha) + 33'(magnitude_beta);

  // Read the two table gains
  // The slotting word is read at start, the saturation word once both flux axes are new.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slotting_read   <= 1'b0;
      saturation_read <= 1'b0;
    end else begin
      slotting_read   <= start;
      saturation_read <= busy && slot == 5'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slotting_address <= angle[31:24];
    end
    if (busy && slot == 5'd7) begin
      saturation_address <= (magnitude_sum[32:16] > 17'd255) ? 8'd255 : magnitude_sum[23:16];
    end
  end

  // Hold the gains while the RAM words are valid
  always_ff @(posedge clk) begin
    if (busy && slot == 5'd3) begin
      slotting_gain <= slotting_word[17:0];
    end
    if (busy && slot == 5'd10) begin
      saturation_gain <= saturation_word[17:0];
    end
  end

endmodule
