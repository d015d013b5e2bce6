// Store-and-forward arbiter of one egress lane, testing one head per cycle against the guard band.
module fabric_arbiter
  import tsn_pkg::*;
#(
  parameter bit GUARD = 1'b1                  // 0 on the host lane, which has no gate
) (
  input  logic                         clk,
  input  logic                         rst,

  input  ticks_t                       now_b,        // projected wire start without queueing
  input  logic   [2:0]                 open_a,
  input  ticks_t [2:0]                 close_a,
  input  logic   [8:0][2:0]            head_valid,   // [ingress][class]
  input  logic   [8:0][2:0][LEN_W-1:0] head_len,
  input  logic   [8:0]                 reader_was_free, // a store-and-forward reader free, one cycle old

  input  logic                         end_valid,    // a scheduled frame left the crossbar
  input  ticks_t                       end_ticks,    // its end on the wire
  input  logic                         settled,      // pipeline holds no stale result
  input  logic                         rescan,       // retest refused heads
  input  logic                         grant,        // the proposal of the cycle before was started
  input  logic   [8:0]                 grant_ingress,
  input  logic   [1:0]                 grant_class,

  output logic                         prop_valid,
  output logic   [8:0]                 prop_ingress, // one-hot
  output logic   [1:0]                 prop_class,
  output logic                         refused       // a head refused for the first time
);

  localparam int MIN_DATA = MIN_FRAME - 4;

  // Horizon room when the lane is idle: core time + 3200 - 24 against a
  // start of core time + G2W_TICKS + the 12-tick lag, both with the guard
  // tail added.
  localparam int HORIZON_ROOM = 3200 - (4 + WIRE_OVERHEAD) - G2W_TICKS - 12;

  function automatic logic [8:0] lowest_one(logic [8:0] x);
    logic [8:0] y;
    logic       seen;
    seen = 1'b0;
    for (int k = 0; k < 9; k++) begin
      y[k] = x[k] && !seen;
      seen = seen || x[k];
    end
    return y;
  endfunction

  // PICK
  // Heads are tested in priority order, a new one every cycle, skipping
  // those still in the test pipeline and those refused since the sweep
  // began. The first head that passes is found, and from then on only it
  // and the heads of higher classes are tested, so that its proposal
  // carries fresh time and a higher class that passes takes its place.
  // The sweep starts again when the lane is granted, when the found head
  // fails, when no head is left, and every 32 cycles.
  //
  // A grant or a rescan drops the picks and tests in flight. After a grant
  // they were made against the old committed end and round-robin pointer,
  // and after a rescan they would find the old head again ahead of the
  // higher ones.
  logic [8:0][2:0] skip, candidate, in_flight;
  logic [8:0][2:0] found_pick;
  logic            found, promote, hit_t2, flush;
  logic [1:0]      found_class;
  logic [2:0]      class_any;
  logic [1:0]      pick_class;
  logic [8:0]      upper, pick, pick_ingress;
  logic [2:0][8:0] rr_mask;                   // ingress ports after the last grant
  logic [8:0][2:0] pick_t1, pick_t2;          // one-hot [ingress][class]
  logic [1:0]      class_t1, class_t2;
  logic            any_t1;

  assign flush = grant || rescan;

  always_comb begin
    for (int i = 0; i < 9; i++)
      for (int c = 0; c < 3; c++)
        candidate[i][c] = head_valid[i][c] && open_a[c] && reader_was_free[i] && !skip[i][c] &&
                          ((found && found_pick[i][c]) || (!in_flight[i][c] && (!found || 2'(c) > found_class)));

    for (int c = 0; c < 3; c++) begin
      class_any[c] = 1'b0;
      for (int i = 0; i < 9; i++) class_any[c] |= candidate[i][c];
    end

    pick_class = 2'd0;
    for (int c = 0; c < 3; c++)
      if (class_any[c]) pick_class = 2'(c);

    for (int i = 0; i < 9; i++) pick_ingress[i] = candidate[i][pick_class];
    upper = pick_ingress & rr_mask[pick_class];
    pick  = upper != '0 ? lowest_one(upper) : lowest_one(pick_ingress);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pick_t1  <= '0;
      class_t1 <= '0;
      any_t1   <= 1'b0;
      rr_mask  <= '1;
    end else begin
      for (int i = 0; i < 9; i++)
        for (int c = 0; c < 3; c++)
          pick_t1[i][c] <= pick[i] && pick_class == 2'(c) && class_any[c] && !flush;
      class_t1 <= pick_class;
      any_t1   <= |class_any;
      if (grant)
        for (int i = 0; i < 9; i++)
          rr_mask[grant_class][i] <= (grant_ingress & ((9'd1 << i) - 9'd1)) != '0;
    end

  // HEAD SELECT
  logic             valid_t1;
  logic [LEN_W-1:0] len_t1;

  always_comb begin
    valid_t1 = 1'b0;
    len_t1   = '0;
    for (int i = 0; i < 9; i++)
      for (int c = 0; c < 3; c++) begin
        valid_t1 |= pick_t1[i][c] && head_valid[i][c];
        len_t1   |= pick_t1[i][c] ? head_len[i][c] : '0;
      end
  end

  // GUARD BAND
  // Every time here carries the guard tail already added, so the test is
  // max(n, 60) <= close - start and max(n, 60) <= horizon - start.
  logic pass_t2, fail_t2;

  if (GUARD) begin : g_guard
    ticks_t           committed_end, backlog, start_next;
    ticks_t           prop_end, prop_end_d;
    logic             primed;
    ticks_t           start_t1, start_t2;
    logic [11:0]      queued_t1;              // committed end past the idle start, saturated
    ticks_t           room_t1;
    logic             room_neg_t2, room_big_t2;
    logic [LEN_W-1:0] room_t2, len60_t2;
    logic [12:0]      horizon_t2;
    logic             valid_t2, open_t2;
    logic [LEN_W-1:0] len60_t1;
    logic             fit_close, fit_horizon;

    assign backlog    = committed_end - now_b;
    assign start_next = backlog[31] ? now_b : committed_end;

    // Committed end, kept up with the projected start so that a lane idle
    // for 2^31 ticks cannot look booked far into the future. After reset it
    // is loaded from core time, because a cleared value can look later than
    // a core time just below the wrap.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        committed_end <= '0;
        primed        <= 1'b0;
      end else begin
        primed <= 1'b1;
        if (!primed)
          committed_end <= now_b;
        else if (grant)
          committed_end <= prop_end_d;
        else if (end_valid && ticks_before(committed_end, end_ticks))
          committed_end <= end_ticks;
        else
          committed_end <= start_next;
      end

    assign room_t1  = close_a[class_t1] - start_t1;
    assign len60_t1 = len_t1 < LEN_W'(MIN_DATA) ? LEN_W'(MIN_DATA) : len_t1;

    always_ff @(posedge clk) begin
      start_t1  <= start_next;
      queued_t1 <= backlog[31] ? '0 : (|backlog[30:12] ? '1 : backlog[11:0]);

      start_t2    <= start_t1;
      room_neg_t2 <= room_t1[31];
      room_big_t2 <= |room_t1[30:LEN_W];
      room_t2     <= room_t1[LEN_W-1:0];
      horizon_t2  <= 13'(HORIZON_ROOM) - {1'b0, queued_t1};
      len60_t2    <= len60_t1;
      valid_t2    <= valid_t1 && !flush;
      open_t2     <= open_a[class_t1];
    end

    assign fit_close   = !room_neg_t2 && (room_big_t2 || len60_t2 <= room_t2);
    assign fit_horizon = !horizon_t2[12] && 12'(len60_t2) <= horizon_t2[11:0];
    assign pass_t2     = valid_t2 && open_t2 && fit_close && fit_horizon;
    assign fail_t2     = valid_t2 && open_t2 && !(fit_close && fit_horizon);

    // end of the proposed frame, booked at its grant
    always_ff @(posedge clk) begin
      prop_end   <= start_t2 + ticks_t'(len60_t2) + ticks_t'(4 + WIRE_OVERHEAD);
      prop_end_d <= prop_end;
    end
  end else begin : g_open
    logic valid_t2;

    always_ff @(posedge clk or posedge rst)
      if (rst) valid_t2 <= 1'b0;
      else     valid_t2 <= valid_t1 && !flush;

    assign pass_t2 = valid_t2;
    assign fail_t2 = 1'b0;

    logic unused;
    assign unused = ^{now_b, open_a, close_a, len_t1, end_valid, end_ticks};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pick_t2  <= '0;
      class_t2 <= '0;
    end else begin
      pick_t2  <= flush ? '0 : pick_t1;
      class_t2 <= class_t1;
    end

  // PROPOSAL
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      prop_valid   <= 1'b0;
      prop_ingress <= '0;
      prop_class   <= '0;
    end else begin
      prop_valid <= promote || (pass_t2 && hit_t2);
      for (int i = 0; i < 9; i++) prop_ingress[i] <= |pick_t2[i];
      prop_class <= class_t2;
    end

  // REFUSALS
  // A refused head is skipped by the pick and counted once, the first time.
  // The result waits one cycle, so that a test which ran while the lane was
  // being granted is dropped with the settle that follows the grant. Both
  // are also held off while the lane settles, because the queue just
  // started may still show its old head against the new committed end.
  logic [8:0][2:0] counted, pick_t3;
  logic            fail_t3, refuse, clear;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fail_t3 <= 1'b0;
      pick_t3 <= '0;
    end else begin
      fail_t3 <= fail_t2 && !flush;
      pick_t3 <= flush ? '0 : pick_t2;
    end

  assign refuse    = fail_t3 && settled && !grant;
  assign clear     = rescan || grant || !any_t1;
  assign in_flight = pick_t1 | pick_t2 | pick_t3;
  assign hit_t2    = (pick_t2 & found_pick) != '0;
  assign promote   = pass_t2 && (!found || class_t2 > found_class);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      found       <= 1'b0;
      found_pick  <= '0;
      found_class <= '0;
    end else if (clear || (found && hit_t2 && fail_t2))
      found <= 1'b0;
    else if (promote) begin
      found       <= 1'b1;
      found_pick  <= pick_t2;
      found_class <= class_t2;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      skip    <= '0;
      counted <= '0;
      refused <= 1'b0;
    end else begin
      refused <= refuse && (pick_t3 & counted) == '0;
      for (int i = 0; i < 9; i++)
        for (int c = 0; c < 3; c++) begin
          if (clear || !head_valid[i][c])
            skip[i][c] <= 1'b0;
          else if (refuse && pick_t3[i][c])
            skip[i][c] <= 1'b1;

          if (!head_valid[i][c] || (grant && grant_ingress[i] && grant_class == 2'(c)))
            counted[i][c] <= 1'b0;
          else if (refuse && pick_t3[i][c])
            counted[i][c] <= 1'b1;
        end
    end

endmodule
