// Egress lane: crossbar words into transmit FIFO words, with the lane input FIFO and lane_ready.
module tx_lane
  import tsn_pkg::*;
  import mac_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_core,
  input  xword_t             xin,
  output logic               lane_ready,

  input  logic               tf_reset,           // write side of the transmit FIFO in reset, covers rst_core
  input  logic               tf_room,            // the transmit FIFO can take three more words
  output logic               tf_write,
  output logic [35:0]        tf_word,            // {control, data}
  output logic               frame_end           // with the write of a last word
);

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

  entry_t              in_mem [IN_DEPTH];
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
  logic [IN_LOG2-1:0]  head_addr;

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
  assign head_addr  = peek ? in_rd_behind : in_rd;
  assign head       = in_mem[head_addr];
  assign head_valid = peek ? |in_count[IN_LOG2:1] : |in_count;

  always_ff @(posedge clk_core)
    if (in_push) in_mem[in_wr] <= in_entry;

`ifndef SYNTHESIS
  always_ff @(posedge clk_core)
    if (!rst_core)
      assert (!(word.valid && in_count[IN_LOG2]))
        else $error("tx_lane: word of kind %0d dropped on a full input FIFO", word.kind);
`endif

  always_comb begin
    in_entry       = '{kind: word.kind, err: word.err, partial: word.kind == XK_LAST && word.bytes != '0, data: word.data};
    if (in_entry.partial) in_entry.data[58:56] = word.bytes;
  end

  assign head_bytes = head.partial ? head.data[58:56] : 3'd0;

  assign in_count_next = in_count + (IN_LOG2+1)'(in_push) - (IN_LOG2+1)'(in_pop);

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
  // so the release and deadline need no registers of their own.
  // An 802.1CB R-tag is to be inserted or removed on the words between the head of
  // the input FIFO and this converter, with the deadline moved in the header step.
  typedef enum logic [1:0] {C_SEEK, C_HEADER, C_SKIP, C_BODY} cstate_t;

  cstate_t     state, state_next;
  logic [1:0]  step, step_next;
  logic        room;
  logic        emit;
  logic [3:0]  emit_ctrl;
  logic [31:0] emit_data;
  logic        upper_half;
  logic        emit_end;
  // Only the ingress port, the class and sched go on, in the flags word.
  /* verilator lint_off UNUSEDSIGNAL */
  xhdr1_t      hdr1;
  /* verilator lint_on UNUSEDSIGNAL */
  tf_flags_t   flags;
  logic [3:0]  last_bytes;

  // The transmit FIFO's reader leaves room for the words still on their way.
  assign room = tf_room;

  assign peek       = state == C_HEADER && step == 2'd0;
  assign hdr1       = head.data[$bits(xhdr1_t)-1:0];
  assign last_bytes = head.partial ? {1'b0, head_bytes} : 4'd8;

  always_comb begin
    flags               = '0;
    flags.ingress       = hdr1.ingress;
    flags.sched         = hdr1.sched;
    flags.tclass        = hdr1.tclass;
  end

  // The data half follows from the state alone. TF_LAST_ERR carries no data, so
  // whatever half is selected goes with it.
  assign upper_half = (state == C_BODY && step[0]) || (state == C_HEADER && step == 2'd2);
  assign emit_data  = peek ? 32'(flags) : upper_half ? head.data[63:32] : head.data[31:0];

  always_comb begin
    in_pop     = 1'b0;
    emit       = 1'b0;
    emit_ctrl  = TF_DATA;
    emit_end   = 1'b0;
    state_next = state;
    step_next  = step;

    if (tf_reset) begin
      in_pop     = head_valid;
      state_next = C_SEEK;
      step_next  = '0;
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
                step_next = 2'd1;
              end else begin
                in_pop     = 1'b1;
                state_next = C_SEEK;
              end
            end
            2'd1: begin
              emit      = 1'b1;
              emit_ctrl = TF_RELEASE;
              step_next = 2'd2;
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
          emit = 1'b1;
          if (head.kind == XK_DATA) begin
            if (step[0]) begin
              in_pop    = 1'b1;
              step_next = '0;
            end else begin
              step_next = 2'd1;
            end
          end else if (head.kind == XK_LAST && head.err) begin
            // Whole four-byte groups go out, the rest is left off, since the frame is stomped.
            if (step < last_bytes[3:2]) begin
              step_next = {step[1] ^ step[0], !step[0]};
            end else begin
              emit_ctrl  = TF_LAST_ERR;
              emit_end   = 1'b1;
              in_pop     = 1'b1;
              step_next  = '0;
              state_next = C_SEEK;
            end
          end else if (head.kind == XK_LAST) begin
            if (last_bytes > 4'd4 && !step[0]) begin
              step_next = 2'd1;
            end else begin
              // n - 1 and n - 5 agree in their two low bits
              emit_ctrl  = TF_LAST1 | {2'b00, head_bytes[1] ^ !head_bytes[0], !head_bytes[0]};
              emit_end   = 1'b1;
              in_pop     = 1'b1;
              step_next  = '0;
              state_next = C_SEEK;
            end
          end else begin
            // a header inside a frame closes the open frame stomped and starts over
            emit_ctrl  = TF_LAST_ERR;
            emit_end   = 1'b1;
            step_next  = '0;
            state_next = C_SEEK;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      state     <= C_SEEK;
      step      <= '0;
      tf_write  <= 1'b0;
      tf_word   <= '0;
      frame_end <= 1'b0;
    end else begin
      state     <= state_next;
      step      <= step_next;
      tf_write  <= emit;
      tf_word   <= {emit_ctrl, emit_data};
      frame_end <= emit_end;
    end

endmodule
