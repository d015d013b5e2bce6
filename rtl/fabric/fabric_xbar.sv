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
  input  ticks_t [8:0]        bind_start,     // store and forward: projected wire start

  output logic   [8:0]        lane_free,
  output logic   [8:0]        lane_settled,   // arbiter results are current
  output logic   [8:0]        end_valid,
  output ticks_t [8:0]        end_ticks
);

  // Load values of the settle counter, from the arbiter pipeline depth:
  // a result used at a grant saw the head 3 cycles and the committed end
  // 5 cycles earlier, and the buffer needs up to 3 cycles to show a new head.
  localparam logic [3:0] HOLD_GRANT   = 4'd6;
  localparam logic [3:0] HOLD_RELEASE = 4'd7;
  localparam logic [3:0] HOLD_RESET   = 4'd12;

  // Wire time after the anchor, less the frame bytes. The arbiters keep
  // committed ends with the guard tail added, and a store-and-forward
  // anchor already has it, so only the scheduled one adds it here.
  localparam int     GUARD_TAIL = 4 + WIRE_OVERHEAD + CORE_ERR_TICKS;
  localparam ticks_t TAIL_SF    = ticks_t'(4 + WIRE_OVERHEAD);
  localparam ticks_t TAIL_SCHED = ticks_t'(4 + 12 + 1 + GUARD_TAIL);
  localparam int     MIN_DATA   = MIN_FRAME - 4;

  typedef enum logic [1:0] {FREE, GRANTED, BOUND} lane_state_t;

  // SOURCE REGISTERS
  xword_t [8:0] stage_in;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      stage_in <= '0;
    else
      stage_in <= xin;

  // LANES
  xword_t [8:0] stage_mid;

  for (genvar e = 0; e < 9; e++) begin : g_lane
    lane_state_t state;
    logic [8:0]  source;
    logic [3:0]  hold;
    xword_t      word;
    logic        take, leaving;

    always_comb begin
      word = '0;
      for (int s = 0; s < 9; s++)
        if (source[s]) word = word | stage_in[s];

      take = word.valid && word.mask[e] &&
             (state == BOUND || (state == GRANTED && word.kind == XK_HDR0));
      leaving = take && state == BOUND && word.kind == XK_LAST;
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        state  <= FREE;
        source <= '0;
        hold   <= HOLD_RESET;
      end else begin
        if (bind_valid[e]) begin
          state  <= GRANTED;
          source <= bind_source[e];
        end else if (take && word.kind == XK_HDR0)
          state <= BOUND;
        else if (leaving)
          state <= FREE;

        if (bind_valid[e] && !bind_sched[e])
          hold <= HOLD_GRANT;
        else if (leaving)
          hold <= HOLD_RELEASE;
        else if (hold != 4'd0)
          hold <= hold - 4'd1;
      end

    always_ff @(posedge clk or posedge rst)
      if (rst)
        stage_mid[e] <= '0;
      else begin
        stage_mid[e]       <= word;
        stage_mid[e].valid <= take;
        stage_mid[e].mask  <= take ? 9'(1 << e) : '0;
      end

    assign lane_free[e]    = state == FREE;
    assign lane_settled[e] = hold == 4'd0;

    // COMMITTED END
    // Length is counted as the words pass, because a cut-through frame
    // does not know it at its start.
    if (e != HOST) begin : g_wire
      logic             sched;
      ticks_t           anchor;
      logic [11:0]      count;
      logic             done;
      logic [LEN_W-1:0] done_len, wire_len;

      assign wire_len = done_len < LEN_W'(MIN_DATA) ? LEN_W'(MIN_DATA) : done_len;

      always_ff @(posedge clk) begin
        if (bind_valid[e])
          sched <= bind_sched[e];

        if (bind_valid[e] && !bind_sched[e])
          anchor <= bind_start[e];
        else if (take && word.kind == XK_HDR0 && sched)
          anchor <= word.data[31:0];

        if (take && word.kind == XK_HDR0)
          count <= '0;
        else if (take && word.kind == XK_DATA && !count[11])
          count <= count + 12'd8;

        if (count[11])
          done_len <= '1;
        else
          done_len <= count[LEN_W-1:0] + LEN_W'(word.bytes == 3'd0 ? 4'd8 : {1'b0, word.bytes});

        end_ticks[e] <= anchor + (sched ? TAIL_SCHED : TAIL_SF) + ticks_t'(wire_len);
      end

      always_ff @(posedge clk or posedge rst)
        if (rst) begin
          done         <= 1'b0;
          end_valid[e] <= 1'b0;
        end else begin
          done         <= leaving;
          end_valid[e] <= done;
        end
    end else begin : g_host
      logic unused;
      assign unused       = ^{bind_start[e], bind_sched[e]};
      assign end_valid[e] = 1'b0;
      assign end_ticks[e] = '0;
    end
  end

  // LANE REGISTERS
  always_ff @(posedge clk or posedge rst)
    if (rst)
      xout <= '0;
    else
      xout <= stage_mid;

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
