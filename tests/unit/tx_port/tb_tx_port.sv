// Unit testbench of tx_port with a fabric model on xin, a gate schedule and a pin monitor.
`timescale 1ns / 1ps
module tb_tx_port;
  import tsn_pkg::*;

  localparam int      PORT        = 2;
  localparam int      PIN_TICKS   = 1;
  localparam int      PORT_LEAD   = GATE_LEAD_TICKS + GATE_PIPE_TICKS;  // lead of gate_tx at the port
  localparam realtime CORE_PERIOD = 12.8;
  localparam realtime TX_PERIOD   = 8.0;

  // COUNTERS (port unit 3)
  localparam int C_SENT      = 0;
  localparam int C_STOMPED   = 1;
  localparam int C_GATE_DROP = 2;
  localparam int C_LATE_DROP = 3;
  localparam int C_DEADLINE  = 4;
  localparam int C_GATE_CUT  = 5;
  localparam int NCOUNT      = 6;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_tx   = 1'b0;

  initial begin
    #1.7;
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end

  initial begin
    #0.5;
    forever #(TX_PERIOD / 2) clk_tx = !clk_tx;
  end

  // DUT
  logic        arst = 1'b1;
  logic        rst_core = 1'b1;
  logic        rst_tx = 1'b1;
  xword_t      xin = '0;
  logic        lane_ready;
  ticks_t      ticks_tx = 32'hFFFF_E000;     // the wrap of the count falls early in the run
  logic [3:0]  gate_tx = '1;
  logic [7:0]  tx_data;
  logic        tx_en;
  logic        tx_err;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  tx_port #(.PORT(PORT), .PIN_TICKS(PIN_TICKS), .GATE_LEAD_TICKS(PORT_LEAD)) dut (
    .clk_core, .rst_core, .clk_tx, .rst_tx, .arst,
    .xin, .lane_ready, .ticks_tx, .gate_tx,
    .tx_data, .tx_en, .tx_err,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .ticks_reference(ticks_tx)
  );

  // RESULT BOOKKEEPING
  int    case_errors;
  int    total_pass;
  int    total_fail;
  string case_name;

  function automatic void error(string msg);
    if (case_errors < 12) $display("    %s: %s (t=%0.1f ns)", case_name, msg, $realtime);
    case_errors++;
  endfunction

  function automatic bit earlier(ticks_t a, ticks_t b);
    return signed'(a - b) < 0;
  endfunction

  // GATE SCHEDULE
  // Closed runs per class as [from, to) in ticks; every other tick is open.
  ticks_t closed_from [4][$];
  ticks_t closed_to   [4][$];

  function automatic bit gate_at(ticks_t tick, int tclass);
    foreach (closed_from[tclass][i])
      if (!earlier(tick, closed_from[tclass][i]) && earlier(tick, closed_to[tclass][i])) return 1'b0;
    return 1'b1;
  endfunction

  task automatic close_gate(int tclass, ticks_t from, ticks_t to);
    closed_from[tclass].push_back(from);
    closed_to[tclass].push_back(to);
  endtask

  function automatic void open_all_gates();
    for (int c = 0; c < 4; c++) begin
      closed_from[c] = {};
      closed_to[c] = {};
    end
  endfunction

  // The time base and the gate engine. gate_tx describes tick ticks_tx + PORT_LEAD.
  // The count runs through the first arst, so that its wrap comes early, and is
  // cleared with every later one, as the time base's is.
  bit count_follows_arst = 1'b0;

  always @(posedge clk_tx) begin
    ticks_tx <= (count_follows_arst && dut.rst_tx_keep) ? 32'd0 : ticks_tx + 32'd1;
    for (int c = 0; c < 4; c++) gate_tx[c] <= gate_at(ticks_tx + 32'd1 + 32'(PORT_LEAD), c);
  end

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
  class TxFrame;
    bit         sched;
    int         tclass;
    ticks_t     release_tick;
    ticks_t     deadline;
    bit         err;
    logic [7:0] data[$];                      // without FCS
    ticks_t     feed_at;                      // first tick at which the fabric may send it
    bit         paced;                        // one word every 8 ticks, as a cut-through reader
    bit         fed;
    string      what;
    bit         with_rtag;                    // fed with an R-tag of role 2, which the lane removes
    bit         vlan;                         // the R-tag follows an 802.1Q tag
    // expected at the pins
    bit         on_wire;
    bit         optional;                     // whole or absent
    int         start_delay;                  // scheduled: SFD ticks after the release
    ticks_t     sfd_min;
    ticks_t     sfd_max;
  endclass

  int frame_id = 0;

  function automatic TxFrame new_frame(int length, string what, bit sched = 1'b0, int tclass = 0);
    TxFrame f = new;
    logic [31:0] fill;
    frame_id++;
    fill = 32'h9E3779B9 * frame_id;
    f.what = what;
    f.sched = sched;
    f.tclass = sched ? CLASS_SCHED : tclass;
    f.on_wire = 1'b1;
    f.feed_at = ticks_tx;
    for (int i = 0; i < length; i++) begin
      if (i < 2) f.data.push_back(i == 0 ? frame_id[15:8] : frame_id[7:0]);
      else begin
        fill = fill * 32'd1103515245 + 32'd12345;
        f.data.push_back(fill[23:16]);
      end
    end
    f.sfd_min = ticks_tx;
    f.sfd_max = ticks_tx + 32'd100000;
    return f;
  endfunction

  // FABRIC MODEL
  // The fabric may see lane_ready up to 11 cycles late, so that the last word sent
  // against an old value arrives 12 cycles after the change, the specification's bound.
  TxFrame to_send[$];
  TxFrame sent_frames[$];
  int     ready_delay = 0;
  logic   ready_history[16];
  bit     feeder_busy = 1'b0;
  bit     lane_ready_fell;

  always @(posedge clk_core) begin
    for (int i = 15; i > 0; i--) ready_history[i] <= ready_history[i - 1];
    ready_history[0] <= lane_ready;
    if (!lane_ready && !rst_core) lane_ready_fell <= 1'b1;
  end

  function automatic bit may_send();
    return ready_delay == 0 ? lane_ready : ready_history[ready_delay - 1];
  endfunction

  task automatic put_word(xword_t word, ref int cycles_left);
    while (!may_send()) @(negedge clk_core) xin <= '0;
    xin <= word;
    @(negedge clk_core);
    xin <= '0;
    if (cycles_left > 0) begin
      repeat (cycles_left) @(negedge clk_core);
    end
  endtask

  task automatic feed(TxFrame f);
    xword_t word;
    xhdr1_t hdr;
    int pace = f.paced ? 4 : 0;              // 5 core cycles are 8 ticks, one word at line rate
    logic [7:0] bytes[$] = f.data;
    ticks_t deadline = f.deadline;
    int length;
    int words;

    // The tag goes in where the lane takes it out, and the deadline as the buffer writes it.
    if (f.with_rtag) begin
      int at = f.vlan ? 16 : 12;
      logic [7:0] tag[6] = '{8'hF1, 8'hC1, 8'h00, 8'h00, 8'(frame_id >> 8), 8'(frame_id)};
      for (int i = 5; i >= 0; i--) bytes.insert(at, tag[i]);
      if (f.sched) deadline = f.deadline + 32'd6;
    end
    length = bytes.size();
    words = (length + 7) / 8;
    while (earlier(ticks_tx, f.feed_at)) @(negedge clk_core);

    word = '0;
    word.valid = 1'b1;
    word.mask = 9'(1) << PORT;
    word.kind = XK_HDR0;
    word.data = {deadline, f.release_tick};
    put_word(word, pace);

    hdr = '0;
    hdr.ts_ns = f.release_tick - 32'd125;
    hdr.ingress = 4'd1;
    hdr.sched = f.sched;
    hdr.tclass = 2'(f.tclass);
    hdr.cb_role = f.with_rtag ? 2'd2 : 2'd0;
    hdr.rtag = f.with_rtag;
    hdr.vlan = f.vlan;
    word.kind = XK_HDR1;
    word.data = 64'(hdr);
    put_word(word, pace);

    for (int w = 0; w < words; w++) begin
      int count = (w == words - 1) ? length - 8 * w : 8;
      word.data = '0;
      for (int b = 0; b < count; b++) word.data[8*b +: 8] = bytes[8*w + b];
      word.kind = (w == words - 1) ? XK_LAST : XK_DATA;
      word.bytes = (w == words - 1) ? 3'(count) : 3'd0;
      word.err = (w == words - 1) ? f.err : 1'b0;
      put_word(word, pace);
    end
    f.fed = 1'b1;
  endtask

  initial begin
    TxFrame next;
    forever begin
      @(negedge clk_core);
      while (to_send.size() > 0 && !rst_core) begin
        next = to_send.pop_front();
        feeder_busy = 1'b1;
        feed(next);
      end
      feeder_busy = 1'b0;
    end
  end

  // PIN MONITOR
  class WireFrame;
    ticks_t     first_tick;                   // first byte at the pins
    ticks_t     sfd_tick;
    logic [7:0] raw[$];
    logic [7:0] payload[$];                   // after the SFD
    bit         preamble_ok;
    int         gap_before;
  endclass

  WireFrame wire_frames[$];
  WireFrame current;
  bit       in_frame = 1'b0;
  ticks_t   last_end;
  bit       any_end = 1'b0;

  always @(posedge clk_tx) begin
    ticks_t pin = ticks_tx + 32'(PIN_TICKS);
    if (tx_err !== 1'b0 && !arst) error("tx_err asserted");
    if (tx_en === 1'b1) begin
      if (!in_frame) begin
        current = new;
        current.first_tick = pin;
        current.gap_before = any_end ? int'(pin - last_end) : 1000;
        if (current.gap_before < 12)
          error($sformatf("gap of %0d ticks before a frame, the specification's gap is 12", current.gap_before));
        in_frame = 1'b1;
      end
      current.raw.push_back(tx_data);
    end else if (in_frame) begin
      in_frame = 1'b0;
      last_end = pin;
      any_end = 1'b1;
      current.preamble_ok = current.raw.size() >= 8;
      for (int i = 0; i < 7 && i < current.raw.size(); i++)
        if (current.raw[i] !== 8'h55) current.preamble_ok = 1'b0;
      if (current.raw.size() >= 8 && current.raw[7] !== 8'hD5) current.preamble_ok = 1'b0;
      current.sfd_tick = current.first_tick + 32'd7;
      for (int i = 8; i < current.raw.size(); i++) current.payload.push_back(current.raw[i]);
      wire_frames.push_back(current);
    end
  end

  // REGISTER ACCESS
  task automatic reg_read(logic [15:0] addr, output logic [31:0] value, output bit acked,
                          input bit now = 1'b0);
    int waited = 0;
    if (!now) @(negedge clk_core);
    reg_addr <= addr;
    reg_we   <= 1'b0;
    reg_req  <= 1'b1;
    do begin
      @(negedge clk_core);
      reg_req <= 1'b0;
      waited++;
    end while (!reg_ack && waited < 48);
    acked = reg_ack;
    value = reg_rdata;
    if (acked && addr < 16'd6 && (waited < 3 || waited > 9))
      error($sformatf("ack %0d cycles after reg_req, the note gives 3 to 9 for a counter", waited));
    if (acked && addr >= 16'd6 && waited != 1)
      error($sformatf("ack %0d cycles after reg_req, the note gives 1", waited));
  endtask

  int counter_base [NCOUNT];
  int counter_delta [NCOUNT];

  task automatic snapshot_counters();
    logic [31:0] value;
    bit acked;
    for (int c = 0; c < NCOUNT; c++) begin
      reg_read(16'(c), value, acked);
      if (!acked) error($sformatf("counter %0d read not acknowledged", c));
      counter_base[c] = value;
      counter_delta[c] = 0;
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    bit acked;
    string names[NCOUNT] = '{"frames sent", "frames stomped", "dropped for the gate", "dropped late",
                             "cut at the deadline", "cut at a gate close"};
    for (int c = 0; c < NCOUNT; c++) begin
      reg_read(16'(c), value, acked);
      if (!acked) error($sformatf("counter %0d read not acknowledged", c));
      else if (int'(value) - counter_base[c] != counter_delta[c])
        error($sformatf("counter '%s' moved by %0d, expected %0d", names[c], int'(value) - counter_base[c],
                        counter_delta[c]));
    end
  endtask

  // EXPECTED PIN IMAGE
  function automatic void padded_of(TxFrame f, output logic [7:0] bytes[$]);
    bytes = f.data;
    while (bytes.size() < MIN_FRAME - 4) bytes.push_back(8'h00);
  endfunction

  function automatic void append_fcs(ref logic [7:0] bytes[$], input bit stomp);
    logic [31:0] fcs = fcs_of(bytes, bytes.size());
    if (stomp) fcs = ~fcs;
    for (int i = 0; i < 4; i++) bytes.push_back(fcs[8*i +: 8]);
  endfunction

  function automatic bit same_bytes(logic [7:0] a[$], logic [7:0] b[$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit fcs_good(logic [7:0] bytes[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (bytes[i]) crc = crc_step(crc, bytes[i]);
    return bytes.size() >= 4 && crc == 32'hDEBB20E3;
  endfunction

  // The first byte that the frame's deadline or gate cuts, -1 for none.
  // Bytes of padding and the FCS after padding are never cut.
  // A scheduled start that waited for the gap moves the deadline by as many ticks.
  function automatic int cut_index(TxFrame f, ticks_t sfd);
    int length = f.data.size();
    int total = (length < MIN_FRAME - 4) ? length : length + 4;
    for (int k = 0; k < total; k++) begin
      ticks_t t = sfd + 32'd1 + 32'(k);
      if (f.sched && !earlier(t, f.deadline + 32'(f.start_delay))) return k;
      if (!gate_at(t, f.tclass)) return k;
    end
    return -1;
  endfunction

  function automatic bit deadline_cut(TxFrame f, ticks_t sfd, int k);
    return f.sched && !earlier(sfd + 32'd1 + 32'(k), f.deadline + 32'(f.start_delay));
  endfunction

  // Checks one frame at the pins against the rules of its kind.
  function automatic void check_wire(TxFrame f, WireFrame w);
    logic [7:0] want[$];
    logic [7:0] alt[$];
    logic [7:0] padded[$];
    int length = f.data.size();
    int k;
    if (!w.preamble_ok) error($sformatf("'%s' preamble is not seven 0x55 and the SFD", f.what));
    if (f.sched && w.sfd_tick != f.release_tick + 32'(f.start_delay))
      error($sformatf("'%s' SFD at tick %0d, release %0d, expected %0d ticks after it", f.what, w.sfd_tick,
                      f.release_tick, f.start_delay));
    if (!f.sched && (earlier(w.sfd_tick, f.sfd_min) || earlier(f.sfd_max, w.sfd_tick)))
      error($sformatf("'%s' SFD at tick %0d, expected %0d to %0d", f.what, w.sfd_tick, f.sfd_min, f.sfd_max));
    if (!gate_at(w.sfd_tick, f.tclass))
      error($sformatf("'%s' started at tick %0d with its gate closed", f.what, w.sfd_tick));
    counter_delta[C_SENT]++;
    padded_of(f, padded);
    k = cut_index(f, w.sfd_tick);
    if (k >= 0) begin
      counter_delta[C_STOMPED]++;
      if (deadline_cut(f, w.sfd_tick, k)) counter_delta[C_DEADLINE]++;
      else counter_delta[C_GATE_CUT]++;
      if (k < length) begin
        // cut inside the data, the stomped FCS covers the bytes sent
        for (int i = 0; i < k; i++) want.push_back(f.data[i]);
        alt = want;
        append_fcs(want, 1'b1);
        while (alt.size() < MIN_FRAME - 4) alt.push_back(8'h00);
        append_fcs(alt, 1'b1);
        if (!same_bytes(want, w.payload) && !same_bytes(alt, w.payload))
          error($sformatf("'%s' cut at byte %0d: %0d bytes at the pins, expected %0d with a stomped FCS",
                          f.what, k, w.payload.size(), want.size()));
      end else begin
        // cut inside the FCS, the note inverts the FCS bytes from the cut on
        logic [31:0] fcs = fcs_of(f.data, length);
        want = f.data;
        for (int i = 0; i < 4; i++) want.push_back(i < k - length ? fcs[8*i +: 8] : ~fcs[8*i +: 8]);
        if (!same_bytes(want, w.payload))
          error($sformatf("'%s' cut in the FCS at byte %0d does not end with the FCS inverted from there",
                          f.what, k));
      end
      if (fcs_good(w.payload)) error($sformatf("'%s' cut but sent with a good FCS", f.what));
    end else if (f.err) begin
      int n = w.payload.size() - 4;
      counter_delta[C_STOMPED]++;
      if (fcs_good(w.payload)) error($sformatf("'%s' ends with err but has a good FCS", f.what));
      for (int i = 0; i < n; i++) want.push_back(w.payload[i]);
      append_fcs(want, 1'b1);
      if (!same_bytes(want, w.payload))
        error($sformatf("'%s' with err does not end with the inverted FCS of the bytes sent", f.what));
      if (n < padded.size() - 3 || n > padded.size())
        error($sformatf("'%s' with err sent %0d bytes before the FCS, expected %0d", f.what, n, padded.size()));
      for (int i = 0; i < n && i < padded.size(); i++)
        if (w.payload[i] !== padded[i] && !(i >= length - 3 && w.payload[i] === 8'h00)) begin
          error($sformatf("'%s' with err differs at byte %0d", f.what, i));
          break;
        end
    end else begin
      want = padded;
      append_fcs(want, 1'b0);
      if (!same_bytes(want, w.payload))
        error($sformatf("'%s' sent as %0d bytes%s, expected %0d bytes whole", f.what, w.payload.size(),
                        fcs_good(w.payload) ? "" : " with a bad FCS", want.size()));
    end
  endfunction

  // Matches the pin frames to the frames expected on the wire, in order.
  task automatic compare_wire();
    foreach (sent_frames[i]) begin
      TxFrame f = sent_frames[i];
      if (!f.on_wire) continue;
      if (f.optional && (wire_frames.size() == 0 || wire_frames[0].payload.size() < 2
          || wire_frames[0].payload[0] !== f.data[0] || wire_frames[0].payload[1] !== f.data[1])) begin
        $display("    note: '%s' absent, which the documents allow", f.what);
        continue;
      end
      if (wire_frames.size() == 0) begin
        error($sformatf("'%s' never reached the pins", f.what));
        continue;
      end
      check_wire(f, wire_frames.pop_front());
    end
    foreach (wire_frames[i])
      error($sformatf("unexpected frame of %0d bytes at tick %0d", wire_frames[i].payload.size(),
                      wire_frames[i].sfd_tick));
    wire_frames = {};
    sent_frames = {};
  endtask

  // A case waits until the last release or gate opening that it set up has passed.
  ticks_t busy_until;

  function automatic void note_busy(TxFrame f);
    ticks_t settled = (f.sched ? f.release_tick : f.sfd_min) + 32'(f.data.size() + 100);
    if (earlier(busy_until, settled)) busy_until = settled;
  endfunction

  task automatic send(TxFrame f);
    to_send.push_back(f);
    sent_frames.push_back(f);
    note_busy(f);
  endtask

  // Offers two frames from the current cycle on, bypassing the queue, for the first cycle after a reset.
  int direct_busy = 0;

  task automatic send_now(TxFrame first, TxFrame second);
    sent_frames.push_back(first);
    sent_frames.push_back(second);
    note_busy(first);
    note_busy(second);
    direct_busy++;
    fork
      begin
        feed(first);
        feed(second);
        direct_busy--;
      end
    join_none
  endtask

  task automatic wait_quiet(int ticks = 200);
    int quiet = 0;
    int waited = 0;
    while (quiet < ticks && waited < 400000) begin
      @(negedge clk_tx);
      waited++;
      if (tx_en || feeder_busy || direct_busy > 0 || to_send.size() > 0 || earlier(ticks_tx, busy_until))
        quiet = 0;
      else quiet++;
    end
    if (waited >= 400000) error("port still busy after 3.2 ms");
  endtask

  task automatic begin_case(string name);
    case_name = name;
    case_errors = 0;
    wire_frames = {};
    sent_frames = {};
    open_all_gates();
    ready_delay = 0;
    busy_until = ticks_tx;
    snapshot_counters();
  endtask

  task automatic end_case();
    wait_quiet();
    repeat (10) @(negedge clk_core);
    compare_wire();
    check_counters();
    open_all_gates();
    if (case_errors == 0) begin
      $display("PASS %s", case_name);
      total_pass++;
    end else begin
      $display("FAIL %s (%0d errors)", case_name, case_errors);
      total_fail++;
    end
  endtask

  function automatic TxFrame sched_frame(int length, ticks_t release_tick, int window, string what);
    TxFrame f = new_frame(length, what, 1'b1);
    f.release_tick = release_tick;
    f.deadline = release_tick + 32'(window);
    return f;
  endfunction

  // CASES
  // The counters read zero after a reset of the core side.
  task automatic clear_counter_model();
    for (int c = 0; c < NCOUNT; c++) begin
      counter_base[c] = 0;
      counter_delta[c] = 0;
    end
  endtask

  task automatic case_startup();
    logic [31:0] value;
    bit acked;
    bit ready_in_reset = 1'b0;
    case_name = "startup: lane_ready low in reset, access and frame in the first cycle after";
    case_errors = 0;
    busy_until = ticks_tx;
    repeat (5) begin
      @(negedge clk_core);
      if (lane_ready !== 1'b0) ready_in_reset = 1'b1;
    end
    @(negedge clk_tx);
    arst = 1'b0;
    @(negedge clk_tx);
    rst_tx = 1'b0;
    @(negedge clk_core);
    if (lane_ready !== 1'b0) ready_in_reset = 1'b1;
    rst_core = 1'b0;
    if (ready_in_reset) error("lane_ready high during reset");
    send_now(new_frame(100, "frame in the first cycle after reset"), new_frame(64, "second frame after reset"));
    reg_read(16'(C_SENT), value, acked, 1'b1);
    if (!acked) error("read in the first cycle after rst_core not acknowledged");
    else if (value != 0) error($sformatf("frames sent reads %0d after reset", value));
    clear_counter_model();
    end_case();
  endtask

  task automatic case_wrap();
    ticks_t r;
    case_name = "scheduled frame released across the wrap of the tick count";
    begin_case(case_name);
    while (earlier(ticks_tx, 32'hFFFF_FF80)) @(negedge clk_core);
    r = 32'hFFFF_FFE0;
    send(sched_frame(200, r, 300, "release before the wrap, deadline after"));
    end_case();
  endtask

  task automatic case_scheduled();
    ticks_t r;
    int lengths[] = '{60, 100, 1514, 61, 1000};
    begin_case("scheduled frames sent with the SFD on the release tick");
    r = ticks_tx + 32'd100;
    foreach (lengths[i]) begin
      TxFrame f = sched_frame(lengths[i], r, lengths[i] + 4 + 200, $sformatf("scheduled, %0d bytes", lengths[i]));
      f.feed_at = r - 32'd90;
      f.paced = 1'b1;
      send(f);
      r += 32'(lengths[i] + 4 + 20 + 300);
    end
    end_case();
  endtask

  // The spec makes a frame whole when 1 + n <= deadline - release, n with the FCS.
  task automatic case_deadline();
    ticks_t r;
    int n = 200 + 4;
    begin_case("deadline: whole when the last byte ends on it, cut one tick later, padding exempt");
    r = ticks_tx + 32'd80;
    send(sched_frame(200, r, n + 1, "last byte ends on the deadline"));
    r += 32'd600;
    send(sched_frame(200, r, n, "last byte ends one tick after the deadline"));
    r += 32'd600;
    send(sched_frame(200, r, n - 3, "cut at the first FCS byte"));
    r += 32'd600;
    send(sched_frame(200, r, n - 4, "cut at the last data byte"));
    r += 32'd600;
    send(sched_frame(200, r, 120, "cut inside the data"));
    r += 32'd600;
    send(sched_frame(40, r, 41, "40 bytes padded, last data byte ends on the deadline"));
    r += 32'd600;
    send(sched_frame(40, r, 40, "40 bytes padded, last data byte ends one tick after"));
    r += 32'd600;
    send(sched_frame(1514, r, 1519, "1514 bytes, last byte ends on the deadline"));
    r += 32'd2000;
    send(sched_frame(1514, r, 1518, "1514 bytes, one tick short"));
    end_case();
  endtask

  // Every lane removes the R-tag of a role 2 frame, six bytes at byte 12, or at byte 16
  // behind an 802.1Q tag, and moves a scheduled frame's deadline 6 ticks earlier. The
  // lengths put the end of the frame at every offset of the shifted half words.
  task automatic case_rtag_removed();
    ticks_t r;
    TxFrame f;
    int lengths[] = '{60, 61, 62, 63, 64, 65, 66, 67, 68, 69, 70, 71, 100, 1000};
    int n = 200 + 4;
    begin_case("R-tag of role 2 removed at byte 12 or 16, scheduled deadline 6 ticks earlier");
    foreach (lengths[i])
      for (int vlan = 0; vlan < 2; vlan++) begin
        f = new_frame(lengths[i], $sformatf("%0d bytes, tag removed at byte %0d", lengths[i], vlan ? 16 : 12));
        f.with_rtag = 1'b1;
        f.vlan = 1'(vlan);
        send(f);
      end
    r = ticks_tx + 32'd6000;                  // behind the stored frames on the wire
    f = sched_frame(200, r, n + 1, "scheduled, tag removed, last byte ends on the moved deadline");
    f.with_rtag = 1'b1;
    send(f);
    r += 32'd600;
    f = sched_frame(200, r, n, "scheduled, tag removed, last byte ends one tick after the moved deadline");
    f.with_rtag = 1'b1;
    f.vlan = 1'b1;
    send(f);
    end_case();
  endtask

  task automatic case_gate();
    ticks_t r;
    TxFrame f;
    begin_case("class 3 gate: closed at the release drops, opening on it sends, closing mid-frame cuts");
    r = ticks_tx + 32'd80;
    f = sched_frame(100, r, 400, "gate closed at the release");
    f.on_wire = 1'b0;
    counter_delta[C_GATE_DROP]++;
    close_gate(CLASS_SCHED, r - 32'd20, r + 32'd1);
    send(f);
    r += 32'd400;
    close_gate(CLASS_SCHED, r - 32'd20, r);
    send(sched_frame(100, r, 400, "gate opens on the release tick"));
    r += 32'd400;
    f = sched_frame(100, r, 400, "gate closes on the tick after the release");
    close_gate(CLASS_SCHED, r + 32'd1, r + 32'd30);
    send(f);
    r += 32'd400;
    close_gate(CLASS_SCHED, r + 32'd40, r + 32'd300);
    send(sched_frame(100, r, 400, "gate closes at byte 39"));
    r += 32'd400;
    close_gate(CLASS_SCHED, r + 32'd105, r + 32'd300);
    send(sched_frame(100, r, 400, "gate closes one tick after the last byte"));
    end_case();
  endtask

  task automatic case_late();
    TxFrame f;
    ticks_t r;
    begin_case("late release dropped, header 27 ticks ahead sent, port not blocked");
    f = sched_frame(100, ticks_tx - 32'd20, 400, "release 20 ticks in the past");
    f.on_wire = 1'b0;
    counter_delta[C_LATE_DROP]++;
    send(f);
    wait_quiet(50);
    f = new_frame(80, "store and forward behind it");
    send(f);
    wait_quiet(50);
    // the note needs the header 26 ticks before the release with the FIFO empty
    @(negedge clk_core);
    r = ticks_tx + 32'd27;
    f = sched_frame(64, r, 400, "header 27 ticks before the release");
    f.feed_at = ticks_tx;
    send(f);
    end_case();
  endtask

  // A store-and-forward frame held by its closed gate starts when the gate opens, two ticks of slack allowed.
  task automatic send_held(int length, int tclass, ticks_t open_at, string what);
    TxFrame f = new_frame(length, what, 1'b0, tclass);
    close_gate(tclass, ticks_tx - 32'd10, open_at);
    f.sfd_min = open_at;
    f.sfd_max = open_at + 32'd2;
    send(f);
  endtask

  // The 101 words of the dropped frame take 101 ticks at one word a tick and 202 at one
  // every second tick, and the release behind them falls between the two.
  task automatic case_discard();
    TxFrame f;
    ticks_t open_at;
    begin_case("frame dropped late discarded at a word a tick, next release 140 ticks after the wire frees");
    @(negedge clk_core);
    open_at = ticks_tx + 32'd400;
    send_held(1000, 0, open_at, "class 0 frame held until its gate opens");
    f = sched_frame(400, open_at + 32'd600, 600, "scheduled, released while the wire is busy");
    f.on_wire = 1'b0;
    counter_delta[C_LATE_DROP]++;
    send(f);
    send(sched_frame(64, open_at + 32'd1004 + 32'd20 + 32'd140, 200, "scheduled behind the dropped frame"));
    end_case();
  endtask

  task automatic case_store_forward();
    ticks_t open_at;
    begin_case("store and forward: classes 0 to 2, gate closed at the start, gate close cuts");
    for (int c = 0; c < 3; c++) send(new_frame(300 + c, $sformatf("class %0d", c), 1'b0, c));
    wait_quiet(50);

    // gate closed when the frame is ready, SFD must wait for the open tick
    @(negedge clk_core);
    open_at = ticks_tx + 32'd400;
    send_held(200, 1, open_at, "class 1 waits for its gate");
    wait_quiet(50);

    @(negedge clk_core);
    open_at = ticks_tx + 32'd400;
    close_gate(0, open_at + 32'd150, open_at + 32'd2000);
    send_held(1000, 0, open_at, "class 0 cut by its gate close");
    wait_quiet(50);
    end_case();
  endtask

  task automatic case_err();
    TxFrame f;
    ticks_t r;
    int err_lengths[] = '{300, 301, 61, 40, 9};
    begin_case("frames ending with err are stomped");
    foreach (err_lengths[i]) begin
      f = new_frame(err_lengths[i], $sformatf("%0d bytes with err", err_lengths[i]));
      f.err = 1'b1;
      send(f);
    end
    r = ticks_tx + 32'd3000;
    f = sched_frame(200, r, 400, "scheduled with err");
    f.err = 1'b1;
    send(f);
    end_case();
  endtask

  task automatic case_padding();
    int pad_lengths[] = '{1, 2, 59, 60, 61, 7, 8};
    begin_case("padding to 64 bytes and a fresh FCS");
    foreach (pad_lengths[i]) send(new_frame(pad_lengths[i], $sformatf("%0d bytes", pad_lengths[i])));
    end_case();
  endtask

  task automatic case_back_to_back();
    ticks_t previous;
    bit first = 1'b1;
    int count = 120;
    begin_case("minimum frames back to back at line rate, 84 ticks apart");
    for (int i = 0; i < count; i++) send(new_frame(60, $sformatf("minimum frame %0d", i)));
    wait_quiet();
    foreach (wire_frames[i]) begin
      if (!first && wire_frames[i].sfd_tick - previous != 32'd84)
        error($sformatf("frames %0d and %0d are %0d ticks apart", i - 1, i, wire_frames[i].sfd_tick - previous));
      previous = wire_frames[i].sfd_tick;
      first = 1'b0;
    end
    end_case();
  endtask

  task automatic case_sched_back_to_back();
    ticks_t r;
    TxFrame f;
    begin_case("scheduled minimum frames 84 ticks apart all sent, one 81 ticks after dropped late");
    r = ticks_tx + 32'd120;
    for (int i = 0; i < 20; i++) begin
      f = sched_frame(60, r, 80, $sformatf("scheduled minimum frame %0d", i));
      f.feed_at = r - 32'd110;
      send(f);
      r += 32'd84;
    end
    r -= 32'd3;
    f = sched_frame(60, r, 80, "scheduled 81 ticks after the previous");
    f.feed_at = r - 32'd110;
    f.on_wire = 1'b0;
    counter_delta[C_LATE_DROP]++;
    send(f);
    end_case();
  endtask

  // Releases as the SFD capture gives them from a receive clock 100 ppm fast, one or two
  // ticks short of the 84-tick wire rule. The deadline moves with the start, so frame 1
  // is whole with 65 ticks and frame 3 is cut in its last FCS byte with 64.
  task automatic case_sched_gap_tail();
    ticks_t r;
    TxFrame f;
    int spacing[] = '{83, 84, 83, 85, 86, 82, 83, 84, 83, 83, 90};
    int delays[]  = '{ 1,  1,  2,  1,  0,  2, -1,  0,  1, -2,  0};
    begin_case("scheduled minimum frames released one or two ticks inside the gap start when it ends");
    r = ticks_tx + 32'd120;
    f = sched_frame(60, r, 80, "scheduled minimum frame 0");
    f.feed_at = r - 32'd110;
    send(f);
    foreach (spacing[i]) begin
      r += 32'(spacing[i]);
      f = sched_frame(60, r, i == 0 ? 65 : i == 2 ? 64 : 80,
                      $sformatf("scheduled minimum frame %0d, %0d ticks after the previous release", i + 1, spacing[i]));
      f.feed_at = r - 32'd110;
      if (delays[i] >= 0) begin
        f.start_delay = delays[i];
      end else begin
        f.on_wire = 1'b0;
        if (delays[i] == -1) counter_delta[C_LATE_DROP]++;
        else counter_delta[C_GATE_DROP]++;
      end
      // frame 9 finds its gate closed on its release tick and open when it starts,
      // frame 10 the other way round
      if (i == 8) close_gate(CLASS_SCHED, r - 32'd5, r + 32'd1);
      if (i == 9) close_gate(CLASS_SCHED, r + 32'd1, r + 32'd60);
      send(f);
    end
    end_case();
  endtask

  task automatic case_flow_control();
    ticks_t open_at;
    begin_case("lane_ready flow control with a 12-cycle fabric, gate closed until the FIFOs fill");
    ready_delay = 11;
    lane_ready_fell = 1'b0;
    open_at = ticks_tx + 32'd6000;
    close_gate(0, ticks_tx - 32'd10, open_at);
    for (int i = 0; i < 8; i++) begin
      TxFrame f = new_frame(1000 + i, $sformatf("held frame %0d", i));
      f.sfd_min = open_at;
      send(f);
    end
    while (earlier(ticks_tx, open_at)) @(negedge clk_core);
    if (!lane_ready_fell) error("lane_ready never fell, so flow control was not exercised");
    end_case();
  endtask

  task automatic case_tx_reset();
    TxFrame f;
    WireFrame cut;
    begin_case("rst_tx mid-frame: stomped, FIFO flushed, frame in the first cycle after sent whole");
    f = new_frame(1500, "frame on the wire at rst_tx");
    send(f);
    f = new_frame(400, "frame queued behind it");
    f.on_wire = 1'b0;
    send(f);
    // both frames are wholly in the transmit FIFO when the reset comes
    while (!tx_en) @(negedge clk_tx);
    wait (!feeder_busy && to_send.size() == 0);
    repeat (600) @(negedge clk_tx);
    if (!tx_en) error("frame not on the wire when rst_tx was asserted");
    rst_tx = 1'b1;
    repeat (12) begin
      @(negedge clk_tx);
      if (dut.ticks_delayed + 32'd3 !== ticks_tx)
        error($sformatf("local tick count %0d in rst_tx, time base %0d", dut.ticks_delayed + 32'd3, ticks_tx));
    end
    rst_tx = 1'b0;
    @(negedge clk_core);
    send_now(new_frame(100, "frame in the first cycle after rst_tx"), new_frame(64, "second frame after rst_tx"));
    wait_quiet();
    repeat (10) @(negedge clk_core);
    // the interrupted frame is only checked for its preamble and a bad FCS
    if (wire_frames.size() == 0) error("frame cut by rst_tx not seen at the pins");
    else begin
      cut = wire_frames.pop_front();
      if (!cut.preamble_ok) error("frame cut by rst_tx has a bad preamble");
      if (fcs_good(cut.payload)) error("frame cut by rst_tx ended with a good FCS");
      void'(sent_frames.pop_front());
    end
    // the note counts every frame whose SFD went out and every frame that ended stomped
    counter_delta[C_SENT]++;
    counter_delta[C_STOMPED]++;
    compare_wire();
    check_counters();
    report();
  endtask

  task automatic report();
    open_all_gates();
    if (case_errors == 0) begin
      $display("PASS %s", case_name);
      total_pass++;
    end else begin
      $display("FAIL %s (%0d errors)", case_name, case_errors);
      total_fail++;
    end
  endtask

  task automatic case_core_reset();
    TxFrame f;
    WireFrame cut;
    xword_t word;
    logic [31:0] value;
    bit acked;
    bit ready_in_reset = 1'b0;
    begin_case("rst_core mid-frame: lane_ready low, counters cleared, no stale half-frame");
    f = new_frame(1500, "frame on the wire at rst_core");
    send(f);
    while (!tx_en) @(negedge clk_tx);
    wait (!feeder_busy);
    // half a frame in the lane when the reset comes
    @(negedge clk_core);
    word = '0;
    word.valid = 1'b1;
    word.mask = 9'(1) << PORT;
    word.kind = XK_HDR0;
    word.data = '0;
    xin <= word;
    @(negedge clk_core);
    word.kind = XK_HDR1;
    word.data = 64'(xhdr1_t'{ts_ns: 0, reserved: 0, vlan: 0, rtag: 0, ingress: 1, cb_role: 0, rtag_seq: 0, sched: 0, tclass: 0});
    xin <= word;
    for (int i = 0; i < 6; i++) begin
      @(negedge clk_core);
      word.kind = XK_DATA;
      word.data = 64'hA5A5_5A5A_0000_0000 | 64'(i);
      xin <= word;
    end
    @(negedge clk_core);
    xin <= '0;
    repeat (100) @(negedge clk_tx);

    @(negedge clk_core);
    rst_core = 1'b1;
    repeat (2) @(negedge clk_core);
    reg_read(16'(C_SENT), value, acked);
    if (acked) error("register read acknowledged during rst_core");
    repeat (4) begin
      @(negedge clk_core);
      if (lane_ready !== 1'b0) ready_in_reset = 1'b1;
    end
    if (ready_in_reset) error("lane_ready high during rst_core");
    rst_core = 1'b0;

    // the fabric offers the next frame from the first cycle on, as lane_ready allows
    send_now(new_frame(100, "frame in the first cycle after rst_core"), new_frame(64, "second frame after rst_core"));
    reg_read(16'(C_SENT), value, acked, 1'b1);
    if (!acked) error("read in the first cycle after rst_core not acknowledged");
    else if (value != 0) error($sformatf("frames sent reads %0d after rst_core", value));
    wait_quiet();
    repeat (10) @(negedge clk_core);
    if (wire_frames.size() == 0) error("frame cut by rst_core not seen at the pins");
    else begin
      cut = wire_frames.pop_front();
      if (!cut.preamble_ok) error("frame cut by rst_core has a bad preamble");
      if (fcs_good(cut.payload)) error("frame cut by rst_core ended with a good FCS");
      void'(sent_frames.pop_front());
    end
    clear_counter_model();
    compare_wire();
    check_counters();
    report();
  endtask

  // FIRST CYCLE AFTER A RESET OF EITHER CLOCK
  // Added for the reset rule of the specification. lane_ready must be low in every core
  // cycle in which rst_tx or rst_core is asserted. A whole frame pushed onto xin in that
  // time, whatever lane_ready shows, never reaches the pins. The next frame is offered from
  // the first cycle in which lane_ready is high again and must leave whole, so the test
  // follows the handshake and not the two cycles of the note.
  task automatic push_unasked(TxFrame f);
    xword_t word;
    xhdr1_t hdr;
    int words = (f.data.size() + 7) / 8;
    word = '0;
    word.valid = 1'b1;
    word.mask = 9'(1) << PORT;
    word.kind = XK_HDR0;
    @(negedge clk_core);
    xin <= word;
    hdr = '0;
    hdr.ingress = 4'd1;
    word.kind = XK_HDR1;
    word.data = 64'(hdr);
    @(negedge clk_core);
    xin <= word;
    for (int w = 0; w < words; w++) begin
      word.kind = (w == words - 1) ? XK_LAST : XK_DATA;
      word.data = {32'(w), 32'h5A5A_0000};
      @(negedge clk_core);
      xin <= word;
    end
    @(negedge clk_core);
    xin <= '0;
  endtask

  task automatic case_reset_handshake(bit core);
    logic [31:0] value;
    bit acked;
    int high_cycles;
    begin_case(core ? "rst_core: lane_ready low in reset, frame pushed in reset never sent, frame offered as lane_ready rises sent"
                    : "rst_tx: lane_ready low in reset, frame pushed in reset never sent, frame offered as lane_ready rises sent");
    high_cycles = 0;
    @(negedge clk_core);
    if (core) rst_core = 1'b1;
    else rst_tx = 1'b1;
    fork
      push_unasked(new_frame(120, "pushed during the reset"));
      repeat (24) begin
        @(negedge clk_core);
        if (lane_ready !== 1'b0) high_cycles++;
      end
      if (!core) begin
        reg_read(16'(C_SENT), value, acked);
        if (!acked) error("counter read during rst_tx not acknowledged");
      end
    join
    if (high_cycles > 0) error($sformatf("lane_ready high in %0d of 24 core cycles of the reset", high_cycles));
    if (core) begin
      @(negedge clk_core);
      rst_core = 1'b0;
      for (int c = 0; c < NCOUNT; c++) counter_base[c] = 0;
    end else begin
      @(negedge clk_tx);
      rst_tx = 1'b0;
    end
    send_now(new_frame(90, "offered as lane_ready rises"), new_frame(64, "second frame"));
    end_case();
  endtask

  task automatic case_registers();
    logic [31:0] value;
    bit acked;
    logic [15:0] unlisted[] = '{16'h0006, 16'h0007, 16'h000F, 16'h0010, 16'h0100, 16'hFFFF};
    begin_case("register slave: unlisted addresses read 0");
    foreach (unlisted[i]) begin
      reg_read(unlisted[i], value, acked);
      if (!acked) error($sformatf("read of 0x%04h not acknowledged", unlisted[i]));
      else if (value != 0) error($sformatf("0x%04h reads 0x%08h, expected 0", unlisted[i], value));
    end
    end_case();
  endtask

  task automatic case_arst();
    begin_case("arst mid-run: the tick copy equals the count cleared with it from the first tick after");
    count_follows_arst = 1'b1;
    @(negedge clk_tx);
    arst     = 1'b1;
    rst_tx   = 1'b1;
    rst_core = 1'b1;
    repeat (8) @(negedge clk_tx);
    arst = 1'b0;
    while (dut.rst_tx_keep) @(negedge clk_tx);
    repeat (8) begin
      if (dut.ticks_delayed + 32'd3 !== ticks_tx)
        error($sformatf("local tick count %0d after arst, time base %0d", dut.ticks_delayed + 32'd3, ticks_tx));
      @(negedge clk_tx);
    end
    rst_tx = 1'b0;
    @(negedge clk_core);
    rst_core = 1'b0;
    clear_counter_model();
    end_case();
  endtask

  initial begin
    total_pass = 0;
    total_fail = 0;
    $display("PLAN 21");
    #100ns;
    case_startup();
    case_wrap();
    case_scheduled();
    case_deadline();
    case_rtag_removed();
    case_gate();
    case_late();
    case_discard();
    case_store_forward();
    case_err();
    case_padding();
    case_back_to_back();
    case_sched_back_to_back();
    case_sched_gap_tail();
    case_flow_control();
    case_tx_reset();
    case_core_reset();
    case_registers();
    case_reset_handshake(1'b0);
    case_reset_handshake(1'b1);
    case_arst();
    $display("DONE");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out in %s", case_name);
    $finish;
  end

endmodule
