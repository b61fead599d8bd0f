// Partition 3 and flux chain miter

module flux_last_miter #(
  parameter bit CONTRACT = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_start,
  input  logic        coupling_valid,
  input  logic [31:0] coupling_data,
  input  logic        stator_valid,
  input  logic [47:0] stator_current,
  input  logic        factor_valid,
  input  logic [6:0]  factor_addr,
  input  logic [17:0] factor_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  input  logic [63:0] upstream_flux_0,
  input  logic [63:0] upstream_flux_1,
  input  logic [63:0] upstream_flux_2
);

  logic        flux_valid [2];
  logic [63:0] flux_data [2];
  logic [1:0]  scan_out [2];
  logic        upstream_valid [3];
  logic [33:0] upstream_alpha [3];
  logic [33:0] upstream_beta [3];
  logic        sum_valid [2];
  logic [33:0] sum_alpha [2];
  logic [33:0] sum_beta [2];

  // Place both copies as u_bar_group3
  bar_group original (
    .clk, .rst_n, .step_start, .coupling_valid, .coupling_data, .stator_valid, .stator_current,
    .factor_valid, .factor_addr, .factor_data, .scan_en, .scan_mode, .scan_in,
    .flux_valid (flux_valid[0]),
    .flux_data  (flux_data[0]),
    .scan_out   (scan_out[0])
  );

  bar_group_mutant mutant (
    .clk, .rst_n, .step_start, .coupling_valid, .coupling_data, .stator_valid, .stator_current,
    .factor_valid, .factor_addr, .factor_data, .scan_en, .scan_mode, .scan_in,
    .flux_valid (flux_valid[1]),
    .flux_data  (flux_data[1]),
    .scan_out   (scan_out[1])
  );

  // Chain the three stages upstream
  // Partitions 0 to 2 take the same step start, stator word, reset and coupling timing as
  // partition 3, so in the top their flux pulses are the original's. Their flux words are free.
  flux_sum stage0 (
    .clk, .rst_n,
    .upstream_valid (1'b1),
    .upstream_alpha (34'sd0),
    .upstream_beta  (34'sd0),
    .flux_valid     (flux_valid[0]),
    .flux_data      (upstream_flux_0),
    .sum_valid      (upstream_valid[0]),
    .sum_alpha      (upstream_alpha[0]),
    .sum_beta       (upstream_beta[0])
  );

  flux_sum stage1 (
    .clk, .rst_n,
    .upstream_valid (upstream_valid[0]),
    .upstream_alpha (upstream_alpha[0]),
    .upstream_beta  (upstream_beta[0]),
    .flux_valid     (flux_valid[0]),
    .flux_data      (upstream_flux_1),
    .sum_valid      (upstream_valid[1]),
    .sum_alpha      (upstream_alpha[1]),
    .sum_beta       (upstream_beta[1])
  );

  flux_sum stage2 (
    .clk, .rst_n,
    .upstream_valid (upstream_valid[1]),
    .upstream_alpha (upstream_alpha[1]),
    .upstream_beta  (upstream_beta[1]),
    .flux_valid     (flux_valid[0]),
    .flux_data      (upstream_flux_2),
    .sum_valid      (upstream_valid[2]),
    .sum_alpha      (upstream_alpha[2]),
    .sum_beta       (upstream_beta[2])
  );

  // Add each copy's flux in its own stage 3
  flux_sum original_stage (
    .clk, .rst_n,
    .upstream_valid (upstream_valid[2]),
    .upstream_alpha (upstream_alpha[2]),
    .upstream_beta  (upstream_beta[2]),
    .flux_valid     (flux_valid[0]),
    .flux_data      (flux_data[0]),
    .sum_valid      (sum_valid[0]),
    .sum_alpha      (sum_alpha[0]),
    .sum_beta       (sum_beta[0])
  );

  flux_sum mutant_stage (
    .clk, .rst_n,
    .upstream_valid (upstream_valid[2]),
    .upstream_alpha (upstream_alpha[2]),
    .upstream_beta  (upstream_beta[2]),
    .flux_valid     (flux_valid[1]),
    .flux_data      (flux_data[1]),
    .sum_valid      (sum_valid[1]),
    .sum_alpha      (sum_alpha[1]),
    .sum_beta       (sum_beta[1])
  );

  // Track the step as the top drives the partition
  logic initial_cycle = 1'b1;
  logic in_step;
  logic stator_seen;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_step     <= 1'b0;
      stator_seen <= 1'b0;
    end else begin
      if (step_start) begin
        in_step     <= 1'b1;
        stator_seen <= 1'b0;
      end else if (flux_valid[0]) begin
        in_step <= 1'b0;
      end
      if (stator_valid) begin
        stator_seen <= 1'b1;
      end
    end
  end

  // Start both copies in one arbitrary state, under reset
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
      assume (original.u_sweep_control.sweeping == mutant.u_sweep_control.sweeping);
      assume (original.u_sweep_control.bar == mutant.u_sweep_control.bar);
      assume (original.u_sweep_control.segment == mutant.u_sweep_control.segment);
      assume (original.u_sweep_control.link_bar == mutant.u_sweep_control.link_bar);
      assume (original.u_sweep_control.operation == mutant.u_sweep_control.operation);
      assume (original.u_coupling_buffer.coupling_count == mutant.u_coupling_buffer.coupling_count);
      assume (original.u_coupling_buffer.stator_ready == mutant.u_coupling_buffer.stator_ready);
      assume (original.issue == mutant.issue);
      assume (original.sweeping == mutant.sweeping);
      assume (original.operation == mutant.operation);
      assume (original.bar == mutant.bar);
      assume (original.segment == mutant.segment);
      assume (original.upper_segment == mutant.upper_segment);
      assume (original.lower_segment == mutant.lower_segment);
      assume (original.operand_segment == mutant.operand_segment);
      assume (original.lower_zero == mutant.lower_zero);
      assume (original.factor_block == mutant.factor_block);
      assume (original.upper_read == mutant.upper_read);
      assume (original.lower_read == mutant.lower_read);
      assume (original.operand_read == mutant.operand_read);
      assume (original.scratch_result == mutant.scratch_result);
      assume (original.scratch_result_previous == mutant.scratch_result_previous);
      assume (original.tag_valid == mutant.tag_valid);
      assume (original.tag == mutant.tag);
      assume (original.u_sweep_control.busy == mutant.u_sweep_control.busy);
      assume (original.u_flux_accumulator.flux_valid == mutant.u_flux_accumulator.flux_valid);
      assume (original.u_flux_accumulator.flux_data == mutant.u_flux_accumulator.flux_data);
      assume (original_stage.sum_alpha == mutant_stage.sum_alpha);
      assume (original_stage.sum_beta == mutant_stage.sum_beta);
    end
  end

  // Drive the partition as the top does
  // No step starts and no factor word is written from a step start to that step's flux pulse,
  // and one stator word arrives inside each step. The open case drops this contract.
  always_comb begin
    if (CONTRACT && in_step) begin
      assume (!step_start);
      assume (!factor_valid);
    end
    if (CONTRACT && stator_valid) begin
      assume (in_step && !stator_seen);
    end
  end

  // Hold the cut flux sums equal
  // The script cuts alpha_sum and beta_sum of both accumulators to free values, which takes the
  // datapath out of the proof. Holding them equal is sound because the two copies differ only
  // in flux_last, which no datapath register reads, and every control signal the datapath
  // takes is asserted equal below: the control registers, and each use of the busy flag. The
  // clock gates, which are open here, gate only datapath registers, so the cut removes them.
  always_comb begin
    assume (original.u_flux_accumulator.alpha_sum == mutant.u_flux_accumulator.alpha_sum);
    assume (original.u_flux_accumulator.beta_sum == mutant.u_flux_accumulator.beta_sum);
  end

  // Compare the flux chain and the scan outputs in every cycle
  always_comb begin
    if (!initial_cycle) begin
      assert (sum_valid[0] == sum_valid[1]);
      assert (sum_alpha[0] == sum_alpha[1]);
      assert (sum_beta[0] == sum_beta[1]);
      assert (scan_out[0] == scan_out[1]);
    end
  end

  // Hold the control registers equal, and every use of busy
  always_comb begin
    if (!initial_cycle) begin
      assert (original.u_sweep_control.sweeping == mutant.u_sweep_control.sweeping);
      assert (original.u_sweep_control.bar == mutant.u_sweep_control.bar);
      assert (original.u_sweep_control.segment == mutant.u_sweep_control.segment);
      assert (original.u_sweep_control.link_bar == mutant.u_sweep_control.link_bar);
      assert (original.u_sweep_control.operation == mutant.u_sweep_control.operation);
      assert (original.u_coupling_buffer.coupling_count == mutant.u_coupling_buffer.coupling_count);
      assert (original.u_coupling_buffer.stator_ready == mutant.u_coupling_buffer.stator_ready);
      assert (original.issue == mutant.issue);
      assert (original.sweeping == mutant.sweeping);
      assert (original.operation == mutant.operation);
      assert (original.bar == mutant.bar);
      assert (original.segment == mutant.segment);
      assert (original.upper_segment == mutant.upper_segment);
      assert (original.lower_segment == mutant.lower_segment);
      assert (original.operand_segment == mutant.operand_segment);
      assert (original.lower_zero == mutant.lower_zero);
      assert (original.factor_block == mutant.factor_block);
      assert (original.upper_read == mutant.upper_read);
      assert (original.lower_read == mutant.lower_read);
      assert (original.operand_read == mutant.operand_read);
      assert (original.scratch_result == mutant.scratch_result);
      assert (original.scratch_result_previous == mutant.scratch_result_previous);
      assert (original.tag_valid == mutant.tag_valid);
      assert (original.tag == mutant.tag);
      assert (original.u_coupling_buffer.clear == mutant.u_coupling_buffer.clear);
      assert (original.u_coupling_buffer.coupling_write == mutant.u_coupling_buffer.coupling_write);
      assert (original.u_coupling_buffer.stator_write == mutant.u_coupling_buffer.stator_write);
      assert (original.u_factor_store.write_enable == mutant.u_factor_store.write_enable);
      assert ((step_start && !original.busy) == (step_start && !mutant.busy));
    end
  end

endmodule
