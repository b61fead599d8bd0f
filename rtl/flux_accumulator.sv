// Flux accumulator

module flux_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               accumulate,
  input  logic               first,
  input  logic               last,
  input  logic signed [35:0] alpha_product,
  input  logic signed [35:0] beta_product,
  output logic               step_done,
  output logic               flux_valid,
  output logic [63:0]        flux_data
);

  logic signed [35:0] alpha_total;
  logic signed [35:0] beta_total;
  logic signed [35:0] alpha_sum;
  logic signed [35:0] beta_sum;

  // Add this bar to the running sums
  assign alpha_sum = (first ? 36'sd0 : alpha_total) + alpha_product;
  assign beta_sum = (first ? 36'sd0 : beta_total) + beta_product;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      alpha_total <= alpha_sum;
      beta_total  <= beta_sum;
    end
  end

  assign step_done = accumulate && last;

  // Publish the flux after the last bar
  // Seven products of 16 by 18 bits stay below 2^35, so the shifted sum
  // always fits 32 bits and the saturation of psi never engages.
  always_ff @(posedge clk) begin
    if (step_done) begin
      flux_data <= {alpha_sum[35:4], beta_sum[35:4]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flux_valid <= 1'b0;
    end else begin
      flux_valid <= step_done;
    end
  end

endmodule
