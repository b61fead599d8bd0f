// Mechanical model

module mech_model (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               step_start,
  input  logic               current_valid,
  input  logic               flux_valid,
  input  logic signed [33:0] flux_sum_alpha,
  input  logic signed [33:0] flux_sum_beta,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [23:0] current_alpha,
  input  logic signed [23:0] current_beta,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [17:0] inv_j,
  input  logic signed [17:0] t_load,
  input  logic signed [17:0] friction,
  input  logic signed [17:0] angle_gain,
  input  logic               speed_write,
  input  logic               angle_write,
  input  logic        [31:0] state_data,
  output logic signed [31:0] rotor_flux_alpha,
  output logic signed [31:0] rotor_flux_beta,
  output logic signed [31:0] torque,
  output logic signed [31:0] speed,
  output logic        [31:0] angle,
  output logic signed [20:0] phase_b_term,
  output logic               update_done
);

  logic               busy;
  logic        [3:0]  slot;
  logic signed [17:0] next_a;
  logic signed [17:0] next_b;
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic        [35:0] product_sum;
  logic        [35:0] product_carry;
  logic signed [35:0] product;
  logic signed [35:0] product_held;
  logic        [2:0]  friction_stage;
  logic        [2:0]  phase_stage;
  logic signed [31:0] friction_term;
  logic signed [31:0] net_torque;
  logic signed [31:0] speed_next;

  function automatic logic signed [31:0] sat32(input logic signed [36:0] value);
    if (value[36:31] == 6'b000000 || value[36:31] == 6'b111111) begin
      return value[31:0];
    end
    return value[36] ? 32'sh8000_0000 : 32'sh7fff_ffff;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [17:0] opf(input logic signed [33:0] value);
    if (value[33:27] == 7'h00 || value[33:27] == 7'h7f) begin
      return value[27:10];
    end
    return value[33] ? 18'sh20000 : 18'sh1ffff;
  endfunction

  function automatic logic signed [17:0] opn(input logic signed [31:0] value);
    if (value[31:25] == 7'h00 || value[31:25] == 7'h7f) begin
      return value[25:8];
    end
    return value[31] ? 18'sh20000 : 18'sh1ffff;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Count the update slots from the flux sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= 4'd0;
    end else if (flux_valid) begin
      busy <= 1'b1;
      slot <= 4'd1;
    end else if (busy) begin
      busy <= slot != 4'd11;
      slot <= slot + 4'd1;
    end
  end

  // Form the net torque and the next speed
  assign net_torque = sat32(37'(torque) - 37'($signed({t_load, 8'd0})) - 37'(friction_term));
  assign speed_next = sat32(37'(speed) + 37'(product >>> 20));

  // Select the operands of each product
  // The friction product uses the speed of the running step and is issued at its start. The
  // first torque product takes opf of the unclamped flux sum, which equals opf of the stored value.
  always_comb begin
    next_a = friction;
    next_b = speed[31:14];
    if (flux_valid) begin
      next_a = opf(flux_sum_alpha);
      next_b = current_beta[23:6];
    end else if (busy && slot == 4'd1) begin
      next_a = opf(34'(rotor_flux_beta));
      next_b = current_alpha[23:6];
    end else if (busy && slot == 4'd5) begin
      next_a = inv_j;
      next_b = opn(net_torque);
    end else if (busy && slot == 4'd8) begin
      next_a = angle_gain;
      next_b = speed_next[31:14];
    end else if (current_valid) begin
      next_a = 18'sd56756;
      next_b = current_beta[23:6];
    end
  end

  // Register the operands
  always_ff @(posedge clk) begin
    operand_a <= next_a;
    operand_b <= next_b;
  end

  // Multiply, first stage
  // The rows are reduced to a sum and a carry word by six levels of full adders, so that no
  // carry ripples in this stage.
  always_ff @(posedge clk) begin
    {product_sum, product_carry} <= multiply_pkg::carry_save(multiply_pkg::partial_rows(operand_a, operand_b));
  end

  // Multiply, second stage
  always_ff @(posedge clk) begin
    product      <= $signed(product_sum + product_carry);
    product_held <= product;
  end

  // Take the friction and DAC products three cycles after their issue
  // The DAC product (sqrt(3)/2 times the beta current) uses the multiplier while it waits for
  // the flux. Its 15 low bits never reach the DAC word, because the alpha term is a multiple of 2^15.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      friction_stage <= 3'd0;
      phase_stage    <= 3'd0;
    end else begin
      friction_stage <= {friction_stage[1:0], step_start};
      phase_stage    <= {phase_stage[1:0], current_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (friction_stage[2]) begin
      friction_term <= 32'(product >>> 12);
    end
    if (phase_stage[2]) begin
      phase_b_term <= 21'(product >>> 15);
    end
  end

  // Store the rotor flux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotor_flux_alpha <= 32'sd0;
      rotor_flux_beta  <= 32'sd0;
    end else if (flux_valid) begin
      rotor_flux_alpha <= sat32(37'(flux_sum_alpha));
      rotor_flux_beta  <= sat32(37'(flux_sum_beta));
    end
  end

  // Update torque, speed and angle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      torque <= 32'sd0;
      speed  <= 32'sd0;
      angle  <= 32'd0;
    end else begin
      if (busy && slot == 4'd4) begin
        torque <= sat32((37'(product_held) - 37'(product)) >>> 4);
      end
      if (busy && slot == 4'd8) begin
        speed <= speed_next;
      end else if (speed_write) begin
        speed <= state_data;
      end
      if (busy && slot == 4'd11) begin
        angle <= angle + 32'(product >>> 8);
      end else if (angle_write) begin
        angle <= state_data;
      end
    end
  end

  assign update_done = busy && slot == 4'd11;

endmodule
