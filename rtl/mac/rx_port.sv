// Receive port: receive MAC, receive FIFO into clk_core, clock-loss watchdog and counters.
module rx_port
  import tsn_pkg::*;
  import mac_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        rx_clk,
  input  logic [7:0]  rx_data,                 // IDDR outputs, {falling nibble, rising nibble}
  input  logic        rx_dv,
  input  logic        rx_ctl_fall,
  input  logic        clk_tx,
  input  logic        rst_tx,
  input  logic        arst,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        host_rx_reset,
  output logic        sfd_toggle,
  output logic [3:0]  sfd_tag,
  output logic        lane_valid,
  output lane_t       lane,
  output logic [3:0]  lane_tag,
  output rx_status_t  lane_status,
  output logic        rx_clock_ok,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  localparam int MAX_LEN     = (PORT == RED_PORT_A || PORT == RED_PORT_B) ? MAX_FRAME_RTAG : MAX_FRAME;
  localparam int FIFO_LOG2   = 4;
  localparam int LOSS_TICKS  = 64;              // clk_tx ticks without an rx_clk heartbeat
  localparam int SETTLE_LOG2 = 5;               // rx_clk cycles of clock before release
  localparam int EOF_PAUSE   = 4;               // core cycles without a read after an eof

  // The watchdog is reset by arst alone, because a transmit soft reset must not
  // reset the receive side or count a clock loss.
  /* verilator lint_off UNUSEDSIGNAL */
  logic rst_tx_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign rst_tx_unused = rst_tx;

  // RESETS
  logic rst_keep;                               // rx_clk, arst only
  logic rst_tx_keep;                            // clk_tx, arst only
  logic clock_lost;
  logic rx_reset_request;
  logic rst_rx_early;
  logic rst_settle;
  logic rst_rx;
  logic [SETTLE_LOG2:0] settle;
  logic fifo_reset_request;
  // Both FIFO resets are also read as levels, to drop or close the frame in flight.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_fifo_wr;
  logic rst_fifo_rd;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_rst_keep    (.clk(rx_clk), .arst(arst), .rst(rst_keep));
  reset_sync u_rst_tx_keep (.clk(clk_tx), .arst(arst), .rst(rst_tx_keep));

  assign rx_reset_request = arst | clock_lost | host_rx_reset;

  reset_sync u_rst_rx (.clk(rx_clk), .arst(rx_reset_request), .rst(rst_rx_early));

  // hold the receive side in reset until the clock has run for 32 cycles
  always_ff @(posedge rx_clk or posedge rst_rx_early)
    if (rst_rx_early) begin
      settle     <= '0;
      rst_settle <= 1'b1;
    end else begin
      if (!settle[SETTLE_LOG2]) settle <= (SETTLE_LOG2+1)'(ripple_up(8'(settle)));
      rst_settle <= !settle[SETTLE_LOG2];
    end

  // The receive FIFO is reset as one unit by either side.
  assign fifo_reset_request = rst_settle | rst_core;

  reset_sync u_rst_fifo_wr (.clk(rx_clk),   .arst(fifo_reset_request), .rst(rst_fifo_wr));
  reset_sync u_rst_fifo_rd (.clk(clk_core), .arst(fifo_reset_request), .rst(rst_fifo_rd));

  // The MAC leaves its reset through a synchronizer of the same depth as the
  // FIFO's write side, so both are out of reset on the same edge and an SFD in
  // the first cycle after the reset is written.
  reset_sync u_rst_mac (.clk(rx_clk), .arst(rst_settle), .rst(rst_rx));

  // CLOCK-LOSS WATCHDOG
  logic [2:0] heartbeat;
  logic       heartbeat_tx;
  logic       heartbeat_last;
  logic [6:0] silence;
  logic       loss_event;

  always_ff @(posedge rx_clk or posedge rst_keep)
    if (rst_keep) heartbeat <= '0;
    else heartbeat <= 3'(ripple_up(8'(heartbeat)));

  sync_bit u_heartbeat (.clk(clk_tx), .rst(rst_tx_keep), .d(heartbeat[2]), .q(heartbeat_tx));

  assign loss_event = !clock_lost && heartbeat_tx == heartbeat_last &&
                      silence == 7'(LOSS_TICKS - 1);

  always_ff @(posedge clk_tx or posedge rst_tx_keep)
    if (rst_tx_keep) begin
      heartbeat_last <= 1'b0;
      silence        <= '0;
      clock_lost     <= 1'b1;                   // not yet seen
    end else begin
      heartbeat_last <= heartbeat_tx;
      if (heartbeat_tx != heartbeat_last) begin
        silence    <= '0;
        clock_lost <= 1'b0;
      end else if (silence != 7'(LOSS_TICKS - 1)) begin
        silence <= 7'(ripple_up(8'(silence)));
      end else begin
        clock_lost <= 1'b1;
      end
    end

  sync_bit u_clock_ok (.clk(clk_core), .rst(rst_core), .d(!clock_lost), .q(rx_clock_ok));

  // RECEIVE MAC
  logic                fifo_write;
  logic [27:0]         fifo_wdata;
  logic [FIFO_LOG2:0]  fifo_level;
  logic                overflow;

  rx_mac #(
    .MAX_LEN    (MAX_LEN),
    .DEPTH_LOG2 (FIFO_LOG2)
  ) u_mac (
    .rx_clk, .rst(rst_rx), .rst_keep,
    .rx_data, .rx_dv, .rx_ctl_fall,
    .fifo_flush (rst_fifo_wr),
    .fifo_level,
    .fifo_write,
    .fifo_word  (fifo_wdata),
    .sfd_toggle, .sfd_tag,
    .overflow
  );

  // RECEIVE FIFO
  logic        fifo_full;
  logic        fifo_empty;
  logic        fifo_read;
  logic [27:0] fifo_head;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        fifo_full_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign fifo_full_unused = fifo_full;          // room is judged from the level

  async_fifo #(
    .WIDTH      (28),
    .DEPTH_LOG2 (FIFO_LOG2)
  ) u_fifo (
    .clk_wr   (rx_clk),
    .rst_wr   (rst_fifo_wr),
    .wr_en    (fifo_write),
    .wr_data  (fifo_wdata),
    .full     (fifo_full),
    .wr_level (fifo_level),
    .clk_rd   (clk_core),
    .rst_rd   (rst_fifo_rd),
    .rd_en    (fifo_read),
    .rd_data  (fifo_head),
    .empty    (fifo_empty)
  );

  // CORE SIDE
  // A reset of the FIFO while a frame is open on the lane closes that frame with
  // a truncated eof word, so the readers of the frame never wait for its end.
  lane_t      head_lane;
  rx_status_t head_status;
  logic [3:0] head_tag;
  logic       in_frame;
  logic [EOF_PAUSE-1:0] eof_pause;              // one bit per read held after an eof

  assign {head_tag, head_status, head_lane} = fifo_head;
  assign fifo_read = !fifo_empty && !rst_fifo_rd && !eof_pause[0];

  // Every eof on the lane, the closing word included, is followed by four cycles
  // without a read. Frame ends are then at least five cycles apart, which keeps the
  // pre-counters at three bits. A frame of w words takes at least 2w + 5 rx_clk
  // cycles after the previous frame end, and SFDs are 18 apart, so the reader still
  // keeps up with any burst the MAC accepts.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      lane_valid <= 1'b0;
      in_frame   <= 1'b0;
      eof_pause  <= '0;
    end else begin
      if (rst_fifo_rd) begin
        lane_valid <= in_frame;
        in_frame   <= 1'b0;
      end else begin
        lane_valid <= fifo_read;
        if (fifo_read) in_frame <= !head_lane.eof;
      end

      if ((fifo_read && head_lane.eof) || (rst_fifo_rd && in_frame)) eof_pause <= '1;
      else eof_pause <= eof_pause >> 1;
    end

  // The lane word has no reset of its own. rst_core also resets the FIFO, so the
  // closing word is loaded in every cycle of rst_core and the lane is defined when
  // the reset ends.
  always_ff @(posedge clk_core)
    if (rst_fifo_rd) begin
      lane                  <= '0;
      lane.eof              <= 1'b1;
      lane.half             <= 1'b1;
      lane_status           <= '0;
      lane_status.truncated <= 1'b1;
    end else if (fifo_read) begin
      lane        <= head_lane;
      lane_tag    <= head_tag;
      lane_status <= head_status;
    end

  // COUNTERS
  logic overflow_core;
  logic loss_core;
  logic lane_end;
  logic [7:0] events;

  pulse_sync u_overflow_sync (
    .clk_src (rx_clk),   .rst_src (rst_keep),    .pulse_src (overflow),
    .clk_dst (clk_core), .rst_dst (rst_core),    .pulse_dst (overflow_core)
  );

  pulse_sync u_loss_sync (
    .clk_src (clk_tx),   .rst_src (rst_tx_keep), .pulse_src (loss_event),
    .clk_dst (clk_core), .rst_dst (rst_core),    .pulse_dst (loss_core)
  );

  assign lane_end = lane_valid && lane.eof;
  assign events = {loss_core,
                   overflow_core,
                   lane_end && lane_status.truncated,
                   lane_end && lane_status.rx_err,
                   lane_end && lane_status.oversize,
                   lane_end && lane_status.runt,
                   lane_end && lane_status.fcs_bad,
                   lane_end};

  // Frame ends are five cycles apart after the pause, and the two crossed events more,
  // so the pre-counters need three bits.
  port_counters #(.COUNT(8), .SPACING(EOF_PAUSE + 1)) u_counters (
    .clk (clk_core), .rst (rst_core), .event_in (events),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata
  );

endmodule
