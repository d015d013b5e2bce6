// Look-ahead of classes that stay open through whole cycles of short entries.
`timescale 1ns/1ps
module tb_engine_runs;
  import tsn_pkg::*;

  localparam logic [15:0] R_TIME_CAPTURE = 16'h00;
  localparam logic [15:0] R_TIME_NS_LO   = 16'h01;
  localparam logic [15:0] R_TIME_NS_HI   = 16'h02;
  localparam logic [15:0] R_TIME_TICKS   = 16'h04;
  localparam logic [15:0] R_SCHED_CTRL   = 16'h10;
  localparam logic [15:0] R_BASE_LO      = 16'h11;
  localparam logic [15:0] R_BASE_HI      = 16'h12;
  localparam logic [15:0] R_CYCLE_TIME   = 16'h13;
  localparam logic [15:0] R_SWAP_LO      = 16'h15;
  localparam logic [15:0] R_SWAP_HI      = 16'h16;
  localparam logic [15:0] R_SWAP_CTRL    = 16'h17;

  localparam longint CYCLE_NS     = 16_000;
  localparam int     ENTRIES      = 8;
  localparam longint ENTRY_NS     = CYCLE_NS / ENTRIES;
  localparam longint MAX_FRAME    = 1_594;      // ticks of a 1,518-byte frame with the margins
  localparam longint NEEDED_ROOM  = MAX_FRAME + G2W_TICKS + CORE_ERR_TICKS + 40;
  localparam longint HORIZON      = 4_000;      // claims are checked this far ahead
  localparam int     CT_DELAY     = 125;

  // CLOCKS AND RESETS
  logic clk_tx = 1'b0, clk_core = 1'b0;
  logic arst = 1'b1, rst_tx = 1'b1, rst_core = 1'b1;

  always #4.0 clk_tx = ~clk_tx;
  always #6.4 clk_core = ~clk_core;

  // UNIT
  ticks_t            ticks_tx, core_now;
  logic [7:0][3:0]   gate_tx, gate_open;
  ticks_t [7:0][3:0] gate_close;
  logic              core_bank, core_swap_pending;
  logic              time_reg_req = 1'b0, time_reg_we = 1'b0, time_reg_ack;
  logic [15:0]       time_reg_addr = '0;
  logic [31:0]       time_reg_wdata = '0, time_reg_rdata;
  logic              cyc_reg_req = 1'b0, cyc_reg_we = 1'b0, cyc_reg_ack;
  logic [15:0]       cyc_reg_addr = '0;
  logic [31:0]       cyc_reg_wdata = '0, cyc_reg_rdata;
  logic [7:0]        ts_valid;
  ts_rec_t [7:0]     ts_rec;
  logic              holdover, irq_pps_in, irq_swap_done, err_swap_refused, err_shadow_write, pps_out;

  time_unit dut (
    .clk_tx, .rst_tx, .arst, .clk_core, .rst_core,
    .sfd_toggle(8'h00), .sfd_tag('0), .ts_valid, .ts_rec, .ts_pop(8'h00),
    .ticks_tx, .gate_tx, .core_now, .core_bank, .core_swap_pending, .gate_open, .gate_close,
    .holdover, .irq_pps_in, .irq_swap_done, .err_swap_refused, .err_shadow_write, .pps_out,
    .pps_in(1'b0), .ct_delay(16'(CT_DELAY)),
    .time_reg_req, .time_reg_we, .time_reg_addr, .time_reg_wdata, .time_reg_ack, .time_reg_rdata,
    .cyc_reg_req, .cyc_reg_we, .cyc_reg_addr, .cyc_reg_wdata, .cyc_reg_ack, .cyc_reg_rdata
  );

  // RESULTS
  int errors, case_errors, claim_errors;

  function automatic void error(string text);
    errors++;
    case_errors++;
    if (case_errors <= 10) $display("ERROR %s", text);
  endfunction

  // REGISTER ACCESS
  task automatic access(bit to_table, bit we, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge clk_core);
    #0.1;
    if (to_table) {cyc_reg_req, cyc_reg_we, cyc_reg_addr, cyc_reg_wdata} = {1'b1, we, addr, wdata};
    else {time_reg_req, time_reg_we, time_reg_addr, time_reg_wdata} = {1'b1, we, addr, wdata};
    @(posedge clk_core);
    #0.1;
    cyc_reg_req = 1'b0;
    time_reg_req = 1'b0;
    for (int n = 0; n < 200; n++) begin
      if ((to_table ? cyc_reg_ack : time_reg_ack) === 1'b1) begin
        rdata = to_table ? cyc_reg_rdata : time_reg_rdata;
        return;
      end
      @(posedge clk_core);
      #0.1;
    end
    error($sformatf("no acknowledge for address 0x%04h", addr));
    rdata = '0;
  endtask

  task automatic time_write(logic [15:0] addr, logic [31:0] value);
    logic [31:0] unused;
    access(1'b0, 1'b1, addr, value, unused);
  endtask

  task automatic time_read(logic [15:0] addr, output logic [31:0] value);
    access(1'b0, 1'b0, addr, '0, value);
  endtask

  // one entry of the shadow bank, classes 3 to 0 in gates
  task automatic entry_write(int port, int entry, longint interval, logic [3:0] gates);
    logic [31:0] unused;
    access(1'b1, 1'b1, 16'((port << 12) | (entry * 2)), 32'(interval), unused);
    access(1'b1, 1'b1, 16'((port << 12) | (entry * 2 + 1)), {28'd0, gates}, unused);
  endtask

  // SCHEDULE MODEL
  // Version 0 has eight 2 us entries. Port 0 keeps class 0 open in every entry
  // and alternates classes 1 and 3. Port 1 is the same except that class 0
  // closes in entry 5. In version 1 port 0 closes class 0 in entry 3, and in
  // version 2 in entry 6. Versions 3 and 4 are short cycles of three entries
  // whose neighbours differ in class 3, with class 0 open all cycle on port 0
  // and closed in one entry on port 1. Version 5 closes class 0 on port 0 in
  // entry 1 of the 1 us cycle.
  localparam int VERSIONS = 6;

  longint version_cycle [VERSIONS];
  int     version_count [VERSIONS];
  longint version_interval [VERSIONS][2][ENTRIES];
  logic [3:0] version_gates [VERSIONS][2][ENTRIES];

  function automatic void define_versions();
    for (int v = 0; v < 3; v++) begin
      version_cycle[v] = CYCLE_NS;
      version_count[v] = ENTRIES;
      for (int p = 0; p < 2; p++)
        for (int e = 0; e < ENTRIES; e++) begin
          logic [3:0] gates;
          gates = (e % 2 == 0) ? 4'b0011 : 4'b1001;
          if (p == 1 && e == 5) gates[0] = 1'b0;
          if (v == 1 && p == 0 && e == 3) gates[0] = 1'b0;
          if (v == 2 && p == 0 && e == 6) gates[0] = 1'b0;
          version_interval[v][p][e] = ENTRY_NS;
          version_gates[v][p][e] = gates;
        end
    end
    version_cycle[3] = 5_000;
    version_cycle[4] = 1_000;
    version_cycle[5] = 1_000;
    for (int v = 3; v < VERSIONS; v++) begin
      version_count[v] = 3;
      for (int p = 0; p < 2; p++) begin
        version_gates[v][p] = '{4'hF, 4'h7, 4'hF, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0};
        if (v == 3) version_interval[v][p] = '{1000, 2000, 2000, 0, 0, 0, 0, 0};
        else        version_interval[v][p] = '{300, 300, 400, 0, 0, 0, 0, 0};
      end
      version_gates[v][1][1] = 4'h6;
    end
    version_gates[5][0][1] = 4'h6;
  endfunction

  longint anchor_tick, anchor_ns, base_ns;
  bit     time_known;
  int     version_before, version_after;    // in force before and after the swap
  bit     swap_expected;
  longint swap_tick;                         // official cycle start of the swap, -1 before

  function automatic logic truth(longint t, int port, int c);
    longint ns, phase, finish;
    int     v;
    ns = anchor_ns + 8 * (t - anchor_tick);
    if (ns < base_ns) return 1'b1;
    // the engines change bank CT_DELAY ticks after the cycle start
    v = (swap_tick >= 0 && t >= swap_tick + CT_DELAY) ? version_after : version_before;
    phase = (ns - base_ns) % version_cycle[v];
    finish = 0;
    for (int e = 0; e < version_count[v]; e++) begin
      finish += version_interval[v][port][e];
      if (phase < finish || e == version_count[v] - 1) return version_gates[v][port][e][c];
    end
    return 1'b0;
  endfunction

  task automatic write_version(int v);
    for (int p = 0; p < 2; p++)
      for (int e = 0; e < ENTRIES; e++)
        entry_write(p, e, (e < version_count[v]) ? version_interval[v][p][e] : 0, version_gates[v][p][e]);
    time_write(R_CYCLE_TIME, 32'(version_cycle[v]));
  endtask

  // CLAIMS
  // Every reported close is a claim that the class stays open up to that tick,
  // because the fabric commits frames against it. A claim is kept until its
  // tick and checked against the schedule in every tick.
  longint claim_until [2][4];
  bit     claims_on;
  longint room_min [2][4], room_max [2][4];
  longint samples;

  always @(posedge clk_core) begin
    #0.2;
    if (claims_on && time_known) begin
      samples++;
      for (int p = 0; p < 2; p++)
        for (int c = 0; c < 4; c++)
          if (gate_open[p][c] === 1'b1) begin
            longint room, close;
            room = longint'(signed'(gate_close[p][c] - ticks_tx));
            close = longint'(ticks_tx) + room;
            if (room > HORIZON) close = longint'(ticks_tx) + HORIZON;
            if (close > claim_until[p][c]) claim_until[p][c] = close;
            if (room < room_min[p][c]) room_min[p][c] = room;
            if (room > room_max[p][c]) room_max[p][c] = room;
          end else begin
            room_min[p][c] = -1;
          end
    end
  end

  always @(posedge clk_tx) begin
    #0.2;
    if (claims_on && time_known)
      for (int p = 0; p < 2; p++)
        for (int c = 0; c < 4; c++)
          if (longint'(ticks_tx) + 1 < claim_until[p][c] && !truth(longint'(ticks_tx), p, c)) begin
            claim_errors++;
            error($sformatf("port %0d class %0d claimed open until tick %0d, closed at %0d",
                            p, c, claim_until[p][c], ticks_tx));
          end
  end

  always @(posedge clk_core)
    if (irq_swap_done === 1'b1 && swap_expected) begin
      // the pulse comes with the official cycle start, give or take the crossing
      longint ns, phase;
      ns = anchor_ns + 8 * (longint'(ticks_tx) - anchor_tick);
      phase = (ns - base_ns) % version_cycle[version_before];
      swap_tick = longint'(ticks_tx) - phase / 8;
      swap_expected = 1'b0;
    end

  task automatic reset_rooms();
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 4; c++) begin
        room_min[p][c] = 1 << 40;
        room_max[p][c] = -1;
      end
    samples = 0;
  endtask

  task automatic wait_ticks(int n);
    repeat (n) @(posedge clk_tx);
  endtask

  task automatic begin_case(string name);
    case_errors = 0;
    $display("CASE %s", name);
  endtask

  task automatic end_case(string name);
    if (case_errors == 0) $display("PASS %s", name);
    else $display("FAIL %s (%0d errors)", name, case_errors);
  endtask

  function automatic longint now_ns();
    return anchor_ns + 8 * (longint'(ticks_tx) - anchor_tick);
  endfunction

  task automatic forget_claims();
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 4; c++) claim_until[p][c] = -1;
  endtask

  // Restarts the schedule on version v, written into the shadow bank while the
  // schedule is off, with its first cycle 100 us ahead.
  task automatic restart(int v);
    claims_on = 1'b0;
    time_write(R_SCHED_CTRL, 32'd0);
    write_version(v);
    base_ns = now_ns() + 100_000;
    time_write(R_BASE_LO, base_ns[31:0]);
    time_write(R_BASE_HI, base_ns[63:32]);
    version_before = v;
    swap_tick = -1;
    forget_claims();
    time_write(R_SCHED_CTRL, 32'd1);
    wait_ticks(200);
    claims_on = 1'b1;
    wait_ticks(int'((base_ns - now_ns()) / 8) + int'(3 * version_cycle[v] / 8));
  endtask

  // Writes version v into the shadow bank and requests the swap ahead_ns from now.
  task automatic request_swap(int v, longint ahead_ns, output longint swap_ns);
    write_version(v);
    version_after = v;
    swap_expected = 1'b1;
    swap_ns = now_ns() + ahead_ns;
    time_write(R_SWAP_LO, swap_ns[31:0]);
    time_write(R_SWAP_HI, swap_ns[63:32]);
    time_write(R_SWAP_CTRL, 32'd1);
  endtask

  // A class open all cycle must leave room for a maximum frame in every sample,
  // and a class closed in one entry no more than the rest of its cycle.
  task automatic check_short_cycle(int v, string name);
    begin_case(name);
    restart(v);
    reset_rooms();
    wait_ticks(int'(60_000 / 8));
    if (room_min[0][0] < NEEDED_ROOM)
      error($sformatf("port 0 class 0 reported as little as %0d ticks of room in a %0d ns cycle, a maximum frame needs %0d",
                      room_min[0][0], version_cycle[v], NEEDED_ROOM));
    if (room_max[1][0] > version_cycle[v] / 8 + 40)
      error($sformatf("port 1 class 0 reported up to %0d ticks of room in a %0d ns cycle that closes it",
                      room_max[1][0], version_cycle[v]));
    $display("    port 0 class 0 room %0d to %0d ticks, port 1 class 0 up to %0d, %0d samples",
             room_min[0][0], room_max[0][0], room_max[1][0], samples);
    end_case(name);
  endtask

  // TEST
  initial begin
    logic [31:0] lo, hi, ticks;
    longint      swap_ns;
    errors = 0;
    claim_errors = 0;
    swap_expected = 1'b0;
    swap_tick = -1;
    time_known = 1'b0;
    claims_on = 1'b0;
    define_versions();
    version_before = 0;
    version_after = 0;
    forget_claims();
    $display("PLAN 7");

    #100 arst = 1'b0;
    #100 rst_tx = 1'b0;
    rst_core = 1'b0;
    wait_ticks(40);

    // tables and cycle time of the first bank
    write_version(0);

    // the official time against the tick count
    time_write(R_TIME_CAPTURE, 32'd1);
    time_read(R_TIME_NS_LO, lo);
    time_read(R_TIME_NS_HI, hi);
    time_read(R_TIME_TICKS, ticks);
    anchor_ns = longint'({hi, lo});
    anchor_tick = longint'(ticks);
    time_known = 1'b1;
    base_ns = now_ns() + 100_000;
    time_write(R_BASE_LO, base_ns[31:0]);
    time_write(R_BASE_HI, base_ns[63:32]);
    time_write(R_SCHED_CTRL, 32'd1);

    // Case 1: the run of class 0 is reported to a cycle end, the others to the window.
    begin_case("class open all cycle through alternating entries admits a maximum frame");
    wait_ticks(int'((base_ns - now_ns()) / 8) + int'(3 * CYCLE_NS / 8));
    reset_rooms();
    claims_on = 1'b1;
    wait_ticks(int'(6 * CYCLE_NS / 8));
    if (room_min[0][0] < NEEDED_ROOM)
      error($sformatf("port 0 class 0 reported as little as %0d ticks of room, a maximum frame needs %0d",
                      room_min[0][0], NEEDED_ROOM));
    if (room_max[0][1] > ENTRY_NS / 8 + 40)
      error($sformatf("port 0 class 1 reported up to %0d ticks of room in entries of %0d ticks",
                      room_max[0][1], ENTRY_NS / 8));
    if (room_max[1][0] > 4 * ENTRY_NS / 8 + 40)
      error($sformatf("port 1 class 0 reported up to %0d ticks of room, beyond its four-entry window",
                      room_max[1][0]));
    $display("    port 0 class 0 room %0d to %0d ticks, port 1 class 0 up to %0d, %0d samples",
             room_min[0][0], room_max[0][0], room_max[1][0], samples);
    end_case("class open all cycle through alternating entries admits a maximum frame");

    // Case 2: a swap to a bank that closes class 0 once ends the whole-cycle report.
    begin_case("swap to a table that closes the class keeps every claim");
    request_swap(1, 40_000, swap_ns);
    wait_ticks(int'(8 * CYCLE_NS / 8));
    if (swap_tick < 0) error("no swap within eight cycles");
    reset_rooms();
    wait_ticks(int'(4 * CYCLE_NS / 8));
    if (room_max[0][0] > 4 * ENTRY_NS / 8 + 40)
      error($sformatf("port 0 class 0 reported up to %0d ticks of room after the swap closed it in entry 3",
                      room_max[0][0]));
    end_case("swap to a table that closes the class keeps every claim");

    // Case 3: the bank of a whole-list result leaves force, is rewritten as the
    // shadow bank and comes back before a list of the other bank was read whole.
    begin_case("a bank rewritten out of force is read whole again before its runs are reported");
    claims_on = 1'b0;
    swap_ns = now_ns() + 40_000;
    time_write(R_SWAP_LO, swap_ns[31:0]);
    time_write(R_SWAP_HI, swap_ns[63:32]);
    time_write(R_SWAP_CTRL, 32'd1);
    wait_ticks(int'(8 * CYCLE_NS / 8));
    time_write(R_SCHED_CTRL, 32'd0);
    time_write(R_BASE_LO, 32'(now_ns() + 100_000));
    time_write(R_BASE_HI, 32'((now_ns() + 100_000) >> 32));
    time_write(R_SCHED_CTRL, 32'd1);
    wait_ticks(100);
    for (int e = 0; e < ENTRIES; e++) entry_write(0, e, ENTRY_NS, version_gates[2][0][e]);
    time_write(R_SCHED_CTRL, 32'd0);
    base_ns = now_ns() + 100_000;
    time_write(R_BASE_LO, base_ns[31:0]);
    time_write(R_BASE_HI, base_ns[63:32]);
    version_before = 2;
    swap_tick = -1;
    forget_claims();
    time_write(R_SCHED_CTRL, 32'd1);
    wait_ticks(200);
    claims_on = 1'b1;
    wait_ticks(int'((base_ns - now_ns()) / 8) + int'(4 * CYCLE_NS / 8));
    end_case("a bank rewritten out of force is read whole again before its runs are reported");

    // Cases 4 and 5: cycles too short for a maximum frame in two of them.
    check_short_cycle(3, "class open all of a 5 us cycle admits a maximum frame");
    check_short_cycle(4, "class open all of a 1 us cycle admits a maximum frame");

    // Case 6: a swap requested 150 us ahead to a table that closes the class.
    // The room stays whole until 32 us and a cycle before the swap, and no
    // claim reaches past the close of the new table.
    begin_case("class open all of a 1 us cycle keeps its room until a swap that closes it comes near");
    request_swap(5, 150_000, swap_ns);
    wait_ticks(250);
    reset_rooms();
    while (now_ns() < swap_ns - 34_000) wait_ticks(1);
    if (room_min[0][0] < NEEDED_ROOM)
      error($sformatf("port 0 class 0 reported as little as %0d ticks of room with the swap still far, a maximum frame needs %0d",
                      room_min[0][0], NEEDED_ROOM));
    $display("    port 0 class 0 room %0d to %0d ticks until 34 us before the swap, %0d samples",
             room_min[0][0], room_max[0][0], samples);
    while (now_ns() < swap_ns + 8_000) wait_ticks(1);
    if (swap_tick < 0) error("no swap 8 us after its time");
    reset_rooms();
    wait_ticks(int'(10_000 / 8));
    // entries 2 and 0 make the longest run left, 700 ns
    if (room_max[0][0] > 700 / 8 + 40)
      error($sformatf("port 0 class 0 reported up to %0d ticks of room after the swap closed it in entry 1",
                      room_max[0][0]));
    end_case("class open all of a 1 us cycle keeps its room until a swap that closes it comes near");

    // Case 7: every claim of the run held.
    begin_case("no claim outlived its gate");
    claims_on = 1'b0;
    case_errors = claim_errors;
    end_case("no claim outlived its gate");

    $display("DONE");
    $finish;
  end

endmodule
