// Unit testbench of buffer_freelist with a writer, releases, link reads and a model of every cell.
`timescale 1ns / 1ps
module tb_buffer_freelist;
  import tsn_pkg::*;

  localparam realtime PERIOD    = 12.8;
  localparam int      MAX_CHAIN = 63;        // wfree_cells and rfree_cells are 6 bits
  localparam int      DROP_LATE = 3;         // a dropped chain is counted by the sample this many cycles after wfree
  localparam int      READ_LATE = 32;        // cycles a reader release may wait behind drops and link writes

  typedef logic [CELL_W-1:0] cell_t;

  // CLOCK AND DUT
  logic clk = 1'b0;

  initial begin
    #1.3;
    forever #(PERIOD / 2) clk = !clk;
  end

  logic            rst = 1'b1;
  logic            alloc_valid;
  cell_t           alloc_cell;
  logic            take = 1'b0;
  logic            wlink_valid = 1'b0;
  cell_t           wlink_cell = '0;
  cell_t           wlink_next = '0;
  logic            wfree_valid = 1'b0;
  cell_t           wfree_head = '0;
  cell_t           wfree_tail = '0;
  logic [5:0]      wfree_cells = '0;
  logic            rfree_valid = 1'b0;
  logic            rfree_ready;
  cell_t           rfree_head = '0;
  cell_t           rfree_tail = '0;
  logic [5:0]      rfree_cells = '0;
  logic            lrd_req = 1'b0;
  cell_t           lrd_cell = '0;
  logic            lrd_grant;
  cell_t           lrd_data;
  logic            used = 1'b0;
  logic [CELL_W:0] free_cells;

  buffer_freelist dut (
    .clk, .rst,
    .alloc_valid, .alloc_cell, .take,
    .wlink_valid, .wlink_cell, .wlink_next,
    .wfree_valid, .wfree_head, .wfree_tail, .wfree_cells,
    .rfree_valid, .rfree_ready, .rfree_head, .rfree_tail, .rfree_cells,
    .lrd_req, .lrd_cell, .lrd_grant, .lrd_data,
    .used, .free_cells
  );

  // RESULT BOOKKEEPING
  int    case_errors;
  int    total_pass;
  int    total_fail;
  string case_name;
  int    cycle;

  function automatic bit failing();
    return case_errors >= 12;
  endfunction

  function automatic void error(string msg);
    if (case_errors < 12) $display("    %s: %s (cycle %0d)", case_name, msg, cycle);
    case_errors++;
  endfunction

  // CELL MODEL
  // Every cell is in exactly one place. A chain counts as free from the clock edge that
  // splices it, which is rfree_ready for a reader's chain and the FREE_CELLS step for a
  // dropped chain, since the drop register is not visible at the ports.
  typedef enum int {
    C_FREE,                                  // listed or never used
    C_ALLOC,                                 // in the allocation register
    C_WRITER,                                // taken by the writer
    C_HELD,                                  // in a finished frame
    C_RELEASE,                               // offered on rfree, not accepted yet
    C_DROP                                   // given on wfree, not spliced yet
  } place_t;

  typedef struct packed {
    int head;
    int tail;
    int cells;
    int given;                               // cycle it went to the free list
  } chain_t;

  place_t place   [NCELLS];
  int     link_of [NCELLS];                  // links written by the writer
  int     listed;                            // cells in C_FREE
  int     outstanding;                       // cells used and not spliced back

  chain_t held [$];                          // finished frames
  chain_t drops [$];                         // given on wfree, oldest first
  chain_t wfree_queue [$];                   // waiting for the wfree port
  chain_t rfree_queue [$];                   // waiting for the rfree port

  function automatic string place_name(place_t p);
    case (p)
      C_FREE:    return "free";
      C_ALLOC:   return "in the allocation register";
      C_WRITER:  return "held by the writer";
      C_HELD:    return "held in a frame";
      C_RELEASE: return "offered for release";
      default:   return "in the drop register";
    endcase
  endfunction

  function automatic void move_chain(chain_t chain, place_t from, place_t to);
    int c;
    c = chain.head;
    for (int i = 0; i < chain.cells; i++) begin
      if (place[c] != from)
        error($sformatf("chain %0d..%0d: cell %0d is %s", chain.head, chain.tail, c, place_name(place[c])));
      place[c] = to;
      if (to == C_FREE) listed++;
      if (i + 1 < chain.cells) c = link_of[c];
      if (c < 0 || c >= NCELLS) begin
        error($sformatf("chain %0d..%0d runs into an unwritten link", chain.head, chain.tail));
        return;
      end
    end
    if (c != chain.tail) error($sformatf("chain %0d..%0d ends at cell %0d", chain.head, chain.tail, c));
  endfunction

  // WRITER
  typedef struct packed {
    int prev;
    int next;
    int at;                                  // first cycle it may be written
  } link_t;

  int     frame [$];                         // cells of the frame being written
  link_t  link_queue [$];
  int     used_queue [$];                    // first cycle of each used pulse
  int     last_wlink;
  int     last_wfree;

  bit     take_auto;                         // take whenever the register holds a cell
  int     take_percent;
  bit     take_now;                          // one planned take, the register must hold a cell
  int     link_delay;                        // -1 draws 0 to 2 per take
  int     frame_target;                      // cells per frame, 0 keeps the frame open
  int     size_pattern [$];                  // frame sizes in turn while no frame is dropped
  int     pattern_index;
  int     taken_log [$];
  int     drop_percent;                      // frames that end on wfree
  bit     frame_drop;
  bit     end_frame;                         // close the frame at the next chance

  // LINK READS
  int     read_percent;
  bit     read_busy;
  int     read_cell;
  int     read_denied;
  bit     read_check;
  int     read_expect;

  // SAMPLES OF THE LAST CYCLE
  bit     prev_valid;
  int     prev_cell;
  bit     prev_take;
  bit     prev_used;
  int     prev_accepted;
  int     prev_free;
  bit     prev_rst;
  int     waiting;
  bit     rfree_busy;                        // offered and not accepted yet
  int     rfree_since;

  // STATISTICS
  int     pop_reader;                        // reader chain accepted as the last listed cell is popped
  int     pop_drop;                          // dropped chain given with the take that empties the list
  int     link_meets;                        // link write while a released chain waits
  int     taken_count;
  int     near_empty;
  int     sampled;

  // CASE MODEL
  task automatic model_reset();
    for (int c = 0; c < NCELLS; c++) begin
      place[c]   = C_FREE;
      link_of[c] = -1;
    end
    listed      = NCELLS;
    outstanding = 0;
    held.delete();
    drops.delete();
    wfree_queue.delete();
    rfree_queue.delete();
    frame.delete();
    link_queue.delete();
    used_queue.delete();
    last_wlink    = -10;
    last_wfree    = -10;
    take_auto     = 1'b0;
    take_percent  = 100;
    take_now      = 1'b0;
    link_delay    = 1;
    frame_target  = 0;
    size_pattern  = '{1, 2, 3, 4, 5, 6, 8};
    pattern_index = 0;
    taken_log.delete();
    drop_percent  = 0;
    frame_drop    = 1'b0;
    end_frame     = 1'b0;
    read_percent  = 0;
    read_busy     = 1'b0;
    read_denied   = 0;
    read_check    = 1'b0;
    prev_valid    = 1'b0;
    prev_take     = 1'b0;
    prev_used     = 1'b0;
    prev_accepted = 0;
    prev_free     = NCELLS;
    prev_rst      = 1'b1;
    waiting       = 0;
    rfree_busy    = 1'b0;
    rfree_since   = 0;
    taken_count   = 0;
    take          = 1'b0;
    used          = 1'b0;
    wlink_valid   = 1'b0;
    wfree_valid   = 1'b0;
    rfree_valid   = 1'b0;
    lrd_req       = 1'b0;
  endtask

  // OBSERVE
  // Registered outputs, sampled at the falling edge. They show every clock edge up to the
  // last one, so the events of the last cycle are settled here first.
  task automatic observe();
    int delta;
    int spliced;
    int count;

    if (rst) begin
      if (alloc_valid) error("allocation register valid in reset");
      if (free_cells != (CELL_W+1)'(NCELLS)) error($sformatf("FREE_CELLS %0d in reset", free_cells));
      prev_rst = 1'b1;
      return;
    end

    // dropped chains spliced at the last edge
    delta = int'(free_cells) - prev_free + int'(prev_used) - prev_accepted;
    spliced = 0;
    count = 0;
    while (spliced < delta && count < drops.size() && drops[count].given < cycle) begin
      spliced += drops[count].cells;
      count++;
    end
    if (prev_rst) begin
      if (free_cells != (CELL_W+1)'(NCELLS)) error($sformatf("FREE_CELLS %0d after reset", free_cells));
    end else if (spliced != delta) begin
      error($sformatf("FREE_CELLS moved by %0d (used %0d, reader chain %0d, dropped chains waiting %0d)",
                      int'(free_cells) - prev_free, prev_used, prev_accepted, drops.size()));
      count = 0;
    end
    for (int i = 0; i < count; i++) begin
      move_chain(drops[0], C_DROP, C_FREE);
      outstanding -= drops[0].cells;
      drops.delete(0);
    end
    if (drops.size() > 0 && drops[0].given <= cycle - DROP_LATE) begin
      error($sformatf("dropped chain %0d..%0d given in cycle %0d is not back", drops[0].head, drops[0].tail, drops[0].given));
      move_chain(drops[0], C_DROP, C_FREE);
      outstanding -= drops[0].cells;
      drops.delete(0);
    end
    if (int'(free_cells) != NCELLS - outstanding && !prev_rst) begin
      error($sformatf("FREE_CELLS %0d, expected %0d", free_cells, NCELLS - outstanding));
      outstanding = NCELLS - int'(free_cells);
    end
    prev_free = int'(free_cells);

    // allocation register
    if (alloc_valid && (!prev_valid || prev_take)) begin
      if (int'(alloc_cell) >= NCELLS) begin
        error($sformatf("allocated cell %0d is out of range", alloc_cell));
      end else if (place[alloc_cell] != C_FREE) begin
        error($sformatf("allocated cell %0d is %s", alloc_cell, place_name(place[alloc_cell])));
      end else begin
        place[alloc_cell] = C_ALLOC;
        listed--;
      end
    end else if (alloc_valid && int'(alloc_cell) != prev_cell) begin
      error($sformatf("allocation register changed from %0d to %0d without a take", prev_cell, alloc_cell));
    end else if (!alloc_valid && prev_valid && !prev_take) begin
      error($sformatf("allocation register dropped cell %0d without a take", prev_cell));
      if (prev_cell < NCELLS && place[prev_cell] == C_ALLOC) begin
        place[prev_cell] = C_FREE;
        listed++;
      end
    end

    // refill within two cycles
    if (!alloc_valid && listed > 0) waiting++;
    else waiting = 0;
    if (waiting == 2) error($sformatf("allocation register empty for two cycles with %0d cells free", listed));

    // link read data, the cycle after the grant
    if (read_check && int'(lrd_data) != read_expect)
      error($sformatf("link of cell %0d reads %0d, the writer wrote %0d", read_cell, lrd_data, read_expect));
    read_check = 1'b0;

    if (listed <= 3) near_empty++;
    sampled++;
    prev_rst = 1'b0;
  endtask

  // DRIVE
  function automatic int draw_target();
    int pick;
    pick = $urandom_range(1, 100);
    if (pick <= 3) return $urandom_range(9, 32);
    if (pick <= 30) return $urandom_range(5, 8);
    return $urandom_range(1, 4);
  endfunction

  task automatic close_frame_if_ready();
    chain_t chain;
    bit     ready;
    if (frame.size() == 0) return;
    ready = end_frame || (frame_target > 0 && frame.size() >= frame_target) || frame.size() >= MAX_CHAIN;
    // a frame ends only after its last link and used pulse are on the ports
    if (!ready || link_queue.size() > 0 || used_queue.size() > 0) return;
    chain.head  = frame[0];
    chain.tail  = frame[$];
    chain.cells = frame.size();
    chain.given = cycle;
    foreach (frame[i]) place[frame[i]] = C_HELD;
    if (frame_drop) wfree_queue.push_back(chain);
    else held.push_back(chain);
    frame.delete();
    end_frame = 1'b0;
    if (drop_percent > 0) begin
      frame_drop   = $urandom_range(1, 100) <= drop_percent;
      frame_target = draw_target();
    end else if (frame_target > 0) begin
      frame_target = size_pattern[pattern_index % size_pattern.size()];
      pattern_index++;
    end
  endtask

  task automatic drive();
    link_t  link;
    chain_t chain;
    int     delay;
    int     pick;
    int     c;
    bit     full;

    // take
    take = 1'b0;
    full = frame.size() >= MAX_CHAIN || (frame_target > 0 && frame.size() >= frame_target);
    if (take_now && !alloc_valid) error("no cell in the allocation register at a planned take");
    if (take_now && full) error("setup: planned take with the frame full");
    if (alloc_valid && !full && (take_now || (take_auto && $urandom_range(1, 100) <= take_percent))) begin
      take = 1'b1;
      taken_count++;
      taken_log.push_back(int'(alloc_cell));
      if (place[alloc_cell] == C_ALLOC) place[alloc_cell] = C_WRITER;
      delay = link_delay < 0 ? $urandom_range(0, 2) : link_delay;
      if (frame.size() > 0) begin
        link.prev = frame[$];
        link.next = int'(alloc_cell);
        link.at   = cycle + delay;
        link_queue.push_back(link);
      end
      frame.push_back(int'(alloc_cell));
      used_queue.push_back(cycle + (link_delay < 0 ? $urandom_range(0, 1) : 0));
    end
    take_now = 1'b0;

    // used pulse and link write, links at most one in two cycles like the writer's
    used = 1'b0;
    if (used_queue.size() > 0 && used_queue[0] <= cycle) begin
      used = 1'b1;
      outstanding++;
      void'(used_queue.pop_front());
    end
    wlink_valid = 1'b0;
    if (link_queue.size() > 0 && link_queue[0].at <= cycle && last_wlink < cycle - 1) begin
      link = link_queue.pop_front();
      wlink_valid = 1'b1;
      wlink_cell  = cell_t'(link.prev);
      wlink_next  = cell_t'(link.next);
      link_of[link.prev] = link.next;
      last_wlink  = cycle;
    end
    if (wlink_valid && drops.size() > 0 && drops[0].given < cycle) link_meets++;

    close_frame_if_ready();

    // dropped chain, at most one every two cycles
    wfree_valid = 1'b0;
    if (wfree_queue.size() > 0 && last_wfree < cycle - 1) begin
      chain = wfree_queue.pop_front();
      chain.given = cycle;
      move_chain(chain, C_HELD, C_DROP);
      drops.push_back(chain);
      if (take && listed == 1) pop_drop++;
      wfree_valid = 1'b1;
      wfree_head  = cell_t'(chain.head);
      wfree_tail  = cell_t'(chain.tail);
      wfree_cells = 6'(chain.cells);
      last_wfree  = cycle;
    end

    // reader release, held until accepted
    if (!rfree_busy && rfree_queue.size() > 0) begin
      chain = rfree_queue.pop_front();
      move_chain(chain, C_HELD, C_RELEASE);
      rfree_busy  = 1'b1;
      rfree_head  = cell_t'(chain.head);
      rfree_tail  = cell_t'(chain.tail);
      rfree_cells = 6'(chain.cells);
      rfree_since = cycle;
    end
    rfree_valid = rfree_busy;

    // link read of a finished frame, never of a link written in this cycle
    if (!read_busy && read_percent > 0 && $urandom_range(1, 100) <= read_percent && held.size() > 0) begin
      pick = $urandom_range(0, held.size() - 1);
      if (held[pick].cells > 1 && held[pick].given < cycle) begin
        c = held[pick].head;
        repeat ($urandom_range(0, held[pick].cells - 2)) c = link_of[c];
        read_busy = 1'b1;
        read_cell = c;
      end
    end
    lrd_req  = read_busy;
    lrd_cell = cell_t'(read_cell);
  endtask

  // SETTLE
  // Outputs that answer this cycle's inputs, sampled shortly after they are driven.
  task automatic settle();
    chain_t chain;
    prev_accepted = 0;
    if (rfree_valid && wlink_valid) link_meets++;
    if (rfree_valid && rfree_ready) begin
      if (prev_take && listed == 1) pop_reader++;
      if (drops.size() > 0 && drops[0].given < cycle)
        error($sformatf("reader chain %0d..%0d spliced while dropped chain %0d..%0d waits", rfree_head, rfree_tail,
                        drops[0].head, drops[0].tail));
      chain.head  = int'(rfree_head);
      chain.tail  = int'(rfree_tail);
      chain.cells = int'(rfree_cells);
      chain.given = cycle;
      move_chain(chain, C_RELEASE, C_FREE);
      outstanding  -= chain.cells;
      prev_accepted = chain.cells;
      rfree_busy    = 1'b0;
    end else if (rfree_busy && cycle - rfree_since == READ_LATE) begin
      error($sformatf("reader chain %0d..%0d not accepted in %0d cycles", rfree_head, rfree_tail, READ_LATE));
    end

    if (lrd_req && lrd_grant) begin
      read_check  = 1'b1;
      read_expect = link_of[read_cell];
      read_busy   = 1'b0;
      read_denied = 0;
    end else if (lrd_req) begin
      read_denied++;
      if (read_denied == 2) error($sformatf("link read of cell %0d refused for two cycles", read_cell));
    end

    prev_valid = alloc_valid;
    prev_cell  = int'(alloc_cell);
    prev_take  = take;
    prev_used  = used;
  endtask

  // One process steps the model every cycle, and the cases act between its steps. Tasks
  // are inlined at every call by Verilator, so the step is called from here only.
  always begin
    @(negedge clk);
    cycle++;
    observe();
    drive();
    #1;
    settle();
  end

  task automatic tick();
    @(negedge clk);
    #2;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  // TASKS
  task automatic reset_dut(int cycles = 3);
    rst = 1'b1;
    model_reset();
    repeat (cycles) tick();
    rst = 1'b0;
  endtask

  task automatic begin_case(string name);
    case_name   = name;
    case_errors = 0;
    reset_dut();
  endtask

  task automatic end_case();
    if (case_errors == 0) begin
      $display("PASS %s", case_name);
      total_pass++;
    end else begin
      $display("FAIL %s (%0d errors)", case_name, case_errors);
      total_fail++;
    end
  endtask

  task automatic close_frame();
    int n;
    end_frame = 1'b1;
    n = 0;
    while (frame.size() > 0 && n < 10) begin
      tick();
      n++;
    end
    end_frame = 1'b0;
    if (frame.size() > 0) error($sformatf("frame of %0d cells still open", frame.size()));
    while (wfree_queue.size() > 0 && n < 20) begin
      tick();
      n++;
    end
  endtask

  function automatic bit releases_pending();
    return drops.size() > 0 || rfree_busy || rfree_queue.size() > 0 || wfree_queue.size() > 0;
  endfunction

  // The writer takes every free cell, in frames of the pattern's sizes, until the list and
  // the register stay empty.
  task automatic take_everything(int limit = 1000);
    int n;
    int quiet;
    take_auto    = 1'b1;
    take_percent = 100;
    drop_percent = 0;
    frame_drop   = 1'b0;
    if (frame_target == 0) begin
      frame_target = size_pattern[pattern_index % size_pattern.size()];
      pattern_index++;
    end
    n = 0;
    quiet = 0;
    while (quiet < 6 && n < limit) begin
      tick();
      n++;
      quiet = (alloc_valid || listed > 0 || releases_pending()) ? 0 : quiet + 1;
    end
    take_auto = 1'b0;
    if (n >= limit) error($sformatf("cells still free after %0d cycles (%0d listed)", limit, listed));
    close_frame();
    idle(3);
  endtask

  task automatic wait_returned(int limit = 400);
    int n;
    n = 0;
    while (releases_pending() && n < limit) begin
      tick();
      n++;
    end
    if (n >= limit) error("released chains not back in time");
  endtask

  function automatic int held_of(int cells);
    int count;
    count = 0;
    foreach (held[i]) if (held[i].cells == cells) count++;
    return count;
  endfunction

  // Takes a finished frame of the given size out of the held list.
  function automatic bit pick_held(int cells, output chain_t chain);
    for (int i = 0; i < held.size(); i++)
      if (held[i].cells == cells) begin
        chain = held[i];
        held.delete(i);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  task automatic release_chain(int cells, bit by_reader, output chain_t chain);
    if (!pick_held(cells, chain)) begin
      error($sformatf("setup: no finished frame of %0d cells to release", cells));
      chain.cells = 0;
      return;
    end
    if (by_reader) rfree_queue.push_back(chain);
    else wfree_queue.push_back(chain);
  endtask

  function automatic void chain_order(chain_t chain, ref int order [$]);
    int c;
    order.delete();
    c = chain.head;
    for (int i = 0; i < chain.cells; i++) begin
      order.push_back(c);
      if (i + 1 < chain.cells) c = link_of[c];
    end
  endfunction

  function automatic void expect_taken(int skip, int order [$]);
    if (taken_log.size() != skip + order.size()) begin
      error($sformatf("%0d cells allocated, expected %0d", taken_log.size(), skip + order.size()));
      return;
    end
    foreach (order[i])
      if (taken_log[skip + i] != order[i])
        error($sformatf("allocation %0d is cell %0d, the chain has %0d there", skip + i, taken_log[skip + i], order[i]));
  endfunction

  // Every frame goes back, and then every cell must be allocated again, exactly once. The
  // writer ends up holding every cell in frames of the pattern's sizes.
  task automatic finish_case();
    chain_t chain;
    bit     seen [NCELLS];
    int     count;

    take_auto    = 1'b0;
    read_percent = 0;
    drop_percent = 0;
    frame_drop   = 1'b0;
    close_frame();
    while (held.size() > 0) begin
      chain = held.pop_front();
      if ($urandom_range(0, 3) == 0) wfree_queue.push_back(chain);
      else rfree_queue.push_back(chain);
    end
    wait_returned(8000);
    idle(4);
    if (free_cells != (CELL_W+1)'(NCELLS)) error($sformatf("FREE_CELLS %0d with every frame back", free_cells));
    for (int c = 0; c < NCELLS; c++)
      if (place[c] != C_FREE && place[c] != C_ALLOC) error($sformatf("cell %0d is %s at the end", c, place_name(place[c])));

    taken_log.delete();
    frame_target = 1;
    take_everything(4 * NCELLS);
    foreach (seen[c]) seen[c] = 1'b0;
    count = 0;
    foreach (taken_log[i])
      if (taken_log[i] < NCELLS && !seen[taken_log[i]]) begin
        seen[taken_log[i]] = 1'b1;
        count++;
      end
    if (count != NCELLS || taken_log.size() != NCELLS)
      error($sformatf("%0d cells allocated again after the case, %0d of them distinct, expected %0d",
                      taken_log.size(), count, NCELLS));
    if (free_cells != '0) error($sformatf("FREE_CELLS %0d with every cell used", free_cells));
  endtask

  // Refills the held frames when a size runs short for the directed releases.
  task automatic restock(int least = 2);
    foreach (size_pattern[i])
      if (held_of(size_pattern[i]) < least) begin
        finish_case();
        return;
      end
  endtask

  // With the list and the register empty, a chain goes back so that the list holds
  // list_cells beside a full register. With open_frame the writer also takes one cell, so
  // that its next take writes a link.
  task automatic prepare(int list_cells, bit open_frame);
    chain_t chain;
    release_chain(list_cells + (open_frame ? 2 : 1), 1'b1, chain);
    wait_returned();
    idle(3);
    if (open_frame) begin
      frame_target = 0;
      take_now = 1'b1;
      tick();
      idle(3);
    end
    if (listed != list_cells || !alloc_valid)
      error($sformatf("setup: %0d cells listed and the register %s, expected %0d and full", listed,
                      alloc_valid ? "full" : "empty", list_cells));
  endtask

  // CASES
  task automatic case_fresh_cells();
    begin_case("fresh_cells_after_reset");
    take_everything();
    if (taken_count != NCELLS) error($sformatf("%0d cells handed out after reset, expected %0d", taken_count, NCELLS));
    idle(20);
    finish_case();
    end_case();
  endtask

  // Nothing is handed out from an empty list, link reads go on, and a single cell that goes
  // back is in the register two cycles later.
  task automatic case_empty_list();
    chain_t chain;
    begin_case("empty_list_holds_no_cell");
    take_everything();
    read_percent = 100;
    idle(200);
    read_percent = 0;
    idle(2);
    for (int by_reader = 0; by_reader < 2; by_reader++) begin
      release_chain(1, by_reader[0], chain);
      idle(by_reader ? 3 : 4);
      if (!alloc_valid || int'(alloc_cell) != chain.head)
        error($sformatf("cell %0d released into the empty list is not in the register", chain.head));
      take_now = 1'b1;
      idle(40);
      close_frame();
    end
    finish_case();
    end_case();
  endtask

  // Chains go back into an empty list, with the register empty or full, from either port,
  // and come out again in chain order.
  task automatic case_release_while_empty();
    chain_t chain;
    int     order [$];
    int     sizes [5] = '{1, 2, 3, 5, 8};
    begin_case("release_while_empty");
    take_everything();
    for (int by_reader = 0; by_reader < 2; by_reader++)
      for (int register_full = 0; register_full < 2; register_full++)
        foreach (sizes[k]) begin
          if (failing()) break;
          restock();
          if (register_full) prepare(0, 1'b0);
          release_chain(sizes[k], by_reader[0], chain);
          chain_order(chain, order);
          wait_returned();
          idle(3);
          if (listed != chain.cells - (register_full ? 0 : 1))
            error($sformatf("%0d cells listed after a chain of %0d went back", listed, chain.cells));
          taken_log.delete();
          take_everything();
          expect_taken(register_full, order);
        end
    finish_case();
    end_case();
  endtask

  // The list holds one cell beside the register. The writer takes the register in cycle t,
  // the last cell is popped in t + 1, and a chain goes back in t + 1: a reader's chain is
  // offered then, a dropped chain is given in t so that it waits in the drop register.
  int spliced_at_pop;
  int splice_runs;

  task automatic case_last_cell_release();
    chain_t chain;
    int     order [$];
    int     sizes [4] = '{1, 2, 3, 5};
    begin_case("last_cell_popped_as_chain_returns");
    spliced_at_pop = 0;
    splice_runs    = 0;
    take_everything();
    for (int by_reader = 0; by_reader < 2; by_reader++)
      foreach (sizes[k])
        for (int with_link = 0; with_link < 2; with_link++) begin
          if (failing()) break;
          restock();
          prepare(1, with_link[0]);
          link_delay = 1;

          take_now = 1'b1;
          if (!by_reader) release_chain(sizes[k], 1'b0, chain);
          tick();
          if (by_reader) release_chain(sizes[k], 1'b1, chain);
          chain_order(chain, order);
          taken_log.delete();
          tick();
          if (with_link && !wlink_valid) error("setup: no link write in the cycle of the last pop");
          if (by_reader && prev_accepted == chain.cells) spliced_at_pop++;
          tick();
          if (!by_reader && drops.size() == 0) spliced_at_pop++;
          splice_runs++;

          // the popped cell first, then the chain in order
          take_everything();
          expect_taken(1, order);
        end
    $display("    chain spliced in the cycle of the last pop in %0d of %0d runs", spliced_at_pop, splice_runs);
    if (spliced_at_pop == 0) error("no chain was spliced in the cycle of the last pop");
    finish_case();
    end_case();
  endtask

  // A chain goes back at every offset from three cycles before to four after a take, with
  // the list holding 0 to 3 cells and the writer's link written 0 to 2 cycles after the take.
  task automatic case_release_offsets();
    chain_t chain;
    int     sizes [4] = '{1, 2, 3, 5};
    begin_case("release_at_every_offset_around_a_take");
    take_everything();
    for (int list_cells = 0; list_cells < 4; list_cells++)
      foreach (sizes[k])
        for (int by_reader = 0; by_reader < 2; by_reader++)
          for (int offset = -3; offset <= 4; offset++)
            for (int delay = 0; delay < 3; delay++) begin
              if (failing()) break;
              restock();
              prepare(list_cells, 1'b1);
              link_delay = delay;
              for (int t = -3; t <= 4; t++) begin
                if (t == offset) release_chain(sizes[k], by_reader[0], chain);
                if (t == 0) take_now = 1'b1;
                tick();
              end
              wait_returned();
              idle(3);
              take_everything();
            end
    finish_case();
    end_case();
  endtask

  // Writer link writes meet releases into a list that is empty, that this cycle's pop
  // empties, and that holds cells. Then a reader chain waits behind links every second cycle.
  task automatic case_link_collision();
    chain_t chain;
    int     sizes [3] = '{1, 3, 6};
    begin_case("writer_link_meets_release");
    take_everything();
    for (int list_cells = 0; list_cells < 4; list_cells++)
      for (int by_reader = 0; by_reader < 2; by_reader++)
        foreach (sizes[k]) begin
          if (failing()) break;
          restock();
          prepare(list_cells, 1'b1);

          // link written in t + 1, the release in t + 1
          link_delay = 1;
          take_now = 1'b1;
          if (!by_reader) release_chain(sizes[k], 1'b0, chain);
          tick();
          if (by_reader) release_chain(sizes[k], 1'b1, chain);
          tick();
          if (!wlink_valid) error("setup: no link write in the release cycle");
          wait_returned();
          idle(3);

          // link written in the take cycle, the release in the same cycle
          link_delay = 0;
          take_now = 1'b1;
          release_chain(sizes[k], by_reader[0], chain);
          tick();
          if (!wlink_valid) error("setup: no link write in the take cycle");
          wait_returned();
          idle(3);
          take_everything();
        end

    restock(4);
    prepare(6, 1'b1);
    link_delay   = 0;
    take_auto    = 1'b1;
    take_percent = 100;
    frame_target = 0;
    read_percent = 30;
    release_chain(4, 1'b1, chain);
    release_chain(2, 1'b0, chain);
    release_chain(3, 1'b1, chain);
    idle(60);
    take_auto    = 1'b0;
    read_percent = 0;
    wait_returned();
    take_everything();
    finish_case();
    end_case();
  endtask

  // Dropped chains every second cycle, the most the drop register takes, with the writer's
  // links in between and reader chains waiting.
  task automatic case_drop_register();
    chain_t chain;
    begin_case("dropped_chains_back_to_back");
    take_everything();
    for (int list_cells = 0; list_cells < 3; list_cells++)
      for (int delay = 0; delay < 2; delay++) begin
        if (failing()) break;
        finish_case();
        prepare(list_cells, 1'b1);
        link_delay   = delay;
        take_auto    = 1'b1;
        take_percent = 100;
        frame_target = 0;
        read_percent = 50;
        for (int i = 0; i < 12; i++) begin
          release_chain((i % 3) + 1, 1'b0, chain);
          if (i % 4 == 1) release_chain(2, 1'b1, chain);
        end
        idle(40);
        take_auto    = 1'b0;
        read_percent = 0;
        wait_returned();
        take_everything();
      end
    finish_case();
    end_case();
  endtask

  // Random traffic with releases held back while cells are listed, so the list stays near empty.
  task automatic run_random(int cycles, bit report);
    chain_t chain;
    int     chance;
    int     coming;
    int     start_near;
    int     start_sampled;
    start_near    = near_empty;
    start_sampled = sampled;
    pop_reader    = 0;
    pop_drop      = 0;
    link_meets    = 0;
    take_auto     = 1'b1;
    take_percent  = 85;
    link_delay    = -1;
    drop_percent  = 15;
    frame_target  = draw_target();
    read_percent  = 25;
    for (int i = 0; i < cycles && case_errors < 12; i++) begin
      if (i % 5000 == 4600) take_percent = 20;       // the list fills for a while
      if (i % 5000 == 4800) take_percent = 85;
      coming = listed + drops.size() + rfree_queue.size() + int'(rfree_busy);
      chance = coming == 0 ? 30 : coming == 1 ? 8 : 0;
      if (held.size() > 0 && $urandom_range(1, 100) <= chance) begin
        chain = held[$urandom_range(0, held.size() - 1)];
        void'(pick_held(chain.cells, chain));
        if ($urandom_range(0, 4) == 0 && wfree_queue.size() == 0) wfree_queue.push_back(chain);
        else if (rfree_queue.size() < 2) rfree_queue.push_back(chain);
        else held.push_back(chain);
      end
      tick();
    end
    take_auto    = 1'b0;
    read_percent = 0;
    drop_percent = 0;
    link_delay   = 1;
    if (report)
      $display("    list held 0 to 3 cells in %0d of %0d cycles (%0d%%)", near_empty - start_near,
               sampled - start_sampled, 100 * (near_empty - start_near) / (sampled - start_sampled));
    if (report)
      $display("    last listed cell popped as a chain goes back: %0d reader chains, %0d dropped chains; link writes beside a release: %0d",
               pop_reader, pop_drop, link_meets);
    if (report && 2 * (near_empty - start_near) < sampled - start_sampled)
      error("the list held 0 to 3 cells in less than half of the cycles");
  endtask

  // Reset with releases and link writes in flight, then every cell comes from the counter again.
  task automatic case_reset_in_traffic();
    begin_case("reset_in_traffic");
    take_everything();
    run_random(3000, 1'b0);
    reset_dut(2);
    take_everything();
    if (taken_count != NCELLS) error($sformatf("%0d cells handed out after reset, expected %0d", taken_count, NCELLS));
    finish_case();
    end_case();
  endtask

  task automatic case_random();
    begin_case("random_near_empty");
    size_pattern = '{2, 5, 1, 3};
    take_everything();
    run_random(250000, 1'b1);
    finish_case();
    end_case();
  endtask

  // RESET AND REFILL RULES
  // Cases added for the reset rule of the specification (no port accepts a transfer while
  // its logic is in reset) and the refill rule of the ingress buffer note.

  // A reader's chain and a link read are offered when rst rises and stay offered through
  // the reset. Neither rfree_ready nor lrd_grant may be high while rst is asserted. After
  // the reset the cells come from the counter again, from cell 0, with the first take in
  // the first cycle that alloc_valid allows.
  task automatic case_reset_handshakes();
    chain_t chain;
    int     accepted;
    int     granted;
    int     offered;
    begin_case("reset_refuses_release_and_link_read");
    take_everything();
    release_chain(3, 1'b1, chain);
    read_busy = 1'b1;
    read_cell = chain.head;
    accepted  = 0;
    granted   = 0;
    offered   = 0;
    rst = 1'b1;
    for (int i = 0; i < 6; i++) begin
      tick();
      if (rfree_valid || lrd_req) offered++;
      if (rfree_valid && rfree_ready) accepted++;
      if (lrd_req && lrd_grant) granted++;

      // the model's refusal limit is for a running unit
      read_denied = 0;
      read_busy   = 1'b1;
    end
    if (offered == 0) error("setup: nothing was offered during the reset");
    if (accepted > 0) error($sformatf("rfree_ready high in %0d of 6 cycles of reset with a chain offered", accepted));
    if (granted > 0) error($sformatf("lrd_grant high in %0d of 6 cycles of reset with a link read requested", granted));

    // first cycle after the reset
    model_reset();
    read_busy = 1'b0;
    rst = 1'b0;
    take_everything();
    if (taken_count != NCELLS) error($sformatf("%0d cells handed out after the reset, expected %0d", taken_count, NCELLS));
    for (int i = 0; i < 4 && i < taken_log.size(); i++)
      if (taken_log[i] != i) error($sformatf("take %0d after the reset got cell %0d, the counter gives %0d", i, taken_log[i], i));
    finish_case();
    end_case();
  endtask

  // Every take is followed by at most one empty cycle of the allocation register while a
  // cell is free (ingress buffer note, Release of cells). Single-cell chains are listed, then taken back to back while a link read
  // is asked for in every cycle, and each take is checked on its own.
  task automatic case_refill_after_take();
    chain_t chain;
    int     takes;
    int     late;
    int     since;
    begin_case("allocation_register_empty_one_cycle_after_take");
    size_pattern = '{1};
    take_everything();
    takes = 0;
    late  = 0;
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 12; k++) release_chain(1, (k + round) % 2 == 0, chain);
      wait_returned();
      idle(3);
      frame_target = 1;
      take_auto    = 1'b1;
      take_percent = 100;
      read_percent = 100;
      since = -1;
      for (int n = 0; n < 60; n++) begin
        tick();
        if (since >= 0) since++;
        if (since == 2 && !alloc_valid && listed > 0) begin
          late++;
          error($sformatf("allocation register still empty two cycles after a take, %0d cells listed", listed));
        end
        if (prev_take) begin
          since = 0;
          takes++;
        end
      end
      take_auto    = 1'b0;
      read_percent = 0;
      close_frame();
      idle(4);
    end
    $display("    %0d takes checked, %0d refilled late", takes, late);
    if (takes < 40) error($sformatf("setup: only %0d takes", takes));
    finish_case();
    end_case();
  endtask

  // MAIN
  // +case=name runs one case alone.
  string only;

  function automatic bit wanted(string name);
    return only == "" || only == name;
  endfunction

  initial begin
    string names [11] = '{"fresh_cells_after_reset", "empty_list_holds_no_cell", "release_while_empty",
                          "last_cell_popped_as_chain_returns", "release_at_every_offset_around_a_take",
                          "writer_link_meets_release", "dropped_chains_back_to_back", "reset_in_traffic",
                          "random_near_empty", "reset_refuses_release_and_link_read",
                          "allocation_register_empty_one_cycle_after_take"};
    int planned;
    if (!$value$plusargs("case=%s", only)) only = "";
    planned = 0;
    foreach (names[i]) if (wanted(names[i])) planned++;
    $display("PLAN %0d", planned);
    cycle = 0;
    total_pass = 0;
    total_fail = 0;
    near_empty = 0;
    sampled = 0;
    case_name = "reset";
    model_reset();

    if (wanted(names[0])) case_fresh_cells();
    if (wanted(names[1])) case_empty_list();
    if (wanted(names[2])) case_release_while_empty();
    if (wanted(names[3])) case_last_cell_release();
    if (wanted(names[4])) case_release_offsets();
    if (wanted(names[5])) case_link_collision();
    if (wanted(names[6])) case_drop_register();
    if (wanted(names[7])) case_reset_in_traffic();
    if (wanted(names[8])) case_random();
    if (wanted(names[9])) case_reset_handshakes();
    if (wanted(names[10])) case_refill_after_take();
    $display("DONE");
    $finish;
  end

  initial begin
    #(PERIOD * 4_000_000);
    $display("FAIL time-out of the testbench");
    $finish;
  end

endmodule
