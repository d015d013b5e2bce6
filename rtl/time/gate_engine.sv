// Gate engines of all ports, their cycle tables and the cycle table register slave.
module gate_engine
  import tsn_pkg::*;
  import gate_pkg::*;
(
  input  logic                clk_tx,
  input  logic                rst_tx,
  input  logic                xrst_tx,
  input  logic                clk_core,
  input  logic                rst_core,
  input  logic                rst_core_hard, // arst only, released in clk_core
  input  logic                xrst_core,

  input  logic [31:0]         timer_phase,
  input  logic [1:0][31:0]    timer_phase_early_n,  // inverted copies for ports 0 to 3 and 4 to 7
  input  logic                timer_wrap,
  input  logic                timer_run,
  input  logic                timer_open_all,
  input  logic                timer_idle,
  input  logic                timer_resync,
  input  logic                timer_bank,
  input  logic [31:0]         timer_cycle_time,
  input  logic                timer_next_valid,
  input  logic                timer_next_bank,
  input  logic [31:0]         timer_next_cycle_time,
  input  logic                timer_swap_clear,
  input  ticks_t              ticks_tx,

  input  logic                core_bank,
  input  logic                core_swap_pending,
  input  logic [15:0]         ct_delay,      // clk_core, quasi-static

  output logic [7:0][3:0]     gate_tx,
  output logic [7:0][3:0]     gate_open,
  output ticks_t [7:0][3:0]   gate_close,
  output logic                err_table_dropped,

  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         reg_wdata,     // bits 31:28 fall outside both halves
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                reg_ack,
  output logic [31:0]         reg_rdata
);

  // CT_DELAY INTO CLK_TX
  // The register is double-synchronized and taken only after it has read the
  // same for four ticks, so a value caught during a change is never used. The
  // copy is reset by rst_tx alone because CT_DELAY survives a core reset.
  logic [15:0] delay_sync, delay_last;
  logic [1:0]  delay_same;
  logic [18:0] switch_ns;
  logic        switch_nonzero;
  logic        switch_past_end;             // in step with the list time it is sent with

  sync_bit #(.WIDTH(16)) u_ct_delay (.clk(clk_tx), .rst(rst_tx), .d(ct_delay), .q(delay_sync));

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      delay_last <= '0;
      delay_same <= '0;
      switch_ns  <= 19'(CT_DELAY_RESET * TICK_NS);
      switch_nonzero <= CT_DELAY_RESET != 0;
    end else begin
      delay_last <= delay_sync;
      if (delay_sync != delay_last) delay_same <= '0;
      else if (delay_same != 2'd3) delay_same <= delay_same + 2'd1;
      else begin
        switch_ns      <= {delay_sync, 3'b000};
        switch_nonzero <= delay_sync != '0;
      end
    end

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) switch_past_end <= 1'b0;
    else switch_past_end <= timer_next_cycle_time[31:19] == '0 && switch_ns >= timer_next_cycle_time[18:0];

  // SWITCH POINT REACHED
  // One compare per side of the die, from the phase copy of that side. The
  // flag is a data register like the timer copy it travels beside, so it
  // takes no reset. switch_ns has 19 bits, so the high phase bits only need
  // a zero test.
  logic [1:0] switch_early;

  for (genvar side = 0; side < 2; side++) begin : g_switch
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0] switch_sum;                 // only the carry is used
    /* verilator lint_on UNUSEDSIGNAL */

    assign switch_sum = {1'b0, timer_phase_early_n[side][18:0]} + {1'b0, switch_ns};

    always_ff @(posedge clk_tx)
      switch_early[side] <= !(&timer_phase_early_n[side][31:19]) || !switch_sum[19];
  end

  // HOST PORT SIGNALS
  logic [2:0]  port_sel;
  logic [7:0]  host_we;
  logic [8:0]  host_addr;
  logic [35:0] host_wdata;
  logic [7:0][35:0] host_rdata;

  // CYCLE TIME OF THE NEXT LIST
  // One multiplexer for all engines. A resync makes them read the list in force
  // again, in every other tick they wait for the next one.
  logic [31:0] list_time;

  assign list_time = timer_resync ? timer_cycle_time : timer_next_cycle_time;

