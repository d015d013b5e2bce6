// Unit testbench of host_frames: receive buffer, transmit source and egress timestamps.
`timescale 1ns / 1ps
module tb_host_frames;
  import tsn_pkg::*;

  localparam realtime CORE_PERIOD = 12.8;
  localparam realtime TX_PERIOD   = 8.0;
  localparam int      PTP_START   = 32'hFFFF_F000;

  // CLOCKS AND DUT
  logic clk_core = 1'b0, clk_tx = 1'b0;

  initial forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  initial begin
    #1.3;
    forever #(TX_PERIOD / 2) clk_tx = !clk_tx;
  end

  logic             rst_core = 1'b1, rst_tx = 1'b1;
  logic [31:0]      ptp_ns_tx = PTP_START;
  longint           tick = 0;
  xword_t           lane_in = '0;
  logic             lane_ready;
  logic [8:0][2:0]  sf_head_valid;
  logic [8:0][2:0][10:0] sf_head_len;
  logic [7:0][2:0]  sf_pick = '0;
  logic [7:0][10:0] sf_pick_len;
  logic             start_valid = 1'b0;
  logic [3:0]       start_dest = '0;
  logic [1:0]       start_class = '0;
  logic             sf_done;
  logic [8:0]       lane_ready_out = '1;
  xword_t           source_out;
  logic [7:0]       host_sfd = '0;
  logic             irq_rx, irq_ts, irq_drop;
  logic             reg_req = 1'b0, reg_we = 1'b0;
  logic [15:0]      reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_ack;
  logic [31:0]      reg_rdata;

  host_frames dut (.*);

  // ptp_ns_tx is the PTP time of the tick that the count shows
  always @(posedge clk_tx) begin
    tick      <= tick + 1;
    ptp_ns_tx <= PTP_START + 32'((tick + 1) * 8);
  end

  // MONITORS
  // Events are sampled at the clock edge, so each carries the cycle in which it was high.
  int          core_cycle, req_at, ack_at, pick_at, pick_len_at;
  logic [10:0] pick_len_seen;
  logic [31:0] stamp_expected;

  always @(posedge clk_core) begin
    core_cycle++;
    if (reg_req) req_at = core_cycle;
    if (reg_ack) ack_at = core_cycle;
    if (sf_pick != '0) pick_at = core_cycle;
    for (int e = 0; e < 8; e++)
      if (sf_pick_len[e] != '0) begin
        pick_len_at   = core_cycle;
        pick_len_seen = sf_pick_len[e];
      end
  end

  // The pulse at the input shows in tick P - 7, so the stamp is the PTP time 7 ticks on.
  always @(posedge clk_tx)
    if (host_sfd != '0) stamp_expected = ptp_ns_tx + 32'd56;

  // RESULTS
  int    case_errors, total_pass, total_fail, planned;
  string case_name;

  function automatic void error(string msg);
    if (case_errors < 10) $display("    %s: %s", case_name, msg);
    case_errors++;
  endfunction

  task automatic begin_case(string name);
    case_name   = name;
    case_errors = 0;
  endtask

  task automatic end_case();
    if (case_errors == 0) begin
      $display("PASS %s", case_name);
      total_pass++;
    end else begin
      $display("FAIL %s (%0d errors)", case_name, case_errors);
      total_fail++;
    end
  endtask

  // REGISTER ACCESS
  task automatic reg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(posedge clk_core);
    reg_req   <= 1'b1;
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    @(posedge clk_core);
    reg_req <= 1'b0;
    #1;
    waited = 0;
    while (!reg_ack) begin
      @(posedge clk_core);
      #1;
      waited++;
      if (waited > 10) begin
        error($sformatf("no acknowledge for %04h", addr));
        break;
      end
    end
    rdata = reg_rdata;
    @(posedge clk_core);
    #1;
    if (!we && ack_at - req_at != 3) error($sformatf("read of %04h acknowledged %0d cycles after the request", addr, ack_at - req_at));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] want, input logic [31:0] mask, string what);
    logic [31:0] got;
    reg_read(addr, got);
    if ((got & mask) !== (want & mask)) error($sformatf("%s: %08h, expected %08h", what, got & mask, want & mask));
  endtask

  // Reference of the receive buffer, the same rule as the reference model's HostReceive.
  class HostModelReceive;
    int used, frames, dropped_full;
    function void arrive(int bytes, bit err);
      int need;
      if (err) return;
      need = 1 + (bytes + 7) / 8;
      if (used + need > 512) dropped_full++;
      else begin
        used += need;
        frames++;
      end
    endfunction
  endclass

  // HOST LANE
  function automatic byte frame_byte(int seed, int i);
    return byte'((seed * 31 + i * 7) ^ (i >> 3));
  endfunction

  task automatic lane_frame(int ingress, int length, logic [31:0] ts, int seed, bit err, int gap);
    xhdr1_t h;
    int words;
    words = (length + 7) / 8;
    @(posedge clk_core);
    lane_in <= '{valid: 1'b1, mask: 9'h100, kind: XK_HDR0, bytes: 3'd0, err: 1'b0, data: 64'hDEAD_BEEF_0000_0001};
    h = '0;
    h.ts_ns   = ts;
    h.ingress = 4'(ingress);
    @(posedge clk_core);
    lane_in <= '{valid: 1'b1, mask: 9'h100, kind: XK_HDR1, bytes: 3'd0, err: 1'b0, data: 64'(h)};
    for (int w = 0; w < words; w++) begin
      logic [63:0] d;
      for (int b = 0; b < 8; b++) d[8*b +: 8] = frame_byte(seed, 8 * w + b);
      @(posedge clk_core);
      lane_in <= '{valid: 1'b1, mask: 9'h100, kind: w == words - 1 ? XK_LAST : XK_DATA,
                   bytes: w == words - 1 ? 3'(length % 8) : 3'd0, err: w == words - 1 && err, data: d};
      for (int g = 0; g < gap; g++) begin
        @(posedge clk_core);
        lane_in <= '0;
      end
    end
    @(posedge clk_core);
    lane_in <= '0;
  endtask

  task automatic check_rx_head(int ingress, int length, logic [31:0] ts, int seed);
    logic [31:0] got;
    expect_reg(16'h0001, {16'd0, 4'(ingress), 1'b0, 11'(length)}, 32'hFFFF_FFFF, "HF_RX_INFO");
    expect_reg(16'h0002, ts, 32'hFFFF_FFFF, "HF_RX_TS");
    for (int i = 0; i < (length + 3) / 4; i++) begin
      reg_read(16'h0400 + 16'(i), got);
      for (int b = 0; b < 4 && 4 * i + b < length; b++)
        if (got[8*b +: 8] !== frame_byte(seed, 4 * i + b)) begin
          error($sformatf("frame byte %0d: %02h, expected %02h", 4 * i + b, got[8*b +: 8], frame_byte(seed, 4 * i + b)));
          break;
        end
    end
  endtask

  // TRANSMIT
  task automatic write_frame(int length, int seed, int extra_words);
    for (int i = 0; i < (length + 3) / 4 + extra_words; i++) begin
      logic [31:0] w;
      for (int b = 0; b < 4; b++) w[8*b +: 8] = frame_byte(seed, 4 * i + b);
      reg_write(16'h0200 + 16'(i % 512), w);
    end
  endtask

  // Waits for a head, picks it, checks the picked length, starts it and collects the frame.
  task automatic take_frame(int port, int tclass, int length, int seed, bit stall);
    int waited, words, seen, data_words;
    xhdr1_t h;
    waited = 0;
    while (!sf_head_valid[port][tclass]) begin
      @(posedge clk_core);
      if (++waited > 200) begin
        error($sformatf("no head on port %0d class %0d", port, tclass));
        return;
      end
    end
    for (int d = 0; d < 9; d++)
      for (int c = 0; c < 3; c++)
        if (sf_head_valid[d][c] && !(d == port && c == tclass)) error($sformatf("extra head %0d %0d", d, c));
    @(posedge clk_core);
    sf_pick[port] <= 3'(1 << tclass);
    @(posedge clk_core);
    sf_pick[port] <= '0;
    repeat (3) @(posedge clk_core);
    #1;
    if (pick_len_at - pick_at != 2 || pick_len_seen !== 11'(length < 60 ? 60 : length))
      error($sformatf("picked length %0d %0d cycles after the pick, expected %0d after 2", pick_len_seen,
                      pick_len_at - pick_at, length < 60 ? 60 : length));
    @(posedge clk_core);
    start_valid <= 1'b1;
    start_dest  <= 4'(port);
    start_class <= 2'(tclass);
    @(posedge clk_core);
    start_valid <= 1'b0;
    words = (length + 7) / 8;
    seen = 0;
    data_words = 0;
    waited = 0;
    while (seen < words + 2) begin
      @(posedge clk_core);
      if (stall) lane_ready_out[port] <= ($urandom % 3) != 0;
      if (++waited > 2000) begin
        error("frame not finished");
        break;
      end
      #1;
      if (!source_out.valid) continue;
      if (source_out.mask !== 9'(1 << port)) error($sformatf("mask %03h", source_out.mask));
      if (seen == 0 && source_out.kind !== XK_HDR0) error("first word is not XK_HDR0");
      if (seen == 1) begin
        h = source_out.data[$bits(xhdr1_t)-1:0];
        if (source_out.kind !== XK_HDR1 || h.ingress !== 4'(HOST) || h.sched
            || h.tclass !== 2'(tclass))
          error($sformatf("XK_HDR1 ingress %0d sched %0d class %0d", h.ingress, h.sched, h.tclass));
      end
      if (seen >= 2) begin
        int w;
        w = seen - 2;
        if (source_out.kind !== (w == words - 1 ? XK_LAST : XK_DATA)) error($sformatf("word %0d kind %0d", w, source_out.kind));
        if (w == words - 1 && source_out.bytes !== 3'(length % 8)) error($sformatf("last word bytes %0d", source_out.bytes));
        for (int b = 0; b < 8 && 8 * w + b < length; b++)
          if (source_out.data[8*b +: 8] !== frame_byte(seed, 8 * w + b)) begin
            error($sformatf("sent byte %0d: %02h, expected %02h", 8 * w + b, source_out.data[8*b +: 8],
                            frame_byte(seed, 8 * w + b)));
            break;
          end
        if (w == words - 1 && !sf_done) error("sf_done not with the last word");
        if (w != words - 1 && sf_done) error("sf_done before the last word");
      end
      seen++;
    end
    lane_ready_out <= '1;
    repeat (3) @(posedge clk_core);
    #1;
    if (source_out.valid) error("words after XK_LAST");
  endtask

  // Raises the port's pulse at the host path input for one tick and returns the expected stamp.
  task automatic sfd_pulse(int port, output logic [31:0] stamp);
    @(posedge clk_tx);
    host_sfd[port] <= 1'b1;
    @(posedge clk_tx);
    host_sfd[port] <= 1'b0;
    @(posedge clk_tx);
    stamp = stamp_expected;
  endtask

  task automatic expect_record(int seq, int port, bit lost, logic [31:0] ns);
    int waited;
    logic [31:0] got;
    waited = 0;
    while (!irq_ts) begin
      @(posedge clk_core);
      if (++waited > 6000) begin
        error("no timestamp record");
        return;
      end
    end
    expect_reg(16'h000A, 32'h0000_0101, 32'h0000_1F01, "HF_TS_STATUS one record");
    expect_reg(16'h000B, {15'd0, lost, 4'd0, 4'(port), 8'(seq)}, 32'hFFFF_FFFF, "HF_TS_INFO");
    if (!lost) expect_reg(16'h000C, ns, 32'hFFFF_FFFF, "HF_TS_NS");
    reg_write(16'h000D, 32'h1);
    reg_read(16'h000A, got);
    if (got[0]) error("record still there after HF_TS_POP");
  endtask

  // CASES
  task automatic case_reset_values();
    begin_case("reset_values");
    expect_reg(16'h0000, {6'd0, 10'd512, 8'd0, 8'd0}, 32'hFFFF_FFFF, "HF_RX_STATUS");
    expect_reg(16'h0001, 32'h0, 32'hFFFF_FFFF, "HF_RX_INFO");
    expect_reg(16'h0008, {6'd0, 10'd512, 16'd0}, 32'hFFFF_FFFF, "HF_TX_STATUS");
    expect_reg(16'h000A, 32'h0, 32'hFFFF_FFFF, "HF_TS_STATUS");
    for (int i = 0; i < 8; i++) expect_reg(16'h0010 + 16'(i), 32'h0, 32'hFFFF_FFFF, "counter");
    if (!lane_ready) error("lane_ready low after reset");
    if (sf_head_valid != '0 || irq_rx || irq_ts || irq_drop) error("head or interrupt after reset");
    end_case();
  endtask

  task automatic case_receive();
    begin_case("receive_frames_whole");
    lane_frame(3, 60, 32'h1234_5678, 1, 1'b0, 0);
    lane_frame(5, 1518, 32'h0000_00FF, 2, 1'b0, 1);
    lane_frame(0, 17, 32'hFFFF_FFF8, 3, 1'b0, 0);
    repeat (4) @(posedge clk_core);
    if (!irq_rx) error("irq_rx low with frames waiting");
    expect_reg(16'h0000, {6'd0, 10'(512 - 9 - 191 - 4), 8'd3, 7'd0, 1'b1}, 32'hFFFF_FFFF, "HF_RX_STATUS three frames");
    check_rx_head(3, 60, 32'h1234_5678, 1);
    reg_write(16'h0003, 32'h0);
    repeat (4) @(posedge clk_core);
    check_rx_head(5, 1518, 32'h0000_00FF, 2);
    reg_write(16'h0003, 32'h0);
    repeat (4) @(posedge clk_core);
    check_rx_head(0, 17, 32'hFFFF_FFF8, 3);
    reg_write(16'h0003, 32'h0);
    repeat (4) @(posedge clk_core);
    expect_reg(16'h0000, {6'd0, 10'd512, 16'd0}, 32'hFFFF_FFFF, "HF_RX_STATUS empty");
    reg_write(16'h0003, 32'h0);
    expect_reg(16'h0000, {6'd0, 10'd512, 16'd0}, 32'hFFFF_FFFF, "HF_RX_STATUS after a pop of nothing");
    expect_reg(16'h0010, 32'd3, 32'hFFFF_FFFF, "frames received");
    end_case();
  endtask

  task automatic case_receive_drops();
    HostModelReceive m;
    begin_case("receive_full_and_err_dropped");
    m = new();
    lane_frame(1, 100, 32'h11, 4, 1'b1, 0);
    m.arrive(100, 1'b1);
    // back to back with no pop until the buffer refuses frames
    for (int i = 0; i < 8; i++) begin
      lane_frame(2, 700 + 13 * i, 32'(i), 10 + i, 1'b0, 0);
      m.arrive(700 + 13 * i, 1'b0);
    end
    repeat (4) @(posedge clk_core);
    expect_reg(16'h0011, 32'(m.dropped_full), 32'hFFFF_FFFF, "dropped with the buffer full");
    expect_reg(16'h0012, 32'd1, 32'hFFFF_FFFF, "dropped with err");
    expect_reg(16'h0000, {6'd0, 10'(512 - m.used), 8'(m.frames), 7'd0, 1'b1}, 32'hFFFF_FFFF, "HF_RX_STATUS full");
    for (int i = 0; i < m.frames; i++) begin
      check_rx_head(2, 700 + 13 * i, 32'(i), 10 + i);
      reg_write(16'h0003, 32'h0);
      repeat (4) @(posedge clk_core);
    end
    expect_reg(16'h0000, {6'd0, 10'd512, 16'd0}, 32'hFFFF_FFFF, "HF_RX_STATUS empty again");
    // after a wrap of the pointers
    lane_frame(6, 333, 32'hCAFE_0000, 99, 1'b0, 2);
    repeat (4) @(posedge clk_core);
    check_rx_head(6, 333, 32'hCAFE_0000, 99);
    reg_write(16'h0003, 32'h0);
    end_case();
  endtask

  // 1,016 bytes take 128 words with the descriptor, so four fill the buffer exactly, and a
  // frame of 129 words behind three is one word too long.
  task automatic case_receive_exact();
    logic [31:0] full_before;
    begin_case("receive_fills_exactly_512_words");
    reg_read(16'h0011, full_before);
    for (int i = 0; i < 3; i++) lane_frame(4, 1016, 32'(100 + i), 40 + i, 1'b0, 0);
    lane_frame(4, 1024, 32'hBAD, 43, 1'b0, 0);
    lane_frame(4, 1016, 32'd103, 44, 1'b0, 0);
    repeat (4) @(posedge clk_core);
    expect_reg(16'h0000, {6'd0, 10'd0, 8'd4, 7'd0, 1'b1}, 32'hFFFF_FFFF, "HF_RX_STATUS full to the word");
    expect_reg(16'h0011, full_before + 32'd1, 32'hFFFF_FFFF, "dropped with the buffer full");
    for (int i = 0; i < 4; i++) begin
      check_rx_head(4, 1016, 32'(100 + i), i == 3 ? 44 : 40 + i);
      reg_write(16'h0003, 32'h0);
      repeat (4) @(posedge clk_core);
    end
    end_case();
  endtask

  task automatic case_send(int port, int tclass, int length, int seq, bit stall);
    string name;
    logic [31:0] stamp;
    name = $sformatf("send_%0d_bytes_port_%0d_class_%0d", length, port, tclass);
    if (stall) name = {name, "_stalled"};
    begin_case(name);
    write_frame(length, seq + 50, 0);
    expect_reg(16'h0008, {6'd0, 10'd512 - 10'((length + 3) / 4 / 2), 8'(seq), 4'd0, 4'd0},
               32'h03FF_FF00, "HF_TX_STATUS before the send");
    reg_write(16'h0009, {14'd0, 2'(tclass), 1'b0, 3'(port), 1'b0, 11'(length)});
    take_frame(port, tclass, length, seq + 50, stall);
    sfd_pulse(port, stamp);
    expect_record(seq, port, 1'b0, stamp);
    end_case();
  endtask

  task automatic case_one_in_flight();
    logic [31:0] stamp;
    begin_case("second_frame_waits_for_the_first_timestamp");
    write_frame(64, 7, 0);
    reg_write(16'h0009, {14'd0, 2'd1, 1'b0, 3'd2, 1'b0, 11'd64});
    write_frame(80, 8, 0);
    reg_write(16'h0009, {14'd0, 2'd0, 1'b0, 3'd6, 1'b0, 11'd80});
    expect_reg(16'h0008, {16'd0, 8'd0, 4'd2, 4'd1}, 32'h0000_00FF, "two queued");
    take_frame(2, 1, 64, 7, 1'b0);
    repeat (40) @(posedge clk_core);
    if (sf_head_valid != '0) error("second head shown before the first timestamp");
    sfd_pulse(2, stamp);
    expect_record(3, 2, 1'b0, stamp);
    take_frame(6, 0, 80, 8, 1'b0);
    // the second frame's SFD is never seen, so its record is marked lost after the wait
    expect_record(4, 6, 1'b1, '0);
    expect_reg(16'h0015, 32'd1, 32'hFFFF_FFFF, "records lost after the wait");
    end_case();
  endtask

  task automatic case_refused();
    begin_case("sends_refused");
    write_frame(64, 1, 1);                                    // a word too many
    reg_write(16'h0009, {14'd0, 2'd0, 1'b0, 3'd1, 1'b0, 11'd64});
    write_frame(64, 1, 0);
    reg_write(16'h0009, {14'd0, 2'd3, 1'b0, 3'd1, 1'b0, 11'd64});   // class 3
    write_frame(12, 1, 0);
    reg_write(16'h0009, {14'd0, 2'd0, 1'b0, 3'd1, 1'b0, 11'd12});   // too short
    expect_reg(16'h0014, 32'd3, 32'hFFFF_FFFF, "sends refused");
    expect_reg(16'h0008, {6'd0, 10'd512, 8'd5, 8'd0}, 32'hFFFF_FFFF, "HF_TX_STATUS untouched by refusals");
    repeat (50) @(posedge clk_core);
    if (sf_head_valid != '0) error("head after refused sends");
    end_case();
  endtask

  // MAIN
  initial begin
    planned = 9;
    $display("PLAN %0d", planned);
    repeat (5) @(posedge clk_core);
    rst_core <= 1'b0;
    rst_tx   <= 1'b0;
    repeat (10) @(posedge clk_core);

    case_reset_values();
    case_receive();
    case_receive_drops();
    case_receive_exact();
    case_send(4, 0, 60, 0, 1'b0);
    case_send(7, 2, 1518, 1, 1'b1);
    case_send(0, 1, 14, 2, 1'b1);
    case_one_in_flight();
    case_refused();

    $display("%0d passed, %0d failed", total_pass, total_fail);
    $display("DONE");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out of the testbench");
    $finish;
  end

endmodule
