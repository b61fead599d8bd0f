// Coupling and stator buffer

module coupling_buffer
  import bar_group_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        accept,
  input  logic        coupling_valid,
  input  logic [31:0] coupling_data,
  input  logic        stator_valid,
  input  logic [47:0] stator_current,
  input  logic [2:0]  read_bar,
  output logic [31:0] coupling_word,
  output logic [47:0] stator_word,
  output logic [3:0]  coupling_count,
  output logic        stator_ready
);

  logic [31:0] entry [BARS];
  logic        coupling_write;
  logic        stator_write;
  logic        stator_clk;

  assign coupling_write = accept && coupling_valid && (coupling_count < 4'(BARS));
  assign stator_write = accept && stator_valid;

  // Store each coupling word in arrival order
  for (genvar b = 0; b < BARS; b++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (coupling_write && (coupling_count == 4'(b))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= coupling_data;
    end

    assign entry[b] = entry_word;
  end

  // Hold the stator word
  clock_gate u_stator_gate (
    .clk         (clk),
    .enable      (stator_write),
    .test_enable (scan_en),
    .gated_clk   (stator_clk)
  );

  always_ff @(posedge stator_clk) begin
    stator_word <= stator_current;
  end

  // Count the words of this step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coupling_count <= '0;
      stator_ready   <= 1'b0;
    end else if (clear) begin
      coupling_count <= '0;
      stator_ready   <= 1'b0;
    end else begin
      if (coupling_write) begin
        coupling_count <= coupling_count + 4'd1;
      end
      if (stator_write) begin
        stator_ready <= 1'b1;
      end
    end
  end

  assign coupling_word = entry[read_bar];

endmodule
