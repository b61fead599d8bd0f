// Mechanical model and DAC word unit testbench

module mech_model_tb;

  localparam int STEPS = 400;
  localparam int INPUT_BITS = 24 * 2 + 34 * 2 + 18 * 4 + 1 + 64;
  localparam int EXPECTED_BITS = 32 * 5 + 64;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               step_start = 1'b0;
  logic               current_valid = 1'b0;
  logic               flux_valid = 1'b0;
  logic signed [33:0] flux_sum_alpha;
  logic signed [33:0] flux_sum_beta;
  logic signed [23:0] current_alpha;
  logic signed [23:0] current_beta;
  logic signed [17:0] inv_j;
  logic signed [17:0] t_load;
  logic signed [17:0] friction;
  logic signed [17:0] angle_gain;
  logic               speed_write = 1'b0;
  logic               angle_write = 1'b0;
  logic        [31:0] state_data;
  logic signed [31:0] rotor_flux_alpha;
  logic signed [31:0] rotor_flux_beta;
  logic signed [31:0] torque;
  logic signed [31:0] speed;
  logic        [31:0] angle;
  logic signed [20:0] phase_b_term;
  logic               update_done;
  logic               dac_valid;
  logic        [63:0] dac_data;

  logic [INPUT_BITS-1:0]    inputs [STEPS];
  logic [EXPECTED_BITS-1:0] expected [STEPS];

  mech_model dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .step_start       (step_start),
    .current_valid    (current_valid),
    .flux_valid       (flux_valid),
    .flux_sum_alpha   (flux_sum_alpha),
    .flux_sum_beta    (flux_sum_beta),
    .current_alpha    (current_alpha),
    .current_beta     (current_beta),
    .inv_j            (inv_j),
    .t_load           (t_load),
    .friction         (friction),
    .angle_gain       (angle_gain),
    .speed_write      (speed_write),
    .angle_write      (angle_write),
    .state_data       (state_data),
    .rotor_flux_alpha (rotor_flux_alpha),
    .rotor_flux_beta  (rotor_flux_beta),
    .torque           (torque),
    .speed            (speed),
    .angle            (angle),
    .phase_b_term     (phase_b_term),
    .update_done      (update_done)
  );

  dac_output dac (
    .clk           (clk),
    .rst_n         (rst_n),
    .current_alpha (current_alpha),
    .speed         (speed),
    .phase_b_term  (phase_b_term),
    .torque        (torque),
    .issue         (update_done),
    .dac_valid     (dac_valid),
    .dac_data      (dac_data)
  );

  always #5 clk = !clk;

  // Step to 1 ns after the next rising edge
  // Inputs are driven and outputs read away from the edge, because Verilator and Icarus order
  // a testbench process against the registers of the same edge differently.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  initial begin
    string       folder;
    int          errors;
    int          cycles;
    logic        preset;
    logic [31:0] preset_speed;
    logic [31:0] preset_angle;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit_top/vectors";
    end
    $readmemh({folder, "/mech_inputs.hex"}, inputs);
    $readmemh({folder, "/mech_expected.hex"}, expected);
    $display("mech_model_tb: %0d steps from %s", STEPS, folder);

    errors = 0;
    repeat (3) next_cycle();
    rst_n <= 1'b1;
    repeat (2) next_cycle();

    for (int step = 0; step < STEPS; step++) begin
      {current_alpha, current_beta, flux_sum_alpha, flux_sum_beta, inv_j, t_load, friction,
       angle_gain, preset, preset_speed, preset_angle} = inputs[step];

      // Write speed and angle as WRITE_STATE does
      if (preset) begin
        state_data  <= preset_speed;
        speed_write <= 1'b1;
        next_cycle();
        speed_write <= 1'b0;
        state_data  <= preset_angle;
        angle_write <= 1'b1;
        next_cycle();
        angle_write <= 1'b0;
      end

      // Start the step, then deliver the currents and the flux sum
      step_start <= 1'b1;
      next_cycle();
      step_start <= 1'b0;
      repeat (4) next_cycle();
      current_valid <= 1'b1;
      next_cycle();
      current_valid <= 1'b0;
      repeat (4) next_cycle();
      flux_valid <= 1'b1;
      next_cycle();
      flux_valid <= 1'b0;

      // Wait for the DAC word
      cycles = 1;
      while (!dac_valid && cycles < 100) begin
        next_cycle();
        cycles++;
      end
      if (cycles != 12) begin
        $display("step %0d: dac_valid %0d cycles after the flux sum, expected 12", step, cycles);
        errors++;
      end

      // Compare with the golden values
      if ({rotor_flux_alpha, rotor_flux_beta, torque, speed, angle, dac_data} !== expected[step]) begin
        errors++;
        if (errors < 10) begin
          $display("step %0d: got psi %h %h torque %h speed %h angle %h dac %h", step,
                   rotor_flux_alpha, rotor_flux_beta, torque, speed, angle, dac_data);
          $display("step %0d: expected %h", step, expected[step]);
        end
      end
      if (step % 100 == 99) begin
        $display("mech_model_tb: %0d steps compared, %0d errors", step + 1, errors);
      end
      repeat (3) next_cycle();
    end

    if (errors == 0) begin
      $display("mech_model_tb PASS");
    end else begin
      $display("mech_model_tb FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("mech_model_tb FAIL: watchdog");
    $fatal(1);
  end

endmodule
