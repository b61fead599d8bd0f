// Volt-second conversion

module volt_seconds (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               counts_valid,
  input  logic [47:0]        on_counts,
  input  logic signed [17:0] gain_alpha,
  input  logic signed [17:0] gain_beta,
  output logic               valid,
  output logic signed [31:0] alpha,
  output logic signed [31:0] beta
);

  logic        [15:0] on_a;
  logic        [15:0] on_b;
  logic        [15:0] on_c;
  logic signed [19:0] sum_alpha;
  logic signed [17:0] drive_beta;
  logic        [3:0]  stage;
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic        [35:0] product_sum;
  logic        [35:0] product_carry;
  logic signed [35:0] product;

  function automatic logic signed [17:0] sat18(input logic signed [19:0] value);
    if (value[19:17] == 3'b000 || value[19:17] == 3'b111) begin
      return value[17:0];
    end
    return value[19] ? 18'sh20000 : 18'sh1ffff;
  endfunction

  assign on_a = on_counts[15:0];
  assign on_b = on_counts[31:16];
  assign on_c = on_counts[47:32];

  // Form the phase differences
  // W cancels from both differences (2 v_a - v_b - v_c = 4 on_a - 2 on_b - 2 on_c), and
  // 2 on_b - 2 on_c always fits in 18 bits, so only the alpha sum needs a clamp.
  assign sum_alpha = $signed({2'b00, on_a, 2'b00}) - $signed({3'b000, on_b, 1'b0})
                   - $signed({3'b000, on_c, 1'b0});

  assign drive_beta = $signed({1'b0, on_b, 1'b0}) - $signed({1'b0, on_c, 1'b0});

  // Track the two products through the multiplier
  // Bits 2 and 3 mark the cycles that hold the alpha and beta products.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 4'd0;
      valid <= 1'b0;
    end else begin
      stage <= {stage[2:0], counts_valid};
      valid <= stage[3];
    end
  end

  // Select gain and drive per axis
  always_ff @(posedge clk) begin
    operand_a <= counts_valid ? gain_alpha : gain_beta;
    operand_b <= counts_valid ? sat18(sum_alpha) : drive_beta;
  end

  // Multiply, first stage
  // The rows are reduced to a sum and a carry word by six levels of full adders, so that no
  // carry ripples in this stage.
  always_ff @(posedge clk) begin
    {product_sum, product_carry} <= multiply_pkg::carry_save(multiply_pkg::partial_rows(operand_a, operand_b));
  end

  // Multiply, second stage
  always_ff @(posedge clk) begin
    product <= $signed(product_sum + product_carry);
  end

  // Scale to the flux format
  always_ff @(posedge clk) begin
    if (stage[2]) begin
      alpha <= 32'(product >>> 8);
    end
    if (stage[3]) begin
      beta <= 32'(product >>> 8);
    end
  end

endmodule
