// Header parser, stream table and arrival policer of one receive port.
module classifier
  import tsn_pkg::*;
#(
  parameter int PORT     = 0,              // ports 0 and 4 make 802.1CB lookups
  parameter int AGE_LOG2 = 28              // rate-state epoch in core cycles (3.4 s)
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        arst,              // port registers survive a core reset

  input  logic        lane_valid,
  input  lane_t       lane,
  input  logic [3:0]  lane_tag,
  input  rx_status_t  lane_status,

  input  logic        ts_valid,
  input  ts_rec_t     ts_rec,
  output logic        ts_pop,

  input  logic [15:0] ct_delay,
  input  logic        core_bank,
  input  logic        core_swap_pending,

  output logic        out_valid,
  output lane_t       out_lane,
  output rx_status_t  out_status,
  output logic        cls_valid,
  output cls_t        cls,
  output logic        out_drop,
  output logic        err_shadow_write,

  output logic        cb_lookup,         // one-cycle requests to the elimination unit
  output logic        cb_end,
  output logic [5:0]  cb_stream,
  output logic [15:0] cb_seq,
  output logic        cb_good,           // with cb_end

  input  logic        st_reg_req,
  input  logic        st_reg_we,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] st_reg_addr,       // bits 15:12 hold the port, decoded upstream
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] st_reg_wdata,
  output logic        st_reg_ack,
  output logic [31:0] st_reg_rdata,

  input  logic        port_reg_req,
  input  logic        port_reg_we,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] port_reg_addr,     // bits 15:8 hold the port and unit, decoded upstream
  input  logic [31:0] port_reg_wdata,    // the widest register field is 12 bits
  // verilator lint_on UNUSEDSIGNAL
  output logic        port_reg_ack,
  output logic [31:0] port_reg_rdata
);

  // CONSTANTS
  localparam int NSTREAMS = 64;

  // Feedback taps of a maximal-length XNOR LFSR for each epoch width
  function automatic logic [31:0] lfsr_taps(int width);
    case (width)
      8:  return 32'h0000_00B8;
      9:  return 32'h0000_0110;
      10: return 32'h0000_0240;
      11: return 32'h0000_0500;
      12: return 32'h0000_0829;
      13: return 32'h0000_100D;
      14: return 32'h0000_2015;
      15: return 32'h0000_6000;
      16: return 32'h0000_D008;
      17: return 32'h0001_2000;
      18: return 32'h0002_0400;
      19: return 32'h0004_0023;
      20: return 32'h0009_0000;
      21: return 32'h0014_0000;
      22: return 32'h0030_0000;
      23: return 32'h0042_0000;
      24: return 32'h00E1_0000;
      25: return 32'h0120_0000;
      26: return 32'h0200_0023;
      27: return 32'h0400_0013;
      28: return 32'h0900_0000;
      29: return 32'h1400_0000;
      30: return 32'h2000_0029;
      31: return 32'h4800_0000;
      default: return 32'h8020_0003;
    endcase
  endfunction

  localparam logic [AGE_LOG2-1:0] EPOCH_TAPS = AGE_LOG2'(lfsr_taps(AGE_LOG2));
  localparam int REC_WAIT = 17;            // pairs records that reach the FIFO head up to 18 cycles after the sof word enters

  // Block RAM 0 holds four rows per entry at entry * 4 + row and the bitmaps of key bits 6:0.
  // Block RAM 1 holds the windows at entry * 4 + bank * 2 + edge and the bitmaps of key bits 13:7.
  localparam logic [1:0] ROW_KEY    = 2'd0;   // key in bits 15:0, action in bits 31:18
  localparam logic [1:0] ROW_MAXLEN = 2'd1;
  localparam logic [1:0] ROW_BAG    = 2'd2;
  localparam logic [1:0] ROW_LAST   = 2'd3;   // last accepted timestamp, classes 1 and 2

  localparam logic [2:0] F_KEY    = 3'd0;
  localparam logic [2:0] F_ACTION = 3'd1;
  localparam logic [2:0] F_OPEN   = 3'd2;
  localparam logic [2:0] F_CLOSE  = 3'd3;
  localparam logic [2:0] F_BAG    = 3'd4;
  localparam logic [2:0] F_MAXLEN = 3'd5;

  typedef struct packed {
    logic       trap;
    logic [1:0] cb_role;
    logic [1:0] tclass;
    logic [8:0] mask;
  } action_t;

  typedef enum logic [1:0] {TS_IDLE, TS_WAIT, TS_HAVE, TS_NONE} ts_state_t;
  typedef enum logic [2:0] {H_IDLE, H_READ, H_READ_DATA, H_WRITE, H_LOAD, H_KEY, H_NULL, H_NULL_ACK} host_state_t;

  function automatic logic [1:0] field_row(logic [2:0] field);
    case (field)
      F_BAG:    return ROW_BAG;
      F_MAXLEN: return ROW_MAXLEN;
      default:  return ROW_KEY;
    endcase
  endfunction

  // PORT REGISTERS
  logic [1:0]  port_ctrl;
  logic [8:0]  default_mask;
  logic [11:0] default_vid;

  // INPUT STAGE
  logic       in_valid;
  lane_t      in_lane;
  logic [3:0] in_tag;
  rx_status_t in_status;
  logic       in_vlan, in_rtag, in_ptp;  // type field values of the word on in_lane

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) in_valid <= 1'b0;
    else          in_valid <= lane_valid;

  // The type compares are made on the lane input, so that the key event starts from flip-flops.
  always_ff @(posedge clk_core) begin
    in_lane   <= lane;
    in_tag    <= lane_tag;
    in_status <= lane_status;
    in_vlan   <= {lane.data[7:0], lane.data[15:8]} == 16'h8100;
    in_rtag   <= {lane.data[7:0], lane.data[15:8]} == 16'hF1C1;
    in_ptp    <= {lane.data[7:0], lane.data[15:8]} == 16'h88F7;
  end

  // FRAME TRACKING
  // Words outside a frame, as after a reset in mid-frame, are not passed on.
  logic        in_frame;
  logic        in_sof, in_word, in_eof;
  logic [10:0] word_pos;                   // frame words before this one plus 2, sticks at 1024 or more
  logic        pos_short;                  // word_pos below 16, for the header compares

  assign in_sof  = in_valid && in_lane.sof;
  assign in_word = in_valid && (in_lane.sof || in_frame);
  assign in_eof  = in_word && in_lane.eof;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)     in_frame <= 1'b0;
    else if (in_word) in_frame <= !in_lane.eof;

  // Every use of the position skips the sof word, so it is loaded for the word after it.
  always_ff @(posedge clk_core)
    if (in_sof)                        word_pos <= 11'd3;
    else if (in_word && !word_pos[10]) word_pos <= word_pos + 11'd1;

  always_ff @(posedge clk_core)
    if (in_sof)                               pos_short <= 1'b1;
    else if (in_word && word_pos[3:0] == 4'hf) pos_short <= 1'b0;

  // HEADER PARSE
  // Type fields are checked at word 6, then 8 after an 802.1Q tag, then 3 words on after an R-tag.
  // Their positions are kept with the offset of word_pos.
  logic        vlan_tagged, rtag_seen, hdr_done, ptp;
  logic [3:0]  type_pos;
  logic        at_type;
  logic [3:0]  seq_pos;                    // word of the R-tag's sequence number
  logic        rtag_have;
  logic [15:0] rtag_seq;

  assign at_type = in_word && !in_sof && !hdr_done && pos_short && word_pos[3:0] == type_pos;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      vlan_tagged <= 1'b0;
      rtag_seen   <= 1'b0;
      hdr_done    <= 1'b0;
      ptp         <= 1'b0;
      type_pos    <= 4'd8;
    end else if (in_sof) begin
      vlan_tagged <= 1'b0;
      rtag_seen   <= 1'b0;
      hdr_done    <= 1'b0;
      ptp         <= 1'b0;
      type_pos    <= 4'd8;
    end else if (at_type) begin
      if (in_vlan && !vlan_tagged && !rtag_seen) begin
        vlan_tagged <= 1'b1;
        type_pos    <= type_pos + 4'd2;
      end else if (in_rtag && !rtag_seen) begin
        rtag_seen  <= 1'b1;
        type_pos   <= type_pos + 4'd3;
        seq_pos    <= type_pos + 4'd2;
      end else begin
        hdr_done <= 1'b1;
        ptp      <= in_ptp;
      end
    end

  // The sequence number is two words behind the R-tag's type field.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)                                                              rtag_have <= 1'b0;
    else if (in_sof)                                                           rtag_have <= 1'b0;
    else if (in_word && rtag_seen && !rtag_have && pos_short && word_pos[3:0] == seq_pos) rtag_have <= 1'b1;

  always_ff @(posedge clk_core)
    if (in_word && rtag_seen && !rtag_have && pos_short && word_pos[3:0] == seq_pos)
      rtag_seq <= {in_lane.data[7:0], in_lane.data[15:8]};

  // KEY COMPARE
  // The key register is loaded from the lane input, so the compare starts from a register. The
  // bitmap rows of entries 0 to 31 are read from both block RAMs in the cycle after the key word
  // enters, and those of entries 32 to 63 in the next. A key store update owns the block RAMs from
  // the host write until it ends, and a key that arrives meanwhile is compared after it.
  logic [14:0]      key_q;                 // {PCP, VID} for the word now on in_lane
  logic             tagged_next;
  logic             vid_zero;              // the word on the lane input has a tag VID of 0
  logic             key_event, key_wait, key_done;
  logic             cmp_lower, cmp_upper, cmp_end;
  logic             table_hold;            // a key store update is waiting or running
  logic [31:0]      rd_data0, rd_data1;    // block RAM read words

  assign tagged_next = !in_sof && (vlan_tagged ||
                       (at_type && in_vlan && !rtag_seen));
  assign key_event   = (at_type && word_pos[3:0] == 4'd8 && !in_vlan) ||
                       (in_word && !in_sof && vlan_tagged && !key_done && pos_short && word_pos[3:0] == 4'd9);
  assign cmp_lower   = (key_event || key_wait) && !table_hold;
  assign vid_zero    = {lane.data[3:0], lane.data[15:8]} == 12'd0;

  // A priority-tagged frame (VID 0) is looked up under the port's VID with the PCP of its tag.
  always_ff @(posedge clk_core)
    if (!(key_event || key_wait || cmp_upper || cmp_end)) begin
      key_q[14:12] <= tagged_next ? lane.data[7:5] : 3'd0;
      key_q[11:0]  <= tagged_next && !vid_zero ? {lane.data[3:0], lane.data[15:8]} : default_vid;
    end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      key_wait  <= 1'b0;
      cmp_upper <= 1'b0;
      cmp_end   <= 1'b0;
      key_done  <= 1'b0;
    end else if (in_sof) begin
      key_wait  <= 1'b0;
      cmp_upper <= 1'b0;
      cmp_end   <= 1'b0;
      key_done  <= 1'b0;
    end else begin
      key_wait  <= (key_event || key_wait) && table_hold;
      cmp_upper <= cmp_lower;
      cmp_end   <= cmp_upper;
      if (cmp_end) key_done <= 1'b1;
    end

  // TIMESTAMP PAIRING
  ts_state_t  ts_state;
  logic [3:0] frame_tag;
  logic [4:0] ts_wait;
  logic [3:0] tag_age;                     // frame tag minus record tag, 1 to 7 is older
  // verilator lint_off UNUSEDSIGNAL
  ts_rec_t    rec;                         // cycle number and PTP time are not used here
  // verilator lint_on UNUSEDSIGNAL
  logic       paired;

  logic       ts_seen;                     // ts_valid, registered where it arrives
  logic [3:0] ts_seen_tag;
  logic [1:0] pop_hold;                    // cycles in which the head seen is still the popped one
  logic       ts_head, pop_now;

  // The time base sits across the die, so ts_valid, the tag and ts_pop are
  // registered at both ends. ts_valid falls at most two cycles after ts_pop,
  // so the head seen is ignored for three cycles after a pop. ts_rec is held
  // for several cycles after a pop and is taken without a register.
  assign tag_age = frame_tag - ts_seen_tag;
  assign ts_head = ts_seen && pop_hold == 2'd0;
  assign pop_now = ts_state == TS_WAIT && ts_head && !tag_age[3];
  assign paired  = ts_state == TS_WAIT && ts_head && tag_age == 4'd0 && !in_sof;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      ts_seen     <= 1'b0;
      ts_seen_tag <= '0;
      ts_pop      <= 1'b0;
      pop_hold    <= '0;
    end else begin
      ts_seen     <= ts_valid;
      ts_seen_tag <= ts_rec.tag;
      ts_pop      <= pop_now;
      if (pop_now) pop_hold <= 2'd3;
      else if (pop_hold != 2'd0) pop_hold <= pop_hold - 2'd1;
    end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      ts_state  <= TS_IDLE;
      frame_tag <= '0;
      ts_wait   <= '0;
      rec       <= '0;
    end else if (in_sof) begin
      ts_state  <= TS_WAIT;
      frame_tag <= in_tag;
      ts_wait   <= '0;
    end else if (ts_state == TS_WAIT) begin
      ts_wait <= ts_wait + 5'd1;
      if (paired) begin
        ts_state <= TS_HAVE;
        rec      <= ts_rec;
      end else if (ts_head && tag_age[3]) begin
        ts_state <= TS_NONE;
      end else if (ts_wait == 5'(REC_WAIT)) begin
        ts_state <= TS_NONE;
      end
    end

  // LOOKUP SEQUENCE
  // Step 0 reads the key and action row and the close word of the record's bank, step 1 the
  // maximum length and the open word, then the BAG and the last accepted timestamp. Each word is
  // registered once after the block RAM.
  logic        loaded;
  logic        cls_done;
  logic        lk_start, lk_started, lk_reading;
  logic [3:0]  lk_step;                    // cycles since the start, saturates at 15
  logic [6:0]  first;
  logic [5:0]  idx_q;
  logic        hit_q, bank_now;
  logic [8:0]  lk_addr0, lk_addr1;

  assign bank_now   = ts_state == TS_HAVE && rec.bank;
  assign lk_start   = key_done && (ts_state == TS_HAVE || ts_state == TS_NONE) && loaded &&
                      !lk_started && !cls_done && !table_hold;
  assign lk_reading = lk_start || (lk_step >= 4'd1 && lk_step <= 4'd3);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      lk_started <= 1'b0;
      lk_step    <= '0;
      idx_q      <= '0;
      hit_q      <= 1'b0;
    end else if (in_sof) begin
      lk_started <= 1'b0;
      lk_step    <= '0;
    end else if (lk_start) begin
      lk_started <= 1'b1;
      lk_step    <= 4'd1;
      idx_q      <= first[5:0];
      hit_q      <= first[6];
    end else if (lk_step != 4'd0 && lk_step != 4'hf) begin
      lk_step <= lk_step + 4'd1;
    end

  // Step n reads row n of block RAM 0, and steps 1 and 2 read the close and the open word of
  // block RAM 1. The group hits and the record hold until the next frame's sof word, which ends
  // the lookup, so every step takes its entry and bank from them.
  assign lk_addr0 = {1'b0, first[5:0], lk_step[1:0]};
  assign lk_addr1 = {1'b0, first[5:0], bank_now, lk_step == 4'd1};

  // STREAM STATE
  // Every epoch ages each stream's rate state by one step, and a state two epochs old counts as none.
  // That keeps ticks minus last below 2^31 wherever it is compared. An epoch is far longer than the
  // largest BAG, so forgetting a state never passes a frame that the BAG would have dropped.
  // The ages are in distributed RAM and a sweep steps them one entry a cycle after each epoch
  // tick, and sets them all to none after a reset. The sweep yields the RAM to the lookup and to
  // the two writers, so an entry is aged at most a few hundred cycles late.
  logic [1:0]          age [NSTREAMS];     // 0 this epoch, 1 last epoch, 2 or 3 none
  logic [1:0]          age_now;
  logic [5:0]          age_addr;
  logic [AGE_LOG2-1:0] epoch_count;       // maximal-length LFSR, period 2^AGE_LOG2 - 1
  logic                epoch_tick;
  logic [6:0]          sweep_pos;          // entry being swept, 64 when idle
  logic                sweep_clear;        // the sweep after a reset
  logic                sweep_step;
  logic                accept_rate;
  logic                state_write;        // last accepted timestamp to block RAM 0
  logic [5:0]          state_entry;
  logic                key_write;          // key row and bit 14 written, rate state cleared
  logic [5:0]          host_entry;

  assign epoch_tick = epoch_count == AGE_LOG2'(1);
  assign age_addr   = (lk_step == 4'd7) ? idx_q : sweep_pos[5:0];
  assign age_now    = age[age_addr];
  assign sweep_step = !sweep_pos[6] && lk_step != 4'd7 && !key_write && !state_write;

  always_ff @(posedge clk_core)
    if (key_write)        age[host_entry]     <= 2'd2;
    else if (state_write) age[state_entry]    <= 2'd0;
    else if (sweep_step)  age[sweep_pos[5:0]] <= (sweep_clear || age_now != 2'd0) ? 2'd2 : 2'd1;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      epoch_count <= '0;
      sweep_pos   <= '0;
      sweep_clear <= 1'b1;
    end else begin
      epoch_count <= {epoch_count[AGE_LOG2-2:0], ~^(epoch_count & EPOCH_TAPS)};
      if (sweep_step) sweep_pos <= sweep_pos + 7'd1;
      if (sweep_pos[6]) sweep_clear <= 1'b0;
      if (epoch_tick) sweep_pos <= '0;
    end

  // POLICER STAGES
  logic         lt_close, ge_open, rate_bad, rate_short, maxlen_ok;
  ticks_t       release_q, deadline_q, limit_q;
  logic [10:0]  max_len;
  action_t      act;

  // Every word is taken straight from the block RAM. The action word is registered so that the
  // decision starts from a register, and the window and rate words go into their carry chains.
  // One subtractor serves both window edges, close in step 2 and open in step 3. Its carry out
  // is phase < edge, and at the close its sum is the time left minus one ns.
  logic [32:0] edge_gap;                   // {phase < edge, edge - phase - 1}
  logic        phase_below;

  assign edge_gap    = {1'b0, rd_data1} + {1'b0, ~rec.phase};
  assign phase_below = edge_gap[32];

  // One adder forms the release, ticks + ct_delay, from the pairing to step 2, and the deadline in
  // step 3 as release + floor((close - phase) / 8). Its addend holds ct_delay from the pairing and
  // (close - phase - 1) / 8 from step 2, with a carry in when the three bits shifted out are all
  // ones. The release register holds from step 3 until the next frame's lookup.
  logic [28:0] time_add;
  logic        time_carry;
  ticks_t      time_sum;

  always_ff @(posedge clk_core)
    if (paired) begin
      time_add   <= 29'(ct_delay);
      time_carry <= 1'b0;
    end else if (lk_step == 4'd2) begin
      time_add   <= edge_gap[31:3];
      time_carry <= &edge_gap[2:0];
    end

  pick_add u_time (
    .pick     (lk_step == 4'd3),
    .a0       (rec.ticks),
    .a1       (release_q),
    .b        (32'(time_add)),
    .carry_in (time_carry),
    .sum      (time_sum)
  );

  // The rate check subtracts the BAG from the timestamp in step 3 and the last accepted timestamp
  // from that in step 4, both words coming from block RAM 0. The upper byte of the BAG row is zero.
  ticks_t rate_diff;

  pick_add #(.SUBTRACT(1'b1)) u_rate (
    .pick     (lk_step == 4'd4),
    .a0       (rec.ticks),
    .a1       (limit_q),
    .b        (rd_data0),
    .carry_in (1'b1),
    .sum      (rate_diff)
  );

  always_ff @(posedge clk_core) begin
    if (lk_step == 4'd1) act <= action_t'(rd_data0[31:18]);
    if (lk_step < 4'd3)  release_q <= time_sum;
    if (lk_step == 4'd2) begin
      lt_close <= phase_below;
      max_len  <= rd_data0[10:0];
    end
    if (lk_step == 4'd3) begin
      ge_open    <= !phase_below;
      deadline_q <= time_sum;
    end
    // (ticks - BAG) - last is negative exactly when less than the BAG has passed
    if (lk_step == 4'd3) limit_q    <= rate_diff;
    if (lk_step == 4'd4) rate_short <= rate_diff[31];
    if (lk_step == 4'd7) rate_bad   <= rate_short && !age_now[1];
  end

  assign maxlen_ok = lk_step >= 4'd6;

  // DECISION
  // A frame that ends before its lookup is done is dropped at its eof word as a receive error.
  logic        enabled, looked, rate_path, fire, pending;
  logic        ptp_trap, hit_now, trap_now, armed_now, len_armed, over_length;
  logic [1:0]  tclass_now;
  logic [8:0]  mask_now;
  logic [3:0]  reason_now;

  assign enabled   = port_ctrl[0] && loaded;
  assign ptp_trap  = ptp && port_ctrl[1];
  assign rate_path = hit_q && (act.tclass == 2'd1 || act.tclass == 2'd2) && !ptp_trap;
  assign looked    = lk_step >= 4'd4 && !(rate_path && lk_step < 4'd8);
  assign pending   = in_sof || !cls_done;
  assign fire      = pending && ((!in_sof && hdr_done && (looked || !enabled)) || in_eof);

  always_comb begin
    hit_now    = hit_q && looked;
    tclass_now = (hit_now && !ptp_trap) ? act.tclass : 2'd0;
    trap_now   = ptp_trap || (hit_now && act.trap);
    if (ptp_trap)     mask_now = 9'h100;
    else if (hit_now) mask_now = act.mask;
    else              mask_now = default_mask;
    if (trap_now) mask_now[HOST] = 1'b1;

    if (!enabled)                                                         reason_now = 4'(DROP_DISABLED);
    else if (in_sof || !hdr_done || !looked)                              reason_now = 4'(DROP_RX);
    else if (ts_state != TS_HAVE)                                         reason_now = 4'(DROP_NO_TS);
    else if (mask_now == '0)                                              reason_now = 4'(DROP_NO_ROUTE);
    else if (tclass_now == 2'd3 && !rec.sched_on)                         reason_now = 4'(DROP_NO_SCHED);
    else if (tclass_now == 2'd3 && !(ge_open && lt_close))                reason_now = 4'(DROP_WINDOW);
    else if ((tclass_now == 2'd1 || tclass_now == 2'd2) && rate_bad)      reason_now = 4'(DROP_RATE);
    else                                                                  reason_now = 4'(DROP_NONE);

    armed_now   = reason_now == 4'(DROP_NONE) && tclass_now != 2'd0;
    // The frame with its FCS is over MAX_LEN when its length minus one, 2 * word_pos + 1 - half at
    // the eof word, reaches MAX_LEN.
    over_length = {word_pos, !in_lane.half} >= {1'b0, max_len};
  end

  assign accept_rate = fire && reason_now == 4'(DROP_NONE) && (tclass_now == 2'd1 || tclass_now == 2'd2);

  // RESULT
  // The verdict follows the decision inputs until the frame is decided, then holds. The three
  // times are read from their own registers, which hold from the decision to past cls_valid.
  typedef struct packed {
    logic       drop;
    logic [3:0] reason;
    logic       hit;
    logic [5:0] stream;
    logic [1:0] tclass;
    logic [8:0] mask;
    logic [1:0] cb_role;
    logic       cb_lookup;
    logic       vlan;
    logic       rtag;
    logic       trap;
  } verdict_t;

  verdict_t verdict;
  logic     cb_offered, cb_offer, cb_looked;   // 802.1CB lookup of this frame, below
  logic     length_drop, frame_dropped;

  always_comb begin
    cls.drop         = verdict.drop;
    cls.reason       = verdict.reason;
    cls.hit          = verdict.hit;
    cls.stream       = verdict.stream;
    cls.tclass       = verdict.tclass;
    cls.mask         = verdict.mask;
    cls.cb_role      = verdict.cb_role;
    cls.cb_lookup    = verdict.cb_lookup;
    cls.vlan         = verdict.vlan;
    cls.rtag         = verdict.rtag;
    cls.trap         = verdict.trap;
    cls.ts_ticks     = rec.ticks;
    cls.ts_ns        = rec.ptp_ns;
    cls.release_tick = release_q;
    cls.deadline     = deadline_q;
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      cls_valid <= 1'b0;
      cls_done  <= 1'b0;
      len_armed <= 1'b0;
    end else begin
      cls_valid <= fire;
      if (pending)     len_armed <= armed_now;
      if (fire)        cls_done  <= 1'b1;
      else if (in_sof) cls_done  <= 1'b0;
    end

  // The verdict has no reset, so that the result of a frame that ends first is a synchronous
  // clear. It follows the decision inputs from the first cycle after a reset.
  always_ff @(posedge clk_core)
    if (pending && reason_now == 4'(DROP_RX)) begin
      verdict           <= '0;                 // a frame that ends before its decision reports no hit
      verdict.drop      <= 1'b1;
      verdict.reason    <= 4'(DROP_RX);
      verdict.cb_lookup <= cb_looked;
    end else if (pending) begin
      verdict.drop    <= reason_now != 4'(DROP_NONE);
      verdict.reason  <= reason_now;
      verdict.hit     <= hit_now;
      verdict.stream  <= hit_now ? idx_q : 6'd0;
      verdict.tclass  <= tclass_now;
      verdict.mask    <= mask_now;
      verdict.cb_role <= hit_now ? act.cb_role : 2'd0;
      verdict.cb_lookup <= cb_looked;
      verdict.vlan    <= vlan_tagged;
      verdict.rtag    <= rtag_seen;
      verdict.trap    <= trap_now;
    end

  // 802.1CB REQUESTS
  // The lookup goes out once the action word is registered and the sequence number is
  // read, never in the cycle of the eof word, so that a frame's end always follows its
  // lookup. A frame that makes a lookup reports its end with the eof word.
  localparam bit         REDUNDANT      = PORT == RED_PORT_A || PORT == RED_PORT_B;
  localparam logic [1:0] ROLE_ELIMINATE = 2'd2;    // cb_role, as in frer_pkg

  assign length_drop   = in_eof && maxlen_ok && over_length && (pending ? armed_now : len_armed);
  assign frame_dropped = pending ? reason_now != 4'(DROP_NONE) : verdict.drop;
  assign cb_offer      = REDUNDANT && pending && !in_sof && !in_eof && !cb_offered && enabled && hit_q &&
                         lk_step >= 4'd2 && act.cb_role == ROLE_ELIMINATE && rtag_have && !ptp_trap;
  assign cb_looked     = cb_offered || cb_offer;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      cb_offered <= 1'b0;
      cb_lookup  <= 1'b0;
      cb_end     <= 1'b0;
      cb_good    <= 1'b0;
    end else begin
      if (in_sof)        cb_offered <= 1'b0;
      else if (cb_offer) cb_offered <= 1'b1;
      cb_lookup <= cb_offer;
      cb_end    <= in_eof && !in_sof && cb_offered;
      cb_good   <= !(|in_status) && !length_drop && !frame_dropped;
    end

  always_ff @(posedge clk_core)
    if (cb_offer) begin
      cb_stream <= idx_q;
      cb_seq    <= rtag_seq;
    end

  // OUTPUT STAGE
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      out_valid <= 1'b0;
      out_drop  <= 1'b0;
    end else begin
      out_valid <= in_word;
      out_drop  <= length_drop;
    end

  always_ff @(posedge clk_core) begin
    out_lane   <= in_lane;
    out_status <= in_status;
  end

  // HOST ACCESS TO THE STREAM TABLE
  // The lookup owns the read ports for its compare and its four reads, and host accesses wait for
  // it. Host writes also wait for the state write, which may take the write port of block RAM 0.
  host_state_t host_state;
  logic [2:0]  host_field;
  logic [31:0] host_word;                  // write data in the table's own layout
  logic        host_window;                // window field, block RAM 1
  logic        host_rd_issue, host_wr_go, host_window_drop;

  // Only the bits that a field moves, and the upper byte of the BAG, differ from the host word.
  // Bits 17:16 of the key row and bits 31:11 of the maximum length row keep what the host wrote
  // there, since nothing reads them unmasked. The rate check takes the BAG row whole.
  function automatic logic [31:0] table_word(logic [2:0] field, logic [31:0] value);
    table_word = value;
    case (field)
      F_KEY:    table_word[15] = value[31];
      F_ACTION: table_word[31:18] = {value[20], value[17:16], value[13:12], value[8:0]};
      F_BAG:    table_word[31:24] = '0;
      default: ;
    endcase
  endfunction

  assign host_window      = host_field == F_OPEN || host_field == F_CLOSE;
  assign host_window_drop = host_state == H_WRITE && host_window && core_swap_pending;

  // KEY STORE UPDATE
  // A key write reads the old key, then writes the new key row while the update takes the old
  // key. The update then clears the entry's bit in the bitmap rows of the old key and sets it in
  // those of the new key, reading each row in the cycle before it is written:
  //   start        read the rows of the old key
  //   clear        write the old rows, read the rows of the new key
  //   set          write the new rows
  // When both keys share a row, the clear writes its final value and the set leaves it alone, so
  // the read of that row in the clear cycle is never used. The update state is not reset, because
  // a reset can stop an update halfway while the block RAMs keep their contents. The update is run
  // again from the start after the reset, which leaves the bitmaps as the key rows say.
  logic        op_active;                  // update waiting or running, kept over every reset
  logic [5:0]  op_entry;
  logic [14:0] op_new, op_old;             // {valid, key bits 13:0}, bit 14 has no bitmap
  logic [1:0]  op_step;
  logic        op_start, key_read_go;
  logic        same_low, same_high;        // old and new key share a bitmap row
  logic [3:0]  put_lane;                   // byte lane holding the entry's bit
  logic [7:0]  put_select;                 // the entry's bit inside that byte
  logic [1:0]  put_code0 [8], put_code1 [8];   // write data of each bit place, see blend

  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_SET   = 2'd2;

  initial op_active = 1'b0;

  assign table_hold  = op_active || host_state == H_LOAD || (host_state == H_WRITE && host_field == F_KEY);
  assign key_read_go = host_state == H_WRITE && host_field == F_KEY && !op_active && !cmp_upper &&
                       !(lk_step >= 4'd1 && lk_step <= 4'd3);
  assign op_start    = op_active && op_step == 2'd0 && !cmp_upper && !(lk_step >= 4'd1 && lk_step <= 4'd3);
  assign key_write   = host_state == H_LOAD;
  assign same_low    = op_old[6:0] == op_new[6:0];
  assign same_high   = op_old[13:7] == op_new[13:7];
  assign put_lane    = 4'b0001 << op_entry[4:3];
  assign put_select  = 8'b0000_0001 << op_entry[2:0];

  always_ff @(posedge clk_core) begin
    if (key_write) begin
      op_active <= 1'b1;
      op_entry  <= host_entry;
      op_new    <= {host_word[15], host_word[13:0]};
      op_old    <= {rd_data0[15], rd_data0[13:0]};
    end
    if (op_step == OP_SET) op_active <= 1'b0;
  end

  // The codes are registered a cycle ahead so that each write data bit takes one LUT. The clear
  // leaves the entry's bit set when the new key shares the row, and the set writes it as 1.
  logic       put_low, put_high;           // a bitmap row of that block RAM is written next
  logic       bit_low, bit_high;           // the value written to the entry's bit

  assign put_low  = (op_start && op_old[14]) || (op_step == OP_CLEAR && op_new[14] && !(op_old[14] && same_low));
  assign put_high = (op_start && op_old[14]) || (op_step == OP_CLEAR && op_new[14] && !(op_old[14] && same_high));
  assign bit_low  = op_step == OP_CLEAR || (same_low && op_new[14]);
  assign bit_high = op_step == OP_CLEAR || (same_high && op_new[14]);

  always_ff @(posedge clk_core)
    for (int k = 0; k < 8; k++) begin
      put_code0[k] <= !put_low ? 2'd0 : put_select[k] ? {1'b1, bit_low} : 2'd1;
      put_code1[k] <= !put_high ? 2'd0 : put_select[k] ? {1'b1, bit_high} : 2'd1;
    end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)                 op_step <= 2'd0;
    else if (op_start)            op_step <= OP_CLEAR;
    else if (op_step == OP_CLEAR) op_step <= OP_SET;
    else                          op_step <= 2'd0;

  // BLOCK RAM PORTS
  logic [8:0]  rd_addr0, rd_addr1, wr_addr0, wr_addr1;
  logic [3:0]  wr_lanes0, wr_lanes1;
  logic [31:0] wr_data0, wr_data1;
  logic        old_low_write, old_high_write, new_low_write, new_high_write;
  logic [8:0]  rd_addr0_q, rd_addr1_q;     // a bitmap row is written back to the address read before
  ticks_t      state_ticks;
  logic        state_pending;

  assign host_rd_issue  = host_state == H_READ && !lk_reading && !cmp_lower && !cmp_upper && !op_active;
  assign host_wr_go     = host_state == H_WRITE && host_field != F_KEY && !host_window_drop &&
                          !state_write && !lk_reading && !op_active;
  assign state_write    = state_pending && op_step == 2'd0 && !key_write;
  assign old_low_write  = op_step == OP_CLEAR && op_old[14];
  assign old_high_write = old_low_write;
  assign new_low_write  = op_step == OP_SET && op_new[14] && !(op_old[14] && same_low);
  assign new_high_write = op_step == OP_SET && op_new[14] && !(op_old[14] && same_high);

  // A key write reads the old key on the host's own address.
  always_comb begin
    rd_addr0 = {1'b0, host_entry, field_row(host_field)};
    rd_addr1 = {1'b0, host_entry, !core_bank, host_field == F_CLOSE};
    if (lk_reading) begin
      rd_addr0 = lk_addr0;
      rd_addr1 = lk_addr1;
    end else if (cmp_lower || cmp_upper) begin
      rd_addr0 = {1'b1, cmp_upper, key_q[6:0]};
      rd_addr1 = {1'b1, cmp_upper, key_q[13:7]};
    end else if (op_start || op_step == OP_CLEAR) begin
      rd_addr0 = {1'b1, op_entry[5], op_start ? op_old[6:0] : op_new[6:0]};
      rd_addr1 = {1'b1, op_entry[5], op_start ? op_old[13:7] : op_new[13:7]};
    end
  end

  always_ff @(posedge clk_core) begin
    rd_addr0_q <= rd_addr0;
    rd_addr1_q <= rd_addr1;
  end

  // Each write data bit is the host word (code 0), the read word (1), or a fixed 0 or 1 (2, 3).
  function automatic logic [31:0] blend(logic [31:0] word, logic [31:0] read, logic [1:0] code [8]);
    for (int i = 0; i < 32; i++)
      case (code[i % 8])
        2'd0:    blend[i] = word[i];
        2'd1:    blend[i] = read[i];
        default: blend[i] = code[i % 8][0];
      endcase
  endfunction

  always_comb begin
    wr_lanes0 = '0;
    wr_addr0  = {1'b0, host_entry, field_row(host_field)};
    wr_data0  = state_write ? state_ticks : blend(host_word, rd_data0, put_code0);
    if (old_low_write || new_low_write) begin
      wr_lanes0 = put_lane;
      wr_addr0  = rd_addr0_q;
    end else if (state_write) begin
      wr_lanes0 = 4'hf;
      wr_addr0  = {1'b0, state_entry, ROW_LAST};
    end else if (key_write) begin
      wr_lanes0 = 4'b0011;
    end else if (host_wr_go && !host_window) begin
      wr_lanes0 = (host_field == F_ACTION) ? 4'b1100 : 4'hf;
    end
  end

  always_comb begin
    wr_lanes1 = '0;
    wr_addr1  = {1'b0, host_entry, !core_bank, host_field == F_CLOSE};
    wr_data1  = blend(host_word, rd_data1, put_code1);
    if (old_high_write || new_high_write) begin
      wr_lanes1 = put_lane;
      wr_addr1  = rd_addr1_q;
    end else if (host_wr_go && host_window) begin
      wr_lanes1 = 4'hf;
    end
  end

  stream_ram u_ram0 (
    .clk      (clk_core),
    .wr_lanes (wr_lanes0),
    .wr_addr  (wr_addr0),
    .wr_data  (wr_data0),
    .rd_addr  (rd_addr0),
    .rd_data  (rd_data0)
  );

  stream_ram u_ram1 (
    .clk      (clk_core),
    .wr_lanes (wr_lanes1),
    .wr_addr  (wr_addr1),
    .wr_data  (wr_data1),
    .rd_addr  (rd_addr1),
    .rd_data  (rd_data1)
  );

  stream_keys u_keys (
    .clk        (clk_core),
    .row_low    (rd_data0),
    .row_high   (rd_data1),
    .key_top    (key_q[14]),
    .take_lower (cmp_upper),
    .take_upper (cmp_end),
    .first      (first),
    .top_we     (key_write),
    .top_entry  (host_entry),
    .top_value  (host_word[14])
  );

  // An accepted class 1 or 2 frame writes its timestamp as the entry's last accepted one. The
  // write waits while the key store update holds the write port.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) state_pending <= 1'b0;
    else          state_pending <= accept_rate || (state_pending && !state_write);

  // The write data follow the frame until a write is pending, which keeps the decision off
  // their enable.
  always_ff @(posedge clk_core)
    if (!state_pending) begin
      state_entry <= idx_q;
      state_ticks <= rec.ticks;
    end

  // After a reset the lookups wait for the age sweep and for an update that the reset cut short.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)                        loaded <= 1'b0;
    else if (!sweep_clear && !op_active) loaded <= 1'b1;

  // host request
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      host_state       <= H_IDLE;
      host_entry       <= '0;
      host_field       <= '0;
      host_word        <= '0;
      st_reg_ack       <= 1'b0;
      st_reg_rdata     <= '0;
      err_shadow_write <= 1'b0;
    end else begin
      st_reg_ack       <= 1'b0;
      err_shadow_write <= 1'b0;
      case (host_state)
        H_IDLE:
          if (st_reg_req) begin
            host_entry <= st_reg_addr[8:3];
            host_field <= st_reg_addr[2:0];
            host_word  <= table_word(st_reg_addr[2:0], st_reg_wdata);
            if (st_reg_addr[11:9] != 3'd0 || st_reg_addr[2:0] > F_MAXLEN) begin
              st_reg_rdata <= '0;
              host_state   <= H_NULL;            // acknowledged on the third cycle like a table access
            end else if (st_reg_we) begin
              host_state <= H_WRITE;
            end else begin
              host_state <= H_READ;
            end
          end
        H_READ:
          if (host_rd_issue) host_state <= H_READ_DATA;
        H_READ_DATA: begin
          case (host_field)
            F_KEY:    st_reg_rdata <= {rd_data0[15], 16'h0, rd_data0[14:0]};
            F_ACTION: st_reg_rdata <= {11'h0, rd_data0[31], 2'b00, rd_data0[30:29], 2'b00, rd_data0[28:27],
                                       3'b000, rd_data0[26:18]};
            F_BAG:    st_reg_rdata <= {8'h0, rd_data0[23:0]};
            F_MAXLEN: st_reg_rdata <= {21'h0, rd_data0[10:0]};
            default:  st_reg_rdata <= rd_data1;
          endcase
          st_reg_ack <= 1'b1;
          host_state <= H_IDLE;
        end
        H_NULL:
          host_state <= H_NULL_ACK;
        H_NULL_ACK: begin
          st_reg_ack <= 1'b1;
          host_state <= H_IDLE;
        end
        H_WRITE:
          if (host_field == F_KEY) begin
            if (key_read_go) host_state <= H_LOAD;
          end else if (host_window_drop || host_wr_go) begin
            err_shadow_write <= host_window_drop;
            st_reg_ack       <= 1'b1;
            host_state       <= H_IDLE;
          end
        H_LOAD:
          host_state <= H_KEY;
        H_KEY:
          if (op_step == OP_SET) begin
            st_reg_ack <= 1'b1;
            host_state <= H_IDLE;
          end
        default: host_state <= H_IDLE;
      endcase
    end

  // COUNTERS
  // 0 classified, 1 stream hits, 2 trapped, 2 + r drops with reason r
  localparam int NCOUNT = 11;
  logic [NCOUNT-1:0] count_inc;

  always_comb begin
    count_inc[0] = cls_valid;
    count_inc[1] = cls_valid && cls.hit;
    count_inc[2] = cls_valid && cls.trap && !cls.drop;
    // A result carries a reason exactly when it is dropped, so the reason alone picks the counter.
    for (int r = 1; r <= 8; r++)
      count_inc[2 + r] = (cls_valid && cls.reason == 4'(r)) || (r == DROP_LENGTH && out_drop);
  end

  // read decode
  logic       count_read;
  logic [3:0] read_index;

  always_comb begin
    count_read = 1'b0;
    read_index = 4'(port_reg_addr[1:0]);
    if (port_reg_req && !port_reg_we)
      case (port_reg_addr[7:0])
        8'h10, 8'h11, 8'h12: count_read = 1'b1;
        8'h18, 8'h19, 8'h1a, 8'h1b, 8'h1c, 8'h1d, 8'h1e, 8'h1f: begin
          count_read = 1'b1;
          read_index = 4'd3 + 4'(port_reg_addr[2:0]);
        end
        default: ;
      endcase
  end

  // Each counter keeps its low five bits in a free-running pre-counter, and its word in distributed
  // RAM holds the count at its last flush. A flush reads the word and writes it back in the next
  // cycle with the pre-counter as its low bits, the upper bits stepped on when the pre-counter has
  // wrapped since. One counter is flushed in every cycle without a register request, and a counter
  // read flushes the counter it reads, so every counter is flushed within 22 cycles. That is well
  // inside the 32 events its pre-counter tells apart, and it also covers a flush whose read met the
  // write of the flush before. The word is read in the cycle after the flush is chosen, from the
  // registered slot, so it already holds that write. The first round after a reset takes every
  // word as zero, and so does the cycle after it. A counter read is answered with the sum of its
  // own flush, registered, so the answer holds every event before the request cycle.
  logic [4:0]  count_low [NCOUNT];         // events modulo 32, as a state of low_step
  logic [3:0]  count_turn;                 // next counter of the round
  logic [3:0]  count_slot;
  logic        count_fresh;                // first round after a reset, every word taken as zero
  logic        round_done;
  logic        count_flush, flush_q;
  logic [3:0]  flush_slot;
  logic [4:0]  flush_low;
  logic        fresh_q;                    // count_fresh of the flush being summed
  logic [31:0] count_word;                 // RAM word of the flush being summed
  logic        count_wrap;
  logic [31:0] count_sum;
  logic        count_read_q;               // a counter read waits for its sum
  logic [31:0] count_answer;               // zero but in the cycle of a counter read's ack
  logic [31:0] count_mem [16];

  // The pre-counters step through the 32 states of a maximal LFSR with the all-zero state added,
  // which takes two LUTs a counter where a binary count takes six. The flush turns the state of
  // the counter it takes into its count.
  function automatic logic [4:0] low_step(logic [4:0] state);
    return {state[3:0], state[4] ^ state[2] ^ (state[3:0] == 4'd0)};
  endfunction

  typedef logic [4:0] low_table_t [32];

  function automatic low_table_t low_table();
    logic [4:0] walk;
    walk = '0;
    for (int n = 0; n < 32; n++) begin
      low_table[walk] = 5'(n);
      walk            = low_step(walk);
    end
  endfunction

  localparam low_table_t LOW_COUNT = low_table();

  assign count_flush = !port_reg_req || count_read;
  assign count_slot  = port_reg_req ? read_index : count_turn;

  assign count_word = count_mem[flush_slot];
  assign count_wrap = !fresh_q && flush_low < count_word[4:0];

  clear_increment #(.WIDTH(27)) u_count (
    .clear    (fresh_q),
    .word     (count_word[31:5]),
    .carry_in (count_wrap),
    .sum      (count_sum[31:5])
  );

  assign count_sum[4:0] = flush_low;

  always_ff @(posedge clk_core)
    if (flush_q) count_mem[flush_slot] <= count_sum;

  // The answer register has no reset, because it is cleared in every cycle without an answer
  // and the clear then maps onto the flip-flops' own synchronous reset.
  always_ff @(posedge clk_core)
    count_answer <= count_read_q ? count_sum : '0;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      for (int i = 0; i < NCOUNT; i++) count_low[i] <= '0;
      count_turn   <= '0;
      count_fresh  <= 1'b1;
      fresh_q      <= 1'b1;
      round_done   <= 1'b0;
      flush_q      <= 1'b0;
      flush_slot   <= '0;
      flush_low    <= '0;
      count_read_q <= 1'b0;
    end else begin
      for (int i = 0; i < NCOUNT; i++)
        if (count_inc[i]) count_low[i] <= low_step(count_low[i]);
      if (!port_reg_req) begin
        count_turn <= (count_turn == 4'(NCOUNT - 1)) ? '0 : count_turn + 4'd1;
        if (count_turn == 4'(NCOUNT - 1)) round_done <= 1'b1;
      end
      if (round_done) count_fresh <= 1'b0;
      fresh_q      <= count_fresh;
      flush_q      <= count_flush;
      flush_slot   <= count_slot;
      flush_low    <= LOW_COUNT[count_low[count_slot]];
      count_read_q <= count_read;
    end

`ifndef SYNTHESIS
  // shadow counts, compared with every counter answer
  logic [31:0] shadow_count [NCOUNT];
  logic [31:0] shadow_expect;
  logic        answer_due;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      for (int i = 0; i < NCOUNT; i++) shadow_count[i] <= '0;
      shadow_expect <= '0;
      answer_due    <= 1'b0;
    end else begin
      for (int i = 0; i < NCOUNT; i++)
        if (count_inc[i]) shadow_count[i] <= shadow_count[i] + 32'd1;
      if (count_read) shadow_expect <= shadow_count[read_index];
      answer_due <= count_read_q;
      assert (!answer_due || !port_reg_ack || port_reg_rdata == shadow_expect)
        else $error("classifier: counter read answered %0d where %0d events came before the request",
                    port_reg_rdata, shadow_expect);
    end
`endif

  // PORT UNIT 0 REGISTERS
  logic rst_config;

  reset_sync u_rst_config (.clk(clk_core), .arst(arst), .rst(rst_config));

  // The registers keep their values over a core reset but take no write during one.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_core or posedge rst_config)
    if (rst_config) begin
      port_ctrl    <= 2'b11;
      default_mask <= '0;
      default_vid  <= 12'd1;
    end else if (port_reg_req && port_reg_we && !rst_core) begin
      case (port_reg_addr[7:0])
        8'h00: port_ctrl    <= port_reg_wdata[1:0];
        8'h01: default_mask <= port_reg_wdata[8:0];
        8'h02: default_vid  <= port_reg_wdata[11:0];
        default: ;
      endcase
    end
  /* verilator lint_on SYNCASYNCNET */

  logic [11:0] port_rdata_q;               // zero for counter reads

  assign port_reg_rdata = count_answer | 32'(port_rdata_q);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      port_reg_ack   <= 1'b0;
      port_rdata_q   <= '0;
    end else begin
      port_reg_ack <= (port_reg_req && !count_read) || count_read_q;
      if (port_reg_req && !port_reg_we)
        case (port_reg_addr[7:0])
          8'h00: port_rdata_q <= {10'h0, port_ctrl};
          8'h01: port_rdata_q <= {3'h0, default_mask};
          8'h02: port_rdata_q <= default_vid;
          default: port_rdata_q <= '0;
        endcase
    end

endmodule

// Adder or subtractor with the choice between its two first operands folded into the carry chain.
// It sits here because the unit's file list is fixed by its testbench.
/* verilator lint_off DECLFILENAME */
module pick_add #(
  parameter bit SUBTRACT = 1'b0            // sum = a - b - 1 + carry_in
) (
  input  logic        pick,                // take a1
  input  logic [31:0] a0,
  input  logic [31:0] a1,
  input  logic [31:0] b,
  input  logic        carry_in,
  output logic [31:0] sum
);

`ifdef SYNTHESIS
  // Each bit's LUT forms (pick ? a1 : a0) ^ b, or ^ ~b to subtract, as the propagate term. With
  // C and D low it gives b or ~b, which is the generate term that the chain takes whenever the
  // propagate term is low, so the choice costs no LUT of its own.
  localparam logic [15:0] BIT_INIT = SUBTRACT ? 16'hA965 : 16'h569A;
  logic [16:0] carry;

  assign carry[0] = carry_in;

  for (genvar i = 0; i < 16; i++) begin : g_slice
    CCU2C #(.INIT0(BIT_INIT), .INIT1(BIT_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")) u_slice (
      .CIN  (carry[i]),
      .A0   (b[2*i]),     .B0 (pick), .C0 (a0[2*i]),     .D0 (a1[2*i]),
      .A1   (b[2*i + 1]), .B1 (pick), .C1 (a0[2*i + 1]), .D1 (a1[2*i + 1]),
      .S0   (sum[2*i]),
      .S1   (sum[2*i + 1]),
      .COUT (carry[i + 1])
    );
  end
`else
  assign sum = (pick ? a1 : a0) + (SUBTRACT ? ~b : b) + 32'(carry_in);
`endif

endmodule

// Incrementer that takes its word as zero while clear is high.
module clear_increment #(
  parameter int WIDTH = 27
) (
  input  logic             clear,
  input  logic [WIDTH-1:0] word,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

`ifdef SYNTHESIS
  // Each bit's LUT forms word & !clear on inputs C and D, and A and B are tied low. The generate
  // term is the LUT with C and D low, which is 0 as an increment needs, so the clear costs no LUT.
  localparam int CELLS = (WIDTH + 1) / 2;
  logic [2*CELLS-1:0] word_full, sum_full;
  logic [CELLS:0]     carry;

  assign word_full = (2*CELLS)'(word);
  assign carry[0]  = carry_in;

  for (genvar i = 0; i < CELLS; i++) begin : g_slice
    CCU2C #(.INIT0(16'h00F0), .INIT1(16'h00F0), .INJECT1_0("NO"), .INJECT1_1("NO")) u_slice (
      .CIN  (carry[i]),
      .A0   (1'b0), .B0 (1'b0), .C0 (word_full[2*i]),     .D0 (clear),
      .A1   (1'b0), .B1 (1'b0), .C1 (word_full[2*i + 1]), .D1 (clear),
      .S0   (sum_full[2*i]),
      .S1   (sum_full[2*i + 1]),
      .COUT (carry[i + 1])
    );
  end

  assign sum = sum_full[WIDTH-1:0];
`else
  assign sum = (clear ? '0 : word) + WIDTH'(carry_in);
`endif

endmodule

`ifdef SYNTHESIS
// Port list of the ECP5 carry cell, which the flow's cell library does not declare.
(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0     = 16'h0000,
  parameter logic [15:0] INIT1     = 16'h0000,
  parameter string       INJECT1_0 = "YES",
  parameter string       INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0, A1, B1, C1, D1,
  output logic S0, S1, COUT
);
endmodule
`endif
