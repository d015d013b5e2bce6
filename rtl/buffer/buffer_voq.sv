// Store-and-forward virtual output queues of one ingress buffer, with head registers.
module buffer_voq
  import tsn_pkg::*;
#(
  parameter int NQ      = 27,                // destination * 3 + class
  parameter int DEPTH_W = 7,                 // 127 frames a queue
  parameter int NQT     = NQ + 3             // with the multicast queues, 27 + class
) (
  input  logic              clk,
  input  logic              rst,

  // frame length table, data in the cycle after a read
  output logic              len_read,
  output logic [CELL_W-1:0] len_frame,
  input  logic [LEN_W-1:0]  len_q,
  input  logic              len_replicate,   // that frame is of role 1
  input  logic [5:0]        len_cells,       // cells of that frame
  input  logic [CELL_W-1:0] len_tail,        // its last cell

  input  logic              enq_valid,
  output logic              enq_stall,       // enq_valid and its fields must hold
  input  logic [4:0]        enq_queue,
  input  logic [CELL_W-1:0] enq_frame,
  input  logic [5:0]        enq_cells,
  input  logic [7:0]        enq_mask,        // ports of a multicast entry

  input  logic [4:0]        lookup_queue,    // queue of a start request, the cycle before start
  input  logic              start_request,   // a start of start_queue may come, enqueues wait
  input  logic              start,           // takes the head of start_queue
  input  logic [4:0]        start_queue,
  input  logic [7:0]        start_lanes,     // lanes of the start, none for a split
  output logic [CELL_W-1:0] start_frame,
  output logic [5:0]        start_tail_bytes, // bytes in the last cell, 0 for a full one
  output logic [CELL_W-1:0] start_tail,
  output logic [5:0]        start_cells,

  input  logic [9:0]        cap_limit,
  output logic [NQT-1:0]    capped,          // cells at or above cap_limit, up to a scan round old

  output logic [NQT-1:0]            head_valid,
`ifndef SYNTHESIS
  output logic [NQT-1:0][LEN_W-1:0] head_len,     // bytes, for the fabric's length check only
`endif

  // multicast heads and the slots that show them
  input  logic [2:0]                mc_hold,      // split of the last head not done, no load
  input  logic [7:0]                lane_reading, // a reader of this buffer holds the lane
  input  logic                      reader_last,  // at most one store-and-forward reader free
  input  logic [7:0][ROOM_W-1:0]    lane_room,    // lane bound, backlog in 32-tick steps rounded up
  output logic [7:0][2:0]           mc_wait,      // [lane][class], a head waits for the lane or is shown to it
  output logic [2:0]                mc_full,      // no room for another multicast frame
  output logic [2:0][7:0]           mc_mask,      // ports of the head
  output logic [2:0]                mc_split,     // head not started in time, to be split
  output logic [7:0][2:0]           slot_valid,   // [lane][class]
  output logic [7:0][2:0]           slot_mc,      // the slot shows the multicast head
  output logic [7:0][2:0]           slot_replicate, // the slot's head is of role 1
`ifndef SYNTHESIS
  output logic [7:0][2:0][LEN_W-1:0] slot_len,
`endif

  input  logic [NPORTS-1:0][2:0]        pick,     // [lane][class], one-hot or zero
  output logic [NPORTS-1:0][LEN_W-1:0]  pick_len  // max(n, 60) of the picked head, two cycles later
);

  localparam int MIN_DATA = MIN_FRAME - 4;

  // STORAGE
  // Per-queue state sits in small LUT RAMs with one write port and one read port each.
  // The cells a queue holds are added at enqueue and removed at start. A start request
  // holds the enqueue of its cycle, so the two never meet on the one port. The cap scan
  // reads the cells through the same port in cycles with neither.
  (* no_rw_check *) logic [CELL_W-1:0] entry_mem [NQT << DEPTH_W];  // never read and written in one cycle
  logic [DEPTH_W-1:0] wr_mem [32];
  logic [DEPTH_W-1:0] rd_mem [32];
  logic [7:0]         held_mem [32];         // see the cap scan for the bound
  logic [CELL_W-1:0]  entry_q;

  logic               clearing;
  logic               load_issue, load_busy;
  logic [4:0]         load_pick;
  logic [DEPTH_W-1:0] rd_pick, wr_read;
  logic [4:0]         wr_addr, held_addr, scan_queue;
  logic [7:0]         held_q;
  logic               enq_go;
  logic [CELL_W-1:0]  load_frame;

  assign wr_addr      = enq_valid ? enq_queue : load_pick;
  assign held_addr    = start_request ? start_queue : (enq_valid ? enq_queue : scan_queue);
  assign enq_go       = enq_valid && !start_request;
  assign enq_stall    = enq_valid && start_request;
  assign rd_pick      = rd_mem[load_pick];
  assign wr_read      = wr_mem[wr_addr];
  assign held_q       = held_mem[held_addr];

  always_ff @(posedge clk) begin
    if (enq_go) entry_mem[{enq_queue, wr_read}] <= enq_frame;
    entry_q <= entry_mem[{load_pick, rd_pick}];
  end

  assign len_frame = load_frame;

  // HEAD LOADER
  // The loader visits the queues in turn and stays on a queue that has entries but no
  // head until it has loaded one, in four registered steps (entry read, entry, length
  // read, head). Entries wait behind the head while the two pointers differ, because the
  // read pointer passes an entry when its load starts. The loader reads the write
  // pointer through the enqueue's port, so it neither loads nor moves in a cycle with
  // an enqueue.
  //
  // An enqueue that finds its queue empty leaves a jump, which the loader takes in place
  // of its next step, so a lone frame shows its head six cycles after its enqueue and
  // not after a round of the queues. Only the first of several such enqueues jumps. The
  // sequencer enqueues a frame's copies in rising queue order, so the round that goes
  // on from the first copy reaches the others a few steps later.
  logic [2:0] load_step;
  logic       load_want;
  logic       jump_valid;
  logic [4:0] jump_queue;

  assign load_want  = !head_valid[load_pick] && rd_pick != wr_read && !(load_pick >= 5'(NQ) && mc_hold[load_pick[1:0] + 2'd1]);
  assign load_busy  = load_step != '0;
  assign load_issue = load_want && !load_busy && !clearing && !enq_valid;
  assign len_read   = load_step[1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      load_pick  <= '0;
      jump_valid <= 1'b0;
      jump_queue <= '0;
    end else begin
      if (clearing || (!load_busy && !enq_valid && !load_want)) begin
        if (jump_valid)                  load_pick <= jump_queue;
        else if (load_pick == 5'(NQT - 1)) load_pick <= '0;
        else                             load_pick <= load_pick + 5'd1;
        jump_valid <= 1'b0;
      end
      if (enq_go && held_q == '0 && !jump_valid) begin
        jump_valid <= 1'b1;
        jump_queue <= enq_queue;
      end
    end

  // QUEUE STATE
  // The LUT RAMs keep their contents through a reset, so the pointers and sums are
  // cleared in the first 27 cycles after it, before any frame can be queued. The loader
  // and the cap scan step together through the queues meanwhile, and each RAM is
  // cleared through the address it already uses.
  always_ff @(posedge clk or posedge rst)
    if (rst)                                     clearing <= 1'b1;
    else if (clearing && load_pick == 5'(NQT - 1)) clearing <= 1'b0;

  // HEAD LOOKUP
  // The head's frame, cells, tail and the bytes in its tail by queue number, in a block
  // RAM read with the queue of the start request, so that they are ready in the cycle
  // that takes the start. A head is written before its queue shows valid, so a start
  // never reads it while it is written.
  (* ram_style = "block", no_rw_check *) logic [2*CELL_W+11:0] head_mem [32];
  logic [2*CELL_W+11:0] head_q;

  always_ff @(posedge clk) begin
    if (load_step[2]) head_mem[load_pick] <= {load_frame, len_q[5:0], len_cells, len_tail};
    head_q <= head_mem[lookup_queue];
  end

  assign {start_frame, start_tail_bytes, start_cells, start_tail} = head_q;

  always_ff @(posedge clk) begin
    if (clearing || enq_go)         wr_mem[wr_addr]     <= clearing ? '0 : wr_read + 1'b1;
    if (clearing || load_issue)     rd_mem[load_pick]   <= clearing ? '0 : rd_pick + 1'b1;
    if (clearing || start || enq_go)
      held_mem[held_addr] <= clearing ? '0 : (start ? held_q - 8'(start_cells) : held_q + 8'(enq_cells));
  end

  // CAP SCAN
  // A queue takes a frame only while its flag is clear, and a flag is at most one round
  // old. A round is shorter than a minimum frame, so a queue holds at most its cap plus
  // three frames of at most 24 cells (191 cells for a cap of 120), and its count fits in
  // eight bits.
  //
  // One queue a cycle, held while an enqueue or a start request uses the read ports. The
  // cells read are registered with a one-hot copy of their queue number, which enables
  // that queue's flag directly, so the flags need no decoder. A held scan writes the
  // same flag again from the same cells.
  logic          scan_step, scan_started;
  logic [NQT-1:0] scan_hot;
  logic [7:0]    scan_cells;

  assign scan_step = !enq_valid && !start_request && !clearing;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan_queue   <= '0;
      scan_cells   <= '0;
      scan_hot     <= '0;
      scan_started <= 1'b0;
    end else begin
      if (clearing || scan_step) scan_queue <= (scan_queue == 5'(NQT - 1)) ? 5'd0 : scan_queue + 5'd1;
      if (scan_step) begin
        scan_cells   <= held_q;
        scan_hot     <= {scan_hot[NQT-2:0], scan_hot[NQT-1] || !scan_started};
        scan_started <= 1'b1;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) capped <= '0;
    else
      for (int q = 0; q < NQT; q++)
        if (scan_hot[q]) capped[q] <= 10'(scan_cells) >= cap_limit;

  // QUEUE FLAGS
  // A queue is held while it has cells, and deep while it has more than DEEP_CELLS.
  // Both follow every write of the cell count a cycle late, from a register of the
  // new count, so that no compare lands on the count's own write path.
  localparam int DEEP_CELLS = 1;

  logic          count_we;
  logic [4:0]    count_queue;
  logic [7:0]    count_new;
  logic [NQ-1:0] held, deep;

  always_ff @(posedge clk or posedge rst)
    if (rst) count_we <= 1'b0;
    else     count_we <= (start || enq_go) && !clearing;

  always_ff @(posedge clk) begin
    count_queue <= held_addr;
    count_new   <= start ? held_q - 8'(start_cells) : held_q + 8'(enq_cells);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held <= '0;
      deep <= '0;
    end else
      for (int q = 0; q < NQ; q++)
        if (count_we && count_queue == 5'(q)) begin
          held[q] <= count_new != '0;
          deep[q] <= count_new > 8'(DEEP_CELLS);
        end
  // HEAD REGISTERS
  // The loaded queue and the started queue are decoded in two parts, bits 1:0 with the
  // strobe and bits 4:2 alone, so each head flag takes one cell. A queue is never loaded
  // and started in one cycle, because a start needs its head and a load its absence.
  logic [3:0] set_low, clear_low;
  logic [7:0] set_high, clear_high;
  logic [NQT-1:0] head_set, head_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      set_low[i]   = load_step[2] && load_pick[1:0] == 2'(i);
      clear_low[i] = start && start_queue[1:0] == 2'(i);
    end
    for (int i = 0; i < 8; i++) begin
      set_high[i]   = load_pick[4:2] == 3'(i);
      clear_high[i] = start_queue[4:2] == 3'(i);
    end
    for (int q = 0; q < NQT; q++) begin
      head_set[q]  = set_low[q % 4] && set_high[q / 4];
      head_next[q] = head_set[q] || (head_valid[q] && !(clear_low[q % 4] && clear_high[q / 4]));
    end
  end

  // A head length is max(n, 60), the bytes that the guard band counts, so that no
  // compare follows the returned length on its way across the die.
  logic [NQT-1:0]   head_replicate, replicate_next;
  logic [LEN_W-1:0] len_wire;

  for (genvar q = 0; q < NQT; q++) begin : queue
    assign replicate_next[q] = head_set[q] ? len_replicate : head_replicate[q];
  end

  assign len_wire = (len_q[LEN_W-1:6] == '0 && len_q[5:2] != 4'b1111) ? LEN_W'(MIN_DATA) : len_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_valid     <= '0;
      head_replicate <= '0;
      load_step      <= '0;
      load_frame     <= '0;
    end else begin
      load_step <= {load_step[1:0], load_issue};
      if (load_step[0]) load_frame <= entry_q;

      for (int q = 0; q < NQT; q++) begin
        head_replicate[q] <= replicate_next[q];
        if (head_set[q] || (clear_low[q % 4] && clear_high[q / 4])) head_valid[q] <= head_set[q];
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst)
    if (rst) head_len <= '0;
    else
      for (int q = 0; q < NQT; q++)
        if (head_set[q]) head_len[q] <= len_q;
`endif

  // MULTICAST HEADS
  // The ports of every queued multicast frame sit in a LUT RAM by class and the low
  // five bits of the write pointer, so a multicast queue holds at most 31 frames
  // besides its head. mc_count follows the entries behind the head, and a frame is
  // refused at 29 or more because two admitted frames can still be on their way.
  //
  // The lanes of a head are those of its mask that are not declined, less those whose
  // own queue is deep while a lane of the mask runs short of work. The head is shown to
  // all of them in one cycle, once each slot has turned to the multicast side, no
  // reader of this buffer holds the lane and the lane is within its join limit for the
  // head, so that they are started together. A lane that is not ready MC_WAIT cycles
  // after the load is left out, and gets its copy through the split. Lanes are only
  // ever removed from a head after its load, because a start for it may already be on
  // its way.
  //
  // The join limit of a head is kept as a number of 32-tick steps of lane backlog, and
  // each lane's room is compared with it within three cycles after the room enters. A new
  // head waits SETTLE_CYCLES before any lane counts as within it, because a frame of
  // another port that the arbiters picked before the hold reached them can still start,
  // and its start takes that long to reach the compare.
  //
  // The wait counts only while a lane of the head runs short of work, at 7 steps of
  // backlog or less, and is within the head's limit, because only that wire can run dry
  // waiting for the others. Lanes that fell behind together are waited for until they
  // reach the head's own limit, and the copies that they hold on their own queues are
  // read meanwhile, so the head is joined again once they have caught up rather than
  // split to each of them for as long as the stream lasts. From its load to its start
  // every lane of the head is flagged to the fabric (mc_wait), which then commits no
  // frame of the head's class or below from another port to them.
  // Their backlogs fall to the limit even while other ports keep them loaded, and no
  // other port takes a lane that is within it before the others arrive. While a
  // multicast queue holds frames, the lanes of its last head are also flagged one class
  // below, so that no lower class takes them between two heads, as a unicast frame of
  // the class would not let it.
  //
  // A lane that was shown a head and left out of a start of other lanes while within
  // its join limit is busy elsewhere or closed. It is declined, and the heads loaded
  // before it is ready again leave it out, so that no head waits for a lane that the
  // fabric will not join. A split at the time-out declines no lane, because it also
  // comes when both readers are held by copies of backed-up lanes, and declined idle
  // lanes would then read every copy alone.
  localparam int MC_WAIT       = 48;
  localparam int SETTLE_CYCLES = 14;

  logic [7:0]         mask_mem [32 * 3];
  logic [7:0]         mask_q, mask_load;
  logic [2:0][5:0]    mc_count;
  logic [2:0][7:0]    mc_lanes;
  logic [2:0]         hidden, hidden_next;
  logic [2:0][6:0]    mc_age;                // wait before the head is shown, then time shown
  logic [2:0]         mc_open, open_now, open_next;
  logic [2:0][7:0]    lanes_next, ready;
  logic [2:0][7:0]    declined, ready_was;
  logic [2:0][ROOM_W-2:0] mc_limit;          // join limit of the head in 32-tick steps
  logic [2:0]         mc_never;              // a head too long to join any lane
  logic [2:0][3:0]    settle;                // cycles until the room seen covers every start before the hold
  logic [2:0][7:0]    over, behind;          // lanes over their join limit for the head
  logic [7:0]         short_of_work;         // 236 ticks of backlog or less
  logic [2:0]         free_wait;             // no lane of the head short of work within its limit
  logic [2:0]         lanes_bound;           // a lane of the head still takes another frame
  logic [7:0]         bound;
  logic [2:0]         room_wait;             // the head waits for a lane over its limit
  logic [2:1]         mc_queued;             // a head or a frame in the queue, or one being loaded
  logic [2:0][7:0]    held_below;            // lanes flagged one class below a queue with frames

  always_ff @(posedge clk) begin
    if (enq_go && enq_queue >= 5'(NQ)) mask_mem[{2'(enq_queue - 5'(NQ)), wr_read[4:0]}] <= enq_mask;
    mask_q <= mask_mem[{2'(load_pick - 5'(NQ)), rd_pick[4:0]}];
  end

  logic [2:0] mc_up, mc_down;

  // A head of n bytes joins a lane of backlog m while m + 6 + max(n, 60) <= 1,536, which
  // holds for every m of at most 47 - n[10:5] - (n[4:0] > 26) steps. The length comes
  // straight from the frame table's block RAM, so only its bits are taken at the load and
  // the limit is formed in the next cycle, inside the settle time.
  logic                     len_short, len_odd;
  logic [ROOM_W-2:0]        len_steps;
  logic [2:0][ROOM_W-2:0]   head_steps;
  logic [2:0]               head_odd;
  logic signed [2:0][ROOM_W-1:0] limit_next;

  assign len_short = len_q[LEN_W-1:6] == '0 && len_q[5:2] != 4'b1111;
  assign len_steps = len_short ? (ROOM_W-1)'(1) : len_q[10:5];
  assign len_odd   = len_short || len_q[4:0] > 5'd26;

  always_comb
    for (int c = 0; c < 3; c++) limit_next[c] = ROOM_W'(47) - {1'b0, head_steps[c]} - ROOM_W'(head_odd[c]);

  always_comb
    for (int c = 0; c < 3; c++) begin
      mc_up[c]   = enq_go && enq_queue == 5'(NQ + c);
      mc_down[c] = load_issue && load_pick == 5'(NQ + c);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mask_load <= '0;
      mc_mask   <= '0;
      mc_lanes  <= '0;
      mc_count  <= '0;
      mc_full   <= '0;
      mc_limit  <= '0;
      mc_never  <= '0;
      settle    <= '0;
      head_steps <= '0;
      head_odd  <= '0;
    end else begin
      if (load_step[0]) mask_load <= mask_q;
      for (int c = 0; c < 3; c++) begin
        if (head_set[NQ + c]) mc_mask[c] <= mask_load;
        if (head_set[NQ + c]) begin
          head_steps[c] <= len_steps;
          head_odd[c]   <= len_odd;
        end
        mc_limit[c] <= limit_next[c][ROOM_W-2:0];
        mc_never[c] <= limit_next[c][ROOM_W-1];
        if (head_set[NQ + c])    settle[c] <= 4'(SETTLE_CYCLES);
        else if (settle[c] != '0) settle[c] <= settle[c] - 4'd1;
        mc_lanes[c] <= lanes_next[c];
        if (mc_up[c] && !mc_down[c])      mc_count[c] <= mc_count[c] + 6'd1;
        else if (mc_down[c] && !mc_up[c]) mc_count[c] <= mc_count[c] - 6'd1;
        mc_full[c]  <= mc_count[c] >= 6'd29;
      end
    end

  // One class a cycle is compared, in turn, against a limit selected a cycle ahead, so
  // each lane needs one compare for the three classes.
  logic [1:0]        turn_class, turn_next;
  logic [ROOM_W-2:0] limit_turn;
  logic              never_turn;

  assign turn_next = turn_class == 2'd2 ? 2'd0 : turn_class + 2'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      turn_class <= '0;
      limit_turn <= '0;
      never_turn <= 1'b0;
      over       <= '0;
    end else begin
      turn_class <= turn_next;
      limit_turn <= mc_limit[turn_next];
      never_turn <= mc_never[turn_next];
      for (int e = 0; e < 8; e++)
        over[turn_class][e] <= never_turn || lane_room[e][ROOM_W-2:0] > limit_turn;
    end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      short_of_work[e] = lane_room[e][ROOM_W-2:3] == '0;
      bound[e]         = lane_room[e][ROOM_W-1];
    end
    for (int c = 0; c < 3; c++) begin
      logic [7:0] deep_out;
      for (int e = 0; e < 8; e++) begin
        behind[c][e] = over[c][e] || settle[c] != '0;
        ready[c][e]  = slot_mc[e][c] && !held[3 * e + c] && !lane_reading[e] && !behind[c][e];
        deep_out[e]  = deep[3 * e + c] && (mask_load & short_of_work) != '0;
      end
      free_wait[c]   = (mc_lanes[c] & ~over[c] & short_of_work) == '0;
      lanes_bound[c] = (mc_lanes[c] & bound) != '0;
      room_wait[c] = !mc_open[c] && (mc_lanes[c] & behind[c]) != '0;
      open_now[c]  = head_valid[NQ + c] && !mc_open[c] &&
                     ((mc_lanes[c] & ~ready[c]) == '0 || mc_age[c] == 7'(MC_WAIT));
      open_next[c] = head_next[NQ + c] && !head_set[NQ + c] && (mc_open[c] || open_now[c]);
      if (head_set[NQ + c])
        lanes_next[c] = mask_load & ~deep_out & ~declined[c];
      else if (open_now[c])
        lanes_next[c] = mc_lanes[c] & ready[c];
      else
        lanes_next[c] = mc_lanes[c];
    end
  end

  always_comb
    for (int c = 1; c < 3; c++)
      mc_queued[c] = head_valid[NQ + c] || mc_count[c] != '0 || (load_busy && load_pick == 5'(NQ + c));

  assign held_below = {8'd0, mc_queued[2] ? mc_mask[2] : 8'd0, mc_queued[1] ? mc_mask[1] : 8'd0};

  always_ff @(posedge clk or posedge rst)
    if (rst) mc_wait <= '0;
    else
      for (int e = 0; e < 8; e++)
        for (int c = 0; c < 3; c++)
          mc_wait[e][c] <= (head_valid[NQ + c] && !hidden[c] && mc_lanes[c][e]) || held_below[c][e];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      declined  <= '0;
      ready_was <= '0;
    end else
      for (int c = 0; c < 3; c++) begin
        ready_was[c] <= ready[c];
        if (start && start_queue == 5'(NQ + c) && start_lanes != '0)
          declined[c] <= declined[c] | (mc_lanes[c] & ~start_lanes & ~over[c]);
        else
          declined[c] <= declined[c] & ~(ready[c] & ~ready_was[c]) & ~over[c];
      end

  // A head that no start has taken 64 cycles after it was shown leaves the slots, and
  // is split 12 cycles later, so that a start already on its way can still take it. A
  // head shown to no lane is split at once. The 64 cycles do not count while a lane of
  // the head still takes another frame, which can be a long frame that the lane took
  // before the hold and moves for up to 380 cycles.
  always_comb
    for (int c = 0; c < 3; c++)
      hidden_next[c] = head_next[NQ + c] && (hidden[c] || (mc_open[c] && mc_age[c] == 7'd63));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mc_age   <= '0;
      mc_open  <= '0;
      hidden   <= '0;
      mc_split <= '0;
    end else
      for (int c = 0; c < 3; c++) begin
        if (!head_valid[NQ + c])  mc_age[c] <= 7'd0;
        else if (open_now[c])     mc_age[c] <= lanes_next[c] == '0 ? 7'd75 : 7'd0;
        else if (mc_age[c] != 7'd127 && (mc_open[c] ? !lanes_bound[c] : !free_wait[c])) mc_age[c] <= mc_age[c] + 7'd1;
        mc_open[c]  <= open_next[c];
        hidden[c]   <= hidden_next[c];
        mc_split[c] <= head_next[NQ + c] && mc_open[c] && mc_age[c] >= 7'd75;
      end

  // SLOTS
  // Slot (lane, class) shows the queue of its own lane and class or the multicast head
  // of the class. It turns to the multicast head once its own queue is not held, and
  // back once its queue is held and no shown multicast head is meant for the lane. Either
  // turn waits for four cycles with the slot's valid flag low, because the fabric takes
  // a head's length four cycles after its flag. The valid flags are registered from the
  // next state of the heads, so that they leave the buffer from a register.
  logic [7:0][2:0]    show_next;
  logic [7:0][2:0][2:0] quiet;         // valid flags of the last three cycles
  logic [7:0][2:0]      settled;       // valid low for the last four cycles
  logic               keep_reader, own_off;

  // OWN HEADS HELD BACK
  // While a multicast head is shown, the port lanes show no head of their own queues.
  // The fabric puts joined lanes first only among the proposals of one cycle, and an
  // own head proposed a cycle earlier would take a reader from the head. While a head
  // waits and one reader is left, only the lanes that it waits for see their own
  // queues, so that the last reader goes to the head and not to a split copy that a
  // backed-up lane reads at its own rate. A head that waits for a lane over its join
  // limit keeps no reader, because it cannot start before that lane's backlog falls.
  assign keep_reader = reader_last && (head_valid[NQ +: 3] & ~room_wait) != '0;
  assign own_off     = keep_reader || open_next != '0;

  always_comb
    for (int e = 0; e < 8; e++)
      for (int c = 0; c < 3; c++) begin
        logic to_mc, to_own;
        to_mc    = !slot_mc[e][c] && settled[e][c] && !held[3 * e + c];
        to_own   = slot_mc[e][c] && settled[e][c] && held[3 * e + c] && !(mc_open[c] && mc_lanes[c][e]);
        show_next[e][c] = slot_mc[e][c] ^ (to_mc || to_own);
      end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_mc        <= '0;
      slot_valid     <= '0;
      slot_replicate <= '0;
      quiet          <= '1;
      settled        <= '0;
    end else begin
      slot_mc <= show_next;
      for (int e = 0; e < 8; e++)
        for (int c = 0; c < 3; c++) begin
          slot_valid[e][c] <= show_next[e][c] ? open_next[c] && !hidden_next[c] && lanes_next[c][e]
                                              : head_next[3 * e + c] &&
                                                !(own_off && !(head_valid[NQ + c] && !mc_open[c] && mc_lanes[c][e]));
          slot_replicate[e][c] <= show_next[e][c] ? replicate_next[NQ + c] : replicate_next[3 * e + c];
          quiet[e][c]   <= {quiet[e][c][1:0], slot_valid[e][c]};
          settled[e][c] <= quiet[e][c] == '0 && !slot_valid[e][c];
        end
    end

`ifndef SYNTHESIS
  always_comb
    for (int e = 0; e < 8; e++)
      for (int c = 0; c < 3; c++) slot_len[e][c] = slot_mc[e][c] ? head_len[NQ + c] : head_len[3 * e + c];
`endif

  // PICKED LENGTHS
  // Every lane keeps the lengths of its six heads (its own three queues and the three
  // multicast queues) in a LUT RAM of its own, so that the eight lanes read in parallel.
  // The RAMs are not reset. All of them take the zero written at each step of the
  // clearing, and the picked length is held at zero until it ends. The read address
  // takes the class from bits 2:1 of the pick, which names at most one class. The pick
  // is registered as it enters, because it comes from across the die.
  logic [NPORTS-1:0][2:0] pick_in;
  logic [1:0]             length_class;
  logic                   length_mc;
  logic [NPORTS-1:0]      length_load;
  logic [LEN_W-1:0]       length_data;

  always_comb begin
    length_class = '0;
    for (int q = 0; q < NQT; q++)
      if (load_pick == 5'(q)) length_class = 2'(q % 3);
    length_mc = load_pick >= 5'(NQ);
    for (int e = 0; e < NPORTS; e++)
      length_load[e] = head_set[3 * e] || head_set[3 * e + 1] || head_set[3 * e + 2] || head_set[NQ +: 3] != '0;
    length_data = clearing ? '0 : len_wire;
  end

  always_ff @(posedge clk) pick_in <= pick;

  for (genvar e = 0; e < NPORTS; e++) begin : lane
    logic [LEN_W-1:0] length_mem [16];
    logic             length_we;
    logic [3:0]       length_addr;

    assign length_we   = clearing || length_load[e];
    assign length_addr = {1'b0, |(pick_in[e] & slot_mc[e]), pick_in[e][2], pick_in[e][1]};

    always_ff @(posedge clk) begin
      if (length_we) length_mem[{1'b0, length_mc, length_class}] <= length_data;
      pick_len[e] <= (pick_in[e] == '0 || clearing) ? '0 : length_mem[length_addr];
    end
  end

`ifndef SYNTHESIS
  logic checks_on;

  always_ff @(posedge clk or posedge rst)
    if (rst) checks_on <= 1'b0;
    else     checks_on <= 1'b1;

  always_ff @(posedge clk)
    if (checks_on) begin
      assert (!(start && !head_valid[start_queue])) else $error("buffer_voq: start of an empty queue");
      assert (!(enq_go && wr_read + 1'b1 == rd_mem[enq_queue])) else $error("buffer_voq: queue overflow");
      assert (!(clearing && (enq_valid || start_request))) else $error("buffer_voq: queue used while clearing");
      assert (!(clearing && scan_queue != load_pick)) else $error("buffer_voq: clearing addresses differ");
      assert (!(start && !start_request)) else $error("buffer_voq: start without a request");
      for (int e = 0; e < NPORTS; e++)
        assert ($onehot0(pick_in[e])) else $error("buffer_voq: lane %0d picks more than one class", e);
      assert (!(enq_go && !start && 9'(held_q) + 9'(enq_cells) > 9'd255))
        else $error("buffer_voq: cells of queue %0d overflow", enq_queue);
      assert (!(enq_go && held_q == '0 && (head_valid[enq_queue] || rd_mem[enq_queue] != wr_read)))
        else $error("buffer_voq: queue %0d holds no cells but is not empty", enq_queue);
    end
`endif

endmodule
