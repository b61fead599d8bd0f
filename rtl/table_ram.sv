// Model table RAM

module table_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_write,
  input  logic        bus_read,
  input  logic [7:0]  bus_address,
  input  logic [31:0] bus_write_data,
  output logic [31:0] bus_read_data,
  input  logic        engine_read,
  input  logic [7:0]  engine_address,
  output logic [31:0] engine_read_data
);

  logic        port0_select_n;
  logic        port0_write_n;
  logic [7:0]  port0_address;
  logic [31:0] port0_write_data;
  logic [31:0] port0_dout;
  logic [31:0] port1_dout;

  // Register the parser port next to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_select_n <= 1'b1;
      port0_write_n  <= 1'b1;
    end else begin
      port0_select_n <= !(bus_write || bus_read);
      port0_write_n  <= !bus_write;
    end
  end

  always_ff @(posedge clk) begin
    port0_address    <= bus_address;
    port0_write_data <= bus_write_data;
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (port0_select_n),
    .web0   (port0_write_n),
    .wmask0 (4'b1111),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_dout),
    .clk1   (clk),
    .csb1   (!engine_read),
    .addr1  (engine_address),
    .dout1  (port1_dout)
  );

  // Capture read data on the rising edge
  // The macro drives dout after the falling edge, so these registers have half a period.
  always_ff @(posedge clk) begin
    bus_read_data    <= port0_dout;
    engine_read_data <= port1_dout;
  end

endmodule
