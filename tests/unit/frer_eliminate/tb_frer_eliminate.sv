// Unit testbench of frer_eliminate, driven and checked at its ports from the rules of the unit note.
`timescale 1ns / 1ps
module tb_frer_eliminate;
  import frer_pkg::*;

  localparam realtime PERIOD     = 12.8;
  localparam int      RESULT_MIN = 4;        // cycles from the take to a result or a release
  localparam int      RESULT_MAX = 7;
  localparam int      ACK_MAX    = 16;

  // REGISTER OFFSETS
  localparam logic [15:0] A_HISTORY  = 16'h0000;
  localparam logic [15:0] A_INTERVAL = 16'h0001;
  localparam logic [15:0] A_COUNTERS = 16'h0010;
  localparam logic [15:0] A_ENTRY    = 16'h0100;

  // COUNTERS
  localparam int C_PASSED    = 0;
  localparam int C_DUPLICATE = 1;
  localparam int C_ROGUE     = 2;
  localparam int C_HELD      = 3;
  localparam int C_HELD_FWD  = 4;
  localparam int C_HELD_DISC = 5;

  // DUT
  logic [1:0]       rq_valid = '0;
  logic [1:0]       rq_end = '0;
  logic [1:0][5:0]  rq_stream = '0;
  logic [1:0][15:0] rq_seq = '0;
  logic [1:0]       rq_good = '0;
  logic [1:0]       rq_ready;
  logic [1:0]       res_valid;
  logic [1:0][1:0]  res_code;
  logic [1:0]       rel_valid;
  logic [1:0]       rel_forward;

  `include "tb_common.svh"

  frer_eliminate dut (
    .clk_core(clk), .rst_core(rst),
    .rq_valid, .rq_end, .rq_stream, .rq_seq, .rq_good, .rq_ready,
    .res_valid, .res_code, .rel_valid, .rel_forward,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata
  );

  // PORT MONITOR
  // Every take, result, release and acknowledge is logged with the index of the rising edge
  // that sampled it.
  typedef struct {
    int at;
    int value;
  } event_t;

  event_t results  [2][$];
  event_t releases [2][$];
  int     last_take [2] = '{-1, -1};
  int     latency_max;
  int     last_result_at;
  int     last_release_at;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rq_valid[p] && rq_ready[p]) last_take[p] = cycle;
      if (res_valid[p]) results[p].push_back('{cycle, int'(res_code[p])});
      if (rel_valid[p]) releases[p].push_back('{cycle, int'(rel_forward[p])});
    end
    if (reg_ack) begin
      acks++;
      ack_at   = cycle;
      ack_data = reg_rdata;
    end
    if (rst && (rq_ready != '0 || reg_ack || res_valid != '0 || rel_valid != '0))
      error($sformatf("output active in reset (rq_ready %b, reg_ack %b, res_valid %b, rel_valid %b)",
                      rq_ready, reg_ack, res_valid, rel_valid));
    cycle <= cycle + 1;
  end

  // STIMULUS TASKS
  task automatic to_cycle(int target);
    if (cycle > target) error($sformatf("stimulus planned for cycle %0d is late", target));
    while (cycle < target) @(negedge clk);
  endtask

  function automatic string port_name(int p);
    return p == 0 ? "port 0" : "port 4";
  endfunction

  function automatic string code_name(int code);
    case (code)
      CB_PASS: return "PASS";
      CB_DROP: return "DROP";
      CB_HOLD: return "HOLD";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  // The copy each port handles, so that its end carries the same stream and number.
  int copy_stream [2];
  int copy_seq    [2];

  // Offer one request from this falling edge on and hold it until it is taken. Returns the
  // edge that took it.
  task automatic offer(int p, bit is_end, int stream, int seq, bit good, output int at);
    int start;
    start          = cycle;
    rq_valid[p]    = 1'b1;
    rq_end[p]      = is_end;
    rq_stream[p]   = 6'(stream);
    rq_seq[p]      = 16'(seq);
    rq_good[p]     = good;
    if (!is_end) begin
      copy_stream[p] = stream;
      copy_seq[p]    = seq;
    end
    forever begin
      @(negedge clk);
      if (last_take[p] == cycle - 1) break;
      if (cycle - start > 400) begin
        error($sformatf("%s request not taken in 400 cycles", port_name(p)));
        break;
      end
    end
    at          = cycle - 1;
    rq_valid[p] = 1'b0;
  endtask

  // Wait for the result of a lookup taken at edge at, and check it.
  task automatic check_result(int p, int at, int expected, string what);
    event_t found;
    while (results[p].size() == 0 && cycle <= at + 400) @(negedge clk);
    if (results[p].size() == 0) begin
      error($sformatf("%s %s: no result", port_name(p), what));
      return;
    end
    found = results[p].pop_front();
    last_result_at = found.at;
    if (found.value != expected)
      error($sformatf("%s %s: %s, expected %s", port_name(p), what, code_name(found.value), code_name(expected)));
    if (found.at - at > latency_max) latency_max = found.at - at;
    if (found.at - at < RESULT_MIN || found.at - at > RESULT_MAX)
      error($sformatf("%s %s: result %0d cycles after the take", port_name(p), what, found.at - at));
  endtask

  task automatic lookup(int p, int stream, int seq, int expected);
    int at;
    offer(p, 1'b0, stream, seq, 1'b0, at);
    check_result(p, at, expected, $sformatf("lookup of %0d on stream %0d", seq, stream));
  endtask

  task automatic finish(int p, bit good, output int at);
    offer(p, 1'b1, copy_stream[p], copy_seq[p], good, at);
  endtask

  task automatic finish_wait(int p, bit good);
    int at;
    finish(p, good, at);
    step(RESULT_MAX + 1);
  endtask

  // A held copy's release must come 4 to 7 cycles after the other copy's end was taken.
  task automatic check_release(int p, int end_at, bit forward);
    event_t found;
    while (cycle <= end_at + RESULT_MAX) @(negedge clk);
    if (releases[p].size() == 0) begin
      error($sformatf("%s: no release after the other end at %0d", port_name(p), end_at));
      return;
    end
    found = releases[p].pop_front();
    last_release_at = found.at;
    if (found.value != int'(forward))
      error($sformatf("%s: release with rel_forward %0d, expected %0d", port_name(p), found.value, forward));
    if (found.at - end_at < RESULT_MIN || found.at - end_at > RESULT_MAX)
      error($sformatf("%s: release %0d cycles after the other end", port_name(p), found.at - end_at));
  endtask

  task automatic check_quiet(string what);
    for (int p = 0; p < 2; p++) begin
      while (results[p].size() > 0)
        error($sformatf("%s: unexpected result %s on %s at %0d", what, code_name(results[p].pop_front().value),
                        port_name(p), cycle));
      while (releases[p].size() > 0)
        error($sformatf("%s: unexpected release on %s", what, port_name(p)));
    end
  endtask

  // REGISTER ACCESS
  task automatic read_entry(int stream, output logic [31:0] entry, output logic [15:0] hist);
    logic [31:0] word;
    reg_read(A_ENTRY + 16'(2 * stream), entry);
    reg_read(A_ENTRY + 16'(2 * stream + 1), word);
    hist = word[15:0];
  endtask

  // Compare an entry with its expected state. With take_any set only that bit is defined.
  task automatic check_entry(int stream, bit take_any, int recov, int hist, int age = 0, int hist_bits = 16);
    logic [31:0] entry;
    logic [15:0] got_hist;
    logic [15:0] mask;
    read_entry(stream, entry, got_hist);
    if (entry[31] != take_any) begin
      error($sformatf("stream %0d: take_any %0d, expected %0d", stream, entry[31], take_any));
      return;
    end
    if (take_any) return;
    mask = 16'((32'd1 << hist_bits) - 1);
    if (entry[17:0] != {2'(age), 16'(recov)})
      error($sformatf("stream %0d: CB_ENTRY 0x%08x, expected age %0d and recov %0d", stream, entry, age, recov));
    if ((got_hist & mask) != (16'(hist) & mask))
      error($sformatf("stream %0d: history 0x%04x, expected 0x%04x", stream, got_hist, 16'(hist)));
  endtask

  int counter_base [8];

  task automatic read_counters(output int values [8]);
    logic [31:0] word;
    for (int i = 0; i < 8; i++) begin
      reg_read(A_COUNTERS + 16'(i), word);
      values[i] = int'(word);
    end
  endtask

  // Check the counter increments since the case began against the list given.
  task automatic check_counters(int expected [8]);
    int now [8];
    string names [8] = '{"passed", "duplicates", "rogues", "held", "held forwarded", "held discarded",
                         "withdrawn", "swept"};
    read_counters(now);
    for (int i = 0; i < 8; i++)
      if (expected[i] >= 0 && now[i] - counter_base[i] != expected[i])
        error($sformatf("counter %s moved by %0d, expected %0d", names[i], now[i] - counter_base[i], expected[i]));
  endtask

  // CASE CONTROL
  task automatic reset_dut(int cycles = 4);
    @(negedge clk);
    rst      = 1'b1;
    rq_valid = '0;
    reg_req  = 1'b0;
    step(cycles);
    rst = 1'b0;
    for (int p = 0; p < 2; p++) begin
      results[p].delete();
      releases[p].delete();
    end
  endtask

  task automatic begin_case(string name);
    case_name   = name;
    case_errors = 0;
    latency_max = 0;
    $display("CASE %s", name);
    reset_dut();
    step(2);
    acks     = 0;
    requests = 0;
    read_counters(counter_base);
  endtask

  task automatic end_case();
    step(RESULT_MAX + 4);
    check_quiet("end of case");
    report_case();
  endtask

  // One whole copy: its lookup, then its end.
  task automatic copy(int p, int stream, int seq, int expected, bit good);
    lookup(p, stream, seq, expected);
    finish_wait(p, good);
  endtask

  // Bring a fresh stream to recov with only bit 0 set.
  task automatic prime(int p, int stream, int recov);
    copy(p, stream, recov, CB_PASS, 1'b1);
  endtask

  // RECOVERY FUNCTION
  task automatic case_take_any_after_reset();
    begin_case("take_any_after_reset");
    check_entry(3, 1, 0, 0);
    check_entry(63, 1, 0, 0);
    lookup(0, 3, 1234, CB_PASS);
    check_entry(3, 0, 1234, 16'h0001);
    finish_wait(0, 1'b1);
    check_entry(3, 0, 1234, 16'h0001);
    copy(1, 63, 40000, CB_PASS, 1'b1);
    check_entry(63, 0, 40000, 16'h0001);
    check_counters('{2, 0, 0, 0, 0, 0, 0, 0});
    end_case();
  endtask

  task automatic case_ahead_in_history();
    begin_case("ahead_within_history");
    prime(0, 7, 100);
    copy(0, 7, 101, CB_PASS, 1'b1);
    check_entry(7, 0, 101, 16'h0003);
    copy(1, 7, 116, CB_PASS, 1'b1);
    check_entry(7, 0, 116, 16'h8001);
    copy(0, 7, 132, CB_DROP, 1'b1);
    check_entry(7, 0, 116, 16'h8001);
    copy(1, 7, 131, CB_PASS, 1'b1);
    check_entry(7, 0, 131, 16'h8001);
    check_counters('{4, 0, 1, 0, 0, 0, 0, 0});
    end_case();
  endtask

  task automatic case_behind_in_history();
    begin_case("behind_within_history_bit_clear_and_set");
    prime(0, 9, 100);
    copy(0, 9, 103, CB_PASS, 1'b1);
    check_entry(9, 0, 103, 16'h0009);
    copy(1, 9, 101, CB_PASS, 1'b1);
    check_entry(9, 0, 103, 16'h000D);
    copy(0, 9, 101, CB_DROP, 1'b1);
    copy(1, 9, 100, CB_DROP, 1'b1);
    copy(0, 9, 103, CB_DROP, 1'b1);
    copy(1, 9, 88, CB_PASS, 1'b1);
    check_entry(9, 0, 103, 16'h800D);
    copy(0, 9, 88, CB_DROP, 1'b1);
    check_counters('{4, 4, 0, 0, 0, 0, 0, 0});
    end_case();
  endtask

  task automatic case_rogues();
    begin_case("rogues_ahead_and_behind");
    prime(0, 11, 500);
    copy(0, 11, 516, CB_DROP, 1'b1);
    copy(1, 11, 484, CB_DROP, 1'b1);
    copy(0, 11, 500 + 32768, CB_DROP, 1'b1);
    copy(1, 11, 499, CB_PASS, 1'b1);
    check_entry(11, 0, 500, 16'h0003);
    copy(0, 11, 515, CB_PASS, 1'b1);
    copy(1, 11, 500, CB_DROP, 1'b1);
    check_entry(11, 0, 515, 16'h8001);
    check_counters('{3, 1, 3, 0, 0, 0, 0, 0});
    end_case();
  endtask

  task automatic case_wrap();
    begin_case("sequence_number_wrap");
    prime(0, 20, 65530);
    copy(1, 20, 3, CB_PASS, 1'b1);
    check_entry(20, 0, 3, 16'h0201);
    copy(0, 20, 65534, CB_PASS, 1'b1);
    check_entry(20, 0, 3, 16'h0221);
    copy(1, 20, 65530, CB_DROP, 1'b1);
    copy(0, 20, 65523, CB_DROP, 1'b1);
    copy(1, 20, 65524, CB_PASS, 1'b1);
    check_entry(20, 0, 3, 16'h8221);
    prime(1, 21, 65535);
    copy(0, 21, 0, CB_PASS, 1'b1);
    check_entry(21, 0, 0, 16'h0003);
    check_counters('{6, 1, 1, 0, 0, 0, 0, 0});
    end_case();
  endtask

  task automatic case_history_register();
    logic [31:0] word;
    begin_case("history_length_register");
    reg_read(A_HISTORY, word);
    if (word[4:0] != 5'd16) error($sformatf("CB_HISTORY reads %0d after reset, expected 16", word[4:0]));
    reg_read(A_INTERVAL, word);
    if (word[15:0] != 16'd26) error($sformatf("CB_RESET_INTERVAL reads %0d after reset, expected 26", word[15:0]));

    // 0 acts as 1
    reg_write(A_HISTORY, 32'd0);
    reg_read(A_HISTORY, word);
    if (word[4:0] != 5'd0) error($sformatf("CB_HISTORY reads %0d after a write of 0", word[4:0]));
    prime(0, 1, 10);
    copy(1, 1, 11, CB_DROP, 1'b1);
    copy(1, 1, 9, CB_DROP, 1'b1);

    // 2
    reg_write(A_HISTORY, 32'd2);
    copy(0, 1, 11, CB_PASS, 1'b1);
    copy(0, 1, 13, CB_DROP, 1'b1);
    copy(1, 1, 9, CB_DROP, 1'b1);
    check_entry(1, 0, 11, 16'h0003, 0, 2);

    // above 16 acts as 16, and the written value reads back
    for (int i = 0; i < 2; i++) begin
      int value = i == 0 ? 17 : 31;
      reg_write(A_HISTORY, 32'(value));
      reg_read(A_HISTORY, word);
      if (word[4:0] != 5'(value)) error($sformatf("CB_HISTORY reads %0d after a write of %0d", word[4:0], value));
      reg_write(A_ENTRY + 16'(2 * 2), 32'h8000_0000);
      prime(0, 2, 1000);
      copy(1, 2, 1015, CB_PASS, 1'b1);
      copy(0, 2, 1031, CB_DROP, 1'b1);
      copy(1, 2, 1001, CB_PASS, 1'b0);
      copy(0, 2, 999, CB_DROP, 1'b1);
    end
    check_counters('{8, 0, 8, 0, 0, 0, 2, 0});
    end_case();
  endtask

  // PROVISIONAL NUMBERS
  task automatic case_commit_and_withdraw();
    begin_case("provisional_commit_and_withdraw");
    copy(0, 30, 700, CB_PASS, 1'b0);
    check_entry(30, 0, 700, 16'h0000);
    copy(1, 30, 700, CB_PASS, 1'b1);
    check_entry(30, 0, 700, 16'h0001);
    copy(0, 30, 700, CB_DROP, 1'b1);

    // recov does not move back
    copy(1, 30, 705, CB_PASS, 1'b0);
    check_entry(30, 0, 705, 16'h0020);
    copy(0, 30, 703, CB_PASS, 1'b1);
    check_entry(30, 0, 705, 16'h0024);
    copy(1, 30, 705, CB_PASS, 1'b1);
    check_entry(30, 0, 705, 16'h0025);
    check_counters('{5, 1, 0, 0, 0, 0, 2, 0});
    end_case();
  endtask

  // Row 10 of the design review: the first copy is cut after its R-tag.
  task automatic case_damaged_first_copy();
    int end_at;
    begin_case("damaged_first_copy_held_copy_forwarded");
    prime(0, 12, 41);
    lookup(0, 12, 42, CB_PASS);
    lookup(1, 12, 42, CB_HOLD);
    step(3);
    finish(0, 1'b0, end_at);
    check_release(1, end_at, 1'b1);
    check_entry(12, 0, 42, 16'h0003);
    finish_wait(1, 1'b1);
    check_entry(12, 0, 42, 16'h0003);
    copy(0, 12, 42, CB_DROP, 1'b1);
    check_counters('{2, 1, 0, 1, 1, 0, 0, 0});
    end_case();
  endtask

  // One held copy in each of its states against the other copy committed or withdrawn.
  task automatic held_variant(int held_end, bit other_good, bit forward, int hist_after, int next_code);
    int end_at;
    int unused;
    prime(0, 13, 9);
    lookup(0, 13, 10, CB_PASS);
    lookup(1, 13, 10, CB_HOLD);
    if (held_end >= 0) begin
      finish(1, held_end != 0, unused);
      step(RESULT_MAX + 1);
      check_quiet("held copy ended");
    end
    finish(0, other_good, end_at);
    check_release(1, end_at, forward);
    if (held_end < 0) finish_wait(1, 1'b1);
    else step(RESULT_MAX + 1);
    check_entry(13, 0, 10, hist_after);
    lookup(0, 13, 10, next_code);
    finish_wait(0, 1'b1);
  endtask

  task automatic case_held(string name, int held_end, bit other_good, bit forward, int hist_after, int next_code,
                           int counters [8]);
    begin_case(name);
    held_variant(held_end, other_good, forward, hist_after, next_code);
    check_counters(counters);
    end_case();
  endtask

  // A held copy gets no release of its own: it follows the other copy's end, however long
  // that takes.
  task automatic case_held_release_tick();
    int end_at;
    begin_case("held_copy_release_follows_the_other_end");
    for (int i = 0; i < 3; i++) begin
      int wait_cycles = i == 0 ? 3 : i == 1 ? 40 : 300;
      int seq = 50 + 2 * i;
      lookup(0, 14, seq, CB_PASS);
      lookup(1, 14, seq, CB_HOLD);
      step(wait_cycles);
      check_quiet("hold");
      finish(0, 1'b0, end_at);
      check_release(1, end_at, 1'b1);
      finish_wait(1, 1'b1);
    end
    end_case();
  endtask

  // The held copy has ended and the port offers its next lookup at once. It must be decided
  // after the release, and its result must still come 4 to 7 cycles after it was taken.
  task automatic case_lookup_behind_held();
    int end_at;
    int next_at;
    int unused;
    bit next_taken;
    begin_case("lookup_behind_a_held_copy");
    lookup(0, 15, 60, CB_PASS);
    lookup(1, 15, 60, CB_HOLD);
    finish(1, 1'b1, unused);
    next_taken = 1'b0;
    fork
      begin
        offer(1, 1'b0, 15, 61, 1'b0, next_at);
        next_taken = 1'b1;
      end
    join_none
    step(20);
    if (results[1].size() != 0) error("lookup behind a held copy decided before the release");
    finish(0, 1'b0, end_at);
    check_release(1, end_at, 1'b1);
    while (!next_taken) @(negedge clk);
    check_result(1, next_at, CB_PASS, "lookup behind the held copy");
    if (last_result_at <= last_release_at) error("lookup behind a held copy decided before the release");
    finish_wait(1, 1'b1);
    check_entry(15, 0, 61, 16'h0003);
    end_case();
  endtask

  // PIPELINE
  // Port 0 looks up first and port 4 d cycles later.
  task automatic lookup_pair(int d, int stream0, int seq0, int stream1, int seq1, int code0, int code1);
    int at0;
    int at1;
    int start;
    start = cycle;
    fork
      offer(0, 1'b0, stream0, seq0, 1'b0, at0);
      begin
        step(d);
        offer(1, 1'b0, stream1, seq1, 1'b0, at1);
      end
    join
    if (at0 != start || at1 != start + d)
      error($sformatf("d %0d: lookups taken at +%0d and +%0d", d, at0 - start, at1 - start));
    check_result(0, at0, code0, $sformatf("lookup of %0d, d %0d", seq0, d));
    check_result(1, at1, code1, $sformatf("lookup of %0d on stream %0d, d %0d", seq1, stream1, d));
  endtask

  // Both copies pass and end good.
  task automatic passing_pair(int d, int stream0, int seq0, int stream1, int seq1);
    lookup_pair(d, stream0, seq0, stream1, seq1, CB_PASS, CB_PASS);
    fork
      finish_wait(0, 1'b1);
      finish_wait(1, 1'b1);
    join
  endtask

  // Port 4 offers its lookup d cycles after port 0's on the same stream, so that the two
  // operations issue 1, 1, 2, 3, 4 and 5 cycles apart. The numbers are chosen so that a stale
  // entry gives a different result (116) or a different entry (105).
  task automatic case_bypass_cross_port();
    begin_case("bypass_port_0_then_port_4");
    for (int d = 0; d <= 5; d++)
      for (int variant = 0; variant < 2; variant++) begin
        int stream = 2 * d + variant;
        prime(0, stream, 100);
        step(2);
        passing_pair(d, stream, 110, stream, variant == 0 ? 116 : 105);
        if (variant == 0) check_entry(stream, 0, 116, 16'h0041);
        else check_entry(stream, 0, 110, 16'h0421);
      end
    end_case();
  endtask

  // The same distances with port 4 on another stream: no source of the bypass may stand in
  // for an entry of a different stream.
  task automatic case_bypass_other_stream();
    begin_case("bypass_ignores_other_streams");
    for (int d = 0; d <= 5; d++) begin
      prime(0, 2 * d, 100);
      prime(1, 2 * d + 1, 5000);
      step(2);
      passing_pair(d, 2 * d, 110, 2 * d + 1, 5001);
      check_entry(2 * d, 0, 110, 16'h0401);
      check_entry(2 * d + 1, 0, 5001, 16'h0003);
    end
    end_case();
  endtask

  // The end follows its own lookup on the same port k cycles later, and the other port then
  // looks up the same number.
  task automatic case_bypass_same_port();
    int at_lookup;
    int at_end;
    begin_case("bypass_lookup_then_end");
    for (int k = 1; k <= 5; k++)
      for (int good = 0; good < 2; good++) begin
        int stream = 20 + 2 * k + good;
        int p = good;
        prime(1 - p, stream, 199);
        offer(p, 1'b0, stream, 200, 1'b0, at_lookup);
        to_cycle(at_lookup + k);
        offer(p, 1'b1, stream, 200, good != 0, at_end);
        if (at_end - at_lookup != k && k > 1) error($sformatf("k %0d: end taken %0d cycles after the lookup", k, at_end - at_lookup));
        check_result(p, at_lookup, CB_PASS, $sformatf("lookup of 200, k %0d", k));
        step(RESULT_MAX + 1);
        check_entry(stream, 0, 200, good ? 16'h0003 : 16'h0002);
        lookup(1 - p, stream, 200, good ? CB_DROP : CB_PASS);
        finish_wait(1 - p, 1'b1);
        check_entry(stream, 0, 200, 16'h0003);
      end
    end_case();
  endtask

  task automatic case_both_ports_one_cycle();
    int at0;
    int at1;
    begin_case("both_ports_in_one_cycle_port_0_wins");
    fork
      offer(0, 1'b0, 40, 7, 1'b0, at0);
      offer(1, 1'b0, 40, 7, 1'b0, at1);
    join
    if (at0 != at1) error("lookups not taken in one cycle");
    check_result(0, at0, CB_PASS, "port 0 lookup of 7");
    check_result(1, at1, CB_HOLD, "port 4 lookup of 7");
    finish(0, 1'b1, at0);
    check_release(1, at0, 1'b0);
    finish_wait(1, 1'b1);

    // fresh stream, different numbers: port 4 sees the entry port 0 made
    fork
      offer(0, 1'b0, 41, 300, 1'b0, at0);
      offer(1, 1'b0, 41, 299, 1'b0, at1);
    join
    check_result(0, at0, CB_PASS, "port 0 lookup of 300");
    check_result(1, at1, CB_PASS, "port 4 lookup of 299");
    fork
      finish_wait(0, 1'b1);
      finish_wait(1, 1'b1);
    join
    check_entry(41, 0, 300, 16'h0003);
    fork
      offer(0, 1'b0, 41, 320, 1'b0, at0);
      offer(1, 1'b0, 41, 330, 1'b0, at1);
    join
    check_result(0, at0, CB_DROP, "port 0 lookup of 320");
    check_result(1, at1, CB_DROP, "port 4 lookup of 330");
    fork
      finish_wait(0, 1'b1);
      finish_wait(1, 1'b1);
    join
    check_entry(41, 0, 300, 16'h0003);
    end_case();
  endtask

  // Port 0 issues an end, a lookup and that copy's end back to back while port 4 waits
  // behind it, and the host and the sweep compete as well.
  task automatic case_latency_bounds();
    int at;
    int at1;
    int ends [2];
    logic [31:0] word;
    begin_case("lookup_to_result_latency_4_to_7");
    reg_write(A_INTERVAL, 32'd1);
    for (int round = 0; round < 40; round++) begin
      lookup(0, 50, 2 * round, CB_PASS);
      fork
        begin
          finish(0, 1'b1, ends[0]);
          offer(0, 1'b0, 51, 2 * round + 1, 1'b0, at);
          finish(0, 1'b1, ends[1]);
        end
        begin
          step(round % 3);
          offer(1, 1'b0, 52, round, 1'b0, at1);
        end
        if (round % 2 == 0) reg_read(A_ENTRY + 16'd100, word);
      join
      if (round == 0)
        $display("    port 0 takes an end, a lookup and an end at +0, +%0d and +%0d", at - ends[0], ends[1] - ends[0]);
      check_result(0, at, CB_PASS, "port 0 second lookup");
      check_result(1, at1, CB_PASS, "port 4 lookup behind port 0");
      finish_wait(1, 1'b1);
      step(round * 7 % 11);
    end
    $display("    longest lookup latency %0d cycles", latency_max);
    end_case();
  endtask

  // RESET SWEEP
  task automatic case_sweep();
    int passed_at;
    logic [31:0] entry;
    logic [15:0] hist;
    begin_case("history_reset_after_silence");
    reg_write(A_INTERVAL, 32'd1);
    lookup(0, 60, 1000, CB_PASS);
    passed_at = cycle;
    finish_wait(0, 1'b1);

    // age counts the sweeps, the fourth resets the stream
    for (int i = 1; i <= 3; i++) begin
      to_cycle(passed_at + i * CB_SWEEP_UNIT - 40);
      read_entry(60, entry, hist);
      if (entry[31] || (entry[17:16] != 2'(i - 1) && entry[17:16] != 2'(i)))
        error($sformatf("CB_ENTRY 0x%08x %0d intervals after the pass", entry, i));
    end
    to_cycle(passed_at + 4 * CB_SWEEP_UNIT + 100);
    read_entry(60, entry, hist);
    if (!entry[31]) error($sformatf("stream not reset 4 intervals after its pass (0x%08x)", entry));
    copy(1, 60, 30000, CB_PASS, 1'b1);
    check_entry(60, 0, 30000, 16'h0001);
    check_counters('{2, 0, 0, 0, 0, 0, 0, 1});

    // a pass clears the age
    reg_write(A_INTERVAL, 32'd0);
    reg_write(A_ENTRY + 16'(2 * 61), 32'h8000_0000);
    reg_write(A_INTERVAL, 32'd1);
    copy(0, 61, 5, CB_PASS, 1'b1);
    passed_at = cycle;
    to_cycle(passed_at + 2 * CB_SWEEP_UNIT + 100);
    copy(1, 61, 6, CB_PASS, 1'b1);
    passed_at = cycle;
    to_cycle(passed_at + 3 * CB_SWEEP_UNIT - 40);
    read_entry(61, entry, hist);
    if (entry[31]) error("stream reset less than 3 intervals after its last pass");
    end_case();
  endtask

  // The sweep visit that would reset a stream meets a passing lookup on it. A calibration run
  // finds the cycle of that visit, and every trial then repeats the same stimulus with the
  // lookup moved 12 cycles either side of it. A pass must never be undone by the visit.
  task automatic sweep_trial(int lookup_at, output int reset_seen, output int passed_at);
    logic [31:0] entry;
    logic [15:0] hist;
    int start;
    reset_dut();
    start = cycle;
    reg_write(A_INTERVAL, 32'd1);
    prime(0, 33, 1000);
    passed_at  = last_result_at - start;
    reset_seen = -1;
    if (lookup_at < 0) begin
      while (cycle < start + 5 * CB_SWEEP_UNIT) begin
        int asked = cycle;
        read_entry(33, entry, hist);
        if (entry[31]) begin
          reset_seen = asked - start;
          break;
        end
      end
      return;
    end
    to_cycle(start + lookup_at);
    copy(0, 33, 1001, CB_PASS, 1'b1);
    read_entry(33, entry, hist);
    if (entry[31] || entry[15:0] != 16'd1001)
      error($sformatf("lookup %0d cycles after the start: CB_ENTRY 0x%08x after a pass of 1001", lookup_at, entry));
    copy(1, 33, 1002, CB_PASS, 1'b1);
  endtask

  task automatic case_sweep_meets_lookup();
    int visit;
    int passed;
    int unused;
    begin_case("sweep_visit_meets_a_passing_lookup");
    sweep_trial(-1, visit, passed);
    if (visit < 3 * CB_SWEEP_UNIT) error($sformatf("calibration: stream reset %0d cycles after the start", visit));
    else
      for (int offset = -12; offset <= 12; offset++) sweep_trial(visit + offset, unused, unused);
    $display("    passed %0d and reset by %0d cycles after the start, lookups placed from %0d to %0d", passed, visit,
             visit - 12, visit + 12);
    end_case();
  endtask

  task automatic case_sweep_skips_handled();
    int end_at;
    logic [31:0] entry;
    logic [15:0] hist;
    begin_case("sweep_skips_a_stream_in_use_and_stops_at_0");
    reg_write(A_INTERVAL, 32'd1);
    lookup(0, 62, 77, CB_PASS);
    step(6 * CB_SWEEP_UNIT);
    read_entry(62, entry, hist);
    if (entry[31] || entry[17:16] != 2'd0) error($sformatf("stream in use swept: CB_ENTRY 0x%08x", entry));
    lookup(1, 62, 77, CB_HOLD);
    step(5 * CB_SWEEP_UNIT);
    read_entry(62, entry, hist);
    if (entry[31]) error($sformatf("held stream swept: CB_ENTRY 0x%08x", entry));
    finish(0, 1'b0, end_at);
    check_release(1, end_at, 1'b1);
    finish_wait(1, 1'b1);
    end_at = cycle;
    to_cycle(end_at + 3 * CB_SWEEP_UNIT - 40);
    read_entry(62, entry, hist);
    if (entry[31]) error("stream reset less than 3 intervals after its release");
    to_cycle(end_at + 4 * CB_SWEEP_UNIT + 100);
    read_entry(62, entry, hist);
    if (!entry[31]) error("stream not reset 4 intervals after its release");

    // interval 0 stops the sweep
    reg_write(A_INTERVAL, 32'd0);
    copy(0, 63, 9, CB_PASS, 1'b1);
    step(6 * CB_SWEEP_UNIT);
    check_entry(63, 0, 9, 16'h0001);
    check_counters('{2, 0, 0, 1, 1, 0, -1, 1});
    end_case();
  endtask

  // HOST ACCESS
  task automatic case_host_access();
    int at;
    int at1;
    logic [31:0] word;
    logic [31:0] rdata;
    begin_case("register_access_of_block_0x06");
    reg_write(A_INTERVAL, 32'd700);
    reg_read(A_INTERVAL, word);
    if (word[15:0] != 16'd700) error($sformatf("CB_RESET_INTERVAL reads %0d", word[15:0]));
    reg_write(A_INTERVAL, 32'd26);

    // CB_ENTRY_HIST is the history of the last CB_ENTRY read
    prime(0, 4, 800);
    copy(0, 4, 803, CB_PASS, 1'b1);
    prime(1, 5, 900);
    reg_read(A_ENTRY + 16'(2 * 4), word);
    reg_read(A_ENTRY + 16'(2 * 5) + 16'd1, rdata);
    if (rdata[15:0] != 16'h0009) error($sformatf("CB_ENTRY_HIST 0x%04x after a read of stream 4", rdata[15:0]));
    reg_read(A_ENTRY + 16'(2 * 5), word);
    reg_read(A_ENTRY + 16'(2 * 4) + 16'd1, rdata);
    if (rdata[15:0] != 16'h0001) error($sformatf("CB_ENTRY_HIST 0x%04x after a read of stream 5", rdata[15:0]));

    // only a write with bit 31 changes the entry
    reg_write(A_ENTRY + 16'(2 * 4), 32'h7FFF_FFFF);
    check_entry(4, 0, 803, 16'h0009);
    reg_write(A_ENTRY + 16'(2 * 4), 32'h8000_0000);
    check_entry(4, 1, 0, 0);
    copy(1, 4, 12000, CB_PASS, 1'b1);

    // a read in the cycle of a lookup is ordered after it
    fork
      offer(0, 1'b0, 5, 905, 1'b0, at);
      reg_read(A_ENTRY + 16'(2 * 5), word);
    join
    if (word[15:0] != 16'd905) error($sformatf("read beside a lookup of 905 gives recov %0d", word[15:0]));
    check_result(0, at, CB_PASS, "lookup of 905");
    finish_wait(0, 1'b1);
    fork
      offer(0, 1'b0, 5, 906, 1'b0, at);
      offer(1, 1'b0, 5, 907, 1'b0, at1);
      reg_read(A_ENTRY + 16'(2 * 5), word);
    join
    if (word[15:0] != 16'd907) error($sformatf("read beside lookups of 906 and 907 gives recov %0d", word[15:0]));
    check_result(0, at, CB_PASS, "lookup of 906");
    check_result(1, at1, CB_PASS, "lookup of 907");
    fork
      finish_wait(0, 1'b1);
      finish_wait(1, 1'b1);
    join

    // a reset write in the cycle of a lookup takes effect after it
    fork
      offer(0, 1'b0, 5, 906, 1'b0, at);
      reg_write(A_ENTRY + 16'(2 * 5), 32'h8000_0000);
    join
    check_result(0, at, CB_DROP, "lookup of 906 beside a reset write");
    finish_wait(0, 1'b1);
    copy(1, 5, 906, CB_PASS, 1'b1);
    check_entry(5, 0, 906, 16'h0001);
    end_case();
  endtask

  // Both ports busy with back-to-back operations while the host reads the counters.
  task automatic case_host_under_load();
    logic [31:0] word;
    begin_case("register_acknowledge_under_load");
    fork
      for (int round = 0; round < 60; round++) begin
        lookup(0, round % 8, round / 8 + 1, CB_PASS);
        finish_wait(0, 1'b1);
      end
      for (int round = 0; round < 60; round++) begin
        lookup(1, 8 + round % 8, round / 8 + 1, CB_PASS);
        finish_wait(1, 1'b1);
      end
      for (int i = 0; i < 150; i++) reg_read(A_COUNTERS + 16'(i % 8), word);
    join
    check_counters('{120, 0, 0, 0, 0, 0, 0, 0});
    end_case();
  endtask

  // CORE RESET
  task automatic case_core_reset();
    logic [31:0] word;
    begin_case("core_reset_in_traffic_and_first_cycle_after");
    reg_write(A_HISTORY, 32'd5);
    reg_write(A_INTERVAL, 32'd9);
    prime(0, 0, 400);
    prime(1, 1, 500);
    lookup(0, 0, 401, CB_PASS);
    lookup(1, 0, 401, CB_HOLD);

    // an end and a register read in flight
    rq_valid[0] = 1'b1;
    rq_end[0]   = 1'b1;
    rq_good[0]  = 1'b1;
    reg_req     = 1'b1;
    reg_we      = 1'b0;
    reg_addr    = A_COUNTERS;
    step(1);
    reg_req = 1'b0;
    step(1);
    rst = 1'b1;
    rq_valid = '0;
    reg_req = 1'b0;
    step(5);
    rst = 1'b0;
    for (int p = 0; p < 2; p++) begin
      results[p].delete();
      releases[p].delete();
    end
    acks     = 0;
    requests = 0;

    // first cycle after the reset
    fork
      lookup(0, 0, 30000, CB_PASS);
      lookup(1, 1, 31000, CB_PASS);
      reg_read(A_HISTORY, word);
    join
    if (word[4:0] != 5'd16) error($sformatf("CB_HISTORY reads %0d after the reset", word[4:0]));
    reg_read(A_INTERVAL, word);
    if (word[15:0] != 16'd26) error($sformatf("CB_RESET_INTERVAL reads %0d after the reset", word[15:0]));
    fork
      finish_wait(0, 1'b1);
      finish_wait(1, 1'b1);
    join
    check_entry(0, 0, 30000, 16'h0001);
    check_entry(1, 0, 31000, 16'h0001);
    check_entry(2, 1, 0, 0);
    end_case();
  endtask

  // TEST CASES OF THE UNIT NOTE
  task automatic note_case_1(bit lookup_after);
    int end_at;
    int unused;
    reg_write(A_HISTORY, 32'd4);
    prime(0, 0, 65535);
    lookup(0, 0, 0, CB_PASS);
    lookup(1, 0, 0, CB_HOLD);
    finish(0, 1'b0, end_at);
    if (lookup_after) begin
      fork
        check_release(1, end_at, 1'b1);
        begin
          finish(1, 1'b1, unused);
          lookup(1, 0, 1, CB_PASS);
        end
      join
      finish_wait(1, 1'b1);
    end else begin
      check_release(1, end_at, 1'b1);
      finish_wait(1, 1'b1);
      check_quiet("after port 4's end");
      check_entry(0, 0, 0, 16'h0003);
      check_counters('{2, 0, 0, 1, 1, 0, 0, 0});
    end
  endtask

  task automatic case_note_1();
    begin_case("note_case_1_number_committed_at_the_rtag");
    note_case_1(1'b0);
    end_case();
  endtask

  task automatic case_note_2();
    int end_at;
    begin_case("note_case_2_no_hold");
    reg_write(A_HISTORY, 32'd4);
    lookup(0, 0, 0, CB_PASS);
    lookup(1, 0, 0, CB_HOLD);
    finish(0, 1'b0, end_at);
    check_release(1, end_at, 1'b1);
    finish_wait(1, 1'b1);
    check_quiet("after port 4's end");
    check_entry(0, 0, 0, 16'h0001);
    check_counters('{1, 0, 0, 1, 1, 0, 0, 0});
    end_case();
  endtask

  task automatic case_note_3();
    begin_case("note_case_3_release_only_by_a_commit");
    note_case_1(1'b1);
    end_case();
  endtask

  // Port 4's lookup of 65535 taken at t and its good end at t + gap, then port 0's lookup.
  task automatic note_pipeline(int gap, int stream);
    int at;
    int end_at;
    offer(1, 1'b0, stream, 65535, 1'b0, at);
    to_cycle(at + gap);
    offer(1, 1'b1, stream, 65535, 1'b1, end_at);
    if (end_at != at + gap) error($sformatf("end taken %0d cycles after the lookup, planned %0d", end_at - at, gap));
    check_result(1, at, CB_PASS, "port 4 lookup of 65535");
    step(RESULT_MAX + 1);
    copy(0, stream, 65535, CB_DROP, 1'b1);
    check_entry(stream, 0, 65535, 16'h0001);
  endtask

  task automatic note_pair(int offset, int stream);
    int at0;
    lookup_pair(offset, stream, 65535, stream, 65535, CB_PASS, CB_HOLD);
    finish(0, 1'b1, at0);
    check_release(1, at0, 1'b0);
    finish_wait(1, 1'b1);
  endtask

  task automatic case_note_4();
    begin_case("note_case_4_no_bypass");
    reg_write(A_HISTORY, 32'd2);
    note_pipeline(2, 0);
    note_pair(0, 1);
    note_pair(1, 2);
    check_entry(0, 0, 65535, 16'h0001, 0, 16);
    end_case();
  endtask

  task automatic case_note_5();
    begin_case("note_case_5_no_bypass_from_old2");
    reg_write(A_HISTORY, 32'd2);
    note_pipeline(3, 0);
    note_pair(3, 1);
    check_entry(0, 0, 65535, 16'h0001, 0, 16);
    end_case();
  endtask

  // TWO PATHS AT RANDOM
  // Both ports carry the same frames of four streams with a random skew. A copy can be lost
  // before its R-tag or end bad. Every number with a good copy must be delivered exactly once,
  // and none twice.
  localparam int PATH_FRAMES  = 1600;
  localparam int PATH_SPACING = 24;
  localparam int PATH_SKEW    = 70;

  int delivered [4][PATH_FRAMES / 4];
  bit good_copy [4][PATH_FRAMES / 4];
  int path_lookups;
  int path_held;
  int path_released;

  task automatic run_path(int p, int start, int base);
    int at;
    int length;
    int code;
    bit good;
    bit forward;
    bit ended;
    bit released;
    event_t found;
    for (int k = 0; k < PATH_FRAMES; k++) begin
      int stream = k % 4;
      int index  = k / 4;
      int number = (base + index) % 65536;
      int target = start + k * PATH_SPACING + int'($urandom_range(0, PATH_SKEW));
      if (cycle < target) to_cycle(target);
      if ($urandom_range(0, 99) < 8) continue;
      good = $urandom_range(0, 99) >= 20;
      if (good) good_copy[stream][index] = 1'b1;
      offer(p, 1'b0, stream, number, 1'b0, at);
      path_lookups++;
      while (results[p].size() == 0 && cycle <= at + 40) @(negedge clk);
      if (results[p].size() == 0) begin
        error($sformatf("%s: no result for stream %0d number %0d", port_name(p), stream, number));
        return;
      end
      found = results[p].pop_front();
      code  = found.value;
      if (found.at - at > latency_max) latency_max = found.at - at;
      if (found.at - at < RESULT_MIN || found.at - at > RESULT_MAX)
        error($sformatf("%s: result %0d cycles after the take", port_name(p), found.at - at));
      length = $urandom_range(2, 40);
      if (code == CB_HOLD) begin
        path_held++;
        ended    = 1'b0;
        released = 1'b0;
        forward  = 1'b0;
        for (int t = 0; !(ended && released); t++) begin
          if (!released && releases[p].size() > 0) begin
            forward  = releases[p].pop_front().value != 0;
            released = 1'b1;
            path_released++;
          end
          if (!ended && t >= length) begin
            finish(p, good, at);
            ended = 1'b1;
          end else
            @(negedge clk);
          if (t > 5000) begin
            error($sformatf("%s: held copy of stream %0d number %0d never released", port_name(p), stream, number));
            return;
          end
        end
        if (forward && good) delivered[stream][index]++;
      end else begin
        step(length);
        finish(p, good, at);
        if (code == CB_PASS && good) delivered[stream][index]++;
      end
    end
  endtask

  task automatic case_random_paths();
    int now [8];
    int lost;
    int twice;
    int start;
    logic [31:0] word;
    bit running;
    begin_case("two_paths_at_random_deliver_each_number_once");
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < PATH_FRAMES / 4; i++) begin
        delivered[s][i] = 0;
        good_copy[s][i] = 1'b0;
      end
    path_lookups  = 0;
    path_held     = 0;
    path_released = 0;
    running       = 1'b1;
    start         = cycle + 4;
    fork
      run_path(0, start, 65400);
      run_path(1, start, 65400);
      while (running) begin
        reg_read(A_ENTRY + 16'(2 * $urandom_range(0, 3)), word);
        step($urandom_range(0, 30));
      end
      begin
        to_cycle(start + PATH_FRAMES * PATH_SPACING + PATH_SKEW + 400);
        running = 1'b0;
      end
    join
    step(RESULT_MAX + 2);
    lost  = 0;
    twice = 0;
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < PATH_FRAMES / 4; i++) begin
        if (delivered[s][i] > 1) begin
          twice++;
          if (twice <= 5) error($sformatf("stream %0d number %0d delivered %0d times", s, (65400 + i) % 65536, delivered[s][i]));
        end
        if (good_copy[s][i] && delivered[s][i] == 0) begin
          lost++;
          if (lost <= 5) error($sformatf("stream %0d number %0d has a good copy and was not delivered", s, (65400 + i) % 65536));
        end
      end
    read_counters(now);
    if (now[C_PASSED] + now[C_DUPLICATE] + now[C_ROGUE] + now[C_HELD] - counter_base[C_PASSED] - counter_base[C_DUPLICATE]
        - counter_base[C_ROGUE] - counter_base[C_HELD] != path_lookups)
      error($sformatf("passed, duplicate, rogue and held counters do not add up to the %0d lookups", path_lookups));
    if (now[C_HELD] - counter_base[C_HELD] != path_held)
      error($sformatf("held counter moved by %0d for %0d held copies", now[C_HELD] - counter_base[C_HELD], path_held));
    if (now[C_HELD_FWD] + now[C_HELD_DISC] - counter_base[C_HELD_FWD] - counter_base[C_HELD_DISC] != path_released)
      error("held forwarded and held discarded counters do not add up to the releases");
    if (now[C_ROGUE] != counter_base[C_ROGUE]) error($sformatf("%0d rogues inside the history", now[C_ROGUE] - counter_base[C_ROGUE]));
    $display("    %0d lookups, %0d held, longest result %0d cycles, %0d numbers lost, %0d delivered twice",
             path_lookups, path_held, latency_max, lost, twice);
    end_case();
  endtask

  // PROTOCOL CHECKS OF THE UNIT
  // Messages that the copy state does not expect. The unit's own checks must fire, and the
  // runner fails the case if they do not.
  task automatic case_unexpected_end();
    int at;
    begin_case("end_while_idle_fires_the_unit_check");
    $display("EXPECT %s", case_name);
    copy_stream[0] = 6;
    copy_seq[0]    = 6;
    finish(0, 1'b1, at);
    step(RESULT_MAX + 1);
    end_case();
  endtask

  task automatic case_unexpected_lookup();
    int at;
    begin_case("lookup_while_passing_fires_the_unit_check");
    $display("EXPECT %s", case_name);
    lookup(0, 6, 10, CB_PASS);
    offer(0, 1'b0, 6, 11, 1'b0, at);
    step(RESULT_MAX + 1);
    results[0].delete();
    end_case();
  endtask

  // MAIN
  initial begin
    string names [34] = '{
      "take_any_after_reset", "ahead_within_history", "behind_within_history_bit_clear_and_set",
      "rogues_ahead_and_behind", "sequence_number_wrap", "history_length_register",
      "provisional_commit_and_withdraw", "damaged_first_copy_held_copy_forwarded", "held_rx_other_committed",
      "held_good_other_committed", "held_good_other_withdrawn", "held_bad_other_committed",
      "held_bad_other_withdrawn", "held_copy_release_follows_the_other_end", "lookup_behind_a_held_copy",
      "bypass_port_0_then_port_4", "bypass_lookup_then_end", "both_ports_in_one_cycle_port_0_wins",
      "lookup_to_result_latency_4_to_7", "history_reset_after_silence",
      "sweep_skips_a_stream_in_use_and_stops_at_0", "register_access_of_block_0x06",
      "register_acknowledge_under_load", "core_reset_in_traffic_and_first_cycle_after",
      "note_case_1_number_committed_at_the_rtag", "note_case_2_no_hold",
      "note_case_3_release_only_by_a_commit", "note_case_4_no_bypass", "note_case_5_no_bypass_from_old2",
      "two_paths_at_random_deliver_each_number_once", "end_while_idle_fires_the_unit_check",
      "lookup_while_passing_fires_the_unit_check", "bypass_ignores_other_streams",
      "sweep_visit_meets_a_passing_lookup"};
    int planned;
    if (!$value$plusargs("case=%s", only)) only = "";
    planned = 0;
    foreach (names[i]) if (wanted(names[i])) planned++;
    $display("PLAN %0d", planned);
    total_pass = 0;
    total_fail = 0;
    case_name = "reset";

    if (wanted(names[0]))  case_take_any_after_reset();
    if (wanted(names[1]))  case_ahead_in_history();
    if (wanted(names[2]))  case_behind_in_history();
    if (wanted(names[3]))  case_rogues();
    if (wanted(names[4]))  case_wrap();
    if (wanted(names[5]))  case_history_register();
    if (wanted(names[6]))  case_commit_and_withdraw();
    if (wanted(names[7]))  case_damaged_first_copy();
    if (wanted(names[8]))  case_held(names[8], -1, 1'b1, 1'b0, 16'h0003, CB_DROP, '{2, 1, 0, 1, 0, 1, 0, 0});
    if (wanted(names[9]))  case_held(names[9], 1, 1'b1, 1'b0, 16'h0003, CB_DROP, '{2, 1, 0, 1, 0, 1, 0, 0});
    if (wanted(names[10])) case_held(names[10], 1, 1'b0, 1'b1, 16'h0003, CB_DROP, '{2, 1, 0, 1, 1, 0, -1, 0});
    if (wanted(names[11])) case_held(names[11], 0, 1'b1, 1'b0, 16'h0003, CB_DROP, '{2, 1, 0, 1, 0, 1, 0, 0});
    if (wanted(names[12])) case_held(names[12], 0, 1'b0, 1'b0, 16'h0002, CB_PASS, '{3, 0, 0, 1, 0, 1, -1, 0});
    if (wanted(names[13])) case_held_release_tick();
    if (wanted(names[14])) case_lookup_behind_held();
    if (wanted(names[15])) case_bypass_cross_port();
    if (wanted(names[16])) case_bypass_same_port();
    if (wanted(names[17])) case_both_ports_one_cycle();
    if (wanted(names[18])) case_latency_bounds();
    if (wanted(names[19])) case_sweep();
    if (wanted(names[20])) case_sweep_skips_handled();
    if (wanted(names[21])) case_host_access();
    if (wanted(names[22])) case_host_under_load();
    if (wanted(names[23])) case_core_reset();
    if (wanted(names[24])) case_note_1();
    if (wanted(names[25])) case_note_2();
    if (wanted(names[26])) case_note_3();
    if (wanted(names[27])) case_note_4();
    if (wanted(names[28])) case_note_5();
    if (wanted(names[29])) case_random_paths();
    if (wanted(names[30])) case_unexpected_end();
    if (wanted(names[31])) case_unexpected_lookup();
    if (wanted(names[32])) case_bypass_other_stream();
    if (wanted(names[33])) case_sweep_meets_lookup();
    $display("DONE");
    $finish;
  end

  initial begin
    #(PERIOD * 2_000_000);
    $display("FAIL time-out of the testbench");
    $finish;
  end

endmodule
