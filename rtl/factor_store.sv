// Factor store

module factor_store #(
  parameter int SEGMENTS = 4
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [17:0] write_data,
  input  logic [4:0]  read_block,
  output logic [17:0] block_word [4]
);

  localparam int WORDS = 16 * SEGMENTS + 4;

  logic [17:0] word [WORDS];

  // Keep only the words that a sweep reads
  // A_k and NU_k of the air-gap segment and NL_0 are zero by definition and
  // never issued, so their addresses hold no flops and writes to them are dropped.
  for (genvar a = 0; a < WORDS; a++) begin : g_word
    localparam int SEGMENT = a / 16;
    localparam int KIND = (a % 16) / 4;
    localparam bit IN_LADDER = (a < 16 * SEGMENTS);
    localparam bit IN_DRIVE = (a >= 16 * SEGMENTS) && (a < 16 * SEGMENTS + 2);
    localparam bit STORED = IN_DRIVE
                         || (IN_LADDER && (KIND == 0))
                         || (IN_LADDER && (KIND == 1) && (SEGMENT < SEGMENTS - 1))
                         || (IN_LADDER && (KIND == 2) && (SEGMENT > 0))
                         || (IN_LADDER && (KIND == 3) && (SEGMENT < SEGMENTS - 1));

    if (STORED) begin : g_stored
      logic        word_clk;
      logic [17:0] stored_word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable && (write_address == 7'(a))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored_word <= write_data;
      end

      assign word[a] = stored_word;
    end else begin : g_zero
      assign word[a] = '0;
    end
  end

  // Read one 2x2 block, row by row
  for (genvar i = 0; i < 4; i++) begin : g_read
    assign block_word[i] = word[{read_block, 2'(i)}];
  end

endmodule
