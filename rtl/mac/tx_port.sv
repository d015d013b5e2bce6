// Transmit port: egress lane, transmit FIFO into clk_tx, transmit MAC and counters.
module tx_port
  import tsn_pkg::*;
  import mac_pkg::*;
#(
  parameter int PORT            = 0,
  parameter int PIN_TICKS       = 1,             // tx_data to the pins, one tick in the ODDRX1F
  // The parameter shadows the package constant so that a testbench can set it.
  /* verilator lint_off VARHIDDEN */
  parameter int GATE_LEAD_TICKS = tsn_pkg::GATE_LEAD_TICKS + tsn_pkg::GATE_PIPE_TICKS  // how far gate_tx looks ahead of ticks_tx at the port
  /* verilator lint_on VARHIDDEN */
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_tx,
  input  logic        rst_tx,
  input  logic        arst,
  input  xword_t      xin,
  output logic        lane_ready,
  input  ticks_t      ticks_tx,               // the time base's count, used through a local copy
  input  logic [3:0]  gate_tx,
  output logic [7:0]  tx_data,
  output logic        tx_en,
  output logic        tx_err,
  output logic        host_sfd,               // clk_tx register, a host frame's SFD is at the pins 8 ticks later
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
`ifndef SYNTHESIS
  ,
  input  ticks_t      ticks_reference          // the time base's count, for the check of the copy
`endif
);

  localparam int TF_LOG2 = 9;                   // one 512x36 block
  localparam int SF_START_WORDS = 4;            // store-and-forward start, unless the last word is in
  localparam int ENDS_W  = 3;                   // see FRAME ENDS IN THE FIFO

  // The port number is kept for a uniform instance list; every port is built alike.
  /* verilator lint_off UNUSEDPARAM */
  localparam int PORT_NUMBER = PORT;
  /* verilator lint_on UNUSEDPARAM */

  // RESETS
  logic rst_tx_keep;                            // clk_tx, arst only
  logic tf_reset_request;
  // Both transmit FIFO resets are also read as levels, to drop or end the frame in flight.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_tf_wr;
  logic rst_tf_rd;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_rst_tx_keep (.clk(clk_tx), .arst(arst), .rst(rst_tx_keep));

  // The transmit FIFO is reset as one unit by either side.
  assign tf_reset_request = rst_core | rst_tx;

  reset_sync u_rst_tf_wr (.clk(clk_core), .arst(tf_reset_request), .rst(rst_tf_wr));
  reset_sync u_rst_tf_rd (.clk(clk_tx),   .arst(tf_reset_request), .rst(rst_tf_rd));

  // EGRESS LANE
  logic               tf_write;
  logic [35:0]        tf_wdata;
  logic               tf_wr_room;
  logic               frame_end;

  localparam bit INSERT_RTAG = PORT == RED_PORT_A || PORT == RED_PORT_B;

  tx_lane #(.INSERT_RTAG(INSERT_RTAG)) u_lane (
    .clk_core, .rst_core,
    .xin, .lane_ready,
    .tf_reset  (rst_tf_wr),
    .tf_room   (tf_wr_room),
    .tf_write,
    .tf_word   (tf_wdata),
    .frame_end
  );

  // TRANSMIT FIFO
  logic               tf_pop;
  logic               tf_drain;
  logic               tf_valid;
  logic [35:0]        tf_rdata;
  logic               tf_plenty;

  // The MAC keeps TF_DEADLINE at the head while it waits, so the threshold counts it.
  bram_fifo #(
    .WIDTH      (36),
    .DEPTH_LOG2 (TF_LOG2),
    .PLENTY     (SF_START_WORDS + 1)
  ) u_fifo (
    .clk_wr   (clk_core),
    .rst_wr   (rst_tf_wr),
    .wr_en    (tf_write),
    .wr_data  (tf_wdata),
    .wr_room  (tf_wr_room),
    .clk_rd   (clk_tx),
    .rst_rd   (rst_tf_rd),
    .rd_pop   (tf_pop),
    .rd_drain (tf_drain),
    .rd_valid (tf_valid),
    .rd_data  (tf_rdata),
    .rd_plenty (tf_plenty)
  );

  // FRAME ENDS IN THE FIFO
  // The count of last words written crosses in Gray code. It is taken two cycles
  // after the write, so the word is always visible before its count. The MAC looks
  // at it only while rd_plenty is low, when the FIFO held at most four words two
  // ticks before, so fewer than eight last words are unread and a count modulo 8
  // tells them apart.
  logic [1:0]        end_delay;
  logic [ENDS_W-1:0] ends_written;
  logic [ENDS_W-1:0] ends_gray;
  logic [ENDS_W-1:0] ends_gray_tx;
  logic [ENDS_W-1:0] ends_written_tx;
  logic [ENDS_W-1:0] ends_read;
  logic              ends_pop;
  logic              ends_pending;

  always_ff @(posedge clk_core or posedge rst_tf_wr)
    if (rst_tf_wr) begin
      end_delay    <= '0;
      ends_written <= '0;
      ends_gray    <= '0;
    end else begin
      end_delay <= {end_delay[0], frame_end};
      if (end_delay[1]) begin
        ends_written <= ENDS_W'(ripple_up(8'(ends_written)));
        ends_gray    <= ENDS_W'(ripple_up(8'(ends_written)) ^ (ripple_up(8'(ends_written)) >> 1));
      end
    end

  sync_bit #(.WIDTH(ENDS_W)) u_ends_sync (.clk(clk_tx), .rst(rst_tf_rd), .d(ends_gray), .q(ends_gray_tx));

  always_comb begin
    ends_written_tx[ENDS_W-1] = ends_gray_tx[ENDS_W-1];
    for (int i = ENDS_W - 2; i >= 0; i--) ends_written_tx[i] = ends_written_tx[i+1] ^ ends_gray_tx[i];
  end

  always_ff @(posedge clk_tx or posedge rst_tf_rd)
    if (rst_tf_rd) begin
      ends_read    <= '0;
      ends_pending <= 1'b0;
    end else begin
      if (ends_pop) ends_read <= ENDS_W'(ripple_up(8'(ends_read)));
      ends_pending <= ends_written_tx != ends_read;
    end

