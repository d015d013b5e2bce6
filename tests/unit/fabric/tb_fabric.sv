// Unit testbench of the fabric with nine ingress buffer models, nine egress lanes and a core time driver.
`timescale 1ns / 1ps
module tb_fabric;
  import tsn_pkg::*;

  localparam realtime CORE_PERIOD = 12.8;
  localparam int NSRC         = 9;
  localparam int NLANE        = 9;
  localparam int READ_STAGES  = 5;           // the most the 12-cycle lane_ready loop leaves the buffer
  localparam int HEAD_DELAY   = 4;
  localparam int LANE_DEPTH   = 32;
  localparam int READY_FREE   = 16;
  localparam int DRAIN_CYCLES = 4;
  localparam int LOOP_LIMIT   = 11;          // the lane's input register takes the twelfth
  localparam int SCHED_WAIT   = 8;           // cycles a scheduled request may wait before its lanes block
  localparam int STARVE_LIMIT = 4000;
  localparam int RESTART_GAP  = 4;
  localparam int MAXF         = 16384;
  localparam int SF_SLOTS     = 16;
  localparam int CT_SLOTS     = 16;
  localparam int HORIZON      = 3200;
  localparam int GUARD_TAIL   = 4 + WIRE_OVERHEAD + 8 + CORE_ERR_TICKS;
  localparam int FRAME_TAIL   = 4 + WIRE_OVERHEAD;
  localparam int TAG_BYTES    = 6;

  // FABRIC COUNTERS (port unit 4)
  localparam int C_SCHED  = 0;
  localparam int C_SF     = 1;
  localparam int C_REFUSE = 2;

  // CLOCK AND CORE TIME
  logic clk_core = 1'b0;

  initial begin
    #2.1;
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end

  // The copy of time advances 8 ticks every 5 cycles in the pattern 2,1,2,1,2
  // and starts close to the wrap, so every compare is exercised modulo 2^32.
  ticks_t core_now   = 32'hFFFF_F400;
  int     time_phase = 0;

  function automatic int time_step(int phase);
    return (phase % 2 == 0) ? 2 : 1;
  endfunction

  always @(posedge clk_core) begin
    core_now   <= core_now + ticks_t'(time_step(time_phase));
    time_phase <= (time_phase + 1) % 5;
  end

  // value of core_now k cycles after the current one
  function automatic ticks_t now_ahead(int k);
    ticks_t t = core_now;
    for (int j = 0; j < k; j++) t += ticks_t'(time_step((time_phase + j) % 5));
    return t;
  endfunction

  function automatic bit earlier(ticks_t a, ticks_t b);
    return ticks_before(a, b);
  endfunction

  function automatic int max60(int n);
    return (n < 60) ? 60 : n;
  endfunction

  // DUT
  logic                         rst_core = 1'b1;
  logic   [7:0][3:0]            gate_open = '1;
  ticks_t [7:0][3:0]            gate_close;
  logic   [8:0][8:0][2:0]       sf_head_valid = '0;
  logic   [8:0][8:0][2:0][10:0] sf_head_len = '0;
  logic   [8:0][7:0][2:0]       sf_head_replicate = '0;
  logic   [8:0][7:0][2:0]       sf_mc_wait = '0;
  logic   [8:0][7:0][2:0]       sf_pick;
  logic   [8:0][7:0][10:0]      sf_pick_len = '0;
  logic   [8:0]                 ct_head_valid = '0;
  logic   [8:0][8:0]            ct_head_mask = '0;
  logic   [8:0]                 start_valid, start_sched;
  logic   [8:0][8:0]            start_lanes;
  logic   [8:0][3:0]            start_dest;            // the one lane of start_lanes
  logic   [8:0][1:0]            start_class;
  logic   [8:0]                 ct_done = '0;
  logic   [8:0]                 sf_done = '0;
  xword_t [8:0]                 xin = '0;
  xword_t [8:0]                 xout;
  logic   [8:0]                 lane_ready_in = '0;
  logic   [8:0]                 lane_ready_out;
  logic   [7:0][6:0]            lane_room;
  logic                         reg_req = 1'b0;
  logic                         reg_we = 1'b0;
  logic   [15:0]                reg_addr = '0;
  logic   [31:0]                reg_wdata = '0;
  logic                         reg_ack;
  logic   [31:0]                reg_rdata;

  fabric dut (
    .clk_core, .rst_core, .core_now, .gate_open, .gate_close,
    .sf_head_valid, .sf_head_len, .sf_pick, .sf_pick_len, .ct_head_valid, .ct_head_mask,
    .sf_head_mc('0), .sf_head_replicate, .sf_mc_wait,
    .start_valid, .start_sched, .start_lanes, .start_class, .ct_done, .sf_done,
    .xin, .xout, .lane_ready_in, .lane_ready_out, .lane_room,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata
  );

  always_comb
    for (int i = 0; i < 9; i++) begin
      start_dest[i] = '0;
      for (int e = 0; e < 9; e++) if (start_lanes[i][e]) start_dest[i] = 4'(e);
    end

  // RESULT BOOKKEEPING
  longint cycle = 0;                        // rising edges so far
  int    case_errors;
  int    total_pass;
  int    total_fail;
  string case_name = "reset";

  function automatic void error(string msg);
    if (case_errors < 12) $display("    %s: %s (cycle %0d)", case_name, msg, cycle);
    case_errors++;
  endfunction

  function automatic void note(string msg);
    $display("    %s: %s", case_name, msg);
  endfunction

  // FRAME TABLE
  int         next_id = 1;
  int         epoch = 0;
  int         f_len      [MAXF];
  logic [8:0] f_mask     [MAXF];
  int         f_src      [MAXF];
  bit         f_sched    [MAXF];
  bit         f_replicate[MAXF];             // role 1
  int         f_class    [MAXF];
  ticks_t     f_release  [MAXF];
  ticks_t     f_deadline [MAXF];
  int         f_epoch    [MAXF];
  logic [8:0] f_delivered[MAXF];
  longint     f_start    [MAXF];             // cycle of start_valid, -1 before

  function automatic int frame_words(int len);
    return (len + 7) / 8 + 2;
  endfunction

  function automatic xword_t frame_word(int id, int k);
    xword_t w = '0;
    xhdr1_t h = '0;
    int     last = frame_words(f_len[id]) - 1;
    w.valid = 1'b1;
    w.mask  = f_mask[id];
    if (k == 0) begin
      w.kind = XK_HDR0;
      w.data = {f_deadline[id], f_release[id]};
    end else if (k == 1) begin
      h.ts_ns = ticks_t'(id);             // the checker finds the frame by this field
      h.ingress  = 4'(f_src[id]);
      h.sched    = f_sched[id];
      h.tclass   = 2'(f_class[id]);
      h.cb_role  = f_replicate[id] ? 2'd1 : 2'd0;
      w.kind     = XK_HDR1;
      w.data     = 64'(h);
    end else begin
      w.kind = (k == last) ? XK_LAST : XK_DATA;
      w.data = {16'(id), 8'(f_src[id]), 8'(k), (32'(id) * 32'h9E37_79B1) ^ 32'(k)};
      if (k == last) w.bytes = 3'(f_len[id] % 8);
    end
    return w;
  endfunction

  // INGRESS BUFFER MODELS
  // Queues are fixed rings: Verilator mishandles push_back and pop_front on
  // elements of arrays of queues.
  int     sf_ring  [NSRC][NLANE][3][SF_SLOTS];
  int     sf_rd    [NSRC][NLANE][3];
  int     sf_wr    [NSRC][NLANE][3];
  longint sf_upd   [NSRC][NLANE][3];         // head shown is held until this cycle
  int     sf_shown [NSRC][NLANE][3];
  longint sf_last  [NSRC][NLANE][3];
  int     ct_ring  [NSRC][CT_SLOTS];
  int     ct_rd    [NSRC];
  int     ct_wr    [NSRC];
  longint ct_upd   [NSRC];
  int     ct_shown [NSRC];
  longint ct_last  [NSRC];

  bit     rd_busy  [NSRC][3];                // reader 0 cut-through, 1 and 2 store-and-forward
  int     rd_id    [NSRC][3];
  int     rd_k     [NSRC][3];
  int     sf_turn  [NSRC];
  xword_t pipe     [NSRC][READ_STAGES];
  bit     ct_done_q[NSRC];
  bit     sf_done_q[NSRC];
  int     slot_loss = 0;                     // percent of read slots lost

  longint ct_wait  [NSRC];                   // first cycle of the current scheduled request, -1 none
  bit     ct_starve_seen[NSRC];

  // EGRESS LANE MODELS
  int     lane_count [NLANE];
  int     lane_drain [NLANE];
  bit     lane_ready [NLANE];
  longint ready_edge [NLANE];
  int     max_loop;
  int     lane_bound [NLANE];                // frame on the lane, 0 none
  bit     lane_hdr0  [NLANE];
  logic [63:0] lane_hdr0_data [NLANE];
  int     lane_k     [NLANE];
  int     lane_frames[NLANE];
  longint lane_done_edge [NLANE][256];       // cycle of each XK_LAST, by frame number
  longint lane_hdr0_edge [NLANE];            // cycle of the last XK_HDR0
  int     start_log  [NLANE][64];            // frames started per lane, in order
  int     start_logs [NLANE];
  ticks_t cend       [NLANE];                // committed end by the rule
  int     tally_sched[NLANE];
  int     tally_sf   [NLANE];
  int     buffer_ct_starts [NSRC];

  bit     check_reset_outputs = 1'b0;
  bit     trace = $test$plusargs("trace");

  // STIMULUS TASKS
  // Loops that enqueue frames or wait use these run-time bounds, because a
  // constant bound gets them unrolled with every call inlined.
  int sources;
  int lanes;
  int rounds [4];
  task automatic step(int n = 1);
    repeat (n) @(posedge clk_core);
    #1;
  endtask

  function automatic int new_frame(int src, logic [8:0] mask, int len, int tclass, bit sched);
    int id = next_id;
    if (id >= MAXF) $fatal(1, "frame table full");
    next_id++;
    f_len[id] = len;
    f_mask[id] = mask;
    f_src[id] = src;
    f_sched[id] = sched;
    f_replicate[id] = 1'b0;
    f_class[id] = tclass;
    f_release[id] = ticks_t'(32'hC000_0000 + id);
    f_deadline[id] = ticks_t'(32'h5000_0000 + id * 3);
    f_epoch[id] = epoch;
    f_delivered[id] = '0;
    f_start[id] = -1;
    return id;
  endfunction

  // bytes that lane e adds to frame id
  function automatic int tag_bytes(int id, int e);
    return (f_replicate[id] && (e == RED_PORT_A || e == RED_PORT_B)) ? TAG_BYTES : 0;
  endfunction

  function automatic int add_sf(int src, int dest, int tclass, int len, bit replicate = 1'b0);
    int id = new_frame(src, 9'(1 << dest), len, tclass, 1'b0);
    f_replicate[id] = replicate;
    if (sf_wr[src][dest][tclass] - sf_rd[src][dest][tclass] >= SF_SLOTS) $fatal(1, "queue ring full");
    sf_ring[src][dest][tclass][sf_wr[src][dest][tclass] % SF_SLOTS] = id;
    sf_wr[src][dest][tclass]++;
    return id;
  endfunction

  function automatic int add_ct(int src, logic [8:0] mask, int len, ticks_t release_tick, bit replicate = 1'b0);
    int id = new_frame(src, mask, len, CLASS_SCHED, 1'b1);
    f_replicate[id] = replicate;
    f_release[id] = release_tick;
    f_deadline[id] = release_tick + 32'd200;
    if (ct_wr[src] - ct_rd[src] >= CT_SLOTS) $fatal(1, "cut-through ring full");
    ct_ring[src][ct_wr[src] % CT_SLOTS] = id;
    ct_wr[src]++;
    return id;
  endfunction

  // HEAD AND INPUT DRIVE
  // Every input of the fabric changes at the falling edge from the model
  // state, so the models and the stimulus never race the fabric's registers.
  always @(negedge clk_core) begin
    for (int i = 0; i < NSRC; i++) begin
      for (int d = 0; d < NLANE; d++)
        for (int c = 0; c < 3; c++) begin
          int id;
          id = 0;
          if (cycle < sf_upd[i][d][c]) id = sf_shown[i][d][c];
          else if (sf_rd[i][d][c] != sf_wr[i][d][c]) id = sf_ring[i][d][c][sf_rd[i][d][c] % SF_SLOTS];
          sf_head_valid[i][d][c] <= !rst_core && id != 0;
          sf_head_len[i][d][c]   <= (id != 0) ? 11'(f_len[id]) : '0;
          if (d < 8) sf_head_replicate[i][d][c] <= id != 0 && f_replicate[id];
        end
      begin
        int id;
        id = 0;
        if (cycle < ct_upd[i]) id = ct_shown[i];
        else if (ct_rd[i] != ct_wr[i]) id = ct_ring[i][ct_rd[i] % CT_SLOTS];
        ct_head_valid[i] <= !rst_core && id != 0;
        ct_head_mask[i]  <= (id != 0) ? f_mask[id] : '0;
      end
      xin[i]           <= pipe[i][READ_STAGES-1];
      ct_done[i]       <= ct_done_q[i];
      sf_done[i]       <= sf_done_q[i];
      lane_ready_in[i] <= !rst_core && lane_ready[i];
    end
  end

  // PICKED LENGTHS
  // The buffer models register the pick as it enters and return max(n, 60)
  // of the head it names from a second register, as the buffers do, so this
  // input changes at the rising edge two cycles after the pick.
  logic [8:0][7:0][2:0] pick_in = '0;

  always @(posedge clk_core) begin
    for (int i = 0; i < NSRC; i++)
      for (int e = 0; e < 8; e++) begin
        logic [10:0] len;
        len = '0;
        for (int c = 0; c < 3; c++)
          if (pick_in[i][e][c]) len |= 11'(max60(int'(sf_head_len[i][e][c])));
        sf_pick_len[i][e] <= len;
      end
    pick_in <= sf_pick;
  end

  // MODEL RESET
  task automatic reset_models();
    for (int i = 0; i < NSRC; i++) begin
      for (int d = 0; d < NLANE; d++)
        for (int c = 0; c < 3; c++) begin
          sf_rd[i][d][c] = 0;
          sf_wr[i][d][c] = 0;
          sf_upd[i][d][c] = 0;
          sf_last[i][d][c] = -100;
        end
      ct_rd[i] = 0;
      ct_wr[i] = 0;
      ct_upd[i] = 0;
      ct_last[i] = -100;
      for (int r = 0; r < 3; r++) rd_busy[i][r] = 1'b0;
      for (int k = 0; k < READ_STAGES; k++) pipe[i][k] = '0;
      ct_done_q[i] = 1'b0;
      sf_done_q[i] = 1'b0;
      ct_wait[i] = -1;
      ct_starve_seen[i] = 1'b0;
      buffer_ct_starts[i] = 0;
    end
    for (int e = 0; e < NLANE; e++) begin
      lane_count[e] = 0;
      lane_drain[e] = 0;
      lane_ready[e] = 1'b1;
      ready_edge[e] = cycle;
      lane_bound[e] = 0;
      lane_hdr0[e] = 1'b0;
      lane_frames[e] = 0;
      start_logs[e] = 0;
      cend[e] = core_now;
      tally_sched[e] = 0;
      tally_sf[e] = 0;
    end
  endtask

  // STARTS
  task automatic take_starts();
    for (int i = 0; i < NSRC; i++) begin
      if (!start_valid[i]) continue;
      if (trace) $display("      cycle %0d start ingress %0d sched %0d dest %0d class %0d", cycle - 1, i, start_sched[i], start_dest[i], start_class[i]);
      if (start_sched[i]) begin
        int id;
        if (rd_busy[i][0]) begin
          error($sformatf("scheduled start of ingress %0d while its cut-through reader is busy", i));
          continue;
        end
        if (ct_rd[i] == ct_wr[i]) begin
          error($sformatf("scheduled start of ingress %0d with no scheduled frame", i));
          continue;
        end
        if (cycle - 1 - ct_last[i] < RESTART_GAP)
          error($sformatf("cut-through queue of ingress %0d started again after %0d cycles", i, cycle - 1 - ct_last[i]));
        id = ct_ring[i][ct_rd[i] % CT_SLOTS];
        ct_rd[i]++;
        ct_shown[i] = id;
        ct_upd[i] = cycle + HEAD_DELAY - 1;
        ct_last[i] = cycle - 1;
        rd_busy[i][0] = 1'b1;
        rd_id[i][0] = id;
        rd_k[i][0] = 0;
        f_start[id] = cycle - 1;
        buffer_ct_starts[i]++;
        for (int e = 0; e < NLANE; e++)
          if (f_mask[id][e]) begin
            ticks_t frame_end = f_release[id] - 32'd7 + ticks_t'(max60(f_len[id]) + tag_bytes(id, e) + FRAME_TAIL);
            tally_sched[e]++;
            if (start_logs[e] < 64) start_log[e][start_logs[e]] = id;
            start_logs[e]++;
            if (earlier(cend[e], frame_end)) cend[e] = frame_end;
          end
      end else begin
        int d = int'(start_dest[i]);
        int c = int'(start_class[i]);
        int id;
        int reader;
        if (d >= NLANE || c > 2) begin
          error($sformatf("start of ingress %0d names destination %0d class %0d", i, d, c));
          continue;
        end
        reader = !rd_busy[i][1] ? 1 : !rd_busy[i][2] ? 2 : 0;
        if (reader == 0) begin
          error($sformatf("third store-and-forward reader started on ingress %0d", i));
          continue;
        end
        if (sf_rd[i][d][c] == sf_wr[i][d][c]) begin
          error($sformatf("start of the empty queue %0d/%0d/%0d", i, d, c));
          continue;
        end
        if (cycle - 1 - sf_last[i][d][c] < RESTART_GAP)
          error($sformatf("queue %0d/%0d/%0d started again after %0d cycles", i, d, c, cycle - 1 - sf_last[i][d][c]));
        id = sf_ring[i][d][c][sf_rd[i][d][c] % SF_SLOTS];
        sf_rd[i][d][c]++;
        sf_shown[i][d][c] = id;
        sf_upd[i][d][c] = cycle + HEAD_DELAY - 1;
        sf_last[i][d][c] = cycle - 1;
        rd_busy[i][reader] = 1'b1;
        rd_id[i][reader] = id;
        rd_k[i][reader] = 0;
        f_start[id] = cycle - 1;
        tally_sf[d]++;
        if (start_logs[d] < 64) start_log[d][start_logs[d]] = id;
        start_logs[d]++;

        // scheduled requests block the lane
        for (int j = 0; j < NSRC; j++)
          if (ct_wait[j] >= 0 && ct_head_mask[j][d] && cycle - 1 - ct_wait[j] > SCHED_WAIT)
            error($sformatf("store-and-forward start on lane %0d while ingress %0d has requested it for %0d cycles",
                            d, j, cycle - 1 - ct_wait[j]));

        // guard band and horizon against core time of the start cycle
        if (d < 8) begin
          ticks_t start_tick = core_now + ticks_t'(G2W_TICKS);
          ticks_t close = gate_close[d][c];
          int     n = max60(f_len[id]);
          int     tag = tag_bytes(id, d);
          if (earlier(start_tick, cend[d])) start_tick = cend[d];
          if (trace) note($sformatf("lane %0d start %0d, core_now %0d, slack %0d", d, start_tick, core_now,
                                    int'(close - start_tick - ticks_t'(n + tag + GUARD_TAIL))));
          if (!gate_open[d][c])
            error($sformatf("frame %0d started on lane %0d with class %0d closed", id, d, c));
          if (earlier(close, start_tick + ticks_t'(n + tag + GUARD_TAIL)))
            error($sformatf("guard band: frame %0d of %0d bytes and %0d tag bytes on lane %0d class %0d ends %0d ticks past the close",
                            id, f_len[id], tag, d, c, int'(start_tick + ticks_t'(n + tag + GUARD_TAIL) - close)));
          if (earlier(core_now + ticks_t'(HORIZON), start_tick + ticks_t'(n + FRAME_TAIL)))
            error($sformatf("horizon: frame %0d on lane %0d committed %0d ticks beyond core time + %0d",
                            id, d, int'(start_tick + ticks_t'(n + FRAME_TAIL) - core_now - ticks_t'(HORIZON)), HORIZON));
          cend[d] = start_tick + ticks_t'(n + tag + FRAME_TAIL);
        end
      end
    end
  endtask

  // READ PORTS
  task automatic issue_words();
    for (int i = 0; i < NSRC; i++) begin
      int chosen = -1;
      ct_done_q[i] = 1'b0;
      sf_done_q[i] = 1'b0;
      for (int k = READ_STAGES - 1; k > 0; k--) pipe[i][k] = pipe[i][k-1];
      pipe[i][0] = '0;
      if (slot_loss > 0 && $urandom_range(99) < slot_loss) continue;
      if (rd_busy[i][0] && (f_mask[rd_id[i][0]] & ~lane_ready_out) == '0) chosen = 0;
      else
        for (int n = 0; n < 2; n++) begin
          int r = 1 + (sf_turn[i] + n) % 2;
          if (chosen < 0 && rd_busy[i][r] && (f_mask[rd_id[i][r]] & ~lane_ready_out) == '0) chosen = r;
        end
      if (chosen < 0) continue;
      if (chosen > 0) sf_turn[i] = chosen % 2;
      pipe[i][0] = frame_word(rd_id[i][chosen], rd_k[i][chosen]);
      rd_k[i][chosen]++;
      if (rd_k[i][chosen] == frame_words(f_len[rd_id[i][chosen]])) begin
        rd_busy[i][chosen] = 1'b0;
        if (chosen == 0) ct_done_q[i] = 1'b1;
        else sf_done_q[i] = 1'b1;
      end
    end
  endtask

  // SCHEDULED REQUEST WATCH
  task automatic watch_requests();
    for (int i = 0; i < NSRC; i++) begin
      if (ct_head_valid[i] && !rd_busy[i][0] && ct_rd[i] != ct_wr[i]) begin
        if (ct_wait[i] < 0) ct_wait[i] = cycle - 1;
        if (cycle - ct_wait[i] > STARVE_LIMIT && !ct_starve_seen[i]) begin
          error($sformatf("scheduled request of ingress %0d waits over %0d cycles", i, STARVE_LIMIT));
          ct_starve_seen[i] = 1'b1;
        end
      end else begin
        ct_wait[i] = -1;
        ct_starve_seen[i] = 1'b0;
      end
    end
  endtask

  // LANE WORD CHECK
  task automatic lane_word(int e, xword_t w);
    if (w.mask != 9'(1 << e)) error($sformatf("lane %0d word carries mask 0x%03h", e, w.mask));
    case (w.kind)
      XK_HDR0: begin
        if (lane_bound[e] != 0 || lane_hdr0[e])
          error($sformatf("XK_HDR0 on lane %0d while it is bound to frame %0d", e, lane_bound[e]));
        lane_bound[e] = 0;
        lane_hdr0[e] = 1'b1;
        lane_hdr0_data[e] = w.data;
        lane_hdr0_edge[e] = cycle;
      end
      XK_HDR1: begin
        xhdr1_t h = w.data[$bits(xhdr1_t)-1:0];
        int id = int'(h.ts_ns);
        if (!lane_hdr0[e]) error($sformatf("XK_HDR1 on lane %0d without XK_HDR0", e));
        lane_hdr0[e] = 1'b0;
        if (id <= 0 || id >= next_id || f_epoch[id] != epoch || f_start[id] < 0) begin
          error($sformatf("lane %0d received a header of no started frame (%0d)", e, id));
          lane_bound[e] = -1;
        end else if (!f_mask[id][e]) begin
          error($sformatf("frame %0d of ingress %0d reached lane %0d outside its mask 0x%03h", id, f_src[id], e, f_mask[id]));
          lane_bound[e] = -1;
        end else begin
          if (f_delivered[id][e]) error($sformatf("frame %0d delivered twice to lane %0d", id, e));
          if (int'(h.ingress) != f_src[id]) error($sformatf("frame %0d header names ingress %0d", id, h.ingress));
          if (lane_hdr0_data[e] != {f_deadline[id], f_release[id]})
            error($sformatf("frame %0d XK_HDR0 mixed with another frame on lane %0d", id, e));
          lane_bound[e] = id;
          lane_k[e] = 2;
        end
      end
      default: begin
        if (lane_bound[e] == 0) error($sformatf("data word on the unbound lane %0d", e));
        else if (lane_bound[e] > 0) begin
          int     id = lane_bound[e];
          xword_t expect_word = frame_word(id, lane_k[e]);
          expect_word.mask = w.mask;
          if (lane_k[e] >= frame_words(f_len[id]) || w != expect_word) begin
            error($sformatf("lane %0d word %0d of frame %0d wrong: kind %0d data %016h", e, lane_k[e], id, w.kind, w.data));
            lane_bound[e] = -1;
          end else if (w.kind == XK_LAST) begin
            f_delivered[id][e] = 1'b1;
            if (lane_frames[e] < 256) lane_done_edge[e][lane_frames[e]] = cycle;
            lane_frames[e]++;
            lane_bound[e] = 0;
          end else lane_k[e]++;
        end
        if (w.kind == XK_LAST && lane_bound[e] < 0) lane_bound[e] = 0;
      end
    endcase
  endtask

  // LANES
  task automatic run_lanes();
    for (int e = 0; e < NLANE; e++) begin
      bit ready_now;
      if (xout[e].valid) begin
        if (!lane_ready[e]) begin
          if (cycle - ready_edge[e] > max_loop) max_loop = int'(cycle - ready_edge[e]);
          if (cycle - ready_edge[e] > LOOP_LIMIT)
            error($sformatf("lane %0d took a word %0d cycles after lane_ready fell", e, cycle - ready_edge[e]));
        end
        if (lane_count[e] >= LANE_DEPTH) error($sformatf("lane %0d FIFO overflow", e));
        else lane_count[e]++;
        lane_word(e, xout[e]);
      end
      if (lane_drain[e] > 0) lane_drain[e]--;
      else if (lane_count[e] > 0) begin
        lane_count[e]--;
        lane_drain[e] = DRAIN_CYCLES - 1;
      end
      ready_now = (LANE_DEPTH - lane_count[e]) >= READY_FREE;
      if (ready_now != lane_ready[e]) begin
        lane_ready[e] = ready_now;
        ready_edge[e] = cycle;
      end
    end
  endtask

  // MODEL CLOCK
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (rst_core) begin
      if (check_reset_outputs) begin
        if (start_valid != '0) error("start_valid high in reset");
        for (int e = 0; e < NLANE; e++)
          if (xout[e].valid) error($sformatf("xout[%0d] valid in reset", e));
        if (lane_ready_out != '0) error($sformatf("lane_ready_out 0x%03h in reset", lane_ready_out));
        if (reg_ack) error("reg_ack in reset");
      end
      reset_models();
    end else begin
      take_starts();
      watch_requests();
      issue_words();
      run_lanes();
    end
  end

  // REGISTER ACCESS
  task automatic reg_access(int port, int register, bit write, logic [31:0] wdata,
                            output logic [31:0] value, output bit acked);
    int acks = 0;
    int delay = 0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = {4'(port), 4'h0, 8'(register)};
    reg_wdata = wdata;
    step();
    reg_req = 1'b0;
    reg_we = 1'b0;
    value = '0;
    for (int n = 1; n <= 64; n++) begin
      if (reg_ack) begin
        acks++;
        if (acks == 1) begin
          value = reg_rdata;
          delay = n;
        end
      end
      step();
    end
    acked = acks > 0;
    if (acks == 0) error($sformatf("access to port %0d register 0x%02h not acknowledged", port, register));
    else if (acks > 1) error($sformatf("access to port %0d register 0x%02h acknowledged %0d times", port, register, acks));
    else if (delay > 48) error($sformatf("access to port %0d register 0x%02h acknowledged after %0d cycles", port, register, delay));
  endtask

  task automatic reg_read(int port, int register, output logic [31:0] value);
    bit acked;
    reg_access(port, register, 1'b0, 32'h0, value, acked);
  endtask


  task automatic check_counters();
    logic [31:0] value;
    for (int e = 0; e < lanes; e++) begin
      reg_read(e, C_SCHED, value);
      if (value != 32'(tally_sched[e]))
        error($sformatf("port %0d scheduled start counter %0d, expected %0d", e, value, tally_sched[e]));
      reg_read(e, C_SF, value);
      if (value != 32'(tally_sf[e]))
        error($sformatf("port %0d store-and-forward start counter %0d, expected %0d", e, value, tally_sf[e]));
    end
  endtask

  // CASE FRAME
  int case_first_id;

  function automatic bit models_quiet();
    for (int i = 0; i < sources; i++) begin
      if (ct_rd[i] != ct_wr[i]) return 1'b0;
      for (int d = 0; d < lanes; d++)
        for (int c = 0; c < rounds[3]; c++)
          if (sf_rd[i][d][c] != sf_wr[i][d][c]) return 1'b0;
      for (int r = 0; r < rounds[3]; r++) if (rd_busy[i][r]) return 1'b0;
      for (int k = 0; k < READ_STAGES; k++) if (pipe[i][k].valid) return 1'b0;
    end
    for (int e = 0; e < lanes; e++)
      if (lane_bound[e] != 0 || lane_hdr0[e] || lane_count[e] != 0 || xout[e].valid) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_quiet(int limit = 40000);
    int quiet = 0;
    int waited = 0;
    while (quiet < 20 && waited < limit) begin
      step();
      waited++;
      if (models_quiet()) quiet++;
      else quiet = 0;
    end
    if (waited >= limit) error($sformatf("traffic not finished after %0d cycles", limit));
  endtask

  task automatic wait_started(int id, int limit);
    for (int n = 0; n < limit && f_start[id] < 0; n++) step();
  endtask

  task automatic wait_delivered(int id, int limit);
    for (int n = 0; n < limit && f_delivered[id] != f_mask[id]; n++) step();
    if (f_delivered[id] != f_mask[id]) error($sformatf("frame %0d not delivered within %0d cycles", id, limit));
  endtask

  task automatic begin_case(string name);
    case_name = name;
    case_errors = 0;
    case_first_id = next_id;
    for (int e = 0; e < NLANE; e++) start_logs[e] = 0;
  endtask

  task automatic end_case();
    wait_quiet();
    for (int id = case_first_id; id < next_id; id++)
      if (f_epoch[id] == epoch && f_delivered[id] != f_mask[id])
        error($sformatf("frame %0d of ingress %0d reached lanes 0x%03h of 0x%03h", id, f_src[id], f_delivered[id], f_mask[id]));
    check_counters();
    if (case_errors == 0) begin
      $display("PASS %s", case_name);
      total_pass++;
    end else begin
      $display("FAIL %s (%0d errors)", case_name, case_errors);
      total_fail++;
    end
  endtask

  function automatic ticks_t far_close();
    return core_now + 32'h2000_0000;
  endfunction

  task automatic open_all_gates();
    for (int e = 0; e < 8; e++)
      for (int c = 0; c < 4; c++) begin
        gate_open[e][c] = 1'b1;
        gate_close[e][c] = far_close();
      end
  endtask

  // SCHEDULED CASES
  task automatic case_sched_one();
    int id;
    begin_case("scheduled frame to one lane");
    id = add_ct(2, 9'b0_0010_0000, 100, core_now + 32'd400);
    wait_quiet();
    if (buffer_ct_starts[2] != 1) error($sformatf("%0d scheduled starts on ingress 2", buffer_ct_starts[2]));
  endtask

  task automatic case_sched_four();
    int id;
    int count_before = buffer_ct_starts[6];
    begin_case("scheduled frame to four lanes, one read");
    id = add_ct(6, 9'b0_1001_1010, 300, core_now + 32'd600);
    wait_quiet();
    if (buffer_ct_starts[6] - count_before != 1)
      error($sformatf("%0d reads of the four-lane frame", buffer_ct_starts[6] - count_before));
  endtask

  task automatic case_lowest_first();
    int low, high, blocker;
    begin_case("scheduled: lowest-numbered requester first");

    // both request with their lanes free
    high = add_ct(5, 9'b0_0100_0000, 80, core_now + 32'd500);
    low  = add_ct(2, 9'b0_0100_0010, 80, core_now + 32'd500);
    wait_quiet();
    if (!(f_start[low] >= 0 && f_start[low] < f_start[high]))
      error($sformatf("ingress 2 started at %0d, ingress 5 at %0d", f_start[low], f_start[high]));

    // both wait for a busy lane, the higher-numbered one first
    blocker = add_sf(0, 6, 0, 1500);
    wait_started(blocker, 100);
    high = add_ct(7, 9'b0_0100_0000, 80, core_now + 32'd500);
    step(20);
    low = add_ct(3, 9'b0_0100_0100, 80, core_now + 32'd500);
    wait_quiet();
    if (!(f_start[low] >= 0 && f_start[low] < f_start[high]))
      error($sformatf("after the busy lane ingress 3 started at %0d, ingress 7 at %0d", f_start[low], f_start[high]));
  endtask

  task automatic case_crossing_masks();
    begin_case("scheduled: crossing masks, no deadlock");
    for (int j = 0; j < rounds[0]; j++)
      for (int s = 0; s < sources - 1; s++) begin
        logic [8:0] mask;
        case ((s + j) % 4)
          0: mask = 9'(1 << s) | 9'(1 << ((s + 1) % 8));
          1: mask = 9'(1 << ((s + 1) % 8)) | 9'(1 << ((s + 2) % 8)) | 9'(1 << ((s + 5) % 8));
          2: mask = 9'(1 << s) | 9'(1 << ((s + 2) % 8)) | 9'(1 << ((s + 4) % 8)) | 9'(1 << ((s + 6) % 8));
          default: mask = 9'(1 << ((s + 7) % 8)) | 9'h100;
        endcase
        void'(add_ct(s, mask, 60 + int'($urandom_range(140)), core_now + 32'd2000));
        if (j < 3) void'(add_sf(s, int'($urandom_range(8)), int'($urandom_range(2)), 60 + int'($urandom_range(200))));
      end
    wait_quiet();
  endtask

  task automatic case_sf_waits_for_sched();
    int blocker, sched, sf_high, sf_low;
    begin_case("store-and-forward waits while a scheduled request waits");
    blocker = add_sf(0, 3, 0, 1500);
    wait_started(blocker, 100);
    step(10);
    sched   = add_ct(1, 9'b0_0000_1000, 100, core_now + 32'd1500);
    sf_high = add_sf(2, 3, 2, 60);
    sf_low  = add_sf(4, 3, 1, 60);
    wait_quiet();
    if (!(f_start[sched] >= 0 && f_start[sched] < f_start[sf_high] && f_start[sched] < f_start[sf_low]))
      error($sformatf("scheduled start %0d, store-and-forward starts %0d and %0d", f_start[sched], f_start[sf_high], f_start[sf_low]));
  endtask

  // STORE-AND-FORWARD ARBITRATION
  // checks that the frames of one class on a lane were started in round robin order
  function automatic void check_round_robin(int e, int tclass, int from, int count);
    int left [NSRC];
    int previous = -1;
    for (int i = 0; i < NSRC; i++) left[i] = 0;
    for (int k = from; k < from + count; k++) left[f_src[start_log[e][k]]]++;
    for (int k = from; k < from + count; k++) begin
      int id = start_log[e][k];
      int src = f_src[id];
      if (f_class[id] != tclass) error($sformatf("start %0d on lane %0d is class %0d, expected %0d", k, e, f_class[id], tclass));
      if (previous >= 0) begin
        int expect_src = -1;
        for (int n = 1; n <= NSRC && expect_src < 0; n++)
          if (left[(previous + n) % NSRC] > 0) expect_src = (previous + n) % NSRC;
        if (src != expect_src)
          error($sformatf("class %0d on lane %0d: ingress %0d after %0d, round robin gives %0d", tclass, e, src, previous, expect_src));
      end
      left[src]--;
      previous = src;
    end
  endfunction

  task automatic case_class_order();
    int blocker;
    begin_case("store-and-forward: highest class first, round robin within a class");
    blocker = add_sf(8, 4, 0, 1500);
    wait_started(blocker, 100);
    step(5);
    for (int j = 0; j < rounds[1]; j++) begin
      void'(add_sf(1, 4, 2, 60));
      void'(add_sf(2, 4, 2, 60));
      void'(add_sf(3, 4, 2, 60));
      void'(add_sf(5, 4, 2, 60));
      void'(add_sf(0, 4, 1, 60));
      void'(add_sf(6, 4, 1, 60));
      void'(add_sf(7, 4, 0, 60));
    end
    wait_quiet();
    if (start_logs[4] != 15) error($sformatf("%0d starts on lane 4, expected 15", start_logs[4]));
    else begin
      check_round_robin(4, 2, 1, 8);
      check_round_robin(4, 1, 9, 4);
      check_round_robin(4, 0, 13, 2);
    end
  endtask

  task automatic case_closed_class();
    int high, low;
    begin_case("store-and-forward: a closed class waits");

    // the gate closes at its close tick, before the heads arrive
    gate_close[4][2] = core_now;
    step();
    gate_open[4][2] = 1'b0;
    step(20);
    high = add_sf(1, 4, 2, 60);
    low  = add_sf(2, 4, 1, 60);
    step(300);
    if (f_start[low] < 0) error("open class 1 not started");
    if (f_start[high] >= 0) error("class 2 started while its gate is closed");
    gate_open[4][2] = 1'b1;
    gate_close[4][2] = far_close();
    wait_quiet();
  endtask

  // GUARD BAND
  task automatic case_guard_idle(bit fits);
    logic [31:0] refused_before, refused_after;
    int    id;
    int    len = 200;
    ticks_t close;
    begin_case(fits ? "guard band, idle lane: one tick inside" : "guard band, idle lane: one tick outside");
    reg_read(2, C_REFUSE, refused_before);
    step(50);

    // The close is set well before the head arrives, because a reported
    // close never moves earlier while its gate stays open. Inside, the rule
    // holds by one tick at the documented start 9 cycles after the head
    // appears. Outside, it fails by one tick as the head appears.
    if (fits) close = now_ahead(20 + 9) + ticks_t'(G2W_TICKS + len + GUARD_TAIL + 1);
    else      close = now_ahead(20) + ticks_t'(G2W_TICKS + len + GUARD_TAIL - 1);
    gate_close[2][1] = close;
    step(20);
    id = add_sf(3, 2, 1, len);
    if (trace) note($sformatf("head from cycle %0d, core_now %0d, close %0d", cycle, core_now, close));
    step(300);
    if (fits && f_start[id] < 0) error("frame inside the guard band not started");
    if (!fits && f_start[id] >= 0) error("frame outside the guard band started");
    reg_read(2, C_REFUSE, refused_after);
    if (refused_after - refused_before != (fits ? 0 : 1))
      error($sformatf("refusal counter of port 2 rose by %0d", refused_after - refused_before));

    // the next open run takes the refused frame
    gate_close[2][1] = far_close();
    wait_quiet();
    reg_read(2, C_REFUSE, refused_after);
    if (refused_after - refused_before != (fits ? 0 : 1))
      error($sformatf("refusal counter of port 2 rose by %0d after the start", refused_after - refused_before));
  endtask

  task automatic case_committed_end(bit fits);
    logic [31:0] refused_before, refused_after;
    int     sched, id;
    ticks_t release_tick, frame_end;
    begin_case(fits ? "committed end after a scheduled frame: at the limit"
                      : "committed end after a scheduled frame: one tick outside");
    reg_read(5, C_REFUSE, refused_before);
    release_tick = core_now + 32'd800;
    frame_end = release_tick - 32'd7 + ticks_t'(100 + FRAME_TAIL);
    gate_close[5][2] = frame_end + ticks_t'(80 + GUARD_TAIL) - (fits ? 32'd0 : 32'd1);
    step(20);
    sched = add_ct(4, 9'b0_0010_0000, 100, release_tick);
    wait_delivered(sched, 300);
    step(4);
    id = add_sf(1, 5, 2, 80);
    step(200);
    if (fits && f_start[id] < 0) error("frame that fits after the scheduled frame not started");
    if (!fits && f_start[id] >= 0) error("frame one tick past the close started");
    reg_read(5, C_REFUSE, refused_after);
    if (refused_after - refused_before != (fits ? 0 : 1))
      error($sformatf("refusal counter of port 5 rose by %0d", refused_after - refused_before));
    gate_close[5][2] = far_close();
    wait_quiet();
  endtask

  task automatic case_horizon();
    int     sched, id;
    ticks_t release_tick, frame_end;
    longint allowed = -1;
    begin_case("commitment horizon of 3200 ticks");
    release_tick = core_now + 32'd3300;
    sched = add_ct(3, 9'b0_0100_0000, 60, release_tick);
    wait_delivered(sched, 300);
    frame_end = release_tick - 32'd7 + ticks_t'(60 + FRAME_TAIL);
    id = add_sf(5, 6, 0, 60);
    for (int n = 0; n < 600 && f_start[id] < 0; n++) begin
      if (allowed < 0 && !earlier(core_now + ticks_t'(HORIZON), frame_end + ticks_t'(60 + FRAME_TAIL))) allowed = cycle;
      step();
    end
    if (f_start[id] < 0) error("frame not started after the horizon allowed it");
    else if (allowed < 0) error($sformatf("frame started at %0d before the horizon allowed it", f_start[id]));
    else if (f_start[id] - allowed > 40)
      error($sformatf("frame started %0d cycles after the horizon allowed it", f_start[id] - allowed));
    wait_quiet();
  endtask

  // R-TAG
  // Lanes 0 and 4 insert an R-tag into a frame of role 1, which the guard
  // band and the committed end count as 6 more bytes. Other lanes add none.
  task automatic case_guard_tag(bit fits);
    logic [31:0] refused_before, refused_after, plain_before, plain_after;
    int     replicated, plain;
    int     len = 200;
    begin_case(fits ? "guard band with an R-tag, idle lane 4: one tick inside, lane 2 adds no tag"
                    : "guard band with an R-tag, idle lane 4: one tick outside");
    reg_read(4, C_REFUSE, refused_before);
    reg_read(2, C_REFUSE, plain_before);
    step(50);

    // Both sides are one tick from the rule at the documented start 9
    // cycles after the head appears, which no start can precede, so that
    // the frame outside would fit without its tag.
    if (fits) begin
      gate_close[4][1] = now_ahead(20 + 9) + ticks_t'(G2W_TICKS + len + TAG_BYTES + GUARD_TAIL + 1);
      gate_close[2][1] = now_ahead(20 + 9) + ticks_t'(G2W_TICKS + len + GUARD_TAIL + 1);
    end else
      gate_close[4][1] = now_ahead(20 + 9) + ticks_t'(G2W_TICKS + len + TAG_BYTES + GUARD_TAIL - 1);
    step(20);
    replicated = add_sf(3, 4, 1, len, 1'b1);
    plain  = fits ? add_sf(5, 2, 1, len, 1'b1) : 0;
    step(300);
    if (fits && f_start[replicated] < 0) error("frame of role 1 inside the guard band of lane 4 not started");
    if (!fits && f_start[replicated] >= 0) error("frame of role 1 one tick outside the guard band of lane 4 started");
    if (fits && f_start[plain] < 0) error("frame of role 1 inside the guard band of lane 2 without a tag not started");
    reg_read(4, C_REFUSE, refused_after);
    reg_read(2, C_REFUSE, plain_after);
    if (refused_after - refused_before != (fits ? 0 : 1))
      error($sformatf("refusal counter of port 4 rose by %0d", refused_after - refused_before));
    if (plain_after != plain_before)
      error($sformatf("refusal counter of port 2 rose by %0d", plain_after - plain_before));

    gate_close[4][1] = far_close();
    gate_close[2][1] = far_close();
    wait_quiet();
  endtask

  // A frame of role 1 is booked with its tag, then an untagged frame of 80
  // bytes is tested against the close behind it. The first frame is
  // scheduled on lane 0, or stored on lane 4 behind a scheduled frame so
  // that its start is exactly the committed end.
  task automatic case_committed_tag(bit sched, bit fits);
    logic [31:0] refused_before, refused_after;
    int     lane = sched ? 0 : 4;
    int     first, pin, id;
    ticks_t release_tick, frame_end;
    string  kind = sched ? "scheduled" : "stored";
    string  where = fits ? "at the limit" : "one tick outside";
    begin_case($sformatf("committed end after a %s frame with an R-tag on lane %0d: %s", kind, lane, where));
    reg_read(lane, C_REFUSE, refused_before);
    release_tick = core_now + 32'd800;
    if (sched) begin
      first = add_ct(4, 9'(1 << lane), 100, release_tick, 1'b1);
      frame_end = release_tick - 32'd7 + ticks_t'(100 + TAG_BYTES + FRAME_TAIL);
      wait_delivered(first, 300);
    end else begin
      pin = add_ct(6, 9'(1 << lane), 100, release_tick);
      wait_delivered(pin, 300);
      step(4);
      first = add_sf(2, lane, 0, 80, 1'b1);
      wait_started(first, 200);
      frame_end = release_tick - 32'd7 + ticks_t'(100 + FRAME_TAIL) + ticks_t'(80 + TAG_BYTES + FRAME_TAIL);
      if (f_start[first] < 0) error("frame of role 1 not started");
      else if (cend[lane] != frame_end) error("frame of role 1 did not start at the committed end");
    end
    gate_close[lane][2] = frame_end + ticks_t'(80 + GUARD_TAIL) - (fits ? 32'd0 : 32'd1);
    step(4);
    id = add_sf(1, lane, 2, 80);
    step(200);
    if (fits && f_start[id] < 0) error("frame that fits behind the frame of role 1 not started");
    if (!fits && f_start[id] >= 0) error("frame one tick past the close started");
    reg_read(lane, C_REFUSE, refused_after);
    if (refused_after - refused_before != (fits ? 0 : 1))
      error($sformatf("refusal counter of port %0d rose by %0d", lane, refused_after - refused_before));
    gate_close[lane][2] = far_close();
    wait_quiet();
  endtask

  // RATE AND FLOW CONTROL
  task automatic case_line_rate();
    real worst = 0.0;
    int  worst_lane = 0;
    begin_case("minimum frames back to back on all lanes at line rate");
    for (int j = 0; j < rounds[2]; j++)
      for (int i = 0; i < sources; i++)
        for (int d = 0; d < lanes; d++) void'(add_sf(i, d, 0, 60));
    for (int e = 0; e < NLANE; e++) lane_frames[e] = 0;
    wait_quiet();
    for (int e = 0; e < NLANE; e++) begin
      real per_frame;
      if (lane_frames[e] < 100) begin
        error($sformatf("lane %0d carried %0d frames", e, lane_frames[e]));
        continue;
      end
      per_frame = real'(lane_done_edge[e][99] - lane_done_edge[e][9]) / 90.0;
      if (per_frame > worst) begin
        worst = per_frame;
        worst_lane = e;
      end
      if (per_frame > 52.5) error($sformatf("lane %0d carried a frame every %0.1f cycles", e, per_frame));
    end
    note($sformatf("slowest lane %0d, %0.1f cycles a frame", worst_lane, worst));
  endtask

  task automatic case_ready_loop();
    begin_case("lane_ready loop within 12 cycles, no lane FIFO overflow");
    max_loop = 0;
    for (int j = 0; j < rounds[3]; j++) begin
      void'(add_ct(1, 9'b0_1010_0101, 1500, core_now + 32'd3000));
      void'(add_sf(2, 7, 0, 1500));
      void'(add_sf(3, 7, 1, 1500));
      void'(add_sf(3, 8, 0, 1500));
      void'(add_sf(4, 0, 2, 1000));
    end
    wait_quiet();
    if (max_loop == 0) error("lane_ready never fell");
    note($sformatf("longest loop %0d cycles", max_loop));
  endtask

  // MIXED TRAFFIC UNDER GATE CYCLES
  bit     gates_cycling = 1'b0;
  ticks_t gate_base;

  always @(negedge clk_core)
    if (gates_cycling)
      for (int e = 4; e < 8; e++)
        for (int c = 0; c < 3; c++) begin
          int unsigned period, open_len, phase;
          period = 4000 + 700 * c + 300 * e;
          open_len = 2800 + 100 * c;
          phase = (core_now - gate_base) % period;
          gate_open[e][c] = phase < open_len;
          gate_close[e][c] = (phase < open_len) ? core_now - phase + open_len
                                                : core_now - phase + period + open_len;
        end

  task automatic case_mixed();
    begin_case("mixed traffic under gate cycles on lanes 4 to 7");
    gate_base = core_now;
    gates_cycling = 1'b1;
    slot_loss = 10;
    for (int j = 0; j < rounds[0] + 2; j++) begin
      for (int i = 0; i < sources; i++) begin
        for (int n = 0; n < rounds[1] * 2; n++)
          void'(add_sf(i, int'($urandom_range(8)), int'($urandom_range(2)), 40 + int'($urandom_range(1474)),
                       $urandom_range(3) == 0));
        if (i < 8 && j % 2 == 0)
          void'(add_ct(i, 9'(1 << $urandom_range(8)) | 9'(1 << $urandom_range(7)), 60 + int'($urandom_range(400)),
                       core_now + 32'd2000, $urandom_range(3) == 0));
      end
      step(1500);
    end
    wait_quiet(200000);
    gates_cycling = 1'b0;
    slot_loss = 0;
    step();
    open_all_gates();
  endtask

  // REGISTERS
  task automatic case_registers();
    logic [31:0] value;
    logic [31:0] count_before;
    bit acked;
    int unlisted [4] = '{8'h03, 8'h0F, 8'h10, 8'hFF};
    begin_case("register slave: counters, unlisted registers, writes");
    void'(add_ct(0, 9'b1_0000_0001, 60, core_now + 32'd500));
    void'(add_sf(1, 8, 0, 60));
    wait_quiet();
    reg_read(3, C_SF, count_before);
    reg_access(3, C_SF, 1'b1, 32'h1234_5678, value, acked);
    reg_read(3, C_SF, value);
    if (value != count_before) error($sformatf("write changed counter 0x01 of port 3 to 0x%08h", value));
    for (int k = 0; k < rounds[1] * 2; k++) begin
      reg_read(1, unlisted[k], value);
      if (value != 0) error($sformatf("port 1 register 0x%02h reads 0x%08h", unlisted[k], value));
    end
    reg_read(8, C_REFUSE, value);
    if (value != 0) error($sformatf("host lane refusal counter reads %0d", value));
  endtask

  // CORE RESET
  task automatic case_core_reset();
    logic [31:0] value;
    bit acked;
    int sched, sf;
    longint released;
    begin_case("rst_core in mid-traffic, access and start in the first cycle after");
    for (int j = 0; j < rounds[1] * 2; j++)
      for (int i = 0; i < sources; i++) begin
        void'(add_sf(i, (i + j + 2) % NLANE, j % 3, 60 + 100 * j));
        if (i < 8) void'(add_ct(i, 9'(1 << ((i + j) % 8)) | 9'(1 << ((i + j + 3) % 8)), 200, core_now + 32'd1500));
      end
    step(700);

    // asserted between edges, released just after one
    #2;
    rst_core = 1'b1;
    epoch++;
    step(20);
    rst_core = 1'b0;
    released = cycle;
    sched = add_ct(1, 9'b0_0001_1000, 100, core_now + 32'd800);
    sf = add_sf(0, 6, 0, 60);
    reg_access(2, C_SF, 1'b0, 32'h0, value, acked);
    if (acked && value != 0) error($sformatf("port 2 store-and-forward counter reads %0d after the reset", value));
    wait_quiet();
    if (f_start[sched] < 0 || f_start[sched] - released > 10)
      error($sformatf("scheduled frame started %0d cycles after the reset", f_start[sched] - released));
    if (f_start[sf] < 0 || f_start[sf] - released > 12)
      error($sformatf("store-and-forward frame started %0d cycles after the reset", f_start[sf] - released));
  endtask

  // FIRST CYCLE AFTER A CORE RESET
  // Added for the reset rule of the specification. Every buffer's xin carries words while
  // rst_core is asserted and in the first cycle after it, when no reader has been started,
  // and none of them may reach a lane. In that first cycle a scheduled head, a
  // store-and-forward head and every lane_ready are already up, and both frames must be
  // started and delivered. Only the handshakes are awaited, so no start latency is assumed.
  // A register request made in the reset must not be acknowledged within the 64 cycles after
  // which the master gives up (specification, Register bus). The 200 cycles allowed for a
  // start are a bound of the testbench only.
  task automatic put_stale_words(int n);
    xword_t stale;
    stale = '0;
    stale.valid = 1'b1;
    stale.mask = '1;
    stale.kind = 2'(n % 4);
    stale.data = {32'hDEAD_0000 | 32'(n), 32'hBEEF_0000};
    for (int i = 0; i < NSRC; i++) xin[i] = stale;
  endtask

  task automatic case_reset_first_cycle();
    int sched, sf;
    begin_case("rst_core: xin words in reset and in the first cycle after reach no lane, heads of that cycle started");
    open_all_gates();
    #2;
    rst_core = 1'b1;
    epoch++;
    for (int n = 0; n < 12; n++) begin
      @(negedge clk_core);
      #0.5;
      put_stale_words(n);
      reg_req = n == 4;
      reg_we = 1'b0;
      reg_addr = {4'd2, 4'h0, 8'(C_SF)};
    end

    // first cycle after the reset
    @(negedge clk_core);
    #0.5;
    rst_core = 1'b0;
    put_stale_words(12);
    sched = add_ct(1, 9'b0_0001_1000, 100, core_now + 32'd800);
    sf = add_sf(0, 6, 0, 60);
    ct_head_valid[1] = 1'b1;
    ct_head_mask[1] = f_mask[sched];
    sf_head_valid[0][6][0] = 1'b1;
    sf_head_len[0][6][0] = 11'(f_len[sf]);
    for (int i = 0; i < NSRC; i++) lane_ready_in[i] = lane_ready[i];
    for (int n = 0; n < 64; n++) begin
      step();
      if (reg_ack) error($sformatf("register request made in the reset acknowledged %0d cycles after it", n + 1));
    end
    wait_started(sched, 200);
    wait_started(sf, 200);
    if (f_start[sched] < 0) error("scheduled head of the first cycle after the reset not started in 200 cycles");
    if (f_start[sf] < 0) error("store-and-forward head of the first cycle after the reset not started in 200 cycles");
  endtask

  // JOIN ROOM
  // A scheduled frame books its end exactly, so the backlog m of its lane is known in
  // every cycle from core time alone. The room sampled in a cycle follows core time
  // ROOM_LAG cycles old, the delay from core_now to lane_room at which every step falls
  // exactly on the rule. The bound bit may change within BIND_SLACK cycles of the
  // frame's first and last word at xout, because the lane binds at the start and frees
  // as XK_LAST passes the crossbar.
  localparam int ROOM_LAG   = 4;
  localparam int ROOM_BASE  = G2W_TICKS + 12;   // m counts from core time + G2W_TICKS + 12
  localparam int ROOM_LEAD  = 12;               // ticks of m left out of the steps
  localparam int BIND_SLACK = 2;
  localparam int ROOM_EDGES [8] = '{12, 44, 236, 524, 1452, 1996, 2028, 2047};  // highest m of a step seen on both sides

  function automatic logic [6:0] room_of(int m, bit bound);
    int steps;
    steps = (m <= ROOM_LEAD) ? 0 : (m - ROOM_LEAD + 31) / 32;
    if (steps > 63) steps = 63;
    return {bound, 6'(steps)};
  endfunction

  // Lane 2 takes a 60-byte frame and lane 4 a 1,000-byte frame with an R-tag. Each is
  // released so that m is about top ticks when its last word has passed the lane, and
  // falls through every step to below 0 after that. Lane 4 starts above 2,047, where the
  // room is held at 63.
  task automatic case_join_room();
    int     lane      [2] = '{2, 4};
    int     len       [2] = '{60, 1000};
    bit     with_tag  [2] = '{1'b0, 1'b1};
    int     top       [2] = '{1700, 2300};
    int     id        [2];
    ticks_t frame_end [2];
    bit     booked    [2];
    int     bound_seen[2];
    bit     bound_log [2][3000];
    longint sample_at [3000];
    bit     below     [2][8];
    bit     above     [2][8];
    ticks_t now_log   [64];
    int     m;
    logic [6:0] want;
    logic [6:0] room;
    begin_case("join room against the committed backlog");

    // the release also covers the ticks that the words take to drain through the lane model
    for (int k = 0; k < 2; k++) begin
      ticks_t release_tick;
      release_tick = core_now + ticks_t'(top[k] + 8 * frame_words(len[k]) * DRAIN_CYCLES / 5 + ROOM_BASE + 7
                                         - FRAME_TAIL - max60(len[k]) - (with_tag[k] ? TAG_BYTES : 0));
      id[k] = add_ct(3 + k, 9'(1 << lane[k]), len[k], release_tick, with_tag[k]);
      frame_end[k] = release_tick - 32'd7 + ticks_t'(max60(len[k]) + (with_tag[k] ? TAG_BYTES : 0) + FRAME_TAIL);
      booked[k] = 1'b0;
      bound_seen[k] = 0;
      for (int j = 0; j < 8; j++) begin
        below[k][j] = 1'b0;
        above[k][j] = 1'b0;
      end
    end
    for (int e = 0; e < NLANE; e++) lane_hdr0_edge[e] = -1;

    for (int n = 0; n < 3000; n++) begin
      step();
      now_log[cycle % 64] = core_now;
      if (n < ROOM_LAG) continue;

      // idle lanes
      for (int e = 0; e < 8; e++)
        if (e != lane[0] && e != lane[1] && lane_room[e] != '0)
          error($sformatf("idle lane %0d shows room %07b", e, lane_room[e]));

      sample_at[n] = cycle;
      for (int k = 0; k < 2; k++) begin
        m    = int'(frame_end[k] - now_log[(cycle - ROOM_LAG) % 64]) - ROOM_BASE;
        room = lane_room[lane[k]];
        bound_log[k][n] = room[6];
        if (room[6]) bound_seen[k]++;
        if (f_start[id[k]] < 0 && room[6])
          error($sformatf("lane %0d shows the bound bit before its frame started", lane[k]));

        // backlog steps, once the frame has left the crossbar
        if (f_delivered[id[k]] == '0 || cycle <= lane_done_edge[lane[k]][lane_frames[lane[k]] - 1] + BIND_SLACK) continue;
        if (!booked[k]) begin
          if (room == '0) continue;
          booked[k] = 1'b1;
        end
        want = room_of(m, 1'b0);
        if (room != want) error($sformatf("lane %0d at backlog %0d shows room %07b, expected %07b", lane[k], m, room, want));
        for (int j = 0; j < 8; j++) begin
          if (m <= ROOM_EDGES[j]) below[k][j] = 1'b1;
          else                    above[k][j] = 1'b1;
        end
      end
    end

    // bound bit from the first word at xout to XK_LAST, within the slack at either end
    for (int k = 0; k < 2; k++) begin
      longint first_word, last_word;
      int     wrong;
      first_word = lane_hdr0_edge[lane[k]];
      last_word  = f_delivered[id[k]] != '0 ? lane_done_edge[lane[k]][lane_frames[lane[k]] - 1] : -1;
      wrong = 0;
      if (first_word < 0 || last_word < 0) error($sformatf("frame %0d never passed lane %0d", id[k], lane[k]));
      else
        for (int n = ROOM_LAG; n < 3000; n++) begin
          if (sample_at[n] >= first_word && sample_at[n] <= last_word - BIND_SLACK && !bound_log[k][n]) wrong++;
          if (sample_at[n] > last_word + BIND_SLACK && bound_log[k][n]) wrong++;
        end
      if (wrong > 0)
        error($sformatf("lane %0d: bound bit wrong in %0d samples (words at xout from cycle %0d to %0d)",
                        lane[k], wrong, first_word, last_word));
    end

    for (int k = 0; k < 2; k++) begin
      if (!booked[k]) error($sformatf("frame %0d never raised the backlog of lane %0d", id[k], lane[k]));
      if (bound_seen[k] == 0) error($sformatf("lane %0d never showed the bound bit", lane[k]));
      for (int j = 0; j < 8; j++)
        if (ROOM_EDGES[j] < top[k] - 100 && (!below[k][j] || !above[k][j]))
          error($sformatf("lane %0d: backlog not seen on both sides of %0d", lane[k], ROOM_EDGES[j]));
    end
    if (lane_room[lane[0]] != '0 || lane_room[lane[1]] != '0) error("room not back to 0 after the frames ended");
    note($sformatf("bound bit set in %0d and %0d samples", bound_seen[0], bound_seen[1]));
  endtask

  // MULTICAST HOLD
  // Ingress 6 stands for a buffer whose multicast head waits for lane 4, and ingresses 7
  // and 3 for others. Heads for lane 4 are added only after the flags have had time to
  // reach the arbiter.
  localparam int HOLD_LANE   = 4;
  localparam int HOLD_SOURCE = 6;
  localparam int HOLD_OTHER  = 7;
  localparam int HOLD_LATE   = 3;
  localparam int HOLD_SPAN   = 400;

  task automatic expect_held(int id, string what);
    if (f_start[id] >= 0) error($sformatf("%s: frame %0d of ingress %0d class %0d started while held", what, id, f_src[id], f_class[id]));
  endtask

  task automatic expect_passed(int id, string what);
    wait_started(id, 100);
    if (f_start[id] < 0) error($sformatf("%s: frame %0d of ingress %0d class %0d held", what, id, f_src[id], f_class[id]));
  endtask

  // Clears every flag and checks that each held frame starts after it.
  task automatic release_hold(int held [], string what);
    longint released = cycle;
    sf_mc_wait = '0;
    foreach (held[k]) begin
      wait_started(held[k], 200);
      if (f_start[held[k]] < 0) error($sformatf("%s: frame %0d not started within 200 cycles of the release", what, held[k]));
      else if (f_start[held[k]] < released)
        error($sformatf("%s: frame %0d started at %0d, before the release at %0d", what, held[k], f_start[held[k]], released));
    end
  endtask

  // Clears the flags of one port alone and checks that each held frame starts after it.
  task automatic release_port(int port, int held [], string what);
    longint released = cycle;
    sf_mc_wait[port] = '0;
    foreach (held[k]) begin
      wait_started(held[k], 200);
      if (f_start[held[k]] < 0)
        error($sformatf("%s: frame %0d not started within 200 cycles of the flags of ingress %0d falling", what, held[k], port));
      else if (f_start[held[k]] < released)
        error($sformatf("%s: frame %0d started at %0d, before the flags of ingress %0d fell at %0d",
                        what, held[k], f_start[held[k]], port, released));
    end
  endtask

  task automatic case_mc_hold();
    int low, middle, high, other, own, own_low, sched;
    int second_own, second_low, late_own;
    begin_case("multicast hold: sf_mc_wait holds other ports' frames of its class and below on the lane");

    // class 0 flag of ingress 6
    sf_mc_wait[HOLD_SOURCE][HOLD_LANE][0] = 1'b1;
    step(6);
    low   = add_sf(2, HOLD_LANE, 0, 60);
    other = add_sf(3, 5, 0, 60);
    own   = add_sf(HOLD_SOURCE, HOLD_LANE, 0, 60);
    step(HOLD_SPAN);
    expect_held(low, "class 0 flag");
    expect_passed(other, "class 0 flag on lane 4, lane 5");
    expect_passed(own, "class 0 flag, own head of the class");
    middle = add_sf(3, HOLD_LANE, 1, 60);
    expect_passed(middle, "class 0 flag");
    expect_held(low, "class 0 flag");
    release_hold('{low}, "class 0 flag");
    wait_quiet();

    // class 1 flag of ingress 6: class 2 and scheduled frames pass, and so does its own class 1 head
    sf_mc_wait[HOLD_SOURCE][HOLD_LANE][1] = 1'b1;
    step(6);
    low     = add_sf(2, HOLD_LANE, 0, 60);
    middle  = add_sf(3, HOLD_LANE, 1, 60);
    own_low = add_sf(HOLD_SOURCE, HOLD_LANE, 0, 60);
    sched   = add_ct(5, 9'(1 << HOLD_LANE), 100, core_now + 32'd600);
    step(HOLD_SPAN);
    expect_passed(sched, "class 1 flag");
    high = add_sf(7, HOLD_LANE, 2, 60);
    expect_passed(high, "class 1 flag");
    own = add_sf(HOLD_SOURCE, HOLD_LANE, 1, 60);
    expect_passed(own, "class 1 flag, own head of the class");
    expect_held(low, "class 1 flag");
    expect_held(middle, "class 1 flag");
    expect_held(own_low, "class 1 flag, own head of class 0");
    release_hold('{low, middle, own_low}, "class 1 flag");
    wait_quiet();

    // ingresses 6 and 7 flag class 0 in one cycle, and the lower number owns the lane
    sf_mc_wait[HOLD_SOURCE][HOLD_LANE][0] = 1'b1;
    sf_mc_wait[HOLD_OTHER][HOLD_LANE][0]  = 1'b1;
    step(6);
    own        = add_sf(HOLD_SOURCE, HOLD_LANE, 0, 60);
    second_own = add_sf(HOLD_OTHER, HOLD_LANE, 0, 60);
    second_low = add_sf(2, HOLD_LANE, 0, 60);
    expect_passed(own, "class 0 flags of two ports, own head of the owner");
    step(HOLD_SPAN);
    middle = add_sf(3, HOLD_LANE, 1, 60);
    expect_passed(middle, "class 0 flags of two ports");
    expect_held(second_own, "class 0 flags of two ports, own head of ingress 7");
    expect_held(second_low, "class 0 flags of two ports");
    release_port(HOLD_SOURCE, '{second_own}, "owner's flags fall");
    step(HOLD_SPAN);
    expect_held(second_low, "class 0 flag of ingress 7 after the owner's");
    release_hold('{second_low}, "class 0 flag of ingress 7 after the owner's");
    wait_quiet();

    // ingress 3 flags class 0 after ingress 7 and takes no ownership from it
    sf_mc_wait[HOLD_OTHER][HOLD_LANE][0] = 1'b1;
    step(20);
    sf_mc_wait[HOLD_LATE][HOLD_LANE][0] = 1'b1;
    step(6);
    late_own   = add_sf(HOLD_LATE, HOLD_LANE, 0, 60);
    second_own = add_sf(HOLD_OTHER, HOLD_LANE, 0, 60);
    expect_passed(second_own, "later flag of ingress 3, own head of the owner");
    step(HOLD_SPAN);
    expect_held(late_own, "later flag of ingress 3, own head");
    release_port(HOLD_OTHER, '{late_own}, "owner's flags fall before the later flag");
    sf_mc_wait = '0;
  endtask

  // SEQUENCE
  initial begin
    total_pass = 0;
    total_fail = 0;
    sources = NSRC;
    lanes = NLANE;
    rounds = '{6, 2, 12, 3};
    case_errors = 0;
    for (int e = 0; e < 8; e++)
      for (int c = 0; c < 4; c++) gate_close[e][c] = core_now + 32'h2000_0000;
    $display("PLAN 27");
    for (int n = 0; n < 27; n++) begin
      case (n)
        0: begin
          begin_case("outputs low while rst_core is asserted");
          step(2);
          check_reset_outputs = 1'b1;
          step(10);
          rst_core = 1'b0;
        end
        1:  case_sched_one();
        2:  case_sched_four();
        3:  case_lowest_first();
        4:  case_crossing_masks();
        5:  case_sf_waits_for_sched();
        6:  case_class_order();
        7:  case_closed_class();
        8:  case_guard_idle(1'b1);
        9:  case_guard_idle(1'b0);
        10: case_committed_end(1'b1);
        11: case_committed_end(1'b0);
        12: case_horizon();
        13: case_guard_tag(1'b1);
        14: case_guard_tag(1'b0);
        15: case_committed_tag(1'b1, 1'b1);
        16: case_committed_tag(1'b1, 1'b0);
        17: case_committed_tag(1'b0, 1'b1);
        18: case_committed_tag(1'b0, 1'b0);
        19: case_line_rate();
        20: case_ready_loop();
        21: case_mixed();
        22: case_registers();
        23: case_core_reset();
        24: case_reset_first_cycle();
        25: case_join_room();
        default: case_mc_hold();
      endcase
      end_case();
    end
    $display("%0d passed, %0d failed", total_pass, total_fail);
    $display("DONE");
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL time-out in %s", case_name);
    $finish;
  end

endmodule
