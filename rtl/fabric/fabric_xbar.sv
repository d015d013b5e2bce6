// Nine-by-nine crossbar with a register stage on each side of the die, lane binding and the lane_ready return.
module fabric_xbar
  import tsn_pkg::*;
#(
  parameter int RELEASE_W = 20                // low bits of a release kept for the booking
) (
  input  logic                  clk,
  input  logic                  rst,

  input  xword_t [8:0]          xin,
  output xword_t [8:0]          xout,
  input  logic   [8:0]          lane_ready_in,
  output logic   [8:0]          lane_ready_out,

  input  logic   [8:0]          bind_valid,
  input  logic   [8:0][8:0]     bind_source,  // [lane] one-hot ingress
  input  logic   [8:0]          bind_sched,

  output logic   [8:0]          lane_free,
  output logic   [8:0]          lane_settled, // arbiter results are current
  output logic   [7:0]          end_valid,    // a scheduled frame passed its XK_LAST
  output logic   [7:0][RELEASE_W-1:0] end_release,  // low bits of its release, held until the next end
  output logic   [7:0][8:0]     end_words,    // its XK_DATA words, 256 meaning 256 or more
  output logic   [7:0][2:0]     end_bytes,    // bytes of its XK_LAST, 0 meaning 8
  output logic   [7:0]          end_tag       // the lane inserts an R-tag into it
);

  localparam logic [1:0] ROLE_REPLICATE = 2'd1;    // cb_role, as in frer_pkg

  // Load values of the settle counter. The arbiters see the started queue's
  // head cleared 4 cycles after the bind, and the last test of the old head
  // is refused 2 cycles later, so a grant holds the lane for 8. A
  // store-and-forward end is booked in the cycle after its grant, well
  // inside that hold, so only a scheduled frame needs the hold after its
  // XK_LAST: its end is booked up to 13 cycles later, and the next proposal
  // must have seen it.
  localparam logic [3:0] HOLD_GRANT   = 4'd8;
  localparam logic [3:0] HOLD_RELEASE = 4'd14;
  localparam logic [3:0] HOLD_RESET   = 4'd4;

  // The head of a word steers the lane, the body is only carried.
  typedef struct packed {
    logic       lane;                        // the word may be taken by this lane
    logic [1:0] kind;
  } head_t;

  typedef struct packed {
    logic [2:0]  bytes;
    logic        err;
    logic [63:0] data;
  } body_t;

  // SELECT CODE
  // A lane selects its source with two chains of two 4-input stages, over
  // sources 0 to 3 and 4 to 7, and a join that also takes source 8. A chain
  // that is not selected passes a select bit on to the stage after it. The
  // body's join is placed after the side registers, so that the mapper keeps
  // the chains at 2 LUT4s each and a body bit costs 5 LUT4s in all. Each
  // stage has its own code bit, because a bit shared by two stages turns
  // the chain into a plain 4:1 multiplexer, which the mapper builds from 3.
  typedef struct packed {
    logic host;                              // source 8, the right side's own bit
    logic a_low;                             // second source of a pair, or the bit passed on
    logic a_pass;                            // first A stage passes a_low on
    logic a_high;                            // second A stage takes sources 2 and 3
    logic b_low;
    logic b_pass;
    logic b_high;
    logic upper;                             // sources 4 to 8
  } select_t;

  function automatic select_t select_code(logic [8:0] source);
    select_t code;
    code.host   = source[8];
    code.a_low  = source[1] || source[3] || source[8];
    code.a_pass = !(source[0] || source[1]);
    code.a_high = source[2] || source[3];
    code.b_low  = source[5] || source[7];
    code.b_pass = source[6] || source[7] || source[8];
    code.b_high = source[6] || source[7];
    code.upper  = |source[8:4];
    return code;
  endfunction

  // one chain: take a pair, or pass the bit on, then take the next pair
  function automatic body_t chain(logic pass, logic low, logic high, body_t d0, body_t d1, body_t d2, body_t d3);
    body_t first;
    first = pass ? {$bits(body_t){low}} : (low ? d1 : d0);
    return high ? (first & d3) | (~first & d2) : first;
  endfunction

  // The word count is written as toggles, so that it maps to LUT4s. As an
  // add it would take a carry chain, which costs more cells. A bit toggles
  // when every bit below it is set.
  function automatic logic [8:0] count_up(logic [8:0] value);
    for (int b = 0; b < 9; b++) count_up[b] = value[b] != &(value | ~9'((1 << b) - 1));
  endfunction

  // SIDE STAGES
  // Side 0 takes sources 0 to 3 and side 1 sources 4 to 7 with the host,
  // whose pins are in bank 1 on the right half of the top edge. Each side
  // registers its sources as they arrive, then for every lane the head and
  // body of the source that the lane selects among its own. A lane joins
  // the two sides after that, so only register outputs cross the die. The
  // sides copy the select codes a cycle after the bind, which is safe
  // because the buffer's first word of the bound frame reaches the input
  // registers at least 7 cycles after it.
  // The right side takes the host on a code bit of its own (host), not on
  // a_low. Synthesis merges two copies with equal inputs, and one flip-flop
  // would then drive both halves of the die (scripts/xbar_netlist.py).
  select_t [8:0]      lane_select;
  head_t   [1:0][8:0] side_head;             // [side][lane]
  body_t   [1:0][8:0] side_body;             // [side][lane], a cycle after side_head
  body_t              late_body;             // source 8, in step with side_body
  logic    [1:0][8:0] ready_side;            // lane_ready_in of the lanes on each side

  for (genvar k = 0; k < 2; k++) begin : g_side
    localparam int FIRST = 4 * k;
    localparam int LAST  = k ? 8 : 3;

    xword_t  [LAST:FIRST] word;              // input registers
    body_t   [LAST:FIRST] body;              // source bodies a cycle later
    select_t [8:0]        select;            // lane select codes, a cycle after the bind
    head_t   [8:0]        head_q;            // [lane]
    body_t   [8:0]        body_q;            // [lane]
    logic    [8:0]        ready;             // lane_ready_in of this side's lanes

    assign side_head[k]  = head_q;
    assign side_body[k]  = body_q;
    assign ready_side[k] = ready;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        word   <= '0;
        select <= '0;
        ready  <= '0;
      end else begin
        word   <= xin[LAST:FIRST];
        select <= lane_select;
        ready  <= lane_ready_in & (k ? 9'h1F0 : 9'h00F);
      end

    always_ff @(posedge clk)
      for (int s = FIRST; s <= LAST; s++)
        body[s] <= '{bytes: word[s].bytes, err: word[s].err, data: word[s].data};

    for (genvar e = 0; e < 9; e++) begin : g_pick
      head_t [LAST:FIRST] heads;

      always_comb
        for (int s = FIRST; s <= LAST; s++)
          heads[s] = '{lane: word[s].valid && word[s].mask[e], kind: word[s].kind};

      head_t head;
      body_t chained;

      if (k == 0) begin : g_left
        assign head    = select[e].a_high ? (select[e].a_low ? heads[3] : heads[2])
                                          : (select[e].a_low ? heads[1] : heads[0]);
        assign chained = chain(select[e].a_pass, select[e].a_low, select[e].a_high,
                               body[0], body[1], body[2], body[3]);
      end else begin : g_right
        assign head    = select[e].host   ? heads[8] :
                         select[e].b_high ? (select[e].b_low ? heads[7] : heads[6])
                                          : (select[e].b_low ? heads[5] : heads[4]);
        assign chained = chain(select[e].b_pass, select[e].b_low, select[e].b_high,
                               body[4], body[5], body[6], body[7]);
      end

      // The head resets to XK_HDR1, the kind that xout shows with valid low
      // after a reset.
      always_ff @(posedge clk or posedge rst)
        if (rst) head_q[e] <= '{lane: 1'b0, kind: XK_HDR1};
        else     head_q[e] <= head;

      always_ff @(posedge clk) body_q[e] <= chained;
    end

    if (k == 1) begin : g_host
      body_t late;

      always_ff @(posedge clk) late <= body[8];

      assign late_body = late;
    end
  end

  // LANES
  for (genvar e = 0; e < 9; e++) begin : g_lane
    logic        bound;                      // granted lanes have neither lane_free nor bound
    select_t     select;                     // registered at the bind
    logic [3:0]  hold;
    logic        sched;
    head_t       head;
    logic        take, leaving;
    logic        upper_mid;
    logic [1:0]  kind_mid;
    logic        valid_mid;
    body_t       joined;

    assign lane_select[e] = select;

    always_comb begin
      head    = select.upper ? side_head[1][e] : side_head[0][e];
      take    = head.lane && (bound || (!lane_free[e] && head.kind == XK_HDR0));
      leaving = head.lane && bound && head.kind == XK_LAST;
    end

    // lane_settled is kept in a flip-flop of its own, because the choice uses
    // it first. It stays set from the last step of the hold to the next load,
    // so the hold need not stop at zero.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        bound           <= 1'b0;
        select          <= '0;
        sched           <= 1'b0;
        hold            <= HOLD_RESET;
        lane_free[e]    <= 1'b1;
        lane_settled[e] <= 1'b0;
      end else begin
        if (bind_valid[e]) begin
          select <= select_code(bind_source[e]);
          sched  <= bind_sched[e];
        end

        if (bind_valid[e]) begin
          lane_free[e] <= 1'b0;
          bound        <= 1'b0;
        end else if (leaving) begin
          lane_free[e] <= 1'b1;
          bound        <= 1'b0;
        end else if (take && head.kind == XK_HDR0)
          bound <= 1'b1;

        if (bind_valid[e] && !bind_sched[e])
          hold <= HOLD_GRANT;
        else if (leaving && sched)
          hold <= HOLD_RELEASE;
        else
          hold <= hold - 4'd1;

        lane_settled[e] <= !(bind_valid[e] && !bind_sched[e]) && !(leaving && sched)
                           && (lane_settled[e] || hold == 4'd1);
      end

    // LANE REGISTERS
    always_ff @(posedge clk) begin
      upper_mid <= select.upper;
      kind_mid  <= head.kind;
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) valid_mid <= 1'b0;
      else     valid_mid <= take;

    assign joined = upper_mid ? (side_body[0][e] & late_body) | (~side_body[0][e] & side_body[1][e])
                              : side_body[0][e];

    // OUTPUT REGISTERS
    always_ff @(posedge clk or posedge rst)
      if (rst)
        xout[e] <= '0;
      else begin
        xout[e].valid <= valid_mid;
        xout[e].mask  <= valid_mid ? 9'(1 << e) : '0;
        xout[e].kind  <= kind_mid;
        xout[e].bytes <= joined.bytes;
        xout[e].err   <= joined.err;
        xout[e].data  <= joined.data;
      end

    // SCHEDULED END
    // The length is counted in words as they pass, because a cut-through
    // frame does not know it at its start.
    if (e != HOST) begin : g_sched
      localparam bit TAG = e == RED_PORT_A || e == RED_PORT_B;

      logic [RELEASE_W-1:0] release_tick;
      logic [8:0] words;                     // XK_DATA words, stops at 256
      logic       tag;
      /* verilator lint_off UNUSEDSIGNAL */
      xhdr1_t     hdr1;                      // only the role is read
      /* verilator lint_on UNUSEDSIGNAL */

      assign hdr1 = joined.data[$bits(xhdr1_t)-1:0];

      // The end is copied at XK_LAST, so that the next frame's XK_HDR0 can
      // never change it before it has been booked.
      always_ff @(posedge clk) begin
        if (valid_mid && kind_mid == XK_HDR0) begin
          release_tick <= joined.data[RELEASE_W-1:0];
          words        <= '0;
        end else if (valid_mid && kind_mid == XK_DATA && !words[8])
          words <= count_up(words);

        if (valid_mid && kind_mid == XK_HDR1)
          tag <= TAG && hdr1.cb_role == ROLE_REPLICATE;

        if (valid_mid && kind_mid == XK_LAST) begin
          end_release[e] <= release_tick;
          end_words[e]   <= words;
          end_bytes[e]   <= joined.bytes;
          end_tag[e]     <= tag;
        end
      end

      always_ff @(posedge clk or posedge rst)
        if (rst) end_valid[e] <= 1'b0;
        else     end_valid[e] <= valid_mid && kind_mid == XK_LAST && sched;
    end
  end

  // READY RETURN
  always_ff @(posedge clk or posedge rst)
    if (rst) lane_ready_out <= '0;
    else     lane_ready_out <= ready_side[0] | ready_side[1];

endmodule
