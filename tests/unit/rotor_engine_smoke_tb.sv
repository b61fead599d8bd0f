// Rotor engine smoke testbench
`timescale 1ns / 1ps

module rotor_engine_smoke_tb;

  localparam int STEP_PERIOD = 150;
  localparam int QUIET_CYCLES = 1024;
  localparam int CONFIG_DEPTH = 4096;
  localparam int CASE_DEPTH = 1024;

  // Clocks
  real  clk_period_ns = 13.333;
  logic clk = 1'b0;
  logic host_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
  end

  always #(clk_period_ns / 2.0) clk = !clk;

  initial begin
    #3.1;
    forever #8.0 host_clk = !host_clk;
  end

  // Ports
  logic        rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  logic        host_in_valid = 1'b0;
  logic [31:0] host_in_data = 32'd0;
  logic        host_in_ready;
  logic        host_out_valid;
  logic [31:0] host_out_data;
  logic        dac_valid;
  logic [63:0] dac_data;
  logic [5:0]  gate_in = 6'b101010;
  logic [11:0] scan_out;

  rotor_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .host_in_valid  (host_in_valid),
    .host_in_data   (host_in_data),
    .host_in_ready  (host_in_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_ready (1'b1),
    .dac_valid      (dac_valid),
    .dac_data       (dac_data),
    .gate_in        (gate_in),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // Case files
  logic [31:0] config_words [CONFIG_DEPTH];
  logic [31:0] meta [2];
  logic [47:0] gate_counts [CASE_DEPTH];
  logic [63:0] expected_dac [CASE_DEPTH];

  int errors = 0;
  int steps = 12;

  // Collect reply words
  logic [31:0] replies [$];

  always @(posedge host_clk) begin
    if (host_out_valid) begin
      replies.push_back(host_out_data);
    end
  end

  // Count clk cycles
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Offer a word at a falling edge and hold it until a rising edge takes it
  task automatic send_word(input logic [31:0] word);
    @(negedge host_clk);
    host_in_valid <= 1'b1;
    host_in_data  <= word;
    @(negedge host_clk);
    while (!host_in_ready) begin
      @(negedge host_clk);
    end
    host_in_valid <= 1'b0;
  endtask

  task automatic send_packet(input logic [3:0] kind, input logic [3:0] target, input logic [7:0] tag,
                             input logic [31:0] payload [$]);
    logic [31:0] header;
    logic [31:0] sum;

    header = {8'hA5, kind, target, 8'(payload.size()), tag};
    sum    = header;
    send_word(header);
    foreach (payload[i]) begin
      sum += payload[i];
      send_word(payload[i]);
    end
    send_word(-sum);
  endtask

  // Take one reply and check its status
  task automatic take_reply(input string what, output logic [31:0] payload [$]);
    logic [31:0] header;
    int          length;
    int          waited;

    waited = 0;
    while (replies.size() == 0 && waited < 20000) begin
      @(posedge host_clk);
      waited++;
    end
    if (replies.size() == 0) begin
      $display("FAIL %s: no reply", what);
      errors++;
      return;
    end
    header = replies.pop_front();
    length = int'(header[15:8]);
    while (replies.size() < length + 1) begin
      @(posedge host_clk);
    end
    payload.delete();
    for (int i = 0; i < length; i++) begin
      payload.push_back(replies.pop_front());
    end
    void'(replies.pop_front());
    if (header[31:24] != 8'h5A || header[19:16] != 4'd0) begin
      $display("FAIL %s: reply header %h", what, header);
      errors++;
    end
  endtask

  // Drive one centred pulse per phase in every step
  // Step n is driven with the counts that the model reads at step n + 1.
  int step_index = -1;
  int step_cycle = 0;

  always @(posedge clk) begin
    if (dut.step_start) begin
      step_index <= step_index + 1;
      step_cycle <= 0;
    end else begin
      step_cycle <= step_cycle + 1;
    end
  end

  always @(negedge clk) begin
    if (step_index >= 0 && step_index < steps) begin
      for (int p = 0; p < 3; p++) begin
        int on;
        int first;
        on    = int'(gate_counts[step_index][16*p +: 16]);
        first = (STEP_PERIOD - on) / 2;
        gate_in[2*p]   <= step_cycle >= first && step_cycle < first + on;
        gate_in[2*p+1] <= !(step_cycle >= first - 1 && step_cycle < first + on + 1);
      end
    end
  end

  // Record the cycle of each event within a step
  int start_cycle;
  int stator_cycle;
  int coupling_first_cycle;
  int coupling_last_cycle;
  int partition_cycle;
  int flux_sum_cycle;
  int dac_cycle;
  int last_dac_cycle = -1;
  int dac_count = 0;

  always @(posedge clk) begin
    if (dut.step_start) begin
      start_cycle = cycle;
      coupling_first_cycle = -1;
    end
    if (dut.stator_valid) begin
      stator_cycle = cycle - start_cycle;
    end
    if (dut.coupling_valid[3]) begin
      if (coupling_first_cycle < 0) begin
        coupling_first_cycle = cycle - start_cycle;
      end
      coupling_last_cycle = cycle - start_cycle;
    end
    if (dut.flux_valid[0]) begin
      partition_cycle = cycle - start_cycle;
    end
    if (dut.sum_valid[3]) begin
      flux_sum_cycle = cycle - start_cycle;
    end
  end

  // Check each DAC word, its spacing and the volt-second window
  always @(posedge clk) begin
    if (dut.counts_valid && step_index >= 0 && step_index < steps) begin
      logic [47:0] expected_counts;
      expected_counts = step_index == 0 ? 48'd0 : gate_counts[step_index - 1];
      if (dut.on_counts !== expected_counts) begin
        $display("FAIL step %0d: gate counts %h, expected %h", step_index, dut.on_counts, expected_counts);
        errors++;
      end
    end
    if (dac_valid) begin
      dac_cycle = cycle - start_cycle;
      if (last_dac_cycle >= 0 && cycle - last_dac_cycle != STEP_PERIOD) begin
        $display("FAIL step %0d: dac_valid %0d cycles after the last one", dac_count, cycle - last_dac_cycle);
        errors++;
      end
      if (dac_count < steps && dac_data !== expected_dac[dac_count]) begin
        $display("FAIL step %0d: dac_data %h, expected %h", dac_count, dac_data, expected_dac[dac_count]);
        errors++;
      end
      if (dac_count < 3 || dac_count % 50 == 0) begin
        $display("step %0d: stator %0d, coupling %0d to %0d, partition flux %0d, flux sum %0d, dac %0d",
                 dac_count, stator_cycle, coupling_first_cycle, coupling_last_cycle, partition_cycle,
                 flux_sum_cycle, dac_cycle);
      end
      last_dac_cycle = cycle;
      dac_count++;
    end
  end

  initial begin
    string       name;
    logic [31:0] payload [$];
    logic [31:0] reply [$];
    int          words;
    int          position;
    int          length;
    int          packets;

    if (!$value$plusargs("case=%s", name)) begin
      name = "workload";
    end
    void'($value$plusargs("steps=%d", steps));
    $readmemh({"tests/cases/", name, "_meta.hex"}, meta);
    $readmemh({"tests/cases/", name, "_config.hex"}, config_words);
    $readmemh({"tests/cases/", name, "_gates.hex"}, gate_counts);
    $readmemh({"tests/cases/", name, "_dac.hex"}, expected_dac);
    words = int'(meta[1]);
    $display("smoke: case %s, %0d configuration words, %0d steps", name, words, steps);

    // Reset both domains, then wait for the link to be quiet
    repeat (12) @(posedge host_clk);
    rst_n      <= 1'b1;
    host_rst_n <= 1'b1;
    repeat (QUIET_CYCLES + 50) @(posedge clk);
    if (dac_valid !== 1'b0) begin
      $display("FAIL: dac_valid %b after reset", dac_valid);
      errors++;
    end

    // Load tables, factors and parameters
    position = 0;
    packets  = 0;
    while (position < words) begin
      length = int'(config_words[position][15:8]);
      for (int i = 0; i < length + 2; i++) begin
        send_word(config_words[position + i]);
      end
      take_reply($sformatf("configuration packet %0d", packets), reply);
      position += length + 2;
      packets++;
    end
    $display("smoke: %0d configuration packets answered", packets);

    // Read back table words through port 0
    payload = '{32'd5, 32'd3};
    send_packet(4'h6, 4'd2, 8'h21, payload);
    take_reply("coupling read-back", reply);
    for (int i = 0; i < 3; i++) begin
      if (reply.size() != 3 || reply[i] !== dut.u_coupling_ram2.u_sram.mem[5 + i]) begin
        $display("FAIL: coupling read-back word %0d", i);
        errors++;
      end
    end
    payload = '{32'd250, 32'd6};
    send_packet(4'h6, 4'd4, 8'h22, payload);
    take_reply("saturation read-back", reply);
    for (int i = 0; i < 6; i++) begin
      if (reply.size() != 6 || reply[i] !== dut.u_saturation_ram.u_sram.mem[250 + i]) begin
        $display("FAIL: saturation read-back word %0d", i);
        errors++;
      end
    end
    $display("smoke: table read-back done");

    // Run the steps
    payload.delete();
    send_packet(4'h4, 4'd0, 8'h30, payload);
    take_reply("RUN", reply);
    while (dac_count < steps) begin
      @(posedge clk);
    end

    // Stop and let the running step finish
    send_packet(4'h5, 4'd0, 8'h31, payload);
    take_reply("STOP", reply);
    repeat (2 * STEP_PERIOD) @(posedge clk);
    $display("smoke: %0d DAC words after STOP", dac_count);

    // Read the status and the engine state
    payload = '{32'd0, 32'd4};
    send_packet(4'h6, 4'd8, 8'h32, payload);
    take_reply("status read", reply);
    if (reply.size() == 4) begin
      $display("smoke: status %h, step_cycles last %0d max %0d, steps %0d", reply[0], reply[1][7:0],
               reply[1][15:8], reply[2]);
      if (reply[1][15:8] > 8'd150 || reply[2] != 32'(dac_count)) begin
        $display("FAIL: step figures out of range");
        errors++;
      end
    end
    payload = '{32'd0, 32'd8};
    send_packet(4'h6, 4'd9, 8'h33, payload);
    take_reply("engine state read", reply);
    if (reply.size() == 8) begin
      if (reply[6] !== dut.speed || reply[7] !== dut.angle || reply[4] !== dut.stator_flux_alpha) begin
        $display("FAIL: engine state words differ from the registers");
        errors++;
      end
    end

    if (dac_count < steps) begin
      $display("FAIL: %0d DAC words", dac_count);
      errors++;
    end
    if (errors == 0) begin
      $display("rotor_engine_smoke_tb PASS");
    end else begin
      $display("rotor_engine_smoke_tb FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("rotor_engine_smoke_tb FAIL: watchdog");
    $fatal(1);
  end

endmodule
