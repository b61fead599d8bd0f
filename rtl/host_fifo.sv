// Asynchronous word FIFO

module host_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        write_ready,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  output logic        read_valid,
  output logic [31:0] read_data,
  input  logic        read_ready
);

  logic [31:0] storage [8];

  logic [2:0] write_address;
  logic [3:0] write_gray;
  logic [3:0] write_gray_synced;
  logic       write_fire;
  logic       full;

  logic [2:0] read_address;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;
  logic       read_fire;
  logic       empty;

  // Write side
  assign full        = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_ready = write_enable && !full;
  assign write_fire  = write_valid && write_ready;

  gray_pointer u_write_pointer (
    .clk     (write_clk),
    .rst_n   (write_rst_n),
    .clear   (!write_enable),
    .advance (write_fire),
    .address (write_address),
    .gray    (write_gray)
  );

  // Store the word
  always_ff @(posedge write_clk) begin
    if (write_fire) begin
      storage[write_address] <= write_data;
    end
  end

  // Read side
  assign empty      = read_gray == write_gray_synced;
  assign read_valid = read_enable && !empty;
  assign read_fire  = read_valid && read_ready;
  assign read_data  = storage[read_address];

  gray_pointer u_read_pointer (
    .clk     (read_clk),
    .rst_n   (read_rst_n),
    .clear   (!read_enable),
    .advance (read_fire),
    .address (read_address),
    .gray    (read_gray)
  );

  // Cross the pointers
  sync_cell #(.WIDTH(4), .STAGES(3)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  sync_cell #(.WIDTH(4), .STAGES(3)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

endmodule
