// Stator model miter

module magnitude_alpha_miter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [31:0] volt_seconds_alpha,
  input  logic signed [31:0] volt_seconds_beta,
  input  logic signed [31:0] rotor_flux_alpha,
  input  logic signed [31:0] rotor_flux_beta,
  input  logic        [31:0] angle,
  input  logic signed [17:0] rs_h,
  input  logic signed [17:0] k00,
  input  logic signed [17:0] k01,
  input  logic signed [17:0] k10,
  input  logic signed [17:0] k11,
  input  logic signed [17:0] g00,
  input  logic signed [17:0] g01,
  input  logic signed [17:0] g10,
  input  logic signed [17:0] g11,
  input  logic        [31:0] saturation_word,
  input  logic        [31:0] slotting_word
);

  logic               saturation_read [2];
  logic        [7:0]  saturation_address [2];
  logic               slotting_read [2];
  logic        [7:0]  slotting_address [2];
  logic               current_valid [2];
  logic signed [23:0] current_alpha [2];
  logic signed [23:0] current_beta [2];
  logic signed [31:0] stator_flux_alpha [2];
  logic signed [31:0] stator_flux_beta [2];

  // Both copies read the same table words. This is sound because their table
  // addresses and read strobes are asserted equal below.
  stator_model original (
    .clk, .rst_n, .start, .volt_seconds_alpha, .volt_seconds_beta, .rotor_flux_alpha,
    .rotor_flux_beta, .angle, .rs_h, .k00, .k01, .k10, .k11, .g00, .g01, .g10, .g11,
    .saturation_read    (saturation_read[0]),
    .saturation_address (saturation_address[0]),
    .saturation_word,
    .slotting_read      (slotting_read[0]),
    .slotting_address   (slotting_address[0]),
    .slotting_word,
    .current_valid      (current_valid[0]),
    .current_alpha      (current_alpha[0]),
    .current_beta       (current_beta[0]),
    .stator_flux_alpha  (stator_flux_alpha[0]),
    .stator_flux_beta   (stator_flux_beta[0])
  );

  stator_model_mutant mutant (
    .clk, .rst_n, .start, .volt_seconds_alpha, .volt_seconds_beta, .rotor_flux_alpha,
    .rotor_flux_beta, .angle, .rs_h, .k00, .k01, .k10, .k11, .g00, .g01, .g10, .g11,
    .saturation_read    (saturation_read[1]),
    .saturation_address (saturation_address[1]),
    .saturation_word,
    .slotting_read      (slotting_read[1]),
    .slotting_address   (slotting_address[1]),
    .slotting_word,
    .current_valid      (current_valid[1]),
    .current_alpha      (current_alpha[1]),
    .current_beta       (current_beta[1]),
    .stator_flux_alpha  (stator_flux_alpha[1]),
    .stator_flux_beta   (stator_flux_beta[1])
  );

  // Start both copies in one arbitrary state, under reset
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
      assume (original.busy == mutant.busy);
      assume (original.slot == mutant.slot);
      assume (original.operand_a == mutant.operand_a);
      assume (original.operand_b == mutant.operand_b);
      assume (original.issued == mutant.issued);
      assume (original.first == mutant.first);
      assume (original.shift == mutant.shift);
      assume (original.product_sum == mutant.product_sum);
      assume (original.product_carry == mutant.product_carry);
      assume (original.product == mutant.product);
      assume (original.accumulator == mutant.accumulator);
      assume (original.flux_plus_volts_alpha == mutant.flux_plus_volts_alpha);
      assume (original.flux_plus_volts_beta == mutant.flux_plus_volts_beta);
      assume (original.stator_flux_alpha == mutant.stator_flux_alpha);
      assume (original.stator_flux_beta == mutant.stator_flux_beta);
      assume (original.flux_difference_alpha == mutant.flux_difference_alpha);
      assume (original.flux_difference_beta == mutant.flux_difference_beta);
      assume (original.emf_alpha == mutant.emf_alpha);
      assume (original.emf_beta == mutant.emf_beta);
      assume (original.raw_alpha == mutant.raw_alpha);
      assume (original.raw_beta == mutant.raw_beta);
      assume (original.saturated_alpha == mutant.saturated_alpha);
      assume (original.saturated_beta == mutant.saturated_beta);
      assume (original.current_alpha == mutant.current_alpha);
      assume (original.current_beta == mutant.current_beta);
      assume (original.current_valid == mutant.current_valid);
      assume (original.magnitude_alpha == mutant.magnitude_alpha);
      assume (original.magnitude_beta == mutant.magnitude_beta);
      assume (original.slotting_read == mutant.slotting_read);
      assume (original.saturation_read == mutant.saturation_read);
      assume (original.slotting_address == mutant.slotting_address);
      assume (original.saturation_address == mutant.saturation_address);
      assume (original.slotting_gain == mutant.slotting_gain);
      assume (original.saturation_gain == mutant.saturation_gain);
    end
  end

  // Hold the cut multiplier outputs equal
  // The script cuts product_sum and product_carry of both copies to free values, so that no
  // solver has to match two 18 x 18 multipliers. Holding them equal is sound because each is
  // a function of the operands of the cycle before, which are asserted equal below.
  always_comb begin
    assume (original.product_sum == mutant.product_sum);
    assume (original.product_carry == mutant.product_carry);
  end

  // Compare every output in every cycle
  always_comb begin
    assert (saturation_read[0] == saturation_read[1]);
    assert (saturation_address[0] == saturation_address[1]);
    assert (slotting_read[0] == slotting_read[1]);
    assert (slotting_address[0] == slotting_address[1]);
    assert (current_valid[0] == current_valid[1]);
    assert (current_alpha[0] == current_alpha[1]);
    assert (current_beta[0] == current_beta[1]);
    assert (stator_flux_alpha[0] == stator_flux_alpha[1]);
    assert (stator_flux_beta[0] == stator_flux_beta[1]);
  end

  // Hold every other register equal, and magnitude_alpha wherever it is read
  // The mutant's alpha magnitude is loaded in slot 5 and held through slot 6, so in slot 6 it
  // already equals the magnitude of the current alpha flux, which slot 5 leaves unchanged.
  function automatic logic [31:0] magnitude(input logic signed [31:0] value);
    if (value == 32'sh8000_0000) begin
      return 32'h7fff_ffff;
    end
    return value[31] ? 32'(-value) : value;
  endfunction

  always_comb begin
    if (!initial_cycle) begin
      assert (original.busy == mutant.busy);
      assert (original.slot == mutant.slot);
      assert (original.operand_a == mutant.operand_a);
      assert (original.operand_b == mutant.operand_b);
      assert (original.issued == mutant.issued);
      assert (original.first == mutant.first);
      assert (original.shift == mutant.shift);
      assert (original.product_sum == mutant.product_sum);
      assert (original.product_carry == mutant.product_carry);
      assert (original.product == mutant.product);
      assert (original.accumulator == mutant.accumulator);
      assert (original.flux_plus_volts_alpha == mutant.flux_plus_volts_alpha);
      assert (original.flux_plus_volts_beta == mutant.flux_plus_volts_beta);
      assert (original.stator_flux_alpha == mutant.stator_flux_alpha);
      assert (original.stator_flux_beta == mutant.stator_flux_beta);
      assert (original.flux_difference_alpha == mutant.flux_difference_alpha);
      assert (original.flux_difference_beta == mutant.flux_difference_beta);
      assert (original.emf_alpha == mutant.emf_alpha);
      assert (original.emf_beta == mutant.emf_beta);
      assert (original.raw_alpha == mutant.raw_alpha);
      assert (original.raw_beta == mutant.raw_beta);
      assert (original.saturated_alpha == mutant.saturated_alpha);
      assert (original.saturated_beta == mutant.saturated_beta);
      assert (original.current_alpha == mutant.current_alpha);
      assert (original.current_beta == mutant.current_beta);
      assert (original.current_valid == mutant.current_valid);
      assert (original.magnitude_beta == mutant.magnitude_beta);
      assert (original.slotting_read == mutant.slotting_read);
      assert (original.saturation_read == mutant.saturation_read);
      assert (original.slotting_address == mutant.slotting_address);
      assert (original.saturation_address == mutant.saturation_address);
      assert (original.slotting_gain == mutant.slotting_gain);
      assert (original.saturation_gain == mutant.saturation_gain);
      if (original.busy && original.slot == 5'd6) begin
        assert (mutant.magnitude_alpha == magnitude(mutant.stator_flux_alpha));
      end
      if (original.busy && original.slot == 5'd7) begin
        assert (original.magnitude_alpha == mutant.magnitude_alpha);
      end
    end
  end

endmodule
