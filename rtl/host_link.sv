// Host link

module host_link (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_in_valid,
  input  logic [31:0] host_in_data,
  output logic        host_in_ready,
  output logic        host_out_valid,
  output logic [31:0] host_out_data,
  input  logic        host_out_ready,
  output logic        rx_valid,
  output logic [31:0] rx_data,
  input  logic        rx_ready,
  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  output logic        tx_ready,
  output logic        link_active
);

  logic host_active;
  logic main_active;
  logic host_active_at_main;
  logic main_active_at_host;
  logic host_side_enable;
  logic main_side_enable;
  logic flag_rst_n;

  // Raise each side's flag after its reset
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_active <= 1'b0;
    end else begin
      host_active <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_active <= 1'b0;
    end else begin
      main_active <= 1'b1;
    end
  end

  // Cross the flags
  // Either reset clears both copies at once, so that a side stops in the same cycle as the other
  // side enters reset. A flag rises only after its own side's release, so each release still
  // crosses through both stages.
  assign flag_rst_n = host_rst_n && rst_n;

  sync_cell #(.WIDTH(1), .STAGES(2)) u_host_active_sync (
    .clk   (clk),
    .rst_n (flag_rst_n),
    .d     (host_active),
    .q     (host_active_at_main)
  );

  sync_cell #(.WIDTH(1), .STAGES(2)) u_main_active_sync (
    .clk   (host_clk),
    .rst_n (flag_rst_n),
    .d     (main_active),
    .q     (main_active_at_host)
  );

  // Enable a side only while both flags are high
  assign host_side_enable = host_active && main_active_at_host;
  assign main_side_enable = main_active && host_active_at_main;
  assign link_active      = main_side_enable;

  // Host to engine
  host_fifo u_inbound (
    .write_clk    (host_clk),
    .write_rst_n  (host_rst_n),
    .write_enable (host_side_enable),
    .write_valid  (host_in_valid),
    .write_data   (host_in_data),
    .write_ready  (host_in_ready),
    .read_clk     (clk),
    .read_rst_n   (rst_n),
    .read_enable  (main_side_enable),
    .read_valid   (rx_valid),
    .read_data    (rx_data),
    .read_ready   (rx_ready)
  );

  // Engine to host
  host_fifo u_outbound (
    .write_clk    (clk),
    .write_rst_n  (rst_n),
    .write_enable (main_side_enable),
    .write_valid  (tx_valid),
    .write_data   (tx_data),
    .write_ready  (tx_ready),
    .read_clk     (host_clk),
    .read_rst_n   (host_rst_n),
    .read_enable  (host_side_enable),
    .read_valid   (host_out_valid),
    .read_data    (host_out_data),
    .read_ready   (host_out_ready)
  );

endmodule
