// Gate-capture interface

module gate_interface (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_run,
  input  logic        cmd_stop,
  input  logic        idle,
  input  logic        step_start,
  input  logic        step_start_next,
  input  logic [14:0] gate_range,
  output logic [15:0] control,
  input  logic [47:0] timestamp,
  output logic        counts_valid,
  output logic [47:0] on_counts
);

  logic        arm;
  logic [15:0] window_edges;
  logic [14:0] position;
  logic        closing;
  logic [1:0]  closed;
  logic [1:0]  started;
  logic [47:0] timestamp_capture;

  // Arm with the run's first step and drive the macro inputs from registers only
  // The arm rises at the edge that starts the first step, which waits for a step still running
  // after a STOP, so the macro counts from step cycle 0 and each window of GATE_RANGE cycles
  // closes at the edge that starts the next step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 16'd0;
    end else begin
      control <= {!cmd_stop && (arm || step_start_next), gate_range};
    end
  end

  assign arm = control[15];

  // Capture the macro outputs directly
  always_ff @(posedge clk) begin
    timestamp_capture <= timestamp;
  end

  // Follow the macro's window position
  // A window closes on the edge that completes its length, and a length of 0 or 1 closes one
  // at every edge, as in the macro.
  assign window_edges = {1'b0, position} + 16'd1;
  assign closing      = arm && window_edges >= {1'b0, control[14:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 15'd0;
      closed   <= 2'd0;
    end else begin
      if (!arm || closing) begin
        position <= 15'd0;
      end else begin
        position <= position + 15'd1;
      end
      closed <= {closed[0], closing};
    end
  end

  // Keep the last finished window
  // A closed window reaches the capture register two cycles after its last edge. The
  // register is cleared while the engine is idle, so the first step after RUN sees zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      on_counts <= 48'd0;
    end else if ((idle || cmd_run) && !arm) begin
      on_counts <= 48'd0;
    end else if (closed[1]) begin
      on_counts <= timestamp_capture;
    end
  end

  // Hand the counts over two cycles after step start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 2'd0;
    end else begin
      started <= {started[0], step_start};
    end
  end

  assign counts_valid = started[1];

endmodule
