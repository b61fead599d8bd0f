// Rotor engine top level

module rotor_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        host_in_valid,
  input  logic [31:0] host_in_data,
  output logic        host_in_ready,
  output logic        host_out_valid,
  output logic [31:0] host_out_data,
  input  logic        host_out_ready,
  output logic        dac_valid,
  output logic [63:0] dac_data,
  input  logic [5:0]  gate_in,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  localparam logic [1:0] SPACE_TABLE  = 2'd0;
  localparam logic [1:0] SPACE_FACTOR = 2'd1;
  localparam logic [1:0] SPACE_STATE  = 2'd2;

  // Resets
  logic main_rst_n;
  logic host_side_rst_n;

  // Parser link
  logic        rx_valid;
  logic [31:0] rx_data;
  logic        rx_ready;
  logic        tx_valid;
  logic [31:0] tx_data;
  logic        tx_ready;
  logic        link_active;

  // Parser bus and parameters
  logic        cmd_run;
  logic        cmd_stop;
  logic        bus_wr_valid;
  logic        bus_rd_valid;
  logic [1:0]  bus_space;
  logic [3:0]  bus_target;
  logic [8:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_rd_ack;
  logic [31:0] bus_rdata;
  logic [17:0] param_rs_h;
  logic [17:0] param_k00;
  logic [17:0] param_k01;
  logic [17:0] param_k10;
  logic [17:0] param_k11;
  logic [17:0] param_g00;
  logic [17:0] param_g01;
  logic [17:0] param_g10;
  logic [17:0] param_g11;
  logic [17:0] param_va;
  logic [17:0] param_vb;
  logic [17:0] param_inv_j;
  logic [17:0] param_t_load;
  logic [17:0] param_friction;
  logic [17:0] param_angle_gain;
  logic [14:0] param_gate_range;
  logic [7:0]  param_step_period;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        param_pending;
  /* verilator lint_on UNUSEDSIGNAL */

  // Step sequence
  logic        step_start;
  logic        step_start_next;
  logic        running;
  logic        idle;
  logic        overrun;
  logic [7:0]  step_cycles_last;
  logic [7:0]  step_cycles_max;
  logic [31:0] step_count;

  // Gate capture and volt-seconds
  logic [15:0] gate_control;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] gate_timestamp;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        counts_valid;
  logic [47:0] on_counts;
  logic        volt_seconds_valid;
  logic [31:0] volt_seconds_alpha;
  logic [31:0] volt_seconds_beta;

  // Stator model and its tables
  logic        saturation_read;
  logic [7:0]  saturation_address;
  logic [31:0] saturation_word;
  logic        slotting_read;
  logic [7:0]  slotting_address;
  logic [31:0] slotting_word;
  logic [31:0] saturation_bus_data;
  logic [31:0] slotting_bus_data;
  logic        current_valid;
  logic [23:0] current_alpha;
  logic [23:0] current_beta;
  logic [31:0] stator_flux_alpha;
  logic [31:0] stator_flux_beta;

  // Stator broadcast
  logic        stator_valid;
  logic [47:0] stator_current;

  // Quadrants
  logic        coupling_read [4];
  logic [8:0]  coupling_address [4];
  logic [31:0] coupling_word [4];
  logic [31:0] coupling_bus_data [4];
  logic        coupling_valid [4];
  logic [31:0] coupling_data [4];
  logic        flux_valid [4];
  logic [63:0] flux_data [4];
  logic        sum_valid [4];
  logic [33:0] sum_alpha [4];
  logic [33:0] sum_beta [4];

  // Factor and state write stage
  logic [3:0]  factor_valid;
  logic [6:0]  write_address;
  logic [31:0] write_data;
  logic        speed_write;
  logic        angle_write;

  // Mechanical model
  logic [31:0] rotor_flux_alpha;
  logic [31:0] rotor_flux_beta;
  logic [31:0] torque;
  logic [31:0] speed;
  logic [31:0] angle;
  logic [20:0] phase_b_term;
  logic        update_done;

  // Read-back
  logic [2:0]  read_stage;
  logic [1:0]  read_space;
  logic [3:0]  read_target;
  logic [2:0]  read_address;
  logic [31:0] table_read_data;
  logic [31:0] state_read_data;

  // Synchronize the resets
  reset_sync u_reset_sync_main (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (main_rst_n)
  );

  reset_sync u_reset_sync_host (
    .clk       (host_clk),
    .rst_n_in  (host_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (host_side_rst_n)
  );

  host_link u_host_link (
    .host_clk       (host_clk),
    .host_rst_n     (host_side_rst_n),
    .clk            (clk),
    .rst_n          (main_rst_n),
    .host_in_valid  (host_in_valid),
    .host_in_data   (host_in_data),
    .host_in_ready  (host_in_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_ready (host_out_ready),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_ready       (rx_ready),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_ready       (tx_ready),
    .link_active    (link_active)
  );

  config_parser u_config_parser (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .scan_en           (scan_en),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_ready          (rx_ready),
    .tx_valid          (tx_valid),
    .tx_data           (tx_data),
    .tx_ready          (tx_ready),
    .link_active       (link_active),
    .cmd_run           (cmd_run),
    .cmd_stop          (cmd_stop),
    .running           (running),
    .idle              (idle),
    .step_start_next   (step_start_next),
    .overrun           (overrun),
    .step_cycles_last  (step_cycles_last),
    .step_cycles_max   (step_cycles_max),
    .step_count        (step_count),
    .bus_wr_valid      (bus_wr_valid),
    .bus_rd_valid      (bus_rd_valid),
    .bus_space         (bus_space),
    .bus_target        (bus_target),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_rd_ack        (bus_rd_ack),
    .bus_rdata         (bus_rdata),
    .param_rs_h        (param_rs_h),
    .param_k00         (param_k00),
    .param_k01         (param_k01),
    .param_k10         (param_k10),
    .param_k11         (param_k11),
    .param_g00         (param_g00),
    .param_g01         (param_g01),
    .param_g10         (param_g10),
    .param_g11         (param_g11),
    .param_va          (param_va),
    .param_vb          (param_vb),
    .param_inv_j       (param_inv_j),
    .param_t_load      (param_t_load),
    .param_friction    (param_friction),
    .param_angle_gain  (param_angle_gain),
    .param_gate_range  (param_gate_range),
    .param_step_period (param_step_period),
    .param_pending     (param_pending)
  );

  step_sequencer u_step_sequencer (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .cmd_run          (cmd_run),
    .cmd_stop         (cmd_stop),
    .step_period      (param_step_period),
    .step_done        (dac_valid),
    .step_start       (step_start),
    .step_start_next  (step_start_next),
    .running          (running),
    .idle             (idle),
    .overrun          (overrun),
    .step_cycles_last (step_cycles_last),
    .step_cycles_max  (step_cycles_max),
    .step_count       (step_count)
  );

  gate_capture u_gate_capture (
    .clk       (clk),
    .gate_in   (gate_in),
    .control   (gate_control),
    .timestamp (gate_timestamp)
  );

  gate_interface u_gate_interface (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .cmd_run         (cmd_run),
    .cmd_stop        (cmd_stop),
    .idle            (idle),
    .step_start      (step_start),
    .step_start_next (step_start_next),
    .gate_range      (param_gate_range),
    .control         (gate_control),
    .timestamp       (gate_timestamp[47:0]),
    .counts_valid    (counts_valid),
    .on_counts       (on_counts)
  );

  volt_seconds u_volt_seconds (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .counts_valid (counts_valid),
    .on_counts    (on_counts),
    .gain_alpha   (param_va),
    .gain_beta    (param_vb),
    .valid        (volt_seconds_valid),
    .alpha        (volt_seconds_alpha),
    .beta         (volt_seconds_beta)
  );

  stator_model u_stator_model (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .start              (volt_seconds_valid),
    .volt_seconds_alpha (volt_seconds_alpha),
    .volt_seconds_beta  (volt_seconds_beta),
    .rotor_flux_alpha   (rotor_flux_alpha),
    .rotor_flux_beta    (rotor_flux_beta),
    .angle              (angle),
    .rs_h               (param_rs_h),
    .k00                (param_k00),
    .k01                (param_k01),
    .k10                (param_k10),
    .k11                (param_k11),
    .g00                (param_g00),
    .g01                (param_g01),
    .g10                (param_g10),
    .g11                (param_g11),
    .saturation_read    (saturation_read),
    .saturation_address (saturation_address),
    .saturation_word    (saturation_word),
    .slotting_read      (slotting_read),
    .slotting_address   (slotting_address),
    .slotting_word      (slotting_word),
    .current_valid      (current_valid),
    .current_alpha      (current_alpha),
    .current_beta       (current_beta),
    .stator_flux_alpha  (stator_flux_alpha),
    .stator_flux_beta   (stator_flux_beta)
  );

  table_ram u_saturation_ram (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .bus_write        (bus_wr_valid && bus_space == SPACE_TABLE && bus_target == 4'd4),
    .bus_read         (bus_rd_valid && bus_space == SPACE_TABLE && bus_target == 4'd4),
    .bus_address      (bus_addr[7:0]),
    .bus_write_data   (bus_wdata),
    .bus_read_data    (saturation_bus_data),
    .engine_read      (saturation_read),
    .engine_address   (saturation_address),
    .engine_read_data (saturation_word)
  );

  table_ram u_slotting_ram (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .bus_write        (bus_wr_valid && bus_space == SPACE_TABLE && bus_target == 4'd5),
    .bus_read         (bus_rd_valid && bus_space == SPACE_TABLE && bus_target == 4'd5),
    .bus_address      (bus_addr[7:0]),
    .bus_write_data   (bus_wdata),
    .bus_read_data    (slotting_bus_data),
    .engine_read      (slotting_read),
    .engine_address   (slotting_address),
    .engine_read_data (slotting_word)
  );

  // Broadcast the stator current behind one register stage
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      stator_valid <= 1'b0;
    end else begin
      stator_valid <= current_valid;
    end
  end

  always_ff @(posedge clk) begin
    stator_current <= {current_alpha, current_beta};
  end

  // Register factor and state writes for the spine
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      factor_valid <= 4'd0;
      speed_write  <= 1'b0;
      angle_write  <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        factor_valid[q] <= bus_wr_valid && bus_space == SPACE_FACTOR
                           && (bus_target == 4'(q) || bus_target == 4'd15);
      end
      speed_write <= bus_wr_valid && bus_space == SPACE_STATE && bus_addr == 9'd6;
      angle_write <= bus_wr_valid && bus_space == SPACE_STATE && bus_addr == 9'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_wr_valid) begin
      write_address <= bus_addr[6:0];
      write_data    <= bus_wdata;
    end
  end

  // Quadrant 0, north
  coupling_ram u_coupling_ram0 (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .bus_write        (bus_wr_valid && bus_space == SPACE_TABLE && bus_target == 4'd0),
    .bus_read         (bus_rd_valid && bus_space == SPACE_TABLE && bus_target == 4'd0),
    .bus_address      (bus_addr),
    .bus_write_data   (bus_wdata),
    .bus_read_data    (coupling_bus_data[0]),
    .engine_read      (coupling_read[0]),
    .engine_address   (coupling_address[0]),
    .engine_read_data (coupling_word[0])
  );

  coupling_interp u_coupling_interp0 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .step_start     (step_start),
    .angle_upper    (angle[31:16]),
    .read_enable    (coupling_read[0]),
    .read_address   (coupling_address[0]),
    .read_data      (coupling_word[0]),
    .coupling_valid (coupling_valid[0]),
    .coupling_data  (coupling_data[0])
  );

  bar_group u_bar_group0 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .step_start     (step_start),
    .coupling_valid (coupling_valid[0]),
    .coupling_data  (coupling_data[0]),
    .stator_valid   (stator_valid),
    .stator_current (stator_current),
    .flux_valid     (flux_valid[0]),
    .flux_data      (flux_data[0]),
    .factor_valid   (factor_valid[0]),
    .factor_addr    (write_address),
    .factor_data    (write_data[17:0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  // Start the flux chain from zero at the north end
  flux_sum u_flux_sum0 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .upstream_valid (1'b1),
    .upstream_alpha (34'sd0),
    .upstream_beta  (34'sd0),
    .flux_valid     (flux_valid[0]),
    .flux_data      (flux_data[0]),
    .sum_valid      (sum_valid[0]),
    .sum_alpha      (sum_alpha[0]),
    .sum_beta       (sum_beta[0])
  );

  // Quadrant 1
  coupling_ram u_coupling_ram1 (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .bus_write        (bus_wr_valid && bus_space == SPACE_TABLE && bus_target == 4'd1),
    .bus_read         (bus_rd_valid && bus_space == SPACE_TABLE && bus_target == 4'd1),
    .bus_address      (bus_addr),
    .bus_write_data   (bus_wdata),
    .bus_read_data    (coupling_bus_data[1]),
    .engine_read      (coupling_read[1]),
    .engine_address   (coupling_address[1]),
    .engine_read_data (coupling_word[1])
  );

  coupling_interp u_coupling_interp1 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .step_start     (step_start),
    .angle_upper    (angle[31:16]),
    .read_enable    (coupling_read[1]),
    .read_address   (coupling_address[1]),
    .read_data      (coupling_word[1]),
    .coupling_valid (coupling_valid[1]),
    .coupling_data  (coupling_data[1])
  );

  bar_group u_bar_group1 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .step_start     (step_start),
    .coupling_valid (coupling_valid[1]),
    .coupling_data  (coupling_data[1]),
    .stator_valid   (stator_valid),
    .stator_current (stator_current),
    .flux_valid     (flux_valid[1]),
    .flux_data      (flux_data[1]),
    .factor_valid   (factor_valid[1]),
    .factor_addr    (write_address),
    .factor_data    (write_data[17:0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  flux_sum u_flux_sum1 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .upstream_valid (sum_valid[0]),
    .upstream_alpha (sum_alpha[0]),
    .upstream_beta  (sum_beta[0]),
    .flux_valid     (flux_valid[1]),
    .flux_data      (flux_data[1]),
    .sum_valid      (sum_valid[1]),
    .sum_alpha      (sum_alpha[1]),
    .sum_beta       (sum_beta[1])
  );

  // Quadrant 2
  coupling_ram u_coupling_ram2 (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .bus_write        (bus_wr_valid && bus_space == SPACE_TABLE && bus_target == 4'd2),
    .bus_read         (bus_rd_valid && bus_space == SPACE_TABLE && bus_target == 4'd2),
    .bus_address      (bus_addr),
    .bus_write_data   (bus_wdata),
    .bus_read_data    (coupling_bus_data[2]),
    .engine_read      (coupling_read[2]),
    .engine_address   (coupling_address[2]),
    .engine_read_data (coupling_word[2])
  );

  coupling_interp u_coupling_interp2 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .step_start     (step_start),
    .angle_upper    (angle[31:16]),
    .read_enable    (coupling_read[2]),
    .read_address   (coupling_address[2]),
    .read_data      (coupling_word[2]),
    .coupling_valid (coupling_valid[2]),
    .coupling_data  (coupling_data[2])
  );

  bar_group u_bar_group2 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .step_start     (step_start),
    .coupling_valid (coupling_valid[2]),
    .coupling_data  (coupling_data[2]),
    .stator_valid   (stator_valid),
    .stator_current (stator_current),
    .flux_valid     (flux_valid[2]),
    .flux_data      (flux_data[2]),
    .factor_valid   (factor_valid[2]),
    .factor_addr    (write_address),
    .factor_data    (write_data[17:0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  flux_sum u_flux_sum2 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .upstream_valid (sum_valid[1]),
    .upstream_alpha (sum_alpha[1]),
    .upstream_beta  (sum_beta[1]),
    .flux_valid     (flux_valid[2]),
    .flux_data      (flux_data[2]),
    .sum_valid      (sum_valid[2]),
    .sum_alpha      (sum_alpha[2]),
    .sum_beta       (sum_beta[2])
  );

  // Quadrant 3, south
  coupling_ram u_coupling_ram3 (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .bus_write        (bus_wr_valid && bus_space == SPACE_TABLE && bus_target == 4'd3),
    .bus_read         (bus_rd_valid && bus_space == SPACE_TABLE && bus_target == 4'd3),
    .bus_address      (bus_addr),
    .bus_write_data   (bus_wdata),
    .bus_read_data    (coupling_bus_data[3]),
    .engine_read      (coupling_read[3]),
    .engine_address   (coupling_address[3]),
    .engine_read_data (coupling_word[3])
  );

  coupling_interp u_coupling_interp3 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .step_start     (step_start),
    .angle_upper    (angle[31:16]),
    .read_enable    (coupling_read[3]),
    .read_address   (coupling_address[3]),
    .read_data      (coupling_word[3]),
    .coupling_valid (coupling_valid[3]),
    .coupling_data  (coupling_data[3])
  );

  bar_group u_bar_group3 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .step_start     (step_start),
    .coupling_valid (coupling_valid[3]),
    .coupling_data  (coupling_data[3]),
    .stator_valid   (stator_valid),
    .stator_current (stator_current),
    .flux_valid     (flux_valid[3]),
    .flux_data      (flux_data[3]),
    .factor_valid   (factor_valid[3]),
    .factor_addr    (write_address),
    .factor_data    (write_data[17:0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  flux_sum u_flux_sum3 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .upstream_valid (sum_valid[2]),
    .upstream_alpha (sum_alpha[2]),
    .upstream_beta  (sum_beta[2]),
    .flux_valid     (flux_valid[3]),
    .flux_data      (flux_data[3]),
    .sum_valid      (sum_valid[3]),
    .sum_alpha      (sum_alpha[3]),
    .sum_beta       (sum_beta[3])
  );

  // Tie off the top's own chains, which the flow stitches
  assign scan_out[11:8] = 4'd0;

  mech_model u_mech_model (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .step_start       (step_start),
    .current_valid    (current_valid),
    .flux_valid       (sum_valid[3]),
    .flux_sum_alpha   (sum_alpha[3]),
    .flux_sum_beta    (sum_beta[3]),
    .current_alpha    (current_alpha),
    .current_beta     (current_beta),
    .inv_j            (param_inv_j),
    .t_load           (param_t_load),
    .friction         (param_friction),
    .angle_gain       (param_angle_gain),
    .speed_write      (speed_write),
    .angle_write      (angle_write),
    .state_data       (write_data),
    .rotor_flux_alpha (rotor_flux_alpha),
    .rotor_flux_beta  (rotor_flux_beta),
    .torque           (torque),
    .speed            (speed),
    .angle            (angle),
    .phase_b_term     (phase_b_term),
    .update_done      (update_done)
  );

  dac_output u_dac_output (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .current_alpha (current_alpha),
    .speed         (speed),
    .phase_b_term  (phase_b_term),
    .torque        (torque),
    .issue         (update_done),
    .dac_valid     (dac_valid),
    .dac_data      (dac_data)
  );

  // Follow a read through the RAM port
  // Every read is answered four cycles after bus_rd_valid, the time a table read takes.
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      read_stage <= 3'd0;
      bus_rd_ack <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], bus_rd_valid};
      bus_rd_ack <= read_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (bus_rd_valid) begin
      read_space   <= bus_space;
      read_target  <= bus_target;
      read_address <= bus_addr[2:0];
    end
  end

  // Select the table word
  always_comb begin
    unique case (read_target)
      4'd0:    table_read_data = coupling_bus_data[0];
      4'd1:    table_read_data = coupling_bus_data[1];
      4'd2:    table_read_data = coupling_bus_data[2];
      4'd3:    table_read_data = coupling_bus_data[3];
      4'd4:    table_read_data = saturation_bus_data;
      default: table_read_data = slotting_bus_data;
    endcase
  end

  // Select the engine state word
  always_comb begin
    unique case (read_address)
      3'd0:    state_read_data = {{8{current_alpha[23]}}, current_alpha};
      3'd1:    state_read_data = {{8{current_beta[23]}}, current_beta};
      3'd2:    state_read_data = rotor_flux_alpha;
      3'd3:    state_read_data = rotor_flux_beta;
      3'd4:    state_read_data = stator_flux_alpha;
      3'd5:    state_read_data = stator_flux_beta;
      3'd6:    state_read_data = speed;
      default: state_read_data = angle;
    endcase
  end

  // Return the read word
  always_ff @(posedge clk) begin
    if (read_stage[2]) begin
      bus_rdata <= read_space == SPACE_STATE ? state_read_data : table_read_data;
    end
  end

endmodule
