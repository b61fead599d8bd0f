// Coupling words per step

module coupling_stream_check (
  input logic        clk,
  input logic        rst_n,
  input logic        step_start,
  input logic [15:0] angle_upper,
  input logic [31:0] read_data
);

  localparam int WORDS = 7;
  localparam int SPACING = 21;

  logic        first;
  logic        read_enable;
  logic [8:0]  read_address;
  logic        coupling_valid;
  logic [31:0] coupling_data;
  logic        started;
  logic [5:0]  since_start;
  logic [3:0]  words;

  formal_clock u_clock (
    .clk   (clk),
    .first (first)
  );

`ifdef STREAM_MUTANT
  coupling_interp_mutant u_interp (
`else
  coupling_interp u_interp (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .step_start     (step_start),
    .angle_upper    (angle_upper),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .coupling_valid (coupling_valid),
    .coupling_data  (coupling_data)
  );

  // Count the cycles and the words since the last step start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      since_start <= '0;
      words       <= '0;
    end else if (step_start) begin
      started     <= 1'b1;
      since_start <= '0;
      words       <= '0;
    end else begin
      if (since_start != 6'(SPACING)) begin
        since_start <= since_start + 6'd1;
      end
      if (coupling_valid && (words != 4'hf)) begin
        words <= words + 4'd1;
      end
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end

    // The sequencer starts a step only after the previous one has ended
    assume (!(step_start && started && (since_start != 6'(SPACING))));

    // No word before the first step start
    assert (started || !coupling_valid);

    // At most seven words a step, and all seven by the spacing
    assert (words <= 4'(WORDS));
    assert (!started || (since_start != 6'(SPACING)) || (words == 4'(WORDS)));
  end

endmodule
