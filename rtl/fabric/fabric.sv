// Switch fabric: reader starts, scheduled allocation, egress arbiters and crossbar.
module fabric
  import tsn_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core,

  input  ticks_t                       core_now,
  input  logic   [7:0][3:0]            gate_open,
  input  ticks_t [7:0][3:0]            gate_close,

  input  logic   [8:0][8:0][2:0]       sf_head_valid,   // [ingress][dest][class]
  input  logic   [8:0][7:0][2:0]       sf_head_mc,      // [ingress][lane][class], multicast head
  input  logic   [8:0][7:0][2:0]       sf_head_replicate, // [ingress][lane][class], head of role 1
  input  logic   [8:0][7:0][2:0]       sf_mc_wait,      // [ingress][lane][class], a multicast head waits for the lane
`ifndef SYNTHESIS
  input  logic   [8:0][8:0][2:0][10:0] sf_head_len,     // for the length check only
`endif
  output logic   [8:0][7:0][2:0]       sf_pick,         // [ingress][lane][class], head under test
  input  logic   [8:0][7:0][10:0]      sf_pick_len,     // [ingress][lane], max(n, 60) of the picked head
  input  logic   [8:0]                 ct_head_valid,
  input  logic   [8:0][8:0]            ct_head_mask,
  output logic   [8:0]                 start_valid,
  output logic   [8:0]                 start_sched,
  output logic   [8:0][8:0]            start_lanes,
  output logic   [8:0][1:0]            start_class,
  input  logic   [8:0]                 ct_done,
  input  logic   [8:0]                 sf_done,

  input  xword_t [8:0]                 xin,
  output xword_t [8:0]                 xout,
  input  logic   [8:0]                 lane_ready_in,
  output logic   [8:0]                 lane_ready_out,
  output logic   [7:0][ROOM_W-1:0]     lane_room,       // lane bound, backlog in 32-tick steps rounded up

  input  logic                         reg_req,
  input  logic                         reg_we,
  input  logic   [15:0]                reg_addr,
  input  logic   [31:0]                reg_wdata,
  output logic                         reg_ack,
  output logic   [31:0]                reg_rdata
);

  localparam logic [2:0] CT_HOLD = 3'd5;

  // INPUT REGISTERS
  // Every input from the ports and the time unit is registered as it
  // enters, with no logic in front, so that each crossing of the die is one
  // wire between two registers. The heads and their lengths are registered
  // in the arbiters and the lane words in the crossbar.
  logic   [8:0][3:0]            open_a;
  ticks_t [8:0][3:0]            close_a;
  logic   [8:0]                 ct_valid_a;
  logic   [8:0][8:0]            ct_mask_a;
  logic   [8:0]                 ct_done_a, sf_done_a;

  // Open and close come from one sample, so they describe the same run.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      open_a[7:0]  <= '0;
      ct_valid_a   <= '0;
      ct_done_a    <= '0;
      sf_done_a    <= '0;
    end else begin
      open_a[7:0]  <= gate_open;
      ct_valid_a   <= ct_head_valid;
      ct_done_a    <= ct_done;
      sf_done_a    <= sf_done;
    end

  always_ff @(posedge clk_core) begin
    close_a[7:0] <= gate_close;
    ct_mask_a    <= ct_head_mask;
  end

  assign open_a[HOST]  = '1;
  assign close_a[HOST] = '0;

  // CORE TIME
  // The arbiters keep each lane's committed end as a backlog relative to
  // now_3 + G2W_TICKS + 12, where now_3 is core time three cycles old. Core
  // time is then 7 cycles old at the start it decides, and advances by at
  // most 12 ticks in 7 cycles (pattern 2,1,2,1,2), hence the 12. Every
  // other time term is derived here once for all lanes.
  localparam int LAG_TICKS  = 12;
  localparam int BACKLOG_W  = 18;
  localparam int GUARD_TAIL = 4 + WIRE_OVERHEAD + 8 + CORE_ERR_TICKS;
  localparam int SCHED_TAIL = 4 + 12 + 1;    // release - 7 + 24, less max(n, 60)

  ticks_t     now_1, now_2;
  ticks_t     close_base;
  logic [5:0] now_3, now_3_d1, now_3_d2, now_3_d3; // low bits of now_3 and of its three previous values
  logic [5:0] step, book_shift;

  always_ff @(posedge clk_core) begin
    now_1      <= core_now;
    now_2      <= now_1;
    now_3      <= now_2[5:0];
    now_3_d1   <= now_3;
    now_3_d2   <= now_3_d1;
    now_3_d3   <= now_3_d2;
    close_base <= now_2 + ticks_t'(G2W_TICKS + LAG_TICKS + GUARD_TAIL);
    step       <= now_1[5:0] - now_2[5:0];
    book_shift <= now_1[5:0] - now_3_d3 - 6'(4 + WIRE_OVERHEAD);
  end

  // Releases are booked from their low 20 bits, which is exact while a
  // scheduled frame's XK_LAST passes its lane less than 2^19 ticks (4.2 ms)
  // after its release. A later one would be booked as a release ahead.
  localparam int RELEASE_W = 20;

  // EGRESS ARBITERS
  logic   [8:0]      lane_free, lane_settled;
  logic   [7:0]            end_valid;
  logic   [7:0][RELEASE_W-1:0] end_release;
  logic   [7:0][8:0]       end_words;
  logic   [7:0][2:0]       end_bytes;
  logic   [7:0]            end_tag;
  logic   [8:0]            sched_later;
  logic   [8:0][BACKLOG_W-1:0] lane_backlog;
  logic   [BACKLOG_W-1:0]  sched_end, sched_next;
  logic   [8:0]      prop_valid;
  logic   [8:0][8:0] prop_ingress;
  logic   [8:0][1:0] prop_class;
  logic   [8:0][3:0] prop_index;
  logic   [8:0]      prop_mc, prop_join;
  logic   [8:0]      refusals;
  logic   [8:0]      sf_grant;
  logic   [8:0]      reader_free;
  logic   [8:0]      chosen;
  logic   [8:0][8:0] chosen_ingress;
  logic   [8:0][1:0] chosen_class;
  logic   [5:0]      rescan_count;
  logic              rescan;

  // Refused heads are tested again every 64 cycles, so that a run that
  // has been extended is seen while the lane holds another proposal. A
  // refusal costs 7 cycles, so a shorter period would leave a fitting head
  // behind six refused ones untested in some phases of the restart.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      rescan_count <= '0;
      rescan       <= 1'b0;
    end else begin
      rescan_count <= rescan_count + 6'd1;
      rescan       <= rescan_count == '1;
    end

  logic [8:0][8:0][2:0] lane_pick;           // [lane][ingress][class]

  for (genvar e = 0; e < 9; e++) begin : g_arb
    localparam bit TAG = e == RED_PORT_A || e == RED_PORT_B;

    logic   [8:0][2:0]            lane_head_valid, mc_a, replicate_a;
    logic   [8:0][LEN_W-1:0]      lane_pick_len;
    logic   [8:0][2:0]            wait_a;
    logic   [8:0][2:0]            hold;               // no candidate of this port and class, for a waiting multicast head

    // HELD FOR A MULTICAST HEAD
    // While a buffer's multicast head waits for this lane or is shown to it, the lane takes
    // no store-and-forward frame of that class or below from any other port, so that other
    // ports can neither keep it over its join limit nor take it between the end of the
    // wait and the start. The waiting port's own heads of the class still pass, because
    // the head also waits for the copies on the port's own queue. When several ports wait,
    // the one that flagged the lane first (the lowest-numbered of those that flagged it in
    // the same cycle) owns the lane and is held by no other port, so that two heads on the
    // same lanes cannot hold each other to their time-outs.
    logic [8:0] owner, flagging;

    always_comb
      for (int i = 0; i < 9; i++) flagging[i] = wait_a[i] != '0;

    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core) begin
        wait_a <= '0;
        hold   <= '0;
        owner  <= '0;
      end else begin
        for (int i = 0; i < 9; i++) wait_a[i] <= (e == HOST) ? 3'b000 : sf_mc_wait[i][e % 8];
        if ((owner & flagging) == '0) owner <= flagging & ~(flagging - 9'd1);
        for (int c = 0; c < 3; c++) begin
          logic [8:0] waiting;
          logic       one, several;
          for (int i = 0; i < 9; i++) waiting[i] = (wait_a[i] >> c) != '0;
          one     = 1'b0;
          several = 1'b0;
          for (int i = 0; i < 9; i++) begin
            several = several || (one && waiting[i]);
            one     = one || waiting[i];
          end
          for (int i = 0; i < 9; i++)
            hold[i][c] <= (wait_a[i] >> (c + 1)) != '0 ||
                          (!(owner[i] && waiting[i]) && (waiting[i] ? several : one));
        end
      end

    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core) begin
        lane_head_valid <= '0;
        mc_a            <= '0;
        replicate_a     <= '0;
      end else
        for (int i = 0; i < 9; i++) begin
          lane_head_valid[i] <= sf_head_valid[i][e];
          mc_a[i]            <= (e == HOST) ? 3'b000 : sf_head_mc[i][e % 8];
          replicate_a[i]     <= TAG ? sf_head_replicate[i][e % 8] : 3'b000;
        end

    always_ff @(posedge clk_core)
      for (int i = 0; i < 9; i++) lane_pick_len[i] <= (e == HOST) ? '0 : sf_pick_len[i][e % 8];

