// Vector recovery of the redundant streams on ports 0 and 4, with provisional numbers and held copies.
module frer_eliminate
  import frer_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core,

  input  logic [1:0]       rq_valid,           // 0 is port 0, 1 is port 4
  input  logic [1:0]       rq_end,
  input  logic [1:0][5:0]  rq_stream,
  input  logic [1:0][15:0] rq_seq,
  input  logic [1:0]       rq_good,
  output logic [1:0]       rq_ready,

  output logic [1:0]       res_valid,
  output logic [1:0][1:0]  res_code,
  output logic [1:0]       rel_valid,
  output logic [1:0]       rel_forward,

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      reg_wdata,            // bits 31, 15:0 and 4:0 are fields
  // verilator lint_on UNUSEDSIGNAL
  output logic             reg_ack,
  output logic [31:0]      reg_rdata
);

  localparam int SW = $clog2(CB_STREAMS);
  localparam int EW = $bits(cb_entry_t);

  typedef enum logic [2:0] {OP_LOOKUP, OP_END, OP_READ, OP_RESET, OP_SWEEP} op_t;

  localparam cb_entry_t FRESH = '{take_any: 1'b1, default: '0};

  function automatic logic is_held(cb_copy_t state);
    return state == COPY_HELD_RX || state == COPY_HELD_GOOD || state == COPY_HELD_BAD;
  endfunction

  logic running;                                 // out of reset for at least one cycle

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) running <= 1'b0;
    else          running <= 1'b1;

  // PORT REGISTERS
  // Written only in the decide stage, so they need no bypass.
  cb_copy_t          copy    [2];
  logic [SW-1:0]     cstream [2];
  logic [15:0]       cseq    [2];

  // REQUEST REGISTERS
  logic [1:0]          rq_full, rq_is_end, rq_is_good;
  logic [1:0][SW-1:0]  rq_s;
  logic [1:0][15:0]    rq_n;
  logic [1:0][SW-1:0]  open_stream;             // last lookup issued by the port
  logic [1:0][15:0]    open_seq;
  logic [1:0]          waiting;                 // lookup issued, not yet decided
  logic [1:0]          lookup_open;             // port may hand over its next lookup

  // A lookup is refused while the port's previous result is outstanding or its
  // copy is held, so every lookup that is taken issues in the next cycle or within
  // three behind port 0. An end is taken at any time to let a held copy end.
  always_comb
    for (int p = 0; p < 2; p++) begin
      lookup_open[p] = !waiting[p] && !is_held(copy[p]);
      rq_ready[p]    = running && !rq_full[p] && (rq_end[p] || lookup_open[p]);
    end

  // HOST AND SWEEP REQUESTS
  logic          host_pend;
  op_t           host_op;
  logic [SW-1:0] host_stream;
  logic          sweep_pend;
  logic [SW-1:0] sweep_stream;

  // ARBITER
  // Port 0 first, then port 4, the host and the sweep.
  logic          is_valid, is_port;
  op_t           is_op;
  logic [SW-1:0] is_stream;
  logic [15:0]   is_seq;
  logic          is_good;
  logic          take_host, take_sweep;

  always_comb begin
    is_valid   = 1'b1;
    is_port    = !rq_full[0];
    is_op      = OP_LOOKUP;
    is_stream  = rq_s[is_port];
    is_seq     = rq_n[is_port];
    is_good    = rq_is_good[is_port];
    take_host  = 1'b0;
    take_sweep = 1'b0;

    if (rq_full != 2'b00) begin
      if (rq_is_end[is_port]) begin
        is_op     = OP_END;
        is_stream = open_stream[is_port];
        is_seq    = open_seq[is_port];
      end
    end else if (host_pend) begin
      take_host = 1'b1;
      is_op     = host_op;
      is_stream = host_stream;
    end else if (sweep_pend) begin
      take_sweep = 1'b1;
      is_op      = OP_SWEEP;
      is_stream  = sweep_stream;
    end else begin
      is_valid = 1'b0;
    end
  end

  logic          dec_valid, dec_port;
  logic          do_lookup, do_end, do_reset, do_sweep, do_host;   // dec_valid and one operation

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      rq_full     <= '0;
      rq_is_end   <= '0;
      rq_is_good  <= '0;
      rq_s        <= '0;
      rq_n        <= '0;
      open_stream <= '0;
      open_seq    <= '0;
      waiting     <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (rq_valid[p] && rq_ready[p]) begin
          rq_full[p]    <= 1'b1;
          rq_is_end[p]  <= rq_end[p];
          rq_is_good[p] <= rq_good[p];
          rq_s[p]       <= rq_stream[p];
          rq_n[p]       <= rq_seq[p];
        end

        if (do_lookup && dec_port == 1'(p)) waiting[p] <= 1'b0;

        if (rq_full != 2'b00 && is_port == 1'(p)) begin
          rq_full[p] <= 1'b0;
          if (!rq_is_end[p]) begin
            open_stream[p] <= rq_s[p];
            open_seq[p]    <= rq_n[p];
            waiting[p]     <= 1'b1;
          end
        end
      end
    end

  // RECOVERY RAM
  // Reading the address that the write port writes in the same cycle gives
  // undefined data. The decide stage takes that entry from old2 instead, and the
  // simulation model returns X for it, so a missing bypass shows.
  (* ram_style = "block", no_rw_check *) logic [EW-1:0] mem [CB_STREAMS];

  logic                  wr_valid;
  logic [SW-1:0]         wr_stream;
  cb_entry_t             wr_data;
  logic [EW-1:0]         ram_q;

  always_ff @(posedge clk_core) begin
    if (wr_valid) mem[wr_stream] <= wr_data;
    ram_q <= mem[is_stream];
  end

  // WRITTEN MARKS
  // An entry reads as FRESH until it is written after a core reset. The marks
  // sit in distributed RAM as rows of four, and a row counts only once it has
  // been written since the reset, which clears the row flags. The first write
  // to a row after the reset replaces its stale marks with its own.
  localparam int ROWS = CB_STREAMS / 4;

  logic [3:0]      marks [ROWS];
  logic [ROWS-1:0] row_written;
  logic [3:0]      row_marks;
  logic [SW-3:0]   wr_row, is_row;

  assign wr_row    = wr_stream[SW-1:2];
  assign is_row    = is_stream[SW-1:2];
  assign row_marks = (row_written[wr_row] ? marks[wr_row] : 4'd0) | (4'd1 << wr_stream[1:0]);

  always_ff @(posedge clk_core)
    if (wr_valid) marks[wr_row] <= row_marks;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)      row_written <= '0;
    else if (wr_valid) row_written[wr_row] <= 1'b1;

  // READ STAGE
  logic          rd_valid, rd_port, rd_good, rd_fresh, rd_collide;
  op_t           rd_op;
  logic [SW-1:0] rd_stream;
  logic [15:0]   rd_seq;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      rd_valid   <= 1'b0;
      rd_port    <= 1'b0;
      rd_op      <= OP_LOOKUP;
      rd_stream  <= '0;
      rd_seq     <= '0;
      rd_good    <= 1'b0;
      rd_fresh   <= 1'b0;
      rd_collide <= 1'b0;
    end else begin
      rd_valid   <= is_valid;
      rd_port    <= is_port;
      rd_op      <= is_op;
      rd_stream  <= is_stream;
      rd_seq     <= is_seq;
      rd_good    <= is_good;
      rd_fresh   <= !(row_written[is_row] && marks[is_row][is_stream[1:0]]);
      rd_collide <= wr_valid && wr_stream == is_stream;
    end

  // DECIDE STAGE REGISTERS
  // The bypass from old1 and old2 is selected one stage early, from wr and old1
  // as they stand in the read stage, so the decide stage chooses only between
  // that word, the RAM word and the operation decided in the cycle before.
  logic          dec_good;
  logic [SW-1:0] dec_stream;
  logic [15:0]   dec_seq;
  cb_entry_t     rd_early, dec_early, dec_ram;
  logic          rd_from_ram, dec_from_ram;
  logic          by_wr;
  logic          old1_valid;
  logic [SW-1:0] old1_stream;
  cb_entry_t     old1_data;

  always_comb begin
    rd_from_ram = 1'b0;
    if (wr_valid && wr_stream == rd_stream)          rd_early = wr_data;
    else if (old1_valid && old1_stream == rd_stream) rd_early = old1_data;
    else begin
      rd_early    = FRESH;
      rd_from_ram = !rd_fresh;
    end
  end

`ifdef SYNTHESIS
  always_ff @(posedge clk_core) dec_ram <= cb_entry_t'(ram_q);
`else
  always_ff @(posedge clk_core) dec_ram <= rd_collide ? 'x : cb_entry_t'(ram_q);
`endif

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      dec_valid    <= 1'b0;
      dec_port     <= 1'b0;
      dec_stream   <= '0;
      dec_seq      <= '0;
      dec_good     <= 1'b0;
      dec_early    <= FRESH;
      dec_from_ram <= 1'b0;
      do_lookup    <= 1'b0;
      do_end       <= 1'b0;
      do_reset     <= 1'b0;
      do_sweep     <= 1'b0;
      do_host      <= 1'b0;
      by_wr        <= 1'b0;
    end else begin
      dec_valid    <= rd_valid;
      dec_port     <= rd_port;
      dec_stream   <= rd_stream;
      dec_seq      <= rd_seq;
      dec_good     <= rd_good;
      dec_early    <= rd_early;
      dec_from_ram <= rd_from_ram;
      do_lookup    <= rd_valid && rd_op == OP_LOOKUP;
      do_end       <= rd_valid && rd_op == OP_END;
      do_reset     <= rd_valid && rd_op == OP_RESET;
      do_sweep     <= rd_valid && rd_op == OP_SWEEP;
      do_host      <= rd_valid && (rd_op == OP_READ || rd_op == OP_RESET);
      by_wr        <= dec_valid && dec_stream == rd_stream;
    end

  // DECIDE
  logic [4:0]  hist_len;                         // 1 to 16
  logic [15:0] hist_mask;

  cb_entry_t   entry, next;
  logic        in_ahead, in_behind, seen;
  logic [15:0] shifted;
  logic        port, other;
  logic        same_copy;                        // the other port carries this port's number
  logic        active;                           // a port is handling the stream
  logic        recov_moved;

  cb_copy_t    copy_next    [2];
  logic [1:0]  res_valid_next, rel_valid_next, rel_forward_next;
  logic [1:0]  res_code_next;
  logic [7:0]  events, events_q;
  logic        withdraw;

  always_comb begin
    if (by_wr)             entry = wr_data;
    else if (dec_from_ram) entry = dec_ram;
    else                   entry = dec_early;
  end

  // POSITION OF THE NUMBER
  // Where the number lies against recov is worked out in the read stage for the
  // early word and for the operation decided in the cycle before, with recov
  // moved to that operation's number or left as it was. The decide stage works
  // it out only for the RAM word, which keeps the subtractors out of the loop
  // from wr_data back to itself.
  typedef struct packed {
    logic       ahead;                           // 1 to hist_len - 1 after recov
    logic       behind;                          // 0 to hist_len - 1 before recov
    logic [3:0] ahead_by;
    logic [3:0] behind_by;
  } position_t;

  function automatic position_t locate(logic [15:0] number, logic [15:0] recov, logic [15:0] mask);
    logic [15:0] up, down;
    up   = number - recov;
    down = recov - number;
    locate.ahead_by  = up[3:0];
    locate.behind_by = down[3:0];
    locate.ahead     = up[15:4] == '0 && up[3:0] != '0 && mask[up[3:0]];
    locate.behind    = down[15:4] == '0 && mask[down[3:0]];
  endfunction

  // The registered positions take the same result from one subtractor. A number
  // up to 15 behind recov gives up from 0xFFF1 to 0xFFFF, or zero when equal.
  // The decide stage keeps locate, where the negation would add a level to its path.
  function automatic position_t locate_once(logic [15:0] number, logic [15:0] recov, logic [15:0] mask);
    logic [15:0] up;
    logic [3:0]  back;
    up   = number - recov;
    back = 4'(-up[3:0]);
    locate_once.ahead_by  = up[3:0];
    locate_once.behind_by = back;
    locate_once.ahead     = up[15:4] == '0 && up[3:0] != '0 && mask[up[3:0]];
    locate_once.behind    = (up == '0 || (&up[15:4] && up[3:0] != '0)) && mask[back];
  endfunction

  position_t pos_early, pos_same, pos_moved, pos;
  logic      moved_q;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      pos_early <= '0;
      pos_same  <= '0;
      pos_moved <= '0;
      moved_q   <= 1'b0;
    end else begin
      pos_early <= locate_once(rd_seq, rd_early.recov, hist_mask);
      pos_same  <= locate_once(rd_seq, entry.recov, hist_mask);
      pos_moved <= locate_once(rd_seq, dec_seq, hist_mask);
      moved_q   <= recov_moved;
    end

  always_comb begin
    if (by_wr)             pos = moved_q ? pos_moved : pos_same;
    else if (dec_from_ram) pos = locate(dec_seq, dec_ram.recov, hist_mask);
    else                   pos = pos_early;
  end

  assign port      = dec_port;
  assign other     = !dec_port;
  assign in_ahead  = pos.ahead;
  assign in_behind = pos.behind;
  assign seen      = entry.hist[pos.behind_by];
  assign shifted   = ((entry.hist << pos.ahead_by) | 16'd1) & hist_mask;
  assign same_copy = cstream[other] == cstream[port] && cseq[other] == cseq[port];
  assign active    = (copy[0] != COPY_IDLE && cstream[0] == dec_stream) ||
                     (copy[1] != COPY_IDLE && cstream[1] == dec_stream);

  always_comb begin
    next             = entry;
    copy_next[0]     = copy[0];
    copy_next[1]     = copy[1];
    res_valid_next   = '0;
    res_code_next    = CB_PASS;
    rel_valid_next   = '0;
    rel_forward_next = '0;
    events           = '0;
    withdraw         = 1'b0;
    recov_moved      = 1'b0;

    if (do_lookup) begin
      res_valid_next[port] = 1'b1;
      if (copy[other] == COPY_PASSING && cstream[other] == dec_stream && cseq[other] == dec_seq) begin
        copy_next[port] = COPY_HELD_RX;
        res_code_next   = CB_HOLD;
        events[3]       = 1'b1;
      end else if (entry.take_any) begin
        recov_moved     = 1'b1;
        next.take_any   = 1'b0;
        next.recov      = dec_seq;
        next.hist       = 16'd1;
        next.age        = '0;
        copy_next[port] = COPY_PASSING;
        events[0]       = 1'b1;
      end else if (in_ahead) begin
        recov_moved     = 1'b1;
        next.recov      = dec_seq;
        next.hist       = shifted;
        next.age        = '0;
        copy_next[port] = COPY_PASSING;
        events[0]       = 1'b1;
      end else if (in_behind && !seen) begin
        next.hist[pos.behind_by] = 1'b1;
        next.age        = '0;
        copy_next[port] = COPY_PASSING;
        events[0]       = 1'b1;
      end else begin
        copy_next[port] = COPY_DROPPING;
        res_code_next   = CB_DROP;
        events[1]       = in_behind;
        events[2]       = !in_behind;
      end
    end

    if (do_end)
      case (copy[port])
        COPY_PASSING: begin
          copy_next[port] = COPY_IDLE;
          if (is_held(copy[other]) && same_copy) begin
            rel_valid_next[other] = 1'b1;
            if (dec_good) begin
              copy_next[other] = (copy[other] == COPY_HELD_RX) ? COPY_DROPPING : COPY_IDLE;
              events[5]        = 1'b1;
            end else if (copy[other] == COPY_HELD_BAD) begin
              copy_next[other] = COPY_IDLE;
              withdraw         = 1'b1;
              events[5]        = 1'b1;
            end else begin
              copy_next[other]        = (copy[other] == COPY_HELD_RX) ? COPY_PASSING : COPY_IDLE;
              rel_forward_next[other] = 1'b1;
              next.age                = '0;
              events[4]               = 1'b1;
            end
          end else if (!dec_good) begin
            withdraw = 1'b1;
          end
        end
        COPY_DROPPING:
          copy_next[port] = COPY_IDLE;
        COPY_HELD_RX:
          copy_next[port] = dec_good ? COPY_HELD_GOOD : COPY_HELD_BAD;
        default: ;
      endcase

    if (do_reset) begin
      next.take_any = 1'b1;
      next.age      = '0;
    end

    if (do_sweep && !entry.take_any && !active) begin
      if (entry.age == 2'(CB_AGE_MAX)) begin
        next.take_any = 1'b1;
        events[7]     = 1'b1;
      end else begin
        next.age = entry.age + 2'd1;
      end
    end

    // The withdrawn number is this copy's own, which the end carries in dec_seq.
    if (withdraw) begin
      events[6] = 1'b1;
      if (!entry.take_any && in_behind) next.hist[pos.behind_by] = 1'b0;
    end
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      for (int p = 0; p < 2; p++) begin
        copy[p]    <= COPY_IDLE;
        cstream[p] <= '0;
        cseq[p]    <= '0;
      end
      res_valid   <= '0;
      res_code    <= '0;
      rel_valid   <= '0;
      rel_forward <= '0;
      events_q    <= '0;
    end else begin
      events_q    <= events;
      copy[0]     <= copy_next[0];
      copy[1]     <= copy_next[1];
      res_valid   <= res_valid_next;
      rel_valid   <= rel_valid_next;
      rel_forward <= rel_forward_next;
      for (int p = 0; p < 2; p++)
        if (res_valid_next[p]) res_code[p] <= res_code_next;
      if (do_lookup) begin
        cstream[port] <= dec_stream;
        cseq[port]    <= dec_seq;
      end
    end

  // WRITE STAGE
  // Every operation writes its entry back, changed or not.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      wr_valid    <= 1'b0;
      wr_stream   <= '0;
      wr_data     <= FRESH;
      old1_valid  <= 1'b0;
      old1_stream <= '0;
      old1_data   <= FRESH;
    end else begin
      wr_valid    <= dec_valid;
      wr_stream   <= dec_stream;
      wr_data     <= next;
      old1_valid  <= wr_valid;
      old1_stream <= wr_stream;
      old1_data   <= wr_data;
    end

  // RESET SWEEP
  logic [9:0]  prescale;
  logic [15:0] interval_count;
  logic [15:0] reset_interval;
  logic        unit_end;

  assign unit_end = prescale == 10'(CB_SWEEP_UNIT - 1);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      prescale       <= '0;
      interval_count <= '0;
      sweep_pend     <= 1'b0;
      sweep_stream   <= '0;
    end else begin
      prescale <= prescale + 10'd1;
      if (unit_end) begin
        if (reset_interval == '0 || interval_count + 16'd1 >= reset_interval) begin
          interval_count <= '0;
          if (reset_interval != '0 && !sweep_pend) sweep_pend <= 1'b1;
        end else begin
          interval_count <= interval_count + 16'd1;
        end
      end
      if (take_sweep) begin
        sweep_stream <= sweep_stream + 1'b1;
        if (sweep_stream == SW'(CB_STREAMS - 1)) sweep_pend <= 1'b0;
      end
    end

  // COUNTERS
  logic        count_req, count_ack;
  logic [31:0] count_value;

  counter_bank #(.COUNT(8)) counters (
    .clk      (clk_core),
    .rst      (rst_core),
    .event_in (events_q),
    .rd_req   (count_req),
    .rd_index (reg_addr[2:0]),
    .rd_ack   (count_ack),
    .rd_value (count_value)
  );

  // REGISTERS
  logic        sel_history, sel_interval, sel_count, sel_entry, sel_hist_word;
  logic [4:0]  history_written;
  logic [15:0] hist_capture;

  assign sel_history   = reg_addr == 16'h0000;
  assign sel_interval  = reg_addr == 16'h0001;
  assign sel_count     = reg_addr[15:3] == 13'h0002;
  assign sel_entry     = reg_addr[15:7] == 9'h002 && !reg_addr[0];
  assign sel_hist_word = reg_addr[15:7] == 9'h002 && reg_addr[0];
  assign count_req     = reg_req && sel_count && !reg_we;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      history_written <= 5'd16;
      hist_len        <= 5'd16;
      hist_mask       <= 16'hFFFF;
      reset_interval  <= 16'd26;
      hist_capture    <= '0;
      host_pend       <= 1'b0;
      host_op         <= OP_READ;
      host_stream     <= '0;
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
    end else begin
      reg_ack <= 1'b0;

      hist_len  <= (history_written == '0) ? 5'd1 : (history_written > 5'd16) ? 5'd16 : history_written;
      hist_mask <= 16'((17'd1 << hist_len) - 17'd1);

      if (take_host) host_pend <= 1'b0;

      if (reg_req) begin
        if (sel_entry && (!reg_we || reg_wdata[31])) begin
          host_pend   <= 1'b1;
          host_op     <= reg_we ? OP_RESET : OP_READ;
          host_stream <= reg_addr[SW:1];
        end else if (!count_req) begin
          reg_ack   <= 1'b1;
          reg_rdata <= '0;
          if (reg_we) begin
            if (sel_history)  history_written <= reg_wdata[4:0];
            if (sel_interval) reset_interval  <= reg_wdata[15:0];
          end else begin
            if (sel_history)   reg_rdata <= {27'd0, history_written};
            if (sel_interval)  reg_rdata <= {16'd0, reset_interval};
            if (sel_hist_word) reg_rdata <= {16'd0, hist_capture};
          end
        end
      end

      if (count_ack) begin
        reg_ack   <= 1'b1;
        reg_rdata <= count_value;
      end

      if (do_host) begin
        reg_ack   <= 1'b1;
        reg_rdata <= '0;
        if (!do_reset) begin
          reg_rdata    <= {entry.take_any, 13'd0, entry.age, entry.recov};
          hist_capture <= entry.hist;
        end
      end
    end

`ifndef SYNTHESIS
  // CHECKS
  // shadow holds every entry as the decided operations left it, applied at once
  cb_entry_t shadow [CB_STREAMS];

  function automatic logic same_entry(cb_entry_t a, cb_entry_t b);
    if (a.take_any != b.take_any) return 1'b0;
    if (a.take_any) return 1'b1;
    return a.recov == b.recov && a.hist == b.hist && a.age == b.age;
  endfunction

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      for (int i = 0; i < CB_STREAMS; i++) shadow[i] <= FRESH;
    end else if (dec_valid) begin
      shadow[dec_stream] <= next;
    end

  always_ff @(posedge clk_core)
    if (running) begin
      if (dec_valid)
        assert (same_entry(entry, shadow[dec_stream]))
          else $error("frer_eliminate: decision on a stale entry of stream %0d", dec_stream);
      if (do_lookup)
        assert (copy[port] == COPY_IDLE)
          else $error("frer_eliminate: lookup on port %0d while it still has a copy", port);
      if (do_end)
        assert (copy[port] == COPY_PASSING || copy[port] == COPY_DROPPING || copy[port] == COPY_HELD_RX)
          else $error("frer_eliminate: end of copy on port %0d in a state that has no copy", port);
      if (do_end && copy[port] != COPY_IDLE)
        assert (cstream[port] == dec_stream && cseq[port] == dec_seq)
          else $error("frer_eliminate: end on port %0d names another copy", port);
      for (int p = 0; p < 2; p++)
        if (rq_full[p] && !rq_is_end[p])
          assert (lookup_open[p])
            else $error("frer_eliminate: lookup of port %0d waits in its request register", p);
      for (int p = 0; p < 2; p++)
        if (is_held(copy[p]))
          assert (copy[1 - p] == COPY_PASSING && cstream[1 - p] == cstream[p] && cseq[1 - p] == cseq[p])
            else $error("frer_eliminate: held copy on port %0d without a provisional one", p);
    end
`endif

endmodule
