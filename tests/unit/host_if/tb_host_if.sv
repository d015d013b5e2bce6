// Unit testbench of host_if with a QSPI host, a register slave and two MDIO PHYs.
`timescale 1ns / 1ps
module tb_host_if;

  localparam realtime CORE_PERIOD = 12.8;
  localparam realtime TX_PERIOD   = 8.0;

  // REGISTER MAP
  localparam logic [23:0] A_ID         = 24'h000000;
  localparam logic [23:0] A_VERSION    = 24'h000001;
  localparam logic [23:0] A_SCRATCH    = 24'h000002;
  localparam logic [23:0] A_CONTROL    = 24'h000003;
  localparam logic [23:0] A_STATUS     = 24'h000004;
  localparam logic [23:0] A_ERROR      = 24'h000005;
  localparam logic [23:0] A_IRQ_STATUS = 24'h000006;
  localparam logic [23:0] A_IRQ_MASK   = 24'h000007;
  localparam logic [23:0] A_CT_DELAY   = 24'h000008;
  localparam logic [23:0] A_PHY_RESET  = 24'h000009;
  localparam logic [23:0] A_PHY_INT    = 24'h00000A;
  localparam logic [23:0] A_MDIO_LEFT  = 24'h050000;
  localparam logic [23:0] A_MDIO_RIGHT = 24'h050010;

  localparam logic [7:0] CMD_WRITE  = 8'h02;
  localparam logic [7:0] CMD_READ   = 8'h0B;
  localparam logic [7:0] CMD_STATUS = 8'h05;

  localparam logic [7:0] ST_VALID   = 8'hA5;
  localparam logic [7:0] ST_LATE    = 8'h50;
  localparam logic [7:0] ST_TIMEOUT = 8'h51;
  localparam logic [7:0] ST_RESET   = 8'h52;
  localparam logic [7:0] ST_BUSY    = 8'h53;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  bit   tx_running = 1'b1;

  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end

  initial begin
    #0.7;
    forever begin
      #(TX_PERIOD / 2);
      if (tx_running) clk_tx = !clk_tx;
    end
  end

  // DUT
  logic        qspi_sck = 1'b0;
  logic        qspi_cs_n = 1'b1;
  logic [3:0]  qspi_io_i;
  logic [3:0]  qspi_io_o;
  logic        qspi_io_oe;
  logic        arst = 1'b1;
  logic [7:0]  rx_clk;
  logic        rst_core, rst_tx;
  logic [7:0]  host_rx_reset;
  logic        m_req, m_we;
  logic [23:0] m_addr;
  logic [31:0] m_wdata;
  logic        m_ack = 1'b0;
  logic [31:0] m_rdata = '0;
  logic [15:0] ct_delay;
  logic [7:0]  phy_reset_n;
  logic [7:0]  phy_int_n = 8'hFF;
  logic [7:0]  rx_clock_ok = 8'hFF;
  logic        holdover = 1'b0;
  logic        irq_pps_in = 1'b0;
  logic        irq_swap_done = 1'b0;
  logic        err_swap_refused = 1'b0;
  logic        err_shadow_write = 1'b0;
  logic        err_uncorrectable = 1'b0;
  logic        host_irq_n;
  logic [1:0]  mdc, mdio_o, mdio_oe, mdio_i;

  assign rx_clk = {8{clk_tx}};

  host_if dut (
    .qspi_sck, .qspi_cs_n, .qspi_io_i, .qspi_io_o, .qspi_io_oe,
    .arst, .clk_core, .clk_tx, .rx_clk,
    .rst_core, .rst_tx, .host_rx_reset,
    .m_req, .m_we, .m_addr, .m_wdata, .m_ack, .m_rdata,
    .ct_delay, .phy_reset_n, .phy_int_n, .rx_clock_ok,
    .holdover, .irq_pps_in, .irq_swap_done, .irq_rx(1'b0), .irq_ts(1'b0), .irq_drop(1'b0),
    .err_swap_refused, .err_shadow_write, .err_uncorrectable,
    .host_irq_n, .mdc, .mdio_o, .mdio_oe, .mdio_i
  );

  tb_mdio_phy phy_left  (.mdc(mdc[0]), .mdio_o(mdio_o[0]), .mdio_oe(mdio_oe[0]), .mdio_i(mdio_i[0]));
  tb_mdio_phy phy_right (.mdc(mdc[1]), .mdio_o(mdio_o[1]), .mdio_oe(mdio_oe[1]), .mdio_i(mdio_i[1]));

  // RESULTS
  int    case_errors = 0;
  string case_first = "";
  int    monitor_errors = 0;
  string monitor_first = "";
  int    cases_passed = 0;
  int    cases_failed = 0;
  string case_name = "";

  task automatic fail(input string text);
    case_errors++;
    if (case_first == "") case_first = text;
    if (case_errors <= 12) $display("    %0.1f ns %s: %s", $realtime, case_name, text);
  endtask

  task automatic check(input bit ok, input string text);
    if (!ok) fail(text);
  endtask

  function automatic void monitor_fail(input string text);
    monitor_errors++;
    if (monitor_first == "") monitor_first = text;
    if (monitor_errors <= 40) $display("    %0.1f ns monitor: %s", $realtime, text);
  endfunction

  int mark_monitor, mark_left, mark_right;

  task automatic begin_case(input string name);
    case_name = name;
    case_errors = 0;
    case_first = "";
    monitor_first = "";
    mark_monitor = monitor_errors;
    mark_left = phy_left.errors;
    mark_right = phy_right.errors;
  endtask

  task automatic end_case();
    int    total;
    string first;
    total = case_errors + (monitor_errors - mark_monitor)
          + (phy_left.errors - mark_left) + (phy_right.errors - mark_right);
    first = case_first;
    if (first == "" && monitor_errors != mark_monitor) first = monitor_first;
    if (first == "" && phy_left.errors != mark_left) first = {"mdio 0: ", phy_left.first_error};
    if (first == "" && phy_right.errors != mark_right) first = {"mdio 1: ", phy_right.first_error};
    if (total == 0) begin
      cases_passed++;
      $display("PASS %s", case_name);
    end else begin
      cases_failed++;
      $display("FAIL %s: %s (%0d errors)", case_name, first, total);
    end
    phy_left.first_error = "";
    phy_right.first_error = "";
  endtask

  // REGISTER SLAVE
  // Acknowledges every request exactly slave_latency cycles after the cycle
  // of m_req; 0 means never. m_rdata carries noise outside the acknowledge.
  typedef struct {
    longint      cycle;                      // core cycle in which m_req was sampled
    realtime     time_ns;
    bit          we;
    logic [23:0] addr;
    logic [31:0] data;
  } bus_op_t;

  int          slave_latency = 3;
  bus_op_t     bus_log[$];
  logic [31:0] slave_mem [int];
  int          slave_reads [int];
  longint      core_cycle = 0;

  bit          pending = 1'b0;
  longint      pending_due;
  longint      pending_cycle;
  bus_op_t     pending_op;

  function automatic logic [31:0] remote_value(input logic [23:0] addr);
    int count;
    count = slave_reads.exists(int'(addr)) ? slave_reads[int'(addr)] : 0;
    if (slave_mem.exists(int'(addr))) return slave_mem[int'(addr)];
    return {count[3:0], 4'hA, addr};
  endfunction

  always @(posedge clk_core) begin
    bus_op_t op;
    core_cycle++;

    if (m_req && (rst_core || arst))
      monitor_fail($sformatf("m_req while the core is in reset (addr %06h)", m_addr));

    if (pending && core_cycle - pending_cycle > 64) pending = 1'b0;

    if (pending) begin
      if (m_we != pending_op.we || m_addr != pending_op.addr || (m_we && m_wdata != pending_op.data))
        monitor_fail("m_we, m_addr or m_wdata changed before the acknowledge");
    end

    if (m_req) begin
      if (pending && core_cycle - pending_cycle <= 64)
        monitor_fail($sformatf("m_req %0d cycles after an unanswered request", core_cycle - pending_cycle));
      op.cycle = core_cycle;
      op.time_ns = $realtime;
      op.we = m_we;
      op.addr = m_addr;
      op.data = m_wdata;
      bus_log.push_back(op);
      pending = 1'b1;
      pending_cycle = core_cycle;
      pending_due = slave_latency > 0 ? core_cycle + slave_latency : -1;
      pending_op = op;
    end

    if (pending && core_cycle + 1 == pending_due) begin
      m_ack <= 1'b1;
      if (pending_op.we) begin
        slave_mem[int'(pending_op.addr)] = pending_op.data;
        m_rdata <= $urandom;
      end else begin
        m_rdata <= remote_value(pending_op.addr);
        slave_reads[int'(pending_op.addr)] = (slave_reads.exists(int'(pending_op.addr)) ?
                                              slave_reads[int'(pending_op.addr)] : 0) + 1;
      end
      pending = 1'b0;
    end else begin
      m_ack <= 1'b0;
      m_rdata <= $urandom;
    end
  end

  function automatic int bus_count(input int from, input bit we, input logic [23:0] addr);
    int n = 0;
    for (int i = from; i < bus_log.size(); i++)
      if (bus_log[i].we == we && bus_log[i].addr == addr) n++;
    return n;
  endfunction

  // RESET MONITOR
  realtime rst_core_rise = 0, rst_core_fall = 0;
  longint  rst_core_fall_cycle = 0;
  realtime rst_tx_rise = 0, rst_tx_fall = 0;
  int      rst_tx_cycles = 0;
  int      rst_tx_count = 0;

  always @(posedge rst_core) rst_core_rise = $realtime;

  always @(negedge rst_core) begin
    rst_core_fall = $realtime;
    rst_core_fall_cycle = core_cycle;
  end

  always @(posedge rst_tx) begin
    rst_tx_rise = $realtime;
    rst_tx_count = 0;
  end

  always @(negedge rst_tx) begin
    rst_tx_fall = $realtime;
    rst_tx_cycles = rst_tx_count;
  end

  always @(posedge clk_tx) if (rst_tx) rst_tx_count++;

  realtime rx_rise [8];
  realtime rx_fall [8];

  for (genvar i = 0; i < 8; i++) begin : g_rx_monitor
    always @(posedge host_rx_reset[i]) rx_rise[i] = $realtime;
    always @(negedge host_rx_reset[i]) rx_fall[i] = $realtime;
  end

  // QSPI HOST
  // Mode 0 at 50 MHz by default. Data leaves the host 2 ns after each falling
  // edge, CS_N falls 10 ns before the first rising edge and rises 10 ns after
  // the last one, and CS_N stays high at least 20 ns: the assumed host figures.
  realtime     sck_half = 10.0;
  logic        host_oe = 1'b0;
  logic [3:0]  host_data = 4'h0;
  logic [3:0]  float_data = 4'h0;
  realtime     last_rise_time;
  realtime     cs_rise_time = 0;
  realtime     min_gap = 20.0;

  assign qspi_io_i = qspi_io_oe ? qspi_io_o : (host_oe ? host_data : float_data);

  always @(qspi_io_oe or host_oe)
    if (qspi_io_oe && host_oe) monitor_fail("switch and host drive the QSPI data lines together");

  always @(posedge qspi_io_oe)
    if (qspi_cs_n) monitor_fail("qspi_io_oe rose while CS_N is high");

  always @(posedge qspi_cs_n) begin
    #0.01;
    if (qspi_io_oe) monitor_fail("qspi_io_oe still high after CS_N rose");
  end

  task automatic clock_nibble(input logic [3:0] out_nibble, input bit drive,
                              output logic [3:0] in_nibble, output bit in_oe);
    #2.0;
    host_oe = drive;
    host_data = out_nibble;
    float_data = 4'($urandom);
    #(sck_half - 2.0);
    qspi_sck = 1'b1;
    last_rise_time = $realtime;
    in_nibble = qspi_io_o;
    in_oe = qspi_io_oe;
    #(sck_half);
    qspi_sck = 1'b0;
  endtask

  task automatic cs_low();
    realtime gap;
    gap = $realtime - cs_rise_time;
    if (gap < min_gap) #(min_gap - gap);
    qspi_cs_n = 1'b0;
  endtask

  task automatic cs_high();
    qspi_cs_n = 1'b1;
    host_oe = 1'b0;
    cs_rise_time = $realtime;
  endtask

  task automatic send_nibbles(input logic [63:0] value, input int count, inout int budget);
    logic [3:0] seen;
    bit         seen_oe;
    for (int i = count - 1; i >= 0; i--) begin
      if (budget == 0) return;
      clock_nibble(value[4*i +: 4], 1'b1, seen, seen_oe);
      if (seen_oe) fail("switch drives while the host sends");
      if (budget > 0) budget--;
    end
  endtask

  // Write; nibbles >= 0 cuts the transaction after that many clocks.
  realtime push_times[$];

  task automatic qspi_write(input logic [23:0] addr, input logic [31:0] words[$], input int nibbles = -1);
    int budget = nibbles;
    push_times = {};
    cs_low();
    send_nibbles({56'h0, CMD_WRITE}, 2, budget);
    send_nibbles({40'h0, addr}, 6, budget);
    foreach (words[i]) begin
      send_nibbles({32'h0, words[i]}, 8, budget);
      push_times.push_back(last_rise_time);
    end
    cs_high();
  endtask

  task automatic qspi_write1(input logic [23:0] addr, input logic [31:0] word);
    logic [31:0] words[$];
    words.push_back(word);
    qspi_write(addr, words);
  endtask

  // Read; the status bytes and words land in rd_status and rd_data.
  logic [7:0]  rd_status[$];
  logic [31:0] rd_data[$];
  realtime     request_time;

  task automatic qspi_read(input logic [23:0] addr, input int count, input int nibbles = -1);
    int         budget = nibbles;
    logic [3:0] seen;
    bit         seen_oe;
    logic [7:0] status;
    logic [31:0] data;
    rd_status = {};
    rd_data = {};
    cs_low();
    send_nibbles({56'h0, CMD_READ}, 2, budget);
    send_nibbles({40'h0, addr}, 6, budget);
    request_time = last_rise_time;
    if (budget == 0) begin
      cs_high();
      return;
    end
    for (int w = 0; w < count; w++) begin
      for (int t = 1; t <= 16; t++) begin
        clock_nibble(4'h0, 1'b0, seen, seen_oe);
        if (w == 0 && seen_oe) fail($sformatf("switch drives at turnaround clock %0d", t));
        if (w > 0 && !seen_oe) fail($sformatf("switch released the lines in burst word %0d", w));
      end
      for (int n = 0; n < 2; n++) begin
        clock_nibble(4'h0, 1'b0, seen, seen_oe);
        if (!seen_oe) fail("switch does not drive the status byte");
        status = {status[3:0], seen};
      end
      for (int n = 0; n < 8; n++) begin
        clock_nibble(4'h0, 1'b0, seen, seen_oe);
        if (!seen_oe) fail("switch does not drive the data word");
        data = {data[27:0], seen};
      end
      rd_status.push_back(status);
      rd_data.push_back(data);
    end
    cs_high();
  endtask

  task automatic qspi_status(output logic [7:0] status);
    logic [3:0] seen;
    bit         seen_oe;
    int         budget = -1;
    cs_low();
    send_nibbles({56'h0, CMD_STATUS}, 2, budget);
    for (int t = 1; t <= 2; t++) begin
      clock_nibble(4'h0, 1'b0, seen, seen_oe);
      if (seen_oe) fail($sformatf("switch drives at status turnaround clock %0d", t));
    end
    for (int n = 0; n < 2; n++) begin
      clock_nibble(4'h0, 1'b0, seen, seen_oe);
      if (!seen_oe) fail("switch does not drive the status command byte");
      status = {status[3:0], seen};
    end
    cs_high();
  endtask

  // Single-word reads of one address until 0xA5 or max_attempts.
  logic [7:0] attempt_status[$];

  task automatic read_retry(input logic [23:0] addr, output logic [31:0] data, output bit ok,
                            input int max_attempts = 4);
    attempt_status = {};
    ok = 1'b0;
    data = '0;
    for (int a = 0; a < max_attempts; a++) begin
      qspi_read(addr, 1);
      attempt_status.push_back(rd_status[0]);
      if (rd_status[0] == ST_VALID) begin
        data = rd_data[0];
        ok = 1'b1;
        return;
      end
    end
  endtask

  function automatic bit has_status(input logic [7:0] value);
    foreach (attempt_status[i]) if (attempt_status[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  // Local registers answer on the first attempt at 50 MHz.
  task automatic expect_local(input logic [23:0] addr, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    qspi_read(addr, 1);
    if (rd_status[0] != ST_VALID)
      fail($sformatf("read %06h %s: status %02h, expected A5", addr, what, rd_status[0]));
    else if ((rd_data[0] & mask) != (expected & mask))
      fail($sformatf("read %06h %s: %08h, expected %08h under mask %08h", addr, what,
                     rd_data[0], expected, mask));
  endtask

  task automatic read_local(input logic [23:0] addr, output logic [31:0] value);
    qspi_read(addr, 1);
    if (rd_status[0] != ST_VALID) fail($sformatf("read %06h: status %02h", addr, rd_status[0]));
    value = rd_data[0];
  endtask

  task automatic wait_core_ready(output logic [7:0] seen_or);
    logic [7:0] status;
    seen_or = '0;
    for (int i = 0; i < 200; i++) begin
      qspi_status(status);
      seen_or |= status;
      if (status[0]) return;
    end
    fail("core never reported ready on the status command");
  endtask

  task automatic clear_flags();
    qspi_write1(A_ERROR, 32'hFFFF_FFFF);
    qspi_write1(A_IRQ_STATUS, 32'hFFFF_FFFF);
    settle();
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // One clk_core cycle, changed on falling edges to stay clear of the sampling edge.
  task automatic pulse_input(input int which);
    wait (!rst_core);
    @(negedge clk_core);
    case (which)
      0: irq_pps_in = 1'b1;
      1: irq_swap_done = 1'b1;
      2: err_swap_refused = 1'b1;
      3: err_shadow_write = 1'b1;
      4: err_uncorrectable = 1'b1;
      default: ;
    endcase
    @(negedge clk_core);
    irq_pps_in = 1'b0;
    irq_swap_done = 1'b0;
    err_swap_refused = 1'b0;
    err_shadow_write = 1'b0;
    err_uncorrectable = 1'b0;
  endtask

  // holdover is a clk_core level, so it changes on a falling edge
  task automatic set_holdover(input logic value);
    @(negedge clk_core);
    holdover = value;
  endtask

  // A write has reached its register within 12 core cycles of CS_N rising.
  task automatic settle();
    wait_core(12);
  endtask

  // POWER-UP
  // Every case starts from a global reset so that a failure stays in its case.
  task automatic power_up(input realtime after = 200.0);
    arst = 1'b1;
    qspi_cs_n = 1'b1;
    qspi_sck = 1'b0;
    host_oe = 1'b0;
    sck_half = 10.0;
    tx_running = 1'b1;
    phy_int_n = 8'hFF;
    rx_clock_ok = 8'hFF;
    holdover = 1'b0;
    slave_latency = 3;
    #(100.0 + ($urandom % 1000) / 100.0);
    pending = 1'b0;
    bus_log = {};
    slave_mem.delete();
    slave_reads.delete();
    phy_left.clear();
    phy_right.clear();
    phy_left.out_delay = 0.001;
    phy_right.out_delay = 0.001;
    arst = 1'b0;
    phy_left.arst_seen = 1'b1;
    phy_right.arst_seen = 1'b1;
    cs_rise_time = $realtime - min_gap + after;
  endtask

  // CASES
  // ---------------------------------------------------------------------------

  task automatic case_power_up_first_read();
    realtime offsets[3] = '{2.0, 18.0, 300.0};
    begin_case("power_up_first_read");
    foreach (offsets[i]) begin
      power_up(offsets[i]);
      qspi_read(A_ID, 1);
      check(rd_status[0] == ST_VALID && rd_data[0] == 32'h4D54534E,
            $sformatf("first read of ID %0.0f ns after reset: status %02h data %08h",
                      offsets[i], rd_status[0], rd_data[0]));
      expect_local(A_VERSION, 32'h0001_0000, 32'hFFFF_FFFF, "VERSION after the first read");
    end

    // a remote read as the very first transaction
    power_up(2.0);
    qspi_read(24'h04_0005, 1);
    check(rd_status[0] == ST_VALID && rd_data[0] == {4'h0, 4'hA, 24'h040005},
          $sformatf("first remote read: status %02h data %08h", rd_status[0], rd_data[0]));
    wait_core(10);
    check(bus_log.size() == 1, $sformatf("%0d bus operations for the first remote read", bus_log.size()));
    end_case();
  endtask

  task automatic case_power_up_first_status();
    logic [7:0] status;
    begin_case("power_up_first_status");
    power_up(2.0);
    qspi_status(status);
    check(status == 8'h01, $sformatf("first status command %02h, expected 01", status));
    qspi_status(status);
    check(status == 8'h01, $sformatf("second status command %02h, expected 01", status));
    expect_local(A_ID, 32'h4D54534E);
    end_case();
  endtask

  task automatic case_power_up_first_write();
    logic [7:0] status;
    begin_case("power_up_first_write");
    power_up(2.0);
    qspi_write1(A_SCRATCH, 32'h1357_9BDF);
    expect_local(A_SCRATCH, 32'h1357_9BDF, 32'hFFFF_FFFF, "after the first write");
    qspi_status(status);
    check(status == 8'h01, $sformatf("status command %02h after the first write", status));
    end_case();
  endtask

  task automatic case_power_up_first_burst();
    logic [31:0] words[$];
    begin_case("power_up_first_burst");
    power_up(2.0);
    words = '{32'hA000_0001, 32'hA000_0002, 32'hA000_0003, 32'hA000_0004};
    qspi_write(24'h01_2_3_10, words);
    wait_core(20);
    check(bus_log.size() == 4, $sformatf("%0d bus operations for a 4-word first burst", bus_log.size()));
    foreach (bus_log[i])
      check(bus_log[i].we && bus_log[i].addr == 24'h012310 + 24'(i) && bus_log[i].data == words[i],
            $sformatf("bus op %0d: we %0d addr %06h data %08h", i, bus_log[i].we, bus_log[i].addr,
                      bus_log[i].data));
    end_case();
  endtask

  task automatic case_reset_outputs();
    int edges;
    begin_case("reset_outputs");
    power_up();
    qspi_write1(A_SCRATCH, 32'h5555_AAAA);
    #37.1;
    arst = 1'b1;
    phy_left.arst_seen = 1'b1;
    phy_right.arst_seen = 1'b1;
    #0.5;
    check(rst_core && rst_tx, "rst_core and rst_tx not asserted at once by arst");
    check(!m_req, "m_req high during arst");
    check(!qspi_io_oe, "qspi_io_oe high during arst");
    wait_core(3);
    check(host_irq_n, "host_irq_n low during arst");
    check(ct_delay == 16'd125, $sformatf("ct_delay %0d during arst", ct_delay));
    check(host_rx_reset == 8'h00 || host_rx_reset == 8'hFF, "host_rx_reset mixed during arst");
    #3.3;
    arst = 1'b0;
    phy_left.arst_seen = 1'b1;
    phy_right.arst_seen = 1'b1;

    // released on the second edge of each clock
    fork
      begin
        edges = 0;
        while (rst_core) begin
          @(posedge clk_core);
          edges++;
          #0.1;
        end
        check(edges == 2, $sformatf("rst_core released %0d clk_core edges after arst", edges));
      end
      begin
        int tx_edges = 0;
        while (rst_tx) begin
          @(posedge clk_tx);
          tx_edges++;
          #0.1;
        end
        check(tx_edges == 2, $sformatf("rst_tx released %0d clk_tx edges after arst", tx_edges));
      end
    join
    check(phy_reset_n == 8'hFF, $sformatf("phy_reset_n %02h after arst", phy_reset_n));
    check(host_rx_reset == 8'h00, $sformatf("host_rx_reset %02h after arst", host_rx_reset));
    check(host_irq_n, "host_irq_n low after arst");
    expect_local(A_SCRATCH, 32'h0, 32'hFFFF_FFFF, "cleared by arst");
    end_case();
  endtask

  task automatic case_global_reset_values();
    begin_case("global_reset_values");
    power_up();
    rx_clock_ok = 8'hFF;
    expect_local(A_ID, 32'h4D54534E, 32'hFFFF_FFFF, "ID");
    expect_local(A_VERSION, 32'h0001_0000, 32'hFFFF_FFFF, "VERSION");
    expect_local(A_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH");
    expect_local(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL");
    expect_local(A_STATUS, 32'h0000_FF03, 32'h0000_FF0B, "STATUS");
    expect_local(A_ERROR, 32'h0, 32'h0000_001F, "ERROR");
    expect_local(A_IRQ_STATUS, 32'h0, 32'h0000_FF7F, "IRQ_STATUS");
    expect_local(A_IRQ_MASK, 32'h0, 32'h0000_FF7F, "IRQ_MASK");
    expect_local(A_CT_DELAY, 32'd125, 32'h0000_FFFF, "CT_DELAY");
    expect_local(A_PHY_RESET, 32'h0, 32'h0000_00FF, "PHY_RESET");
    expect_local(A_PHY_INT, 32'h0, 32'h0000_00FF, "PHY_INT");
    check(ct_delay == 16'd125, $sformatf("ct_delay %0d after reset", ct_delay));
    check(phy_reset_n == 8'hFF, "phy_reset_n not all high after reset");
    check(host_rx_reset == 8'h00, "host_rx_reset set after reset");
    check(host_irq_n, "host_irq_n low after reset");
    check(!rst_core && !rst_tx, "domain reset still asserted");
    check(bus_log.size() == 0, "global reads reached the register bus");
    end_case();
  endtask

  task automatic case_global_access();
    logic [31:0] words[$];
    logic [31:0] expected[11];
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h8000_0001};
    logic [23:0] unlisted[6] = '{24'h00000B, 24'h00000F, 24'h00001F, 24'h000102, 24'h00F003, 24'h00FFFF};
    begin_case("global_access");
    power_up();

    // read-write registers
    foreach (patterns[i]) begin
      qspi_write1(A_SCRATCH, patterns[i]);
      expect_local(A_SCRATCH, patterns[i], 32'hFFFF_FFFF, "SCRATCH");
    end

    qspi_write1(A_CT_DELAY, 32'hABCD_1234);
    settle();
    expect_local(A_CT_DELAY, 32'h1234, 32'h0000_FFFF, "CT_DELAY");
    check(ct_delay == 16'h1234, $sformatf("ct_delay %04h after writing 1234", ct_delay));
    qspi_write1(A_CT_DELAY, 32'd0);
    settle();
    check(ct_delay == 16'h0000, "ct_delay not 0");
    qspi_write1(A_CT_DELAY, 32'hFFFF);
    settle();
    check(ct_delay == 16'hFFFF, "ct_delay not FFFF");
    qspi_write1(A_CT_DELAY, 32'd125);

    // IRQ_MASK holds bits 15:8 and 6:0
    qspi_write1(A_IRQ_MASK, 32'hFFFF_FFFF);
    expect_local(A_IRQ_MASK, 32'h0000_FF7F, 32'hFFFF_FFFF, "IRQ_MASK all ones");
    qspi_write1(A_IRQ_MASK, 32'h0);

    // PHY_RESET drives phy_reset_n and the receive resets
    qspi_write1(A_PHY_RESET, 32'h0000_00A6);
    settle();
    check(phy_reset_n == 8'h59, $sformatf("phy_reset_n %02h for PHY_RESET A6", phy_reset_n));
    check(host_rx_reset == 8'hA6, $sformatf("host_rx_reset %02h for PHY_RESET A6", host_rx_reset));
    expect_local(A_PHY_RESET, 32'hA6, 32'h0000_00FF, "PHY_RESET");
    qspi_write1(A_PHY_RESET, 32'h0);
    settle();
    check(phy_reset_n == 8'hFF && host_rx_reset == 8'h00, "PHY_RESET 0 did not release the PHYs");

    // read-only registers ignore writes
    qspi_write1(A_ID, 32'h0);
    qspi_write1(A_VERSION, 32'h0);
    qspi_write1(A_STATUS, 32'h0);
    qspi_write1(A_PHY_INT, 32'hFF);
    expect_local(A_ID, 32'h4D54534E, 32'hFFFF_FFFF, "ID after a write");
    expect_local(A_VERSION, 32'h0001_0000, 32'hFFFF_FFFF, "VERSION after a write");
    expect_local(A_STATUS, 32'h0000_FF03, 32'h0000_FF0B, "STATUS after a write");
    expect_local(A_PHY_INT, 32'h0, 32'h0000_00FF, "PHY_INT after a write");

    // CONTROL 0 starts nothing and CONTROL reads as 0
    qspi_write1(A_CONTROL, 32'h0);
    settle();
    check(!rst_core && !rst_tx && host_rx_reset == 8'h00, "CONTROL 0 started a reset");
    expect_local(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL");

    // unlisted addresses read 0 and ignore writes
    qspi_write1(A_SCRATCH, 32'h600D_F00D);
    foreach (unlisted[i]) begin
      qspi_write1(unlisted[i], 32'h0000_0001);
      settle();
      check(!rst_core, $sformatf("write of 1 to unlisted %06h started a core reset", unlisted[i]));
      expect_local(unlisted[i], 32'h0, 32'hFFFF_FFFF, "unlisted address");
    end
    expect_local(A_SCRATCH, 32'h600D_F00D, 32'hFFFF_FFFF, "SCRATCH after unlisted writes");

    // burst read of the whole block at full rate
    qspi_write1(A_SCRATCH, 32'h0BAD_CAFE);
    qspi_read(A_ID, 11);
    expected = '{32'h4D54534E, 32'h0001_0000, 32'h0BAD_CAFE, 32'h0, 32'h0000_FF03, 32'h0, 32'h0, 32'h0,
                 32'd125, 32'h0, 32'h0};
    foreach (expected[i]) begin
      logic [31:0] mask;
      mask = (i == 4) ? 32'h0000_FF0B : 32'hFFFF_FFFF;
      if (i == 5) mask = 32'h1F;
      if (i == 6) mask = 32'hFF7F;
      check(rd_status[i] == ST_VALID && (rd_data[i] & mask) == (expected[i] & mask),
            $sformatf("burst word %0d: status %02h data %08h, expected %08h", i, rd_status[i],
                      rd_data[i], expected[i]));
    end

    // burst write of the block
    words = '{32'h1111_2222, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0000_0003, 32'd77};
    qspi_write(A_SCRATCH, words);
    expect_local(A_SCRATCH, 32'h1111_2222, 32'hFFFF_FFFF, "SCRATCH from a burst");
    expect_local(A_IRQ_MASK, 32'h3, 32'h0000_FF7F, "IRQ_MASK from a burst");
    expect_local(A_CT_DELAY, 32'd77, 32'h0000_FFFF, "CT_DELAY from a burst");
    check(bus_log.size() == 0, $sformatf("%0d global accesses reached the register bus", bus_log.size()));
    end_case();
  endtask

  task automatic case_status_inputs();
    begin_case("status_inputs");
    power_up();
    rx_clock_ok = 8'h5C;
    wait_core(4);
    expect_local(A_STATUS, 32'h0000_5C03, 32'h0000_FF0B, "STATUS with rx_clock_ok 5C");
    rx_clock_ok = 8'hA3;
    set_holdover(1'b1);
    wait_core(4);
    expect_local(A_STATUS, 32'h0000_A30B, 32'h0000_FF0B, "STATUS with holdover");
    set_holdover(1'b0);
    rx_clock_ok = 8'hFF;
    wait_core(4);
    expect_local(A_STATUS, 32'h0000_FF03, 32'h0000_FF0B, "STATUS after holdover");
    phy_int_n = 8'h6E;
    wait_core(6);
    expect_local(A_PHY_INT, 32'h91, 32'h0000_00FF, "PHY_INT for phy_int_n 6E");
    phy_int_n = 8'hFF;
    end_case();
  endtask

  task automatic case_remote_access();
    logic [31:0] words[$];
    logic [23:0] addrs[6] = '{24'h010000, 24'h01_7_4_0F, 24'h020123, 24'h03_5_1FF, 24'h04001A, 24'hFF_FFFF};
    int          mark;
    begin_case("remote_access");
    power_up();
    slave_latency = 3;

    // single writes and reads of every remote block
    foreach (addrs[i]) begin
      mark = bus_log.size();
      qspi_write1(addrs[i], 32'hC0DE_0000 + i);
      wait_core(12);
      check(bus_log.size() == mark + 1 && bus_log[mark].we && bus_log[mark].addr == addrs[i]
            && bus_log[mark].data == 32'hC0DE_0000 + i,
            $sformatf("write to %06h not seen once on the bus", addrs[i]));
      mark = bus_log.size();
      qspi_read(addrs[i], 1);
      check(rd_status[0] == ST_VALID && rd_data[0] == 32'hC0DE_0000 + i,
            $sformatf("read %06h: status %02h data %08h", addrs[i], rd_status[0], rd_data[0]));
      wait_core(12);
      check(bus_log.size() == mark + 1 && !bus_log[mark].we && bus_log[mark].addr == addrs[i],
            $sformatf("single read of %06h gave %0d bus operations", addrs[i], bus_log.size() - mark));
    end

    // bursts
    words = {};
    for (int i = 0; i < 8; i++) words.push_back(32'hBEEF_0000 | (i * 32'h111));
    mark = bus_log.size();
    qspi_write(24'h01_2_2_F8, words);
    wait_core(12);
    check(bus_log.size() == mark + 8, $sformatf("%0d bus writes for 8 words", bus_log.size() - mark));
    for (int i = 0; i < 8 && mark + i < bus_log.size(); i++)
      check(bus_log[mark + i].we && bus_log[mark + i].addr == 24'h0122F8 + 24'(i)
            && bus_log[mark + i].data == words[i], $sformatf("burst write %0d on the bus", i));
    mark = bus_log.size();
    qspi_read(24'h01_2_2_F8, 8);
    foreach (words[i])
      check(rd_status[i] == ST_VALID && rd_data[i] == words[i],
            $sformatf("burst read %0d: status %02h data %08h", i, rd_status[i], rd_data[i]));
    wait_core(20);
    check(bus_log.size() == mark + 8, $sformatf("%0d bus reads for an 8-word burst", bus_log.size() - mark));
    for (int i = 0; i < 8 && mark + i < bus_log.size(); i++)
      check(!bus_log[mark + i].we && bus_log[mark + i].addr == 24'h0122F8 + 24'(i),
            $sformatf("burst read %0d address %06h", i, bus_log[mark + i].addr));

    // MDIO and global blocks stay local
    mark = bus_log.size();
    qspi_read(A_MDIO_LEFT, 1);
    qspi_read(A_MDIO_RIGHT, 1);
    qspi_read(A_SCRATCH, 1);
    wait_core(10);
    check(bus_log.size() == mark, "MDIO or global read reached the register bus");
    end_case();
  endtask

  task automatic case_read_latency_first();
    int latencies[4] = '{1, 2, 8, 14};
    begin_case("read_latency_first");
    power_up();
    foreach (latencies[i]) begin
      slave_latency = latencies[i];
      for (int rep = 0; rep < 6; rep++) begin
        logic [23:0] addr;
        addr = 24'h040000 + 24'(16 * i + rep);
        #(($urandom % 1280) / 100.0);
        qspi_read(addr, 1);
        check(rd_status[0] == ST_VALID && rd_data[0] == {4'h0, 4'hA, addr},
              $sformatf("k=%0d first attempt: status %02h data %08h", latencies[i], rd_status[0], rd_data[0]));
      end
    end
    end_case();
  endtask

  task automatic case_read_latency_burst();
    int latencies[3] = '{1, 10, 12};
    begin_case("read_latency_burst");
    power_up();
    foreach (latencies[i]) begin
      int mark;
      slave_latency = latencies[i];
      mark = bus_log.size();
      qspi_read(24'h030100 + 24'(64 * i), 16);
      foreach (rd_status[w])
        check(rd_status[w] == ST_VALID && rd_data[w] == {4'h0, 4'hA, 24'h030100 + 24'(64 * i + w)},
              $sformatf("k=%0d burst word %0d: status %02h data %08h", latencies[i], w, rd_status[w], rd_data[w]));
      wait_core(80);
      check(bus_log.size() == mark + 16,
            $sformatf("k=%0d: %0d bus reads for a 16-word burst", latencies[i], bus_log.size() - mark));
    end
    end_case();
  endtask

  task automatic case_read_retry_slow();
    int latencies[3] = '{24, 48, 50};
    begin_case("read_retry_slow");
    power_up();
    foreach (latencies[i]) begin
      logic [31:0] data;
      bit          ok;
      logic [23:0] addr;
      int          mark;
      slave_latency = latencies[i];
      addr = 24'h04_0000 + 24'(i);
      mark = bus_log.size();
      read_retry(addr, data, ok, 4);
      check(ok && attempt_status.size() == 2 && attempt_status[0] == ST_LATE,
            $sformatf("k=%0d: %0d attempts, first status %02h, expected 50 then A5", latencies[i],
                      attempt_status.size(), attempt_status[0]));
      check(data == {4'h0, 4'hA, addr}, $sformatf("k=%0d: data %08h", latencies[i], data));
      wait_core(80);
      check(bus_count(mark, 1'b0, addr) == 1 && bus_log.size() == mark + 1,
            $sformatf("k=%0d: %0d bus operations for a retried read", latencies[i], bus_log.size() - mark));
    end
    end_case();
  endtask

  task automatic case_read_retry_rules();
    logic [31:0] data;
    bit          ok;
    int          mark;
    begin_case("read_retry_rules");
    power_up();

    // a delivered read is never served again
    slave_latency = 3;
    mark = bus_log.size();
    qspi_read(24'h010010, 1);
    qspi_read(24'h010010, 1);
    check(rd_status[0] == ST_VALID && rd_data[0] == {4'h1, 4'hA, 24'h010010},
          $sformatf("second read after delivery: status %02h data %08h", rd_status[0], rd_data[0]));
    wait_core(10);
    check(bus_count(mark, 1'b0, 24'h010010) == 2, "read after delivery did not reach the bus again");

    // a write between the attempts starts a new read
    slave_latency = 24;
    mark = bus_log.size();
    qspi_read(24'h010020, 1);
    check(rd_status[0] == ST_LATE, $sformatf("k=24 first attempt %02h", rd_status[0]));
    wait_core(40);
    qspi_write1(A_SCRATCH, 32'h1);
    read_retry(24'h010020, data, ok, 4);
    check(ok && data == {4'h1, 4'hA, 24'h010020},
          $sformatf("read after an intervening write: data %08h, expected the second bus read", data));
    wait_core(40);
    check(bus_count(mark, 1'b0, 24'h010020) == 2,
          $sformatf("%0d bus reads with a write between attempts", bus_count(mark, 1'b0, 24'h010020)));

    // another address while a read is outstanding
    slave_latency = 60;
    mark = bus_log.size();
    qspi_read(24'h010030, 1);
    check(rd_status[0] == ST_LATE, $sformatf("k=60 first attempt %02h", rd_status[0]));
    qspi_read(24'h010031, 1);
    check(rd_status[0] == ST_BUSY, $sformatf("read behind an outstanding one: %02h, expected 53", rd_status[0]));
    read_retry(24'h010030, data, ok, 4);
    check(ok && data == {4'h0, 4'hA, 24'h010030}, $sformatf("outstanding read data %08h", data));
    slave_latency = 3;
    read_retry(24'h010031, data, ok, 2);
    check(ok && data == {4'h0, 4'hA, 24'h010031}, $sformatf("later read data %08h", data));
    wait_core(10);
    check(bus_count(mark, 1'b0, 24'h010030) == 1 && bus_count(mark, 1'b0, 24'h010031) == 1,
          "0x53 case: wrong number of bus reads");

    // a local read while a remote one is outstanding
    // Whether a local read waits for the remote one is left open, but its data must be right.
    slave_latency = 60;
    mark = bus_log.size();
    qspi_read(24'h010040, 1);
    qspi_read(A_ID, 1);
    check(rd_status[0] != ST_VALID || rd_data[0] == 32'h4D54534E, "local read behind a remote one: wrong data");
    read_retry(24'h010040, data, ok, 6);
    check(ok && data == {4'h0, 4'hA, 24'h010040}, $sformatf("remote read data %08h", data));
    end_case();
  endtask

  task automatic case_write_read_order();
    logic [31:0] words[$];
    logic [31:0] data;
    bit          ok;
    int          mark;
    begin_case("write_read_order");
    power_up();
    slave_latency = 40;
    for (int i = 0; i < 6; i++) words.push_back(32'h7000_0000 + i);
    mark = bus_log.size();
    qspi_write(24'h02_0_0_40, words);
    qspi_write1(24'h02_0_0_45, 32'h7000_00FF);
    read_retry(24'h02_0_0_45, data, ok, 30);
    check(ok && data == 32'h7000_00FF, $sformatf("read behind queued writes: ok %0d data %08h", ok, data));
    wait_core(10);
    check(bus_log.size() == mark + 8, $sformatf("%0d bus operations, expected 8", bus_log.size() - mark));
    for (int i = 0; i < 7 && mark + i < bus_log.size(); i++)
      check(bus_log[mark + i].we, $sformatf("bus op %0d is not a write", i));
    if (bus_log.size() == mark + 8)
      check(!bus_log[mark + 7].we && bus_log[mark + 7].addr == 24'h020045, "read not last on the bus");
    end_case();
  endtask

  task automatic case_cut_transactions();
    logic [31:0] words[$];
    int          mark;
    begin_case("cut_transactions");
    power_up();
    words = '{32'h1111_1111, 32'h2222_2222, 32'h3333_3333};

    // cut inside the second word, after one nibble of it, and in the address
    mark = bus_log.size();
    qspi_write(24'h010100, words, 2 + 6 + 8 + 5);
    qspi_write(24'h010200, words, 2 + 6 + 8 + 1);
    qspi_write(24'h010300, words, 2 + 4);
    qspi_write(24'h010400, words, 2 + 6 + 7);
    wait_core(20);
    check(bus_log.size() == mark + 2, $sformatf("%0d bus writes from cut transactions, expected 2",
                                                bus_log.size() - mark));
    check(bus_count(mark, 1'b1, 24'h010100) == 1 && bus_count(mark, 1'b1, 24'h010101) == 0,
          "cut second word carried out");
    check(bus_count(mark, 1'b1, 24'h010200) == 1 && bus_count(mark, 1'b1, 24'h010201) == 0,
          "word cut after one nibble carried out");

    // a cut write to a local register
    qspi_write1(A_SCRATCH, 32'h0000_0042);
    qspi_write(A_SCRATCH, words, 2 + 6 + 7);
    expect_local(A_SCRATCH, 32'h0000_0042, 32'hFFFF_FFFF, "SCRATCH after a cut word");

    // a read cut before its address is complete is never requested
    mark = bus_log.size();
    qspi_read(24'h010500, 1, 2 + 5);
    wait_core(20);
    check(bus_log.size() == mark, "read cut in the address reached the bus");

    // the next transaction is served normally
    qspi_read(24'h010100, 1);
    check(rd_status[0] == ST_VALID && rd_data[0] == 32'h1111_1111,
          $sformatf("read after cut transactions: %02h %08h", rd_status[0], rd_data[0]));
    end_case();
  endtask

  task automatic case_bus_timeout();
    logic [31:0] data;
    bit          ok;
    logic [7:0]  status;
    int          mark;
    begin_case("bus_timeout");
    power_up();

    // acknowledge in the 64th cycle is in time
    slave_latency = 64;
    qspi_write1(24'h010600, 32'h6464_6464);
    wait_core(80);
    read_retry(24'h010600, data, ok, 6);
    check(ok && data == 32'h6464_6464, $sformatf("k=64 read: ok %0d data %08h", ok, data));
    wait_core(80);
    expect_local(A_ERROR, 32'h0, 32'h1, "ERROR bit 0 after k=64");
    expect_local(A_IRQ_STATUS, 32'h0, 32'h1, "IRQ_STATUS bit 0 after k=64");

    // acknowledge in the 65th cycle is too late
    slave_latency = 65;
    qspi_write1(24'h010601, 32'h6565_6565);
    wait_core(90);
    expect_local(A_ERROR, 32'h1, 32'h1, "ERROR bit 0 after a k=65 write");
    expect_local(A_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS bit 0 after a k=65 write");
    check(host_irq_n, "host_irq_n low with IRQ_MASK 0");
    clear_flags();
    expect_local(A_ERROR, 32'h0, 32'h1, "ERROR bit 0 after clearing");
    // Whether a retry is served from a timed-out request differs between the
    // interface note and the unit note, so only the 51 and the absence of A5 are checked.
    read_retry(24'h010602, data, ok, 4);
    check(!ok, "k=65 read answered with A5");
    check(has_status(ST_TIMEOUT), $sformatf("k=65 read never answered 51 (first %02h)", attempt_status[0]));
    wait_core(90);
    expect_local(A_ERROR, 32'h1, 32'h1, "ERROR bit 0 after a k=65 read");

    // no acknowledge at all
    clear_flags();
    slave_latency = 0;
    read_retry(24'h010603, data, ok, 4);
    check(!ok, "unacknowledged read answered with A5");
    check(has_status(ST_TIMEOUT), "unacknowledged read never answered 51");
    wait_core(90);
    expect_local(A_ERROR, 32'h1, 32'h1F, "ERROR after an unacknowledged read");
    qspi_write1(A_IRQ_MASK, 32'h1);
    settle();
    check(!host_irq_n, "host_irq_n high with a masked-in time-out");

    // the master serves the next request normally
    clear_flags();
    settle();
    check(host_irq_n, "host_irq_n low after clearing IRQ_STATUS");
    slave_latency = 3;
    read_retry(24'h010603, data, ok, 3);
    check(ok && data[23:0] == 24'h010603,
          $sformatf("re-read of a timed-out address with the slave answering: ok %0d data %08h", ok, data));
    mark = bus_log.size();
    qspi_write1(24'h010604, 32'h0000_ABCD);
    read_retry(24'h010604, data, ok, 2);
    check(ok && data == 32'h0000_ABCD, $sformatf("access after time-outs: %08h", data));
    qspi_status(status);
    check(status == 8'h01, $sformatf("status command %02h after time-outs", status));
    end_case();
  endtask

  task automatic case_error_irq();
    logic [31:0] value;
    int          sources[5] = '{2, 3, 4, 0, 1};
    int          error_bit[5] = '{2, 3, 4, -1, -1};
    int          irq_bit[5] = '{0, 0, 0, 1, 2};
    begin_case("error_irq");
    power_up();

    // every pulse source
    foreach (sources[i]) begin
      pulse_input(sources[i]);
      wait_core(4);
      if (error_bit[i] >= 0)
        expect_local(A_ERROR, 32'(1) << error_bit[i], 32'h1F, $sformatf("ERROR for source %0d", i));
      expect_local(A_IRQ_STATUS, 32'(1) << irq_bit[i], 32'hFF0F, $sformatf("IRQ_STATUS for source %0d", i));
      check(host_irq_n, "host_irq_n low with IRQ_MASK 0");
      qspi_write1(A_IRQ_MASK, 32'(1) << irq_bit[i]);
      settle();
      check(!host_irq_n, $sformatf("host_irq_n high with IRQ_STATUS bit %0d masked in", irq_bit[i]));
      qspi_write1(A_IRQ_MASK, ~(32'(1) << irq_bit[i]));
      settle();
      check(host_irq_n, $sformatf("host_irq_n low with IRQ_STATUS bit %0d masked out", irq_bit[i]));
      qspi_write1(A_IRQ_MASK, 32'h0);

      // RW1C: zeros change nothing, ones clear
      qspi_write1(A_ERROR, 32'h0);
      qspi_write1(A_IRQ_STATUS, 32'h0);
      if (error_bit[i] >= 0)
        expect_local(A_ERROR, 32'(1) << error_bit[i], 32'h1F, "ERROR after writing 0");
      expect_local(A_IRQ_STATUS, 32'(1) << irq_bit[i], 32'hFF0F, "IRQ_STATUS after writing 0");
      clear_flags();
      expect_local(A_ERROR, 32'h0, 32'h1F, "ERROR after clearing");
      expect_local(A_IRQ_STATUS, 32'h0, 32'hFF0F, "IRQ_STATUS after clearing");
    end

    // RW1C of one bit leaves the others
    pulse_input(2);
    pulse_input(4);
    wait_core(4);
    qspi_write1(A_ERROR, 32'h4);
    expect_local(A_ERROR, 32'h10, 32'h1F, "ERROR after clearing bit 2 only");
    clear_flags();

    // holdover raises bit 3 on its rising edge only
    set_holdover(1'b1);
    wait_core(4);
    expect_local(A_IRQ_STATUS, 32'h8, 32'hFF0F, "IRQ_STATUS on holdover");
    qspi_write1(A_IRQ_STATUS, 32'h8);
    wait_core(4);
    expect_local(A_IRQ_STATUS, 32'h0, 32'hFF0F, "IRQ_STATUS bit 3 while holdover stays high");
    set_holdover(1'b0);
    wait_core(4);
    expect_local(A_IRQ_STATUS, 32'h0, 32'hFF0F, "IRQ_STATUS on the end of holdover");
    set_holdover(1'b1);
    wait_core(4);
    expect_local(A_IRQ_STATUS, 32'h8, 32'hFF0F, "IRQ_STATUS on a second holdover");
    set_holdover(1'b0);
    clear_flags();

    // a PHY interrupt keeps its bit set until the PHY releases the pin
    for (int p = 0; p < 8; p++) begin
      phy_int_n = ~(8'(1) << p);
      wait_core(6);
      expect_local(A_IRQ_STATUS, 32'(1) << (8 + p), 32'hFF0F, $sformatf("IRQ_STATUS for PHY %0d", p));
      expect_local(A_PHY_INT, 32'(1) << p, 32'hFF, $sformatf("PHY_INT for PHY %0d", p));
      qspi_write1(A_IRQ_MASK, 32'(1) << (8 + p));
      settle();
      check(!host_irq_n, $sformatf("host_irq_n high for PHY %0d", p));
      qspi_write1(A_IRQ_STATUS, 32'hFFFF_FFFF);
      expect_local(A_IRQ_STATUS, 32'(1) << (8 + p), 32'hFF0F, "IRQ_STATUS cleared while the PHY holds");
      phy_int_n = 8'hFF;
      wait_core(6);
      qspi_write1(A_IRQ_STATUS, 32'hFFFF_FFFF);
      expect_local(A_IRQ_STATUS, 32'h0, 32'hFF0F, "IRQ_STATUS after the PHY released");
      settle();
      check(host_irq_n, $sformatf("host_irq_n low after PHY %0d released", p));
      qspi_write1(A_IRQ_MASK, 32'h0);
    end
    expect_local(A_ERROR, 32'h0, 32'h1F, "ERROR at the end");
    end_case();
  endtask

  task automatic fifo_burst(input int latency, input int count, input logic [23:0] base,
                            output int carried, output logic [7:0] status);
    logic [31:0] words[$];
    int          mark;
    int          last_index;
    slave_latency = latency;
    for (int i = 0; i < count; i++) words.push_back(32'hF1F0_0000 | i);
    mark = bus_log.size();
    qspi_write(base, words);

    // wait for the master to drain
    for (int i = 0; i < 400; i++) begin
      int size;
      size = bus_log.size();
      wait_core(latency + 20);
      if (bus_log.size() == size && !pending) break;
    end
    carried = bus_log.size() - mark;
    last_index = -1;
    for (int i = mark; i < bus_log.size(); i++) begin
      int index;
      index = int'(bus_log[i].addr - base);
      check(bus_log[i].we && index > last_index && index < count && bus_log[i].data == words[index],
            $sformatf("write %0d: addr %06h data %08h out of order or mispaired", i - mark,
                      bus_log[i].addr, bus_log[i].data));
      last_index = index;
    end
    qspi_status(status);
  endtask

  task automatic case_write_fifo_fast_slave();
    int          carried;
    logic [7:0]  status;
    begin_case("write_fifo_fast_slave");
    power_up();
    fifo_burst(9, 40, 24'h010800, carried, status);
    check(carried == 40, $sformatf("k=9: %0d of 40 back-to-back writes carried out", carried));
    check(status == 8'h01, $sformatf("k=9: status command %02h", status));
    expect_local(A_ERROR, 32'h0, 32'h1F, "ERROR after k=9 burst");
    fifo_burst(1, 64, 24'h010900, carried, status);
    check(carried == 64, $sformatf("k=1: %0d of 64 back-to-back writes carried out", carried));
    check(status == 8'h01, $sformatf("k=1: status command %02h", status));
    end_case();
  endtask

  task automatic case_write_fifo_slow_slave();
    int          carried;
    logic [7:0]  status;
    logic [31:0] data;
    bit          ok;
    int          mark;
    begin_case("write_fifo_slow_slave");
    power_up();

    // 20 words fit at k=50
    fifo_burst(50, 20, 24'h010A00, carried, status);
    check(carried == 20, $sformatf("k=50: %0d of 20 writes carried out", carried));
    check(status == 8'h01, $sformatf("k=50, 20 words: status command %02h", status));
    expect_local(A_ERROR, 32'h0, 32'h1F, "ERROR after 20 slow writes");

    // 40 words overflow
    fifo_burst(48, 40, 24'h010B00, carried, status);
    check(carried >= 20 && carried < 40, $sformatf("k=48: %0d of 40 writes carried out", carried));
    $display("    write_fifo_slow_slave: %0d of 40 back-to-back writes carried out at k=48", carried);
    check(bus_count(0, 1'b1, 24'h010B00 + 24'd19) == 1, "k=48: word 19 of the burst was dropped");
    check(status == 8'h03, $sformatf("status command %02h after dropped writes, expected 03", status));
    qspi_status(status);
    check(status == 8'h01, $sformatf("second status command %02h, expected 01", status));
    expect_local(A_ERROR, 32'h2, 32'h1F, "ERROR bit 1 after dropped writes");
    expect_local(A_IRQ_STATUS, 32'h1, 32'hFF0F, "IRQ_STATUS bit 0 after dropped writes");
    clear_flags();

    // a read waits behind a full FIFO and still gets one bus read
    slave_latency = 48;
    begin
      logic [31:0] words[$];
      for (int i = 0; i < 24; i++) words.push_back(32'hE000_0000 | i);
      mark = bus_log.size();
      qspi_write(24'h010C00, words);
    end
    read_retry(24'h010C10, data, ok, 60);
    check(ok, "read behind a full write FIFO never answered A5");
    if (bus_count(mark, 1'b1, 24'h010C10) == 1)
      check(data == 32'hE000_0010, $sformatf("read behind a full FIFO: %08h, expected E0000010", data));
    wait_core(200);
    check(bus_count(mark, 1'b0, 24'h010C10) == 1,
          $sformatf("%0d bus reads for one retried read", bus_count(mark, 1'b0, 24'h010C10)));
    check(!bus_log[bus_log.size() - 1].we, "read not after every queued write");
    end_case();
  endtask

  task automatic case_core_reset();
    logic [31:0] words[$];
    logic [7:0]  status;
    logic [7:0]  seen_or;
    realtime     length;
    int          mark;
    begin_case("core_reset");
    power_up();

    // state that must survive, and flags that must not
    qspi_write1(A_SCRATCH, 32'hCAFE_F00D);
    qspi_write1(A_IRQ_MASK, 32'h0000_0F02);
    qspi_write1(A_CT_DELAY, 32'd200);
    qspi_write1(A_PHY_RESET, 32'h0000_0011);
    slave_latency = 0;
    qspi_write1(24'h010D00, 32'h0);
    wait_core(80);
    pulse_input(0);
    wait_core(4);
    expect_local(A_ERROR, 32'h1, 32'h1F, "ERROR before the reset");
    expect_local(A_IRQ_STATUS, 32'h3, 32'hFF0F, "IRQ_STATUS before the reset");
    check(!host_irq_n, "host_irq_n high before the reset");
    slave_latency = 3;

    // CONTROL bit 0 alone
    mark = bus_log.size();
    rst_core_rise = 0;
    qspi_write1(A_CONTROL, 32'h1);
    qspi_status(status);
    check(status[0] == 1'b0, $sformatf("status command %02h during the core reset", status));
    check(rst_core, "rst_core not asserted after CONTROL bit 0");
    check(!rst_tx, "rst_tx asserted by CONTROL bit 0");
    check(host_rx_reset == 8'h11, $sformatf("host_rx_reset %02h during the core reset", host_rx_reset));
    wait_core_ready(seen_or);
    length = rst_core_fall - rst_core_rise;
    check(rst_core_rise > 0 && length >= 16 * CORE_PERIOD - 0.01 && length <= 18 * CORE_PERIOD + 0.01,
          $sformatf("rst_core held %0.1f ns (%0.2f cycles)", length, length / CORE_PERIOD));
    check(!seen_or[1], "status command reported a dropped write");

    // kept and cleared
    expect_local(A_STATUS, 32'h3, 32'h3, "STATUS after the core reset");
    expect_local(A_SCRATCH, 32'hCAFE_F00D, 32'hFFFF_FFFF, "SCRATCH kept");
    expect_local(A_IRQ_MASK, 32'h0000_0F02, 32'h0000_FF0F, "IRQ_MASK kept");
    expect_local(A_CT_DELAY, 32'd200, 32'h0000_FFFF, "CT_DELAY kept");
    expect_local(A_PHY_RESET, 32'h11, 32'hFF, "PHY_RESET kept");
    check(ct_delay == 16'd200 && phy_reset_n == 8'hEE, "ct_delay or phy_reset_n changed by the core reset");
    expect_local(A_ERROR, 32'h0, 32'h1F, "ERROR after the reset");
    expect_local(A_IRQ_STATUS, 32'h0, 32'hFF0F, "IRQ_STATUS after the reset");
    check(host_irq_n, "host_irq_n low after the reset");
    check(bus_log.size() == mark, "register bus used during the core reset");

    // a second burst word lands inside the reset and is dropped
    words = '{32'h0000_0001, 32'h0};
    qspi_write(A_CONTROL, words);
    wait_core_ready(seen_or);
    qspi_status(status);
    check(seen_or[1] || status[1], "write dropped in the reset not shown by the status command");
    expect_local(A_ERROR, 32'h2, 32'h1F, "ERROR after a write dropped in the reset");
    expect_local(A_IRQ_STATUS, 32'h1, 32'hFF0F, "IRQ_STATUS after a write dropped in the reset");
    check(bus_log.size() == mark, "register bus used during the core reset");

    // a read answered 52 is read again after the reset
    qspi_write1(A_CONTROL, 32'h1);
    mark = bus_log.size();
    qspi_read(24'h010D02, 1);
    check(rd_status[0] == ST_RESET, $sformatf("read during the core reset: %02h, expected 52", rd_status[0]));
    wait_core_ready(seen_or);
    begin
      logic [31:0] data;
      bit          ok;
      read_retry(24'h010D02, data, ok, 2);
      check(ok && data == {4'h0, 4'hA, 24'h010D02},
            $sformatf("re-read after 52: ok %0d data %08h", ok, data));
    end
    wait_core(10);
    check(bus_count(mark, 1'b0, 24'h010D02) == 1,
          $sformatf("%0d bus reads for a read answered 52 and read again", bus_count(mark, 1'b0, 24'h010D02)));

    // registers and bus work again
    qspi_write1(24'h010D01, 32'h0000_0D01);
    qspi_read(24'h010D01, 1);
    check(rd_status[0] == ST_VALID && rd_data[0] == 32'h0000_0D01, "remote access after the core reset");
    expect_local(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the core reset");
    qspi_write1(A_PHY_RESET, 32'h0);
    end_case();
  endtask

  // Reads at 50 MHz whose request reaches the master across the end of a
  // core reset. Even steps read a remote register, odd steps SCRATCH.
  task automatic case_core_reset_read_sweep();
    int      valid_reads = 0, reset_reads = 0;
    int      earliest = 1000;
    begin_case("core_reset_read_sweep");
    power_up();
    slave_latency = 3;
    qspi_write1(A_SCRATCH, 32'h5CA7_C400);

    for (int step = 0; step < 160; step++) begin
      logic [23:0] addr;
      logic [7:0]  seen_or;
      bit          remote;
      int          mark;
      remote = (step % 2) == 0;
      addr = remote ? 24'h011000 + 24'(step) : A_SCRATCH;
      qspi_write1(A_CONTROL, 32'h1);
      #(step * 1.03);
      mark = bus_log.size();
      qspi_read(addr, 1);
      wait_core_ready(seen_or);
      wait_core(8);
      if (rd_status[0] == ST_VALID) begin
        valid_reads++;
        if (remote) begin
          check(bus_log.size() == mark + 1, $sformatf("step %0d: %0d bus reads for one valid read", step,
                                                      bus_log.size() - mark));
          if (bus_log.size() == mark + 1) begin
            int offset;
            offset = int'(bus_log[mark].cycle - 1 - rst_core_fall_cycle);
            check(offset >= 0, $sformatf("step %0d: m_req %0d cycles before the end of the reset", step, -offset));
            if (offset < earliest) earliest = offset;
          end
          check(rd_data[0] == {4'h0, 4'hA, addr}, $sformatf("step %0d: data %08h", step, rd_data[0]));
        end else begin
          check(rd_data[0] == 32'h5CA7_C400, $sformatf("step %0d: SCRATCH %08h", step, rd_data[0]));
        end
      end else if (rd_status[0] == ST_RESET) begin
        reset_reads++;
        check(bus_log.size() == mark, $sformatf("step %0d: answered 52 but read the bus", step));
      end else begin
        fail($sformatf("step %0d: status %02h, expected 52 or A5", step, rd_status[0]));
      end
    end
    check(valid_reads > 0 && reset_reads > 0,
          $sformatf("sweep did not cross the end of the reset (%0d valid, %0d in reset)", valid_reads, reset_reads));

    // m_req is registered after the read is taken and decoded, so a read
    // taken in the first cycle after the reset reaches m_req within 3 cycles
    check(earliest <= 3, $sformatf("earliest m_req %0d cycles after the end of the reset", earliest));
    $display("    core_reset_read_sweep: %0d valid, %0d answered 52, earliest m_req %0d cycles after release",
             valid_reads, reset_reads, earliest);
    end_case();
  endtask

  // The second word of a CONTROL burst is pushed 8 SCK periods after the
  // first. At 50 MHz it always lands inside the reset, so the period is swept
  // from 20 ns to 40 ns to move it across the end of the reset.
  task automatic case_core_reset_write_sweep();
    int dropped_count = 0, kept_count = 0;
    int mark;
    begin_case("core_reset_write_sweep");
    power_up();
    slave_latency = 3;

    for (int step = 0; step <= 100; step++) begin
      logic [31:0] words[$];
      logic [7:0]  seen_or;
      logic [7:0]  status;
      realtime     offset;
      bit          dropped;
      words = '{32'h0000_0001, 32'h0};
      sck_half = 10.0 + step * 0.1;
      qspi_write(A_CONTROL, words);
      sck_half = 10.0;
      wait_core_ready(seen_or);
      qspi_status(status);
      dropped = seen_or[1] || status[1];
      offset = push_times[1] - rst_core_fall;
      if (dropped) dropped_count++;
      else kept_count++;
      check(!(dropped && offset >= 0.0),
            $sformatf("period %0.1f ns: word pushed %0.1f ns after the reset ended was dropped",
                      2 * (10.0 + step * 0.1), offset));
      // a word pushed in the last few cycles of the reset may go either way
      check(!(!dropped && offset <= -6 * CORE_PERIOD),
            $sformatf("period %0.1f ns: word pushed %0.1f ns before the reset ended was accepted",
                      2 * (10.0 + step * 0.1), -offset));
    end
    check(dropped_count > 0 && kept_count > 0,
          $sformatf("sweep did not cross the end of the reset (%0d dropped, %0d kept)", dropped_count, kept_count));
    qspi_write1(A_ERROR, 32'hFFFF_FFFF);

    // at 50 MHz the next transaction is the earliest write after the reset
    for (int step = 0; step < 12; step++) begin
      logic [7:0] seen_or;
      qspi_write1(A_CONTROL, 32'h1);
      #(step * 1.1);
      mark = bus_log.size();
      qspi_write1(24'h011800 + 24'(step), 32'h5EED_0000 + step);
      wait_core(8);
      wait_core_ready(seen_or);
      if (bus_log.size() == mark + 1)
        check(bus_log[mark].addr == 24'h011800 + 24'(step) && bus_log[mark].data == 32'h5EED_0000 + step
              && bus_log[mark].cycle - 1 > rst_core_fall_cycle, $sformatf("step %0d: write after the reset", step));
      else
        check(push_times[0] < rst_core_fall,
              $sformatf("step %0d: write pushed %0.1f ns after the reset ended was not carried out", step,
                        push_times[0] - rst_core_fall));
    end
    $display("    core_reset_write_sweep: %0d dropped, %0d kept", dropped_count, kept_count);
    end_case();
  endtask

  task automatic case_tx_reset();
    logic [31:0] data;
    bit          ok;
    begin_case("tx_reset");
    power_up();
    slave_latency = 3;
    rst_tx_cycles = 0;
    qspi_write1(A_CONTROL, 32'h2);
    wait_core(6);
    check(rst_tx, "rst_tx not asserted after CONTROL bit 1");
    check(!rst_core && host_rx_reset == 8'h00, "CONTROL bit 1 reset another domain");
    qspi_write1(24'h011900, 32'h7777_0000);
    read_retry(24'h011900, data, ok, 2);
    check(ok && data == 32'h7777_0000, "register access during the clk_tx reset");
    #500;
    check(!rst_tx, "rst_tx still asserted");
    check(rst_tx_cycles >= 16 && rst_tx_fall - rst_tx_rise <= 16 * CORE_PERIOD + 3 * TX_PERIOD + 0.01,
          $sformatf("rst_tx held %0d clk_tx cycles (%0.1f ns)", rst_tx_cycles, rst_tx_fall - rst_tx_rise));
    expect_local(A_STATUS, 32'h3, 32'h3, "STATUS after the clk_tx reset");

    // with clk_tx stopped the reset cannot end, which STATUS bit 1 must show
    qspi_write1(A_CONTROL, 32'h2);
    @(negedge clk_tx);
    tx_running = 1'b0;
    #400;
    check(rst_tx, "rst_tx released without clk_tx");
    expect_local(A_STATUS, 32'h1, 32'h3, "STATUS while clk_tx is held in reset");
    tx_running = 1'b1;
    #100;
    check(!rst_tx, "rst_tx not released after clk_tx returned");
    expect_local(A_STATUS, 32'h3, 32'h3, "STATUS after clk_tx returned");
    expect_local(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the clk_tx reset");
    end_case();
  endtask

  task automatic wait_rx_reset();
    for (int i = 0; i < 20 && host_rx_reset == 8'h00; i++) @(posedge clk_core);
    #0.1;
  endtask

  task automatic case_rx_reset();
    begin_case("rx_reset");
    power_up();
    for (int p = 0; p < 8; p++) begin
      realtime length;
      rx_rise[p] = 0;
      rx_fall[p] = 0;
      qspi_write1(A_CONTROL, 32'(1) << (8 + p));
      wait_rx_reset();
      check(host_rx_reset == 8'(1) << p, $sformatf("host_rx_reset %02h for CONTROL bit %0d", host_rx_reset, 8 + p));
      check(!rst_core && !rst_tx, $sformatf("CONTROL bit %0d reset another domain", 8 + p));
      #400;
      length = rx_fall[p] - rx_rise[p];
      check(host_rx_reset == 8'h00, "host_rx_reset still set");
      check(length >= 16 * CORE_PERIOD - 0.01 && length <= 17 * CORE_PERIOD + 0.01,
            $sformatf("host_rx_reset[%0d] held %0.2f cycles", p, length / CORE_PERIOD));
    end

    // all at once, and with PHY_RESET holding one port
    qspi_write1(A_PHY_RESET, 32'h0000_0080);
    qspi_write1(A_CONTROL, 32'h0000_FF00);
    settle();
    check(host_rx_reset == 8'hFF, $sformatf("host_rx_reset %02h for CONTROL FF00", host_rx_reset));
    #400;
    check(host_rx_reset == 8'h80, $sformatf("host_rx_reset %02h with PHY_RESET 80", host_rx_reset));
    check(phy_reset_n == 8'h7F, $sformatf("phy_reset_n %02h with PHY_RESET 80", phy_reset_n));
    qspi_write1(A_PHY_RESET, 32'h0);
    settle();
    check(host_rx_reset == 8'h00 && phy_reset_n == 8'hFF, "PHY_RESET 0 did not release port 7");
    expect_local(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after receive resets");
    end_case();
  endtask

  // MDIO
  function automatic logic [31:0] mdio_command(input logic [1:0] op, input logic [4:0] phy,
                                               input logic [4:0] register, input logic [15:0] data);
    return {op, phy, register, 4'h0, data};
  endfunction

  task automatic wait_frames(input int side, input int count, input realtime limit);
    realtime start = $realtime;
    while ($realtime - start < limit) begin
      if (side == 0 && phy_left.frames.size() >= count) return;
      if (side == 1 && phy_right.frames.size() >= count) return;
      #200;
    end
  endtask

  task automatic check_frame(input int side, input int index, input logic [1:0] op, input logic [4:0] phy,
                             input logic [4:0] register, input logic [15:0] data);
    tb_mdio_pkg::frame_t frame;
    logic [31:0]         expected;
    logic [31:0]         driven;
    int                  count;
    count = side == 0 ? phy_left.frames.size() : phy_right.frames.size();
    if (index >= count) begin
      fail($sformatf("MDIO %0d: frame %0d missing", side, index));
      return;
    end
    frame = side == 0 ? phy_left.frames[index] : phy_right.frames[index];
    if (op == 2'b01) begin
      expected = {2'b01, 2'b01, phy, register, 2'b10, data};
      driven = 32'hFFFF_FFFF;
    end else begin
      expected = {2'b01, 2'b10, phy, register, 2'b10, data};
      driven = 32'hFFFC_0000;
    end
    check(frame.preamble == 32, $sformatf("MDIO %0d: preamble of %0d ones, expected 32", side, frame.preamble));
    for (int b = 31; b >= 0; b--) begin
      if (frame.bits[b] != expected[b])
        fail($sformatf("MDIO %0d frame %0d: bit %0d after the preamble is %0d, expected %0d (frame %08h, expected %08h)",
                       side, index, 31 - b, frame.bits[b], expected[b], frame.bits, expected));
      if (frame.driven[b] != driven[b])
        fail($sformatf("MDIO %0d frame %0d: mdio_oe %0d at bit %0d after the preamble", side, index,
                       frame.driven[b], 31 - b));
    end
  endtask

  // Clause 22 allows at most 2.5 MHz with 160 ns high and low, and MDC is
  // clk_core divided by 32. The first period after a reset is included.
  task automatic case_mdc_clock();
    realtime reset_end;
    realtime frame_start;
    begin_case("mdc_clock");
    power_up();
    reset_end = $realtime;
    #20000;
    qspi_write1(A_MDIO_LEFT, mdio_command(2'b01, 5'h01, 5'h02, 16'h0304));
    qspi_write1(A_MDIO_RIGHT, mdio_command(2'b10, 5'h05, 5'h06, 16'h0000));
    frame_start = $realtime;
    #30000;
    if (phy_left.min_period < 409.59)
      $display("    mdc_clock: shortest mdc[0] period %0.1f ns ends %0.1f ns after arst, %0.1f ns after the frame start",
               phy_left.min_period, phy_left.min_period_time - reset_end, phy_left.min_period_time - frame_start);
    check(phy_left.min_period > 409.59 && phy_left.max_period < 409.61,
          $sformatf("mdc[0] periods %0.1f to %0.1f ns, expected 409.6", phy_left.min_period, phy_left.max_period));
    check(phy_right.min_period > 409.59 && phy_right.max_period < 409.61,
          $sformatf("mdc[1] periods %0.1f to %0.1f ns, expected 409.6", phy_right.min_period, phy_right.max_period));
    check(phy_left.min_period >= 400.0 && phy_right.min_period >= 400.0, "MDC period under 400 ns");
    check(phy_left.min_high >= 160.0 && phy_left.min_low >= 160.0 && phy_right.min_high >= 160.0
          && phy_right.min_low >= 160.0,
          $sformatf("MDC high or low under 160 ns (%0.1f, %0.1f, %0.1f, %0.1f)", phy_left.min_high,
                    phy_left.min_low, phy_right.min_high, phy_right.min_low));
    end_case();
  endtask

  task automatic case_mdio_write_left();
    begin_case("mdio_write_left");
    power_up();
    qspi_write1(A_MDIO_LEFT, mdio_command(2'b01, 5'h05, 5'h1A, 16'hBEEF));
    expect_local(A_MDIO_LEFT, 32'h8000_0000, 32'h8000_0000, "busy after a start");
    wait_frames(0, 1, 60000.0);
    check_frame(0, 0, 2'b01, 5'h05, 5'h1A, 16'hBEEF);
    #2000;
    expect_local(A_MDIO_LEFT, 32'h0, 32'h8000_0000, "busy after the frame");
    check(phy_right.frames.size() == 0, "frame on the right master");

    // a second write straight after the first frame
    qspi_write1(A_MDIO_LEFT, mdio_command(2'b01, 5'h1F, 5'h00, 16'h0001));
    wait_frames(0, 2, 60000.0);
    check_frame(0, 1, 2'b01, 5'h1F, 5'h00, 16'h0001);
    end_case();
  endtask

  task automatic mdio_read_case(input string name, input int side, input realtime delay,
                                input logic [4:0] phy, input logic [4:0] register, input logic [15:0] data);
    logic [23:0] addr;
    begin_case(name);
    power_up();
    addr = side == 0 ? A_MDIO_LEFT : A_MDIO_RIGHT;
    if (side == 0) begin
      phy_left.out_delay = delay;
      phy_left.read_data = data;
    end else begin
      phy_right.out_delay = delay;
      phy_right.read_data = data;
    end
    qspi_write1(addr, mdio_command(2'b10, phy, register, 16'h0000));
    expect_local(addr, 32'h8000_0000, 32'h8000_0000, "busy after a start");
    wait_frames(side, 1, 60000.0);
    check_frame(side, 0, 2'b10, phy, register, data);
    #2000;
    expect_local(addr, {16'h0, data}, 32'h8000_FFFF, "read data");
    check((side == 0 ? phy_right.frames.size() : phy_left.frames.size()) == 0, "frame on the other master");
    end_case();
  endtask

  task automatic case_mdio_busy_and_bad_op();
    logic [23:0] unlisted[5] = '{24'h050001, 24'h05000F, 24'h050011, 24'h050100, 24'h05FF00};
    begin_case("mdio_busy_and_bad_op");
    power_up();

    // a write while busy is dropped
    qspi_write1(A_MDIO_RIGHT, mdio_command(2'b01, 5'h03, 5'h04, 16'h1234));
    qspi_write1(A_MDIO_RIGHT, mdio_command(2'b01, 5'h0C, 5'h0D, 16'hFFFF));
    qspi_write1(A_MDIO_RIGHT, mdio_command(2'b10, 5'h0C, 5'h0D, 16'h0000));
    wait_frames(1, 1, 60000.0);
    check_frame(1, 0, 2'b01, 5'h03, 5'h04, 16'h1234);
    #30000;
    check(phy_right.frames.size() == 1, $sformatf("%0d frames after writes while busy", phy_right.frames.size()));

    // operations 00 and 11 start nothing
    qspi_write1(A_MDIO_LEFT, mdio_command(2'b00, 5'h01, 5'h01, 16'h5555));
    expect_local(A_MDIO_LEFT, 32'h0, 32'h8000_0000, "busy after operation 00");
    qspi_write1(A_MDIO_LEFT, mdio_command(2'b11, 5'h01, 5'h01, 16'h5555));
    expect_local(A_MDIO_LEFT, 32'h0, 32'h8000_0000, "busy after operation 11");

    // unlisted MDIO addresses read 0 and start nothing
    foreach (unlisted[i]) begin
      qspi_write1(unlisted[i], mdio_command(2'b01, 5'h02, 5'h02, 16'h2222));
      expect_local(unlisted[i], 32'h0, 32'hFFFF_FFFF, "unlisted MDIO address");
    end
    #30000;
    check(phy_left.frames.size() == 0, $sformatf("%0d left frames from ignored writes", phy_left.frames.size()));
    check(phy_right.frames.size() == 1, "right frame from ignored writes");
    end_case();
  endtask

  task automatic case_mdio_both_masters();
    logic [31:0] words[$];
    begin_case("mdio_both_masters");
    power_up();
    phy_left.out_delay = 150.0;
    phy_left.read_data = 16'hC3A5;
    qspi_write1(A_MDIO_LEFT, mdio_command(2'b10, 5'h11, 5'h1F, 16'h0000));
    qspi_write1(A_MDIO_RIGHT, mdio_command(2'b01, 5'h0A, 5'h15, 16'h5A0F));
    wait_frames(0, 1, 60000.0);
    wait_frames(1, 1, 60000.0);
    check_frame(0, 0, 2'b10, 5'h11, 5'h1F, 16'hC3A5);
    check_frame(1, 0, 2'b01, 5'h0A, 5'h15, 16'h5A0F);
    #2000;
    expect_local(A_MDIO_LEFT, 32'h0000_C3A5, 32'h8000_FFFF, "left read data");
    expect_local(A_MDIO_RIGHT, 32'h0, 32'h8000_0000, "right busy");
    end_case();
  endtask

  // MAIN
  initial begin
    int planned = 30;
    $display("PLAN %0d", planned);
    void'($urandom(11));

    case_power_up_first_read();
    case_power_up_first_status();
    case_power_up_first_write();
    case_power_up_first_burst();
    case_reset_outputs();
    case_global_reset_values();
    case_global_access();
    case_status_inputs();
    case_remote_access();
    case_read_latency_first();
    case_read_latency_burst();
    case_read_retry_slow();
    case_read_retry_rules();
    case_write_read_order();
    case_cut_transactions();
    case_bus_timeout();
    case_error_irq();
    case_write_fifo_fast_slave();
    case_write_fifo_slow_slave();
    case_core_reset();
    case_core_reset_read_sweep();
    case_core_reset_write_sweep();
    case_tx_reset();
    case_rx_reset();
    case_mdc_clock();
    case_mdio_write_left();
    mdio_read_case("mdio_read_right_slow_phy", 1, 300.0, 5'h1F, 5'h02, 16'h1234);
    mdio_read_case("mdio_read_left_fast_phy", 0, 0.001, 5'h00, 5'h11, 16'hA5F0);
    case_mdio_busy_and_bad_op();
    case_mdio_both_masters();

    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    $display("DONE");
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("FAIL watchdog: simulation passed 5 ms");
    $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
    $finish;
  end

endmodule
