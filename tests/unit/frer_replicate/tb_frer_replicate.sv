// Unit testbench of frer_replicate, with a counter model per port and stream checked at the ports.
`timescale 1ns / 1ps
module tb_frer_replicate;
  import tsn_pkg::*;
  import frer_pkg::*;

  localparam realtime PERIOD      = 12.8;
  localparam int      SEQ_MIN     = 4;       // cycles from cls_valid to seq_valid
  localparam int      SEQ_MAX     = 11;
  localparam int      CLS_SPACING = 12;      // least cycles between two results of one port
  localparam int      ACK_MAX     = 16;

  localparam logic [15:0] A_SEQ      = 16'h1000;
  localparam logic [15:0] A_NUMBERED = 16'h1200;

  // DUT
  logic [NPORTS-1:0]       cls_valid = '0;
  cls_t [NPORTS-1:0]       cls = '0;
  logic [NPORTS-1:0]       seq_valid;
  logic [NPORTS-1:0][15:0] seq;

  `include "tb_common.svh"

  frer_replicate dut (
    .clk_core(clk), .rst_core(rst),
    .cls_valid, .cls, .seq_valid, .seq,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata
  );

  // PORT MONITOR
  // Numbered frames and drawn numbers are logged per port with the edge that sampled them.
  typedef struct {
    int at;
    int stream;
  } frame_t;

  typedef struct {
    int at;
    int value;
  } number_t;

  frame_t  frames  [NPORTS][$];
  number_t numbers [NPORTS][$];
  int      last_cls [NPORTS];
  int      latency_min;
  int      latency_max;

  function automatic bit numbered(cls_t c);
    return c.hit && !c.drop && c.cb_role == CB_ROLE_REPLICATE;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < NPORTS; p++) begin
      if (cls_valid[p] && numbered(cls[p])) frames[p].push_back('{cycle, int'(cls[p].stream)});
      if (seq_valid[p]) numbers[p].push_back('{cycle, int'(seq[p])});
    end
    if (reg_ack) begin
      acks++;
      ack_at   = cycle;
      ack_data = reg_rdata;
    end
    if (rst && (seq_valid != '0 || reg_ack))
      error($sformatf("output active in reset (seq_valid %b, reg_ack %b)", seq_valid, reg_ack));
    cycle <= cycle + 1;
  end

  // COUNTER MODEL
  int next_seq [NPORTS][CB_STREAMS];

  // Match every logged frame with its number in port order and advance the model.
  task automatic check_numbers(string what);
    number_t got;
    frame_t  frame;
    for (int p = 0; p < NPORTS; p++) begin
      while (frames[p].size() > 0) begin
        frame = frames[p].pop_front();
        if (numbers[p].size() == 0) begin
          error($sformatf("%s: port %0d stream %0d frame of cycle %0d got no number", what, p, frame.stream, frame.at));
          next_seq[p][frame.stream] = (next_seq[p][frame.stream] + 1) % 65536;
          continue;
        end
        got = numbers[p].pop_front();
        if (got.value != next_seq[p][frame.stream])
          error($sformatf("%s: port %0d stream %0d number %0d, expected %0d", what, p, frame.stream, got.value,
                          next_seq[p][frame.stream]));
        if (got.at - frame.at < latency_min) latency_min = got.at - frame.at;
        if (got.at - frame.at > latency_max) latency_max = got.at - frame.at;
        if (got.at - frame.at < SEQ_MIN || got.at - frame.at > SEQ_MAX)
          error($sformatf("%s: port %0d number %0d cycles after its result", what, p, got.at - frame.at));
        next_seq[p][frame.stream] = (got.value + 1) % 65536;
      end
      while (numbers[p].size() > 0)
        error($sformatf("%s: port %0d number %0d with no numbered frame", what, p, numbers[p].pop_front().value));
    end
  endtask

  // STIMULUS TASKS
  function automatic cls_t make_cls(int stream, int role, bit hit = 1'b1, bit drop = 1'b0);
    cls_t c;
    c          = '0;
    c.hit      = hit;
    c.drop     = drop;
    c.reason   = drop ? 4'(DROP_RATE) : 4'(DROP_NONE);
    c.stream   = 6'(stream);
    c.cb_role  = 2'(role);
    c.tclass   = 2'd3;
    c.mask     = 9'h011;
    c.ts_ticks = ticks_t'(cycle * 10);
    return c;
  endfunction

  // Offer one classification result on port p in this cycle, at least CLS_SPACING after its last.
  task automatic classify(int p, cls_t c);
    if (cycle - last_cls[p] < CLS_SPACING) step(CLS_SPACING - (cycle - last_cls[p]));
    cls_valid[p] = 1'b1;
    cls[p]       = c;
    last_cls[p]  = cycle;
    @(negedge clk);
    cls_valid[p] = 1'b0;
    cls[p]       = make_cls(63, CB_ROLE_REPLICATE);
  endtask

  task automatic frame_on(int p, int stream, int count = 1);
    for (int i = 0; i < count; i++) classify(p, make_cls(stream, CB_ROLE_REPLICATE));
  endtask

  // REGISTER ACCESS
  function automatic logic [15:0] seq_address(int p, int stream);
    return A_SEQ + 16'(64 * p + stream);
  endfunction

  task automatic check_seq_register(int p, int stream);
    logic [31:0] word;
    reg_read(seq_address(p, stream), word);
    if (word[15:0] != 16'(next_seq[p][stream]))
      error($sformatf("CB_SEQ of port %0d stream %0d reads %0d, expected %0d", p, stream, word[15:0],
                      next_seq[p][stream]));
  endtask

  task automatic set_seq(int p, int stream, int value);
    reg_write(seq_address(p, stream), 32'(value));
    next_seq[p][stream] = value;
  endtask

  task automatic read_numbered(output int value);
    logic [31:0] word;
    reg_read(A_NUMBERED, word);
    value = int'(word);
  endtask

  // CASE CONTROL
  task automatic clear_logs();
    for (int p = 0; p < NPORTS; p++) begin
      frames[p].delete();
      numbers[p].delete();
    end
  endtask

  task automatic reset_dut(int cycles = 4);
    @(negedge clk);
    rst       = 1'b1;
    cls_valid = '0;
    reg_req   = 1'b0;
    step(cycles);
    rst = 1'b0;
  endtask

  task automatic begin_case(string name, bit reset = 1'b1);
    case_name   = name;
    case_errors = 0;
    latency_min = 1000;
    latency_max = 0;
    $display("CASE %s", name);
    if (reset) reset_dut();
    step(2);
    clear_logs();
    acks     = 0;
    requests = 0;
  endtask

  task automatic end_case();
    step(SEQ_MAX + 2);
    check_numbers("end of case");
    report_case();
  endtask

  // CASES
  // Runs first, on the counters as the configuration left them.
  task automatic case_from_zero();
    int count;
    begin_case("numbers_from_0_after_configuration", 1'b0);
    while (rst) step(1);
    frame_on(0, 0, 3);
    frame_on(5, 63, 2);
    frame_on(0, 1);
    frame_on(7, 0);
    step(SEQ_MAX + 2);
    check_numbers("first frames");
    if (next_seq[0][0] != 3 || next_seq[5][63] != 2) error("model did not advance");
    check_seq_register(0, 0);
    check_seq_register(5, 63);
    check_seq_register(3, 3);
    read_numbered(count);
    if (count != 7) error($sformatf("CB_NUMBERED reads %0d after 7 numbered frames", count));
    end_case();
  endtask

  task automatic case_roles();
    int numbered_before;
    int after;
    begin_case("only_role_1_hit_and_kept_frames_are_numbered");
    read_numbered(numbered_before);
    frame_on(2, 9);
    classify(2, make_cls(9, CB_ROLE_NONE));
    classify(2, make_cls(9, CB_ROLE_ELIMINATE));
    classify(2, make_cls(9, 3));
    classify(2, make_cls(9, CB_ROLE_REPLICATE, 1'b0));
    classify(2, make_cls(9, CB_ROLE_REPLICATE, 1'b1, 1'b1));
    frame_on(2, 9);
    fork
      classify(3, make_cls(9, CB_ROLE_NONE));
      classify(4, make_cls(9, CB_ROLE_REPLICATE));
      classify(6, make_cls(9, CB_ROLE_ELIMINATE));
    join
    step(SEQ_MAX + 2);
    check_numbers("roles");
    check_seq_register(2, 9);
    check_seq_register(3, 9);
    check_seq_register(6, 9);
    read_numbered(after);
    if (after - numbered_before != 3) error($sformatf("CB_NUMBERED moved by %0d, expected 3", after - numbered_before));
    end_case();
  endtask

  // Every port classifies in the same cycle, every 12 cycles, over a few streams and roles,
  // while the host reads.
  task automatic case_all_ports();
    int numbered_before;
    int after;
    int expected;
    logic [31:0] word;
    bit running;
    begin_case("eight_ports_in_one_cycle_in_frame_order");
    read_numbered(numbered_before);
    expected = 0;
    running  = 1'b1;
    fork
      begin
        for (int round = 0; round < 300; round++) begin
          for (int p = 0; p < NPORTS; p++) begin
            int stream = $urandom_range(0, 3) + 4 * (p % 2);
            int role   = $urandom_range(0, 9) < 8 ? CB_ROLE_REPLICATE : $urandom_range(0, 3);
            cls_valid[p] = 1'b1;
            cls[p]       = make_cls(stream, role);
            if (role == CB_ROLE_REPLICATE) expected++;
          end
          @(negedge clk);
          cls_valid = '0;
          step(CLS_SPACING - 1 + (round % 4 == 0 ? 1 : 0));
          if (round % 50 == 49) check_numbers($sformatf("round %0d", round));
        end
        running = 1'b0;
      end
      while (running) begin
        reg_read(seq_address($urandom_range(0, 7), $urandom_range(0, 7)), word);
        step($urandom_range(0, 5));
      end
    join
    for (int p = 0; p < NPORTS; p++) last_cls[p] = cycle;
    step(SEQ_MAX + 2);
    check_numbers("after the rounds");
    for (int p = 0; p < NPORTS; p++)
      for (int s = 0; s < 8; s++) check_seq_register(p, s);
    read_numbered(after);
    if (after - numbered_before != expected) error($sformatf("CB_NUMBERED moved by %0d, expected %0d", after - numbered_before, expected));
    $display("    numbers %0d to %0d cycles after their results", latency_min, latency_max);
    end_case();
  endtask

  task automatic case_wrap();
    begin_case("sequence_number_wrap");
    set_seq(3, 17, 16'hFFFE);
    check_seq_register(3, 17);
    frame_on(3, 17, 4);
    set_seq(4, 17, 16'hFFFF);
    frame_on(4, 17, 2);
    step(SEQ_MAX + 2);
    check_numbers("wrap");
    if (next_seq[3][17] != 2 || next_seq[4][17] != 1) error("numbers did not wrap through 0");
    check_seq_register(3, 17);
    check_seq_register(4, 17);
    end_case();
  endtask

  task automatic case_registers();
    begin_case("register_access_of_block_0x06");
    set_seq(0, 0, 1234);
    set_seq(7, 63, 4321);
    set_seq(7, 62, 77);
    set_seq(1, 0, 65535);
    check_seq_register(0, 0);
    check_seq_register(7, 63);
    check_seq_register(7, 62);
    check_seq_register(1, 0);
    check_seq_register(6, 63);

    // upper bits of the write are ignored
    reg_write(seq_address(2, 5), 32'hABCD_0042);
    next_seq[2][5] = 16'h0042;
    check_seq_register(2, 5);
    frame_on(0, 0, 2);
    frame_on(7, 63, 2);
    frame_on(2, 5);
    step(SEQ_MAX + 2);
    check_numbers("after the writes");
    check_seq_register(7, 63);
    check_seq_register(7, 62);
    end_case();
  endtask

  // A write to a counter in use takes effect for every frame classified after its
  // acknowledge. A frame between the request and the acknowledge gets either number.
  task automatic case_write_in_traffic();
    int req_at;
    int req_ack;
    int old_next;
    int value;
    int state;
    logic [31:0] unused;
    number_t got;
    frame_t frame;
    begin_case("counter_write_between_frames");
    set_seq(1, 30, 100);
    old_next = 100;
    for (int trial = 0; trial < 12; trial++) begin
      int base = 5000 + 100 * trial;
      fork
        frame_on(1, 30, 6);
        begin
          step(2 * CLS_SPACING + trial);
          reg_access(1'b1, seq_address(1, 30), 32'(base), unused, req_at);
          req_ack = ack_at;
        end
      join
      step(SEQ_MAX + 2);

      // old numbers up to the request, new ones after the acknowledge
      state = 0;
      while (frames[1].size() > 0 && numbers[1].size() > 0) begin
        frame = frames[1].pop_front();
        got   = numbers[1].pop_front();
        if (frame.at <= req_at) begin
          if (got.value != old_next) error($sformatf("trial %0d: number %0d before the write, expected %0d", trial, got.value, old_next));
          old_next++;
        end else if (frame.at > req_ack) begin
          if (state == 0) value = base;
          if (got.value != value) error($sformatf("trial %0d: number %0d after the write, expected %0d", trial, got.value, value));
          value++;
          state = 1;
        end else if (got.value == old_next && state == 0) begin
          old_next++;
        end else if (got.value == (state == 0 ? base : value)) begin
          value = got.value + 1;
          state = 1;
        end else
          error($sformatf("trial %0d: number %0d beside the write", trial, got.value));
      end
      if (frames[1].size() != 0 || numbers[1].size() != 0) error($sformatf("trial %0d: frames and numbers differ in count", trial));
      clear_logs();
      old_next = state == 1 ? value : base;
      if (state == 0) error($sformatf("trial %0d: the written value was never drawn", trial));
      next_seq[1][30] = old_next;
    end
    check_seq_register(1, 30);
    end_case();
  endtask

  // The counters survive a core reset, quiet or in traffic.
  task automatic case_core_reset();
    int lost;
    logic [31:0] word;
    begin_case("core_reset_keeps_the_counters");
    set_seq(0, 3, 10);
    set_seq(4, 3, 20);
    frame_on(0, 3, 2);
    frame_on(4, 3, 2);
    step(SEQ_MAX + 2);
    check_numbers("before the reset");
    reset_dut();
    step(2);
    frame_on(0, 3);
    check_seq_register(4, 3);
    frame_on(4, 3);
    step(SEQ_MAX + 2);
    check_numbers("after a quiet reset");

    // reset with frames in flight on every port
    for (int p = 0; p < NPORTS; p++) begin
      cls_valid[p] = 1'b1;
      cls[p]       = make_cls(3, CB_ROLE_REPLICATE);
    end
    @(negedge clk);
    cls_valid = '0;
    step(2);
    rst = 1'b1;
    step(4);
    rst = 1'b0;
    step(2);
    for (int p = 0; p < NPORTS; p++) begin
      last_cls[p] = cycle;
      lost = frames[p].size() - numbers[p].size();
      for (int i = 0; i < numbers[p].size(); i++) void'(frames[p].pop_front());
      for (int i = 0; i < numbers[p].size(); i++) next_seq[p][3] = (next_seq[p][3] + 1) % 65536;
      numbers[p].delete();
      frames[p].delete();
      reg_read(seq_address(p, 3), word);
      if (int'(word[15:0]) < next_seq[p][3] || int'(word[15:0]) > next_seq[p][3] + lost)
        error($sformatf("port %0d: CB_SEQ %0d after a reset with %0d frames in flight from %0d", p, word[15:0], lost,
                        next_seq[p][3]));
      next_seq[p][3] = int'(word[15:0]);
    end
    for (int p = 0; p < NPORTS; p++) frame_on(p, 3);
    step(SEQ_MAX + 2);
    check_numbers("after a reset in traffic");
    end_case();
  endtask

  // A frame classified 0, 1 or 2 cycles after the reset ends is numbered, and a register
  // access in the first cycle is answered.
  task automatic case_first_cycle_after_reset();
    begin_case("frame_and_access_in_the_first_cycles_after_reset");
    for (int offset = 0; offset < 3; offset++) begin
      set_seq(2, 8, 300 + 10 * offset);
      set_seq(6, 8, 600 + 10 * offset);
      reset_dut();
      step(offset);
      fork
        frame_on(2, 8);
        check_seq_register(6, 8);
      join
      step(SEQ_MAX + 2);
      check_numbers($sformatf("frame %0d cycles after the reset", offset));
      check_seq_register(2, 8);
    end
    end_case();
  endtask

  // The R-tag as bytes on the wire: EtherType 0xF1C1, two reserved bytes, the number MSB first.
  task automatic case_rtag_word();
    int values [6] = '{0, 1, 255, 256, 16'h1234, 16'hFFFF};
    begin_case("rtag_word_bytes");
    foreach (values[i]) begin
      logic [7:0]  bytes [6];
      logic [47:0] word;
      bytes = '{8'hF1, 8'hC1, 8'h00, 8'h00, 8'(values[i] >> 8), 8'(values[i])};
      word  = rtag_word(16'(values[i]));
      for (int b = 0; b < 6; b++)
        if (word[8 * b +: 8] != bytes[b])
          error($sformatf("rtag_word(0x%04x) byte %0d is 0x%02x, expected 0x%02x", values[i], b, word[8 * b +: 8], bytes[b]));
    end
    end_case();
  endtask

  // Every port classified in two cycles in a row breaks the 12-cycle spacing, and the unit's
  // own check must fire.
  task automatic case_spacing_check();
    begin_case("results_too_close_fire_the_unit_check");
    $display("EXPECT %s", case_name);
    for (int p = 0; p < NPORTS; p++) cls[p] = make_cls(2, CB_ROLE_REPLICATE);
    cls_valid = '1;
    step(2);
    cls_valid = '0;
    for (int p = 0; p < NPORTS; p++) last_cls[p] = cycle;
    step(SEQ_MAX + 2);
    clear_logs();
    end_case();
  endtask

  // MAIN
  initial begin
    string names [10] = '{
      "numbers_from_0_after_configuration", "only_role_1_hit_and_kept_frames_are_numbered",
      "eight_ports_in_one_cycle_in_frame_order", "sequence_number_wrap", "register_access_of_block_0x06",
      "counter_write_between_frames", "core_reset_keeps_the_counters",
      "frame_and_access_in_the_first_cycles_after_reset", "rtag_word_bytes",
      "results_too_close_fire_the_unit_check"};
    int planned;
    if (!$value$plusargs("case=%s", only)) only = "";
    planned = 0;
    foreach (names[i]) if (wanted(names[i])) planned++;
    $display("PLAN %0d", planned);
    total_pass = 0;
    total_fail = 0;
    case_name  = "reset";
    for (int p = 0; p < NPORTS; p++) begin
      last_cls[p] = -100;
      for (int s = 0; s < CB_STREAMS; s++) next_seq[p][s] = 0;
    end
    step(4);
    rst = 1'b0;

    if (wanted(names[0])) case_from_zero();
    if (wanted(names[1])) case_roles();
    if (wanted(names[2])) case_all_ports();
    if (wanted(names[3])) case_wrap();
    if (wanted(names[4])) case_registers();
    if (wanted(names[5])) case_write_in_traffic();
    if (wanted(names[6])) case_core_reset();
    if (wanted(names[7])) case_first_cycle_after_reset();
    if (wanted(names[8])) case_rtag_word();
    if (wanted(names[9])) case_spacing_check();
    $display("DONE");
    $finish;
  end

  initial begin
    #(PERIOD * 1_000_000);
    $display("FAIL time-out of the testbench");
    $finish;
  end

endmodule
