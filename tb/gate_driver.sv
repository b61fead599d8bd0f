// Gate pulse generator

module gate_driver #(
  parameter int WINDOW = 150,
  parameter int DEAD_TIME = 2
) (
  input  logic        clk,
  input  longint      cycle,
  input  longint      origin,
  input  longint      aligned_from,
  input  logic [47:0] counts,
  input  logic        hold,
  input  logic [5:0]  hold_levels,
  input  logic        scatter,
  output longint      step,
  output logic [5:0]  gate_in
);

  // Spread the on-cycles of a window by a stride coprime to its length
  localparam int STRIDE = 77;

  longint position;
  int     window_cycle;
  logic [15:0] requested [3];

  assign requested[0] = counts[15:0];
  assign requested[1] = counts[31:16];
  assign requested[2] = counts[47:32];

  initial begin
    gate_in = 6'b101010;
  end

  // Place the window of this cycle
  always_comb begin
    if (cycle >= aligned_from && cycle >= origin) begin
      position = cycle - origin;
      step = position / WINDOW;
      window_cycle = int'(position % WINDOW);
    end else begin
      position = cycle;
      step = -1;
      window_cycle = int'(cycle % WINDOW);
    end
  end

  // Drive one centred pulse per phase and window, scattered on-cycles, or fixed levels
  // Scattered upper gates change from cycle to cycle, so a window that is shifted against the
  // steps counts differently, and they keep exactly the requested count in every aligned window.
  always @(negedge clk) begin
    if (hold) begin
      gate_in <= hold_levels;
    end else if (scatter) begin
      for (int p = 0; p < 3; p++) begin
        automatic int on = (step < 0) ? WINDOW / 2 : int'(requested[p]);
        automatic bit upper = (window_cycle * STRIDE + 50 * p) % WINDOW < on;

        gate_in[2*p] <= upper;
        gate_in[2*p+1] <= !upper;
      end
    end else begin
      for (int p = 0; p < 3; p++) begin
        automatic int on = (step < 0) ? WINDOW / 2 : int'(requested[p]);
        automatic int lead;
        automatic bit upper;
        automatic bit lower;

        if (on > WINDOW) begin
          on = WINDOW;
        end
        lead = (WINDOW - on) / 2;
        upper = window_cycle >= lead && window_cycle < lead + on;
        lower = on == 0 || window_cycle < lead - DEAD_TIME || window_cycle >= lead + on + DEAD_TIME;
        gate_in[2*p] <= upper;
        gate_in[2*p+1] <= lower;
      end
    end
  end

endmodule