`ifndef SYNTHESIS
  // The engines load the cycle time in force a tick after the resync.
  logic        resync_seen;
  logic [31:0] resync_time;

  always_ff @(posedge clk_tx) begin
    resync_seen <= timer_resync && !rst_tx;
    resync_time <= timer_cycle_time;
    if (resync_seen && !rst_tx)
      assert (resync_time == timer_cycle_time) else $error("gate_engine: cycle time changed after a resync");
  end
`endif

`ifndef SYNTHESIS
  // TIMER HISTORY
  timer_copy_t [7:0]      timer_seen;
  logic [7:0][4:0]        sweep_seen;
  timer_copy_t [1:0]      timer_history [16];
  int                     history_index, history_filled;
  int                     out_of_reset;      // ticks since rst_tx ended

  initial begin
    history_index  = 0;
    history_filled = 0;
    out_of_reset   = 0;
  end

  // A reset clears the flags of every stage at once, so a copy is compared
  // only once it holds no state from before the reset.
  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) out_of_reset <= 0;
    else if (out_of_reset < 16) out_of_reset <= out_of_reset + 1;

  always_ff @(posedge clk_tx) begin
    for (int side = 0; side < 2; side++)
      timer_history[history_index & 15][side] <= '{
        flags: '{wrap: timer_wrap, run: timer_run, open_all: timer_open_all, resync: timer_resync,
                 next_valid: timer_next_valid, swap_clear: timer_swap_clear},
        data:  '{phase_early_n: timer_phase_early_n[side], bank: timer_bank, next_bank: timer_next_bank,
                 list_time: list_time, switch_ns: switch_ns, switch_nonzero: switch_nonzero,
                 switch_past_end: switch_past_end}};
    history_index <= history_index + 1;
    if (history_filled < 16) history_filled <= history_filled + 1;
  end
`endif

  // ENGINES
  // Every engine follows its own copy of the timer, PHASE_PIPE_TICKS late, and
  // its view reaches the converter VIEW_PIPE_TICKS after the engine formed it.
  look_view_t [7:0] views;
  logic [4:0]       sweep;                   // {port, class} read in this tick
  logic [4:0]       sweep_ahead;             // sweep + 3, for the sites

  for (genvar p = 0; p < NPORTS; p++) begin : g_port
    timer_copy_t timer_now;

    assign timer_now = '{
      flags: '{wrap: timer_wrap, run: timer_run, open_all: timer_open_all, resync: timer_resync,
               next_valid: timer_next_valid, swap_clear: timer_swap_clear},
      data:  '{phase_early_n: timer_phase_early_n[p / 4], bank: timer_bank, next_bank: timer_next_bank,
               list_time: list_time, switch_ns: switch_ns, switch_nonzero: switch_nonzero,
               switch_past_end: switch_past_end}};

    engine_site #(.PORT(p)) u_site (
      .clk_tx(clk_tx), .rst_tx(rst_tx), .xrst_tx(xrst_tx), .clk_core(clk_core), .rst_core(rst_core),
      .timer(timer_now), .switch_early(switch_early[p / 4]), .sweep_ahead(sweep_ahead),
      .gate(gate_tx[p]), .view(views[p]),
      .host_select(port_sel == 3'(p)), .host_we(host_we[p]), .host_addr(host_addr),
      .host_wdata(host_wdata), .host_rdata(host_rdata[p])
`ifndef SYNTHESIS
      , .timer_seen(timer_seen[p]), .sweep_seen(sweep_seen[p])
`endif
    );

`ifndef SYNTHESIS
    // Each engine's copy must equal the timer's state of PHASE_PIPE_TICKS
    // before, taken here from a history of its own.
    always_ff @(posedge clk_tx)
      if (history_filled >= PHASE_PIPE_TICKS && out_of_reset >= PHASE_PIPE_TICKS)
        assert (timer_seen[p] == timer_history[(history_index - PHASE_PIPE_TICKS) & 15][p / 4])
          else $error("gate_engine: engine %0d follows a timer state that is not the one of %0d ticks before",
                      p, PHASE_PIPE_TICKS);
`endif
  end

