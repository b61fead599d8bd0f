// Sweep sequencer

module sweep_control
  import bar_group_pkg::*;
#(
  parameter int SEGMENTS = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step_start,
  input  logic       step_done,
  input  logic       stator_ready,
  input  logic [3:0] coupling_count,
  output logic       busy,
  output logic       sweeping,
  output logic       issue,
  output operation_t operation,
  output logic [2:0] bar,
  output logic [2:0] segment
);

  localparam logic [2:0] LAST_SEGMENT = 3'(SEGMENTS - 1);
  localparam logic [2:0] LAST_BAR = 3'(BARS - 1);

  logic [2:0] link_bar;
  logic       link_issue;
  logic       round_end;

  // Issue a linkage only in order and once its words are in
  assign link_issue = (operation == OPERATION_LINK)
                    && (link_bar == bar)
                    && stator_ready
                    && (coupling_count > {1'b0, bar});

  assign issue = sweeping && ((operation != OPERATION_LINK) || link_issue);

  assign round_end = (bar == LAST_BAR);

  // Step the bars round-robin and the phases at each round end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      sweeping  <= 1'b0;
      bar       <= '0;
      segment   <= '0;
      link_bar  <= '0;
      operation <= OPERATION_OWN;
    end else if (!busy && step_start) begin
      busy      <= 1'b1;
      sweeping  <= 1'b1;
      bar       <= '0;
      segment   <= '0;
      link_bar  <= '0;
      operation <= OPERATION_OWN;
    end else begin
      if (step_done) begin
        busy <= 1'b0;
      end

      if (sweeping) begin
        bar <= round_end ? '0 : bar + 3'd1;

        if (link_issue) begin
          link_bar <= link_bar + 3'd1;
        end

        if (round_end) begin
          case (operation)
            OPERATION_OWN: begin
              if (segment == LAST_SEGMENT) begin
                operation <= OPERATION_DRIVE;
              end else begin
                operation <= OPERATION_ABOVE;
              end
            end

            OPERATION_ABOVE: begin
              if (segment == LAST_SEGMENT - 3'd1) begin
                operation <= OPERATION_LINK;
              end else begin
                operation <= OPERATION_OWN;
                segment   <= segment + 3'd1;
              end
            end

            // Repeat the round until bar 6 has its linkage
            OPERATION_LINK: begin
              if (link_issue) begin
                operation <= OPERATION_OWN;
                segment   <= LAST_SEGMENT;
              end
            end

            OPERATION_DRIVE: begin
              operation <= OPERATION_FORWARD;
              segment   <= 3'd1;
            end

            OPERATION_FORWARD: begin
              if (segment == LAST_SEGMENT) begin
                operation <= OPERATION_BACK;
                segment   <= LAST_SEGMENT - 3'd1;
              end else begin
                segment <= segment + 3'd1;
              end
            end

            OPERATION_BACK: begin
              if (segment == 3'd0) begin
                operation <= OPERATION_FLUX;
              end else begin
                segment <= segment - 3'd1;
              end
            end

            default: begin
              sweeping <= 1'b0;
            end
          endcase
        end
      end
    end
  end

endmodule
