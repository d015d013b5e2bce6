// Unit testbench of the classifier with a receive lane, a timestamp FIFO and a register master.
`timescale 1ns / 1ps
module tb_classifier;
  import tsn_pkg::*;

  // SETTINGS
  // Instance 1 is the same unit with its rate-state epoch cut from 2^28 to 2^11 core cycles,
  // so that a stream can age out within the run. Every other check applies to both.
  localparam int PORT      = 5;
  localparam int NDUT      = 2;
  localparam int AGE_SHORT = 11;
  localparam int MAXF      = 4096;
  localparam int ST        = 0;            // register slaves
  localparam int PR        = 1;

  localparam int F_KEY = 0, F_ACTION = 1, F_OPEN = 2, F_CLOSE = 3, F_BAG = 4, F_MAXLEN = 5;
  localparam logic [31:0] FIELD_BITS [6] = '{32'h8000_7FFF, 32'h0013_31FF, 32'hFFFF_FFFF,
                                             32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h0000_07FF};

  // CLOCK AND RESET
  logic clk = 1'b0;
  always #6.4 clk = !clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic rst_core = 1'b1;
  logic arst = 1'b1;

  // DRIVEN INPUTS
  logic        lane_valid = 1'b0;
  lane_t       lane = '0;
  logic [3:0]  lane_tag = '0;
  rx_status_t  lane_status = '0;
  logic [15:0] ct_delay = 16'd125;
  logic        core_bank = 1'b0;
  logic        core_swap_pending = 1'b0;

  logic        st_req = 1'b0, st_we = 1'b0;
  logic [15:0] st_addr = '0;
  logic [31:0] st_wdata = '0;
  logic        port_req = 1'b0, port_we = 1'b0;
  logic [15:0] port_addr = '0;
  logic [31:0] port_wdata = '0;

  // UNIT OUTPUTS
  logic        ts_valid   [NDUT];
  ts_rec_t     ts_rec     [NDUT];
  logic        ts_pop     [NDUT];
  logic        out_valid  [NDUT];
  lane_t       out_lane   [NDUT];
  rx_status_t  out_status [NDUT];
  logic        cls_valid  [NDUT];
  cls_t        cls        [NDUT];
  logic        out_drop   [NDUT];
  logic        err_shadow [NDUT];
  logic        st_ack     [NDUT];
  logic [31:0] st_rdata   [NDUT];
  logic        port_ack   [NDUT];
  logic [31:0] port_rdata [NDUT];

  classifier #(.PORT(PORT)) dut_full (
    .clk_core(clk), .rst_core, .arst,
    .lane_valid, .lane, .lane_tag, .lane_status,
    .ts_valid(ts_valid[0]), .ts_rec(ts_rec[0]), .ts_pop(ts_pop[0]),
    .ct_delay, .core_bank, .core_swap_pending,
    .out_valid(out_valid[0]), .out_lane(out_lane[0]), .out_status(out_status[0]),
    .cls_valid(cls_valid[0]), .cls(cls[0]), .out_drop(out_drop[0]),
    .err_shadow_write(err_shadow[0]),
    .st_reg_req(st_req), .st_reg_we(st_we), .st_reg_addr(st_addr), .st_reg_wdata(st_wdata),
    .st_reg_ack(st_ack[0]), .st_reg_rdata(st_rdata[0]),
    .port_reg_req(port_req), .port_reg_we(port_we), .port_reg_addr(port_addr),
    .port_reg_wdata(port_wdata), .port_reg_ack(port_ack[0]), .port_reg_rdata(port_rdata[0])
  );

  classifier #(.PORT(PORT), .AGE_LOG2(AGE_SHORT)) dut_age (
    .clk_core(clk), .rst_core, .arst,
    .lane_valid, .lane, .lane_tag, .lane_status,
    .ts_valid(ts_valid[1]), .ts_rec(ts_rec[1]), .ts_pop(ts_pop[1]),
    .ct_delay, .core_bank, .core_swap_pending,
    .out_valid(out_valid[1]), .out_lane(out_lane[1]), .out_status(out_status[1]),
    .cls_valid(cls_valid[1]), .cls(cls[1]), .out_drop(out_drop[1]),
    .err_shadow_write(err_shadow[1]),
    .st_reg_req(st_req), .st_reg_we(st_we), .st_reg_addr(st_addr), .st_reg_wdata(st_wdata),
    .st_reg_ack(st_ack[1]), .st_reg_rdata(st_rdata[1]),
    .port_reg_req(port_req), .port_reg_we(port_we), .port_reg_addr(port_addr),
    .port_reg_wdata(port_wdata), .port_reg_ack(port_ack[1]), .port_reg_rdata(port_rdata[1])
  );

  // CASE BOOKKEEPING
  int    errors = 0;
  int    case_mark = 0;
  int    shown = 0;
  string case_name = "";
  string case_first = "";
  int    cases_passed = 0, cases_failed = 0;

  function automatic void fail(input string text);
    errors++;
    if (case_first == "") case_first = text;
    if (shown < 20) $display("    %0d %s: %s", cycle, case_name, text);
    shown++;
  endfunction

  task automatic begin_case(input string name);
    case_name  = name;
    case_mark  = errors;
    case_first = "";
    shown      = 0;
  endtask

  task automatic end_case();
    if (errors == case_mark) begin
      cases_passed++;
      $display("PASS %s", case_name);
    end else begin
      cases_failed++;
      $display("FAIL %s: %s (%0d errors)", case_name, case_first, errors - case_mark);
    end
  endtask

  // FRAMES AND EXPECTED RESULTS
  class Expect;
    bit     any;                           // cut by a reset, not checked
    bit     drop;
    int     reason;
    bit     check_class;
    int     tclass, mask;
    bit     check_hit, hit;
    int     stream;
    bit     check_trap, trap;
    bit     check_role;
    int     role;
    bit     check_ts;
    ticks_t ts;
    logic [31:0] ts_ns;
    bit     check_times;
    ticks_t release_tick, deadline;
    bit     out_drop;
    int     lat_word, lat_cycles;
    int     lat_slack;                     // extra cycles allowed on top of lat_cycles
    Expect  alt;                           // other result the documents allow, or null
    string  name;
  endclass

  class Frame;
    byte unsigned data[$];
    logic [3:0]   tag;
    rx_status_t   status;
    ts_rec_t      rec;
    bit           has_rec;
    int           rec_at;                  // cycle after the sof word at which the record is at the FIFO head
    bit           paired;                  // the record is there in time
    bit           ends_early;              // ends before its decision
    bit           rx_drop;                 // eof with a bad status in the decision cycle
    bit           in_reload;               // header completes during the key reload
    bit           any;
    int           gap;                     // idle cycles, or extra wire bytes at line rate
    int           lat_word, lat_cycles;
    int           lat_slack;
    int           want_reason = -2;        // what the case means to send, -1 forwarded, -2 not stated
    int           want_entry = -2;         // -1 miss
    string        name;
  endclass

  function automatic Frame want(input Frame f, input int reason, input int entry = -2);
    f.want_reason = reason;
    f.want_entry = entry;
    return f;
  endfunction

  // STREAM TABLE MODEL
  bit        key_valid [64];
  bit [2:0]  key_pcp   [64];
  bit [11:0] key_vid   [64];
  bit [8:0]  act_mask  [64];
  bit [1:0]  act_class [64];
  bit [1:0]  act_role  [64];
  bit        act_trap  [64];
  bit [31:0] win_open  [2][64];
  bit [31:0] win_close [2][64];
  bit [23:0] bag       [64];
  bit [10:0] max_len   [64];
  bit        rate_valid [NDUT][64];
  ticks_t    rate_last  [NDUT][64];
  bit [1:0]  port_ctrl    = 2'b11;
  bit [8:0]  default_mask = '0;
  bit [11:0] default_vid  = 12'd1;

  int cnt_classified [NDUT];
  int cnt_hit_lo     [NDUT];
  int cnt_hit_hi     [NDUT];
  int cnt_trapped    [NDUT];
  int cnt_drop       [NDUT][9];

  function automatic void model_reset();
    for (int d = 0; d < NDUT; d++) begin
      cnt_classified[d] = 0;
      cnt_hit_lo[d] = 0;
      cnt_hit_hi[d] = 0;
      cnt_trapped[d] = 0;
      for (int r = 0; r < 9; r++) cnt_drop[d][r] = 0;
      for (int e = 0; e < 64; e++) rate_valid[d][e] = 1'b0;
    end
  endfunction

  function automatic Expect dropped(input Expect x, input int d, input int reason, input int entry);
    x.drop = 1'b1;
    x.reason = reason;
    cnt_drop[d][reason]++;
    if (entry >= 0) cnt_hit_hi[d]++;      // whether a dropped hit counts as a hit is left open
    return x;
  endfunction

  // The model's result must be the one the case was written for, so that a slip in the
  // testbench cannot turn a case into a different, passing one.
  function automatic Expect predict(input Frame f, input int d);
    Expect x = predict_rules(f, d);
    int    reason = x.drop ? x.reason : -1;
    int    entry = x.hit ? x.stream : -1;
    if (!x.any && f.want_reason != -2 && reason != f.want_reason)
      fail($sformatf("testbench model gives reason %0d for \"%s\", the case intends %0d", reason, f.name, f.want_reason));
    if (!x.any && !x.drop && f.want_entry != -2 && entry != f.want_entry)
      fail($sformatf("testbench model gives entry %0d for \"%s\", the case intends %0d", entry, f.name, f.want_entry));
    return x;
  endfunction

  // Reference result of one frame.
  function automatic Expect predict_rules(input Frame f, input int d);
    Expect     x = new;
    int        n = f.data.size();
    bit        vlan;
    bit [2:0]  pcp;
    bit [11:0] vid;
    bit [15:0] etype;
    int        at;
    int        entry = -1;
    bit [1:0]  tclass;
    bit [8:0]  mask;
    bit        trap;
    bit        bank;
    ticks_t    diff;

    x.name = f.name;
    x.lat_word = f.lat_word;
    x.lat_cycles = f.lat_cycles;
    x.lat_slack = f.lat_slack;
    if (f.any) begin
      x.any = 1'b1;
      return x;
    end
    cnt_classified[d]++;

    // header
    vlan = n >= 16 && f.data[12] == 8'h81 && f.data[13] == 8'h00;
    pcp = vlan ? f.data[14][7:5] : 3'd0;
    vid = vlan ? {f.data[14][3:0], f.data[15]} : 12'd0;
    if (vid == 12'd0) vid = default_vid;
    at = vlan ? 16 : 12;
    etype = n >= at + 2 ? {f.data[at], f.data[at + 1]} : 16'h0;
    if (etype == 16'hF1C1) begin
      at += 6;
      etype = n >= at + 2 ? {f.data[at], f.data[at + 1]} : 16'h0;
    end
    for (int e = 63; e >= 0; e--)
      if (key_valid[e] && key_pcp[e] == pcp && key_vid[e] == vid) entry = e;

    // decision, first reason wins
    if (!port_ctrl[0] || f.in_reload) return dropped(x, d, DROP_DISABLED, entry);
    if (f.ends_early) begin
      x.check_hit = 1'b1;
      x.hit = 1'b0;
      return dropped(x, d, DROP_RX, -1);
    end
    if (f.rx_drop) return dropped(x, d, DROP_RX, entry);
    if (!f.paired) return dropped(x, d, DROP_NO_TS, entry);

    if (etype == 16'h88F7 && port_ctrl[1]) begin
      x.check_class = 1'b1;
      x.tclass = 0;
      x.mask = 9'h100;
      x.check_trap = 1'b1;
      x.trap = 1'b1;
      x.check_ts = 1'b1;
      x.ts = f.rec.ticks;
      x.ts_ns = f.rec.ptp_ns;
      cnt_trapped[d]++;
      if (entry >= 0) cnt_hit_hi[d]++;
      return x;
    end

    if (entry >= 0) begin
      tclass = act_class[entry];
      trap = act_trap[entry];
      mask = act_mask[entry] | (trap ? 9'h100 : 9'h0);
    end else begin
      tclass = 2'd0;
      trap = 1'b0;
      mask = default_mask;
    end
    if (mask == 0) return dropped(x, d, DROP_NO_ROUTE, entry);

    if (tclass == 2'd3) begin
      bank = f.rec.bank;
      if (!f.rec.sched_on) return dropped(x, d, DROP_NO_SCHED, entry);
      if (!(win_open[bank][entry] <= f.rec.phase && f.rec.phase < win_close[bank][entry]))
        return dropped(x, d, DROP_WINDOW, entry);
      x.check_times = 1'b1;
      x.release_tick = f.rec.ticks + ticks_t'(ct_delay);
      x.deadline = x.release_tick + ((win_close[bank][entry] - f.rec.phase) >> 3);
    end else if (tclass != 2'd0) begin
      diff = f.rec.ticks - rate_last[d][entry];
      if (rate_valid[d][entry] && diff < ticks_t'(bag[entry])) return dropped(x, d, DROP_RATE, entry);
      rate_valid[d][entry] = 1'b1;
      rate_last[d][entry] = f.rec.ticks;
    end

    x.check_class = 1'b1;
    x.tclass = tclass;
    x.mask = mask;
    x.check_hit = 1'b1;
    x.hit = entry >= 0;
    x.stream = entry;
    x.check_ts = 1'b1;
    x.ts = f.rec.ticks;
    x.ts_ns = f.rec.ptp_ns;
    if (entry >= 0) begin
      x.check_trap = 1'b1;
      x.trap = trap;
      x.check_role = 1'b1;
      x.role = act_role[entry];
      cnt_hit_lo[d]++;
      cnt_hit_hi[d]++;
      if (tclass != 0 && n + 4 > int'(max_len[entry])) begin
        x.out_drop = 1'b1;
        cnt_drop[d][DROP_LENGTH]++;
      end
    end
    if (trap) cnt_trapped[d]++;
    return x;
  endfunction

  // TIMESTAMP FIFOS
  ts_rec_t ts_q [NDUT][$];

  always @(posedge clk)
    for (int d = 0; d < NDUT; d++) begin
      if (rst_core) ts_q[d].delete();
      else if (ts_pop[d] && ts_valid[d]) void'(ts_q[d].pop_front());
      ts_valid[d] <= ts_q[d].size() > 0;
      ts_rec[d]   <= ts_q[d].size() > 0 ? ts_q[d][0] : ts_rec_t'({$urandom, $urandom, $urandom, $urandom});
    end

  function automatic void push_record(input ts_rec_t rec);
    for (int d = 0; d < NDUT; d++) begin
      ts_q[d].push_back(rec);
      if (ts_q[d].size() > 4) fail("testbench put more than four records in the timestamp FIFO");
    end
  endfunction

  // MONITOR
  typedef struct packed {
    logic       valid;
    lane_t      word;
    rx_status_t status;
  } pipe_t;

  pipe_t       pipe [NDUT][2];
  bit          mon_in_frame [NDUT];
  int          word_index   [NDUT];
  int          frames_in    [NDUT];
  int          frames_ended [NDUT];
  int          cls_count    [NDUT];
  int          mark_cycle   [NDUT][MAXF];
  Expect       exp_q        [NDUT][$];
  bit          reg_pending  [NDUT][2];
  int          reg_req_at   [NDUT][2];
  int          reg_acks     [NDUT][2];
  int          reg_latency  [NDUT][2];
  logic [31:0] reg_data     [NDUT][2];
  int          shadow_pulses [NDUT];

  function automatic string show_cls(input cls_t c);
    return $sformatf("drop %0d reason %0d hit %0d stream %0d class %0d mask %03h role %0d trap %0d ts %08h release %08h deadline %08h",
                     c.drop, c.reason, c.hit, c.stream, c.tclass, c.mask, c.cb_role, c.trap,
                     c.ts_ticks, c.release_tick, c.deadline);
  endfunction

  function automatic bit result_bad(input cls_t c, input Expect x);
    bit bad;
    bad = c.drop !== x.drop || (x.drop && c.reason !== 4'(x.reason));
    if (!x.drop) begin
      if (x.check_class && (c.tclass !== 2'(x.tclass) || c.mask !== 9'(x.mask))) bad = 1'b1;
      if (x.check_trap && c.trap !== x.trap) bad = 1'b1;
      if (x.check_role && c.cb_role !== 2'(x.role)) bad = 1'b1;
      if (x.check_ts && (c.ts_ticks !== x.ts || c.ts_ns !== x.ts_ns)) bad = 1'b1;
      if (x.check_times && (c.release_tick !== x.release_tick || c.deadline !== x.deadline)) bad = 1'b1;
    end
    if (x.check_hit && (c.hit !== x.hit || (x.hit && c.stream !== 6'(x.stream)))) bad = 1'b1;
    return bad;
  endfunction

  function automatic void check_result(input int d, input int k, input cls_t c, input Expect x);
    string where;
    if (x.any) return;
    where = $sformatf("unit %0d frame %0d (%s)", d, k, x.name);
    if (result_bad(c, x))
      fail($sformatf("%s: expected drop %0d reason %0d hit %0d stream %0d class %0d mask %03h role %0d trap %0d ts %08h release %08h deadline %08h, seen %s",
                     where, x.drop, x.reason, x.hit, x.stream, x.tclass, x.mask, x.role, x.trap,
                     x.ts, x.release_tick, x.deadline, show_cls(c)));
  endfunction

  task automatic monitor_step(input int d);
    pipe_t p;
    pipe_t incoming;
    bit    ack, req;
    int    latency;
    Expect x;

    // reset: every valid and ack output low, state cleared
    if (rst_core) begin
      if (out_valid[d] || cls_valid[d] || ts_pop[d] || st_ack[d] || port_ack[d] || err_shadow[d])
        fail($sformatf("unit %0d: output asserted during reset (out_valid %0d cls_valid %0d ts_pop %0d st_ack %0d port_ack %0d err_shadow_write %0d)",
                       d, out_valid[d], cls_valid[d], ts_pop[d], st_ack[d], port_ack[d], err_shadow[d]));
      pipe[d][0] = '0;
      pipe[d][1] = '0;
      mon_in_frame[d] = 1'b0;
      frames_in[d] = 0;
      frames_ended[d] = 0;
      cls_count[d] = 0;
      exp_q[d].delete();
      reg_pending[d][ST] = 1'b0;
      reg_pending[d][PR] = 1'b0;
      return;
    end

    // out lane: the input words of frames, two cycles later
    p = pipe[d][1];
    if (out_valid[d] !== p.valid)
      fail($sformatf("unit %0d: out_valid %0d where the input two cycles earlier gives %0d", d, out_valid[d], p.valid));
    else if (p.valid) begin
      if (out_lane[d] !== p.word)
        fail($sformatf("unit %0d: out_lane %05h, expected %05h", d, out_lane[d], p.word));
      if (p.word.eof && out_status[d] !== p.status)
        fail($sformatf("unit %0d: out_status %02h at eof, expected %02h", d, out_status[d], p.status));
    end

    // results
    if (cls_valid[d]) begin
      if (cls_count[d] >= frames_in[d])
        fail($sformatf("unit %0d: cls_valid with no frame waiting for its result", d));
      else if (cls_count[d] >= exp_q[d].size())
        fail($sformatf("unit %0d: result for frame %0d, which has no expectation", d, cls_count[d]));
      else begin
        x = exp_q[d][cls_count[d]];
        if (x.alt != null && result_bad(cls[d], x) && !result_bad(cls[d], x.alt)) x = x.alt;
        check_result(d, cls_count[d], cls[d], x);
        if (x.lat_word >= 0) begin
          latency = cycle - mark_cycle[d][cls_count[d] % MAXF];
          if (latency < x.lat_cycles || latency > x.lat_cycles + x.lat_slack)
            fail($sformatf("unit %0d frame %0d (%s): cls_valid %0d cycles after word %0d, expected %0d%s",
                           d, cls_count[d], x.name, latency, x.lat_word, x.lat_cycles,
                           x.lat_slack > 0 ? $sformatf(" to %0d", x.lat_cycles + x.lat_slack) : ""));
        end
      end
      cls_count[d]++;
    end

    if (p.valid && p.word.eof) begin
      frames_ended[d]++;
      if (cls_count[d] != frames_ended[d])
        fail($sformatf("unit %0d: %0d results by the out_lane eof of frame %0d, expected exactly %0d",
                       d, cls_count[d], frames_ended[d] - 1, frames_ended[d]));
      if (frames_ended[d] <= exp_q[d].size() && !exp_q[d][frames_ended[d] - 1].any &&
          out_drop[d] !== exp_q[d][frames_ended[d] - 1].out_drop)
        fail($sformatf("unit %0d frame %0d (%s): out_drop %0d at eof, expected %0d", d, frames_ended[d] - 1,
                       exp_q[d][frames_ended[d] - 1].name, out_drop[d], exp_q[d][frames_ended[d] - 1].out_drop));
    end

    // input side
    incoming = '0;
    if (lane_valid && (lane.sof || mon_in_frame[d])) begin
      if (lane.sof) begin
        word_index[d] = 0;
        frames_in[d]++;
      end else
        word_index[d]++;
      if (frames_in[d] - 1 < exp_q[d].size() && exp_q[d][frames_in[d] - 1].lat_word == word_index[d])
        mark_cycle[d][(frames_in[d] - 1) % MAXF] = cycle;
      mon_in_frame[d] = !lane.eof;
      incoming = {1'b1, lane, lane_status};
    end
    pipe[d][1] = pipe[d][0];
    pipe[d][0] = incoming;

    // register slaves
    for (int s = 0; s < 2; s++) begin
      ack = s == ST ? st_ack[d] : port_ack[d];
      req = s == ST ? st_req : port_req;
      if (ack) begin
        if (!reg_pending[d][s])
          fail($sformatf("unit %0d: %s ack with no request outstanding", d, s == ST ? "st_reg" : "port_reg"));
        reg_latency[d][s] = cycle - reg_req_at[d][s];
        reg_data[d][s] = s == ST ? st_rdata[d] : port_rdata[d];
        reg_acks[d][s]++;
        reg_pending[d][s] = 1'b0;
      end
      if (req) begin
        reg_pending[d][s] = 1'b1;
        reg_req_at[d][s] = cycle;
      end
    end

    if (err_shadow[d]) shadow_pulses[d]++;
  endtask

  always @(posedge clk)
    for (int d = 0; d < NDUT; d++) monitor_step(d);

  // LANE DRIVER
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic drive_idle();
    lane_valid  = 1'b0;
    lane        = lane_t'($urandom);
    lane_tag    = 4'($urandom);
    lane_status = rx_status_t'($urandom);
  endtask

  function automatic int word_count(input Frame f);
    return (f.data.size() + 1) / 2;
  endfunction

  // The tag and the status are meaningful only with sof and eof, so other words carry noise.
  task automatic drive_word(input Frame f, input int i);
    int n = f.data.size();
    int last = word_count(f) - 1;
    lane_valid     = 1'b1;
    lane.sof       = i == 0;
    lane.eof       = i == last;
    lane.half      = i == last && n % 2 == 1;
    lane.data[7:0] = f.data[2 * i];
    lane.data[15:8] = 2 * i + 1 < n ? f.data[2 * i + 1] : 8'h00;
    lane_tag       = i == 0 ? f.tag : 4'($urandom);
    lane_status    = i == last ? f.status : rx_status_t'($urandom);
  endtask

  task automatic expect_frame(input Frame f);
    for (int d = 0; d < NDUT; d++) exp_q[d].push_back(predict(f, d));
  endtask

  // Sends frames back to back with every word one cycle after the last (dense), or as a
  // 1 Gb/s port delivers them (four words in five cycles, 20 wire bytes between frames).
  task automatic run_traffic(input Frame frames[$], input bit line_rate = 1'b0, input int leftover = 0,
                             input int drain = 40);
    int    first_word [$];
    int    word_at    [$];
    int    frame_of   [$];
    int    index_of   [$];
    int    rec_cycle  [$];
    int    rec_frame  [$];
    int    span, shift, cursor, wire_pos, n, at;

    // schedule
    cursor = 0;
    wire_pos = 0;
    shift = 0;
    foreach (frames[k]) begin
      n = frames[k].data.size();
      if (line_rate) begin
        wire_pos += frames[k].gap;
        for (int i = 0; i < word_count(frames[k]); i++) begin
          at = (((wire_pos + 8 + ((2 * i + 2) < n ? 2 * i + 2 : n) + 4) * 5) + 7) / 8;
          word_at.push_back(at);
          frame_of.push_back(k);
          index_of.push_back(i);
          if (i == 0) first_word.push_back(at);
        end
        wire_pos += 8 + n + 4 + 12;
      end else begin
        cursor += frames[k].gap;
        first_word.push_back(cursor);
        for (int i = 0; i < word_count(frames[k]); i++) begin
          word_at.push_back(cursor);
          frame_of.push_back(k);
          index_of.push_back(i);
          cursor++;
        end
      end
      if (frames[k].has_rec) begin
        rec_cycle.push_back(first_word[k] + frames[k].rec_at - 1);
        rec_frame.push_back(k);
        if (first_word[k] + frames[k].rec_at - 1 < -shift) shift = -(first_word[k] + frames[k].rec_at - 1);
      end
    end
    span = shift + (word_at.size() > 0 ? word_at[word_at.size() - 1] : 0) + 1;
    foreach (rec_cycle[r]) if (rec_cycle[r] + shift + 1 > span) span = rec_cycle[r] + shift + 1;

    foreach (frames[k]) expect_frame(frames[k]);

    // drive
    begin
      int w = 0;
      for (int c = 0; c < span; c++) begin
        tick();
        if (w < word_at.size() && word_at[w] + shift == c) begin
          drive_word(frames[frame_of[w]], index_of[w]);
          w++;
          if (w < word_at.size() && word_at[w] + shift == c) fail("testbench scheduled two words in one cycle");
        end else
          drive_idle();
        foreach (rec_cycle[r]) if (rec_cycle[r] + shift == c) push_record(frames[rec_frame[r]].rec);
      end
    end
    tick();
    drive_idle();
    settle(leftover, drain);
  endtask

  // Every frame ended with exactly one result, and the records were used up. A negative
  // leftover skips the record count where the documents leave popping open.
  task automatic settle(input int leftover, input int drain);
    repeat (drain) tick();
    for (int d = 0; d < NDUT; d++) begin
      if (frames_in[d] != exp_q[d].size() || cls_count[d] != exp_q[d].size() || frames_ended[d] != exp_q[d].size())
        fail($sformatf("unit %0d: %0d frames expected, %0d started, %0d ended on out_lane, %0d results",
                       d, exp_q[d].size(), frames_in[d], frames_ended[d], cls_count[d]));
      if (leftover >= 0 && ts_q[d].size() != leftover)
        fail($sformatf("unit %0d: %0d records left in the timestamp FIFO, expected %0d", d, ts_q[d].size(), leftover));
    end
  endtask

  // Sends one frame with its sof word in the current cycle and its record at the head in the next.
  task automatic send_now(input Frame f);
    expect_frame(f);
    if (f.has_rec) push_record(f.rec);
    for (int i = 0; i < word_count(f); i++) begin
      if (i > 0) tick();
      drive_word(f, i);
    end
    tick();
    drive_idle();
  endtask

  // FRAME BUILDER
  logic [3:0] next_tag = 4'd0;
  ticks_t     next_ticks = 32'd1000;

  function automatic Frame make_frame(input string name, input bit vlan, input int pcp, input int vid,
                                      input int etype = 16'h0800, input int len = 60, input bit rtag = 1'b0);
    Frame f = new;
    byte unsigned header [$];
    f.name = name;
    header = '{8'h02, 8'h00, 8'h5E, 8'h10, 8'h00, 8'(PORT), 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
    if (vlan) begin
      header.push_back(8'h81);
      header.push_back(8'h00);
      header.push_back({3'(pcp), 1'b0, 4'(vid >> 8)});
      header.push_back(8'(vid));
    end
    if (rtag) begin
      header.push_back(8'hF1);
      header.push_back(8'hC1);
      header.push_back(8'h00);
      header.push_back(8'h00);
      header.push_back(8'h12);
      header.push_back(8'(next_tag));
    end
    header.push_back(8'(etype >> 8));
    header.push_back(8'(etype));
    for (int i = 0; i < len; i++) f.data.push_back(i < header.size() ? header[i] : 8'((i * 37) ^ 8'hA5));
    f.tag = next_tag;
    next_tag++;
    f.status = '0;
    f.rec = '0;
    f.rec.tag = f.tag;
    f.rec.sched_on = 1'b1;
    f.rec.ticks = next_ticks;
    f.rec.ptp_ns = next_ticks * 8;
    next_ticks += 200;
    f.has_rec = 1'b1;
    f.paired = 1'b1;
    f.rec_at = -3;
    f.gap = 4;
    f.lat_word = -1;
    return f;
  endfunction

  function automatic Frame tagged_frame(input string name, input int pcp, input int vid, input int len = 60);
    return make_frame(name, 1'b1, pcp, vid, 16'h0800, len);
  endfunction

  function automatic Frame untagged_frame(input string name, input int len = 60, input int etype = 16'h0800);
    return make_frame(name, 1'b0, 0, 0, etype, len);
  endfunction

  // REGISTER MASTER
  // Requests last one cycle: whatever sets one here is cleared at the next edge.
  always @(posedge clk) begin
    st_req   <= 1'b0;
    port_req <= 1'b0;
  end

  int pending_acks [NDUT];

  task automatic request_now(input int slave, input bit we, input int offset, input logic [31:0] wdata);
    for (int d = 0; d < NDUT; d++) pending_acks[d] = reg_acks[d][slave];
    if (slave == ST) begin
      st_req = 1'b1;
      st_we = we;
      st_addr = {4'(PORT), 12'(offset)};
      st_wdata = wdata;
    end else begin
      port_req = 1'b1;
      port_we = we;
      port_addr = {4'(PORT), 4'h0, 8'(offset)};
      port_wdata = wdata;
    end
  endtask

  // Waits for the ack of every unit, at most 64 cycles from the request.
  task automatic collect(input int slave, input int offset, input bit we, input int waited,
                         output logic [31:0] rdata [NDUT], output int latency [NDUT]);
    bit done;
    do begin
      done = 1'b1;
      for (int d = 0; d < NDUT; d++) if (reg_acks[d][slave] == pending_acks[d]) done = 1'b0;
      if (!done) begin
        tick();
        waited++;
      end
    end while (!done && waited < 64);
    for (int d = 0; d < NDUT; d++) begin
      rdata[d] = reg_data[d][slave];
      latency[d] = reg_latency[d][slave];
      if (reg_acks[d][slave] == pending_acks[d]) begin
        fail($sformatf("unit %0d: no ack within 64 cycles for %s %s offset %03h", d,
                       we ? "write" : "read", slave == ST ? "st_reg" : "port_reg", offset));
        latency[d] = 99;
      end
    end
  endtask

  task automatic reg_access(input int slave, input bit we, input int offset, input logic [31:0] wdata,
                            output logic [31:0] rdata [NDUT], output int latency [NDUT]);
    request_now(slave, we, offset, wdata);
    tick();
    collect(slave, offset, we, 1, rdata, latency);
    tick();
  endtask

  function automatic void check_latency(input string what, input int latency [NDUT], input int low, input int high);
    for (int d = 0; d < NDUT; d++)
      if (latency[d] < low || latency[d] > high)
        fail($sformatf("unit %0d: %s acknowledged after %0d cycles, expected %0d to %0d", d, what, latency[d], low, high));
  endfunction

  task automatic st_write(input int entry, input int field, input logic [31:0] data);
    logic [31:0] rdata [NDUT];
    int latency [NDUT];
    reg_access(ST, 1'b1, entry * 8 + field, data, rdata, latency);
    check_latency($sformatf("stream write %0d.%0d", entry, field), latency, 2, 9);
    model_write(entry, field, data);
  endtask

  function automatic void model_write(input int entry, input int field, input logic [31:0] data);
    if (entry < 64 && field < 6)
      case (field)
        F_KEY: begin
          key_valid[entry] = data[31];
          key_pcp[entry] = data[14:12];
          key_vid[entry] = data[11:0];
          for (int d = 0; d < NDUT; d++) rate_valid[d][entry] = 1'b0;
        end
        F_ACTION: begin
          act_mask[entry] = data[8:0];
          act_class[entry] = data[13:12];
          act_role[entry] = data[17:16];
          act_trap[entry] = data[20];
        end
        F_OPEN:   if (!core_swap_pending) win_open[!core_bank][entry] = data;
        F_CLOSE:  if (!core_swap_pending) win_close[!core_bank][entry] = data;
        F_BAG:    bag[entry] = data[23:0];
        default:  max_len[entry] = data[10:0];
      endcase
  endfunction

  task automatic st_read(input int entry, input int field, output logic [31:0] rdata [NDUT]);
    int latency [NDUT];
    reg_access(ST, 1'b0, entry * 8 + field, 32'h0, rdata, latency);
    check_latency($sformatf("stream read %0d.%0d", entry, field), latency, 3, 9);
  endtask

  task automatic st_expect(input int entry, input int field, input logic [31:0] value, input logic [31:0] bits);
    logic [31:0] rdata [NDUT];
    st_read(entry, field, rdata);
    for (int d = 0; d < NDUT; d++)
      if ((rdata[d] & bits) !== (value & bits))
        fail($sformatf("unit %0d: stream entry %0d field %0d reads %08h, expected %08h in bits %08h",
                       d, entry, field, rdata[d], value, bits));
  endtask

  task automatic port_write(input int offset, input logic [31:0] data);
    logic [31:0] rdata [NDUT];
    int latency [NDUT];
    reg_access(PR, 1'b1, offset, data, rdata, latency);
    check_latency($sformatf("port write %02h", offset), latency, 1, 1);
    case (offset)
      0: port_ctrl = data[1:0];
      1: default_mask = data[8:0];
      2: default_vid = data[11:0];
      default: ;
    endcase
  endtask

  task automatic port_expect(input int offset, input logic [31:0] value, input string what = "");
    logic [31:0] rdata [NDUT];
    int latency [NDUT];
    reg_access(PR, 1'b0, offset, 32'h0, rdata, latency);
    check_latency($sformatf("port read %02h", offset), latency, 1, 1);
    for (int d = 0; d < NDUT; d++)
      if (rdata[d] !== value)
        fail($sformatf("unit %0d: port register %02h %s reads %0d (%08h), expected %0d", d, offset, what,
                       rdata[d], rdata[d], value));
  endtask

  // Writes every field of an entry, windows of bank 0 and bank 1 through the shadow, key last.
  task automatic set_stream(input int entry, input int pcp, input int vid, input int tclass, input int mask,
                            input int role = 0, input bit trap = 1'b0, input int bag_ticks = 0,
                            input int maxlen = 1522, input logic [31:0] open0 = 32'h0,
                            input logic [31:0] close0 = 32'hFFFF_FFFF, input logic [31:0] open1 = 32'h0,
                            input logic [31:0] close1 = 32'hFFFF_FFFF, input bit valid = 1'b1);
    logic saved_bank = core_bank;
    st_write(entry, F_ACTION, {11'd0, trap, 2'd0, 2'(role), 2'd0, 2'(tclass), 3'd0, 9'(mask)});
    st_write(entry, F_BAG, 32'(bag_ticks));
    st_write(entry, F_MAXLEN, 32'(maxlen));
    core_bank = 1'b1;
    st_write(entry, F_OPEN, open0);
    st_write(entry, F_CLOSE, close0);
    core_bank = 1'b0;
    st_write(entry, F_OPEN, open1);
    st_write(entry, F_CLOSE, close1);
    core_bank = saved_bank;
    st_write(entry, F_KEY, {valid, 16'd0, 3'(pcp), 12'(vid)});
  endtask

  // The port registers are configuration and keep their values over a core reset.
  task automatic resync_port_registers();
    logic [31:0] rdata [NDUT];
    int latency [NDUT];
    logic [31:0] kept [3];
    kept = '{32'(port_ctrl), 32'(default_mask), 32'(default_vid)};
    for (int r = 0; r < 3; r++) begin
      reg_access(PR, 1'b0, r, 32'h0, rdata, latency);
      for (int d = 0; d < NDUT; d++)
        if (rdata[d] !== kept[r])
          fail($sformatf("unit %0d: port register %0d reads %08h after a core reset, expected the kept %08h",
                         d, r, rdata[d], kept[r]));
      case (r)
        0: port_ctrl = rdata[0][1:0];
        1: default_mask = rdata[0][8:0];
        default: default_vid = rdata[0][11:0];
      endcase
    end
  endtask

  task automatic check_counters(input string when);
    logic [31:0] rdata [NDUT];
    int latency [NDUT];
    reg_access(PR, 1'b0, 8'h10, 32'h0, rdata, latency);
    for (int d = 0; d < NDUT; d++)
      if (rdata[d] != cnt_classified[d])
        fail($sformatf("unit %0d %s: frames classified reads %0d, expected %0d", d, when, rdata[d], cnt_classified[d]));
    reg_access(PR, 1'b0, 8'h11, 32'h0, rdata, latency);
    for (int d = 0; d < NDUT; d++)
      if (rdata[d] < cnt_hit_lo[d] || rdata[d] > cnt_hit_hi[d])
        fail($sformatf("unit %0d %s: stream hits reads %0d, expected %0d to %0d", d, when, rdata[d],
                       cnt_hit_lo[d], cnt_hit_hi[d]));
    reg_access(PR, 1'b0, 8'h12, 32'h0, rdata, latency);
    for (int d = 0; d < NDUT; d++)
      if (rdata[d] != cnt_trapped[d])
        fail($sformatf("unit %0d %s: frames trapped reads %0d, expected %0d", d, when, rdata[d], cnt_trapped[d]));
    for (int r = 1; r <= 8; r++) begin
      reg_access(PR, 1'b0, 8'h17 + r, 32'h0, rdata, latency);
      for (int d = 0; d < NDUT; d++)
        if (rdata[d] != cnt_drop[d][r])
          fail($sformatf("unit %0d %s: drop counter %02h (reason %0d) reads %0d, expected %0d", d, when,
                         8'h17 + r, r, rdata[d], cnt_drop[d][r]));
    end
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) tick();
  endtask

  // TEST CASES
  task automatic case_reset_values();
    Frame q [$];
    begin_case("reset_values");
    port_expect(0, 32'h3, "PORT_CTRL");
    port_expect(1, 32'h0, "DEFAULT_MASK");
    port_expect(2, 32'h1, "DEFAULT_VID");
    check_counters("after power-up");
    for (int e = 0; e < 64; e++) st_expect(e, F_KEY, 32'h0, 32'h8000_0000);

    // an empty table and an empty default mask route nothing
    q.push_back(untagged_frame("untagged, empty table"));
    q.push_back(tagged_frame("tagged, empty table", 3, 100));
    run_traffic(q);
    end_case();
  endtask

  task automatic case_table_access();
    logic [31:0] value;
    int entries [4] = '{0, 31, 32, 63};
    begin_case("table_access");
    foreach (entries[i]) begin
      for (int f = F_ACTION; f <= F_MAXLEN; f++) begin
        value = (32'h1357_9BDF * (entries[i] + 1) + 32'h0246_8ACE * f) & FIELD_BITS[f];
        core_bank = entries[i][0];
        st_write(entries[i], f, value);
      end
      st_write(entries[i], F_KEY, 32'h0000_7000 | entries[i]);
    end
    foreach (entries[i])
      for (int f = F_KEY; f <= F_MAXLEN; f++) begin
        value = f == F_KEY ? 32'h0000_7000 | entries[i]
                           : (32'h1357_9BDF * (entries[i] + 1) + 32'h0246_8ACE * f) & FIELD_BITS[f];
        core_bank = entries[i][0];
        st_expect(entries[i], f, value, FIELD_BITS[f]);
      end

    // the two window banks are separate, and the host reaches the one not in force
    core_bank = 1'b1;
    st_write(32, F_OPEN, 32'h0000_1111);
    core_bank = 1'b0;
    st_write(32, F_OPEN, 32'h0000_2222);
    st_expect(32, F_OPEN, 32'h0000_2222, '1);
    core_bank = 1'b1;
    st_expect(32, F_OPEN, 32'h0000_1111, '1);
    core_bank = 1'b0;
    end_case();
  endtask

  // Unlisted offsets read 0, ignore writes and keep the slave's acknowledge bounds.
  task automatic case_table_unlisted();
    begin_case("table_unlisted_offsets");
    st_write(0, 6, 32'hFFFF_FFFF);
    st_expect(0, 6, 32'h0, '1);
    st_write(0, 7, 32'hFFFF_FFFF);
    st_expect(0, 7, 32'h0, '1);
    st_write(5, F_ACTION, 32'h0000_1003);
    st_write(64, F_KEY, 32'h8000_7ABC);
    st_write(64 + 5, F_ACTION, 32'h0000_01FF);
    st_expect(64, F_KEY, 32'h0, '1);
    st_expect(0, F_KEY, 32'h0000_7000, FIELD_BITS[F_KEY]);
    st_expect(5, F_ACTION, 32'h0000_1003, FIELD_BITS[F_ACTION]);
    st_expect(63 + 448, F_KEY, 32'h0, '1);
    st_expect(63, F_KEY, 32'h0000_703F, FIELD_BITS[F_KEY]);
    end_case();
  endtask

  task automatic case_port_registers();
    begin_case("port_registers");
    port_write(1, 32'h0000_01A5);
    port_expect(1, 32'h0000_01A5, "DEFAULT_MASK");
    port_write(2, 32'h0000_0ABC);
    port_expect(2, 32'h0000_0ABC, "DEFAULT_VID");
    port_write(0, 32'h0000_0002);
    port_expect(0, 32'h0000_0002, "PORT_CTRL");
    port_write(0, 32'h0000_0003);
    port_expect(0, 32'h0000_0003, "PORT_CTRL");
    port_write(3, 32'hFFFF_FFFF);
    port_expect(3, 32'h0, "unlisted");
    port_write(1, 32'h0);
    port_write(2, 32'h1);
    end_case();
  endtask

  task automatic case_miss_default_mask();
    Frame q [$];
    begin_case("miss_default_mask");
    port_write(1, 32'h0);
    q.push_back(want(tagged_frame("miss, default mask empty", 0, 900), DROP_NO_ROUTE, -2));
    run_traffic(q);
    q.delete();
    port_write(1, 32'h0000_0012);
    q.push_back(want(tagged_frame("miss, tagged", 2, 901), -1, -1));
    q.push_back(want(untagged_frame("miss, untagged"), -1, -1));
    run_traffic(q);
    end_case();
  endtask

  task automatic case_tagged_hits();
    Frame q [$];
    begin_case("tagged_hit_first_last");
    set_stream(0, 5, 100, 0, 9'h005, 2);
    set_stream(63, 1, 200, 0, 9'h0F0, 1);
    set_stream(32, 7, 4095, 0, 9'h00C, 3);
    set_stream(31, 0, 0, 0, 9'h0A0);
    q.push_back(want(tagged_frame("entry 0", 5, 100), -1, 0));
    q.push_back(want(tagged_frame("entry 63", 1, 200), -1, 63));
    q.push_back(want(tagged_frame("entry 32", 7, 4095), -1, 32));
    q.push_back(want(tagged_frame("entry 0 long", 5, 100, 1500), -1, 0));
    run_traffic(q);

    // The all-zero key is reached only through a DEFAULT_VID of 0.
    q.delete();
    port_write(2, 32'd0);
    q.push_back(want(tagged_frame("entry 31, priority tag, default VID 0", 0, 0), -1, 31));
    q.push_back(want(untagged_frame("entry 31, untagged, default VID 0"), -1, 31));
    run_traffic(q);
    port_write(2, 32'd1);

    // with two equal keys the lower entry is taken
    q.delete();
    set_stream(40, 1, 200, 0, 9'h003);
    q.push_back(want(tagged_frame("duplicate of 63 in 40", 1, 200), -1, 40));
    run_traffic(q);
    st_write(40, F_KEY, 32'h0);
    end_case();
  endtask

  task automatic case_untagged();
    Frame q [$];
    begin_case("untagged_default_vid");
    set_stream(10, 0, 1, 0, 9'h044, 1);
    set_stream(11, 0, 77, 0, 9'h088);
    q.push_back(want(untagged_frame("default VID 1"), -1, 10));
    q.push_back(want(tagged_frame("tagged VID 1 PCP 0", 0, 1), -1, 10));
    run_traffic(q);
    q.delete();
    port_write(2, 32'd77);
    q.push_back(want(untagged_frame("default VID 77"), -1, 11));
    q.push_back(want(make_frame("tagged VID 1 PCP 0, default 77", 1'b1, 0, 1), -1, 10));
    run_traffic(q);
    port_write(2, 32'd1);
    end_case();
  endtask

  // A priority-tagged frame takes the port's VID with the PCP of its tag, whatever the
  // entries keyed with VID 0 say.
  task automatic case_priority_tag();
    Frame q [$];
    begin_case("priority_tag_default_vid");
    port_write(1, 32'h0000_0101);
    set_stream(7, 5, 0, 0, 9'h002);
    set_stream(8, 5, 77, 0, 9'h004);
    set_stream(9, 7, 4095, 0, 9'h008);
    set_stream(16, 0, 0, 0, 9'h010);
    port_write(2, 32'd77);
    q.push_back(want(tagged_frame("VID 0 PCP 5, default 77", 5, 0), -1, 8));
    q.push_back(want(tagged_frame("VID 77 PCP 5 for contrast", 5, 77), -1, 8));
    q.push_back(want(tagged_frame("VID 0 PCP 0, default 77", 0, 0), -1, 11));
    q.push_back(want(tagged_frame("VID 0 PCP 7, default 77, no entry", 7, 0), -1, -1));
    q.push_back(want(make_frame("VID 0 PCP 5 and R-tag", 1'b1, 5, 0, 16'h0800, 64, 1'b1), -1, 8));
    q.push_back(want(tagged_frame("VID 0 PCP 5, long", 5, 0, 1500), -1, 8));
    run_traffic(q);

    q.delete();
    port_write(2, 32'd4095);
    q.push_back(want(tagged_frame("VID 0 PCP 7, default 4095", 7, 0), -1, 9));
    q.push_back(want(tagged_frame("VID 0 PCP 5, default 4095, no entry", 5, 0), -1, -1));
    run_traffic(q);

    port_write(2, 32'd1);
    for (int e = 7; e <= 9; e++) st_write(e, F_KEY, 32'h0);
    st_write(16, F_KEY, 32'h0);
    end_case();
  endtask

  task automatic case_miss_cases();
    Frame q [$];
    begin_case("miss_cases");
    port_write(1, 32'h0000_0101);
    set_stream(12, 3, 300, 0, 9'h00F, 0, 1'b0, 0, 1522, 0, '1, 0, '1, 1'b0);
    set_stream(13, 4, 301, 0, 9'h00F);
    q.push_back(want(tagged_frame("invalid key", 3, 300), -1, -1));
    q.push_back(want(tagged_frame("PCP differs", 5, 301), -1, -1));
    q.push_back(want(tagged_frame("VID differs", 4, 302), -1, -1));
    q.push_back(want(tagged_frame("hit for contrast", 4, 301), -1, 13));
    run_traffic(q);
    end_case();
  endtask

  task automatic case_rtag();
    Frame q [$];
    begin_case("rtag_frames");
    set_stream(14, 6, 140, 0, 9'h011, 2);
    set_stream(15, 0, 1, 0, 9'h022, 1);
    set_stream(10, 0, 1, 0, 9'h044, 1);
    q.push_back(want(make_frame("802.1Q and R-tag", 1'b1, 6, 140, 16'h0800, 64, 1'b1), -1, 14));
    q.push_back(want(make_frame("R-tag only, default VID", 1'b0, 0, 0, 16'h0800, 64, 1'b1), -1, 10));
    q.push_back(want(make_frame("802.1Q and R-tag, gPTP inside", 1'b1, 6, 140, 16'h88F7, 64, 1'b1), -1, -2));
    run_traffic(q);
    st_write(15, F_KEY, 32'h0);
    end_case();
  endtask

  task automatic case_gptp();
    Frame q [$];
    begin_case("gptp_trap");
    set_stream(16, 0, 160, 3, 9'h003, 0, 1'b0, 0, 1522, 100, 200, 100, 200);
    port_write(2, 32'd160);
    port_write(1, 32'h0000_0002);
    q.push_back(want(untagged_frame("gPTP trapped, stream would drop", 60, 16'h88F7), -1, -2));
    q.push_back(want(make_frame("tagged gPTP trapped", 1'b1, 3, 999, 16'h88F7, 60), -1, -2));
    q.push_back(want(untagged_frame("plain frame policed", 60, 16'h0800), DROP_WINDOW, -2));
    run_traffic(q);
    q.delete();
    port_write(0, 32'h1);
    q.push_back(want(untagged_frame("gPTP with trap off, policed", 60, 16'h88F7), DROP_WINDOW, -2));
    q.push_back(want(make_frame("tagged gPTP with trap off, miss", 1'b1, 3, 999, 16'h88F7, 60), -1, -1));
    run_traffic(q);
    port_write(0, 32'h3);
    port_write(2, 32'd1);
    end_case();
  endtask

  task automatic case_action_trap();
    Frame q [$];
    begin_case("action_trap_bit");
    set_stream(17, 2, 170, 0, 9'h006, 1, 1'b1);
    set_stream(18, 2, 180, 0, 9'h000, 0, 1'b1);
    set_stream(19, 2, 190, 0, 9'h000, 0, 1'b0);
    q.push_back(want(tagged_frame("trap adds the host", 2, 170), -1, 17));
    q.push_back(want(tagged_frame("trap with empty mask", 2, 180), -1, 18));
    q.push_back(want(tagged_frame("empty mask, no trap", 2, 190), DROP_NO_ROUTE, -2));
    run_traffic(q);
    end_case();
  endtask

  task automatic case_port_enable();
    Frame q [$];
    Frame f;
    begin_case("port_enable");
    port_write(0, 32'h2);
    q.push_back(want(tagged_frame("disabled, hit", 5, 100), DROP_DISABLED, -2));
    q.push_back(want(untagged_frame("disabled, gPTP", 60, 16'h88F7), DROP_DISABLED, -2));
    f = want(tagged_frame("disabled, no record", 5, 100), DROP_DISABLED, -2);
    f.has_rec = 1'b0;
    f.paired = 1'b0;
    q.push_back(f);
    f = want(tagged_frame("disabled, runt", 5, 100, 12), DROP_DISABLED, -2);
    f.status.runt = 1'b1;
    f.ends_early = 1'b1;
    q.push_back(f);
    run_traffic(q, 1'b0, -1);
    q.delete();
    port_write(0, 32'h3);
    q.push_back(want(tagged_frame("enabled again", 5, 100), -1, 0));
    run_traffic(q);
    end_case();
  endtask

  function automatic Frame sched_frame(input string name, input int pcp, input int vid, input bit bank,
                                       input logic [31:0] phase, input bit sched_on = 1'b1);
    Frame f = tagged_frame(name, pcp, vid);
    f.rec.bank = bank;
    f.rec.phase = phase;
    f.rec.sched_on = sched_on;
    return f;
  endfunction

  task automatic case_window(input bit bank);
    Frame q [$];
    logic [31:0] open, close;
    begin_case($sformatf("window_edges_bank%0d", bank));
    set_stream(7, 7, 70, 3, 9'h0C0, 0, 1'b0, 0, 1522, 10000, 20000, 30000, 45000);
    open = bank ? 30000 : 10000;
    close = bank ? 45000 : 20000;
    q.push_back(want(sched_frame("one ns before open", 7, 70, bank, open - 1), DROP_WINDOW, -2));
    q.push_back(want(sched_frame("at open", 7, 70, bank, open), -1, 7));
    q.push_back(want(sched_frame("one tick after open", 7, 70, bank, open + 8), -1, 7));
    q.push_back(want(sched_frame("one tick before close", 7, 70, bank, close - 8), -1, 7));
    q.push_back(want(sched_frame("one ns before close", 7, 70, bank, close - 1), -1, 7));
    q.push_back(want(sched_frame("at close", 7, 70, bank, close), DROP_WINDOW, -2));
    q.push_back(want(sched_frame("phase 0", 7, 70, bank, 0), DROP_WINDOW, -2));
    q.push_back(want(sched_frame("inside the other bank only", 7, 70, bank, bank ? 15000 : 40000), DROP_WINDOW, -2));
    run_traffic(q);
    end_case();
  endtask

  task automatic case_release_deadline();
    Frame q [$];
    Frame f;
    begin_case("release_deadline");
    set_stream(8, 6, 80, 3, 9'h001, 0, 1'b0, 0, 1522, 0, 32'hFFFF_FFF0, 8, 1000);
    ct_delay = 16'd125;
    f = want(sched_frame("long window", 6, 80, 0, 0), -1, 8);
    q.push_back(f);
    f = want(sched_frame("tick count wraps at release", 6, 80, 0, 5), -1, 8);
    f.rec.ticks = 32'hFFFF_FFF0;
    q.push_back(f);
    f = want(sched_frame("tick count at its top", 6, 80, 1, 999), -1, 8);
    f.rec.ticks = 32'hFFFF_FFFF;
    q.push_back(f);
    run_traffic(q);

    q.delete();
    ct_delay = 16'hFFFF;
    for (int phase = 8; phase <= 16; phase++) begin
      f = want(sched_frame($sformatf("phase %0d, close 1000, largest delay", phase), 6, 80, 1, phase), -1, 8);
      f.rec.ticks = 32'hFFFF_8000 + phase;
      q.push_back(f);
    end
    run_traffic(q);

    q.delete();
    ct_delay = 16'd0;
    f = want(sched_frame("no delay", 6, 80, 1, 500), -1, 8);
    f.rec.ticks = 32'h7FFF_FFFF;
    q.push_back(f);
    run_traffic(q);
    ct_delay = 16'd125;
    end_case();
  endtask

  task automatic case_no_sched();
    Frame q [$];
    Frame f;
    begin_case("no_sched");
    set_stream(8, 6, 80, 3, 9'h001, 0, 1'b0, 0, 1522, 1000, 2000, 1000, 2000);
    set_stream(9, 6, 90, 3, 9'h000, 0, 1'b0, 0, 1522, 1000, 2000, 1000, 2000);
    q.push_back(want(sched_frame("schedule off, phase inside", 6, 80, 0, 1500, 1'b0), DROP_NO_SCHED, -2));
    q.push_back(want(sched_frame("schedule off, phase outside", 6, 80, 1, 5000, 1'b0), DROP_NO_SCHED, -2));
    q.push_back(want(sched_frame("schedule on, phase inside", 6, 80, 0, 1500, 1'b1), -1, 8));
    q.push_back(want(sched_frame("empty mask before no schedule", 6, 90, 0, 1500, 1'b0), DROP_NO_ROUTE, -2));
    f = want(sched_frame("no record before no schedule", 6, 80, 0, 1500, 1'b0), DROP_NO_TS, -2);
    f.has_rec = 1'b0;
    f.paired = 1'b0;
    q.push_back(f);
    run_traffic(q);
    end_case();
  endtask

  task automatic case_shadow_write();
    Frame q [$];
    int pulses [NDUT];
    begin_case("shadow_write_pending");
    set_stream(9, 5, 90, 3, 9'h003, 0, 1'b0, 0, 1522, 1000, 2000, 1000, 2000);
    for (int d = 0; d < NDUT; d++) pulses[d] = shadow_pulses[d];
    core_bank = 1'b1;
    core_swap_pending = 1'b1;
    st_write(9, F_OPEN, 32'd5000);
    st_write(9, F_CLOSE, 32'd6000);
    st_write(9, F_BAG, 32'd77);
    st_expect(9, F_OPEN, 32'd1000, '1);
    st_expect(9, F_CLOSE, 32'd2000, '1);
    st_expect(9, F_BAG, 32'd77, FIELD_BITS[F_BAG]);
    core_swap_pending = 1'b0;
    wait_cycles(4);
    for (int d = 0; d < NDUT; d++)
      if (shadow_pulses[d] - pulses[d] != 2)
        fail($sformatf("unit %0d: err_shadow_write high for %0d cycles over two dropped window writes, expected 2",
                       d, shadow_pulses[d] - pulses[d]));
    st_expect(9, F_OPEN, 32'd1000, '1);
    q.push_back(want(sched_frame("old window kept", 5, 90, 0, 1500), -1, 9));
    q.push_back(want(sched_frame("dropped window not applied", 5, 90, 0, 5500), DROP_WINDOW, -2));
    run_traffic(q);

    // accepted window writes raise no error
    for (int d = 0; d < NDUT; d++) pulses[d] = shadow_pulses[d];
    st_write(9, F_OPEN, 32'd5000);
    st_write(9, F_CLOSE, 32'd6000);
    for (int d = 0; d < NDUT; d++)
      if (shadow_pulses[d] != pulses[d])
        fail($sformatf("unit %0d: err_shadow_write pulsed for a write with no swap pending", d));
    core_bank = 1'b0;
    q.delete();
    q.push_back(want(sched_frame("new window of bank 0", 5, 90, 0, 5500), -1, 9));
    run_traffic(q);
    end_case();
  endtask

  function automatic Frame rate_frame(input string name, input int pcp, input int vid, input ticks_t ticks);
    Frame f = tagged_frame(name, pcp, vid);
    f.rec.ticks = ticks;
    return f;
  endfunction

  task automatic case_bag();
    Frame q [$];
    ticks_t t;
    begin_case("bag_edges");
    set_stream(40, 1, 400, 1, 9'h004, 0, 1'b0, 1000);
    set_stream(41, 2, 410, 2, 9'h008, 0, 1'b0, 24'hFF_FFFF);
    set_stream(42, 1, 420, 1, 9'h010, 0, 1'b0, 500);
    set_stream(43, 0, 430, 0, 9'h010, 0, 1'b0, 1000);
    set_stream(44, 3, 440, 3, 9'h010, 0, 1'b0, 1000);
    t = 32'd5000;
    q.push_back(want(rate_frame("class 1 first", 1, 400, t), -1, 40));
    q.push_back(want(rate_frame("class 1 one tick under the BAG", 1, 400, t + 999), DROP_RATE, -2));
    q.push_back(want(rate_frame("class 1 at the BAG", 1, 400, t + 1000), -1, 40));
    q.push_back(want(rate_frame("class 1 one under the next", 1, 400, t + 1999), DROP_RATE, -2));
    q.push_back(want(rate_frame("class 1 at the next", 1, 400, t + 2000), -1, 40));
    q.push_back(want(rate_frame("class 2 largest BAG first", 2, 410, 32'd7000), -1, 41));
    q.push_back(want(rate_frame("class 2 one tick under", 2, 410, 32'd7000 + 32'hFF_FFFE), DROP_RATE, -2));
    q.push_back(want(rate_frame("class 2 at the BAG", 2, 410, 32'd7000 + 32'hFF_FFFF), -1, 41));
    q.push_back(want(rate_frame("class 2 after 2^28 ticks", 2, 410, 32'd7000 + 32'hFF_FFFF + 32'h1000_0000), -1, 41));
    q.push_back(want(rate_frame("class 1 before the wrap", 1, 420, 32'hFFFF_FF00), -1, 42));
    q.push_back(want(rate_frame("class 1 across the wrap, under", 1, 420, 32'hFFFF_FF00 + 499), DROP_RATE, -2));
    q.push_back(want(rate_frame("class 1 across the wrap, at", 1, 420, 32'hFFFF_FF00 + 500), -1, 42));
    q.push_back(want(rate_frame("class 0 not policed 1", 0, 430, 32'd100), -1, 43));
    q.push_back(want(rate_frame("class 0 not policed 2", 0, 430, 32'd101), -1, 43));
    q.push_back(want(rate_frame("class 3 not rate policed 1", 3, 440, 32'd100), -1, 44));
    q.push_back(want(rate_frame("class 3 not rate policed 2", 3, 440, 32'd101), -1, 44));
    run_traffic(q);

    // a write to the key clears the rate state
    q.delete();
    st_write(40, F_KEY, {1'b1, 16'd0, 3'd1, 12'd400});
    q.push_back(want(rate_frame("class 1 after its key write", 1, 400, t + 2001), -1, 40));
    q.push_back(want(rate_frame("class 1 under the BAG after it", 1, 400, t + 2002), DROP_RATE, -2));
    run_traffic(q);
    end_case();
  endtask

  task automatic case_ageing();
    Frame q [$];
    begin_case("bag_ageing");
    set_stream(45, 1, 450, 1, 9'h004, 0, 1'b0, 1000);
    q.push_back(want(rate_frame("accepted", 1, 450, 32'd20000), -1, 45));
    run_traffic(q);

    // silent for more than two epochs of the short instance, under one of the full one
    wait_cycles((2 << AGE_SHORT) + 100);
    for (int e = 0; e < 64; e++) rate_valid[1][e] = 1'b0;
    q.delete();
    q.push_back(rate_frame("after the silence", 1, 450, 32'd20001));
    q.push_back(want(rate_frame("right after, under the BAG", 1, 450, 32'd20002), DROP_RATE, -2));
    run_traffic(q);
    end_case();
  endtask

  task automatic case_max_len();
    Frame q [$];
    Frame f;
    begin_case("max_len_out_drop");
    set_stream(50, 1, 500, 1, 9'h001, 0, 1'b0, 0, 100);
    set_stream(51, 2, 510, 2, 9'h001, 0, 1'b0, 0, 101);
    set_stream(52, 3, 520, 3, 9'h001, 0, 1'b0, 0, 100, 0, 32'd100000, 0, 32'd100000);
    set_stream(53, 0, 530, 0, 9'h001, 0, 1'b0, 0, 64);
    set_stream(54, 1, 540, 1, 9'h001, 0, 1'b0, 0, 1522);
    set_stream(55, 3, 550, 3, 9'h001, 0, 1'b0, 0, 100, 5000, 6000, 5000, 6000);
    q.push_back(want(tagged_frame("class 1 at MAX_LEN", 1, 500, 96), -1, 50));
    q.push_back(want(tagged_frame("class 1 one over", 1, 500, 97), -1, 50));
    q.push_back(want(tagged_frame("class 2 odd MAX_LEN, at", 2, 510, 97), -1, 51));
    q.push_back(want(tagged_frame("class 2 odd MAX_LEN, over", 2, 510, 98), -1, 51));
    f = want(tagged_frame("class 3 at", 3, 520, 96), -1, 52);
    f.rec.phase = 50;
    q.push_back(f);
    f = want(tagged_frame("class 3 over", 3, 520, 97), -1, 52);
    f.rec.phase = 50;
    q.push_back(f);
    q.push_back(want(tagged_frame("class 0 never marked", 0, 530, 200), -1, 53));
    q.push_back(want(tagged_frame("miss never marked", 0, 531, 1600), -1, -1));
    q.push_back(want(tagged_frame("class 1 at 1522", 1, 540, 1518), -1, 54));
    q.push_back(want(tagged_frame("class 1 over 1522", 1, 540, 1519), -1, 54));
    f = want(tagged_frame("class 3 dropped by window, over", 3, 550, 200), DROP_WINDOW, -2);
    f.rec.phase = 7000;
    q.push_back(f);
    run_traffic(q);
    end_case();
  endtask

  task automatic case_pairing();
    Frame q [$];
    Frame f, g;
    ts_rec_t stale;
    begin_case("record_pairing");

    // older records ahead of the frame's own are discarded
    f = want(tagged_frame("after two stale records", 5, 100), -1, 0);
    stale = f.rec;
    stale.tag = f.tag - 4'd3;
    stale.ticks = 32'h0BAD_0003;
    push_record(stale);
    stale.tag = f.tag - 4'd1;
    stale.ticks = 32'h0BAD_0001;
    push_record(stale);
    q.push_back(f);
    run_traffic(q);

    // a missing record leaves the next frame's record in place
    q.delete();
    f = want(tagged_frame("own record lost", 5, 100), DROP_NO_TS, -2);
    g = want(tagged_frame("record of the next frame", 5, 100), -1, 0);
    f.has_rec = 1'b0;
    f.paired = 1'b0;
    g.rec_at = -20;
    q.push_back(f);
    q.push_back(g);
    run_traffic(q);

    q.delete();
    f = want(tagged_frame("no record at all", 5, 100), DROP_NO_TS, -2);
    f.has_rec = 1'b0;
    f.paired = 1'b0;
    q.push_back(f);
    f = want(tagged_frame("record at the bound", 5, 100), -1, 0);
    f.rec_at = 18;
    q.push_back(f);
    f = want(tagged_frame("record at the bound, class 1", 1, 500), -1, 50);
    f.rec_at = 18;
    q.push_back(f);
    f = want(tagged_frame("record after the bound", 5, 100, 200), DROP_NO_TS, -2);
    f.rec_at = 40;
    f.paired = 1'b0;
    q.push_back(f);
    q.push_back(want(tagged_frame("next frame discards the late record", 5, 100), -1, 0));
    run_traffic(q);
    end_case();
  endtask

  task automatic case_runt();
    Frame q [$];
    Frame f;
    begin_case("runt_rx_er");
    f = want(tagged_frame("runt of 3 bytes", 5, 100, 3), DROP_RX, -2);
    f.status.runt = 1'b1;
    f.ends_early = 1'b1;
    q.push_back(f);
    f = want(tagged_frame("runt of 16 bytes, ends at the key word", 5, 100, 16), DROP_RX, -2);
    f.status.runt = 1'b1;
    f.ends_early = 1'b1;
    q.push_back(f);
    // The decision is taken in the cycle before cls_valid. A 28-byte frame's eof is on the lane input
    // two cycles before it, a 30-byte frame's one cycle before it, and a 32-byte frame's in it.
    f = want(tagged_frame("runt of 28 bytes, eof two cycles before the decision", 5, 100, 28), DROP_RX, -2);
    f.status.runt = 1'b1;
    f.ends_early = 1'b1;
    q.push_back(f);
    f = want(tagged_frame("RX_ER of 28 bytes, eof two cycles before the decision", 5, 100, 28), DROP_RX, -2);
    f.status.rx_err = 1'b1;
    f.ends_early = 1'b1;
    q.push_back(f);
    f = want(tagged_frame("runt of 30 bytes, eof one cycle before the decision", 5, 100, 30), -1, 0);
    f.status.runt = 1'b1;
    q.push_back(f);
    f = want(tagged_frame("RX_ER of 30 bytes, eof one cycle before the decision", 5, 100, 30), -1, 0);
    f.status.rx_err = 1'b1;
    q.push_back(f);
    f = want(tagged_frame("runt of 32 bytes, eof in the decision cycle", 5, 100, 32), -1, 0);
    f.status.runt = 1'b1;
    q.push_back(f);
    f = want(tagged_frame("RX_ER on a long frame", 5, 100, 200), -1, 0);
    f.status.rx_err = 1'b1;
    q.push_back(f);
    f = want(tagged_frame("oversize", 5, 100, 1530), -1, 0);
    f.status.oversize = 1'b1;
    q.push_back(f);
    f = want(tagged_frame("bad FCS", 5, 100, 80), -1, 0);
    f.status.fcs_bad = 1'b1;
    q.push_back(f);
    f = want(tagged_frame("truncated", 5, 100, 80), -1, 0);
    f.status.truncated = 1'b1;
    q.push_back(f);
    foreach (q[k]) q[k].gap = 6;
    run_traffic(q);
    end_case();
  endtask

  task automatic case_stray_words();
    Frame q [$];
    Frame stray;
    begin_case("stray_words");
    stray = tagged_frame("stray", 5, 100, 10);
    next_tag--;
    tick();
    for (int i = 1; i < word_count(stray); i++) begin
      drive_word(stray, i);
      tick();
    end
    drive_idle();
    wait_cycles(10);
    q.push_back(want(tagged_frame("after stray words", 5, 100), -1, 0));
    run_traffic(q);
    end_case();
  endtask

  task automatic case_latency();
    Frame q [$];
    Frame f;
    begin_case("latency");
    port_write(1, 32'h0000_0030);
    set_stream(20, 4, 200, 3, 9'h001);
    set_stream(21, 4, 210, 0, 9'h002);
    set_stream(22, 4, 220, 1, 9'h004);
    set_stream(23, 0, 1, 2, 9'h008);
    set_stream(24, 4, 240, 1, 9'h010);
    set_stream(10, 0, 1, 2, 9'h008);
    f = want(tagged_frame("tagged class 3", 4, 200, 64), -1, 20);
    f.lat_word = 8;
    f.lat_cycles = 8;
    q.push_back(f);
    f = want(tagged_frame("tagged class 1", 4, 220, 64), -1, 22);
    f.lat_word = 8;
    f.lat_cycles = 12;
    q.push_back(f);
    f = want(make_frame("802.1Q and R-tag class 0", 1'b1, 4, 210, 16'h0800, 64, 1'b1), -1, 21);
    f.lat_word = 11;
    f.lat_cycles = 5;
    q.push_back(f);
    f = want(make_frame("802.1Q and R-tag class 1", 1'b1, 4, 240, 16'h0800, 64, 1'b1), -1, 24);
    f.lat_word = 11;
    f.lat_cycles = 9;
    q.push_back(f);
    f = want(make_frame("R-tag only, class 2", 1'b0, 0, 0, 16'h0800, 64, 1'b1), -1, 10);
    f.lat_word = 9;
    f.lat_cycles = 10;
    q.push_back(f);
    f = want(untagged_frame("untagged class 2", 64), -1, 10);
    f.lat_word = 6;
    f.lat_cycles = 13;
    q.push_back(f);
    foreach (q[k]) begin
      q[k].gap = 12;
      q[k].rec_at = -3;
      q[k].rec.ticks = 32'd100000 * (k + 1);
    end
    run_traffic(q);
    q.delete();
    port_write(2, 32'd3000);
    f = want(untagged_frame("untagged miss", 64), -1, -1);
    f.lat_word = 6;
    f.lat_cycles = 9;
    q.push_back(f);
    run_traffic(q);
    port_write(2, 32'd1);
    end_case();
  endtask

  // A mix of streams on minimum frames, with host reads of the table running alongside.
  function automatic Frame mixed_frame(input int k, input int choice, input ticks_t ticks);
    Frame f;
    case (choice)
      0: begin
        f = tagged_frame($sformatf("mix %0d scheduled", k), 7, 700);
        f.rec.bank = k % 2;
        f.rec.phase = 32'd1000 + 32'(k * 97);
      end
      1: f = untagged_frame($sformatf("mix %0d miss", k));
      2: f = make_frame($sformatf("mix %0d R-tag class 0", k), 1'b1, 1, 730, 16'h0800, 60, 1'b1);
      3: f = tagged_frame($sformatf("mix %0d class 2", k), 2, 720);
      4: f = untagged_frame($sformatf("mix %0d gPTP", k), 60, 16'h88F7);
      default: begin
        f = tagged_frame($sformatf("mix %0d scheduled late", k), 7, 700);
        f.rec.bank = k % 2;
        f.rec.phase = 32'd90000;
      end
    endcase
    case (choice)
      0: f = want(f, -1, 0);
      1: f = want(f, -1, -1);
      2: f = want(f, -1, 63);
      4: f = want(f, -1);
      5: f = want(f, DROP_WINDOW);
      default: ;
    endcase
    f.rec.ticks = ticks;
    f.gap = 0;
    return f;
  endfunction

  task automatic setup_mix();
    port_write(1, 32'h0000_00F0);
    port_write(2, 32'd3001);
    set_stream(0, 7, 700, 3, 9'h00C, 0, 1'b0, 0, 1522, 1000, 80000, 1000, 80000);
    set_stream(63, 1, 730, 0, 9'h021, 1);
    set_stream(33, 2, 720, 2, 9'h042, 0, 1'b0, 252);
  endtask

  bit mix_running = 1'b0;

  initial
    forever begin
      tick();
      if (mix_running) begin
        st_expect(33, F_BAG, 32'd252, FIELD_BITS[F_BAG]);
        st_expect(0, F_KEY, 32'h8000_72BC, FIELD_BITS[F_KEY]);
      end
    end

  task automatic case_line_rate();
    Frame q [$];
    begin_case("line_rate_min_frames");
    setup_mix();
    for (int k = 0; k < 48; k++) begin
      q.push_back(mixed_frame(k, $urandom_range(5), 32'd50000 + 32'(84 * k)));
      q[k].rec_at = $urandom_range(24) - 6;
    end
    q[0].gap = 8;
    mix_running = 1'b1;
    run_traffic(q, 1'b1);
    mix_running = 1'b0;
    wait_cycles(20);
    end_case();
  endtask

  task automatic case_dense();
    Frame q [$];
    begin_case("dense_burst");
    setup_mix();
    for (int k = 0; k < 30; k++) begin
      q.push_back(mixed_frame(k, $urandom_range(4), 32'd90000 + 32'(84 * k)));
      q[k].rec_at = 2;
    end
    q[0].gap = 8;
    run_traffic(q);
    end_case();
  endtask

  task automatic case_counters();
    begin_case("counters");
    check_counters("after traffic");
    end_case();
  endtask

  // Core reset in mid-frame, then a counter read and a frame in the first cycle after it.
  task automatic case_reset_counter_access();
    Frame q [$];
    Frame cut, first;
    logic [31:0] rdata [NDUT];
    int latency [NDUT];
    int st_before [NDUT];
    begin_case("core_reset_mid_frame_counter_access");
    set_stream(20, 0, 20, 1, 9'h002, 0, 1'b0, 1000);
    set_stream(62, 0, 630, 0, 9'h004);
    set_stream(32, 7, 4095, 0, 9'h00C, 3);
    q.push_back(want(rate_frame("class 1 before the reset", 0, 20, 32'd300000), -1, 20));
    run_traffic(q);

    cut = tagged_frame("cut by the reset", 0, 630, 100);
    cut.any = 1'b1;
    expect_frame(cut);
    push_record(cut.rec);
    for (int d = 0; d < NDUT; d++) st_before[d] = reg_acks[d][ST];
    for (int i = 0; i < 30; i++) begin
      tick();
      drive_word(cut, i);
    end
    tick();
    rst_core = 1'b1;
    drive_word(cut, 30);
    for (int c = 1; c < 24; c++) begin
      tick();
      if (30 + c < word_count(cut)) drive_word(cut, 30 + c);
      else drive_idle();
      st_req = c == 3;
      st_we = 1'b0;
      st_addr = {4'(PORT), 12'(0)};
    end
    tick();
    rst_core = 1'b0;
    model_reset();
    first = want(tagged_frame("first cycle after the reset", 0, 630, 60), DROP_DISABLED, -2);
    first.in_reload = 1'b1;
    request_now(PR, 1'b0, 8'h10, 32'h0);
    send_now(first);
    collect(PR, 8'h10, 1'b0, 64, rdata, latency);
    settle(-1, 20);
    check_latency("counter read after the reset", latency, 2, 2);
    for (int d = 0; d < NDUT; d++) begin
      if (rdata[d] !== 32'd0)
        fail($sformatf("unit %0d: frames classified reads %0d in the first cycle after the reset, expected 0", d, rdata[d]));
      if (reg_acks[d][ST] != st_before[d])
        fail($sformatf("unit %0d: stream table acknowledged a request made during the reset", d));
    end

    wait_cycles(200);
    resync_port_registers();
    q.delete();
    q.push_back(want(tagged_frame("table kept, entry 62", 0, 630), -1, 62));
    q.push_back(want(tagged_frame("table kept, entry 32", 7, 4095), -1, 32));
    q.push_back(want(rate_frame("rate state cleared by the reset", 0, 20, 32'd300001), -1, 20));
    run_traffic(q);
    check_counters("after the reset");
    end_case();
  endtask

  // Core reset in mid-frame, then a table read in the first cycle while the tail of the frame
  // still arrives, and a frame right after the tail.
  task automatic case_reset_table_access();
    Frame q [$];
    Frame cut, next;
    logic [31:0] rdata [NDUT];
    int latency [NDUT];
    begin_case("core_reset_table_access");
    cut = tagged_frame("cut by the reset", 7, 4095, 120);
    cut.any = 1'b1;
    expect_frame(cut);
    push_record(cut.rec);
    for (int i = 0; i < 20; i++) begin
      tick();
      drive_word(cut, i);
    end
    tick();
    rst_core = 1'b1;
    drive_word(cut, 20);
    for (int c = 1; c < 16; c++) begin
      tick();
      drive_word(cut, 20 + c);
    end
    tick();
    rst_core = 1'b0;
    model_reset();
    drive_word(cut, 36);
    request_now(ST, 1'b0, 63 * 8 + F_KEY, 32'h0);
    for (int i = 37; i < 46; i++) begin
      tick();
      drive_word(cut, i);
    end
    tick();
    drive_idle();
    collect(ST, 63 * 8 + F_KEY, 1'b0, 64, rdata, latency);
    check_latency("table read in the first cycle after the reset", latency, 3, 9);
    for (int d = 0; d < NDUT; d++)
      if ((rdata[d] & FIELD_BITS[F_KEY]) !== 32'h8000_12DA)
        fail($sformatf("unit %0d: entry 63 key reads %08h after the reset, expected 800012da", d, rdata[d]));
    next = want(tagged_frame("during the key reload", 7, 4095, 60), DROP_DISABLED, -2);
    next.in_reload = 1'b1;
    next.gap = 0;
    q.push_back(next);
    run_traffic(q, 1'b0, -1);
    wait_cycles(200);
    resync_port_registers();
    q.delete();
    q.push_back(want(tagged_frame("after the key reload", 7, 4095), -1, 32));
    q.push_back(want(make_frame("entry 63 after the reload", 1'b1, 1, 730, 16'h0800, 60, 1'b1), -1, 63));
    run_traffic(q);
    check_counters("after the second reset");
    end_case();
  endtask

  // COUNTER READS WITH EVENTS IN FLIGHT
  // Added for the register map rule that a counter read returns the count before or after
  // the increment of an event in the same cycle. Minimum frames give a cls_valid every 32
  // cycles, and the frames-classified counter is read at every spacing from 2 to 8 cycles.
  // The read is judged against the cls_valid pulses seen at the port, whatever the pre-counter
  // still holds, and its acknowledge is awaited rather than timed.
  bit          probe_on = 1'b0;
  bit          probe_busy = 1'b0;
  int          probe_before [NDUT];
  int          probe_after [NDUT];
  int          probe_short [NDUT];
  logic [31:0] probe_data [NDUT];
  int          probe_latency [NDUT];

  initial begin
    int spacing;
    spacing = 0;
    forever begin
      tick();
      if (probe_on) begin
        probe_busy = 1'b1;
        for (int d = 0; d < NDUT; d++) probe_before[d] = cls_count[d];
        request_now(PR, 1'b0, 8'h10, 32'h0);
        tick();
        for (int d = 0; d < NDUT; d++) probe_after[d] = cls_count[d];
        collect(PR, 8'h10, 1'b0, 1, probe_data, probe_latency);
        for (int d = 0; d < NDUT; d++)
          if (int'(probe_data[d]) < probe_before[d] || int'(probe_data[d]) > probe_after[d]) begin
            if (probe_before[d] - int'(probe_data[d]) > probe_short[d])
              probe_short[d] = probe_before[d] - int'(probe_data[d]);
            fail($sformatf("unit %0d: frames classified reads %0d with %0d results before the request and %0d after its cycle",
                           d, probe_data[d], probe_before[d], probe_after[d]));
          end
        repeat (spacing % 7) tick();
        spacing++;
        probe_busy = 1'b0;
      end
    end
  end

  task automatic case_counter_read_in_flight();
    Frame q [$];
    Frame f;
    begin_case("counter_read_counts_events_in_pre_counter");
    for (int k = 0; k < 60; k++) begin
      f = untagged_frame($sformatf("frame %0d", k));
      f.gap = 2;
      q.push_back(f);
    end
    for (int d = 0; d < NDUT; d++) probe_short[d] = 0;
    probe_on = 1'b1;
    run_traffic(q, 1'b0, 0, 40);
    probe_on = 1'b0;
    while (probe_busy) tick();
    for (int d = 0; d < NDUT; d++)
      if (probe_short[d] > 0) $display("    unit %0d: a read left out up to %0d results", d, probe_short[d]);
    end_case();
  endtask

  // KEY WRITES MET BY FRAMES AND RESETS
  function automatic logic [31:0] key_word(input int key);
    return {key[15], 16'd0, key[14:0]};
  endfunction

  function automatic string key_text(input int key);
    return $sformatf("%0d/%03h", key[14:12], key[11:0]);
  endfunction

  // Tagged frame classes 0 and 3 are decided 8 cycles after word 8, classes 1 and 2 after 12.
  function automatic int tagged_latency(input int entry);
    return entry >= 0 && (act_class[entry] == 2'd1 || act_class[entry] == 2'd2) ? 12 : 8;
  endfunction

  // Result of a frame under a model state it is not sent with, leaving counters and rate state alone.
  function automatic Expect predict_aside(input Frame f, input int d);
    Expect  x;
    int     classified, hit_lo, hit_hi, trapped;
    int     drops [9];
    bit     valid [64];
    ticks_t last [64];
    classified = cnt_classified[d];
    hit_lo = cnt_hit_lo[d];
    hit_hi = cnt_hit_hi[d];
    trapped = cnt_trapped[d];
    drops = cnt_drop[d];
    valid = rate_valid[d];
    last = rate_last[d];
    x = predict(f, d);
    cnt_classified[d] = classified;
    cnt_hit_lo[d] = hit_lo;
    cnt_hit_hi[d] = hit_hi;
    cnt_trapped[d] = trapped;
    cnt_drop[d] = drops;
    rate_valid[d] = valid;
    rate_last[d] = last;
    return x;
  endfunction

  // Host key write of entry e from key A to key B, requested in cycle K + offset, K being the cycle
  // of a frame's key word. Entry h above e also holds A and entry g holds B, so the entry hit shows
  // which table the compare saw. Entry f shares bitmap rows with both keys and is never written.
  // A compare that starts in the request cycle itself may see either table, because the documents
  // do not place that cycle.
  task automatic case_key_write_traffic();
    int    layouts [2][4] = '{'{26, 27, 58, 25}, '{36, 39, 61, 37}};   // e, g, h, f
    int    key_a, key_b;
    int    keys [5];
    string kinds [5] = '{"old key", "new key", "key left alone", "old rows, new bit 14", "new rows, old bit 14"};
    int    e, g, h, f, old_entry, new_entry, request_at, waited, words;
    int    entries_before [5], entries_after [5];
    Frame  lead, frame, trail;
    logic [31:0] rdata [NDUT];
    int    latency [NDUT];
    begin_case("key_write_during_traffic");
    key_a = {1'b1, 3'd3, 12'h6A1};
    key_b = {1'b1, 3'd7, 12'h7A2};
    keys = '{key_a, key_b, {1'b1, 3'd3, 12'h7A1}, {1'b1, 3'd7, 12'h6A1}, {1'b1, 3'd3, 12'h7A2}};
    port_write(1, 32'h0000_0080);
    foreach (layouts[l]) begin
      e = layouts[l][0];
      g = layouts[l][1];
      h = layouts[l][2];
      f = layouts[l][3];
      set_stream(e, 3, 'h6A1, 1, 9'h001, 1);
      set_stream(g, 7, 'h7A2, 3, 9'h002, 2, 1'b0, 0, 1522, 0, 32'd50000, 0, 32'd50000);
      set_stream(h, 3, 'h6A1, 0, 9'h004, 3);
      set_stream(f, 3, 'h7A1, 2, 9'h008);
      entries_before = '{e, g, f, -1, -1};
      entries_after = '{h, e, f, -1, -1};

      for (int offset = -12; offset <= 14; offset++)
        for (int k = 0; k < 5; k++) begin
          st_write(e, F_KEY, key_word(key_a));

          // three frames back to back, the write meeting the middle one
          lead = want(tagged_frame($sformatf("frame ahead of a write at key word %0d", offset), 3, 'h7A1, 64), -1, f);
          frame = tagged_frame($sformatf("%s %s, write at key word %0d", kinds[k], key_text(keys[k]), offset),
                               keys[k][14:12], keys[k][11:0], 64);
          trail = want(tagged_frame($sformatf("frame behind a write at key word %0d", offset), 3, 'h7A1, 64), -1, f);
          lead.lat_word = 8;
          lead.lat_cycles = 12;
          frame.lat_word = 8;
          frame.lat_slack = (offset >= -7 && offset <= 4) ? 8 : 0;
          trail.lat_word = 8;
          trail.lat_cycles = 12;
          expect_frame(lead);

          // the middle frame sees key B in entry e if its compare starts after the request
          old_entry = entries_before[k];
          new_entry = entries_after[k];
          model_write(e, F_KEY, key_word(offset <= 0 ? key_b : key_a));
          frame.lat_cycles = tagged_latency(offset <= 0 ? new_entry : old_entry);
          void'(want(frame, -1, offset <= 0 ? new_entry : old_entry));
          expect_frame(frame);
          if (offset == 1) begin
            model_write(e, F_KEY, key_word(key_b));
            frame.lat_cycles = tagged_latency(new_entry);
            frame.want_entry = new_entry;
            for (int d = 0; d < NDUT; d++) exp_q[d][exp_q[d].size() - 1].alt = predict_aside(frame, d);
          end
          model_write(e, F_KEY, key_word(key_b));
          expect_frame(trail);

          // drive, counting cycles from the middle frame's sof word
          push_record(lead.rec);
          push_record(frame.rec);
          push_record(trail.rec);
          request_at = 7 + offset;
          words = word_count(frame);
          for (int c = -words; c < 2 * words; c++) begin
            tick();
            if (c < 0) drive_word(lead, c + words);
            else if (c < words) drive_word(frame, c);
            else drive_word(trail, c - words);
            if (c == request_at) begin
              request_now(ST, 1'b1, e * 8 + F_KEY, key_word(key_b));
              waited = 0;
            end
            waited++;
          end
          tick();
          drive_idle();
          collect(ST, e * 8 + F_KEY, 1'b1, waited, rdata, latency);
          if (offset <= 0 || offset >= 8)
            check_latency($sformatf("key write with the block RAMs free (offset %0d)", offset), latency, 6, 6);
          else
            check_latency($sformatf("key write meeting a compare or lookup (offset %0d)", offset), latency, 2, 9);
          settle(0, 30);
        end

      for (int i = 0; i < 4; i++) st_write(layouts[l][i], F_KEY, 32'h0);
    end
    check_counters("after the key writes");
    end_case();
  endtask

  // Core reset in every cycle of a host key write, from its request to after its acknowledge, then
  // a key write on a shared bitmap row in the first cycle after the reset. The cut write must leave
  // the table as the key row reads, which is the new key once cycle 1 (two cycles after the request
  // with the block RAMs free) has written it, and the old key before.
  task automatic case_reset_key_write();
    int    olds [6], news [6];
    string pairs [6] = '{"both rows and bit 14 change", "low row kept", "high row kept", "bit 14 only",
                         "valid set", "valid cleared"};
    int    entry, lane_mate, row_mate, mate_key, first_key, late_key, in_force, owner;
    int    probes [$];
    string probe_names [$];
    int    holders [3], held [3];
    Frame  q [$];
    logic [31:0] rdata [NDUT];
    int    latency [NDUT];
    begin_case("core_reset_during_key_write");
    olds = '{{1'b1, 3'd1, 12'h501}, {1'b1, 3'd2, 12'h523}, {1'b1, 3'd3, 12'h540},
             {1'b1, 3'd1, 12'h555}, {1'b0, 3'd2, 12'h566}, {1'b1, 3'd3, 12'h577}};
    news = '{{1'b1, 3'd6, 12'h602}, {1'b1, 3'd2, 12'h623}, {1'b1, 3'd3, 12'h541},
             {1'b1, 3'd5, 12'h555}, {1'b1, 3'd2, 12'h566}, {1'b0, 3'd3, 12'h577}};
    port_write(1, 32'h0000_0080);
    foreach (olds[p]) begin
      entry = p % 2 ? 45 : 13;
      lane_mate = entry ^ 1;                                 // same bitmap rows and byte lane
      row_mate = entry ^ 2;
      mate_key = (olds[p] ^ 'h0080) | 'h8000;                // shares the old key's low row
      first_key = (news[p] ^ 'h0002) | 'h8000;               // shares the new key's high row
      late_key = (news[p] ^ 'h0004) | 'h8000;
      st_write(entry, F_ACTION, 32'h0000_0001);
      st_write(lane_mate, F_ACTION, 32'h0000_0002);
      st_write(row_mate, F_ACTION, 32'h0000_0004);

      for (int offset = 0; offset < 8; offset++) begin
        in_force = offset >= 3 ? news[p] : olds[p];
        st_write(entry, F_KEY, key_word(olds[p]));
        st_write(lane_mate, F_KEY, key_word(mate_key));
        st_write(row_mate, F_KEY, key_word(first_key));

        // cut write, reset asserted in cycle request + offset
        request_now(ST, 1'b1, entry * 8 + F_KEY, key_word(news[p]));
        repeat (offset) tick();
        rst_core = 1'b1;
        wait_cycles(3);
        rst_core = 1'b0;
        model_reset();
        model_write(entry, F_KEY, key_word(in_force));

        // first cycle after the reset
        request_now(ST, 1'b1, row_mate * 8 + F_KEY, key_word(late_key));
        tick();
        collect(ST, row_mate * 8 + F_KEY, 1'b1, 1, rdata, latency);
        check_latency("key write in the first cycle after the reset", latency, 2, 9);
        model_write(row_mate, F_KEY, key_word(late_key));
        tick();

        wait_cycles(100);
        st_expect(entry, F_KEY, key_word(in_force), FIELD_BITS[F_KEY]);
        st_expect(lane_mate, F_KEY, key_word(mate_key), FIELD_BITS[F_KEY]);
        st_expect(row_mate, F_KEY, key_word(late_key), FIELD_BITS[F_KEY]);

        // lookups of every key written and of the two row mixtures of old and new
        probes = '{olds[p], news[p], mate_key, first_key, late_key,
                   (news[p] & 'h7F80) | (olds[p] & 'h007F), (olds[p] & 'h7F80) | (news[p] & 'h007F)};
        probe_names = '{"old key", "new key", "lane mate", "row mate before", "row mate after",
                        "new high row, old low row", "old high row, new low row"};
        holders = '{entry, lane_mate, row_mate};
        held = '{in_force, mate_key, late_key};
        q.delete();
        foreach (probes[i]) begin
          owner = -1;
          for (int j = 2; j >= 0; j--)
            if (held[j][15] && held[j][14:0] == probes[i][14:0] && (owner < 0 || holders[j] < owner))
              owner = holders[j];
          q.push_back(want(tagged_frame($sformatf("%s, %s %s, reset %0d cycles after the request", pairs[p], probe_names[i],
                                                  key_text(probes[i]), offset),
                                        probes[i][14:12], probes[i][11:0]), -1, owner));
        end
        run_traffic(q);
      end
    end
    check_counters("after the cut key writes");
    end_case();
  endtask

  // SEQUENCE
  initial begin
    $display("PLAN 33");
    model_reset();
    drive_idle();
    for (int e = 0; e < 64; e++) begin
      win_open[0][e] = '0;
      win_open[1][e] = '0;
      win_close[0][e] = '0;
      win_close[1][e] = '0;
    end
    repeat (5) tick();
    arst = 1'b0;
    rst_core = 1'b0;
    wait_cycles(200);

    case_reset_values();
    case_table_access();
    case_table_unlisted();
    case_port_registers();
    case_miss_default_mask();
    case_tagged_hits();
    case_untagged();
    case_priority_tag();
    case_miss_cases();
    case_rtag();
    case_gptp();
    case_action_trap();
    case_port_enable();
    case_window(1'b0);
    case_window(1'b1);
    case_release_deadline();
    case_no_sched();
    case_shadow_write();
    case_bag();
    case_ageing();
    case_max_len();
    case_pairing();
    case_runt();
    case_stray_words();
    case_latency();
    case_line_rate();
    case_dense();
    case_counters();
    case_reset_counter_access();
    case_reset_table_access();
    case_key_write_traffic();
    case_reset_key_write();
    case_counter_read_in_flight();

    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    $display("DONE");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out of the testbench");
    $finish;
  end

endmodule
