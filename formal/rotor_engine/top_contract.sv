// Partition step contract at the top

module top_contract (
  input  logic        clk,
  input  logic [5:0]  gate_in,
  input  logic        rst_n,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        host_in_valid,
  input  logic [31:0] host_in_data,
  input  logic        host_out_ready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in
);

  rotor_engine dut (
    .clk, .gate_in, .rst_n, .host_clk, .host_rst_n, .host_in_valid, .host_in_data,
    .host_in_ready  (),
    .host_out_valid (),
    .host_out_data  (),
    .host_out_ready,
    .dac_valid      (),
    .dac_data       (),
    .scan_en, .scan_mode, .scan_in,
    .scan_out       ()
  );

  // Run in functional mode from a reset
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    assume (!scan_en);
    assume (!scan_mode);
    if (initial_cycle) begin
      assume (!rst_n);
    end
  end

  // Track partition 3's step
  logic in_step;
  logic stator_seen;

  always_ff @(posedge clk or negedge dut.main_rst_n) begin
    if (!dut.main_rst_n) begin
      in_step     <= 1'b0;
      stator_seen <= 1'b0;
    end else begin
      if (dut.step_start) begin
        in_step     <= 1'b1;
        stator_seen <= 1'b0;
      end else if (dut.flux_valid[3]) begin
        in_step <= 1'b0;
      end
      if (dut.stator_valid) begin
        stator_seen <= 1'b1;
      end
    end
  end

  // Keep the partition's step contract
  // No step starts and no factor word reaches partition 3 from a step start to that step's
  // flux pulse, and one stator word arrives inside each step.
  always_comb begin
    if (!initial_cycle) begin
      if (in_step) begin
        assert (!dut.step_start);
        assert (!dut.factor_valid[3]);
      end
      if (dut.stator_valid) begin
        assert (in_step && !stator_seen);
      end
    end
  end

  // Hold the step structure that the contract rests on
  // Partition 3 works only inside the sequencer's step, the flux chain, the mechanical update
  // and the DAC word follow its flux pulse one at a time, the stator word comes once and
  // before the partition's linkage, and a bus write runs only while the engine is idle.
  logic       partition_busy;
  logic       partition_sweeping;
  logic [2:0] partition_operation;
  logic [2:0] partition_segment;
  logic [2:0] link_bar;
  logic       stator_ready;
  logic [3:0] tag_valid;
  logic [3:0] flux_tag;
  logic       chain_busy;
  logic [3:0] chain_token;
  logic [9:0] stator_token;

  assign partition_busy      = dut.u_bar_group3.u_sweep_control.busy;
  assign partition_sweeping  = dut.u_bar_group3.u_sweep_control.sweeping;
  assign partition_operation = dut.u_bar_group3.u_sweep_control.operation;
  assign partition_segment   = dut.u_bar_group3.u_sweep_control.segment;
  assign link_bar            = dut.u_bar_group3.u_sweep_control.link_bar;
  assign stator_ready        = dut.u_bar_group3.u_coupling_buffer.stator_ready;
  assign tag_valid           = dut.u_bar_group3.tag_valid;

  for (genvar i = 0; i < 4; i++) begin : g_flux_tag
    assign flux_tag[i] = tag_valid[i] && (dut.u_bar_group3.tag[i].operation == 3'd6);
  end

  assign chain_busy = dut.u_flux_sum3.have_flux || dut.u_flux_sum3.sum_valid
                   || dut.u_mech_model.busy || dut.u_dac_output.dac_valid;

  assign chain_token = {dut.u_flux_sum3.have_flux, dut.u_flux_sum3.sum_valid,
                        dut.u_mech_model.busy, dut.u_dac_output.dac_valid};
  assign stator_token = {dut.u_gate_interface.started, dut.u_volt_seconds.stage,
                         dut.u_volt_seconds.valid, dut.u_stator_model.busy,
                         dut.u_stator_model.current_valid, dut.stator_valid};

  always_comb begin
    if (!initial_cycle) begin
      assert (!in_step || dut.u_step_sequencer.in_step);
      assert (!in_step || partition_busy || dut.flux_valid[3]);
      assert (in_step || !(partition_busy || partition_sweeping || (tag_valid != 4'd0) || dut.flux_valid[3]));
      assert (!dut.flux_valid[3] || (!partition_busy && !partition_sweeping && (tag_valid == 4'd0)));
      assert (!dut.u_step_sequencer.step_start || !dut.u_step_sequencer.in_step);

      assert (!(in_step || !dut.u_step_sequencer.in_step) || !chain_busy);
      assert ((chain_token & (chain_token - 4'd1)) == 4'd0);
      assert (!dut.u_dac_output.dac_valid || dut.u_step_sequencer.in_step);

      assert (!(partition_busy && (link_bar != 3'd0)) || stator_ready);
      assert (!(partition_sweeping && ((partition_operation >= 3'd3)
                                      || ((partition_operation == 3'd0) && (partition_segment == 3'd3))))
              || (link_bar == 3'd7));
      assert ((flux_tag == 4'd0) || stator_ready);
      assert (!dut.flux_valid[3] || stator_ready);

      assert (!in_step || (stator_seen == stator_ready));
      assert (!(dut.u_gate_interface.started != 2'd0 || dut.u_volt_seconds.stage != 4'd0
                || dut.u_volt_seconds.valid || dut.u_stator_model.busy
                || dut.u_stator_model.current_valid || dut.stator_valid)
              || (in_step && !stator_seen && !stator_ready));
      assert ((stator_token & (stator_token - 10'd1)) == 10'd0);

      assert (!dut.u_config_parser.cmd_run || (dut.u_config_parser.state == 3'd4));
      assert (!((dut.u_config_parser.state == 3'd3) && dut.u_config_parser.packet_is_bus_write
                && !dut.u_config_parser.busy_error)
              || (dut.u_step_sequencer.idle && !dut.u_config_parser.cmd_run));
      assert (!(dut.u_config_parser.bus_wr_valid && (dut.u_config_parser.bus_space == 2'd1))
              || dut.u_step_sequencer.idle);
      assert (!dut.factor_valid[3] || dut.u_step_sequencer.idle);
    end
  end

endmodule
