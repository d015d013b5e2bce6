// Unit testbench of time_unit with a tick-exact model of PTP time, the schedule and the gates.
`timescale 1ns / 1ps
module tb_time_unit;
  import tsn_pkg::*;

  localparam longint SECOND_NS     = 64'd1_000_000_000;
  localparam longint PPS_HIGH_NS   = 64'd100_000_000;
  localparam longint SWAP_GUARD_NS = 64'd32_000;
  localparam int     BUS_LIMIT     = 48;             // cycles from request to acknowledge
  localparam int     BUS_GIVE_UP   = 64;
  localparam longint CLAIM_HORIZON = 64'd4000;       // ticks, beyond the fabric's 3,200
  localparam longint SNAP_AGE      = 64'd40;         // ticks a snapshot may lag ticks_tx
  localparam longint UNIT_LEAD     = 64'(GATE_LEAD_TICKS + GATE_PIPE_TICKS);  // lead of gate_tx at the unit

  // The receive port registers sfd_toggle three rx_clk cycles after the SFD at the pins,
  // so a toggle that changes during tick n stamps tick n - 3.
  localparam longint SFD_TO_TOGGLE = 64'd3;

  // TIME BLOCK (0x04)
  localparam logic [15:0] R_TIME_CAPTURE      = 16'h00;
  localparam logic [15:0] R_TIME_NS_LO        = 16'h01;
  localparam logic [15:0] R_TIME_NS_HI        = 16'h02;
  localparam logic [15:0] R_TIME_FRAC         = 16'h03;
  localparam logic [15:0] R_TIME_TICKS        = 16'h04;
  localparam logic [15:0] R_INCR_NS           = 16'h05;
  localparam logic [15:0] R_INCR_FRAC         = 16'h06;
  localparam logic [15:0] R_STEP_LO           = 16'h07;
  localparam logic [15:0] R_STEP_HI           = 16'h08;
  localparam logic [15:0] R_STEP_GO           = 16'h09;
  localparam logic [15:0] R_SET_LO            = 16'h0A;
  localparam logic [15:0] R_SET_HI            = 16'h0B;
  localparam logic [15:0] R_SET_GO            = 16'h0C;
  localparam logic [15:0] R_SCHED_CTRL        = 16'h10;
  localparam logic [15:0] R_BASE_LO           = 16'h11;
  localparam logic [15:0] R_BASE_HI           = 16'h12;
  localparam logic [15:0] R_CYCLE_TIME        = 16'h13;
  localparam logic [15:0] R_CYCLE_TIME_ACTIVE = 16'h14;
  localparam logic [15:0] R_SWAP_LO           = 16'h15;
  localparam logic [15:0] R_SWAP_HI           = 16'h16;
  localparam logic [15:0] R_SWAP_CTRL         = 16'h17;
  localparam logic [15:0] R_CYCLE_COUNT       = 16'h18;
  localparam logic [15:0] R_HOLDOVER          = 16'h19;
  localparam logic [15:0] R_PPS_IN_LO         = 16'h1A;
  localparam logic [15:0] R_PPS_IN_HI         = 16'h1B;

  // CLOCKS
  // Both clocks come from one 625 MHz VCO (divided by 5 and by 8) and start together, so
  // 5 core cycles take exactly 8 ticks and the rising edges meet every 64 ns as in the PLL.
  logic clk_tx   = 1'b0;
  logic clk_core = 1'b0;

  initial forever #4.0 clk_tx = !clk_tx;
  initial forever #6.4 clk_core = !clk_core;

  // DUT
  logic              arst = 1'b1;
  logic              rst_tx = 1'b1;
  logic              rst_core = 1'b1;
  logic [7:0]        sfd_toggle = '0;
  logic [7:0][3:0]   sfd_tag = '0;
  logic [7:0]        ts_valid;
  ts_rec_t [7:0]     ts_rec;
  logic [7:0]        ts_pop = '0;
  logic [15:0]       ct_delay = 16'(CT_DELAY_RESET);
  ticks_t            ticks_tx;
  logic [7:0][3:0]   gate_tx;
  ticks_t            core_now;
  logic              core_bank;
  logic              core_swap_pending;
  logic [7:0][3:0]   gate_open;
  ticks_t [7:0][3:0] gate_close;
  logic              holdover;
  logic              irq_pps_in;
  logic              irq_swap_done;
  logic              err_swap_refused;
  logic              err_shadow_write;
  logic              pps_out;
  logic              pps_in = 1'b0;

  logic              time_reg_req = 1'b0;
  logic              time_reg_we = 1'b0;
  logic [15:0]       time_reg_addr = '0;
  logic [31:0]       time_reg_wdata = '0;
  logic              time_reg_ack;
  logic [31:0]       time_reg_rdata;
  logic              cyc_reg_req = 1'b0;
  logic              cyc_reg_we = 1'b0;
  logic [15:0]       cyc_reg_addr = '0;
  logic [31:0]       cyc_reg_wdata = '0;
  logic              cyc_reg_ack;
  logic [31:0]       cyc_reg_rdata;

  time_unit dut (
    .clk_tx, .rst_tx, .arst, .clk_core, .rst_core,
    .sfd_toggle, .sfd_tag, .ts_valid, .ts_rec, .ts_pop,
    .ct_delay,
    .ticks_tx, .gate_tx, .core_now, .core_bank, .core_swap_pending,
    .gate_open, .gate_close, .holdover, .irq_pps_in, .irq_swap_done,
    .err_swap_refused, .err_shadow_write, .pps_out, .pps_in,
    .time_reg_req, .time_reg_we, .time_reg_addr, .time_reg_wdata, .time_reg_ack, .time_reg_rdata,
    .cyc_reg_req, .cyc_reg_we, .cyc_reg_addr, .cyc_reg_wdata, .cyc_reg_ack, .cyc_reg_rdata
  );

  // RESULT BOOKKEEPING
  string case_name = "startup";
  int    case_errors;
  int    total_pass;
  int    total_fail;

  // The first lines of a case are shown, and after them the first line of each new kind
  // of error, so that one flood does not hide another fault.
  bit    kinds_shown [string];
  int    lines_shown;

  function automatic void error(string msg);
    string kind = msg.substr(0, 17);
    if (case_errors < 8 || (!kinds_shown.exists(kind) && lines_shown < 30)) begin
      $display("    %s: %s (t=%0.1f ns)", case_name, msg, $realtime);
      lines_shown++;
    end
    kinds_shown[kind] = 1'b1;
    case_errors++;
  endfunction

  task automatic begin_case(string name);
    case_name = name;
    case_errors = 0;
    lines_shown = 0;
    kinds_shown.delete();
  endtask

  task automatic end_case();
    if (case_errors == 0) begin
      $display("PASS %s", case_name);
      total_pass++;
    end else begin
      $display("FAIL %s (%0d errors)", case_name, case_errors);
      total_fail++;
    end
  endtask

  // STROBES
  // The testbench drives and samples 0.4 ns after a rising edge, where no edge of
  // either clock falls.
  task automatic next_tick();
    @(posedge clk_tx);
    #0.4;
  endtask

  task automatic next_core();
    @(posedge clk_core);
    #0.4;
  endtask

  task automatic wait_ticks(longint count);
    repeat (count) next_tick();
  endtask

  function automatic longint now_tick();
    return longint'(ticks_tx);
  endfunction

  // MODEL OF PTP TIME
  // Time is known from an exact capture (PTP time and tick of one instant) on, and
  // unknown from the request of any write that moves it until the next capture.
  bit     time_known;
  longint anchor_tick;
  longint anchor_ns;
  longint incr_ns = 8;

  function automatic longint ptp_at(longint tick);
    return anchor_ns + incr_ns * (tick - anchor_tick);
  endfunction

  function automatic longint tick_of(longint ns);  // first tick at or after ns
    return anchor_tick + (ns - anchor_ns + incr_ns - 1) / incr_ns;
  endfunction

  // MODEL OF THE SCHEDULE
  localparam int EPOCH_OFF     = 0;
  localparam int EPOCH_UNKNOWN = 1;
  localparam int EPOCH_RUN     = 2;

  typedef struct {
    longint from_tick;
    int     kind;
    longint origin_ns;                         // start of cycle origin_count
    longint origin_count;
    longint cycle_ns;
    bit     bank;                              // window bank
  } cycle_epoch_t;

  typedef struct {
    longint from_tick;
    int     image;
  } gate_epoch_t;

  cycle_epoch_t cycle_epochs[$];
  gate_epoch_t  gate_epochs[$];

  function automatic cycle_epoch_t cycle_epoch_at(longint tick);
    cycle_epoch_t e;
    e.kind = EPOCH_UNKNOWN;
    e.from_tick = 0;
    foreach (cycle_epochs[i]) if (cycle_epochs[i].from_tick <= tick) e = cycle_epochs[i];
    return e;
  endfunction

  function automatic int gate_image_at(longint tick);
    int image = -1;
    foreach (gate_epochs[i]) if (gate_epochs[i].from_tick <= tick) image = gate_epochs[i].image;
    return image;
  endfunction

  task automatic push_cycle_epoch(longint from_tick, int kind, longint origin_ns = 0,
                                  longint origin_count = 0, longint cycle_ns = 1, bit bank = 1'b0);
    cycle_epoch_t e;
    e.from_tick = from_tick;
    e.kind = kind;
    e.origin_ns = origin_ns;
    e.origin_count = origin_count;
    e.cycle_ns = cycle_ns;
    e.bank = bank;
    while (cycle_epochs.size() > 0 && cycle_epochs[$].from_tick >= from_tick) void'(cycle_epochs.pop_back());
    cycle_epochs.push_back(e);
  endtask

  task automatic push_gate_epoch(longint from_tick, int image);
    gate_epoch_t e;
    e.from_tick = from_tick;
    e.image = image;
    gate_epochs.push_back(e);
  endtask

  // Cycle state at a tick: 0 unknown, 1 schedule off, 2 running.
  function automatic int sched_at(longint tick, output longint phase, output longint number,
                                  output bit bank, output longint cycle_ns);
    cycle_epoch_t e;
    longint ns;
    phase = 0;
    number = 0;
    bank = 1'b0;
    cycle_ns = 1;
    if (!time_known || tick < anchor_tick) return 0;
    e = cycle_epoch_at(tick);
    if (e.kind == EPOCH_OFF) return 1;
    if (e.kind != EPOCH_RUN) return 0;
    ns = ptp_at(tick);
    if (ns < e.origin_ns) return 0;
    phase = (ns - e.origin_ns) % e.cycle_ns;
    number = e.origin_count + (ns - e.origin_ns) / e.cycle_ns;
    bank = e.bank;
    cycle_ns = e.cycle_ns;
    return 2;
  endfunction

  function automatic longint next_start(longint ns);  // first cycle start at or after ns
    cycle_epoch_t e = cycle_epochs[$];
    if (ns <= e.origin_ns) return e.origin_ns;
    return e.origin_ns + ((ns - e.origin_ns + e.cycle_ns - 1) / e.cycle_ns) * e.cycle_ns;
  endfunction

  // CYCLE TABLE IMAGES
  localparam int NIMAGES   = 3;
  localparam int MAX_SLOTS = 2500;                    // 20 us of phase in 8 ns slots

  int unsigned image_interval [NIMAGES][8][256];
  logic [7:0]  image_gates    [NIMAGES][8][256];
  int          image_written  [NIMAGES][8];           // entries to write, from 0
  logic [3:0]  image_slot     [NIMAGES][8][MAX_SLOTS];
  int          image_entry    [NIMAGES][8][MAX_SLOTS];

  function automatic void set_entry(int image, int port, int entry, int unsigned interval, logic [7:0] gates);
    image_interval[image][port][entry] = interval;
    image_gates[image][port][entry] = gates;
    if (entry + 1 > image_written[image][port]) image_written[image][port] = entry + 1;
  endfunction

  // The list runs to its first zero interval or entry 255, intervals under 64 ns count as
  // 64 ns, and the last entry holds to the cycle end, which cuts whatever is running.
  function automatic void build_slots(int image);
    for (int p = 0; p < 8; p++) begin
      longint finish = 0;
      int     entry = 0;
      int     last = 0;
      for (int i = 0; i < 256; i++) begin
        if (image_interval[image][p][i] == 0) break;
        last = i;
      end
      finish = (image_interval[image][p][0] < 64) ? 64 : image_interval[image][p][0];
      for (int s = 0; s < MAX_SLOTS; s++) begin
        longint phase = longint'(s) * 8;
        while (entry < last && phase >= finish) begin
          entry++;
          finish += (image_interval[image][p][entry] < 64) ? 64 : image_interval[image][p][entry];
        end
        image_slot[image][p][s] = image_gates[image][p][entry][3:0];
        image_entry[image][p][s] = entry;
      end
    end
  endfunction

  // Gates of the pins at a tick, from the bank that the gate engines hold then.
  function automatic bit gates_at(longint tick, output logic [7:0][3:0] gates, output logic [7:0][31:0] entry);
    longint phase, number, cycle_ns;
    bit     bank;
    int     image;
    gates = '0;
    entry = '0;
    if (sched_at(tick, phase, number, bank, cycle_ns) != 2) return 1'b0;
    image = gate_image_at(tick);
    if (image < 0 || phase % 8 != 0 || phase / 8 >= MAX_SLOTS) return 1'b0;
    for (int p = 0; p < 8; p++) begin
      gates[p] = image_slot[image][p][phase / 8];
      entry[p] = 32'(image_entry[image][p][phase / 8]) | (32'(number) << 8);
    end
    return 1'b1;
  endfunction

  // TRUTH HISTORY
  // truth[t] is the gate in force at the pins in tick t, computed UNIT_LEAD ticks ahead.
  bit              truth_known [256];
  logic [7:0][3:0] truth_gates [256];
  logic [7:0][31:0] truth_entry [256];
  longint          truth_tick  [256];

  localparam int UNKNOWN = -1;
  localparam int CLOSED  = 0;
  localparam int OPEN    = 1;

  function automatic int truth(longint tick, int port, int tclass);
    int slot = int'(tick & 255);
    if (!truth_known[slot] || truth_tick[slot] != tick) return UNKNOWN;
    return truth_gates[slot][port][tclass] ? OPEN : CLOSED;
  endfunction

  // MONITORS IN CLK_TX
  bit              gate_check;
  bit              pps_check;
  bit              pps_crossed;
  longint          pps_second;
  longint          last_tick;
  int              settle;
  longint          claim_until [8][4];
  longint          gate_ticks_checked;
  longint          claims_made;
  longint          exact_closes;
  longint          blind_from = -1;      // instants that gate_tx may take for either grid
  longint          blind_until = -1;
  longint          bound_instant = -1;   // first instant checked after the last step
  longint          bound_ticks_checked;

  task automatic clear_claims();
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < 4; c++) claim_until[p][c] = -1;
  endtask

  always @(posedge clk_tx) begin
    longint          t;
    logic [7:0][3:0] gates;
    logic [7:0][31:0] entry;
    bit              known;
    int              slot;
    #0.4;
    t = now_tick();

    // free-running count, out of reset a few ticks after arst
    if (arst) settle = 0;
    else if (settle < 4) settle++;
    else if (t != last_tick + 1) error($sformatf("ticks_tx went from %0d to %0d", last_tick, t));
    last_tick = t;

    // gate_tx describes the tick UNIT_LEAD ahead
    known = 1'b0;
    if (gate_check && !(t + UNIT_LEAD >= blind_from && t + UNIT_LEAD < blind_until))
      known = gates_at(t + UNIT_LEAD, gates, entry);
    if (known && bound_instant >= 0 && t + UNIT_LEAD >= bound_instant) bound_ticks_checked++;
    slot = int'((t + UNIT_LEAD) & 255);
    truth_known[slot] = known;
    truth_gates[slot] = gates;
    truth_entry[slot] = entry;
    truth_tick[slot] = t + UNIT_LEAD;
    if (known) gate_ticks_checked++;
    if (known && gate_tx !== gates) begin
      for (int p = 0; p < 8; p++)
        if (gate_tx[p] !== gates[p])
          error($sformatf("port %0d: gate_tx 0x%h at ticks_tx %0d, expected 0x%h for tick %0d",
                          p, gate_tx[p], t, gates[p], t + UNIT_LEAD));
    end

    // look-ahead claims against the truth
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < 4; c++)
        if (claim_until[p][c] > t && truth(t, p, c) == CLOSED)
          error($sformatf("look-ahead had port %0d class %0d open until tick %0d, closed at %0d",
                          p, c, claim_until[p][c], t));

    // pulse per second
    if (pps_check && time_known && t >= anchor_tick) begin
      longint ns;
      ns = ptp_at(t);
      if (ns / SECOND_NS != pps_second) begin
        pps_second = ns / SECOND_NS;
        pps_crossed = 1'b1;
      end
      if (pps_out !== (pps_crossed && (ns % SECOND_NS) < PPS_HIGH_NS))
        error($sformatf("pps_out %b at PTP %0d ns (tick %0d)", pps_out, ns, t));
    end
  end

  // PULSE COUNTERS (clk_core)
  int     swap_done_pulses;
  longint swap_done_tick;
  int     refused_pulses;
  int     shadow_pulses;
  int     pps_in_pulses;

  always @(posedge clk_core) begin
    #0.4;
    if (irq_swap_done === 1'b1) begin
      swap_done_pulses++;
      swap_done_tick = now_tick();
    end
    if (err_swap_refused === 1'b1) refused_pulses++;
    if (err_shadow_write === 1'b1) shadow_pulses++;
    if (irq_pps_in === 1'b1) pps_in_pulses++;
  end

  // MONITORS IN CLK_CORE
  bit     core_time_check;
  bit     lookahead_check;
  longint lookahead_from;
  bit     exact_check;
  int     core_strobe_count;
  int     core_err_worst;
  bit     core_bank_check;

  always @(posedge clk_core) begin
    longint t;
    longint difference;
    #0.4;
    t = now_tick();
    core_strobe_count++;

    // core copy of time
    if (core_time_check && !arst) begin
      difference = longint'(signed'(core_now - ticks_tx));
      if (difference > core_err_worst || -difference > core_err_worst)
        core_err_worst = int'(difference < 0 ? -difference : difference);
      if (difference > CORE_ERR_TICKS || difference < -CORE_ERR_TICKS)
        error($sformatf("core_now %0d against ticks_tx %0d", core_now, ticks_tx));
    end

    // core_bank is the window bank of a recent tick
    if (core_bank_check) begin
      bit matched, unknown;
      matched = 1'b0;
      unknown = 1'b0;
      for (longint a = t - SNAP_AGE; a <= t; a++) begin
        longint phase, number, cycle_ns;
        bit bank;
        if (sched_at(a, phase, number, bank, cycle_ns) == 2) begin
          if (bank == core_bank) matched = 1'b1;
        end else unknown = 1'b1;
      end
      if (!matched && !unknown) error($sformatf("core_bank %b at tick %0d", core_bank, t));
    end

    // look-ahead snapshot
    if (lookahead_check && t >= lookahead_from && !rst_core) begin
      for (int p = 0; p < 8; p++)
        for (int c = 0; c < 4; c++) begin
          longint close;
          bit     all_open;
          close = t + longint'(signed'(gate_close[p][c] - ticks_tx));
          all_open = 1'b1;
          // A closed report is also accepted when the gate closes within the lead, in case
          // the snapshot describes the tick that gate_tx shows.
          for (longint a = t - SNAP_AGE; a <= t + UNIT_LEAD; a++)
            if (truth(a, p, c) != OPEN) all_open = 1'b0;
          if (gate_open[p][c]) begin
            if (truth(t, p, c) == CLOSED && close > t)
              error($sformatf("look-ahead has port %0d class %0d open until tick %0d, closed at %0d",
                              p, c, close, t));
            if (truth(t, p, c) != UNKNOWN) begin
              if (close > t + CLAIM_HORIZON) close = t + CLAIM_HORIZON;
              if (close > claim_until[p][c]) claim_until[p][c] = close;
              claims_made++;
            end
          end else if (all_open) begin
            longint last_closed;
            last_closed = t - SNAP_AGE;
            while (last_closed > t - 240 && truth(last_closed, p, c) == OPEN) last_closed--;
            error($sformatf("look-ahead has port %0d class %0d closed (close %0d) at tick %0d, open since %0d",
                            p, c, gate_close[p][c], t, last_closed + 1));
          end
        end
      if (exact_check && core_strobe_count % 16 == 0) check_exact_close(t);
    end
  end

  // With port 0's entries of 1.5 us and more, a run that ends within the entry after the
  // current one lies inside the four slots of any snapshot younger than SNAP_AGE, so its
  // reported close must be exact.
  task automatic check_exact_close(longint t);
    longint a;
    for (int c = 0; c < 4; c++) begin
      int segments = 0;
      bit found = 1'b0;
      if (!gate_open[0][c] || truth(t, 0, c) != OPEN) continue;
      if (!time_known) continue;
      for (a = t + 1; a < t + CLAIM_HORIZON; a++) begin
        logic [7:0][3:0]  gates;
        logic [7:0][31:0] entry, entry_before;
        logic [7:0][3:0]  gates_before;
        if (!gates_at(a, gates, entry) || !gates_at(a - 1, gates_before, entry_before)) break;
        if (gate_image_at(a) != gate_image_at(t)) break;
        if (entry[0] != entry_before[0]) segments++;
        if (!gates[0][c]) begin
          found = 1'b1;
          break;
        end
        if (segments > 1) break;
      end
      if (found && segments <= 1) begin
        longint close = t + longint'(signed'(gate_close[0][c] - ticks_tx));
        exact_closes++;
        if (close != a)
          error($sformatf("look-ahead close of port 0 class %0d is tick %0d, the run ends at %0d",
                          c, close, a));
      end
    end
  endtask

  // REGISTER MASTERS
  typedef struct {
    bit          acked;
    int          cycles;
    logic [31:0] data;
    longint      req_tick;
    longint      ack_tick;
  } access_t;

  // One master process per slave carries out every access, so that the handshake is
  // built once rather than at each call.
  bit          time_go, cyc_go;
  bit          time_go_we, cyc_go_we;
  logic [15:0] time_go_addr, cyc_go_addr;
  logic [31:0] time_go_wdata, cyc_go_wdata;
  bit          time_go_first, cyc_go_first;
  access_t     time_result, cyc_result;

  initial forever begin
    access_t r;
    wait (time_go);
    if (!time_go_first) next_core();
    time_reg_req = 1'b1;
    time_reg_we = time_go_we;
    time_reg_addr = time_go_addr;
    time_reg_wdata = time_go_wdata;
    r.req_tick = now_tick();
    r.acked = 1'b0;
    r.data = '0;
    r.cycles = 0;
    next_core();
    time_reg_req = 1'b0;
    for (int n = 1; n <= BUS_GIVE_UP; n++) begin
      if (time_reg_ack === 1'b1) begin
        r.acked = 1'b1;
        r.cycles = n;
        r.data = time_reg_rdata;
        r.ack_tick = now_tick();
        break;
      end
      next_core();
    end
    time_result = r;
    time_go = 1'b0;
  end

  initial forever begin
    access_t r;
    wait (cyc_go);
    if (!cyc_go_first) next_core();
    cyc_reg_req = 1'b1;
    cyc_reg_we = cyc_go_we;
    cyc_reg_addr = cyc_go_addr;
    cyc_reg_wdata = cyc_go_wdata;
    r.req_tick = now_tick();
    r.acked = 1'b0;
    r.data = '0;
    r.cycles = 0;
    next_core();
    cyc_reg_req = 1'b0;
    for (int n = 1; n <= BUS_GIVE_UP; n++) begin
      if (cyc_reg_ack === 1'b1) begin
        r.acked = 1'b1;
        r.cycles = n;
        r.data = cyc_reg_rdata;
        r.ack_tick = now_tick();
        break;
      end
      next_core();
    end
    cyc_result = r;
    cyc_go = 1'b0;
  end

  // The caller is at a core strobe when first is set, else the access waits for one.
  task automatic time_access(bit we, logic [15:0] addr, logic [31:0] wdata, output access_t r,
                  input bit first = 1'b0, input bit in_reset = 1'b0);
    time_go_we = we;
    time_go_addr = addr;
    time_go_wdata = wdata;
    time_go_first = first;
    time_go = 1'b1;
    wait (!time_go);
    r = time_result;
    if (in_reset) begin
      if (r.acked) error($sformatf("time block 0x%02h acknowledged in reset", addr));
    end else if (!r.acked) error($sformatf("time block 0x%02h %s not acknowledged", addr, we ? "write" : "read"));
    else if (r.cycles > BUS_LIMIT)
      error($sformatf("time block 0x%02h acknowledged after %0d cycles", addr, r.cycles));
  endtask

  task automatic cyc_access(bit we, logic [15:0] addr, logic [31:0] wdata, output access_t r,
                  input bit first = 1'b0, input bit in_reset = 1'b0, input bit judged_apart = 1'b0);
    cyc_go_we = we;
    cyc_go_addr = addr;
    cyc_go_wdata = wdata;
    cyc_go_first = first;
    cyc_go = 1'b1;
    wait (!cyc_go);
    r = cyc_result;
    if (in_reset) begin
      if (r.acked) error($sformatf("cycle table 0x%04h acknowledged in reset", addr));
    end else if (!judged_apart) begin
      if (!r.acked) error($sformatf("cycle table 0x%04h %s not acknowledged", addr, we ? "write" : "read"));
      else if (r.cycles > BUS_LIMIT)
        error($sformatf("cycle table 0x%04h acknowledged after %0d cycles", addr, r.cycles));
    end
  endtask

  task automatic time_write(logic [15:0] addr, logic [31:0] value);
    access_t r;
    time_access(1'b1, addr, value, r);
  endtask

  task automatic time_read(logic [15:0] addr, output logic [31:0] value);
    access_t r;
    time_access(1'b0, addr, '0, r);
    value = r.data;
  endtask

  task automatic expect_time_reg(logic [15:0] addr, logic [31:0] mask, logic [31:0] want, string what);
    logic [31:0] value;
    time_read(addr, value);
    if ((value & mask) !== (want & mask))
      error($sformatf("%s reads 0x%08h, expected 0x%08h", what, value & mask, want & mask));
  endtask

  function automatic logic [15:0] table_addr(int port, int entry, int half);
    return 16'((port << 12) | (entry * 2 + half));
  endfunction

  task automatic cyc_write(logic [15:0] addr, logic [31:0] value);
    access_t r;
    cyc_access(1'b1, addr, value, r);
  endtask

  task automatic cyc_read(logic [15:0] addr, output logic [31:0] value);
    access_t r;
    cyc_access(1'b0, addr, '0, r);
    value = r.data;
  endtask

  // TIME TASKS
  typedef struct {
    longint ns;
    longint frac;
    longint ticks;
  } capture_t;

  task automatic capture(output capture_t c);
    access_t     r;
    logic [31:0] lo, hi, frac, ticks;
    time_access(1'b1, R_TIME_CAPTURE, 32'd1, r);
    time_read(R_TIME_NS_LO, lo);
    time_read(R_TIME_NS_HI, hi);
    time_read(R_TIME_FRAC, frac);
    time_read(R_TIME_TICKS, ticks);
    c.ns = longint'({hi, lo});
    c.frac = longint'(frac);
    c.ticks = longint'(ticks);
    if (r.acked && (c.ticks < r.req_tick || c.ticks > r.ack_tick))
      error($sformatf("TIME_TICKS %0d outside the capture write, ticks %0d to %0d", c.ticks, r.req_tick, r.ack_tick));
  endtask

  // Forget time before a write that moves it, and learn it again from a capture after.
  task automatic forget_time();
    time_known = 1'b0;
    clear_claims();
  endtask

  task automatic learn_time(longint incr);
    capture_t c;
    wait_ticks(32);
    capture(c);
    incr_ns = incr;
    anchor_tick = c.ticks;
    anchor_ns = c.ns;
    time_known = 1'b1;
    lookahead_from = now_tick() + SNAP_AGE;
  endtask

  task automatic set_time(longint ns);
    forget_time();
    time_write(R_SET_LO, ns[31:0]);
    time_write(R_SET_HI, ns[63:32]);
    time_write(R_SET_GO, 32'd1);
    learn_time(8);
  endtask

  // TIMESTAMP RECORDS
  typedef struct {
    logic [3:0] tag;
    longint     ticks;
    bit         ptp_known;
    longint     ptp_ns;
    int         sched;                         // 0 not checked, 1 off, 2 running
    longint     phase;
    longint     cycle;
    bit         bank;
  } expect_t;

  expect_t    expected [8][$];
  logic [3:0] next_tag [8];
  bit         records_on;
  int         records_seen;
  int         cycle_fields;
  int         cycle_field_errors;
  string      cycle_field_first;

  // The caller is at a tick strobe.
  task automatic sfd(int port);
    expect_t e;
    longint  s, phase, number, cycle_ns;
    bit      bank;
    s = now_tick() - SFD_TO_TOGGLE;
    next_tag[port] = next_tag[port] + 4'd1;
    e.tag = next_tag[port];
    e.ticks = s;
    e.ptp_known = time_known && s >= anchor_tick;
    e.ptp_ns = e.ptp_known ? ptp_at(s) : 0;
    e.sched = sched_at(s, phase, number, bank, cycle_ns);
    e.phase = phase;
    e.cycle = number;
    e.bank = bank;
    sfd_tag[port] = e.tag;
    sfd_toggle[port] = !sfd_toggle[port];
    if (records_on) expected[port].push_back(e);
  endtask

  // One SFD on every port, 17 ticks apart so that each tag stays stable for 16 ticks.
  task automatic sfd_round();
    for (int p = 0; p < 8; p++) begin
      next_tick();
      sfd(p);
    end
    wait_ticks(17);
  endtask

  // Ports 0 to 3 stamp the tick before pin_tick and ports 4 to 7 stamp pin_tick itself.
  task automatic sfd_split(longint pin_tick);
    while (now_tick() < pin_tick - 1 + SFD_TO_TOGGLE) next_tick();
    for (int p = 0; p < 4; p++) sfd(p);
    next_tick();
    for (int p = 4; p < 8; p++) sfd(p);
    wait_ticks(17);
  endtask

  bit consume = 1'b1;

  // The consumer works like a classifier: it sees ts_valid through a register,
  // drives ts_pop from a register, ignores the head for three cycles after a
  // pop, and takes ts_rec as it stands in the cycle of its decision.
  logic [7:0] seen_valid = '0;
  logic [7:0] pop_next = '0;
  int         pop_hold [8];

  always @(posedge clk_core) begin
    #0.4;
    if ((rst_core || rst_tx) && ts_valid !== 8'h00)
      error($sformatf("ts_valid 0x%02h while a reset is asserted", ts_valid));
    for (int p = 0; p < 8; p++) begin
      if (rst_core) begin
        ts_pop[p]   = 1'b0;
        pop_next[p] = 1'b0;
        pop_hold[p] = 0;
      end else begin
        ts_pop[p]   = pop_next[p];
        pop_next[p] = 1'b0;
        if (pop_hold[p] > 0) pop_hold[p]--;
        else if (consume && seen_valid[p] === 1'b1) begin
          check_record(p, ts_rec[p]);
          pop_next[p] = 1'b1;
          pop_hold[p] = 3;
        end
      end
      seen_valid[p] = rst_core ? 1'b0 : ts_valid[p];
    end
  end

  function automatic void check_record(int p, ts_rec_t rec);
    expect_t e;
    records_seen++;
    if (expected[p].size() == 0) begin
      error($sformatf("port %0d: unexpected record, tag %0d ticks %0d", p, rec.tag, rec.ticks));
      return;
    end
    e = expected[p].pop_front();
    if (rec.tag !== e.tag) error($sformatf("port %0d: record tag %0d, expected %0d", p, rec.tag, e.tag));
    if (rec.ticks !== ticks_t'(e.ticks))
      error($sformatf("port %0d tag %0d: ticks %0d, expected %0d", p, e.tag, rec.ticks, e.ticks));
    if (e.ptp_known && rec.ptp_ns !== e.ptp_ns[31:0])
      error($sformatf("port %0d tag %0d: ptp_ns %0d, expected %0d", p, e.tag, rec.ptp_ns, e.ptp_ns[31:0]));
    if (e.sched == 1 && rec.sched_on !== 1'b0)
      error($sformatf("port %0d tag %0d: sched_on set while no schedule runs", p, e.tag));
    if (e.sched == 2) begin
      if (rec.sched_on !== 1'b1) error($sformatf("port %0d tag %0d: sched_on clear at tick %0d", p, e.tag, e.ticks));
      if (rec.phase !== e.phase[31:0])
        error($sformatf("port %0d tag %0d: phase %0d, expected %0d", p, e.tag, rec.phase, e.phase));
      cycle_fields++;
      if (rec.cycle !== e.cycle[15:0]) begin
        if (cycle_field_errors == 0)
          cycle_field_first = $sformatf("port %0d tag %0d: cycle %0d, expected %0d", p, e.tag, rec.cycle, e.cycle[15:0]);
        cycle_field_errors++;
      end
      if (rec.bank !== e.bank)
        error($sformatf("port %0d tag %0d: bank %b, expected %b", p, e.tag, rec.bank, e.bank));
    end
  endfunction

  task automatic drain_records();
    repeat (40) next_core();
    for (int p = 0; p < 8; p++)
      if (expected[p].size() != 0) begin
        error($sformatf("port %0d: %0d records missing, first tag %0d", p, expected[p].size(), expected[p][0].tag));
        expected[p] = {};
      end
  endtask

  // TABLE IMAGES
  localparam longint CYCLE_A = 20_000;
  localparam longint CYCLE_B = 16_000;

  function automatic void define_images();
    // image 0: the first schedule
    set_entry(0, 0, 0, 2000, 8'hF1);             // reserved classes set
    set_entry(0, 0, 1, 3000, 8'h03);
    set_entry(0, 0, 2, 2000, 8'h08);
    set_entry(0, 0, 3, 1500, 8'h0F);
    set_entry(0, 0, 4, 0, 8'h00);

    set_entry(0, 1, 0, 10, 8'h05);               // short intervals count as 64 ns
    set_entry(0, 1, 1, 63, 8'h0A);
    set_entry(0, 1, 2, 64, 8'h05);
    set_entry(0, 1, 3, 1, 8'h0C);
    set_entry(0, 1, 4, 1000, 8'h00);
    set_entry(0, 1, 5, 200, 8'h0F);
    set_entry(0, 1, 6, 0, 8'h00);

    set_entry(0, 2, 0, 4000, 8'h03);             // cut at the cycle end
    set_entry(0, 2, 1, 18000, 8'h0C);
    set_entry(0, 2, 2, 500, 8'h01);
    set_entry(0, 2, 3, 0, 8'h00);

    for (int i = 0; i < 256; i++)                // all 256 entries
      set_entry(0, 3, i, (i % 4 == 1) ? 7 : 64, 8'(i));

    set_entry(0, 4, 0, 5000, 8'h06);             // list ends after entry 0
    set_entry(0, 4, 1, 0, 8'h00);
    set_entry(0, 4, 2, 3000, 8'h09);

    set_entry(0, 5, 0, 20000, 8'h09);            // entry 0 reaches the cycle end
    set_entry(0, 5, 1, 100, 8'h06);
    set_entry(0, 5, 2, 0, 8'h00);

    for (int i = 0; i < 40; i++)
      set_entry(0, 6, i, 64, 8'((i * 5 + 3) & 15));
    set_entry(0, 6, 40, 0, 8'h00);

    set_entry(0, 7, 0, 30000, 8'h0A);            // longer than the cycle
    set_entry(0, 7, 1, 0, 8'h00);

    // image 1: the first swap
    for (int p = 0; p < 8; p++) begin
      set_entry(1, p, 0, 3000 + 512 * p, 8'(~(p + 1) & 15));
      set_entry(1, p, 1, 4000, 8'((p + 1) & 15));
      set_entry(1, p, 2, 0, 8'h00);
    end

    // image 2: image 0 with a new port 5, swapped in with the short cycle
    for (int p = 0; p < 8; p++) begin
      image_written[2][p] = 0;
      for (int i = 0; i < 256; i++) begin
        image_interval[2][p][i] = image_interval[0][p][i];
        image_gates[2][p][i] = image_gates[0][p][i];
      end
    end
    for (int i = 0; i < 256; i++) begin
      image_interval[2][5][i] = 0;
      image_gates[2][5][i] = 0;
    end
    set_entry(2, 5, 0, 6000, 8'h03);
    set_entry(2, 5, 1, 2000, 8'h0C);
    set_entry(2, 5, 2, 0, 8'h00);

    for (int i = 0; i < NIMAGES; i++) build_slots(i);
  endfunction

  task automatic write_image(int image);
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < image_written[image][p]; i++) begin
        cyc_write(table_addr(p, i, 0), image_interval[image][p][i]);
        cyc_write(table_addr(p, i, 1), 32'(image_gates[image][p][i]));
      end
  endtask

  // SCHEDULE TASKS
  task automatic wait_phase(longint want);      // next tick at this phase of the cycle
    longint phase, number, cycle_ns;
    bit     bank;
    forever begin
      next_tick();
      if (sched_at(now_tick(), phase, number, bank, cycle_ns) == 2 && phase == want) break;
    end
  endtask

  task automatic wait_until(longint tick);
    while (now_tick() < tick) next_tick();
  endtask

  // A swap request: the tick at which it reached the cycle timer lies between the write's
  // request and acknowledge, and both bounds must give the same cycle start.
  task automatic request_swap(longint swap_ns, int new_image, longint new_cycle, output longint start_ns,
                              output longint start_tick);
    access_t      r;
    longint       early, late;
    cycle_epoch_t e;
    time_access(1'b1, R_SWAP_CTRL, 32'd1, r);
    early = next_start(ptp_at(r.req_tick) + SWAP_GUARD_NS > swap_ns ? ptp_at(r.req_tick) + SWAP_GUARD_NS : swap_ns);
    late  = next_start(ptp_at(r.ack_tick) + SWAP_GUARD_NS > swap_ns ? ptp_at(r.ack_tick) + SWAP_GUARD_NS : swap_ns);
    if (early != late) error("swap request placed where its cycle start is ambiguous");
    start_ns = late;
    start_tick = tick_of(late);
    e = cycle_epochs[$];
    push_cycle_epoch(start_tick, EPOCH_RUN, start_ns, e.origin_count + (start_ns - e.origin_ns) / e.cycle_ns,
                     new_cycle, !e.bank);
    push_gate_epoch(start_tick + longint'(ct_delay), new_image);
    if (!core_swap_pending) error("core_swap_pending low when the swap request is acknowledged");
  endtask

  // CASES
  task automatic release_resets();
    repeat (4) next_core();
    arst = 1'b0;
    repeat (2) next_tick();
    rst_tx = 1'b0;
    repeat (3) next_core();
    rst_core = 1'b0;
  endtask

  task automatic case_startup();
    access_t r_time, r_table;
    longint  release_tick;
    int      stray;
    begin_case("arst: register reset values, first access after the reset acknowledged");
    release_resets();
    release_tick = now_tick();
    fork
      time_access(1'b0, R_INCR_NS, '0, r_time, 1'b1);
      cyc_access(1'b0, table_addr(0, 0, 0), '0, r_table, 1'b1, 1'b0, 1'b1);
    join
    if (r_time.acked && r_time.data[7:0] !== 8'd8) error($sformatf("INCR_NS reads %0d after arst", r_time.data[7:0]));
    // a late acknowledge of the table read would be taken for the next request
    stray = 0;
    for (int i = 0; i < 600; i++) begin
      next_core();
      if (time_reg_ack === 1'b1) error($sformatf("stray time block acknowledge %0d cycles after the first access", i + 1));
      if (cyc_reg_ack === 1'b1 && stray == 0) stray = i + 1;
    end
    expect_time_reg(R_INCR_FRAC, '1, 32'd0, "INCR_FRAC");
    expect_time_reg(R_HOLDOVER, '1, 32'd1907, "HOLDOVER");
    expect_time_reg(R_SCHED_CTRL, 32'h1, 32'd0, "SCHED_CTRL");
    expect_time_reg(R_SWAP_CTRL, 32'h7, 32'd0, "SWAP_CTRL status");
    if (now_tick() > release_tick + 2000 || now_tick() < release_tick) error("ticks_tx did not start from arst");
    end_case();

    begin_case("arst: cycle table read in the first cycle after the reset acknowledged within 48 cycles");
    if (stray != 0) error($sformatf("stray cycle table acknowledge %0d cycles after the read was given up", stray));
    if (!r_table.acked) error("cycle table read in the first cycle after arst not acknowledged in 64 cycles");
    else if (r_table.cycles > BUS_LIMIT) error($sformatf("acknowledged after %0d cycles", r_table.cycles));
    else if (r_table.data[27:0] !== 28'd0) error("cycle table entry not clear after arst");
    end_case();
  endtask

  task automatic case_time_rate();
    capture_t    a, b;
    logic [95:0] want, got;
    begin_case("PTP time advances by INCR_NS.INCR_FRAC every tick");
    // A rate write reaches the official time OFFICIAL_LAG ticks after it lands,
    // so each measurement starts 32 ticks after the writes.
    time_write(R_INCR_FRAC, 32'h4000_0000);
    time_write(R_INCR_NS, 32'd8);
    wait_ticks(32);
    capture(a);
    wait_ticks(1000);
    capture(b);
    want = 96'(b.ticks - a.ticks) * {64'd8, 32'h4000_0000};
    got = {b.ns[63:0], b.frac[31:0]} - {a.ns[63:0], a.frac[31:0]};
    if (got !== want) error($sformatf("time advanced 0x%024h over %0d ticks, expected 0x%024h", got, b.ticks - a.ticks, want));
    time_write(R_INCR_NS, 32'd9);
    time_write(R_INCR_FRAC, 32'hC000_0001);
    wait_ticks(32);
    capture(a);
    wait_ticks(777);
    capture(b);
    want = 96'(b.ticks - a.ticks) * {64'd9, 32'hC000_0001};
    got = {b.ns[63:0], b.frac[31:0]} - {a.ns[63:0], a.frac[31:0]};
    if (got !== want) error($sformatf("time advanced 0x%024h over %0d ticks, expected 0x%024h", got, b.ticks - a.ticks, want));
    expect_time_reg(R_INCR_NS, 32'hFF, 32'd9, "INCR_NS");
    expect_time_reg(R_INCR_FRAC, '1, 32'hC000_0001, "INCR_FRAC");
    time_write(R_INCR_NS, 32'd8);
    time_write(R_INCR_FRAC, 32'd0);
    wait_ticks(32);
    end_case();
  endtask

  task automatic check_step(longint step);
    capture_t    a, b;
    logic [95:0] want, got;
    capture(a);
    time_write(R_STEP_LO, step[31:0]);
    time_write(R_STEP_HI, step[63:32]);
    time_write(R_STEP_GO, 32'd1);
    wait_ticks(50);
    capture(b);
    want = 96'(b.ticks - a.ticks) * {64'd8, 32'd0} + {step[63:0], 32'd0};
    got = {b.ns[63:0], b.frac[31:0]} - {a.ns[63:0], a.frac[31:0]};
    if (got !== want) error($sformatf("step of %0d ns: time moved 0x%024h in %0d ticks, expected 0x%024h",
                                      step, got, b.ticks - a.ticks, want));
  endtask

  task automatic case_step_set();
    access_t  r;
    capture_t c;
    longint   set_ns = 64'h0000_0012_3456_7800;
    begin_case("STEP positive and negative, SET, TIME_CAPTURE with the tick count");
    check_step(64'd123_456_789);
    check_step(-64'd5_000_000_001);
    check_step(64'd8);
    expect_time_reg(R_STEP_LO, '1, 32'd8, "STEP_LO");
    for (int k = 0; k < 2; k++) begin
      if (k == 1) begin
        end_case();
        begin_case("TIME_CAPTURE after an acknowledged SET_GO latches the new time");
        set_ns = 64'h0000_0034_5678_9A00;
      end
      time_write(R_SET_LO, set_ns[31:0]);
      time_write(R_SET_HI, set_ns[63:32]);
      time_access(1'b1, R_SET_GO, 32'd1, r);
      if (k == 0) wait_ticks(32);
      capture(c);
      if (c.frac != 0) error($sformatf("fraction 0x%08h after SET", c.frac));
      if ((c.ns - set_ns) % 8 != 0 || c.ns < set_ns || c.ns - set_ns > 8 * (c.ticks - r.req_tick))
        error($sformatf("capture reads %0d ns, SET of %0d ns requested %0d ticks earlier",
                        c.ns, set_ns, c.ticks - r.req_tick));
    end
    end_case();
  endtask

  task automatic case_records_off();
    begin_case("SFD records on all ports: tag, pin tick, PTP time, no schedule");
    set_time(64'd7_000_000_000);
    records_on = 1'b1;
    for (int i = 0; i < 3; i++) sfd_round();
    for (int p = 0; p < 8; p++) begin             // toggles 16 ticks apart on one port
      next_tick();
      sfd(p);
      wait_ticks(16);
      sfd(p);
    end
    drain_records();
    if (records_seen == 0) error("no record seen");
    end_case();
  endtask

  task automatic case_pps_out();
    longint rise_tick, fall_tick;
    begin_case("PPS_OUT rises at a whole second and falls 100 ms later");
    set_time(3 * SECOND_NS - 8000);
    pps_second = ptp_at(now_tick()) / SECOND_NS;
    pps_crossed = 1'b0;
    pps_check = 1'b1;
    rise_tick = tick_of(3 * SECOND_NS);
    wait_until(rise_tick + 200);
    if (pps_out !== 1'b1) error("PPS_OUT not high after the second");

    // The pulse is timed at a 63 ns increment, the largest the gate engine allows, so
    // that 100 ms take 1.6 million ticks.
    forget_time();
    time_write(R_INCR_NS, 32'd63);
    learn_time(63);
    fall_tick = tick_of(3 * SECOND_NS + PPS_HIGH_NS);
    wait_until(fall_tick + 20);
    if (pps_out !== 1'b0) error("PPS_OUT still high after 100 ms");
    pps_check = 1'b0;
    forget_time();
    time_write(R_INCR_NS, 32'd8);
    learn_time(8);
    end_case();
  endtask

  // PPS_IN rises 1.7 ns after a tick's edge, so the stamp is that tick's time or the next one's.
  task automatic pps_in_rise(string when, int low_ticks = 50);
    logic [31:0] lo, hi;
    longint      edge_tick, stamp;
    pps_in = 1'b0;
    pps_in_pulses = 0;
    wait_ticks(low_ticks);
    #1.3;
    edge_tick = now_tick();
    pps_in = 1'b1;
    wait_ticks(100);
    time_read(R_PPS_IN_LO, lo);
    time_read(R_PPS_IN_HI, hi);
    stamp = longint'({hi, lo});
    if (stamp < ptp_at(edge_tick) || stamp > ptp_at(edge_tick + 1))
      error($sformatf("PPS_IN edge %s in tick %0d (PTP %0d) stamped %0d", when, edge_tick, ptp_at(edge_tick), stamp));
    if (pps_in_pulses != 1) error($sformatf("%0d irq_pps_in pulses for the edge %s", pps_in_pulses, when));
  endtask

  // The level held high through the reset must give no edge in the 6 us after it.
  task automatic expect_no_pps_in(string reset_name);
    logic [31:0] lo, hi;
    wait_ticks(750);
    if (pps_in_pulses != 0)
      error($sformatf("%0d irq_pps_in pulses with PPS_IN held high through %s", pps_in_pulses, reset_name));
    time_read(R_PPS_IN_LO, lo);
    time_read(R_PPS_IN_HI, hi);
    if ({hi, lo} !== 64'd0) error($sformatf("PPS_IN reads %0d ns after %s without an edge", {hi, lo}, reset_name));
  endtask

  task automatic case_pps_in();
    begin_case("PPS_IN rising edge timestamped, irq_pps_in once");
    for (int k = 0; k < 2; k++) begin
      pps_in_rise($sformatf("%0d", k), 37 + k * 11);
      pps_in = 1'b0;
      wait_ticks(100);
    end
    end_case();
  endtask

  task automatic case_table_slave();
    logic [31:0] value;
    begin_case("cycle table slave: entries 0 and 255, halves, offset 11:0 without unit field");
    cyc_write(table_addr(7, 0, 0), 32'hFFFF_FFFF);
    cyc_write(table_addr(7, 0, 1), 32'hFFFF_FFFF);
    cyc_read(table_addr(7, 0, 0), value);
    if (value[27:0] !== 28'hFFF_FFFF) error($sformatf("port 7 entry 0 interval reads 0x%07h", value[27:0]));
    cyc_read(table_addr(7, 0, 1), value);
    if (value[7:0] !== 8'hFF) error($sformatf("port 7 entry 0 gates read 0x%02h", value[7:0]));
    cyc_write(table_addr(0, 255, 0), 32'h0ABC_DE8);
    cyc_write(table_addr(0, 255, 1), 32'h5A);
    cyc_write(table_addr(0, 128, 0), 32'h1234);
    cyc_write(table_addr(0, 0, 0), 32'h777);
    cyc_read(table_addr(0, 255, 0), value);
    if (value[27:0] !== 28'h0ABC_DE8) error($sformatf("port 0 entry 255 interval reads 0x%07h", value[27:0]));
    cyc_read(table_addr(0, 255, 1), value);
    if (value[7:0] !== 8'h5A) error($sformatf("port 0 entry 255 gates read 0x%02h", value[7:0]));
    cyc_read(table_addr(0, 128, 0), value);
    if (value[27:0] !== 28'h1234) error($sformatf("port 0 entry 128 (offset 0x100) reads 0x%07h", value[27:0]));
    cyc_read(table_addr(0, 0, 0), value);
    if (value[27:0] !== 28'h777) error($sformatf("port 0 entry 0 reads 0x%07h after a write to offset 0x100", value[27:0]));

    // offsets above entry 255 and ports above 7 are unlisted
    cyc_write(16'h0200, 32'h999);
    cyc_write(16'h0FFE, 32'h999);
    cyc_write(16'h8000, 32'h999);
    cyc_read(table_addr(0, 0, 0), value);
    if (value[27:0] !== 28'h777) error($sformatf("port 0 entry 0 reads 0x%07h after unlisted writes", value[27:0]));
    cyc_read(16'h0200, value);
    if (value !== 32'd0) error($sformatf("offset 0x200 reads 0x%08h", value));
    cyc_read(16'h8000, value);
    if (value !== 32'd0) error($sformatf("port 8 reads 0x%08h", value));
    cyc_read(table_addr(3, 0, 0), value);
    if (value[27:0] !== 28'd0) error("port 3 entry 0 changed by writes to other ports");
    end_case();
  endtask

  longint base_ns, base_tick;
  bit     bank_a;

  task automatic case_schedule_start(string condition = "");
    logic [31:0] value;
    access_t     r;
    longint      phase, number, cycle_ns;
    bit          bank;
    begin_case({"schedule starts at BASE, gates per tick, phase and CYCLE_COUNT in records", condition});
    set_time(64'h0000_0002_0000_0000);
    time_write(R_CYCLE_TIME, 32'(CYCLE_A));
    write_image(0);
    time_read(R_SWAP_CTRL, value);
    bank_a = !value[8];
    base_ns = ptp_at(now_tick()) + 40_000;
    time_write(R_BASE_LO, base_ns[31:0]);
    time_write(R_BASE_HI, base_ns[63:32]);
    clear_claims();
    time_access(1'b1, R_SCHED_CTRL, 32'd1, r);
    base_tick = tick_of(base_ns);
    push_cycle_epoch(r.req_tick, EPOCH_UNKNOWN);
    push_cycle_epoch(base_tick, EPOCH_RUN, base_ns, 0, CYCLE_A, bank_a);
    push_gate_epoch(base_tick, 0);
    gate_check = 1'b1;
    lookahead_check = 1'b1;
    exact_check = 1'b1;
    core_bank_check = 1'b1;
    lookahead_from = now_tick() + SNAP_AGE;
    expect_time_reg(R_SWAP_CTRL, 32'h100, bank_a ? 32'h100 : 32'h0, "bank in force after the enable");
    expect_time_reg(R_CYCLE_TIME_ACTIVE, '1, 32'(CYCLE_A), "CYCLE_TIME_ACTIVE");
    expect_time_reg(R_SCHED_CTRL, 32'h1, 32'h1, "SCHED_CTRL");

    sfd_split(base_tick);
    sfd_split(base_tick + 20);
    for (int k = 0; k < 3; k++) begin
      wait_phase(10_000);
      time_read(R_CYCLE_COUNT, value);
      if (value !== 32'(k)) error($sformatf("CYCLE_COUNT %0d in cycle %0d", value, k));
      sfd_split(now_tick() + 40 * (k + 1));
      sfd_split(base_tick + longint'(k + 1) * CYCLE_A / 8);
    end
    drain_records();
    void'(sched_at(now_tick(), phase, number, bank, cycle_ns));
    if (number < 3) error("schedule did not run three cycles");
    $display("    %0d ticks of gate_tx, %0d look-ahead claims, %0d exact closes checked so far",
             gate_ticks_checked, claims_made, exact_closes);
    end_case();
  endtask

  longint swap_ns, swap_tick;

  task automatic case_swap_deferred();
    logic [31:0] value;
    access_t     r;
    begin_case("swap: deferred 32 us, second request refused, shadow writes dropped, status");
    time_write(R_CYCLE_TIME, 32'(CYCLE_A));
    write_image(1);
    time_write(R_SWAP_LO, 32'd0);
    time_write(R_SWAP_HI, 32'd0);
    wait_phase(10_000);
    refused_pulses = 0;
    shadow_pulses = 0;
    swap_done_pulses = 0;
    request_swap(0, 1, CYCLE_A, swap_ns, swap_tick);
    expect_time_reg(R_SWAP_CTRL, 32'h107, bank_a ? 32'h101 : 32'h001, "SWAP_CTRL after the request");

    time_access(1'b1, R_SWAP_CTRL, 32'd1, r);
    repeat (4) next_core();
    if (refused_pulses != 1) error($sformatf("%0d err_swap_refused pulses for a second request", refused_pulses));
    expect_time_reg(R_SWAP_CTRL, 32'h107, bank_a ? 32'h105 : 32'h005, "SWAP_CTRL after a refused request");

    cyc_write(table_addr(2, 0, 0), 32'd64);
    cyc_write(table_addr(2, 0, 1), 32'h0F);
    time_write(R_CYCLE_TIME, 32'd5000);
    repeat (6) next_core();
    if (shadow_pulses != 3) error($sformatf("%0d err_shadow_write pulses for three writes while pending", shadow_pulses));
    cyc_read(table_addr(2, 0, 0), value);
    if (value[27:0] !== 28'(image_interval[1][2][0])) error($sformatf("shadow entry written while pending: 0x%07h", value[27:0]));
    cyc_read(table_addr(2, 0, 1), value);
    if (value[7:0] !== image_gates[1][2][0]) error($sformatf("shadow gates written while pending: 0x%02h", value[7:0]));
    expect_time_reg(R_CYCLE_TIME, '1, 32'(CYCLE_A), "CYCLE_TIME written while pending");

    // records on both sides of the cycle start and of the gate change
    sfd_split(swap_tick);
    sfd_split(swap_tick + longint'(ct_delay));
    wait_until(swap_tick + 400);
    expect_time_reg(R_SWAP_CTRL, 32'h103, bank_a ? 32'h002 : 32'h102, "SWAP_CTRL after the swap");
    if (core_swap_pending) error("core_swap_pending still set after the swap");
    if (swap_done_pulses != 1 || swap_done_tick < swap_tick || swap_done_tick > swap_tick + 400)
      error($sformatf("%0d irq_swap_done pulses, last at tick %0d, swap at %0d", swap_done_pulses, swap_done_tick, swap_tick));
    wait_until(swap_tick + 2 * CYCLE_A / 8 + 100);
    drain_records();

    // the shadow takes writes again
    cyc_write(table_addr(2, 0, 0), 32'd4100);
    cyc_read(table_addr(2, 0, 0), value);
    if (value[27:0] !== 28'd4100) error("shadow write after the swap dropped");
    cyc_write(table_addr(2, 0, 0), image_interval[0][2][0]);
    end_case();
  endtask

  task automatic case_swap_at_time();
    longint phase, number, cycle_ns, start_ns;
    bit     bank;
    begin_case("swap at a requested cycle start, new cycle time, gates CT_DELAY ticks later");
    for (int i = 0; i < image_written[2][5]; i++) begin
      cyc_write(table_addr(5, i, 0), image_interval[2][5][i]);
      cyc_write(table_addr(5, i, 1), 32'(image_gates[2][5][i]));
    end
    time_write(R_CYCLE_TIME, 32'(CYCLE_B));
    wait_phase(9_000);
    ct_delay = 16'd200;
    wait_phase(10_000);
    void'(sched_at(now_tick(), phase, number, bank, cycle_ns));
    start_ns = ptp_at(now_tick()) - phase + 4 * CYCLE_A;
    time_write(R_SWAP_LO, start_ns[31:0]);
    time_write(R_SWAP_HI, start_ns[63:32]);
    swap_done_pulses = 0;
    request_swap(start_ns, 2, CYCLE_B, swap_ns, swap_tick);
    if (swap_ns != start_ns) error("swap time setup does not land on a cycle start");
    expect_time_reg(R_SWAP_CTRL, 32'h7, 32'h1, "SWAP_CTRL after an accepted request");
    sfd_split(swap_tick);
    sfd_split(swap_tick + longint'(ct_delay));
    sfd_split(swap_tick + CYCLE_B / 8);
    wait_until(swap_tick + 400);
    expect_time_reg(R_CYCLE_TIME_ACTIVE, '1, 32'(CYCLE_B), "CYCLE_TIME_ACTIVE after the swap");
    expect_time_reg(R_CYCLE_TIME, '1, 32'(CYCLE_A), "CYCLE_TIME of the shadow after the swap");
    expect_time_reg(R_SWAP_CTRL, 32'h103, bank_a ? 32'h102 : 32'h002, "SWAP_CTRL after the swap");
    if (swap_done_pulses != 1) error($sformatf("%0d irq_swap_done pulses", swap_done_pulses));
    wait_until(swap_tick + 3 * CYCLE_B / 8);
    ct_delay = 16'(CT_DELAY_RESET);
    drain_records();
    end_case();
  endtask

  task automatic case_record_cycle();
    begin_case("records carry the cycle number in their cycle field");
    if (cycle_fields == 0) error("no record taken while the schedule ran");
    if (cycle_field_errors != 0)
      error($sformatf("%0d of %0d records wrong, first %s", cycle_field_errors, cycle_fields, cycle_field_first));
    end_case();
  endtask

  task automatic case_core_time();
    begin_case("core_now within CORE_ERR_TICKS of ticks_tx at every core cycle");
    // checked by the monitor since startup
    if (core_err_worst > CORE_ERR_TICKS) error($sformatf("worst core time error %0d ticks", core_err_worst));
    $display("    worst core time error %0d ticks", core_err_worst);
    end_case();
  endtask

  task automatic case_holdover();
    access_t r;
    longint  rise;
    begin_case("holdover raised after HOLDOVER x 65,536 ticks without a time write");
    time_write(R_HOLDOVER, 32'd1);
    time_access(1'b1, R_INCR_NS, 32'd8, r);
    rise = -1;
    while (now_tick() < r.ack_tick + 65536 + 64) begin
      next_core();
      if (holdover === 1'b1 && rise < 0) rise = now_tick();
    end
    if (rise < 0) error("holdover not raised");
    else if (rise < r.req_tick + 65536 || rise > r.ack_tick + 65536 + 16)
      error($sformatf("holdover raised at tick %0d, the INCR_NS write spans ticks %0d to %0d", rise, r.req_tick, r.ack_tick));
    sfd_round();
    time_access(1'b1, R_INCR_FRAC, 32'd0, r);
    repeat (10) next_core();
    if (holdover !== 1'b0) error("holdover still set after a time write");
    time_write(R_HOLDOVER, 32'd1907);
    drain_records();
    end_case();
  endtask

  // The gates follow the old grid until the take-over and the new one from the bound,
  // both counted from the tick at which the step lands in the PTP clock. The testbench
  // sees only the STEP_GO write, so it takes the landing at the write's acknowledge for
  // the bound and at the call for the take-over, which makes both checks late rather
  // than early. Figures from the time note, Bound after a step or SET:
  //   take-over  4 + n ticks after the landing at the earliest, n whole cycle times
  //   bound      276 + n ticks after the landing, for a step under 2^22 ns and 256 entries
  // Between the two the engine holds the gates of the old place while it seeks, and
  // gate_tx is not checked there. Closes reported before the step are dropped with it,
  // because a step moves every gate edge in ticks.
  localparam longint TAKE_OVER_TICKS = 64'd4;
  localparam longint BOUND_TICKS     = 64'd276;

  task automatic step_running(longint step_ns);
    access_t  r;
    capture_t c;
    longint   phase, number, cycle_ns, cycles, bound, call_tick;
    bit       bank;
    void'(sched_at(now_tick(), phase, number, bank, cycle_ns));
    cycles = (step_ns < 0 ? -step_ns : step_ns) / cycle_ns;

    // open the blind window before the write can land
    call_tick = now_tick();
    lookahead_from = 64'h7FFF_FFFF_FFFF_FFFF;
    clear_claims();
    blind_from = call_tick + TAKE_OVER_TICKS + cycles;
    blind_until = 64'h7FFF_FFFF_FFFF_FFFF;
    time_write(R_STEP_LO, step_ns[31:0]);
    time_write(R_STEP_HI, step_ns[63:32]);
    time_access(1'b1, R_STEP_GO, 32'd1, r);

    // new time from the bound on
    bound = r.ack_tick + BOUND_TICKS + cycles;
    anchor_ns += step_ns;
    blind_until = bound;
    bound_instant = bound;
    bound_ticks_checked = 0;
    lookahead_from = bound + SNAP_AGE;
    wait_ticks(32);
    capture(c);
    if (c.ns != ptp_at(c.ticks))
      error($sformatf("step of %0d ns: PTP time %0d at tick %0d, expected %0d", step_ns, c.ns, c.ticks, ptp_at(c.ticks)));
    anchor_tick = c.ticks;
    anchor_ns = c.ns;

    wait_ticks(16);
    sfd_round();
    sfd_round();
    wait_until(bound + CYCLE_B / 8);
    sfd_round();
    $display("    step of %0d ns: acknowledged at tick %0d, gates checked from instant %0d, %0d ticks after it",
             step_ns, r.ack_tick, bound, bound_ticks_checked);
    if (bound_ticks_checked < CYCLE_B / 8)
      error($sformatf("only %0d ticks of gate_tx checked after the bound", bound_ticks_checked));
    bound_instant = -1;
  endtask

  task automatic case_step_running();
    begin_case("step while the schedule runs keeps the cycle grid");
    wait_phase(4_000);
    step_running(2 * CYCLE_B + 4000);
    step_running(-(CYCLE_B + 8000));
    wait_ticks(2 * CYCLE_B / 8);
    drain_records();
    end_case();
  endtask

  // The take-over is placed from 4 to 20 ticks before a cycle end of the new
  // grid, where a seek keeps the last entry of a short list just before the
  // wrap. The first step finds the timer phase at which its take-over lands,
  // and each later step moves that phase by its own difference.
  longint takeover_phase = -1;

  always @(posedge clk_tx)
    if (dut.u_time_base.u_timer.resync === 1'b1) takeover_phase = longint'(dut.u_time_base.u_timer.phase);

  task automatic case_step_cycle_end();
    longint phase, number, cycle_ns, first_step, landed;
    bit     bank;
    begin_case("step whose take-over lands in the last ticks of a cycle");
    wait_phase(4_000);
    void'(sched_at(now_tick(), phase, number, bank, cycle_ns));
    first_step = cycle_ns + 4_000;
    takeover_phase = -1;
    step_running(first_step);
    landed = takeover_phase;
    if (landed < 0) error("no take-over seen at the cycle timer");
    for (longint left = 4; left <= 20 && landed >= 0; left += 2) begin
      longint step;
      step = first_step + ((cycle_ns - 8 * left - landed) % cycle_ns + cycle_ns) % cycle_ns;
      wait_phase(4_000);
      takeover_phase = -1;
      step_running(step);
      $display("    take-over at timer phase %0d, %0d ticks before the cycle end", takeover_phase,
               (cycle_ns - takeover_phase) / 8);
    end
    wait_ticks(2 * cycle_ns / 8);
    drain_records();
    end_case();
  endtask

  // A SET is placed by the division in every case, under carry_on while the schedule
  // runs. The gates and the look-ahead are left unchecked here, because port 3 of
  // the images needs longer to seek than the records take.
  task automatic case_set_running();
    longint      set_ns, phase, number, cycle_ns;
    logic [31:0] value;
    bit          bank;
    bit          checks [3];
    begin_case("SET while the schedule runs: cycle number and phase from the division");
    checks = '{gate_check, lookahead_check, exact_check};
    gate_check = 1'b0;
    lookahead_check = 1'b0;
    exact_check = 1'b0;
    for (int k = 0; k < 2; k++) begin
      wait_phase(4_000);
      set_ns = ptp_at(now_tick()) + ((k == 0) ? 64'sd3_000_000_120 : -64'sd1_500_000_080);
      set_time(set_ns);
      wait_ticks(100);
      sfd_round();
      sfd_round();
      wait_phase(4_000);
      time_read(R_CYCLE_COUNT, value);
      void'(sched_at(now_tick(), phase, number, bank, cycle_ns));
      if (value !== 32'(number)) error($sformatf("CYCLE_COUNT %0d after SET %0d, expected %0d", value, k, number));
      sfd_round();
    end
    drain_records();
    {gate_check, lookahead_check, exact_check} = {checks[0], checks[1], checks[2]};
    end_case();
  endtask

  task automatic case_core_reset();
    access_t     r;
    logic [31:0] value;
    begin_case("rst_core alone: records flushed, no acknowledge, first access served, tables kept");
    for (int k = 0; k < 2; k++) begin
      consume = 1'b0;
      sfd_round();
      repeat (8) next_core();
      if (ts_valid !== 8'hFF) error($sformatf("ts_valid 0x%02h with a record waiting on every port", ts_valid));
      rst_core = 1'b1;
      for (int p = 0; p < 8; p++) expected[p] = {};
      records_on = 1'b0;
      repeat (2) next_core();
      consume = 1'b1;
      fork
        time_access(1'b0, R_CYCLE_TIME_ACTIVE, '0, r, 1'b1, 1'b1);
        begin
          next_tick();
          sfd(3);
        end
      join
      cyc_access(1'b0, table_addr(0, 1, 0), '0, r, 1'b1, 1'b1);
      repeat (3) next_core();
      rst_core = 1'b0;
      lookahead_from = now_tick() + 2 * SNAP_AGE;
      if (k == 0) begin
        cyc_access(1'b0, table_addr(0, 1, 0), '0, r, 1'b1);
        if (r.acked && r.data[27:0] !== 28'(image_interval[1][0][1]))
          error($sformatf("shadow entry reads 0x%07h in the first cycle after rst_core", r.data[27:0]));
      end else begin
        time_access(1'b0, R_CYCLE_TIME_ACTIVE, '0, r, 1'b1);
        if (r.acked && r.data !== 32'(CYCLE_B))
          error($sformatf("CYCLE_TIME_ACTIVE reads %0d in the first cycle after rst_core", r.data));
      end
      wait_ticks(20);
      records_on = 1'b1;
      sfd_round();
      drain_records();
    end
    for (int p = 0; p < 8; p++) begin
      cyc_read(table_addr(p, 0, 0), value);
      if (value[27:0] !== 28'(image_interval[1][p][0])) error($sformatf("port %0d shadow entry 0 lost over rst_core", p));
    end
    end_case();
  endtask

  // rst_tx rises at a tick, where the time and the gates stop being known
  task automatic raise_rst_tx();
    next_tick();
    rst_tx = 1'b1;
    push_cycle_epoch(now_tick() - 1, EPOCH_UNKNOWN);
    gate_check = 1'b0;
    lookahead_check = 1'b0;
    core_bank_check = 1'b0;
  endtask

  task automatic case_tx_reset();
    access_t     r;
    capture_t    c;
    longint      release_tick;
    logic [31:0] value;
    begin_case("rst_tx alone: tick count runs on, PTP time and schedule reset, first access served");
    consume = 1'b0;
    forget_time();
    time_write(R_INCR_FRAC, 32'h1234);
    sfd_round();
    repeat (8) next_core();
    raise_rst_tx();
    for (int p = 0; p < 8; p++) expected[p] = {};
    records_on = 1'b0;
    repeat (2) next_core();
    consume = 1'b1;
    time_access(1'b0, R_TIME_TICKS, '0, r, 1'b1, 1'b1);
    wait_ticks(150);
    next_tick();
    rst_tx = 1'b0;
    release_tick = now_tick();
    next_core();
    time_access(1'b1, R_TIME_CAPTURE, 32'd1, r, 1'b1);
    time_read(R_TIME_TICKS, value);
    if (longint'(value) < r.req_tick || longint'(value) > r.ack_tick)
      error($sformatf("TIME_TICKS %0d after rst_tx, capture spans ticks %0d to %0d", value, r.req_tick, r.ack_tick));
    capture(c);
    if (c.ns < 0 || c.ns > 8 * (c.ticks - release_tick + 4))
      error($sformatf("PTP time %0d ns %0d ticks after rst_tx", c.ns, c.ticks - release_tick));
    expect_time_reg(R_SCHED_CTRL, 32'h1, 32'h0, "SCHED_CTRL after rst_tx");
    expect_time_reg(R_INCR_FRAC, '1, 32'd0, "INCR_FRAC after rst_tx");
    anchor_tick = c.ticks;
    anchor_ns = c.ns;
    time_known = 1'b1;
    push_cycle_epoch(now_tick(), EPOCH_OFF);
    records_on = 1'b1;
    sfd_round();
    drain_records();
    end_case();
  endtask

  // FIRST CYCLE AFTER A CLK_TX RESET
  // Added for the reset rule of the specification. rst_tx resets neither the cycle table
  // slave nor the tables, so a table write and read while rst_tx is asserted are answered,
  // and a read made in the first core cycle after rst_tx returns the written entry. An SFD
  // toggled in the first tick after rst_tx gives its exact record, or none while the
  // timestamp crossing is still in reset (note, Timestamp records). It is awaited for the
  // 236 core cycles (3 x 75 + 11) within which the same note puts a record in the log. The
  // next round of SFDs must give every record.
  task automatic case_tx_reset_first_cycle();
    access_t r;
    begin_case("rst_tx alone: cycle table served in reset and in the first core cycle after, SFD in the first tick after");
    records_on = 1'b1;
    consume = 1'b1;
    forget_time();
    raise_rst_tx();
    repeat (2) next_core();
    cyc_access(1'b1, table_addr(5, 7, 0), 32'h0C0F_FEE0, r);
    cyc_access(1'b0, table_addr(5, 7, 0), '0, r);
    if (r.acked && r.data[27:0] !== 28'hC0F_FEE0)
      error($sformatf("shadow entry reads 0x%07h while rst_tx is asserted", r.data[27:0]));
    cyc_access(1'b1, table_addr(5, 7, 0), 32'h0000_1F40, r);
    wait_ticks(40);

    next_tick();
    rst_tx = 1'b0;
    fork
      cyc_access(1'b0, table_addr(5, 7, 0), '0, r, 1'b1);
      sfd(0);
    join
    if (r.acked && r.data[27:0] !== 28'h000_1F40)
      error($sformatf("shadow entry reads 0x%07h in the first core cycle after rst_tx", r.data[27:0]));
    repeat (236) next_core();
    if (expected[0].size() == 1) begin
      $display("    %s: no record of the SFD in the first tick after rst_tx, which the note allows", case_name);
      expected[0] = {};
    end
    push_cycle_epoch(now_tick(), EPOCH_OFF);
    sfd_round();
    drain_records();
    end_case();
  endtask

  // BANK IN FORCE THROUGH A CLK_TX RESET
  // With bank 1 in force and the schedule off, rst_tx is held for 40 ticks, entry 7 of
  // port 5 (half 0) is written with 0x1234 in core cycle 10 after the reset ends and read
  // back in cycle 60. core_bank must read 1 in every core cycle after the reset.
  task automatic case_tx_reset_bank();
    access_t     r;
    logic [31:0] value;
    int          write_cycles;
    begin_case("rst_tx with bank 1 in force: core_bank stays 1, a shadow write in core cycle 10 after the reset is kept");
    records_on = 1'b0;
    forget_time();
    time_read(R_SWAP_CTRL, value);
    if (!value[8]) begin
      push_cycle_epoch(now_tick(), EPOCH_UNKNOWN);
      time_write(R_SCHED_CTRL, 32'd1);
      time_write(R_SCHED_CTRL, 32'd0);
      time_read(R_SWAP_CTRL, value);
    end
    if (!value[8]) error("bank in force is not 1 before the reset");
    expect_time_reg(R_SCHED_CTRL, 32'h1, 32'h0, "SCHED_CTRL before the reset");

    raise_rst_tx();
    wait_ticks(39);
    next_tick();
    rst_tx = 1'b0;
    fork
      for (int n = 1; n <= 70; n++) begin
        next_core();
        if (core_bank !== 1'b1) error($sformatf("core_bank %b in core cycle %0d after rst_tx", core_bank, n));
      end
      begin
        repeat (10) next_core();
        cyc_access(1'b1, table_addr(5, 7, 0), 32'h0000_1234, r, 1'b1);
        write_cycles = r.cycles;
        repeat (50 - write_cycles) next_core();
        cyc_access(1'b0, table_addr(5, 7, 0), '0, r, 1'b1);
        if (r.acked && r.data[27:0] !== 28'h000_1234)
          error($sformatf("entry 7 of port 5 reads 0x%07h in core cycle 60 after rst_tx", r.data[27:0]));
      end
    join
    push_cycle_epoch(now_tick(), EPOCH_OFF);
    end_case();
  endtask

  // arst with both domain resets, as RESET_N gives them
  task automatic hard_reset();
    arst = 1'b1;
    rst_core = 1'b1;
    rst_tx = 1'b1;
    repeat (4) next_core();
    arst = 1'b0;
    repeat (3) next_core();
    rst_tx = 1'b0;
    rst_core = 1'b0;
  endtask

  task automatic case_arst_ticks();
    begin_case("ticks_tx restarts only with arst");
    core_time_check = 1'b0;
    records_on = 1'b0;
    next_core();
    hard_reset();
    repeat (20) next_tick();
    if (now_tick() > 40) error($sformatf("ticks_tx reads %0d 20 ticks after arst", now_tick()));
    end_case();
  endtask

  // PPS_IN THROUGH A RESET
  task automatic case_pps_in_reset(bit hard);
    string reset_name = hard ? "arst" : "rst_tx";
    begin_case($sformatf("PPS_IN held high through %s: no capture and no irq_pps_in until the next rising edge", reset_name));
    records_on = 1'b0;
    if (hard) core_time_check = 1'b0;
    set_time(64'd5_000_000_000);
    pps_in_rise({"before ", reset_name});
    pps_in_pulses = 0;
    raise_rst_tx();
    if (hard) begin
      hard_reset();
    end else begin
      wait_ticks(40);
      next_tick();
      rst_tx = 1'b0;
    end
    expect_no_pps_in(reset_name);
    push_cycle_epoch(now_tick(), EPOCH_OFF);
    set_time(64'd9_000_000_000);
    pps_in_rise({"after ", reset_name});
    pps_in = 1'b0;
    end_case();
  endtask

  // LATE SWEEP RELEASE AT ONE PORT
  logic late_hold = 1'b0;

  // In the +late_sweep run the reset of port 5's sweep line is held one tick past the
  // first release of xrst_tx. The run stops if the force missed the line or reached
  // the others.
  initial if ($test$plusargs("late_sweep")) begin
    late_hold = 1'b1;
    force dut.u_gate_engine.g_port[5].u_site.xrst_tx = late_hold;
    @(negedge dut.xrst_tx);
    @(posedge clk_tx);
    #0.4;
    late_hold = 1'b0;
    for (int p = 0; p < 8; p++)
      if ((dut.u_gate_engine.sweep_seen[p] == dut.u_gate_engine.sweep + 5'd1) == (p == 5)) begin
        $display("FAIL late sweep release not applied to port 5 alone (port %0d)", p);
        $finish;
      end
    @(posedge clk_tx);
    #0.4;
    if (dut.u_gate_engine.sweep_seen[5] != 5'd2) begin
      $display("FAIL port 5's sweep released other than one tick late");
      $finish;
    end
    release dut.u_gate_engine.g_port[5].u_site.xrst_tx;
  end

  initial begin
    total_pass = 0;
    total_fail = 0;
    clear_claims();
    push_cycle_epoch(0, EPOCH_OFF);
    define_images();
    core_time_check = 1'b1;

    // The 100 ms pulse takes most of the simulated time, so it runs as a process of its own.
    if ($test$plusargs("pps")) begin
      $display("PLAN 1");
      release_resets();
      repeat (700) next_core();
      case_pps_out();
    end else if ($test$plusargs("late_sweep")) begin
      $display("PLAN 1");
      release_resets();
      records_on = 1'b1;
      case_schedule_start(", port 5's sweep released a tick late");
    end else begin
      $display("PLAN 24");
      case_startup();
      case_time_rate();
      case_step_set();
      case_records_off();
      case_pps_in();
      case_table_slave();
      case_schedule_start();
      case_swap_deferred();
      case_swap_at_time();
      case_holdover();
      case_step_running();
      case_step_cycle_end();
      case_set_running();
      case_core_reset();
      case_tx_reset();
      case_core_time();
      case_record_cycle();
      case_arst_ticks();
      case_tx_reset_first_cycle();
      case_tx_reset_bank();
      case_pps_in_reset(1'b0);
      case_pps_in_reset(1'b1);
    end
    $display("DONE");
    $finish;
  end

  initial begin
    #60ms;
    $display("FAIL time-out in %s", case_name);
    $finish;
  end

endmodule