`ifndef SYNTHESIS
  // The modulo-8 count holds while no more than seven last words are unread when
  // rd_plenty is low. Ends are counted here from their write, which is earlier.
  int ends_total_written;
  int ends_total_read;

  always_ff @(posedge clk_core or posedge rst_tf_wr)
    if (rst_tf_wr)   ends_total_written <= 0;
    else if (frame_end && tf_write) ends_total_written <= ends_total_written + 1;

  always_ff @(posedge clk_tx or posedge rst_tf_rd)
    if (rst_tf_rd) ends_total_read <= 0;
    else begin
      if (ends_pop) ends_total_read <= ends_total_read + 1;
      assert (tf_plenty || ends_total_written - ends_total_read < (1 << ENDS_W))
        else $error("tx_port: %0d frame ends unread with rd_plenty low",
                    ends_total_written - ends_total_read);
    end
`endif

  // LOCAL TIME
  // ticks_tx and gate_tx come from the top of the die, so both reach the MAC
  // through registers. The MAC allows for the age of the count, and the gate's
  // lead is shortened by its registers.
  ticks_t                          ticks_delayed;
  logic [GATE_PIPE_TICKS-1:0][3:0] gate_line;

  tick_copy u_ticks (.clk_tx, .rst_keep(rst_tx_keep), .ticks_tx, .ticks_delayed);

  always_ff @(posedge clk_tx)
    gate_line <= {gate_line[GATE_PIPE_TICKS-2:0], gate_tx};

`ifndef SYNTHESIS
  // The copy is exact from the end of arst when the count sat at zero through
  // it, as the time base's does. A testbench that runs its count through arst
  // is checked once the line holds counts from after the reset.
  int   ticks_settled;
  logic ticks_from_zero;

  always_ff @(posedge clk_tx or posedge rst_tx_keep)
    if (rst_tx_keep) ticks_settled <= 0;
    else if (ticks_settled <= TICKS_PIPE_TICKS) ticks_settled <= ticks_settled + 1;

  always_ff @(posedge clk_tx)
    if (rst_tx_keep) ticks_from_zero <= ticks_reference == '0;

  always_ff @(posedge clk_tx)
    if (!rst_tx_keep && (ticks_from_zero || ticks_settled > TICKS_PIPE_TICKS))
      assert (ticks_delayed + ticks_t'(TICKS_PIPE_TICKS + 1) == ticks_reference)
        else $error("tx_port %0d: local tick count %0d, time base %0d", PORT,
                    ticks_delayed + ticks_t'(TICKS_PIPE_TICKS + 1), ticks_reference);
`endif

  // TRANSMIT MAC
  tx_sym_t sym;
  logic    wire_busy;
  logic    ev_drop_gate, ev_drop_late, ev_cut_deadline, ev_cut_gate;
  logic    ev_sent, ev_stomped;
  logic    host_sfd_mac;

  // Only a lane that inserts the tag sets rtag_inserted, so the other MACs
  // drop the late class 3 close and its line.
  tx_mac #(
    .INSERT_RTAG     (INSERT_RTAG),
    .PIN_TICKS       (PIN_TICKS),
    .GATE_LEAD_TICKS (GATE_LEAD_TICKS - GATE_PIPE_TICKS)
  ) u_mac (
    .clk_tx, .rst_tx,
    .tf_reset     (rst_tf_rd),
    .tf_valid,
    .tf_word      (tf_rdata),
    .tf_plenty,
    .ends_pending,
    .tf_pop,
    .tf_drain,
    .ends_pop,
    .ticks_delayed,
    .gate_tx      (gate_line[GATE_PIPE_TICKS-1]),
    .wire_busy,
    .sym,
    .ev_drop_gate, .ev_drop_late, .ev_cut_deadline, .ev_cut_gate,
    .host_sfd     (host_sfd_mac)
  );

  // HOST FRAME SFD
  // Registered here, at the port, because the host path sits at the top of the die.
  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) host_sfd <= 1'b0;
    else        host_sfd <= host_sfd_mac;

  // The output stage is reset by arst alone, so that it can end a frame cut by rst_tx.
  tx_out u_out (
    .clk_tx, .rst(rst_tx_keep),
    .sym,
    .tx_data, .tx_en, .tx_err,
    .wire_busy,
    .ev_sent, .ev_stomped
  );

  // COUNTERS
  logic [5:0] events_tx;
  logic [5:0] events;

  assign events_tx = {ev_cut_gate, ev_cut_deadline, ev_drop_late, ev_drop_gate, ev_stomped, ev_sent};

  for (genvar i = 0; i < 6; i++) begin : g_event
    pulse_sync u_sync (
      .clk_src (clk_tx),   .rst_src (rst_tx_keep), .pulse_src (events_tx[i]),
      .clk_dst (clk_core), .rst_dst (rst_core),    .pulse_dst (events[i])
    );
  end

  // Events of one kind are at least eight ticks apart, four core cycles after the crossing.
  port_counters #(.COUNT(6), .SPACING(4)) u_counters (
    .clk (clk_core), .rst (rst_core), .event_in (events),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata
  );

endmodule
