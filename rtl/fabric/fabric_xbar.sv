// Nine-by-nine crossbar with per-lane frame binding and the lane_ready return path.
module fabric_xbar
  import tsn_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  xword_t [8:0]        xin,
  output xword_t [8:0]        xout,
  input  logic   [8:0]        lane_ready_in,
  output logic   [8:0]        lane_ready_out,

  input  logic   [8:0]        bind_valid,
  input  logic   [8:0][8:0]   bind_source,    // [lane] one-hot ingress
  input  logic   [8:0]        bind_sched,

  output logic   [8:0]        lane_free,
  output logic   [8:0]        lane_settled,   // arbiter results are current
  output logic   [8:0]        end_valid,      // scheduled frames only
  output ticks_t [8:0]        end_ticks
);

  // Load values of the settle counter. A proposal used at a grant saw the
  // committed end 5 cycles earlier, and the buffer needs up to 3 cycles to
  // show a new head. A store-and-forward end is booked at its grant, so only
  // a scheduled frame needs the hold after its XK_LAST. After reset the
  // arbiters need one cycle to load the committed end and one to project it.
  localparam logic [3:0] HOLD_GRANT   = 4'd6;
  localparam logic [3:0] HOLD_RELEASE = 4'd7;
  localparam logic [3:0] HOLD_RESET   = 4'd4;

  // A scheduled frame's preamble starts 7 ticks before its release. The
  // arbiters keep committed ends with the guard tail added.
  localparam int     GUARD_TAIL = 4 + WIRE_OVERHEAD + 8 + CORE_ERR_TICKS;
  localparam ticks_t TAIL_SCHED = ticks_t'(4 + 12 + 1 + GUARD_TAIL);
  localparam int     MIN_DATA   = MIN_FRAME - 4;

  typedef enum logic [1:0] {FREE, GRANTED, BOUND} lane_state_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  bytes;
    logic        err;
    logic [63:0] data;
  } payload_t;

  // SOURCE REGISTERS
  // The mask is kept as the lanes that may take the word, so each lane
  // selects one bit of it instead of the whole field.
  logic     [8:0][8:0] source_lanes;              // [source][lane]
  payload_t [8:0]      source_word;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      source_lanes <= '0;
    else
      for (int s = 0; s < 9; s++) source_lanes[s] <= xin[s].valid ? xin[s].mask : '0;

  always_ff @(posedge clk)
    for (int s = 0; s < 9; s++)
      source_word[s] <= '{kind: xin[s].kind, bytes: xin[s].bytes, err: xin[s].err, data: xin[s].data};

  // LANES
  logic     [8:0] mid_valid;
  payload_t [8:0] mid_word;

  for (genvar e = 0; e < 9; e++) begin : g_lane
    lane_state_t state;
    logic [8:0]  source;                     // one-hot, registered at the bind
    logic [3:0]  hold;
    logic        sched;
    payload_t    word;
    logic        word_valid, take, leaving;

    // The select is split by hand into four source pairs and a three-input
    // join, so that every bit takes 6 LUT4s. Left to itself the mapper
    // spends 7 on each of the 639 selected bits.
    (* keep *) logic [3:0][$bits(payload_t):0] pair;
    (* keep *) logic      [$bits(payload_t):0] first;
    logic [8:0][$bits(payload_t):0] entry;

    always_comb begin
      for (int s = 0; s < 9; s++) entry[s] = source[s] ? {source_lanes[s][e], source_word[s]} : '0;
      for (int k = 0; k < 4; k++) pair[k] = entry[2 * k] | entry[2 * k + 1];
      first = pair[0] | pair[1] | entry[8];
      {word_valid, word} = first | pair[2] | pair[3];

      take = word_valid && (state == BOUND || (state == GRANTED && word.kind == XK_HDR0));
      leaving = take && state == BOUND && word.kind == XK_LAST;
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        state  <= FREE;
        source <= '0;
        sched  <= 1'b0;
        hold   <= HOLD_RESET;
      end else begin
        if (bind_valid[e]) begin
          state  <= GRANTED;
          source <= bind_source[e];
          sched  <= bind_sched[e];
        end else if (take && word.kind == XK_HDR0)
          state <= BOUND;
        else if (leaving)
          state <= FREE;

        if (bind_valid[e] && !bind_sched[e])
          hold <= HOLD_GRANT;
        else if (leaving && sched)
          hold <= HOLD_RELEASE;
        else if (hold != 4'd0)
          hold <= hold - 4'd1;
      end

    always_ff @(posedge clk or posedge rst)
      if (rst)
        mid_valid[e] <= 1'b0;
      else
        mid_valid[e] <= take;

    always_ff @(posedge clk) mid_word[e] <= word;

    assign lane_free[e]    = state == FREE;
    assign lane_settled[e] = hold == 4'd0;

    // SCHEDULED END
    // Length is counted as the words pass, because a cut-through frame
    // does not know it at its start.
    if (e != HOST) begin : g_wire
      ticks_t           anchor;
      logic [11:0]      count;
      logic             done;
      logic [LEN_W-1:0] done_len, wire_len;

      assign wire_len = done_len < LEN_W'(MIN_DATA) ? LEN_W'(MIN_DATA) : done_len;

      always_ff @(posedge clk) begin
        if (take && word.kind == XK_HDR0)
          anchor <= word.data[31:0];

        if (take && word.kind == XK_HDR0)
          count <= '0;
        else if (take && word.kind == XK_DATA && !count[11])
          count <= count + 12'd8;

        if (count[11])
          done_len <= '1;
        else
          done_len <= count[LEN_W-1:0] + LEN_W'(word.bytes == 3'd0 ? 4'd8 : {1'b0, word.bytes});

        end_ticks[e] <= anchor + TAIL_SCHED + ticks_t'(wire_len);
      end

      always_ff @(posedge clk or posedge rst)
        if (rst) begin
          done         <= 1'b0;
          end_valid[e] <= 1'b0;
        end else begin
          done         <= leaving && sched;
          end_valid[e] <= done;
        end
    end else begin : g_host
      assign end_valid[e] = 1'b0;
      assign end_ticks[e] = '0;
    end
  end

  // LANE REGISTERS
  always_ff @(posedge clk or posedge rst)
    if (rst)
      xout <= '0;
    else
      for (int e = 0; e < 9; e++) begin
        xout[e].valid <= mid_valid[e];
        xout[e].mask  <= mid_valid[e] ? 9'(1 << e) : '0;
        xout[e].kind  <= mid_word[e].kind;
        xout[e].bytes <= mid_word[e].bytes;
        xout[e].err   <= mid_word[e].err;
        xout[e].data  <= mid_word[e].data;
      end

  // READY RETURN
  logic [8:0] ready_near_lane;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ready_near_lane <= '0;
      lane_ready_out  <= '0;
    end else begin
      ready_near_lane <= lane_ready_in;
      lane_ready_out  <= ready_near_lane;
    end

endmodule
