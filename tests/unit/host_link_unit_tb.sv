// Host link unit testbench

module host_link_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HOST_HALF_PERIOD = 8.0;
  localparam real MAIN_HALF_PERIOD = 6.6665;
  localparam real JITTER           = 0.2;
  localparam real MINIMUM_RESET    = 128.0;

  logic        host_clk = 1'b0;
  logic        clk = 1'b0;
  logic        host_reset_pin_n = 1'b1;
  logic        main_reset_pin_n = 1'b1;
  logic        host_rst_n;
  logic        rst_n;
  logic        host_in_valid = 1'b0;
  logic [31:0] host_in_data = '0;
  logic        host_in_ready;
  logic        host_out_valid;
  logic [31:0] host_out_data;
  logic        host_out_ready = 1'b0;
  logic        rx_valid;
  logic [31:0] rx_data;
  logic        rx_ready = 1'b0;
  logic        tx_valid = 1'b0;
  logic [31:0] tx_data = '0;
  logic        tx_ready;
  logic        link_active;

  reset_sync u_host_reset_sync (
    .clk       (host_clk),
    .rst_n_in  (host_reset_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (host_rst_n)
  );

  reset_sync u_main_reset_sync (
    .clk       (clk),
    .rst_n_in  (main_reset_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  host_link dut (.*);

  // Clocks with a random phase and jittered edges
  function automatic real jitter_delay();
    return (real'($urandom_range(2000)) / 1000.0 - 1.0) * JITTER;
  endfunction

  initial begin
    #(real'($urandom_range(16000)) / 1000.0);
    forever begin
      #(HOST_HALF_PERIOD + jitter_delay());
      host_clk = ~host_clk;
    end
  end

  initial begin
    #(real'($urandom_range(13333)) / 1000.0);
    forever begin
      #(MAIN_HALF_PERIOD + jitter_delay());
      clk = ~clk;
    end
  end

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Word coding, a sequence number and a check field
  function automatic logic [31:0] encode(input int number);
    logic [31:0] mixed;
    mixed = 32'(number) * 32'h9E37_79B1;
    return {20'(number), mixed[31:20]};
  endfunction

  function automatic bit genuine(input logic [31:0] word);
    return encode(int'(word[31:12])) == word;
  endfunction

  // Reset history, as the union of both reset pins
  real reset_assert_time = -1.0e9;
  real reset_release_time = -1.0e9;
  bit  reset_in_progress = 1'b0;
  int  reset_events = 0;
  real release_history [$];

  function automatic real release_before(input real moment);
    real latest = -1.0e9;
    foreach (release_history[i]) begin
      if (release_history[i] < moment) begin
        latest = release_history[i];
      end
    end
    return latest;
  endfunction

  // Scoreboard of one direction
  class direction_check;
    string name;
    real   reader_period;
    real   accept_time [$];
    int    last_received = -1;
    real   last_receive_time = -1.0e9;
    int    first_after_release = -1;
    bit    post_reset_seen = 1'b1;
    int    received = 0;

    function new(input string label, input real period);
      name          = label;
      reader_period = period;
    endfunction

    function void accepted();
      if (reset_release_time > reset_assert_time && $realtime > reset_release_time && first_after_release < 0
          && !reset_in_progress) begin
        first_after_release = accept_time.size();
      end
      accept_time.push_back($realtime);
    endfunction

    function void reset_started();
      first_after_release = -1;
      post_reset_seen     = 1'b0;
    endfunction

    function void check(input logic [31:0] word);
      int  number;
      real now;
      real grace;
      now   = $realtime;
      grace = reset_assert_time + 5.0 * reader_period;
      if (!genuine(word)) begin
        fail($sformatf("%s: corrupt word %h", name, word));
        return;
      end
      number = int'(word[31:12]);
      if (number >= accept_time.size()) begin
        fail($sformatf("%s: word %0d was never sent", name, number));
        return;
      end
      if (number <= last_received) begin
        fail($sformatf("%s: word %0d after word %0d", name, number, last_received));
      end
      if (number > last_received + 1 && accept_time[number - 1] > release_before(accept_time[number])) begin
        fail($sformatf("%s: words %0d to %0d lost without a reset", name, last_received + 1, number - 1));
      end
      if (now <= grace) begin
        if (accept_time[number] >= reset_assert_time) begin
          fail($sformatf("%s: word %0d accepted during a reset was delivered", name, number));
        end
      end else if (reset_in_progress) begin
        fail($sformatf("%s: word %0d delivered while a reset is in progress", name, number));
      end else if (accept_time[number] <= reset_release_time) begin
        fail($sformatf("%s: stale word %0d delivered after a reset", name, number));
      end else if (!post_reset_seen) begin
        post_reset_seen = 1'b1;
        if (number != first_after_release) begin
          fail($sformatf("%s: first word after reset is %0d, expected %0d", name, number, first_after_release));
        end
      end
      last_received     = number;
      last_receive_time = now;
      received++;
    endfunction
  endclass

  direction_check inbound  = new("inbound", 2.0 * MAIN_HALF_PERIOD);
  direction_check outbound = new("outbound", 2.0 * HOST_HALF_PERIOD);

  // Traffic rates in percent
  int host_write_percent = 80;
  int main_read_percent = 80;
  int main_write_percent = 80;
  int host_read_percent = 80;

  // Host side traffic
  always @(posedge host_clk) begin
    if (host_in_valid && host_in_ready) begin
      inbound.accepted();
      host_in_valid <= #1 1'b0;
    end
    if (host_out_valid && host_out_ready) begin
      outbound.check(host_out_data);
    end
    if (!(host_in_valid && !host_in_ready)) begin
      if ($urandom_range(99) < host_write_percent) begin
        host_in_valid <= #1 1'b1;
        host_in_data  <= #1 encode(inbound.accept_time.size());
      end
    end
    host_out_ready <= #1 $urandom_range(99) < host_read_percent;
  end

  // Engine side traffic
  always @(posedge clk) begin
    if (tx_valid && tx_ready) begin
      outbound.accepted();
      tx_valid <= #1 1'b0;
    end
    if (rx_valid && rx_ready) begin
      inbound.check(rx_data);
    end
    if (!(tx_valid && !tx_ready)) begin
      if ($urandom_range(99) < main_write_percent) begin
        tx_valid <= #1 1'b1;
        tx_data  <= #1 encode(outbound.accept_time.size());
      end
    end
    rx_ready <= #1 $urandom_range(99) < main_read_percent;
  end

  // Check that the ports close during a reset
  always @(posedge host_clk) begin
    if (!host_rst_n && (host_in_ready || host_out_valid)) begin
      fail("host port open during the host reset");
    end
    if (reset_in_progress && $realtime > reset_assert_time + 5.0 * 2.0 * HOST_HALF_PERIOD
        && (host_in_ready || host_out_valid)) begin
      fail("host port open during a reset");
    end
  end

  always @(posedge clk) begin
    if (!rst_n && (link_active || rx_valid || tx_ready)) begin
      fail("engine port open during the main reset");
    end
    if (reset_in_progress && $realtime > reset_assert_time + 5.0 * 2.0 * MAIN_HALF_PERIOD && link_active) begin
      fail("link_active high during a reset");
    end
  end

  // Reset pulses on the pins
  task automatic reset_pins(input bit host, input bit main, input real length, input real skew);
    reset_in_progress = 1'b1;
    reset_assert_time = $realtime;
    reset_events++;
    inbound.reset_started();
    outbound.reset_started();
    if (host) begin
      host_reset_pin_n = 1'b0;
    end
    if (main && skew > 0.0) begin
      #(skew);
    end
    if (main) begin
      main_reset_pin_n = 1'b0;
    end
    #(length);
    host_reset_pin_n = 1'b1;
    if (host && main && skew > 0.0) begin
      #(skew);
    end
    main_reset_pin_n  = 1'b1;
    reset_in_progress = 1'b0;
    reset_release_time = $realtime;
    release_history.push_back($realtime);
  endtask

  task automatic random_rates();
    host_write_percent = $urandom_range(100, 10);
    main_read_percent  = $urandom_range(100, 10);
    main_write_percent = $urandom_range(100, 10);
    host_read_percent  = $urandom_range(100, 10);
  endtask

  task automatic wait_for_host_write();
    @(posedge host_clk iff (host_in_valid && host_in_ready));
  endtask

  task automatic expect_traffic(input string where);
    int inbound_before;
    int outbound_before;
    inbound_before  = inbound.received;
    outbound_before = outbound.received;
    host_write_percent = 90;
    main_read_percent  = 90;
    main_write_percent = 90;
    host_read_percent  = 90;
    #2000;
    if (inbound.received == inbound_before || outbound.received == outbound_before) begin
      fail($sformatf("no traffic after %s", where));
    end
    if (!link_active) begin
      fail($sformatf("link not active after %s", where));
    end
  endtask

  initial begin
    string kinds [3] = '{"host reset", "main reset", "both resets"};

    // Start from a reset with a falling edge on both pins
    #1;
    reset_pins(1'b1, 1'b1, 200.0, 0.0);

    // Run free traffic at several rates
    $display("host_link: free traffic");
    for (int k = 0; k < 8; k++) begin
      random_rates();
      #5000;
    end
    expect_traffic("free traffic");

    // Sweep a minimum-length reset across the crossing of a word
    for (int kind = 0; kind < 3; kind++) begin
      $display("host_link: %s of minimum length, swept over a transfer", kinds[kind]);
      for (int offset = 0; offset < 64; offset++) begin
        random_rates();
        host_write_percent = 100;
        wait_for_host_write();
        #(real'(offset));
        reset_pins(kind != 1, kind != 0, MINIMUM_RESET, 0.0);
        #(real'($urandom_range(1500, 300)));
      end
      expect_traffic(kinds[kind]);
    end

    // Apply resets of random length, skew and traffic
    $display("host_link: random resets");
    for (int k = 0; k < 90; k++) begin
      int kind;
      random_rates();
      kind = k % 3;
      #(real'($urandom_range(3000, 50)));
      reset_pins(kind != 1, kind != 0, MINIMUM_RESET + real'($urandom_range(400)),
                 kind == 2 ? real'($urandom_range(40)) : 0.0);
    end
    expect_traffic("random resets");

    // Drain both directions
    $display("host_link: drain");
    host_write_percent = 0;
    main_write_percent = 0;
    main_read_percent  = 100;
    host_read_percent  = 100;
    #3000;
    if (inbound.last_received != inbound.accept_time.size() - 1) begin
      fail($sformatf("inbound drained to word %0d of %0d", inbound.last_received, inbound.accept_time.size()));
    end
    if (outbound.last_received != outbound.accept_time.size() - 1) begin
      fail($sformatf("outbound drained to word %0d of %0d", outbound.last_received, outbound.accept_time.size()));
    end

    $display("host_link: %0d resets, %0d inbound and %0d outbound words received",
             reset_events, inbound.received, outbound.received);
    if (errors == 0) begin
      $display("PASS host_link_unit_tb");
      $finish;
    end else begin
      $display("FAIL host_link_unit_tb: %0d errors", errors);
      $fatal(1);
    end
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("FAIL host_link_unit_tb: time limit");
    $fatal(1);
  end

endmodule
