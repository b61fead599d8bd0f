// Mechanical model miter

module torque_clamp_miter #(
  parameter logic signed [35:0] LOWEST  = -36'sd17179738112,
  parameter logic signed [35:0] HIGHEST = 36'sd17179869184
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               step_start,
  input  logic               current_valid,
  input  logic               flux_valid,
  input  logic signed [33:0] flux_sum_alpha,
  input  logic signed [33:0] flux_sum_beta,
  input  logic signed [23:0] current_alpha,
  input  logic signed [23:0] current_beta,
  input  logic signed [17:0] inv_j,
  input  logic signed [17:0] t_load,
  input  logic signed [17:0] friction,
  input  logic signed [17:0] angle_gain,
  input  logic               speed_write,
  input  logic               angle_write,
  input  logic        [31:0] state_data
);

  logic signed [31:0] rotor_flux_alpha [2];
  logic signed [31:0] rotor_flux_beta [2];
  logic signed [31:0] torque [2];
  logic signed [31:0] speed [2];
  logic        [31:0] angle [2];
  logic signed [20:0] phase_b_term [2];
  logic               update_done [2];

  mech_model original (
    .clk, .rst_n, .step_start, .current_valid, .flux_valid, .flux_sum_alpha, .flux_sum_beta,
    .current_alpha, .current_beta, .inv_j, .t_load, .friction, .angle_gain, .speed_write,
    .angle_write, .state_data,
    .rotor_flux_alpha (rotor_flux_alpha[0]),
    .rotor_flux_beta  (rotor_flux_beta[0]),
    .torque           (torque[0]),
    .speed            (speed[0]),
    .angle            (angle[0]),
    .phase_b_term     (phase_b_term[0]),
    .update_done      (update_done[0])
  );

  mech_model_mutant mutant (
    .clk, .rst_n, .step_start, .current_valid, .flux_valid, .flux_sum_alpha, .flux_sum_beta,
    .current_alpha, .current_beta, .inv_j, .t_load, .friction, .angle_gain, .speed_write,
    .angle_write, .state_data,
    .rotor_flux_alpha (rotor_flux_alpha[1]),
    .rotor_flux_beta  (rotor_flux_beta[1]),
    .torque           (torque[1]),
    .speed            (speed[1]),
    .angle            (angle[1]),
    .phase_b_term     (phase_b_term[1]),
    .update_done      (update_done[1])
  );

  // Count the first three cycles
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  // Start both copies in one arbitrary state, under reset
  always_comb begin
    if (age == 2'd0) begin
      assume (!rst_n);
      assume (original.busy == mutant.busy);
      assume (original.slot == mutant.slot);
      assume (original.operand_a == mutant.operand_a);
      assume (original.operand_b == mutant.operand_b);
      assume (original.product_sum == mutant.product_sum);
      assume (original.product_carry == mutant.product_carry);
      assume (original.product == mutant.product);
      assume (original.product_held == mutant.product_held);
      assume (original.friction_stage == mutant.friction_stage);
      assume (original.phase_stage == mutant.phase_stage);
      assume (original.friction_term == mutant.friction_term);
      assume (original.phase_b_term == mutant.phase_b_term);
      assume (original.rotor_flux_alpha == mutant.rotor_flux_alpha);
      assume (original.rotor_flux_beta == mutant.rotor_flux_beta);
      assume (original.torque == mutant.torque);
      assume (original.speed == mutant.speed);
      assume (original.angle == mutant.angle);
    end
  end

  // Hold the cut multiplier outputs equal and within range
  // The script cuts product_sum and product_carry of both copies to free values. From the second
  // cycle on, each pair is the carry-save product of the operands of the cycle before, so it is
  // held equal in both copies, because the operands are asserted equal, and within the range
  // -(2^34 - 2^17) to 2^34, which the multiplier range proof shows for any operands.
  always_comb begin
    assume (original.product_sum == mutant.product_sum);
    assume (original.product_carry == mutant.product_carry);
    if (age != 2'd0) begin
      assume ($signed(original.product_sum + original.product_carry) >= LOWEST);
      assume ($signed(original.product_sum + original.product_carry) <= HIGHEST);
    end
  end

  // Compare every output in every cycle
  always_comb begin
    assert (rotor_flux_alpha[0] == rotor_flux_alpha[1]);
    assert (rotor_flux_beta[0] == rotor_flux_beta[1]);
    assert (torque[0] == torque[1]);
    assert (speed[0] == speed[1]);
    assert (angle[0] == angle[1]);
    assert (phase_b_term[0] == phase_b_term[1]);
    assert (update_done[0] == update_done[1]);
  end

  // Hold every register equal, and both products within range once the clamp can be reached
  // The torque is loaded in slot 4 at the earliest five cycles after the start, when both
  // products come from multiplied operands.
  always_comb begin
    if (age != 2'd0) begin
      assert (original.busy == mutant.busy);
      assert (original.slot == mutant.slot);
      assert (original.operand_a == mutant.operand_a);
      assert (original.operand_b == mutant.operand_b);
      assert (original.product_sum == mutant.product_sum);
      assert (original.product_carry == mutant.product_carry);
      assert (original.product == mutant.product);
      assert (original.product_held == mutant.product_held);
      assert (original.friction_stage == mutant.friction_stage);
      assert (original.phase_stage == mutant.phase_stage);
      assert (original.friction_term == mutant.friction_term);
      assert (original.phase_b_term == mutant.phase_b_term);
      assert (original.rotor_flux_alpha == mutant.rotor_flux_alpha);
      assert (original.rotor_flux_beta == mutant.rotor_flux_beta);
      assert (original.torque == mutant.torque);
      assert (original.speed == mutant.speed);
      assert (original.angle == mutant.angle);
      if (original.busy) begin
        assert (age >= 2'd2);
      end
      if (original.busy && original.slot >= 4'd2) begin
        assert (age == 2'd3);
      end
    end
    if (age >= 2'd2) begin
      assert ((original.product >= LOWEST) && (original.product <= HIGHEST));
    end
    if (age == 2'd3) begin
      assert ((original.product_held >= LOWEST) && (original.product_held <= HIGHEST));
    end
  end

endmodule
