// Formal clock and first step

module formal_clock (
  input  wire clk,
  output wire first
);

  reg first_step = 1'b1;
  reg clk_last;

  always @($global_clock) begin
    first_step <= 1'b0;
    clk_last   <= clk;
  end

  // Toggle the clock at every solver step
  always @* begin
    if (!first_step) begin
      assume (clk != clk_last);
    end
  end

  assign first = first_step;

endmodule
