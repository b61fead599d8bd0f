// Rotor engine four-state reset testbench
`timescale 1ns / 1ps

module rotor_engine_reset_tb;

  localparam real RESET_NS = 128.0;
  localparam int  CHECK_CYCLES = 300;

  // Clocks
  logic clk = 1'b0;
  logic host_clk = 1'b0;

  always #6.6665 clk = !clk;

  initial begin
    #3.1;
    forever #8.0 host_clk = !host_clk;
  end

  // Ports
  // Both reset pins start unknown, as at power-up, so every flop begins at X.
  logic        rst_n = 1'bx;
  logic        host_rst_n = 1'bx;
  logic        host_in_ready;
  logic        host_out_valid;
  logic [31:0] host_out_data;
  logic        dac_valid;
  logic [63:0] dac_data;
  logic [11:0] scan_out;

  rotor_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .host_in_valid  (1'b0),
    .host_in_data   (32'd0),
    .host_in_ready  (host_in_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_ready (1'b1),
    .dac_valid      (dac_valid),
    .dac_data       (dac_data),
    .gate_in        (6'd0),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  int unknown_count = 0;
  bit released = 1'b0;

  // Count one control that is unknown
  task automatic check_known(input string name, input logic [15:0] value, input int cycle);
    if ($isunknown(value)) begin
      unknown_count++;
      if (released && unknown_count <= 10) begin
        $display("reset: cycle %0d after release, %s is %b", cycle, name, value);
      end
    end
  endtask

  // Check every control at the ports, the macro pins and the partition boundaries
  task automatic check_controls(input int cycle);
    // Ports
    check_known("host_in_ready", 16'(host_in_ready), cycle);
    check_known("host_out_valid", 16'(host_out_valid), cycle);
    check_known("dac_valid", 16'(dac_valid), cycle);

    // Macro pins
    check_known("gate_capture control", dut.u_gate_capture.control, cycle);

    check_known("u_coupling_ram0 csb0", 16'(dut.u_coupling_ram0.u_sram.csb0), cycle);
    check_known("u_coupling_ram0 web0", 16'(dut.u_coupling_ram0.u_sram.web0), cycle);
    check_known("u_coupling_ram0 csb1", 16'(dut.u_coupling_ram0.u_sram.csb1), cycle);
    check_known("u_coupling_ram1 csb0", 16'(dut.u_coupling_ram1.u_sram.csb0), cycle);
    check_known("u_coupling_ram1 web0", 16'(dut.u_coupling_ram1.u_sram.web0), cycle);
    check_known("u_coupling_ram1 csb1", 16'(dut.u_coupling_ram1.u_sram.csb1), cycle);
    check_known("u_coupling_ram2 csb0", 16'(dut.u_coupling_ram2.u_sram.csb0), cycle);
    check_known("u_coupling_ram2 web0", 16'(dut.u_coupling_ram2.u_sram.web0), cycle);
    check_known("u_coupling_ram2 csb1", 16'(dut.u_coupling_ram2.u_sram.csb1), cycle);
    check_known("u_coupling_ram3 csb0", 16'(dut.u_coupling_ram3.u_sram.csb0), cycle);
    check_known("u_coupling_ram3 web0", 16'(dut.u_coupling_ram3.u_sram.web0), cycle);
    check_known("u_coupling_ram3 csb1", 16'(dut.u_coupling_ram3.u_sram.csb1), cycle);
    check_known("u_saturation_ram csb0", 16'(dut.u_saturation_ram.u_sram.csb0), cycle);
    check_known("u_saturation_ram web0", 16'(dut.u_saturation_ram.u_sram.web0), cycle);
    check_known("u_saturation_ram csb1", 16'(dut.u_saturation_ram.u_sram.csb1), cycle);
    check_known("u_slotting_ram csb0", 16'(dut.u_slotting_ram.u_sram.csb0), cycle);
    check_known("u_slotting_ram web0", 16'(dut.u_slotting_ram.u_sram.web0), cycle);
    check_known("u_slotting_ram csb1", 16'(dut.u_slotting_ram.u_sram.csb1), cycle);

    // Partition boundaries
    check_known("step_start", 16'(dut.step_start), cycle);
    check_known("stator_valid", 16'(dut.stator_valid), cycle);
    check_known("factor_valid", 16'(dut.factor_valid), cycle);
    check_known("u_bar_group0 coupling_valid", 16'(dut.u_bar_group0.coupling_valid), cycle);
    check_known("u_bar_group1 coupling_valid", 16'(dut.u_bar_group1.coupling_valid), cycle);
    check_known("u_bar_group2 coupling_valid", 16'(dut.u_bar_group2.coupling_valid), cycle);
    check_known("u_bar_group3 coupling_valid", 16'(dut.u_bar_group3.coupling_valid), cycle);
    check_known("u_bar_group0 flux_valid", 16'(dut.u_bar_group0.flux_valid), cycle);
    check_known("u_bar_group1 flux_valid", 16'(dut.u_bar_group1.flux_valid), cycle);
    check_known("u_bar_group2 flux_valid", 16'(dut.u_bar_group2.flux_valid), cycle);
    check_known("u_bar_group3 flux_valid", 16'(dut.u_bar_group3.flux_valid), cycle);
  endtask

  initial begin
    // Confirm that the controls start unknown
    // Without this a simulator that starts every variable at zero would pass the check below.
    #4.0;
    check_controls(0);
    $display("reset: %0d controls unknown before reset", unknown_count);
    if (unknown_count == 0) begin
      $display("rotor_engine_reset_tb FAIL: no control starts unknown, so the check proves nothing");
      $fatal(1);
    end
    unknown_count = 0;

    // Assert both resets for the minimum length
    #1.0;
    rst_n      = 1'b0;
    host_rst_n = 1'b0;
    $display("reset: both resets low for %0.0f ns from an unknown state", RESET_NS);
    #RESET_NS;
    rst_n      = 1'b1;
    host_rst_n = 1'b1;
    released   = 1'b1;

    // Sample between clock edges for two step periods
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls(cycle);
    end
    $display("reset: %0d cycles checked, dac_valid %b host_in_ready %b host_out_valid %b gate control %h",
             CHECK_CYCLES, dac_valid, host_in_ready, host_out_valid, dut.u_gate_capture.control);

    if (unknown_count == 0) begin
      $display("rotor_engine_reset_tb PASS");
    end else begin
      $display("rotor_engine_reset_tb FAIL: %0d unknown control samples", unknown_count);
      $fatal(1);
    end
    $finish;
  end

endmodule
