// PPS_OUT from the PTP time: high for 100 ms from each multiple of 10^9 ns.
module pps_generator (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] ns,
  input  logic [8:0]  ns_inc,
  input  logic [8:0]  ns_inc_next,           // increment of the edge after next
  input  logic [8:0]  ns_inc_later,          // and of the edge after that
  input  logic        ns_jump,
  output logic        pulse                  // same stage as ns
);

  localparam logic [31:0] SECOND_NS = 32'd1_000_000_000;
  localparam logic [31:0] WIDTH_NS  = 32'd100_000_000;

  typedef enum logic [1:0] {P_SAMPLE, P_DIVIDE, P_PLACE, P_RUN} state_t;

  // Positions stay below 10^9 + 2^7 and differences above -10^9, so 31 bits
  // with the sign hold every sum.
  state_t             state;
  logic signed [30:0] position;              // ns since the last second
  logic [30:0]        delta, sum_plain, sum_less;
  logic [30:0]        less_addend;           // ns_inc minus 10^9, or plus the remainder while placing
  logic [9:0]         two_inc;               // ns_inc plus ns_inc_next
  logic [30:0]        second_term;
  logic               second_due, width_due; // found a tick ahead
  logic               divide_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        remainder;             // below 10^9, bit 31 is zero
  logic [31:0]        unused_quotient;
  logic [30:0]        second_sum, width_sum; // only the signs are used
  /* verilator lint_on UNUSEDSIGNAL */

  assign delta     = {22'd0, ns_inc};
  assign sum_plain = position + delta;
  assign sum_less  = position + less_addend;

  // The second start and the pulse end of the next tick, position + ns_inc +
  // ns_inc_next against 10^9 and 10^8, through a carry-save stage each. While
  // placing, the second term also carries the remainder that the placing adds.
  // The pulse is low until the first second after a placement, so the end term
  // needs no remainder.
  function automatic logic [30:0] save_add(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    return (a ^ b ^ c) + {(a[29:0] & b[29:0]) | (a[29:0] & c[29:0]) | (b[29:0] & c[29:0]), 1'b0};
  endfunction

  assign second_sum = save_add(position, {21'd0, two_inc}, second_term);
  assign width_sum  = save_add(position, {21'd0, two_inc}, -31'(WIDTH_NS));

  long_divider u_divider (
    .clk(clk), .rst(rst), .start(state == P_SAMPLE && !ns_jump), .dividend(ns), .divisor(SECOND_NS),
    .done(divide_done), .quotient(unused_quotient), .remainder(remainder)
  );

  // Operands, recomputed in every tick and read only in P_PLACE and P_RUN
  always_ff @(posedge clk) begin
    two_inc <= {1'b0, ns_inc_next} + {1'b0, ns_inc_later};
    if (!ns_jump && state == P_DIVIDE && divide_done) begin
      less_addend <= {22'd0, ns_inc_next} + remainder[30:0];
      second_term <= remainder[30:0] - 31'(SECOND_NS);
    end else begin
      less_addend <= {22'd0, ns_inc_next} - 31'(SECOND_NS);
      second_term <= -31'(SECOND_NS);
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= P_SAMPLE;
      position    <= '0;
      second_due  <= 1'b0;
      width_due   <= 1'b0;
      pulse       <= 1'b0;
    end else begin
      position    <= sum_plain;
      second_due  <= !second_sum[30] && (state == P_PLACE || (state == P_RUN && !second_due));
      width_due   <= !width_sum[30] && (state == P_PLACE || (state == P_RUN && !second_due));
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
            if (divide_done) state <= P_PLACE;
          P_PLACE: begin
            position <= sum_less;
            state    <= P_RUN;
          end
          P_RUN:
            if (second_due) begin
              position <= sum_less;
              pulse    <= 1'b1;
            end else if (width_due) begin
              pulse <= 1'b0;
            end
        endcase
      end
    end

endmodule
