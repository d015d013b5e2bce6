// Transmit MAC in clk_tx: release, gate and deadline decisions, preamble, data, padding and FCS symbols.
module tx_mac
  import tsn_pkg::*;
  import mac_pkg::*;
#(
  parameter bit INSERT_RTAG     = 1'b1,          // the lane may insert an R-tag (ports 0 and 4)
  parameter int PIN_TICKS       = 1,             // tx_data register to the pins (ODDR)
  // The parameter shadows the package constant so that a testbench can set it.
  /* verilator lint_off VARHIDDEN */
  parameter int GATE_LEAD_TICKS = tsn_pkg::GATE_LEAD_TICKS   // gate_tx describes this many ticks ahead of ticks_tx
  /* verilator lint_on VARHIDDEN */
) (
  input  logic               clk_tx,
  input  logic               rst_tx,

  input  logic               tf_reset,           // read side of the transmit FIFO in reset
  input  logic               tf_valid,
  input  logic [35:0]        tf_word,
  input  logic               tf_plenty,          // the frame's first four words are in the transmit FIFO
  input  logic               ends_pending,       // a last word is in the transmit FIFO
  output logic               tf_pop,
  output logic               tf_drain,           // M_DROP as a register, the FIFO moves a word a tick
  output logic               ends_pop,

  input  ticks_t             ticks_delayed,      // ticks_tx of COPY_LAG ticks before
  input  logic [3:0]         gate_tx,
  input  logic               wire_busy,
  output tx_sym_t            sym,

  output logic               ev_drop_gate,
  output logic               ev_drop_late,
  output logic               ev_cut_deadline,
  output logic               ev_cut_gate,

  output logic               host_sfd          // first preamble tick of a host frame, its SFD pin tick less 9
);

  // TIMING
  // A symbol decided in tick t is on the pins in tick t + PIPE_TICKS: one tick in
  // the symbol register, one in tx_data and PIN_TICKS in the ODDR.
  localparam int PIPE_TICKS    = 2 + PIN_TICKS;
  localparam int TX_LEAD       = PREAMBLE_LEN + PIPE_TICKS;   // first preamble decision to the SFD at the pins
  localparam int GATE_DELAY    = GATE_LEAD_TICKS > PIPE_TICKS ? GATE_LEAD_TICKS - PIPE_TICKS : 0;
  localparam int MIN_DATA      = MIN_FRAME - 4;
  localparam int EVENT_GAP     = 6;
  localparam int START_WAIT    = 2;              // ticks a scheduled start may wait for the gap to end
  localparam int COPY_LAG      = TICKS_PIPE_TICKS + 1;
  localparam int TAG_TICKS     = 6;              // an R-tag on the wire

  typedef enum logic [3:0] {
    M_IDLE, M_RELEASE, M_DEADLINE, M_WAIT, M_PRE, M_DATA, M_PAD, M_FCS, M_DROP, M_HOLD
  } mstate_t;

  // TRANSMIT FIFO WORD
  logic [3:0]  ctrl;
  logic [31:0] data;
  logic        is_data;
  logic        is_last;
  // The MAC needs only sched and the class from the flags word.
  /* verilator lint_off UNUSEDSIGNAL */
  tf_flags_t   word_flags;
  /* verilator lint_on UNUSEDSIGNAL */

  assign {ctrl, data} = tf_word;
  assign word_flags   = data;
  assign is_data      = ctrl == TF_DATA;
  assign is_last      = ctrl[3];

  // FRAME STATE
  mstate_t     state;
  logic        sched;
  logic [1:0]  tclass;
  ticks_t      target;                           // release while waiting, deadline once started
  ticks_t      remaining;                        // target - ticks_delayed
  logic        deadline_next;                    // deadline_reached on the next tick
  logic        hit;                              // this tick is release - TX_LEAD
  logic        late;                             // release - TX_LEAD has passed
  logic [1:0]  delay;                            // ticks the scheduled start waited for the wire
  logic        deadline_reached;                 // a symbol decided now reaches the pins at or after the deadline
  logic [2:0]  pre_count;
  logic [1:0]  byte_index;
  logic [5:0]  data_count;                       // saturates above MIN_DATA
  logic [5:0]  data_count_next;
  logic        padded;
  logic        stomp;
  logic        need_drop;
  logic [1:0]  fcs_index;
  logic [2:0]  gap;
  logic        gap_zero;
  logic        data_ready;

  assign data_count_next = 6'(ripple_up(8'(data_count)));

  // The padding tests are built from the bits, since a compare with a constant
  // otherwise becomes a carry chain whose carry-out feeds logic.
  function automatic logic count_below(logic [5:0] value, logic [5:0] limit);
    logic below = 1'b0;
    logic equal = 1'b1;
    for (int i = 5; i >= 0; i--) begin
      below = below | (equal & !value[i] & limit[i]);
      equal = equal & (value[i] == limit[i]);
    end
    return below;
  endfunction

  logic pad_after_last;                          // data_count < MIN_DATA - 1
  logic err_padded;                              // data_count < MIN_DATA
  logic still_counting;                          // data_count <= MIN_DATA

  assign pad_after_last = count_below(data_count, 6'(MIN_DATA - 1));
  assign err_padded     = count_below(data_count, 6'(MIN_DATA));
  assign still_counting = count_below(data_count, 6'(MIN_DATA + 1));
  assign data_ready      = ends_pending || tf_plenty;

  // GATE AT THE PINS
  // The cut decision is registered from the gate one stage before the end of the
  // delay line and from the deadline compare, so it arrives at the sequencer
  // without logic in front. The class is set at TF_FLAGS, many ticks before the
  // first cut test.
  logic [1:0] gate_class;
  logic       cut_now;
  logic       late_close;                        // scheduled copy with an inserted R-tag
  logic       early_cut;                         // scheduled frame with its R-tag removed
  logic       gate_sched_late;                   // the class 3 gate at the pins 6 ticks ago

  assign gate_class = sched ? 2'(CLASS_SCHED) : tclass;

  // LATE CLASS 3 CLOSE
  // A copy with an inserted R-tag is 6 bytes longer than the frame policed against its
  // window, so the class 3 close reaches it 6 ticks late. The open is not moved.
  localparam int LATE_LEN = (GATE_DELAY > 1 ? GATE_DELAY - 1 : 0) + 6;

  logic [LATE_LEN-1:0] gate_sched_line;

  always_ff @(posedge clk_tx)
    gate_sched_line <= {gate_sched_line[LATE_LEN-2:0], gate_tx[CLASS_SCHED]};

  assign gate_sched_late = gate_sched_line[LATE_LEN-1];

  if (GATE_DELAY == 0) begin : g_gate_now
    assign cut_now = (sched && deadline_reached) || !(gate_tx[gate_class] || (late_close && gate_sched_late));
  end else begin : g_gate_delay
    logic gate_ahead;                            // the gate at the pins one tick from now

    if (GATE_DELAY == 1) begin : g_one
      assign gate_ahead = gate_tx[gate_class];
    end else begin : g_line
      // Only the frame's own gate is delayed. The class is set at least ten ticks
      // before the first cut test, so the line is refilled by then.
      logic gate_line [GATE_DELAY - 1];
      always_ff @(posedge clk_tx) begin
        gate_line[0] <= gate_tx[gate_class];
        for (int i = 1; i < GATE_DELAY - 1; i++) gate_line[i] <= gate_line[i-1];
      end
      assign gate_ahead = gate_line[GATE_DELAY-2];
    end

    always_ff @(posedge clk_tx or posedge rst_tx)
      if (rst_tx) cut_now <= 1'b0;
      else        cut_now <= (sched && deadline_next) || !(gate_ahead || (late_close && gate_sched_late));
  end

  // TIME COMPARES
  // One subtractor serves the release and the deadline, because target holds the
  // release until the frame starts and the deadline after. Each compare with
  // ticks_tx, modulo 2^32, becomes a test of the difference against a small
  // constant. The difference is registered as its sign, zero flags of three
  // groups of its upper bits and its low bits, and the tests are made from these
  // one tick later. The zero test is split so that each flag is a short tree
  // behind the carry chain. ticks_tx advances by one a tick, so the cut test of
  // the next tick uses the constant one higher.
  // The count is COPY_LAG ticks old, and a frame whose R-tag was inserted or
  // removed keeps the deadline of the frame that was received. Both move the
  // constants instead of the operands. Each test is a window of 2^31 ticks
  // modulo 2^32 that ends at its constant, so moving the constant is exact.
  localparam int START_AHEAD = TX_LEAD + 1 + COPY_LAG;
  localparam int CUT_AHEAD   = PIPE_TICKS + 1 + COPY_LAG;
  localparam int LOW_W       = $clog2(START_AHEAD + 2);
  localparam int SPLIT       = LOW_W + (31 - LOW_W) / 3;
  localparam int SPLIT2      = LOW_W + 2 * (31 - LOW_W) / 3;

  logic             behind;                      // sign of the difference
  logic [2:0]       zero_parts;                  // groups of bits 30 to LOW_W that are zero
  logic             near;                        // bits 30 to LOW_W of the difference are zero
  logic [LOW_W-1:0] low;

  assign remaining = target - ticks_delayed;

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      behind     <= 1'b0;
      zero_parts <= '0;
      low        <= '0;
    end else begin
      behind     <= remaining[31];
      zero_parts <= {remaining[30:SPLIT2] == '0, remaining[SPLIT2-1:SPLIT] == '0,
                     remaining[SPLIT-1:LOW_W] == '0};
      low        <= remaining[LOW_W-1:0];
    end

  assign near = &zero_parts;

  // A start that waited for the wire moves the deadline with it, so that the frame
  // is cut exactly where it would have been on its release. The cut tests are
  // tables of the tag, the wait and low, because adders here became carry
  // chains. The constant falls to -1 for an inserted tag and a wait of two
  // ticks, where the test is the sign alone.
  localparam int CUT_CASES = 16 << LOW_W;

  function automatic logic [CUT_CASES-1:0] cut_cases(int ahead);
    for (int i = 0; i < CUT_CASES; i++) begin
      int limit = (i >> (LOW_W + 3)) != 0 ? ahead - TAG_TICKS : ((i >> (LOW_W + 2)) & 1) != 0 ? ahead + TAG_TICKS : ahead;
      cut_cases[i] = (i & ((1 << LOW_W) - 1)) + ((i >> LOW_W) & 3) <= limit;
    end
  endfunction

  // The cut test of this tick is the registered test of the tick before, because
  // the deadline, the tag and the wait are all settled long before the first byte.
  localparam logic [CUT_CASES-1:0] NEXT_TABLE = cut_cases(CUT_AHEAD + 1);

  logic [LOW_W+3:0] cut_index;

  assign cut_index     = {late_close, early_cut, delay, low};
  assign hit           = !behind && near && low == LOW_W'(START_AHEAD);
  assign late          = behind ^ (near && low < LOW_W'(START_AHEAD));
  assign deadline_next = behind ^ (near && NEXT_TABLE[cut_index]);

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) deadline_reached <= 1'b0;
    else        deadline_reached <= deadline_next;

  // POP
  // The FIFO ignores a pop while its output is empty or in reset, so tf_valid and
  // tf_reset are left out of the pop term to shorten the path into the FIFO. The
  // converter always writes TF_FLAGS, TF_RELEASE and TF_DEADLINE together and the
  // FIFO is only ever flushed whole, so the two time words are popped unchecked.
  // TF_DEADLINE stays at the head until the first preamble tick, where it is
  // loaded into target and popped.
  // M_DROP pops in every tick, which tf_drain promises the FIFO. Every frame in the
  // FIFO ends with a last word, so the drop never reaches the next TF_FLAGS.
  logic word_end;                                // the byte issued now is the last of the head word
  logic err_end;                                 // TF_LAST_ERR at the head, where the FCS goes

  assign err_end = tf_valid && ctrl == TF_LAST_ERR;

  assign word_end = ctrl == TF_LAST_ERR || (is_data && byte_index == 2'd3) ||
                    (ctrl[3:2] == 2'b10 && byte_index == ctrl[1:0]);

  always_comb begin
    tf_pop = 1'b0;
    case (state)
      M_IDLE:     tf_pop = gap_zero;
      M_RELEASE:  tf_pop = 1'b1;
      M_PRE:      tf_pop = pre_count == 3'd1;
      // A word is popped after its last byte even when that byte is cut, because the
      // rest of a cut frame is dropped anyway. This keeps the cut decision off the pop path.
      M_DATA:     tf_pop = word_end;
      M_DROP:     tf_pop = 1'b1;
      default:    tf_pop = 1'b0;
    endcase
  end

  assign ends_pop = tf_pop && tf_valid && is_last;

  // SEQUENCER
  sym_kind_t  sym_kind;
  logic [1:0] sym_index;
  logic       sym_stomp;

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      state           <= M_IDLE;
      tf_drain        <= 1'b0;
      sched           <= 1'b0;
      late_close      <= 1'b0;
      early_cut       <= 1'b0;
      tclass          <= '0;
      target          <= '0;
      delay           <= '0;
      pre_count       <= '0;
      byte_index      <= '0;
      data_count      <= '0;
      padded          <= 1'b0;
      stomp           <= 1'b0;
      need_drop       <= 1'b0;
      fcs_index       <= '0;
      gap             <= '0;
      gap_zero        <= 1'b1;
      sym_kind        <= SYM_IDLE;
      sym_index       <= '0;
      sym_stomp       <= 1'b0;
      ev_drop_gate    <= 1'b0;
      ev_drop_late    <= 1'b0;
      ev_cut_deadline <= 1'b0;
      ev_cut_gate     <= 1'b0;
    end else begin
      sym_kind        <= SYM_IDLE;
      sym_index       <= '0;
      sym_stomp       <= 1'b0;
      ev_drop_gate    <= 1'b0;
      ev_drop_late    <= 1'b0;
      ev_cut_deadline <= 1'b0;
      ev_cut_gate     <= 1'b0;
      if (gap != '0) gap <= 3'(ripple_down(8'(gap)));
      gap_zero <= gap <= 3'd1;

      case (state)
        M_IDLE: begin
          if (tf_valid && gap_zero && ctrl == TF_FLAGS) begin
            sched      <= word_flags.sched;
            late_close <= INSERT_RTAG && word_flags.sched && word_flags.rtag_inserted;
            early_cut  <= word_flags.sched && word_flags.rtag_removed;
            tclass     <= word_flags.tclass;
            state  <= M_RELEASE;
          end
        end

        M_RELEASE: begin
          if (tf_reset) state <= M_IDLE;
          else if (tf_valid) begin
            target <= data;
            state  <= ctrl == TF_RELEASE ? M_DEADLINE : M_IDLE;
          end
        end

        // The time compares need this tick after TF_RELEASE. The converter writes the
        // three header words in consecutive core cycles, so TF_DEADLINE is at the
        // head by the first tick of M_WAIT although the FIFO moves a word every
        // second tick.
        M_DEADLINE: begin
          state <= tf_reset ? M_IDLE : M_WAIT;
        end

        M_WAIT: begin
          pre_count  <= 3'd1;
          byte_index <= '0;
          data_count <= '0;
          padded     <= 1'b0;
          stomp      <= 1'b0;
          fcs_index  <= '0;
          delay      <= '0;
          if (tf_reset) state <= M_IDLE;
          else if (sched) begin
            if (late) begin
              ev_drop_late <= 1'b1;
              gap          <= 3'(EVENT_GAP);
              gap_zero     <= 1'b0;
              state        <= M_DROP;
              tf_drain     <= 1'b1;
            end else if (hit && wire_busy) begin
              delay <= 2'd1;
              state <= M_HOLD;
            end else if (hit && !gate_tx[CLASS_SCHED]) begin
              ev_drop_gate <= 1'b1;
              gap          <= 3'(EVENT_GAP);
              gap_zero     <= 1'b0;
              state        <= M_DROP;
              tf_drain     <= 1'b1;
            end else if (hit) begin
              sym_kind <= SYM_PRE;
              state    <= M_PRE;
            end
          end else if (!wire_busy && gate_tx[tclass] && data_ready) begin
            sym_kind <= SYM_PRE;
            state    <= M_PRE;
          end
        end

        // The capture of the SFD can bring two releases of one ingress port up to two
        // ticks closer than the frames were at the receive pins. A start tick that finds
        // the wire in the last START_WAIT ticks of its gap therefore waits for the gap to
        // end instead of dropping the frame, and the gate is tested on the tick it starts.
        M_HOLD: begin
          if (tf_reset) state <= M_IDLE;
          else if (wire_busy && delay == 2'(START_WAIT)) begin
            ev_drop_late <= 1'b1;
            gap          <= 3'(EVENT_GAP);
            gap_zero     <= 1'b0;
            state        <= M_DROP;
            tf_drain     <= 1'b1;
          end else if (wire_busy) begin
            delay <= 2'(ripple_up(8'(delay)));
          end else if (!gate_tx[CLASS_SCHED]) begin
            ev_drop_gate <= 1'b1;
            gap          <= 3'(EVENT_GAP);
            gap_zero     <= 1'b0;
            state        <= M_DROP;
            tf_drain     <= 1'b1;
          end else begin
            sym_kind <= SYM_PRE;
            state    <= M_PRE;
          end
        end

        // The deadline is loaded on the first preamble tick, where it is still at the
        // head, so that the start decision does not reach the enable of target.
        M_PRE: begin
          if (pre_count == 3'd1) target <= data;
          if (tf_reset) state <= M_IDLE;
          else if (pre_count == 3'(PREAMBLE_LEN)) begin
            sym_kind <= SYM_SFD;
            state    <= M_DATA;
          end else begin
            sym_kind  <= SYM_PRE;
            pre_count <= 3'(ripple_up(8'(pre_count)));
          end
        end

        M_DATA: begin
          fcs_index <= 2'd1;
          if (tf_reset) begin
            state <= M_IDLE;                     // the output stage ends the frame stomped
          end else if (err_end && err_padded) begin
            // A short err frame is still padded, then stomped. The first pad byte goes
            // out in this cycle to keep the symbol stream without a hole. Padding is
            // exempt from the cut, so cut_now is not tested here.
            sym_kind   <= SYM_DATA;
            data_count <= data_count_next;
            stomp      <= 1'b1;
            padded     <= 1'b1;
            need_drop  <= 1'b0;
            fcs_index  <= '0;
            state      <= data_count == 6'(MIN_DATA - 1) ? M_FCS : M_PAD;
          end else if (cut_now || !tf_valid || !(is_data || is_last) || ctrl == TF_LAST_ERR) begin
            sym_kind  <= SYM_FCS;
            sym_stomp <= 1'b1;
            stomp     <= 1'b1;
            state     <= M_FCS;
            need_drop <= !ends_pop;           // the rest of the frame is still queued
            // An err frame reaching its end is already stomped and is not counted as cut.
            if (cut_now && !err_end) begin
              ev_cut_deadline <= sched && deadline_reached;
              ev_cut_gate     <= !(sched && deadline_reached);
              gap             <= 3'(EVENT_GAP);
              gap_zero        <= 1'b0;
            end
          end else begin
            sym_kind <= SYM_DATA;
            if (still_counting) data_count <= data_count_next;
            if (word_end) begin
              byte_index <= '0;
              if (is_last) begin
                need_drop <= 1'b0;
                fcs_index <= '0;
                padded    <= pad_after_last;
                state     <= pad_after_last ? M_PAD : M_FCS;
              end
            end else begin
              byte_index <= 2'(ripple_up(8'(byte_index)));
            end
          end
        end

        M_PAD: begin
          sym_kind   <= SYM_DATA;
          data_count <= data_count_next;
          if (data_count == 6'(MIN_DATA - 1)) state <= M_FCS;
        end

        M_FCS: begin
          sym_kind  <= SYM_FCS;
          sym_index <= fcs_index;
          sym_stomp <= stomp;
          fcs_index <= 2'(ripple_up(8'(fcs_index)));
          if (!padded && !stomp && cut_now) begin
            sym_stomp       <= 1'b1;
            stomp           <= 1'b1;
            ev_cut_deadline <= sched && deadline_reached;
            ev_cut_gate     <= !(sched && deadline_reached);
            gap             <= 3'(EVENT_GAP);
            gap_zero        <= 1'b0;
          end
          if (fcs_index == 2'd3) begin
            state    <= need_drop ? M_DROP : M_IDLE;
            tf_drain <= need_drop;
          end
        end

        M_DROP: begin
          if (tf_reset || (tf_valid && is_last)) begin
            state    <= M_IDLE;
            tf_drain <= 1'b0;
          end
        end

        default: begin
          state    <= M_IDLE;
          tf_drain <= 1'b0;
        end
      endcase
    end

  // SYMBOL BYTE
  // The output stage reads the byte of data symbols only, so the register is
  // loaded in every tick with the head word's byte, or zero while padding. The
  // byte choice ends in the slice's PFUMX, since the flow maps without wide LUTs.
  logic       padding;
  logic [7:0] byte_low;                          // byte 0 or 1 of the head word
  logic [7:0] byte_high;                         // byte 2 or 3
  logic [7:0] byte_next;
  logic [7:0] sym_byte;

  assign padding = state == M_PAD || (state == M_DATA && err_end && err_padded);

  for (genvar i = 0; i < 8; i++) begin : g_byte
    assign byte_low[i]  = !padding && (byte_index[0] ? data[8+i] : data[i]);
    assign byte_high[i] = !padding && (byte_index[0] ? data[24+i] : data[16+i]);
    PFUMX u_mux (.ALUT(byte_high[i]), .BLUT(byte_low[i]), .C0(byte_index[1]), .Z(byte_next[i]));
  end

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) sym_byte <= '0;
    else        sym_byte <= byte_next;

  assign sym = '{kind: sym_kind, index: sym_index, stomp: sym_stomp, data: sym_byte};

  // HOST FRAME SFD
  // A frame from the host (ingress 8) reports its first preamble tick, from
  // which the host path finds the tick of its SFD at the pins.
  logic host_frame;

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) host_frame <= 1'b0;
    else if (state == M_IDLE && tf_valid && gap_zero && ctrl == TF_FLAGS)
      host_frame <= word_flags.ingress == 4'(HOST);

  assign host_sfd = host_frame && state == M_PRE && pre_count == 3'd1;

`ifndef SYNTHESIS
  // TF_DEADLINE is taken unchecked on the first preamble tick. It cannot be tested in
  // M_DEADLINE, where the head is still empty after the pop of TF_RELEASE.
  always_ff @(posedge clk_tx or posedge rst_tx)
    if (!rst_tx && !tf_reset) begin
      assert (tf_drain == (state == M_DROP))
        else $error("tx_mac: tf_drain %b in state %s", tf_drain, state.name());
      assert (!(state == M_PRE && pre_count == 3'd1) || (tf_valid && ctrl == TF_DEADLINE))
        else $error("tx_mac: head is %s code %b on the first preamble tick, not TF_DEADLINE",
                    tf_valid ? "valid" : "empty", ctrl);
    end
`endif

endmodule
