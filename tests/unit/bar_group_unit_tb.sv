// Bar group unit testbench

module bar_group_unit_tb;

  parameter int SEGMENTS = 4;

  localparam int BARS = 7;
  localparam int MAX_STEPS = 1024;
  localparam int RECORD_WORDS = 9;
  localparam int RESULT_WORDS = 1 + BARS * SEGMENTS;
  localparam int FACTOR_WORDS = 16 * SEGMENTS + 2;
  localparam int STEP_CYCLES = 28 * SEGMENTS + 6;
  localparam int TIMEOUT = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        step_start = 1'b0;
  logic        coupling_valid = 1'b0;
  logic [31:0] coupling_data = '0;
  logic        stator_valid = 1'b0;
  logic [47:0] stator_current = '0;
  logic        flux_valid;
  logic [63:0] flux_data;
  logic        factor_valid = 1'b0;
  logic [6:0]  factor_addr = '0;
  logic [17:0] factor_data = '0;
  logic [1:0]  scan_out;

  logic [31:0] size [2];
  logic [31:0] factor_line [FACTOR_WORDS];
  logic [63:0] stimulus [MAX_STEPS * RECORD_WORDS];
  logic [63:0] expected [MAX_STEPS * RESULT_WORDS];

  string       directory;
  int          steps;
  int          cycle = 0;
  int          errors = 0;
  int          monitor_errors = 0;
  int          fastest = 1000;
  int          slowest = 0;
  int          flux_pulses = 0;
  logic [63:0] held_flux;
  logic        flux_seen = 1'b0;

  always #5 clk = ~clk;

  bar_group #(
    .SEGMENTS (SEGMENTS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .step_start     (step_start),
    .coupling_valid (coupling_valid),
    .coupling_data  (coupling_data),
    .stator_valid   (stator_valid),
    .stator_current (stator_current),
    .flux_valid     (flux_valid),
    .flux_data      (flux_data),
    .factor_valid   (factor_valid),
    .factor_addr    (factor_addr),
    .factor_data    (factor_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // Count cycles and watch the flux output
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (flux_valid) begin
      flux_pulses <= flux_pulses + 1;
      held_flux <= flux_data;
      flux_seen <= 1'b1;
    end else if (flux_seen && (flux_data !== held_flux)) begin
      $display("FAIL cycle %0d: flux_data changed between pulses", cycle);
      monitor_errors <= monitor_errors + 1;
    end
    if (scan_out !== 2'b00) begin
      $display("FAIL cycle %0d: scan_out is not zero", cycle);
      monitor_errors <= monitor_errors + 1;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Write every factor word while idle
  task automatic load_factors();
    for (int i = 0; i < FACTOR_WORDS; i++) begin
      factor_valid = 1'b1;
      factor_addr = factor_line[i][24:18];
      factor_data = factor_line[i][17:0];
      wait_cycles(1);
    end
    factor_valid = 1'b0;
  endtask

  task automatic send_stator(input int delay, input logic [47:0] word);
    wait_cycles(delay);
    stator_valid = 1'b1;
    stator_current = word;
    wait_cycles(1);
    stator_valid = 1'b0;
    stator_current = '0;
  endtask

  task automatic send_couplings(input int delay, input int gap, input int record);
    wait_cycles(delay);
    for (int b = 0; b < BARS; b++) begin
      coupling_valid = 1'b1;
      coupling_data = stimulus[record + 1 + b][31:0];
      wait_cycles(1);
      coupling_valid = 1'b0;
      coupling_data = '0;
      wait_cycles(gap);
    end
  endtask

  // Try a start and a factor write while busy, both must be ignored
  task automatic poke_busy(input int delay);
    if (delay == 0) begin
      return;
    end
    wait_cycles(delay);
    step_start = 1'b1;
    factor_valid = 1'b1;
    factor_addr = 7'd0;
    factor_data = 18'h15555;
    wait_cycles(1);
    step_start = 1'b0;
    factor_valid = 1'b0;
  endtask

  task automatic pulse_reset(input int delay);
    if (delay == 0) begin
      return;
    end
    wait_cycles(delay);
    rst_n = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
  endtask

  task automatic check_currents(input int step, input int result);
    for (int b = 0; b < BARS; b++) begin
      for (int k = 0; k < SEGMENTS; k++) begin
        if (dut.u_state_bank.current[b][k] !== expected[result + 1 + b * SEGMENTS + k]) begin
          $display("FAIL step %0d: bar %0d segment %0d current %h, expected %h", step, b, k,
                   dut.u_state_bank.current[b][k], expected[result + 1 + b * SEGMENTS + k]);
          errors++;
        end
      end
    end
  endtask

  // Run one step and compare its flux and currents
  task automatic run_step(input int step);
    int          record;
    int          result;
    logic [63:0] control;
    int          stator_delay;
    int          coupling_delay;
    int          coupling_gap;
    int          reset_cycle;
    int          poke_cycle;
    int          start_cycle;
    int          pulses_before;
    int          elapsed;

    record = step * RECORD_WORDS;
    result = step * RESULT_WORDS;
    control = stimulus[record];
    stator_delay = int'(control[7:0]);
    coupling_delay = int'(control[15:8]);
    coupling_gap = int'(control[23:16]);
    reset_cycle = int'(control[39:24]);
    poke_cycle = int'(control[55:40]);
    pulses_before = flux_pulses;

    step_start = 1'b1;
    start_cycle = cycle;
    wait_cycles(1);
    step_start = 1'b0;

    fork
      send_stator(stator_delay - 1, stimulus[record + 8][47:0]);
      send_couplings(coupling_delay - 1, coupling_gap, record);
      poke_busy(poke_cycle);
      pulse_reset(reset_cycle);
    join

    if (reset_cycle != 0) begin
      wait_cycles(150);
      if (flux_pulses != pulses_before) begin
        $display("FAIL step %0d: flux_valid after a reset inside the step", step);
        errors++;
      end
      check_currents(step, result);
      $display("step %0d: reset at cycle %0d, state cleared", step, reset_cycle);
      return;
    end

    while (!flux_valid && (cycle - start_cycle < TIMEOUT)) begin
      @(posedge clk);
    end
    if (!flux_valid) begin
      $display("FAIL step %0d: no flux_valid within %0d cycles", step, TIMEOUT);
      $fatal(1, "timeout");
    end
    elapsed = cycle - start_cycle;
    @(negedge clk);

    if (flux_data !== expected[result]) begin
      $display("FAIL step %0d: flux %h, expected %h", step, flux_data, expected[result]);
      errors++;
    end
    check_currents(step, result);

    wait_cycles(1);
    if (flux_valid) begin
      $display("FAIL step %0d: flux_valid longer than one cycle", step);
      errors++;
    end

    // Expect the full step time when the words came in time
    if ((stator_delay <= 30) && (coupling_gap <= 3)) begin
      fastest = (elapsed < fastest) ? elapsed : fastest;
      slowest = (elapsed > slowest) ? elapsed : slowest;
      if (elapsed != STEP_CYCLES) begin
        $display("FAIL step %0d: %0d cycles from step_start to flux_valid", step, elapsed);
        errors++;
      end
    end

    if ((steps <= 64) || (step % 50 == 0)) begin
      $display("step %0d: %0d cycles, flux %h, %0d errors so far", step, elapsed, flux_data, errors);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    $readmemh({directory, "/size.hex"}, size);
    $readmemh({directory, "/factors.hex"}, factor_line);
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);
    steps = int'(size[0]);
    if (int'(size[1]) != SEGMENTS) begin
      $fatal(1, "vectors are for S = %0d, the testbench has S = %0d", size[1], SEGMENTS);
    end
    $display("bar_group unit: S = %0d, %0d steps from %s", SEGMENTS, steps, directory);

    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);

    load_factors();
    $display("factors loaded");
    wait_cycles(2);

    for (int step = 0; step < steps; step++) begin
      run_step(step);
      wait_cycles(3);
    end

    $display("FIGURE bar_group_step_cycles %0d to %0d", fastest, slowest);
    errors += monitor_errors;
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d steps bit-exact", steps);
    $finish;
  end

endmodule
