// Gray-coded FIFO pointer

module gray_pointer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       advance,
  output logic [2:0] address,
  output logic [3:0] gray
);

  logic [3:0] binary;
  logic [3:0] binary_next;

  assign binary_next = binary + {3'b000, advance};

  // Register both codes so the crossing sees flop outputs only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      binary <= '0;
      gray   <= '0;
    end else if (clear) begin
      binary <= '0;
      gray   <= '0;
    end else begin
      binary <= binary_next;
      gray   <= binary_next ^ (binary_next >> 1);
    end
  end

  assign address = binary[2:0];

endmodule
