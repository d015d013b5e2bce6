// PTP time of day, 64-bit ns and 32-bit fraction, as an adder with registered carries.
module ptp_clock (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  incr_ns,
  input  logic [31:0] incr_frac,
  input  logic        incr_frac_write,       // incr_frac takes incr_frac_value at the next edge
  input  logic [31:0] incr_frac_value,
  input  logic        step_go,               // one cycle
  input  logic [63:0] step_ns,               // signed
  input  logic        set_go,                // one cycle
  input  logic [63:0] set_ns,
  output logic [63:0] ns,
  output logic [31:0] frac,
  output logic [8:0]  ns_inc,                // ns grows by this at the next edge...
  output logic        ns_jump,               // ...unless a step or set lands there, and
                                             // then grows by ns_inc plus the step
  output logic        ns_jump_next,          // ns_jump of the next tick
  output logic [8:0]  ns_inc_next,           // regular increment of the edge after next
  output logic [8:0]  ns_inc_later           // and of the edge after that
);

  // The 96-bit sum is cut into three 32-bit segments. Segment i adds its part of
  // the addend of tick t at edge t+i, with the carry that segment i-1 produced at
  // edge t+i-1, so no carry chain is longer than 32 bits. The fraction is formed
  // one edge earlier still (frac_ahead). The readout delays the lower segments to
  // match, which keeps it exact.

  // STEP AND SET STAGING
  logic        step_pending, step_ready, set_ready;
  logic [32:0] step_low;                     // incr_ns + step, low word and carry
  logic [31:0] step_high;
  logic [63:0] step_hold, set_hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step_pending <= 1'b0;
      step_ready   <= 1'b0;
      set_ready    <= 1'b0;
    end else begin
      step_ready <= 1'b0;
      set_ready  <= 1'b0;
      if (step_go) begin
        step_pending <= 1'b1;
      end else if (step_pending) begin
        step_pending <= 1'b0;
        step_ready   <= 1'b1;
      end
      if (set_go) set_ready <= 1'b1;
    end

  // values used only behind the flags above
  always_ff @(posedge clk) begin
    if (step_go) step_hold <= step_ns;
    else if (step_pending) step_low <= {1'b0, step_hold[31:0]} + {25'd0, incr_ns};
    if (step_ready) step_high <= step_hold[63:32] + {31'd0, step_low[32]};
    if (set_go) set_hold <= set_ns;
  end

  // ADDEND OF THE TICK
  logic        apply_step, apply_set;
  logic [31:0] add_low, add_high;
  logic        step_fire;

  always_ff @(posedge clk or posedge rst)
    if (rst) step_fire <= 1'b0;
    else step_fire <= step_ready;

  assign apply_step = step_fire;
  assign apply_set  = set_ready && !step_fire;
  assign add_low    = apply_step ? step_low[31:0] : {24'd0, incr_ns};
  assign add_high   = apply_step ? step_high : 32'd0;

  // FRACTION, ONE TICK AHEAD
  // frac_ahead and carry_ahead hold the fraction sum of the next tick, so its
  // carry reaches ns_inc_later from a register. A write landing at this edge sets
  // the rate of the next tick, so both sums are formed and the write decode only
  // selects behind the chains. A set that applies in the next tick clears both.
  logic [31:0] frac_ahead;
  logic        carry_ahead;
  logic [32:0] keep_sum, write_sum;
  logic        clear_next, keep_next, write_next;

  assign keep_sum   = {1'b0, frac_ahead} + {1'b0, incr_frac};
  assign write_sum  = {1'b0, frac_ahead} + {1'b0, incr_frac_value};
  assign clear_next = set_go && !step_ready;
  assign keep_next  = !clear_next && !incr_frac_write;
  assign write_next = !clear_next && incr_frac_write;

  // Zero is the fraction of the first tick only because incr_frac is reset by
  // the same rst, so the two must stay on one reset.
  always_ff @(posedge clk or posedge rst)
    if (rst) {carry_ahead, frac_ahead} <= 33'd0;
    else {carry_ahead, frac_ahead} <= ({33{keep_next}} & keep_sum) | ({33{write_next}} & write_sum);

  // SEGMENTS
  logic [31:0] seg_frac, seg_low, seg_high;
  logic        carry_frac, carry_low;
  logic [31:0] add_low_d, add_high_d, add_high_dd;
  logic        set_d, set_dd, jump_d;
  logic [31:0] set_low_d, set_high_d, set_high_dd;
  logic [31:0] frac_d, frac_dd, low_d;
  logic [8:0]  inc_d;
  logic        jump_dd;

  // The set value follows its flags set_d and set_dd without a reset.
  always_ff @(posedge clk) begin
    set_low_d   <= set_hold[31:0];
    set_high_d  <= set_hold[63:32];
    set_high_dd <= set_high_d;
  end

  // The carry in rides on an extra low bit, so each segment is one carry chain.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] low_sum;                      // bit 0 of each sum is only the carry in
  logic [32:0] high_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign low_sum      = {1'b0, seg_low, 1'b1} + {1'b0, add_low_d, carry_frac};
  assign high_sum     = {seg_high, 1'b1} + {add_high_dd, carry_low};
  assign ns_inc_next  = inc_d;
  assign ns_jump_next = jump_dd;

  logic [8:0]  inc_later, inc_plus;

  assign inc_plus     = {1'b0, incr_ns} + 9'd1;
  assign ns_inc_later = inc_later;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seg_frac   <= '0;
      seg_low    <= '0;
      seg_high   <= '0;
      carry_frac <= 1'b0;
      carry_low  <= 1'b0;
      add_low_d  <= '0;
      add_high_d <= '0;
      add_high_dd <= '0;
      set_d      <= 1'b0;
      set_dd     <= 1'b0;
      jump_d     <= 1'b0;
      frac_d     <= '0;
      frac_dd    <= '0;
      low_d      <= '0;
      inc_d      <= '0;
      inc_later  <= '0;
      jump_dd    <= 1'b0;
      ns         <= '0;
      frac       <= '0;
      ns_inc     <= '0;
      ns_jump    <= 1'b0;
    end else begin
      // edge t
      {carry_frac, seg_frac} <= {carry_ahead, frac_ahead};
      // an AND-OR, so that the carry selects behind both sums instead of entering a chain
      inc_later  <= ({9{carry_ahead}} & inc_plus) | ({9{!carry_ahead}} & {1'b0, incr_ns});
      add_low_d  <= add_low;
      add_high_d <= add_high;
      set_d      <= apply_set;
      jump_d     <= apply_set || apply_step;

      // edge t+1
      if (set_d) {carry_low, seg_low} <= {1'b0, set_low_d};
      else {carry_low, seg_low} <= low_sum[33:1];
      add_high_dd <= add_high_d;
      set_dd      <= set_d;
      inc_d       <= inc_later;
      jump_dd     <= jump_d;

      // edge t+2
      if (set_dd) seg_high <= set_high_dd;
      else seg_high <= high_sum[32:1];

      // readout, aligned
      frac_d  <= seg_frac;
      frac_dd <= frac_d;
      low_d   <= seg_low;
      ns      <= {seg_high, low_d};
      frac    <= frac_dd;
      ns_inc  <= inc_d;
      ns_jump <= jump_dd;
    end

endmodule
