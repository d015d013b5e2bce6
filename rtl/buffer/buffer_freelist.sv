// Free-cell list and link RAM of one ingress buffer.
module buffer_freelist
  import tsn_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // allocation
  output logic              alloc_valid,
  output logic [CELL_W-1:0] alloc_cell,
  input  logic              take,

  // writer link, in the cycle of a take
  input  logic              wlink_valid,
  input  logic [CELL_W-1:0] wlink_cell,
  input  logic [CELL_W-1:0] wlink_next,

  // chain of a dropped frame, at most one every two cycles
  input  logic              wfree_valid,
  input  logic [CELL_W-1:0] wfree_head,
  input  logic [CELL_W-1:0] wfree_tail,
  input  logic [5:0]        wfree_cells,

  // chain released by a reader
  input  logic              rfree_valid,
  output logic              rfree_ready,
  input  logic [CELL_W-1:0] rfree_head,
  input  logic [CELL_W-1:0] rfree_tail,
  input  logic [5:0]        rfree_cells,

  // link reads for readers, data in the cycle after the grant
  input  logic              lrd_req,
  input  logic [CELL_W-1:0] lrd_cell,
  output logic              lrd_grant,
  output logic [CELL_W-1:0] lrd_data,

  // cells free, in the list, the allocation register, the writer's cell and never used
  input  logic              used,            // the writer stored into its prefetched cell
  output logic [CELL_W:0]   free_cells
);

  // LINK RAM
  logic [CELL_W-1:0] link_mem [512];
  logic              link_we;
  logic [CELL_W-1:0] link_waddr, link_wdata, link_raddr, link_q;

  always_ff @(posedge clk) begin
    if (link_we) link_mem[link_waddr] <= link_wdata;
    link_q <= link_mem[link_raddr];
  end

  assign lrd_data = link_q;

  // LIST STATE
  logic [CELL_W-1:0] fresh;                  // cells never used yet are handed out in order
  logic              fresh_left;
  logic [CELL_W-1:0] fl_head, fl_tail;
  logic              fl_any;                 // the list holds a cell
  logic              head_ok, rd_pending;

  logic              wpend;
  logic [CELL_W-1:0] wpend_head, wpend_tail;
  logic [5:0]        wpend_cells;

  assign fresh_left = (fresh != CELL_W'(NCELLS));

  // DECISIONS
  logic              pop_fresh, pop_list, last_pop;
  logic              src_writer, src_reader, splice, empty_case;
  logic [CELL_W-1:0] s_head, s_tail;
  logic [5:0]        s_cells;

  always_comb begin
    pop_fresh  = !alloc_valid && fresh_left;
    pop_list   = !alloc_valid && !fresh_left && head_ok && fl_any;

    // With the head known, the list holds one cell exactly when the head is the tail.
    last_pop   = pop_list && fl_head == fl_tail;

    src_writer = wpend;
    src_reader = !wpend && rfree_valid;
    s_head     = src_writer ? wpend_head  : rfree_head;
    s_tail     = src_writer ? wpend_tail  : rfree_tail;
    s_cells    = src_writer ? wpend_cells : rfree_cells;

    // A list emptied by this cycle's pop is reloaded from the chain itself, because the
    // pop read of the old tail's link would return a stale head.
    empty_case = !fl_any || last_pop;
    splice     = (src_writer || src_reader) && (empty_case || !wlink_valid);

    // The link RAM has no reset, so a link write in reset is dropped here.
    link_we    = !rst && (wlink_valid || (splice && !empty_case));
    link_waddr = wlink_valid ? wlink_cell : fl_tail;
    link_wdata = wlink_valid ? wlink_next : s_head;

    link_raddr = pop_list ? fl_head : lrd_cell;
  end

  // Both handshakes take rst itself, so a transfer is refused in reset and taken in the first
  // cycle after it.
  assign rfree_ready = !rst && src_reader && splice;
  assign lrd_grant   = !rst && lrd_req && !pop_list;

  // UPDATE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fresh       <= '0;
      fl_head     <= '0;
      fl_tail     <= '0;
      fl_any      <= 1'b0;
      head_ok     <= 1'b0;
      rd_pending  <= 1'b0;
      alloc_valid <= 1'b0;
      alloc_cell  <= '0;
      wpend       <= 1'b0;
      wpend_head  <= '0;
      wpend_tail  <= '0;
      wpend_cells <= '0;
    end else begin
      if (rd_pending) begin
        fl_head <= link_q;
        head_ok <= 1'b1;
      end
      rd_pending <= 1'b0;

      if (take) alloc_valid <= 1'b0;

      if (pop_fresh) begin
        alloc_valid <= 1'b1;
        alloc_cell  <= fresh;
        fresh       <= fresh + 1'b1;
      end

      if (pop_list) begin
        alloc_valid <= 1'b1;
        alloc_cell  <= fl_head;
        head_ok     <= 1'b0;
      end

      if (last_pop) fl_any <= 1'b0;
      if (splice && empty_case) begin
        fl_head <= s_head;
        fl_tail <= s_tail;
        fl_any  <= 1'b1;
        head_ok <= 1'b1;
      end else if (splice) begin
        fl_tail <= s_tail;
        fl_any  <= 1'b1;
      end

      if (pop_list && !(splice && empty_case) && !last_pop) rd_pending <= 1'b1;

      if (src_writer && splice) wpend <= 1'b0;
      if (wfree_valid) begin
        wpend       <= 1'b1;
        wpend_head  <= wfree_head;
        wpend_tail  <= wfree_tail;
        wpend_cells <= wfree_cells;
      end
    end

  // A cell stops being free when the writer uses it and is free again when its chain is
  // spliced, so the count follows those two events only.
  always_ff @(posedge clk or posedge rst)
    if (rst) free_cells <= (CELL_W+1)'(NCELLS);
    else free_cells <= free_cells - (CELL_W+1)'(used) + (CELL_W+1)'(splice ? s_cells : 6'd0);

`ifndef SYNTHESIS
  logic checks_on;

  always_ff @(posedge clk or posedge rst)
    if (rst) checks_on <= 1'b0;
    else     checks_on <= 1'b1;

  // the allocation register is empty for one cycle at most while a cell is free
  int empty_cycles;

  always_ff @(posedge clk or posedge rst)
    if (rst) empty_cycles <= 0;
    else if (alloc_valid || (!fresh_left && !fl_any)) empty_cycles <= 0;
    else empty_cycles <= empty_cycles + 1;

  // length of the list, kept in simulation only to check the flag and the last-cell test
  int listed;

  always_ff @(posedge clk or posedge rst)
    if (rst) listed <= 0;
    else if (splice && empty_case) listed <= int'(s_cells);
    else listed <= listed - int'(pop_list) + (splice ? int'(s_cells) : 0);

  always_ff @(posedge clk)
    if (checks_on) begin
      assert (fl_any == (listed != 0)) else $error("buffer_freelist: list flag wrong with %0d cells", listed);
      assert (!(head_ok && fl_any) || ((fl_head == fl_tail) == (listed == 1)))
        else $error("buffer_freelist: head and tail disagree with %0d cells listed", listed);
      assert (empty_cycles < 2) else $error("buffer_freelist: allocation register empty for %0d cycles while cells are free", empty_cycles);
      assert (!(wfree_valid && wpend && !(src_writer && splice)))
        else $error("buffer_freelist: dropped chain arrived before the last was spliced");
      assert (!(take && !alloc_valid)) else $error("buffer_freelist: take with no cell");
    end
`endif

endmodule
