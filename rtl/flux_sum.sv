// Flux sum stage

module flux_sum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               upstream_valid,
  input  logic signed [33:0] upstream_alpha,
  input  logic signed [33:0] upstream_beta,
  input  logic               flux_valid,
  input  logic        [63:0] flux_data,
  output logic               sum_valid,
  output logic signed [33:0] sum_alpha,
  output logic signed [33:0] sum_beta
);

  logic have_upstream;
  logic have_flux;
  logic fire;

  // Wait for both the partition flux and the sum from upstream
  // Both inputs hold their values until the next pulse, so only the pulses are stored.
  assign fire = (have_upstream || upstream_valid) && (have_flux || flux_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_upstream <= 1'b0;
      have_flux     <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      have_upstream <= (have_upstream || upstream_valid) && !fire;
      have_flux     <= (have_flux || flux_valid) && !fire;
      sum_valid     <= fire;
    end
  end

  // Add the partition flux exactly
  always_ff @(posedge clk) begin
    if (fire) begin
      sum_alpha <= upstream_alpha + 34'($signed(flux_data[63:32]));
      sum_beta  <= upstream_beta + 34'($signed(flux_data[31:0]));
    end
  end

endmodule
