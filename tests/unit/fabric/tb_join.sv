// Joined start of a multicast head while one lane of its mask is past the join limit.
`timescale 1ns / 1ps
module tb_join;
  import tsn_pkg::*;

  localparam realtime CORE_PERIOD = 12.8;
  localparam int READ_STAGES = 5;
  localparam int HEAD_DELAY  = 3;            // cycles from a start until its head leaves the slots
  localparam int LOAD_LEN    = 1400;         // two of them put lane 1 past the join limit
  localparam int MC_LEN      = 60;
  localparam int SOURCE      = 3;
  localparam int LOADER      = 2;
  localparam int LOADED      = 1;
  localparam logic [7:0] MC_MASK = 8'hFF & ~8'(1 << SOURCE);
  localparam logic [8:0] JOINED  = 9'(MC_MASK & ~8'(1 << LOADED));
  localparam int PHASES      = 9;            // every position of the fabric's turn pointer

  // CLOCK AND CORE TIME
  logic   clk_core   = 1'b0;
  ticks_t core_now   = 32'h0000_1000;
  int     time_phase = 0;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  always @(posedge clk_core) begin
    core_now   <= core_now + ((time_phase % 2 == 0) ? 32'd2 : 32'd1);
    time_phase <= (time_phase + 1) % 5;
  end

  // DUT
  logic                         rst_core = 1'b1;
  logic   [7:0][3:0]            gate_open = '1;
  ticks_t [7:0][3:0]            gate_close;
  logic   [8:0][8:0][2:0]       sf_head_valid = '0;
  logic   [8:0][8:0][2:0][10:0] sf_head_len = '0;
  logic   [8:0][7:0][2:0]       sf_head_mc = '0;
  logic   [8:0][7:0][2:0]       sf_pick;
  logic   [8:0][7:0][10:0]      sf_pick_len = '0;
  logic   [8:0]                 start_valid, start_sched;
  logic   [8:0][8:0]            start_lanes;
  logic   [8:0][1:0]            start_class;
  logic   [8:0]                 sf_done = '0;
  xword_t [8:0]                 xin = '0;
  xword_t [8:0]                 xout;
  logic   [8:0]                 lane_ready_out;
  logic                         reg_ack;
  logic   [31:0]                reg_rdata;

  fabric dut (
    .clk_core, .rst_core, .core_now, .gate_open, .gate_close,
    .sf_head_valid, .sf_head_len, .sf_head_mc, .sf_head_replicate('0), .sf_mc_wait('0), .sf_pick, .sf_pick_len,
    .ct_head_valid('0), .ct_head_mask('0),
    .start_valid, .start_sched, .start_lanes, .start_class, .ct_done('0), .sf_done,
    .xin, .xout, .lane_ready_in('1), .lane_ready_out, .lane_room(),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr('0), .reg_wdata('0), .reg_ack, .reg_rdata
  );

  // BOOKKEEPING
  longint cycle = 0;
  int     errors = 0;

  function automatic void error(string msg);
    if (errors < 12) $display("    joined start: %s (cycle %0d)", msg, cycle);
    errors++;
  endfunction

  // HEADS
  // One frame per slot at most. A started head leaves every slot that shows
  // it HEAD_DELAY cycles later, as the buffer's head flags do. The slot stays
  // on its side when its head leaves, because the arbiters read the side
  // flag of a head that has just gone.
  int     head_len  [9][9];                  // [ingress][lane], class 0, 0 for none
  bit     head_mc   [9][9];                  // slot on the multicast side
  longint head_gone [9][9];                  // cycle at which a started head leaves

  // READERS
  bit         rd_busy  [9][2];
  logic [8:0] rd_lanes [9][2];
  int         rd_len   [9][2];
  int         rd_k     [9][2];
  xword_t     pipe     [9][READ_STAGES];

  // LANES
  int         lane_from [9];
  int         delivered [9][9];              // [lane][ingress], XK_LAST words

  // Lane 1's arbiter proposes the head alone, or the case was not reached.
  bit alone_seen;

  function automatic xword_t word(int i, int r);
    xword_t w = '0;
    xhdr1_t h = '0;
    int     last = (rd_len[i][r] + 7) / 8 + 1;
    w.valid = 1'b1;
    w.mask  = rd_lanes[i][r];
    if (rd_k[i][r] == 0) w.kind = XK_HDR0;
    else if (rd_k[i][r] == 1) begin
      h.ingress = 4'(i);
      w.kind    = XK_HDR1;
      w.data    = 64'(h);
    end else begin
      w.kind = (rd_k[i][r] == last) ? XK_LAST : XK_DATA;
      w.data = {32'(i), 32'(rd_k[i][r])};
      if (rd_k[i][r] == last) w.bytes = 3'(rd_len[i][r] % 8);
    end
    return w;
  endfunction

  // MODELS
  // Every input changes at the falling edge from the model state, after the
  // registered outputs of the rising edge are read.
  always @(negedge clk_core) begin
    xhdr1_t header;
    cycle++;
    if (!rst_core) begin

      // starts
      for (int i = 0; i < 9; i++)
        if (start_valid[i]) begin
          int  lane, r, len;
          bit  mc;
          lane = -1;
          if ($test$plusargs("trace")) $display("      cycle %0d start ingress %0d lanes %09b", cycle, i, start_lanes[i]);
          for (int e = 0; e < 9; e++) if (start_lanes[i][e] && lane < 0) lane = e;
          r = !rd_busy[i][0] ? 0 : 1;
          if (start_sched[i] || lane < 0 || start_class[i] != 2'd0 || head_len[i][lane] == 0 || rd_busy[i][r]) begin
            error($sformatf("unexpected start of ingress %0d, lanes %09b", i, start_lanes[i]));
            continue;
          end
          mc  = head_mc[i][lane];
          len = head_len[i][lane];
          if (i == SOURCE && start_lanes[i] != JOINED)
            error($sformatf("multicast head started on lanes %09b, every lane within the join limit is %09b",
                            start_lanes[i], JOINED));
          if (!mc && start_lanes[i] != 9'(1 << lane))
            error($sformatf("unicast head of ingress %0d started on lanes %09b", i, start_lanes[i]));
          for (int e = 0; e < 9; e++) begin
            if (start_lanes[i][e] && (head_len[i][e] == 0 || head_mc[i][e] != mc))
              error($sformatf("lane %0d of a start of ingress %0d shows another head", e, i));
            if (start_lanes[i][e] || (mc && head_mc[i][e])) head_gone[i][e] = cycle + HEAD_DELAY;
          end
          rd_busy[i][r]  = 1'b1;
          rd_lanes[i][r] = start_lanes[i];
          rd_len[i][r]   = len;
          rd_k[i][r]     = 0;
        end

      // heads that have left
      for (int i = 0; i < 9; i++)
        for (int e = 0; e < 9; e++)
          if (head_gone[i][e] != 0 && cycle >= head_gone[i][e]) begin
            head_len[i][e]  = 0;
            head_gone[i][e] = 0;
          end

      // read ports, one word a cycle while every lane of the reader is ready
      for (int i = 0; i < 9; i++) begin
        sf_done[i] <= 1'b0;
        for (int k = READ_STAGES - 1; k > 0; k--) pipe[i][k] = pipe[i][k-1];
        pipe[i][0] = '0;
        for (int r = 0; r < 2; r++)
          if (rd_busy[i][r] && (rd_lanes[i][r] & ~lane_ready_out) == '0 && !pipe[i][0].valid) begin
            pipe[i][0] = word(i, r);
            rd_k[i][r]++;
            if (pipe[i][0].kind == XK_LAST) begin
              rd_busy[i][r] = 1'b0;
              sf_done[i] <= 1'b1;
            end
          end
        xin[i] <= pipe[i][READ_STAGES-1];
      end

      // lanes
      for (int e = 0; e < 9; e++)
        if (xout[e].valid) begin
          if (xout[e].kind == XK_HDR1) begin
            header       = xout[e].data[$bits(xhdr1_t)-1:0];
            lane_from[e] = int'(header.ingress);
          end
          if (xout[e].kind == XK_LAST && lane_from[e] >= 0) delivered[e][lane_from[e]]++;
        end

      if (dut.prop_valid[LOADED] && dut.prop_ingress[LOADED][SOURCE] && dut.prop_mc[LOADED] && !dut.prop_join[LOADED])
        alone_seen = 1'b1;
    end

    for (int i = 0; i < 9; i++)
      for (int e = 0; e < 9; e++) begin
        sf_head_valid[i][e][0] <= !rst_core && head_len[i][e] != 0;
        sf_head_len[i][e][0]   <= 11'(head_len[i][e]);
        if (e < 8) sf_head_mc[i][e][0] <= head_mc[i][e];
      end
  end

  // The buffers register the pick and return max(n, 60) of its head two edges later.
  logic [8:0][7:0][2:0] pick_in = '0;

  always @(posedge clk_core) begin
    for (int i = 0; i < 9; i++)
      for (int e = 0; e < 8; e++)
        sf_pick_len[i][e] <= pick_in[i][e][0] ? ((sf_head_len[i][e][0] < 11'd60) ? 11'd60 : sf_head_len[i][e][0]) : '0;
    pick_in <= sf_pick;
  end

  task automatic step(int n = 1);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_delivered(int lane, int ingress, int target, int limit);
    for (int n = 0; n < limit && delivered[lane][ingress] < target; n++) step();
    if (delivered[lane][ingress] < target)
      error($sformatf("frame of ingress %0d not delivered on lane %0d in %0d cycles", ingress, lane, limit));
  endtask

  // CASE
  // Lane 1 is given two long frames from ingress 2, which put its backlog past the join
  // limit for a minimum frame. Ingress 3 then shows a minimum multicast head on every
  // other lane, at each phase of the turn pointer. Every lane within the limit must be
  // in the one start, and lane 1 must stay out of it.
  task automatic run_phase(int phase);
    int loads, copies [9];

    loads = delivered[LOADED][LOADER];
    for (int n = 0; n < 2; n++) begin
      head_len[LOADER][LOADED] = LOAD_LEN;
      while (head_len[LOADER][LOADED] != 0) step();
      wait_delivered(LOADED, LOADER, loads + n + 1, 2000);
    end
    step(16);
    while (!dut.turn[phase]) step();

    for (int e = 0; e < 8; e++) begin
      copies[e] = delivered[e][SOURCE];
      if (MC_MASK[e]) begin
        head_len[SOURCE][e] = MC_LEN;
        head_mc[SOURCE][e]  = 1'b1;
      end
    end
    for (int n = 0; n < 300 && head_len[SOURCE][0] != 0; n++) step();
    if (head_len[SOURCE][0] != 0) error("multicast head not started in 300 cycles");
    step(100);
    for (int e = 0; e < 8; e++)
      if (JOINED[e] && delivered[e][SOURCE] != copies[e] + 1)
        error($sformatf("lane %0d received %0d copies of the multicast frame", e, delivered[e][SOURCE] - copies[e]));
    step(400);
    if (!alone_seen) error($sformatf("lane 1 never proposed the head past its join limit at phase %0d", phase));
    alone_seen = 1'b0;
  endtask

  initial begin
    for (int e = 0; e < 8; e++)
      for (int c = 0; c < 4; c++) gate_close[e][c] = core_now + 32'h2000_0000;
    for (int e = 0; e < 9; e++) lane_from[e] = -1;
    $display("PLAN 1");
    step(10);
    rst_core = 1'b0;
    step(10);

    for (int phase = 0; phase < PHASES; phase++) run_phase(phase);

    if (errors == 0) $display("PASS joined start keeps every lane within the join limit at %0d phases", PHASES);
    else             $display("FAIL joined start keeps every lane within the join limit (%0d errors)", errors);
    $display("DONE");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out of the testbench");
    $finish;
  end

endmodule
