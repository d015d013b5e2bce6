// Time base: PTP clock, tick count, cycle timer, PPS, SFD capture and the core copy of time.
module time_base
  import tsn_pkg::*;
#(
  parameter int RX_LATENCY_TICKS = 5,        // SFD at the receive pins to the capture register
  parameter int CORE_COMP_TICKS  = 6         // snapshot payload to core_now reload
) (
  input  logic              clk_tx,
  input  logic              rst_tx,
  input  logic              rst_tx_hard,     // arst only, released in clk_tx
  input  logic              xrst_tx,         // crossing reset, clk_tx side
  input  logic              clk_core,
  input  logic              rst_core,
  input  logic              rst_core_hard,   // arst only, released in clk_core
  input  logic              xrst_core,       // crossing reset, clk_core side

  input  logic [7:0]        sfd_toggle,
  input  logic [7:0][3:0]   sfd_tag,
  output logic [7:0]        ts_valid,
  output ts_rec_t [7:0]     ts_rec,
  input  logic [7:0]        ts_pop,

  output ticks_t            ticks_tx,
  output ticks_t            core_now,
  output logic              core_bank,
  output logic              core_swap_pending,
  output logic              holdover,
  output logic              irq_pps_in,
  output logic              irq_swap_done,
  output logic              err_swap_refused,
  output logic              err_cycle_time_dropped,
  output logic              pps_out,
  input  logic              pps_in,
  output logic [31:0]       ptp_ns_tx,            // official PTP ns of the instant of ticks_tx

  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  // cycle timer to the gate engine, clk_tx
  output logic [31:0]       timer_phase,
  output logic [1:0][31:0]  timer_phase_early_n,  // inverted copies for ports 0 to 3 and 4 to 7
  output logic              timer_wrap,
  output logic              timer_run,
  output logic              timer_open_all,
  output logic              timer_idle,
  output logic              timer_resync,
  output logic              timer_bank,
  output logic [31:0]       timer_cycle_time,
  output logic              timer_next_valid,
  output logic              timer_next_bank,
  output logic [31:0]       timer_next_cycle_time,
  output logic              timer_swap_clear
);

  // Everything a timestamp, a capture or the core sees is the cycle timer's state
  // delayed by OFFICIAL_LAG ticks: GATE_LAG for the phase to reach a gate engine
  // and become a gate, and the lead of gate_tx, which runs GATE_LEAD_TICKS ahead
  // at the transmit MAC after GATE_PIPE_TICKS registers.
  localparam int GATE_LAG    = 2 + PHASE_PIPE_TICKS;
  localparam int OFFICIAL_LAG = GATE_LAG + GATE_PIPE_TICKS + GATE_LEAD_TICKS;
  localparam int PIN_LAG     = OFFICIAL_LAG + RX_LATENCY_TICKS;
  localparam int FILL_DONE   = PIN_LAG > 17 ? PIN_LAG : 17;

  // REGISTER ADDRESSES
  localparam logic [4:0] A_TIME_CAPTURE = 5'h00;
  localparam logic [4:0] A_TIME_NS_LO   = 5'h01;
  localparam logic [4:0] A_TIME_NS_HI   = 5'h02;
  localparam logic [4:0] A_TIME_FRAC    = 5'h03;
  localparam logic [4:0] A_TIME_TICKS   = 5'h04;
  localparam logic [4:0] A_INCR_NS      = 5'h05;
  localparam logic [4:0] A_INCR_FRAC    = 5'h06;
  localparam logic [4:0] A_STEP_LO      = 5'h07;
  localparam logic [4:0] A_STEP_HI      = 5'h08;
  localparam logic [4:0] A_STEP_GO      = 5'h09;
  localparam logic [4:0] A_SET_LO       = 5'h0A;
  localparam logic [4:0] A_SET_HI       = 5'h0B;
  localparam logic [4:0] A_SET_GO       = 5'h0C;
  localparam logic [4:0] A_SCHED_CTRL   = 5'h10;
  localparam logic [4:0] A_BASE_LO      = 5'h11;
  localparam logic [4:0] A_BASE_HI      = 5'h12;
  localparam logic [4:0] A_CYCLE_TIME   = 5'h13;
  localparam logic [4:0] A_CYCLE_ACTIVE = 5'h14;
  localparam logic [4:0] A_SWAP_LO      = 5'h15;
  localparam logic [4:0] A_SWAP_HI      = 5'h16;
  localparam logic [4:0] A_SWAP_CTRL    = 5'h17;
  localparam logic [4:0] A_CYCLE_COUNT  = 5'h18;
  localparam logic [4:0] A_HOLDOVER     = 5'h19;
  localparam logic [4:0] A_PPS_IN_LO    = 5'h1A;
  localparam logic [4:0] A_PPS_IN_HI    = 5'h1B;

  // TICK COUNT
  ticks_t ticks_lagged;                      // ticks_tx - RX_LATENCY_TICKS

  always_ff @(posedge clk_tx or posedge rst_tx_hard)
    if (rst_tx_hard) begin
      ticks_tx     <= '0;
      ticks_lagged <= -ticks_t'(RX_LATENCY_TICKS);
    end else begin
      ticks_tx     <= ticks_tx + 1'b1;
      ticks_lagged <= ticks_lagged + 1'b1;
    end

  // REGISTER FILE, CLK_TX SIDE
  logic        request_valid;
  logic [37:0] request_data;
  logic        request_we;
  logic [4:0]  request_addr;
  logic [31:0] request_wdata;
  logic        reply_pending, reply_busy;
  logic [31:0] reply_data;

  assign {request_we, request_addr, request_wdata} = request_data;

  logic [7:0]  incr_ns;
  logic [31:0] incr_frac;
  logic        incr_frac_write;              // INCR_FRAC lands at the next edge
  logic [63:0] step_value, set_value, base_time, swap_time;
  logic        step_go, set_go, sched_enable, swap_request, cycle_time_write;
  logic        sched_enable_next;            // sched_enable after the next edge
  logic [15:0] holdover_interval;
  logic [63:0] capture_ns, pps_in_ns;
  logic [31:0] capture_frac;
  ticks_t      capture_ticks;
  logic        capture_go;
  logic        wrote_rate;
  logic        jump_is_step;                 // the last jump requested was a step

  // PTP CLOCK
  logic [63:0] ns;
  logic [31:0] frac;
  logic [8:0]  ns_inc, ns_inc_next, ns_inc_later;
  logic        ns_jump, ns_jump_next;

  ptp_clock u_clock (
    .clk(clk_tx), .rst(rst_tx),
    .incr_ns(incr_ns), .incr_frac(incr_frac),
    .incr_frac_write(incr_frac_write), .incr_frac_value(request_wdata),
    .step_go(step_go), .step_ns(step_value),
    .set_go(set_go), .set_ns(set_value),
    .ns(ns), .frac(frac), .ns_inc(ns_inc), .ns_jump(ns_jump), .ns_jump_next(ns_jump_next),
    .ns_inc_next(ns_inc_next), .ns_inc_later(ns_inc_later)
  );

  // CYCLE TIMER
  logic        bank, swap_pending, swap_done_flag, swap_refused_flag;
  logic        swap_done, swap_refused, shadow_dropped;
  logic [31:0] shadow_cycle_time, cycle;

  cycle_timer u_timer (
    .clk(clk_tx), .rst(rst_tx), .rst_keep(rst_tx_hard),
    .ns(ns), .ns_inc(ns_inc), .ns_inc_next(ns_inc_next), .ns_inc_later(ns_inc_later),
    .ns_jump(ns_jump), .ns_jump_next(ns_jump_next), .jump_is_step(jump_is_step), .step_ns(step_value),
    .enable(sched_enable), .enable_next(sched_enable_next), .base(base_time),
    .cycle_time_write(cycle_time_write), .cycle_time_value(request_wdata),
    .swap_request(swap_request), .swap_time(swap_time),
    .phase(timer_phase), .phase_early_n(timer_phase_early_n), .wrap(timer_wrap), .run(timer_run), .open_all(timer_open_all), .idle(timer_idle),
    .resync(timer_resync), .bank(bank), .cycle_time(timer_cycle_time),
    .shadow_cycle_time(shadow_cycle_time),
    .next_valid(timer_next_valid), .next_bank(timer_next_bank),
    .next_cycle_time(timer_next_cycle_time), .swap_clear(timer_swap_clear), .cycle(cycle),
    .swap_pending(swap_pending), .swap_done_flag(swap_done_flag),
    .swap_refused_flag(swap_refused_flag), .swap_done(swap_done),
    .swap_refused(swap_refused), .shadow_dropped(shadow_dropped)
  );

  assign timer_bank = bank;

  // PPS OUTPUT
  logic pps_pulse;

  pps_generator u_pps (
    .clk(clk_tx), .rst(rst_tx), .ns(ns), .ns_inc(ns_inc), .ns_inc_next(ns_inc_next),
    .ns_inc_later(ns_inc_later), .ns_jump(ns_jump), .pulse(pps_pulse)
  );

  // OFFICIAL TIME
  // The cycle timer's outputs trail the PTP clock by one register.
  logic [63:0] ns_aligned;
  logic [31:0] frac_aligned;
  logic        pps_aligned;

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      ns_aligned   <= '0;
      frac_aligned <= '0;
      pps_aligned  <= 1'b0;
    end else begin
      ns_aligned   <= ns;
      frac_aligned <= frac;
      pps_aligned  <= pps_pulse;
    end

  // The delay line is a 16-word distributed RAM read one tick ahead of the
  // output register, so the lag must lie between 2 and 17 ticks.
  typedef struct packed {
    logic        swap_done;
    logic        pps;
    logic        pending;
    logic        bank;
    logic [31:0] frac;
    logic [63:0] ns;
  } official_t;

  typedef struct packed {
    logic        sched_on;
    logic        bank;
    logic [15:0] cycle;
    logic [31:0] phase;
    logic [31:0] ptp_ns;
  } moment_t;

  official_t   official_now, official;
  moment_t     moment_now;
  logic [3:0]  delay_addr;
  logic [4:0]  delay_fill;                   // the delay line and the log hold only fresh state once it reaches FILL_DONE
  logic        log_unfilled;                 // delay_fill is below PIN_LAG, as a register for the eight FIFOs
  logic [63:0] official_ns;
  logic [31:0] official_frac;
  logic        official_bank, official_pending;
  logic [63:0] official_ns_d;

  official_t official_line [16];

  assign official_now = '{swap_done: swap_done, pps: pps_aligned, pending: swap_pending, bank: bank,
                          frac: frac_aligned, ns: ns_aligned};
  assign moment_now   = '{sched_on: timer_run, bank: bank, cycle: cycle[15:0],
                          phase: timer_run ? timer_phase : 32'd0, ptp_ns: ns_aligned[31:0]};

  always_ff @(posedge clk_tx)
    official_line[delay_addr] <= official_now;

