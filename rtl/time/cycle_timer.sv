// Cycle timer: cycle phase, cycle number, bank in force and table swap.
module cycle_timer (
  input  logic        clk,
  input  logic        rst,                   // rst_tx
  input  logic        rst_keep,              // arst only: banks and cycle times
  input  logic [63:0] ns,
  input  logic [8:0]  ns_inc,
  input  logic        ns_jump,
  input  logic        jump_is_step,          // the jump is STEP, not SET
  input  logic [63:0] step_ns,

  input  logic        enable,                // SCHED_CTRL bit 0
  input  logic [63:0] base,
  input  logic        cycle_time_write,      // to the shadow bank
  input  logic [31:0] cycle_time_value,
  input  logic        swap_request,
  input  logic [63:0] swap_time,

  output logic [31:0] phase,                 // ns since the cycle start, while run
  output logic [31:0] phase_early,           // phase one tick ahead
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
  localparam int   PLACE_MARGIN_NS = 512;    // time the engines get to fetch the first cycle, a power of two
  localparam int   MARGIN_BITS = $clog2(PLACE_MARGIN_NS);

  typedef enum logic [3:0] {
    S_OFF, S_SAMPLE, S_SUBTRACT, S_CHECK, S_DECIDE, S_ABSOLUTE, S_DIVIDE,
    S_PLACE, S_PLACE_WAIT, S_FIT, S_WAIT, S_RUN, S_STEP, S_ADJUST, S_LAND
  } state_t;

  state_t      state;
  logic        start_mode;                   // the schedule has not reached its first cycle
  logic        carry_on;                     // realigning after a step, old phase still in use
  logic        wrapped, wrapped_from_wait, swap_at_wrap;
  logic [32:0] upcoming;                     // cycle time from the next cycle start on
  logic [31:0] phase_out;
  logic        near_start;                   // phase within the margin of the cycle start, a tick old
  logic        wrap_out, run_out, open_out, idle_out, resync_out, resync_now;
  logic [31:0] cycle_times [2];

  // PHASE DATAPATH
  // Phase plus increment, and phase plus increment minus a subtrahend through a
  // carry-save stage, so that each result is one carry chain.
  logic signed [33:0] phase_acc;
  logic [32:0]        subtrahend;
  logic [33:0]        delta, inverted, save_sum, save_carry, sum_plain, sum_less;
  logic               reached;

  assign delta      = {25'd0, ns_inc};
  assign inverted   = ~{1'b0, subtrahend};
  assign save_sum   = phase_acc ^ delta ^ inverted;
  assign save_carry = {(phase_acc[32:0] & delta[32:0]) | (phase_acc[32:0] & inverted[32:0]) |
                       (delta[32:0] & inverted[32:0]), 1'b1};
  assign sum_plain  = phase_acc + delta;
  assign sum_less   = save_sum + save_carry;
  assign reached    = !sum_less[33];

  // REALIGNMENT
  logic [63:0] sample, reference, dividend;
  logic [31:0] reference_cycle, next_number;
  logic [32:0] low_difference;
  logic [31:0] high_difference;
  logic        negative;
  logic        high_ones;                    // high difference is -1, registered for the decision
  logic [32:0] distance;
  logic        divide_start, divide_done;
  logic [31:0] divide_quotient, divide_remainder;
  logic [63:0] difference;
  logic [33:0] remainder_left;               // cycle time less the remainder
  logic        quotient_down, number_carry;
  logic [31:0] number_divided;

  // The cycle number after the division is the reference cycle plus or minus the
  // quotient, and one more or less, all through one adder.
  assign remainder_left = {2'b00, cycle_time} - {2'b00, divide_remainder};
  assign quotient_down  = negative;
  assign number_carry   = carry_on ? (negative && divide_remainder == '0) : 1'b1;
  assign number_divided = reference_cycle + (quotient_down ? ~divide_quotient : divide_quotient) +
                          32'(number_carry);

  // NEW PLACE AFTER A JUMP
  logic [19:0]        elapsed;               // ns since the sample, while carry_on
  logic signed [33:0] offset;                // new phase at the sample, while carry_on
  logic signed [33:0] landed;                // new phase now
  logic               offset_over, offset_under, step_small;

  assign landed       = offset + $signed({14'd0, elapsed});
  assign offset_over  = landed >= $signed({2'b00, cycle_time});
  assign offset_under = landed[33];

  // Steps under 2^22 ns move the grid by the step itself, found again one cycle
  // time a tick. Larger steps and every SET go through the divider instead,
  // which bounds the time on the old phase to about 75 ticks.
  assign step_small = step_ns[63:22] == '0 || step_ns[63:22] == '1;

  assign difference = {high_difference, low_difference[31:0]};

  long_divider u_divider (
    .clk(clk), .rst(rst), .start(divide_start), .dividend(dividend), .divisor(cycle_time),
    .done(divide_done), .quotient(divide_quotient), .remainder(divide_remainder)
  );

  // NEXT CYCLE START
  // next_start is the PTP time of the next cycle start, added in two halves.
  logic [63:0] next_start;
  logic        next_start_ok, add_busy, add_start, add_carry_in;
  logic [63:0] add_base;
  logic [32:0] add_value, add_low;
  logic [31:0] add_high_base;
  logic        add_high_carry;

  // SWAP DECISION
  logic [63:0] request_time, effective;
  logic [32:0] guard_low;
  logic [63:0] guard_time;
  logic [2:0]  effective_step;
  logic        effective_ok;
  logic        later_high, equal_high, later_low, decision;
  logic        guard_high, guard_equal, guard_low_ge;
  logic [1:0]  stable;

  // CONTROL EVENTS
  logic active, do_enable, do_swap, do_request;

  assign active     = state != S_OFF;
  assign do_enable  = state == S_OFF && enable;
  assign do_swap    = wrapped && swap_at_wrap;
  assign do_request = swap_request && active && !swap_pending;

  // The wrap itself only moves the phase. Cycle number, bank and the next start
  // follow one tick later, so the outputs are registered once more to line up.
  assign run               = run_out;
  assign open_all          = open_out;
  assign idle              = idle_out;
  assign phase             = phase_out;
  assign phase_early       = phase_acc[31:0];
  assign wrap              = wrap_out;
  assign resync            = resync_out;
  assign cycle_time        = cycle_times[bank];
  assign shadow_cycle_time = cycle_times[~bank];
  assign next_valid        = stable == 2'd3 && (state == S_WAIT || state == S_RUN || carry_on);
  assign next_bank         = decision ? ~bank : bank;
  assign next_cycle_time   = cycle_times[next_bank];

  // BANKS AND CYCLE TIMES
  always_ff @(posedge clk or posedge rst_keep)
    if (rst_keep) begin
      bank           <= 1'b0;
      cycle_times[0] <= RESET_CYCLE_NS;
      cycle_times[1] <= RESET_CYCLE_NS;
    end else begin
      if (do_enable || do_swap) bank <= ~bank;
      if (cycle_time_write && !swap_pending)
        cycle_times[~bank] <= (cycle_time_value < MIN_CYCLE_NS) ? MIN_CYCLE_NS : cycle_time_value;
    end

  // STATE MACHINE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= S_OFF;
      start_mode      <= 1'b0;
      carry_on        <= 1'b0;
      elapsed         <= '0;
      offset          <= '0;
      phase_acc       <= '0;
      subtrahend      <= '0;
      sample          <= '0;
      reference       <= '0;
      reference_cycle <= '0;
      next_number     <= '0;
      low_difference  <= '0;
      high_difference <= '0;
      negative        <= 1'b0;
      high_ones       <= 1'b0;
      distance        <= '0;
      dividend        <= '0;
      divide_start    <= 1'b0;
      add_start       <= 1'b0;
      add_value       <= '0;
      add_base        <= '0;
      cycle           <= '0;
      wrapped         <= 1'b0;
      wrapped_from_wait <= 1'b0;
      swap_at_wrap    <= 1'b0;
      upcoming        <= '0;
      near_start      <= 1'b0;
      resync_now      <= 1'b0;
      phase_out       <= '0;
      wrap_out        <= 1'b0;
      run_out         <= 1'b0;
      open_out        <= 1'b1;
      idle_out        <= 1'b1;
      resync_out      <= 1'b0;
    end else begin
      wrapped      <= 1'b0;
      resync_now   <= 1'b0;
      divide_start <= 1'b0;
      add_start    <= 1'b0;
      phase_acc    <= sum_plain;
      elapsed      <= elapsed + 20'(ns_inc);
      upcoming     <= next_valid ? {1'b0, next_cycle_time} : {1'b0, cycle_time};
      // phase_acc > -PLACE_MARGIN_NS, without a carry chain
      near_start   <= !phase_acc[33] || (&phase_acc[33:MARGIN_BITS] && |phase_acc[MARGIN_BITS-1:0]);

      phase_out  <= phase_acc[31:0];
      wrap_out   <= wrapped;
      run_out    <= state == S_RUN || carry_on;
      open_out   <= state == S_OFF || (start_mode && state != S_RUN);
      idle_out   <= state == S_OFF;
      resync_out <= resync_now;

      // bookkeeping of the wrap one tick before
      if (wrapped) begin
        cycle      <= wrapped_from_wait ? next_number : cycle + 32'd1;
        add_base   <= next_start;
        add_value  <= subtrahend;
        add_start  <= 1'b1;
        if (do_swap) begin
          reference       <= next_start;
          reference_cycle <= wrapped_from_wait ? next_number : cycle + 32'd1;
        end
      end

      // A step under a running schedule keeps the old phase, gates and records
      // until the new place is known, so no gate closes on account of the step.
      if ((carry_on || (state == S_RUN && ns_jump)) && reached && state != S_LAND) begin
        phase_acc         <= sum_less;
        subtrahend        <= upcoming;
        wrapped           <= 1'b1;
        wrapped_from_wait <= 1'b0;
        swap_at_wrap      <= next_valid && decision;
      end

      if (active && !enable) begin
        state      <= S_OFF;
        carry_on   <= 1'b0;
        resync_now <= 1'b1;
      end else if (active && ns_jump) begin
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
              reference       <= base;
              reference_cycle <= '0;
              start_mode      <= 1'b1;
              state           <= S_SAMPLE;
              resync_now      <= 1'b1;
            end

          // phase_acc counts the ns elapsed since the sample from here on
          S_SAMPLE: begin
            sample         <= ns;
            elapsed        <= 20'(ns_inc);
            if (!carry_on) phase_acc <= delta;
            low_difference <= {1'b0, ns[31:0]} - {1'b0, reference[31:0]};
            state          <= S_SUBTRACT;
          end

          S_SUBTRACT: begin
            high_difference <= sample[63:32] - reference[63:32] - {31'd0, low_difference[32]};
            state           <= S_CHECK;
          end

          S_CHECK: begin
            high_ones <= &high_difference;
            state     <= S_DECIDE;
          end

          S_DECIDE: begin
            negative <= high_difference[31];
            if (start_mode && high_difference[31]) begin
              // first start still ahead: wait for it if it is within 2^32 ns
              if (high_ones) begin
                distance    <= ~{high_difference[0], low_difference[31:0]} + 33'd1;
                subtrahend  <= ~{high_difference[0], low_difference[31:0]} + 33'd1;
                next_number <= reference_cycle;
                state       <= S_PLACE;
              end else begin
                state <= S_SAMPLE;
              end
            end else begin
              state <= S_ABSOLUTE;
            end
          end

          S_ABSOLUTE: begin
            dividend     <= negative ? (~difference + 64'd1) : difference;
            divide_start <= 1'b1;
            state        <= S_DIVIDE;
          end

          S_DIVIDE:
            if (divide_done && carry_on) begin
              if (!negative)                   offset <= {2'b00, divide_remainder};
              else if (divide_remainder == '0) offset <= '0;
              else                             offset <= remainder_left;
              next_number <= number_divided;
              state       <= S_ADJUST;
            end else if (divide_done) begin
              if (negative) begin
                subtrahend <= {1'b0, divide_remainder};
                distance   <= {1'b0, divide_remainder};
              end else begin
                subtrahend <= remainder_left[32:0];
                distance   <= remainder_left[32:0];
              end
              next_number <= number_divided;
              state       <= S_PLACE;
            end

          // phase_acc becomes the (negative) phase of the next cycle start
          S_PLACE: begin
            phase_acc  <= sum_less;
            add_base   <= sample;
            add_value  <= distance;
            add_start  <= 1'b1;
            subtrahend <= {1'b0, cycle_time};
            state      <= S_PLACE_WAIT;
          end

          // one tick more, so near_start has seen the placed phase
          S_PLACE_WAIT:
            if (!add_start && !add_busy && next_start_ok) state <= S_FIT;

          S_FIT:
            if (near_start) begin
              phase_acc   <= sum_less;
              add_base    <= next_start;
              add_value   <= {1'b0, cycle_time};
              add_start   <= 1'b1;
              next_number <= next_number + 32'd1;
              state       <= S_PLACE_WAIT;
            end else begin
              subtrahend <= '0;
              state      <= S_WAIT;
            end

          // The old phase runs on exactly across the jump, so the new one is the
          // old one plus the step from here on.
          S_STEP: begin
            sample      <= ns;
            elapsed     <= 20'(ns_inc);
            offset      <= phase_acc + $signed(step_ns[33:0]);
            next_number <= wrapped ? cycle + 32'd1 : cycle;
            state       <= S_ADJUST;
          end

          // While carry_on, bring the new phase into the cycle, one cycle time a
          // tick, and then take it over in place of the old one.
          S_ADJUST:
            if (offset_under || offset_over) begin
              offset      <= offset_under ? offset + $signed({2'b00, cycle_time}) : offset - $signed({2'b00, cycle_time});
              next_number <= next_number + {{31{offset_under}}, 1'b1};
            end else begin
              state <= S_LAND;
            end

          S_LAND: begin
            phase_acc  <= landed + $signed(delta);
            cycle      <= next_number;
            add_base   <= sample;
            add_value  <= 33'({2'b00, cycle_time} - offset);
            add_start  <= 1'b1;
            carry_on   <= 1'b0;
            resync_now <= 1'b1;
            state      <= S_RUN;
          end

          S_WAIT, S_RUN:
            if (reached) begin
              phase_acc         <= sum_less;
              subtrahend        <= upcoming;
              wrapped           <= 1'b1;
              wrapped_from_wait <= state == S_WAIT;
              swap_at_wrap      <= next_valid && decision;
              start_mode        <= 1'b0;
              state             <= S_RUN;
            end

          default: state <= S_OFF;
        endcase
      end
    end

  // NEXT START ADDER
  assign add_carry_in = add_low[32];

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
        add_low       <= {1'b0, add_base[31:0]} + {1'b0, add_value[31:0]};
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
      request_time      <= '0;
      guard_low         <= '0;
      guard_time        <= '0;
      effective         <= '0;
      effective_step    <= '0;
      effective_ok      <= 1'b0;
      guard_high        <= 1'b0;
      guard_equal       <= 1'b0;
      guard_low_ge      <= 1'b0;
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
        request_time      <= ns;
        effective_ok      <= 1'b0;
        effective_step    <= 3'd1;
      end else begin
        // effective = max(swap_time, request_time + 32 us), one half per cycle
        case (effective_step)
          3'd1: begin
            guard_low      <= {1'b0, request_time[31:0]} + 33'(SWAP_GUARD_NS);
            effective_step <= 3'd2;
          end
          3'd2: begin
            guard_time     <= {request_time[63:32] + {31'd0, guard_low[32]}, guard_low[31:0]};
            effective_step <= 3'd3;
          end
          3'd3: begin
            guard_high     <= guard_time[63:32] > swap_time[63:32];
            guard_equal    <= guard_time[63:32] == swap_time[63:32];
            guard_low_ge   <= guard_time[31:0] >= swap_time[31:0];
            effective_step <= 3'd4;
          end
          3'd4: begin
            effective      <= (guard_high || (guard_equal && guard_low_ge)) ? guard_time : swap_time;
            effective_ok   <= 1'b1;
            effective_step <= 3'd0;
          end
          default: ;
        endcase
      end
    end

  // The decision is a two-stage compare of next_start against effective; stable
  // counts the cycles for which both inputs have been final.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      later_high <= 1'b0;
      equal_high <= 1'b0;
      later_low  <= 1'b0;
      decision   <= 1'b0;
      stable     <= '0;
    end else begin
      later_high <= next_start[63:32] > effective[63:32];
      equal_high <= next_start[63:32] == effective[63:32];
      later_low  <= next_start[31:0] >= effective[31:0];
      decision   <= swap_pending && effective_ok && (later_high || (equal_high && later_low));
      if (wrapped || do_enable || do_request || add_start || add_busy || !next_start_ok ||
          (swap_pending && !effective_ok) || !(state == S_WAIT || state == S_RUN || carry_on))
        stable <= '0;
      else if (stable != 2'd3)
        stable <= stable + 2'd1;
    end

endmodule
