// Rotor engine testbench

module rotor_engine_tb;

  // Packet codes
  localparam logic [7:0] REQUEST_SYNC = 8'hA5;
  localparam logic [7:0] REPLY_SYNC = 8'h5A;
  localparam logic [3:0] WRITE_TABLE = 4'h1;
  localparam logic [3:0] WRITE_FACTORS = 4'h2;
  localparam logic [3:0] WRITE_PARAMS = 4'h3;
  localparam logic [3:0] RUN = 4'h4;
  localparam logic [3:0] STOP = 4'h5;
  localparam logic [3:0] READ = 4'h6;
  localparam logic [3:0] WRITE_STATE = 4'h8;
  localparam int STATUS_OK = 0;
  localparam int STATUS_CHECKSUM = 1;
  localparam int STATUS_LENGTH = 2;
  localparam int STATUS_ADDRESS = 3;
  localparam int STATUS_TIMEOUT = 4;
  localparam int STATUS_BUSY = 5;
  localparam int TARGET_PARAMETERS = 7;
  localparam int TARGET_STATUS = 8;
  localparam int TARGET_STATE = 9;
  localparam int ALL_PARTITIONS = 15;

  // Engine figures
  localparam int STEP_PERIOD = 150;
  localparam int QUIET_CYCLES = 1024;
  localparam int PARAMETER_COUNT = 17;
  localparam int FACTOR_WORDS = 66;
  localparam int IDLE_COUNT = 75;
  localparam int RESET_NS = 128;
  localparam int MAXIMUM_STEPS = 1024;
  localparam int MAXIMUM_CONFIG_WORDS = 8192;
  localparam int MAXIMUM_EVENT_WORDS = 256;

  // Clocks
  real    clk_period_ns = 13.333;
  real    host_period_ns = 16.0;
  logic   clk = 1'b0;
  logic   host_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start host_clk at a phase chosen by the seed
  initial begin
    int unsigned phase_seed = 1;

    void'($value$plusargs("seed=%d", phase_seed));
    #(1.0 + real'(phase_seed % 13));
    forever begin
      #(host_period_ns / 2.0);
      host_clk = ~host_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Design under test
  logic        rst_n = 1'b1;
  logic        host_rst_n = 1'b1;
  logic        host_in_valid;
  logic [31:0] host_in_data;
  logic        host_in_ready;
  logic        host_out_valid;
  logic [31:0] host_out_data;
  logic        host_out_ready;
  logic        dac_valid;
  logic [63:0] dac_data;
  logic [5:0]  gate_in;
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
    .host_out_ready (host_out_ready),
    .dac_valid      (dac_valid),
    .dac_data       (dac_data),
    .gate_in        (gate_in),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // Host side
  host_port host (
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .clk_cycle      (cycle),
    .host_in_valid  (host_in_valid),
    .host_in_data   (host_in_data),
    .host_in_ready  (host_in_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_ready (host_out_ready)
  );

  // Gate pulses
  longint      gate_origin = 0;
  longint      gate_aligned_from = 64'h7FFF_FFFF_FFFF_FFFF;
  longint      gate_step;
  logic [47:0] gate_counts;
  logic [47:0] gate_words [MAXIMUM_STEPS];
  bit          gate_hold = 1'b0;
  logic [5:0]  gate_hold_levels = 6'b101010;
  bit          gate_scatter = 1'b0;
  int          gate_first = 0;
  int          case_steps = 0;

  assign gate_counts = (gate_step >= 0 && gate_first + gate_step < longint'(case_steps))
                     ? gate_words[gate_first + gate_step]
                     : {3{16'(IDLE_COUNT)}};

  gate_driver gates (
    .clk          (clk),
    .cycle        (cycle),
    .origin       (gate_origin),
    .aligned_from (gate_aligned_from),
    .counts       (gate_counts),
    .hold         (gate_hold),
    .hold_levels  (gate_hold_levels),
    .scatter      (gate_scatter),
    .step         (gate_step),
    .gate_in      (gate_in)
  );

  // Test state
  string       test_name = "workload";
  int unsigned random_state = 32'h9E37_79B9;
  int          errors = 0;
  logic [31:0] case_meta [3];
  logic [31:0] config_words [MAXIMUM_CONFIG_WORDS];
  logic [31:0] event_words [MAXIMUM_EVENT_WORDS];
  int          case_event_words = 0;
  logic [63:0] dac_words [MAXIMUM_STEPS];
  logic [31:0] state_words [8];
  int          case_config_words = 0;
  logic [31:0] table_mirror [6][512];
  bit          table_known [6][512];
  logic [31:0] parameter_mirror [PARAMETER_COUNT];
  logic [31:0] payload [$];
  logic [31:0] reply_data [$];
  logic [3:0]  pending_kind [$];
  logic [7:0]  pending_tag [$];
  int          pending_status [$];
  int          pending_length [$];
  int          pending_alternative [$];
  logic [7:0]  next_tag = 8'h80;
  int          stale_tag = -1;
  longint      reply_cycle;
  int          step_cycles = 0;
  longint      vector_origin = 0;
  int          expected_error_replies = 0;

  // Print progress
  task automatic note(input string message);
    $display("[%0.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endtask

  // Count a failure and stop after too many
  task automatic fail(input string message);
    $display("BENCH FAIL at %0.3f us (%s): %s", $realtime / 1000.0, test_name, message);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  // Step the random sequence
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Draw a number below a limit
  function automatic int random_below(input int limit);
    return int'(next_random() % unsigned'(limit));
  endfunction

  // Extend bit 17 of a parameter
  function automatic logic [31:0] sign_extend18(input logic [31:0] value);
    return {{14{value[17]}}, value[17:0]};
  endfunction

  // Reset values of the run-time parameters
  function automatic void reset_parameter_mirror();
    for (int i = 0; i < PARAMETER_COUNT; i++) begin
      parameter_mirror[i] = 32'd0;
    end
    parameter_mirror[15] = 32'd150;
    parameter_mirror[16] = 32'd150;
  endfunction

  // Wait for clock edges
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_host(input int count);
    repeat (count) @(posedge host_clk);
  endtask

  // Watchdog
  longint watchdog_cycles = 400_000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL at %0.3f us (%s): watchdog after %0d cycles", $realtime / 1000.0, test_name, cycle);
      $finish;
    end
  end

  // Reset rules at the ports
  int main_high_edges = 8;
  int host_high_edges = 8;
  bit main_reset_seen = 1'b0;
  int clk_low_edges = 0;
  bit reset_checks = 1'b0;

  // Expect the link closed from the first host edge in either reset until the release has crossed back
  always @(posedge host_clk) begin
    automatic bit host_side_closed = !host_rst_n || host_high_edges < 2;
    automatic bit main_side_closed = !rst_n || (main_reset_seen && main_high_edges < 2);

    main_high_edges <= rst_n ? main_high_edges + 1 : 0;
    host_high_edges <= host_rst_n ? host_high_edges + 1 : 0;
    if (!rst_n) begin
      main_reset_seen <= 1'b1;
    end else if (main_high_edges >= 2) begin
      main_reset_seen <= 1'b0;
    end

    if (reset_checks && (host_side_closed || main_side_closed) && (host_in_ready !== 1'b0 || host_out_valid !== 1'b0)) begin
      string domain;
      domain = host_side_closed ? string'("host_clk") : string'("clk");
      fail($sformatf("host_in_ready %b, host_out_valid %b while %s logic is in reset", host_in_ready, host_out_valid, domain));
    end
  end

  always @(posedge clk) begin
    clk_low_edges <= rst_n ? 0 : clk_low_edges + 1;
    if (reset_checks && clk_low_edges >= 1 && dac_valid !== 1'b0) begin
      fail($sformatf("dac_valid %b during main reset", dac_valid));
    end
  end

  // DAC words against the vectors
  bit     dac_expected = 1'b0;
  bit     dac_compare = 1'b0;
  bit     dac_record = 1'b0;
  int     dac_spacing = STEP_PERIOD;
  int     dac_index = 0;
  int     dac_run_count = 0;
  longint dac_first_cycle = 0;
  longint dac_last_cycle = 0;
  longint dac_spacing_low = 0;
  longint dac_spacing_high = 0;
  longint dac_compare_before = 64'h7FFF_FFFF_FFFF_FFFF;
  int     dac_compare_limit = MAXIMUM_STEPS;
  int     dac_first_index = 0;
  int     dac_compared = 0;

  always @(posedge clk) begin
    if (reset_checks && rst_n && dac_valid === 1'b1) begin
      if (!dac_expected) begin
        fail($sformatf("DAC word %h while no step is expected", dac_data));
      end else begin
        if (dac_run_count == 0) begin
          dac_first_cycle <= cycle;
          dac_first_index <= dac_index;
        end else begin
          if (dac_spacing > 0 && cycle - dac_last_cycle != longint'(dac_spacing)) begin
            fail($sformatf("DAC word %0d came %0d cycles after the one before, not %0d",
                           dac_index, cycle - dac_last_cycle, dac_spacing));
          end
          if (dac_spacing_low == 0 || cycle - dac_last_cycle < dac_spacing_low) begin
            dac_spacing_low <= cycle - dac_last_cycle;
          end
          if (cycle - dac_last_cycle > dac_spacing_high) begin
            dac_spacing_high <= cycle - dac_last_cycle;
          end
        end
        dac_last_cycle <= cycle;
        dac_run_count <= dac_run_count + 1;

        if (dac_record) begin
          if (dac_index < MAXIMUM_STEPS) begin
            dac_words[dac_index] <= dac_data;
          end
        end else if (dac_compare && dac_index < dac_compare_limit && cycle - longint'(step_cycles) < dac_compare_before) begin
          if (dac_index >= case_steps) begin
            fail($sformatf("DAC word %0d beyond the %0d steps of the case", dac_index, case_steps));
          end else if (dac_data !== dac_words[dac_index]) begin
            fail($sformatf("step %0d DAC word %h, expected %h", dac_index, dac_data, dac_words[dac_index]));
          end
          dac_compared <= dac_compared + 1;
        end
        dac_index <= dac_index + 1;
      end
    end
  end

  // Prepare the DAC checker for a new run
  task automatic expect_steps(input bit compare);
    dac_expected = 1'b1;
    dac_compare = compare;
    dac_run_count = 0;
  endtask

  // Header of a request
  function automatic logic [31:0] request_header(input logic [3:0] kind, input logic [3:0] target,
                                                 input int length, input logic [7:0] tag);
    return {REQUEST_SYNC, kind, target, 8'(length), tag};
  endfunction

  // Record the reply expected for a packet
  function automatic void expect_reply(input logic [3:0] kind, input logic [7:0] tag,
                                       input int status, input int length, input int alternative = -1);
    pending_kind.push_back(kind);
    pending_tag.push_back(tag);
    pending_status.push_back(status);
    pending_length.push_back(length);
    pending_alternative.push_back(alternative);
  endfunction

  // Drop every expected reply
  function automatic void forget_replies();
    pending_kind.delete();
    pending_tag.delete();
    pending_status.delete();
    pending_length.delete();
    pending_alternative.delete();
  endfunction

  // Queue a request from the payload, with an optional error in its checksum
  function automatic logic [7:0] queue_request(input logic [3:0] kind, input logic [3:0] target,
                                               input int status, input int length,
                                               input logic [31:0] checksum_error = 0);
    logic [7:0]  tag = next_tag;
    logic [31:0] header = request_header(kind, target, payload.size(), tag);
    logic [31:0] sum = header;

    next_tag = next_tag + 1;
    host.send_queue.push_back(header);
    foreach (payload[i]) begin
      host.send_queue.push_back(payload[i]);
      sum += payload[i];
    end
    host.send_queue.push_back(-sum + checksum_error);
    expect_reply(kind, tag, status, length);
    return tag;
  endfunction

  // Wait for reply words to arrive
  task automatic wait_received(input int count, input int limit);
    int waited = 0;

    while (host.receive_queue.size() < count && waited < limit) begin
      @(posedge host_clk);
      waited++;
    end
  endtask

  // Take the next reply and check it against the oldest expectation
  task automatic collect_reply(input int limit = 6000);
    logic [31:0] header;
    logic [31:0] sum;
    int          length;
    logic [3:0]  kind;
    logic [7:0]  tag;
    int          status;
    int          expected_length;
    int          alternative;

    reply_data.delete();
    if (pending_kind.size() == 0) begin
      fail("no reply is expected");
      return;
    end
    kind = pending_kind.pop_front();
    tag = pending_tag.pop_front();
    status = pending_status.pop_front();
    expected_length = pending_length.pop_front();
    alternative = pending_alternative.pop_front();

    forever begin
      wait_received(1, limit);
      if (host.receive_queue.size() == 0) begin
        fail($sformatf("no reply to the packet with type %h and tag %h", kind, tag));
        return;
      end
      header = host.receive_queue[0];
      reply_cycle = host.receive_cycles[0];
      length = int'(header[15:8]);
      wait_received(length + 2, limit);
      if (host.receive_queue.size() < length + 2) begin
        fail($sformatf("reply %h cut short: %0d of %0d words", header, host.receive_queue.size(), length + 2));
        host.clear_receives();
        return;
      end

      sum = 0;
      for (int i = 0; i < length + 2; i++) begin
        sum += host.receive_queue[i];
      end

      // Skip one whole reply to a packet cut by a host reset
      if (stale_tag >= 0 && header[31:24] == REPLY_SYNC && header[7:0] == 8'(stale_tag) && sum == 0) begin
        note($sformatf("whole reply %h to the packet cut by the reset", header));
        for (int i = 0; i < length + 2; i++) begin
          void'(host.take_word());
        end
        stale_tag = -1;
        continue;
      end
      break;
    end

    if (header[31:24] != REPLY_SYNC || header[23:20] != kind || header[7:0] != tag
        || (int'(header[19:16]) != status && int'(header[19:16]) != alternative) || length != expected_length) begin
      fail($sformatf("reply header %h, expected sync %h type %h status %0d length %0d tag %h",
                     header, REPLY_SYNC, kind, status, expected_length, tag));
    end
    if (sum != 0) begin
      fail($sformatf("reply %h has a checksum error of %h", header, sum));
    end
    void'(host.take_word());
    for (int i = 0; i < length; i++) begin
      reply_data.push_back(host.take_word());
    end
    void'(host.take_word());
    stale_tag = -1;
  endtask

  // Take every expected reply
  task automatic collect_all(input int limit = 6000);
    while (pending_kind.size() > 0) begin
      collect_reply(limit);
    end
  endtask

  // Send one request and check its reply
  task automatic transact(input logic [3:0] kind, input logic [3:0] target,
                          input int status = STATUS_OK, input int length = 0);
    void'(queue_request(kind, target, status, length));
    collect_reply();
  endtask

  // Read words of a target
  task automatic read_target(input int target, input int start, input int count);
    payload = '{32'(start), 32'(count)};
    transact(READ, 4'(target), STATUS_OK, count);
  endtask

  // Check that no reply word arrives for a while
  task automatic expect_silence(input int clk_cycles, input string reason);
    repeat (clk_cycles) begin
      @(posedge clk);
      if (host.receive_queue.size() > 0) begin
        fail($sformatf("reply word %h arrived %s", host.receive_queue[0], reason));
        host.clear_receives();
        return;
      end
    end
  endtask

  // Wait for quiet link after a main reset
  task automatic wait_quiet();
    wait_clk(8);
    while (!(host.idle() && cycle - host.last_sent_cycle > QUIET_CYCLES + 40)) begin
      @(posedge clk);
    end
  endtask

  // Write run-time parameters
  task automatic write_parameters(input int start, input logic [31:0] values [$]);
    payload = '{32'(start)};
    foreach (values[i]) begin
      payload.push_back(values[i]);
    end
    transact(WRITE_PARAMS, 4'd0);
    foreach (values[i]) begin
      parameter_mirror[start + i] = sign_extend18(values[i]);
    end
  endtask

  // Compare the active parameters with the mirror
  task automatic check_parameters(input string when);
    read_target(TARGET_PARAMETERS, 0, PARAMETER_COUNT);
    for (int i = 0; i < PARAMETER_COUNT && i < reply_data.size(); i++) begin
      if (reply_data[i] !== parameter_mirror[i]) begin
        fail($sformatf("%s: parameter %0d reads %h, expected %h", when, i, reply_data[i], parameter_mirror[i]));
      end
    end
  endtask

  // Read the status words
  task automatic read_status(output logic [31:0] words [4]);
    read_target(TARGET_STATUS, 0, 4);
    for (int i = 0; i < 4; i++) begin
      words[i] = (i < reply_data.size()) ? reply_data[i] : 32'hx;
    end
  endtask

  // Compare table words with the mirror
  task automatic check_table(input int target, input int start, input int count, input string when);
    read_target(target, start, count);
    for (int i = 0; i < count && i < reply_data.size(); i++) begin
      if (table_known[target][start + i] && reply_data[i] !== table_mirror[target][start + i]) begin
        fail($sformatf("%s: table %0d word %0d reads %h, expected %h", when, target, start + i,
                       reply_data[i], table_mirror[target][start + i]));
      end
    end
  endtask

  // Apply both resets and wait for the link
  task automatic power_on();
    #2;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    wait_host(2);
    reset_checks = 1'b1;
    wait_host(8);
    #(RESET_NS);
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    reset_parameter_mirror();
    wait_host(4);
    fork
      begin
        wait (host_in_ready === 1'b1);
      end
      begin
        wait_host(100);
      end
    join_any
    disable fork;
    if (host_in_ready !== 1'b1) begin
      fail("host_in_ready stays low after reset");
    end
    wait_clk(QUIET_CYCLES + 40);
  endtask

  // Read the vectors of one case
  task automatic load_case(input string name);
    string folder = "tests/cases/";

    case_meta[2] = 32'd0;
    $readmemh({folder, name, "_meta.hex"}, case_meta);
    $readmemh({folder, name, "_config.hex"}, config_words);
    $readmemh({folder, name, "_gates.hex"}, gate_words);
    $readmemh({folder, name, "_dac.hex"}, dac_words);
    $readmemh({folder, name, "_state.hex"}, state_words);
    case_steps = int'(case_meta[0]);
    case_config_words = int'(case_meta[1]);
    case_event_words = int'(case_meta[2]);
    if (case_event_words > 0 && case_event_words <= MAXIMUM_EVENT_WORDS) begin
      $readmemh({folder, name, "_events.hex"}, event_words);
    end
    if (case_steps < 8 || case_steps > MAXIMUM_STEPS || case_config_words < 2
        || case_config_words > MAXIMUM_CONFIG_WORDS || case_event_words > MAXIMUM_EVENT_WORDS) begin
      fail($sformatf("case %s has %0d steps and %0d configuration words", name, case_steps, case_config_words));
      $display("BENCH FAIL: unusable vectors");
      $finish;
    end
    note($sformatf("case %s: %0d steps, %0d configuration words", name, case_steps, case_config_words));
  endtask

  // Queue packets of the case configuration, all or only parameters and state
  task automatic queue_config(input bit parameters_only);
    int index = 0;

    while (index < case_config_words) begin
      logic [31:0] header = config_words[index];
      int          length = int'(header[15:8]);
      logic [3:0]  kind = header[23:20];
      int          target = int'(header[19:16]);

      if (header[31:24] != REQUEST_SYNC || index + length + 2 > case_config_words) begin
        fail($sformatf("configuration word %0d is %h, not a header", index, header));
        return;
      end
      if (!parameters_only || kind == WRITE_PARAMS || kind == WRITE_STATE) begin
        for (int i = 0; i < length + 2; i++) begin
          host.send_queue.push_back(config_words[index + i]);
        end
        expect_reply(kind, header[7:0], STATUS_OK, 0);
      end
      if (kind == WRITE_TABLE && target < 6) begin
        for (int i = 2; i < length + 1; i++) begin
          int address = int'(config_words[index + 1]) + i - 2;

          table_mirror[target][address] = config_words[index + i];
          table_known[target][address] = 1'b1;
        end
      end
      if (kind == WRITE_PARAMS) begin
        for (int i = 2; i < length + 1; i++) begin
          parameter_mirror[int'(config_words[index + 1]) + i - 2] = sign_extend18(config_words[index + i]);
        end
      end
      index += length + 2;
    end
  endtask

  // Send the case configuration and check every reply
  task automatic send_config(input bit parameters_only = 1'b0);
    note(parameters_only ? "sending parameters and state" : "sending the configuration");
    queue_config(parameters_only);
    collect_all();
  endtask

  // Run timing
  longint run_sent_cycle = 0;
  longint run_latency = -1;

  // Start the engine
  task automatic start_run();
    dac_spacing_low = 0;
    dac_spacing_high = 0;
    expect_steps(1'b1);
    payload.delete();
    void'(queue_request(RUN, 4'd0, STATUS_OK, 0));
    collect_reply();
    run_sent_cycle = host.last_sent_cycle;
  endtask

  // Learn the step timing from the first DAC word and the status
  task automatic learn_step_timing(input bit align_gates);
    logic [31:0] status [4];
    longint      first;

    fork
      begin
        wait (dac_run_count > 0);
      end
      begin
        wait_clk(3 * STEP_PERIOD);
      end
    join_any
    disable fork;
    if (dac_run_count == 0) begin
      fail("no DAC word in the first step after RUN");
      return;
    end
    first = dac_first_cycle;
    read_status(status);
    step_cycles = int'(status[1][7:0]);
    if (status[0][0] !== 1'b1) begin
      fail($sformatf("status word 0 is %h while running", status[0]));
    end
    if (step_cycles == 0 || step_cycles > STEP_PERIOD) begin
      fail($sformatf("step_cycles of the first step is %0d", step_cycles));
    end
    run_latency = first - longint'(step_cycles) - run_sent_cycle;
    note($sformatf("first step started at cycle %0d, %0d cycles after RUN; step_cycles %0d",
                   first - step_cycles, run_latency, step_cycles));
    vector_origin = first - longint'(step_cycles) - longint'(dac_first_index) * STEP_PERIOD;
    if (align_gates) begin
      gate_origin = first - longint'(step_cycles);
      if (cycle + 2 >= gate_origin + 2 * STEP_PERIOD) begin
        fail("step timing learned too late to centre the gate pulses of step 2");
      end
      gate_aligned_from = gate_origin + 2 * STEP_PERIOD;
    end
  endtask

  // Start of step n of the current run
  function automatic longint step_start(input int step);
    return vector_origin + longint'(step) * STEP_PERIOD;
  endfunction

  // Stop inside the last step, then check or keep the state, and check the status
  task automatic finish_vectors(input bit print_figure, input bit keep_state = 1'b0);
    logic [31:0] status [4];
    int          target_index = case_steps - 1;

    while (cycle < step_start(target_index) + 4) begin
      @(posedge clk);
    end
    if (dac_index != case_steps - 1) begin
      fail($sformatf("the last step starts with %0d DAC words seen, not %0d", dac_index, case_steps - 1));
    end
    payload.delete();
    transact(STOP, 4'd0);
    fork
      begin
        wait (dac_index >= case_steps);
      end
      begin
        wait_clk(2 * STEP_PERIOD);
      end
    join_any
    disable fork;
    wait_clk(STEP_PERIOD + 20);
    dac_expected = 1'b0;
    if (dac_index != case_steps) begin
      fail($sformatf("%0d DAC words, expected %0d", dac_index, case_steps));
    end
    note($sformatf("%0d DAC words compared, spacing %0d to %0d cycles", dac_compared, dac_spacing_low, dac_spacing_high));

    read_target(TARGET_STATE, 0, 8);
    for (int i = 0; i < 8 && i < reply_data.size(); i++) begin
      if (keep_state) begin
        state_words[i] = reply_data[i];
      end else if (reply_data[i] !== state_words[i]) begin
        fail($sformatf("state word %0d reads %h, expected %h", i, reply_data[i], state_words[i]));
      end
    end

    read_status(status);
    if (status[0][2:0] !== 3'b010) begin
      fail($sformatf("status word 0 is %h after the run, expected idle", status[0]));
    end
    if (status[2] !== 32'(case_steps)) begin
      fail($sformatf("status word 2 counts %0d steps, expected %0d", status[2], case_steps));
    end
    if (status[3] !== 32'(expected_error_replies)) begin
      fail($sformatf("status word 3 counts %0d error replies, expected %0d", status[3], expected_error_replies));
    end
    if (int'(status[1][15:8]) > STEP_PERIOD || status[1][15:8] < status[1][7:0]) begin
      fail($sformatf("status word 1 is %h", status[1]));
    end
    if (print_figure) begin
      $display("FIGURE step_cycles %0d", status[1][15:8]);
    end
  endtask

  // Run one case from its configuration to its final state
  task automatic run_case(input string name, input bit print_figure);
    load_case(name);
    send_config();
    start_run();
    learn_step_timing(1'b1);
    finish_vectors(print_figure);
  endtask

  // Run a further case from a main reset
  task automatic run_after_reset(input string name);
    note($sformatf("main reset, then case %s", name));
    dac_expected = 1'b0;
    expected_error_replies = 0;
    main_reset_pulse(RESET_NS);
    wait_quiet();
    host.clear_receives();
    dac_index = 0;
    dac_compared = 0;
    run_case(name, 1'b0);
  endtask

  // Clamp a value to a signed width
  function automatic longint clamp(input longint value, input int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;

    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  // Read a word as signed
  function automatic longint signed32(input logic [31:0] word);
    return longint'($signed(word));
  endfunction

  function automatic longint signed18(input logic [31:0] word);
    return longint'($signed(word[17:0]));
  endfunction

  // Predict the DAC words and final state of a run whose rotor never carries current
  // With no rotor flux the torque is zero, so only the stator and mechanical models move.
  function automatic void predict_without_rotor(input int steps, input int window_step, input longint on_count [3],
                                                input longint start_speed);
    longint window = longint'(parameter_mirror[15][14:0]);
    longint volt_seconds [2];
    longint stator_flux [2] = '{0, 0};
    longint current [2] = '{0, 0};
    longint speed = start_speed;
    logic [31:0] angle = 32'd0;

    for (int n = 0; n < steps; n++) begin
      longint phase [3];
      longint drive [2];
      longint emf [2];
      longint raw [2];
      longint saturated [2];
      longint previous [2] = current;
      longint magnitude = 0;
      longint gain;
      longint slot;
      longint net_torque;
      longint friction;

      // Convert the latched window, which reads zero until the first one closes
      for (int p = 0; p < 3; p++) begin
        phase[p] = 2 * (n >= window_step ? on_count[p] : 0) - window;
      end
      drive[0] = clamp(2 * phase[0] - phase[1] - phase[2], 18);
      drive[1] = clamp(phase[1] - phase[2], 18);
      for (int c = 0; c < 2; c++) begin
        volt_seconds[c] = clamp((signed32(parameter_mirror[9 + c]) * drive[c]) >>> 8, 32);
      end

      // Step the stator
      for (int c = 0; c < 2; c++) begin
        stator_flux[c] = clamp(stator_flux[c] + volt_seconds[c]
                               - ((signed32(parameter_mirror[0]) * (previous[c] >>> 6)) >>> 12), 32);
        emf[c] = clamp(stator_flux[c] + ((signed32(parameter_mirror[1 + 2 * c]) * (previous[0] >>> 6)
                                          + signed32(parameter_mirror[2 + 2 * c]) * (previous[1] >>> 6)) >>> 6), 32);
      end
      for (int c = 0; c < 2; c++) begin
        raw[c] = clamp((signed32(parameter_mirror[5 + 2 * c]) * clamp(emf[0] >>> 10, 18)
                        + signed32(parameter_mirror[6 + 2 * c]) * clamp(emf[1] >>> 10, 18)) >>> 4, 24);
        magnitude += clamp(stator_flux[c] < 0 ? -stator_flux[c] : stator_flux[c], 32);
      end
      gain = signed18(table_mirror[4][(magnitude >>> 16) > 255 ? 255 : int'(magnitude >>> 16)]);
      slot = signed18(table_mirror[5][angle[31:24]]);
      for (int c = 0; c < 2; c++) begin
        saturated[c] = clamp((gain * raw[c]) >>> 16, 24);
        current[c] = clamp((slot * saturated[c]) >>> 16, 24);
      end

      // Step the speed and angle
      friction = (signed32(parameter_mirror[13]) * (speed >>> 14)) >>> 12;
      net_torque = clamp(-signed32(parameter_mirror[12]) * 256 - friction, 32);
      speed = clamp(speed + ((signed32(parameter_mirror[11]) * clamp(net_torque >>> 8, 18)) >>> 20), 32);
      angle = angle + 32'((signed32(parameter_mirror[14]) * (speed >>> 14)) >>> 8);

      dac_words[n] = {16'(clamp(current[0] >>> 8, 16)),
                      16'(clamp((56756 * (current[1] >>> 6) - 32768 * (current[0] >>> 6)) >>> 18, 16)),
                      16'(clamp(speed >>> 16, 16)),
                      16'd0};
    end

    state_words = '{32'(current[0]), 32'(current[1]), 32'd0, 32'd0,
                    32'(stator_flux[0]), 32'(stator_flux[1]), 32'(speed), angle};
  endfunction

  // Drive every stator and mechanical clamp with the rotor cut off
  task automatic run_clamp_case();
    localparam int CLAMP_STEPS = 245;
    localparam int GATE_WINDOW = 16384;
    localparam logic [31:0] START_SPEED = 32'h4000_0000;
    logic [31:0] values [$];

    note("main reset, then a braking run with no rotor drive and a 16384-cycle gate window");
    dac_expected = 1'b0;
    gate_aligned_from = 64'h7FFF_FFFF_FFFF_FFFF;
    expected_error_replies = 0;
    main_reset_pulse(RESET_NS);
    wait_quiet();
    host.clear_receives();
    dac_index = 0;
    dac_compared = 0;

    // Zero the drive factor C, so the rotor currents stay at zero
    payload = '{32'(FACTOR_WORDS - 2), 32'd0, 32'd0};
    transact(WRITE_FACTORS, 4'(ALL_PARTITIONS));

    // Set full gains, a negative alpha gain and full braking
    values = '{32'd0, 32'd131071, -32'sd20000, 32'd30000, 32'd131071,
               32'd131071, -32'sd9000, 32'd12000, 32'd131071,
               -32'sd131072, 32'd131071, 32'd131071, 32'd131071, 32'd131071, 32'd4000,
               32'(GATE_WINDOW), 32'(STEP_PERIOD)};
    write_parameters(0, values);
    payload = '{32'd6, START_SPEED};
    transact(WRITE_STATE, 4'(TARGET_STATE));

    // Hold the upper gates of phases a and b on and of phase c off
    // The first window ends 34 cycles after step 109 starts, so step 110 is the first to see its counts.
    gate_hold_levels = 6'b100101;
    gate_hold = 1'b1;
    predict_without_rotor(CLAMP_STEPS, GATE_WINDOW / STEP_PERIOD + 1, '{GATE_WINDOW, GATE_WINDOW, 0},
                          signed32(START_SPEED));
    case_steps = CLAMP_STEPS;
    start_run();
    learn_step_timing(1'b0);
    finish_vectors(1'b0);
    gate_hold = 1'b0;
  endtask

  // Table loads, read-back, parameters and status
  task automatic test_config();
    logic [31:0] status [4];
    logic [31:0] values [$];
    int          depth;
    int          start;
    int          count;
    longint      base;

    load_case("workload");
    send_config();

    // Fill the top of every table with a pattern
    for (int target = 0; target < 6; target++) begin
      depth = target < 4 ? 512 : 256;
      payload = '{32'(depth - 63)};
      for (int a = depth - 63; a < depth; a++) begin
        logic [31:0] word = {8'(target), 8'(a >> 8), 8'(a), 8'(next_random())} ^ 32'h5A5A_0000;

        payload.push_back(word);
        table_mirror[target][a] = word;
        table_known[target][a] = 1'b1;
      end
      transact(WRITE_TABLE, 4'(target));
    end

    // Read the first and last words of every table
    note("reading back every table");
    for (int target = 0; target < 6; target++) begin
      depth = target < 4 ? 512 : 256;
      check_table(target, 0, 64, "first words");
      check_table(target, depth - 64, 64, "last words");
      check_table(target, depth - 1, 1, "last word");
      check_table(target, 0, 1, "word 0");
      repeat (3) begin
        count = 1 + random_below(64);
        start = random_below(depth - count + 1);
        check_table(target, start, count, "sampled words");
      end
    end

    // Write and read every parameter
    note("parameters");
    check_parameters("after the configuration");
    values.delete();
    for (int i = 0; i < PARAMETER_COUNT - 2; i++) begin
      values.push_back({14'(next_random()), 18'(next_random())});
    end
    values.push_back(32'hFFFC_0000 | 32'd150);
    values.push_back(32'h7FFC_0000 | 32'd150);
    write_parameters(0, values);
    check_parameters("after a full set");
    values = '{32'h0002_0001, 32'h0003_FFFF, 32'h0001_2345};
    write_parameters(5, values);
    check_parameters("after a partial set");
    read_target(TARGET_PARAMETERS, 5, 3);
    for (int i = 0; i < 3 && i < reply_data.size(); i++) begin
      if (reply_data[i] !== parameter_mirror[5 + i]) begin
        fail($sformatf("parameter %0d reads %h alone, expected %h", 5 + i, reply_data[i], parameter_mirror[5 + i]));
      end
    end

    // Write and read the mechanical state
    note("state");
    payload = '{32'd6, 32'h1234_5678, 32'hCAFE_F00D};
    transact(WRITE_STATE, 4'(TARGET_STATE));
    read_target(TARGET_STATE, 0, 8);
    for (int i = 0; i < 8 && i < reply_data.size(); i++) begin
      logic [31:0] expected = i == 6 ? 32'h1234_5678 : i == 7 ? 32'hCAFE_F00D : 32'd0;

      if (reply_data[i] !== expected) begin
        fail($sformatf("state word %0d reads %h, expected %h", i, reply_data[i], expected));
      end
    end
    payload = '{32'd7, 32'h0BAD_CAFE};
    transact(WRITE_STATE, 4'(TARGET_STATE));
    read_target(TARGET_STATE, 6, 2);
    if (reply_data.size() == 2 && (reply_data[0] !== 32'h1234_5678 || reply_data[1] !== 32'h0BAD_CAFE)) begin
      fail($sformatf("speed and angle read %h %h", reply_data[0], reply_data[1]));
    end
    payload = '{32'd6, 32'h0765_4321};
    transact(WRITE_STATE, 4'(TARGET_STATE));
    read_target(TARGET_STATE, 6, 2);
    if (reply_data.size() == 2 && (reply_data[0] !== 32'h0765_4321 || reply_data[1] !== 32'h0BAD_CAFE)) begin
      fail($sformatf("speed and angle read %h %h after a speed write alone", reply_data[0], reply_data[1]));
    end

    // Check the status words and the error count
    note("status");
    read_status(status);
    if (status[0] !== 32'h2 || status[1] !== 32'd0 || status[2] !== 32'd0 || status[3] !== 32'd0) begin
      fail($sformatf("status words %h %h %h %h before any step", status[0], status[1], status[2], status[3]));
    end
    payload = '{32'd0, 32'd1};
    transact(READ, 4'd6, STATUS_ADDRESS);
    payload = '{32'd0, 32'd1};
    transact(READ, 4'd12, STATUS_ADDRESS);
    read_status(status);
    if (status[3] !== 32'd2) begin
      fail($sformatf("status word 3 counts %0d error replies, expected 2", status[3]));
    end

    // Keep replies waiting in the outbound FIFO until the parser stops taking words
    note("requests while host_out_ready is low");
    base = host.received_words;
    host.hold_ready = 1'b1;

    // Start with a reply of three words, so that a later reply header finds the FIFO full
    payload = '{32'd2, 32'd1};
    void'(queue_request(READ, 4'(TARGET_STATUS), STATUS_OK, 1));
    repeat (4) begin
      payload.delete();
      void'(queue_request(STOP, 4'd0, STATUS_OK, 0));
    end

    // Queue table reads, status reads and STOP requests behind them
    for (int i = 0; i < 4; i++) begin
      payload = '{32'(100 * i), 32'd20};
      void'(queue_request(READ, 4'd0, STATUS_OK, 20));
      payload = '{32'd0, 32'd4};
      void'(queue_request(READ, 4'(TARGET_STATUS), STATUS_OK, 4));
      payload.delete();
      void'(queue_request(STOP, 4'd0, STATUS_OK, 0));
    end
    wait_host(300);
    if (host_in_ready !== 1'b0 || host.received_words != base) begin
      fail($sformatf("host_in_ready %b and %0d reply words while replies are held",
                     host_in_ready, host.received_words - base));
    end

    // Release the replies slowly and check them in order
    host.hold_ready = 1'b0;
    host.stall_percent = 80;
    repeat (5) begin
      collect_reply();
    end
    for (int i = 0; i < 4; i++) begin
      collect_reply();
      for (int k = 0; k < reply_data.size(); k++) begin
        if (table_known[0][100 * i + k] && reply_data[k] !== table_mirror[0][100 * i + k]) begin
          fail($sformatf("held reply: table 0 word %0d reads %h, expected %h", 100 * i + k,
                         reply_data[k], table_mirror[0][100 * i + k]));
        end
      end
      collect_reply();
      collect_reply();
    end
    host.stall_percent = 0;

    // Read back while the engine runs
    note("read-back while running");
    values = '{32'd150, 32'd150};
    write_parameters(15, values);
    payload.delete();
    expect_steps(1'b0);
    dac_spacing = STEP_PERIOD;
    transact(RUN, 4'd0);
    wait_clk(2 * STEP_PERIOD);
    read_status(status);
    if (status[0][1:0] !== 2'b01) begin
      fail($sformatf("status word 0 is %h while running", status[0]));
    end
    for (int target = 0; target < 6; target++) begin
      check_table(target, random_below(192), 64, "while running");
    end
    check_parameters("while running");
    payload.delete();
    transact(RUN, 4'd0);
    wait_clk(2 * STEP_PERIOD);
    payload.delete();
    transact(STOP, 4'd0);
    wait_clk(2 * STEP_PERIOD);
    dac_expected = 1'b0;
    read_status(status);
    if (status[0][1:0] !== 2'b10 || status[2] < 32'd3) begin
      fail($sformatf("status words %h %h %h after STOP", status[0], status[1], status[2]));
    end
    if (dac_run_count != int'(status[2])) begin
      fail($sformatf("%0d DAC words for %0d steps", dac_run_count, status[2]));
    end
    note($sformatf("%0d steps, DAC spacing %0d to %0d", status[2], dac_spacing_low, dac_spacing_high));
  endtask

  // Abort the host's traffic after a main reset
  task automatic host_forgets();
    host.clear_sends();
    forget_replies();
    stale_tag = -1;
  endtask

  // Send a request in the first host cycle after a reset ends
  function automatic logic [7:0] queue_first_access();
    payload = '{32'd0, 32'd4};
    return queue_request(READ, 4'(TARGET_STATUS), STATUS_OK, 4);
  endfunction

  // Check the outcome of a main reset once the link is quiet
  task automatic check_after_main_reset(input bit tables_loaded);
    logic [31:0] status [4];

    read_status(status);
    if (status[0] !== 32'h2 || status[1] !== 32'd0 || status[2] !== 32'd0 || status[3] !== 32'd0) begin
      fail($sformatf("status words %h %h %h %h after a main reset", status[0], status[1], status[2], status[3]));
    end
    reset_parameter_mirror();
    check_parameters("after a main reset");
    read_target(TARGET_STATE, 0, 8);
    foreach (reply_data[i]) begin
      if (reply_data[i] !== 32'd0) begin
        fail($sformatf("state word %0d reads %h after a main reset", i, reply_data[i]));
      end
    end
    if (tables_loaded) begin
      for (int target = 0; target < 6; target++) begin
        int depth = target < 4 ? 448 : 256;

        check_table(target, 0, 64, "after a main reset");
        check_table(target, depth - 64, 64, "after a main reset");
      end
    end
  endtask

  // Pulse the main reset, then access the link at once
  task automatic main_reset_pulse(input int length_ns);
    #1;
    rst_n = 1'b0;
    host_forgets();
    #(length_ns);
    host.clear_receives();
    rst_n = 1'b1;
    void'(queue_first_access());
    forget_replies();
    note("main reset released, request sent at once");
  endtask

  // Main reset during a load and during a run
  task automatic test_reset_main();
    int      stop_word;
    longint  stop_cycle;
    longint  idle_from;

    load_case("workload");

    // Reset in the middle of the load
    stop_word = 600 + random_below(1200);
    note($sformatf("main reset after configuration word %0d", stop_word));
    queue_config(1'b0);
    wait (host.sent_words >= stop_word);
    #(random_below(16));
    main_reset_pulse(20 * 16);
    expect_silence(200, "after the reset, before the link was quiet");
    if (!host.idle()) begin
      fail("the request after the reset was not taken within 200 cycles");
    end
    wait_quiet();
    if (host.receive_queue.size() > 0) begin
      fail($sformatf("reply %h to a request sent inside the quiet time", host.receive_queue[0]));
      host.clear_receives();
    end

    // Load again and check the cleared status
    send_config();
    read_target(TARGET_STATUS, 0, 4);
    if (reply_data.size() == 4 && (reply_data[0] !== 32'h2 || reply_data[2] !== 32'd0 || reply_data[3] !== 32'd0)) begin
      fail($sformatf("status words %h %h %h %h after loading", reply_data[0], reply_data[1], reply_data[2], reply_data[3]));
    end

    // Reset while running
    start_run();
    learn_step_timing(1'b1);
    stop_cycle = step_start(20 + random_below(10)) + random_below(STEP_PERIOD);
    while (cycle < stop_cycle) begin
      @(posedge clk);
    end
    note($sformatf("main reset while running, after %0d DAC words", dac_index));
    dac_expected = 1'b0;
    gate_aligned_from = 64'h7FFF_FFFF_FFFF_FFFF;
    main_reset_pulse(20 * 16);
    idle_from = cycle;
    wait_quiet();
    if (host.receive_queue.size() > 0) begin
      fail($sformatf("reply %h to a request sent inside the quiet time", host.receive_queue[0]));
      host.clear_receives();
    end
    check_after_main_reset(1'b1);

    // Run again from the kept tables and factors
    note("running again from step 0");
    dac_index = 0;
    dac_compared = 0;
    send_config(1'b1);
    start_run();
    learn_step_timing(1'b1);
    while (cycle < step_start(24) + 4) begin
      @(posedge clk);
    end
    payload.delete();
    transact(STOP, 4'd0);
    wait_clk(2 * STEP_PERIOD);
    dac_expected = 1'b0;
    if (dac_index != 25) begin
      fail($sformatf("%0d DAC words after the second RUN, expected 25", dac_index));
    end
    note($sformatf("%0d DAC words compared after the reset", dac_compared));

    compare_swapped_quadrants();
  endtask

  // Write each coupling table with the words of its neighbour in the pair 0 and 1, or 2 and 3
  task automatic swap_quadrants();
    logic [31:0] swapped [4][448];

    for (int target = 0; target < 4; target++) begin
      for (int a = 0; a < 448; a++) begin
        swapped[target][a] = table_mirror[target ^ 1][a];
      end
    end
    for (int target = 0; target < 4; target++) begin
      for (int start = 0; start < 448; start += 56) begin
        payload = '{32'(start)};
        for (int a = start; a < start + 56; a++) begin
          payload.push_back(swapped[target][a]);
          table_mirror[target][a] = swapped[target][a];
        end
        void'(queue_request(WRITE_TABLE, 4'(target), STATUS_OK, 0));
      end
    end
    collect_all();
  endtask

  // Run changed factors twice, the second time on swapped coupling tables
  // Every partition solves the same way and the flux sum is exact, so the swap must change no
  // DAC word and no state word. This also reaches factor bits that the case leaves at one value.
  task automatic compare_swapped_quadrants();
    localparam int SWAP_STEPS = 80;

    for (int pass = 0; pass < 2; pass++) begin
      dac_expected = 1'b0;
      gate_aligned_from = 64'h7FFF_FFFF_FFFF_FFFF;
      main_reset_pulse(RESET_NS);
      wait_quiet();
      host.clear_receives();
      dac_index = 0;
      dac_compared = 0;

      // Flip the low 12 bits of every factor that a sweep reads
      if (pass == 0) begin
        note("factors with their low bits flipped, reference run");
        for (int start = 0; start < FACTOR_WORDS; start += 63) begin
          payload = '{32'(start)};
          for (int a = start; a < start + 63 && a < FACTOR_WORDS; a++) begin
            payload.push_back(original_factor(a) == 0 ? 32'd0 : original_factor(a) ^ 32'h0000_0FFF);
          end
          void'(queue_request(WRITE_FACTORS, 4'(ALL_PARTITIONS), STATUS_OK, 0));
        end
        collect_all();
      end else begin
        note("coupling tables swapped between quadrants 0 and 1 and between 2 and 3");
        swap_quadrants();
      end

      send_config(1'b1);
      case_steps = SWAP_STEPS;
      dac_record = pass == 0;
      start_run();
      learn_step_timing(1'b1);
      finish_vectors(1'b0, pass == 0);
      dac_record = 1'b0;
    end
    note($sformatf("%0d DAC words and the final state agree after the swap", dac_compared));
  endtask

  // Pulse the host reset, then access the link at once
  task automatic host_reset_pulse(input int length_ns, input int cut_tag);
    #1;
    host_rst_n = 1'b0;
    host_forgets();
    #(length_ns);
    host.clear_receives();
    host_rst_n = 1'b1;
    stale_tag = cut_tag;
    void'(queue_first_access());
  endtask

  // Wait until the step of the given index has started
  task automatic wait_for_step(input int step);
    while (cycle < step_start(step) + 1) begin
      @(posedge clk);
    end
  endtask

  // Host reset alone while the engine runs
  task automatic test_reset_host();
    logic [31:0] changed [$];
    logic [7:0]  tag;
    longint      base;

    load_case("workload");
    send_config();
    start_run();
    learn_step_timing(1'b1);

    // Cut a parameter packet after five values
    wait_for_step(5);
    note("host reset inside a parameter packet");
    payload = '{32'd0};
    for (int i = 0; i < PARAMETER_COUNT - 2; i++) begin
      payload.push_back(32'(parameter_mirror[i] + 32'd1000));
    end
    base = host.sent_words;
    tag = queue_request(WRITE_PARAMS, 4'd0, STATUS_OK, 0);
    wait (host.sent_words >= base + 7);
    host_reset_pulse(10 * 16, -1);
    collect_reply();
    check_parameters("after the cut parameter packet");
    commit_one_parameter("one parameter written after the cut parameter packet");

    // Cut a long reply
    wait_for_step(15);
    note("host reset inside a reply");
    payload = '{32'd0, 32'd64};
    tag = queue_request(READ, 4'd0, STATUS_OK, 64);
    while (host.receive_queue.size() < 10) begin
      @(posedge host_clk);
    end
    #(random_below(16));
    host_reset_pulse(10 * 16, -1);
    collect_reply();
    expect_silence(200, "after the reply to the first request");

    // Cut a read request after its header
    wait_for_step(25);
    note("host reset after a request header");
    payload = '{32'd0, 32'd17};
    base = host.sent_words;
    tag = queue_request(READ, 4'(TARGET_PARAMETERS), STATUS_OK, 17);
    wait (host.sent_words >= base + 1);
    host_reset_pulse(10 * 16, -1);
    collect_reply();
    expect_silence(200, "after the reply to the first request");

    // Reset while the link is idle
    wait_for_step(35);
    note("host reset with the link idle");
    host_reset_pulse(RESET_NS, -1);
    collect_reply();
    check_parameters("after the host resets");
    check_table(0, 0, 64, "after the host resets");

    finish_vectors(1'b0);
  endtask

  // Shortest resets in every cycle of a transfer
  task automatic test_reset_min();
    string   kinds [3] = '{"main", "host", "both"};
    string   directions [2] = '{"in", "out"};
    logic [7:0] tag;
    longint  base;
    int      runs = 0;

    load_case("workload");
    send_config();

    for (int kind = 0; kind < 3; kind++) begin
      for (int direction = 0; direction < 2; direction++) begin
        for (int offset = 0; offset < 10; offset++) begin
          bit main_reset = kind != 1;
          bit host_reset = kind != 0;

          // Choose a random start state
          host.gap_percent = random_below(3) * 20;
          host.stall_percent = random_below(3) * 20;
          if (random_below(2) == 1) begin
            expect_steps(1'b0);
            dac_spacing = STEP_PERIOD;
            payload.delete();
            transact(RUN, 4'd0);
          end
          wait_clk(random_below(200));

          // Start a transfer and reset inside it
          if (direction == 0) begin
            payload = '{32'd0, 32'd4};
            base = host.sent_words;
            tag = queue_request(READ, 4'(TARGET_STATUS), STATUS_OK, 4);
            wait (host.sent_words > base);
          end else begin
            host.hold_ready = 1'b1;
            payload = '{32'd0, 32'd17};
            tag = queue_request(READ, 4'(TARGET_PARAMETERS), STATUS_OK, 17);
            wait (host_out_valid === 1'b1);
            wait_host(random_below(12));
            base = host.received_words;
            host.hold_ready = 1'b0;
            wait (host.received_words > base);
          end
          wait_clk(offset);
          #1;
          if (main_reset) begin
            rst_n = 1'b0;
          end
          if (host_reset) begin
            host_rst_n = 1'b0;
          end
          host_forgets();
          host.hold_ready = 1'b0;
          #(RESET_NS);
          host.clear_receives();
          rst_n = 1'b1;
          host_rst_n = 1'b1;
          stale_tag = main_reset ? -1 : int'(tag);
          void'(queue_first_access());

          // Check that traffic resumes cleanly
          if (main_reset) begin
            forget_replies();
            dac_expected = 1'b0;
            expect_silence(300, "to a request inside the quiet time");
            wait_quiet();
            if (host.receive_queue.size() > 0) begin
              fail($sformatf("reply %h to a request inside the quiet time", host.receive_queue[0]));
              host.clear_receives();
            end
            reset_parameter_mirror();
            check_parameters($sformatf("%s reset, %s transfer, offset %0d", kinds[kind], directions[direction], offset));
            send_config(1'b1);
          end else begin
            collect_reply();
            check_parameters($sformatf("%s reset, %s transfer, offset %0d", kinds[kind], directions[direction], offset));
          end
          expect_silence(100, "after the last expected reply");
          runs++;
        end
      end
      note($sformatf("%s reset: 20 transfers cut", kinds[kind]));
    end
    host.gap_percent = 0;
    host.stall_percent = 0;
    payload.delete();
    transact(STOP, 4'd0);
    note($sformatf("%0d resets of %0d ns", runs, RESET_NS));
  endtask

  // Queue raw words with no reply expected
  task automatic queue_words(input logic [31:0] words [$]);
    foreach (words[i]) begin
      host.send_queue.push_back(words[i]);
    end
  endtask

  // Send a request whose reply has an error status
  task automatic expect_error(input logic [3:0] kind, input logic [3:0] target, input int status,
                              input logic [31:0] words [$], input string what);
    payload = words;
    note(what);
    void'(queue_request(kind, target, status, 0));
    collect_reply();
  endtask

  // Send a good packet after an error
  task automatic good_packet();
    check_parameters("good packet");
  endtask

  // Rewrite one parameter unchanged and check that no word of a failed parameter packet came with it
  task automatic commit_one_parameter(input string when);
    logic [31:0] values [$];

    values = '{parameter_mirror[13]};
    write_parameters(13, values);
    wait_clk(STEP_PERIOD + 20);
    check_parameters(when);
  endtask

  // Check the time-out reply of a cut packet
  task automatic expect_timeout(input logic [3:0] kind, input int sent_words, input string what);
    logic [31:0] header;
    logic [31:0] sum;
    logic [7:0]  tag = next_tag;
    longint      quiet;

    note(what);
    header = request_header(kind, 4'(kind == READ ? TARGET_PARAMETERS : 0), payload.size(), tag);
    next_tag++;
    host.send_queue.push_back(header);
    for (int i = 0; i < sent_words - 1; i++) begin
      host.send_queue.push_back(payload[i]);
    end
    expect_reply(kind, tag, STATUS_TIMEOUT, 0);
    collect_reply(3000);
    quiet = reply_cycle - host.last_sent_cycle;
    if (quiet < QUIET_CYCLES || quiet > QUIET_CYCLES + 80) begin
      fail($sformatf("TIMEOUT reply %0d cycles after the last word", quiet));
    end
  endtask

  // Framing, checksum, length, address and time-out errors
  task automatic test_packets();
    logic [31:0] changed [$];
    logic [31:0] status [4];
    logic [31:0] header;
    int          errors_replied = 0;
    longint      checksum_cycle;

    load_case("workload");
    send_config();

    // Truncated packets
    payload = '{32'd0};
    for (int i = 0; i < PARAMETER_COUNT; i++) begin
      payload.push_back(parameter_mirror[i] + 32'd77);
    end
    expect_timeout(WRITE_PARAMS, 5, "parameter packet cut after 4 words");
    commit_one_parameter("one parameter written after a parameter packet that timed out");
    payload = '{32'd0, 32'd17};
    expect_timeout(READ, 2, "read cut after its start address");
    good_packet();
    payload = '{32'd0, original_factor(0), original_factor(1), original_factor(2), original_factor(3)};
    expect_timeout(WRITE_FACTORS, 3, "factor packet cut after one word");
    payload.delete();
    transact(STOP, 4'd0);
    errors_replied += 3;

    // Corrupted checksums
    note("parameter packet with a bad checksum");
    payload = '{32'd0};
    for (int i = 0; i < PARAMETER_COUNT; i++) begin
      payload.push_back(parameter_mirror[i] + 32'd55);
    end
    void'(queue_request(WRITE_PARAMS, 4'd0, STATUS_CHECKSUM, 0, 32'h0000_0100));
    collect_reply();
    commit_one_parameter("one parameter written after a parameter packet with a bad checksum");
    note("read with a bad checksum");
    payload = '{32'd0, 32'd17};
    void'(queue_request(READ, 4'(TARGET_PARAMETERS), STATUS_CHECKSUM, 0, 32'h8000_0000));
    collect_reply();
    good_packet();
    note("table packet with a bad checksum");
    payload = '{32'd200};
    for (int a = 200; a < 210; a++) begin
      table_mirror[5][a] = 32'h0001_0000 + 32'(a);
      payload.push_back(table_mirror[5][a]);
    end
    void'(queue_request(WRITE_TABLE, 4'd5, STATUS_CHECKSUM, 0, 32'd1));
    collect_reply();
    check_table(5, 200, 10, "words of a packet with a bad checksum");
    errors_replied += 3;

    // Over-long and wrong lengths
    note("header with length 65");
    host.send_queue.push_back(request_header(READ, 4'(TARGET_PARAMETERS), 65, next_tag));
    expect_reply(READ, next_tag, STATUS_LENGTH, 0);
    next_tag++;
    collect_reply(200);
    good_packet();
    note("header with length 255 and its words");
    host.send_queue.push_back(request_header(WRITE_TABLE, 4'd0, 255, next_tag));
    expect_reply(WRITE_TABLE, next_tag, STATUS_LENGTH, 0);
    next_tag++;
    changed = '{32'h1234_5678, 32'h0000_0000, 32'hFFFF_FFFF, 32'h5AA5_0000};
    queue_words(changed);
    collect_reply(200);
    good_packet();
    expect_error(RUN, 4'd0, STATUS_LENGTH, '{32'd0}, "RUN with one payload word");
    expect_error(READ, 4'(TARGET_PARAMETERS), STATUS_LENGTH, '{32'd0}, "READ with one payload word");
    expect_error(READ, 4'(TARGET_PARAMETERS), STATUS_LENGTH, '{32'd0, 32'd1, 32'd2}, "READ with three payload words");
    expect_error(WRITE_TABLE, 4'd0, STATUS_LENGTH, '{32'd0}, "table write with no data word");
    expect_error(WRITE_STATE, 4'(TARGET_STATE), STATUS_LENGTH, '{32'd6}, "state write with no value");
    good_packet();
    read_status(status);
    if (status[0][1:0] !== 2'b10) begin
      fail($sformatf("status word 0 is %h after a RUN with a bad length", status[0]));
    end
    errors_replied += 7;

    // Unknown types, targets and addresses
    expect_error(4'h0, 4'd0, STATUS_ADDRESS, '{}, "type 0");
    expect_error(4'h7, 4'd0, STATUS_ADDRESS, '{32'd1}, "type 7");
    expect_error(4'h9, 4'd0, STATUS_ADDRESS, '{}, "type 9");
    expect_error(4'hF, 4'd3, STATUS_ADDRESS, '{32'd1, 32'd2}, "type 15");
    expect_error(READ, 4'd6, STATUS_ADDRESS, '{32'd0, 32'd1}, "read of target 6");
    expect_error(READ, 4'd10, STATUS_ADDRESS, '{32'd0, 32'd1}, "read of target 10");
    expect_error(WRITE_TABLE, 4'd6, STATUS_ADDRESS, '{32'd0, 32'd1}, "table write to target 6");
    expect_error(WRITE_FACTORS, 4'd4, STATUS_ADDRESS, '{32'd0, 32'd1}, "factor write to target 4");
    expect_error(WRITE_PARAMS, 4'd1, STATUS_ADDRESS, '{32'd0, 32'd1}, "parameter write to target 1");
    expect_error(WRITE_STATE, 4'd0, STATUS_ADDRESS, '{32'd6, 32'd1}, "state write to target 0");
    expect_error(RUN, 4'd2, STATUS_ADDRESS, '{}, "RUN to target 2");
    expect_error(READ, 4'd4, STATUS_ADDRESS, '{32'd250, 32'd10}, "read beyond the saturation table");
    expect_error(READ, 4'd0, STATUS_ADDRESS, '{32'd512, 32'd1}, "read beyond a coupling table");
    expect_error(READ, 4'(TARGET_PARAMETERS), STATUS_ADDRESS, '{32'd0, 32'd18}, "read of 18 parameters");
    expect_error(READ, 4'(TARGET_STATUS), STATUS_ADDRESS, '{32'd4, 32'd1}, "read beyond the status words");
    expect_error(READ, 4'(TARGET_STATE), STATUS_ADDRESS, '{32'd0, 32'd9}, "read beyond the state words");

    // Accept either code for a count outside 1 to 64, which is both a bad length and a bad address
    note("reads of no words and of 65 words");
    payload = '{32'd0, 32'd0};
    void'(queue_request(READ, 4'd1, STATUS_ADDRESS, 0));
    pending_alternative[$] = STATUS_LENGTH;
    payload = '{32'd0, 32'd65};
    void'(queue_request(READ, 4'd1, STATUS_ADDRESS, 0));
    pending_alternative[$] = STATUS_LENGTH;
    collect_all();
    expect_error(WRITE_PARAMS, 4'd0, STATUS_ADDRESS, '{32'd17, 32'd1}, "parameter write beyond address 16");
    expect_error(WRITE_STATE, 4'(TARGET_STATE), STATUS_ADDRESS, '{32'd5, 32'd1}, "state write to address 5");
    expect_error(WRITE_TABLE, 4'd4, STATUS_ADDRESS, '{32'd256, 32'd1}, "table write beyond the depth");
    expect_error(WRITE_FACTORS, 4'(ALL_PARTITIONS), STATUS_ADDRESS, '{32'(FACTOR_WORDS), 32'd1}, "factor write beyond the store");
    good_packet();
    errors_replied += 22;

    // Several causes at once
    note("unknown type with a bad checksum");
    payload.delete();
    void'(queue_request(4'h7, 4'd0, STATUS_CHECKSUM, 0, 32'd5));
    collect_reply();
    expect_error(READ, 4'd6, STATUS_LENGTH, '{32'd0, 32'd1, 32'd2}, "read of target 6 with three payload words");
    errors_replied += 2;

    // Words outside a packet
    note("words outside a packet");
    changed = '{32'h0000_0000, 32'h5AA5_1234, 32'hA4FF_FFFF, 32'hFFFF_FFFF, 32'h0102_0304};
    queue_words(changed);
    good_packet();
    expect_silence(100, "after the good packet");

    // Host reset inside a factor packet
    note("host reset inside a factor packet");
    begin
      longint base = host.sent_words;
      logic [31:0] factor_header = request_header(WRITE_FACTORS, 4'(ALL_PARTITIONS), 5, next_tag);

      next_tag++;
      host.send_queue.push_back(factor_header);
      host.send_queue.push_back(32'd0);
      host.send_queue.push_back(original_factor(0));
      wait (host.sent_words >= base + 3);
      wait_host(4);
    end
    #1;
    host_rst_n = 1'b0;
    host_forgets();
    #(RESET_NS);
    host.clear_receives();
    host_rst_n = 1'b1;
    payload.delete();
    transact(STOP, 4'd0);
    expect_silence(100, "after the STOP reply");

    read_status(status);
    if (status[3] !== 32'(errors_replied)) begin
      fail($sformatf("status word 3 counts %0d error replies, expected %0d", status[3], errors_replied));
    end

    // Parameter packets paused across step starts while running
    note("reloading and running");
    send_config();
    start_run();
    learn_step_timing(1'b1);
    wait_for_step(4);
    note("parameter packet paused across two step starts, bad checksum");
    payload = '{32'd0};
    for (int i = 0; i < PARAMETER_COUNT - 2; i++) begin
      payload.push_back(parameter_mirror[i] ^ 32'h0000_1111);
    end
    void'(queue_request(WRITE_PARAMS, 4'd0, STATUS_CHECKSUM, 0, 32'd3));
    begin
      logic [31:0] tail [$];

      for (int i = 0; i < 8; i++) begin
        tail.push_front(host.send_queue.pop_back());
      end
      while (!host.idle()) begin
        @(posedge host_clk);
      end
      wait_clk(2 * STEP_PERIOD + 60);
      queue_words(tail);
    end
    collect_reply();
    check_parameters("after a paused packet with a bad checksum");
    commit_one_parameter("one parameter written after a paused packet with a bad checksum");

    payload.delete();
    transact(RUN, 4'd0);
    payload = '{32'd6, 32'd1};
    transact(WRITE_STATE, 4'(TARGET_STATE), STATUS_BUSY);

    wait_for_step(20);
    note("parameter packet paused across two step starts, good checksum");
    payload = '{32'd0};
    for (int i = 0; i < PARAMETER_COUNT - 2; i++) begin
      payload.push_back(parameter_mirror[i] ^ 32'h0000_2222);
    end
    void'(queue_request(WRITE_PARAMS, 4'd0, STATUS_OK, 0));
    begin
      logic [31:0] tail [$];

      for (int i = 0; i < 8; i++) begin
        tail.push_front(host.send_queue.pop_back());
      end
      while (!host.idle()) begin
        @(posedge host_clk);
      end
      wait_clk(2 * STEP_PERIOD + 60);
      queue_words(tail);
      while (!host.idle()) begin
        @(posedge host_clk);
      end
      checksum_cycle = host.last_sent_cycle;
      dac_compare_before = checksum_cycle;
    end
    collect_reply();
    for (int i = 0; i < PARAMETER_COUNT - 2; i++) begin
      parameter_mirror[i] = sign_extend18(parameter_mirror[i] ^ 32'h0000_2222);
    end
    wait_clk(2 * STEP_PERIOD);
    check_parameters("after a paused packet");
    read_status(status);
    if (status[0][3:0] !== 4'b0001) begin
      fail($sformatf("status word 0 is %h after the set took effect", status[0]));
    end
    payload.delete();
    transact(STOP, 4'd0);
    wait_clk(2 * STEP_PERIOD);
    dac_expected = 1'b0;
    dac_compare_before = 64'h7FFF_FFFF_FFFF_FFFF;
    if (dac_index < 24) begin
      fail($sformatf("only %0d steps ran", dac_index));
    end
    note($sformatf("%0d DAC words compared", dac_compared));
  endtask

  // Original factor word of the case configuration
  function automatic logic [31:0] original_factor(input int address);
    int index = 0;

    while (index < case_config_words) begin
      logic [31:0] header = config_words[index];
      int          length = int'(header[15:8]);

      if (header[23:20] == WRITE_FACTORS) begin
        int start = int'(config_words[index + 1]);

        if (address >= start && address < start + length - 1) begin
          return config_words[index + 2 + address - start];
        end
      end
      index += length + 2;
    end
    return 32'd0;
  endfunction

  // Queue loads of coupling, saturation and factor words, changed or original
  task automatic queue_loads(input bit changed, input int status);
    for (int target = 0; target < 5; target += 4) begin
      payload = '{32'd0};
      for (int a = 0; a < 63; a++) begin
        payload.push_back(changed ? ~table_mirror[target][a] : table_mirror[target][a]);
      end
      void'(queue_request(WRITE_TABLE, 4'(target), status, 0));
    end
    payload = '{32'd0};
    for (int a = 0; a < 24; a++) begin
      payload.push_back(changed ? ~original_factor(a) : original_factor(a));
    end
    void'(queue_request(WRITE_FACTORS, 4'(ALL_PARTITIONS), status, 0));
  endtask

  // Wait for the first DAC word of a run and place the vector steps on its grid
  task automatic learn_run_origin();
    fork
      begin
        wait (dac_run_count > 0);
      end
      begin
        wait_clk(3 * STEP_PERIOD);
      end
    join_any
    disable fork;
    if (dac_run_count == 0) begin
      fail("no DAC word after RUN");
      return;
    end
    vector_origin = dac_first_cycle - longint'(step_cycles) - longint'(dac_first_index) * STEP_PERIOD;
  endtask

  // Send STOP and changed loads near an offset of a step, then restore and run again
  bit     stop_covered [STEP_PERIOD];
  int     stop_covered_count = 0;
  int     stop_bias = 0;

  task automatic stop_load_attempt(input int offset, input int dither, input bit running);
    longint target_cycle;
    longint stop_cycle;
    longint base;
    longint load_reply_cycle;
    int     achieved = -1;
    logic [31:0] status [4];

    if (running) begin
      target_cycle = step_start(dac_index + 1) + offset - stop_bias + dither;
    end else begin
      target_cycle = run_sent_cycle + run_latency + offset - stop_bias + dither;
    end
    while (target_cycle < cycle + 3) begin
      target_cycle += STEP_PERIOD;
    end
    while (cycle < target_cycle) begin
      @(posedge clk);
    end

    // Send STOP followed by changed words
    base = host.sent_words;
    payload.delete();
    void'(queue_request(STOP, 4'd0, STATUS_OK, 0));
    queue_loads(1'b1, STATUS_OK);
    wait (host.sent_words > base);
    stop_cycle = host.last_sent_cycle;
    collect_all(3000);
    load_reply_cycle = reply_cycle;
    wait_clk(20);

    // Check that the loads waited for the running step
    read_status(status);
    if (status[0][1:0] !== 2'b10) begin
      fail($sformatf("status word 0 is %h after STOP and loads", status[0]));
    end
    if (dac_run_count > 0) begin
      longint first_start = dac_first_cycle - longint'(step_cycles);

      if (load_reply_cycle <= dac_last_cycle) begin
        fail($sformatf("load answered at cycle %0d, before the DAC word of the running step at %0d",
                       load_reply_cycle, dac_last_cycle));
      end
      if (stop_cycle >= first_start) begin
        achieved = int'((stop_cycle - first_start) % STEP_PERIOD);
        if (!stop_covered[achieved]) begin
          stop_covered[achieved] = 1'b1;
          stop_covered_count++;
        end
        if (dither == 0) begin
          stop_bias = (achieved - offset + stop_bias + 3 * STEP_PERIOD / 2) % STEP_PERIOD - STEP_PERIOD / 2;
        end
      end
    end
    dac_expected = 1'b0;

    // Restore the words and run again
    queue_loads(1'b0, STATUS_OK);
    collect_all();
    expect_steps(1'b1);

    // Vary the phase of RUN against clk, since 150 clk cycles are exactly 125 host_clk cycles
    wait_host(random_below(5));
    payload.delete();
    void'(queue_request(RUN, 4'd0, STATUS_OK, 0));
    while (!host.idle()) begin
      @(posedge host_clk);
    end
    wait_host(1);
    run_sent_cycle = host.last_sent_cycle;
  endtask

  // Offset of the next uncovered cycle
  function automatic int next_uncovered(input int from);
    int offset = from % STEP_PERIOD;

    while (stop_covered[offset]) begin
      offset = (offset + 1) % STEP_PERIOD;
    end
    return offset;
  endfunction

  // STOP and loads at every cycle offset of a step
  task automatic test_stop_load();
    int attempts = 0;
    int offset = 0;
    int retries = 0;
    int dithers [4] = '{0, -1, 1, 0};

    load_case("decay");
    send_config();
    start_run();
    learn_step_timing(1'b1);
    wait_for_step(101);

    // Loads while running are refused
    note("loads while running, no STOP");
    queue_loads(1'b1, STATUS_BUSY);
    collect_all();
    expected_error_replies = 3;
    check_table(0, 0, 63, "after loads refused as busy");
    check_table(4, 0, 63, "after loads refused as busy");
    foreach (stop_covered[i]) begin
      stop_covered[i] = 1'b0;
    end

    // Sweep the offsets over the steps of free decay, and replay the case if they run out
    for (int pass = 0; pass < 2 && stop_covered_count < STEP_PERIOD; pass++) begin
      if (pass > 0) begin
        note($sformatf("replaying the case from a main reset, %0d offsets covered", stop_covered_count));
        dac_expected = 1'b0;
        gate_aligned_from = 64'h7FFF_FFFF_FFFF_FFFF;
        expected_error_replies = 0;
        main_reset_pulse(RESET_NS);
        wait_quiet();
        host.clear_receives();
        dac_index = 0;
        dac_compared = 0;
        send_config(1'b1);
        start_run();
        learn_step_timing(1'b1);
        wait_for_step(101);
      end
      for (int attempt = 0; stop_covered_count < STEP_PERIOD && dac_index < case_steps - 12; attempt++) begin
        // Shift the aim on a retry, and move on after four, because the STOP can only leave on a host_clk edge
        retries = next_uncovered(offset) == offset ? retries + 1 : 0;
        if (retries >= 4) begin
          retries = 0;
          offset = next_uncovered(offset + 1);
        end else begin
          offset = next_uncovered(offset);
        end
        stop_load_attempt(offset, dithers[retries], attempt == 0);
        attempts++;
        if (attempts % 25 == 0) begin
          note($sformatf("%0d of %0d offsets covered in %0d attempts, %0d steps run",
                         stop_covered_count, STEP_PERIOD, attempts, dac_index));
        end
      end
      collect_all();
      learn_run_origin();
    end
    note($sformatf("%0d of %0d STOP offsets covered in %0d attempts", stop_covered_count, STEP_PERIOD, attempts));
    if (stop_covered_count < STEP_PERIOD) begin
      fail($sformatf("only %0d of %0d STOP offsets were reached", stop_covered_count, STEP_PERIOD));
    end

    // Run the rest of the case
    finish_vectors(1'b0);
  endtask

  // Steps held behind an overrun
  task automatic test_overrun();
    logic [31:0] status [4];
    logic [31:0] values [$];

    load_case("workload");
    send_config();

    note("STEP_PERIOD 100");
    values = '{32'd100};
    write_parameters(16, values);
    dac_spacing = 0;
    dac_compare_limit = 3;
    start_run();
    learn_step_timing(1'b0);
    wait_clk(20 * STEP_PERIOD);
    read_status(status);
    if (status[0][2:0] !== 3'b101) begin
      fail($sformatf("status word 0 is %h with STEP_PERIOD below the step length", status[0]));
    end
    if (int'(status[1][7:0]) != step_cycles || int'(status[1][15:8]) != step_cycles) begin
      fail($sformatf("status word 1 is %h in overrun, step_cycles %0d", status[1], step_cycles));
    end
    note($sformatf("DAC spacing %0d to %0d cycles for a step of %0d", dac_spacing_low, dac_spacing_high, step_cycles));
    if (dac_spacing_low <= step_cycles || dac_spacing_high > step_cycles + 3) begin
      fail($sformatf("held starts give a spacing of %0d to %0d cycles", dac_spacing_low, dac_spacing_high));
    end

    note("STEP_PERIOD back to 150");
    values = '{32'd150};
    write_parameters(16, values);
    wait_clk(4 * STEP_PERIOD);
    dac_spacing_low = 0;
    dac_spacing_high = 0;
    wait_clk(5 * STEP_PERIOD);
    if (dac_spacing_low != STEP_PERIOD || dac_spacing_high != STEP_PERIOD) begin
      fail($sformatf("spacing %0d to %0d cycles after STEP_PERIOD 150", dac_spacing_low, dac_spacing_high));
    end
    read_status(status);
    if (status[0][2:0] !== 3'b101) begin
      fail($sformatf("status word 0 is %h, overrun not sticky", status[0]));
    end

    payload.delete();
    transact(STOP, 4'd0);
    wait_clk(2 * STEP_PERIOD);
    read_status(status);
    if (status[0][2:0] !== 3'b110) begin
      fail($sformatf("status word 0 is %h after STOP", status[0]));
    end
    start_run();
    read_status(status);
    if (status[0][2:0] !== 3'b001) begin
      fail($sformatf("status word 0 is %h after RUN, overrun not cleared", status[0]));
    end

    note("STEP_PERIOD 0 for 256 cycles");
    values = '{32'd0};
    write_parameters(16, values);
    wait_clk(3 * 256);
    dac_spacing_low = 0;
    dac_spacing_high = 0;
    wait_clk(4 * 256);
    if (dac_spacing_low != 256 || dac_spacing_high != 256) begin
      fail($sformatf("spacing %0d to %0d cycles with STEP_PERIOD 0", dac_spacing_low, dac_spacing_high));
    end
    read_status(status);
    if (status[0][2:0] !== 3'b001) begin
      fail($sformatf("status word 0 is %h with STEP_PERIOD 0", status[0]));
    end
    payload.delete();
    transact(STOP, 4'd0);
    wait_clk(3 * 256);
    dac_expected = 1'b0;
    note($sformatf("%0d DAC words compared", dac_compared));
  endtask

  // Full-scale factors in every segment
  // The standard machine's lower segments carry too little current for most factor bits to
  // reach the flux, so this case loads factors that drive every segment at full scale.
  task automatic test_factors();
    note("full-scale factors, compared bit-exactly with the model");
    run_case("factors", 1'b0);
  endtask

  // Run a further case from a main reset with idle gate pulses until its timing is learned
  // The previous case's step grid would otherwise drive this case's counts into its first windows.
  task automatic run_unaligned_after_reset(input string name);
    gate_aligned_from = 64'h7FFF_FFFF_FFFF_FFFF;
    run_after_reset(name);
  endtask

  // Drive a rotor that runs backward on its speed clamp with a negative-sequence voltage step
  // Both voltage axes go negative, which no other case reaches with the standard gains.
  task automatic test_reverse();
    run_unaligned_after_reset("reverse");
  endtask

  // Solve an unstable ladder whose lowest branches carry large currents
  // The history of segment 0 then reaches the flux within the run, down to the low bits of its factors.
  task automatic test_ladder();
    run_unaligned_after_reset("ladder");
  endtask

  // Load factor words into partition 0 alone whose single low bit starts every current it carries
  // These reach bits of NU_0, NL_1 and A_0 that reach the flux only through a few LSB a step.
  task automatic test_a0();
    run_unaligned_after_reset("a0");
  endtask

  // Start a case from a main reset, with idle gate pulses and the checkers set back
  task automatic reset_for_case(input string name);
    note($sformatf("main reset, then case %s", name));
    dac_expected = 1'b0;
    dac_spacing = STEP_PERIOD;
    dac_compare_before = 64'h7FFF_FFFF_FFFF_FFFF;
    dac_compare_limit = MAXIMUM_STEPS;
    gate_aligned_from = 64'h7FFF_FFFF_FFFF_FFFF;
    gate_first = 0;
    gate_scatter = 1'b0;
    expected_error_replies = 0;
    main_reset_pulse(RESET_NS);
    wait_quiet();
    host.clear_receives();
    dac_index = 0;
    dac_compared = 0;
    load_case(name);
  endtask

  // Take the step and the packet of one request of the case, and the position of the next
  task automatic read_event(inout int position, output int step, output logic [31:0] words [$]);
    int length = int'(event_words[position + 1][15:8]);

    step = int'(event_words[position]);
    words.delete();
    for (int i = 0; i < length + 2; i++) begin
      words.push_back(event_words[position + 1 + i]);
    end
    position += length + 3;
    if (position > case_event_words) begin
      fail($sformatf("request at step %0d runs past the %0d event words", step, case_event_words));
    end
  endtask

  // Queue a request packet of the case and expect its OK reply
  function automatic void queue_packet(input logic [31:0] words [$]);
    foreach (words[i]) begin
      host.send_queue.push_back(words[i]);
    end
    expect_reply(words[0][23:20], words[0][7:0], STATUS_OK, 0);
  endfunction

  // Hand over one word so that its transfer falls on a chosen clk cycle, or the nearest one
  // Five host_clk periods are six clk periods, so the cycle of a host_clk edge is that of the
  // edge five before it plus six. A word queued just after an edge is taken two edges later.
  task automatic send_word_at(input logic [31:0] word, input longint aim, input bit not_after);
    longint edges [$];

    while (!host.idle()) begin
      @(posedge host_clk);
    end
    forever begin
      @(posedge host_clk);
      edges.push_back(cycle);
      if (edges.size() > 5) begin
        void'(edges.pop_front());
      end
      if (edges.size() == 5 && (not_after ? edges[2] + 6 > aim : edges[1] + 6 >= aim)) begin
        break;
      end
    end
    #1;
    host.send_queue.push_back(word);
  endtask

  // Raise FRICTION while running, with the checksum inside the step before and in its last cycle
  task automatic test_friction_start();
    run_friction_request(-STEP_PERIOD + 2, 1'b1);
    run_friction_request(-1, 1'b0);
  endtask

  // Run the friction case with its checksum aimed at an offset from the step start it takes effect at
  // A word handed over in cycle c reaches the parser in cycle c + run_latency - 2, because RUN
  // starts the first step two cycles after its checksum. Status bit 3 and the time of its reply
  // then show from the ports which step the checksum fell in.
  task automatic run_friction_request(input int offset, input bit waits);
    logic [31:0] request [$];
    int          position = 0;
    int          step;
    longint      aim;
    longint      base;
    longint      handed;
    longint      parser_cycle;
    longint      status_cycle;
    logic [31:0] status;

    reset_for_case("friction");
    send_config();
    start_run();
    learn_step_timing(1'b0);
    read_event(position, step, request);
    aim = step_start(step) + offset - (run_latency - 2);
    if (cycle + STEP_PERIOD > aim) begin
      fail($sformatf("step timing learned too late to aim at cycle %0d", aim));
    end

    // Send the packet up to its checksum a step ahead
    while (cycle < aim - STEP_PERIOD) begin
      @(posedge clk);
    end
    for (int i = 0; i < request.size() - 1; i++) begin
      host.send_queue.push_back(request[i]);
    end
    expect_reply(request[0][23:20], request[0][7:0], STATUS_OK, 0);
    while (!host.idle()) begin
      @(posedge host_clk);
    end

    // Hand over the checksum, with a read of status word 0 right behind it
    base = host.sent_words;
    send_word_at(request[$], aim, !waits);
    payload = '{32'd0, 32'd1};
    void'(queue_request(READ, 4'(TARGET_STATUS), STATUS_OK, 1));
    wait (host.sent_words > base);
    handed = host.last_sent_cycle;
    parser_cycle = handed + run_latency - 2 - step_start(step - 1);
    note($sformatf("FRICTION %0d sent for step %0d, checksum handed over in cycle %0d, at the parser in cycle %0d of step %0d (aimed at %0d)",
                   signed18(request[2]), step, handed, parser_cycle, step - 1, STEP_PERIOD + offset));
    collect_reply();
    collect_reply();
    status = reply_data.size() > 0 ? reply_data[0] : 32'hx;
    status_cycle = reply_cycle;

    // Check from the ports that the set waited inside step - 1, or took effect at the start of step
    if (waits && (status[3] !== 1'b1 || status_cycle >= step_start(step))) begin
      fail($sformatf("status word 0 is %h at cycle %0d, the set is not seen waiting inside step %0d",
                     status, status_cycle, step - 1));
    end
    if (!waits && (status[3] !== 1'b0 || status_cycle >= step_start(step + 1))) begin
      fail($sformatf("status word 0 is %h at cycle %0d, the set is not seen taken at the start of step %0d",
                     status, status_cycle, step));
    end

    finish_vectors(1'b0);
  endtask

  // STOP and RUN while the last step of a run still runs, then the new run's windows
  // The new run's first step starts in the cycle after the last step's DAC word, and every
  // window of the new run must end in the cycle before the step start that latches it.
  task automatic test_restart_windows();
    logic [31:0] stop_request [$];
    logic [31:0] run_request [$];
    int          position = 0;
    int          step;
    longint      last_start;
    longint      new_start;
    longint      base;
    longint      handed;

    reset_for_case("restart");
    gate_scatter = 1'b1;
    send_config();
    start_run();
    learn_step_timing(1'b1);
    read_event(position, step, stop_request);
    read_event(position, step, run_request);
    last_start = step_start(step - 1);
    new_start = last_start + step_cycles + 1;

    // Drive the new run's windows from its first step once the last window of this run has closed
    while (cycle <= last_start) begin
      @(posedge clk);
    end
    gate_origin = new_start;
    gate_aligned_from = new_start;
    gate_first = step;

    // Send STOP and RUN back to back, RUN's checksum aimed at cycle 85 of the last step
    while (!host.idle() || cycle < last_start + 81 - run_latency) begin
      @(posedge host_clk);
    end
    #1;
    base = host.sent_words;
    queue_packet(stop_request);
    queue_packet(run_request);
    wait (host.sent_words >= base + stop_request.size() + run_request.size());
    handed = host.last_sent_cycle;
    note($sformatf("STOP and RUN inside step %0d, RUN's checksum at the parser in cycle %0d of the step",
                   step - 1, handed + run_latency - 2 - last_start));
    collect_all();

    // Count the new run from its first DAC word
    while (dac_index < step && cycle < last_start + 2 * STEP_PERIOD) begin
      @(posedge clk);
    end
    if (dac_index != step) begin
      fail($sformatf("%0d DAC words before the new run, expected %0d", dac_index, step));
    end
    expect_steps(1'b1);
    learn_run_origin();
    if (dac_first_cycle - longint'(step_cycles) != new_start) begin
      fail($sformatf("the new run's first step started in cycle %0d, not %0d after the last DAC word",
                     dac_first_cycle - longint'(step_cycles), new_start));
    end

    finish_vectors(1'b0);
    gate_scatter = 1'b0;
  endtask

  // Port state at each host_clk edge inside a reset
  bit    reset_watch = 1'b0;
  bit    reset_watch_main = 1'b0;
  int    reset_edges = 0;
  int    open_edges = 0;
  int    first_open_edge = 0;
  string first_open;
  int    words_taken = 0;
  int    replies_handed = 0;

  always @(posedge host_clk) begin
    if (reset_watch && (reset_watch_main ? !rst_n : !host_rst_n)) begin
      reset_edges++;
      if (host_in_ready !== 1'b0 || host_out_valid !== 1'b0) begin
        if (open_edges == 0) begin
          first_open_edge = reset_edges;
          first_open = $sformatf("host_in_ready %b, host_out_valid %b", host_in_ready, host_out_valid);
        end
        open_edges++;
      end
      if (host_in_valid === 1'b1 && host_in_ready === 1'b1) begin
        words_taken++;
      end
      if (host_out_valid === 1'b1 && host_out_ready === 1'b1) begin
        replies_handed++;
      end
    end
  end

  // Port state from a main release until the main flag has crossed back
  bit      reopen_watch = 1'b0;
  int      reopen_clk_edges = 0;
  int      reopen_host_edges = 0;
  int      reopen_crossing_edges = 0;
  int      reopen_idle_edges = 0;
  int      reopen_open_edge = 0;
  int      reopen_open_crossing_edge = 0;
  string   reopen_first_open;
  realtime clk_edge_at = 0.0;
  realtime clk_rise_at = 0.0;
  realtime host_edge_at = 0.0;
  realtime host_rise_at = 0.0;

  // Time both edges of each clock
  always @(negedge clk) begin
    clk_edge_at = $realtime;
  end

  always @(negedge host_clk) begin
    host_edge_at = $realtime;
  end

  always @(posedge clk) begin
    clk_edge_at = $realtime;
    clk_rise_at = $realtime;
    if (reopen_watch && reopen_clk_edges < 3) begin
      reopen_clk_edges++;
    end
  end

  // The window ends with the second host_clk edge after the third clk edge
  always @(posedge host_clk) begin
    host_edge_at = $realtime;
    host_rise_at = $realtime;
    if (reopen_watch) begin
      reopen_host_edges++;
      if (reopen_clk_edges >= 3) begin
        reopen_crossing_edges++;
      end
      if (host_in_valid !== 1'b1) begin
        reopen_idle_edges++;
      end
      if ((host_in_ready !== 1'b0 || host_out_valid !== 1'b0) && reopen_open_edge == 0) begin
        reopen_open_edge = reopen_host_edges;
        reopen_open_crossing_edge = reopen_crossing_edges;
        reopen_first_open = $sformatf("host_in_ready %b, host_out_valid %b", host_in_ready, host_out_valid);
      end
      if (reopen_crossing_edges == 2) begin
        reopen_watch = 1'b0;
      end
    end
  end

  // Wait for the host_clk edge after the closest pair of rising edges, one in every 80 ns
  task automatic align_clocks();
    do begin
      @(posedge clk);
    end while ($realtime - host_rise_at >= host_period_ns - clk_period_ns);
    @(posedge host_clk);
  endtask

  // Check whether a reset edge now would fall within a margin of a clock edge
  function automatic bit near_clock_edge(input realtime margin);
    realtime now = $realtime;

    return now - clk_edge_at < margin || clk_edge_at + clk_period_ns / 2.0 - now < margin
        || now - host_edge_at < margin || host_edge_at + host_period_ns / 2.0 - now < margin;
  endfunction

  // Shortest resets falling at eight phases of host_clk while words pass both ways
  // The host port must be closed from the first host_clk edge after the reset falls. After a
  // main release it stays closed up to the second host_clk edge after the third clk edge.
  task automatic test_reset_phases();
    string   kinds [2] = '{"main", "host"};
    int      closed = 0;
    int      reopened = 0;
    realtime release_host_phase;
    realtime release_clk_phase;

    for (int kind = 0; kind < 2; kind++) begin
      for (int phase = 0; phase < 8; phase++) begin
        real delay = 0.5 + 2.0 * real'(phase);

        // Hold a long reply in the outbound FIFO
        host.hold_ready = 1'b1;
        payload = '{32'd0, 32'd64};
        void'(queue_request(READ, 4'd0, STATUS_OK, 64));
        wait (host_out_valid === 1'b1);
        wait_host(20);

        // Spread the releases over the clock pattern
        // Five host_clk periods are six clk periods, so the edges of the two clocks repeat every
        // 80 ns. Starting 3 * phase host_clk periods (modulo five) after a fixed point of that
        // pattern puts the eight releases 10 ns apart on it.
        align_clocks();
        wait_host((3 * phase) % 5);

        // Take reply words and offer words that are no header, then reset inside the transfers
        #1;
        host.hold_ready = 1'b0;
        for (int i = 0; i < 6; i++) begin
          host.send_queue.push_back(32'h0000_1000 + 32'(i));
        end
        wait_host(3);
        #(delay);
        if (host_in_valid !== 1'b1 || host_in_ready !== 1'b1 || host_out_valid !== 1'b1 || host_out_ready !== 1'b1) begin
          fail($sformatf("words do not pass both ways when the %s reset falls", kinds[kind]));
        end
        reset_edges = 0;
        open_edges = 0;
        words_taken = 0;
        replies_handed = 0;
        reset_watch_main = kind == 0;
        reset_watch = 1'b1;
        if (kind == 0) begin
          rst_n = 1'b0;
        end else begin
          host_rst_n = 1'b0;
        end
        #(RESET_NS - 40);
        host_forgets();
        #20;

        // Offer the first access before a main release, so that the host holds a word over it
        // The host port forces host_in_valid low in its own reset, so after a host reset the
        // word is queued at the release instead.
        if (kind == 0) begin
          void'(queue_first_access());
        end
        #20;

        // Keep the release off the clock edges
        if (near_clock_edge(0.3)) begin
          #1;
        end
        reset_watch = 1'b0;
        host.clear_receives();
        release_host_phase = $realtime - host_rise_at;
        release_clk_phase = $realtime - clk_rise_at;
        if (kind == 0) begin
          reopen_clk_edges = 0;
          reopen_host_edges = 0;
          reopen_crossing_edges = 0;
          reopen_idle_edges = 0;
          reopen_open_edge = 0;
          reopen_watch = 1'b1;
        end
        rst_n = 1'b1;
        host_rst_n = 1'b1;

        // Access the link at once, as after every reset
        if (kind == 1) begin
          void'(queue_first_access());
        end
        if (kind == 0) begin
          forget_replies();
          dac_expected = 1'b0;
          expect_silence(300, "to a request inside the quiet time");
          wait_quiet();
          if (host.receive_queue.size() > 0) begin
            fail($sformatf("reply %h to a request inside the quiet time", host.receive_queue[0]));
            host.clear_receives();
          end
          reset_parameter_mirror();

          // Check the port up to the second host_clk edge after the main flag rises
          if (reopen_watch) begin
            fail($sformatf("main reset released %0.3f ns after a host_clk edge: no second host_clk edge after the third clk edge",
                           release_host_phase));
            reopen_watch = 1'b0;
          end else if (reopen_idle_edges > 0) begin
            fail($sformatf("main reset released %0.3f ns after a host_clk edge: host_in_valid low at %0d of %0d host_clk edges before the link may open",
                           release_host_phase, reopen_idle_edges, reopen_host_edges));
          end else if (reopen_open_edge > 0) begin
            fail($sformatf("main reset released %0.3f ns after a host_clk edge and %0.3f ns after a clk edge: port open at host_clk edge %0d after the release, edge %0d after the third clk edge (%s)",
                           release_host_phase, release_clk_phase, reopen_open_edge, reopen_open_crossing_edge,
                           reopen_first_open));
          end else begin
            note($sformatf("main reset released %0.3f ns after a host_clk edge and %0.3f ns after a clk edge: port closed at all %0d host_clk edges up to the second after the third clk edge",
                           release_host_phase, release_clk_phase, reopen_host_edges));
            reopened++;
          end
        end else begin
          collect_reply();
        end

        if (open_edges > 0) begin
          fail($sformatf("%s reset falling %0.1f ns after a host_clk edge: port open at %0d of %0d host_clk edges inside it, first at edge %0d (%s), %0d words taken, %0d reply words handed out",
                         kinds[kind], delay, open_edges, reset_edges, first_open_edge, first_open, words_taken, replies_handed));
        end else begin
          closed++;
        end
      end
      note($sformatf("%s reset: 8 phases of host_clk tried", kinds[kind]));
    end
    note($sformatf("port closed at every host_clk edge inside %0d of 16 resets of %0d ns", closed, RESET_NS));
    note($sformatf("port closed until the main flag had crossed back after %0d of 8 main releases, 10 ns apart on the clock pattern", reopened));
  endtask

  // Choose and run the test
  initial begin
    int unsigned seed = 1;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h0101_0101);
    host.random_state = host.random_state ^ seed;
    for (int t = 0; t < 6; t++) begin
      for (int a = 0; a < 512; a++) begin
        table_known[t][a] = 1'b0;
      end
    end
    note($sformatf("clk %0.3f ns, host_clk %0.3f ns, seed %0d", clk_period_ns, host_period_ns, seed));

    power_on();
    case (test_name)
      "workload": run_case("workload", 1'b1);
      "config": test_config();
      "reset_main": test_reset_main();
      "reset_host": test_reset_host();
      "reset_min": test_reset_min();
      "packets": test_packets();
      "stop_load": test_stop_load();
      "reset_phases": test_reset_phases();
      "friction_start": test_friction_start();
      "restart_windows": test_restart_windows();
      "reset_min_phases": begin
        test_reset_min();
        test_reset_phases();
      end
      "packets_friction_start": begin
        test_packets();
        test_friction_start();
      end
      "stop_load_restart_windows": begin
        test_stop_load();
        test_restart_windows();
      end
      "angle63": run_case("angle63", 1'b0);
      "overrun": test_overrun();
      "saturation": begin
        run_case("saturation", 1'b0);
        run_clamp_case();
      end
      "decay": run_case("decay", 1'b0);
      "vstep": begin
        run_case("vstep", 1'b0);
        run_after_reset("leakage");
      end
      "leakage": run_case("leakage", 1'b0);
      "factors": test_factors();
      "reverse": run_case("reverse", 1'b0);
      "ladder": run_case("ladder", 1'b0);
      "angle63_reverse_ladder": begin
        run_case("angle63", 1'b0);
        test_reverse();
        test_ladder();
      end
      "angle63_reverse_ladder_a0": begin
        run_case("angle63", 1'b0);
        test_reverse();
        test_ladder();
        test_a0();
      end
      "nu0": run_case("nu0", 1'b0);
      "nl1": run_case("nl1", 1'b0);
      "a0": run_case("a0", 1'b0);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    if (pending_kind.size() > 0) begin
      fail($sformatf("%0d replies never came", pending_kind.size()));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
