// PPS_OUT from the PTP time: high for 100 ms from each multiple of 10^9 ns.
module pps_generator (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] ns,
  input  logic [8:0]  ns_inc,
  input  logic        ns_jump,
  output logic        pulse                  // same stage as ns
);

  localparam logic [31:0] SECOND_NS = 32'd1_000_000_000;
  localparam logic [31:0] WIDTH_NS  = 32'd100_000_000;

  typedef enum logic [1:0] {P_SAMPLE, P_DIVIDE, P_PLACE, P_RUN} state_t;

  state_t             state;
  logic signed [32:0] position;              // ns since the last second
  logic [32:0]        subtrahend;            // 10^9, or minus the remainder while placing
  logic [32:0]        delta, inverted, save_sum, save_carry, sum_plain, sum_less;
  logic               divide_done;
  logic [31:0]        remainder;
  logic [31:0]        unused_quotient;

  assign delta      = {24'd0, ns_inc};
  assign inverted   = ~subtrahend;
  assign save_sum   = position ^ delta ^ inverted;
  assign save_carry = {(position[31:0] & delta[31:0]) | (position[31:0] & inverted[31:0]) |
                       (delta[31:0] & inverted[31:0]), 1'b1};
  assign sum_plain  = position + delta;
  assign sum_less   = save_sum + save_carry;

  long_divider u_divider (
    .clk(clk), .rst(rst), .start(state == P_SAMPLE && !ns_jump), .dividend(ns), .divisor(SECOND_NS),
    .done(divide_done), .quotient(unused_quotient), .remainder(remainder)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= P_SAMPLE;
      position   <= '0;
      subtrahend <= {1'b0, SECOND_NS};
      pulse      <= 1'b0;
    end else begin
      position <= sum_plain;
      if (ns_jump) begin
        state <= P_SAMPLE;
        pulse <= 1'b0;
      end else begin
        case (state)
          P_SAMPLE: begin
            position <= delta;
            state    <= P_DIVIDE;
          end
          P_DIVIDE:
            if (divide_done) begin
              subtrahend <= ~{1'b0, remainder} + 33'd1;
              state      <= P_PLACE;
            end
          P_PLACE: begin
            position   <= sum_less;
            subtrahend <= {1'b0, SECOND_NS};
            state      <= P_RUN;
          end
          P_RUN:
            if (!sum_less[32]) begin
              position <= sum_less;
              pulse    <= 1'b1;
            end else if (sum_plain >= {1'b0, WIDTH_NS}) begin
              pulse <= 1'b0;
            end
        endcase
      end
    end

endmodule
