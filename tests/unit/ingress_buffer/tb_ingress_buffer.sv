// Unit testbench of ingress_buffer with a lane source, a fabric model and nine egress lane models.
`timescale 1ns / 1ps
module tb_ingress_buffer;
  import tsn_pkg::*;

  localparam int      PORT        = 5;
  localparam realtime CORE_PERIOD = 12.8;
  localparam int      MAXF        = 4096;
  localparam int      NQ          = 27;
  localparam int      QDEPTH      = 256;
  localparam int      CT_SLOTS    = 64;
  localparam int      MC_WAIT     = 48;          // cycles a multicast head waits for its lanes
  localparam int      SETTLE      = 14;          // cycles after a load in which no lane is ready

  // Lane flow control loop. The fabric and the egress lane take 2 cycles of the 12 on
  // lane_ready and 6 on the words (four crossbar registers, the lane's input register and
  // its FIFO write), which leaves the buffer exactly the 4 cycles of its note.
  localparam int READY_DELAY = 2;
  localparam int WORD_DELAY  = 6;
  localparam int LANE_LOOP   = 12;
  localparam int LANE_FIFO   = 32;
  localparam int LANE_DRAIN  = 4;            // cycles per 64-bit word

  // REGISTERS (port unit 2)
  localparam int R_RESERVE = 'h00;
  localparam int R_CAP     = 'h01;
  localparam int R_INJECT  = 'h02;
  localparam int R_FREE    = 'h03;
  localparam int C_QUEUED  = 0;              // counters from 0x10
  localparam int C_CAP     = 1;
  localparam int C_RESERVE = 2;
  localparam int C_CLS     = 3;
  localparam int C_SINGLE  = 4;
  localparam int C_DOUBLE  = 5;
  localparam int C_ERR     = 6;
  localparam int NCOUNT    = 7;

  // PACING
  localparam int PACE_FULL = 0;              // one word every cycle
  localparam int PACE_WIRE = 1;              // four words in five cycles, 1 Gb/s
  localparam int PACE_SLOW = 2;              // one word in two cycles

  // CLOCK AND DUT
  logic clk = 1'b0;

  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2) clk = !clk;
  end

  logic        rst_core = 1'b1;
  logic        arst = 1'b1;
  logic        in_valid = 1'b0;
  lane_t       in_lane = '0;
  rx_status_t  in_status = '0;
  logic        cls_valid = 1'b0;
  cls_t        cls = '0;
  logic        in_drop = 1'b0;
  logic [8:0][2:0]        sf_head_valid;
  logic [8:0][2:0][10:0]  sf_head_len;
  logic [7:0][2:0]        sf_pick = '0;
  logic [7:0][10:0]       sf_pick_len;
  logic        ct_head_valid;
  logic [8:0]  ct_head_mask;
  logic        start_valid = 1'b0;
  logic        start_sched = 1'b0;
  logic [3:0]  start_dest = '0;
  logic [8:0]  start_join = '0;              // lanes of a joined start, else start_dest alone
  logic [7:0][2:0] sf_head_mc;
  logic [7:0][2:0] sf_mc_wait;
  logic [1:0]  start_class = '0;
  logic        ct_done;
  logic        sf_done;
  logic [8:0]  lane_ready = '1;
  logic [7:0][6:0] lane_room = '0;
  xword_t      xout;
  logic        err_uncorrectable;
  logic        cb_res_valid = 1'b0;
  logic [1:0]  cb_res_code = '0;
  logic        cb_rel_valid = 1'b0;
  logic        cb_rel_forward = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // NUMBERING STAND-IN
  // A frame that the replication unit would number gets the number 0, 8 cycles after
  // its classification, inside the unit's 6 to 13.
  logic [7:0] numbered_line = '0;

  always_ff @(posedge clk)
    numbered_line <= {numbered_line[6:0], cls_valid && cls.hit && !cls.drop && cls.cb_role == 2'd1};

  ingress_buffer #(.PORT(PORT)) dut (
    .clk_core(clk), .rst_core, .arst,
    .in_valid, .in_lane, .in_status, .cls_valid, .cls, .in_drop,
    .cb_res_valid, .cb_res_code, .cb_rel_valid, .cb_rel_forward,
    .cb_seq_valid(numbered_line[7]), .cb_seq(16'd0),
    .sf_head_valid, .sf_head_len, .sf_pick, .sf_pick_len, .ct_head_valid, .ct_head_mask,
    .sf_head_mc, .sf_mc_wait, .start_valid, .start_sched, .start_lanes(start_join != '0 ? start_join : 9'd1 << start_dest), .start_class, .ct_done, .sf_done,
    .lane_ready, .lane_room, .xout, .err_uncorrectable,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata
  );

  // RESULT BOOKKEEPING
  int    case_errors;
  int    total_pass;
  int    total_fail;
  string case_name;
  int    cycle;

  function automatic void error(string msg);
    if (case_errors < 12) $display("    %s: %s (cycle %0d)", case_name, msg, cycle);
    case_errors++;
  endfunction

  // PICKED LENGTHS
  // Every lane picks a random class, or none, at each falling edge. The
  // buffer registers the pick as it enters and then max(n, 60) of the head
  // it names, so the expected length is formed from the heads one edge
  // later and checked at the edge after that. A core reset clears the heads
  // under a registered pick, so no check is made while it is asserted.
  logic [7:0][10:0] pick_expected;
  logic [7:0][1:0]  pick_class;               // 3 for no pick
  int               pick_armed = 0;

  // a head register never loaded holds 0
  function automatic logic [10:0] wire_len(logic [10:0] n);
    return (n == '0) ? '0 : (n < 11'd60) ? 11'd60 : n;
  endfunction

  always @(negedge clk) begin
    if (pick_armed >= 2 && !rst_core)
      for (int e = 0; e < 8; e++)
        if (sf_pick_len[e] != pick_expected[e])
          error($sformatf("lane %0d: sf_pick_len %0d, expected %0d", e, sf_pick_len[e], pick_expected[e]));

    for (int e = 0; e < 8; e++) begin
      int c;
      if (pick_armed >= 1)
        pick_expected[e] = (pick_class[e] == 2'd3) ? 11'd0 : wire_len(sf_head_len[e][pick_class[e]]);
      c = $urandom_range(0, 3);
      sf_pick[e]    <= (c == 3) ? 3'b000 : 3'(1 << c);
      pick_class[e]  = 2'(c);
    end
    if (pick_armed < 2) pick_armed++;
  end

  // FRAMES
  int          next_id;
  int          f_len    [MAXF];              // bytes on the lane without FCS
  int          f_driven [MAXF];              // bytes actually driven
  int          f_prefix [MAXF];              // bytes that must arrive intact
  rx_status_t  f_status [MAXF];
  bit          f_in_drop[MAXF];
  cls_t        f_cls    [MAXF];
  logic [8:0]  f_mask   [MAXF];
  bit          f_sched  [MAXF];
  bit          f_queued [MAXF];              // expected to be read
  int          f_last_start [MAXF] = '{default: -100};
  bit          f_err    [MAXF];              // XK_LAST must carry err
  bit          f_ecc2   [MAXF];              // one word may be corrupt, err required
  int          f_copies [MAXF];
  int          f_got    [MAXF];
  int          f_starts [MAXF];
  int          f_hdr0   [MAXF];
  int          f_stall_at[MAXF];
  int          f_stall_len[MAXF];
  int          stamp [CT_SLOTS][1024];       // cycle each lane word was driven

  function automatic logic [7:0] fbyte(int id, int k);
    return 8'(id * 97 + k * 13 + (k >> 8) * 71 + (id >> 5));
  endfunction

  function automatic int cells_of(int len);
    return (len + 63) / 64;
  endfunction

  function automatic int queue_of(int dest, int tclass);
    return 3 * dest + tclass;
  endfunction

  // A frame with clean status, unicast to dest in tclass (3 is scheduled).
  function automatic int new_frame(int len, int tclass, logic [8:0] mask);
    int   id;
    cls_t c;
    id = next_id++;
    f_len[id]      = len;
    f_driven[id]   = len;
    f_prefix[id]   = len;
    f_status[id]   = '0;
    f_in_drop[id]  = 1'b0;
    c              = '0;
    c.tclass       = 2'(tclass);
    c.mask         = mask;
    c.hit          = tclass == CLASS_SCHED;
    c.stream       = 6'(id);
    c.cb_role      = 2'(id % 3);
    c.ts_ticks     = $urandom;
    c.ts_ns        = $urandom;
    c.release_tick = c.ts_ticks + 125;
    c.deadline     = c.release_tick + 32'(len + 40);
    f_cls[id]      = c;
    f_mask[id]     = mask;
    f_sched[id]    = tclass == CLASS_SCHED;
    f_queued[id]   = 1'b1;
    f_err[id]      = 1'b0;
    f_ecc2[id]     = 1'b0;
    f_copies[id]   = $countones(mask);
    f_got[id]      = 0;
    f_starts[id]   = 0;
    f_hdr0[id]     = 0;
    f_stall_at[id] = -1;
    f_stall_len[id] = 0;
    return id;
  endfunction

  // Frames that never reach a reader.
  function automatic void expect_dropped(int id);
    f_queued[id] = 1'b0;
    f_copies[id] = 0;
  endfunction

  // EXPECTED QUEUES
  int sfq [NQ][QDEPTH];
  int sfq_head [NQ];
  int sfq_tail [NQ];
  int sfq_pushes [NQ];
  int ctq [CT_SLOTS];
  int ctq_head;
  int ctq_tail;
  int ct_pushes;

  function automatic void push_sf(int id);
    logic [8:0] mask;
    int         q;
    mask = f_mask[id];
    for (int d = 0; d < NDEST; d++)
      if (mask[d]) begin
        q = queue_of(d, f_cls[id].tclass);
        sfq[q][sfq_tail[q] % QDEPTH] = id;
        sfq_tail[q]++;
        sfq_pushes[q]++;
      end
  endfunction

  function automatic void push_ct(int id);
    ctq[ctq_tail % CT_SLOTS] = id;
    ctq_tail++;
    ct_pushes++;
  endfunction

  // CONTROL OF THE MODELS
  bit          fabric_on = 1'b1;
  bit          ct_enable = 1'b1;
  bit [NQ-1:0] sf_enable = '1;
  bit [8:0]    lane_hold = '0;               // lane FIFO not drained
  bit          lane_fast = 1'b0;             // lane FIFO drained at once
  bit          abort_lane = 1'b0;
  bit          mc_join = 1'b0;               // start every free lane that shows a multicast head
  bit          discard_reads = 1'b0;         // words with an empty mask are expected
  int          sf_reads;                     // store-and-forward starts

  // COUNTER EXPECTATIONS
  int exp_lo [NCOUNT];
  int exp_hi [NCOUNT];

  function automatic void expect_count(int counter, int low, int high);
    exp_lo[counter] += low;
    exp_hi[counter] += high;
  endfunction

  // LANE SOURCE
  // With release_with_sof the first word is driven just after a falling edge together with
  // the end of rst_core, so that it is on the lane in the first cycle after the reset.
  bit release_with_sof = 1'b0;

  task automatic send(int id, int pace, int cls_at);
    int words;
    int slot;
    int cls_word;
    words    = (f_driven[id] + 1) / 2;
    slot     = id % CT_SLOTS;
    cls_word = (cls_at < 0 || cls_at >= words) ? words - 1 : cls_at;
    for (int i = 0; i < 1024; i++) stamp[slot][i] = 32'h7FFF_FFFF;
    for (int w = 0; w < words; w++) begin
      if (w == f_stall_at[id])
        repeat (f_stall_len[id]) begin
          @(negedge clk);
          in_valid  <= 1'b0;
          cls_valid <= 1'b0;
        end
      if ((pace == PACE_WIRE && w % 4 == 3) || pace == PACE_SLOW) begin
        @(negedge clk);
        in_valid  <= 1'b0;
        cls_valid <= 1'b0;
      end
      if (w == 0 && release_with_sof) begin
        @(negedge clk);
        #0.5;
        rst_core = 1'b0;
      end else
        @(negedge clk);
      if (abort_lane) begin
        in_valid  <= 1'b0;
        cls_valid <= 1'b0;
        return;
      end
      in_valid       <= 1'b1;
      in_lane.sof    <= w == 0;
      in_lane.eof    <= w == words - 1;
      in_lane.half   <= w == words - 1 && f_driven[id] % 2 == 1;
      in_lane.data   <= {fbyte(id, 2 * w + 1), fbyte(id, 2 * w)};
      in_status      <= w == words - 1 ? f_status[id] : '0;
      in_drop        <= w == words - 1 ? f_in_drop[id] : 1'b0;
      cls_valid      <= w == cls_word;
      cls            <= f_cls[id];
      stamp[slot][w] = cycle;
      if (w == cls_word && f_sched[id] && f_queued[id]) push_ct(id);
      if (w == words - 1 && !f_sched[id] && f_queued[id]) push_sf(id);
    end
    @(negedge clk);
    in_valid  <= 1'b0;
    cls_valid <= 1'b0;
    in_drop   <= 1'b0;
    in_status <= '0;
  endtask

  // Idle gap on the lane: preamble, SFD and interframe gap at 1 Gb/s.
  task automatic gap(int cycles = 13);
    repeat (cycles) @(negedge clk);
  endtask

  // REGISTER ACCESS
  task automatic reg_access(bit we, int addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    rdata = 'x;
    @(negedge clk);
    reg_req   <= 1'b1;
    reg_we    <= we;
    reg_addr  <= 16'(addr);
    reg_wdata <= wdata;
    if (reg_ack) error($sformatf("reg_ack in the request cycle (register 0x%02x)", addr));
    waited = 0;
    do begin
      @(negedge clk);
      reg_req <= 1'b0;
      waited++;
    end while (!reg_ack && waited < 64);
    if (!reg_ack) begin
      error($sformatf("no reg_ack within 64 cycles (register 0x%02x)", addr));
      return;
    end
    if (waited > 48) error($sformatf("reg_ack after %0d cycles", waited));
    rdata = reg_rdata;
  endtask

  task automatic reg_write(int addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(int addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic expect_reg(int addr, logic [31:0] value, string what);
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== value) error($sformatf("%s reads %0d, expected %0d", what, got, value));
  endtask

  // LANE CHECKER, FABRIC AND EGRESS LANE MODELS
  int         ln_id    [NDEST];              // frame bound to the lane, -1 when free
  logic [8:0] ln_mask  [NDEST];              // lanes of the start that bound it
  int         ln_state [NDEST];              // 0 HDR0, 1 HDR1, 2 data
  int         ln_bytes [NDEST];
  int         ln_bad   [NDEST];              // corrupt data words of the frame
  int         lane_words [NDEST];
  int         fifo_count [NDEST];
  int         drain_timer [NDEST];
  int         low_for  [NDEST];
  bit         ready_hist [NDEST][64];
  bit         word_hist  [NDEST][64];
  int         max_fifo;
  int         ct_busy;
  int         sf_busy;
  int         last_start [NQ];
  int         ct_last_start;
  int         sf_rr;
  int         pending_q;                     // queue whose head is checked 3 cycles after its start
  int         pending_at;
  int         pending_pushes;
  int         pending_ct_at;
  int         pending_ct_pushes;
  int         uncorrectable_seen;
  int         ct_first_word;
  int         ct_last_word;
  int         sf_words_at_ct_first;
  int         sf_words_at_ct_last;

  function automatic void reset_models();
    for (int d = 0; d < NDEST; d++) begin
      ln_id[d]       = -1;
      ln_state[d]    = 0;
      ln_bytes[d]    = 0;
      fifo_count[d]  = 0;
      drain_timer[d] = 0;
      low_for[d]     = 0;
      for (int i = 0; i < 64; i++) begin
        ready_hist[d][i] = 1'b1;
        word_hist[d][i]  = 1'b0;
      end
    end
    for (int q = 0; q < NQ; q++) begin
      sfq_head[q]   = 0;
      sfq_tail[q]   = 0;
      last_start[q] = -100;
    end
    ctq_head      = 0;
    ctq_tail      = 0;
    ct_busy       = 0;
    sf_busy       = 0;
    ct_last_start = -100;
    pending_q     = -1;
    pending_ct_at = -1;
  endfunction

  function automatic void check_word(int d, xword_t w);
    int         id;
    int         n;
    int         k;
    int         bad;
    logic [8:0] want_mask;
    xhdr1_t     h;
    id        = ln_id[d];
    want_mask = f_sched[id] ? f_mask[id] : ln_mask[d];
    if (w.mask != want_mask)
      error($sformatf("frame %0d on lane %0d: mask %03x, expected %03x", id, d, w.mask, want_mask));
    case (ln_state[d])
      0: begin
        if (w.kind != XK_HDR0) error($sformatf("frame %0d on lane %0d: kind %0d where XK_HDR0 was due", id, d, w.kind));
        if (f_sched[id] && w.data != {f_cls[id].deadline, f_cls[id].release_tick})
          error($sformatf("frame %0d: XK_HDR0 %016x, expected release %08x and deadline %08x",
                          id, w.data, f_cls[id].release_tick, f_cls[id].deadline));
        if (!f_sched[id] && w.data != '0) error($sformatf("frame %0d: XK_HDR0 of a store-and-forward frame is %016x", id, w.data));
        ln_state[d] = 1;
      end
      1: begin
        h = w.data[$bits(xhdr1_t)-1:0];
        if (w.kind != XK_HDR1) error($sformatf("frame %0d on lane %0d: kind %0d where XK_HDR1 was due", id, d, w.kind));
        if (h.ts_ns != f_cls[id].ts_ns || h.ingress != 4'(PORT) || h.cb_role != f_cls[id].cb_role
            || h.sched != f_sched[id] || h.tclass != f_cls[id].tclass)
          error($sformatf("frame %0d: XK_HDR1 ts %08x ingress %0d role %0d sched %0d class %0d, expected %08x %0d %0d %0d %0d",
                          id, h.ts_ns, h.ingress, h.cb_role, h.sched, h.tclass,
                          f_cls[id].ts_ns, PORT, f_cls[id].cb_role, f_sched[id], f_cls[id].tclass));
        if (h.rtag_seq != 0)
          error($sformatf("frame %0d: XK_HDR1 rtag_seq %0d, expected 0", id, h.rtag_seq));
        ln_state[d] = 2;
      end
      default: begin
        if (w.kind != XK_DATA && w.kind != XK_LAST)
          error($sformatf("frame %0d on lane %0d: kind %0d inside the data", id, d, w.kind));
        n   = (w.kind == XK_LAST && w.bytes != 0) ? int'(w.bytes) : 8;
        bad = 0;
        for (int i = 0; i < n; i++) begin
          k = ln_bytes[d] + i;
          if (k < f_prefix[id] && w.data[8*i +: 8] != fbyte(id, k)) bad++;
          if (f_sched[id] && k < f_driven[id] && stamp[id % CT_SLOTS][k / 2] >= cycle)
            error($sformatf("frame %0d: byte %0d read before it was written", id, k));
        end
        if (bad > 0) begin
          ln_bad[d]++;
          if (!f_ecc2[id] || ln_bad[d] > 1)
            error($sformatf("frame %0d on lane %0d: %0d wrong bytes in the word at byte %0d (%016x)",
                            id, d, bad, ln_bytes[d], w.data));
        end
        ln_bytes[d] += n;
        if (w.kind == XK_LAST) begin
          if (w.err != (f_err[id] || f_ecc2[id]))
            error($sformatf("frame %0d on lane %0d: XK_LAST err %0d, expected %0d", id, d, w.err, f_err[id] || f_ecc2[id]));
          if (!f_err[id] && ln_bytes[d] != f_len[id])
            error($sformatf("frame %0d on lane %0d: %0d bytes read, expected %0d", id, d, ln_bytes[d], f_len[id]));
          if (f_err[id] && (ln_bytes[d] < f_prefix[id] || ln_bytes[d] > f_driven[id] + 8))
            error($sformatf("frame %0d on lane %0d: %0d bytes read, expected %0d to %0d",
                            id, d, ln_bytes[d], f_prefix[id], f_driven[id] + 8));
          f_got[id]++;
          ln_id[d] = -1;
        end
      end
    endcase
  endfunction

  function automatic bit lanes_free(logic [8:0] mask);
    for (int d = 0; d < NDEST; d++)
      if (mask[d] && ln_id[d] >= 0) return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    xword_t     w;
    logic [8:0] ct_wait;
    bit         arrive;
    bit         ready_local;
    bit         started;
    int         q;
    int         id;

    cycle++;
    w           = xout;
    start_valid <= 1'b0;

    if (rst_core) begin
      if (w.valid || ct_head_valid || sf_head_valid != '0 || ct_done || sf_done || reg_ack)
        error("an output is active during reset");
      reset_models();
      lane_ready <= '1;
    end else begin

      // read port
      if (err_uncorrectable) uncorrectable_seen++;
      if (w.valid) begin
        if (w.mask == '0 && !discard_reads) error("xout word with an empty mask");
        id = -1;
        for (int d = 0; d < NDEST; d++)
          if (w.mask[d]) begin
            lane_words[d]++;
            if (ln_id[d] < 0) error($sformatf("word on lane %0d with no frame started on it", d));
            else begin
              if (id >= 0 && ln_id[d] != id) error($sformatf("one word for frames %0d and %0d", id, ln_id[d]));
              id = ln_id[d];
            end
          end
        if (id >= 0 && f_sched[id]) begin
          if (w.kind == XK_HDR0) begin
            f_hdr0[id]++;
            ct_first_word        = cycle;
            sf_words_at_ct_first = lane_words[0] + lane_words[1];
          end
          if (w.kind == XK_LAST) begin
            ct_last_word        = cycle;
            sf_words_at_ct_last = lane_words[0] + lane_words[1];
          end
        end
        for (int d = 0; d < NDEST; d++)
          if (w.mask[d] && ln_id[d] >= 0) check_word(d, w);
      end

      // reader counts
      if (ct_done) begin
        if (ct_busy == 0) error("ct_done with the cut-through reader free");
        else ct_busy = 0;
      end
      if (sf_done) begin
        if (sf_busy == 0) error("sf_done with both store-and-forward readers free");
        else sf_busy--;
      end

      // head signals three cycles after a start, the first behind the input register
      if (pending_q >= 0 && cycle == pending_at + 3) begin
        if (sf_head_valid[pending_q / 3][pending_q % 3] && sfq_tail[pending_q] == sfq_head[pending_q]
            && sfq_pushes[pending_q] == pending_pushes)
          error($sformatf("queue %0d still shows a head three cycles after its last frame was started", pending_q));
        pending_q = -1;
      end
      if (pending_ct_at >= 0 && cycle == pending_ct_at + 3) begin
        if (ct_head_valid && ctq_tail == ctq_head && ct_pushes == pending_ct_pushes)
          error("ct_head_valid three cycles after the last scheduled frame was started");
        pending_ct_at = -1;
      end

      // fabric: one start a cycle, scheduled first
      started = 1'b0;
      ct_wait = '0;
      if (fabric_on && ct_enable && ct_head_valid && ct_busy == 0 && cycle - ct_last_start > 4) begin
        if (ctq_tail == ctq_head) begin
          error("ct_head_valid with no scheduled frame expected");
          ct_enable = 1'b0;
        end else if (lanes_free(ct_head_mask)) begin
          id = ctq[ctq_head % CT_SLOTS];
          ctq_head++;
          if (ct_head_mask != f_mask[id])
            error($sformatf("frame %0d: ct_head_mask %03x, expected %03x", id, ct_head_mask, f_mask[id]));
          for (int d = 0; d < NDEST; d++)
            if (ct_head_mask[d]) begin
              ln_id[d]    = id;
              ln_state[d] = 0;
              ln_bytes[d] = 0;
              ln_bad[d]   = 0;
            end
          f_starts[id]++;
          ct_busy           = 1;
          ct_last_start     = cycle;
          pending_ct_at     = cycle;
          pending_ct_pushes = ct_pushes;
          start_valid <= 1'b1;
          start_sched <= 1'b1;
          start_join  <= '0;
          start_dest  <= '0;
          start_class <= '0;
          started = 1'b1;
        end else
          ct_wait = ct_head_mask;
      end
      if (fabric_on && !started && sf_busy < 2)
        for (int i = 1; i <= 2 * NQ && !started; i++) begin
          // With joins the multicast heads come first, as in the fabric's choice, where joined
          // lanes go before a lane that proposes the same port alone, and then the lowest lane.
          q = mc_join ? 3 * (((i - 1) % NQ) / 3) + 2 - (i - 1) % 3 : (sf_rr + i) % NQ;
          if (!mc_join && i > NQ) break;
          if (mc_join && (i <= NQ) != (q / 3 < 8 && sf_head_mc[q / 3][q % 3])) continue;
          // a multicast head leaves the other lanes' slots three cycles after a start
          if (sf_head_valid[q / 3][q % 3] && sf_enable[q] && cycle - last_start[q] > 4
              && (sfq_tail[q] == sfq_head[q] || cycle - f_last_start[sfq[q][sfq_head[q] % QDEPTH]] > 4)
              && ln_id[q / 3] < 0 && !ct_wait[q / 3]) begin
            if (sfq_tail[q] == sfq_head[q]) begin
              error($sformatf("queue %0d shows a head with no frame expected", q));
              sf_enable[q] = 1'b0;
            end else begin
              logic [8:0] join_lanes;
              id = sfq[q][sfq_head[q] % QDEPTH];
              join_lanes = 9'(1 << (q / 3));
              // every free lane that shows the same multicast head joins
              if (mc_join && q / 3 < 8 && sf_head_mc[q / 3][q % 3])
                for (int e = 0; e < 8; e++) begin
                  int qe;
                  qe = queue_of(e, q % 3);
                  if (e != q / 3 && sf_head_valid[e][q % 3] && sf_head_mc[e][q % 3] && sf_enable[qe]
                      && cycle - last_start[qe] > 4 && ln_id[e] < 0 && !ct_wait[e]) begin
                    if (sfq_tail[qe] == sfq_head[qe] || sfq[qe][sfq_head[qe] % QDEPTH] != id)
                      error($sformatf("lane %0d shows the multicast head of frame %0d out of its order", e, id));
                    else join_lanes[e] = 1'b1;
                  end
                end
              for (int e = 0; e < NDEST; e++)
                if (join_lanes[e]) begin
                  int qe;
                  qe = queue_of(e, q % 3);
                  sfq_head[qe]++;
                  if (sf_head_len[e][q % 3] != 11'(f_len[id]))
                    error($sformatf("frame %0d: sf_head_len %0d, expected %0d", id, sf_head_len[e][q % 3], f_len[id]));
                  ln_id[e]      = id;
                  ln_mask[e]    = join_lanes;
                  ln_state[e]   = 0;
                  ln_bytes[e]   = 0;
                  ln_bad[e]     = 0;
                  last_start[qe] = cycle;
                end
              f_starts[id]++;
              sf_busy++;
              sf_reads++;
              f_last_start[id] = cycle;
              pending_q      = q;
              pending_at     = cycle;
              pending_pushes = sfq_pushes[q];
              sf_rr          = q;
              start_valid <= 1'b1;
              start_sched <= 1'b0;
              start_dest  <= 4'(q / 3);
              start_join  <= $countones(join_lanes) > 1 ? join_lanes : 9'd0;
              start_class <= 2'(q % 3);
              started = 1'b1;
            end
          end
        end

      // egress lanes
      for (int d = 0; d < NDEST; d++) begin
        word_hist[d][cycle % 64] = w.valid && w.mask[d];
        arrive = word_hist[d][(cycle + 64 - WORD_DELAY) % 64];
        if (ready_hist[d][(cycle + 63) % 64]) low_for[d] = 0;
        else low_for[d]++;
        if (arrive) begin
          fifo_count[d]++;
          if (low_for[d] > LANE_LOOP)
            error($sformatf("word reached lane %0d FIFO %0d cycles after lane_ready fell", d, low_for[d]));
          if (fifo_count[d] > LANE_FIFO) error($sformatf("lane %0d FIFO overflow", d));
        end
        if (fifo_count[d] > max_fifo) max_fifo = fifo_count[d];
        if (lane_fast) fifo_count[d] = 0;
        else if (!lane_hold[d] && fifo_count[d] > 0) begin
          drain_timer[d]++;
          if (drain_timer[d] >= LANE_DRAIN) begin
            fifo_count[d]--;
            drain_timer[d] = 0;
          end
        end
        ready_local = LANE_FIFO - fifo_count[d] >= LANE_FIFO / 2;
        ready_hist[d][cycle % 64] = ready_local;
        lane_ready[d] <= ready_hist[d][(cycle + 64 - READY_DELAY) % 64];
      end
    end
  end

  // CASE FRAMEWORK
  int case_first_id;
  int cnt_base [NCOUNT];

  task automatic read_counters(output int values [NCOUNT]);
    logic [31:0] v;
    for (int c = 0; c < NCOUNT; c++) begin
      reg_read('h10 + c, v);
      values[c] = v;
    end
  endtask

  task automatic begin_case(string name);
    case_name     = name;
    case_errors   = 0;
    case_first_id = next_id;
    for (int c = 0; c < NCOUNT; c++) begin
      exp_lo[c] = 0;
      exp_hi[c] = 0;
    end
    fabric_on  = 1'b1;
    mc_join    = 1'b0;
    ct_enable  = 1'b1;
    sf_enable  = '1;
    lane_hold  = '0;
    lane_fast  = 1'b0;
    discard_reads = 1'b0;
    lane_room  = '0;
    read_counters(cnt_base);
  endtask

  // Waits until every frame of the case has been read, then checks the copies and the cells.
  task automatic drain(int limit = 40000);
    bit          busy;
    int          waited;
    logic [31:0] free;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      busy = ct_busy != 0 || sf_busy != 0;
      for (int d = 0; d < NDEST; d++) if (ln_id[d] >= 0) busy = 1'b1;
      for (int id = case_first_id; id < next_id; id++) if (f_got[id] < f_copies[id]) busy = 1'b1;
    end while (busy && waited < limit);
    if (busy) begin
      error($sformatf("not drained after %0d cycles (cut-through reader %0d, store-and-forward readers %0d busy)",
                      limit, ct_busy, sf_busy));
      for (int id = case_first_id; id < next_id; id++)
        if (f_got[id] < f_copies[id])
          error($sformatf("frame %0d: %0d of %0d copies read, %0d starts", id, f_got[id], f_copies[id], f_starts[id]));
    end
    for (int id = case_first_id; id < next_id; id++) begin
      if (f_got[id] != f_copies[id])
        error($sformatf("frame %0d: %0d copies read, expected %0d", id, f_got[id], f_copies[id]));
      if (f_sched[id] && f_queued[id] && f_hdr0[id] != 1)
        error($sformatf("scheduled frame %0d read %0d times", id, f_hdr0[id]));
    end

    // cells go back a few cycles after the last reader
    waited = 0;
    do begin
      repeat (8) @(negedge clk);
      reg_read(R_FREE, free);
      waited += 8;
    end while (free != NCELLS && waited < 200);
    if (free != NCELLS) error($sformatf("FREE_CELLS %0d after the traffic, expected %0d", free, NCELLS));
  endtask

  task automatic end_case();
    int now [NCOUNT];
    int delta;
    read_counters(now);
    for (int c = 0; c < NCOUNT; c++) begin
      delta = now[c] - cnt_base[c];
      if (delta < exp_lo[c] || delta > exp_hi[c])
        error($sformatf("counter 0x%02x moved by %0d, expected %0d to %0d", 'h10 + c, delta, exp_lo[c], exp_hi[c]));
    end
    if (case_errors == 0) begin
      $display("PASS %s", case_name);
      total_pass++;
    end else begin
      $display("FAIL %s (%0d errors)", case_name, case_errors);
      total_fail++;
    end
  endtask

  // Clean frames that the case expects to be read, with their counter.
  function automatic int clean_frame(int len, int tclass, logic [8:0] mask);
    int id;
    id = new_frame(len, tclass, mask);
    expect_count(C_QUEUED, 1, 1);
    return id;
  endfunction

  // CASES
  task automatic case_reset_values();
    begin_case("reset_values");
    expect_reg(R_RESERVE, 52, "SCHED_RESERVE");
    expect_reg(R_CAP, 96, "QUEUE_CAP");
    expect_reg(R_INJECT, 0, "ECC_INJECT");
    expect_reg(R_FREE, NCELLS, "FREE_CELLS");
    for (int c = 0; c < NCOUNT; c++)
      if (cnt_base[c] != 0) error($sformatf("counter 0x%02x is %0d after reset", 'h10 + c, cnt_base[c]));
    if (ct_head_valid || sf_head_valid != '0) error("a queue head is valid after reset");
    drain();
    end_case();
  endtask

  task automatic case_sf_lengths();
    int lengths [] = '{60, 61, 62, 63, 64, 65, 71, 72, 100, 127, 128, 129, 255, 256, 257,
                       511, 512, 513, 1000, 1500, 1514, 1517, 1518};
    int id;
    begin_case("sf_lengths");
    foreach (lengths[i]) begin
      id = clean_frame(lengths[i], i % 3, 9'(1 << (i % NDEST)));
      send(id, i % 2 == 0 ? PACE_WIRE : PACE_FULL, 14);
      gap();
    end
    drain();
    end_case();
  endtask

  // A queue must show no head before the frame's last word has been taken.
  task automatic case_sf_queued_at_eof();
    int id;
    bit seen;
    begin_case("sf_queued_at_eof");
    id = clean_frame(1200, 1, 9'b000001000);
    fork
      send(id, PACE_WIRE, 14);
      begin
        seen = 1'b0;
        while (!(in_valid && in_lane.eof)) begin
          @(negedge clk);
          if (sf_head_valid[3][1]) seen = 1'b1;
        end
      end
    join
    if (seen) error("store-and-forward head valid before the frame ended");
    drain();
    end_case();
  endtask

  task automatic case_sf_bad_status();
    int id;
    begin_case("sf_bad_status");
    for (int kind = 0; kind < 8; kind++) begin
      id = new_frame(kind == 3 ? 40 : 300, kind % 3, 9'b000010010);
      expect_dropped(id);
      case (kind)
        0: f_status[id].fcs_bad   = 1'b1;
        1: f_status[id].truncated = 1'b1;
        2: f_status[id].rx_err    = 1'b1;
        3: f_status[id].runt      = 1'b1;
        4: f_status[id].oversize  = 1'b1;
        5: begin
          f_in_drop[id] = 1'b1;
          expect_count(C_CLS, 0, 1);
        end
        6: begin
          f_cls[id].drop   = 1'b1;
          f_cls[id].reason = 4'(DROP_RATE);
          expect_count(C_CLS, 1, 1);
        end
        default: begin
          f_cls[id].mask = '0;
          f_mask[id]     = '0;
          expect_count(C_CLS, 1, 1);
        end
      endcase
      send(id, PACE_WIRE, 14);
      gap();
    end

    // a clean frame behind them is still read
    id = clean_frame(100, 0, 9'b000010000);
    send(id, PACE_WIRE, 14);
    drain();
    end_case();
  endtask

  // Scheduled frames are queued with their class and end with err when their status is bad.
  task automatic case_ct_bad_status();
    int id;
    begin_case("ct_bad_status");
    for (int kind = 0; kind < 6; kind++) begin
      id = clean_frame(kind == 3 ? 40 : 400, CLASS_SCHED, 9'b001000100);
      f_err[id] = 1'b1;
      expect_count(C_ERR, 1, 1);
      case (kind)
        0: f_status[id].fcs_bad   = 1'b1;
        1: begin
          f_status[id].truncated = 1'b1;
          f_prefix[id]           = 396;
        end
        2: f_status[id].rx_err    = 1'b1;
        3: f_status[id].runt      = 1'b1;
        4: f_status[id].oversize  = 1'b1;
        default: f_in_drop[id]    = 1'b1;
      endcase
      send(id, PACE_WIRE, 12);
      gap();
    end

    // classifier drops of scheduled frames are never queued
    id = new_frame(200, CLASS_SCHED, 9'b000000011);
    f_cls[id].drop   = 1'b1;
    f_cls[id].reason = 4'(DROP_WINDOW);
    expect_dropped(id);
    expect_count(C_CLS, 1, 1);
    send(id, PACE_WIRE, 12);
    gap();
    id = clean_frame(200, CLASS_SCHED, 9'b000000011);
    send(id, PACE_WIRE, 12);
    drain();
    end_case();
  endtask

  // Scheduled frames are read while they arrive, once for all ports of their mask.
  task automatic case_ct_cut_through();
    int id;
    int cls_cycle;
    int eof_cycle;
    int head_cycle;
    begin_case("ct_cut_through");
    for (int i = 0; i < 6; i++) begin
      id = clean_frame(i == 5 ? 1518 : 200 + 250 * i, CLASS_SCHED, i == 2 ? 9'h1FF : 9'b010100001 << (i % 2));
      if (i == 3) begin
        f_cls[id].trap = 1'b1;
        f_mask[id]     = f_mask[id] | 9'h100;
        f_copies[id]   = $countones(f_mask[id]);
      end
      head_cycle = -1;
      fork
        send(id, i % 2 ? PACE_SLOW : PACE_WIRE, 12);
        begin
          while (!cls_valid) @(negedge clk);
          cls_cycle = cycle;
          while (!(in_valid && in_lane.eof)) begin
            @(negedge clk);
            if (ct_head_valid && head_cycle < 0) head_cycle = cycle;
          end
          eof_cycle = cycle;
        end
      join
      if (head_cycle < 0) error($sformatf("frame %0d: ct_head_valid not seen before its last word", id));
      else if (head_cycle > cls_cycle + 8)
        error($sformatf("frame %0d: ct_head_valid %0d cycles after its classification", id, head_cycle - cls_cycle));
      @(negedge clk);
      if (f_hdr0[id] == 0 || ct_first_word > eof_cycle)
        error($sformatf("frame %0d: reading did not start before the frame ended", id));
      gap();
    end

    // the classification result in the cycle of eof
    id = clean_frame(300, CLASS_SCHED, 9'b000000110);
    send(id, PACE_FULL, -1);
    gap();

    // back to back at lane rate
    for (int i = 0; i < 4; i++) begin
      id = clean_frame(64 + 31 * i, CLASS_SCHED, 9'b000001000);
      send(id, PACE_FULL, 12);
    end
    drain();
    end_case();
  endtask

  // The case of the protocol model's counterexample: cells of a multicast frame go back after its last copy.
  task automatic case_sf_multicast();
    int          id;
    logic [31:0] free;
    begin_case("sf_multicast");
    sf_enable[queue_of(1, 0)] = 1'b0;
    id = clean_frame(60, 0, 9'b000000011);
    send(id, PACE_WIRE, 14);
    repeat (200) @(negedge clk);
    if (f_got[id] != 1) error("copy for destination 0 not read");
    for (int i = 0; i < 3; i++) begin
      reg_read(R_FREE, free);
      if (free != NCELLS - 1) error($sformatf("FREE_CELLS %0d with one copy left, expected %0d", free, NCELLS - 1));
      repeat (50) @(negedge clk);
    end
    sf_enable = '1;
    drain();

    // started copies held back by lane_ready
    lane_hold[2] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      id = clean_frame(60 + 293 * i, i % 3, i == 0 ? 9'h1FF : 9'b100101110);
      send(id, PACE_WIRE, 14);
      gap();
    end
    repeat (3000) @(negedge clk);
    reg_read(R_FREE, free);
    if (free == NCELLS) error("FREE_CELLS back to 384 while copies are held by a lane");
    lane_hold = '0;
    drain();
    end_case();
  endtask

  // A queue at QUEUE_CAP cells or more drops the next frame at its start.
  task automatic case_queue_cap();
    int id;
    begin_case("queue_cap");
    reg_write(R_CAP, 9);
    sf_enable[queue_of(1, 0)] = 1'b0;
    for (int i = 0; i < 6; i++) begin
      id = new_frame(150, 0, 9'b000000010);
      if (i < 3) expect_count(C_QUEUED, 1, 1);
      else begin
        expect_dropped(id);
        expect_count(C_CAP, 1, 1);
      end
      send(id, PACE_WIRE, 16);
      gap();

      // other queues are not affected
      id = clean_frame(150, i % 2 == 0 ? 1 : 0, 9'b000000100);
      send(id, PACE_WIRE, 16);
      gap();
    end
    sf_enable = '1;
    drain();

    // the queue is empty again
    id = clean_frame(150, 0, 9'b000000010);
    send(id, PACE_WIRE, 16);
    drain();
    reg_write(R_CAP, 96);
    end_case();
  endtask

  // Store-and-forward frames leave SCHED_RESERVE cells to scheduled frames.
  task automatic case_sched_reserve();
    int          id;
    int          held;
    logic [31:0] free;
    begin_case("sched_reserve");
    for (int d = 0; d < 4; d++) sf_enable[queue_of(d, 1)] = 1'b0;
    held = 0;
    for (int i = 0; i < 15; i++) begin
      id = new_frame(1518, 1, 9'(1 << (i % 4)));
      if (NCELLS - held > 52 + 1) begin
        held += cells_of(1518);
        expect_count(C_QUEUED, 1, 1);
      end else begin
        expect_dropped(id);
        expect_count(C_RESERVE, 1, 1);
      end
      send(id, PACE_WIRE, 16);
      gap();
    end
    reg_read(R_FREE, free);
    if (free != NCELLS - held) error($sformatf("FREE_CELLS %0d with %0d cells queued", free, held));

    // scheduled frames still pass, other store-and-forward destinations do not
    id = clean_frame(1518, CLASS_SCHED, 9'b001000000);
    send(id, PACE_WIRE, 12);
    gap();
    id = new_frame(200, 0, 9'b000100000);
    expect_dropped(id);
    expect_count(C_RESERVE, 1, 1);
    send(id, PACE_WIRE, 16);
    gap();
    id = clean_frame(700, CLASS_SCHED, 9'b010000000);
    send(id, PACE_WIRE, 12);
    repeat (2000) @(negedge clk);
    sf_enable = '1;
    drain();
    end_case();
  endtask

  // The cut-through reader takes every slot it can use, the store-and-forward readers share the rest.
  task automatic case_read_slots();
    int id;
    int ct_id;
    int span;
    int sf_words;
    int words0;
    int words1;
    begin_case("read_slots");
    lane_fast = 1'b1;
    ct_enable = 1'b0;
    sf_enable = '0;
    id = clean_frame(1518, 0, 9'b000000001);
    send(id, PACE_FULL, 14);
    gap();
    id = clean_frame(1518, 2, 9'b000000010);
    send(id, PACE_FULL, 14);
    gap();
    ct_id = clean_frame(1000, CLASS_SCHED, 9'b000000100);
    send(ct_id, PACE_FULL, 12);
    repeat (20) @(negedge clk);

    sf_enable = '1;
    repeat (40) @(negedge clk);
    words0 = lane_words[0];
    words1 = lane_words[1];
    ct_enable = 1'b1;
    while (f_got[ct_id] == 0) @(negedge clk);
    span     = ct_last_word - ct_first_word + 1;
    sf_words = sf_words_at_ct_last - sf_words_at_ct_first;
    if (span > 127 + 2 * cells_of(1000) + 4)
      error($sformatf("cut-through frame of 127 words took %0d cycles beside two readers", span));
    if (sf_words > span - 127)
      error($sformatf("%0d store-and-forward words in the %0d cycles of the cut-through frame", sf_words, span));
    repeat (150) @(negedge clk);
    words0 = lane_words[0] - words0;
    words1 = lane_words[1] - words1;
    if (words0 - words1 > 16 || words1 - words0 > 16)
      error($sformatf("store-and-forward readers took %0d and %0d words in one interval", words0, words1));
    drain();
    end_case();
  endtask

  // ECC_INJECT in the middle of a frame: single errors are corrected, double errors end it with err.
  task automatic case_ecc_inject();
    int          id;
    logic [31:0] value;
    begin_case("ecc_inject");
    for (int i = 0; i < 4; i++) begin
      bit sched;
      bit two_bits;
      sched    = i >= 2;
      two_bits = i % 2 == 1;
      repeat (20) @(negedge clk);
      reg_write(R_INJECT, (12 << 4) | (two_bits ? 2 : 1));
      id = clean_frame(200, sched ? CLASS_SCHED : 1, 9'b000010000);
      if (two_bits) begin
        f_ecc2[id] = 1'b1;
        expect_count(C_DOUBLE, 1, 1);
        expect_count(C_ERR, 1, 1);
      end else
        expect_count(C_SINGLE, 1, 1);
      uncorrectable_seen = 0;
      send(id, PACE_WIRE, 12);
      repeat (400) @(negedge clk);
      if (f_got[id] != 1) error($sformatf("frame %0d not read", id));
      if (two_bits && uncorrectable_seen == 0) error("err_uncorrectable not asserted for a double error");
      if (!two_bits && uncorrectable_seen != 0) error("err_uncorrectable asserted for a single error");
      reg_read(R_INJECT, value);
      if (value[1:0] != 0) error($sformatf("ECC_INJECT mode %0d after it was applied", value[1:0]));
    end
    drain();
    end_case();
  endtask

  // A receive clock loss ends the frame in progress with truncated.
  task automatic case_clock_loss();
    int id;
    begin_case("clock_loss");

    // a reader waiting at the writer
    id = clean_frame(1000, CLASS_SCHED, 9'b000100001);
    f_stall_at[id]  = 200;
    f_stall_len[id] = 80;
    f_driven[id]    = 402;
    f_prefix[id]    = 400;
    f_err[id]       = 1'b1;
    f_status[id].truncated = 1'b1;
    expect_count(C_ERR, 1, 1);
    send(id, PACE_SLOW, 12);
    gap();

    // a frame to be stored
    id = new_frame(1000, 2, 9'b000100001);
    expect_dropped(id);
    f_stall_at[id]  = 100;
    f_stall_len[id] = 80;
    f_driven[id]    = 202;
    f_status[id].truncated = 1'b1;
    send(id, PACE_WIRE, 14);
    gap();

    // the port rejoins
    id = clean_frame(500, CLASS_SCHED, 9'b000100001);
    send(id, PACE_WIRE, 12);
    gap();
    id = clean_frame(500, 2, 9'b000100001);
    send(id, PACE_WIRE, 14);
    drain();
    end_case();
  endtask

  // A core reset in mid-traffic, with a register access in the first cycle after it.
  task automatic case_core_reset();
    int          id;
    int          waited;
    logic [31:0] value;
    begin_case("core_reset");
    reg_write(R_RESERVE, 60);
    reg_write(R_CAP, 90);
    sf_enable[queue_of(2, 0)] = 1'b0;
    lane_hold[3] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      id = new_frame(800, i == 3 ? CLASS_SCHED : 0, 9'(1 << (i + 1)));
      send(id, PACE_WIRE, 14);
      gap();
    end
    id = new_frame(1500, CLASS_SCHED, 9'b000000001);
    abort_lane = 1'b0;
    fork
      send(id, PACE_WIRE, 12);
      begin
        repeat (300) @(negedge clk);
        #2.0;
        rst_core   = 1'b1;
        abort_lane = 1'b1;
      end
    join
    // Frames caught by the reset are lost, so only the copies read before it are kept.
    for (int f = case_first_id; f < next_id; f++) begin
      f_copies[f] = f_got[f];
      f_hdr0[f]   = 1;
    end
    repeat (20) @(negedge clk);
    abort_lane = 1'b0;
    reg_req  <= 1'b1;
    reg_we   <= 1'b0;
    reg_addr <= 16'(R_FREE);
    rst_core <= 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      reg_req <= 1'b0;
      waited++;
    end while (!reg_ack && waited < 64);
    if (!reg_ack || waited > 48) error("register read in the first cycle after reset not acknowledged");
    else if (reg_rdata != NCELLS) error($sformatf("FREE_CELLS %0d after reset", reg_rdata));
    lane_hold = '0;
    sf_enable = '1;
    for (int c = 0; c < NCOUNT; c++) cnt_base[c] = 0;
    expect_reg(R_RESERVE, 60, "SCHED_RESERVE over a core reset");
    expect_reg(R_CAP, 90, "QUEUE_CAP over a core reset");

    // traffic after the reset
    for (int i = 0; i < 3; i++) begin
      id = clean_frame(300 + 100 * i, i == 1 ? CLASS_SCHED : i, 9'b000001001);
      send(id, PACE_WIRE, 14);
      gap();
    end
    drain();
    reg_write(R_RESERVE, 52);
    reg_write(R_CAP, 96);
    end_case();
  endtask

  // FIRST CYCLE AFTER A CORE RESET
  // Added for the reset rule of the specification. The lane words of a whole scheduled
  // frame with its classification, a scheduled start every fifth cycle and a register read
  // are offered while rst_core is asserted, and must leave no head, no read, no count and no
  // acknowledge behind. The sof word of a scheduled frame and its classification are then on
  // the lane in the first cycle after the reset, a store-and-forward frame follows, and both
  // must be read whole. The late acknowledge is watched for the 64 cycles of the master's
  // give-up (specification, Register bus) and two more.
  task automatic case_core_reset_first_cycle();
    int id;
    int words;
    begin_case("core_reset_first_cycle");
    @(negedge clk);
    rst_core <= 1'b1;
    repeat (2) @(negedge clk);
    id = new_frame(200, CLASS_SCHED, 9'b000000010);
    expect_dropped(id);
    words = f_len[id] / 2;
    for (int w = 0; w < words; w++) begin
      @(negedge clk);
      #0.5;
      in_valid      = 1'b1;
      in_lane.sof   = w == 0;
      in_lane.eof   = w == words - 1;
      in_lane.half  = 1'b0;
      in_lane.data  = {fbyte(id, 2 * w + 1), fbyte(id, 2 * w)};
      in_status     = '0;
      cls_valid     = w == 1;
      cls           = f_cls[id];
      start_valid   = w % 5 == 2;
      start_sched   = 1'b1;
      reg_req       = w == 4;
      reg_we        = 1'b0;
      reg_addr      = 16'(R_FREE);
    end
    @(negedge clk);
    #0.5;
    in_valid    = 1'b0;
    cls_valid   = 1'b0;
    start_valid = 1'b0;
    repeat (3) @(negedge clk);

    id = clean_frame(300, CLASS_SCHED, 9'b000000010);
    release_with_sof = 1'b1;
    fork
      send(id, PACE_WIRE, 0);
      repeat (66) begin
        @(negedge clk);
        if (reg_ack && !rst_core) error("register request made in the reset acknowledged after it");
      end
    join
    release_with_sof = 1'b0;
    for (int c = 0; c < NCOUNT; c++) cnt_base[c] = 0;
    gap();
    id = clean_frame(200, 0, 9'b000001000);
    send(id, PACE_WIRE, 14);
    drain();
    end_case();
  endtask

  // Random lengths, classes, masks and pacing, with ready lanes and held lanes mixed.
  task automatic case_mixed_traffic();
    int id;
    int len;
    int tclass;
    begin_case("mixed_traffic");
    for (int i = 0; i < 150; i++) begin
      len    = $urandom_range(1, 6) == 1 ? $urandom_range(1400, 1518) : $urandom_range(60, 400);
      tclass = $urandom_range(0, 3);
      id     = clean_frame(len, tclass, tclass == CLASS_SCHED ? 9'($urandom_range(1, 511)) : 9'(1 << $urandom_range(0, 8)));
      if (i % 37 == 5) lane_hold = 9'($urandom_range(0, 511));
      if (i % 37 == 20) lane_hold = '0;
      send(id, $urandom_range(0, 1), $urandom_range(10, 30));
      gap($urandom_range(0, 15));
    end
    lane_hold = '0;
    drain(80000);
    end_case();
  endtask

  // Minimum multicast frames of class 0 back to back at 1 Gb/s.
  task automatic multicast_stream(int count, logic [8:0] mask);
    int id;
    for (int i = 0; i < count; i++) begin
      id = clean_frame(60, 0, mask);
      send(id, PACE_WIRE, 14);
      gap();
    end
  endtask

  // A lane left out of joined reads while it was taken elsewhere takes the later heads
  // of its stream with the others again once its own copies have been read, while the
  // stream goes on at line rate.
  task automatic case_mc_rejoin();
    int first;
    begin_case("mc_rejoin");
    mc_join = 1'b1;
    first = next_id;
    fork
      multicast_stream(40, 9'b000000111);
      begin
        sf_enable[queue_of(2, 0)] = 1'b0;
        repeat (300) @(negedge clk);
        sf_enable[queue_of(2, 0)] = 1'b1;
      end
    join
    drain();
    for (int f = first + 20; f < next_id; f++)
      if (f_starts[f] != 1) error($sformatf("frame %0d read %0d times for its three lanes", f, f_starts[f]));
    end_case();
  endtask

  // A multicast stream at line rate to lanes 0 to 4 while lane 1 is taken by other
  // ingress ports for most of the time. Every copy leaves, and the other lanes are read
  // once per frame, so that lane 1 costs reads only on itself.
  task automatic case_mc_loaded_lane();
    int first;
    int reads;
    begin_case("mc_loaded_lane");
    reg_write(R_CAP, 120);
    mc_join = 1'b1;
    first = next_id;
    reads = sf_reads;
    fork
      multicast_stream(96, 9'b000011111);
      repeat (8) begin
        repeat (150) @(negedge clk);
        sf_enable[queue_of(1, 0)] = 1'b0;
        repeat (450) @(negedge clk);
        sf_enable[queue_of(1, 0)] = 1'b1;
      end
    join
    sf_enable = '1;
    drain();
    for (int f = first; f < next_id; f++)
      if (f_starts[f] > 2) error($sformatf("frame %0d read %0d times for its five lanes", f, f_starts[f]));
    $display("    mc_loaded_lane: %0d reads for %0d frames", sf_reads - reads, next_id - first);
    reg_write(R_CAP, 96);
    end_case();
  endtask

  // JOIN ROOM
  // The bench drives lane_room in place of the fabric, in 32-tick steps as the buffer
  // compares them, with the bound bit. The fabric's encoding of the backlog is left to
  // its own unit test. Every lane is idle (0 steps) unless the case sets it. LIMIT_n is
  // the last step within the join limit of an n-byte head, and the next one is over it.
  localparam int SETTLE_CYCLES = 12;         // no lane ready after a load
  localparam int SHORT_STEPS   = 7;          // last step short of work
  localparam int MID_STEPS     = 32;         // within for 60 and 100 bytes
  localparam int FAR_STEPS     = 63;
  localparam int LIMIT_60      = 45;
  localparam int LIMIT_100     = 44;
  localparam int LIMIT_1000    = 16;

  task automatic set_room(logic [7:0] lanes, int steps, bit bound = 1'b0);
    for (int e = 0; e < 8; e++) if (lanes[e]) lane_room[e] = {bound, 6'(steps)};
  endtask

  function automatic logic [7:0] mc_shown(int tclass);
    logic [7:0] lanes;
    for (int e = 0; e < 8; e++) lanes[e] = sf_head_valid[e][tclass] && sf_head_mc[e][tclass];
    return lanes;
  endfunction

  function automatic logic [7:0] any_shown(int tclass);
    logic [7:0] lanes;
    for (int e = 0; e < 8; e++) lanes[e] = sf_head_valid[e][tclass];
    return lanes;
  endfunction

  // Waits for the first cycle in which the multicast head of tclass is shown, and gives
  // the cycles waited (-1 for none within limit) and the lanes shown in that cycle.
  task automatic wait_shown(int tclass, int limit, output int waited, output logic [7:0] lanes);
    waited = -1;
    lanes  = '0;
    for (int n = 1; n <= limit && waited < 0; n++) begin
      @(negedge clk);
      if (mc_shown(tclass) != '0) begin
        waited = n;
        lanes  = mc_shown(tclass);
      end
    end
  endtask

  // No lane may show the multicast head of tclass for span cycles, nor with own set a
  // head of its own queue.
  task automatic expect_no_head(int tclass, bit own, int span, string what);
    logic [7:0] lanes;
    for (int n = 1; n <= span; n++) begin
      @(negedge clk);
      lanes = own ? any_shown(tclass) : mc_shown(tclass);
      if (lanes != '0) begin
        error($sformatf("%s: lanes %08b show a head of class %0d after %0d cycles", what, lanes, tclass, n));
        return;
      end
    end
  endtask

  task automatic expect_joined(int id, logic [7:0] lanes, int waited, logic [7:0] shown, string what);
    if (waited < 0) error($sformatf("%s: frame %0d never shown as a multicast head", what, id));
    else if (shown != lanes) error($sformatf("%s: frame %0d shown first on lanes %08b, expected %08b", what, id, shown, lanes));
  endtask

  // While some lanes of mask hold frames of their own that are not started, the head of
  // frame id waits for them on no slot. Once the own queues are started it is shown to
  // every lane of mask in one cycle and read once.
  task automatic joined_after_own(int id, int tclass, logic [7:0] mask, int span, string what);
    int         waited;
    logic [7:0] shown;
    expect_no_head(tclass, 1'b0, span, what);
    sf_enable = '1;
    wait_shown(tclass, 200, waited, shown);
    expect_joined(id, mask, waited, shown, what);
    drain();
    if (f_starts[id] != 1) error($sformatf("frame %0d read %0d times for its %0d lanes", id, f_starts[id], $countones(mask)));
  endtask

  // A head of len bytes to the lanes of mask stays off every slot of its class for span
  // cycles while they are at low steps, and is then shown to all of them in one cycle
  // and read once at high steps.
  task automatic held_then_joined(int len, int tclass, logic [7:0] mask, int low, int high, int span);
    int         id;
    int         waited;
    logic [7:0] shown;
    set_room(mask, low);
    id = clean_frame(len, tclass, {1'b0, mask});
    send(id, PACE_WIRE, 14);
    expect_no_head(tclass, 1'b1, span, $sformatf("%0d bytes at %0d steps", len, low));
    if (f_starts[id] != 0) error($sformatf("frame %0d started %0d times at %0d steps", id, f_starts[id], low));
    set_room(mask, high);
    wait_shown(tclass, 100, waited, shown);
    expect_joined(id, mask, waited, shown, $sformatf("%0d bytes at %0d steps", len, high));
    drain();
    if (f_starts[id] != 1) error($sformatf("frame %0d read %0d times for its %0d lanes", id, f_starts[id], $countones(mask)));
  endtask

  // A 60-byte head whose lanes are all one step over the join limit, and none short of
  // work, waits on no slot until they come back within it. The other lanes are idle.
  task automatic case_mc_room_none();
    begin_case("mc_room_none");
    mc_join = 1'b1;
    held_then_joined(60, 0, 8'b01101100, LIMIT_60 + 1, LIMIT_60, 1000);
    end_case();
  endtask

  // Lanes 1 and 2 over the limit and lane 3 short of work: the head is shown to lanes 3
  // and 4 after the wait, and lanes 1 and 2 take split copies. The wait is measured
  // against a head whose lanes are all ready, which is shown once its settling cycles
  // are over. Lanes 3 and 4 turn ready at the same point, and the wait counts only from
  // there, so the second head follows by about MC_WAIT cycles. Lanes 1 and 2 are not declined,
  // so the next head waits for them while their copies are held (no lane short of work)
  // and is joined by all four once they have read them.
  task automatic case_mc_room_wait();
    localparam logic [7:0] MASK = 8'b00011110;
    localparam logic [7:0] OVER = 8'b00000110;
    int         reference;
    int         first;
    int         second;
    int         prompt;
    int         waited;
    logic [7:0] shown;
    begin_case("mc_room_wait");
    mc_join = 1'b1;

    // every lane ready
    reference = clean_frame(60, 0, {1'b0, MASK});
    send(reference, PACE_WIRE, 14);
    wait_shown(0, 100, prompt, shown);
    expect_joined(reference, MASK, prompt, shown, "every lane ready");
    if (prompt >= 0 && prompt <= SETTLE_CYCLES)
      error($sformatf("frame %0d shown %0d cycles after its last word, inside the settling cycles", reference, prompt));
    drain();

    // lanes 1 and 2 over the limit
    sf_enable[queue_of(1, 0)] = 1'b0;
    sf_enable[queue_of(2, 0)] = 1'b0;
    set_room(OVER, FAR_STEPS);
    set_room(8'b00001000, SHORT_STEPS);
    first = clean_frame(60, 0, {1'b0, MASK});
    send(first, PACE_WIRE, 14);
    wait_shown(0, 200, waited, shown);
    expect_joined(first, MASK & ~OVER, waited, shown, "lanes over the limit beside one short of work");
    if (waited >= 0 && (waited - prompt < MC_WAIT - SETTLE - 2 || waited - prompt > MC_WAIT - SETTLE + 8))
      error($sformatf("frame %0d shown %0d cycles after its last word, %0d for a head with every lane ready",
                      first, waited, prompt));
    $display("    mc_room_wait: head shown %0d cycles after the frame's last word, %0d with every lane ready", waited, prompt);
    repeat (100) @(negedge clk);
    if (f_starts[first] != 1) error($sformatf("frame %0d started %0d times before the lanes over the limit read", first, f_starts[first]));

    set_room(MASK, MID_STEPS);
    second = clean_frame(60, 0, {1'b0, MASK});
    send(second, PACE_WIRE, 14);
    joined_after_own(second, 0, MASK, 150, "lanes 1 and 2 hold split copies");
    if (f_starts[first] != 3) error($sformatf("frame %0d read %0d times, expected 3", first, f_starts[first]));
    end_case();
  endtask

  // Every head waits for the limit of its own length: 100 bytes for 44 steps, 1,000 bytes
  // for 16 and 1,518 bytes for an idle lane. A lane that is bound stops the time-out of a
  // shown head.
  task automatic case_mc_room_size();
    localparam logic [7:0] MASK  = 8'b11100001;
    localparam logic [7:0] BOUND = 8'b00100000;
    int         id;
    int         waited;
    logic [7:0] shown;
    begin_case("mc_room_size");
    mc_join = 1'b1;

    held_then_joined(100, 1, MASK, LIMIT_100 + 1, LIMIT_100, 300);

    set_room(MASK, SHORT_STEPS);
    id = clean_frame(100, 1, {1'b0, MASK});
    send(id, PACE_WIRE, 14);
    wait_shown(1, 40, waited, shown);
    expect_joined(id, MASK, waited, shown, "100 bytes short of work");
    drain();

    held_then_joined(1000, 1, MASK, LIMIT_1000 + 1, LIMIT_1000, 300);

    // The 1,518-byte limit is 0 steps. The wait at 1 step, short of work and not ready,
    // is the subject of mc_room_short.
    set_room(MASK, 8);
    id = clean_frame(1518, 1, {1'b0, MASK});
    send(id, PACE_WIRE, 14);
    expect_no_head(1, 1'b1, 300, "1,518 bytes at 8 steps");
    set_room(MASK, 1);
    expect_no_head(1, 1'b1, 30, "1,518 bytes at 1 step");
    if (f_starts[id] != 0) error($sformatf("frame %0d of 1,518 bytes started %0d times over the limit", id, f_starts[id]));
    set_room(MASK, 0);
    wait_shown(1, 100, waited, shown);
    expect_joined(id, MASK, waited, shown, "1,518 bytes on idle lanes");
    drain();
    if (f_starts[id] != 1) error($sformatf("frame %0d read %0d times for its 4 lanes", id, f_starts[id]));

    // A lane still bound to another frame does not keep the head off its slot, but the
    // 64 cycles after the show do not count while it is bound, so the head neither
    // leaves nor is split however long the lane stays bound.
    set_room(MASK, 8);
    set_room(BOUND, 8, 1'b1);
    fabric_on = 1'b0;
    id = clean_frame(60, 1, {1'b0, MASK});
    send(id, PACE_WIRE, 14);
    wait_shown(1, 100, waited, shown);
    expect_joined(id, MASK, waited, shown, "60 bytes, lane 5 bound");
    for (int n = 1; n <= 300; n++) begin
      @(negedge clk);
      if (mc_shown(1) != MASK) begin
        error($sformatf("60 bytes, lane 5 bound: head on lanes %08b %0d cycles after the show, expected %08b", mc_shown(1), n, MASK));
        break;
      end
    end
    set_room(BOUND, 8);
    fabric_on = 1'b1;
    drain();
    if (f_starts[id] != 1) error($sformatf("frame %0d read %0d times for its 4 lanes", id, f_starts[id]));
    set_room(MASK, 0);
    end_case();
  endtask

  // A 1,518-byte head has a limit of 0 steps. With every lane of its mask at 3 steps, short
  // of work and over that limit, no lane is ready and the wait does not count, so the head
  // stays off the slots with no split until the lanes run dry, and is then read once. With
  // lane 0 idle beside the others the wait counts, and the head is shown to lane 0 alone
  // about MC_WAIT cycles later than one whose lanes are all idle.
  task automatic case_mc_room_short();
    localparam logic [7:0] MASK  = 8'b11100001;
    localparam logic [7:0] READY = 8'b00000001;
    localparam int         FEW   = 3;
    int         id;
    int         prompt;
    int         waited;
    logic [7:0] shown;
    begin_case("mc_room_short");
    mc_join = 1'b1;

    // reference on idle lanes
    id = clean_frame(1518, 0, {1'b0, MASK});
    send(id, PACE_WIRE, 14);
    wait_shown(0, 100, prompt, shown);
    expect_joined(id, MASK, prompt, shown, "1,518 bytes on idle lanes");
    drain();

    // every lane short of work, none ready
    set_room(MASK, FEW);
    id = clean_frame(1518, 0, {1'b0, MASK});
    send(id, PACE_WIRE, 14);
    expect_no_head(0, 1'b1, 600, "1,518 bytes, every lane at 3 steps");
    if (f_starts[id] != 0) error($sformatf("frame %0d started %0d times at 3 steps", id, f_starts[id]));
    set_room(MASK, 0);
    wait_shown(0, 100, waited, shown);
    expect_joined(id, MASK, waited, shown, "1,518 bytes, lanes run dry");
    drain();
    if (f_starts[id] != 1) error($sformatf("frame %0d read %0d times for its 4 lanes", id, f_starts[id]));

    // lane 0 ready beside lanes over the limit
    set_room(MASK & ~READY, FEW);
    id = clean_frame(1518, 0, {1'b0, MASK});
    send(id, PACE_WIRE, 14);
    wait_shown(0, 200, waited, shown);
    expect_joined(id, READY, waited, shown, "1,518 bytes, lane 0 idle and the others at 3 steps");
    if (waited >= 0 && prompt >= 0 && (waited - prompt < MC_WAIT - SETTLE - 2 || waited - prompt > MC_WAIT - SETTLE + 8))
      error($sformatf("frame %0d shown %0d cycles after its last word, %0d on idle lanes", id, waited, prompt));
    $display("    mc_room_short: lane 0 alone shown %0d cycles after the last word, %0d on idle lanes", waited, prompt);
    set_room(MASK, 0);
    drain();
    if (f_starts[id] != 4) error($sformatf("frame %0d read %0d times, expected once joined and 3 split copies", id, f_starts[id]));
    end_case();
  endtask

  // With no start and every lane far over the limit, the multicast queue takes its head
  // and 29 frames behind it and refuses the rest at the cap. The backlog keeps each head
  // off the slots, since a head shown and not started would be split after 64 cycles.
  task automatic case_mc_queue_cap();
    localparam int FRAMES = 40;
    localparam int KEPT   = 30;
    int          id;
    logic [31:0] free;
    begin_case("mc_queue_cap");
    fabric_on = 1'b0;
    set_room('1, FAR_STEPS);
    for (int i = 0; i < FRAMES; i++) begin
      logic [8:0] mask;
      mask = (i % 2 == 0) ? 9'b000001110 : 9'b011110000;
      if (i < KEPT) id = clean_frame(60, 0, mask);
      else begin
        id = new_frame(60, 0, mask);
        expect_dropped(id);
        expect_count(C_CAP, 1, 1);
      end
      send(id, PACE_WIRE, 14);
      gap();
    end
    repeat (50) @(negedge clk);
    reg_read(R_FREE, free);
    if (free != NCELLS - KEPT) error($sformatf("FREE_CELLS %0d with %0d frames queued, expected %0d", free, KEPT, NCELLS - KEPT));

    lane_room = '0;
    mc_join   = 1'b1;
    fabric_on = 1'b1;
    drain();
    end_case();
  endtask

  // A 100-byte frame (two cells) on the own queue of lane, which is not started, and then
  // a 60-byte multicast frame, both of class 2.
  task automatic head_behind_own(int lane, logic [7:0] mask, output int id);
    int own;
    sf_enable[queue_of(lane, 2)] = 1'b0;
    own = clean_frame(100, 2, 9'(1 << lane));
    send(own, PACE_WIRE, 14);
    gap();
    id = clean_frame(60, 2, {1'b0, mask});
    send(id, PACE_WIRE, 14);
  endtask

  // Lane 6 holds a 100-byte frame (two cells) of its own when a head of lanes 5 to 7 is
  // loaded. With no lane of the mask short of work the head keeps lane 6 and waits for
  // it. With lane 5 short of work lane 6 is left out, and the head is shown at once.
  task automatic case_mc_deep_lane();
    localparam logic [7:0] MASK = 8'b11100000;
    localparam int         DEEP = 6;
    int         id;
    int         waited;
    logic [7:0] shown;
    begin_case("mc_deep_lane");
    mc_join = 1'b1;

    // no lane short of work
    set_room(MASK, MID_STEPS);
    head_behind_own(DEEP, MASK, id);
    joined_after_own(id, 2, MASK, 200, "deep lane kept");

    // lane 5 short of work
    set_room(8'b00100000, SHORT_STEPS);
    head_behind_own(DEEP, MASK, id);
    wait_shown(2, 100, waited, shown);
    expect_joined(id, MASK & ~8'(1 << DEEP), waited, shown, "deep lane left out");
    if (waited >= MC_WAIT) error($sformatf("frame %0d shown %0d cycles after its last word, as if it waited for lane 6", id, waited));
    repeat (100) @(negedge clk);
    sf_enable = '1;
    drain();
    if (f_starts[id] != 2) error($sformatf("frame %0d read %0d times, expected 2", id, f_starts[id]));
    set_room(MASK, 0);
    end_case();
  endtask

  // Lane 3 is shown a head and left out of the joined start of lanes 1 and 2, once within
  // its join limit and once after its backlog rose one step over it between the show and
  // the start. Starts are held for a few cycles after the show, so that the new backlog
  // has reached the buffer before the start. Every lane is short of work, so the wait
  // counts. Declined, lane 3 is left out of the next head, which is shown once it has
  // settled. Not declined, it is kept and the next head waits for it while it holds its
  // split copy.
  task automatic case_mc_decline_limit();
    localparam logic [7:0] MASK = 8'b00001110;
    localparam int         LEFT = 3;
    int         first;
    int         second;
    int         waited;
    logic [7:0] shown;
    begin_case("mc_decline_limit");
    mc_join = 1'b1;
    for (int over = 0; over < 2; over++) begin
      set_room(MASK, SHORT_STEPS);
      sf_enable[queue_of(LEFT, 0)] = 1'b0;
      fabric_on = 1'b0;
      first = clean_frame(60, 0, {1'b0, MASK});
      send(first, PACE_WIRE, 14);
      wait_shown(0, 100, waited, shown);
      expect_joined(first, MASK, waited, shown, "first head");
      if (over) set_room(8'(1 << LEFT), LIMIT_60 + 1);
      repeat (4) @(negedge clk);
      fabric_on = 1'b1;
      repeat (100) @(negedge clk);
      if (f_starts[first] != 1) error($sformatf("frame %0d started %0d times, expected once for lanes 1 and 2", first, f_starts[first]));

      set_room(8'(1 << LEFT), SHORT_STEPS);
      second = clean_frame(60, 0, {1'b0, MASK});
      send(second, PACE_WIRE, 14);
      wait_shown(0, 200, waited, shown);
      expect_joined(second, MASK & ~8'(1 << LEFT), waited, shown, over ? "over the limit" : "within the limit");
      if (over && waited >= 0 && waited < MC_WAIT)
        error($sformatf("frame %0d shown %0d cycles after its last word, lane 3 declined over its limit", second, waited));
      if (!over && waited >= MC_WAIT)
        error($sformatf("frame %0d shown %0d cycles after its last word, lane 3 not declined within its limit", second, waited));
      sf_enable = '1;
      drain();
    end
    set_room(MASK, 0);
    end_case();
  endtask

  // MULTICAST HOLD FLAGS
  // The flags of sf_mc_wait are compared as [class][lane], and only the bits in
  // flag_care. The watch is enabled by the case around the spans it checks.
  bit              flag_watch = 1'b0;
  logic [2:0][7:0] flag_expect = '0;
  logic [2:0][7:0] flag_care = '1;
  int              flag_misses = 0;

  function automatic logic [2:0][7:0] flag_map();
    logic [2:0][7:0] map;
    for (int c = 0; c < 3; c++)
      for (int e = 0; e < 8; e++) map[c][e] = sf_mc_wait[e][c];
    return map;
  endfunction

  always @(negedge clk)
    if (flag_watch && ((flag_map() ^ flag_expect) & flag_care) != '0) begin
      if (flag_misses == 0)
        error($sformatf("sf_mc_wait by class %b_%b_%b, expected %b_%b_%b", flag_map()[2], flag_map()[1], flag_map()[0],
                        flag_expect[2], flag_expect[1], flag_expect[0]));
      flag_misses++;
    end

  task automatic watch_flags(logic [2:0][7:0] map, logic [2:0][7:0] care = '1);
    flag_expect = map;
    flag_care   = care;
    flag_watch  = 1'b1;
  endtask

  // Waits up to limit cycles for the flags to equal map, and gives the cycles waited (-1 for never).
  task automatic wait_flags(logic [2:0][7:0] map, int limit, string what, output int waited);
    waited = -1;
    for (int n = 1; n <= limit && waited < 0; n++) begin
      @(negedge clk);
      if (flag_map() == map) waited = n;
    end
    if (waited < 0)
      error($sformatf("%s: sf_mc_wait by class %b_%b_%b after %0d cycles, expected %b_%b_%b", what,
                      flag_map()[2], flag_map()[1], flag_map()[0], limit, map[2], map[1], map[0]));
  endtask

  // Waits with the watch on until frame id has been started, for at most limit cycles.
  task automatic watch_to_start(int id, int limit);
    for (int n = 0; n < limit && f_starts[id] == 0; n++) @(negedge clk);
    flag_watch = 1'b0;
    if (f_starts[id] == 0) error($sformatf("frame %0d not started within %0d cycles", id, limit));
  endtask

  // A 60-byte head of class 0 to lanes 1 to 3 with lane 2 one step over its limit flags
  // the three lanes in class 0 from its load. The flags stay set while the head waits and
  // while it is shown with starts held off, and fall after the start. A head that is
  // shown and never started keeps them until its time-out, whatever the room, and a
  // 1,000-byte head is flagged like a short one. Class 1 heads to lanes 4 to 6 flag those
  // lanes in class 1 and, while the class 1 queue holds frames, in class 0.
  task automatic case_mc_hold_flags();
    localparam logic [7:0] SHORT  = 8'b00001110;
    localparam logic [7:0] BEHIND = 8'b00000100;
    localparam logic [7:0] QUEUED = 8'b01110000;
    localparam int         FRAMES = 4;
    localparam int         SHOWN  = 64;      // cycles a head is shown without a start before its time-out
    int         id;
    int         ids [FRAMES];
    int         waited;
    int         cleared;
    logic [7:0] shown;
    begin_case("mc_hold_flags");
    mc_join     = 1'b1;
    flag_misses = 0;

    // one lane behind
    set_room(SHORT, MID_STEPS);
    set_room(BEHIND, LIMIT_60 + 1);
    id = clean_frame(60, 0, {1'b0, SHORT});
    send(id, PACE_WIRE, 14);
    wait_flags({8'h00, 8'h00, SHORT}, 40, "60 bytes, lane 2 over the limit", waited);
    watch_flags({8'h00, 8'h00, SHORT});
    repeat (300) @(negedge clk);
    if (f_starts[id] != 0) error($sformatf("frame %0d started %0d times with lane 2 over the limit", id, f_starts[id]));

    // shown with starts held off, then started
    fabric_on = 1'b0;
    set_room(BEHIND, LIMIT_60);
    wait_shown(0, 100, waited, shown);
    expect_joined(id, SHORT, waited, shown, "lane 2 within the limit");
    repeat (40) @(negedge clk);
    fabric_on = 1'b1;
    watch_to_start(id, 20);
    wait_flags('0, 8, "after the start", waited);
    watch_flags('0);
    drain();
    flag_watch = 1'b0;
    if (f_starts[id] != 1) error($sformatf("frame %0d read %0d times for lanes 1 to 3", id, f_starts[id]));

    // shown to lanes within the limit and never started
    fabric_on = 1'b0;
    id = clean_frame(60, 0, {1'b0, SHORT});
    send(id, PACE_WIRE, 14);
    wait_flags({8'h00, 8'h00, SHORT}, 40, "60 bytes, every lane within the limit", waited);
    watch_flags({8'h00, 8'h00, SHORT});
    wait_shown(0, 100, waited, shown);
    expect_joined(id, SHORT, waited, shown, "every lane within the limit");
    repeat (SHOWN - 4) @(negedge clk);
    flag_watch = 1'b0;
    wait_flags('0, 12, "time-out", cleared);
    if (cleared >= 0) $display("    mc_hold_flags: flags clear %0d cycles after the head was shown", SHOWN - 4 + cleared);
    watch_flags('0);
    fabric_on = 1'b1;
    drain();
    flag_watch = 1'b0;
    if (f_starts[id] != 3) error($sformatf("frame %0d read %0d times after its time-out, expected 3", id, f_starts[id]));

    // long head with lane 2 over its limit
    set_room(SHORT, LIMIT_1000);
    set_room(BEHIND, LIMIT_1000 + 1);
    id = clean_frame(1000, 0, {1'b0, SHORT});
    send(id, PACE_WIRE, 14);
    wait_flags({8'h00, 8'h00, SHORT}, 40, "1,000 bytes, lane 2 over the limit", waited);
    watch_flags({8'h00, 8'h00, SHORT});
    repeat (300) @(negedge clk);
    if (f_starts[id] != 0) error($sformatf("frame %0d of 1,000 bytes started %0d times over the limit", id, f_starts[id]));
    set_room(BEHIND, LIMIT_1000);
    watch_to_start(id, 100);
    wait_flags('0, 8, "1,000 bytes after the start", waited);
    watch_flags('0);
    drain();
    flag_watch = 1'b0;
    if (f_starts[id] != 1) error($sformatf("1,000 bytes: frame %0d read %0d times", id, f_starts[id]));
    set_room(SHORT, 0);

    // class 1 queue held over the limit
    set_room(QUEUED, FAR_STEPS);
    ids[0] = clean_frame(60, 1, {1'b0, QUEUED});
    send(ids[0], PACE_WIRE, 14);
    wait_flags({8'h00, QUEUED, QUEUED}, 40, "class 1 head, lanes over the limit", waited);
    watch_flags({8'h00, QUEUED, QUEUED});
    for (int k = 1; k < FRAMES; k++) begin
      gap();
      ids[k] = clean_frame(60, 1, {1'b0, QUEUED});
      send(ids[k], PACE_WIRE, 14);
    end
    repeat (100) @(negedge clk);

    // The queue drains within the limit. The class 1 flags fall between a start and the
    // next load, so only class 0 is watched until the last start.
    set_room(QUEUED, MID_STEPS);
    watch_flags({8'h00, 8'h00, QUEUED}, {8'hFF, 8'h00, 8'hFF});
    watch_to_start(ids[FRAMES - 1], 2000);
    wait_flags('0, 8, "class 1 queue empty", waited);
    watch_flags('0);
    drain();
    flag_watch = 1'b0;
    for (int k = 0; k < FRAMES; k++)
      if (f_starts[ids[k]] != 1) error($sformatf("frame %0d read %0d times for lanes 4 to 6", ids[k], f_starts[ids[k]]));
    if (flag_misses > 0) $display("    mc_hold_flags: %0d cycles with flags other than expected", flag_misses);
    set_room(QUEUED, 0);
    end_case();
  endtask

  // 802.1CB
  localparam logic [1:0] CB_PASS = 2'd0, CB_DROP = 2'd1, CB_HOLD = 2'd2;

  task automatic cb_result(logic [1:0] code);
    @(negedge clk);
    cb_res_valid <= 1'b1;
    cb_res_code  <= code;
    @(negedge clk);
    cb_res_valid <= 1'b0;
  endtask

  task automatic cb_release(bit forward);
    @(negedge clk);
    cb_rel_valid   <= 1'b1;
    cb_rel_forward <= forward;
    @(negedge clk);
    cb_rel_valid <= 1'b0;
  endtask

  // A frame with a lookup gets its result some cycles after its classification, a hold
  // its release later, and a scheduled frame twice in a row takes the same ring entry
  // pattern so that entries are bound again after a discard.
  task automatic cb_frame(int tclass, logic [1:0] code, bit forward, bit keep, int result_at);
    int         id;
    logic [8:0] mask;
    mask = tclass == CLASS_SCHED ? 9'b000000110 : 9'b000000100;
    id   = keep ? clean_frame(200, tclass, mask) : new_frame(200, tclass, mask);
    f_cls[id].cb_lookup = 1'b1;
    if (!keep) expect_dropped(id);
    if (!keep && tclass == CLASS_SCHED) expect_count(C_QUEUED, 1, 1);
    fork
      send(id, PACE_WIRE, 14);
      begin
        repeat (result_at) @(negedge clk);
        cb_result(code);
        if (code == CB_HOLD) begin
          repeat (30) @(negedge clk);
          cb_release(forward);
        end
      end
    join
    gap();
  endtask

  task automatic case_cb_results();
    int ct_before;
    int reads_before;
    begin_case("cb_results");
    discard_reads = 1'b1;
    ct_before    = ct_pushes;
    reads_before = sf_reads;
    for (int lap = 0; lap < 2; lap++) begin
      cb_frame(CLASS_SCHED, CB_PASS, 1'b0, 1'b1, 40);
      cb_frame(CLASS_SCHED, CB_DROP, 1'b0, 1'b0, 40);
      cb_frame(CLASS_SCHED, CB_HOLD, 1'b1, 1'b1, 40);
      cb_frame(CLASS_SCHED, CB_HOLD, 1'b0, 1'b0, 40);
      cb_frame(CLASS_SCHED, CB_DROP, 1'b0, 1'b0, 200);
      cb_frame(CLASS_SCHED, CB_PASS, 1'b0, 1'b1, 200);
    end
    cb_frame(0, CB_PASS, 1'b0, 1'b1, 40);
    cb_frame(0, CB_DROP, 1'b0, 1'b0, 40);
    cb_frame(0, CB_HOLD, 1'b1, 1'b1, 40);
    cb_frame(0, CB_PASS, 1'b0, 1'b0, 200);
    drain();
    if (ct_pushes - ct_before != 6) error($sformatf("%0d scheduled frames read, expected 6", ct_pushes - ct_before));
    if (sf_reads - reads_before != 2) error($sformatf("%0d stored frames read, expected 2", sf_reads - reads_before));
    end_case();
  endtask

  // MAIN
  initial begin
    int planned;
    int timeout;
    planned = 26;
    $display("PLAN %0d", planned);
    next_id = 0;
    cycle   = 0;
    reset_models();
    repeat (8) @(negedge clk);
    arst     <= 1'b0;
    rst_core <= 1'b0;
    repeat (4) @(negedge clk);

    case_reset_values();
    case_sf_lengths();
    case_sf_queued_at_eof();
    case_sf_bad_status();
    case_ct_bad_status();
    case_ct_cut_through();
    case_sf_multicast();
    case_queue_cap();
    case_sched_reserve();
    case_read_slots();
    case_ecc_inject();
    case_clock_loss();
    case_core_reset();
    case_mixed_traffic();
    case_core_reset_first_cycle();
    case_mc_rejoin();
    case_mc_loaded_lane();
    case_cb_results();
    case_mc_room_none();
    case_mc_room_wait();
    case_mc_room_size();
    case_mc_room_short();
    case_mc_queue_cap();
    case_mc_deep_lane();
    case_mc_decline_limit();
    case_mc_hold_flags();
    $display("largest lane FIFO fill %0d of %0d words", max_fifo, LANE_FIFO);
    $display("DONE");
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 3_000_000);
    $display("FAIL time-out of the testbench");
    $finish;
  end

endmodule
