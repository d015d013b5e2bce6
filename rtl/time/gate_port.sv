// Gate engine of one port: walks the cycle table against the cycle phase.
module gate_port
  import tsn_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // cycle timer
  input  logic [31:0]  phase,
  input  logic [31:0]  phase_early,          // one tick ahead of phase
  input  logic         wrap,
  input  logic         run,
  input  logic         open_all,
  input  logic         resync,
  input  logic [31:0]  cycle_time,
  input  logic         next_valid,
  input  logic         next_bank,
  input  logic [31:0]  next_cycle_time,
  input  ticks_t       ticks,
  input  logic         look_start,           // one cycle in eight

  // cycle table
  output logic [8:0]   table_addr,           // {bank, entry}
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  table_data,           // one cycle after table_addr, classes 7 to 4 unused
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]   gate,
  output logic [3:0]   look_open,
  output ticks_t [3:0] look_close,
  output logic         look_done
);

  localparam int SLOTS = 5;
  localparam logic [27:0] MIN_INTERVAL_NS = 28'd64;
  localparam ticks_t FAR_TICKS = 32'h4000_0000;

  // TIMER COPY
  logic [31:0] phase_q, phase_ahead, cycle_time_q, next_cycle_time_q;
  logic        wrap_q, run_q, open_q, resync_q, next_valid_q, next_bank_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase_q           <= '0;
      phase_ahead       <= '0;
      cycle_time_q      <= '0;
      next_cycle_time_q <= '0;
      wrap_q            <= 1'b0;
      run_q             <= 1'b0;
      open_q            <= 1'b1;
      resync_q          <= 1'b0;
      next_valid_q      <= 1'b0;
      next_bank_q       <= 1'b0;
    end else begin
      phase_q           <= phase;
      phase_ahead       <= phase_early;
      cycle_time_q      <= cycle_time;
      next_cycle_time_q <= next_cycle_time;
      wrap_q            <= wrap;
      run_q             <= run;
      open_q            <= open_all;
      resync_q          <= resync;
      next_valid_q      <= next_valid;
      next_bank_q       <= next_bank;
    end

  // WINDOW
  // Slot 0 is the entry in force, slots 1 to 3 feed the look-ahead, and the
  // rest keep the fetch ahead. Entries of the next cycle carry next = 1.
  typedef struct packed {
    logic        valid;
    logic        next;
    logic        last;                       // holds until the cycle ends
    logic [3:0]  gates;
    logic [31:0] finish;                     // ns from its cycle start
  } segment_t;

  segment_t [SLOTS-1:0] window, moved;
  logic [2:0]           count, count_moved, count_kept;
  logic                 synced, skip;
  logic                 reach;               // phase_q >= window[0].finish, found a tick ahead
  logic                 reach_stay, reach_next, reach_new;
  logic [31:0]          emitted_finish;

  logic       passed, double, shift;
  logic [3:0] current_gates;
  logic       current_ok, in_step, flush_all, flush_next;

  // A wrap ends every entry of the old cycle; otherwise an entry ends when the
  // phase reaches its finish. When the cycle end cuts the entry after a short
  // one, both end at the wrap. The window then moves by one, the gates come
  // from slot 2, and skip drops the second entry in the next tick.
  assign passed        = skip || (window[0].valid && !window[0].next &&
                                  (wrap_q || (!window[0].last && reach)));
  assign double        = wrap_q && passed && window[1].valid && !window[1].next;
  assign shift         = passed;

  always_comb begin
    if (double) begin
      current_gates = window[2].gates;
      current_ok    = window[2].valid && window[2].next;
    end else if (passed) begin
      current_gates = window[1].gates;
      current_ok    = window[1].valid && (wrap_q ? window[1].next : !window[1].next);
    end else begin
      current_gates = window[0].gates;
      current_ok    = window[0].valid && (wrap_q ? window[0].next : !window[0].next);
    end
  end

  assign in_step   = run_q && current_ok && (synced || wrap_q);
  assign flush_all = resync_q || (run_q && !in_step && (synced || wrap_q));

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      moved[j] = (j + 1 < SLOTS && shift) ? window[j + 1] : window[j];
      if (j == SLOTS - 1 && shift) moved[j] = '0;
      if (wrap_q) moved[j].next = 1'b0;
    end
    count_moved = count - {2'b00, shift};
    count_kept  = '0;
    for (int j = 0; j < SLOTS; j++)
      if (moved[j].valid && !moved[j].next) count_kept = count_kept + 3'd1;
  end

  // FETCH
  typedef enum logic [1:0] {F_GAP, F_CURRENT, F_NEXT, F_FULL} fetch_t;

  fetch_t      fetch;
  logic        fetch_bank, fetch_stop;
  logic [31:0] fetch_time;
  logic [7:0]  fetch_index;

  logic        issue_valid, ram_valid, data_valid, sum_valid, hold_valid;
  logic [7:0]  issue_index, ram_index, data_index, sum_index, hold_index;
  logic [31:0] data_word;             // classes 3 to 0 and the interval
  logic [32:0] total;
  logic [31:0] hold_finish;             // below the cycle time unless hold_cut
  logic [3:0]  sum_gates, hold_gates;
  logic        sum_zero;
  logic [2:0]  outstanding;

  logic [27:0] interval, clamped;
  logic        sum_cut, hold_cut, emit, emit_last, end_cycle, take;  // hold_cut is registered
  logic [3:0]  emit_gates;
  logic        flush_pipe, fetching, do_issue;
  segment_t    emitted;

  assign flush_next  = (fetch == F_NEXT || fetch == F_FULL) && next_valid_q && next_bank_q != fetch_bank;
  assign outstanding = 3'(issue_valid) + 3'(ram_valid) + 3'(data_valid) + 3'(sum_valid) + 3'(hold_valid);
  assign fetching    = fetch == F_CURRENT || fetch == F_NEXT;

  assign interval = data_word[27:0];
  assign clamped  = (interval == '0) ? '0 : ((interval < MIN_INTERVAL_NS) ? MIN_INTERVAL_NS : interval);
  assign sum_cut  = total >= {1'b0, fetch_time};

  // An entry is passed on once the next one has been read, because a zero
  // interval there makes it the last entry of the cycle.
  always_comb begin
    emit       = 1'b0;
    emit_last  = 1'b0;
    emit_gates = hold_gates;
    end_cycle  = 1'b0;
    take       = 1'b0;
    if (hold_valid) begin
      if (hold_cut || hold_index == 8'd255 || (sum_valid && sum_zero)) begin
        emit      = 1'b1;
        emit_last = 1'b1;
        end_cycle = 1'b1;
      end else if (sum_valid) begin
        emit = 1'b1;
        take = 1'b1;
      end
    end else if (sum_valid) begin
      if (sum_zero) begin
        emit       = 1'b1;
        emit_last  = 1'b1;
        emit_gates = sum_gates;
        end_cycle  = 1'b1;
      end else begin
        take = 1'b1;
      end
    end
  end

  assign emitted_finish = emit_last ? fetch_time : hold_finish;
  assign emitted = '{valid: 1'b1, next: fetch == F_NEXT && !wrap_q, last: emit_last,
                     gates: emit_gates, finish: emitted_finish};

  // The compare for slot 0 is made a tick ahead on every entry that can be in
  // slot 0 next, which keeps the carry chain out of the stepping path.
  assign reach_stay = phase_ahead >= window[0].finish;
  assign reach_next = phase_ahead >= window[1].finish;
  assign reach_new  = emit_last ? (phase_ahead >= fetch_time) : (phase_ahead >= hold_finish);

  assign flush_pipe = flush_all || (flush_next && fetch == F_NEXT) || end_cycle;
  assign do_issue   = fetching && !fetch_stop && !flush_pipe && !flush_next &&
                      ({1'b0, count} + {1'b0, outstanding} < 4'(SLOTS));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window      <= '0;
      count       <= '0;
      synced      <= 1'b0;
      skip        <= 1'b0;
      reach       <= 1'b0;
      gate        <= 4'hF;
      fetch       <= F_GAP;
      fetch_bank  <= 1'b0;
      fetch_time  <= '0;
      fetch_index <= '0;
      fetch_stop  <= 1'b0;
      table_addr  <= '0;
      issue_valid <= 1'b0;
      ram_valid   <= 1'b0;
      data_valid  <= 1'b0;
      sum_valid   <= 1'b0;
      hold_valid  <= 1'b0;
      issue_index <= '0;
      ram_index   <= '0;
      data_index  <= '0;
      sum_index   <= '0;
      hold_index  <= '0;
      data_word   <= '0;
      total       <= '0;
      hold_finish <= '0;
      hold_cut    <= 1'b0;
      sum_gates   <= '0;
      hold_gates  <= '0;
      sum_zero    <= 1'b0;
    end else begin
      // gate state of the next tick
      if (count_moved == 3'd0) reach <= reach_new;
      else if (shift) reach <= reach_next;
      else reach <= reach_stay;

      gate   <= open_q ? 4'hF : (in_step ? current_gates : 4'h0);
      synced <= in_step;
      skip   <= double && !flush_all;

      // window
      if (flush_all) begin
        window <= '0;
        count  <= '0;
      end else if (flush_next) begin
        for (int j = 0; j < SLOTS; j++) begin
          window[j] <= moved[j];
          if (moved[j].next) window[j].valid <= 1'b0;
        end
        count <= count_kept;
      end else begin
        window <= moved;
        if (emit) window[count_moved] <= emitted;
        count <= count_moved + 3'(emit);
      end

      // fetch state
      if (flush_all) begin
        fetch <= F_GAP;
      end else if (wrap_q) begin
        if (fetch == F_NEXT) fetch <= end_cycle ? F_GAP : F_CURRENT;
        else if (fetch == F_FULL) fetch <= F_GAP;
      end else if (flush_next) begin
        fetch <= F_GAP;
      end else if (end_cycle) begin
        fetch <= (fetch == F_NEXT) ? F_FULL : F_GAP;
      end else if (fetch == F_GAP && next_valid_q) begin
        fetch      <= F_NEXT;
        fetch_bank <= next_bank_q;
        fetch_time <= next_cycle_time_q;
      end

      // table reads, two cycles to data_word
      if (flush_pipe) begin
        issue_valid <= 1'b0;
        ram_valid   <= 1'b0;
        data_valid  <= 1'b0;
        sum_valid   <= 1'b0;
        hold_valid  <= 1'b0;
        total       <= '0;
        fetch_index <= '0;
        fetch_stop  <= 1'b0;
      end else begin
        issue_valid <= do_issue;
        ram_valid   <= issue_valid;
        data_valid  <= ram_valid;
        sum_valid   <= data_valid;
        if (do_issue) begin
          table_addr  <= {fetch_bank, fetch_index};
          issue_index <= fetch_index;
          fetch_index <= fetch_index + 8'd1;
          if (fetch_index == 8'd255) fetch_stop <= 1'b1;
        end
        if (data_valid) begin
          total     <= total + {5'd0, clamped};
          sum_gates <= data_word[31:28];
          sum_zero  <= interval == '0;
          sum_index <= data_index;
        end
        if (take) begin
          hold_valid  <= 1'b1;
          hold_cut    <= sum_cut;
          hold_finish <= total[31:0];
          hold_gates  <= sum_gates;
          hold_index  <= sum_index;
        end else if (emit) begin
          hold_valid <= 1'b0;
        end
      end
      ram_index  <= issue_index;
      data_index <= ram_index;
      data_word  <= table_data[31:0];
    end

  // LOOK-AHEAD
  // Taken every eight ticks from the window and gate of one tick, then turned
  // into tick counts one class per cycle.
  logic [31:0]       phase_d, cycle_time_d;
  logic              open_d;
  logic [3:0]        capture_open;
  logic [3:0][32:0]  capture_finish;         // {next, finish} of slots 0 to 3
  logic [3:0][1:0]   capture_slot;           // per class, the slot where its run ends
  logic [31:0]       capture_phase, capture_cycle_time;
  ticks_t            capture_ticks;
  logic              capture_far;
  logic [2:0]        lane;
  logic              lane_busy;
  logic              x_valid, y_valid;
  logic [1:0]        x_class, y_class;
  logic              x_next;
  logic [33:0]       x_difference;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]       y_remaining;          // bits 2:0 are below one tick
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase_d            <= '0;
      cycle_time_d       <= '0;
      open_d             <= 1'b1;
      capture_open       <= '0;
      capture_finish     <= '0;
      capture_slot       <= '0;
      capture_phase      <= '0;
      capture_cycle_time <= '0;
      capture_ticks      <= '0;
      capture_far        <= 1'b1;
      lane               <= '0;
      lane_busy          <= 1'b0;
      x_valid            <= 1'b0;
      y_valid            <= 1'b0;
      x_class            <= '0;
      y_class            <= '0;
      x_next             <= 1'b0;
      x_difference       <= '0;
      y_remaining        <= '0;
      look_open          <= 4'hF;
      look_close         <= '0;
      look_done          <= 1'b0;
    end else begin
      phase_d      <= phase_q;
      cycle_time_d <= cycle_time_q;
      open_d       <= open_q;
      look_done    <= 1'b0;

      if (look_start) begin
        // while skip is set, slot 0 is stale, so this snapshot reports every gate closed
        capture_open       <= skip ? 4'h0 : gate;
        capture_far        <= open_d;
        capture_phase      <= phase_d;
        capture_cycle_time <= cycle_time_d;
        capture_ticks      <= ticks;
        for (int j = 0; j < 4; j++) capture_finish[j] <= {window[j].next, window[j].finish};
        for (int c = 0; c < NCLASS; c++) begin
          if (!(window[1].valid && window[1].gates[c]))      capture_slot[c] <= 2'd0;
          else if (!(window[2].valid && window[2].gates[c])) capture_slot[c] <= 2'd1;
          else if (!(window[3].valid && window[3].gates[c])) capture_slot[c] <= 2'd2;
          else                                               capture_slot[c] <= 2'd3;
        end
        lane      <= '0;
        lane_busy <= 1'b1;
      end else if (lane_busy) begin
        lane <= lane + 3'd1;
        if (lane == 3'd3) lane_busy <= 1'b0;
      end

      x_valid      <= lane_busy;
      x_class      <= lane[1:0];
      x_next       <= capture_finish[capture_slot[lane[1:0]]][32];
      x_difference <= {2'b00, capture_finish[capture_slot[lane[1:0]]][31:0]} - {2'b00, capture_phase};

      y_valid     <= x_valid;
      y_class     <= x_class;
      y_remaining <= x_difference + (x_next ? {2'b00, capture_cycle_time} : 34'd0);

      if (y_valid) begin
        if (!capture_open[y_class] || y_remaining[33])
          look_close[y_class] <= capture_ticks;
        else if (capture_far)
          look_close[y_class] <= capture_ticks + FAR_TICKS;
        else
          look_close[y_class] <= capture_ticks + {2'd0, y_remaining[32:3]};
        if (y_class == 2'd3) begin
          look_open <= capture_open;
          look_done <= 1'b1;
        end
      end
    end

endmodule
