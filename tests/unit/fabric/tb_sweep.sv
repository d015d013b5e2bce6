// Sweep depth of one gated arbiter: a fitting head behind heads that keep failing the guard band.
`timescale 1ns / 1ps
module tb_sweep;
  import tsn_pkg::*;

  localparam int RESCAN      = 64;          // period of the fabric's sweep restart
  localparam int DEPTH       = 9;           // failing heads ahead that must not stop the search
  localparam int LIMIT       = 200;         // cycles to the fitting head's proposal
  localparam int ROOM        = 500;
  localparam int LONG_FRAME  = 1500;
  localparam int SHORT_FRAME = 100;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic [8:0][2:0]            head_valid;
  logic [8:0][2:0][LEN_W-1:0] head_len;
  logic [8:0][2:0]            pick_head;
  logic [8:0][LEN_W-1:0]      pick_len;
  logic                       rescan;
  logic                       prop_valid, refused;
  logic [8:0]                 prop_ingress;
  logic [1:0]                 prop_class;
  logic [3:0]                 prop_index;

  // An idle lane with every reader free and a room of 500 ticks in every class.
  fabric_arbiter #(.GUARD(1'b1), .Q_W(18)) dut (
    .clk, .rst,
    .close_base('0), .step('0), .book_shift('0),
    .open_a(3'b111), .close_a({3{ticks_t'(ROOM)}}),
    .head_valid, .hold('0), .head_replicate('0), .head_len, .pick_head, .pick_len, .reader_free('1),
    .lane_backlog(), .later(1'b0), .sched_next('0), .settled(1'b1), .rescan,
    .grant(1'b0), .grant_ingress('0), .grant_class('0),
    .prop_valid, .prop_ingress, .prop_class, .prop_index, .refused
  );

  // BUFFER AND INPUT REGISTERS
  // The pick passes the buffer's input register, the buffer returns max(n, 60)
  // from its length register, and the fabric registers it as it enters.
  logic [8:0][2:0]       pick_in;
  logic [8:0][LEN_W-1:0] len_out;

  always_ff @(posedge clk) begin
    pick_in <= pick_head;
    for (int i = 0; i < 9; i++) begin
      logic [LEN_W-1:0] len;
      len = '0;
      for (int c = 0; c < 3; c++)
        if (pick_in[i][c]) len |= (head_len[i][c] < LEN_W'(60)) ? LEN_W'(60) : head_len[i][c];
      len_out[i] <= len;
    end
    pick_len <= len_out;
  end

  // CASES
  // The failing heads come first in the pick order, class 2 from port 0 up and
  // then class 1, and the fitting head follows them. Every phase of the restart
  // is tried.
  int failures = 0;

  task automatic run_case(int ahead, output int best, output int worst, output bit reached);
    int target_port, target_class, found;
    best    = 1 << 30;
    worst   = -1;
    reached = 1'b1;
    target_port  = ahead % 9;
    target_class = 2 - ahead / 9;

    for (int phase = 0; phase < RESCAN; phase++) begin
      rst        = 1'b1;
      rescan     = 1'b0;
      head_valid = '0;
      head_len   = '0;
      repeat (3) @(posedge clk);
      #1 rst = 1'b0;

      for (int k = 0; k < ahead; k++) begin
        head_valid[k % 9][2 - k / 9] = 1'b1;
        head_len[k % 9][2 - k / 9]   = LEN_W'(LONG_FRAME);
      end
      head_valid[target_port][target_class] = 1'b1;
      head_len[target_port][target_class]   = LEN_W'(SHORT_FRAME);

      found = -1;
      for (int cycle = 0; cycle < 4 * LIMIT && found < 0; cycle++) begin
        rescan = (cycle + phase) % RESCAN == 0;
        @(posedge clk);
        #1;
        if (prop_valid && prop_ingress[target_port] && prop_class == 2'(target_class)) found = cycle;
      end

      if (found < 0) reached = 1'b0;
      else begin
        if (found < best)  best  = found;
        if (found > worst) worst = found;
      end
    end
  endtask

  initial begin
    int best, worst;
    bit reached;

    $display("PLAN 1");
    for (int ahead = 0; ahead <= DEPTH + 1; ahead++) begin
      run_case(ahead, best, worst, reached);
      if (reached) $display("    %0d failing heads ahead: proposed after %0d to %0d cycles", ahead, best, worst);
      else         $display("    %0d failing heads ahead: not proposed in some phases", ahead);
      if (ahead <= DEPTH && (!reached || worst > LIMIT)) failures++;
    end

    if (failures == 0) $display("PASS sweep reaches a fitting head behind %0d failing heads within %0d cycles", DEPTH, LIMIT);
    else               $display("FAIL sweep reaches a fitting head behind %0d failing heads within %0d cycles", DEPTH, LIMIT);
    $display("DONE");
    $finish;
  end

endmodule
