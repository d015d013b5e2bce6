// QSPI slave on qspi_sck with its write FIFO and read handshake into clk_core.
module host_qspi
  import host_pkg::*;
(
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_i,
  output logic [3:0]  qspi_io_o,
  output logic        qspi_io_oe,
  input  logic        arst,

  input  logic        clk_core,
  input  logic        rst_host,          // clk_core, released from arst only
  input  logic        core_ready,        // clk_core level, rst_core low
  output logic        wr_valid,
  output logic [23:0] wr_addr,
  output logic [31:0] wr_data,
  input  logic        wr_pop,
  output logic        rd_pending,
  output logic [23:0] rd_addr,           // stable while rd_pending
  input  logic        rd_done,
  input  logic [1:0]  rd_code,
  input  logic [31:0] rd_data,
  input  logic        drop_core,         // a write dropped by the master
  output logic        drop_full          // a write dropped at a full FIFO
);

  typedef enum logic [2:0] {
    S_CMD, S_ADDR, S_WDATA, S_RTURN, S_ROUT, S_STURN, S_SOUT, S_IGNORE
  } state_t;

  // RESETS
  // The shift logic is reset by CS_N high or arst, asserted and released
  // asynchronously, because SCK runs only while CS_N is low. State that lives
  // across transactions is reset from arst and released on the second SCK edge
  // of the first transaction, long before the first FIFO push (edge 16) or
  // read request (edge 8).
  logic rst_shift, rst_sck;

  assign rst_shift = qspi_cs_n | arst;
  reset_sync u_rst_sck (.clk(qspi_sck), .arst(arst), .rst(rst_sck));

  // CORE-SIDE REPLY
  logic        rep_toggle;
  logic [1:0]  rep_code;
  logic [31:0] rep_data;
  logic [7:0]  drop_count, drop_gray;

  // SCK-SIDE STATE
  state_t      state;
  logic [4:0]  count;
  logic [27:0] shift;
  logic        is_read;
  logic [23:0] word_addr;
  logic        word_issued;               // this read word has a request behind it
  logic        word_valid;                // status 0xA5 is being sent
  logic        next_word;                 // host clocked on after a word, request the next
  logic [39:0] tx_shift;
  logic        drive_on;

  logic        req_toggle;
  logic [23:0] req_addr;
  logic        can_reuse;                 // last request not yet delivered to the host
  logic [7:0]  drop_mark;
  logic        full_flag;
  logic        full_toggle;
  logic        sck_live;                  // rst_sck released before the previous edge

  logic        rep_seen, ready_seen;
  logic [7:0]  drop_gray_seen;

  sync_bit u_rep_seen (.clk(qspi_sck), .rst(rst_shift), .d(rep_toggle), .q(rep_seen));
  sync_bit u_ready_seen (.clk(qspi_sck), .rst(rst_shift), .d(core_ready), .q(ready_seen));
  sync_bit #(.WIDTH(8)) u_drop_seen (.clk(qspi_sck), .rst(rst_shift), .d(drop_gray), .q(drop_gray_seen));

  // PHASE EVENTS
  logic [7:0]  command;
  logic [23:0] first_addr;
  logic [23:0] next_addr;
  logic        request_edge, push_edge, load_edge, deliver_edge, status_edge;

  assign command    = {shift[3:0], qspi_io_i};
  assign first_addr = {shift[19:0], qspi_io_i};
  assign next_addr  = (state == S_ADDR) ? first_addr : word_addr + 24'd1;

  assign request_edge = is_read && ((state == S_ADDR && count == 5'd5) || (state == S_RTURN && next_word));
  assign push_edge    = (state == S_WDATA) && (count == 5'd7);
  assign load_edge    = (state == S_RTURN) && (count == 5'd15);
  assign deliver_edge = (state == S_ROUT) && (count == 5'd9) && word_valid;
  assign status_edge  = (state == S_STURN) && (count == 5'd1);

  // READ REQUEST DECISION
  // A read to the address of the last request is served from that request
  // while its data has not reached the host and no write came in between, so a
  // retry after a late status byte picks up the first attempt's reply instead
  // of starting another read that would be late again.
  logic outstanding, reuse, issue;

  assign outstanding = rep_seen != req_toggle;
  assign reuse = can_reuse && (next_addr == req_addr) && (outstanding || rep_code == REPLY_OK);
  assign issue = !reuse && !outstanding;

  // STATUS BYTES
  // rep_code and rep_data are sampled here only once rep_seen shows the reply,
  // at least two SCK periods after they last changed (timing exception,
  // checked below).
  logic [7:0] read_status;
  logic [7:0] command_status;

  always_comb begin
    if (!word_issued)
      read_status = ST_BUSY;
    else if (outstanding)
      read_status = ST_LATE;
    else if (rep_code == REPLY_OK)
      read_status = ST_VALID;
    else if (rep_code == REPLY_TIMEOUT)
      read_status = ST_TIMEOUT;
    else
      read_status = ST_RESET;
  end

  assign command_status = {6'b0, full_flag || (drop_gray_seen != drop_mark), ready_seen};

  // SHIFT LOGIC
  always_ff @(posedge qspi_sck or posedge rst_shift)
    if (rst_shift) begin
      state       <= S_CMD;
      count       <= '0;
      shift       <= '0;
      is_read     <= 1'b0;
      word_addr   <= '0;
      word_issued <= 1'b0;
      word_valid  <= 1'b0;
      next_word   <= 1'b0;
      tx_shift    <= '0;
      drive_on    <= 1'b0;
    end else begin
      shift    <= {shift[23:0], qspi_io_i};
      count    <= count + 5'd1;
      tx_shift <= {tx_shift[35:0], 4'h0};

      unique case (state)
        S_CMD:
          if (count == 5'd1) begin
            count <= '0;
            if (command == CMD_WRITE) begin
              state   <= S_ADDR;
              is_read <= 1'b0;
            end else if (command == CMD_READ) begin
              state   <= S_ADDR;
              is_read <= 1'b1;
            end else if (command == CMD_STATUS)
              state <= S_STURN;
            else
              state <= S_IGNORE;
          end

        S_ADDR:
          if (count == 5'd5) begin
            count     <= '0;
            word_addr <= first_addr;
            if (is_read) begin
              word_issued <= (reuse || issue) && sck_live;
              state       <= S_RTURN;
            end else
              state <= S_WDATA;
          end

        S_WDATA:
          if (count == 5'd7) begin
            count     <= '0;
            word_addr <= word_addr + 24'd1;
          end

        S_RTURN:
          if (next_word) begin
            next_word   <= 1'b0;
            word_addr   <= next_addr;
            word_issued <= (reuse || issue) && sck_live;
          end else if (count == 5'd15) begin
            count      <= '0;
            word_valid <= read_status == ST_VALID;
            tx_shift   <= {read_status, (read_status == ST_VALID) ? rep_data : 32'h0};
            drive_on   <= 1'b1;
            state      <= S_ROUT;
          end

        // The next word is requested on the first turnaround clock, not on the
        // last data clock, so a read that ends here starts no read of the
        // following address.
        S_ROUT:
          if (count == 5'd9) begin
            count      <= '0;
            word_valid <= 1'b0;
            next_word  <= 1'b1;
            state      <= S_RTURN;
          end

        S_STURN:
          if (count == 5'd1) begin
            tx_shift <= {command_status, 32'h0};
            drive_on <= 1'b1;
            state    <= S_SOUT;
          end

        S_SOUT, S_IGNORE:
          count <= count;
      endcase
    end

  // OUTPUT DRIVERS
  // The enable is gated by CS_N as well, so the pins are released as soon as
  // CS_N rises, without waiting for the flop's reset.
  logic drive_oe;

  always_ff @(negedge qspi_sck or posedge rst_shift)
    if (rst_shift) begin
      qspi_io_o <= 4'h0;
      drive_oe  <= 1'b0;
    end else begin
      qspi_io_o <= tx_shift[39:36];
      drive_oe  <= drive_on;
    end

  assign qspi_io_oe = drive_oe && !qspi_cs_n;

  // STATE ACROSS TRANSACTIONS
  logic fifo_full;

  always_ff @(posedge qspi_sck or posedge rst_sck)
    if (rst_sck) begin
      req_toggle  <= 1'b0;
      req_addr    <= '0;
      can_reuse   <= 1'b0;
      drop_mark   <= '0;
      full_flag   <= 1'b0;
      full_toggle <= 1'b0;
      sck_live    <= 1'b0;
    end else begin
      sck_live <= 1'b1;

      if (push_edge) begin
        can_reuse <= 1'b0;
        if (fifo_full) begin
          full_flag   <= 1'b1;
          full_toggle <= ~full_toggle;
        end
      end

      if (deliver_edge)
        can_reuse <= 1'b0;

      if (request_edge && issue) begin
        req_toggle <= ~req_toggle;
        req_addr   <= next_addr;
        can_reuse  <= 1'b1;
      end

      if (status_edge) begin
        full_flag <= 1'b0;
        drop_mark <= drop_gray_seen;
      end
    end

  // WRITE FIFO
  logic [55:0] fifo_head;
  logic        fifo_empty;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  fifo_level;                 // not needed, the push checks full
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH(56), .DEPTH_LOG2(4)) u_write_fifo (
    .clk_wr   (qspi_sck),
    .rst_wr   (rst_sck),
    .wr_en    (push_edge),
    .wr_data  ({word_addr, shift, qspi_io_i}),
    .full     (fifo_full),
    .wr_level (fifo_level),
    .clk_rd   (clk_core),
    .rst_rd   (rst_host),
    .rd_en    (wr_pop),
    .rd_data  (fifo_head),
    .empty    (fifo_empty)
  );

  assign wr_valid = !fifo_empty;
  assign wr_addr  = fifo_head[55:32];
  assign wr_data  = fifo_head[31:0];

  // CORE SIDE OF THE READ HANDSHAKE
  logic req_seen;

  sync_bit u_req_seen (.clk(clk_core), .rst(rst_host), .d(req_toggle), .q(req_seen));

  // req_addr is sampled in clk_core only while rd_pending, at least two core
  // cycles after it last changed (timing exception, checked below).
  assign rd_pending = req_seen != rep_toggle;
  assign rd_addr    = req_addr;

  always_ff @(posedge clk_core or posedge rst_host)
    if (rst_host) begin
      rep_toggle <= 1'b0;
      rep_code   <= REPLY_OK;
      rep_data   <= '0;
      drop_count <= '0;
      drop_gray  <= '0;
    end else begin
      if (rd_done) begin
        rep_toggle <= ~rep_toggle;
        rep_code   <= rd_code;
        rep_data   <= rd_data;
      end

      if (drop_core) begin
        drop_count <= drop_count + 8'd1;
        drop_gray  <= (drop_count + 8'd1) ^ ((drop_count + 8'd1) >> 1);
      end
    end

  // FULL DROPS INTO CLK_CORE
  logic full_seen, full_last;

  sync_bit u_full_seen (.clk(clk_core), .rst(rst_host), .d(full_toggle), .q(full_seen));

  always_ff @(posedge clk_core or posedge rst_host)
    if (rst_host) full_last <= 1'b0;
    else full_last <= full_seen;

  assign drop_full = full_seen ^ full_last;

`ifndef SYNTHESIS
  // CROSSING CHECKS
  // The reply must hold still for the two SCK edges before the one that
  // samples it, and the request address for the two core edges before every
  // core cycle that can sample it.
  logic [33:0] reply_at_sck [2];
  logic [23:0] addr_at_core [2];

  always_ff @(posedge qspi_sck) begin
    reply_at_sck[0] <= {rep_code, rep_data};
    reply_at_sck[1] <= reply_at_sck[0];
    if (load_edge && word_issued && !outstanding)
      assert ({rep_code, rep_data} == reply_at_sck[0] && reply_at_sck[0] == reply_at_sck[1])
        else $error("host_qspi: read reply sampled within two SCK periods of a change");
    if (request_edge && !outstanding)
      assert (rep_code == reply_at_sck[1][33:32])
        else $error("host_qspi: reply code sampled within two SCK periods of a change");
    if (request_edge && issue)
      assert (rep_seen == req_toggle)
        else $error("host_qspi: read request issued while one is outstanding");
  end

  always_ff @(posedge clk_core) begin
    addr_at_core[0] <= req_addr;
    addr_at_core[1] <= addr_at_core[0];
    if (rd_pending)
      assert (req_addr == addr_at_core[0] && addr_at_core[0] == addr_at_core[1])
        else $error("host_qspi: read address changed while the request was pending");
    if (rd_done)
      assert (rd_pending)
        else $error("host_qspi: read reply without a request");
  end
`endif

endmodule
