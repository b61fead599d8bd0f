// Gate-capture model testbench
`timescale 1ns / 1ps

module gate_capture_model_tb;

    reg clk = 1'b0;
    reg [5:0] gate_in = 6'd0;
    reg [15:0] control = 16'd0;
    wire [63:0] timestamp;

    integer errors = 0;
    integer i;
    integer k;
    reg [63:0] held;
    reg [63:0] expected;
    reg [6:0] count;
    reg [15:0] on_a;
    reg [5:0] gates;

    gate_capture dut (
        .clk(clk),
        .gate_in(gate_in),
        .control(control),
        .timestamp(timestamp)
    );

    always #6.6665 clk = ~clk;

    // Stop a hung run
    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // Apply gates for one edge
    task automatic drive(input [5:0] value);
        begin
            @(negedge clk);
            gate_in = value;
            @(posedge clk);
            #1;
        end
    endtask

    task automatic expect_timestamp(input [63:0] value, input string label);
        begin
            if (timestamp !== value) begin
                $display("FAIL %s: timestamp %h, expected %h", label, timestamp, value);
                errors = errors + 1;
            end
        end
    endtask

    // First long window: a on for 40 edges, b on every other edge, c on for the last 50
    function automatic [5:0] long_pattern(input integer edge_number);
        begin
            long_pattern[0] = edge_number <= 40;
            long_pattern[1] = edge_number > 40;
            long_pattern[2] = edge_number % 2 == 0;
            long_pattern[3] = edge_number % 2 == 1;
            long_pattern[4] = edge_number > 100;
            long_pattern[5] = edge_number <= 101;
        end
    endfunction

    initial begin
        // Hold the counters with arm low
        $display("arm low for 20 edges, all gates high");
        control = 16'd150;
        for (i = 0; i < 20; i = i + 1)
            drive(6'b111111);
        held = timestamp;

        // Run a window of 150
        $display("window 1, length 150");
        control = {1'b1, 15'd150};
        for (i = 1; i <= 150; i = i + 1) begin
            drive(long_pattern(i));
            if (i == 149)
                expect_timestamp(held, "window 1 before its last edge");
        end
        expected = {7'd1, 3'b100, 6'b010110, 16'd50, 16'd75, 16'd40};
        expect_timestamp(expected, "window 1");

        // Follow with shoot-through at both ends
        $display("window 2, length 150, shoot-through on a and b");
        for (i = 1; i <= 150; i = i + 1) begin
            if (i == 1)
                drive(6'b000011);
            else if (i == 150)
                drive(6'b001100);
            else
                drive(6'b000000);
            if (i == 75)
                expect_timestamp(expected, "window 1 held during window 2");
        end
        expected = {7'd2, 3'b011, 6'b001100, 16'd0, 16'd1, 16'd1};
        expect_timestamp(expected, "window 2");

        // Run 130 windows of 7 through the count wrap
        $display("130 windows of length 7");
        control = {1'b1, 15'd7};
        for (k = 1; k <= 130; k = k + 1) begin
            on_a = 16'((k % 8 < 7) ? k % 8 : 7);
            for (i = 1; i <= 7; i = i + 1) begin
                gates = 6'b000100;
                gates[0] = i <= on_a;
                gates[3] = (k % 2 == 1) && (i == 4);
                drive(gates);
                if (i == 6)
                    expect_timestamp(expected, "previous window held");
            end
            count = 7'(k + 2);
            expected = {count, (k % 2 == 1) ? 3'b010 : 3'b000, gates, 16'd0, 16'd7, on_a};
            expect_timestamp(expected, $sformatf("short window %0d", k));
            if (k % 32 == 0)
                $display("  %0d short windows checked, count field %0d", k, timestamp[63:57]);
        end
        if (timestamp[63:57] != 7'd4) begin
            $display("FAIL window count did not wrap");
            errors = errors + 1;
        end

        // Drop arm in mid-window
        $display("arm low after 3 edges of a window, for 10 edges");
        for (i = 1; i <= 3; i = i + 1)
            drive(6'b010101);
        control = {1'b0, 15'd7};
        for (i = 1; i <= 10; i = i + 1)
            drive(6'b111111);
        expect_timestamp(expected, "held while disarmed");

        // Re-arm and check the counters restarted
        $display("re-armed window, length 7");
        control = {1'b1, 15'd7};
        for (i = 1; i <= 7; i = i + 1)
            drive((i <= 3) ? 6'b000001 : 6'b000000);
        expected = {7'd1, 3'b000, 6'b000000, 16'd0, 16'd0, 16'd3};
        expect_timestamp(expected, "re-armed window");

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
