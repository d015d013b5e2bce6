// Unit testbench of rx_port, all eight port numbers fed from one RGMII receive stream.
`timescale 1ns / 1fs
module tb_rx_port;
  import tsn_pkg::*;

  localparam int      NDUT        = 8;
  localparam realtime CORE_PERIOD = 12.8;
  localparam realtime TX_PERIOD   = 8.0;
  localparam realtime TICK        = 8.0;

  // COUNTER ADDRESSES (port unit 1)
  localparam int C_FRAMES    = 0;
  localparam int C_FCS       = 1;
  localparam int C_RUNT      = 2;
  localparam int C_OVERSIZE  = 3;
  localparam int C_RX_ER     = 4;
  localparam int C_TRUNCATED = 5;
  localparam int C_OVERFLOW  = 6;
  localparam int C_LOSSES    = 7;
  localparam int NCOUNT      = 8;

  // CLOCKS
  logic    clk_core = 1'b0;
  logic    clk_tx   = 1'b0;
  logic    rx_clk   = 1'b0;
  bit      core_run = 1'b1;
  bit      rx_run   = 1'b1;
  real     rx_ppm   = 100.0;
  realtime last_rx_edge;

  initial begin
    #1.1;
    forever begin
      #(CORE_PERIOD / 2);
      if (core_run) clk_core = !clk_core;
    end
  end

  initial begin
    #0.3;
    forever #(TX_PERIOD / 2) clk_tx = !clk_tx;
  end

  // The PHY clock drifts against the reference by rx_ppm, which cases change.
  initial begin
    #2.9;
    forever begin
      #(TICK * (1.0 + rx_ppm * 1.0e-6) / 2.0);
      if (rx_run) begin
        rx_clk = !rx_clk;
        if (rx_clk) last_rx_edge = $realtime;
      end
    end
  end

  function automatic realtime rx_period();
    return TICK * (1.0 + rx_ppm * 1.0e-6);
  endfunction

  // DUTS
  logic        arst = 1'b1;
  logic        rst_core = 1'b1;
  logic        rst_tx = 1'b1;
  logic        host_rx_reset = 1'b0;
  logic [7:0]  rx_data = '0;
  logic        rx_dv = 1'b0;
  logic        rx_ctl_fall = 1'b0;

  logic        sfd_toggle  [NDUT];
  logic [3:0]  sfd_tag     [NDUT];
  logic        lane_valid  [NDUT];
  lane_t       lane        [NDUT];
  logic [3:0]  lane_tag    [NDUT];
  rx_status_t  lane_status [NDUT];
  logic        rx_clock_ok [NDUT];
  logic [NDUT-1:0] reg_req = '0;
  logic        reg_ack     [NDUT];
  logic [31:0] reg_rdata   [NDUT];
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  for (genvar g = 0; g < NDUT; g++) begin : g_dut
    rx_port #(.PORT(g)) dut (
      .rx_clk, .rx_data, .rx_dv, .rx_ctl_fall,
      .clk_tx, .rst_tx, .arst, .clk_core, .rst_core, .host_rx_reset,
      .sfd_toggle(sfd_toggle[g]), .sfd_tag(sfd_tag[g]),
      .lane_valid(lane_valid[g]), .lane(lane[g]), .lane_tag(lane_tag[g]),
      .lane_status(lane_status[g]), .rx_clock_ok(rx_clock_ok[g]),
      .reg_req(reg_req[g]), .reg_we, .reg_addr, .reg_wdata,
      .reg_ack(reg_ack[g]), .reg_rdata(reg_rdata[g])
    );
  end

  function automatic int limit_of(int port);
    return (port == RED_PORT_A || port == RED_PORT_B) ? MAX_FRAME_RTAG : MAX_FRAME;
  endfunction

  // RESULT BOOKKEEPING
  int    case_errors;
  int    total_pass;
  int    total_fail;
  string case_name;

  function automatic void error(string msg);
    if (case_errors < 12) $display("    %s: %s (t=%0.1f ns)", case_name, msg, $realtime);
    case_errors++;
  endfunction

  // CRC-32 OF THE FCS
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [7:0] b);
    logic [31:0] c;
    c = crc ^ {24'h0, b};
    for (int k = 0; k < 8; k++) c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  function automatic logic [31:0] fcs_of(logic [7:0] bytes[$], int count);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) crc = crc_step(crc, bytes[i]);
    return ~crc;
  endfunction

  // FRAMES
  int frame_id = 0;

  // Bytes from the destination address to the FCS, n of them in all.
  function automatic void make_frame(output logic [7:0] bytes[$], input int n, input bit good_fcs = 1'b1);
    logic [31:0] fcs;
    logic [31:0] fill;
    bytes = {};
    frame_id++;
    fill = 32'h9E3779B9 * frame_id;
    for (int i = 0; i < n - 4; i++) begin
      if (i < 6)        bytes.push_back(8'h01 + i[7:0]);
      else if (i < 12)  bytes.push_back(8'h20 + i[7:0]);
      else if (i == 12) bytes.push_back(8'h88);
      else if (i == 13) bytes.push_back(8'hB5);
      else if (i == 14) bytes.push_back(frame_id[15:8]);
      else if (i == 15) bytes.push_back(frame_id[7:0]);
      else begin
        fill = fill * 32'd1103515245 + 32'd12345;
        bytes.push_back(fill[23:16]);
      end
    end
    fcs = fcs_of(bytes, n - 4);
    if (!good_fcs) fcs[9] = !fcs[9];
    for (int i = 0; i < 4 && bytes.size() < n; i++) bytes.push_back(fcs[8*i +: 8]);
  endfunction

  class Frame;
    logic [7:0] data[$];
    rx_status_t status;
    rx_status_t care;                         // status bits that are checked
    logic [3:0] tag;
    bit         optional;                     // either whole as expected or absent
    string      what;
  endclass

  Frame expected [NDUT][$];
  Frame received [NDUT][$];
  logic [3:0] toggle_tags [NDUT][$];

  // Lane frame that a port should deliver for a burst whose n bytes follow the SFD.
  function automatic Frame lane_frame(int port, logic [7:0] bytes[$], bit good_fcs, bit rx_er, string what);
    Frame f = new;
    int n = bytes.size();
    int limit = limit_of(port);
    f.what = what;
    f.status = '0;
    f.care = '1;
    if (n > limit) begin
      for (int i = 0; i < limit - 3; i++) f.data.push_back(bytes[i]);
      f.status.oversize = 1'b1;
      f.care.fcs_bad = 1'b0;                  // FCS not judged once the limit is passed
    end else if (n <= 4) begin
      f.data.push_back(8'h00);
      f.status.runt = 1'b1;
      f.care.fcs_bad = 1'b0;
    end else begin
      for (int i = 0; i < n - 4; i++) f.data.push_back(bytes[i]);
      f.status.runt = n < MIN_FRAME;
      f.status.fcs_bad = !good_fcs;
    end
    f.status.rx_err = rx_er;
    return f;
  endfunction

  function automatic void expect_all(logic [7:0] bytes[$], bit good_fcs, bit rx_er, string what,
                                     bit optional = 1'b0);
    for (int d = 0; d < NDUT; d++) begin
      Frame f = lane_frame(d, bytes, good_fcs, rx_er, what);
      f.optional = optional;
      expected[d].push_back(f);
    end
  endfunction

  // RGMII SOURCE
  // er_at is the index after the SFD of a byte sent with RX_ER, -1 for none.
  task automatic send_burst(logic [7:0] bytes[$], int preamble = 7, int er_at = -1, int gap = 12,
                            bit with_sfd = 1'b1);
    for (int i = 0; i < preamble; i++) drive_byte(8'h55, 1'b0);
    if (with_sfd) drive_byte(8'hD5, 1'b0);
    for (int i = 0; i < bytes.size(); i++) drive_byte(bytes[i], i == er_at);
    idle(gap);
  endtask

  task automatic drive_byte(logic [7:0] b, bit er);
    @(negedge rx_clk);
    rx_data     <= b;
    rx_dv       <= 1'b1;
    rx_ctl_fall <= !er;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge rx_clk);
      rx_data     <= 8'h00;
      rx_dv       <= 1'b0;
      rx_ctl_fall <= 1'b0;
    end
  endtask

  // LANE MONITORS
  realtime toggle_times[$];
  realtime sfd_drive_times[$];
  int   eof_count [NDUT][NCOUNT];             // observed eof words by status, since rst_core
  logic [7:0] half_upper [NDUT][$];           // bits 15:8 of every eof word with half set

  for (genvar g = 0; g < NDUT; g++) begin : g_mon
    Frame open_frame;
    bit   is_open = 1'b0;

    always @(posedge clk_core) begin
      if (rst_core) begin
        if (lane_valid[g]) error($sformatf("port %0d lane_valid during rst_core", g));
        is_open = 1'b0;
        for (int c = 0; c < NCOUNT; c++) eof_count[g][c] = 0;
      end else if (lane_valid[g]) begin
        if (lane[g].sof) begin
          if (is_open) error($sformatf("port %0d sof inside an open frame", g));
          open_frame = new;
          open_frame.tag = lane_tag[g];
          is_open = 1'b1;
        end else if (!is_open) begin
          error($sformatf("port %0d lane word without sof", g));
        end
        if (is_open) begin
          open_frame.data.push_back(lane[g].data[7:0]);
          if (!(lane[g].eof && lane[g].half)) open_frame.data.push_back(lane[g].data[15:8]);
          if (lane[g].half && !lane[g].eof) error($sformatf("port %0d half set without eof", g));
          if (lane[g].eof) begin
            if (lane[g].half) half_upper[g].push_back(lane[g].data[15:8]);
            open_frame.status = lane_status[g];
            received[g].push_back(open_frame);
            is_open = 1'b0;
            eof_count[g][C_FRAMES]++;
            if (lane_status[g].fcs_bad)   eof_count[g][C_FCS]++;
            if (lane_status[g].runt)      eof_count[g][C_RUNT]++;
            if (lane_status[g].oversize)  eof_count[g][C_OVERSIZE]++;
            if (lane_status[g].rx_err)    eof_count[g][C_RX_ER]++;
            if (lane_status[g].truncated) eof_count[g][C_TRUNCATED]++;
          end
        end
      end
    end

    // SFD toggle and tag, sampled between rx_clk edges
    logic    toggle_seen;
    logic [3:0] tag_seen;
    realtime toggle_edge;

    always @(negedge rx_clk or posedge arst) begin
      if (arst) begin
        toggle_seen = sfd_toggle[g];
        tag_seen    = sfd_tag[g];
      end else begin
        if (sfd_toggle[g] !== toggle_seen) begin
          toggle_edge = last_rx_edge;
          if (sfd_tag[g] !== tag_seen + 4'd1)
            error($sformatf("port %0d tag %0d after %0d, expected an increment", g, sfd_tag[g], tag_seen));
          toggle_tags[g].push_back(sfd_tag[g]);
          if (g == 0) toggle_times.push_back(toggle_edge);
        end else if (sfd_tag[g] !== tag_seen) begin
          error($sformatf("port %0d sfd_tag changed without a toggle", g));
        end
        toggle_seen = sfd_toggle[g];
        tag_seen    = sfd_tag[g];
      end
    end

    // toggle spacing: the tag must stay for 16 ticks
    realtime previous_toggle = -1.0e9;
    always @(sfd_toggle[g]) begin
      if (!arst && $realtime - previous_toggle < 16 * TICK)
        error($sformatf("port %0d SFD toggles %0.1f ns apart", g, $realtime - previous_toggle));
      previous_toggle = $realtime;
    end
  end

  // REGISTER ACCESS
  // With now set, the request is driven in the current cycle, which must follow a falling clk_core edge.
  task automatic reg_read(int d, logic [15:0] addr, output logic [31:0] value, output bit acked,
                          input bit now = 1'b0);
    int waited = 0;
    if (!now) @(negedge clk_core);
    reg_addr   <= addr;
    reg_we     <= 1'b0;
    reg_req[d] <= 1'b1;
    do begin
      @(negedge clk_core);
      reg_req[d] <= 1'b0;
      waited++;
    end while (!reg_ack[d] && waited < 48);
    acked = reg_ack[d];
    value = reg_rdata[d];
    // the note gives 3 to 11 cycles for a counter and one cycle for any other address
    if (acked && addr < 16'd8 && (waited < 3 || waited > 11))
      error($sformatf("port %0d ack %0d cycles after reg_req, expected 3 to 11", d, waited));
    if (acked && addr >= 16'd8 && waited != 1)
      error($sformatf("port %0d ack %0d cycles after reg_req, expected 1", d, waited));
    @(negedge clk_core);
    if (reg_ack[d]) error($sformatf("port %0d second ack for one request", d));
  endtask

  task automatic reg_write(int d, logic [15:0] addr, logic [31:0] value, output bit acked);
    int waited = 0;
    @(negedge clk_core);
    reg_addr   <= addr;
    reg_wdata  <= value;
    reg_we     <= 1'b1;
    reg_req[d] <= 1'b1;
    do begin
      @(negedge clk_core);
      reg_req[d] <= 1'b0;
      reg_we     <= 1'b0;
      waited++;
    end while (!reg_ack[d] && waited < 48);
    acked = reg_ack[d];
    @(negedge clk_core);
  endtask

  // Expected clock losses and overflows since the last rst_core, the same on every port.
  int exp_losses;
  int exp_overflows;

  task automatic check_counters();
    logic [31:0] value;
    bit acked;
    for (int d = 0; d < NDUT; d++)
      for (int c = 0; c < NCOUNT; c++) begin
        int want;
        reg_read(d, 16'(c), value, acked);
        want = (c == C_LOSSES) ? exp_losses : (c == C_OVERFLOW) ? exp_overflows : eof_count[d][c];
        if (!acked) error($sformatf("port %0d counter %0d read not acknowledged", d, c));
        else if (value != want) error($sformatf("port %0d counter 0x%02h reads %0d, expected %0d", d, c, value, want));
      end
  endtask

  // COMPARISON
  function automatic string show(Frame f);
    return $sformatf("%0d bytes status %05b", f.data.size(), f.status);
  endfunction

  function automatic bit same(Frame want, Frame got);
    if (want.data.size() != got.data.size()) return 1'b0;
    foreach (want.data[i]) if (want.data[i] !== got.data[i]) return 1'b0;
    return ((want.status ^ got.status) & want.care) == '0;
  endfunction

  // Expected frames are matched in order; an optional one may be missing.
  task automatic compare_frames(bit strict_tags = 1'b1);
    for (int d = 0; d < NDUT; d++) begin
      int t = 0;
      while (expected[d].size() > 0) begin
        Frame want = expected[d].pop_front();
        if (received[d].size() > 0 && same(want, received[d][0])) begin
          Frame got = received[d].pop_front();
          while (t < toggle_tags[d].size() && toggle_tags[d][t] != got.tag && !strict_tags) t++;
          if (t >= toggle_tags[d].size() || toggle_tags[d][t] != got.tag)
            error($sformatf("port %0d frame '%s' has tag %0d, which no SFD toggle announced in order",
                            d, want.what, got.tag));
          t++;
        end else if (want.optional) begin
          if (d == 0) $display("    note: port 0 frame '%s' absent, which the documents allow", want.what);
        end else begin
          if (received[d].size() == 0)
            error($sformatf("port %0d frame '%s' missing, expected %s", d, want.what, show(want)));
          else begin
            error($sformatf("port %0d frame '%s': expected %s, got %s", d, want.what, show(want),
                            show(received[d][0])));
            void'(received[d].pop_front());
          end
        end
      end
      foreach (received[d][i]) error($sformatf("port %0d unexpected lane frame, %s", d, show(received[d][i])));
      if (strict_tags && t != toggle_tags[d].size())
        error($sformatf("port %0d %0d SFD toggles for %0d frames", d, toggle_tags[d].size(), t));
      received[d] = {};
      toggle_tags[d] = {};
    end
  endtask

  task automatic begin_case(string name);
    case_name = name;
    case_errors = 0;
    for (int d = 0; d < NDUT; d++) begin
      expected[d] = {};
      received[d] = {};
      toggle_tags[d] = {};
    end
    toggle_times = {};
    sfd_drive_times = {};
  endtask

  task automatic end_case(bit strict_tags = 1'b1);
    idle(40);
    repeat (20) @(negedge clk_core);
    compare_frames(strict_tags);
    check_counters();
    if (case_errors == 0) begin
      $display("PASS %s", case_name);
      total_pass++;
    end else begin
      $display("FAIL %s (%0d errors)", case_name, case_errors);
      total_fail++;
    end
  endtask

  task automatic good_frame(int n, string what, int preamble = 7, int gap = 12);
    logic [7:0] bytes[$];
    make_frame(bytes, n);
    expect_all(bytes, 1'b1, 1'b0, what);
    send_burst(bytes, preamble, -1, gap);
  endtask

  function automatic bit all_clock_ok(logic want);
    for (int d = 0; d < NDUT; d++) if (rx_clock_ok[d] !== want) return 1'b0;
    return 1'b1;
  endfunction

  // CASES
  task automatic case_startup();
    logic [31:0] value;
    bit acked;
    logic [7:0] bytes[$];
    begin_case("startup: counters zero, first access and first frame after reset");
    for (int d = 0; d < NDUT; d++) if (rx_clock_ok[d] !== 1'b0) error($sformatf("port %0d rx_clock_ok high in reset", d));
    @(negedge clk_tx);
    arst <= 1'b0;
    @(negedge clk_tx);
    rst_tx <= 1'b0;
    @(negedge clk_core);
    rst_core <= 1'b0;

    // request in the first core cycle after rst_core
    reg_read(3, 16'(C_FRAMES), value, acked, 1'b1);
    if (!acked) error("read in the first cycle after rst_core not acknowledged");
    else if (value != 0) error($sformatf("frames counter %0d after reset", value));

    // a frame right after the global reset is either whole or absent
    make_frame(bytes, 64);
    expect_all(bytes, 1'b1, 1'b0, "frame at reset end", 1'b1);
    send_burst(bytes);
    fork
      begin : wait_ok
        while (!all_clock_ok(1'b1)) @(negedge clk_core);
      end
      begin
        #3us;
        error("rx_clock_ok not high 3 us after reset");
        disable wait_ok;
      end
    join_any
    disable fork;
    idle(100);
    good_frame(64, "first frame after settling");
    end_case(1'b0);
  endtask

  task automatic case_lengths();
    int lengths[] = '{64, 65, 66, 127, 128, 256, 1000, 1499, 1518, 1517};
    begin_case("frame lengths 64 to 1518 with good FCS at +100 ppm");
    rx_ppm = 100.0;
    foreach (lengths[i]) good_frame(lengths[i], $sformatf("%0d bytes", lengths[i]));
    end_case();
  endtask

  task automatic case_sfd_timing();
    logic [7:0] bytes[$];
    begin_case("SFD toggle two rx_clk edges after the SFD on rx_data, tag per frame");
    for (int k = 0; k < 20; k++) begin
      make_frame(bytes, 64 + k);
      expect_all(bytes, 1'b1, 1'b0, $sformatf("tagged frame %0d", k));
      for (int i = 0; i < 7; i++) drive_byte(8'h55, 1'b0);
      drive_byte(8'hD5, 1'b0);
      sfd_drive_times.push_back($realtime);
      foreach (bytes[i]) drive_byte(bytes[i], 1'b0);
      idle(12);
    end
    idle(20);
    if (toggle_times.size() != sfd_drive_times.size())
      error($sformatf("%0d toggles for %0d SFDs", toggle_times.size(), sfd_drive_times.size()));
    else
      foreach (toggle_times[i]) begin
        realtime delay = toggle_times[i] - sfd_drive_times[i];
        if (delay < 1.4 * rx_period() || delay > 1.6 * rx_period())
          error($sformatf("toggle on the rx_clk edge %0.2f ns after the SFD was driven, expected the second edge", delay));
      end
    end_case();
  endtask

  task automatic case_preamble();
    logic [7:0] bytes[$];
    begin_case("preamble of 0, 1 and 7 bytes taken, 8 bytes, a stray byte and RX_ER refused");
    make_frame(bytes, 70);
    expect_all(bytes, 1'b1, 1'b0, "no preamble");
    send_burst(bytes, 0);
    make_frame(bytes, 71);
    expect_all(bytes, 1'b1, 1'b0, "one preamble byte");
    send_burst(bytes, 1);
    make_frame(bytes, 72);
    send_burst(bytes, 8);
    make_frame(bytes, 73);
    drive_byte(8'h55, 1'b0);
    drive_byte(8'h42, 1'b0);
    send_burst(bytes, 5);
    make_frame(bytes, 74);
    drive_byte(8'h55, 1'b0);
    drive_byte(8'h55, 1'b1);
    send_burst(bytes, 3);
    make_frame(bytes, 75);
    expect_all(bytes, 1'b1, 1'b0, "seven preamble bytes");
    send_burst(bytes, 7);
    end_case();
  endtask

  task automatic case_bad_fcs();
    logic [7:0] bytes[$];
    begin_case("bad FCS in the data and in the FCS field");
    make_frame(bytes, 64, 1'b0);
    expect_all(bytes, 1'b0, 1'b0, "FCS bit flipped");
    send_burst(bytes);
    make_frame(bytes, 300);
    bytes[100] ^= 8'h10;
    expect_all(bytes, 1'b0, 1'b0, "data bit flipped");
    send_burst(bytes);
    make_frame(bytes, 1518);
    bytes[1517] ^= 8'h80;
    expect_all(bytes, 1'b0, 1'b0, "last FCS bit flipped");
    send_burst(bytes);
    good_frame(64, "good frame after");
    end_case();
  endtask

  task automatic case_runts();
    logic [7:0] bytes[$];
    int lengths[] = '{63, 64, 18, 17, 5, 4, 1, 64};
    begin_case("runts at 63, 18, 5, 4 and 1 bytes and the 64-byte boundary");
    foreach (lengths[i]) begin
      make_frame(bytes, lengths[i]);
      expect_all(bytes, 1'b1, 1'b0, $sformatf("%0d bytes", lengths[i]));
      send_burst(bytes, 7, -1, 24);
    end
    make_frame(bytes, 40, 1'b0);
    expect_all(bytes, 1'b0, 1'b0, "40 bytes with bad FCS");
    send_burst(bytes, 7, -1, 24);
    end_case();
  endtask

  // Bits 15:8 of a half word are not frame data, but the classifier parses them for runts,
  // so they must come from the frame itself: the upper byte of its last complete word, or
  // zero when it has none. Each runt follows a long frame that would leave its bytes there.
  task automatic case_half_word();
    logic [7:0] bytes[$];
    logic [7:0] want[$];
    int lengths[] = '{5, 4, 1, 7, 65, 2};
    begin_case("byte above a half eof word from the frame itself or zero, never from the frame before");
    for (int d = 0; d < NDUT; d++) half_upper[d] = {};
    foreach (lengths[i]) begin
      int data_bytes = lengths[i] - 4;
      good_frame(1000, "long frame before the runt");
      make_frame(bytes, lengths[i]);
      expect_all(bytes, 1'b1, 1'b0, $sformatf("%0d-byte runt", lengths[i]));
      send_burst(bytes, 7, -1, 24);
      if (data_bytes <= 1) want.push_back(8'h00);
      else if (data_bytes % 2 == 1) want.push_back(bytes[data_bytes - 2]);
    end
    idle(40);
    repeat (20) @(negedge clk_core);
    for (int d = 0; d < NDUT; d++) begin
      if (half_upper[d].size() != want.size())
        error($sformatf("port %0d %0d half eof words, expected %0d", d, half_upper[d].size(), want.size()));
      else
        foreach (want[i])
          if (half_upper[d][i] !== want[i])
            error($sformatf("port %0d half word %0d has 0x%02h above its byte, expected 0x%02h",
                            d, i, half_upper[d][i], want[i]));
    end
    end_case();
  endtask

  task automatic case_oversize();
    logic [7:0] bytes[$];
    int lengths[] = '{1522, 1523, 1528, 1529, 2100};
    begin_case("oversize at 1,522 bytes and at 1,528 bytes on ports 0 and 4");
    rx_ppm = -100.0;
    foreach (lengths[i]) begin
      make_frame(bytes, lengths[i]);
      expect_all(bytes, 1'b1, 1'b0, $sformatf("%0d bytes", lengths[i]));
      send_burst(bytes);
    end
    make_frame(bytes, 1524, 1'b0);
    expect_all(bytes, 1'b0, 1'b0, "1524 bytes with bad FCS");
    send_burst(bytes);
    good_frame(64, "good frame after");
    end_case();
  endtask

  task automatic case_rx_er();
    logic [7:0] bytes[$];
    begin_case("RX_ER inside the data, on the last FCS byte and on the first byte");
    make_frame(bytes, 200);
    expect_all(bytes, 1'b1, 1'b1, "RX_ER at byte 30");
    send_burst(bytes, 7, 30);
    make_frame(bytes, 64);
    expect_all(bytes, 1'b1, 1'b1, "RX_ER on the last FCS byte");
    send_burst(bytes, 7, 63);
    make_frame(bytes, 64);
    expect_all(bytes, 1'b1, 1'b1, "RX_ER on the first byte");
    send_burst(bytes, 7, 0);
    good_frame(64, "good frame after");
    end_case();
  endtask

  task automatic case_back_to_back(real ppm, int count);
    begin_case($sformatf("%0d minimum frames back to back, 12-byte gap, %0.0f ppm", count, ppm));
    rx_ppm = ppm;
    for (int k = 0; k < count; k++) good_frame(64, $sformatf("frame %0d", k));
    end_case();
  endtask

  // The note refuses an SFD within 18 rx_clk cycles of the previous toggle.
  // Where exactly the boundary lies is not tested, only both sides well clear of it.
  task automatic case_sfd_spacing();
    logic [7:0] bytes[$];
    begin_case("SFD 7 cycles after the previous one refused, 40 cycles after taken");
    make_frame(bytes, 2);
    expect_all(bytes, 1'b1, 1'b0, "2-byte burst");
    send_burst(bytes, 7, -1, 3);
    make_frame(bytes, 64);
    send_burst(bytes, 1, -1, 12);
    make_frame(bytes, 2);
    expect_all(bytes, 1'b1, 1'b0, "2-byte burst again");
    send_burst(bytes, 7, -1, 30);
    make_frame(bytes, 64);
    expect_all(bytes, 1'b1, 1'b0, "frame 40 cycles later");
    send_burst(bytes, 7, -1, 12);
    end_case();
  endtask

  // Checks the rx_clock_ok fall against the note's 64 to 70 ticks, plus the two-flop crossing.
  task automatic wait_clock_lost(realtime stopped_at);
    realtime fell;
    fork
      begin : wait_low
        while (!all_clock_ok(1'b0)) @(negedge clk_core);
      end
      begin
        #5us;
        error("rx_clock_ok still high 5 us after rx_clk stopped");
        disable wait_low;
      end
    join_any
    disable fork;
    fell = $realtime - stopped_at;
    if (fell < 64 * TICK || fell > 70 * TICK + 4 * CORE_PERIOD)
      error($sformatf("rx_clock_ok fell %0.1f ns after the last rx_clk edge, expected 64 to 70 ticks", fell));
  endtask

  task automatic wait_clock_back();
    fork
      begin : wait_high
        while (!all_clock_ok(1'b1)) @(negedge clk_core);
      end
      begin
        #5us;
        error("rx_clock_ok still low 5 us after rx_clk restarted");
        disable wait_high;
      end
    join_any
    disable fork;
  endtask

  task automatic case_clock_stop_mid_frame();
    logic [7:0] bytes[$];
    begin_case("rx_clk stopped mid-frame: frame ends truncated, port resumes without a reset");
    rx_ppm = 100.0;
    make_frame(bytes, 400);
    for (int i = 0; i < 7; i++) drive_byte(8'h55, 1'b0);
    drive_byte(8'hD5, 1'b0);
    for (int i = 0; i < 150; i++) drive_byte(bytes[i], 1'b0);
    @(posedge rx_clk);
    rx_run = 1'b0;
    wait_clock_lost(last_rx_edge);
    #2us;
    rx_run = 1'b1;
    // the PHY carries on with the rest of the burst, which must not reach the lane
    for (int i = 150; i < bytes.size(); i++) drive_byte(bytes[i], 1'b0);
    idle(12);
    wait_clock_back();
    exp_losses++;
    idle(60);
    repeat (20) @(negedge clk_core);
    expect_cut(bytes, "frame cut by the clock stop", 1'b1);
    good_frame(64, "frame after restart");
    good_frame(1518, "long frame after restart");
    end_case(1'b0);
  endtask

  task automatic case_clock_stop_idle();
    begin_case("rx_clk stopped between frames: clock loss counted, nothing on the lane");
    good_frame(64, "frame before");
    idle(5);
    @(posedge rx_clk);
    rx_run = 1'b0;
    wait_clock_lost(last_rx_edge);
    #1us;
    rx_run = 1'b1;
    wait_clock_back();
    exp_losses++;
    idle(60);
    good_frame(100, "frame after");
    end_case(1'b0);
  endtask

  task automatic case_host_reset();
    logic [7:0] cut_bytes[$];
    logic [7:0] bytes[$];
    bit clock_ok_dropped = 1'b0;
    begin_case("host_rx_reset mid-frame, then a frame in the first cycle after it");
    make_frame(cut_bytes, 600);
    fork
      send_burst(cut_bytes);
      begin
        #(1.5us);
        @(negedge clk_core);
        host_rx_reset <= 1'b1;
        repeat (20) begin
          @(negedge clk_core);
          if (!all_clock_ok(1'b1)) clock_ok_dropped = 1'b1;
        end
        host_rx_reset <= 1'b0;
      end
    join
    if (clock_ok_dropped) error("rx_clock_ok fell during host_rx_reset");
    make_frame(bytes, 64);
    expect_all(bytes, 1'b1, 1'b0, "frame in the first cycle after the reset", 1'b1);
    send_burst(bytes);
    good_frame(64, "frame after");
    good_frame(200, "second frame after");
    idle(40);
    repeat (20) @(negedge clk_core);
    expect_cut(cut_bytes, "frame cut by host_rx_reset", 1'b1);
    end_case(1'b0);
  endtask

  // FIRST CYCLE AFTER A RECEIVE-SIDE RESET
  // Added for the reset rule of the specification. A burst sent while host_rx_reset holds
  // the receive side in reset makes neither a toggle nor a lane word, and a burst whose first
  // byte is on rx_data in the first rx_clk cycle after the receive side leaves its reset is
  // received whole. That cycle is found on the unit's own rst_rx, because the 32 settling
  // cycles of the note (Resets and clock loss) are inside the unit. Every port runs on the
  // one rx_clk and reset, so port 0 stands for all.
  task automatic hold_rx_reset(bit with_burst);
    logic [7:0] bytes[$];
    @(negedge clk_core);
    host_rx_reset <= 1'b1;
    wait (g_dut[0].dut.rst_rx === 1'b1);
    if (with_burst) begin
      make_frame(bytes, 64);
      send_burst(bytes);
    end else
      idle(20);
    @(negedge clk_core);
    host_rx_reset <= 1'b0;
    @(negedge g_dut[0].dut.rst_rx);
  endtask

  task automatic case_rx_reset_first_cycle();
    logic [7:0] bytes[$];
    begin_case("receive-side reset: burst in reset ignored, preamble from the first rx_clk cycle after it received whole");
    hold_rx_reset(1'b1);
    make_frame(bytes, 100);
    expect_all(bytes, 1'b1, 1'b0, "seven preamble bytes from the first cycle after the reset");
    send_burst(bytes, 7);
    good_frame(64, "frame after it");
    end_case();
  endtask

  // The note takes a frame with no preamble at all, so the SFD itself is placed in each of
  // the first four rx_clk cycles after the reset.
  task automatic case_rx_reset_first_sfd();
    logic [7:0] bytes[$];
    begin_case("receive-side reset: SFD without preamble in each of the first four rx_clk cycles after it received whole");
    for (int offset = 0; offset < 4; offset++) begin
      int errors_before = case_errors;
      hold_rx_reset(1'b0);
      idle(offset);
      make_frame(bytes, 100);
      expect_all(bytes, 1'b1, 1'b0, $sformatf("SFD in cycle %0d after the reset", offset + 1));
      send_burst(bytes, 0);
      good_frame(64, "frame after it");
      idle(40);
      repeat (20) @(negedge clk_core);
      compare_frames();
      if (case_errors != errors_before) $display("    SFD in cycle %0d after the reset: frame not received as sent", offset + 1);
    end
    end_case();
  endtask

  // The first received frame must be a prefix of the burst closed by one filler byte with truncated.
  function automatic void expect_cut(logic [7:0] bytes[$], string what, bit filler);
    for (int d = 0; d < NDUT; d++) begin
      Frame f = new;
      f.what = what;
      f.care = '1;
      f.status = '0;
      f.status.truncated = 1'b1;
      if (received[d].size() > 0) begin
        Frame got = received[d][0];
        int prefix = filler ? got.data.size() - 1 : got.data.size();
        if (filler && (got.data.size() == 0 || got.data[got.data.size() - 1] !== 8'h00))
          error($sformatf("port %0d cut frame does not end with the filler byte", d));
        for (int i = 0; i < prefix; i++)
          if (i >= bytes.size() || got.data[i] !== bytes[i]) begin
            error($sformatf("port %0d cut frame differs from the burst at byte %0d", d, i));
            break;
          end
        f.data = got.data;
      end
      expected[d].push_front(f);
    end
  endfunction

  task automatic case_core_reset();
    logic [7:0] bytes[$];
    logic [31:0] value;
    bit acked;
    begin_case("rst_core mid-frame: lane cleared, counters zero, access and frame right after");
    make_frame(bytes, 64);
    send_burst(bytes);
    make_frame(bytes, 800);
    fork
      send_burst(bytes);
      begin
        #(2us);
        @(negedge clk_core);
        rst_core <= 1'b1;
        repeat (3) @(negedge clk_core);
        // a slave in reset does not acknowledge
        reg_read(5, 16'(C_FRAMES), value, acked);
        if (acked) error("register read acknowledged during rst_core");
        repeat (10) @(negedge clk_core);
        rst_core <= 1'b0;
        exp_losses = 0;
        exp_overflows = 0;
        reg_read(5, 16'(C_FRAMES), value, acked, 1'b1);
        if (!acked) error("read in the first cycle after rst_core not acknowledged");
        else if (value != 0) error($sformatf("frames counter reads %0d after rst_core", value));
      end
    join
    for (int d = 0; d < NDUT; d++) received[d] = {};
    make_frame(bytes, 64);
    expect_all(bytes, 1'b1, 1'b0, "frame at the end of rst_core", 1'b1);
    send_burst(bytes);
    good_frame(64, "frame after");
    good_frame(1500, "long frame after");
    end_case(1'b0);
  endtask

  task automatic case_global_reset();
    logic [7:0] bytes[$];
    begin_case("arst mid-frame with rst_core and rst_tx, as at power-up");
    make_frame(bytes, 64);
    send_burst(bytes);
    make_frame(bytes, 500);
    fork
      send_burst(bytes);
      begin
        #(1.5us);
        arst = 1'b1;
        rst_core = 1'b1;
        rst_tx = 1'b1;
        #200ns;
        @(negedge clk_tx);
        arst <= 1'b0;
        @(negedge clk_tx);
        rst_tx <= 1'b0;
        @(negedge clk_core);
        rst_core <= 1'b0;
        exp_losses = 0;
        exp_overflows = 0;
      end
    join
    for (int d = 0; d < NDUT; d++) begin
      received[d] = {};
      toggle_tags[d] = {};
    end
    wait_clock_back();
    idle(60);
    good_frame(64, "frame after");
    good_frame(300, "second frame after");
    end_case();
  endtask

  // Stopping clk_core is the only way the receive FIFO can fill.
  task automatic case_fifo_overflow();
    logic [7:0] bytes[$];
    begin_case("clk_core stopped mid-frame: frame cut for FIFO room, overflow counted");
    make_frame(bytes, 400);
    fork
      send_burst(bytes);
      begin
        #(1us);
        @(negedge clk_core);
        core_run = 1'b0;
        #(1.5us);
        core_run = 1'b1;
      end
    join
    exp_overflows++;
    idle(40);
    repeat (20) @(negedge clk_core);
    expect_cut(bytes, "frame cut for FIFO room", 1'b0);
    good_frame(64, "frame after");
    end_case();
  endtask

  task automatic case_registers();
    logic [31:0] value;
    logic [31:0] previous;
    logic [15:0] unlisted[] = '{16'h0008, 16'h000F, 16'h0010, 16'h0100, 16'h8000, 16'hFFFF};
    bit acked;
    begin_case("register slave: unlisted addresses read 0, writes ignored");
    good_frame(64, "frame");
    idle(20);
    repeat (20) @(negedge clk_core);
    foreach (unlisted[i]) begin
      reg_read(1, unlisted[i], value, acked);
      if (!acked) error($sformatf("read of 0x%04h not acknowledged", unlisted[i]));
      else if (value != 0) error($sformatf("0x%04h reads 0x%08h, expected 0", unlisted[i], value));
    end
    reg_read(1, 16'(C_FRAMES), previous, acked);
    reg_write(1, 16'(C_FRAMES), 32'h12345678, acked);
    if (!acked) error("write not acknowledged");
    reg_read(1, 16'(C_FRAMES), value, acked);
    if (value != previous) error($sformatf("frames counter %0d after a write, was %0d", value, previous));
    end_case();
  endtask

  initial begin
    total_pass = 0;
    total_fail = 0;
    exp_losses = 0;
    exp_overflows = 0;
    $display("PLAN 21");
    #100ns;
    case_startup();
    case_lengths();
    case_sfd_timing();
    case_preamble();
    case_bad_fcs();
    case_runts();
    case_half_word();
    case_oversize();
    case_rx_er();
    case_back_to_back(100.0, 150);
    case_back_to_back(-100.0, 150);
    case_sfd_spacing();
    case_clock_stop_mid_frame();
    case_clock_stop_idle();
    case_host_reset();
    case_fifo_overflow();
    case_core_reset();
    case_global_reset();
    case_registers();
    case_rx_reset_first_cycle();
    case_rx_reset_first_sfd();
    $display("DONE");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out in %s", case_name);
    $finish;
  end

endmodule
