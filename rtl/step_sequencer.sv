// Step sequencer

module step_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_run,
  input  logic        cmd_stop,
  input  logic [7:0]  step_period,
  input  logic        step_done,
  output logic        step_start,
  output logic        step_start_next,
  output logic        running,
  output logic        idle,
  output logic        overrun,
  output logic [7:0]  step_cycles_last,
  output logic [7:0]  step_cycles_max,
  output logic [31:0] step_count
);

  logic       in_step;
  logic       first_pending;
  logic [8:0] elapsed;

  logic       run_accepted;
  logic       done_accepted;
  logic       running_next;
  logic       in_step_next;
  logic       first_pending_next;
  logic [8:0] period;
  logic       due_next;
  logic       start_next;
  logic [7:0] done_index;

  // Decode the commands
  assign run_accepted  = cmd_run && !running;
  assign done_accepted = step_done && in_step;
  assign running_next  = run_accepted || (running && !cmd_stop);

  // Track the step in progress
  assign in_step_next = step_start || (in_step && !done_accepted);

  // Find when the next start is due
  assign period             = {step_period == 8'd0, step_period};
  assign first_pending_next = run_accepted || (first_pending && !step_start);
  assign due_next           = first_pending_next || (elapsed + 9'd1 >= period);

  // Start only when the previous step has finished
  assign start_next = running_next && due_next && !in_step_next;

  assign step_start_next = start_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      in_step       <= 1'b0;
      first_pending <= 1'b0;
      step_start    <= 1'b0;
      elapsed       <= '0;
    end else begin
      running       <= running_next;
      in_step       <= in_step_next;
      first_pending <= first_pending_next;
      step_start    <= start_next;
      if (start_next) begin
        elapsed <= '0;
      end else if (elapsed != 9'd256) begin
        elapsed <= elapsed + 9'd1;
      end
    end
  end

  // Flag a periodic start held by a late step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (run_accepted) begin
      overrun <= 1'b0;
    end else if (running_next && due_next && in_step_next && !first_pending_next) begin
      overrun <= 1'b1;
    end
  end

  // Measure the finished step
  assign done_index = elapsed[8] ? 8'd255 : elapsed[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_cycles_last <= '0;
      step_cycles_max  <= '0;
      step_count       <= '0;
    end else begin
      if (done_accepted) begin
        step_cycles_last <= done_index;
        step_count       <= step_count + 32'd1;
      end
      if (run_accepted) begin
        step_cycles_max <= '0;
      end else if (done_accepted && done_index > step_cycles_max) begin
        step_cycles_max <= done_index;
      end
    end
  end

  assign idle = !running && !in_step;

endmodule