`ifndef SYNTHESIS
  always_ff @(posedge clk_tx)
    if (!rst_tx) assert (log_unfilled == (delay_fill < 5'(PIN_LAG))) else $error("time_base: log_unfilled");
`endif

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      delay_addr    <= '0;
      delay_fill    <= '0;
      log_unfilled  <= 1'b1;
    end else begin
      delay_addr <= delay_addr + 4'd1;
      if (delay_fill != 5'(FILL_DONE)) delay_fill <= delay_fill + 5'd1;
      log_unfilled <= delay_fill < 5'(PIN_LAG - 1);
    end

  // delay_fill holds the output at zero through rst_tx, so it needs no reset of its own
  always_ff @(posedge clk_tx) begin
    official      <= (delay_fill >= 5'(OFFICIAL_LAG)) ? official_line[delay_addr - 4'(OFFICIAL_LAG - 1)] : '0;
    official_ns_d <= official_ns;
  end

  // The zero that the output holds while the line fills must not reach the
  // core as the bank in force, so no snapshot is launched until official_fresh.
  logic official_fresh;                      // official holds state from after rst_tx

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) official_fresh <= 1'b0;
    else official_fresh <= delay_fill >= 5'(OFFICIAL_LAG);

  assign official_ns      = official.ns;
  assign official_frac    = official.frac;
  assign official_bank    = official.bank;
  assign official_pending = official.pending;
  assign pps_out          = official.pps;
  assign ptp_ns_tx        = official_ns[31:0];

  // HOLDOVER
  logic [15:0] holdover_prescale, holdover_units;
  logic        holdover_tx;
  logic        prescale_full;                // holdover_prescale is all ones

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      holdover_prescale <= '0;
      holdover_units    <= '0;
      prescale_full     <= 1'b0;
      holdover_tx       <= 1'b0;
    end else begin
      if (wrote_rate) begin
        holdover_prescale <= '0;
        holdover_units    <= '0;
        prescale_full     <= 1'b0;
      end else begin
        holdover_prescale <= holdover_prescale + 1'b1;
        prescale_full     <= holdover_prescale == 16'hFFFE;
        if (prescale_full && holdover_units != '1) holdover_units <= holdover_units + 1'b1;
      end
      holdover_tx <= holdover_units >= holdover_interval;
    end

  // PPS INPUT
  logic       pps_in_tx, pps_in_last, pps_in_seen, pps_in_rise;
  logic [1:0] pps_in_settle;                 // ticks since rst_tx, saturates at 3

  sync_bit u_pps_in (.clk(clk_tx), .rst(rst_tx), .d(pps_in), .q(pps_in_tx));

  // The synchronizer and pps_in_last come out of rst_tx at 0, so a level held
  // high through the reset would read as a rise. No edge is taken until both
  // hold samples from after the release, and the level then is the start state.
  assign pps_in_rise = pps_in_settle == 2'd3 && pps_in_tx && !pps_in_last;

  // The edge is placed at the tick of the first synchronizer flop, one tick
  // before the tick at which it is seen here.
  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      pps_in_settle <= '0;
      pps_in_last   <= 1'b0;
      pps_in_seen   <= 1'b0;
      pps_in_ns     <= '0;
    end else begin
      if (pps_in_settle != 2'd3) pps_in_settle <= pps_in_settle + 2'd1;
      pps_in_last <= pps_in_tx;
      pps_in_seen <= pps_in_rise;
      if (pps_in_rise) pps_in_ns <= official_ns_d;
    end

  // REGISTER ACCESS
  logic [31:0] read_value;
  logic do_write;
  assign do_write          = request_valid && request_we;
  assign incr_frac_write   = do_write && request_addr == A_INCR_FRAC;

  // The nine full-width words that only the host writes (INCR_FRAC, STEP, SET,
  // BASE, SWAP) are read back from a copy in distributed RAM, which takes them
  // out of the read multiplexer. A word reads zero, its reset value, until it is
  // written after the reset of its register. Address bits 4, 2, 1 and 0 tell
  // the nine apart.
  logic        copy_hit, copy_write;
  logic [3:0]  copy_index;
  logic [4:0]  copy_written_tx;              // INCR_FRAC, STEP and SET, in the order below
  logic [3:0]  copy_written_hard;            // BASE and SWAP
  logic [8:0]  copy_word;                    // request_addr as a one-hot word select
  logic [31:0] copy_ram [16];
  logic [31:0] copy_value;

  assign copy_word  = {request_addr == A_SWAP_HI, request_addr == A_SWAP_LO, request_addr == A_BASE_HI,
                       request_addr == A_BASE_LO, request_addr == A_SET_HI, request_addr == A_SET_LO,
                       request_addr == A_STEP_HI, request_addr == A_STEP_LO, request_addr == A_INCR_FRAC};
  assign copy_hit   = |(copy_word & {copy_written_hard, copy_written_tx});
  assign copy_index = {request_addr[4], request_addr[2:0]};
  assign copy_write = do_write && |copy_word;
  assign copy_value = copy_hit ? copy_ram[copy_index] : 32'd0;

  always_ff @(posedge clk_tx)
    if (copy_write) copy_ram[copy_index] <= request_wdata;

  // INCR_FRAC, STEP and SET are reset by rst_tx, BASE and SWAP by arst only.
  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) copy_written_tx <= '0;
    else if (do_write) copy_written_tx <= copy_written_tx | copy_word[4:0];

  always_ff @(posedge clk_tx or posedge rst_tx_hard)
    if (rst_tx_hard) copy_written_hard <= '0;
    else if (do_write) copy_written_hard <= copy_written_hard | copy_word[8:5];

  always_comb
    case (request_addr)
      A_TIME_NS_LO:   read_value = capture_ns[31:0];
      A_TIME_NS_HI:   read_value = capture_ns[63:32];
      A_TIME_FRAC:    read_value = capture_frac;
      A_TIME_TICKS:   read_value = capture_ticks;
      A_INCR_NS:      read_value = {24'd0, incr_ns};
      A_SCHED_CTRL:   read_value = {31'd0, sched_enable};
      A_CYCLE_TIME:   read_value = shadow_cycle_time;
      A_CYCLE_ACTIVE: read_value = timer_cycle_time;
      A_SWAP_CTRL:    read_value = {23'd0, bank, 5'd0, swap_refused_flag, swap_done_flag, swap_pending};
      A_CYCLE_COUNT:  read_value = cycle;
      A_HOLDOVER:     read_value = {16'd0, holdover_interval};
      A_PPS_IN_LO:    read_value = pps_in_ns[31:0];
      A_PPS_IN_HI:    read_value = pps_in_ns[63:32];
      default:        read_value = copy_value;
    endcase

  assign sched_enable_next = (do_write && request_addr == A_SCHED_CTRL) ? request_wdata[0] : sched_enable;

  // Rate, step and set, the schedule control and the captures are reset by rst_tx.
  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      incr_ns          <= 8'd8;
      incr_frac        <= '0;
      step_value       <= '0;
      set_value        <= '0;
      step_go          <= 1'b0;
      set_go           <= 1'b0;
      sched_enable     <= 1'b0;
      swap_request     <= 1'b0;
      cycle_time_write <= 1'b0;
      capture_go       <= 1'b0;
      capture_ns       <= '0;
      capture_frac     <= '0;
      capture_ticks    <= '0;
      wrote_rate       <= 1'b0;
      jump_is_step     <= 1'b0;
      reply_pending    <= 1'b0;
    end else begin
      step_go          <= do_write && request_addr == A_STEP_GO && request_wdata[0];
      set_go           <= do_write && request_addr == A_SET_GO && request_wdata[0];
      swap_request     <= do_write && request_addr == A_SWAP_CTRL && request_wdata[0];
      cycle_time_write <= do_write && request_addr == A_CYCLE_TIME;
      capture_go       <= do_write && request_addr == A_TIME_CAPTURE && request_wdata[0];
      wrote_rate       <= do_write && (request_addr == A_INCR_NS || request_addr == A_INCR_FRAC ||
                                       (request_addr == A_STEP_GO && request_wdata[0]) ||
                                       (request_addr == A_SET_GO && request_wdata[0]));
      if (do_write)
        case (request_addr)
          A_INCR_NS:    incr_ns      <= request_wdata[7:0];
          A_INCR_FRAC:  incr_frac    <= request_wdata;
          A_STEP_LO:    step_value[31:0]  <= request_wdata;
          A_STEP_HI:    step_value[63:32] <= request_wdata;
          A_SET_LO:     set_value[31:0]   <= request_wdata;
          A_SET_HI:     set_value[63:32]  <= request_wdata;
          A_SCHED_CTRL: sched_enable <= request_wdata[0];
          default: ;
        endcase
      if (step_go) jump_is_step <= 1'b1;
      else if (set_go) jump_is_step <= 1'b0;
      if (capture_go) begin
        capture_ns    <= official_ns;
        capture_frac  <= official_frac;
        capture_ticks <= ticks_tx;
      end
      if (request_valid) reply_pending <= 1'b1;
      else if (!reply_busy) reply_pending <= 1'b0;
    end

  // the reply crosses only behind reply_pending
  always_ff @(posedge clk_tx)
    if (request_valid) reply_data <= request_we ? 32'd0 : read_value;

  // Base, swap time and the holdover interval survive rst_tx, like the tables.
  always_ff @(posedge clk_tx or posedge rst_tx_hard)
    if (rst_tx_hard) begin
      base_time         <= '0;
      swap_time         <= '0;
      holdover_interval <= 16'd1907;
    end else if (do_write) begin
      case (request_addr)
        A_BASE_LO:   base_time[31:0]  <= request_wdata;
        A_BASE_HI:   base_time[63:32] <= request_wdata;
        A_SWAP_LO:   swap_time[31:0]  <= request_wdata;
        A_SWAP_HI:   swap_time[63:32] <= request_wdata;
        A_HOLDOVER:  holdover_interval <= request_wdata[15:0];
        default: ;
      endcase
    end

  // REGISTER CROSSINGS
  logic        core_send, request_busy, reply_valid, crossing_held;
  logic [37:0] core_request;
  logic [31:0] reply_core;

  handshake_cdc #(.WIDTH(38)) u_request (
    .clk_src(clk_core), .rst_src(xrst_core), .send(core_send), .data_src(core_request),
    .busy(request_busy),
    .clk_dst(clk_tx), .rst_dst(xrst_tx), .valid_dst(request_valid), .data_dst(request_data)
  );

  handshake_cdc #(.WIDTH(32)) u_reply (
    .clk_src(clk_tx), .rst_src(xrst_tx), .send(reply_pending), .data_src(reply_data),
    .busy(reply_busy),
    .clk_dst(clk_core), .rst_dst(xrst_core), .valid_dst(reply_valid), .data_dst(reply_core)
  );

  // TIME SNAPSHOT
  // Launched when ticks_tx[2:0] is 7, so the request toggles on a multiple of 8.
  // A launch slot that finds the handshake busy, or the official time still
  // filling after rst_tx, is skipped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        snapshot_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        snapshot_send, snapshot_valid;
  logic [33:0] snapshot_core;

  assign snapshot_send = ticks_tx[2:0] == 3'd7 && official_fresh;

  handshake_cdc #(.WIDTH(34)) u_snapshot (
    .clk_src(clk_tx), .rst_src(xrst_tx), .send(snapshot_send),
    .data_src({official_pending, official_bank, ticks_tx}), .busy(snapshot_busy),
    .clk_dst(clk_core), .rst_dst(xrst_core), .valid_dst(snapshot_valid), .data_dst(snapshot_core)
  );

  // CORE COPY OF TIME
  // core_now gains 2,1,2,1,2 ticks over five core cycles, the exact 8/5 ratio, and
  // is reloaded from each snapshot plus the mean crossing delay. Like the tick
  // count it copies, it is cleared by arst only, so it runs on through rst_core
  // and rst_tx and the cycle table slave always knows the shadow bank.
  logic [2:0] pattern;

  always_ff @(posedge clk_core or posedge rst_core_hard)
    if (rst_core_hard) begin
      core_now          <= '0;
      core_bank         <= 1'b0;
      core_swap_pending <= 1'b0;
      pattern           <= '0;
    end else begin
      pattern <= (pattern == 3'd4) ? 3'd0 : pattern + 3'd1;
      // one adder for the reload and the advance
      core_now <= (snapshot_valid ? snapshot_core[31:0] : core_now) +
                  (snapshot_valid ? ticks_t'(CORE_COMP_TICKS) : (pattern[0] ? 32'd1 : 32'd2));
      if (snapshot_valid) begin
        core_bank         <= snapshot_core[32];
        core_swap_pending <= snapshot_core[33];
      end
    end

  // REGISTER SLAVE, CLK_CORE SIDE
  // Writes to SCHED_CTRL, SWAP_CTRL, STEP_GO and SET_GO are acknowledged only
  // after four more snapshots, so the official time, core_bank and
  // core_swap_pending already show them through the delay of OFFICIAL_LAG ticks.
  typedef enum logic [2:0] {C_IDLE, C_SEND, C_REPLY, C_SNAPSHOT, C_DONE} core_state_t;

  core_state_t core_state;
  logic        wait_snapshots;
  logic [2:0]  snapshots_seen;

  assign core_send = core_state == C_SEND && !crossing_held;

  // the request crosses only behind core_send
  always_ff @(posedge clk_core)
    if (core_state == C_IDLE && reg_req) core_request <= {reg_we, reg_addr[4:0], reg_wdata};

  // A request taken just after rst_core waits a few cycles for the crossing reset
  // to end. If the clk_tx side is in reset, or goes into reset while the request
  // is out, the request is dropped without an acknowledge.
  logic [3:0] send_wait;

  sync_bit #(.RESET_VALUE(1'b1)) u_crossing_held (
    .clk(clk_core), .rst(rst_core), .d(xrst_core), .q(crossing_held)
  );

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      core_state     <= C_IDLE;
      wait_snapshots <= 1'b0;
      snapshots_seen <= '0;
      send_wait      <= '0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
    end else if (crossing_held && core_state != C_IDLE && core_state != C_SEND) begin
      core_state <= C_IDLE;
      reg_ack    <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (core_state)
        C_IDLE:
          if (reg_req) begin
            wait_snapshots <= reg_we && (reg_addr[4:0] == A_SCHED_CTRL || reg_addr[4:0] == A_SWAP_CTRL ||
                                         reg_addr[4:0] == A_STEP_GO || reg_addr[4:0] == A_SET_GO);
            if (reg_addr[15:5] != '0) begin
              reg_rdata  <= '0;
              core_state <= C_DONE;
            end else begin
              core_state <= C_SEND;
            end
            send_wait <= '0;
          end
        C_SEND:
          if (!crossing_held && !request_busy) core_state <= C_REPLY;
          else if (send_wait == 4'd8) core_state <= C_IDLE;
          else send_wait <= send_wait + 4'd1;
        C_REPLY:
          if (reply_valid) begin
            reg_rdata      <= reply_core;
            snapshots_seen <= '0;
            core_state     <= wait_snapshots ? C_SNAPSHOT : C_DONE;
          end
        C_SNAPSHOT: begin
          if (snapshot_valid) snapshots_seen <= snapshots_seen + 3'd1;
          if (snapshots_seen == 3'd4) core_state <= C_DONE;
        end
        C_DONE: begin
          reg_ack    <= 1'b1;
          core_state <= C_IDLE;
        end
        default: core_state <= C_IDLE;
      endcase
    end

  // EVENTS AND LEVELS INTO CLK_CORE
  sync_bit u_holdover (.clk(clk_core), .rst(xrst_core), .d(holdover_tx), .q(holdover));

  pulse_sync u_irq_pps_in (.clk_src(clk_tx), .rst_src(xrst_tx), .pulse_src(pps_in_seen),
                           .clk_dst(clk_core), .rst_dst(xrst_core), .pulse_dst(irq_pps_in));
  pulse_sync u_irq_swap (.clk_src(clk_tx), .rst_src(xrst_tx), .pulse_src(official.swap_done),
                         .clk_dst(clk_core), .rst_dst(xrst_core), .pulse_dst(irq_swap_done));
  pulse_sync u_err_swap (.clk_src(clk_tx), .rst_src(xrst_tx), .pulse_src(swap_refused),
                         .clk_dst(clk_core), .rst_dst(xrst_core), .pulse_dst(err_swap_refused));
  pulse_sync u_err_cycle (.clk_src(clk_tx), .rst_src(xrst_tx), .pulse_src(shadow_dropped),
                          .clk_dst(clk_core), .rst_dst(xrst_core), .pulse_dst(err_cycle_time_dropped));

  // SFD TIMESTAMPS
  // The timer state of every tick goes into a 512-word log in block RAM, at the
  // address that equals the low bits of the pin-referred tick count of a record
  // taken PIN_LAG ticks later. The timestamp FIFOs carry only the tag and the
  // tick count, and the core side reads the rest of each record from the log
  // when the record reaches the head of its FIFO.
  localparam int LOG_EXPIRY = 64;            // most core cycles a loaded head waits for its pop
  localparam int TICK_BITS  = 11;            // low bits of the tick count kept per record

  logic [8:0] log_write_addr;
  moment_t    moment_log [512];

  always_ff @(posedge clk_tx or posedge rst_tx_hard)
    if (rst_tx_hard) log_write_addr <= 9'(PIN_LAG - RX_LATENCY_TICKS);
    else log_write_addr <= log_write_addr + 9'd1;

  always_ff @(posedge clk_tx)
    moment_log[log_write_addr] <= moment_now;

  // A record is overwritten in the log 496 ticks after its pin tick. A head is
  // loaded within 12 core cycles of the one before it leaving and dropped
  // LOG_EXPIRY cycles after that if it is not taken, so a record of a full FIFO
  // reaches the log after at most 3 x 75 + 12 core cycles (380 ticks).
  logic [7:0]      load_ready, load_request, load_grant, head_loaded, fifo_empty, expire, take;
  logic [7:0]      pop_held;                 // ts_pop, registered where it arrives
  logic [7:0]      read_select, loaded_select;
  logic [7:0][3:0] stored_tag;
  logic [7:0][TICK_BITS-1:0] stored_ticks;
  logic [7:0]      stored_zero;
  logic            read_valid, loaded_valid;
  logic [3:0]      read_tag, loaded_tag;
  logic            read_zero, loaded_zero;
  moment_t         log_read_data;

  // EXPIRY
  // One counter times the expiry of every head. A head expires at the end of
  // the second period that ends while it is loaded, 32 to LOG_EXPIRY - 1 core
  // cycles after the load.
  logic [$clog2(LOG_EXPIRY / 2)-1:0] expiry_count;
  logic       expiry_period;                 // the last cycle of a period of LOG_EXPIRY / 2

  assign expiry_period = &expiry_count;

  always_ff @(posedge clk_core or posedge xrst_core)
    if (xrst_core) expiry_count <= '0;
    else expiry_count <= expiry_count + 1'b1;

  // POPS
  // ts_pop comes from a register at the classifier and crosses the die, so it
  // is registered again here. A pop that finds no head refers to a head that
  // has expired meanwhile and is ignored. The next head cannot be loaded
  // before the pop arrives (see the assertion below).
  always_ff @(posedge clk_core or posedge xrst_core)
    if (xrst_core) pop_held <= '0;
    else pop_held <= ts_pop;

  assign take = (pop_held & head_loaded) | expire;

  // LOG READ
  // Request, grant and address are each a register, so neither the FIFO flags
  // nor the pops reach the block RAM address in the cycle that uses it. The
  // lowest requesting port wins.
  always_ff @(posedge clk_core or posedge xrst_core)
    if (xrst_core) load_request <= '0;
    else load_request <= load_ready;

  assign load_grant = load_request & ~(load_request - 8'd1);

  always_ff @(posedge clk_core or posedge xrst_core)
    if (xrst_core) begin
      read_valid    <= 1'b0;
      read_select   <= '0;
      loaded_valid  <= 1'b0;
      loaded_select <= '0;
    end else begin
      read_valid    <= |load_request;
      read_select   <= load_grant;
      loaded_valid  <= read_valid;
      loaded_select <= read_select;
    end

  // The FIFOs carry only the low bits of the tick count. A record is at most
  // about 400 ticks old when its head is loaded, and core_now is within two
  // ticks of ticks_tx, so the full count is the latest one at or before core_now
  // with the same low bits.
  logic [TICK_BITS-1:0] grant_low;           // the record's low bits, taken at the grant
  logic [TICK_BITS-1:0] tick_age;
  ticks_t               grant_now;           // core_now at the grant
  ticks_t               loaded_now;

  logic [TICK_BITS-1:0] granted_low;
  logic [3:0]           granted_tag;
  logic                 granted_zero;

  always_comb begin
    granted_low  = '0;
    granted_tag  = '0;
    granted_zero = 1'b0;
    for (int p = 0; p < NPORTS; p++)
      if (load_grant[p]) begin
        granted_low  = granted_low | stored_ticks[p];
        granted_tag  = granted_tag | stored_tag[p];
        granted_zero = granted_zero | stored_zero[p];
      end
  end

  // used only behind read_valid and loaded_valid, so without reset
  always_ff @(posedge clk_core) begin
    grant_low     <= granted_low;
    read_tag      <= granted_tag;
    read_zero     <= granted_zero;
    grant_now     <= core_now;
  end

  always_ff @(posedge clk_core)
    log_read_data <= moment_log[grant_low[8:0]];

  always_ff @(posedge clk_core) begin
    tick_age    <= grant_now[TICK_BITS-1:0] - grant_low;
    loaded_now  <= grant_now;
    loaded_tag  <= read_tag;
    loaded_zero <= read_zero;
  end

  for (genvar p = 0; p < NPORTS; p++) begin : g_capture
    logic    toggle_tx, toggle_last;
    // A record that finds the FIFO full is lost, and the classifier then drops
    // the frame for a missing timestamp.
    /* verilator lint_off UNUSEDSIGNAL */
    logic    fifo_full;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0] settle;
    logic [2:0] unused_level;
    logic       waited;                      // a period has ended since the load
    moment_t    head;
    ticks_t     head_ticks;
    logic [3:0] head_tag;

    sync_bit u_sfd (.clk(clk_tx), .rst(xrst_tx), .d(sfd_toggle[p]), .q(toggle_tx));

    // A toggle level present at reset release is taken as the start state, not as an SFD.
    always_ff @(posedge clk_tx or posedge xrst_tx)
      if (xrst_tx) begin
        toggle_last <= 1'b0;
        settle      <= '0;
      end else begin
        toggle_last <= toggle_tx;
        if (settle != 2'd3) settle <= settle + 2'd1;
      end

    // zero marks a record whose log word was written before rst_tx ended
    async_fifo #(.WIDTH(1 + 4 + TICK_BITS), .DEPTH_LOG2(2)) u_fifo (
      .clk_wr(clk_tx), .rst_wr(xrst_tx),
      .wr_en(settle == 2'd3 && toggle_tx != toggle_last),
      .wr_data({log_unfilled, sfd_tag[p], ticks_lagged[TICK_BITS-1:0]}),
      .full(fifo_full), .wr_level(unused_level),
      .clk_rd(clk_core), .rst_rd(xrst_core),
      .rd_en(take[p]), .rd_data({stored_zero[p], stored_tag[p], stored_ticks[p]}),
      .empty(fifo_empty[p])
    );

    assign load_ready[p] = !fifo_empty[p] && !head_loaded[p] && !load_grant[p] && !read_select[p] &&
                           !loaded_select[p];
    assign expire[p]     = head_loaded[p] && waited && expiry_period;

    always_ff @(posedge clk_core or posedge xrst_core)
      if (xrst_core) begin
        head_loaded[p] <= 1'b0;
        waited         <= '0;
      end else if (take[p]) begin
        head_loaded[p] <= 1'b0;
        waited         <= '0;
      end else if (loaded_valid && loaded_select[p]) begin
        head_loaded[p] <= 1'b1;
      end else if (head_loaded[p] && expiry_period) begin
        waited <= 1'b1;
      end

    always_ff @(posedge clk_core)
      if (loaded_valid && loaded_select[p]) begin
        head       <= loaded_zero ? '0 : log_read_data;
        head_ticks <= loaded_now - ticks_t'(tick_age);
        head_tag   <= loaded_tag;
      end

    assign ts_rec[p] = '{tag: head_tag, sched_on: head.sched_on, bank: head.bank,
                         cycle: head.cycle, phase: head.phase, ticks: head_ticks,
                         ptp_ns: head.ptp_ns};

    assign ts_valid[p] = head_loaded[p];

`ifndef SYNTHESIS
    // A classifier pops on a view of the head one cycle old and its pop arrives
    // here two cycles after its decision, so a head that a pop finds must have
    // been loaded for four cycles. Anything less means the pop was meant for
    // the head before.
    logic [1:0] head_cycles;

    always_ff @(posedge clk_core or posedge xrst_core)
      if (xrst_core) head_cycles <= '0;
      else if (!head_loaded[p] || take[p]) head_cycles <= '0;
      else if (head_cycles != 2'd3) head_cycles <= head_cycles + 2'd1;

    always_ff @(posedge clk_core)
      if (!xrst_core && pop_held[p] && head_loaded[p])
        assert (head_cycles == 2'd3) else $error("time_base: port %0d popped a head loaded %0d cycles ago", p, head_cycles);
`endif
  end

endmodule
