// Restoring divider for realignment, one quotient bit per clock.
module long_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [63:0] dividend,
  input  logic [31:0] divisor,               // not zero
  output logic        done,                  // one cycle, results valid until the next start
  output logic [31:0] quotient,              // low 32 bits
  output logic [31:0] remainder
);

  logic [63:0] shifter;
  logic [31:0] divisor_q;
  logic [6:0]  remaining;
  logic        active;
  logic [32:0] widened;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] trial;                        // bit 32 is always zero
  /* verilator lint_on UNUSEDSIGNAL */

  assign widened = {remainder, shifter[63]};
  assign trial   = {1'b0, widened} - {2'b00, divisor_q};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active    <= 1'b0;
      done      <= 1'b0;
      remaining <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active    <= 1'b1;
        remaining <= 7'd64;
      end else if (active) begin
        remaining <= remaining - 1'b1;
        if (remaining == 7'd1) begin
          active <= 1'b0;
          done   <= 1'b1;
        end
      end
    end

  // The results are read only after done, so the data registers take no reset
  // and the clear at start uses the flop's own reset input.
  always_ff @(posedge clk)
    if (start) begin
      remainder <= '0;
      quotient  <= '0;
      shifter   <= dividend;
      divisor_q <= divisor;
    end else if (active) begin
      shifter   <= {shifter[62:0], 1'b0};
      quotient  <= {quotient[30:0], !trial[33]};
      remainder <= trial[33] ? widened[31:0] : trial[31:0];
    end

endmodule
