// Partition and coupling lockstep miter

module lockstep_miter #(
  parameter bit SHARED_START = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_start,
  input  logic        second_step_start,
  input  logic [15:0] angle_upper,
  input  logic        stator_valid,
  input  logic [31:0] read_data [2],
  input  logic [47:0] stator_current [2],
  input  logic        factor_valid [2],
  input  logic [6:0]  factor_addr [2],
  input  logic [17:0] factor_data [2],
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in [2]
);

  logic        start [2];
  logic        read_enable [2];
  logic [8:0]  read_address [2];
  logic        coupling_valid [2];
  logic [31:0] coupling_data [2];
  logic        flux_valid [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] flux_data [2];
  logic [1:0]  scan_out [2];
  /* verilator lint_on UNUSEDSIGNAL */

  // Give both quadrants the top's shared inputs and their own data
  // The bad case starts the second quadrant on its own input. The clock gates are open here,
  // which is sound because they gate only datapath registers that no compared signal reads.
  assign start[0] = step_start;
  assign start[1] = SHARED_START ? step_start : second_step_start;

  for (genvar q = 0; q < 2; q++) begin : g_quadrant
    coupling_interp interp (
      .clk, .rst_n,
      .step_start     (start[q]),
      .angle_upper,
      .read_enable    (read_enable[q]),
      .read_address   (read_address[q]),
      .read_data      (read_data[q]),
      .coupling_valid (coupling_valid[q]),
      .coupling_data  (coupling_data[q])
    );

    bar_group partition (
      .clk, .rst_n,
      .step_start     (start[q]),
      .coupling_valid (coupling_valid[q]),
      .coupling_data  (coupling_data[q]),
      .stator_valid,
      .stator_current (stator_current[q]),
      .flux_valid     (flux_valid[q]),
      .flux_data      (flux_data[q]),
      .factor_valid   (factor_valid[q]),
      .factor_addr    (factor_addr[q]),
      .factor_data    (factor_data[q]),
      .scan_en, .scan_mode,
      .scan_in        (scan_in[q]),
      .scan_out       (scan_out[q])
    );
  end

  // Start from any state, under reset
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
  end

  // Compare the read strobes, the coupling pulses and the flux pulses after reset
  always_comb begin
    if (!initial_cycle) begin
      assert (read_enable[0] == read_enable[1]);
      assert (coupling_valid[0] == coupling_valid[1]);
      assert (flux_valid[0] == flux_valid[1]);
    end
  end

  // Hold the control registers equal once the unreset ones have loaded
  // The registered round and the four-stage tag load in every cycle, so five cycles after
  // reset they agree whatever the power-up state.
  logic [2:0] age = 3'd0;

  always_ff @(posedge clk) begin
    if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  always_comb begin
    if (age >= 3'd5) begin
      assert (g_quadrant[0].partition.u_sweep_control.busy == g_quadrant[1].partition.u_sweep_control.busy);
      assert (g_quadrant[0].partition.u_sweep_control.sweeping == g_quadrant[1].partition.u_sweep_control.sweeping);
      assert (g_quadrant[0].partition.u_sweep_control.bar == g_quadrant[1].partition.u_sweep_control.bar);
      assert (g_quadrant[0].partition.u_sweep_control.segment == g_quadrant[1].partition.u_sweep_control.segment);
      assert (g_quadrant[0].partition.u_sweep_control.link_bar == g_quadrant[1].partition.u_sweep_control.link_bar);
      assert (g_quadrant[0].partition.u_sweep_control.operation == g_quadrant[1].partition.u_sweep_control.operation);
      assert (g_quadrant[0].partition.u_coupling_buffer.coupling_count == g_quadrant[1].partition.u_coupling_buffer.coupling_count);
      assert (g_quadrant[0].partition.u_coupling_buffer.stator_ready == g_quadrant[1].partition.u_coupling_buffer.stator_ready);
      assert (g_quadrant[0].partition.issue == g_quadrant[1].partition.issue);
      assert (g_quadrant[0].partition.sweeping == g_quadrant[1].partition.sweeping);
      assert (g_quadrant[0].partition.operation == g_quadrant[1].partition.operation);
      assert (g_quadrant[0].partition.bar == g_quadrant[1].partition.bar);
      assert (g_quadrant[0].partition.segment == g_quadrant[1].partition.segment);
      assert (g_quadrant[0].partition.upper_segment == g_quadrant[1].partition.upper_segment);
      assert (g_quadrant[0].partition.lower_segment == g_quadrant[1].partition.lower_segment);
      assert (g_quadrant[0].partition.operand_segment == g_quadrant[1].partition.operand_segment);
      assert (g_quadrant[0].partition.lower_zero == g_quadrant[1].partition.lower_zero);
      assert (g_quadrant[0].partition.factor_block == g_quadrant[1].partition.factor_block);
      assert (g_quadrant[0].partition.upper_read == g_quadrant[1].partition.upper_read);
      assert (g_quadrant[0].partition.lower_read == g_quadrant[1].partition.lower_read);
      assert (g_quadrant[0].partition.operand_read == g_quadrant[1].partition.operand_read);
      assert (g_quadrant[0].partition.scratch_result == g_quadrant[1].partition.scratch_result);
      assert (g_quadrant[0].partition.scratch_result_previous == g_quadrant[1].partition.scratch_result_previous);
      assert (g_quadrant[0].partition.tag_valid == g_quadrant[1].partition.tag_valid);
      assert (g_quadrant[0].partition.tag == g_quadrant[1].partition.tag);
      assert (g_quadrant[0].partition.u_flux_accumulator.flux_valid == g_quadrant[1].partition.u_flux_accumulator.flux_valid);
      assert (g_quadrant[0].interp.read_enable == g_quadrant[1].interp.read_enable);
      assert (g_quadrant[0].interp.read_index == g_quadrant[1].interp.read_index);
      assert (g_quadrant[0].interp.track == g_quadrant[1].interp.track);
      assert (g_quadrant[0].interp.coupling_valid == g_quadrant[1].interp.coupling_valid);
    end
  end

endmodule
