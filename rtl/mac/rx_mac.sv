// Receive MAC in rx_clk: preamble and SFD, FCS check and strip, length checks, lane packing.
module rx_mac
  import tsn_pkg::*;
  import mac_pkg::*;
#(
  parameter int MAX_LEN    = MAX_FRAME,
  parameter int DEPTH_LOG2 = 4                   // receive FIFO depth, for the room checks
) (
  input  logic                  rx_clk,
  input  logic                  rst,             // receive side reset
  input  logic                  rst_keep,        // arst only: tag, toggle and SFD spacing
  input  logic [7:0]            rx_data,
  input  logic                  rx_dv,
  input  logic                  rx_ctl_fall,

  input  logic                  fifo_flush,      // write side of the receive FIFO in reset
  input  logic [DEPTH_LOG2:0]   fifo_level,
  output logic                  fifo_write,
  output logic [27:0]           fifo_word,       // {tag, status, lane}

  output logic                  sfd_toggle,
  output logic [3:0]            sfd_tag,
  output logic                  overflow         // one pulse per frame lost or cut for room
);

  localparam int SFD_HOLD = 18;                  // 16 ticks and the clock offset

  // register value after a good frame and its own FCS
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // BYTE COUNT
  // The byte count is an 11-bit LFSR (x^11 + x^9 + 1, period 2047), because it is
  // only compared with two lengths and an adder costs more. The compares use the
  // states that those lengths reach from the start value.
  localparam logic [10:0] COUNT_START = 11'd1;

  function automatic logic [10:0] count_step(logic [10:0] value);
    return {value[9:0], value[10] ^ value[8]};
  endfunction

  function automatic logic [10:0] count_after(int bytes);
    logic [10:0] value = COUNT_START;
    for (int i = 0; i < bytes; i++) value = count_step(value);
    return value;
  endfunction

  localparam logic [10:0] COUNT_MIN_LAST = count_after(MIN_FRAME - 1);
  localparam logic [10:0] COUNT_MAX      = count_after(MAX_LEN);

  typedef enum logic [1:0] {S_IDLE, S_PRE, S_FRAME, S_DISCARD} state_t;

  // INPUT REGISTERS
  logic [7:0] in_byte;
  logic       in_dv;
  logic       in_er;

  always_ff @(posedge rx_clk) begin
    in_byte <= rx_data;
    in_dv   <= rx_dv;
    in_er   <= rx_dv ^ rx_ctl_fall;
  end

  // FRAMER STATE
  state_t      state;
  logic [2:0]  pre_count;
  logic [10:0] count;                            // bytes after the SFD, FCS included, as LFSR states
  logic        long_enough;                      // MIN_FRAME bytes or more
  logic [31:0] crc;
  logic        er_seen;
  logic        cut_pending;                      // oversize, end on the next cycle
  logic [7:0]  hold [4];                         // FCS hold-back, hold[0] oldest
  logic [3:0]  fill;                             // one bit per byte held, from bit 0
  logic [7:0]  lo_byte;
  logic        lo_valid;
  logic [15:0] pend_word;
  logic        pend_valid;
  logic        sof_written;
  logic        room;                             // a word and a later eof fit
  logic [4:0]  sfd_spacing;

  // ACTIONS
  logic       sfd_seen;
  logic       sfd_accept;
  logic       byte_in;
  logic       pop;
  logic [7:0] pop_byte;
  logic       frame_end;
  logic       word_write;
  logic       word_cut;

  assign sfd_seen   = in_dv && !in_er && in_byte == SFD_BYTE &&
                      (state == S_IDLE || state == S_PRE);
  assign sfd_accept = sfd_seen && sfd_spacing == '0 && room && !fifo_flush;
  assign byte_in    = state == S_FRAME && in_dv && !cut_pending && !fifo_flush;
  assign pop        = byte_in && fill[3];
  assign pop_byte   = hold[0];
  assign frame_end  = state == S_FRAME && !fifo_flush && (!in_dv || cut_pending);
  assign word_write = pop && pend_valid && room;
  assign word_cut   = pop && pend_valid && !room;

  // FIFO WORD
  rx_status_t end_status;
  lane_t      out_lane;
  rx_status_t out_status;

  always_comb begin
    end_status          = '0;
    end_status.runt     = !long_enough;
    end_status.oversize = cut_pending;
    end_status.fcs_bad  = !cut_pending && crc != CRC_RESIDUE;
    end_status.rx_err   = er_seen;

    out_lane   = '0;
    out_status = '0;
    out_lane.sof = !sof_written;
    if (word_cut) begin
      out_lane.eof         = 1'b1;
      out_lane.data        = pend_word;
      out_status.truncated = 1'b1;
    end else if (frame_end) begin
      out_lane.eof = 1'b1;
      out_status   = end_status;
      // The byte above a half word is not part of the frame and keeps the held word,
      // which is cleared between frames, so a runt never shows an earlier frame's byte.
      if (pend_valid) out_lane.data = pend_word;
      else begin
        out_lane.half = 1'b1;
        out_lane.data = {pend_word[15:8], lo_valid ? lo_byte : 8'h00};
      end
    end else begin
      out_lane.data = pend_word;
    end
  end

  assign fifo_write = word_write || word_cut || frame_end;
  assign fifo_word  = {sfd_tag, out_status, out_lane};

  // FRAMER
  always_ff @(posedge rx_clk or posedge rst)
    if (rst) begin
      state    <= S_IDLE;
      room     <= 1'b0;
      overflow <= 1'b0;
    end else begin
      // The level is a cycle old and misses the word written in that cycle, so
      // two slots are kept back: one for that word and one for a closing eof.
      // The test for at most DEPTH - 3 words is written on the bits.
      room     <= !(fifo_level[DEPTH_LOG2] || &fifo_level[DEPTH_LOG2-1:1]);
      overflow <= 1'b0;

      case (state)
        S_IDLE, S_PRE: begin
          if (!in_dv) state <= S_IDLE;
          else if (sfd_seen) begin
            if (sfd_accept) state <= S_FRAME;
            else begin
              state    <= S_DISCARD;
              overflow <= sfd_spacing == '0 && !room && !fifo_flush;
            end
          end else if (in_er || in_byte != PREAMBLE_BYTE ||
                       (state == S_PRE && pre_count == 3'(PREAMBLE_LEN)))
            state <= S_DISCARD;
          else state <= S_PRE;
        end

        S_FRAME: begin
          if (fifo_flush) state <= S_DISCARD;
          else if (frame_end) state <= in_dv ? S_DISCARD : S_IDLE;

          if (word_cut) begin
            state    <= S_DISCARD;
            overflow <= 1'b1;
          end
        end

        default: if (!in_dv) state <= S_IDLE;
      endcase
    end

  // FRAME DATAPATH
  // No reset here, because every frame starts from S_IDLE or S_PRE, where these
  // registers are cleared, and a receive-side reset holds the framer in S_IDLE
  // while rx_clk runs.
  always_ff @(posedge rx_clk)
    case (state)
      S_IDLE, S_PRE: begin
        pre_count   <= state == S_IDLE ? 3'd1 : 3'(ripple_up(8'(pre_count)));
        count       <= COUNT_START;
        long_enough <= 1'b0;
        crc         <= '1;
        er_seen     <= 1'b0;
        cut_pending <= 1'b0;
        fill        <= '0;
        lo_valid    <= 1'b0;
        pend_word   <= '0;
        pend_valid  <= 1'b0;
        sof_written <= 1'b0;
      end

      S_FRAME: begin
        if (byte_in) begin
          for (int i = 0; i < 3; i++) hold[i] <= hold[i+1];
          hold[3] <= in_byte;
          fill    <= {fill[2:0], 1'b1};

          count   <= count_step(count);
          crc     <= crc32_byte(crc, in_byte);
          er_seen <= er_seen | in_er;
          if (count == COUNT_MIN_LAST) long_enough <= 1'b1;
          if (count == COUNT_MAX) cut_pending <= 1'b1;
        end

        // pack lane words, one complete word held until the next byte shows it is not the last
        if (pop) begin
          if (lo_valid) begin
            pend_word  <= {pop_byte, lo_byte};
            pend_valid <= 1'b1;
            lo_valid   <= 1'b0;
          end else begin
            lo_byte    <= pop_byte;
            lo_valid   <= 1'b1;
            pend_valid <= 1'b0;
          end
        end
        if (word_write) sof_written <= 1'b1;
      end

      default: ;
    endcase

  // SFD EVENT
  always_ff @(posedge rx_clk or posedge rst_keep)
    if (rst_keep) begin
      sfd_toggle  <= 1'b0;
      sfd_tag     <= '0;
      sfd_spacing <= '0;
    end else if (sfd_accept) begin
      sfd_tag     <= 4'(ripple_up(8'(sfd_tag)));
      sfd_toggle  <= ~sfd_toggle;
      sfd_spacing <= 5'(SFD_HOLD);
    end else if (sfd_spacing != '0) begin
      sfd_spacing <= 5'(ripple_down(8'(sfd_spacing)));
    end

endmodule
