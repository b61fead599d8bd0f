// Step sequencer unit testbench

module step_sequencer_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cmd_run = 1'b0;
  logic        cmd_stop = 1'b0;
  logic [7:0]  step_period = 8'd150;
  logic        step_done;
  logic        step_start;
  logic        step_start_next;
  logic        running;
  logic        idle;
  logic        overrun;
  logic [7:0]  step_cycles_last;
  logic [7:0]  step_cycles_max;
  logic [31:0] step_count;

  step_sequencer dut (.*);

  always #6.6665 clk = ~clk;

  // Give the asynchronous reset a falling edge
  initial begin
    #1;
    rst_n = 1'b0;
  end

  int cycle = 0;
  int errors = 0;
  int starts_seen = 0;
  logic start_foretold = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Engine stand-in, done at a set index after each start
  int   step_length = 100;
  int   model_index = 0;
  logic model_active = 1'b0;

  assign step_done = model_active && model_index == step_length;

  always @(posedge clk) begin
    if (!rst_n) begin
      model_active <= #1 1'b0;
      model_index  <= #1 0;
    end else if (step_start) begin
      model_active <= #1 1'b1;
      model_index  <= #1 1;
    end else begin
      if (step_done) begin
        model_active <= #1 1'b0;
      end
      model_index <= #1 model_index + 1;
    end
  end

  // Expected behaviour, event by event
  int last_start = -1;
  int last_done = -1;
  int run_cycle = -1;
  int done_total = 0;
  int expected_max = 0;
  bit first_expected = 1'b0;
  bit expected_running = 1'b0;
  bit expected_overrun = 1'b0;
  bit check_done_next = 1'b0;
  int done_index_seen = 0;

  function automatic int period_cycles();
    return step_period == 8'd0 ? 256 : int'(step_period);
  endfunction

  function automatic int maximum(input int a, input int b);
    return a > b ? a : b;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      last_start       = -1;
      last_done        = -1;
      run_cycle        = -1;
      done_total       = 0;
      expected_max     = 0;
      first_expected   = 1'b0;
      expected_running = 1'b0;
      expected_overrun = 1'b0;
      check_done_next  = 1'b0;
      start_foretold   = 1'b0;
    end else begin
      // Check the figures one cycle after a done
      if (check_done_next) begin
        check_done_next = 1'b0;
        if (step_cycles_last != 8'(done_index_seen)) begin
          fail($sformatf("step_cycles_last %0d, expected %0d", step_cycles_last, done_index_seen));
        end
        if (step_cycles_max != 8'(expected_max)) begin
          fail($sformatf("step_cycles_max %0d, expected %0d", step_cycles_max, expected_max));
        end
        if (step_count != 32'(done_total)) begin
          fail($sformatf("step_count %0d, expected %0d", step_count, done_total));
        end
      end

      // Check idle and running
      if (running != expected_running) begin
        fail($sformatf("running %0b, expected %0b", running, expected_running));
      end
      if (idle != (!expected_running && !model_active && !step_start)) begin
        fail($sformatf("idle %0b with running %0b and step %0b", idle, expected_running, model_active));
      end

      // Check that step_start_next foretells step_start
      if (step_start != start_foretold) begin
        fail($sformatf("step_start %0b after step_start_next %0b", step_start, start_foretold));
      end
      start_foretold = step_start_next;

      // Check each start against the rules
      if (step_start) begin
        int expected_cycle;
        starts_seen++;
        if (!expected_running) begin
          fail("step_start while not running");
        end
        if (model_active) begin
          fail("step_start before the previous step was done");
        end
        if (first_expected) begin
          expected_cycle = maximum(run_cycle + 1, last_done + 1);
          first_expected = 1'b0;
        end else begin
          expected_cycle = maximum(last_start + period_cycles(), last_done + 1);
          if (last_start + period_cycles() <= last_done) begin
            expected_overrun = 1'b1;
          end
        end
        if (cycle != expected_cycle) begin
          fail($sformatf("step_start at %0d, expected %0d", cycle, expected_cycle));
        end
        if (overrun != expected_overrun) begin
          fail($sformatf("overrun %0b at a start, expected %0b", overrun, expected_overrun));
        end
        last_start = cycle;
      end

      // Record the done
      if (step_done) begin
        done_total++;
        done_index_seen = cycle - last_start > 255 ? 255 : cycle - last_start;
        expected_max    = maximum(expected_max, done_index_seen);
        last_done       = cycle;
        check_done_next = 1'b1;
      end

      // Record the commands
      if (cmd_run && !expected_running) begin
        expected_running = 1'b1;
        expected_overrun = 1'b0;
        expected_max     = 0;
        first_expected   = 1'b1;
        run_cycle        = cycle;
      end
      if (cmd_stop) begin
        expected_running = 1'b0;
        first_expected   = 1'b0;
      end
    end
  end

  // Drive inputs 1 ns after the edge, because under Verilator an update from a resumed task can reach the flops at that same edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      next_cycle();
    end
  endtask

  task automatic pulse_run();
    cmd_run = 1'b1;
    next_cycle();
    cmd_run = 1'b0;
  endtask

  task automatic pulse_stop();
    cmd_stop = 1'b1;
    next_cycle();
    cmd_stop = 1'b0;
  endtask

  task automatic wait_idle();
    int guard = 0;
    while (!idle && guard < 2000) begin
      next_cycle();
      guard++;
    end
    if (!idle) begin
      fail("engine never became idle");
    end
  endtask

  task automatic expect_overrun(input bit value, input string where);
    if (overrun != value) begin
      fail($sformatf("%s: overrun %0b, expected %0b", where, overrun, value));
    end
  endtask

  initial begin
    int starts_before;

    // Check the reset state
    $display("step_sequencer: reset state");
    wait_cycles(4);
    if (step_start || running || !idle || overrun || step_count != 0 || step_cycles_last != 0 || step_cycles_max != 0) begin
      fail("outputs not at their reset values");
    end
    rst_n = 1'b1;
    wait_cycles(3);

    // Run at the default period with short steps
    $display("step_sequencer: period 150, steps of 120 cycles");
    step_length = 120;
    pulse_run();
    wait_cycles(150 * 5 + 10);
    expect_overrun(1'b0, "normal running");

    // Repeat RUN while running
    $display("step_sequencer: RUN while running");
    starts_before = starts_seen;
    pulse_run();
    wait_cycles(310);
    if (starts_seen != starts_before + 2) begin
      fail($sformatf("%0d starts after a repeated RUN, expected 2", starts_seen - starts_before));
    end

    // Force overruns with long steps
    $display("step_sequencer: steps of 170 cycles overrun");
    step_length = 170;
    wait_cycles(171 * 4);
    expect_overrun(1'b1, "long steps");
    pulse_run();
    wait_cycles(5);
    expect_overrun(1'b1, "RUN while running");

    // Stop and let the step complete
    $display("step_sequencer: STOP during a step");
    while (!step_start) begin
      next_cycle();
    end
    wait_cycles(30);
    pulse_stop();
    starts_before = starts_seen;
    wait_idle();
    wait_cycles(400);
    if (starts_seen != starts_before) begin
      fail("a step started after STOP");
    end
    if (step_cycles_last != 8'd170) begin
      fail("the stopped step did not complete");
    end

    // Clear overrun and maximum with RUN
    $display("step_sequencer: RUN clears overrun and maximum");
    step_length = 60;
    pulse_run();
    expect_overrun(1'b0, "after RUN");
    wait_cycles(150 * 3);
    if (step_cycles_max != 8'd60) begin
      fail($sformatf("step_cycles_max %0d after RUN, expected 60", step_cycles_max));
    end

    // Restart while the last step still runs
    $display("step_sequencer: STOP then RUN inside one step");
    step_length = 90;
    while (!step_start) begin
      next_cycle();
    end
    wait_cycles(10);
    pulse_stop();
    wait_cycles(5);
    pulse_run();
    wait_cycles(150 * 3);
    expect_overrun(1'b0, "restart inside a step");

    // Finish exactly when the next start is due
    $display("step_sequencer: done in the cycle the start is due");
    step_length = 150;
    wait_cycles(152 * 3);
    expect_overrun(1'b1, "done at the due cycle");
    pulse_stop();
    wait_idle();

    // Use the longest period and a saturating step
    $display("step_sequencer: period 0 means 256, step_cycles saturates");
    step_period = 8'd0;
    step_length = 200;
    pulse_run();
    wait_cycles(256 * 3);
    expect_overrun(1'b0, "period 256");
    step_length = 300;
    wait_cycles(301 * 3);
    expect_overrun(1'b1, "steps of 300 cycles");
    if (step_cycles_last != 8'd255 || step_cycles_max != 8'd255) begin
      fail("step_cycles did not saturate at 255");
    end
    pulse_stop();
    wait_idle();

    // Use the shortest period
    $display("step_sequencer: period 1");
    step_period = 8'd1;
    step_length = 3;
    pulse_run();
    wait_cycles(40);
    expect_overrun(1'b1, "period 1");
    pulse_stop();
    wait_idle();

    // Reset in the middle of a step
    $display("step_sequencer: reset during a step");
    step_period = 8'd150;
    step_length = 100;
    pulse_run();
    wait_cycles(50);
    rst_n = 1'b0;
    wait_cycles(3);
    if (running || !idle || overrun || step_count != 0 || step_start) begin
      fail("state not cleared by reset");
    end
    rst_n = 1'b1;
    wait_cycles(3);
    pulse_run();
    wait_cycles(400);
    pulse_stop();
    wait_idle();

    $display("step_sequencer: %0d starts checked", starts_seen);
    if (errors == 0) begin
      $display("PASS step_sequencer_unit_tb");
      $finish;
    end else begin
      $display("FAIL step_sequencer_unit_tb: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
