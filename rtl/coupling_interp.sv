// Coupling interpolation

module coupling_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_start,
  input  logic [15:0] angle_upper,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic        coupling_valid,
  output logic [31:0] coupling_data
);

  logic        [3:0]  read_index;
  logic        [3:0]  next_index;
  logic        [5:0]  angle_index;
  logic        [9:0]  fraction;
  logic        [5:0]  track;
  logic signed [15:0] lower_alpha;
  logic signed [15:0] lower_beta;
  logic signed [16:0] difference_beta;
  logic signed [15:0] base_beta;
  logic signed [16:0] operand;
  logic signed [15:0] operand_base;
  logic signed [21:0] partial_high;
  logic signed [21:0] partial_low;
  logic signed [15:0] partial_base;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [26:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] result;
  logic signed [15:0] result_alpha;

  assign angle_index = angle_upper[15:10];
  assign next_index  = read_index + 4'd1;

  // Step through the fourteen reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_index  <= 4'd0;
    end else if (step_start) begin
      read_enable <= 1'b1;
      read_index  <= 4'd0;
    end else if (read_enable) begin
      read_enable <= read_index != 4'd13;
      read_index  <= next_index;
    end
  end

  // Address the lower and upper word of each bar
  // The upper angle index wraps inside the bar, never into the next bar's words.
  always_ff @(posedge clk) begin
    if (step_start) begin
      read_address <= {3'd0, angle_index};
    end else if (read_enable) begin
      read_address <= {next_index[3:1], next_index[0] ? angle_index + 6'd1 : angle_index};
    end
  end

  // Follow each bar from its lower read to the output
  // Bit 1 marks the lower word at the RAM output and bit 2 the upper word. Bits 3 and 4 mark
  // the alpha and beta differences entering the multiplier, bit 5 the finished word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track          <= 6'd0;
      coupling_valid <= 1'b0;
    end else begin
      track          <= {track[4:0], read_enable && !read_index[0]};
      coupling_valid <= track[5];
    end
  end

  // Hold the lower word
  always_ff @(posedge clk) begin
    if (track[1]) begin
      lower_alpha <= read_data[31:16];
      lower_beta  <= read_data[15:0];
    end
  end

  // Take the differences to the upper word
  // The alpha difference goes straight into the multiplier operand and the beta difference
  // follows a cycle later, so that no select stands in front of the multiplier.
  always_ff @(posedge clk) begin
    if (track[2]) begin
      operand         <= 17'($signed(read_data[31:16])) - 17'(lower_alpha);
      operand_base    <= lower_alpha;
      difference_beta <= 17'($signed(read_data[15:0])) - 17'(lower_beta);
      base_beta       <= lower_beta;
    end else if (track[3]) begin
      operand      <= difference_beta;
      operand_base <= base_beta;
    end
  end

  // Hold the angle fraction
  // The angle arrives from the mechanical model across the spine, so it is registered here before
  // the multiplier. It only changes at the end of a step or while the engine is idle, long before
  // the next multiply.
  always_ff @(posedge clk) begin
    fraction <= angle_upper[9:0];
  end

  // Multiply by the angle fraction, first stage
  always_ff @(posedge clk) begin
    partial_high <= operand * 22'($signed({1'b0, fraction[9:5]}));
    partial_low  <= operand * 22'($signed({1'b0, fraction[4:0]}));
    partial_base <= operand_base;
  end

  // Add the scaled difference to the lower word
  // The lower word enters at bit 10 of the same sum, so that one carry chain forms the result.
  // The result lies between the two words, so it always fits 16 bits.
  assign scaled = (27'(partial_high) <<< 5) + 27'(partial_low) + (27'(partial_base) <<< 10);
  assign result = scaled[25:10];

  always_ff @(posedge clk) begin
    if (track[4]) begin
      result_alpha <= result;
    end
    if (track[5]) begin
      coupling_data <= {result_alpha, result};
    end
  end

endmodule
