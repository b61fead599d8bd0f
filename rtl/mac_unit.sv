// Multiply-add unit

module mac_unit (
  input  logic               clk,
  input  logic signed [17:0] factor,
  input  logic signed [17:0] operand,
  input  logic signed [35:0] addend,
  output logic signed [35:0] product,
  output logic signed [36:0] sum
);

  logic signed [17:0] factor_stage;
  logic signed [17:0] operand_stage;
  logic signed [26:0] upper_partial;
  logic signed [27:0] lower_partial;

  // Register the operands
  always_ff @(posedge clk) begin
    factor_stage  <= factor;
    operand_stage <= operand;
  end

  // Multiply by the signed upper and unsigned lower halves
  always_ff @(posedge clk) begin
    upper_partial <= factor_stage * $signed(operand_stage[17:9]);
    lower_partial <= factor_stage * $signed({1'b0, operand_stage[8:0]});
  end

  // Combine the halves
  always_ff @(posedge clk) begin
    product <= {upper_partial, 9'd0} + 36'(lower_partial);
  end

  // Add the partner product
  always_ff @(posedge clk) begin
    sum <= 37'(product) + 37'(addend);
  end

endmodule
