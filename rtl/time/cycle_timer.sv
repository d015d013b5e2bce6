// Cycle timer: cycle phase, cycle number, bank in force and table swap.
module cycle_timer (
  input  logic        clk,
  input  logic        rst,                   // rst_tx
  input  logic        rst_keep,              // arst only: banks and cycle times
  input  logic [63:0] ns,
  input  logic [8:0]  ns_inc,
  input  logic [8:0]  ns_inc_next,           // increment of the edge after next
  input  logic [8:0]  ns_inc_later,          // and of the edge after that
  input  logic        ns_jump,
  input  logic        ns_jump_next,          // ns_jump of the next tick
  input  logic        jump_is_step,          // the jump is STEP, not SET
  input  logic [63:0] step_ns,

  input  logic        enable,                // SCHED_CTRL bit 0
  input  logic        enable_next,           // enable of the next tick
  input  logic [63:0] base,
  input  logic        cycle_time_write,      // to the shadow bank
  input  logic [31:0] cycle_time_value,
  input  logic        swap_request,
  input  logic [63:0] swap_time,

  output logic [31:0] phase,                 // ns since the cycle start, while run
  output logic [1:0][31:0] phase_early_n,    // phase one tick ahead, inverted, for ports 0 to 3 and 4 to 7
  output logic        wrap,                  // phase is the first of a new cycle
  output logic        run,
  output logic        open_all,              // no schedule yet: every gate open
  output logic        idle,                  // schedule disabled, no start pending
  output logic        resync,                // one cycle: the engines start over
  output logic        bank,
  output logic [31:0] cycle_time,            // in force
  output logic [31:0] shadow_cycle_time,
  output logic        next_valid,            // next_bank and next_cycle_time are final
  output logic        next_bank,             // bank from the next cycle start on
  output logic [31:0] next_cycle_time,
  output logic        swap_clear,            // no swap starts before next start plus CLEAR_NS
  output logic [31:0] cycle,

  output logic        swap_pending,
  output logic        swap_done_flag,
  output logic        swap_refused_flag,
  output logic        swap_done,             // one-cycle events
  output logic        swap_refused,
  output logic        shadow_dropped
);

  localparam int   MIN_CYCLE_NS  = 1000;
  localparam int   RESET_CYCLE_NS = 1_000_000;
  localparam int   SWAP_GUARD_NS = 32_000;
  localparam int   CLEAR_NS      = 32_000;   // reach of the engines' far report, 31,200 ns, with a margin
  localparam int   PLACE_MARGIN_NS = 512;    // time the engines get to fetch the first cycle

  typedef enum logic [3:0] {
    S_OFF, S_SAMPLE, S_SUBTRACT, S_CHECK, S_DECIDE, S_ABSOLUTE, S_DIVIDE,
    S_PLACE, S_PLACE_WAIT, S_FIT, S_WAIT, S_RUN, S_STEP, S_OFFSET, S_ADJUST, S_LAND
  } state_t;

  state_t      state;
  logic        start_mode;                   // the schedule has not reached its first cycle
  logic        carry_on;                     // realigning after a step, old phase still in use
  logic        wrapped, wrapped_from_wait, swap_at_wrap;
  logic [32:0] upcoming;                     // cycle time from the next cycle start on
  logic [31:0] phase_out;
  logic        near_start;                   // phase within the margin of the cycle start, a tick old
  logic        wrap_out, run_out, open_out, idle_out, resync_out, resync_now;
  logic [31:0] active_time, shadow_time;     // cycle times of the bank in force and of the other one

  // PHASE DATAPATH
  // Phase plus increment, and phase plus increment minus the subtrahend, each one
  // carry chain from registers. The second operand of the minus sum is prepared a
  // tick ahead from a registered negation, so it holds only once the subtrahend
  // has been still for two ticks (settled).
  logic signed [33:0] phase_acc;
  logic [32:0]        subtrahend;
  logic [33:0]        delta, negated, less_addend, due_addend, sum_plain, sum_less;
  logic [33:0]        due_sum, due_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]        phase_due, land_due;   // only the signs are used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         settle;
  logic               settled;
  logic               wrap_due;              // sum_less is not negative, found a tick ahead

  assign delta     = {25'd0, ns_inc};
  assign settled   = settle == 2'd2;
  assign sum_plain = phase_acc + delta;
  assign sum_less  = phase_acc + less_addend;

  // ns_inc_next + ns_inc_later - subtrahend, through a carry-save stage
  assign due_sum   = {25'd0, ns_inc_next} ^ {25'd0, ns_inc_later} ^ negated;
  assign due_carry = {({24'd0, ns_inc_next} & {24'd0, ns_inc_later}) |
                      ({24'd0, ns_inc_next} & negated[32:0]) |
                      ({24'd0, ns_inc_later} & negated[32:0]), 1'b0};

  // REALIGNMENT
  logic [63:0] sample, reference, dividend;
  logic [31:0] reference_cycle, next_number;
  logic [31:0] cycle_after;                  // cycle + 1, a tick late, read only with wrapped
  logic [32:0] low_difference;
  logic [31:0] high_difference;
  logic        negative;
  logic        start_near, start_far;        // the first start is ahead by less than 2^32 ns, or by more
  logic [32:0] negated_low;                  // minus the low difference, its carry out in bit 32
  logic [31:0] negated_high;                 // minus the high difference, with that carry
  logic [32:0] distance;
  logic        divide_start, divide_done;
  logic        divide_ended;                 // divide_done a tick later
  logic        divided;                      // and two ticks later, once the operands below are registers
  logic        remainder_zero;
  logic        distance_taken;               // S_PLACE has loaded the subtrahend
  logic [31:0] divide_quotient, divide_remainder;
  logic [63:0] difference;
  logic [33:0] remainder_left;               // cycle time less the remainder, from divided on
  logic        number_carry;
  logic [31:0] quotient_term;                // the quotient, inverted when it counts down
  logic [31:0] number_divided, number_step, number_up, number_down;
  logic        number_back;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] number_sum;                   // bit 0 carries the carry in
  /* verilator lint_on UNUSEDSIGNAL */

  // The cycle number after the division is the reference cycle plus or minus the
  // quotient, and one more or less, all through one adder from registers.
  assign number_sum     = {reference_cycle, 1'b1} + {quotient_term, number_carry};
  assign number_divided = number_sum[32:1];

  // NEW PLACE AFTER A JUMP
  // landed is the new phase at this tick and landed_less that minus the cycle
  // time, both kept as registers so that bringing the new phase into the cycle
  // tests their sign bits only. landed_less follows landed a tick later
  // (measured) after a step or a division. The cycle time is taken from the
  // subtrahend, which holds the cycle time in force while a step is placed.
  logic [19:0]        elapsed;               // ns since the sample plus the next increment, while carry_on
  logic signed [33:0] offset;                // new phase at the sample, while carry_on
  logic signed [33:0] landed, landed_less;
  logic               offset_over, offset_under, step_small, measured;
  logic               at_step, at_offset;    // the state is S_STEP or S_OFFSET
  logic [33:0]        plus_addend;           // subtrahend plus the next increment
  logic [33:0]        step_addend;           // step plus the next increment
  logic [33:0]        keep_sum, keep_less_sum, raise_sum, measure_sum, lower_sum, step_sum, offset_sum;
  logic               place, measure, raise, lower;
  logic [33:0]        landed_next, less_next;

  assign offset_under = landed[33];
  assign offset_over  = !landed_less[33];
  // One cycle number back while a step is brought up into the cycle, else on.
  // The AND-OR keeps the select behind the two chains (see the phase below).
  assign number_up    = next_number + 32'd1;
  assign number_down  = next_number - 32'd1;
  assign number_back  = state == S_ADJUST && offset_under;
  assign number_step  = ({32{number_back}} & number_down) | ({32{!number_back}} & number_up);

  // Steps under 2^22 ns move the grid by the step itself, found again one cycle
  // time a tick. Larger steps and every SET go through the divider instead,
  // which bounds the time on the old phase to about 75 ticks.
  // The step register is written many ticks before the jump that uses it, so
  // its range test is registered.
  always_ff @(posedge clk or posedge rst)
    if (rst) step_small <= 1'b1;
    else step_small <= step_ns[63:22] == '0 || step_ns[63:22] == '1;

  // CANDIDATES OF THE NEW PLACE
  // Every candidate is one carry chain from registers, and the sign bits only
  // pick one behind the chains. The moves by one cycle time use the prepared
  // addends, so they wait until the subtrahend has settled.
  assign keep_sum      = landed + delta;
  assign keep_less_sum = landed_less + delta;
  assign raise_sum     = landed + plus_addend;
  assign measure_sum   = landed + less_addend;
  assign lower_sum     = landed_less + less_addend;
  assign step_sum      = phase_acc + step_addend;
  assign offset_sum    = offset + {14'd0, elapsed};

  assign place   = at_step || at_offset;
  assign measure = !place && !measured && settled;
  assign raise   = !place && measured && settled && offset_under;
  assign lower   = !place && measured && settled && !offset_under && offset_over;

  always_comb begin
    if (at_step)    landed_next = step_sum;
    else if (at_offset) landed_next = offset_sum;
    else if (raise) landed_next = raise_sum;
    else if (lower) landed_next = keep_less_sum;
    else            landed_next = keep_sum;
    if (measure)    less_next = measure_sum;
    else if (raise) less_next = keep_sum;
    else if (lower) less_next = lower_sum;
    else            less_next = keep_less_sum;
  end

  // The wrap of the next tick, from the phase that this tick moves on normally or
  // from the new place taken over in this tick. A cycle lasts 16 ticks or more,
  // so no wrap follows a wrap, and the subtrahend has settled long before.
  assign phase_due = phase_acc + due_addend;
  assign land_due  = landed + due_addend;

  // sample minus reference, high word, with the borrow as the carry in
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] high_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign high_sum   = {sample[63:32], 1'b1} + {~reference[63:32], !low_difference[32]};
  assign difference = {high_difference, low_difference[31:0]};

  long_divider u_divider (
    .clk(clk), .rst(rst), .start(divide_start), .dividend(dividend), .divisor(cycle_time),
    .done(divide_done), .quotient(divide_quotient), .remainder(divide_remainder)
  );

  // NEXT CYCLE START
  // next_start is the PTP time of the next cycle start, added in two halves.
  logic [63:0] next_start;
  logic        next_start_ok, add_busy, add_start, add_carry_in;
  logic        add_one;                      // one more into the low half
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] add_sum;                      // bit 0 carries add_one
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] add_base;
  logic [32:0] add_value, add_low;
  logic [31:0] add_high_base;
  logic        add_high_carry;

  // SWAP DECISION
  // The swap takes the first cycle start at or after both the requested time
  // and the request plus the guard, so next_start is compared with each.
  logic [63:0] request_time, swap_hold;
  logic [32:0] guard_low;
  logic [63:0] guard_time;
  logic [1:0]  effective_step;
  logic        effective_ok;               // guard_time is final
  logic        swap_later_high, swap_equal_high, swap_later_low;
  logic        guard_later_high, guard_equal_high, guard_later_low, decision;
  logic [32:0] near_low;
  logic [63:0] swap_near;                  // SWAP less CLEAR_NS, zero below
  logic        near_later_high, near_equal_high, near_later_low;
  logic [1:0]  stable;

  // CONTROL EVENTS
  logic active, do_enable, do_swap, do_request;
  logic go;                                  // neither a disable nor a jump takes the tick
  logic run_on;                              // enable and no jump in this tick
  logic go_next, run_on_next, near_start_next;

  logic wrap_take, phase_moves;
  logic wrap_ok;                             // a due wrap is taken by wrap_take in this tick

  // The state leaves S_OFF exactly in the tick after enable is seen and returns
  // in the tick after it is cleared, so active is enable a tick late. A register
  // of its own keeps the state decode out of every control term.
  // go and run_on are registered a tick ahead from the next enable and jump,
  // which keeps those two inputs out of the state decode.
  assign go_next     = !(enable && (!enable_next || ns_jump_next));
  assign run_on_next = enable_next && !ns_jump_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active <= 1'b0;
      go     <= 1'b1;
      run_on <= 1'b0;
    end else begin
      active <= enable;
      go     <= go_next;
      run_on <= run_on_next;
    end

  assign do_enable  = !active && enable;

  // The wrap of the old phase while a step is being placed, or of a running
  // schedule whose tick is taken by no other event.
  assign wrap_take  = wrap_due && wrap_ok;

  // The phase leaves its regular step only here, and no wrap is due right after.
  assign phase_moves = !carry_on && (state == S_SAMPLE || state == S_PLACE || state == S_FIT);
  assign do_swap    = wrapped && swap_at_wrap;
  assign do_request = swap_request && active && !swap_pending;

  // EVENTS OF THE TICK
  // The events that move the phase or start the next-start adder are
  // registered a tick ahead, from the state and flags that the state machine
  // will load, so the phase is a plain multiplexer behind them. The terms
  // follow the transitions of the state machine below and must change with it.
  logic ev_place, ev_fit, ev_land, ev_start;  // S_PLACE, S_FIT, S_LAND and S_SAMPLE act
  logic ev_load, ev_wait;                    // S_PLACE loads the distance, S_FIT goes to S_WAIT
  logic wrap_move;                           // a wrap moves the phase in this tick
  logic wrap_free;                           // a due wrap moves the phase in this tick
  logic ev_less;                             // the phase takes sum_less
  logic ev_less_early;                       // ev_less, registered from the terms of the tick before
  logic carry_next, run_next, wait_next, land_next;
  logic due_next, free_next, place_next, fit_next;  // what wrap_due, wrap_free, ev_place and ev_fit load
  logic land_due_select;                     // S_LAND with enable and no jump, so the wrap comes from land_due
  (* keep *) logic due_hold;                 // settled, and nothing else moves the phase
  logic less_by_land, less_by_phase;         // the terms of ev_less_early ahead of the two signs
  logic less_other;                          // ev_less_early whatever the signs
  (* keep *) logic pick_land, pick_phase;    // both set: less_other, else the sign that decides
  logic fit_ready;                           // ev_fit or ev_wait follows, by near_start_next

  // phase > -PLACE_MARGIN_NS as the sign of one carry chain, which is shorter
  // than the three LUT levels of the wide AND
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] near_sum;                     // only the sign is used
  /* verilator lint_on UNUSEDSIGNAL */
  assign near_sum        = {phase_acc[33], phase_acc} + 35'(PLACE_MARGIN_NS - 1);
  assign near_start_next = !near_sum[34];
  assign carry_next = go ? (carry_on && state != S_LAND) : (enable && (carry_on || state == S_RUN));
  assign run_next   = go && (state == S_LAND || state == S_RUN || (state == S_WAIT && wrap_due));
  assign wait_next  = go && ((state == S_FIT && !near_start) || (state == S_WAIT && !wrap_due));
  assign land_next  = go && state == S_ADJUST && !raise && !lower && measured && settled;

  // The two signs come last out of their chains, so everything else about the
  // due wrap is formed beside them and they meet it in one LUT.
  assign due_hold      = settled && !wrap_take && !phase_moves;
  assign due_next      = land_due_select ? !land_due[33] : (due_hold && !phase_due[33]);
  assign less_by_land  = land_due_select && free_next;
  assign less_by_phase = !land_due_select && due_hold && free_next;

  // due_hold, pick_land and pick_phase are kept as nets, so that the two signs
  // meet them in one LUT each. Without the attribute ABC built ev_less_early
  // from due_next and put three LUT levels behind the signs.
  assign less_other    = place_next || (fit_ready && near_start_next);
  assign pick_land     = less_other || less_by_land;
  assign pick_phase    = less_other || less_by_phase;
  assign free_next  = ((carry_next || (run_next && ns_jump_next)) && !land_next) ||
                      ((wait_next || run_next) && (run_on_next || go_next));
  assign place_next = go_next && go && state == S_PLACE && distance_taken && settle == 2'd1;
  assign fit_ready  = go_next && go && state == S_PLACE_WAIT && !add_start && !add_busy && next_start_ok &&
                      settled;
  assign fit_next   = fit_ready && near_start_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ev_place  <= 1'b0;
      ev_fit    <= 1'b0;
      ev_land   <= 1'b0;
      ev_start  <= 1'b0;
      ev_load   <= 1'b0;
      ev_wait   <= 1'b0;
      wrap_free <= 1'b0;
      wrap_ok   <= 1'b0;
      ev_less_early <= 1'b0;
      land_due_select <= 1'b0;
    end else begin
      ev_place  <= place_next;
      ev_fit    <= fit_next;
      ev_land   <= go_next && land_next;
      ev_start  <= go_next && !carry_on &&
                   ((!go && enable && state != S_RUN) || (go && state == S_OFF && enable) ||
                    (go && state == S_DECIDE && start_far));
      ev_load   <= go_next && go && ((state == S_DECIDE && start_near) ||
                                     (state == S_DIVIDE && divided && !carry_on));
      ev_wait   <= fit_ready && !near_start_next;
      wrap_free <= free_next;
      // The phase select is a register, so wrap_move and its fanout stay off the phase.
      // less_by_land and less_by_phase never meet, so the two picks encode all four cases
      ev_less_early <= (pick_land && pick_phase) || (pick_land && !pick_phase && !land_due[33]) ||
                       (pick_phase && !pick_land && !phase_due[33]);
      land_due_select <= land_next && run_on_next;
      wrap_ok   <= ((carry_next || (run_next && ns_jump_next)) && !land_next) ||
                   ((wait_next || run_next) && run_on_next);
    end

  assign wrap_move = wrap_due && wrap_free;
  assign ev_less   = wrap_move || ev_place || ev_fit;

`ifndef SYNTHESIS
  // A swap blocks shadow writes, and an enable follows its register write by
  // more than a handshake, so a flip never meets a cycle time write.
  always_ff @(posedge clk)
    if (!rst && !rst_keep)
      assert (!((do_enable || do_swap) && cycle_time_write && !swap_pending))
        else $error("cycle_timer: cycle time write in the tick of a bank flip");

  // the registered events against the decode of the tick itself
  always_ff @(posedge clk)
    if (!rst) begin
      assert (ev_place == (go && state == S_PLACE && distance_taken && settled))
        else $error("cycle_timer: ev_place");
      assert (ev_fit == (go && state == S_FIT && near_start)) else $error("cycle_timer: ev_fit");
      assert (ev_land == (go && state == S_LAND)) else $error("cycle_timer: ev_land");
      assert (ev_less_early == ev_less) else $error("cycle_timer: ev_less_early");
      assert (land_due_select == (state == S_LAND && enable && !ns_jump)) else $error("cycle_timer: land_due_select");
      assert (!wrapped || cycle_after == cycle + 32'd1) else $error("cycle_timer: cycle_after");
      assert (ev_start == (go && state == S_SAMPLE && !carry_on)) else $error("cycle_timer: ev_start");
      assert (ev_load == (go && state == S_PLACE && !distance_taken)) else $error("cycle_timer: ev_load");
      assert (ev_wait == (go && state == S_FIT && !near_start)) else $error("cycle_timer: ev_wait");
      assert (wrap_ok == ((((carry_on || (state == S_RUN && ns_jump)) && state != S_LAND)) ||
                          ((state == S_WAIT || state == S_RUN) && run_on)))
        else $error("cycle_timer: wrap_ok");
      assert (wrap_free == ((((carry_on || (state == S_RUN && ns_jump)) && state != S_LAND)) ||
                            ((state == S_WAIT || state == S_RUN) && (run_on || go))))
        else $error("cycle_timer: wrap_free");
    end
`endif

  // PHASE OF THE NEXT TICK
  // The phase is chosen in one place, so that the engines get copies of their
  // own and their compares do not load the accumulator. The copies hold the
  // phase inverted, because Yosys merges flops with equal inputs whatever their
  // attributes, and a plain copy became the accumulator itself. The engines
  // compare through the carry of a sum, so the inversion costs no logic. The
  // events never meet.
  logic signed [33:0] phase_next;

  // Written as an AND-OR of exclusive terms, because a multiplexer of the two
  // sums would be folded into one adder with the select in front of its chain.
  assign phase_next = ({34{ev_land}} & keep_sum) | ({34{ev_start}} & delta) | ({34{ev_less_early}} & sum_less) |
                      ({34{!(ev_land || ev_start || ev_less_early)}} & sum_plain);

  always_ff @(posedge clk or posedge rst)
    if (rst) phase_acc <= '0;
    else phase_acc <= phase_next;

  // The copies and the phase output are refreshed in every tick, also through
  // rst_tx, so they take no reset.
  (* keep *)
  always_ff @(posedge clk)
    phase_early_n <= {2{~phase_next[31:0]}};

  always_ff @(posedge clk)
    phase_out <= phase_acc[31:0];

  // at_step and at_offset equal the state bits of S_STEP and S_OFFSET. Copies
  // of their own keep the selects of the new place off the state decode.
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      at_step   <= 1'b0;
      at_offset <= 1'b0;
    end else begin
      at_step   <= !go && enable && (state == S_RUN || carry_on) && jump_is_step && step_small;
      at_offset <= go && state == S_DIVIDE && divided && carry_on;
    end

  // The wrap itself only moves the phase. Cycle number, bank and the next start
  // follow one tick later, so the outputs are registered once more to line up.
  assign run               = run_out;
  assign open_all          = open_out;
  assign idle              = idle_out;
  assign phase             = phase_out;
  assign wrap              = wrap_out;
  assign resync            = resync_out;
  assign cycle_time        = active_time;
  assign shadow_cycle_time = shadow_time;
  assign next_valid        = stable == 2'd3 && (state == S_WAIT || state == S_RUN || carry_on);
  assign next_bank         = decision ? ~bank : bank;
  assign next_cycle_time   = decision ? shadow_time : active_time;

  // BANKS AND CYCLE TIMES
  always_ff @(posedge clk or posedge rst_keep)
    if (rst_keep) begin
      bank           <= 1'b0;
      active_time    <= RESET_CYCLE_NS;
      shadow_time    <= RESET_CYCLE_NS;
    end else begin
      // The two times trade places when the bank flips. A flip comes from an
      // enable or a swap, and no write can fall in the same tick (see below).
      if (do_enable || do_swap) begin
        bank        <= ~bank;
        active_time <= shadow_time;
        shadow_time <= active_time;
      end else if (cycle_time_write && !swap_pending) begin
        shadow_time <= (cycle_time_value < MIN_CYCLE_NS) ? MIN_CYCLE_NS : cycle_time_value;
      end
    end

  // STATE MACHINE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= S_OFF;
      start_mode      <= 1'b0;
      carry_on        <= 1'b0;
      measured        <= 1'b1;
      settle          <= '0;
      wrap_due        <= 1'b0;
      sample          <= '0;
      next_number     <= '0;
      low_difference  <= '0;
      high_difference <= '0;
      negative        <= 1'b0;
      start_near      <= 1'b0;
      start_far       <= 1'b0;
      distance        <= '0;
      dividend        <= '0;
      divide_start    <= 1'b0;
      divide_ended    <= 1'b0;
      divided         <= 1'b0;
      distance_taken  <= 1'b0;
      add_start       <= 1'b0;
      add_one         <= 1'b0;
      add_value       <= '0;
      add_base        <= '0;
      cycle           <= '0;
      wrapped         <= 1'b0;
      wrapped_from_wait <= 1'b0;
      swap_at_wrap    <= 1'b0;
      near_start      <= 1'b0;
      resync_now      <= 1'b0;
      wrap_out        <= 1'b0;
      run_out         <= 1'b0;
      open_out        <= 1'b1;
      idle_out        <= 1'b1;
      resync_out      <= 1'b0;
    end else begin
      wrapped      <= 1'b0;
      resync_now   <= 1'b0;
      divide_start <= 1'b0;
      divide_ended <= divide_done;
      divided      <= divide_ended;
      add_start    <= 1'b0;
      if (add_start) add_one <= 1'b0;
      measured     <= measured || settled;
      if (!settled) settle <= settle + 2'd1;

      wrap_due     <= due_next;
      // phase_acc > -PLACE_MARGIN_NS, without a carry chain
      near_start   <= near_start_next;

      wrap_out   <= wrapped;
      run_out    <= state == S_RUN || carry_on;
      open_out   <= state == S_OFF || (start_mode && state != S_RUN);
      idle_out   <= state == S_OFF;
      resync_out <= resync_now;

      // bookkeeping of the wrap one tick before
      if (wrapped) begin
        cycle      <= wrapped_from_wait ? next_number : cycle_after;
        add_base   <= next_start;
        add_value  <= subtrahend;
        add_start  <= 1'b1;
      end

      // A step under a running schedule keeps the old phase, gates and records
      // until the new place is known, so no gate closes on account of the step.
      // Both kinds of wrap load the next cycle time, the one of the state
      // machine from S_WAIT or S_RUN. Only wrap_take restarts the settling.
      if (wrap_move) begin
        wrapped           <= 1'b1;
        wrapped_from_wait <= state == S_WAIT;
        swap_at_wrap      <= next_valid && decision;
      end
      if (wrap_take) settle <= '0;

      if (ev_load || ev_place || ev_wait) settle <= '0;

      // !go is a disable, or else a jump, seen while active
      if (!go && !enable) begin
        state      <= S_OFF;
        carry_on   <= 1'b0;
        resync_now <= 1'b1;
      end else if (!go) begin
        state <= S_SAMPLE;
        if (state == S_RUN || carry_on) begin
          carry_on   <= 1'b1;
          start_mode <= 1'b0;
          if (jump_is_step && step_small) state <= S_STEP;
        end else begin
          resync_now <= 1'b1;
        end
      end else begin
        case (state)
          S_OFF:
            if (enable) begin
              start_mode      <= 1'b1;
              state           <= S_SAMPLE;
              resync_now      <= 1'b1;
            end

          // phase_acc counts the ns elapsed since the sample from here on
          S_SAMPLE: begin
            sample         <= ns;
            low_difference <= {1'b0, ns[31:0]} - {1'b0, reference[31:0]};
            state          <= S_SUBTRACT;
          end

          S_SUBTRACT: begin
            high_difference <= high_sum[32:1];
            state           <= S_CHECK;
          end

          // The decision is registered here, so S_DECIDE reads two flags.
          S_CHECK: begin
            negative   <= high_difference[31];
            start_near <= start_mode && &high_difference;
            start_far  <= start_mode && high_difference[31] && !(&high_difference);
            state      <= S_DECIDE;
          end

          // first start still ahead: wait for it if it is within 2^32 ns
          S_DECIDE:
            if (start_near) begin
              distance       <= {!high_difference[0] ^ negated_low[32], negated_low[31:0]};
              distance_taken <= 1'b0;
              next_number    <= reference_cycle;
              state          <= S_PLACE;
            end else if (start_far) begin
              state <= S_SAMPLE;
            end else begin
              state <= S_ABSOLUTE;
            end

          S_ABSOLUTE: begin
            dividend     <= negative ? {negated_high, negated_low[31:0]} : difference;
            divide_start <= 1'b1;
            state        <= S_DIVIDE;
          end

          S_DIVIDE:
            if (divided && carry_on) begin
              next_number <= number_divided;
              state       <= S_OFFSET;
            end else if (divided) begin
              distance       <= negative ? {1'b0, divide_remainder} : remainder_left[32:0];
              distance_taken <= 1'b0;
              next_number    <= number_divided;
              state          <= S_PLACE;
            end

          // phase_acc becomes the (negative) phase of the next cycle start, once
          // the distance has settled as the subtrahend
          S_PLACE:
            if (!distance_taken) distance_taken <= 1'b1;
            else if (settled) state <= S_PLACE_WAIT;

          // one tick more, so near_start has seen the placed phase
          S_PLACE_WAIT:
            if (!add_start && !add_busy && next_start_ok && settled) state <= S_FIT;

          S_FIT:
            if (near_start) begin
              next_number <= number_step;
              state       <= S_PLACE_WAIT;
            end else begin
              state <= S_WAIT;
            end

          // The old phase runs on exactly across the jump, so the new one is the
          // old one plus the step from here on.
          S_STEP: begin
            next_number <= wrapped ? cycle_after : cycle;
            measured    <= 1'b0;
            state       <= S_ADJUST;
          end

          // after the division landed takes the new phase here
          S_OFFSET: begin
            measured <= 1'b0;
            state    <= S_ADJUST;
          end

          // While carry_on, bring the new phase into the cycle, one cycle time a
          // tick, and then take it over in place of the old one. The take-over
          // waits until the subtrahend has settled, so the wrap after it is known.
          S_ADJUST:
            if (raise || lower)
              next_number <= number_step;
            else if (measured && settled)
              state <= S_LAND;

          S_LAND: begin
            cycle      <= next_number;
            carry_on   <= 1'b0;
            resync_now <= 1'b1;
            state      <= S_RUN;
          end

          S_WAIT, S_RUN:
            if (wrap_due) begin
              start_mode <= 1'b0;
              state      <= S_RUN;
            end

          default: state <= S_OFF;
        endcase
      end

      // operands of the next start, after the placement, a fit or the take-over
      if (ev_place) begin
        add_base  <= sample;
        add_value <= distance;
        add_start <= 1'b1;
      end else if (ev_fit) begin
        add_base  <= next_start;
        add_value <= {1'b0, cycle_time};
        add_start <= 1'b1;
      end else if (ev_land) begin
        add_base  <= ns;
        add_value <= ~landed_less[32:0];        // plus add_one: the cycle time less landed
        add_one   <= 1'b1;
        add_start <= 1'b1;
      end
    end

  // GRID REFERENCE
  // Set when the schedule is enabled and moved by every swap, read only after
  // that, so without a reset.
  always_ff @(posedge clk)
    if (go && state == S_OFF && enable) begin
      reference       <= base;
      reference_cycle <= '0;
    end else if (wrapped && do_swap) begin
      reference       <= next_start;
      reference_cycle <= wrapped_from_wait ? next_number : cycle_after;
    end

  // SUBTRAHEND AND OFFSET
  // The subtrahend is loaded by a wrap or by the placement events, and the
  // offset as the division ends under carry_on. Settle and the state machine
  // keep both unread until then, so neither takes a reset.
  always_ff @(posedge clk) begin
    if (wrap_move) subtrahend <= upcoming;
    if (ev_load) subtrahend <= distance;
    if (ev_place) subtrahend <= {1'b0, cycle_time};
    if (ev_wait) subtrahend <= '0;
    if (go && state == S_DIVIDE && divided && carry_on) begin
      if (!negative)           offset <= {2'b00, divide_remainder};
      else if (remainder_zero) offset <= '0;
      else                     offset <= remainder_left;
    end
  end

  // OPERANDS OF THE TICK
  // Recomputed in every tick from registers, and used only once the state and
  // settle show them valid, so they take no reset.
  always_ff @(posedge clk) begin
    if (go && state == S_SAMPLE) elapsed <= 20'(ns_inc) + 20'(ns_inc_next);
    else elapsed <= elapsed + 20'(ns_inc_next);
    landed      <= landed_next;
    landed_less <= less_next;
    plus_addend <= {1'b0, subtrahend} + {25'd0, ns_inc_next};
    step_addend <= step_ns[33:0] + {25'd0, ns_inc_next};
    negated     <= ~{1'b0, subtrahend} + 34'd1;
    less_addend <= {25'd0, ns_inc_next} + negated;
    due_addend  <= due_sum + due_carry;
    upcoming    <= next_valid ? {1'b0, next_cycle_time} : {1'b0, cycle_time};
    remainder_left <= {2'b00, cycle_time} - {2'b00, divide_remainder};
    remainder_zero <= divide_remainder == '0;
    quotient_term  <= negative ? ~divide_quotient : divide_quotient;
    number_carry   <= carry_on ? (negative && remainder_zero) : 1'b1;
    negated_low    <= {1'b0, ~low_difference[31:0]} + 33'd1;
    cycle_after    <= cycle + 32'd1;
    negated_high   <= ~high_difference + {31'd0, negated_low[32]};
  end

  // NEXT START ADDER
  assign add_carry_in = add_low[32];
  assign add_sum      = {1'b0, add_base[31:0], 1'b1} + {1'b0, add_value[31:0], add_one};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      add_busy      <= 1'b0;
      add_low       <= '0;
      add_high_base <= '0;
      add_high_carry <= 1'b0;
      next_start    <= '0;
      next_start_ok <= 1'b0;
    end else begin
      if (add_start) begin
        add_low       <= add_sum[33:1];
        add_high_base <= add_base[63:32];
        add_high_carry <= add_value[32];
        add_busy      <= 1'b1;
        next_start_ok <= 1'b0;
      end else if (add_busy) begin
        next_start    <= {add_high_base + {30'd0, add_high_carry && add_carry_in, add_high_carry ^ add_carry_in},
                          add_low[31:0]};
        add_busy      <= 1'b0;
        next_start_ok <= 1'b1;
      end
      if ((state == S_SAMPLE && !carry_on) || state == S_OFF) next_start_ok <= 1'b0;
    end

  // SWAP REQUEST
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      swap_pending      <= 1'b0;
      swap_done_flag    <= 1'b0;
      swap_refused_flag <= 1'b0;
      swap_done         <= 1'b0;
      swap_refused      <= 1'b0;
      shadow_dropped    <= 1'b0;
      effective_step    <= '0;
      effective_ok      <= 1'b0;
    end else begin
      swap_done      <= do_swap;
      swap_refused   <= swap_request && !do_request;
      shadow_dropped <= cycle_time_write && swap_pending;

      if (do_swap) begin
        swap_pending   <= 1'b0;
        swap_done_flag <= 1'b1;
      end
      if (active && !enable) swap_pending <= 1'b0;

      if (swap_request && !do_request) swap_refused_flag <= 1'b1;
      if (do_request) begin
        swap_pending      <= 1'b1;
        swap_done_flag    <= 1'b0;
        swap_refused_flag <= 1'b0;
        effective_ok      <= 1'b0;
        effective_step    <= 2'd1;
      end else begin
        // request_time + 32 us, one half per cycle
        case (effective_step)
          2'd1: effective_step <= 2'd2;
          2'd2: begin
            effective_ok   <= 1'b1;
            effective_step <= 2'd0;
          end
          default: ;
        endcase
      end
    end

  // The request times are read only behind swap_pending and effective_ok.
  always_ff @(posedge clk) begin
    if (do_request) begin
      request_time <= ns;
      swap_hold    <= swap_time;
    end
    if (!do_request && effective_step == 2'd1) guard_low <= {1'b0, request_time[31:0]} + 33'(SWAP_GUARD_NS);
    if (!do_request && effective_step == 2'd2) guard_time <= {request_time[63:32] + {31'd0, guard_low[32]}, guard_low[31:0]};
    if (!do_request && effective_step == 2'd1) near_low <= {1'b0, swap_hold[31:0]} - 33'(CLEAR_NS);
    if (!do_request && effective_step == 2'd2)
      swap_near <= (swap_hold[63:32] == '0 && near_low[32]) ? '0 : {swap_hold[63:32] - {31'd0, near_low[32]}, near_low[31:0]};
  end

  // The decision is a two-stage compare of next_start against both times.
  // stable counts the cycles for which all inputs have been final.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      swap_later_high  <= 1'b0;
      swap_equal_high  <= 1'b0;
      swap_later_low   <= 1'b0;
      guard_later_high <= 1'b0;
      guard_equal_high <= 1'b0;
      guard_later_low  <= 1'b0;
      decision         <= 1'b0;
      stable           <= '0;
      near_later_high  <= 1'b0;
      near_equal_high  <= 1'b0;
      near_later_low   <= 1'b0;
      swap_clear       <= 1'b0;
    end else begin
      near_later_high  <= next_start[63:32] > swap_near[63:32];
      near_equal_high  <= next_start[63:32] == swap_near[63:32];
      near_later_low   <= next_start[31:0] >= swap_near[31:0];

      // A request or a jump clears the flag until the compare is final again.
      // Across a wrap the old value stands, because it covers the first
      // 100 ticks of the new cycle and the compare is final well before.
      if (do_request || (swap_pending && ns_jump)) swap_clear <= 1'b0;
      else if (!swap_pending) swap_clear <= 1'b1;
      else if (stable == 2'd3) swap_clear <= !(near_later_high || (near_equal_high && near_later_low));

      swap_later_high  <= next_start[63:32] > swap_hold[63:32];
      swap_equal_high  <= next_start[63:32] == swap_hold[63:32];
      swap_later_low   <= next_start[31:0] >= swap_hold[31:0];
      guard_later_high <= next_start[63:32] > guard_time[63:32];
      guard_equal_high <= next_start[63:32] == guard_time[63:32];
      guard_later_low  <= next_start[31:0] >= guard_time[31:0];
      decision         <= swap_pending && effective_ok &&
                          (swap_later_high || (swap_equal_high && swap_later_low)) &&
                          (guard_later_high || (guard_equal_high && guard_later_low));
      if (wrapped || do_enable || do_request || add_start || add_busy || !next_start_ok ||
          (swap_pending && !effective_ok) || !(state == S_WAIT || state == S_RUN || carry_on))
        stable <= '0;
      else if (stable != 2'd3)
        stable <= stable + 2'd1;
    end

endmodule
