// Unit testbench of register_tree against a cycle-exact scoreboard of every slave port and the master.
`timescale 1ns / 1ps
module tb_register_tree;
  import tsn_pkg::*;

  localparam realtime PERIOD  = 12.8;
  localparam int      NSLAVES = NPORTS * 5 + 4;
  localparam int      FABRIC  = NPORTS * 5;
  localparam int      CYCLE   = NPORTS * 5 + 1;
  localparam int      TIME    = NPORTS * 5 + 2;
  localparam int      HOSTQ   = NPORTS * 5 + 3;
  localparam int      MISS    = -1;
  localparam int      SILENT  = -1;          // latency of a slave that never answers
  localparam int      GIVE_UP = 64;          // cycles the master waits for m_ack
  localparam int      LEAD_MAX = 4;          // most cycles between setting m_addr and m_req

  // CLOCK AND DUT
  logic clk = 1'b0;

  initial begin
    #1.1;
    forever #(PERIOD / 2) clk = !clk;
  end

  logic                         rst_core = 1'b1;
  logic                         m_req = 1'b0;
  logic                         m_we = 1'b0;
  logic [23:0]                  m_addr = '0;
  logic [31:0]                  m_wdata = '0;
  logic                         m_ack;
  logic [31:0]                  m_rdata;
  logic [NPORTS-1:0][4:0]       port_req;
  logic [NPORTS-1:0]            port_we;
  logic [NPORTS-1:0][15:0]      port_addr;
  logic [NPORTS-1:0][15:0]      stream_addr;
  logic [NPORTS-1:0][31:0]      port_wdata;
  logic [NPORTS-1:0][4:0]       port_ack;
  logic [NPORTS-1:0][4:0][31:0] port_rdata;
  logic                         fabric_req;
  logic                         fabric_we;
  logic [15:0]                  fabric_addr;
  logic [31:0]                  fabric_wdata;
  logic                         fabric_ack;
  logic [31:0]                  fabric_rdata;
  logic                         cycle_req;
  logic                         time_req;
  logic                         time_group_we;
  logic [15:0]                  time_group_addr;
  logic [31:0]                  time_group_wdata;
  logic                         cycle_ack;
  logic                         time_ack;
  logic [31:0]                  cycle_rdata;
  logic [31:0]                  time_rdata;
  logic                         hostq_req;
  logic                         hostq_we;
  logic [15:0]                  hostq_addr;
  logic [31:0]                  hostq_wdata;
  logic                         hostq_ack;
  logic [31:0]                  hostq_rdata;

  register_tree dut (
    .clk_core(clk), .rst_core,
    .m_req, .m_we, .m_addr, .m_wdata, .m_ack, .m_rdata,
    .port_req, .port_we, .port_addr, .stream_addr, .port_wdata, .port_ack, .port_rdata,
    .fabric_req, .fabric_we, .fabric_addr, .fabric_wdata, .fabric_ack, .fabric_rdata,
    .cycle_req, .time_req, .time_group_we, .time_group_addr, .time_group_wdata,
    .cycle_ack, .time_ack, .cycle_rdata, .time_rdata,
    .hostq_req, .hostq_we, .hostq_addr, .hostq_wdata, .hostq_ack, .hostq_rdata
  );

  // SLAVE PORTS
  logic        slave_ack   [NSLAVES];
  logic [31:0] slave_rdata [NSLAVES];

  always_comb begin
    for (int p = 0; p < NPORTS; p++)
      for (int u = 0; u < 5; u++) begin
        port_ack[p][u]   = slave_ack[p * 5 + u];
        port_rdata[p][u] = slave_rdata[p * 5 + u];
      end
    fabric_ack   = slave_ack[FABRIC];
    fabric_rdata = slave_rdata[FABRIC];
    cycle_ack    = slave_ack[CYCLE];
    cycle_rdata  = slave_rdata[CYCLE];
    time_ack     = slave_ack[TIME];
    time_rdata   = slave_rdata[TIME];
    hostq_ack    = slave_ack[HOSTQ];
    hostq_rdata  = slave_rdata[HOSTQ];
  end

  typedef struct packed {
    logic        req;
    logic        we;
    logic [15:0] addr;
    logic [31:0] wdata;
  } seen_t;

  function automatic seen_t seen_at(int s);
    seen_t v;
    if (s < FABRIC) begin
      v.req   = port_req[s / 5][s % 5];
      v.we    = port_we[s / 5];
      v.addr  = (s % 5 == 4) ? stream_addr[s / 5] : port_addr[s / 5];
      v.wdata = port_wdata[s / 5];
    end else if (s == FABRIC) begin
      v = {fabric_req, fabric_we, fabric_addr, fabric_wdata};
    end else if (s == HOSTQ) begin
      v = {hostq_req, hostq_we, hostq_addr, hostq_wdata};
    end else begin
      v = {s == CYCLE ? cycle_req : time_req, time_group_we, time_group_addr, time_group_wdata};
    end
    return v;
  endfunction

  function automatic string slave_name(int s);
    if (s == MISS)   return "miss";
    if (s == FABRIC) return "fabric";
    if (s == CYCLE)  return "cycle tables";
    if (s == TIME)   return "time registers";
    if (s == HOSTQ)  return "host frames";
    if (s % 5 == 4)  return $sformatf("port %0d stream table", s / 5);
    return $sformatf("port %0d unit %0d", s / 5, s % 5);
  endfunction

  // Address on the master side of a slave's local word address.
  function automatic logic [23:0] global_addr(int s, logic [15:0] local_addr);
    logic [3:0] p;
    p = 4'(s / 5);
    if (s == FABRIC) return {8'h01, local_addr[15:12], 4'h4, local_addr[7:0]};
    if (s == CYCLE)  return {8'h03, local_addr};
    if (s == TIME)   return {8'h04, local_addr};
    if (s == HOSTQ)  return {8'h07, local_addr};
    if (s % 5 == 4)  return {8'h02, p, local_addr[11:0]};
    return {8'h01, p, 4'(s % 5), local_addr[7:0]};
  endfunction

  function automatic logic [15:0] random_local(int s);
    logic [15:0] r;
    r = 16'($urandom);
    if (s == FABRIC) return {4'(r[15:12] % 9), 4'd0, r[7:0]};
    if (s == CYCLE || s == TIME || s == HOSTQ) return r;
    if (s % 5 == 4)  return {4'(s / 5), r[11:0]};
    return {8'd0, r[7:0]};
  endfunction

  // Lowest and highest local address of a slave, for the edges of its window.
  function automatic logic [15:0] edge_local(int s, bit high);
    if (s == FABRIC) return high ? 16'h80FF : 16'h0000;
    if (s == CYCLE || s == TIME || s == HOSTQ) return high ? 16'hFFFF : 16'h0000;
    if (s % 5 == 4)  return {4'(s / 5), high ? 12'hFFF : 12'h000};
    return high ? 16'h00FF : 16'h0000;
  endfunction

  // RESULT BOOKKEEPING
  int    case_errors;
  int    total_pass;
  int    total_fail;
  string case_name;
  int    cycle;

  function automatic void error(string msg);
    if (case_errors < 12) $display("    %s: %s (cycle %0d)", case_name, msg, cycle);
    case_errors++;
  endfunction

  // SCOREBOARD
  // Every slave request and every m_ack is expected in exactly one cycle. Anything seen
  // in a cycle without an expectation, and any expectation not seen, is an error.
  typedef struct {
    int          slave;
    bit          we;
    logic [15:0] addr;
    logic [31:0] wdata;
  } req_exp_t;

  req_exp_t    req_expected [int][$];
  logic [31:0] ack_expected [int][$];
  int          last_expected;
  int          requests_seen;
  int          acks_seen;

  function automatic void expect_request(int at, int s, bit we, logic [15:0] addr, logic [31:0] wdata);
    req_exp_t e;
    if (at <= cycle) error("testbench placed an expectation in the past");
    e.slave = s;
    e.we    = we;
    e.addr  = addr;
    e.wdata = wdata;
    req_expected[at].push_back(e);
    if (at > last_expected) last_expected = at;
  endfunction

  function automatic void expect_ack(int at, logic [31:0] data);
    if (at < cycle) error("testbench placed an expectation in the past");
    ack_expected[at].push_back(data);
    if (at > last_expected) last_expected = at;
  endfunction

  function automatic void forget_from(int at);
    int keys [$];
    foreach (req_expected[k]) if (k >= at) keys.push_back(k);
    foreach (keys[i]) req_expected.delete(keys[i]);
    keys.delete();
    foreach (ack_expected[k]) if (k >= at) keys.push_back(k);
    foreach (keys[i]) ack_expected.delete(keys[i]);
  endfunction

  // SLAVE MODELS
  // A request schedules its acknowledge latency[s] cycles later. Slaves that are not the
  // target drive random read data always, and random acknowledges while garbage is on.
  int          latency     [NSLAVES];
  logic [31:0] reply_data  [NSLAVES];
  logic [31:0] ack_plan    [longint];        // read data by cycle * 64 + slave
  int          garbage_percent;
  bit          garbage_all;                  // every slave, the targets too (reset only)
  int          target_now;
  int          target_before;
  int          target_moved;                 // cycle of the last m_req

  function automatic longint plan_key(int s, int at);
    return longint'(at) * 64 + longint'(s);
  endfunction

  function automatic void force_ack(int s, int at, logic [31:0] data);
    if (ack_plan.exists(plan_key(s, at))) error($sformatf("testbench planned two acknowledges of %s in one cycle", slave_name(s)));
    ack_plan[plan_key(s, at)] = data;
  endfunction

  function automatic void clear_pending();
    ack_plan.delete();
  endfunction

  // The last target keeps its acknowledge path until the cycle of the next m_req, so it
  // stays quiet until then.
  function automatic bit may_babble(int s, int at);
    if (garbage_all) return 1'b1;
    if (s == target_now) return 1'b0;
    if (s == target_before && at <= target_moved) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void drive_slaves();
    for (int s = 0; s < NSLAVES; s++) begin
      if (ack_plan.exists(plan_key(s, cycle))) begin
        slave_ack[s]   = 1'b1;
        slave_rdata[s] = ack_plan[plan_key(s, cycle)];
        ack_plan.delete(plan_key(s, cycle));
      end else begin
        slave_ack[s]   = may_babble(s, cycle) && ($urandom % 100 < garbage_percent);
        slave_rdata[s] = $urandom;
      end
    end
  endfunction

  // MASTER ADDRESS
  // The master sets m_addr one to LEAD_MAX cycles before m_req and holds it through the
  // cycle of m_ack, or until the time-out for a slave that never answers.
  bit address_held;
  int address_set;                           // cycle in which m_addr was set
  int lead_seen [int];                       // requests by cycles of lead

  // MONITOR
  logic [31:0] rdata_held;

  always @(negedge clk) begin
    seen_t v;

    // slave requests
    for (int s = 0; s < NSLAVES; s++) begin
      v = seen_at(s);
      if (v.req) begin
        int hit;
        requests_seen++;
        if (rst_core) error($sformatf("reg_req of %s during reset", slave_name(s)));
        hit = -1;
        if (req_expected.exists(cycle))
          foreach (req_expected[cycle][i]) if (req_expected[cycle][i].slave == s) hit = i;
        if (hit < 0) begin
          error($sformatf("unexpected reg_req of %s (addr %h, we %b)", slave_name(s), v.addr, v.we));
        end else begin
          req_exp_t e;
          e = req_expected[cycle][hit];
          if (v.we !== e.we || v.addr !== e.addr || v.wdata !== e.wdata)
            error($sformatf("%s got we %b addr %h wdata %h, expected %b %h %h", slave_name(s),
                            v.we, v.addr, v.wdata, e.we, e.addr, e.wdata));
          req_expected[cycle].delete(hit);
        end
        if (latency[s] != SILENT) force_ack(s, cycle + latency[s], reply_data[s]);
      end
    end
    if (req_expected.exists(cycle)) begin
      foreach (req_expected[cycle][i])
        error($sformatf("no reg_req of %s", slave_name(req_expected[cycle][i].slave)));
      req_expected.delete(cycle);
    end

    // Every register of the tree is cleared by the reset. The port bits of stream_addr are
    // left out, because they may be a constant of the group.
    if (rst_core) begin
      for (int p = 0; p < NPORTS; p++)
        if (port_we[p] !== 1'b0 || port_wdata[p] !== '0 || port_addr[p] !== '0 || stream_addr[p][11:0] !== '0)
          error($sformatf("port %0d request fields we %b addr %h stream %h wdata %h during reset", p,
                          port_we[p], port_addr[p], stream_addr[p], port_wdata[p]));
      if (fabric_we !== 1'b0 || fabric_addr !== '0 || fabric_wdata !== '0)
        error($sformatf("fabric request fields we %b addr %h wdata %h during reset", fabric_we, fabric_addr, fabric_wdata));
      if (time_group_we !== 1'b0 || time_group_addr !== '0 || time_group_wdata !== '0)
        error($sformatf("time group request fields we %b addr %h wdata %h during reset", time_group_we,
                        time_group_addr, time_group_wdata));
    end

    // master reply
    if (rst_core && (m_ack !== 1'b0 || m_rdata !== '0))
      error($sformatf("m_ack %b m_rdata %h during reset", m_ack, m_rdata));
    if (m_ack === 1'b1) begin
      acks_seen++;
      if (!ack_expected.exists(cycle) || ack_expected[cycle].size() == 0)
        error($sformatf("unexpected m_ack with m_rdata %h", m_rdata));
      else begin
        if (m_rdata !== ack_expected[cycle][0])
          error($sformatf("m_rdata %h with m_ack, expected %h", m_rdata, ack_expected[cycle][0]));
        ack_expected[cycle].delete(0);
      end
    end else if (m_ack !== 1'b0) begin
      error("m_ack unknown");
    end else if (!rst_core && m_rdata !== rdata_held) begin
      error($sformatf("m_rdata moved from %h to %h without m_ack", rdata_held, m_rdata));
    end
    rdata_held = m_rdata;
    if (ack_expected.exists(cycle)) begin
      foreach (ack_expected[cycle][i]) error($sformatf("no m_ack with %h", ack_expected[cycle][i]));
      ack_expected.delete(cycle);
    end

    drive_slaves();

    // The tree reads m_we and m_wdata only with m_req, and m_addr in that cycle and the one
    // before, so every field the master does not hold is scrambled.
    if (!m_req) begin
      m_we    = 1'($urandom);
      m_wdata = $urandom;
    end
    if (!address_held) m_addr = 24'($urandom);
  end

  always @(posedge clk) cycle <= cycle + 1;

  // MASTER
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) next_cycle();
  endtask

  task automatic wait_until(int at);
    while (cycle < at) next_cycle();
  endtask

  // ADDRESS AHEAD OF REQUEST
  function automatic int pick_lead();
    return ($urandom % 2) ? 1 : 2 + int'($urandom % (LEAD_MAX - 1));
  endfunction

  task automatic set_address(logic [23:0] addr);
    m_addr       = addr;
    address_held = 1'b1;
    address_set  = cycle;
  endtask

  task automatic free_address();
    address_held = 1'b0;
  endtask

  task automatic pulse(bit we, logic [31:0] wdata);
    if (!address_held || cycle <= address_set) error("testbench raised m_req without m_addr a cycle ahead");
    else if (lead_seen.exists(cycle - address_set)) lead_seen[cycle - address_set]++;
    else lead_seen[cycle - address_set] = 1;
    m_req   = 1'b1;
    m_we    = we;
    m_wdata = wdata;
    next_cycle();
    m_req = 1'b0;
  endtask

  // Raise m_req in this cycle on the address already set. The reply is expected at 3 + L
  // unless told otherwise.
  task automatic fire(int s, logic [15:0] local_addr, bit we, logic [31:0] wdata, int lat,
                      logic [31:0] data, output int start, input bit answered = 1'b1);
    latency[s]    = lat;
    reply_data[s] = data;
    start         = cycle;
    target_before = target_now;
    target_now    = s;
    target_moved  = start;
    expect_request(start + 1, s, we, local_addr, wdata);
    if (answered && lat != SILENT) expect_ack(start + 3 + lat, data);
    pulse(we, wdata);
  endtask

  task automatic fire_miss(bit we, logic [31:0] wdata, output int start);
    start         = cycle;
    target_before = target_now;
    target_now    = MISS;
    target_moved  = start;
    expect_ack(start + 1, '0);
    pulse(we, wdata);
  endtask

  // Set the address and raise m_req lead cycles later, or a random lead when it is 0.
  task automatic issue(int s, logic [15:0] local_addr, bit we, logic [31:0] wdata, int lat,
                       logic [31:0] data, output int start, input bit answered = 1'b1,
                       input int lead = 0);
    set_address(global_addr(s, local_addr));
    wait_cycles(lead > 0 ? lead : pick_lead());
    fire(s, local_addr, we, wdata, lat, data, start, answered);
  endtask

  task automatic issue_miss(logic [23:0] addr, bit we, logic [31:0] wdata, output int start);
    set_address(addr);
    wait_cycles(pick_lead());
    fire_miss(we, wdata, start);
  endtask

  // One access, returning in the first cycle in which the master may set a new address.
  task automatic access(int s, logic [15:0] local_addr, bit we, int lat);
    int start;
    issue(s, local_addr, we, $urandom, lat, $urandom, start);
    if (lat == SILENT) wait_until(start + GIVE_UP + 1);
    else wait_until(start + 4 + lat);
    free_address();
  endtask

  task automatic access_random(int s, int lat);
    access(s, random_local(s), 1'($urandom), lat);
  endtask

  task automatic miss(logic [23:0] addr);
    int start;
    issue_miss(addr, 1'($urandom), $urandom, start);
    wait_until(start + 2);
    free_address();
  endtask

  // Load a non-zero m_rdata, so that a later zero or a moved value shows.
  task automatic prime_rdata();
    int start;
    issue(CYCLE, 16'h0001, 1'b0, '0, 1, $urandom | 32'h1, start);
    wait_until(start + 5);
    free_address();
  endtask

  // RESET
  task automatic assert_reset();
    #2;
    rst_core = 1'b1;
    forget_from(cycle);
    clear_pending();
    free_address();
    target_now    = MISS;
    target_before = MISS;
  endtask

  // Release rst_core in this cycle, as a reset synchronizer does after its clock edge.
  task automatic release_reset();
    rst_core    = 1'b0;
    garbage_all = 1'b0;
  endtask

  task automatic drain();
    wait_until(last_expected + 3);
  endtask

  // CASES
  task automatic begin_case(string name);
    case_name   = name;
    case_errors = 0;
  endtask

  task automatic end_case();
    drain();
    if (case_errors == 0) begin
      $display("PASS %s", case_name);
      total_pass++;
    end else begin
      $display("FAIL %s (%0d errors)", case_name, case_errors);
      total_fail++;
    end
  endtask

  // Reads and writes at both ends of every slave's window and at random addresses.
  task automatic case_routing(string name, int first, int last);
    begin_case(name);
    for (int s = first; s <= last; s++) begin
      access(s, edge_local(s, 1'b0), 1'b0, 1);
      access(s, edge_local(s, 1'b1), 1'b1, 2);
      access(s, edge_local(s, 1'b1), 1'b0, 1);
      access(s, edge_local(s, 1'b0), 1'b1, 3);
      repeat (12) access_random(s, $urandom % 4);

      // the host lane's store-and-forward starts
      if (s == FABRIC) begin
        access(s, 16'h8001, 1'b0, 2);
        access(s, 16'h8001, 1'b0, 27);
      end
    end
    end_case();
  endtask

  task automatic case_latency();
    int lats [9] = '{0, 1, 2, 3, 5, 12, 30, 48, 60};
    int start;
    begin_case("latency_3_plus_L");
    for (int s = 0; s < NSLAVES; s++)
      foreach (lats[i]) begin
        issue(s, random_local(s), 1'(i % 2), $urandom, lats[i], $urandom, start);
        wait_until(start + 4 + lats[i]);
      end
    end_case();
  endtask

  // Every slave other than the target acknowledges in every cycle with random data.
  task automatic case_garbage();
    begin_case("rdata_from_target_only");
    garbage_percent = 100;
    for (int s = 0; s < NSLAVES; s++) begin
      access(s, random_local(s), 1'b0, 0);
      access(s, random_local(s), 1'b0, 1 + $urandom % 8);
      access(s, random_local(s), 1'b1, 2);
    end
    garbage_percent = 25;
    end_case();
  endtask

  task automatic case_miss();
    logic [23:0] misses [$];
    begin_case("miss_answered_next_cycle");
    misses.push_back(24'h000000);
    misses.push_back(24'h000002);
    misses.push_back(24'h00FFFF);
    misses.push_back(24'h050000);
    misses.push_back(24'h050010);
    misses.push_back(24'h062000);
    misses.push_back(24'h7F1234);
    misses.push_back(24'h800000);
    misses.push_back(24'hFFFFFF);
    // port 8 is the fabric's host lane and has no other unit
    for (int p = 8; p < 16; p++) begin
      for (int u = 0; u < 5; u++) if (p > 8 || u != 4) misses.push_back({8'h01, 4'(p), 4'(u), 8'($urandom)});
      misses.push_back({8'h02, 4'(p), 12'($urandom)});
      for (int u = 5; u < 16; u++) misses.push_back({8'h01, 4'(p), 4'(u), 8'($urandom)});
    end
    for (int p = 0; p < NPORTS; p++)
      for (int u = 5; u < 16; u++) misses.push_back({8'h01, 4'(p), 4'(u), 8'($urandom)});
    repeat (40) begin
      logic [23:0] a;
      a = 24'($urandom);
      if ((a[23:16] > 8'h04 || a[23:16] == 8'h00) && !(a[23:16] == 8'h06 && a[15:13] == '0) && a[23:16] != 8'h07) misses.push_back(a);
    end
    foreach (misses[i]) begin
      prime_rdata();
      miss(misses[i]);
    end

    // back to back
    foreach (misses[i]) miss(misses[i]);
    end_case();
  endtask

  // An acknowledge of the last target that comes after a miss is dropped.
  task automatic case_miss_clears();
    int start;
    begin_case("miss_clears_active_flags");
    for (int s = 0; s < NSLAVES; s++) begin
      access_random(s, 1 + $urandom % 3);
      miss({8'h00, 16'($urandom)});
      force_ack(s, cycle + 2, $urandom);
      wait_cycles(4);

      access_random(s, SILENT);
      miss({8'h05, 16'($urandom)});
      force_ack(s, cycle + 1, $urandom);
      wait_cycles(4);
    end
    end_case();
  endtask

  // Each address is set in the cycle after the m_ack of the request before.
  task automatic case_back_to_back_groups();
    int group_of_last;
    begin_case("back_to_back_other_groups");
    group_of_last = -1;
    repeat (600) begin
      int s;
      int group;
      do begin
        s = int'($urandom % (NSLAVES + 1)) - 1;
        group = (s == MISS) ? 11 : (s < FABRIC) ? s / 5 : (s == FABRIC) ? 8 : 9;
      end while (group == group_of_last);
      group_of_last = group;
      if (s == MISS) miss({8'h00, 16'($urandom)});
      else access_random(s, $urandom % 7);
    end
    end_case();
  endtask

  task automatic case_back_to_back_same_group();
    begin_case("back_to_back_same_group");
    for (int p = 0; p < NPORTS; p++) begin
      for (int u = 0; u < 5; u++) repeat (4) access_random(p * 5 + u, $urandom % 7);
      repeat (40) access_random(p * 5 + $urandom % 5, $urandom % 7);
    end
    repeat (40) access_random(FABRIC, $urandom % 7);
    repeat (20) access_random(CYCLE, $urandom % 7);
    repeat (20) access_random(TIME, $urandom % 7);
    repeat (60) access_random(($urandom % 2) ? CYCLE : TIME, $urandom % 7);
    end_case();
  endtask

  // A slave that never answers leaves the tree free, and its late acknowledge is dropped
  // once the master has moved on to another slave.
  task automatic case_silent();
    int start;
    int other;
    int mate;
    begin_case("silent_slave_then_late_ack");
    for (int s = 0; s < NSLAVES; s++) begin
      other = (s + 7) % NSLAVES;
      mate  = (s < FABRIC) ? s / 5 * 5 + (s % 5 + 1) % 5 : (s == CYCLE) ? TIME : (s == TIME) ? CYCLE : s;
      access_random(s, SILENT);

      // another group, with the late acknowledge while its request is out and after it
      issue(other, random_local(other), 1'($urandom), $urandom, 6, $urandom, start);
      force_ack(s, start + 3, $urandom);
      wait_until(start + 10);
      force_ack(s, cycle + 1, $urandom);
      wait_cycles(3);

      // the same group, another slave
      if (mate != s) begin
        issue(mate, random_local(mate), 1'($urandom), $urandom, 4, $urandom, start);
        force_ack(s, start + 2, $urandom);
        force_ack(s, start + 5, $urandom);
        wait_until(start + 8);
        force_ack(s, cycle + 1, $urandom);
        wait_cycles(3);
      end

      // and the silent slave answers again
      access_random(s, 2);
    end
    end_case();
  endtask

  // A late acknowledge reaches the master when its slave is the target again.
  task automatic case_late_same_target();
    int start;
    logic [31:0] late;
    logic [31:0] real_data;
    begin_case("late_ack_of_next_target_passes");
    for (int s = 0; s < NSLAVES; s++) begin
      access_random(s, SILENT);
      late      = $urandom;
      real_data = $urandom;
      issue(s, random_local(s), 1'b0, '0, 10, real_data, start);
      force_ack(s, start + 4, late);
      expect_ack(start + 6, late);
      wait_until(start + 14);
    end
    end_case();
  endtask

  // A late acknowledge in the cycle of the next m_req still reaches the master.
  task automatic case_late_in_request_cycle();
    int start;
    int other;
    int lead;
    logic [31:0] late;
    begin_case("late_ack_in_next_request_cycle");
    for (int s = 0; s < NSLAVES; s++)
      for (int same = 0; same < 2; same++) begin
        if (same == 0) other = (s + 11) % NSLAVES;
        else if (s < FABRIC) other = s / 5 * 5 + (s % 5 + 2) % 5;
        else if (s == FABRIC || s == HOSTQ) continue;
        else other = (s == CYCLE) ? TIME : CYCLE;
        access_random(s, SILENT);
        lead = pick_lead();
        late = $urandom;
        force_ack(s, cycle + lead, late);
        expect_ack(cycle + lead + 2, late);
        issue(other, random_local(other), 1'($urandom), $urandom, 3, $urandom, start, 1'b1, lead);
        wait_until(start + 7);
      end
    end_case();
  endtask

  // A request before the previous reply moves the target, and the old reply is dropped.
  task automatic case_early_request();
    int start;
    int other;
    begin_case("early_request_drops_old_reply");
    for (int s = 0; s < NSLAVES; s++) begin
      other = (s + 3) % NSLAVES;
      issue(s, random_local(s), 1'b0, '0, 20, $urandom, start, 1'b0);
      wait_cycles(4);
      issue(other, random_local(other), 1'b0, '0, 2 + $urandom % 3, $urandom, start);
      wait_until(start + 25);
    end
    end_case();
  endtask

  // m_ack follows every acknowledge of the target, one cycle for one.
  task automatic case_ack_each_cycle();
    int start;
    logic [31:0] second;
    logic [31:0] third;
    begin_case("m_ack_for_each_target_ack");
    for (int s = 0; s < NSLAVES; s++) begin
      second = $urandom;
      third  = $urandom;
      issue(s, random_local(s), 1'b0, '0, 2, $urandom, start);
      force_ack(s, start + 4, second);
      force_ack(s, start + 5, third);
      expect_ack(start + 6, second);
      expect_ack(start + 7, third);
      wait_until(start + 8);
    end
    end_case();
  endtask

  // Requests and acknowledges during reset come to nothing, and so does a reply to a request
  // from before the reset.
  task automatic case_reset_quiet();
    int start;
    int s;
    begin_case("nothing_during_reset");
    repeat (16) begin
      s = $urandom % NSLAVES;
      prime_rdata();
      issue(s, random_local(s), 1'($urandom), $urandom, 8, $urandom, start, 1'b0);
      wait_cycles(1 + $urandom % 6);
      assert_reset();
      garbage_all = 1'b1;
      repeat (20) begin
        int t;
        next_cycle();
        if ($urandom % 3 == 0) begin
          t = int'($urandom % (NSLAVES + 1)) - 1;
          set_address((t == MISS) ? 24'h000001 : global_addr(t, random_local(t)));
          wait_cycles(pick_lead());
          pulse(1'($urandom), $urandom);
          free_address();
        end
      end
      next_cycle();
      release_reset();
      force_ack(s, cycle + 1, $urandom);
      force_ack(s, cycle + 4, $urandom);
      wait_cycles(8);
      if (m_rdata !== '0) error($sformatf("m_rdata %h after reset", m_rdata));
    end
    end_case();
  endtask

  // The reset is asynchronous, so a reg_req or an m_ack in the cycle of its assertion drops
  // at once.
  task automatic case_reset_at_once();
    int start;
    begin_case("reset_clears_outputs_at_once");
    for (int s = 0; s < NSLAVES; s++) begin
      issue(s, edge_local(s, 1'b1), 1'b1, '1, 4, $urandom, start, 1'b0);
      assert_reset();
      wait_cycles(3);
      release_reset();
      wait_cycles(2);

      issue(s, edge_local(s, 1'b1), 1'b0, '0, 2, $urandom | 32'h1, start);
      wait_until(start + 5);
      assert_reset();
      wait_cycles(3);
      release_reset();
      wait_cycles(2);
    end
    end_case();
  endtask

  // Four cycles of reset, with the next address set during them. That is allowed, because the
  // hits are registered in every cycle, reset or not.
  task automatic reset_with_address(logic [23:0] addr);
    int lead;
    next_cycle();
    assert_reset();
    lead = pick_lead();
    wait_cycles(4 - lead);
    set_address(addr);
    wait_cycles(lead);
  endtask

  // A request in the last cycle of reset is not taken, and one in the first cycle after is.
  task automatic case_first_cycle();
    int start;
    begin_case("request_first_cycle_after_reset");
    for (int s = MISS; s < NSLAVES; s++) begin
      logic [15:0] a;
      a = (s == MISS) ? 16'h0 : random_local(s);
      reset_with_address((s == MISS) ? 24'h000003 : global_addr(s, a));
      pulse(1'b1, $urandom);
      release_reset();
      wait_cycles(70);

      reset_with_address((s == MISS) ? 24'h000008 : global_addr(s, a));
      release_reset();
      if (s == MISS) fire_miss(1'b1, $urandom, start);
      else fire(s, a, 1'($urandom), $urandom, $urandom % 4, $urandom, start);
      wait_cycles(8);
    end
    end_case();
  endtask

  // Resets at random points of back-to-back traffic, with the first request of each run in
  // the first cycle after release.
  task automatic case_reset_mid_traffic();
    int target;
    int start;
    begin_case("reset_in_traffic");
    repeat (40) begin
      int run;
      run = 3 + $urandom % 30;
      for (int i = 0; i < run; i++) begin
        int s;
        s = int'($urandom % (NSLAVES + 1)) - 1;
        if (s == MISS) miss({8'h06, 1'b1, 15'($urandom)});
        else access_random(s, $urandom % 6);
      end
      target = $urandom % NSLAVES;
      issue(target, random_local(target), 1'($urandom), $urandom, $urandom % 6, $urandom, start);
      wait_cycles($urandom % 9);
      assert_reset();
      garbage_all = 1'b1;
      wait_cycles(1 + $urandom % 20);
      release_reset();
    end
    end_case();
  endtask

  // BROKEN ADDRESS RULE
  // With +break_address_rule the bench moves m_addr in the cycle of m_req after a few legal
  // accesses. The tree's assertion must stop the run at the clock edge that takes the request,
  // whose time is printed with BREAK in picoseconds.
  task automatic break_address_rule();
    int s;
    logic [15:0] local_addr;
    begin_case("legal_accesses_before_break");
    repeat (30) access_random($urandom % NSLAVES, $urandom % 4);
    end_case();

    case_name = "address_moved_with_m_req";
    s = $urandom % NSLAVES;
    do local_addr = random_local(s); while (global_addr(s, local_addr) == m_addr);
    set_address(global_addr(s, local_addr));
    $display("BREAK %0d", longint'(($realtime - 1.0 + PERIOD) * 1000.0));
    m_req   = 1'b1;
    m_we    = 1'b0;
    m_wdata = '0;
    next_cycle();
    m_req = 1'b0;
    wait_cycles(4);
    $display("FAIL m_addr moved in the cycle of m_req and the tree went on");
  endtask

  // MAIN
  // +case=name runs one case alone.
  string only;

  function automatic bit wanted(string name);
    return only == "" || only == name;
  endfunction

  initial begin
    string names [18] = '{"port_group_routing", "fabric_routing", "time_group_routing", "latency_3_plus_L",
                          "rdata_from_target_only", "miss_answered_next_cycle", "miss_clears_active_flags",
                          "back_to_back_other_groups", "back_to_back_same_group", "silent_slave_then_late_ack",
                          "late_ack_of_next_target_passes", "late_ack_in_next_request_cycle",
                          "early_request_drops_old_reply", "m_ack_for_each_target_ack", "nothing_during_reset",
                          "request_first_cycle_after_reset", "reset_in_traffic", "reset_clears_outputs_at_once"};
    int planned;
    int seed;
    if (!$value$plusargs("case=%s", only)) only = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    planned = 0;
    foreach (names[i]) if (wanted(names[i])) planned++;
    if ($test$plusargs("break_address_rule")) planned = 1;
    $display("PLAN %0d", planned);

    cycle           = 0;
    total_pass      = 0;
    total_fail      = 0;
    last_expected   = 0;
    requests_seen   = 0;
    acks_seen       = 0;
    rdata_held      = '0;
    garbage_percent = 25;
    garbage_all     = 1'b1;
    target_now      = MISS;
    target_before   = MISS;
    target_moved    = 0;
    case_name       = "power-up";
    for (int s = 0; s < NSLAVES; s++) begin
      latency[s]     = 1;
      reply_data[s]  = '0;
      slave_ack[s]   = 1'b0;
      slave_rdata[s] = '0;
    end
    address_held    = 1'b0;
    address_set     = 0;
    wait_cycles(6);
    release_reset();
    wait_cycles(4);

    if ($test$plusargs("break_address_rule")) begin
      break_address_rule();
      $display("DONE");
      $finish;
    end

    if (wanted(names[0]))  case_routing(names[0], 0, FABRIC - 1);
    if (wanted(names[1]))  case_routing(names[1], FABRIC, FABRIC);
    if (wanted(names[2]))  case_routing(names[2], CYCLE, TIME);
    if (wanted(names[3]))  case_latency();
    if (wanted(names[4]))  case_garbage();
    if (wanted(names[5]))  case_miss();
    if (wanted(names[6]))  case_miss_clears();
    if (wanted(names[7]))  case_back_to_back_groups();
    if (wanted(names[8]))  case_back_to_back_same_group();
    if (wanted(names[9]))  case_silent();
    if (wanted(names[10])) case_late_same_target();
    if (wanted(names[11])) case_late_in_request_cycle();
    if (wanted(names[12])) case_early_request();
    if (wanted(names[13])) case_ack_each_cycle();
    if (wanted(names[14])) case_reset_quiet();
    if (wanted(names[15])) case_first_cycle();
    if (wanted(names[16])) case_reset_mid_traffic();
    if (wanted(names[17])) case_reset_at_once();
    $display("    %0d slave requests and %0d m_ack seen in %0d cycles", requests_seen, acks_seen, cycle);
    foreach (lead_seen[n]) $display("    %0d requests with m_addr set %0d cycles ahead", lead_seen[n], n);
    $display("DONE");
    $finish;
  end

  initial begin
    #(PERIOD * 2_000_000);
    $display("FAIL time-out of the testbench");
    $finish;
  end

endmodule
