// Tick-exact check of the PTP clock against a 96-bit model of time.
`timescale 1ns / 1ps
module tb_ptp_clock;

  logic clk = 1'b0;
  initial forever #4.0 clk = !clk;

  // DUT
  logic        rst = 1'b1;
  logic [7:0]  incr_ns;
  logic [31:0] incr_frac;
  logic        frac_write = 1'b0, ns_write = 1'b0;
  logic [31:0] frac_value = '0;
  logic [7:0]  ns_value = '0;
  logic        step_go = 1'b0, set_go = 1'b0;
  logic [63:0] step_ns = '0, set_ns = '0;
  logic [63:0] ns;
  logic [31:0] frac;
  logic [8:0]  ns_inc, ns_inc_next, ns_inc_later;
  logic        ns_jump, ns_jump_next;

  ptp_clock dut (
    .clk, .rst, .incr_ns, .incr_frac, .incr_frac_write(frac_write), .incr_frac_value(frac_value),
    .step_go, .step_ns, .set_go, .set_ns,
    .ns, .frac, .ns_inc, .ns_jump, .ns_jump_next, .ns_inc_next, .ns_inc_later
  );

  // The rate registers behave as in time_base: reset by rst and written at the
  // edge after their strobe.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      incr_ns   <= 8'd8;
      incr_frac <= '0;
    end else begin
      if (ns_write) incr_ns <= ns_value;
      if (frac_write) incr_frac <= frac_value;
    end

  // MODEL
  // Tick k adds INCR_NS.INCR_FRAC, or INCR_NS + STEP with the fraction, or loads
  // SET with a zero fraction. ns and frac show tick k after edge k + 3, and the
  // regular increment of tick k is ns_inc_later after edge k.
  logic [95:0] model_time;
  logic [95:0] time_line [1:3];
  logic [8:0]  inc_line [0:2];
  logic        jump_line [0:2];
  logic        m_step_pending, m_step_ready, m_step_fire, m_set_ready;
  logic [63:0] m_step_hold, m_set_hold;
  logic [32:0] m_step_low;
  logic [31:0] m_step_high;

  task automatic model_reset();
    model_time = '0;
    time_line = '{default: '0};
    inc_line = '{default: '0};
    jump_line = '{default: 1'b0};
    {m_step_pending, m_step_ready, m_step_fire, m_set_ready} = '0;
  endtask

  task automatic model_tick();
    logic        apply_step, apply_set, carry;
    logic [32:0] frac_sum;
    logic [63:0] add_ns;

    // addend of this tick
    apply_step = m_step_fire;
    apply_set = m_set_ready && !m_step_fire;
    frac_sum = {1'b0, model_time[31:0]} + {1'b0, incr_frac};
    carry = frac_sum[32] && !apply_set;
    add_ns = apply_step ? {m_step_high, m_step_low[31:0]} : 64'(incr_ns);

    for (int i = 3; i > 1; i--) time_line[i] = time_line[i - 1];
    time_line[1] = model_time;
    for (int i = 2; i > 0; i--) begin
      inc_line[i] = inc_line[i - 1];
      jump_line[i] = jump_line[i - 1];
    end
    inc_line[0] = 9'(incr_ns) + 9'(carry);
    jump_line[0] = apply_step || apply_set;

    if (apply_set) model_time = {m_set_hold, 32'd0};
    else model_time = {model_time[95:32] + add_ns + 64'(frac_sum[32]), frac_sum[31:0]};

    // staging of the jumps, two ticks for a step and one for a set
    if (m_step_ready) m_step_high = m_step_hold[63:32] + 32'(m_step_low[32]);
    if (step_go) m_step_hold = step_ns;
    else if (m_step_pending) m_step_low = {1'b0, m_step_hold[31:0]} + 33'(incr_ns);
    m_step_fire = m_step_ready;
    m_step_ready = !step_go && m_step_pending;
    m_step_pending = step_go;
    m_set_ready = set_go;
    if (set_go) m_set_hold = set_ns;
  endtask

  always @(posedge clk or posedge rst)
    if (rst) model_reset();
    else model_tick();

  // BOOKKEEPING
  string case_name;
  int    case_errors, ticks_checked;

  task automatic error(string msg);
    if (case_errors < 8) $display("    %s: %s (t=%0.1f ns)", case_name, msg, $realtime);
    case_errors++;
  endtask

  // one PASS or FAIL line for the case named last, then the next case
  task automatic next_case(string name);
    if (case_name != "")
      $display("%s %s%s", case_errors == 0 ? "PASS" : "FAIL", case_name,
               case_errors == 0 ? "" : $sformatf(" (%0d errors)", case_errors));
    case_name = name;
    case_errors = 0;
  endtask

  // Outputs are compared at every falling edge.
  always @(negedge clk)
    if (!rst) begin
      ticks_checked++;
      if ({ns, frac} !== time_line[3])
        error($sformatf("time 0x%016h.%08h, model 0x%016h.%08h", ns, frac, time_line[3][95:32], time_line[3][31:0]));
      if (ns_inc !== inc_line[2] || ns_inc_next !== inc_line[1] || ns_inc_later !== inc_line[0])
        error($sformatf("increments %0d %0d %0d, model %0d %0d %0d", ns_inc, ns_inc_next, ns_inc_later,
                        inc_line[2], inc_line[1], inc_line[0]));
      if (ns_jump !== jump_line[2] || ns_jump_next !== jump_line[1])
        error($sformatf("jump flags %b %b, model %b %b", ns_jump, ns_jump_next, jump_line[2], jump_line[1]));
    end

  // STIMULUS
  // Inputs change at the falling edge and hold for one tick.
  task automatic tick();
    @(negedge clk);
    frac_write = 1'b0;
    ns_write = 1'b0;
    step_go = 1'b0;
    set_go = 1'b0;
  endtask

  function automatic logic [31:0] edge_fraction();
    case ($urandom_range(7))
      0: return 32'hFFFF_FFFF;
      1: return 32'h8000_0000;
      2: return 32'h0000_0001;
      3: return 32'h0;
      4: return 32'hFFFF_FFFF - $urandom_range(255);
      default: return $urandom;
    endcase
  endfunction

  // a time whose low word is a few ticks from its wrap, or any value
  function automatic logic [63:0] edge_time();
    logic [63:0] value = {$urandom, $urandom};
    case ($urandom_range(3))
      0: value[31:0] = 32'hFFFF_FFFF - $urandom_range(40);
      1: value = 64'hFFFF_FFFF_FFFF_FFFF - 64'($urandom_range(40));
      default: ;
    endcase
    return value;
  endfunction

  function automatic logic [63:0] edge_step();
    logic [63:0] value;
    case ($urandom_range(5))
      0: value = 64'($urandom_range(300));
      1: value = -64'($urandom_range(300));
      2: value = 64'hFFFF_FFFF - 64'($urandom_range(20));
      3: value = -64'({$urandom, $urandom} >> $urandom_range(63));
      default: value = {$urandom, $urandom} >> $urandom_range(63);
    endcase
    return value;
  endfunction

  task automatic write_fraction(logic [31:0] value);
    frac_write = 1'b1;
    frac_value = value;
  endtask

  task automatic write_rate_ns(logic [7:0] value);
    ns_write = 1'b1;
    ns_value = value;
  endtask

  task automatic reset_clock(int length);
    rst = 1'b1;
    repeat (length) tick();
    rst = 1'b0;
  endtask

  // one tick of random traffic, with the given odds in 1,000 of each event
  task automatic random_tick(int write_odds, int jump_odds);
    if ($urandom_range(999) < write_odds) write_fraction(edge_fraction());
    if ($urandom_range(999) < write_odds / 4) write_rate_ns(8'($urandom_range(1, 255)));
    if ($urandom_range(999) < jump_odds) begin
      if ($urandom_range(1)) begin
        step_ns = edge_step();
        step_go = 1'b1;
      end else begin
        set_ns = edge_time();
        set_go = 1'b1;
      end
    end
    tick();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("PLAN 4");

    // Rate writes on every tick pattern: each fraction carry and the write select
    next_case("fraction carry into ns at every tick, INCR_FRAC written on consecutive and spaced ticks");
    ticks_checked = 0;
    reset_clock(3);
    for (int i = 0; i < 40000; i++) random_tick(i < 20000 ? 500 : 30, 0);
    if (ticks_checked < 40000) error("fewer ticks checked than run");

    // Low-word and high-word carries from sets near the wrap
    next_case("SET near the wraps of the low word and of ns, with rate writes around it");
    for (int i = 0; i < 400; i++) begin
      set_ns = edge_time();
      set_go = 1'b1;
      if ($urandom_range(1)) write_fraction(edge_fraction());
      tick();
      repeat ($urandom_range(0, 3)) random_tick(400, 0);
      repeat ($urandom_range(0, 60)) random_tick(20, 0);
    end

    // A step adds INCR_NS + STEP once, its two halves carrying into each other
    next_case("STEP of either sign across the low-word carry, beside SET and rate writes");
    for (int i = 0; i < 20000; i++) random_tick(150, 60);

    next_case("rst in mid-run, clock restarts from zero with INCR_FRAC reset");
    for (int i = 0; i < 100; i++) begin
      repeat ($urandom_range(1, 200)) random_tick(200, 20);
      reset_clock($urandom_range(1, 4));
    end
    repeat (50) random_tick(200, 20);

    next_case("");
    $display("DONE");
    $finish;
  end

endmodule
