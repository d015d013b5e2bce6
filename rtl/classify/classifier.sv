// Header parser, stream table and arrival policer of one receive port.
module classifier
  import tsn_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int PORT     = 0,              // uniform with the other per-port units, no port-specific logic
  // verilator lint_on UNUSEDPARAM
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
  localparam int REC_WAIT = 16;            // pairs records up to 18 cycles after the sof word enters

  localparam logic [2:0] ROW_KEY    = 3'd0;   // key in bits 15:0, action in bits 31:18
  localparam logic [2:0] ROW_MAXLEN = 3'd1;
  localparam logic [2:0] ROW_BAG    = 3'd2;
  localparam logic [2:0] ROW_LAST   = 3'd3;   // last accepted timestamp, classes 1 and 2
                                              // rows 4 to 7: open, close of bank 0, then bank 1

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
  typedef enum logic [2:0] {H_IDLE, H_READ, H_READ_DATA, H_WRITE, H_NULL, H_NULL_ACK} host_state_t;

  // Bit 3 is never tested, since an empty group is flagged apart.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [1:0] lowest4(logic [3:0] v);
    if (v[0])      return 2'd0;
    else if (v[1]) return 2'd1;
    else if (v[2]) return 2'd2;
    else           return 2'd3;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // Written out bit by bit so that a pre-counter maps onto LUTs rather than a carry chain
  function automatic logic [4:0] bump(logic [4:0] value, logic up);
    logic carry;
    carry = up;
    for (int b = 0; b < 5; b++) begin
      bump[b] = value[b] ^ carry;
      carry   = carry && value[b];
    end
  endfunction

  function automatic logic [2:0] field_row(logic [2:0] field, logic shadow);
    case (field)
      F_OPEN:  return {1'b1, shadow, 1'b0};
      F_CLOSE: return {1'b1, shadow, 1'b1};
      F_BAG:   return ROW_BAG;
      F_MAXLEN: return ROW_MAXLEN;
      default: return ROW_KEY;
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

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) in_valid <= 1'b0;
    else          in_valid <= lane_valid;

  always_ff @(posedge clk_core) begin
    in_lane   <= lane;
    in_tag    <= lane_tag;
    in_status <= lane_status;
  end

  // FRAME TRACKING
  // Words outside a frame, as after a reset in mid-frame, are not passed on.
  logic        in_frame;
  logic        in_sof, in_word, in_eof;
  logic [3:0]  word_count;                 // frame words before this one, saturates at 15
  logic [3:0]  word_index;
  logic [11:0] byte_count;                 // bytes before this word plus 5, sticks at 2048 or more
  logic [11:0] frame_bytes;

  assign in_sof     = in_valid && in_lane.sof;
  assign in_word    = in_valid && (in_lane.sof || in_frame);
  assign in_eof     = in_word && in_lane.eof;
  assign word_index = in_sof ? 4'd0 : word_count;

  always_comb begin
    frame_bytes = in_sof ? 12'd5 : byte_count;
    if (!frame_bytes[11]) frame_bytes = frame_bytes + (in_lane.half ? 12'd1 : 12'd2);
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      in_frame   <= 1'b0;
      word_count <= '0;
      byte_count <= 12'd5;
    end else if (in_word) begin
      in_frame   <= !in_lane.eof;
      word_count <= (word_index == 4'hf) ? 4'hf : word_index + 4'd1;
      byte_count <= frame_bytes;
    end

  // HEADER PARSE
  // Type fields are checked at word 6, then 8 after an 802.1Q tag, then 3 words on after an R-tag.
  logic [15:0] field_now;                  // current word in wire byte order
  logic        vlan_tagged, rtag_seen, hdr_done, ptp;
  logic [3:0]  type_index;
  logic        at_type;

  assign field_now = {in_lane.data[7:0], in_lane.data[15:8]};
  assign at_type   = in_word && !in_sof && !hdr_done && word_index == type_index;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      vlan_tagged <= 1'b0;
      rtag_seen   <= 1'b0;
      hdr_done    <= 1'b0;
      ptp         <= 1'b0;
      type_index  <= 4'd6;
    end else if (in_sof) begin
      vlan_tagged <= 1'b0;
      rtag_seen   <= 1'b0;
      hdr_done    <= 1'b0;
      ptp         <= 1'b0;
      type_index  <= 4'd6;
    end else if (at_type) begin
      if (field_now == 16'h8100 && !vlan_tagged && !rtag_seen) begin
        vlan_tagged <= 1'b1;
        type_index  <= type_index + 4'd2;
      end else if (field_now == 16'hF1C1 && !rtag_seen) begin
        rtag_seen  <= 1'b1;
        type_index <= type_index + 4'd3;
      end else begin
        hdr_done <= 1'b1;
        ptp      <= field_now == 16'h88F7;
      end
    end

  // KEY COMPARE
  // The key register is loaded from the lane input, so the compare starts from a register. A key
  // that arrives while the key store is between the two writes of a host key write is compared
  // again in the next cycle, because the entry being written matches nothing in that cycle.
  logic [14:0] key_q;                      // {PCP, VID} for the word now on in_lane
  logic        tagged_next;
  logic        key_event, key_done, key_retry, key_take, key_flux;
  logic [63:0] match;
  logic [15:0]      group_hit;             // per group of four entries, registered at the key
  logic [15:0][1:0] group_low;             // lowest matching entry inside each group

  assign tagged_next = !in_sof && (vlan_tagged ||
                       (at_type && field_now == 16'h8100 && !rtag_seen));
  assign key_event   = (at_type && word_index == 4'd6 && field_now != 16'h8100) ||
                       (in_word && !in_sof && vlan_tagged && !key_done && word_index == 4'd7);
  assign key_take    = (key_event && !key_flux) || (key_retry && !in_sof);

  always_ff @(posedge clk_core)
    if (!(key_event && key_flux))
      key_q <= tagged_next ? {lane.data[7:5], lane.data[3:0], lane.data[15:8]} : {3'd0, default_vid};

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      key_done  <= 1'b0;
      key_retry <= 1'b0;
    end else begin
      key_retry <= key_event && key_flux;
      if (in_sof)        key_done <= 1'b0;
      else if (key_take) key_done <= 1'b1;
    end

  // The lowest matching entry wins. Its index is resolved inside each group in the compare cycle
  // and across groups in the first read cycle, to split the priority encoder over two cycles.
  always_ff @(posedge clk_core)
    if (key_take)
      for (int g = 0; g < 16; g++) begin
        group_hit[g] <= |match[g*4 +: 4];
        group_low[g] <= lowest4(match[g*4 +: 4]);
      end

  // TIMESTAMP PAIRING
  ts_state_t  ts_state;
  logic [3:0] frame_tag;
  logic [4:0] ts_wait;
  logic [3:0] tag_age;                     // frame tag minus record tag, 1 to 7 is older
  // verilator lint_off UNUSEDSIGNAL
  ts_rec_t    rec;                         // cycle number and PTP time are not used here
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] rec_delay;

  assign tag_age = frame_tag - ts_rec.tag;
  assign ts_pop  = ts_state == TS_WAIT && ts_valid && !tag_age[3];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      ts_state  <= TS_IDLE;
      frame_tag <= '0;
      ts_wait   <= '0;
      rec       <= '0;
      rec_delay <= '0;
    end else if (in_sof) begin
      ts_state  <= TS_WAIT;
      frame_tag <= in_tag;
      ts_wait   <= '0;
    end else if (ts_state == TS_WAIT) begin
      ts_wait <= ts_wait + 5'd1;
      if (ts_valid && tag_age == 4'd0) begin
        ts_state  <= TS_HAVE;
        rec       <= ts_rec;
        rec_delay <= ct_delay;
      end else if (ts_valid && tag_age[3]) begin
        ts_state <= TS_NONE;
      end else if (ts_wait == 5'(REC_WAIT)) begin
        ts_state <= TS_NONE;
      end
    end

  // RELEASE
  ticks_t release_q;

  always_ff @(posedge clk_core)
    release_q <= rec.ticks + ticks_t'(rec_delay);

  // LOOKUP SEQUENCE
  // Step 0 reads the close word of the record's bank, then open, key and action, maximum length,
  // BAG and last accepted timestamp. Each word is registered once after the block RAM.
  logic        loaded;
  logic        cls_done;
  logic        lk_start, lk_started, lk_reading;
  logic [3:0]  lk_step;                    // cycles since the start, saturates at 15
  logic [6:0]  first;
  logic [5:0]  idx_q;
  logic        hit_q, bank_q, bank_now;
  logic [8:0]  lk_addr;

  always_comb begin
    logic [3:0]      quad_hit;
    logic [3:0][1:0] quad_low;
    logic [3:0]      group_index;
    for (int q = 0; q < 4; q++) begin
      quad_hit[q] = |group_hit[q*4 +: 4];
      quad_low[q] = lowest4(group_hit[q*4 +: 4]);
    end
    group_index[3:2] = lowest4(quad_hit);
    group_index[1:0] = quad_low[group_index[3:2]];
    first = {|quad_hit, group_index, group_low[group_index]};
  end

  assign bank_now   = ts_state == TS_HAVE && rec.bank;
  assign lk_start   = key_done && (ts_state == TS_HAVE || ts_state == TS_NONE) && loaded &&
                      !lk_started && !cls_done;
  assign lk_reading = lk_start || (lk_step >= 4'd1 && lk_step <= 4'd5);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      lk_started <= 1'b0;
      lk_step    <= '0;
      idx_q      <= '0;
      hit_q      <= 1'b0;
      bank_q     <= 1'b0;
    end else if (in_sof) begin
      lk_started <= 1'b0;
      lk_step    <= '0;
    end else if (lk_start) begin
      lk_started <= 1'b1;
      lk_step    <= 4'd1;
      idx_q      <= first[5:0];
      hit_q      <= first[6];
      bank_q     <= bank_now;
    end else if (lk_step != 4'd0 && lk_step != 4'hf) begin
      lk_step <= lk_step + 4'd1;
    end

  always_comb
    case (lk_step)
      4'd1:    lk_addr = {idx_q, 1'b1, bank_q, 1'b0};
      4'd2:    lk_addr = {idx_q, ROW_KEY};
      4'd3:    lk_addr = {idx_q, ROW_MAXLEN};
      4'd4:    lk_addr = {idx_q, ROW_BAG};
      4'd5:    lk_addr = {idx_q, ROW_LAST};
      default: lk_addr = {first[5:0], 1'b1, bank_now, 1'b1};
    endcase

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
  logic                state_wr;           // accepted class 1 or 2 frame, cycle after the decision
  logic                host_key_write;
  logic [5:0]          host_entry;
  logic                key_op;             // cycle after a host key write

  assign epoch_tick = epoch_count == AGE_LOG2'(1);
  assign age_addr   = (lk_step == 4'd7) ? idx_q : sweep_pos[5:0];
  assign age_now    = age[age_addr];
  assign sweep_step = !sweep_pos[6] && lk_step != 4'd7 && !host_key_write && !state_wr;

  always_ff @(posedge clk_core)
    if (host_key_write)  age[host_entry]     <= 2'd2;
    else if (state_wr)   age[idx_q]          <= 2'd0;
    else if (sweep_step) age[sweep_pos[5:0]] <= (sweep_clear || age_now != 2'd0) ? 2'd2 : 2'd1;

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
  // verilator lint_off UNUSEDSIGNAL
  logic [35:0]  rd_data;                   // bits 35:32 are never written
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]  ram_q;
  logic         lt_close, ge_open, rate_bad, rate_short, maxlen_ok;
  ticks_t       deadline_q, limit_q;
  logic [10:0]  max_len;
  action_t      act;

  // (ticks - BAG) - last is negative exactly when less than the BAG has passed
  assign rate_short = ticks_before(limit_q, ram_q);

  always_ff @(posedge clk_core)
    ram_q <= rd_data[31:0];

  // The action word is taken straight from the block RAM so that the decision starts from a register.
  // One subtractor serves both window edges, close in step 2 and open in step 3. Its carry out
  // is phase < edge, and at the close its sum is the time left minus one ns, from which step 3
  // forms the deadline as release + floor((close - phase) / 8).
  logic [32:0] edge_gap;                   // {phase < edge, edge - phase - 1}
  logic [31:0] left_q;
  logic        phase_below;

  assign edge_gap    = {1'b0, ram_q} + {1'b0, ~rec.phase};
  assign phase_below = edge_gap[32];

  always_ff @(posedge clk_core) begin
    if (lk_step == 4'd2) begin
      lt_close <= phase_below;
      left_q   <= edge_gap[31:0];
    end
    if (lk_step == 4'd3) begin
      ge_open    <= !phase_below;
      deadline_q <= release_q + ticks_t'(left_q[31:3]) + ticks_t'(&left_q[2:0]);
    end
    if (lk_step == 4'd3) act      <= action_t'(rd_data[31:18]);
    if (lk_step == 4'd5) begin
      max_len <= ram_q[10:0];
    end
    if (lk_step == 4'd6) limit_q  <= rec.ticks - ticks_t'(ram_q[23:0]);
    if (lk_step == 4'd7) rate_bad <= rate_short && !age_now[1];
  end

  assign maxlen_ok = lk_step >= 4'd6;

  // DECISION
  // A frame that ends before its lookup is done is dropped at its eof word as a receive error.
  logic        enabled, looked, rate_path, fire, pending;
  logic        ptp_trap, hit_now, trap_now, armed_now, len_armed, over_length;
  // verilator lint_off UNUSEDSIGNAL
  logic [12:0] length_left;                // only its sign is used
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]  tclass_now;
  logic [8:0]  mask_now;
  logic [3:0]  reason_now;

  assign enabled   = port_ctrl[0] && loaded;
  assign ptp_trap  = ptp && port_ctrl[1];
  assign rate_path = hit_q && (act.tclass == 2'd1 || act.tclass == 2'd2) && !ptp_trap;
  assign looked    = lk_step >= 4'd4 && !(rate_path && lk_step < 4'd8);
  assign pending   = in_sof || !cls_done;
  assign fire      = pending && ((!in_sof && hdr_done && (looked || !enabled)) || in_eof);

  // An eof on the lane input in the decision cycle belongs to the frame being
  // decided, so a bad end that arrives there still counts.
  logic lane_bad_end;
  assign lane_bad_end = lane_valid && lane.eof && !in_eof &&
                        (lane_status.runt || lane_status.oversize || lane_status.rx_err);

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
    else if (in_eof && (in_status.runt || in_status.oversize || in_status.rx_err)) reason_now = 4'(DROP_RX);
    else if (lane_bad_end)                                                reason_now = 4'(DROP_RX);
    else if (ts_state != TS_HAVE)                                         reason_now = 4'(DROP_NO_TS);
    else if (mask_now == '0)                                              reason_now = 4'(DROP_NO_ROUTE);
    else if (tclass_now == 2'd3 && !rec.sched_on)                         reason_now = 4'(DROP_NO_SCHED);
    else if (tclass_now == 2'd3 && !(ge_open && lt_close))                reason_now = 4'(DROP_WINDOW);
    else if ((tclass_now == 2'd1 || tclass_now == 2'd2) && rate_bad)      reason_now = 4'(DROP_RATE);
    else                                                                  reason_now = 4'(DROP_NONE);

    armed_now   = reason_now == 4'(DROP_NONE) && tclass_now != 2'd0;
    // The frame with its FCS is over MAX_LEN when MAX_LEN - (bytes before the word + 5) - 1 +
    // half is negative. The offset of 5 is carried in the byte count, so one carry chain decides.
    length_left = {2'b00, max_len} + ~{1'b0, byte_count} + 13'(in_lane.half);
    over_length = length_left[12];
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
    logic       trap;
  } verdict_t;

  verdict_t verdict;

  always_comb begin
    cls.drop         = verdict.drop;
    cls.reason       = verdict.reason;
    cls.hit          = verdict.hit;
    cls.stream       = verdict.stream;
    cls.tclass       = verdict.tclass;
    cls.mask         = verdict.mask;
    cls.cb_role      = verdict.cb_role;
    cls.trap         = verdict.trap;
    cls.ts_ticks     = rec.ticks;
    cls.release_tick = release_q;
    cls.deadline     = deadline_q;
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      cls_valid <= 1'b0;
      verdict   <= '0;
      cls_done  <= 1'b0;
      len_armed <= 1'b0;
    end else begin
      cls_valid <= fire;
      if (pending) begin
        verdict.drop    <= reason_now != 4'(DROP_NONE);
        verdict.reason  <= reason_now;
        verdict.hit     <= hit_now;
        verdict.stream  <= hit_now ? idx_q : 6'd0;
        verdict.tclass  <= tclass_now;
        verdict.mask    <= mask_now;
        verdict.cb_role <= hit_now ? act.cb_role : 2'd0;
        verdict.trap    <= trap_now;
        len_armed       <= armed_now;
      end
      if (pending && reason_now == 4'(DROP_RX)) begin
        verdict        <= '0;                  // a frame that ends before its decision reports no hit
        verdict.drop   <= 1'b1;
        verdict.reason <= 4'(DROP_RX);
      end
      if (fire)        cls_done <= 1'b1;
      else if (in_sof) cls_done <= 1'b0;
    end

  // OUTPUT STAGE
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      out_valid <= 1'b0;
      out_drop  <= 1'b0;
    end else begin
      out_valid <= in_word;
      out_drop  <= in_eof && maxlen_ok && over_length && (pending ? armed_now : len_armed);
    end

  always_ff @(posedge clk_core) begin
    out_lane   <= in_lane;
    out_status <= in_status;
  end

  // HOST ACCESS TO THE STREAM TABLE
  // The lookup owns the read port for its six reads, and host accesses wait for it. After every
  // core reset the key store is cleared and reloaded from row 0 of each entry, because a reset
  // can cut a key store write short while the block RAM keeps the configuration.
  host_state_t host_state;
  logic [2:0]  host_field;
  logic [2:0]  host_row;
  logic [31:0] host_wdata;
  logic        host_rd_issue, host_wr_go, host_window_drop;
  logic [6:0]  reload_next;                // next entry to read, 64 when all are read
  logic        reload_read, reload_flight, reload_last;
  logic [5:0]  reload_entry;
  logic        keys_ready;                 // key store cleared after the reset
  logic        reload_gap;                 // a reload load went to the key store in the last cycle
  logic [8:0]  rd_addr;
  logic [3:0]  wr_lanes;
  logic [8:0]  wr_addr;
  logic [35:0] wr_data;

  assign host_row         = field_row(host_field, !core_bank);
  assign host_rd_issue    = host_state == H_READ && !lk_reading;
  // The reload reads every other cycle at most, and never while a host write is requested or
  // waits, so it cannot read a row in the cycle it is written and its key store loads keep their
  // distance from each other and from a host key load.
  assign reload_read      = !loaded && keys_ready && !reload_next[6] && !lk_reading && !host_rd_issue &&
                            host_state != H_WRITE && !(host_state == H_IDLE && st_reg_req) && !key_op &&
                            !reload_flight;
  assign host_window_drop = host_state == H_WRITE && (host_field == F_OPEN || host_field == F_CLOSE) &&
                            core_swap_pending;
  assign host_wr_go       = host_state == H_WRITE && !host_window_drop && !state_wr && !lk_reading &&
                            !reload_gap;
  assign host_key_write   = host_wr_go && host_field == F_KEY;

  always_comb
    if (lk_reading)         rd_addr = lk_addr;
    else if (host_rd_issue) rd_addr = {host_entry, host_row};
    else                    rd_addr = {reload_next[5:0], ROW_KEY};

  always_comb begin
    wr_lanes = '0;
    wr_addr  = {host_entry, host_row};
    wr_data  = '0;
    if (state_wr) begin
      wr_lanes = 4'hf;
      wr_addr  = {idx_q, ROW_LAST};
      wr_data  = {4'h0, rec.ticks};
    end else if (host_wr_go) begin
      case (host_field)
        F_KEY: begin
          wr_lanes = 4'b0011;
          wr_data  = {20'h0, host_wdata[31], host_wdata[14:0]};
        end
        F_ACTION: begin
          wr_lanes = 4'b1100;
          wr_data  = {4'h0, host_wdata[20], host_wdata[17:16], host_wdata[13:12], host_wdata[8:0], 18'h0};
        end
        F_BAG: begin
          wr_lanes = 4'hf;
          wr_data  = {12'h0, host_wdata[23:0]};
        end
        F_MAXLEN: begin
          wr_lanes = 4'hf;
          wr_data  = {25'h0, host_wdata[10:0]};
        end
        default: begin
          wr_lanes = 4'hf;
          wr_data  = {4'h0, host_wdata};
        end
      endcase
    end
  end

  stream_ram u_ram (
    .clk      (clk_core),
    .wr_lanes (wr_lanes),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data)
  );

  // The record and the entry index of an accepted frame hold for at least two cycles after its
  // decision, so the state write takes them from there.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) state_wr <= 1'b0;
    else          state_wr <= accept_rate;

  // key store reload
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      reload_next   <= '0;
      reload_flight <= 1'b0;
      reload_gap    <= 1'b0;
      reload_entry  <= '0;
      reload_last   <= 1'b0;
      loaded        <= 1'b0;
    end else begin
      reload_flight <= reload_read;
      reload_gap    <= reload_flight;
      reload_entry  <= reload_next[5:0];
      if (reload_read) reload_next <= reload_next + 7'd1;
      if (reload_flight && reload_entry == 6'd63) reload_last <= 1'b1;
      if (reload_last && !sweep_clear) loaded <= 1'b1;
    end

  // key store
  // No reload load is in flight while a host write waits, so the entry and key can be selected on
  // the host state alone, which keeps the write decision off the copy read.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) key_op <= 1'b0;
    else          key_op <= host_key_write;

  stream_keys u_keys (
    .clk        (clk_core),
    .rst        (rst_core),
    .key        (key_q),
    .match      (match),
    .flux       (key_flux),
    .ready      (keys_ready),
    .load       (host_key_write || reload_flight),
    .replace    (host_key_write),
    .load_entry (host_state == H_WRITE ? host_entry : reload_entry),
    .load_key   (host_state == H_WRITE ? {host_wdata[31], host_wdata[14:0]} : rd_data[15:0])
  );

  // host request
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      host_state       <= H_IDLE;
      host_entry       <= '0;
      host_field       <= '0;
      host_wdata       <= '0;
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
            host_wdata <= st_reg_wdata;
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
            F_KEY:    st_reg_rdata <= {rd_data[15], 16'h0, rd_data[14:0]};
            F_ACTION: st_reg_rdata <= {11'h0, rd_data[31], 2'b00, rd_data[30:29], 2'b00, rd_data[28:27],
                                       3'b000, rd_data[26:18]};
            F_BAG:    st_reg_rdata <= {8'h0, rd_data[23:0]};
            F_MAXLEN: st_reg_rdata <= {21'h0, rd_data[10:0]};
            default:  st_reg_rdata <= rd_data[31:0];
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
          if (host_window_drop || host_wr_go) begin
            err_shadow_write <= host_window_drop;
            st_reg_ack       <= 1'b1;
            host_state       <= H_IDLE;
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
    for (int r = 1; r <= 8; r++)
      count_inc[2 + r] = (cls_valid && cls.drop && cls.reason == 4'(r)) || (r == DROP_LENGTH && out_drop);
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

  // Each counter has a five-bit pre-counter, which is added to its word in block RAM once in every
  // round of eleven flush slots. A register request takes the block RAM read of its cycle, so that a
  // counter read is answered in the next cycle from the block RAM alone. A request that is not a
  // counter read sets the read word to zero for the OR into port_reg_rdata.
  logic [4:0]        count_pend [NCOUNT];
  logic [3:0]        count_turn;           // next counter to flush
  logic [NCOUNT-1:0] count_seen;           // written since the reset, else reads as zero
  logic              count_flush, count_zero, count_hold;
  logic [3:0]        count_addr;
  logic [31:0]       count_word;           // block RAM read word
  logic              flush_q;
  logic [3:0]        flush_slot;
  logic [4:0]        flush_add;

  (* ram_style = "block", no_rw_check *) logic [31:0] count_mem [16];

  // A counter read of the word being written would return an undefined word, so that write waits
  // one cycle. The read returns the old word, the write then adds to the same word, and the
  // cycle after a request never has another.
  assign count_hold  = flush_q && count_read && read_index == flush_slot;
  assign count_flush = !port_reg_req;
  assign count_addr  = port_reg_req ? read_index : count_turn;
  assign count_zero  = (port_reg_req && !count_read) || !count_seen[count_addr];

  always_ff @(posedge clk_core)
    if (count_zero) count_word <= '0;
    else            count_word <= count_mem[count_addr];

  always_ff @(posedge clk_core)
    if (flush_q && !count_hold) count_mem[flush_slot] <= count_word + 32'(flush_add);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      for (int i = 0; i < NCOUNT; i++) count_pend[i] <= '0;
      count_turn <= '0;
      count_seen <= '0;
      flush_q    <= 1'b0;
      flush_slot <= '0;
      flush_add  <= '0;
    end else begin
      for (int i = 0; i < NCOUNT; i++)
        if (count_flush && count_turn == 4'(i)) count_pend[i] <= 5'(count_inc[i]);
        else                                    count_pend[i] <= bump(count_pend[i], count_inc[i]);
      if (count_flush) count_turn <= (count_turn == 4'(NCOUNT - 1)) ? '0 : count_turn + 4'd1;
      if (flush_q && !count_hold) count_seen[flush_slot] <= 1'b1;

      if (!count_hold) begin
        flush_q    <= count_flush;
        flush_slot <= count_turn;
        flush_add  <= count_pend[count_turn];
      end
    end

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

  assign port_reg_rdata = count_word | 32'(port_rdata_q);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      port_reg_ack   <= 1'b0;
      port_rdata_q   <= '0;
    end else begin
      port_reg_ack <= port_reg_req;
      if (port_reg_req && !port_reg_we)
        case (port_reg_addr[7:0])
          8'h00: port_rdata_q <= {10'h0, port_ctrl};
          8'h01: port_rdata_q <= {3'h0, default_mask};
          8'h02: port_rdata_q <= default_vid;
          default: port_rdata_q <= '0;
        endcase
    end

endmodule
