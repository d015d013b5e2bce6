// Gate engine of one port: walks the cycle table against the cycle phase.
module gate_port
  import tsn_pkg::*;
  import gate_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // cycle timer
  input  logic [31:0]  phase_early_n,        // one tick ahead of phase, inverted
  input  logic         wrap,
  input  logic         run,
  input  logic         open_all,
  input  logic         resync,
  input  logic         bank,                 // bank in force
  input  logic         next_valid,
  input  logic         next_bank,
  input  logic         swap_clear,           // no swap starts within 32 us after the next cycle start
  input  logic [31:0]  list_time,            // cycle time in force while resync, else of the next cycle
  input  logic [18:0]  switch_ns,            // CT_DELAY in ns, quasi-static
  input  logic         switch_nonzero,       // switch_ns != 0
  input  logic         switch_past_end,      // switch_ns >= next_cycle_time
  input  logic         switch_reached,       // phase_early_n shows the phase at or past switch_ns, registered

  // cycle table
  output logic [8:0]   table_addr,           // {bank, entry}, read at every edge
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  table_data,           // two cycles after table_addr, classes 7 to 4 unused
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]   gate,

  // shared look-ahead
  input  logic         look_take_next,       // this port is read in the next tick
  input  logic [1:0]   look_class_next,
  output look_view_t   view                  // two ticks after the read, zero unless taken
);

  localparam int MIN_INTERVAL_BITS = 6;      // 64 ns

  // TIMER COPY
  logic [31:0] phase_ahead_n, list_time_q;   // phase_ahead_n: phase_early_n a tick later
  logic        wrap_q, run_q, open_q, resync_q, next_valid_q, next_bank_q, swap_clear_q;
  logic        wrap_step;                    // copy of wrap_q for the stepping decision

  // Data registers that are loaded before they are used take no reset, which
  // keeps them off the reset net.
  always_ff @(posedge clk) begin
    phase_ahead_n <= phase_early_n;
    list_time_q   <= list_time;
  end

  // Each engine keeps its own copy of the timer flags. Merged into one, they
  // let synthesis share the logic behind them across engines, and the shared
  // cells then pull the engines together in placement.
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wrap_q       <= 1'b0;
      wrap_step    <= 1'b0;
      run_q        <= 1'b0;
      open_q       <= 1'b1;
      resync_q     <= 1'b0;
      next_valid_q <= 1'b0;
      next_bank_q  <= 1'b0;
      swap_clear_q <= 1'b0;
    end else begin
      wrap_q       <= wrap;
      wrap_step    <= wrap;
      run_q        <= run;
      open_q       <= open_all;
      resync_q     <= resync;
      next_valid_q <= next_valid;
      next_bank_q  <= next_bank;
      swap_clear_q <= swap_clear;
    end

  // WINDOW
  // Slot 0 is the entry in force, slots 1 to 3 feed the look-ahead, and the
  // rest keep the fetch ahead. The slots are a ring in distributed RAM, one copy
  // per read port. An entry belongs to the next cycle while its parity
  // differs from cycle_parity, which flips at every wrap.
  typedef struct packed {
    logic        valid;
    logic        next;
    logic        last;                       // holds until the cycle ends
    logic [3:0]  gates;
    logic [31:0] finish;                     // ns from its cycle start
  } segment_t;

  typedef struct packed {
    logic        parity;
    logic        last;
    logic [3:0]  gates;
    logic [31:0] finish;
  } stored_t;

  segment_t [3:0]       window;
  typedef struct packed {
    logic        parity;
    logic        last;
    logic        kept_whole;                 // last of a whole list, finish in the upper half
    logic [3:0]  gates;
  } flags_t;

  logic [31:0]          ring_1 [8];                            // finishes of slot 1
  logic [31:0]          front_finish;                          // finish of slot 0
  flags_t               ring_4 [8];
  logic [31:0]          look_ring [16];                        // finishes for the look-ahead
  logic [1:0][31:0]     slot_finish;
  flags_t               slot_4;
  stored_t              stored;
  logic [2:0]           tail;
  logic [4:0][2:0]      slot_addr;           // head + j, kept as registers to shorten the read
  logic [3:0]           front_next, front_last;  // front_next: of the next cycle
  logic [3:0]           front_whole;         // kept_whole of slots 0 to 3
  logic                 steady_commit;       // a whole list keeps its last segment
  logic [3:0][3:0]      front_gates;
  logic                 write_window;
  logic                 cycle_parity;
  logic [2:0]           count, count_moved, count_next, count_new;
  logic [2:0]           count_step;          // copy of count for the stepping decision
  logic [4:0]           filled;              // count > j
  logic [2:0]           filled_step;
  logic                 synced, skip;
  logic                 seeking;             // rejoining in mid-cycle after a resync
  logic                 seek_tail;           // a seek has ended, and no wrap passed in step since
  logic                 resume;              // a wrap after a seek starts the new cycle's list itself
  logic                 restart;             // a wrap meets the list of a seek unfinished
  logic                 rejoin;              // lost at a wrap while the new cycle's list is read
  logic                 reach;               // phase >= window[0].finish, found a tick ahead
  logic                 reach_stay, reach_next, reach_new;
  logic [31:0]          emitted_finish;

  logic       double, shift;
  logic       pass_run, pass_wrap, ok_run, ok_wrap;
  logic [3:0] current_gates, gates_run, gates_wrap;
  logic       current_ok, in_step, flush_all;
  logic       next_changed, flush_next;      // flush_next is registered
  logic       lost, flush_lost;              // out of step, flushed in the next tick
  logic       seek_start;                    // a resync, or a wrap that ends a seek

  // A wrap ends every entry of the old cycle; otherwise an entry ends when the
  // phase reaches its finish. When the cycle end cuts the entry after a short
  // one, both end at the wrap. The window then moves by one, the gates come
  // from slot 2, and skip drops the second entry in the next tick.
  // The window moves on shift, from count and wrap_q. The gates and the step
  // state follow the same decision taken from copies of both, so that neither
  // cone drives the other's loads.
  assign shift = skip || (filled[0] && !front_next[0] && (wrap_q || (!front_last[0] && reach)));

  // STEPPING DECISION
  // The outcome is formed for a wrap and for a running tick side by side, and
  // the wrap flag picks one at the end.
  assign filled_step = {count_step[2] | (count_step[1] & count_step[0]), count_step[2] | count_step[1],
                        |count_step};
  assign pass_run    = skip || (filled_step[0] && !front_next[0] && !front_last[0] && reach);
  assign pass_wrap   = skip || (filled_step[0] && !front_next[0]);
  assign double      = wrap_step && pass_wrap && filled_step[1] && !front_next[1];

  always_comb begin
    if (pass_run) begin
      gates_run = front_gates[1];
      ok_run    = filled_step[1] && !front_next[1];
    end else begin
      gates_run = front_gates[0];
      ok_run    = filled_step[0] && !front_next[0];
    end
    if (!pass_wrap) begin
      gates_wrap = front_gates[0];
      ok_wrap    = filled_step[0] && front_next[0];
    end else if (filled_step[1] && !front_next[1]) begin
      gates_wrap = front_gates[2];
      ok_wrap    = filled_step[2] && front_next[2];
    end else begin
      gates_wrap = front_gates[1];
      ok_wrap    = filled_step[1] && front_next[1];
    end
    current_gates = wrap_step ? gates_wrap : gates_run;
    current_ok    = wrap_step ? ok_wrap : ok_run;
  end

  // An engine that loses its place flushes a tick later, which keeps the
  // stepping decision off the fetch enables. It shows closed gates meanwhile.
  assign in_step   = run_q && !flush_lost && current_ok && (synced || wrap_step);
  assign lost      = run_q && !flush_lost && !current_ok && (synced || wrap_step);
  assign flush_all = resync_q || flush_lost;

  assign slot_finish[0] = front_finish;
  assign slot_finish[1] = ring_1[slot_addr[1]];
  assign slot_4         = ring_4[slot_addr[4]];
  assign tail    = 3'(small_sum({1'b0, slot_addr[0]}, {1'b0, count}, 1'b0));

  // Slots 0 to 3 keep their flags and gates in registers, because neither the
  // stepping decision nor the look-ahead address can afford a read of the ring.
  // The ring copy of the flags is read at slot 4 to refill slot 3. The stepping
  // decision uses the finishes of slots 0 and 1 only. Slot 0 keeps its finish in
  // a register refilled from the ring copy read at slot 1, and the look-ahead
  // reads the others from its own copy of the ring.
  always_comb
    for (int j = 0; j < 4; j++)
      window[j] = '{valid: filled[j], next: front_next[j], last: front_last[j],
                    gates: front_gates[j], finish: (j < 2) ? slot_finish[j % 2] : 32'd0};

  assign count_moved = 3'(small_sum({1'b0, count}, {1'b0, {3{shift}}}, 1'b0));
  assign filled      = {count[2] & (count[1] | count[0]), count[2], count[2] | (count[1] & count[0]),
                        count[2] | count[1], |count};

  // FETCH
  typedef enum logic [1:0] {F_GAP, F_CURRENT, F_NEXT, F_FULL} fetch_t;

  fetch_t      fetch;
  logic        fetch_bank, fetch_stop;
  logic        list_bank;                    // bank of the cycle being fetched
  logic [31:0] fetch_time;                   // cycle time of the list being read
  logic [31:0] limit;                        // cut of the list being read
  logic [31:0] limit_q;                      // limit a tick late, for the cut compare
  logic        bridge_old, bridge_new;       // first cycle after a swap, old or new table
  logic        bridge_end;                   // the switch point is at or past the cycle end
  logic        bridge_switch, discard, keep;
  logic        bridge_due;                   // the next list starts a bank change under a running schedule
  logic [7:0]  fetch_index, index_next;

  logic        issue_valid, ram_valid, data_valid, sum_valid, hold_valid;
  logic        issue_final, ram_final, data_final, sum_final;  // entry 255
  logic [3:0]  data_gates;            // classes 3 to 0
  logic [27:0] data_interval;         // clamped to the minimum unless zero
  logic        data_zero;             // the interval is zero
  logic [32:0] total;
  logic [31:0] hold_finish;             // below the cycle time unless hold_last
  logic        hold_early;              // ends at or before the bank change
  logic        hold_reached;            // phase >= hold_finish, found a tick ahead
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] stay_sum, next_sum, hold_sum;  // only the carry is used, clear while the phase is at or past the finish
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  sum_gates, hold_gates;
  logic        sum_end, sum_more;       // summed entry with a zero or a non-zero interval
  logic        hold_last;               // held entry ends its list
  logic [2:0]  outstanding;
  logic [3:0]  occupied;                // window and pipeline

  logic [27:0] interval, clamped;
  logic        interval_short, interval_zero;
  logic        sum_cut, emit, emit_last, end_cycle, take;
  logic [3:0]  emit_gates;
  logic        flush_pipe, fetching, do_issue, issue_ready;
  logic        room;                         // fewer than five in the tick before, less any issue
  logic        total_clear;                  // the flush of the tick before
  logic        emitted_next;
  logic        list_start;                   // the fetch starts the list of the next cycle

  // A late swap decision comes at least five ticks after a wrap, so its flush
  // can wait a tick, and the next cycle's segments emitted meanwhile are counted.
  assign next_changed = (fetch == F_NEXT || fetch == F_FULL) && next_valid_q && next_bank_q != list_bank;
  assign bridge_due  = synced && next_bank_q != list_bank && switch_nonzero;

  // A seek that ends a few ticks before the wrap, or meets it, leaves the fetch
  // too little time for the next cycle's first entry. The engine then seeks in
  // the new cycle's list without a flush, which keeps the bound of the seek. A
  // list not yet started is started at the wrap, and one still being read
  // starts again from entry 0 with the window emptied, unless a swap takes
  // effect there. restart depends on registers only, so the stepping decision
  // stays off the fetch enables.
  assign resume    = (seeking || seek_tail) && bank == list_bank;
  assign restart   = wrap_q && fetch == F_CURRENT && resume;
  assign rejoin    = wrap_step && (fetch == F_NEXT || ((fetch == F_GAP || fetch == F_CURRENT) && resume));

  // A seek that meets the cycle end, or that ended too close to it, starts
  // again from entry 0 of the new cycle. Without a swap at that start the list
  // and its cycle time stay the same. After a swap the engine rejoins a cycle
  // later.
  assign seek_start = flush_all && run_q && (resync_q || resume);
  assign outstanding = 3'(small_sum(small_sum({3'd0, issue_valid}, {3'd0, ram_valid}, data_valid),
                                    {3'd0, sum_valid}, hold_valid));
  assign occupied    = small_sum({1'b0, count}, {1'b0, outstanding}, 1'b0);
  assign fetching    = fetch == F_CURRENT || fetch == F_NEXT;
  assign list_start  = !flush_all && !wrap_q && !flush_next && !end_cycle && fetch == F_GAP && next_valid_q;

  assign interval = table_data[27:0];
  // Short intervals become the minimum, zero stays zero. The bits above the
  // minimum are zero in both cases, so they pass unchanged. The clamp is made
  // on the registered table word, so the running sum adds a register.
  assign interval_short = interval[27:MIN_INTERVAL_BITS] == '0;
  assign interval_zero  = interval_short && interval[MIN_INTERVAL_BITS-1:0] == '0;
  assign clamped = {interval[27:MIN_INTERVAL_BITS+1],
                    interval[MIN_INTERVAL_BITS] || (interval_short && !interval_zero),
                    interval_short ? MIN_INTERVAL_BITS'(0) : interval[MIN_INTERVAL_BITS-1:0]};
  // The old table of a bank change is cut at switch_ns unless that lies past the end.
  assign limit    = (bridge_old && !bridge_end) ? {13'd0, switch_ns} : fetch_time;
  // The limit changes only between lists, and the first entry of a list reaches
  // the sum stage at least four ticks later, so the compare takes it registered.
  assign sum_cut  = total >= {1'b0, limit_q};

  // An entry is passed on once the next one has been read, because a zero
  // interval there makes it the last entry of the cycle. A zero interval right
  // after a flush makes the summed entry itself the last one.
  // In the first cycle after a swap the old table is read up to the bank change
  // (bridge_old), and then the new one from its first entry (bridge_new), whose
  // entries that end before the change are discarded.
  assign emit_last  = hold_last || sum_end;
  assign emit       = emit_last || (hold_valid && sum_valid);
  assign take       = sum_more && !hold_last;
  assign emit_gates = hold_valid ? hold_gates : sum_gates;

  assign bridge_switch = emit_last && bridge_old && !bridge_end;
  assign end_cycle     = emit_last && !bridge_switch;
  assign discard       = ((bridge_new && hold_early) || (seeking && hold_reached)) && !emit_last;
  assign keep          = emit && !discard;

  assign emitted_finish = emit_last ? limit : hold_finish;
  assign emitted_next = fetch == F_NEXT && !wrap_q;
  assign stored       = '{parity: cycle_parity ^ wrap_q ^ emitted_next, last: end_cycle,
                          gates: emit_gates, finish: emitted_finish};

  // The compare for slot 0 is made a tick ahead on every entry that can be in
  // slot 0 next, which keeps the carry chain out of the stepping path.
  // The phase comes inverted, so phase >= finish is a sum without carry.
  assign stay_sum   = {1'b0, phase_ahead_n} + {1'b0, window[0].finish};
  assign next_sum   = {1'b0, phase_ahead_n} + {1'b0, window[1].finish};
  assign reach_stay = !stay_sum[32];
  assign reach_next = !next_sum[32];
  // A last entry ends only at the wrap, so the limit matters only where the old
  // table of a bank change ends at switch_ns, which is compared once for all ports.
  assign reach_new  = emit_last ? switch_reached : hold_reached;

  assign flush_pipe = flush_all || restart || (flush_next && fetch == F_NEXT) || emit_last;
  assign issue_ready = fetching && !fetch_stop && !flush_next && room;
  assign do_issue    = issue_ready && !flush_pipe;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int j = 0; j < 5; j++) slot_addr[j] <= 3'(j);
      front_next   <= '0;
      front_last   <= '0;
      front_whole  <= '0;
      front_gates  <= '0;
      count        <= '0;
      cycle_parity <= 1'b0;
      synced      <= 1'b0;
      flush_lost  <= 1'b0;
      seeking     <= 1'b0;
      seek_tail   <= 1'b0;
      skip        <= 1'b0;
      reach       <= 1'b0;
      gate        <= 4'hF;
      fetch       <= F_GAP;
      fetch_bank  <= 1'b0;
      list_bank   <= 1'b0;
      bridge_old  <= 1'b0;
      bridge_new  <= 1'b0;
      bridge_end  <= 1'b0;
      fetch_stop  <= 1'b0;
      issue_valid <= 1'b0;
      ram_valid   <= 1'b0;
      data_valid  <= 1'b0;
      sum_valid   <= 1'b0;
      hold_valid  <= 1'b0;
      issue_final <= 1'b0;
      ram_final   <= 1'b0;
      data_final  <= 1'b0;
      sum_final   <= 1'b0;
      hold_last   <= 1'b0;
      data_zero     <= 1'b0;
      hold_early  <= 1'b0;
      hold_reached <= 1'b0;
      total_clear <= 1'b0;
      room        <= 1'b1;
      sum_end     <= 1'b0;
      sum_more    <= 1'b0;
      flush_next  <= 1'b0;
    end else begin
      // Both compares for an emitted entry are made a tick ahead, so that they
      // stay off the window write enable and the reach flag. The limit is set
      // at least four ticks before the last entry of its list is emitted.
      // The hold compare takes the running start alone. An entry that stays in
      // the hold stage has nothing summed behind it, or only a zero interval
      // that ends the list, so the running start still equals its finish.
      hold_reached  <= !hold_sum[32];

      // gate state of the next tick
      // A slot that stays empty takes the emitted entry's values whether or not
      // it is kept, so no slot register waits for the emission decision.
      if (shift) reach <= filled[1] ? reach_next : reach_new;
      else reach <= filled[0] ? reach_stay : reach_new;

      // A seek holds the gates of the old place, which is at most a few ticks
      // out, rather than closing them under a frame on the wire.
      if (open_q)       gate <= 4'hF;
      else if (in_step) gate <= current_gates;
      else if (!seeking && !(lost && rejoin)) gate <= 4'h0;
      synced <= (in_step && !flush_all) || ((seeking || (lost && rejoin)) && write_window);
      flush_lost <= lost && !resync_q && !rejoin;

      if (flush_all) seeking <= seek_start;
      else if (write_window) seeking <= 1'b0;
      else if (lost && rejoin) seeking <= 1'b1;
      if (flush_all) seek_tail <= 1'b0;
      else if (seeking && write_window) seek_tail <= 1'b1;
      else if (in_step && wrap_step) seek_tail <= 1'b0;
      skip   <= double && !flush_all && !restart;

      // window
      // The entry that leaves is never of the next cycle, so a flush of the
      // next cycle keeps count_moved - count_next entries.
      for (int j = 0; j < 5; j++) slot_addr[j] <= 3'(small_sum({1'b0, slot_addr[j]}, 4'd0, shift));
      // The registers hold whether a slot belongs to the next cycle, so they
      // flip with cycle_parity at every wrap. The ring keeps the parity itself.
      for (int j = 0; j < 4; j++)
        if (shift ? !filled[j + 1] : !filled[j]) begin
          front_next[j]  <= emitted_next;
          front_last[j]  <= stored.last;
          front_whole[j] <= steady_commit;
          front_gates[j] <= stored.gates;
        end else if (shift) begin
          front_next[j]  <= ((j == 3) ? (slot_4.parity ^ cycle_parity) : front_next[(j + 1) % 4]) ^ wrap_q;
          front_last[j]  <= (j == 3) ? slot_4.last : front_last[(j + 1) % 4];
          front_whole[j] <= (j == 3) ? slot_4.kept_whole : front_whole[(j + 1) % 4];
          front_gates[j] <= (j == 3) ? slot_4.gates : front_gates[(j + 1) % 4];
        end else begin
          front_next[j]  <= front_next[j] ^ wrap_q;
        end
      if (wrap_q) cycle_parity <= ~cycle_parity;
      flush_next <= next_changed && !flush_next && !flush_all;
      count      <= count_new;

      // fetch state
      // A resync under a running schedule reads the current list again from
      // entry 0 and drops the entries that have already ended.
      if (seek_start) begin
        fetch      <= F_CURRENT;
        list_bank  <= bank;
      end else if (flush_all) begin
        fetch <= F_GAP;
      end else if (wrap_q) begin
        if (fetch == F_NEXT) fetch <= end_cycle ? F_GAP : F_CURRENT;
        else if (fetch == F_FULL) fetch <= F_GAP;
        else if (fetch == F_GAP && resume) fetch <= F_CURRENT;
      end else if (flush_next) begin
        fetch <= F_GAP;
      end else if (end_cycle) begin
        fetch <= (fetch == F_NEXT) ? F_FULL : F_GAP;
      end else if (fetch == F_GAP && next_valid_q) begin
        fetch      <= F_NEXT;
        list_bank  <= next_bank_q;
        // a bank change under a running schedule starts with the old table
        if (bridge_due) begin
          bridge_old   <= 1'b1;
          bridge_end   <= switch_past_end;
        end
      end

      // Nothing is read or emitted while the fetch waits in F_GAP, so the bank
      // and cycle time of the next list load there in every tick, which keeps
      // the transition out of their 33 enables.
      // list_time_q carries the cycle time in force in the tick of a resync, so
      // fetch_time takes it without a multiplexer of its own.
      if (seek_start || (wrap_q && fetch == F_GAP && resume)) fetch_bank <= bank;
      else if (fetch == F_GAP) fetch_bank <= bridge_due ? list_bank : next_bank_q;

      // bank change of the bridge, or the end of the list
      if (flush_all || flush_next || end_cycle) begin
        bridge_old <= 1'b0;
        bridge_new <= 1'b0;
      end else if (bridge_switch) begin
        bridge_old <= 1'b0;
        bridge_new <= 1'b1;
        fetch_bank <= list_bank;
      end

      // table reads, two cycles to data_word
      if (flush_pipe) begin
        issue_valid <= 1'b0;
        ram_valid   <= 1'b0;
        data_valid  <= 1'b0;
        sum_valid   <= 1'b0;
        hold_valid  <= 1'b0;
        hold_last   <= 1'b0;
        sum_end     <= 1'b0;
        sum_more    <= 1'b0;
        fetch_stop  <= 1'b0;
      end else begin
        issue_valid <= do_issue;
        ram_valid   <= issue_valid;
        data_valid  <= ram_valid;
        sum_valid   <= data_valid;
        if (do_issue && fetch_index == 8'd255) fetch_stop <= 1'b1;
        sum_end     <= data_valid && data_zero;
        sum_more    <= data_valid && !data_zero;
        if (take) begin
          hold_valid <= 1'b1;
          hold_last  <= sum_cut || sum_final;
        end else if (emit) begin
          hold_valid <= 1'b0;
          hold_last  <= 1'b0;
        end
      end

      // A flush clears only the valid flags, so the data stages load without it.
      // The running start is cleared a tick after the flush, before the first
      // entry of the new list can reach the sum stage.
      total_clear <= flush_pipe;
      if (issue_ready) issue_final <= fetch_index == 8'd255;
      // A seek drops what it reads, so it issues in every tick until it keeps
      // an entry. At most five reads are then in flight behind an empty window.
      room <= (seeking && !write_window) ||
              !(occupied[3] || (occupied[2] && (occupied[1] || (occupied[0] && do_issue))));
      if (data_valid) sum_final <= data_final;
      // Written as >= so that the compare is the carry alone. Yosys forms a <=
      // from the difference and its zero test, which costs a LUT per bit.
      if (take) hold_early <= total[32:19] == '0 && switch_ns >= total[18:0];
      ram_final  <= issue_final;
      data_final <= ram_final;
      data_zero     <= interval_zero;
    end

  // DATA REGISTERS
  // The finishes, times and gates below are read only where a count or valid
  // flag says they hold an entry, and total is cleared by every flush, so they
  // take no reset. The high bits of limit_q are written as a clear, which the
  // flip-flop's own reset takes, so no gate is shared with the emitted finish.
  always_ff @(posedge clk) begin
    limit_q[31:19] <= (bridge_old && !bridge_end) ? 13'd0 : fetch_time[31:19];
    limit_q[18:0]  <= (bridge_old && !bridge_end) ? switch_ns : fetch_time[18:0];
    if (shift) front_finish <= filled[1] ? slot_finish[1] : stored.finish;
    else if (!filled[0]) front_finish <= stored.finish;
    if ((resync_q && run_q) || fetch == F_GAP) fetch_time <= list_time_q;
    if (total_clear) total <= '0;
    else if (data_valid) total <= total + {5'd0, data_interval};
    if (data_valid) sum_gates <= data_gates;
    if (take) begin
      hold_finish <= total[31:0];
      hold_gates  <= sum_gates;
    end
    data_gates    <= table_data[31:28];
    data_interval <= clamped;
  end

  // The table address is fetch_bank and a copy of fetch_index, loaded on the
  // same terms. It stands in for an address register, which leaves a tick for
  // the register behind the block RAM output, and as a copy of its own it sits
  // at the block RAM while the original stays with the fetch logic.
  logic [7:0] table_index;

  // The increment is written as gates, because synthesis keeps adders of this
  // unit on the carry logic, and a chain of four CCU2C costs more than the LUTs.
  always_comb
    for (int i = 0; i < 8; i++) index_next[i] = fetch_index[i] ^ &(fetch_index | ~8'((1 << i) - 1));

  // The indexes and the next-cycle count take no reset. Every list starts
  // behind a flush, which clears them through the flop's own reset input, and
  // a flush also comes with every resync that starts a schedule.
  always_ff @(posedge clk) begin
    if (flush_pipe) fetch_index <= '0;
    else if (do_issue) fetch_index <= index_next;
    if (flush_all || flush_next) count_next <= '0;
    else count_next <= wrap_q ? 3'd0 : 3'(small_sum({1'b0, count_next}, 4'd0, keep && emitted_next));
  end

  (* keep *)
  always_ff @(posedge clk)
    if (flush_pipe) table_index <= '0;
    else if (do_issue) table_index <= index_next;

  assign table_addr = {fetch_bank, table_index};

  assign hold_sum = {1'b0, phase_early_n} + {1'b0, total[31:0]};

  assign write_window = !flush_all && !restart && !flush_next && emit && !discard;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) count_step <= '0;
    else count_step <= count_new;

  always_comb
    if (flush_all || restart) count_new = '0;
    else if (flush_next) count_new = wrap_q ? count_moved : 3'(small_sum({1'b0, count_moved}, {1'b1, ~count_next}, 1'b1));
    else                 count_new = 3'(small_sum({1'b0, count_moved}, 4'd0, keep));

  // The ring is written every tick. The word at the tail lies outside the
  // window unless the emitted entry is counted, so a write of anything else is
  // harmless, and the write enables of the 18 DPR16X4 stay off the emission
  // decision.
  // The look-ahead copy puts the last segment of a whole list in its upper
  // half, where the word stays as the cycle time of the steady list until the
  // next commit. Only a commit writes there, and always at the tail, so no
  // segment in the window loses its word.
  always_ff @(posedge clk) begin
    ring_1[tail] <= stored.finish;
    ring_4[tail] <= '{parity: stored.parity, last: stored.last, kept_whole: steady_commit, gates: stored.gates};
    look_ring[{steady_commit, tail}] <= stored.finish;
  end

  // WHOLE-CYCLE RUNS
  // A list read whole from entry 0, outside a bank change, leaves the classes
  // that are open in every one of its segments. Its bank stays in force, and
  // its table unwritten, for as long as every later list comes from the same
  // bank without a bank change, so the result holds until then.
  logic       list_whole;                    // the list being read has lost no entry
  logic [3:0] list_open;                     // open in every segment kept so far
  logic       steady_valid, steady_bank;
  logic [3:0] steady_open;
  logic [2:0] steady_addr;                   // its cycle time is look_ring[{1, steady_addr}]
  logic       bank_before;                   // bank in force a tick ago
  logic       next_plain, next_tag_bank;     // list of the next cycle
  logic       current_plain, current_bank;   // list of the cycle in force

  assign steady_commit = write_window && end_cycle && list_whole;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      list_whole    <= 1'b0;
      list_open     <= '0;
      steady_valid  <= 1'b0;
      steady_bank   <= 1'b0;
      steady_open   <= '0;
      bank_before   <= 1'b0;
      next_plain    <= 1'b0;
      next_tag_bank <= 1'b0;
      current_plain <= 1'b0;
      current_bank  <= 1'b0;
    end else begin
      bank_before  <= bank;

      if (list_start) begin
        list_whole <= !bridge_due;
        list_open  <= '1;
      end else if (flush_all || flush_next) begin
        list_whole <= 1'b0;
      end else if (write_window) begin
        list_open  <= list_open & stored.gates;
      end

      if (steady_commit) begin
        steady_bank  <= list_bank;
        steady_open  <= list_open & stored.gates;
      end
      if (bank != bank_before)
        steady_valid <= (steady_commit || steady_valid) && (steady_commit ? list_bank : steady_bank) == bank;
      else if (steady_commit)
        steady_valid <= 1'b1;
      else if ((list_start && (bridge_due || next_bank_q != steady_bank)) || (seek_start && bank != steady_bank))
        steady_valid <= 1'b0;

      // tags follow slot 0 across the wrap
      if (seek_start) begin
        current_plain <= 1'b1;
        current_bank  <= bank;
      end else if (flush_all) begin
        current_plain <= 1'b0;
      end else if (wrap_q) begin
        current_plain <= next_plain;
        current_bank  <= next_tag_bank;
      end
      if (list_start) begin
        next_plain    <= !bridge_due;
        next_tag_bank <= next_bank_q;
      end else if (wrap_q || flush_all || flush_next) begin
        next_plain    <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (steady_commit) steady_addr <= tail;

  // LOOK-AHEAD VIEW
  // The run of a class ends at the last slot, counting from 0, whose gate is
  // open with all slots before it, and no further than the slots fetched. While
  // skip is set, slot 0 is stale, so the view shows every gate closed.
  // The slot, its ring address and its next-cycle flag are registered in the
  // tick of the read, and its finish is read a tick later. The ring is written
  // only beyond the slots in use, so the word stays in place.
  logic [1:0] end_slot, look_class;
  logic [2:0] look_addr;                     // ring address of the end slot
  logic       look_upper;                    // the end slot's word is in the upper half
  logic [3:0] look_read;
  logic       look_next;                     // next-cycle flag of the end slot
  logic       look_take, look_taken, look_open;
  logic       look_whole;                    // the class is open for the rest of the cycle
  logic       look_extend, look_beyond;      // report the end of this cycle or of the next
  logic       look_far;                      // report the class open beyond the fabric's horizon
  logic       next_steady;                   // the next cycle keeps the steady bank

  always_comb
    if (!(window[1].valid && window[1].gates[look_class]))      end_slot = 2'd0;
    else if (!(window[2].valid && window[2].gates[look_class])) end_slot = 2'd1;
    else if (!(window[3].valid && window[3].gates[look_class])) end_slot = 2'd2;
    else                                                        end_slot = 2'd3;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      look_take  <= 1'b0;
      look_class <= '0;
      look_taken <= 1'b0;
    end else begin
      look_take  <= look_take_next;
      look_class <= look_class_next;
      look_taken <= look_take;
    end

  // A class open in every segment of the list in force stays open for as long
  // as the bank does. While no swap can start within 32 us after the next cycle
  // start it is flagged far, which the converter turns into 3,900 ticks of room.
  // Otherwise it is open to the end of the cycle, and to the end of the next
  // one when that cycle keeps the bank. The end of this cycle is reported only
  // where it lies beyond the window's own answer. A commit from another bank in
  // between may change the steady cycle time, so that view falls back to the window.
  assign look_whole = steady_valid && steady_open[look_class] && current_plain && current_bank == steady_bank;
  assign next_steady = next_valid_q && next_bank_q == steady_bank;

  always_ff @(posedge clk) begin
    look_addr   <= 3'(small_sum({1'b0, slot_addr[0]}, {2'b00, end_slot}, 1'b0));
    look_next   <= front_next[end_slot];
    // An empty window shows the word written at the tail in this tick, and
    // steady_commit picks the half of that write.
    look_upper  <= filled[0] ? front_whole[end_slot] : steady_commit;
    look_open   <= gate[look_class] && !skip && !seeking;
    look_beyond <= next_steady;
    look_far    <= look_whole && swap_clear_q && run_q;
    look_extend <= look_whole && (swap_clear_q || next_steady || !front_next[end_slot]) &&
                   !(steady_commit && list_bank != steady_bank);
    if (!look_taken) view <= '0;
    else view <= '{open: look_open, long_run: look_extend && look_far,
                   finish: {look_extend ? look_beyond : look_next, look_ring[look_read]}};
  end

  assign look_read = look_extend ? {1'b1, steady_addr} : {look_upper, look_addr};

`ifndef SYNTHESIS
  // SEEK BOUND
  // A seek keeps the entry in force at most 6 + 255 ticks after its flush, or
  // 8 ticks after a wrap that restarts it, and the gate follows a tick later.
  // An engine that loses its place at the wrap after its seek has ended is
  // held to the same bound, counted from the resync. Only a swap at that wrap
  // lets it wait for the following cycle start.
  localparam int SEEK_LIMIT_TICKS = 269;     // from the tick after resync_q to in_step
  int seek_ticks;
  bit seek_open;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seek_open  <= 1'b0;
      seek_ticks <= 0;
    end else if (resync_q && run_q) begin
      seek_open  <= 1'b1;
      seek_ticks <= 0;
    end else begin
      if (seek_ticks <= SEEK_LIMIT_TICKS) seek_ticks <= seek_ticks + 1;
      if (seek_open) begin
        assert (seek_ticks <= SEEK_LIMIT_TICKS)
          else $error("gate_port: seek still open %0d ticks after its resync", seek_ticks);
        if ((in_step && !seeking) || !run_q || (flush_all && !seek_start && bank != list_bank)) seek_open <= 1'b0;
      end else if (seek_tail && lost && (rejoin || bank == list_bank)) begin
        seek_open <= 1'b1;
      end
    end
`endif

endmodule
