// Host link driver

module host_port (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  longint      clk_cycle,
  output logic        host_in_valid,
  output logic [31:0] host_in_data,
  input  logic        host_in_ready,
  input  logic        host_out_valid,
  input  logic [31:0] host_out_data,
  output logic        host_out_ready
);

  logic [31:0] send_queue [$];
  logic [31:0] receive_queue [$];
  longint      receive_cycles [$];
  longint      sent_words;
  longint      received_words;
  longint      last_sent_cycle;
  longint      last_received_cycle;
  int          gap_percent;
  int          stall_percent;
  bit          hold_ready;
  bit          withdraw;
  int unsigned random_state;

  initial begin
    host_in_valid = 1'b0;
    host_in_data = '0;
    host_out_ready = 1'b0;
    sent_words = 0;
    received_words = 0;
    last_sent_cycle = 0;
    last_received_cycle = 0;
    gap_percent = 0;
    stall_percent = 0;
    hold_ready = 1'b0;
    withdraw = 1'b0;
    random_state = 32'h1234_5678;
  end

  // Step the random sequence
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Drop everything not yet sent
  function automatic void clear_sends();
    send_queue.delete();
    withdraw = 1'b1;
  endfunction

  // Drop everything received
  function automatic void clear_receives();
    receive_queue.delete();
    receive_cycles.delete();
  endfunction

  // Take the oldest received word
  function automatic logic [31:0] take_word();
    void'(receive_cycles.pop_front());
    return receive_queue.pop_front();
  endfunction

  // Check that every queued word has been taken
  function automatic bit idle();
    return send_queue.size() == 0 && !host_in_valid;
  endfunction

  // Send words, holding valid until each is taken
  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      host_in_valid <= 1'b0;
      withdraw <= 1'b0;
    end else begin
      automatic bit taken = host_in_valid && host_in_ready;

      if (taken) begin
        sent_words <= sent_words + 1;
        last_sent_cycle <= clk_cycle;
      end

      if (withdraw) begin
        host_in_valid <= 1'b0;
        withdraw <= 1'b0;
      end else if (!host_in_valid || taken) begin
        if (send_queue.size() > 0 && (next_random() % 100) >= gap_percent) begin
          host_in_valid <= 1'b1;
          host_in_data <= send_queue.pop_front();
        end else begin
          host_in_valid <= 1'b0;
        end
      end
    end
  end

  // Collect reply words
  always @(posedge host_clk) begin
    if (host_out_valid && host_out_ready) begin
      receive_queue.push_back(host_out_data);
      receive_cycles.push_back(clk_cycle);
      received_words <= received_words + 1;
      last_received_cycle <= clk_cycle;
    end

    if (!host_rst_n || hold_ready) begin
      host_out_ready <= 1'b0;
    end else begin
      host_out_ready <= (next_random() % 100) >= stall_percent;
    end
  end

endmodule
