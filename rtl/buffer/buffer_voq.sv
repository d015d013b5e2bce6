// Store-and-forward virtual output queues of one ingress buffer, with head registers.
module buffer_voq
  import tsn_pkg::*;
#(
  parameter int NQ      = 27,                // destination * 3 + class
  parameter int DEPTH_W = 7                  // 127 frames a queue
) (
  input  logic              clk,
  input  logic              rst,

  // frame length table, data in the cycle after a read
  output logic              len_read,
  output logic [CELL_W-1:0] len_frame,
  input  logic [LEN_W-1:0]  len_q,
  input  logic [5:0]        len_cells,       // cells of that frame
  input  logic [CELL_W-1:0] len_tail,        // its last cell

  input  logic              enq_valid,
  output logic              enq_stall,       // enq_valid and its fields must hold
  input  logic [4:0]        enq_queue,
  input  logic [CELL_W-1:0] enq_frame,
  input  logic [5:0]        enq_cells,

  input  logic [4:0]        lookup_queue,    // queue of a start request, the cycle before start
  input  logic              start_request,   // a start of start_queue may come, enqueues wait
  input  logic              start,           // takes the head of start_queue
  input  logic [4:0]        start_queue,
  output logic [CELL_W-1:0] start_frame,
  output logic [5:0]        start_tail_bytes, // bytes in the last cell, 0 for a full one
  output logic [CELL_W-1:0] start_tail,
  output logic [5:0]        start_cells,

  input  logic [9:0]        cap_limit,
  output logic [NQ-1:0]     capped,          // cells at or above cap_limit, up to a scan round old

  output logic [NQ-1:0]             head_valid,
`ifndef SYNTHESIS
  output logic [NQ-1:0][LEN_W-1:0]  head_len,     // bytes, for the fabric's length check only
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
  (* no_rw_check *) logic [CELL_W-1:0] entry_mem [NQ << DEPTH_W];  // never read and written in one cycle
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

  assign load_want  = !head_valid[load_pick] && rd_pick != wr_read;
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
        else if (load_pick == 5'(NQ - 1)) load_pick <= '0;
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
    else if (clearing && load_pick == 5'(NQ - 1)) clearing <= 1'b0;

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
  logic [NQ-1:0] scan_hot;
  logic [7:0]    scan_cells;

  assign scan_step = !enq_valid && !start_request && !clearing;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan_queue   <= '0;
      scan_cells   <= '0;
      scan_hot     <= '0;
      scan_started <= 1'b0;
    end else begin
      if (clearing || scan_step) scan_queue <= (scan_queue == 5'(NQ - 1)) ? 5'd0 : scan_queue + 5'd1;
      if (scan_step) begin
        scan_cells   <= held_q;
        scan_hot     <= {scan_hot[NQ-2:0], scan_hot[NQ-1] || !scan_started};
        scan_started <= 1'b1;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) capped <= '0;
    else
      for (int q = 0; q < NQ; q++)
        if (scan_hot[q]) capped[q] <= 10'(scan_cells) >= cap_limit;

  // HEAD REGISTERS
  // The loaded queue and the started queue are decoded in two parts, bits 1:0 with the
  // strobe and bits 4:2 alone, so each head flag takes one cell. A queue is never loaded
  // and started in one cycle, because a start needs its head and a load its absence.
  logic [3:0] set_low, clear_low;
  logic [6:0] set_high, clear_high;
  logic [NQ-1:0] head_set;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      set_low[i]   = load_step[2] && load_pick[1:0] == 2'(i);
      clear_low[i] = start && start_queue[1:0] == 2'(i);
    end
    for (int i = 0; i < 7; i++) begin
      set_high[i]   = load_pick[4:2] == 3'(i);
      clear_high[i] = start_queue[4:2] == 3'(i);
    end
    for (int q = 0; q < NQ; q++) head_set[q] = set_low[q % 4] && set_high[q / 4];
  end

  // A head register holds max(n, 60), the bytes that the guard band counts, so that
  // no compare follows the returned length on its way across the die.
  logic [NQ-1:0][LEN_W-1:0] head_wire;
  logic [LEN_W-1:0]         len_wire;

  assign len_wire = (len_q[LEN_W-1:6] == '0 && len_q[5:2] != 4'b1111) ? LEN_W'(MIN_DATA) : len_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_valid <= '0;
      head_wire  <= '0;
      load_step  <= '0;
      load_frame <= '0;
    end else begin
      load_step <= {load_step[1:0], load_issue};
      if (load_step[0]) load_frame <= entry_q;

      for (int q = 0; q < NQ; q++) begin
        if (head_set[q]) head_wire[q] <= len_wire;
        if (head_set[q] || (clear_low[q % 4] && clear_high[q / 4])) head_valid[q] <= head_set[q];
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst)
    if (rst) head_len <= '0;
    else
      for (int q = 0; q < NQ; q++)
        if (head_set[q]) head_len[q] <= len_q;
`endif

  // PICKED LENGTHS
  // Each gated lane's arbiter names one class of this port, and gets the
  // length of that head back from a register placed with the heads. The
  // pick is registered as it enters, because it comes from across the die.
  logic [NPORTS-1:0][2:0] pick_in;

  always_ff @(posedge clk) begin
    pick_in <= pick;
    for (int e = 0; e < NPORTS; e++)
      for (int b = 0; b < LEN_W; b++)
        pick_len[e][b] <= |(pick_in[e] & {head_wire[3 * e + 2][b], head_wire[3 * e + 1][b], head_wire[3 * e][b]});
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
      assert (!(enq_go && !start && 9'(held_q) + 9'(enq_cells) > 9'd255))
        else $error("buffer_voq: cells of queue %0d overflow", enq_queue);
      assert (!(enq_go && held_q == '0 && (head_valid[enq_queue] || rd_mem[enq_queue] != wr_read)))
        else $error("buffer_voq: queue %0d holds no cells but is not empty", enq_queue);
    end
`endif

endmodule
