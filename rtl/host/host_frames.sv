// Host frame path: receive and transmit buffers, the fabric's host source and egress timestamps.
module host_frames
  import tsn_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core,
  input  logic              clk_tx,
  input  logic              rst_tx,

  input  logic [31:0]       ptp_ns_tx,       // official PTP ns of the instant of ticks_tx

  input  xword_t            lane_in,         // xout[HOST]
  output logic              lane_ready,

  output logic [8:0][2:0]   sf_head_valid,   // [dest][class]
`ifndef SYNTHESIS
  output logic [8:0][2:0][10:0] sf_head_len, // for the fabric's length check only
`endif
  input  logic [7:0][2:0]   sf_pick,
  output logic [7:0][10:0]  sf_pick_len,
  input  logic              start_valid,
  input  logic [3:0]        start_dest,
  input  logic [1:0]        start_class,
  output logic              sf_done,
  input  logic [8:0]        lane_ready_out,
  output xword_t            source_out,      // xin[HOST]

  input  logic [7:0]        host_sfd,        // clk_tx, one register from each tx_port

  output logic              irq_rx,
  output logic              irq_ts,
  output logic              irq_drop,

  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata
);

  localparam int PTR_W       = 10;             // word pointers with a wrap bit, 512 words
  localparam int WAIT_CYCLES = 4096;
  localparam int STAMP_WAIT  = 7;              // pulse at P - 6, PTP time of P taken in P + 2
  localparam int MIN_SEND    = 14;
  localparam int MAX_SEND    = 1518;

  typedef logic [PTR_W-1:0] ptr_t;

  // RESETS
  // The timestamp crossing is reset as one unit by either side's reset.
  logic crossing_reset, xrst_tx, xrst_core;

  assign crossing_reset = rst_tx || rst_core;

  reset_sync u_xrst_tx   (.clk(clk_tx),   .arst(crossing_reset), .rst(xrst_tx));
  reset_sync u_xrst_core (.clk(clk_core), .arst(crossing_reset), .rst(xrst_core));

  // REGISTER DECODE
  logic reg_read, reg_write, reg_small, tx_window, rx_window;

  assign reg_read  = reg_req && !reg_we;
  assign reg_write = reg_req && reg_we;
  assign reg_small = reg_addr[15:5] == '0;
  assign tx_window = reg_addr[15:9] == 7'd1;
  assign rx_window = reg_addr[15:9] == 7'd2;

  logic rx_pop_write, tx_send_write, tx_data_write, ts_pop_write;

  assign rx_pop_write  = reg_write && reg_small && reg_addr[4:0] == 5'h03;
  assign tx_send_write = reg_write && reg_small && reg_addr[4:0] == 5'h09;
  assign ts_pop_write  = reg_write && reg_small && reg_addr[4:0] == 5'h0D;
  assign tx_data_write = reg_write && tx_window;

  // ========================================================================
  // RECEIVE LANE INPUT
  // The mask of a host lane word names only the host.
  /* verilator lint_off UNUSEDSIGNAL */
  xword_t rx_word;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      rx_word    <= '0;
      lane_ready <= 1'b0;
    end else begin
      rx_word    <= lane_in;
      lane_ready <= 1'b1;
    end

  // RECEIVE BUFFER
  (* no_rw_check *) logic [63:0] rx_mem [512];
  logic        rx_we;
  logic [8:0]  rx_waddr;
  logic [63:0] rx_wdata;
  logic [8:0]  rx_raddr;
  logic [63:0] rx_q;

  always_ff @(posedge clk_core) begin
    if (rx_we) rx_mem[rx_waddr] <= rx_wdata;
    rx_q <= rx_mem[rx_raddr];
  end

  // RECEIVE WRITER
  // A frame is written behind a reserved descriptor slot and committed at its
  // end, so the host sees whole frames only.
  /* verilator lint_off UNUSEDSIGNAL */
  xhdr1_t      rx_hdr1;                      // only the ingress port and the timestamp are kept
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rx_open, rx_over, rx_has_room, rx_slot_room;
  ptr_t        rx_commit, rx_wptr, rx_rptr;
  logic [8:0]  rx_slot;
  logic [10:0] rx_len, rx_len_end;
  logic [3:0]  rx_ingress;
  logic [31:0] rx_ts;
  logic        desc_pending;
  logic [63:0] desc_word;                    // taken from the frame's own registers, which hold until the next HDR1
  logic        rx_keep, rx_drop_full, rx_drop_err;
  logic        rx_pop;

  // A frame can open in the cycle in which the one before it commits.
  ptr_t rx_commit_now;

  assign rx_commit_now = desc_pending ? rx_wptr : rx_commit;
  assign rx_hdr1       = rx_word.data[$bits(xhdr1_t)-1:0];
  assign rx_has_room   = ptr_t'(rx_wptr - rx_rptr) < ptr_t'(512);
  assign rx_slot_room  = ptr_t'(rx_commit_now - rx_rptr) < ptr_t'(512);
  assign rx_len_end   = rx_len + ((rx_word.bytes == 3'd0) ? 11'd8 : 11'(rx_word.bytes));
  assign desc_word    = {rx_ts, 16'd0, rx_ingress, 1'b0, rx_len};

  logic rx_data_word, rx_last_word;

  assign rx_data_word = rx_word.valid && rx_open && (rx_word.kind == XK_DATA || rx_word.kind == XK_LAST);
  assign rx_last_word = rx_word.valid && rx_open && rx_word.kind == XK_LAST;

  always_comb begin
    rx_we    = desc_pending;
    rx_waddr = desc_pending ? rx_slot : rx_wptr[8:0];
    rx_wdata = desc_pending ? desc_word : rx_word.data;
    if (!desc_pending && rx_data_word && rx_has_room && !rx_over) rx_we = 1'b1;

    rx_keep      = rx_last_word && !rx_word.err && !rx_over && rx_has_room;
    rx_drop_full = rx_last_word && !rx_word.err && !(rx_keep);
    rx_drop_err  = rx_last_word && rx_word.err;
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      rx_open      <= 1'b0;
      rx_over      <= 1'b0;
      rx_commit    <= '0;
      rx_wptr      <= '0;
      rx_slot      <= '0;
      rx_len       <= '0;
      rx_ingress   <= '0;
      rx_ts        <= '0;
      desc_pending <= 1'b0;
    end else begin
      desc_pending <= 1'b0;
      if (desc_pending) rx_commit <= rx_wptr;

      if (rx_word.valid && rx_word.kind == XK_HDR0) begin
        rx_open <= 1'b1;
        rx_over <= !rx_slot_room;
        rx_slot <= rx_commit_now[8:0];
        rx_wptr <= rx_commit_now + ptr_t'(1);
        rx_len  <= '0;
      end else if (rx_word.valid && rx_word.kind == XK_HDR1 && rx_open) begin
        rx_ingress <= rx_hdr1.ingress;
        rx_ts      <= rx_hdr1.ts_ns;
      end else if (rx_data_word) begin
        rx_len <= rx_len_end;
        if (!rx_has_room) rx_over <= 1'b1;
        else if (!rx_over) rx_wptr <= rx_wptr + ptr_t'(1);
        if (rx_last_word) begin
          rx_open      <= 1'b0;
          desc_pending <= rx_keep;
        end
      end
    end

  // RECEIVE HEAD
  // The head descriptor is read whenever a frame is committed and none is
  // loaded. Host reads of the data window take the read port first.
  // Between window reads the read port rests on the head's slot, so the status
  // registers read the descriptor from rx_q. A window read moves rx_q away only
  // until its acknowledge, before which the host makes no other request. The
  // length is kept in flip-flops, because the pop adder would start at the slow
  // clock-to-out of the block RAM.
  logic [8:0]  rx_frames;
  logic        head_loaded, load_1, load_2, data_read;
  logic [10:0] head_len;
  ptr_t        rx_next;

  assign rx_next   = rx_rptr + ptr_t'(1) + ptr_t'((head_len + 11'd7) >> 3);
  assign rx_pop    = rx_pop_write && head_loaded;
  assign data_read = reg_read && rx_window;

  always_ff @(posedge clk_core)
    if (data_read) rx_raddr <= 9'(rx_rptr + ptr_t'(1) + ptr_t'(reg_addr[8:1]));
    else           rx_raddr <= rx_rptr[8:0];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      rx_rptr     <= '0;
      rx_frames   <= '0;
      head_loaded <= 1'b0;
      load_1      <= 1'b0;
      load_2      <= 1'b0;
      head_len    <= '0;
    end else begin
      rx_frames <= rx_frames + 9'(desc_pending) - 9'(rx_pop);
      load_1    <= !head_loaded && !data_read && !rx_pop && (rx_frames != '0 || desc_pending);
      load_2    <= load_1 && !rx_pop;
      if (rx_pop) begin
        rx_rptr     <= rx_next;
        head_loaded <= 1'b0;
      end else if (load_2 && !head_loaded) begin
        head_loaded <= 1'b1;
        head_len    <= rx_q[10:0];
      end
    end

  // The descriptor slot must be in the buffer before load_1 reads it. The
  // write lands at the edge that ends desc_pending, and load_1 reads one edge
  // later.

  // ========================================================================
  // TRANSMIT BUFFER
  (* no_rw_check *) logic [63:0] tx_mem [512];
  logic        tx_we;
  logic [8:0]  tx_waddr;
  logic [63:0] tx_wdata;
  logic [63:0] tx_q;
  ptr_t        tx_read;

  // TRANSMIT WRITER
  typedef struct packed {
    ptr_t        start;
    logic [10:0] length;
    logic [2:0]  port;
    logic [1:0]  tclass;
    logic [7:0]  seq;
  } send_t;

  logic        tx_half, tx_bad;
  logic [31:0] tx_low;
  ptr_t        tx_wptr, tx_frame, tx_free;
  logic [9:0]  tx_count;
  logic [7:0]  tx_seq;
  logic        tx_room, send_ok, send_refused, tx_word_dropped;
  logic [10:0] send_len;
  logic [9:0]  send_words;

  send_t       queue [8];
  logic [2:0]  queue_head, queue_tail;
  logic [3:0]  queue_count;
  logic        queue_pop;

  assign tx_room    = ptr_t'(tx_wptr - tx_free) < ptr_t'(512);
  assign send_len   = reg_wdata[10:0];
  assign send_words = 10'((send_len + 11'd3) >> 2);
  assign send_ok    = send_len >= 11'(MIN_SEND) && send_len <= 11'(MAX_SEND) && reg_wdata[17:16] != 2'd3 &&
                      send_words == tx_count && !tx_bad && queue_count != 4'd8;
  assign send_refused    = tx_send_write && !send_ok;
  assign tx_word_dropped = tx_data_write && (tx_bad || (!tx_half && !tx_room));

  always_comb begin
    tx_we    = 1'b0;
    tx_waddr = tx_wptr[8:0];
    tx_wdata = {reg_wdata, tx_low};
    if (tx_data_write && tx_half && !tx_bad) tx_we = 1'b1;
    if (tx_send_write && send_ok && tx_half) begin
      tx_we    = 1'b1;
      tx_wdata = {32'd0, tx_low};
    end
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      tx_half     <= 1'b0;
      tx_bad      <= 1'b0;
      tx_low      <= '0;
      tx_wptr     <= '0;
      tx_frame    <= '0;
      tx_count    <= '0;
      tx_seq      <= '0;
      queue_tail  <= '0;
    end else begin
      if (tx_data_write) begin
        tx_count <= tx_count + 10'd1;
        if (!tx_half) begin
          tx_low  <= reg_wdata;
          tx_half <= 1'b1;
          if (!tx_room) tx_bad <= 1'b1;
        end else begin
          tx_half <= 1'b0;
          if (!tx_bad) tx_wptr <= tx_wptr + ptr_t'(1);
        end
      end

      if (tx_send_write) begin
        tx_half  <= 1'b0;
        tx_bad   <= 1'b0;
        tx_count <= '0;
        if (send_ok) begin
          tx_wptr    <= tx_wptr + ptr_t'(tx_half);
          tx_frame   <= tx_wptr + ptr_t'(tx_half);
          tx_seq     <= tx_seq + 8'd1;
          queue_tail <= queue_tail + 3'd1;
        end else begin
          tx_wptr <= tx_frame;
        end
      end
    end

  always_ff @(posedge clk_core)
    if (tx_send_write && send_ok)
      queue[queue_tail] <= '{start: tx_frame, length: send_len, port: reg_wdata[14:12],
                             tclass: reg_wdata[17:16], seq: tx_seq};

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) queue_count <= '0;
    else          queue_count <= queue_count + 4'(tx_send_write && send_ok) - 4'(queue_pop);

  // ========================================================================
  // HOST SOURCE
  typedef enum logic [1:0] {S_IDLE, S_SEND, S_WAIT} source_state_t;

  source_state_t source_state;
  send_t         head;
  /* verilator lint_off UNUSEDSIGNAL */
  send_t         current;                  // its start is taken from head at the start
  /* verilator lint_on UNUSEDSIGNAL */
  logic          start_q, head_shown, head_start;
  logic [3:0]    start_dest_q;
  logic [1:0]    start_class_q;
  logic [8:0]    ready_q;
  logic [7:0][2:0] pick_q;
  logic [7:0]    words_left;              // 64-bit words after the one being issued
  logic [1:0]    phase;                   // 0 HDR0, 1 HDR1, 2 data
  logic          issue, issue_last;
  logic [12:0]   wait_count;
  logic          stamp_arrive, stamp_expired, in_flight;
  logic [10:0]   head_pick_len;

  assign head          = queue[queue_head];
  assign head_pick_len = head.length < 11'd60 ? 11'd60 : head.length;

  // inputs from the fabric, registered as they enter
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      start_q <= 1'b0;
      ready_q <= '0;
    end else begin
      start_q <= start_valid;
      ready_q <= lane_ready_out;
    end

  always_ff @(posedge clk_core) begin
    start_dest_q  <= start_dest;
    start_class_q <= start_class;
    pick_q        <= sf_pick;
  end

  assign head_start = start_q && head_shown && start_dest_q == {1'b0, head.port} && start_class_q == head.tclass;
  assign queue_pop  = head_start;
  assign issue      = source_state == S_SEND && ready_q[{1'b0, current.port}];
  assign issue_last = issue && phase == 2'd2 && words_left == '0;
  assign in_flight  = source_state != S_IDLE;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      source_state  <= S_IDLE;
      queue_head    <= '0;
      head_shown    <= 1'b0;
      sf_head_valid <= '0;
      sf_pick_len   <= '0;
      current       <= '0;
      tx_read       <= '0;
      tx_free       <= '0;
      words_left    <= '0;
      phase         <= '0;
      wait_count    <= '0;
    end else begin
      head_shown    <= source_state == S_IDLE && queue_count != '0 && !head_start;
      sf_head_valid <= '0;
      if (source_state == S_IDLE && queue_count != '0 && !head_start)
        sf_head_valid[head.port][head.tclass] <= 1'b1;
`ifndef SYNTHESIS
      sf_head_len <= '0;
      sf_head_len[head.port][head.tclass] <= head.length;
`endif

      for (int e = 0; e < 8; e++)
        sf_pick_len[e] <= (head_shown && e == int'(head.port) && pick_q[e][head.tclass]) ? head_pick_len : '0;

      case (source_state)
        S_IDLE:
          if (head_start) begin
            source_state <= S_SEND;
            queue_head   <= queue_head + 3'd1;
            current      <= head;
            tx_read      <= head.start;
            words_left   <= 8'((head.length + 11'd7) >> 3) - 8'd1;
            phase        <= '0;
            wait_count   <= '0;
          end

        S_SEND: begin
          wait_count <= wait_count + 13'd1;
          if (issue) begin
            if (phase != 2'd2) phase <= phase + 2'd1;
            else begin
              tx_read    <= tx_read + ptr_t'(1);
              words_left <= words_left - 8'd1;
            end
            if (issue_last) begin
              source_state <= S_WAIT;
              tx_free      <= tx_read + ptr_t'(1);
            end
          end
        end

        S_WAIT: begin
          wait_count <= wait_count + 13'd1;
          if (stamp_arrive || stamp_expired) source_state <= S_IDLE;
        end

        default: source_state <= S_IDLE;
      endcase
    end

  assign stamp_expired = source_state == S_WAIT && wait_count >= 13'(WAIT_CYCLES - 1);

  // SOURCE WORDS
  // The data word is read in the cycle of its issue and leaves from the
  // output register in the next. The RAM's output register is cleared behind
  // a header phase, whose word leaves with zero data, so 61 of the 64 data bits
  // need no choice.
  always_ff @(posedge clk_core) begin
    if (tx_we) tx_mem[tx_waddr] <= tx_wdata;
    if (phase != 2'd2) tx_q <= '0;
    else               tx_q <= tx_mem[tx_read[8:0]];
  end

  logic       out_valid, out_last;
  logic [1:0] out_kind;
  logic [2:0] out_bytes;
  xhdr1_t     out_hdr1;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      out_valid <= 1'b0;
      out_kind  <= '0;
      out_last  <= 1'b0;
      out_bytes <= '0;
    end else begin
      out_valid <= issue;
      out_kind  <= phase == 2'd0 ? XK_HDR0 : phase == 2'd1 ? XK_HDR1 : issue_last ? XK_LAST : XK_DATA;
      out_last  <= issue_last;
      out_bytes <= issue_last ? current.length[2:0] : 3'd0;
    end

  always_comb begin
    out_hdr1         = '0;
    out_hdr1.ingress = 4'(HOST);
    out_hdr1.tclass  = current.tclass;
  end

  xword_t out_word;

  always_comb begin
    out_word       = '0;
    out_word.valid = out_valid;
    out_word.mask  = out_valid ? 9'd1 << current.port : '0;
    out_word.kind  = out_kind;
    out_word.bytes = out_bytes;
    out_word.data  = tx_q | (out_kind == XK_HDR1 ? 64'(out_hdr1) : '0);
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      source_out <= '0;
      sf_done    <= 1'b0;
    end else begin
      source_out <= out_word;
      sf_done    <= out_last;
    end

  // ========================================================================
  // EGRESS TIMESTAMP CAPTURE
  // The pulse shows here in tick P - 6 and the PTP time, two registers late,
  // holds tick P in tick P + 2. Only one host frame is in flight, so the
  // ports' pulses are ORed.
  logic [7:0]  sfd_in;
  logic [31:0] ptp_1, ptp_2;
  logic [2:0]  stamp_count;
  logic        stamping, stamp_take;
  logic [2:0]  stamp_port_next;
  logic [2:0]  stamp_port;
  logic [31:0] stamp_ns;

  always_ff @(posedge clk_tx) begin
    ptp_1 <= ptp_ns_tx;
    ptp_2 <= ptp_1;
  end

  always_comb begin
    stamp_port_next = '0;
    for (int p = 0; p < 8; p++)
      if (sfd_in[p]) stamp_port_next = 3'(p);
  end

  assign stamp_take = stamping && stamp_count == '0;

  always_ff @(posedge clk_tx or posedge xrst_tx)
    if (xrst_tx) begin
      sfd_in      <= '0;
      stamping    <= 1'b0;
      stamp_count <= '0;
      stamp_port  <= '0;
      stamp_ns    <= '0;
    end else begin
      sfd_in <= host_sfd;
      if (|sfd_in) begin
        stamping    <= 1'b1;
        stamp_count <= 3'(STAMP_WAIT);
      end else if (stamping) begin
        stamp_count <= stamp_count - 3'd1;
        if (stamp_take) stamping <= 1'b0;
      end
      if (|sfd_in) stamp_port <= stamp_port_next;
      if (stamp_take) stamp_ns <= ptp_2;
    end

  // The record is held in stamp_ns and stamp_port until the next take, which
  // is at least one frame later, and is read in clk_core only after the
  // pulse has crossed. stamp_port is loaded 8 ticks before the take.
  logic stamp_pulse_tx, stamp_seen;

  always_ff @(posedge clk_tx or posedge xrst_tx)
    if (xrst_tx) stamp_pulse_tx <= 1'b0;
    else         stamp_pulse_tx <= stamp_take;

  pulse_sync u_stamp_sync (
    .clk_src(clk_tx), .rst_src(xrst_tx), .pulse_src(stamp_pulse_tx),
    .clk_dst(clk_core), .rst_dst(xrst_core), .pulse_dst(stamp_seen)
  );

  // A long frame can start on the wire before its last word has left the
  // source, so a record that crosses during S_SEND is held for S_WAIT.
  logic stamp_held;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)                    stamp_held <= 1'b0;
    else if (source_state == S_IDLE) stamp_held <= 1'b0;
    else if (stamp_seen)             stamp_held <= 1'b1;

  assign stamp_arrive = source_state == S_WAIT && (stamp_held || stamp_seen);

  // TIMESTAMP FIFO
  typedef struct packed {
    logic [7:0]  seq;
    logic [3:0]  port;
    logic        lost;
    logic [31:0] ns;
  } stamp_rec_t;

  // A lost record keeps whatever stamp_ns holds, and its time reads as zero.
  stamp_rec_t  ts_mem [16];
  stamp_rec_t  ts_head, ts_new;
  logic [3:0]  ts_rd, ts_wr;
  logic [4:0]  ts_count;
  logic        ts_push, ts_full_drop, ts_pop;

  assign ts_new       = '{seq: current.seq, port: stamp_arrive ? {1'b0, stamp_port} : {1'b0, current.port},
                          lost: !stamp_arrive, ns: stamp_ns};
  assign ts_push      = (stamp_arrive || stamp_expired) && ts_count != 5'd16;
  assign ts_full_drop = (stamp_arrive || stamp_expired) && ts_count == 5'd16;
  assign ts_pop       = ts_pop_write && ts_count != '0;
  assign ts_head      = ts_mem[ts_rd];

  always_ff @(posedge clk_core)
    if (ts_push) ts_mem[ts_wr] <= ts_new;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      ts_rd    <= '0;
      ts_wr    <= '0;
      ts_count <= '0;
    end else begin
      if (ts_push) ts_wr <= ts_wr + 4'd1;
      if (ts_pop)  ts_rd <= ts_rd + 4'd1;
      ts_count <= ts_count + 5'(ts_push) - 5'(ts_pop);
    end

  // ========================================================================
  // COUNTERS
  logic [7:0] count_inc;

  assign count_inc = {tx_word_dropped, ts_full_drop, stamp_expired, send_refused,
                      sf_done, rx_drop_err, rx_drop_full, desc_pending};

  // INTERRUPTS
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      irq_rx   <= 1'b0;
      irq_ts   <= 1'b0;
      irq_drop <= 1'b0;
    end else begin
      irq_rx   <= head_loaded;
      irq_ts   <= ts_count != '0;
      irq_drop <= |{count_inc[7:4], count_inc[2:1]};
    end

  // ========================================================================
  // REGISTER SLAVE
  // Every read takes three cycles, the data window's through the block RAM,
  // and every write one.
  logic        read_1, read_2, window_1, window_2, half_1, half_2;
  logic [4:0]  index_1;
  logic [31:0] small_2;
  logic        count_2;
  logic        write_ack;

  // COUNTER BANK
  // A counter is read in the cycle after the request, where the register mux
  // would have taken it. The bank needs its reads two cycles apart, and host
  // requests are at least four apart.
  logic        count_read;
  logic [31:0] count_value;

  assign count_read = read_1 && index_1[4:3] == 2'b10;

  /* verilator lint_off PINCONNECTEMPTY */
  counter_bank #(.COUNT(8), .READ_NOW(1'b1)) u_counters (
    .clk      (clk_core),
    .rst      (rst_core),
    .event_in (count_inc),
    .rd_req   (count_read),
    .rd_index (index_1[2:0]),
    .rd_ack   (),
    .rd_value (count_value)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      read_1    <= 1'b0;
      read_2    <= 1'b0;
      write_ack <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      read_1    <= reg_read;
      read_2    <= read_1;
      write_ack <= reg_write;
      reg_ack   <= read_2 || write_ack;
      if (read_2) reg_rdata <= window_2 ? (half_2 ? rx_q[63:32] : rx_q[31:0]) : count_2 ? count_value : small_2;
      else        reg_rdata <= '0;
    end

  always_ff @(posedge clk_core) begin
    window_1 <= rx_window && head_loaded;
    half_1   <= reg_addr[0];
    index_1  <= reg_small ? reg_addr[4:0] : 5'h1F;
    window_2 <= window_1;
    half_2   <= half_1;
    count_2  <= index_1[4:3] == 2'b10;
    case (index_1)
      5'h00:   small_2 <= {6'd0, 10'(ptr_t'(512) - ptr_t'(rx_commit - rx_rptr)),
                           rx_frames[8] ? 8'hFF : rx_frames[7:0], 7'd0, head_loaded};
      5'h01:   small_2 <= head_loaded ? {16'd0, rx_q[15:12], 1'b0, head_len} : '0;
      5'h02:   small_2 <= head_loaded ? rx_q[63:32] : '0;
      5'h08:   small_2 <= {6'd0, 10'(ptr_t'(512) - ptr_t'(tx_wptr - tx_free)), tx_seq, queue_count, 3'd0,
                           in_flight || queue_count != '0};
      5'h0A:   small_2 <= {19'd0, ts_count, 7'd0, ts_count != '0};
      5'h0B:   small_2 <= ts_count == '0 ? '0 : {15'd0, ts_head.lost, 4'd0, ts_head.port, ts_head.seq};
      5'h0C:   small_2 <= ts_count == '0 || ts_head.lost ? '0 : ts_head.ns;
      default: small_2 <= '0;
    endcase
  end

`ifndef SYNTHESIS
  // The descriptor write takes the cycle after XK_LAST, which must not carry
  // a word to be written.
  always_ff @(posedge clk_core)
    if (!rst_core && desc_pending)
      assert (!rx_data_word)
        else $error("host_frames: a data word follows XK_LAST in the next cycle");

  // The reader issues data words only after the header words, and the lane
  // FIFO must never see two frames from this source at once.
  always_ff @(posedge clk_core)
    if (!rst_core && start_q)
      assert (head_start)
        else $error("host_frames: start for lane %0d class %0d without a matching head", start_dest_q, start_class_q);
`endif

endmodule
