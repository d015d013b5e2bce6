// Self-checking testbench of async_fifo between two unrelated clocks.
`timescale 1ns / 1ps
module tb_async_fifo;

  localparam int WIDTH      = 16;
  localparam int DEPTH_LOG2 = 3;
  localparam int DEPTH      = 1 << DEPTH_LOG2;

  // CLOCKS AND RESETS
  logic clk_wr = 1'b0;
  logic clk_rd = 1'b0;
  logic clocks_on = 1'b1;
  real  wr_half = 4.0;
  real  rd_half = 6.4;

  always begin
    #(wr_half);
    if (clocks_on) clk_wr = !clk_wr;
  end

  always begin
    #(rd_half);
    if (clocks_on) clk_rd = !clk_rd;
  end

  logic rst_wr = 1'b1;
  logic rst_rd = 1'b1;

  // DUT
  logic             wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             full;
  logic [DEPTH_LOG2:0] wr_level;
  logic             rd_en = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             empty;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .clk_wr(clk_wr), .rst_wr(rst_wr), .wr_en(wr_en), .wr_data(wr_data), .full(full), .wr_level(wr_level),
    .clk_rd(clk_rd), .rst_rd(rst_rd), .rd_en(rd_en), .rd_data(rd_data), .empty(empty)
  );

  // SCOREBOARD
  logic [WIDTH-1:0] expected [$];
  int errors = 0;
  int writes = 0;
  int reads = 0;
  int full_seen = 0;
  int empty_seen = 0;
  int wr_percent = 50;
  int rd_percent = 50;
  int full_stuck = 0;
  int empty_stuck = 0;
  logic traffic = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("%0t: %s", $time, text);
  endtask

  // WRITER
  always @(posedge clk_wr) begin
    if (!rst_wr) begin
      if (full) full_seen++;
      if (full !== (wr_level == DEPTH)) fail($sformatf("full %b with wr_level %0d", full, wr_level));
      if (wr_level > DEPTH) fail($sformatf("wr_level %0d over the depth", wr_level));
      if (wr_level < expected.size()) fail($sformatf("wr_level %0d below the %0d words held", wr_level, expected.size()));
      if (expected.size() >= DEPTH && !full) fail("not full with every word in use");
      full_stuck = (full && expected.size() < DEPTH) ? full_stuck + 1 : 0;
      if (full_stuck > 6) fail("full held after words were read");
      if (wr_en && !full) begin
        expected.push_back(wr_data);
        writes++;
      end
    end
    wr_en   <= traffic && ($urandom_range(99) < wr_percent);
    wr_data <= $urandom;
  end

  // READER
  always @(posedge clk_rd) begin
    if (!rst_rd) begin
      if (empty) empty_seen++;
      if (!empty && expected.size() == 0) fail("not empty with nothing written");
      empty_stuck = (empty && expected.size() > 0) ? empty_stuck + 1 : 0;
      if (empty_stuck > 6) fail("empty held after words were written");
      if (rd_en && !empty) begin
        if (expected.size() == 0) begin
          fail("read while nothing was written");
        end else begin
          if (rd_data !== expected[0]) fail($sformatf("read %h, expected %h", rd_data, expected[0]));
          void'(expected.pop_front());
        end
        reads++;
      end
    end
    rd_en <= traffic && ($urandom_range(99) < rd_percent);
  end

  // Resets are asserted with the clocks stopped, so a reset that waits for a clock edge shows.
  task automatic reset_both();
    traffic = 1'b0;
    repeat (4) @(posedge clk_wr);
    clocks_on = 1'b0;
    #20;
    rst_wr = 1'b1;
    rst_rd = 1'b1;
    #1;
    if (empty !== 1'b1 || full !== 1'b0 || wr_level !== '0)
      fail($sformatf("in reset without a clock: empty %b full %b wr_level %0d", empty, full, wr_level));
    expected.delete();
    clocks_on = 1'b1;
    repeat (3) @(posedge clk_rd);
    repeat (3) @(posedge clk_wr);
    if (empty !== 1'b1 || full !== 1'b0 || wr_level !== '0)
      fail($sformatf("in reset: empty %b full %b wr_level %0d", empty, full, wr_level));
    @(negedge clk_wr) rst_wr = 1'b0;
    @(negedge clk_rd) rst_rd = 1'b0;
  endtask

  task automatic phase(input int wr_rate, input int rd_rate, input int cycles);
    wr_percent = wr_rate;
    rd_percent = rd_rate;
    traffic = 1'b1;
    repeat (cycles) @(posedge clk_wr);
  endtask

  // SEQUENCE
  initial begin
    reset_both();

    phase(90, 30, 2000);                       // writer ahead, full exercised
    phase(20, 95, 2000);                       // reader ahead, empty exercised
    phase(60, 60, 2000);

    // reset in mid-traffic, then the first word after it
    reset_both();
    phase(100, 100, 500);

    // the read clock now the faster one
    wr_half = 6.1;
    rd_half = 3.7;
    phase(95, 40, 2000);
    phase(30, 90, 2000);
    reset_both();
    phase(70, 70, 2000);

    phase(0, 100, 50);                         // drain
    traffic = 1'b0;
    repeat (20) @(posedge clk_rd);
    if (expected.size() != 0) fail($sformatf("%0d words never came out", expected.size()));
    if (writes < 5000) fail($sformatf("only %0d writes", writes));
    if (full_seen < 100) fail($sformatf("full seen in only %0d cycles", full_seen));
    if (empty_seen < 100) fail($sformatf("empty seen in only %0d cycles", empty_seen));

    $display("tb_async_fifo: %0d writes, %0d reads, full %0d, empty %0d cycles", writes, reads, full_seen, empty_seen);
    if (errors == 0) $display("tb_async_fifo: PASS");
    else $display("tb_async_fifo: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
