// Host microcontroller: QSPI master at 50 MHz in mode 0, reset pin and PPS source.
`timescale 1ns / 1fs
module host_model #(
  parameter real SCK_HALF_NS = 10.0,           // 50 MHz
  parameter real CS_SETUP_NS = 10.0,           // assumed host figure, CS_N low to the first SCK edge
  parameter real CS_HIGH_NS  = 40.0
) (
  output logic       qspi_sck,
  output logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io,
  output logic       reset_n,
  output logic       pps_in,
  input  longint     tick,
  input  longint     tick_fs
);

  import tb_dpi::*;

  logic [3:0] io_out;
  logic       io_drive;

  assign qspi_io = io_drive ? io_out : 4'bz;

  // QSPI PHASES
  task automatic select();
    qspi_sck  = 1'b0;
    qspi_cs_n = 1'b0;
    #(CS_SETUP_NS);
  endtask

  task automatic deselect();
    #(SCK_HALF_NS);
    io_drive  = 1'b0;
    qspi_cs_n = 1'b1;
    #(CS_HIGH_NS);
  endtask

  // The nibble is placed before the rising edge and held to the falling edge.
  task automatic put_nibble(input logic [3:0] value);
    io_out   = value;
    io_drive = 1'b1;
    #(SCK_HALF_NS);
    qspi_sck = 1'b1;
    #(SCK_HALF_NS);
    qspi_sck = 1'b0;
  endtask

  task automatic get_nibble(output logic [3:0] value);
    #(SCK_HALF_NS);
    qspi_sck = 1'b1;
    value    = qspi_io;
    #(SCK_HALF_NS);
    qspi_sck = 1'b0;
  endtask

  task automatic idle_clocks(input int count);
    logic [3:0] unused;
    for (int i = 0; i < count; i++) get_nibble(unused);
  endtask

  task automatic put_bits(input logic [31:0] value, input int nibbles);
    for (int i = nibbles - 1; i >= 0; i--) put_nibble(value[4*i +: 4]);
  endtask

  task automatic get_bits(output logic [31:0] value, input int nibbles);
    logic [3:0] n;
    value = '0;
    for (int i = 0; i < nibbles; i++) begin
      get_nibble(n);
      value = {value[27:0], n};
    end
  endtask

  // TRANSACTIONS
  task automatic qspi_write(input int unsigned addr, input int count, input int unsigned words[256]);
    select();
    put_bits(32'h02, 2);
    put_bits(addr, 6);
    for (int i = 0; i < count; i++) put_bits(words[i], 8);
    deselect();
  endtask

  task automatic qspi_read_once(input int unsigned addr, input int first, input int count,
                                inout int unsigned words[256], inout byte unsigned status[256]);
    logic [31:0] value;
    select();
    put_bits(32'h0B, 2);
    put_bits(addr + first, 6);
    io_drive = 1'b0;
    for (int i = first; i < count; i++) begin
      idle_clocks(16);
      get_bits(value, 2);
      status[i] = value[7:0];
      get_bits(value, 8);
      words[i] = value;
    end
    deselect();
  endtask

  // A word answered with a status other than 0xA5 is read again from that word on.
  task automatic qspi_read(input int unsigned addr, input int count, input int retries,
                           output int unsigned words[256], output byte unsigned status[256],
                           output int attempts);
    int first;
    first    = 0;
    attempts = 0;
    while (first < count && attempts <= retries) begin
      qspi_read_once(addr, first, count, words, status);
      attempts++;
      while (first < count && status[first] == 8'hA5) first++;
    end
  endtask

  task automatic qspi_status(output byte unsigned value);
    logic [31:0] bits;
    select();
    put_bits(32'h05, 2);
    io_drive = 1'b0;
    idle_clocks(2);
    get_bits(bits, 2);
    value = bits[7:0];
    deselect();
  endtask

  // OPERATION LOOP
  int           op;
  int unsigned  addr;
  int           count;
  int unsigned  words[256];
  byte unsigned status[256];
  int           attempts;
  longint       arg;
  longint       start_tick;
  longint       start_fs;
  string        scenario;
  int           seed;
  int           full;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("full=%d", full)) full = 0;
    if (tb_start(scenario, seed, full) != 0) $fatal(1, "unknown scenario %s", scenario);

    qspi_sck  = 1'b0;
    qspi_cs_n = 1'b1;
    io_drive  = 1'b0;
    io_out    = 4'h0;
    reset_n   = 1'b0;
    pps_in    = 1'b0;

    forever begin
      op = tb_host_next(tick, tick_fs, now_fs(), addr, count, words, arg);
      start_tick = tick;
      start_fs   = now_fs();
      attempts   = 1;
      case (op)
        OP_END: begin
          if (tb_finish() != 0) $fatal(1, "scenario failed");
          $finish;
        end
        OP_WRITE:     qspi_write(addr, count, words);
        OP_READ:      qspi_read(addr, count, int'(arg), words, status, attempts);
        OP_STATUS:    qspi_status(status[0]);
        OP_WAIT:      #(real'(arg) * 1.0e-6);
        OP_WAIT_TICK: wait (tick >= arg);
        OP_RESET_PIN: begin
          reset_n = 1'b0;
          #(real'(arg) * 1.0e-6);
          reset_n = 1'b1;
        end
        OP_DRAIN: begin
          while (tb_idle(now_fs()) == 0) #(1000.0);
        end
        OP_PPS_IN: begin
          pps_in = 1'b1;
          #(real'(arg) * 1.0e-6);
          pps_in = 1'b0;
        end
        OP_PPS_LEVEL: pps_in = arg[0];
        default: $fatal(1, "unknown host operation %0d", op);
      endcase
      tb_host_done(op, start_tick, start_fs, tick, now_fs(), count, words, status, attempts);
    end
  end

endmodule
