// Stator model unit testbench

module stator_model_tb;

  localparam int STEPS = 400;
  localparam int INPUT_BITS = 18 * 9 + 32 * 5;
  localparam int EXPECTED_BITS = 24 * 2 + 32 * 2;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic signed [31:0] volt_seconds_alpha;
  logic signed [31:0] volt_seconds_beta;
  logic signed [31:0] rotor_flux_alpha;
  logic signed [31:0] rotor_flux_beta;
  logic        [31:0] angle;
  logic signed [17:0] rs_h;
  logic signed [17:0] k00;
  logic signed [17:0] k01;
  logic signed [17:0] k10;
  logic signed [17:0] k11;
  logic signed [17:0] g00;
  logic signed [17:0] g01;
  logic signed [17:0] g10;
  logic signed [17:0] g11;
  logic               saturation_read;
  logic        [7:0]  saturation_address;
  logic        [31:0] saturation_stage;
  logic        [31:0] saturation_word;
  logic               slotting_read;
  logic        [7:0]  slotting_address;
  logic        [31:0] slotting_stage;
  logic        [31:0] slotting_word;
  logic               current_valid;
  logic signed [23:0] current_alpha;
  logic signed [23:0] current_beta;
  logic signed [31:0] stator_flux_alpha;
  logic signed [31:0] stator_flux_beta;

  logic [INPUT_BITS-1:0]    inputs [STEPS];
  logic [EXPECTED_BITS-1:0] expected [STEPS];
  logic [31:0]              tables [512];

  stator_model dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .volt_seconds_alpha (volt_seconds_alpha),
    .volt_seconds_beta  (volt_seconds_beta),
    .rotor_flux_alpha   (rotor_flux_alpha),
    .rotor_flux_beta    (rotor_flux_beta),
    .angle              (angle),
    .rs_h               (rs_h),
    .k00                (k00),
    .k01                (k01),
    .k10                (k10),
    .k11                (k11),
    .g00                (g00),
    .g01                (g01),
    .g10                (g10),
    .g11                (g11),
    .saturation_read    (saturation_read),
    .saturation_address (saturation_address),
    .saturation_word    (saturation_word),
    .slotting_read      (slotting_read),
    .slotting_address   (slotting_address),
    .slotting_word      (slotting_word),
    .current_valid      (current_valid),
    .current_alpha      (current_alpha),
    .current_beta       (current_beta),
    .stator_flux_alpha  (stator_flux_alpha),
    .stator_flux_beta   (stator_flux_beta)
  );

  always #5 clk = !clk;

  // Answer table reads two cycles after the address, as the RAM wrapper does
  // A word that was not read comes back as a marker, so a missing read enable shows.
  always_ff @(posedge clk) begin
    saturation_stage <= saturation_read ? tables[saturation_address] : 32'hdead_0000;
    saturation_word  <= saturation_stage;
    slotting_stage   <= slotting_read ? tables[256 + slotting_address] : 32'hdead_0000;
    slotting_word    <= slotting_stage;
  end

  // Step to 1 ns after the next rising edge
  // Inputs are driven and outputs read away from the edge, because Verilator and Icarus order
  // a testbench process against the registers of the same edge differently.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  initial begin
    string folder;
    int    errors;
    int    cycles;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit_top/vectors";
    end
    $readmemh({folder, "/stator_tables.hex"}, tables);
    $readmemh({folder, "/stator_inputs.hex"}, inputs);
    $readmemh({folder, "/stator_expected.hex"}, expected);
    $display("stator_model_tb: %0d steps from %s", STEPS, folder);

    errors = 0;
    repeat (3) next_cycle();
    rst_n <= 1'b1;
    repeat (2) next_cycle();

    for (int step = 0; step < STEPS; step++) begin
      // Apply the step inputs and start
      {rs_h, k00, k01, k10, k11, g00, g01, g10, g11, volt_seconds_alpha, volt_seconds_beta,
       rotor_flux_alpha, rotor_flux_beta, angle} = inputs[step];
      start <= 1'b1;
      next_cycle();
      start <= 1'b0;

      // Wait for the currents
      cycles = 1;
      while (!current_valid && cycles < 100) begin
        next_cycle();
        cycles++;
      end
      if (cycles != 29) begin
        $display("step %0d: current_valid after %0d cycles, expected 29", step, cycles);
        errors++;
      end

      // Compare with the golden values
      if ({current_alpha, current_beta, stator_flux_alpha, stator_flux_beta} !== expected[step]) begin
        errors++;
        if (errors < 10) begin
          $display("step %0d: got i %0d %0d lambda %0d %0d, expected %h", step, current_alpha,
                   current_beta, stator_flux_alpha, stator_flux_beta, expected[step]);
        end
      end
      if (step % 100 == 99) begin
        $display("stator_model_tb: %0d steps compared, %0d errors", step + 1, errors);
      end
      repeat (4) next_cycle();
    end

    if (errors == 0) begin
      $display("stator_model_tb PASS");
    end else begin
      $display("stator_model_tb FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("stator_model_tb FAIL: watchdog");
    $fatal(1);
  end

endmodule
