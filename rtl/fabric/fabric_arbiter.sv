// Store-and-forward arbiter of one egress lane, with its guard-band pipeline.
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
  input  logic   [8:0][2:0]            head_valid,   // [ingress][class], input register
  input  logic   [8:0][2:0][LEN_W-1:0] head_len,

  input  logic                         end_valid,    // a frame left the crossbar
  input  ticks_t                       end_ticks,    // its end on the wire
  input  logic                         settled,      // pipeline holds no stale result
  input  logic                         grant,        // a proposal of an earlier cycle was started
  input  logic   [8:0]                 grant_ingress,
  input  logic   [1:0]                 grant_class,
  input  logic   [8:0]                 reader_free,  // ingress ports with a store-and-forward reader free

  output logic                         prop_valid,
  output logic   [8:0]                 prop_ingress, // one-hot
  output logic   [1:0]                 prop_class,
  output ticks_t                       prop_start,
  output logic   [4:0]                 refusals      // heads refused for the first time
);

  localparam int MIN_DATA = MIN_FRAME - 4;

  logic [8:0][2:0] pass_f;
  logic [8:0][2:0] refused_f;
  ticks_t          start_f;

  // GUARD-BAND PIPELINE
  // Every time in here carries the guard tail (FCS, preamble, SFD, IFG and
  // the core-time error bound) already added, so the test per class is one
  // subtraction and one length compare.
  if (GUARD) begin : g_guard
    ticks_t          committed_end, start_next;
    logic            primed;
    ticks_t          start_c, start_d, start_e;
    logic   [2:0]    open_d, open_e;
    ticks_t [2:0]    room_d;
    logic   [2:0][LEN_W-1:0] room_e;
    logic   [2:0]    fits_e;
    logic   [8:0][2:0] fit;

    assign start_next = ticks_before(committed_end, now_b) ? now_b : committed_end;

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
        else if (end_valid && ticks_before(committed_end, end_ticks))
          committed_end <= end_ticks;
        else
          committed_end <= start_next;
      end

    // A gate snapshot that is older than the start it decides is safe, so
    // close is taken straight from the input register.
    always_ff @(posedge clk) begin
      start_c <= start_next;
      start_d <= start_c;
      start_e <= start_d;
      start_f <= start_e;

      for (int c = 0; c < 3; c++)
        room_d[c] <= close_a[c] - start_c;
      open_d <= open_a;
      open_e <= open_d;

      // room left for the frame bytes, saturated to the length width
      for (int c = 0; c < 3; c++) begin
        if (room_d[c][31])
          room_e[c] <= '0;
        else if (|room_d[c][30:LEN_W])
          room_e[c] <= '1;
        else
          room_e[c] <= room_d[c][LEN_W-1:0];
        fits_e[c] <= open_d[c] && !room_d[c][31] &&
                     (|room_d[c][30:LEN_W] || room_d[c][LEN_W-1:0] >= LEN_W'(MIN_DATA));
      end
    end

    // max(n, 60) <= room is split into n <= room and 60 <= room
    always_comb
      for (int i = 0; i < 9; i++)
        for (int c = 0; c < 3; c++)
          fit[i][c] = fits_e[c] && head_len[i][c] <= room_e[c];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        pass_f    <= '0;
        refused_f <= '0;
      end else
        for (int i = 0; i < 9; i++)
          for (int c = 0; c < 3; c++) begin
            pass_f[i][c]    <= head_valid[i][c] && fit[i][c];
            refused_f[i][c] <= head_valid[i][c] && open_e[c] && !fit[i][c];
          end
  end else begin : g_open
    // the host lane is always open and has no wire to book
    always_ff @(posedge clk or posedge rst)
      if (rst)
        pass_f <= '0;
      else
        pass_f <= head_valid;

    logic unused;
    assign unused    = ^{now_b, open_a, close_a, head_len, end_valid, end_ticks};
    assign refused_f = '0;
    assign start_f   = '0;
  end

  // CLASS AND ROUND ROBIN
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

  logic [2:0]      class_any;
  logic [1:0]      pick_class;
  logic [8:0]      candidates, upper, pick;
  logic [2:0][8:0] rr_mask;                   // ingress ports after the last grant

  // A head whose ingress port has no reader free is passed over, so that
  // it cannot hold the lane while another port could start.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      class_any[c] = 1'b0;
      for (int i = 0; i < 9; i++) class_any[c] |= pass_f[i][c] && reader_free[i];
    end

    pick_class = 2'd0;
    for (int c = 0; c < 3; c++)
      if (class_any[c]) pick_class = 2'(c);

    for (int i = 0; i < 9; i++) candidates[i] = pass_f[i][pick_class] && reader_free[i];

    upper = candidates & rr_mask[pick_class];
    pick  = upper != '0 ? lowest_one(upper) : lowest_one(candidates);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      prop_valid   <= 1'b0;
      prop_ingress <= '0;
      prop_class   <= '0;
      prop_start   <= '0;
      rr_mask      <= '1;
    end else begin
      prop_valid   <= |class_any;
      prop_ingress <= pick;
      prop_class   <= pick_class;
      prop_start   <= start_f;
      if (grant)
        for (int i = 0; i < 9; i++)
          rr_mask[grant_class][i] <= (grant_ingress & ((9'd1 << i) - 9'd1)) != '0;
    end

  // FIRST REFUSALS
  // A head is counted once, the first time the guard band holds it back.
  // Counting waits while the lane is settling, because the queue just
  // started may still show its old head against the new committed end.
  logic [8:0][2:0] counted;
  logic [8:0][2:0] fresh;
  logic [2:0][3:0] per_class, per_class_r;

  always_comb
    for (int c = 0; c < 3; c++) begin
      per_class[c] = '0;
      for (int i = 0; i < 9; i++) begin
        fresh[i][c]  = refused_f[i][c] && !counted[i][c] && settled;
        per_class[c] = per_class[c] + 4'(fresh[i][c]);
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      counted     <= '0;
      per_class_r <= '0;
      refusals    <= '0;
    end else begin
      for (int i = 0; i < 9; i++)
        for (int c = 0; c < 3; c++)
          if (!head_valid[i][c] || (grant && grant_ingress[i] && grant_class == 2'(c)))
            counted[i][c] <= 1'b0;
          else if (fresh[i][c])
            counted[i][c] <= 1'b1;

      per_class_r <= per_class;
      refusals    <= 5'(per_class_r[0]) + 5'(per_class_r[1]) + 5'(per_class_r[2]);
    end

endmodule
