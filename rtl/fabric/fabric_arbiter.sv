// Store-and-forward arbiter of one egress lane, testing one head per cycle against the guard band.
module fabric_arbiter
  import tsn_pkg::*;
#(
  parameter bit GUARD = 1'b1,                 // 0 on the host lane, which has no gate
  parameter bit TAG   = 1'b0,                 // the lane inserts an R-tag into frames of role 1
  parameter int Q_W   = 18                    // backlog width
) (
  input  logic                         clk,
  input  logic                         rst,

  input  ticks_t                       close_base,   // idle start plus the guard tail, as the backlog
  input  logic   [5:0]                 step,         // ticks the backlog loses at the next edge
  input  logic   [5:0]                 book_shift,   // ticks from the granted test to the booking, less the frame tail
  input  logic   [2:0]                 open_a,
  input  ticks_t [2:0]                 close_a,
  input  logic   [8:0][2:0]            head_valid,   // [ingress][class]
  input  logic   [8:0][2:0]            hold,         // no candidate of this port and class, for a waiting multicast head
  input  logic   [8:0][2:0]            head_mc,      // the head is a multicast head
  input  logic   [8:0][2:0]            head_replicate, // the head is of role 1
`ifndef SYNTHESIS
  input  logic   [8:0][2:0][LEN_W-1:0] head_len,     // for the length check only
`endif
  output logic   [8:0][2:0]            pick_head,    // pick_t1, to the buffers
  input  logic   [8:0][LEN_W-1:0]      pick_len,     // max(n, 60) from the buffers, 0 where not picked
  input  logic   [8:0]                 reader_free,  // a store-and-forward reader free

  output logic   [Q_W-1:0]             lane_backlog, // q, to the scheduled-end compare
  input  logic                         later,        // a scheduled end lies after q
  input  logic   [Q_W-1:0]             sched_next,   // backlog of that end one cycle later
  input  logic                         settled,      // pipeline holds no stale result
  input  logic                         rescan,       // retest refused heads
  input  logic                         grant,        // the proposal of the cycle before was started
  input  logic   [8:0]                 grant_ingress,
  input  logic   [1:0]                 grant_class,

  output logic                         prop_valid,
  output logic   [8:0]                 prop_ingress, // one-hot
  output logic   [1:0]                 prop_class,
  output logic   [3:0]                 prop_index,   // prop_ingress as a number
  output logic                         prop_mc,      // a multicast head
  output logic                         prop_join,    // a multicast head within the join limit
  output logic                         refused       // a head refused for the first time
);

  localparam int MIN_DATA = MIN_FRAME - 4;

  // The backlog q is the committed end of the lane less the idle start, core
  // time + G2W_TICKS + 12, in ticks. It goes below zero to follow a small
  // backward step of core time, and stops once below -32.
  localparam logic signed [Q_W-1:0] Q_IDLE = Q_W'(-64);
  localparam int HORIZON_ROOM = 3200 - (4 + WIRE_OVERHEAD) - G2W_TICKS - 12;
  localparam int TAG_BYTES    = 6;
  localparam int JOIN_TICKS   = 1536;             // the transmit FIFO takes the whole copy

  // Short compares and max(n, 60) are written as plain logic, because the
  // mapper would give each its own carry chain. The buffers apply max(n, 60)
  // to the lengths they return, so here it serves the length check only.
  function automatic logic [LEN_W-1:0] wire_bytes(logic [LEN_W-1:0] n);
    logic short;
    short = n[LEN_W-1:6] == '0 && n[5:2] != 4'b1111;
    return short ? LEN_W'(MIN_DATA) : n;
  endfunction

  // PICK
  // The pick takes the highest class with a candidate, and within it the
  // first ingress port after the last grant of that class. A head stays
  // picked until it is granted or refused and is tested in every cycle but
  // its first in T2, so the proposal of a passing head always carries core
  // time of a fixed age. A refused head is skipped until the sweep starts
  // again: at a grant, when no candidate is left, and every 64 cycles.
  logic [8:0][2:0] skip, candidate;
  logic [2:0]      class_any, class_pick;     // class_pick: one-hot, the highest class with a candidate
  logic [8:0]      row, pick, ahead;          // candidates of the picked class, the pick, those after the last grant
  logic [2:0][8:0] rr_mask;                   // ingress ports after the last grant
  logic [8:0][2:0] pick_t1, pick_t2, pick_t3; // one-hot [ingress][class]
  logic [1:0]      class_t1, class_t2;
  logic [8:0]      ingress_t1, ingress_t2;    // pick_t1 and pick_t2 by ingress port alone
  logic            any_t1, valid_t2;          // a head is in T1, in T2 with its length and not dropped by a grant
  logic            flush_t1;                  // the pick in T1 was made in a grant cycle
  logic [1:0]      steady;                    // pick_t1 equalled pick_t2 one and two cycles ago
  logic            same_t1;                   // pick_t1 equals pick_t2
  logic            mc_t2;                     // the head in T2 is a multicast head
  logic            join_t2;

  // GRANT COPY
  // The round-robin pointer, the refusal counts and the backlog take the
  // grant a cycle late from this copy, to keep the grant's fan-out short.
  // The lane's 6-cycle settle hold keeps every test and refusal behind it.
  logic       started;
  logic [8:0] started_ingress;
  logic [1:0] started_class;

  always_ff @(posedge clk or posedge rst)
    if (rst) started <= 1'b0;
    else     started <= grant;

  always_ff @(posedge clk) begin
    started_ingress <= grant_ingress;
    started_class   <= grant_class;
  end

  // Each arbiter keeps its own copy of the reader flags, one cycle old. A
  // shared copy drove 243 pick inputs spread over the die, and keep stops
  // the copies being merged again.
  logic [8:0] reader_was_free;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) reader_was_free <= '0;
    else     reader_was_free <= reader_free;

  // The class is chosen first, and one round-robin pick is made over its
  // row with its pointer. A port after the last grant is picked if no
  // candidate lies between, and a port up to it only if no candidate lies
  // after the grant or below the port.
  always_comb begin
    for (int i = 0; i < 9; i++)
      for (int c = 0; c < 3; c++)
        candidate[i][c] = head_valid[i][c] && reader_was_free[i] && !skip[i][c] && !hold[i][c];

    for (int c = 0; c < 3; c++) begin
      logic [8:0] column;
      for (int i = 0; i < 9; i++) column[i] = candidate[i][c];
      class_any[c] = open_a[c] && |column;
    end

    class_pick = {class_any[2], class_any[1] && !class_any[2], class_any[0] && !class_any[1] && !class_any[2]};

    for (int i = 0; i < 9; i++) begin
      row[i]   = |(candidate[i] & class_pick);
      ahead[i] = (class_pick[2] && rr_mask[2][i]) || (class_pick[1] && rr_mask[1][i]) || (class_pick[0] && rr_mask[0][i]);
    end

    for (int i = 0; i < 9; i++) begin
      logic [8:0] below, upper;
      below   = (9'd1 << i) - 9'd1;
      upper   = row & ahead;
      pick[i] = ahead[i] ? upper[i] && !(|(upper & below))
                         : row[i] && !(|(row & below)) && !(|upper);
    end
  end

  // A pick is zero, with class 0, exactly when no class has a candidate,
  // so the port and class of two picks are equal when the picks are.
  assign same_t1 = ingress_t1 == ingress_t2 && class_t1 == class_t2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pick_t1  <= '0;
      pick_t2  <= '0;
      pick_t3  <= '0;
      mc_t2    <= 1'b0;
      class_t1 <= '0;
      class_t2 <= '0;
      ingress_t1 <= '0;
      ingress_t2 <= '0;
      any_t1   <= 1'b0;
      valid_t2 <= 1'b0;
      flush_t1 <= 1'b0;
      steady   <= '0;
      rr_mask  <= '1;
    end else begin
      for (int i = 0; i < 9; i++)
        for (int c = 0; c < 3; c++)
          pick_t1[i][c] <= pick[i] && class_pick[c];
      any_t1   <= class_any != '0;
      flush_t1 <= grant;
      valid_t2 <= any_t1 && !grant && !flush_t1 && same_t1 && &steady;
      steady   <= {steady[0], same_t1};
      pick_t2  <= pick_t1;
      pick_t3  <= pick_t2;
      class_t1 <= class_any[2] ? 2'd2 : class_any[1] ? 2'd1 : 2'd0;
      class_t2 <= class_t1;
      ingress_t1 <= pick;
      ingress_t2 <= ingress_t1;
      mc_t2    <= (pick_t1 & head_mc) != '0;
      if (started)
        for (int i = 0; i < 9; i++)
          rr_mask[started_class][i] <= (started_ingress & ((9'd1 << i) - 9'd1)) != '0;
    end

  // GUARD BAND
  // With m = max(q, 0) the tests are m + max(n, 60) + 6r <= close - close_base
  // and m + max(n, 60) <= 3092, the second one conservative by the 12-tick lag.
  logic pass_t2, fail_t2;

  if (GUARD) begin : g_guard
    logic signed [Q_W-1:0] q;
    logic [11:0]           backlog;           // m, valid while not far
    logic                  far;               // m of 4096 or more, past the horizon
    logic [LEN_W-1:0]      len_returned, len60_t2;
    logic [12:0]           backlog_t2;        // m + 6r
    logic                  tag_t1, tag_t2;
    ticks_t                room_t1;
    logic [12:0]           need_t2, need_p, need_g, need_b, room_t2;
    logic [30:13]          room_high_t2;
    logic                  far_t2, open_t2, room_neg_t2;
    logic                  fit_close, fit_horizon;

    // HEAD LENGTH
    // The buffers register the pick as it enters, select max(n, 60) of its
    // head and register that, and the fabric registers it again as it
    // enters, so len60_t2 holds the length of pick_t5's head. A test is
    // valid only while pick_t2 to pick_t5 are equal, which valid_t2 takes
    // from T1 and the two steady flags. Each bit is one OR over the nine
    // ingress ports.
    assign pick_head = pick_t1;

    always_comb
      for (int b = 0; b < LEN_W; b++) begin
        logic [8:0] term;
        for (int i = 0; i < 9; i++) term[i] = pick_len[i][b];
        len_returned[b] = |term;
      end

    assign backlog = q[Q_W-1] ? '0 : q[11:0];
    assign far     = !q[Q_W-1] && |q[Q_W-2:12];
    assign room_t1 = close_a[class_t1] - close_base;

    // R-TAG
    // The role flags take one register more than the valid flags, so the
    // flag read with pick_t1 is that of the head its pick was made from.
    // The 6 bytes are added to m in T1, so that the close test, the join
    // limit and the booking all count them. The horizon takes them back,
    // because the rule leaves them out there.
    if (TAG) begin : g_tag
      logic [8:0][2:0] replicate_d;

      always_ff @(posedge clk) replicate_d <= head_replicate;

      assign tag_t1 = (pick_t1 & replicate_d) != '0;
    end else begin : g_untagged
      logic unused_replicate;

      assign unused_replicate = ^head_replicate;
      assign tag_t1           = 1'b0;
    end

    // The sum m + 6r + max(n, 60) is formed in T2, whose compares are short,
    // to keep the adder out of the select path.
    always_ff @(posedge clk) begin
      len60_t2     <= len_returned;
      backlog_t2   <= 13'(backlog) + (tag_t1 ? 13'(TAG_BYTES) : 13'd0);
      tag_t2       <= tag_t1;
      far_t2       <= far;
      room_neg_t2  <= room_t1[31];
      room_high_t2 <= room_t1[30:13];
      room_t2      <= room_t1[12:0];
      open_t2      <= open_a[class_t1];
      need_p       <= need_t2;
      need_g       <= need_p;
      need_b       <= need_g;
    end

    // The close test is a subtraction, so that it is a carry chain behind
    // the adder's chain, and only its borrow is used. The horizon and join
    // limits are constants and cost fewer cells as gates.
    logic [13:0] close_left;
    logic        unused;

    assign unused = ^close_left[12:0];

    assign need_t2    = 13'(backlog_t2) + 13'(len60_t2);
    assign close_left = {1'b0, room_t2} - {1'b0, need_t2};
    assign join_t2    = !far_t2 && at_most(need_t2, 13'(JOIN_TICKS));

    // A room of 8,192 or more takes any frame. Its flag is formed in T2 to
    // keep it out of the subtraction's path.
    assign fit_close   = !room_neg_t2 && (room_high_t2 != '0 || !close_left[13]);
    assign fit_horizon = !far_t2 && (tag_t2 ? at_most(need_t2, 13'(HORIZON_ROOM + TAG_BYTES))
                                            : at_most(need_t2, 13'(HORIZON_ROOM)));
    assign pass_t2     = valid_t2 && open_t2 && fit_close && fit_horizon;
    assign fail_t2     = valid_t2 && open_t2 && !(fit_close && fit_horizon);

`ifndef SYNTHESIS
    // LENGTH CHECK
    // The reference is selected in the cycle of the pick from the head
    // lengths registered with the valid flags, because a buffer may replace
    // a started head without an invalid cycle. It is compared when the same
    // head is tested, with pick_t2 then equal to pick_t5.
    logic [LEN_W-1:0] check_len, check_len_t1, check_len_t2;

    always_comb begin
      check_len = '0;
      for (int i = 0; i < 9; i++)
        for (int c = 0; c < 3; c++)
          if (pick[i] && class_pick[c]) check_len |= head_len[i][c];
    end

    always_ff @(posedge clk) begin
      check_len_t1 <= check_len;
      check_len_t2 <= check_len_t1;
    end

    always_ff @(posedge clk)
      if (pass_t2 || fail_t2)
        assert (len60_t2 == wire_bytes(check_len_t2))
          else $error("fabric_arbiter: head tested with length %0d, its own gives %0d",
                      len60_t2, wire_bytes(check_len_t2));
`endif

    // BACKLOG
    // A grant books the tested frame one cycle later, from the grant copy,
    // moved by the ticks since its test. The backlog stops below -32 while
    // core time advances, so that an idle lane never wraps. The fabric
    // compares a scheduled end with q and registers the result, and the end
    // is taken one cycle later.
    assign lane_backlog = q;

    logic signed [Q_W-1:0] q_in;
    logic [5:0]            q_shift;

    assign q_in    = started ? Q_W'(need_b) : later ? $signed(sched_next) : q;
    assign q_shift = started ? book_shift : step;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        q <= Q_IDLE;
      else if (started || later || !q[Q_W-1] || &q[Q_W-2:5] || step[5])
        q <= q_in - Q_W'($signed(q_shift));
  end else begin : g_open
    assign pass_t2   = valid_t2;
    assign fail_t2   = 1'b0;
    assign pick_head = '0;
    assign join_t2   = 1'b0;                  // the host never joins
    assign lane_backlog = '0;

    logic unused;
    assign unused = ^{close_base, step, book_shift, close_a, pick_len, later, sched_next, head_replicate};
`ifndef SYNTHESIS
    logic unused_check;
    assign unused_check = ^head_len;
`endif
  end

  // PROPOSAL
  logic [3:0] index_t2;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [8:0] term;
      for (int i = 0; i < 9; i++) term[i] = ingress_t2[i] && (i & (1 << b)) != 0;
      index_t2[b] = |term;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      prop_valid   <= 1'b0;
      prop_ingress <= '0;
      prop_class   <= '0;
      prop_index   <= '0;
      prop_mc      <= 1'b0;
      prop_join    <= 1'b0;
    end else begin
      prop_valid   <= pass_t2 && !grant;
      prop_ingress <= ingress_t2;
      prop_class   <= class_t2;
      prop_index   <= index_t2;
      prop_mc      <= mc_t2;
      prop_join    <= mc_t2 && join_t2;
    end

  // REFUSALS
  // A refused head is skipped by the pick and counted once, the first time.
  // The result waits one cycle and is dropped if that cycle holds a grant,
  // because the head may fail a test one cycle younger than the one that
  // won. It is also dropped while the lane settles, because the queue just
  // started may still show its old head against the new backlog.
  logic [8:0][2:0] counted, pick_t4, pick_t5, started_head;
  logic            fail_t3, refuse, clear;

  always_ff @(posedge clk or posedge rst)
    if (rst) fail_t3 <= 1'b0;
    else     fail_t3 <= fail_t2 && !grant;

  // The granted head is the one picked three cycles before the grant. Its
  // count is cleared from the grant copy, two cycles after the grant and
  // inside the settle hold, which drops every refusal before it.
  always_ff @(posedge clk) begin
    pick_t4      <= pick_t3;
    pick_t5      <= pick_t4;
    started_head <= started ? pick_t5 : '0;
  end

  assign refuse = fail_t3 && settled && !grant;
  assign clear  = rescan || grant || class_any == '0;

  // The skip flags are cleared at every sweep restart and the counts when
  // their head is started. A head leaves its queue only through a start on
  // this lane, so neither needs the head valid. The restart acts on the skip
  // flags one cycle late, to keep the pick out of their clear path. A
  // refusal lost to that cycle is found again.
  logic clear_r;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      refused <= 1'b0;
      clear_r <= 1'b0;
      skip    <= '0;
      counted <= '0;
    end else begin
      refused <= refuse && (pick_t3 & counted) == '0;
      clear_r <= clear;
      skip    <= clear_r ? '0 : skip | (refuse ? pick_t3 : '0);
      counted <= (counted | (refuse ? pick_t3 : '0)) & ~started_head;
    end

endmodule
