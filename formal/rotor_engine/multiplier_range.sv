// Carry-save multiplier range

module multiplier_range #(
  parameter logic signed [35:0] LOWEST  = -36'sd17179738112,
  parameter logic signed [35:0] HIGHEST = 36'sd17179869184
) (
  input  logic signed [17:0] a,
  input  logic        [17:0] b
);

  logic        [35:0] product_sum;
  logic        [35:0] product_carry;
  logic signed [35:0] product;

  // Multiply as the mechanical model does
  always_comb begin
    {product_sum, product_carry} = multiply_pkg::carry_save(multiply_pkg::partial_rows(a, b));
    product = $signed(product_sum + product_carry);
  end

  // Keep the product within -(2^34 - 2^17) to 2^34
  always_comb begin
    assert ((product >= LOWEST) && (product <= HIGHEST));
  end

endmodule
