// Gate-capture behavioural model
module gate_capture (
    input clk,
    input [5:0] gate_in,
    input [15:0] control,
    output reg [63:0] timestamp
);

    wire arm = control[15];
    wire [14:0] window_length = control[14:0];

    reg [14:0] cycle;
    reg [6:0] window_count;
    reg [15:0] on_a;
    reg [15:0] on_b;
    reg [15:0] on_c;
    reg [2:0] shoot_through;

    // Split the gates by phase
    wire [2:0] upper = {gate_in[4], gate_in[2], gate_in[0]};
    wire [2:0] lower = {gate_in[5], gate_in[3], gate_in[1]};

    // Count this edge
    wire [15:0] next_on_a = on_a + {15'd0, upper[0]};
    wire [15:0] next_on_b = on_b + {15'd0, upper[1]};
    wire [15:0] next_on_c = on_c + {15'd0, upper[2]};
    wire [2:0] next_shoot_through = shoot_through | (upper & lower);
    wire [6:0] next_window_count = window_count + 7'd1;

    // A length of 0 or 1 closes a window at every edge. A length lowered
    // below the edges already counted closes the running window at once.
    wire [15:0] edges = {1'b0, cycle} + 16'd1;
    wire last_edge = edges >= {1'b0, window_length};

    always @(posedge clk) begin
        if (!arm) begin
            cycle <= 15'd0;
            window_count <= 7'd0;
            on_a <= 16'd0;
            on_b <= 16'd0;
            on_c <= 16'd0;
            shoot_through <= 3'd0;
        end else if (last_edge) begin
            timestamp <= {next_window_count, next_shoot_through, gate_in, next_on_c, next_on_b, next_on_a};
            cycle <= 15'd0;
            window_count <= next_window_count;
            on_a <= 16'd0;
            on_b <= 16'd0;
            on_c <= 16'd0;
            shoot_through <= 3'd0;
        end else begin
            cycle <= edges[14:0];
            on_a <= next_on_a;
            on_b <= next_on_b;
            on_c <= next_on_c;
            shoot_through <= next_shoot_through;
        end
    end

endmodule
