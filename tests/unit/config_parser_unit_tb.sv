// Packet parser unit testbench

module config_parser_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [31:0] word_queue [$];

  localparam logic [3:0] WRITE_TABLE   = 4'h1;
  localparam logic [3:0] WRITE_FACTORS = 4'h2;
  localparam logic [3:0] WRITE_PARAMS  = 4'h3;
  localparam logic [3:0] RUN           = 4'h4;
  localparam logic [3:0] STOP          = 4'h5;
  localparam logic [3:0] READ          = 4'h6;
  localparam logic [3:0] WRITE_STATE   = 4'h8;

  localparam logic [3:0] OK       = 4'd0;
  localparam logic [3:0] CHECKSUM = 4'd1;
  localparam logic [3:0] LENGTH   = 4'd2;
  localparam logic [3:0] ADDRESS  = 4'd3;
  localparam logic [3:0] TIMEOUT  = 4'd4;
  localparam logic [3:0] BUSY     = 4'd5;

  localparam int FACTOR_DEPTH = 66;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        rx_valid = 1'b0;
  logic [31:0] rx_data = '0;
  logic        rx_ready;
  logic        tx_valid;
  logic [31:0] tx_data;
  logic        tx_ready = 1'b1;
  logic        link_active = 1'b1;
  logic        cmd_run;
  logic        cmd_stop;
  logic        running;
  logic        idle;
  logic        step_start;
  logic        step_start_next;
  logic        step_done;
  logic        overrun;
  logic [7:0]  step_cycles_last;
  logic [7:0]  step_cycles_max;
  logic [31:0] step_count;
  logic        bus_wr_valid;
  logic        bus_rd_valid;
  logic [1:0]  bus_space;
  logic [3:0]  bus_target;
  logic [8:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_rd_ack = 1'b0;
  logic [31:0] bus_rdata = '0;
  logic [17:0] param_rs_h;
  logic [17:0] param_k00;
  logic [17:0] param_k01;
  logic [17:0] param_k10;
  logic [17:0] param_k11;
  logic [17:0] param_g00;
  logic [17:0] param_g01;
  logic [17:0] param_g10;
  logic [17:0] param_g11;
  logic [17:0] param_va;
  logic [17:0] param_vb;
  logic [17:0] param_inv_j;
  logic [17:0] param_t_load;
  logic [17:0] param_friction;
  logic [17:0] param_angle_gain;
  logic [14:0] param_gate_range;
  logic [7:0]  param_step_period;
  logic        param_pending;

  config_parser dut (.*);

  step_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .cmd_run          (cmd_run),
    .cmd_stop         (cmd_stop),
    .step_period      (param_step_period),
    .step_done        (step_done),
    .step_start       (step_start),
    .step_start_next  (step_start_next),
    .running          (running),
    .idle             (idle),
    .overrun          (overrun),
    .step_cycles_last (step_cycles_last),
    .step_cycles_max  (step_cycles_max),
    .step_count       (step_count)
  );

  always #6.6665 clk = ~clk;

  // Give the asynchronous reset a falling edge, because the gated flops see no clock edge in reset
  initial begin
    #1;
    rst_n = 1'b0;
  end

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Engine stand-in, done 100 cycles after each start
  int   step_length = 100;
  int   model_index = 0;
  logic model_active = 1'b0;

  assign step_done = model_active && model_index == step_length;

  always @(posedge clk) begin
    if (!rst_n) begin
      model_active <= #1 1'b0;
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

  // Bus targets
  logic [31:0] table_memory [6][512];
  logic [31:0] state_memory [8];
  logic [31:0] table_expected [6][512];
  logic [31:0] state_expected [8];
  word_queue   expected_writes;
  int          bus_writes_seen = 0;
  int          read_remaining = 0;
  logic [31:0] read_value;

  function automatic logic [31:0] bus_key(input logic [1:0] space, input logic [3:0] target, input logic [8:0] address);
    return {17'd0, space, target, address};
  endfunction

  always @(posedge clk) begin
    bus_rd_ack <= #1 1'b0;

    // Check and apply each write strobe
    if (bus_wr_valid) begin
      logic [31:0] key;
      logic [31:0] value;
      bus_writes_seen++;
      if (!idle) begin
        fail("bus write while the engine is not idle");
      end
      if (expected_writes.size() < 2) begin
        fail($sformatf("unexpected bus write space %0d target %0d address %0d", bus_space, bus_target, bus_addr));
      end else begin
        key   = expected_writes.pop_front();
        value = expected_writes.pop_front();
        if (key != bus_key(bus_space, bus_target, bus_addr) || value != bus_wdata) begin
          fail($sformatf("bus write %h = %h, expected %h = %h", bus_key(bus_space, bus_target, bus_addr), bus_wdata, key, value));
        end
      end
      if (bus_space == 2'd0 && bus_target <= 4'd5) begin
        table_memory[bus_target][bus_addr] = bus_wdata;
      end
      if (bus_space == 2'd2) begin
        state_memory[bus_addr[2:0]] = bus_wdata;
      end
    end

    // Answer reads after one to four cycles
    if (bus_rd_valid) begin
      if (read_remaining != 0) begin
        fail("bus read issued while another was outstanding");
      end
      read_remaining = $urandom_range(4, 1);
      read_value     = bus_space == 2'd2 ? state_memory[bus_addr[2:0]] : table_memory[bus_target][bus_addr];
    end
    if (read_remaining != 0) begin
      read_remaining--;
      if (read_remaining == 0) begin
        bus_rd_ack <= #1 1'b1;
        bus_rdata  <= #1 read_value;
      end
    end
  end

  // Reply collector with random back-pressure
  word_queue   tx_words;
  int          ready_percent = 100;
  logic        tx_was_stalled = 1'b0;
  logic [31:0] tx_stalled_data;

  always @(posedge clk) begin
    if (tx_was_stalled && link_active && rst_n && (!tx_valid || tx_data != tx_stalled_data)) begin
      fail("reply word changed or dropped while stalled");
    end
    tx_was_stalled  <= tx_valid && !tx_ready;
    tx_stalled_data <= tx_data;
    if (tx_valid && tx_ready) begin
      tx_words.push_back(tx_data);
    end
    tx_ready <= #1 $urandom_range(99) < ready_percent;
  end

  // Parameter model
  typedef logic [16:0][17:0] parameter_set;

  parameter_set active_model;
  parameter_set shadow_model;
  parameter_set committed_sets [$];
  parameter_set previous_outputs;
  int           sets_applied = 0;
  logic         previous_apply_cycle = 1'b0;

  function automatic logic [17:0] parameter_reset(input int index);
    return index >= 15 ? 18'd150 : 18'd0;
  endfunction

  function automatic logic [17:0] parameter_mask(input int index, input logic [31:0] word);
    if (index == 15) begin
      return {3'd0, word[14:0]};
    end else if (index == 16) begin
      return {10'd0, word[7:0]};
    end
    return word[17:0];
  endfunction

  function automatic parameter_set read_outputs();
    parameter_set values;
    values[0]  = param_rs_h;
    values[1]  = param_k00;
    values[2]  = param_k01;
    values[3]  = param_k10;
    values[4]  = param_k11;
    values[5]  = param_g00;
    values[6]  = param_g01;
    values[7]  = param_g10;
    values[8]  = param_g11;
    values[9]  = param_va;
    values[10] = param_vb;
    values[11] = param_inv_j;
    values[12] = param_t_load;
    values[13] = param_friction;
    values[14] = param_angle_gain;
    values[15] = {3'd0, param_gate_range};
    values[16] = {10'd0, param_step_period};
    return values;
  endfunction

  function automatic parameter_set reset_set();
    parameter_set values;
    for (int i = 0; i < 17; i++) begin
      values[i] = parameter_reset(i);
    end
    return values;
  endfunction

  function automatic void restore_shadow_model();
    shadow_model = committed_sets.size() != 0 ? committed_sets[$] : active_model;
  endfunction

  // Check that a set takes effect whole and only at a step boundary
  always @(posedge clk) begin
    parameter_set now;
    now = read_outputs();
    if (rst_n && previous_apply_cycle) begin
      if (committed_sets.size() == 0) begin
        fail("a parameter set took effect with none waiting");
      end else begin
        active_model = committed_sets.pop_front();
        sets_applied++;
        if (now != active_model) begin
          fail($sformatf("applied parameters %h, expected %h", now, active_model));
        end
      end
    end else if (rst_n && now != previous_outputs) begin
      fail("parameters changed outside a step start or idle cycle");
    end
    previous_outputs     = now;
    previous_apply_cycle = rst_n && (param_pending || dut.parameter_accept) && (step_start_next || idle);
  end

  // Host model state
  word_queue no_words;
  bit engine_running = 1'b0;
  int error_replies = 0;
  int packets_checked = 0;
  int tag_next = 1;

  task automatic reset_models();
    active_model     = reset_set();
    shadow_model     = reset_set();
    previous_outputs = reset_set();
    committed_sets.delete();
    engine_running = 1'b0;
    error_replies  = 0;
    expected_writes.delete();
    tx_words.delete();
  endtask

  function automatic word_queue make_packet(input logic [3:0] kind, input logic [3:0] target, input word_queue payload,
                                            input int length_field = -1, input bit bad_checksum = 1'b0);
    word_queue packet;
    logic [31:0] sum;
    logic [7:0] length;
    length = length_field < 0 ? 8'(payload.size()) : 8'(length_field);
    packet.push_back({8'hA5, kind, target, length, 8'(tag_next)});
    tag_next = (tag_next + 7) % 256;
    foreach (payload[i]) begin
      packet.push_back(payload[i]);
    end
    sum = 32'd0;
    foreach (packet[i]) begin
      sum += packet[i];
    end
    packet.push_back(32'd0 - sum + (bad_checksum ? 32'd1 : 32'd0));
    return packet;
  endfunction

  // Expected outcome of a packet
  typedef struct packed {
    logic [3:0] status;
    bit         writes;
    int         depth;
    int         start;
    int         count;
  } outcome_type;

  function automatic outcome_type predict(input word_queue packet, input bit running_now);
    outcome_type result;
    logic [31:0] header;
    logic [3:0]  kind;
    logic [3:0]  target;
    int          length;
    bit          known;
    bit          target_ok;
    bit          length_ok;
    bit          address_ok;
    bit          busy;
    bit          checksum_ok;
    logic [31:0] sum;
    header = packet[0];
    kind   = header[23:20];
    target = header[19:16];
    length = int'(header[15:8]);
    sum = 32'd0;
    foreach (packet[i]) begin
      sum += packet[i];
    end
    checksum_ok  = sum == 32'd0;
    known        = 1'b1;
    target_ok    = 1'b0;
    length_ok    = 1'b0;
    address_ok   = 1'b1;
    busy         = 1'b0;
    result.depth = 0;
    result.start = length >= 1 ? int'(packet[1] & 32'h7fff_ffff) : 0;
    result.count = 0;
    case (kind)
      WRITE_TABLE: begin
        target_ok    = target <= 5;
        length_ok    = length >= 2;
        result.depth = target <= 3 ? 512 : 256;
        busy         = running_now;
      end
      WRITE_FACTORS: begin
        target_ok    = target <= 3 || target == 15;
        length_ok    = length >= 2;
        result.depth = FACTOR_DEPTH;
        busy         = running_now;
      end
      WRITE_PARAMS: begin
        target_ok    = target == 0;
        length_ok    = length >= 2;
        result.depth = 17;
      end
      RUN, STOP: begin
        target_ok = target == 0;
        length_ok = length == 0;
      end
      READ: begin
        target_ok    = target <= 5 || (target >= 7 && target <= 9);
        length_ok    = length == 2 && packet[2] >= 1 && packet[2] <= 64;
        result.depth = target <= 3 ? 512 : target <= 5 ? 256 : target == 7 ? 17 : target == 8 ? 4 : 8;
      end
      WRITE_STATE: begin
        target_ok    = target == 9;
        length_ok    = length >= 2;
        result.depth = 8;
        busy         = running_now;
      end
      default: begin
        known = 1'b0;
      end
    endcase
    if (kind == READ && length == 2) begin
      result.count = int'(packet[2]);
      address_ok   = packet[1] < 32'(result.depth) && packet[1] + packet[2] <= 32'(result.depth);
    end else if (length >= 2 && (kind == WRITE_TABLE || kind == WRITE_FACTORS || kind == WRITE_PARAMS || kind == WRITE_STATE)) begin
      result.count = length - 1;
      address_ok   = packet[1] < 32'(result.depth) && packet[1] + 32'(result.count) <= 32'(result.depth);
      if (kind == WRITE_STATE && packet[1] < 6) begin
        address_ok = 1'b0;
      end
    end
    if (length > 64) begin
      result.status = LENGTH;
    end else if (!checksum_ok) begin
      result.status = CHECKSUM;
    end else if (known && !length_ok) begin
      result.status = LENGTH;
    end else if (!known || !target_ok || !address_ok) begin
      result.status = ADDRESS;
    end else if (busy) begin
      result.status = BUSY;
    end else begin
      result.status = OK;
    end
    result.writes = known && target_ok && length_ok && address_ok && !busy && length <= 64;
    return result;
  endfunction

  // Driver
  int gap_percent = 0;

  // Drive inputs 1 ns after the edge, because under Verilator an update from a resumed task can reach the flops at that same edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic send_word(input logic [31:0] word, input int gap);
    rx_valid = 1'b0;
    repeat (gap) begin
      next_cycle();
    end
    rx_valid = 1'b1;
    rx_data  = word;
    while (!rx_ready) begin
      next_cycle();
    end
    next_cycle();
    rx_valid = 1'b0;
  endtask

  task automatic send_words(input word_queue words);
    foreach (words[i]) begin
      send_word(words[i], $urandom_range(99) < gap_percent ? $urandom_range(6, 1) : 0);
    end
  endtask

  task automatic wait_reply(output word_queue reply, input int limit = 5000);
    int guard = 0;
    reply.delete();
    while (guard < limit && (tx_words.size() < 2 || tx_words.size() < 2 + int'(tx_words[0][15:8]))) begin
      next_cycle();
      guard++;
    end
    if (guard >= limit) begin
      fail("no complete reply");
      return;
    end
    repeat (2 + int'(tx_words[0][15:8])) begin
      reply.push_back(tx_words.pop_front());
    end
  endtask

  function automatic void check_reply(input word_queue packet, input word_queue reply, input logic [3:0] status, input int payload_words);
    logic [31:0] sum;
    if (reply.size() == 0) begin
      return;
    end
    if (reply[0][31:24] != 8'h5A || reply[0][23:20] != packet[0][23:20] || reply[0][7:0] != packet[0][7:0]) begin
      fail($sformatf("reply header %h does not match request %h", reply[0], packet[0]));
    end
    if (reply[0][19:16] != status) begin
      fail($sformatf("reply status %0d to request %h, expected %0d", reply[0][19:16], packet[0], status));
    end
    if (int'(reply[0][15:8]) != payload_words) begin
      fail($sformatf("reply length %0d, expected %0d", reply[0][15:8], payload_words));
    end
    sum = 32'd0;
    foreach (reply[i]) begin
      sum += reply[i];
    end
    if (sum != 32'd0) begin
      fail("reply checksum does not sum to zero");
    end
    packets_checked++;
  endfunction

  // Send one packet and check its reply against the model
  task automatic transact(input word_queue packet, output word_queue reply);
    outcome_type outcome;
    logic [3:0]  kind;
    int          payload_words;
    outcome = predict(packet, engine_running);
    kind    = packet[0][23:20];

    // Queue the writes the packet must make
    if (outcome.writes && (kind == WRITE_TABLE || kind == WRITE_FACTORS || kind == WRITE_STATE)) begin
      for (int i = 0; i < outcome.count; i++) begin
        logic [1:0] space;
        space = kind == WRITE_TABLE ? 2'd0 : kind == WRITE_FACTORS ? 2'd1 : 2'd2;
        expected_writes.push_back(bus_key(space, packet[0][19:16], 9'(outcome.start + i)));
        expected_writes.push_back(packet[2 + i]);
        if (kind == WRITE_TABLE) begin
          table_expected[packet[0][19:16]][outcome.start + i] = packet[2 + i];
        end
        if (kind == WRITE_STATE) begin
          state_expected[outcome.start + i] = packet[2 + i];
        end
      end
    end

    // Prepare the parameter set the packet must commit
    if (outcome.status == OK && kind == WRITE_PARAMS) begin
      for (int i = 0; i < outcome.count; i++) begin
        shadow_model[outcome.start + i] = parameter_mask(outcome.start + i, packet[2 + i]);
      end
      committed_sets.push_back(shadow_model);
    end

    send_words(packet);
    wait_reply(reply);
    payload_words = outcome.status == OK && kind == READ ? outcome.count : 0;
    check_reply(packet, reply, outcome.status, payload_words);
    if (outcome.status != OK) begin
      error_replies++;
      restore_shadow_model();
    end
    if (outcome.status == OK && kind == RUN) begin
      engine_running = 1'b1;
    end
    if (outcome.status == OK && kind == STOP) begin
      engine_running = 1'b0;
    end

    // Compare read data with the model
    if (outcome.status == OK && kind == READ && reply.size() == 2 + outcome.count) begin
      for (int i = 0; i < outcome.count; i++) begin
        logic [31:0] expected;
        int          address;
        address = outcome.start + i;
        case (packet[0][19:16])
          4'd7:    expected = {{14{active_model[address][17]}}, active_model[address]};
          4'd8:    expected = address == 3 ? 32'(error_replies) : reply[1 + i];
          4'd9:    expected = state_expected[address];
          default: expected = table_expected[packet[0][19:16]][address];
        endcase
        if (reply[1 + i] != expected) begin
          fail($sformatf("read target %0d word %0d is %h, expected %h", packet[0][19:16], address, reply[1 + i], expected));
        end
        if (packet[0][19:16] == 4'd8 && address == 0 && reply[1 + i][0] != engine_running) begin
          fail("status word 0 running bit disagrees with the host's view");
        end
      end
    end
  endtask

  // Time a RUN from its checksum word to the step start and reply
  task automatic check_run_latency();
    word_queue packet;
    word_queue reply;
    packet = make_packet(RUN, 4'd0, no_words);
    send_word(packet[0], 0);
    send_word(packet[1], 0);
    if (step_start || tx_valid) begin
      fail("step start or reply one cycle after the checksum word");
    end
    next_cycle();
    if (!step_start) begin
      fail("no step start two cycles after the RUN checksum word");
    end
    if (!tx_valid || tx_data[31:24] != 8'h5A) begin
      fail("no reply header two cycles after the RUN checksum word");
    end
    wait_reply(reply);
    check_reply(packet, reply, OK, 0);
    engine_running = 1'b1;
  endtask

  task automatic run_packet(input word_queue packet);
    word_queue reply;
    transact(packet, reply);
  endtask

  function automatic word_queue random_words(input int count);
    word_queue words;
    repeat (count) begin
      logic [31:0] word;
      word = $urandom();
      if (word[31:24] == 8'hA5) begin
        word[31] = 1'b0;
      end
      words.push_back(word);
    end
    return words;
  endfunction

  function automatic word_queue with_start(input int start, input word_queue data);
    word_queue words;
    words.push_back(32'(start));
    foreach (data[i]) begin
      words.push_back(data[i]);
    end
    return words;
  endfunction

  function automatic word_queue read_payload(input int start, input int count);
    word_queue words;
    words.push_back(32'(start));
    words.push_back(32'(count));
    return words;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) begin
      next_cycle();
    end
  endtask

  task automatic wait_for_start();
    while (!step_start) begin
      next_cycle();
    end
  endtask

  task automatic wait_applied();
    int guard = 0;
    while (committed_sets.size() != 0 && guard < 1000) begin
      next_cycle();
      guard++;
    end
    if (committed_sets.size() != 0) begin
      fail("waiting parameter set never took effect");
    end
  endtask

  task automatic wait_quiet_reply(input int cycles);
    wait_cycles(cycles);
    if (tx_words.size() != 0) begin
      fail($sformatf("unexpected reply %h", tx_words[0]));
      tx_words.delete();
    end
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    wait_cycles(4);
    reset_models();
    rst_n = 1'b1;
  endtask

  initial begin
    word_queue packet;
    word_queue reply;
    word_queue data;
    int        writes_before;

    for (int t = 0; t < 6; t++) begin
      for (int a = 0; a < 512; a++) begin
        table_memory[t][a]   = '0;
        table_expected[t][a] = '0;
      end
    end
    for (int a = 0; a < 8; a++) begin
      state_memory[a]   = $urandom();
      state_expected[a] = state_memory[a];
    end
    reset_models();
    wait_cycles(3);
    rst_n = 1'b1;

    // Check the reset values
    $display("config_parser: reset values and resynchronisation");
    wait_cycles(2);
    if (read_outputs() != reset_set()) begin
      fail($sformatf("parameters %h not at their reset values %h", read_outputs(), reset_set()));
    end

    // Discard a packet sent before the link has been quiet
    wait_cycles(500);
    send_words(make_packet(RUN, 4'd0, no_words));
    wait_quiet_reply(1000);
    if (running) begin
      fail("RUN taken during resynchronisation");
    end

    // Find the exact end of the quiet time
    send_word(32'h1234_5678, 0);
    packet = make_packet(STOP, 4'd0, no_words);
    send_word(packet[0], 1023);
    wait_quiet_reply(30);
    send_word(32'h0000_0001, 0);
    packet = make_packet(STOP, 4'd0, no_words);
    send_word(packet[0], 1024);
    send_word(packet[1], 0);
    wait_reply(reply);
    check_reply(packet, reply, OK, 0);

    // Run every good packet type
    $display("config_parser: good packets of every type");
    gap_percent = 20;
    for (int t = 0; t < 6; t++) begin
      run_packet(make_packet(WRITE_TABLE, 4'(t), with_start(t * 40, random_words(63))));
    end
    run_packet(make_packet(WRITE_TABLE, 4'd3, with_start(449, random_words(63))));
    run_packet(make_packet(WRITE_TABLE, 4'd5, with_start(255, random_words(1))));
    run_packet(make_packet(WRITE_FACTORS, 4'd2, with_start(0, random_words(18))));
    run_packet(make_packet(WRITE_FACTORS, 4'd15, with_start(3, random_words(63))));
    run_packet(make_packet(WRITE_STATE, 4'd9, with_start(6, random_words(2))));
    run_packet(make_packet(WRITE_STATE, 4'd9, with_start(7, random_words(1))));
    run_packet(make_packet(WRITE_PARAMS, 4'd0, with_start(0, random_words(17))));
    run_packet(make_packet(WRITE_PARAMS, 4'd0, with_start(15, {32'd150, 32'd150})));
    for (int t = 0; t < 6; t++) begin
      run_packet(make_packet(READ, 4'(t), read_payload(t * 40, 64)));
    end
    run_packet(make_packet(READ, 4'd3, read_payload(448, 64)));
    run_packet(make_packet(READ, 4'd7, read_payload(0, 17)));
    run_packet(make_packet(READ, 4'd8, read_payload(0, 4)));
    run_packet(make_packet(READ, 4'd9, read_payload(0, 8)));
    check_run_latency();
    wait_cycles(400);
    run_packet(make_packet(RUN, 4'd0, no_words));
    run_packet(make_packet(READ, 4'd8, read_payload(0, 4)));
    run_packet(make_packet(STOP, 4'd0, no_words));
    run_packet(make_packet(READ, 4'd8, read_payload(0, 1)));

    // Corrupt the checksum of each type
    $display("config_parser: bad checksum");
    writes_before = bus_writes_seen;
    run_packet(make_packet(WRITE_TABLE, 4'd1, with_start(100, random_words(10)), -1, 1'b1));
    if (bus_writes_seen != writes_before + 10) begin
      fail("table words of a packet with a bad checksum were not written as they arrived");
    end
    run_packet(make_packet(READ, 4'd0, read_payload(0, 4), -1, 1'b1));
    run_packet(make_packet(RUN, 4'd0, no_words, -1, 1'b1));
    if (running) begin
      fail("RUN with a bad checksum started the engine");
    end
    run_packet(make_packet(WRITE_PARAMS, 4'd0, with_start(2, random_words(5)), -1, 1'b1));
    run_packet(make_packet(READ, 4'd7, read_payload(0, 17)));

    // Send wrong lengths
    $display("config_parser: bad length");
    packet = make_packet(WRITE_TABLE, 4'd0, no_words, 65);
    send_word(packet[0], 0);
    wait_reply(reply, 20);
    check_reply(packet, reply, LENGTH, 0);
    error_replies++;
    packet = make_packet(READ, 4'd0, no_words, 255);
    send_word(packet[0], 0);
    wait_reply(reply, 20);
    check_reply(packet, reply, LENGTH, 0);
    error_replies++;
    run_packet(make_packet(RUN, 4'd0, random_words(1)));
    run_packet(make_packet(WRITE_TABLE, 4'd0, with_start(0, no_words)));
    run_packet(make_packet(READ, 4'd0, read_payload(0, 0)));
    run_packet(make_packet(READ, 4'd0, read_payload(0, 65)));
    run_packet(make_packet(READ, 4'd0, {32'd0, 32'd4, 32'd0}));
    run_packet(make_packet(WRITE_PARAMS, 4'd0, {32'd0}));

    // Send bad targets, types and addresses
    $display("config_parser: bad target, type and address");
    run_packet(make_packet(WRITE_TABLE, 4'd6, with_start(0, random_words(2))));
    run_packet(make_packet(WRITE_FACTORS, 4'd4, with_start(0, random_words(2))));
    run_packet(make_packet(READ, 4'd6, read_payload(0, 1)));
    run_packet(make_packet(READ, 4'd10, read_payload(0, 1)));
    run_packet(make_packet(RUN, 4'd1, no_words));
    run_packet(make_packet(4'h7, 4'd0, no_words));
    run_packet(make_packet(4'h0, 4'd0, random_words(3)));
    run_packet(make_packet(WRITE_TABLE, 4'd4, with_start(250, random_words(7))));
    run_packet(make_packet(WRITE_TABLE, 4'd0, with_start(32'h0001_0000, random_words(1))));
    run_packet(make_packet(WRITE_FACTORS, 4'd0, with_start(FACTOR_DEPTH - 1, random_words(2))));
    run_packet(make_packet(WRITE_PARAMS, 4'd0, with_start(16, random_words(2))));
    run_packet(make_packet(WRITE_STATE, 4'd9, with_start(5, random_words(1))));
    run_packet(make_packet(WRITE_STATE, 4'd9, with_start(6, random_words(3))));
    run_packet(make_packet(READ, 4'd8, read_payload(2, 3)));
    run_packet(make_packet(READ, 4'd7, read_payload(17, 1)));
    run_packet(make_packet(READ, 4'd1, read_payload(500, 13)));
    run_packet(make_packet(RUN, 4'd1, no_words, -1, 1'b1));
    run_packet(make_packet(READ, 4'd8, read_payload(3, 1)));

    // Write while running
    $display("config_parser: busy and held writes");
    run_packet(make_packet(RUN, 4'd0, no_words));
    writes_before = bus_writes_seen;
    run_packet(make_packet(WRITE_TABLE, 4'd2, with_start(0, random_words(8))));
    run_packet(make_packet(WRITE_FACTORS, 4'd1, with_start(0, random_words(8))));
    run_packet(make_packet(WRITE_STATE, 4'd9, with_start(6, random_words(2))));
    run_packet(make_packet(WRITE_TABLE, 4'd9, with_start(0, random_words(8))));
    if (bus_writes_seen != writes_before) begin
      fail("a write while running reached the bus");
    end

    // Stop inside a step and write at once
    for (int offset = 0; offset < 150; offset += 37) begin
      wait_for_start();
      wait_cycles(offset);
      run_packet(make_packet(STOP, 4'd0, no_words));
      run_packet(make_packet(WRITE_TABLE, 4'd0, with_start(offset, random_words(4))));
      run_packet(make_packet(RUN, 4'd0, no_words));
    end
    run_packet(make_packet(STOP, 4'd0, no_words));
    while (!idle) begin
      next_cycle();
    end
    run_packet(make_packet(READ, 4'd0, read_payload(0, 64)));
    run_packet(make_packet(READ, 4'd9, read_payload(0, 8)));

    // Apply parameters at a step start
    $display("config_parser: parameter apply at step start");
    run_packet(make_packet(RUN, 4'd0, no_words));
    for (int k = 0; k < 4; k++) begin
      run_packet(make_packet(WRITE_PARAMS, 4'd0, with_start(k * 3, random_words(5))));
    end
    run_packet(make_packet(WRITE_PARAMS, 4'd0, with_start(16, {32'd120})));
    wait_applied();
    run_packet(make_packet(READ, 4'd7, read_payload(0, 17)));
    wait_applied();
    run_packet(make_packet(WRITE_PARAMS, 4'd0, with_start(16, {32'd150})));
    wait_applied();
    run_packet(make_packet(READ, 4'd7, read_payload(0, 17)));

    // End a parameter packet in the step start cycle
    packet = make_packet(WRITE_PARAMS, 4'd0, with_start(0, random_words(1)));
    shadow_model[0] = packet[2][17:0];
    committed_sets.push_back(shadow_model);
    wait_for_start();
    send_word(packet[0], 0);
    send_word(packet[1], 0);
    send_word(packet[2], 0);
    wait_cycles(147);
    rx_valid = 1'b1;
    rx_data  = packet[3];
    if (!(rx_ready && step_start)) begin
      fail("checksum word missed the step start cycle");
    end
    next_cycle();
    rx_valid = 1'b0;
    if (!param_pending) begin
      fail("set not waiting after a checksum in the step start cycle");
    end
    wait_reply(reply);
    check_reply(packet, reply, OK, 0);
    wait_applied();

    // End a parameter packet in the cycle before a step start
    packet = make_packet(WRITE_PARAMS, 4'd0, with_start(0, random_words(1)));
    shadow_model[0] = packet[2][17:0];
    committed_sets.push_back(shadow_model);
    wait_for_start();
    send_word(packet[0], 0);
    send_word(packet[1], 0);
    send_word(packet[2], 0);
    wait_cycles(146);
    rx_valid = 1'b1;
    rx_data  = packet[3];
    if (!(rx_ready && step_start_next)) begin
      fail("checksum word missed the cycle before the step start");
    end
    next_cycle();
    rx_valid = 1'b0;
    if (!step_start || param_pending) begin
      fail("set from the cycle before a step start waits beyond that start");
    end
    next_cycle();
    if (committed_sets.size() != 0) begin
      fail("set from the cycle before a step start did not take effect at that start");
    end
    wait_reply(reply);
    check_reply(packet, reply, OK, 0);

    // Send two parameter packets back to back
    ready_percent = 30;
    run_packet(make_packet(WRITE_PARAMS, 4'd0, with_start(3, random_words(4))));
    run_packet(make_packet(WRITE_PARAMS, 4'd0, with_start(3, random_words(4))));
    ready_percent = 100;

    // Discard partial sets on error
    $display("config_parser: discard on error and time-out");
    run_packet(make_packet(WRITE_PARAMS, 4'd0, with_start(4, random_words(6)), -1, 1'b1));
    run_packet(make_packet(WRITE_PARAMS, 4'd0, with_start(12, random_words(1))));
    wait_applied();
    run_packet(make_packet(READ, 4'd7, read_payload(0, 17)));

    // Time out inside a packet
    packet = make_packet(WRITE_PARAMS, 4'd0, with_start(1, random_words(6)));
    send_word(packet[0], 0);
    send_word(packet[1], 0);
    send_word(packet[2], 0);
    send_word(packet[3], 1023);
    send_word(packet[4], 1024);
    wait_reply(reply, 100);
    check_reply(packet, reply, TIMEOUT, 0);
    error_replies++;
    restore_shadow_model();
    packet = make_packet(READ, 4'd0, read_payload(0, 2));
    send_word(packet[0], 0);
    send_word(packet[1], 0);
    wait_reply(reply, 1200);
    check_reply(packet, reply, TIMEOUT, 0);
    error_replies++;
    packet = make_packet(RUN, 4'd3, no_words);
    send_word(packet[0], 0);
    wait_reply(reply, 1200);
    check_reply(packet, reply, ADDRESS, 0);
    error_replies++;
    run_packet(make_packet(WRITE_PARAMS, 4'd0, with_start(2, random_words(1))));
    wait_applied();
    run_packet(make_packet(READ, 4'd7, read_payload(0, 17)));
    run_packet(make_packet(READ, 4'd8, read_payload(0, 4)));

    // Abort on a link reset
    $display("config_parser: link reset aborts the packet");
    packet = make_packet(WRITE_PARAMS, 4'd0, with_start(5, random_words(6)));
    send_word(packet[0], 0);
    send_word(packet[1], 0);
    send_word(packet[2], 0);
    link_active = 1'b0;
    wait_cycles(6);
    link_active = 1'b1;
    restore_shadow_model();
    wait_quiet_reply(20);
    run_packet(make_packet(WRITE_PARAMS, 4'd0, with_start(9, random_words(1))));
    wait_applied();
    run_packet(make_packet(READ, 4'd7, read_payload(0, 17)));
    ready_percent = 0;
    packet = make_packet(READ, 4'd0, read_payload(0, 8));
    send_words(packet);
    wait_cycles(10);
    link_active = 1'b0;
    wait_cycles(6);
    link_active = 1'b1;
    ready_percent = 100;
    wait_quiet_reply(30);
    run_packet(make_packet(READ, 4'd9, read_payload(0, 8)));

    // Stall replies and keep sending
    $display("config_parser: reply back-pressure");
    ready_percent = 10;
    for (int k = 0; k < 20; k++) begin
      run_packet(make_packet(READ, 4'($urandom_range(5)), read_payload($urandom_range(192), $urandom_range(64, 1))));
      run_packet(make_packet(READ, 4'd7, read_payload(0, 17), -1, k % 3 == 0));
    end
    ready_percent = 100;
    run_packet(make_packet(STOP, 4'd0, no_words));

    // Reset inside a packet and resynchronise
    $display("config_parser: main reset inside a packet");
    packet = make_packet(WRITE_TABLE, 4'd0, with_start(0, random_words(8)));
    data   = make_packet(RUN, 4'd0, no_words);
    expected_writes.push_back(bus_key(2'd0, 4'd0, 9'd0));
    expected_writes.push_back(packet[2]);
    expected_writes.push_back(bus_key(2'd0, 4'd0, 9'd1));
    expected_writes.push_back(packet[3]);
    table_expected[0][0] = packet[2];
    table_expected[0][1] = packet[3];
    for (int i = 0; i < 4; i++) begin
      send_word(packet[i], 0);
    end
    wait_cycles(2);
    apply_reset();
    for (int i = 4; i < packet.size(); i++) begin
      send_word(packet[i], 3);
    end
    send_words(data);
    send_words(make_packet(READ, 4'd8, read_payload(0, 4)));
    wait_quiet_reply(1030);
    if (running) begin
      fail("a packet was taken before the link was quiet");
    end
    run_packet(make_packet(READ, 4'd8, read_payload(0, 4)));
    run_packet(make_packet(READ, 4'd7, read_payload(0, 17)));

    wait_cycles(20);
    if (expected_writes.size() != 0) begin
      fail($sformatf("%0d expected bus writes never came", expected_writes.size() / 2));
    end
    $display("config_parser: %0d replies checked, %0d bus writes, %0d parameter sets applied",
             packets_checked, bus_writes_seen, sets_applied);
    if (errors == 0) begin
      $display("PASS config_parser_unit_tb");
      $finish;
    end else begin
      $display("FAIL config_parser_unit_tb: %0d errors", errors);
      $fatal(1);
    end
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("FAIL config_parser_unit_tb: time limit");
    $fatal(1);
  end

endmodule
