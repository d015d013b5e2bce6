// Egress lane: crossbar words into transmit FIFO words, with the lane input FIFO and lane_ready.
module tx_lane
  import tsn_pkg::*;
  import mac_pkg::*;
#(
  parameter bit INSERT_RTAG = 1'b0               // ports 0 and 4 insert the R-tag of role 1
) (
  input  logic               clk_core,
  // Both resets are also read as levels, by the assertion and the converter.
  /* verilator lint_off SYNCASYNCNET */
  input  logic               rst_core,
  /* verilator lint_on SYNCASYNCNET */
  input  xword_t             xin,
  output logic               lane_ready,

  /* verilator lint_off SYNCASYNCNET */
  input  logic               tf_reset,           // write side of the transmit FIFO in reset, covers rst_core
  /* verilator lint_on SYNCASYNCNET */
  input  logic               tf_room,            // the transmit FIFO can take three more words
  output logic               tf_write,
  output logic [35:0]        tf_word,            // {control, data}
  output logic               frame_end           // with the write of a last word
);

  localparam logic [1:0] ROLE_REPLICATE = 2'd1;    // cb_role, as in frer_pkg
  localparam logic [1:0] ROLE_ELIMINATE = 2'd2;

  localparam int IN_LOG2   = 5;
  localparam int IN_DEPTH  = 1 << IN_LOG2;
  localparam int READY_MIN = 16;                 // free words behind lane_ready
  localparam int READY_LEVEL = IN_DEPTH - READY_MIN;

  // INPUT FIFO
  // An entry is 68 bits, 17 DPR16X4 a bank. An XK_LAST word of fewer than eight
  // bytes has a free top byte, which carries the byte count, so the entry needs
  // only a flag for it.
  typedef struct packed {
    logic [1:0]  kind;
    logic        err;
    logic        partial;                        // XK_LAST of 1 to 7 bytes, count in data[58:56]
    logic [63:0] data;
  } entry_t;

  entry_t              in_entry;
  logic [2:0]          head_bytes;               // as in xword_t, 0 means 8

  entry_t              bank_out [2];
  logic [IN_LOG2-1:0]  in_wr;
  logic [IN_LOG2-1:0]  in_rd;
  logic [IN_LOG2-1:0]  in_rd_behind;             // in_rd + 1, so no adder sits on the read address
  logic [IN_LOG2:0]    in_count;
  logic [IN_LOG2:0]    in_count_next;
  logic                in_push;
  logic                in_pop;
  entry_t              head;
  logic                head_valid;
  logic                peek;                     // head shows the word behind the oldest one
  logic                peek_q;                   // peek as a register, for the read address
  logic [IN_LOG2-1:0]  head_addr;
  logic [31:0]         head_low;                 // data[31:0] of the head entry
  logic [31:0]         head_high;                // data[63:32]
  logic [31:0]         half;                     // the half word that step[0] selects

  // INPUT REGISTER
  // The words come from the far side of the die, so they are registered
  // before anything looks at them.
  xword_t word;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) word <= '0;
    else          word <= xin;

  // The fabric selects this lane's words, so the mask is not looked at again.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] mask_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign mask_unused = word.mask;

  // A word that finds the FIFO full is lost. The lane_ready loop of 12 cycles
  // fills at most 29 of the 32 words, and an assertion below stops a
  // simulation that loses one. The count never passes IN_DEPTH, so its top
  // bit alone means full.
  assign in_push    = word.valid && !in_count[IN_LOG2];
  assign head_addr  = peek_q ? in_rd_behind : in_rd;
  assign head_valid = peek_q ? |in_count[IN_LOG2:1] : |in_count;

  // Two banks of 16 entries, one DPR16X4 deep each.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    entry_t mem [IN_DEPTH / 2];

    always_ff @(posedge clk_core)
      if (in_push && in_wr[IN_LOG2-1] == 1'(b)) mem[in_wr[IN_LOG2-2:0]] <= in_entry;

    assign bank_out[b] = mem[head_addr[IN_LOG2-2:0]];
  end

  assign head      = bank_out[head_addr[IN_LOG2-1]];
  assign head_low  = head.data[31:0];
  assign head_high = head.data[63:32];

`ifndef SYNTHESIS
  always_ff @(posedge clk_core)
    if (!rst_core) begin
      assert (!(word.valid && in_count[IN_LOG2]))
        else $error("tx_lane: word of kind %0d dropped on a full input FIFO", word.kind);
      assert (peek_q == peek)
        else $error("tx_lane: registered peek %b in state %0d step %0d", peek_q, state, step);
    end
`endif

  always_comb begin
    in_entry       = '{kind: word.kind, err: word.err, partial: word.kind == XK_LAST && word.bytes != '0, data: word.data};
    if (in_entry.partial) in_entry.data[58:56] = word.bytes;
  end

  assign head_bytes = head.partial ? head.data[58:56] : 3'd0;

  always_comb begin
    in_count_next = in_count;
    if (in_push && !in_pop) in_count_next = (IN_LOG2+1)'(ripple_up(8'(in_count)));
    if (in_pop && !in_push) in_count_next = (IN_LOG2+1)'(ripple_down(8'(in_count)));
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      in_wr        <= '0;
      in_rd        <= '0;
      in_rd_behind <= IN_LOG2'(1);
      in_count     <= '0;
    end else begin
      if (in_push) in_wr <= IN_LOG2'(ripple_up(8'(in_wr)));
      if (in_pop) begin
        in_rd        <= in_rd_behind;
        in_rd_behind <= IN_LOG2'(ripple_up(8'(in_rd_behind)));
      end
      in_count <= in_count_next;
    end

  // lane_ready falls at once with the transmit FIFO reset, which rst_core also
  // asserts, so the fabric offers no word that the converter would have to drop.
  // The compare of in_count_next is split on the pop to keep the input FIFO read
  // at the end of its path. READY_LEVEL is 16, so the compares are on the bits.
  logic below_ready;                             // in_count < READY_LEVEL
  logic at_ready;                                // in_count == READY_LEVEL
  logic above_ready;                             // in_count == READY_LEVEL + 1

  assign below_ready = in_count[IN_LOG2:4] == '0;
  assign at_ready    = in_count == (IN_LOG2+1)'(READY_LEVEL);
  assign above_ready = in_count == (IN_LOG2+1)'(READY_LEVEL + 1);

  always_ff @(posedge clk_core or posedge tf_reset)
    if (tf_reset)     lane_ready <= 1'b0;
    else if (in_push) lane_ready <= below_ready || (in_pop && at_ready);
    else              lane_ready <= below_ready || at_ready || (in_pop && above_ready);

  // CONVERTER
  // XK_HDR0 stays at the head of the input FIFO until the TF_DEADLINE word is
  // written. The flags come first and are read from the XK_HDR1 word behind it,
  // so neither time word needs a register. The header steps are 0, 2 and 3, so
  // that step[0] picks the half of XK_HDR0 that holds the word.
  typedef enum logic [2:0] {C_SEEK, C_HEADER, C_SKIP, C_BODY, C_TAIL} cstate_t;
  typedef enum logic [1:0] {TAG_WAIT, TAG_SKIPPED, TAG_DONE} tag_t;

  (* fsm_encoding = "none" *)                    // binary, smaller than one-hot here
  cstate_t     state;
  cstate_t     state_next;
  logic [1:0]  step, step_next;
  logic        room;
  logic        emit;
  logic [3:0]  emit_ctrl;
  logic [31:0] emit_data;
  logic        emit_end;
  // Only the ingress port, sched and the 802.1CB fields are read here. The class
  // reaches TF_FLAGS in place, because both words keep it in bits 1:0.
  /* verilator lint_off UNUSEDSIGNAL */
  xhdr1_t      hdr1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  last_bytes;
  logic        insert_now, remove_now;           // from XK_HDR1 while it is peeked at

  // The transmit FIFO's reader leaves room for the words still on their way.
  assign room = tf_room;

  // HALF-WORD CHOICE
  // Every half-word bit is one of four RAM outputs. The flow maps without wide
  // LUTs, which takes three LUT4 for such a choice, so the last stage is placed
  // in the slice's own PFUMX and two LUT4 do the bank choice.
  for (genvar i = 0; i < 32; i++) begin : g_half
    PFUMX u_mux (.ALUT(head_high[i]), .BLUT(head_low[i]), .C0(step[0]), .Z(half[i]));
  end

  assign peek       = state == C_HEADER && step == 2'd0;
  // XK_HDR1 is looked at only with step 0, where half holds its low 32 bits.
  assign hdr1       = xhdr1_t'(64'(half));
  assign last_bytes = head.partial ? {1'b0, head_bytes} : 4'd8;
  assign insert_now = INSERT_RTAG && hdr1.cb_role == ROLE_REPLICATE;
  assign remove_now = hdr1.cb_role == ROLE_ELIMINATE && hdr1.rtag;

  // R-TAG STATE OF THE FRAME
  // The tag starts at byte 16 after an 802.1Q tag and at byte 12 otherwise, which is
  // half word 4 or 3 of the frame. Behind an inserted or removed tag every byte is
  // two bytes off the half-word grid, so two bytes are carried into the next word.
  logic        insert_q, remove_q;
  logic [2:0]  tag_at;                           // half word of the tag
  logic [2:0]  half_count;                       // half words taken, saturates at 7
  tag_t        tag_state;
  logic        shifted;
  logic [15:0] carry;
  logic [1:0]  tail_bytes;

  logic        take_half;                        // the head half is consumed
  logic        carry_load;
  logic [15:0] carry_next;
  logic        tag_insert, tag_skip, tag_carry;
  logic [2:0]  final_bytes;                      // bytes of the last half, 1 to 4
  logic [1:0]  tail_next;

  // EtherType 0xF1C1 and two reserved bytes, first byte in bits 7:0
  localparam logic [31:0] TAG_HEAD = 32'h0000_C1F1;

  assign final_bytes = step[0] ? 3'(last_bytes - 4'd4) : 3'(last_bytes > 4'd4 ? 4'd4 : last_bytes);
  assign tag_insert  = INSERT_RTAG && insert_q && tag_state == TAG_WAIT && half_count == tag_at;
  assign tag_skip    = remove_q && tag_state == TAG_WAIT && half_count == tag_at;
  assign tag_carry   = remove_q && tag_state == TAG_SKIPPED;

  // The word's data is chosen by the state alone. It is written only with emit,
  // so the conditions of the write stay off the data path. The MAC reads only the
  // bytes that a last word counts and only the used fields of TF_FLAGS, so the
  // other bytes keep whatever the half word gives.
  always_comb begin
    emit_data = (shifted || state == C_TAIL) ? {half[15:0], carry} : half;
    if (state == C_HEADER && step == 2'd0)
      emit_data[15:9] = {hdr1.ingress, insert_now, remove_now, hdr1.sched};   // ingress to sched of tf_flags_t
    else if (state == C_BODY && tag_insert && head.kind == XK_DATA)
      emit_data = TAG_HEAD;
  end

  always_comb begin
    in_pop     = 1'b0;
    emit       = 1'b0;
    emit_ctrl  = TF_DATA;
    emit_end   = 1'b0;
    state_next = state;
    step_next  = step;
    take_half  = 1'b0;
    carry_load = 1'b0;
    carry_next = half[31:16];
    tail_next  = tail_bytes;

    if (tf_reset) begin
      in_pop     = head_valid;
      state_next = C_SEEK;
      step_next  = '0;
    end else if (state == C_TAIL) begin
      // the last bytes of a shifted frame, after its XK_LAST word was popped, or the
      // end of a stomped one (tail_bytes 0)
      if (room) begin
        emit       = 1'b1;
        emit_ctrl  = tail_bytes == 2'd0 ? TF_LAST_ERR : TF_LAST1 | {2'b00, tail_bytes - 2'd1};
        emit_end   = 1'b1;
        state_next = C_SEEK;
      end
    end else if (head_valid && room) begin
      case (state)
        C_SEEK: begin
          if (head.kind == XK_HDR0) state_next = C_HEADER;
          else                      in_pop = 1'b1;
        end

        C_HEADER: begin
          case (step)
            2'd0: begin
              // the word behind XK_HDR0
              if (head.kind == XK_HDR1) begin
                emit      = 1'b1;
                emit_ctrl = TF_FLAGS;
                step_next = 2'd2;
              end else begin
                in_pop     = 1'b1;
                state_next = C_SEEK;
              end
            end
            2'd2: begin
              emit      = 1'b1;
              emit_ctrl = TF_RELEASE;
              step_next = 2'd3;
            end
            default: begin
              emit       = 1'b1;
              emit_ctrl  = TF_DEADLINE;
              in_pop     = 1'b1;
              step_next  = '0;
              state_next = C_SKIP;
            end
          endcase
        end

        C_SKIP: begin
          in_pop     = 1'b1;
          state_next = C_BODY;
        end

        default: begin
          if (head.kind == XK_DATA) begin
            if (tag_insert) begin
              // the sequence number already sits in carry for the next word
              emit       = 1'b1;
            end else if (tag_skip) begin
              take_half = 1'b1;
            end else if (tag_carry) begin
              take_half  = 1'b1;
              carry_load = 1'b1;
            end else begin
              emit       = 1'b1;
              take_half  = 1'b1;
              carry_load = shifted;
            end
          end else if (head.kind == XK_LAST && head.err) begin
            // Whole four-byte groups go out, the rest is left off, since the frame is stomped.
            if (shifted && last_bytes > 4'd4 && !step[0]) begin
              emit       = 1'b1;
              take_half  = 1'b1;
              carry_load = 1'b1;
            end else if (shifted && final_bytes >= 3'd2) begin
              emit       = 1'b1;
              carry_load = 1'b1;
              tail_next  = 2'd0;
              in_pop     = 1'b1;
              step_next  = '0;
              state_next = C_TAIL;
            end else if (!shifted && step < last_bytes[3:2]) begin
              emit      = 1'b1;
              step_next = {step[1] ^ step[0], !step[0]};
            end else begin
              emit       = 1'b1;
              emit_ctrl  = TF_LAST_ERR;
              emit_end   = 1'b1;
              in_pop     = 1'b1;
              step_next  = '0;
              state_next = C_SEEK;
            end
          end else if (head.kind == XK_LAST) begin
            emit = 1'b1;
            if (last_bytes > 4'd4 && !step[0]) begin
              take_half  = 1'b1;
              carry_load = shifted;
            end else if (!shifted) begin
              // n - 1 and n - 5 agree in their two low bits
              emit_ctrl  = TF_LAST1 | {2'b00, head_bytes[1] ^ !head_bytes[0], !head_bytes[0]};
              emit_end   = 1'b1;
              in_pop     = 1'b1;
              step_next  = '0;
              state_next = C_SEEK;
            end else if (final_bytes <= 3'd2) begin
              emit_ctrl  = TF_LAST1 | {2'b00, 2'(final_bytes + 3'd1)};
              emit_end   = 1'b1;
              in_pop     = 1'b1;
              step_next  = '0;
              state_next = C_SEEK;
            end else begin
              carry_load = 1'b1;
              tail_next  = 2'(final_bytes - 3'd2);
              in_pop     = 1'b1;
              step_next  = '0;
              state_next = C_TAIL;
            end
          end else begin
            // a header inside a frame closes the open frame stomped and starts over
            emit       = 1'b1;
            emit_ctrl  = TF_LAST_ERR;
            emit_end   = 1'b1;
            step_next  = '0;
            state_next = C_SEEK;
          end

          if (take_half) begin
            if (step[0]) begin
              in_pop    = 1'b1;
              step_next = '0;
            end else begin
              step_next = 2'd1;
            end
          end
        end
      endcase
    end
  end

  // The tag comes from registers loaded while the header is written, so the body
  // needs no decode of XK_HDR1. carry is read only once a frame is shifted, so it
  // holds the sequence number from the header until the tag goes out, first byte
  // in bits 7:0. The deadline of a moved tag is corrected by the MAC.
  always_ff @(posedge clk_core) begin
    if (peek) begin
      insert_q <= insert_now;
      remove_q <= remove_now;
      tag_at   <= hdr1.vlan ? 3'd4 : 3'd3;
    end
    if (INSERT_RTAG && peek)   carry <= {hdr1.rtag_seq[7:0], hdr1.rtag_seq[15:8]};
    else if (carry_load)       carry <= carry_next;
    tail_bytes <= tail_next;
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      half_count <= '0;
      tag_state  <= TAG_WAIT;
      shifted    <= 1'b0;
    end else if (state != C_BODY) begin
      half_count <= '0;
      tag_state  <= TAG_WAIT;
      shifted    <= 1'b0;
    end else if (head_valid && room && !tf_reset) begin
      if (take_half && half_count != 3'd7) half_count <= half_count + 3'd1;
      if (tag_insert || tag_carry) begin
        tag_state <= TAG_DONE;
        shifted   <= 1'b1;
      end else if (tag_skip) begin
        tag_state <= TAG_SKIPPED;
      end
    end

  // peek_q is loaded with the next cycle's peek, because it chooses the read
  // address of the input FIFO at the head of the longest clk_core path. Only
  // XK_HDR0 at the head in C_SEEK enters the header, and step is 0 there.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      state     <= C_SEEK;
      step      <= '0;
      peek_q    <= 1'b0;
      tf_write  <= 1'b0;
      tf_word   <= '0;
      frame_end <= 1'b0;
    end else begin
      state     <= state_next;
      step      <= step_next;
      peek_q    <= !tf_reset && ((state == C_SEEK && head_valid && room && head.kind == XK_HDR0) ||
                                 (peek && !(head_valid && room)));
      tf_write  <= emit;
      tf_word   <= {emit_ctrl, emit_data};
      frame_end <= emit_end;
    end

endmodule