`ifndef SYNTHESIS
    // in step with the valid flags
    logic   [8:0][2:0][LEN_W-1:0] lane_head_len;

    always_ff @(posedge clk_core)
      for (int i = 0; i < 9; i++) lane_head_len[i] <= sf_head_len[i][e];
`endif

    fabric_arbiter #(.GUARD(e != HOST), .TAG(TAG), .Q_W(BACKLOG_W)) u_arbiter (
      .clk            (clk_core),
      .rst            (rst_core),
      .close_base     (close_base),
      .step           (step),
      .book_shift     (book_shift),
      .open_a         (open_a[e][2:0]),
      .close_a        (close_a[e][2:0]),
      .head_valid     (lane_head_valid),
      .hold           (hold),
      .head_mc        (mc_a),
      .head_replicate (replicate_a),
`ifndef SYNTHESIS
      .head_len       (lane_head_len),
`endif
      .pick_head      (lane_pick[e]),
      .pick_len       (lane_pick_len),
      .reader_free    (reader_free),
      .lane_backlog   (lane_backlog[e]),
      .later          (sched_later[e]),
      .sched_next     (sched_next),
      .settled        (lane_settled[e]),
      .rescan         (rescan),
      .grant          (sf_grant[e]),
      .grant_ingress  (chosen_ingress[e]),
      .grant_class    (chosen_class[e]),
      .prop_valid     (prop_valid[e]),
      .prop_ingress   (prop_ingress[e]),
      .prop_class     (prop_class[e]),
      .prop_index     (prop_index[e]),
      .prop_mc        (prop_mc[e]),
      .prop_join      (prop_join[e]),
      .refused        (refusals[e])
    );
  end

  // JOIN ROOM
  // Each lane gives the buffers its backlog in steps of 32 ticks, with the top bit set
  // while a frame is still being moved into the lane. The steps are ceil((m - 12) / 32),
  // 0 for an idle lane and held at 63, because a head shown on this room is tested at
  // its first arbiter test no sooner than 8 cycles later, when core time has moved on by
  // 12 ticks or more and the backlog has fallen by as much. A buffer then compares the
  // steps with the limit of a head of any length.
  localparam int ROOM_LEAD = 12;

  for (genvar e = 0; e < 8; e++) begin : g_room
    logic [BACKLOG_W-1:0] lead;               // q + 31 - ROOM_LEAD
    logic [ROOM_W-2:0]    steps;

    assign lead = lane_backlog[e] + BACKLOG_W'(31 - ROOM_LEAD);

    always_comb
      if (lead[BACKLOG_W-1])                  steps = '0;
      else if (lead[BACKLOG_W-2:11] != '0)    steps = '1;
      else                                    steps = lead[10:5];

    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core) lane_room[e] <= '0;
      else          lane_room[e] <= {!lane_free[e], steps};
  end

  // The host lane has no guard band and asks for no length.
  always_comb
    for (int i = 0; i < 9; i++)
      for (int e = 0; e < 8; e++) sf_pick[i][e] = lane_pick[e][i];

  logic pick_unused;
  assign pick_unused = ^lane_pick[HOST];

  // Only the lanes that insert R-tags read the role flags.
  logic replicate_unused;

  always_comb begin
    replicate_unused = 1'b0;
    for (int i = 0; i < 9; i++)
      for (int e = 0; e < 8; e++)
        if (e != RED_PORT_A && e != RED_PORT_B) replicate_unused ^= ^sf_head_replicate[i][e];
  end

  // SCHEDULED ENDS
  // One unit books the ends of scheduled frames for the eight lanes, which
  // it visits in turn, one a cycle. A frame of n bytes ends at release - 7
  // + max(n, 60) + 6r + 24. Its backlog, release - now_1 + max(n, 60) + 6r
  // - 67, is found over two cycles and then matches the backlog of the
  // cycle in which the lane compares it with its own, since now_1 is then
  // now_3. The lane takes sched_next in the cycle after the compare. Its
  // settle hold covers the wait.
  localparam int MIN_DATA  = MIN_FRAME - 4;
  localparam int END_BASE  = G2W_TICKS + LAG_TICKS - SCHED_TAIL;
  localparam int TAG_BYTES = 6;

  logic [7:0]             end_pending, end_turn, end_visit, end_visit_1, end_visit_2;
  logic [RELEASE_W-1:0]   end_release_sel, ahead_1;
  logic [8:0]             end_words_sel;
  logic [2:0]             end_bytes_sel;
  logic [LEN_W-1:0]       end_len;
  logic signed [LEN_W:0]  end_less, end_less_1;  // below zero for short frames
  logic                   end_full, end_saturated, end_short, end_tag_sel;
  logic [LEN_W:0]         end_base_sel;
  logic signed [16:0]     ahead_sat;

  always_comb begin
    end_visit = (end_pending | end_valid) & end_turn;

    for (int b = 0; b < RELEASE_W; b++) begin
      logic [7:0] term;
      for (int e = 0; e < 8; e++) term[e] = end_turn[e] && end_release[e][b];
      end_release_sel[b] = |term;
    end
    for (int b = 0; b < 9; b++) begin
      logic [7:0] term;
      for (int e = 0; e < 8; e++) term[e] = end_turn[e] && end_words[e][b];
      end_words_sel[b] = |term;
    end
    for (int b = 0; b < 3; b++) begin
      logic [7:0] term;
      for (int e = 0; e < 8; e++) term[e] = end_turn[e] && end_bytes[e][b];
      end_bytes_sel[b] = |term;
    end
    end_tag_sel = (end_turn & end_tag) != '0;

    // n = 8 x words + bytes, with 0 bytes meaning 8, saturated at 2,047.
    // The 8 of a full last word and the 6 of an R-tag are folded into the
    // constant taken off n, and the saturation and max(n, 60) tests are
    // made on the words and bytes, so that no increment and no test follows
    // another.
    end_full      = end_bytes_sel == 3'd0;
    end_len       = {end_words_sel[7:0], end_bytes_sel};
    end_saturated = end_words_sel[8] || (end_full && &end_words_sel[7:0]);
    end_short     = end_words_sel[7:3] == '0 && (end_words_sel[2:0] != 3'd7 || (!end_full && !end_bytes_sel[2]));
    case ({end_full, end_tag_sel})
      2'b00:   end_base_sel = (LEN_W+1)'(END_BASE);
      2'b01:   end_base_sel = (LEN_W+1)'(END_BASE - TAG_BYTES);
      2'b10:   end_base_sel = (LEN_W+1)'(END_BASE - 8);
      default: end_base_sel = (LEN_W+1)'(END_BASE - 8 - TAG_BYTES);
    endcase
    end_less      = end_saturated ? (LEN_W+1)'(2047 - END_BASE + (end_tag_sel ? TAG_BYTES : 0)) :
                    end_short     ? (LEN_W+1)'(MIN_DATA - END_BASE + (end_tag_sel ? TAG_BYTES : 0)) :
                    $signed({1'b0, end_len}) - $signed(end_base_sel);

    // release - now_1 is saturated in the second cycle, after its carry chain
    if (!ahead_1[RELEASE_W-1] && |ahead_1[RELEASE_W-2:16])        ahead_sat = 17'sh0FFFF;
    else if (ahead_1[RELEASE_W-1] && !(&ahead_1[RELEASE_W-2:16])) ahead_sat = 17'sh10000;
    else                                        ahead_sat = ahead_1[16:0];
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      end_pending <= '0;
      end_turn    <= 8'd1;
      end_visit_1 <= '0;
      end_visit_2 <= '0;
    end else begin
      end_pending <= (end_pending | end_valid) & ~end_turn;
      end_turn    <= {end_turn[6:0], end_turn[7]};
      end_visit_1 <= end_visit;
      end_visit_2 <= end_visit_1;
    end

  always_ff @(posedge clk_core) begin
    ahead_1     <= end_release_sel - now_1[RELEASE_W-1:0];
    end_less_1  <= end_less;
    sched_end   <= BACKLOG_W'(ahead_sat) + BACKLOG_W'(end_less_1);
    sched_next  <= sched_end - BACKLOG_W'($signed(step));
  end

  // Only the lane visited two cycles before can take an end, so one
  // compare against that lane's backlog serves all eight.
  logic [BACKLOG_W-1:0] backlog_visit;

  always_comb
    for (int b = 0; b < BACKLOG_W; b++) begin
      logic [7:0] term;
      for (int e = 0; e < 8; e++) term[e] = end_visit_2[e] && lane_backlog[e][b];
      backlog_visit[b] = |term;
    end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) sched_later <= '0;
    else          sched_later <= {1'b0, $signed(sched_end) > $signed(backlog_visit) ? end_visit_2 : 8'd0};

  logic backlog_unused;
  assign backlog_unused = ^lane_backlog[HOST];

  // READERS
  logic [8:0]      ct_free;
  logic [8:0][1:0] sf_free, sf_free_next;
  logic [8:0][2:0] ct_hold;
  logic [8:0]      sched_go, sched_go_r;
  logic [8:0]      sf_start;

  always_comb
    for (int i = 0; i < 9; i++)
      sf_free_next[i] = sf_free[i] - 2'(start_valid[i] && !start_sched[i]) + 2'(sf_done_a[i]);

  // reader_free is sf_free != 0, kept in its own flip-flop
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      ct_free     <= '1;
      sf_free     <= {9{2'd2}};
      reader_free <= '1;
      ct_hold     <= '0;
    end else
      for (int i = 0; i < 9; i++) begin
        if (sched_go_r[i])
          ct_free[i] <= 1'b0;
        else if (ct_done_a[i])
          ct_free[i] <= 1'b1;

        sf_free[i]     <= sf_free_next[i];
        reader_free[i] <= sf_free_next[i] != 2'd0;

        if (sched_go_r[i])
          ct_hold[i] <= CT_HOLD;
        else if (ct_hold[i] != 3'd0)
          ct_hold[i] <= ct_hold[i] - 3'd1;
      end

  // The reader count follows the registered start, so it is one cycle late
  // after a start. The choice therefore skips an ingress port that it chose
  // in the cycle before, and the grant tests the count alone, which keeps
  // the start out of its own path. The arbiters pick with a copy one cycle
  // old, each its own, to keep the count out of the pick path.
  logic [8:0] chosen_port;                    // ingress ports chosen in the cycle before

  // SCHEDULED REQUESTS
  // Requests are registered once, and the same registered set both drives
  // the offers and blocks store-and-forward starts, so a lane can never be
  // offered and granted in one cycle.
  logic [8:0]      request, request_r;
  logic [8:0][8:0] request_mask_r;
  logic [8:0]      sched_wait;

  always_comb
    for (int i = 0; i < 9; i++)
      request[i] = ct_valid_a[i] && ct_free[i] && ct_hold[i] == 3'd0;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      request_r  <= '0;
      sched_wait <= '0;
    end else begin
      request_r <= request;
      for (int e = 0; e < 9; e++) begin
        logic [8:0] asking;
        for (int i = 0; i < 9; i++) asking[i] = request[i] && ct_mask_a[i][e];
        sched_wait[e] <= |asking;
      end
    end

  always_ff @(posedge clk_core) request_mask_r <= ct_mask_a;

  // SCHEDULED ALLOCATION
  // An ingress port is chosen in one cycle and its lanes are bound in the
  // next. The mask of a chosen port cannot change before its start reaches
  // the buffer, so the lanes to bind are read back from the same register.
  // A lane offers itself to the lowest-numbered live port whose mask holds
  // it, and a port goes when every lane of its mask offers itself.
  logic [8:0]      live;
  logic [8:0]      sched_bind;
  logic [8:0][8:0] sched_bind_source;

  // A lane is held from port i while it is busy, while a port is being
  // bound to it, or by a lower-numbered live port whose mask holds it. The
  // first two are the same for every port and are gathered once.
  logic [8:0] lane_taken;

  always_comb begin
    for (int e = 0; e < 9; e++) begin
      for (int i = 0; i < 9; i++)
        sched_bind_source[e][i] = sched_go_r[i] && request_mask_r[i][e];
      sched_bind[e] = |sched_bind_source[e];
      lane_taken[e] = !lane_free[e] || sched_bind[e];
    end

    for (int i = 0; i < 9; i++) live[i] = request_r[i] && ct_free[i] && !sched_go_r[i];

    for (int i = 0; i < 9; i++) begin
      logic [8:0] blocked;
      for (int e = 0; e < 9; e++) begin
        logic [8:0] holder;
        for (int k = 0; k < 9; k++) holder[k] = k < i && request_mask_r[k][e] && live[k];
        blocked[e] = request_mask_r[i][e] && (lane_taken[e] || |holder);
      end
      sched_go[i] = live[i] && !(|blocked);
    end
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      sched_go_r <= '0;
    else
      sched_go_r <= sched_go;

  // STORE-AND-FORWARD CHOICE
  // Of the lanes that propose the same ingress port in one cycle, the lane
  // named by a pointer wins, and otherwise the lowest-numbered one. The
  // pointer is shared by every port and moves on each cycle, so a lane that
  // keeps proposing waits at most 8 cycles for its turn. The proposal's
  // class gate is tested again here. The choice is registered and checked
  // against the lane, reader and scheduled state of the next cycle before
  // it becomes a start. A lane is chosen unless another eligible lane
  // proposes the same port and has the turn or a lower number. The ports are
  // compared by index, which keeps the choice to a few levels of logic.
  //
  // Lanes within the join limit go before every lane that proposes the
  // same port alone, turn or not. A lane over its limit, or with a head of
  // its own queue, would otherwise take the start from each joined lane
  // above it and split their copies into reads of their own.
  logic [8:0] eligible, avail, choose, choose_port;
  logic [8:0] turn;                           // one-hot pointer
  logic [8:0] mc_hold;                        // ports whose multicast heads are held back

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) turn <= 9'd1;
    else          turn <= {turn[7:0], turn[8]};

  always_comb begin
    for (int e = 0; e < 9; e++)
      eligible[e] = prop_valid[e] && lane_free[e] && lane_settled[e] && !sched_wait[e] &&
                    open_a[e][prop_class[e]] && !(prop_mc[e] && (prop_ingress[e] & mc_hold) != '0);

    for (int i = 0; i < 9; i++) avail[i] = reader_free[i] && !chosen_port[i];

    for (int e = 0; e < 9; e++) begin
      logic [8:0] free_port, same, rival;
      for (int i = 0; i < 9; i++) free_port[i] = prop_ingress[e][i] && avail[i];
      for (int f = 0; f < 9; f++) begin
        same[f]  = f != e && eligible[f] && prop_index[f] == prop_index[e];
        rival[f] = same[f] && (f < e || turn[f]) && (prop_join[f] || !prop_join[e]) &&
                   !(prop_join[e] && prop_join[f] && prop_class[f] == prop_class[e]);
      end
      choose[e] = eligible[e] && |free_port && (turn[e] || !(|rival)) && (prop_join[e] || !(|(same & prop_join)));
    end

    for (int i = 0; i < 9; i++) begin
      logic [8:0] wanted;
      for (int e = 0; e < 9; e++) wanted[e] = eligible[e] && prop_ingress[e][i];
      choose_port[i] = avail[i] && |wanted;
    end
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      chosen      <= '0;
      chosen_port <= '0;
    end else begin
      chosen      <= choose;
      chosen_port <= choose_port;
    end

  logic [8:0] chosen_mc;

  always_ff @(posedge clk_core) begin
    chosen_ingress <= prop_ingress;
    chosen_class   <= prop_class;
    chosen_mc      <= prop_mc;
  end

  // STORE-AND-FORWARD GRANTS
  logic [8:0]      port_ok, lane_ok;
  logic [8:0][8:0] sf_lanes;
  logic [8:0][1:0] sf_class;
  logic [8:0]      sf_mc;

  // Lanes being bound for a scheduled frame need no test here: the port was
  // still requesting in the cycle before, so they are all in sched_wait. An
  // ingress port has one chosen lane, or the joined lanes of one multicast
  // head, so the port's own test is applied once after its lanes are
  // gathered, and its class is gathered with ORs.
  logic [8:0][1:0] lane_class;                // class of a lane that can start

  always_comb begin
    for (int i = 0; i < 9; i++) port_ok[i] = reader_free[i] && !sched_go_r[i];

    for (int e = 0; e < 9; e++) begin
      logic [8:0] ready_port;
      lane_ok[e] = chosen[e] && lane_free[e] && !sched_wait[e];
      lane_class[e] = lane_ok[e] ? chosen_class[e] : 2'd0;
      for (int i = 0; i < 9; i++) ready_port[i] = chosen_ingress[e][i] && port_ok[i];
      sf_grant[e] = lane_ok[e] && |ready_port;
    end

    for (int i = 0; i < 9; i++) begin
      logic [8:0] lanes;
      for (int e = 0; e < 9; e++) lanes[e] = lane_ok[e] && chosen_ingress[e][i];
      sf_start[i] = port_ok[i] && |lanes;
      sf_lanes[i] = port_ok[i] ? lanes : '0;
      sf_mc[i]    = port_ok[i] && |(lanes & chosen_mc);
      for (int b = 0; b < 2; b++) begin
        logic [8:0] term;
        for (int e = 0; e < 9; e++) term[e] = chosen_ingress[e][i] && lane_class[e][b];
        sf_class[i][b] = port_ok[i] && |term;
      end
    end
  end

  // START OUTPUTS
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      start_valid <= '0;
      start_sched <= '0;
      start_lanes <= '0;
      start_class <= '0;
    end else begin
      start_valid <= sf_start | sched_go_r;
      start_sched <= sched_go_r;
      start_lanes <= sf_lanes;
      start_class <= sf_class;
    end

  // MULTICAST HOLD
  // After a start of a multicast head, no lane is chosen for a multicast head
  // of that ingress port for as long as a started lane settles. A lane that
  // did not join may still propose the head that has just left its slot.
  logic [8:0][3:0] mc_hold_count;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      mc_hold_count <= '0;
      mc_hold       <= '0;
    end else
      for (int i = 0; i < 9; i++) begin
        if (sf_mc[i])                    mc_hold_count[i] <= 4'd8;
        else if (mc_hold_count[i] != '0) mc_hold_count[i] <= mc_hold_count[i] - 4'd1;
        mc_hold[i] <= sf_mc[i] || mc_hold_count[i] > 4'd1;
      end

  // CROSSBAR
  // Binding takes effect at the same edge as the start, so the next cycle
  // already sees the lane taken.
  logic   [8:0]      bind_valid;
  logic   [8:0][8:0] bind_source;

  always_comb
    for (int e = 0; e < 9; e++) begin
      bind_valid[e]  = sched_bind[e] || sf_grant[e];
      bind_source[e] = sched_bind[e] ? sched_bind_source[e] : chosen_ingress[e];
    end

  fabric_xbar #(.RELEASE_W(RELEASE_W)) u_xbar (
    .clk            (clk_core),
    .rst            (rst_core),
    .xin            (xin),
    .xout           (xout),
    .lane_ready_in  (lane_ready_in),
    .lane_ready_out (lane_ready_out),
    .bind_valid     (bind_valid),
    .bind_source    (bind_source),
    .bind_sched     (sched_bind),
    .lane_free      (lane_free),
    .lane_settled   (lane_settled),
    .end_valid      (end_valid),
    .end_release    (end_release),
    .end_words      (end_words),
    .end_bytes      (end_bytes),
    .end_tag        (end_tag)
  );

  // COUNTERS
  fabric_counters u_counters (
    .clk        (clk_core),
    .rst        (rst_core),
    .sched_inc  (sched_bind),
    .sf_inc     (sf_grant),
    .refusals   (refusals),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

endmodule
