// Configuration packet parser

module config_parser #(
  parameter int SEGMENTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        rx_ready,
  output logic        tx_valid,
  output logic [31:0] tx_data,
  input  logic        tx_ready,
  input  logic        link_active,
  output logic        cmd_run,
  output logic        cmd_stop,
  input  logic        running,
  input  logic        idle,
  input  logic        step_start_next,
  input  logic        overrun,
  input  logic [7:0]  step_cycles_last,
  input  logic [7:0]  step_cycles_max,
  input  logic [31:0] step_count,
  output logic        bus_wr_valid,
  output logic        bus_rd_valid,
  output logic [1:0]  bus_space,
  output logic [3:0]  bus_target,
  output logic [8:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_rd_ack,
  input  logic [31:0] bus_rdata,
  output logic [17:0] param_rs_h,
  output logic [17:0] param_k00,
  output logic [17:0] param_k01,
  output logic [17:0] param_k10,
  output logic [17:0] param_k11,
  output logic [17:0] param_g00,
  output logic [17:0] param_g01,
  output logic [17:0] param_g10,
  output logic [17:0] param_g11,
  output logic [17:0] param_va,
  output logic [17:0] param_vb,
  output logic [17:0] param_inv_j,
  output logic [17:0] param_t_load,
  output logic [17:0] param_friction,
  output logic [17:0] param_angle_gain,
  output logic [14:0] param_gate_range,
  output logic [7:0]  param_step_period,
  output logic        param_pending
);

  localparam logic [7:0] REQUEST_SYNC = 8'hA5;
  localparam logic [7:0] REPLY_SYNC   = 8'h5A;

  localparam logic [3:0] TYPE_WRITE_TABLE   = 4'h1;
  localparam logic [3:0] TYPE_WRITE_FACTORS = 4'h2;
  localparam logic [3:0] TYPE_WRITE_PARAMS  = 4'h3;
  localparam logic [3:0] TYPE_RUN           = 4'h4;
  localparam logic [3:0] TYPE_STOP          = 4'h5;
  localparam logic [3:0] TYPE_READ          = 4'h6;
  localparam logic [3:0] TYPE_WRITE_STATE   = 4'h8;

  localparam logic [3:0] STATUS_OK       = 4'd0;
  localparam logic [3:0] STATUS_CHECKSUM = 4'd1;
  localparam logic [3:0] STATUS_LENGTH   = 4'd2;
  localparam logic [3:0] STATUS_ADDRESS  = 4'd3;
  localparam logic [3:0] STATUS_TIMEOUT  = 4'd4;
  localparam logic [3:0] STATUS_BUSY     = 4'd5;

  localparam int          PARAMETER_COUNT   = 17;
  localparam int          GATE_RANGE_INDEX  = 15;
  localparam int          STEP_PERIOD_INDEX = 16;
  localparam logic [17:0] TIMING_RESET      = 18'd150;
  localparam logic [9:0]  FACTOR_DEPTH      = 10'(16 * SEGMENTS + 2);

  enum logic [2:0] {
    STATE_RESYNC,
    STATE_HUNT,
    STATE_WAIT,
    STATE_BODY,
    STATE_REPLY_HEADER,
    STATE_REPLY_FETCH,
    STATE_REPLY_ACK,
    STATE_REPLY_CHECKSUM
  } state;

  logic [9:0]  quiet_count;
  logic [3:0]  packet_type;
  logic [3:0]  packet_target;
  logic [6:0]  packet_length;
  logic [7:0]  packet_tag;
  logic [9:0]  packet_depth;
  logic [6:0]  word_index;
  logic [31:0] checksum_expected;
  logic        length_error;
  logic        address_error;
  logic        busy_error;
  logic [8:0]  address;
  logic [6:0]  read_count;
  logic [3:0]  reply_status;
  logic [6:0]  reply_length;
  logic [31:0] reply_sum;
  logic        read_outstanding;
  logic [31:0] error_count;
  logic        shadow_dirty;

  logic [17:0] shadow [PARAMETER_COUNT];
  logic [17:0] active [PARAMETER_COUNT];

  // Header fields
  logic [3:0]  header_type;
  logic [3:0]  header_target;
  logic [7:0]  header_length;
  logic        header_sync;
  logic        header_known;
  logic        header_target_ok;
  logic        header_length_ok;
  logic [9:0]  header_depth;
  logic        header_needs_idle;

  assign header_type   = rx_data[23:20];
  assign header_target = rx_data[19:16];
  assign header_length = rx_data[15:8];
  assign header_sync   = rx_data[31:24] == REQUEST_SYNC;

  // Decode the type and target
  always_comb begin
    header_known     = 1'b1;
    header_target_ok = 1'b0;
    header_length_ok = 1'b0;
    header_depth     = 10'd0;
    case (header_type)
      TYPE_WRITE_TABLE: begin
        header_target_ok = header_target <= 4'd5;
        header_length_ok = header_length >= 8'd2;
        header_depth     = header_target <= 4'd3 ? 10'd512 : 10'd256;
      end
      TYPE_WRITE_FACTORS: begin
        header_target_ok = header_target <= 4'd3 || header_target == 4'd15;
        header_length_ok = header_length >= 8'd2;
        header_depth     = FACTOR_DEPTH;
      end
      TYPE_WRITE_PARAMS: begin
        header_target_ok = header_target == 4'd0;
        header_length_ok = header_length >= 8'd2;
        header_depth     = 10'(PARAMETER_COUNT);
      end
      TYPE_RUN, TYPE_STOP: begin
        header_target_ok = header_target == 4'd0;
        header_length_ok = header_length == 8'd0;
      end
      TYPE_READ: begin
        header_target_ok = header_target <= 4'd5 || (header_target >= 4'd7 && header_target <= 4'd9);
        header_length_ok = header_length == 8'd2;
        case (header_target)
          4'd0, 4'd1, 4'd2, 4'd3: header_depth = 10'd512;
          4'd4, 4'd5:             header_depth = 10'd256;
          4'd7:                   header_depth = 10'(PARAMETER_COUNT);
          4'd8:                   header_depth = 10'd4;
          default:                header_depth = 10'd8;
        endcase
      end
      TYPE_WRITE_STATE: begin
        header_target_ok = header_target == 4'd9;
        header_length_ok = header_length >= 8'd2;
        header_depth     = 10'd8;
      end
      default: begin
        header_known = 1'b0;
      end
    endcase
  end

  assign header_needs_idle = header_type == TYPE_WRITE_TABLE
                          || header_type == TYPE_WRITE_FACTORS
                          || header_type == TYPE_WRITE_STATE;

  // Packet kinds
  logic packet_is_write;
  logic packet_is_bus_write;
  logic packet_is_read;
  logic packet_is_local_read;

  assign packet_is_bus_write  = packet_type == TYPE_WRITE_TABLE
                             || packet_type == TYPE_WRITE_FACTORS
                             || packet_type == TYPE_WRITE_STATE;
  assign packet_is_write      = packet_is_bus_write || packet_type == TYPE_WRITE_PARAMS;
  assign packet_is_read       = packet_type == TYPE_READ;
  assign packet_is_local_read = packet_target == 4'd7 || packet_target == 4'd8;

  // Handshakes
  logic rx_fire;
  logic tx_free;
  logic quiet;
  logic quiet_limit;

  assign rx_ready    = state == STATE_RESYNC || state == STATE_HUNT || state == STATE_BODY;
  assign rx_fire     = rx_valid && rx_ready;
  assign tx_free     = !tx_valid || tx_ready;
  assign quiet       = rx_ready && !rx_valid;
  assign quiet_limit = quiet && quiet_count == 10'd1023;

  // Body word classes
  logic checksum_word;
  logic start_word;
  logic count_word;
  logic data_word;
  logic write_allowed;
  logic [6:0]  data_count;
  logic [10:0] write_end;
  logic        write_range_error;
  logic        read_start_error;
  logic        count_error;
  logic [9:0]  read_end;
  logic        checksum_error;
  logic [3:0]  final_status;
  logic [3:0]  timeout_status;

  assign checksum_word = state == STATE_BODY && rx_fire && word_index == packet_length;
  assign start_word    = state == STATE_BODY && rx_fire && word_index == 7'd0 && !checksum_word;
  assign count_word    = state == STATE_BODY && rx_fire && word_index == 7'd1 && !checksum_word;
  assign data_word     = state == STATE_BODY && rx_fire && word_index != 7'd0 && !checksum_word;
  assign write_allowed = packet_is_write && !length_error && !address_error && !busy_error;

  // Check the start address against the depth
  assign data_count        = packet_length - 7'd1;
  assign write_end         = {1'b0, rx_data[9:0]} + {4'b0000, data_count};
  assign write_range_error = rx_data[31:10] != 22'd0
                          || write_end > {1'b0, packet_depth}
                          || (packet_type == TYPE_WRITE_STATE && rx_data[9:0] < 10'd6);
  assign read_start_error  = rx_data[31:10] != 22'd0 || rx_data[9:0] >= packet_depth;

  // Check the read count
  assign count_error = rx_data == 32'd0 || rx_data > 32'd64;
  assign read_end    = {1'b0, address} + {3'b000, rx_data[6:0]};

  // Compare against the negated running sum
  // This keeps the 32-bit adder off the path into the parameter clock gates.
  assign checksum_error = rx_data != checksum_expected;

  // Rank the causes, lowest code first
  always_comb begin
    if (checksum_error) begin
      final_status = STATUS_CHECKSUM;
    end else if (length_error) begin
      final_status = STATUS_LENGTH;
    end else if (address_error) begin
      final_status = STATUS_ADDRESS;
    end else if (busy_error) begin
      final_status = STATUS_BUSY;
    end else begin
      final_status = STATUS_OK;
    end
  end

  always_comb begin
    if (length_error) begin
      timeout_status = STATUS_LENGTH;
    end else if (address_error) begin
      timeout_status = STATUS_ADDRESS;
    end else begin
      timeout_status = STATUS_TIMEOUT;
    end
  end

  // Parameter bank controls
  logic timed_out;
  logic packet_failed;
  logic shadow_restore;
  logic parameter_write;
  logic parameter_accept;
  logic parameter_apply;

  assign timed_out        = state == STATE_BODY && quiet_limit;
  assign packet_failed    = (checksum_word && final_status != STATUS_OK) || timed_out || !link_active;
  assign shadow_restore   = shadow_dirty && packet_failed;
  assign parameter_write  = data_word && write_allowed && packet_type == TYPE_WRITE_PARAMS;
  assign parameter_accept = checksum_word && final_status == STATUS_OK && packet_type == TYPE_WRITE_PARAMS;

  // Load the set at the edge that raises step_start, so that the step reads it from its first cycle
  assign parameter_apply = (param_pending || parameter_accept) && (step_start_next || idle);

  // Local read words
  logic [17:0] active_word;
  logic [31:0] active_extended;
  logic [1:0]  status_index;
  logic [31:0] local_word;

  assign active_word     = address < 9'(PARAMETER_COUNT) ? active[address[4:0]] : 18'd0;
  assign active_extended = {{14{active_word[17]}}, active_word};
  assign status_index    = address[1:0];

  always_comb begin
    if (packet_target == 4'd7) begin
      local_word = active_extended;
    end else begin
      case (status_index)
        2'd0:    local_word = {28'd0, param_pending, overrun, idle, running};
        2'd1:    local_word = {16'd0, step_cycles_max, step_cycles_last};
        2'd2:    local_word = step_count;
        default: local_word = error_count;
      endcase
    end
  end

  // Reply words
  logic [31:0] reply_header;
  logic        last_reply_word;

  assign reply_header    = {REPLY_SYNC, packet_type, reply_status, 1'b0, reply_length, packet_tag};
  assign last_reply_word = word_index == reply_length - 7'd1;

  // Run the packet state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= STATE_RESYNC;
      quiet_count      <= '0;
      packet_type      <= '0;
      packet_target    <= '0;
      packet_length    <= '0;
      packet_tag       <= '0;
      packet_depth     <= '0;
      word_index       <= '0;
      checksum_expected <= '0;
      length_error     <= 1'b0;
      address_error    <= 1'b0;
      busy_error       <= 1'b0;
      address          <= '0;
      read_count       <= '0;
      reply_status     <= STATUS_OK;
      reply_length     <= '0;
      reply_sum        <= '0;
      tx_valid         <= 1'b0;
      tx_data          <= '0;
      cmd_run          <= 1'b0;
      cmd_stop         <= 1'b0;
      bus_wr_valid     <= 1'b0;
      bus_rd_valid     <= 1'b0;
      bus_space        <= '0;
      bus_target       <= '0;
      bus_addr         <= '0;
      bus_wdata        <= '0;
      error_count      <= '0;
    end else begin
      cmd_run      <= 1'b0;
      cmd_stop     <= 1'b0;
      bus_wr_valid <= 1'b0;
      bus_rd_valid <= 1'b0;

      // Release the reply word once taken
      if (tx_valid && tx_ready) begin
        tx_valid <= 1'b0;
      end

      // Count quiet cycles inside a packet or during resynchronisation
      if (rx_fire || !rx_ready) begin
        quiet_count <= '0;
      end else begin
        quiet_count <= quiet_count + 10'd1;
      end

      if (!link_active) begin
        // Drop the packet and its reply, because the FIFOs are being emptied
        tx_valid <= 1'b0;
        if (state != STATE_RESYNC || quiet_limit) begin
          state <= STATE_HUNT;
        end
      end else begin
        case (state)
          STATE_RESYNC: begin
            if (quiet_limit) begin
              state <= STATE_HUNT;
            end
          end

          STATE_HUNT: begin
            if (rx_fire && header_sync) begin
              packet_type   <= header_type;
              packet_target <= header_target;
              packet_length <= header_length[6:0];
              packet_tag    <= rx_data[7:0];
              packet_depth  <= header_depth;
              checksum_expected <= 32'd0 - rx_data;
              word_index    <= '0;
              length_error  <= header_known && !header_length_ok;
              address_error <= !header_known || !header_target_ok;
              busy_error    <= header_needs_idle && running;
              if (header_length > 8'd64) begin
                reply_status <= STATUS_LENGTH;
                reply_length <= '0;
                state        <= STATE_REPLY_HEADER;
              end else if ((header_needs_idle && !running && !idle)
                        || (header_type == TYPE_WRITE_PARAMS && param_pending)) begin
                state <= STATE_WAIT;
              end else begin
                state <= STATE_BODY;
              end
            end
          end

          STATE_WAIT: begin
            if (packet_is_bus_write ? idle : !param_pending) begin
              state <= STATE_BODY;
            end
          end

          STATE_BODY: begin
            if (rx_fire) begin
              checksum_expected <= checksum_expected - rx_data;
              word_index <= word_index + 7'd1;
            end

            // Check the start address and read count
            if (start_word) begin
              address <= rx_data[8:0];
              if (packet_is_write && write_range_error) begin
                address_error <= 1'b1;
              end
              if (packet_is_read && read_start_error) begin
                address_error <= 1'b1;
              end
            end
            if (count_word && packet_is_read) begin
              read_count <= rx_data[6:0];
              if (count_error) begin
                length_error <= 1'b1;
              end else if (read_end > packet_depth) begin
                address_error <= 1'b1;
              end
            end

            // Write a table, factor or state word as it arrives
            if (data_word && write_allowed) begin
              address <= address + 9'd1;
            end
            if (data_word && write_allowed && packet_is_bus_write) begin
              bus_wr_valid <= 1'b1;
              bus_space    <= packet_type == TYPE_WRITE_TABLE ? 2'd0
                            : packet_type == TYPE_WRITE_FACTORS ? 2'd1 : 2'd2;
              bus_target   <= packet_target;
              bus_addr     <= address;
              bus_wdata    <= rx_data;
            end

            // Close the packet on its checksum word
            if (checksum_word) begin
              reply_status <= final_status;
              reply_length <= final_status == STATUS_OK && packet_is_read ? read_count : 7'd0;
              word_index   <= '0;
              state        <= STATE_REPLY_HEADER;
              if (final_status == STATUS_OK) begin
                cmd_run  <= packet_type == TYPE_RUN;
                cmd_stop <= packet_type == TYPE_STOP;
              end
            end else if (timed_out) begin
              reply_status <= timeout_status;
              reply_length <= '0;
              word_index   <= '0;
              state        <= STATE_REPLY_HEADER;
            end
          end

          STATE_REPLY_HEADER: begin
            if (tx_free) begin
              tx_valid  <= 1'b1;
              tx_data   <= reply_header;
              reply_sum <= reply_header;
              if (reply_status != STATUS_OK) begin
                error_count <= error_count + 32'd1;
              end
              if (reply_length != 7'd0) begin
                state <= STATE_REPLY_FETCH;
              end else begin
                state <= STATE_REPLY_CHECKSUM;
              end
            end
          end

          STATE_REPLY_FETCH: begin
            if (packet_is_local_read) begin
              if (tx_free) begin
                tx_valid   <= 1'b1;
                tx_data    <= local_word;
                reply_sum  <= reply_sum + local_word;
                address    <= address + 9'd1;
                word_index <= word_index + 7'd1;
                if (last_reply_word) begin
                  state <= STATE_REPLY_CHECKSUM;
                end
              end
            end else if (!read_outstanding && tx_free) begin
              bus_rd_valid <= 1'b1;
              bus_space    <= packet_target == 4'd9 ? 2'd2 : 2'd0;
              bus_target   <= packet_target;
              bus_addr     <= address;
              state        <= STATE_REPLY_ACK;
            end
          end

          // Pass the read word straight on, because the reply register was free at the request
          STATE_REPLY_ACK: begin
            if (bus_rd_ack) begin
              tx_valid   <= 1'b1;
              tx_data    <= bus_rdata;
              reply_sum  <= reply_sum + bus_rdata;
              address    <= address + 9'd1;
              word_index <= word_index + 7'd1;
              if (last_reply_word) begin
                state <= STATE_REPLY_CHECKSUM;
              end else begin
                state <= STATE_REPLY_FETCH;
              end
            end
          end

          STATE_REPLY_CHECKSUM: begin
            if (tx_free) begin
              tx_valid <= 1'b1;
              tx_data  <= 32'd0 - reply_sum;
              state    <= STATE_HUNT;
            end
          end
        endcase
      end
    end
  end

  // Track the outstanding bus read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_outstanding <= 1'b0;
    end else if (bus_rd_valid) begin
      read_outstanding <= 1'b1;
    end else if (bus_rd_ack) begin
      read_outstanding <= 1'b0;
    end
  end

  // Track the shadow set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_dirty  <= 1'b0;
      param_pending <= 1'b0;
    end else begin
      if (parameter_write) begin
        shadow_dirty <= 1'b1;
      end else if (shadow_restore || parameter_accept) begin
        shadow_dirty <= 1'b0;
      end
      if (parameter_apply) begin
        param_pending <= 1'b0;
      end else if (parameter_accept) begin
        param_pending <= 1'b1;
      end
    end
  end

  // Write the shadow set, one clock gate per word
  logic [PARAMETER_COUNT-1:0] shadow_clock;

  for (genvar j = 0; j < PARAMETER_COUNT; j++) begin : shadow_word
    logic [17:0] reset_value;
    logic [17:0] write_value;

    if (j == GATE_RANGE_INDEX) begin : gate_range
      assign reset_value = TIMING_RESET;
      assign write_value = {3'd0, rx_data[14:0]};
    end else if (j == STEP_PERIOD_INDEX) begin : step_period
      assign reset_value = TIMING_RESET;
      assign write_value = {10'd0, rx_data[7:0]};
    end else begin : signed_value
      assign reset_value = 18'd0;
      assign write_value = rx_data[17:0];
    end

    // Open the gate during reset. A reset that is low from power-up has no falling
    // edge in a two-state simulation, so these registers must also clear on the clock.
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (shadow_restore || (parameter_write && address == 9'(j)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (shadow_clock[j])
    );

    logic [17:0] stored;

    always_ff @(posedge shadow_clock[j] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= reset_value;
      end else if (shadow_restore) begin
        stored <= active[j];
      end else begin
        stored <= write_value;
      end
    end

    assign shadow[j] = stored;
  end

  // Apply the whole set at once
  logic active_clock;

  // Open the gate during reset, as for the shadow set
  clock_gate u_active_clock_gate (
    .clk         (clk),
    .enable      (parameter_apply || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  for (genvar j = 0; j < PARAMETER_COUNT; j++) begin : active_word_bank
    logic [17:0] stored;

    always_ff @(posedge active_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= shadow_word[j].reset_value;
      end else begin
        stored <= shadow[j];
      end
    end

    assign active[j] = stored;
  end

  // Drive the parameter outputs
  assign param_rs_h        = active[0];
  assign param_k00         = active[1];
  assign param_k01         = active[2];
  assign param_k10         = active[3];
  assign param_k11         = active[4];
  assign param_g00         = active[5];
  assign param_g01         = active[6];
  assign param_g10         = active[7];
  assign param_g11         = active[8];
  assign param_va          = active[9];
  assign param_vb          = active[10];
  assign param_inv_j       = active[11];
  assign param_t_load      = active[12];
  assign param_friction    = active[13];
  assign param_angle_gain  = active[14];
  assign param_gate_range  = active[GATE_RANGE_INDEX][14:0];
  assign param_step_period = active[STEP_PERIOD_INDEX][7:0];

endmodule
