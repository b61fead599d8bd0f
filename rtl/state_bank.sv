// Segment state banks

module state_bank
  import bar_group_pkg::*;
#(
  parameter int SEGMENTS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [SEGMENTS-1:0] current_rotate,
  input  logic [SEGMENTS-1:0] scratch_rotate,
  // Bit 2 of a segment index is used only above four segments
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]          upper_segment,
  input  logic [2:0]          lower_segment,
  input  logic [2:0]          operand_segment,
  input  logic [2:0]          scratch_write_segment,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]         upper_current,
  output logic [63:0]         lower_current,
  output logic [63:0]         operand_scratch,
  input  logic                current_write,
  input  logic [63:0]         current_write_data,
  input  logic                scratch_write,
  input  logic [63:0]         scratch_write_data,
  output logic [63:0]         base_scratch
);

  localparam int SEGMENT_BITS = (SEGMENTS > 4) ? 3 : 2;

  // A result returns four cycles after its issue, when its bar has moved
  // from position 0 to position 3 of the ring.
  localparam int RESULT_POSITION = BARS - 4;

  logic [63:0] current [BARS][SEGMENTS];
  logic [63:0] scratch [BARS][SEGMENTS];

  // Rotate one ring of bars per segment, the issuing bar at position 0
  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    logic        current_clk;
    logic        scratch_clk;
    logic        current_hit;
    logic        scratch_hit;
    logic [63:0] current_ring [BARS];
    logic [63:0] scratch_ring [BARS];

    assign current_hit = current_write && (lower_segment[SEGMENT_BITS-1:0] == SEGMENT_BITS'(k));
    assign scratch_hit = scratch_write && (scratch_write_segment[SEGMENT_BITS-1:0] == SEGMENT_BITS'(k));

    // Open the gate during reset. A reset that is low from power-up has no falling
    // edge in a two-state simulation, so these registers must also clear on the clock.
    clock_gate u_current_gate (
      .clk         (clk),
      .enable      (current_rotate[k] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    // Update a current as it leaves position 0
    always_ff @(posedge current_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int p = 0; p < BARS; p++) begin
          current_ring[p] <= '0;
        end
      end else begin
        for (int p = 0; p < BARS - 1; p++) begin
          current_ring[p] <= current_ring[p + 1];
        end
        current_ring[BARS - 1] <= current_hit ? current_write_data : current_ring[0];
      end
    end

    clock_gate u_scratch_gate (
      .clk         (clk),
      .enable      (scratch_rotate[k]),
      .test_enable (scan_en),
      .gated_clk   (scratch_clk)
    );

    // Replace a scratch word as it leaves the result position
    always_ff @(posedge scratch_clk) begin
      for (int p = 0; p < BARS - 1; p++) begin
        scratch_ring[p] <= scratch_ring[p + 1];
      end
      scratch_ring[RESULT_POSITION - 1] <= scratch_hit ? scratch_write_data : scratch_ring[RESULT_POSITION];
      scratch_ring[BARS - 1] <= scratch_ring[0];
    end

    for (genvar p = 0; p < BARS; p++) begin : g_position
      assign current[p][k] = current_ring[p];
      assign scratch[p][k] = scratch_ring[p];
    end
  end

  // Read the issuing bar
  assign upper_current = current[0][upper_segment[SEGMENT_BITS-1:0]];
  assign lower_current = current[0][lower_segment[SEGMENT_BITS-1:0]];
  assign operand_scratch = scratch[0][operand_segment[SEGMENT_BITS-1:0]];

  // Read the word that the result replaces
  assign base_scratch = scratch[RESULT_POSITION][scratch_write_segment[SEGMENT_BITS-1:0]];

endmodule
