// Egress lane: crossbar words into transmit FIFO words, with the lane input FIFO and lane_ready.
module tx_lane
  import tsn_pkg::*;
#(
  parameter int TF_LOG2 = 9                      // transmit FIFO depth
) (
  input  logic               clk_core,
  input  logic               rst_core,
  input  xword_t             xin,
  output logic               lane_ready,

  input  logic               tf_reset,           // write side of the transmit FIFO in reset
  input  logic [TF_LOG2:0]   tf_level,
  output logic               tf_write,
  output logic [35:0]        tf_word,            // {control, data}
  output logic               frame_end           // with the write of a last word
);

  localparam int IN_LOG2   = 5;
  localparam int IN_DEPTH  = 1 << IN_LOG2;
  localparam int READY_MIN = 16;                 // free words behind lane_ready

  // INPUT FIFO
  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  bytes;
    logic        err;
    logic [63:0] data;
  } entry_t;

  entry_t              in_mem [IN_DEPTH];
  logic [IN_LOG2-1:0]  in_wr;
  logic [IN_LOG2-1:0]  in_rd;
  logic [IN_LOG2:0]    in_count;
  logic [IN_LOG2:0]    in_count_next;
  logic                in_push;
  logic                in_pop;
  entry_t              head;
  logic                head_valid;

  // The fabric selects this lane's words, so the mask is not looked at again.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] mask_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign mask_unused = xin.mask;

  // A word that finds the FIFO full is lost. The lane_ready bound of the fabric
  // keeps at least two words free, so this does not happen in operation.
  assign in_push    = xin.valid && in_count != (IN_LOG2+1)'(IN_DEPTH);
  assign head       = in_mem[in_rd];
  assign head_valid = in_count != '0;

  always_ff @(posedge clk_core)
    if (in_push) in_mem[in_wr] <= '{kind: xin.kind, bytes: xin.bytes, err: xin.err, data: xin.data};

  assign in_count_next = in_count + (IN_LOG2+1)'(in_push) - (IN_LOG2+1)'(in_pop);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      in_wr      <= '0;
      in_rd      <= '0;
      in_count   <= '0;
      lane_ready <= 1'b0;
    end else begin
      if (in_push) in_wr <= in_wr + 1'b1;
      if (in_pop)  in_rd <= in_rd + 1'b1;
      in_count   <= in_count_next;
      lane_ready <= in_count_next <= (IN_LOG2+1)'(IN_DEPTH - READY_MIN);
    end

  // CONVERTER
  // An 802.1CB R-tag is to be inserted or removed on the words between the head of
  // the input FIFO and this converter, with the deadline moved in the header step.
  typedef enum logic [1:0] {C_SEEK, C_HDR1, C_BODY} cstate_t;

  cstate_t     state, state_next;
  logic [1:0]  step, step_next;
  logic [31:0] release_tick;
  logic [31:0] deadline_tick;
  logic        room;
  logic        emit;
  logic [3:0]  emit_ctrl;
  logic [31:0] emit_data;
  logic        emit_end;
  // Only the ingress port, the class and sched go on, in the flags word.
  /* verilator lint_off UNUSEDSIGNAL */
  xhdr1_t      hdr1;
  /* verilator lint_on UNUSEDSIGNAL */
  tf_flags_t   flags;
  logic [3:0]  last_bytes;

  // The level is two cycles old and the output register holds one more word, so
  // up to three words can be on their way when a write is decided.
  assign room = tf_level <= (TF_LOG2+1)'((1 << TF_LOG2) - 4);

  assign hdr1       = head.data[$bits(xhdr1_t)-1:0];
  assign last_bytes = head.bytes == 3'd0 ? 4'd8 : {1'b0, head.bytes};

  always_comb begin
    flags               = '0;
    flags.ingress       = hdr1.ingress;
    flags.sched         = hdr1.sched;
    flags.tclass        = hdr1.tclass;
  end

  always_comb begin
    in_pop     = 1'b0;
    emit       = 1'b0;
    emit_ctrl  = TF_DATA;
    emit_data  = head.data[31:0];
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
          in_pop = 1'b1;
          if (head.kind == XK_HDR0) state_next = C_HDR1;
        end

        C_HDR1: begin
          if (head.kind == XK_HDR1) begin
            emit = 1'b1;
            case (step)
              2'd0:    begin emit_ctrl = TF_FLAGS;    emit_data = flags;         end
              2'd1:    begin emit_ctrl = TF_RELEASE;  emit_data = release_tick;  end
              default: begin emit_ctrl = TF_DEADLINE; emit_data = deadline_tick; end
            endcase
            if (step == 2'd2) begin
              in_pop     = 1'b1;
              step_next  = '0;
              state_next = C_BODY;
            end else begin
              step_next = step + 2'd1;
            end
          end else begin
            in_pop = 1'b1;
            if (head.kind != XK_HDR0) state_next = C_SEEK;
          end
        end

        default: begin
          emit = 1'b1;
          emit_data = step[0] ? head.data[63:32] : head.data[31:0];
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
              step_next = step + 2'd1;
            end else begin
              emit_ctrl  = TF_LAST_ERR;
              emit_data  = '0;
              emit_end   = 1'b1;
              in_pop     = 1'b1;
              step_next  = '0;
              state_next = C_SEEK;
            end
          end else if (head.kind == XK_LAST) begin
            if (last_bytes > 4'd4 && !step[0]) begin
              step_next = 2'd1;
            end else begin
              emit_ctrl  = TF_LAST1 | 4'(step[0] ? last_bytes - 4'd5 : last_bytes - 4'd1);
              emit_end   = 1'b1;
              in_pop     = 1'b1;
              step_next  = '0;
              state_next = C_SEEK;
            end
          end else begin
            // a header inside a frame closes the open frame stomped and starts over
            emit_ctrl  = TF_LAST_ERR;
            emit_data  = '0;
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
      state         <= C_SEEK;
      step          <= '0;
      release_tick  <= '0;
      deadline_tick <= '0;
      tf_write      <= 1'b0;
      tf_word       <= '0;
      frame_end     <= 1'b0;
    end else begin
      state     <= state_next;
      step      <= step_next;
      tf_write  <= emit;
      tf_word   <= {emit_ctrl, emit_data};
      frame_end <= emit_end;
      if (in_pop && head.kind == XK_HDR0) begin
        release_tick  <= head.data[31:0];
        deadline_tick <= head.data[63:32];
      end
    end

endmodule
