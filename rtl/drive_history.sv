// Drive history per bar

module drive_history
  import bar_group_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               link_write,
  input  logic signed [34:0] upper_sum,
  input  logic signed [36:0] lower_sum,
  input  logic               drive_advance,
  output logic signed [17:0] drive_operand
);

  logic signed [40:0] linkage;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [41:0] drive;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [24:0] drive_scaled;
  logic signed [17:0] drive_term;
  logic signed [40:0] previous [BARS];
  logic signed [17:0] queue [BARS];
  logic               previous_clk;
  logic               queue_clk;

  // Join the partial products of the linkage
  assign linkage = 41'({upper_sum, 6'd0}) + 41'(lower_sum);

  // Form the drive term against the previous linkage
  assign drive = 42'(linkage) - 42'(previous[0]);
  assign drive_scaled = drive[41:17];
  assign drive_term = (drive_scaled[24:17] == {8{drive_scaled[17]}})
                    ? drive_scaled[17:0]
                    : {drive_scaled[24], {17{~drive_scaled[24]}}};

  // Rotate the previous linkage, bar 0 at the head
  // Open the gate during reset. A reset that is low from power-up has no falling
  // edge in a two-state simulation, so these registers must also clear on the clock.
  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (link_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BARS; b++) begin
        previous[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BARS - 1; b++) begin
        previous[b] <= previous[b + 1];
      end
      previous[BARS - 1] <= linkage;
    end
  end

  // Queue the drive terms until the air-gap history
  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (link_write || drive_advance),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int b = 0; b < BARS - 1; b++) begin
      queue[b] <= queue[b + 1];
    end
    queue[BARS - 1] <= drive_term;
  end

  assign drive_operand = queue[0];

endmodule
