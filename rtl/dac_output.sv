// DAC word

module dac_output (
  input  logic               clk,
  input  logic               rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [23:0] current_alpha,
  input  logic signed [31:0] speed,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [20:0] phase_b_term,
  input  logic signed [31:0] torque,
  input  logic               issue,
  output logic               dac_valid,
  output logic        [63:0] dac_data
);

  logic signed [21:0] phase_sum;
  logic signed [15:0] phase_b;
  logic signed [15:0] torque_field;

  function automatic logic signed [15:0] sat16(input logic signed [21:0] value);
    if (value[21:15] == 7'h00 || value[21:15] == 7'h7f) begin
      return value[15:0];
    end
    return value[21] ? 16'sh8000 : 16'sh7fff;
  endfunction

  // Subtract half the alpha current from the scaled beta current
  assign phase_sum    = 22'(phase_b_term) - 22'($signed(current_alpha[23:6]));
  assign phase_b      = sat16(phase_sum >>> 3);
  assign torque_field = sat16(22'(torque >>> 10));

  // Issue the word once a step
  // The alpha current and the speed fit 16 bits after their shifts, so they need no clamp.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_valid <= 1'b0;
      dac_data  <= 64'd0;
    end else begin
      dac_valid <= issue;
      if (issue) begin
        dac_data <= {current_alpha[23:8], phase_b, speed[31:16], torque_field};
      end
    end
  end

endmodule