`ifndef SYNTHESIS
  // SWEEP COPIES
  // A site released a tick after the converter is back in step three ticks after
  // the converter's release, so the check starts there.
  int sweep_running;                         // ticks since xrst_tx ended

  initial sweep_running = 0;

  always_ff @(posedge clk_tx or posedge xrst_tx)
    if (xrst_tx) sweep_running <= 0;
    else if (sweep_running < 3) sweep_running <= sweep_running + 1;

  always_ff @(posedge clk_tx)
    if (sweep_running >= 3)
      for (int p = 0; p < NPORTS; p++)
        assert (sweep_seen[p] == sweep + 5'd1)
          else $error("gate_engine: engine %0d reads by sweep %0d in the tick of converter sweep %0d",
                      p, sweep_seen[p], sweep);
`endif

  // LOOK-AHEAD CONVERTER
  // One converter serves every engine. It reads one class of one port per tick,
  // so each class is read every 32 ticks. Every engine registers its view two
  // ticks after the read and clears it unless it is read, so the views meet in
  // an OR rather than a multiplexer, and the result is registered once more. The
  // phase, cycle time and tick count are delayed to match, including the
  // engine's timer copy and the view's own registers.
  // Without a schedule an open class is reported closing 3,900 ticks ahead. The
  // host enables a schedule at least 32 us (4,000 ticks) before its base time, and
  // the fabric never needs more room than its 3,200-tick commitment horizon. An
  // engine flags the same report for a class open all cycle while no swap can
  // start within 32 us after the next cycle start.
  localparam ticks_t FAR_TICKS  = 32'd3900;
  localparam int     LOOK_LINE  = 4 + PHASE_PIPE_TICKS + VIEW_PIPE_TICKS;
  localparam int     SWEEP_LINE = 2 + VIEW_PIPE_TICKS;
  localparam int     ENGINE_LEAD = GATE_LEAD_TICKS + GATE_PIPE_TICKS;

  logic [LOOK_LINE-1:0][31:0] phase_line, cycle_time_line;
  logic [LOOK_LINE-1:0]       open_line, idle_line;
  logic [31:0]                phase_late, cycle_time_late;
  logic                       open_late, idle_late;
  ticks_t                     ticks_lead;

  // The engines' gates run ENGINE_LEAD ahead of ticks_tx, so close ticks are
  // counted from the tick that the captured phase describes.
  assign ticks_lead = ticks_tx + ticks_t'(ENGINE_LEAD - 2 - VIEW_PIPE_TICKS);

  // The converter's data registers take no reset. The first view is taken once
  // the delay lines hold values from after the reset (capture_valid).
  always_ff @(posedge clk_tx) begin
    phase_line      <= {phase_line[LOOK_LINE-2:0], timer_phase};
    cycle_time_line <= {cycle_time_line[LOOK_LINE-2:0], timer_cycle_time};
  end

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      open_line <= '1;
      idle_line <= '1;
    end else begin
      open_line <= {open_line[LOOK_LINE-2:0], timer_open_all};
      idle_line <= {idle_line[LOOK_LINE-2:0], timer_idle};
    end

  assign phase_late      = phase_line[LOOK_LINE-1];
  assign cycle_time_late = cycle_time_line[LOOK_LINE-1];
  assign open_late       = open_line[LOOK_LINE-1];
  assign idle_late       = idle_line[LOOK_LINE-1];

  typedef struct packed {
    logic   open;
    ticks_t close;
  } look_t;

  typedef struct packed {
    logic [2:0]      port;
    logic            high;                   // classes 3 and 2, else 1 and 0
    look_t [1:0]     lookahead;
  } look_entry_t;

  look_view_t       views_any;               // OR of the registered views
  logic [SWEEP_LINE-1:0][4:0] sweep_line;
  logic [4:0]       sweep_dd;                // sweep of the views now registered
  logic [4:0]       capture_sweep;
  logic             capture_valid;
  look_view_t       capture;
  logic [31:0]      capture_phase, capture_cycle_time;
  ticks_t           capture_ticks;
  logic             capture_far, capture_waiting;

  logic             x_valid, x_far, x_waiting, x_open;
  logic [4:0]       x_sweep;
  ticks_t           x_ticks;
  logic [33:0]      x_difference;
  logic [31:0]      x_offset;
  logic             y_valid, y_open;
  logic [4:0]       y_sweep;
  ticks_t           y_ticks;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]      x_remaining;             // bits 2:0 are below one tick
  /* verilator lint_on UNUSEDSIGNAL */
  look_t            y_result, first_result;

  logic             ring_write;
  look_entry_t      ring_in, ring_out;
  look_entry_t      look_ring [8];
  logic [3:0]       write_bin, write_gray, write_gray_core, write_gray_late, read_bin;

  assign sweep_dd = sweep_line[SWEEP_LINE-1];

  always_comb begin
    views_any = '0;
    for (int p = 0; p < NPORTS; p++) views_any = views_any | views[p];
  end

  // Without a schedule the remaining time means nothing. A disabled schedule gives
  // the far close, and one waiting for its start gives no room at all, because
  // its gates may change at the start. The room is registered, so the close is
  // one adder from registers in front of the snapshot ring.
  ticks_t x_room, y_room;                    // close - ticks, one adder for every case

  assign x_remaining = x_difference + {2'b00, x_offset};

  always_comb begin
    if (!x_open)                           x_room = '0;
    else if (x_far)                        x_room = FAR_TICKS;
    else if (x_waiting || x_remaining[33]) x_room = '0;
    else                                   x_room = {2'd0, x_remaining[32:3]};
  end

  assign y_result = '{open: y_open, close: y_ticks + y_room};

  always_ff @(posedge clk_tx or posedge xrst_tx)
    if (xrst_tx) begin
      sweep              <= '0;
      sweep_ahead        <= 5'd3;
      sweep_line         <= '0;
      capture_sweep      <= '0;
      capture_valid      <= 1'b0;
      capture_far        <= 1'b1;
      capture_waiting    <= 1'b0;
      x_valid            <= 1'b0;
      x_sweep            <= '0;
      x_far              <= 1'b0;
      x_waiting          <= 1'b0;
      x_open             <= 1'b0;
      y_valid            <= 1'b0;
      y_sweep            <= '0;
      y_open             <= 1'b0;
    end else begin
      sweep      <= sweep + 5'd1;
      sweep_ahead <= sweep + 5'd4;
      sweep_line <= {sweep_line[SWEEP_LINE-2:0], sweep};

      // take a view
      capture_valid      <= capture_valid || sweep == 5'(2 + LOOK_LINE);
      capture_sweep      <= sweep_dd;
      capture_far        <= idle_late;
      capture_waiting    <= open_late && !idle_late;

      // remaining run in ns
      x_valid      <= capture_valid;
      x_sweep      <= capture_sweep;
      x_far        <= capture_far || capture.long_run;
      x_waiting    <= capture_waiting;
      x_open       <= capture.open;

      y_valid     <= x_valid;
      y_sweep     <= x_sweep;
      y_open      <= x_open;
    end

  always_ff @(posedge clk_tx) begin
    capture            <= views_any;
    capture_phase      <= phase_late;
    capture_cycle_time <= cycle_time_late;
    capture_ticks      <= ticks_lead;
    x_ticks            <= capture_ticks;
    x_offset           <= capture.finish[32] ? capture_cycle_time : 32'd0;
    x_difference       <= {2'b00, capture.finish[31:0]} - {2'b00, capture_phase};
    y_ticks            <= x_ticks;
    y_room             <= x_room;
    if (y_valid && !y_sweep[0]) first_result <= y_result;
  end

  // GATE SNAPSHOT INTO CLK_CORE
  // Two classes of a port cross as one word of a ring in distributed RAM, every
  // two ticks. The core drains the ring faster than it fills, so the writer
  // needs no full flag. A view describes a tick ENGINE_LEAD ahead and must
  // not reach the core before that tick, or a gate about to open would be
  // reported open too early. The write pointer therefore takes a third flop in
  // clk_core, and it moves a tick after the word is written, because the second
  // class of the word is read a tick after the first.
  logic ring_written;

  assign ring_write = y_valid && y_sweep[0];
  assign ring_in    = '{port: y_sweep[4:2], high: y_sweep[1], lookahead: {y_result, first_result}};

  always_ff @(posedge clk_tx)
    if (ring_write) look_ring[write_bin[2:0]] <= ring_in;

  always_ff @(posedge clk_tx or posedge xrst_tx)
    if (xrst_tx) begin
      ring_written <= 1'b0;
      write_bin    <= '0;
      write_gray   <= '0;
    end else begin
      ring_written <= ring_write;
      if (ring_written) begin
        write_bin  <= write_bin + 4'd1;
        write_gray <= (write_bin + 4'd1) ^ ((write_bin + 4'd1) >> 1);
      end
    end

  sync_bit #(.WIDTH(4)) u_look_pointer (.clk(clk_core), .rst(xrst_core), .d(write_gray), .q(write_gray_core));

  always_ff @(posedge clk_core or posedge xrst_core)
    if (xrst_core) begin
      write_gray_late <= '0;
      read_bin        <= '0;
    end else begin
      write_gray_late <= write_gray_core;
      if ((read_bin ^ (read_bin >> 1)) != write_gray_late) read_bin <= read_bin + 4'd1;
    end

  assign ring_out = look_ring[read_bin[2:0]];

  always_ff @(posedge clk_core or posedge rst_core_hard)
    if (rst_core_hard) begin
      gate_open  <= '1;
      gate_close <= '0;
    end else if ((read_bin ^ (read_bin >> 1)) != write_gray_late) begin
      for (int c = 0; c < 2; c++) begin
        gate_open[ring_out.port][{ring_out.high, 1'(c)}]  <= ring_out.lookahead[c].open;
        gate_close[ring_out.port][{ring_out.high, 1'(c)}] <= ring_out.lookahead[c].close;
      end
    end

  // CYCLE TABLE SLAVE
  // Address bits 15:12 are the port, 8:1 the entry and 0 the half. Writes go
  // through a read of the whole word, since one entry holds both halves.
  typedef enum logic [2:0] {T_IDLE, T_READ, T_RAM, T_SITE, T_LATCH, T_MERGE, T_DONE} table_state_t;

  table_state_t table_state;
  logic         half_sel, write_sel;
  logic [27:0]  wdata_sel;
  logic [8:0]   slave_addr;
  logic [35:0]  slave_wdata;
  logic         slave_we;
  logic [35:0]  word, word_q;

  always_comb begin
    word = '0;
    for (int p = 0; p < NPORTS; p++) word = word | host_rdata[p];
  end

  // Each site registers its read word before it crosses the die, and the
  // combined word is registered again before the merge.
  always_ff @(posedge clk_core)
    word_q <= word;

  // access data, used only behind table_state and slave_we
  always_ff @(posedge clk_core) begin
    if (table_state == T_IDLE && reg_req) begin
      half_sel   <= reg_addr[0];
      wdata_sel  <= reg_wdata[27:0];
      slave_addr <= {~core_bank, reg_addr[8:1]};
    end
    if (table_state == T_MERGE)
      slave_wdata <= half_sel ? {wdata_sel[7:0], word_q[27:0]} : {word_q[35:28], wdata_sel[27:0]};
  end

  assign host_addr   = slave_addr;
  assign host_wdata  = slave_wdata;

  always_comb
    for (int p = 0; p < NPORTS; p++)
      host_we[p] = slave_we && port_sel == 3'(p);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      table_state       <= T_IDLE;
      port_sel          <= '0;
      write_sel         <= 1'b0;
      slave_we          <= 1'b0;
      reg_ack           <= 1'b0;
      reg_rdata         <= '0;
      err_table_dropped <= 1'b0;
    end else begin
      reg_ack           <= 1'b0;
      err_table_dropped <= 1'b0;
      slave_we          <= 1'b0;
      case (table_state)
        T_IDLE:
          if (reg_req) begin
            port_sel   <= reg_addr[14:12];
            write_sel  <= reg_we;
            if (reg_addr[15] || reg_addr[11:9] != '0) begin
              reg_rdata   <= '0;
              table_state <= T_DONE;
            end else if (reg_we && core_swap_pending) begin
              err_table_dropped <= 1'b1;
              table_state       <= T_DONE;
            end else begin
              table_state <= T_READ;
            end
          end
        T_READ:
          table_state <= T_RAM;
        T_RAM:
          table_state <= T_SITE;
        T_SITE:
          table_state <= T_LATCH;
        T_LATCH:
          table_state <= T_MERGE;
        // A write is acknowledged with its write enable. The site registers it
        // and the table takes it two cycles later, well before any request that
        // follows the acknowledge can reach a table.
        T_MERGE: begin
          reg_rdata   <= write_sel ? '0 : half_sel ? {24'd0, word_q[35:28]} : {4'd0, word_q[27:0]};
          slave_we    <= write_sel;
          reg_ack     <= 1'b1;
          table_state <= T_IDLE;
        end
        T_DONE: begin
          if (write_sel) reg_rdata <= '0;
          reg_ack     <= 1'b1;
          table_state <= T_IDLE;
        end
        default: table_state <= T_IDLE;
      endcase
    end

endmodule
