// Ingress buffer of one port.
module ingress_buffer
  import tsn_pkg::*;
  import buffer_ecc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        arst,                 // keeps the configuration over a core reset

  input  logic        in_valid,
  input  lane_t       in_lane,
  input  rx_status_t  in_status,
  input  logic        cls_valid,
  input  cls_t        cls,
  input  logic        in_drop,

  input  logic        cb_res_valid,         // 802.1CB, from frer_unit
  input  logic [1:0]  cb_res_code,
  input  logic        cb_rel_valid,
  input  logic        cb_rel_forward,
  input  logic        cb_seq_valid,
  input  logic [15:0] cb_seq,

  output logic [8:0][2:0]        sf_head_valid,
  output logic [7:0][2:0]        sf_head_mc,     // the slot shows the multicast head
  output logic [7:0][2:0]        sf_mc_wait,     // a multicast head waits for the lane's join room
  output logic [7:0][2:0]        sf_head_replicate, // the slot's head is of role 1
`ifndef SYNTHESIS
  output logic [8:0][2:0][10:0]  sf_head_len,    // for the fabric's length check only
`endif
  input  logic [7:0][2:0]        sf_pick,        // [lane][class]
  output logic [7:0][10:0]       sf_pick_len,
  output logic        ct_head_valid,
  output logic [8:0]  ct_head_mask,

  input  logic        start_valid,
  input  logic        start_sched,
  input  logic [8:0]  start_lanes,
  input  logic [1:0]  start_class,
  output logic        ct_done,
  output logic        sf_done,

  input  logic [8:0]  lane_ready,
  input  logic [7:0][ROOM_W-1:0] lane_room, // each lane's backlog in steps of 32 ticks
  output xword_t      xout,
  output logic        err_uncorrectable,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  localparam logic [1:0] ROLE_REPLICATE = 2'd1;    // cb_role, as in frer_pkg

  localparam int NQ      = 27;
  localparam int CT_W    = 4;                // 16 cut-through entries
  localparam int MAX_WORDS = 255;            // longer frames are cut and end with err

  typedef logic [CELL_W-1:0] cell_t;

  // Queue of a destination and class. Out-of-range starts are refused by their own
  // test, so the number needs no range check here.
  function automatic logic [4:0] queue_of(logic [3:0] dest, logic [1:0] tclass);
    return 5'({dest, 1'b0} + dest + 4'(tclass));
  endfunction

  logic clk, rst;
  assign clk = clk_core;
  assign rst = rst_core;

  // CONFIGURATION AND COUNTERS
  logic [9:0]  sched_reserve, queue_cap;    // written values above 1023 saturate
  logic [9:0]  cap_limit;
  logic [1:0]  inj_mode;
  logic [11:0] inj_n, inj_left;            // inj_left counts down to the word that takes the error
  logic [6:0]  count_event;
  logic [CELL_W:0] free_cells;

  // INPUT REGISTERS
  // The lane passes two stages. The classification result is held in one register
  // from its arrival until it has been bound and copied into the ring, which the
  // result spacing allows (a frame's result never arrives within a cycle of the
  // previous frame's binding).
  logic       i_valid, i_cls_valid, i_drop;
  lane_t      i_lane;
  rx_status_t i_status;
  // the buffer has no use for the drop reason, the hit flag or the stream number
  /* verilator lint_off UNUSEDSIGNAL */
  cls_t       r_cls;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      i_valid     <= 1'b0;
      i_cls_valid <= 1'b0;
    end else begin
      i_valid     <= in_valid;
      i_cls_valid <= cls_valid;
    end

  always_ff @(posedge clk) begin
    i_lane   <= in_lane;
    i_status <= in_status;
    i_drop   <= in_drop;
    if (cls_valid) r_cls <= cls;
  end

  // Admission is decided a stage ahead of binding, so binding only reads a registered
  // decision.
  typedef struct packed {
    logic ct;                                // queued for cut-through
    logic sf;                                // admitted for store and forward
    logic cap_drop;
    logic res_drop;
    logic cls_drop;
  } adm_t;

  logic          ring_full_q;
  logic [NQ+2:0] at_cap;
  logic [2:0]    mc_full;

  // admission reads only the drop, class, mask and trap fields
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic adm_t admit(cls_t c, logic ring_full, logic reserve_hit, logic [NQ+2:0] capped,
                                 logic [2:0] mc_no_room);
    adm_t       a;
    logic [8:0] mask;
    logic       sched, over, multi;
    mask  = c.mask | {c.trap, 8'b0};
    sched = c.tclass == 2'(CLASS_SCHED);
    multi = (mask[7:0] & (mask[7:0] - 8'd1)) != '0;
    over  = 1'b0;
    // A multicast frame is refused only for its multicast queue and the host queue.
    // Its copies that meet a capped queue later are dropped alone (see the split).
    for (int d = 0; d < NDEST; d++)
      over |= mask[d] && (d == HOST || !multi) && (c.tclass[1] ? capped[3 * d + 2] : capped[3 * d + c.tclass[0]]);
    if (multi)
      over |= c.tclass[1] ? capped[NQ + 2] || mc_no_room[2] : capped[NQ + c.tclass[0]] || mc_no_room[{1'b0, c.tclass[0]}];
    a.ct       = !c.drop && sched && mask != '0 && !ring_full;
    a.sf       = !c.drop && !sched && mask != '0 && !reserve_hit && !over;
    a.cap_drop = !c.drop && mask != '0 && (sched ? ring_full : (!reserve_hit && over));
    a.res_drop = !c.drop && mask != '0 && !sched && reserve_hit;
    a.cls_drop = c.drop || mask == '0;
    return a;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic       j_valid, j_cls_valid, j_drop;
  lane_t      j_lane;
  rx_status_t j_status;
  adm_t       r_adm;                         // for r_cls, at most one cycle old

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      j_valid     <= 1'b0;
      j_cls_valid <= 1'b0;
    end else begin
      j_valid     <= i_valid;
      j_cls_valid <= i_cls_valid;
    end

  always_ff @(posedge clk) begin
    j_lane   <= i_lane;
    j_status <= i_status;
    j_drop   <= i_drop;
    r_adm    <= admit(r_cls, ring_full_q, free_cells <= sched_reserve, at_cap, mc_full);
  end

  // FREE LIST
  logic        alloc_valid, take;
  cell_t       alloc_cell;
  logic        wlink_valid;
  cell_t       wlink_cell, wlink_next;
  logic        next_valid, use_cell;         // the writer's own prefetched cell
  cell_t       next_cell;
  logic        wfree_valid;
  cell_t       wfree_head, wfree_tail;
  logic [5:0]  wfree_cells;
  logic        rfree_valid, rfree_ready;
  cell_t       rfree_head, rfree_tail;
  logic [5:0]  rfree_cells;
  logic        lrd_req, lrd_grant;
  cell_t       lrd_cell, lrd_data;

  buffer_freelist u_freelist (
    .clk, .rst,
    .alloc_valid, .alloc_cell, .take,
    .wlink_valid, .wlink_cell, .wlink_next,
    .wfree_valid, .wfree_head, .wfree_tail, .wfree_cells,
    .rfree_valid, .rfree_ready, .rfree_head, .rfree_tail, .rfree_cells,
    .lrd_req, .lrd_cell, .lrd_grant, .lrd_data,
    .used(use_cell), .free_cells
  );

  // QUEUES
  logic              len_read;
  cell_t             len_frame;
  logic [LEN_W-1:0]  len_q;
  logic              len_replicate;
  logic [5:0]        len_cells;
  cell_t             len_tail;
  logic              enq_valid, enq_stall;
  logic [4:0]        enq_queue;
  cell_t             enq_frame;
  logic [5:0]        enq_cells;
  logic [7:0]        enq_mask;
  logic              voq_request, voq_start;
  logic [8:0]        st_lanes;               // lanes of the registered start
  logic [4:0]        lookup_queue;
  logic [4:0]        voq_queue;
  logic [NQ+2:0]               head_valid;
`ifndef SYNTHESIS
  // the port lanes take their lengths from the slots
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NQ+2:0][LEN_W-1:0]    head_len;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][2:0][LEN_W-1:0]  slot_len;
`endif
  logic [2:0]                  mc_hold, mc_split;
  logic [7:0]                  lane_reading;
  logic                        reader_last;
  logic [7:0][ROOM_W-1:0]      room_in;

  // The room comes from across the die and is registered as it enters. Every buffer
  // registers the same bits, so the registers are kept, or synthesis merges the eight
  // into one set that reaches every buffer across the die.
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) room_in <= '0;
    else     room_in <= lane_room;

  logic [2:0][7:0]             mc_mask;
  logic [7:0][2:0]             slot_valid, slot_mc;
  cell_t                       start_frame;
  logic [5:0]                  start_tail_bytes;
  cell_t                       start_tail;
  logic [5:0]                  start_cells;

  buffer_voq #(.NQ(NQ), .DEPTH_W(7)) u_voq (
    .clk, .rst,
    .len_read, .len_frame, .len_q, .len_replicate, .len_cells, .len_tail,
    .enq_valid, .enq_stall, .enq_queue, .enq_frame, .enq_cells, .enq_mask,
    .lookup_queue,
    .start_request(voq_request),
    .start(voq_start), .start_queue(voq_queue), .start_lanes(st_lanes[7:0]), .start_frame, .start_tail_bytes, .start_tail, .start_cells,
    .cap_limit, .capped(at_cap),
    .head_valid,
`ifndef SYNTHESIS
    .head_len,
`endif
    .mc_hold, .lane_reading, .reader_last, .lane_room(room_in), .mc_wait(sf_mc_wait), .mc_full, .mc_mask, .mc_split, .slot_valid, .slot_mc, .slot_replicate(sf_head_replicate),
`ifndef SYNTHESIS
    .slot_len,
`endif
    .pick(sf_pick), .pick_len(sf_pick_len)
  );

  // The eight port lanes see their slots, the host lane its own queues.
  assign sf_head_valid = {head_valid[3 * HOST +: 3], slot_valid};
  assign sf_head_mc    = slot_mc;
`ifndef SYNTHESIS
  assign sf_head_len   = {head_len[3 * HOST +: 3], slot_len};
`endif

  // cut-through ring, one entry from classification to the end of its read
  typedef struct packed {
    logic [7:0]       words;
    logic [2:0]       last_bytes;
    logic             err;
    cell_t            head;
  } ct_final_t;

  logic [8:0] ct_mask_mem [1 << CT_W];
  ct_final_t  ct_final_mem [1 << CT_W];
  logic [CT_W:0] ct_ended;                  // entries whose frame has ended, in ring order
  logic [CT_W:0] ct_wr, ct_head, ct_tail;

  // one short of the ring size, because the flag is a cycle late
  always_ff @(posedge clk or posedge rst)
    if (rst) ring_full_q <= 1'b0;
    else     ring_full_q <= (ct_wr - ct_tail) >= (CT_W+1)'((1 << CT_W) - 1);

  // WRITER, ASSEMBLY AND ALLOCATION
  logic        a_active, a_bound, a_nocell, a_over, a_ct, a_sf;
  logic [1:0]  a_lane;
  logic [63:0] a_asm;
  logic [7:0]  a_check;                      // check bits of a_asm
  logic [2:0]  a_bytes;                      // bytes in the last word, modulo 8
  logic [7:0]  a_words, a_words_plus;
  logic [5:0]  a_ncells, a_ncells_plus;
  logic        a_at_max, a_cell_edge;        // a_words is 255, a_words is a multiple of 8
  cell_t       a_head, a_tail;
  logic [CT_W-1:0] a_ct_idx;
  logic [1:0]  a_class, a_role;
  logic [2:0]  a_cb;                         // {vlan, rtag, cb_lookup}
  logic [8:0]  a_mask;
  ticks_t      a_ts;                         // ingress PTP ns, for XK_HDR1
  logic        p_valid;                      // r_cls waits for the next frame

  logic        sof, word, eof, frame_ctx, cur_bound;
  logic        bind_pend, bind_in, bind_now, to_pend;
  logic [8:0]  b_mask;
  adm_t        ba;
  logic        b_ct, b_sf;
  logic        f_ct, f_sf;
  logic [CT_W-1:0] f_ct_idx;
  logic [1:0]  f_class, f_role;
  logic [2:0]  f_cb;
  logic        cb_keep;                      // a stored copy with a lookup has passed
  logic        sf_keep;
  logic [8:0]  f_mask;
  ticks_t      f_ts;
  logic [1:0]  lane_idx;
  logic [63:0] asm_next;
  logic [7:0]  check_next;
  logic [2:0]  bytes_next;
  logic [7:0]  widx, words_next;
  logic        full, over_now, nocell_before, nocell_now, need_cell, do_write, clean;
  logic [5:0]  ncells_next;
  logic        has_cells;
  cell_t       head_next, tail_next, cell_w;

  assign a_words_plus  = a_words + 8'd1;
  assign a_ncells_plus = a_ncells + 6'd1;

  always_comb begin
    sof       = j_valid && j_lane.sof;
    word      = j_valid && (sof || a_active);
    eof       = word && j_lane.eof;
    frame_ctx = sof || a_active;
    cur_bound = sof ? 1'b0 : a_bound;

    // A result that arrives while no unbound frame can take it waits for the next start.
    bind_pend = frame_ctx && !cur_bound && p_valid;
    bind_in   = frame_ctx && !cur_bound && !p_valid && j_cls_valid;
    bind_now  = bind_pend || bind_in;
    to_pend   = j_cls_valid && !bind_in;
    ba        = r_adm;
    b_mask    = r_cls.mask | {r_cls.trap, 8'b0};
    b_ct      = ba.ct;
    b_sf      = ba.sf;

    // this frame's classification as of this cycle
    f_ct     = bind_now ? b_ct : (!sof && a_ct);
    f_sf     = bind_now ? b_sf : (!sof && a_sf);
    f_ct_idx = bind_now ? ct_wr[CT_W-1:0] : a_ct_idx;
    f_class  = bind_now ? r_cls.tclass : a_class;
    f_mask   = bind_now ? b_mask : a_mask;
    f_ts     = bind_now ? r_cls.ts_ns : a_ts;
    f_role   = bind_now ? r_cls.cb_role : a_role;
    f_cb     = bind_now ? {r_cls.vlan, r_cls.rtag, r_cls.cb_lookup} : a_cb;

    // packing, first byte in bits 7:0
    lane_idx   = sof ? 2'd0 : a_lane;
    for (int l = 0; l < 4; l++)
      asm_next[16 * l +: 16] = (lane_idx == 2'(l)) ? j_lane.data : (lane_idx == 2'd0 ? 16'b0 : a_asm[16 * l +: 16]);
    check_next = (lane_idx == 2'd0 ? 8'b0 : a_check) ^ lane_check(j_lane.data, lane_idx);
    bytes_next = (sof ? 3'd0 : a_bytes) + (j_lane.half ? 3'd1 : 3'd2);
    widx       = sof ? 8'd0 : a_words;
    full       = word && ((!sof && a_lane == 2'd3) || j_lane.eof);

    // the compares on the word count come from registered flags of the last commit
    over_now      = !sof && (a_over || (full && a_at_max));
    nocell_before = !sof && a_nocell;
    need_cell     = full && !over_now && !nocell_before && (sof || a_cell_edge);
    use_cell      = need_cell && next_valid;
    nocell_now    = nocell_before || (need_cell && !next_valid);
    do_write      = full && !over_now && !nocell_now;
    cell_w        = need_cell ? next_cell : a_tail;
    words_next    = do_write ? (sof ? 8'd1 : a_words_plus) : widx;

    if (sof)           ncells_next = 6'(use_cell);
    else if (use_cell) ncells_next = a_ncells_plus;
    else               ncells_next = a_ncells;
    has_cells   = use_cell || (!sof && a_ncells != '0);
    head_next   = (use_cell && (sof || a_words == 8'd0)) ? next_cell : a_head;
    tail_next   = use_cell ? next_cell : a_tail;

    clean = !(|j_status) && !j_drop && !nocell_now && !over_now;
    sf_keep = f_sf && clean && (!f_cb[0] || (!bind_now && cb_keep));
  end

  // The writer holds one cell ahead of the allocation register and writes its links a
  // cycle late, so the lane logic never reaches into the free list in the same cycle.
  // A link is followed no earlier than two cycles after the word that needs it.
  assign take = alloc_valid && !next_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next_valid  <= 1'b0;
      next_cell   <= '0;
      wlink_valid <= 1'b0;
      wlink_cell  <= '0;
      wlink_next  <= '0;
    end else begin
      if (take) begin
        next_valid <= 1'b1;
        next_cell  <= alloc_cell;
      end else if (use_cell) begin
        next_valid <= 1'b0;
      end
      wlink_valid <= use_cell && widx != 8'd0;
      wlink_cell  <= a_tail;
      wlink_next  <= next_cell;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      a_active <= 1'b0;
      a_bound  <= 1'b0;
      a_nocell <= 1'b0;
      a_over   <= 1'b0;
      a_ct     <= 1'b0;
      a_sf     <= 1'b0;
      a_lane   <= '0;
      a_words  <= '0;
      a_ncells <= '0;
      a_at_max    <= 1'b0;
      a_cell_edge <= 1'b1;
      a_bytes  <= '0;
      p_valid  <= 1'b0;
    end else begin
      if (word) begin
        a_active <= !eof;
        a_lane   <= lane_idx + 2'd1;
        a_bytes  <= bytes_next;
        a_over   <= over_now;
        a_nocell <= nocell_now;
        a_ncells <= ncells_next;
        a_words  <= words_next;
        a_at_max    <= do_write ? (sof ? 1'b0 : a_words_plus == 8'(MAX_WORDS)) : (!sof && a_at_max);
        a_cell_edge <= do_write ? (sof ? 1'b0 : a_words_plus[2:0] == 3'd0) : (sof || a_cell_edge);
      end
      if (frame_ctx) begin
        a_bound <= cur_bound || bind_now;
        a_ct    <= f_ct && !eof;
        a_sf    <= f_sf;
      end
      if (bind_pend) p_valid <= 1'b0;
      if (to_pend)   p_valid <= 1'b1;
    end

  // a_asm keeps a full word through the next cycle, which writes it to the store
  always_ff @(posedge clk) begin
    if (word) begin
      a_asm   <= asm_next;
      a_check <= check_next;
      a_head  <= head_next;
      a_tail  <= tail_next;
    end
    if (frame_ctx) begin
      a_ct_idx <= f_ct_idx;
      a_class  <= f_class;
      a_mask   <= f_mask;
      a_ts     <= f_ts;
      a_role   <= f_role;
      a_cb     <= f_cb;
    end
  end

  // WRITER, STORE WRITE AND FRAME END
  logic        t_write, t_live, t_eof, t_ct, t_sf_ok, t_free, t_err;
  cell_t       t_cell, t_head, t_tail;
  logic [2:0]  t_widx, t_last_bytes;
  logic [CT_W-1:0] t_ct_idx;
  logic [7:0]  t_words;
  logic [5:0]  t_ncells;
  logic [LEN_W-1:0] t_len;
  logic        t_queued_ct, t_cap_drop, t_res_drop, t_cls_drop;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      t_write     <= 1'b0;
      t_live      <= 1'b0;
      t_eof       <= 1'b0;
      t_queued_ct <= 1'b0;
      t_cap_drop  <= 1'b0;
      t_res_drop  <= 1'b0;
      t_cls_drop  <= 1'b0;
    end else begin
      t_write     <= do_write;
      t_live      <= frame_ctx && !eof && f_ct;
      t_eof       <= eof;
      t_queued_ct <= bind_now && b_ct;
      t_cap_drop  <= bind_now && ba.cap_drop;
      t_res_drop  <= bind_now && ba.res_drop;
      t_cls_drop  <= (bind_now && ba.cls_drop) || (eof && f_sf && j_drop);
    end

  always_ff @(posedge clk) begin
    t_cell       <= cell_w;
    t_widx       <= widx[2:0];
    t_ct         <= f_ct;
    t_ct_idx     <= f_ct_idx;
    t_sf_ok      <= sf_keep && has_cells;
    t_free       <= !f_ct && !sf_keep && has_cells;
    t_err        <= !clean;
    t_words      <= words_next;
    t_last_bytes <= do_write ? bytes_next : 3'd0;
    // Exact for a frame stored whole, the only kind whose length is read.
    t_len        <= {bytes_next != '0 ? widx : words_next, bytes_next};
    t_head       <= head_next;
    t_tail       <= tail_next;
    t_ncells     <= ncells_next;
  end

  // store write with error injection
  logic [71:0] store_q, store_wdata;
  logic [9:0]  store_raddr;                // word within the row
  logic [2:0]  row_re;                     // row read in this slot
  logic        inj_hit;
  logic [63:0] inj_flip;

  always_comb begin
    inj_hit  = t_write && inj_mode != 2'd0 && inj_left[11:1] == '0;   // n = 0 acts as 1
    inj_flip = '0;
    if (inj_hit) begin
      inj_flip[5] = 1'b1;
      inj_flip[6] = inj_mode == 2'd2;
    end
    store_wdata = {a_check, a_asm ^ inj_flip};
  end

  // The store is three rows of 1024 words. A row that is not read outputs zero through
  // its block RAM's output reset, so the rows and the header words merge with an OR
  // instead of a select. A word is never read in the cycle it is written.
  logic [2:0][71:0] row_q;

  for (genvar b = 0; b < 3; b++) begin : g_row
    (* no_rw_check *) logic [71:0] row_mem [1024];

    always_ff @(posedge clk) begin
      if (t_write && t_cell[8:7] == 2'(b)) row_mem[{t_cell[6:0], t_widx}] <= store_wdata;
      if (!row_re[b]) row_q[b] <= '0;
      else row_q[b] <= row_mem[store_raddr];
    end
  end

  assign store_q = row_q[0] | row_q[1] | row_q[2];

  // live state of the frame being written, as the cut-through reader sees it
  // The word count and head cell follow the writer's registered values a cycle late, so
  // a word counts as committed only once the store holds it.
  logic        b_live;
  logic [CT_W-1:0] b_idx;
  logic [7:0]  b_committed;
  cell_t       b_head;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      b_live      <= 1'b0;
      b_idx       <= '0;
      b_committed <= '0;
      b_head      <= '0;
    end else begin
      b_live      <= t_live;
      b_idx       <= t_ct_idx;
      b_committed <= t_words;
      b_head      <= t_head;
    end

  // frame end
  logic        ct_final_we;
  ct_final_t   ct_final_wdata;
  logic        info_we;
  logic        refcnt_init;
  logic [3:0]  copies;

  // The frame's mask, class, timestamp and role are read from the a_ registers in the
  // cycle after its end, because the next frame binds no earlier than that cycle.
  always_comb begin
    copies = '0;
    for (int d = 0; d < NDEST; d++) copies = copies + 4'(a_mask[d]);
  end

  assign ct_final_we    = t_eof && t_ct;
  assign ct_final_wdata = {t_words, t_last_bytes, t_err, t_head};
  assign info_we        = t_eof && t_sf_ok;
  assign refcnt_init    = t_eof && (t_sf_ok || (t_ct && t_ncells != '0));
  assign wfree_valid    = t_eof && t_free;
  assign wfree_head     = t_head;
  assign wfree_tail     = t_tail;
  assign wfree_cells    = t_ncells;

  // COPY SEQUENCER
  // A frame end and the split of each multicast class wait in registers of their own,
  // and the sequencer takes one job at a time, the frame end first. It walks the mask
  // from destination 0, one a cycle, while the queue number steps by three, so no
  // encoder is needed. A multicast frame (two or more of ports 0 to 7) is queued once
  // on the multicast queue of its class before the walk, which then finds only the
  // host. A split walks the lanes of the head's mask that its start did not take and
  // drops a copy whose queue is at its cap, which one release event then takes off the
  // frame's count.
  logic        fe_pend, fe_multi;
  logic [8:0]  fe_mask;
  logic [1:0]  fe_class;
  cell_t       fe_frame;
  logic [5:0]  fe_cells;
  logic [2:0]  sp_pend;
  logic [2:0][7:0] sp_mask;
  cell_t [2:0] sp_frame;
  logic [2:0][5:0] sp_cells;

  logic        seq_busy, seq_split, seq_multi;
  logic [8:0]  seq_mask;
  logic [7:0]  seq_ports;
  logic [1:0]  seq_class;
  logic [4:0]  seq_queue;
  cell_t       seq_frame;
  logic [5:0]  seq_cells;
  logic [3:0]  seq_drops;
  logic        seq_step, seq_drop, seq_done;
  logic        seq_take_fe;
  logic [2:0]  seq_take_sp;

  logic        split_new;                    // a start or split of a multicast head
  logic [1:0]  split_class;
  logic [7:0]  split_rest;
  logic        drop_event;                   // copies dropped in a split, for the release engine
  logic [3:0]  drop_n;
  cell_t       drop_head;
  logic        drop_pop;

  assign fe_multi = (fe_mask[7:0] & (fe_mask[7:0] - 8'd1)) != '0;
  assign mc_hold  = sp_pend;

  always_comb begin
    seq_step    = seq_busy && !enq_stall;
    seq_drop    = seq_step && !seq_multi && seq_split && seq_mask[0] && at_cap[seq_queue];
    seq_done    = seq_step && !seq_multi && seq_mask[8:1] == '0;
    seq_take_fe = !seq_busy && fe_pend;
    seq_take_sp = '0;
    if (!seq_busy && !fe_pend) begin
      if (sp_pend[0])      seq_take_sp[0] = 1'b1;
      else if (sp_pend[1]) seq_take_sp[1] = 1'b1;
      else if (sp_pend[2]) seq_take_sp[2] = 1'b1;
    end
  end

  // An enqueue held by a start request keeps its fields, and the sequencer waits.
  always_ff @(posedge clk or posedge rst)
    if (rst)             enq_valid <= 1'b0;
    else if (!enq_stall) enq_valid <= seq_busy && (seq_multi || (seq_mask[0] && !seq_drop));

  always_ff @(posedge clk)
    if (!enq_stall) begin
      enq_queue <= seq_multi ? 5'(NQ) + 5'(seq_class) : seq_queue;
      enq_frame <= seq_frame;
      enq_cells <= seq_cells;
      enq_mask  <= seq_ports;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fe_pend    <= 1'b0;
      sp_pend    <= '0;
      seq_busy   <= 1'b0;
      seq_split  <= 1'b0;
      seq_multi  <= 1'b0;
      seq_mask   <= '0;
      seq_drops  <= '0;
      drop_event <= 1'b0;
    end else begin
      if (t_eof && t_sf_ok) fe_pend <= 1'b1;
      else if (seq_take_fe) fe_pend <= 1'b0;

      for (int c = 0; c < 3; c++)
        if (split_new && split_class == 2'(c) && split_rest != '0) sp_pend[c] <= 1'b1;
        else if (seq_done && seq_split && seq_class == 2'(c))     sp_pend[c] <= 1'b0;

      if (seq_take_fe) begin
        seq_busy  <= 1'b1;
        seq_split <= 1'b0;
        seq_multi <= fe_multi;
        seq_mask  <= fe_multi ? {fe_mask[8], 8'b0} : fe_mask;
        seq_drops <= '0;
      end else if (seq_take_sp != '0) begin
        seq_busy  <= 1'b1;
        seq_split <= 1'b1;
        seq_multi <= 1'b0;
        seq_mask  <= {1'b0, seq_take_sp[0] ? sp_mask[0] : seq_take_sp[1] ? sp_mask[1] : sp_mask[2]};
        seq_drops <= '0;
      end else if (seq_step) begin
        if (seq_multi) begin
          seq_multi <= 1'b0;
          seq_busy  <= seq_mask != '0;
        end else begin
          seq_mask  <= seq_mask >> 1;
          seq_busy  <= seq_mask[8:1] != '0;
          seq_drops <= seq_drops + 4'(seq_drop);
        end
      end

      if (seq_done && seq_split && seq_drops + 4'(seq_drop) != '0) drop_event <= 1'b1;
      else if (drop_pop)                                           drop_event <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (t_eof && t_sf_ok) begin
      fe_mask  <= a_mask;
      fe_class <= a_class;
      fe_frame <= t_head;
      fe_cells <= t_ncells;
    end
    for (int c = 0; c < 3; c++)
      if (split_new && split_class == 2'(c)) begin
        sp_mask[c]  <= split_rest;
        sp_frame[c] <= start_frame;
        sp_cells[c] <= start_cells;
      end

    if (seq_take_fe) begin
      seq_queue <= 5'(fe_class);
      seq_class <= fe_class;
      seq_frame <= fe_frame;
      seq_cells <= fe_cells;
      seq_ports <= fe_mask[7:0];
    end else if (seq_take_sp != '0) begin
      for (int c = 0; c < 3; c++)
        if (seq_take_sp[c]) begin
          seq_queue <= 5'(c);
          seq_class <= 2'(c);
          seq_frame <= sp_frame[c];
          seq_cells <= sp_cells[c];
        end
    end else if (seq_step && !seq_multi) begin
      seq_queue <= seq_queue + 5'd3;
    end

    if (seq_done && seq_split) begin
      drop_n    <= seq_drops + 4'(seq_drop);
      drop_head <= seq_frame;
    end
  end

  // 802.1CB, see below
  logic            next_blocked;             // the entry at ct_head_next is not shown
  logic [15:0]     number_last;
  logic [15:0]     number_read;
  logic            number_missing;           // the cut-through reader's entry waits for its number
  logic discard_start, discard_busy, rd_discard;

  // CUT-THROUGH RING
  logic          ct_start, sf_start;
  logic [CT_W:0] ct_head_next;
  logic          ct_retire;

  // The ring is written a cycle after binding, and an entry shows on the head outputs a
  // cycle after that, so the binding logic never drives the LUT RAM write directly.
  logic            ring_we;
  logic [CT_W-1:0] ring_widx;
  logic [CT_W:0]   ct_wr_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) ring_we <= 1'b0;
    else     ring_we <= bind_now && b_ct;

  always_ff @(posedge clk)
    if (bind_now && b_ct) ring_widx <= ct_wr[CT_W-1:0];

  always_ff @(posedge clk)
    if (ring_we) ct_mask_mem[ring_widx] <= r_cls.mask | {r_cls.trap, 8'b0};

  // HEADER WORDS
  // XK_HDR0 and XK_HDR1 are kept in a block RAM as they are sent, so a header slot reads
  // its word like a data word. A store-and-forward frame has XK_HDR1 at its head cell and
  // no XK_HDR0 (it reads as zero). Ring entry i has XK_HDR0 at 384 + 2i and XK_HDR1 above
  // it, written in the two cycles after binding, while r_cls and the writer's per-frame
  // registers still hold the bound result.
  localparam logic [3:0] HDR_RING = 4'b1100;

  (* no_rw_check *) logic [63:0] hdr_mem [512];
  logic        ring_we2;
  logic        hdr_we, hdr_re;
  cell_t       hdr_waddr, hdr_raddr;
  logic [63:0] hdr_wdata, hdr_q;
  xhdr1_t      hdr1_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) ring_we2 <= 1'b0;
    else     ring_we2 <= ring_we;

  assign hdr1_word = {a_ts, 5'b0, a_cb[2:1], 4'(PORT), a_role,
                      (ring_we2 || a_role != ROLE_REPLICATE) ? 16'd0 : number_last, &a_class, a_class};
  assign hdr_we    = ring_we || ring_we2 || info_we;
  assign hdr_waddr = (ring_we || ring_we2) ? {HDR_RING, ring_widx, ring_we2} : t_head;
  assign hdr_wdata = ring_we ? {r_cls.deadline, r_cls.release_tick} : 64'(hdr1_word);

  always_ff @(posedge clk) begin
    if (hdr_we) hdr_mem[hdr_waddr] <= hdr_wdata;
    if (!hdr_re) hdr_q <= '0;
    else         hdr_q <= hdr_mem[hdr_raddr];
  end

  always_ff @(posedge clk)
    if (ct_final_we) ct_final_mem[t_ct_idx] <= ct_final_wdata;

  assign ct_head_next = ct_head + (CT_W+1)'(ct_start);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ct_wr         <= '0;
      ct_head       <= '0;
      ct_tail       <= '0;
      ct_ended      <= '0;
      ct_head_valid <= 1'b0;
      ct_head_mask  <= '0;
      ct_wr_seen    <= '0;
    end else begin
      ct_wr_seen <= ct_wr;
      ct_wr   <= ct_wr + (CT_W+1)'(bind_now && b_ct);
      ct_head <= ct_head_next;
      ct_tail <= ct_tail + (CT_W+1)'(ct_retire);
      if (ct_final_we) ct_ended <= ct_ended + 1'b1;
      ct_head_valid <= ct_head_next != ct_wr_seen && !next_blocked && !discard_busy;
      ct_head_mask  <= ct_mask_mem[ct_head_next[CT_W-1:0]];
    end

  // READERS
  // Reader 0 is the cut-through reader, 1 and 2 the store-and-forward readers.
  typedef struct packed {
    logic [1:0] reader;
    logic [8:0] mask;
    logic [1:0] kind;
    logic [2:0] bytes;
    logic       err;
  } meta_t;

  typedef struct packed {
    logic       is_ct;
    logic       empty;                       // no word was stored
    logic [3:0] copies;                      // copies that the event takes off the count
    cell_t      head;
  } release_t;

  localparam logic [1:0] PH_HDR0 = 2'd0, PH_HDR1 = 2'd1, PH_DATA = 2'd2;

  logic [2:0]            rd_busy, rd_cell_ok, rd_lwait;
  logic [2:0][1:0]       rd_phase;
  logic [2:0][8:0]       rd_mask;
  logic [2:1][3:0]       rd_copies;         // lanes of a store-and-forward reader's mask
  logic [7:0]            ct_idx;            // words issued by the cut-through reader
  logic [2:1][2:0]       sf_word;           // word within the current cell
  logic [2:1][2:0]       sf_last_bytes;
  cell_t [2:1]           sf_tail;           // last cell of the frame
  logic [2:1][2:0]       sf_last_word;      // last word within it
  logic [2:1]            sf_in_tail;        // the current cell is the last
  logic                  lvalid;            // link result for reader lowner
  logic [1:0]            lowner;
  logic                  lvalid_sf;         // link result of the cycle before, store and forward
  logic [1:0]            lowner_sf;
  logic [2:1]            ltail_sf;          // that cell is the reader's tail
  logic [2:0][2:0]       rd_word;
  cell_t [2:0]           rd_cur;
  cell_t [2:0]           rd_head;
  logic [CT_W-1:0]       ctr_entry;
  logic                  ctr_lap;           // ring lap of ctr_entry

  // Frame view of the cut-through reader, registered. It only grows while a frame is
  // read, and the two header words cover the cycle in which it still shows the previous
  // frame. The store-and-forward readers know their frame at the start and count down.
  ct_final_t  ct_fin;
  logic       ct_live;
  logic [7:0] n_avail, n_left;
  logic       n_done, n_known;
  logic [2:0] f_end, f_ok, f_last;              // word against the frame view, registered
  logic       f_ok_ct;
  logic [2:1] f_ok_sf;

  assign f_ok = {f_ok_sf, f_ok_ct};
  logic       ct_first;                         // the cut-through reader's next word is its first
  logic       v_ct_empty;
  logic [2:0] v_ct_last_bytes;
  logic       v_ct_err;
  cell_t      v_ct_head;
  logic [2:0][2:0] v_last_bytes;
  logic [2:0] v_err;
  cell_t [2:0] v_head;

  assign ct_fin  = ct_final_mem[ctr_entry];
  assign ct_live = b_live && b_idx == ctr_entry;

  assign rd_word      = {sf_word[2], sf_word[1], ct_idx[2:0]};
  assign v_last_bytes = {sf_last_bytes[2], sf_last_bytes[1], v_ct_last_bytes};
  assign v_err        = {2'b00, v_ct_err};
  assign v_head       = {rd_head[2], rd_head[1], v_ct_head};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      v_ct_empty      <= 1'b0;
      v_ct_last_bytes <= '0;
      v_ct_err        <= 1'b0;
      v_ct_head       <= '0;
    end else begin
      v_ct_empty      <= ct_fin.words == 8'd0;
      v_ct_last_bytes <= ct_fin.last_bytes;
      v_ct_err        <= ct_fin.err;
      v_ct_head       <= ct_live ? b_head : ct_fin.head;
    end

  always_comb begin
    // Frames end in ring order and only the newest entry can still be written, so the
    // reader's frame has ended once the count of ended entries has passed it.
    n_done     = {ctr_lap, ctr_entry} != ct_ended;
    n_known    = ct_live || n_done;

    // A live frame is never ended in the same cycle, so one difference serves both the
    // words ready and, once the frame has ended, the words left.
    n_avail    = ct_live ? b_committed : ct_fin.words;
    n_left     = n_avail - ct_idx;
  end

  // The word index compares are made a cycle ahead for the index that follows this
  // cycle's slot, so the slot grant starts from registered flags.
  logic [2:0] advance, restart;
  logic [7:0] ct_step;

  assign ct_step = ct_idx + 8'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      f_end  <= '0;
      f_ok_ct <= 1'b0;
      f_last <= '0;
      ct_first <= 1'b1;
    end else begin
      // the flags of a start are made again in its header slots
      if (restart[0]) begin
        f_ok_ct   <= 1'b0;
        f_end[0]  <= 1'b0;
        f_last[0] <= 1'b0;
        ct_first  <= 1'b1;
      end else if (advance[0]) begin
        f_ok_ct   <= n_known && n_left[7:1] != '0;
        f_end[0]  <= n_done && n_left == 8'd1;
        f_last[0] <= n_done && n_left == 8'd2;
        ct_first  <= 1'b0;
      end else begin
        f_ok_ct   <= n_known && n_left != '0;
        f_end[0]  <= n_done && n_left == 8'd0;
        f_last[0] <= n_done && n_left == 8'd1;
      end

      // A stored frame has at least one word and its reader stops at XK_LAST, so a
      // store-and-forward reader always has a word while it reads data. Its last word is
      // found by cell and word, and a new cell from the link RAM starts at word 0. The
      // compare of a new cell with the tail is registered before it is used, because the
      // link RAM has no output register and its data arrive late in the cycle.
      for (int r = 1; r < 3; r++) begin
        f_end[r] <= 1'b0;
        if (restart[r])
          f_last[r] <= 1'b0;
        else if (lvalid_sf && lowner_sf == 2'(r))
          f_last[r] <= ltail_sf[r] && sf_last_word[r] == 3'd0;
        else if (advance[r])
          f_last[r] <= sf_in_tail[r] && sf_word[r] != 3'd7 && sf_word[r] + 3'd1 == sf_last_word[r];
        else
          f_last[r] <= sf_in_tail[r] && sf_word[r] == sf_last_word[r];
      end
    end

  // The store-and-forward readers' word flags are constant after the reset.
  // Every buffer has the same two, so they are kept, or synthesis merges them
  // into one pair that reaches every buffer across the die.
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) f_ok_sf <= '0;
    else     f_ok_sf <= '1;

  // what each reader would issue
  logic [8:0]  lane_ok_q;

  // Every buffer registers the same lane_ready, so the registers are kept, or
  // synthesis merges the eight into one that reaches every buffer across the die.
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) lane_ok_q <= '0;
    else     lane_ok_q <= lane_ready;

  logic [2:0]  can, is_last, needs_ram, lanes_ok, elig;
  logic [2:0][1:0]  kind;
  cell_t [2:0] cell_use;
  logic [2:0]  lreq;
  logic [2:0]  hdr_read;
  cell_t [2:0] hdr_cell;

  always_comb
    for (int r = 0; r < 3; r++) begin
      logic at_end, word_ok, cell_ready;
      // A store-and-forward reader starts on its head cell, the cut-through reader takes
      // its head cell from the frame view for the first word.
      cell_use[r]   = (r == 0 && ct_first) ? v_head[0] : rd_cur[r];
      hdr_cell[r]   = (r == 0) ? {HDR_RING, ctr_entry, rd_phase[r] == PH_HDR1} : rd_head[r];
      cell_ready    = (r == 0 && ct_first) || rd_cell_ok[r];
      at_end        = f_end[r];
      word_ok       = f_ok[r] && cell_ready;

      hdr_read[r] = rd_phase[r] == PH_HDR1 || (r == 0 && rd_phase[r] == PH_HDR0);

      can[r]       = 1'b0;
      is_last[r]   = 1'b0;
      needs_ram[r] = 1'b0;
      kind[r]      = XK_DATA;
      case (rd_phase[r])
        PH_HDR0: begin
          can[r]      = rd_busy[r];
          kind[r]     = XK_HDR0;
        end
        PH_HDR1: begin
          can[r]      = rd_busy[r] && !(r == 0 && number_missing);
          kind[r]     = XK_HDR1;
        end
        default: begin
          if (at_end) begin
            can[r]     = rd_busy[r];
            is_last[r] = 1'b1;
            kind[r]    = XK_LAST;
          end else if (word_ok) begin
            can[r]       = rd_busy[r];
            needs_ram[r] = 1'b1;
            is_last[r]   = f_last[r];
            kind[r]      = is_last[r] ? XK_LAST : XK_DATA;
          end
        end
      endcase

      lanes_ok[r] = (rd_mask[r] & ~lane_ok_q) == '0;
      elig[r]     = can[r] && lanes_ok[r];
      lreq[r]     = rd_busy[r] && rd_phase[r] == PH_DATA && !(r == 0 && ct_first) && !rd_cell_ok[r] &&
                    !rd_lwait[r] && f_ok[r];
    end

  // slot arbitration: cut-through first, then round robin
  logic       rr;
  logic [1:0] pick;
  logic       issue;

  logic [2:0] gnt;

  always_comb begin
    gnt[0] = elig[0];
    gnt[1] = !elig[0] && elig[1] && (!elig[2] || !rr);
    gnt[2] = !elig[0] && elig[2] && (!elig[1] || rr);
    issue  = |gnt;
    pick   = gnt[2] ? 2'd2 : (gnt[1] ? 2'd1 : 2'd0);
  end

  // The picked reader's fields are selected by the one-hot grant, not by the encoded
  // pick, which saves a level on the slot path.
  logic [11:0] g_raddr;
  cell_t       g_haddr;
  logic        g_bypass;
  meta_t       g_meta;

  always_comb begin
    g_raddr  = '0;
    g_haddr  = '0;
    g_bypass = 1'b0;
    g_meta   = '0;
    for (int r = 0; r < 3; r++)
      if (gnt[r]) begin
        g_raddr  |= {cell_use[r], rd_word[r]};
        g_haddr  |= hdr_cell[r];
        g_bypass |= !needs_ram[r];
        g_meta   |= {2'(r), rd_mask[r], kind[r],
                     is_last[r] ? v_last_bytes[r] : 3'd0,
                     is_last[r] && (v_err[r] || !needs_ram[r] && rd_phase[r] == PH_DATA)};
      end
  end

  assign store_raddr = g_raddr[9:0];

  // The row enables come from each reader's own row and the grant, not from the
  // selected address, which keeps them two levels after the grant.
  always_comb
    for (int b = 0; b < 3; b++) begin
      row_re[b] = 1'b0;
      for (int r = 0; r < 3; r++)
        if (gnt[r] && needs_ram[r] && cell_use[r][CELL_W-1:CELL_W-2] == 2'(b)) row_re[b] = 1'b1;
    end

  assign hdr_raddr   = g_haddr;
  assign hdr_re      = |(gnt & hdr_read);

  // link reads at cell boundaries
  logic [1:0] lpick;

  always_comb begin
    lpick = 2'd0;
    for (int r = 2; r >= 0; r--)
      if (lreq[r]) lpick = 2'(r);
  end

  assign lrd_req  = |lreq;
  assign lrd_cell = rd_cur[lpick];

  // starts
  logic [4:0] sq;
  logic       sf_free1;

  // A start is registered as it enters, with nothing in front, because its source is
  // across the die. The queue lookup follows that register, and the start is taken a
  // cycle later with the queue number registered beside it, which keeps the head update
  // within three cycles of the input register.
  logic       start_valid_in, start_sched_in;
  logic [8:0] start_lanes_in;
  logic [1:0] start_class_in;
  logic       st_valid, st_sched, st_mc, st_split;
  logic [1:0] st_class;

  // A start whose lanes see the multicast head in their slots takes that head, and any
  // other start the queue of its one lane. A head that is due to be split goes through
  // the same lookup in a cycle that brings no start, with no lane.
  logic [3:0] start_code;
  logic [7:0] mc_column;
  logic       start_mc, split_issue;
  logic [1:0] split_pick;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [8:0] term;
      for (int e = 0; e < 9; e++) term[e] = start_lanes_in[e] && (e & (1 << b)) != 0;
      start_code[b] = |term;
    end
    for (int e = 0; e < 8; e++) mc_column[e] = slot_mc[e][start_class_in];
    start_mc    = (start_lanes_in[7:0] & mc_column) != '0;
    split_issue = mc_split != '0 && !start_valid_in && !st_split;
    split_pick  = mc_split[0] ? 2'd0 : (mc_split[1] ? 2'd1 : 2'd2);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_valid_in <= 1'b0;
      st_valid       <= 1'b0;
      st_split       <= 1'b0;
    end else begin
      start_valid_in <= start_valid;
      st_valid       <= start_valid_in;
      st_split       <= split_issue;
    end

  always_ff @(posedge clk) begin
    start_sched_in <= start_sched;
    start_lanes_in <= start_lanes;
    start_class_in <= start_class;
    st_sched       <= start_sched_in;
    st_lanes       <= split_issue ? 9'd0 : start_lanes_in;
    st_class       <= split_issue ? split_pick : start_class_in;
    st_mc          <= split_issue || start_mc;
    sq             <= lookup_queue;
  end

  // A reader is free again once the release engine has taken the event of its last frame.
  logic [2:0] rel_wait;                     // event of the reader's last frame not yet taken
  logic [2:0] rd_free;

  assign rd_free   = ~(rd_busy | rel_wait);

  // LANES IN USE
  // A lane counts as in use by this buffer for 8 cycles after its reader is free, the
  // time that its XK_LAST word takes through the crossbar to free and settle the lane in
  // the fabric. A multicast head shown earlier would meet some of its lanes still bound,
  // and they would be split off the joined start.
  logic [7:0]      lane_bound;
  logic [7:0][2:0] lane_linger;

  always_comb
    lane_bound = (rd_free[0] ? 8'd0 : rd_mask[0][7:0]) | (rd_free[1] ? 8'd0 : rd_mask[1][7:0])
               | (rd_free[2] ? 8'd0 : rd_mask[2][7:0]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lane_linger  <= '0;
      lane_reading <= '0;
      reader_last  <= 1'b0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        lane_linger[e]  <= lane_bound[e] ? 3'd7 : (lane_linger[e] != '0 ? lane_linger[e] - 3'd1 : 3'd0);
        lane_reading[e] <= lane_bound[e] || lane_linger[e] != '0;
      end
      reader_last <= !(rd_free[1] && rd_free[2]);
    end

  assign sf_free1  = rd_free[1];
  assign ct_start  = (st_valid && st_sched && rd_free[0] && ct_head != ct_wr_seen) || discard_start;
  assign sf_start  = st_valid && !st_sched && st_lanes != '0 && st_class <= 2'd2 &&
                     head_valid[sq] && (rd_free[1] || rd_free[2]);
  assign lookup_queue = split_issue ? 5'(NQ) + 5'(split_pick) :
                        start_mc    ? 5'(NQ) + 5'(start_class_in) : queue_of(start_code, start_class_in);
  assign voq_request  = (st_valid && !st_sched) || st_split;
  assign voq_start   = sf_start || (st_split && head_valid[sq]);
  assign voq_queue = sq;

  // the lanes of a multicast head that its start leaves, queued on their own queues
  assign split_new   = (sf_start && st_mc) || (st_split && head_valid[sq]);
  assign split_class = st_class;
  assign split_rest  = mc_mask[st_class] & ~st_lanes[7:0];

  // release events
  // A reader keeps its frame's head cell until the engine takes its event, and the
  // cut-through reader's event goes first.
  logic       rel_pop;
  logic [1:0] rel_pick;
  release_t   rel_head;

  // The split's dropped copies come last, and take no reader.
  assign rel_pick = rel_wait[0] ? 2'd0 : (rel_wait[1] ? 2'd1 : (rel_wait[2] ? 2'd2 : 2'd3));
  always_comb
    case (rel_pick)
      2'd0:    rel_head = {1'b1, v_ct_empty, 4'd1, v_head[0]};
      2'd1:    rel_head = {1'b0, 1'b0, rd_copies[1], v_head[1]};
      2'd2:    rel_head = {1'b0, 1'b0, rd_copies[2], v_head[2]};
      default: rel_head = {1'b0, 1'b0, drop_n, drop_head};
    endcase
  assign drop_pop = rel_pop && rel_pick == 2'd3;

  // release engine: a cut-through frame or the last copy goes back to the free list
  // An event is latched with its reference count and acted on in the next cycles. The
  // next event is latched only after that, so its count read follows the write back.
  release_t   ev;
  logic       ev_valid;
  logic [3:0] ev_refs;
  logic       ev_done, dec_we, ev_load;

  always_comb begin
    rfree_valid = 1'b0;
    dec_we      = 1'b0;
    ev_done     = 1'b0;
    if (ev_valid && !ev_load) begin
      if (ev.empty) begin
        ev_done = 1'b1;
      end else if (ev.is_ct || ev_refs == ev.copies) begin
        rfree_valid = 1'b1;
        ev_done     = rfree_ready;
      end else if (!refcnt_init && !len_read) begin
        dec_we  = 1'b1;
        ev_done = 1'b1;
      end
    end
  end

  assign rel_pop     = !ev_valid && (rel_wait != '0 || drop_event) && !len_read;
  assign rfree_head  = ev.head;

  // FRAME TABLE
  // Length, tail, cells and reference count of a frame by head cell, in one block. A
  // store-and-forward frame writes its word when it is queued, a cut-through frame with
  // cells at its end, so a release event needs only the head cell. The writer's initial
  // write and the release engine's count write back share the write port, and the write
  // back touches only the byte of the count. The head loader's length read has the read
  // port when it needs it, and the release engine pops an event only in the other
  // cycles. A write back also waits for a cycle without a length read, so no word is
  // read in the cycle it is written.
  typedef struct packed {
    logic [3:0]       refs;                  // copies not yet read, alone in the top byte
    logic             replicate;             // role 1
    logic [5:0]       cells;
    cell_t            tail;
    logic [LEN_W-1:0] len;
  } frame_word_t;

  (* no_rw_check *) frame_word_t frame_table [512];
  cell_t            table_waddr, table_raddr;
  frame_word_t      table_wdata;
  frame_word_t      table_q;
  logic [5:0]       ev_cells;

  assign table_waddr   = refcnt_init ? t_head : ev.head;
  assign table_wdata   = {refcnt_init ? copies : ev_refs - ev.copies, a_role == ROLE_REPLICATE, t_ncells, t_tail, t_len};
  assign table_raddr   = len_read ? len_frame : rel_head.head;
  assign len_q         = table_q.len;
  assign len_replicate = table_q.replicate;
  assign len_cells     = table_q.cells;
  assign len_tail      = table_q.tail;

  always_ff @(posedge clk) begin
    if (refcnt_init) frame_table[table_waddr] <= table_wdata;
    else if (dec_we) frame_table[table_waddr].refs <= table_wdata.refs;
    table_q <= frame_table[table_raddr];
  end

  always_ff @(posedge clk)
    if (ev_load) begin
      ev_refs    <= table_q.refs;
      rfree_tail <= table_q.tail;
      ev_cells   <= table_q.cells;
    end

  assign rfree_cells = ev_cells;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rel_wait  <= '0;
      ev_valid  <= 1'b0;
      ev_load   <= 1'b0;
      ev        <= '0;
      ct_done   <= 1'b0;
      sf_done   <= 1'b0;
    end else begin
      for (int r = 0; r < 3; r++)
        if (gnt[r] && is_last[r])                rel_wait[r] <= 1'b1;
        else if (rel_pop && rel_pick == 2'(r))   rel_wait[r] <= 1'b0;
      ct_done <= rel_pop && rel_pick == 2'd0 && !rd_discard;
      sf_done <= rel_pop && (rel_pick == 2'd1 || rel_pick == 2'd2);
      ev_load <= rel_pop;
      if (rel_pop) begin
        ev_valid <= 1'b1;
        ev       <= rel_head;
      end else if (ev_done) begin
        ev_valid <= 1'b0;
      end
    end

  assign ct_retire = issue && pick == 2'd0 && is_last[0];

  // reader state
  logic [1:0] sf_reader;

  assign sf_reader = sf_free1 ? 2'd1 : 2'd2;

  always_comb
    for (int r = 0; r < 3; r++) begin
      advance[r] = gnt[r] && rd_phase[r] == PH_DATA && needs_ram[r];
      restart[r] = (r == 0) ? ct_start : (sf_start && sf_reader == 2'(r));
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_busy    <= '0;
      rd_phase   <= '0;
      rd_mask    <= '0;
      rd_copies  <= '0;
      rd_head    <= '0;
      sf_last_bytes <= '0;
      sf_tail       <= '0;
      sf_last_word  <= '0;
      sf_in_tail    <= '0;
      ctr_entry    <= '0;
      ctr_lap      <= 1'b0;
      rd_cell_ok <= '0;
      rd_lwait   <= '0;
      ct_idx     <= '0;
      sf_word    <= '0;
      rr         <= 1'b0;
      lvalid     <= 1'b0;
      lowner     <= '0;
      lvalid_sf  <= 1'b0;
      lowner_sf  <= '0;
      ltail_sf   <= '0;
    end else begin
      // link results
      lvalid <= lrd_req && lrd_grant;
      lowner <= lpick;
      if (lrd_req && lrd_grant) rd_lwait[lpick] <= 1'b1;
      lvalid_sf <= lvalid && lowner != 2'd0;
      lowner_sf <= lowner;
      for (int r = 1; r < 3; r++) ltail_sf[r] <= lrd_data == sf_tail[r];

      // A store-and-forward reader takes its new cell a cycle after the link result.
      if (lvalid && lowner == 2'd0) begin
        rd_cell_ok[0] <= 1'b1;
        rd_lwait[0]   <= 1'b0;
      end
      if (lvalid_sf) begin
        rd_cell_ok[lowner_sf] <= 1'b1;
        rd_lwait[lowner_sf]   <= 1'b0;
      end
      for (int r = 1; r < 3; r++)
        if (lvalid_sf && lowner_sf == 2'(r)) sf_in_tail[r] <= ltail_sf[r];

      // issue, each reader updates only itself
      if (gnt[1]) rr <= 1'b1;
      if (gnt[2]) rr <= 1'b0;
      for (int r = 0; r < 3; r++)
        if (gnt[r])
          case (rd_phase[r])
            PH_HDR0: rd_phase[r] <= PH_HDR1;
            PH_HDR1: rd_phase[r] <= PH_DATA;
            default: begin
              if (needs_ram[r]) rd_cell_ok[r] <= rd_word[r] != 3'd7;
              if (is_last[r]) rd_busy[r] <= 1'b0;
            end
          endcase

      if (advance[0]) ct_idx <= ct_step;
      for (int r = 1; r < 3; r++)
        if (advance[r]) begin
          sf_word[r] <= sf_word[r] + 3'd1;
        end

      // starts
      if (ct_start) begin
        rd_busy[0]    <= 1'b1;
        rd_phase[0]   <= PH_HDR0;
        ct_idx        <= '0;
        rd_cell_ok[0] <= 1'b0;
        ctr_entry     <= ct_head[CT_W-1:0];
        ctr_lap       <= ct_head[CT_W];
        rd_mask[0]    <= discard_start ? '0 : ct_head_mask;
      end
      if (sf_start) begin
        rd_busy[sf_reader]    <= 1'b1;
        rd_phase[sf_reader]   <= PH_HDR0;
        rd_cell_ok[sf_reader] <= 1'b1;
        rd_head[sf_reader]    <= start_frame;
        sf_word[sf_reader]    <= '0;
        sf_last_bytes[sf_reader] <= start_tail_bytes[2:0];
        sf_tail[sf_reader]       <= start_tail;
        sf_last_word[sf_reader]  <= start_tail_bytes[5:3] - 3'(start_tail_bytes[2:0] == '0);
        sf_in_tail[sf_reader]    <= start_cells == 6'd1;
        rd_mask[sf_reader]    <= st_lanes;
        rd_copies[sf_reader]  <= 4'($countones(st_lanes));
      end
    end

  // Current cell of each reader. A link result never arrives for a reader that is idle
  // or waits for its first word, so the busy and first-word flags choose the source.
  always_ff @(posedge clk or posedge rst)
    if (rst) rd_cur <= '0;
    else begin
      if ((lvalid && lowner == 2'd0) || (advance[0] && ct_first))
        rd_cur[0] <= ct_first ? v_ct_head : lrd_data;
      for (int r = 1; r < 3; r++)
        if ((lvalid && lowner == 2'(r)) || restart[r])
          rd_cur[r] <= rd_busy[r] ? lrd_data : start_frame;
    end

  // READ PIPELINE
  // Header words arrive from their block RAM in the cycle of the store output. The meta
  // fields are zero in a cycle without a word, so the outputs need no valid gate.
  logic        p1_valid, p1_bypass, p2_valid, p2_bypass;
  meta_t       p1_meta, p2_meta, d_meta;
  logic [71:0] p2_word;
  logic        d_valid, d_corrected, d_uncorrectable;
  logic [63:0] d_data;
  logic [2:0]  sticky;
  logic        last_err;

  assign last_err = d_meta.kind == XK_LAST && (d_meta.err || sticky[d_meta.reader] || d_uncorrectable);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p1_meta  <= '0;
      p2_meta  <= '0;
    end else begin
      p1_valid <= issue;
      p2_valid <= p1_valid;
      p1_meta  <= g_meta;
      p2_meta  <= p1_meta;
    end

  always_ff @(posedge clk) begin
    p1_bypass <= g_bypass;
    p2_bypass <= p1_bypass;
    p2_word   <= store_q | {8'b0, hdr_q} | {53'b0, number_read, 3'b0};
  end

  buffer_secded_dec #(.META_W($bits(meta_t))) u_dec (
    .clk, .rst,
    .in_valid(p2_valid), .in_bypass(p2_bypass), .in_meta(p2_meta), .in_word(p2_word),
    .out_valid(d_valid), .out_meta(d_meta), .out_data(d_data),
    .out_corrected(d_corrected), .out_uncorrectable(d_uncorrectable)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      xout              <= '0;
      sticky            <= '0;
      err_uncorrectable <= 1'b0;
    end else begin
      xout.valid <= d_valid;
      xout.mask  <= d_meta.mask;
      xout.kind  <= d_meta.kind;
      xout.bytes <= d_meta.bytes;
      xout.err   <= last_err;
      xout.data  <= d_data;
      err_uncorrectable <= d_uncorrectable;
      if (d_meta.kind == XK_LAST)  sticky[d_meta.reader] <= 1'b0;
      else if (d_uncorrectable)    sticky[d_meta.reader] <= 1'b1;
    end

  // REGISTERS AND COUNTERS
  assign count_event[0] = t_queued_ct || (t_eof && t_sf_ok);
  assign count_event[1] = t_cap_drop || seq_drop;
  assign count_event[2] = t_res_drop;
  assign count_event[3] = t_cls_drop;
  assign count_event[4] = d_corrected;
  assign count_event[5] = d_uncorrectable;
  assign count_event[6] = last_err;

  // Each counter is flushed from its pre-counter into a LUT RAM once every seven cycles,
  // so a pre-counter holds at most seven events. Entry 15 is never written and keeps the
  // zero it is configured with. A counter adds to that entry until its first flush after
  // a reset, which clears the counters without a gate on the 32-bit sum.
  localparam int NCOUNT = 7;

  logic [31:0]       count_mem [16];
  logic [2:0]        pending [NCOUNT];
  logic [2:0]        flush, pending_flush;
  logic [NCOUNT-1:0] flushed;                // written since reset
  logic [3:0]        count_raddr;
  logic [31:0]       count_sum;
  logic              cnt_req, cnt_wait, cnt_hit;
  logic [2:0]        cnt_index;
  logic              listed;

  initial for (int i = 0; i < 16; i++) count_mem[i] = '0;

  always_comb begin
    pending_flush = '0;
    for (int i = 0; i < NCOUNT; i++)
      if (flush == 3'(i)) pending_flush = pending[i];
  end

  assign count_raddr = flushed[flush] ? {1'b0, flush} : 4'd15;
  assign count_sum   = count_mem[count_raddr] + 32'(pending_flush);

  always_ff @(posedge clk)
    count_mem[{1'b0, flush}] <= count_sum;

  assign listed  = reg_addr[15:3] == 13'h0002 && reg_addr[2:0] != 3'd7;
  assign cnt_req = reg_req && !reg_we && listed;
  assign cnt_hit = cnt_wait && flush == cnt_index;

  // A read waits for the flush of its counter and returns the sum written then.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < NCOUNT; i++) pending[i] <= '0;
      flush     <= '0;
      flushed   <= '0;
      cnt_wait  <= 1'b0;
      cnt_index <= '0;
    end else begin
      for (int i = 0; i < NCOUNT; i++) begin
        if (flush == 3'(i)) begin
          pending[i] <= 3'(count_event[i]);
          flushed[i] <= 1'b1;
        end else if (count_event[i]) begin
          pending[i] <= pending[i] + 3'd1;
        end
      end
      flush <= (flush == 3'(NCOUNT - 1)) ? '0 : flush + 3'd1;
      if (cnt_req) begin
        cnt_wait  <= 1'b1;
        cnt_index <= reg_addr[2:0];
      end else if (cnt_hit) begin
        cnt_wait  <= 1'b0;
      end
    end

  // CONFIGURATION
  logic rst_config;

  reset_sync u_rst_config (.clk(clk), .arst(arst), .rst(rst_config));

  always_ff @(posedge clk or posedge rst_config)
    if (rst_config) begin
      sched_reserve <= 10'd52;
      queue_cap     <= 10'd96;
    end else if (reg_req && reg_we && !rst) begin
      case (reg_addr)
        16'h0000: sched_reserve <= (|reg_wdata[31:10]) ? 10'd1023 : reg_wdata[9:0];
        16'h0001: queue_cap     <= (|reg_wdata[31:10]) ? 10'd1023 : reg_wdata[9:0];
        default: ;
      endcase
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cap_limit     <= 10'd96;
      inj_mode      <= '0;
      inj_n         <= '0;
      inj_left      <= '0;
      reg_ack       <= 1'b0;
    end else begin
      if (t_write && inj_mode != 2'd0) begin
        inj_left <= inj_left - 12'd1;
        if (inj_hit) inj_mode <= '0;
      end

      // A queue holds at most 127 frames and every frame takes a cell. A cap of 120 cells
      // leaves room for frames admitted while the scan of the caps is up to a round old.
      cap_limit <= (queue_cap[9:7] != '0 || queue_cap[6:0] > 7'd120) ? 10'd120 : queue_cap;

      reg_ack   <= (reg_req && !cnt_req) || cnt_hit;
      if (reg_req && reg_we)
        case (reg_addr)
          16'h0002: begin
            inj_mode  <= reg_wdata[1:0];
            inj_n     <= reg_wdata[15:4];
            inj_left  <= reg_wdata[15:4];
          end
          default: ;
        endcase
    end

  // Read data counts only with reg_ack, so it has no reset, and its zeros come from the
  // flip-flops' synchronous reset. The configuration registers fill the low half only.
  logic        cfg_read;
  logic [15:0] cfg_value;

  assign cfg_read = reg_req && !reg_we && reg_addr[15:2] == '0;

  always_comb
    case (reg_addr[1:0])
      2'd0:    cfg_value = 16'(sched_reserve);
      2'd1:    cfg_value = 16'(queue_cap);
      2'd2:    cfg_value = {inj_n, 2'b0, inj_mode};
      default: cfg_value = 16'(free_cells);
    endcase

  always_ff @(posedge clk) begin
    if (!cnt_hit) reg_rdata[31:16] <= '0;
    else          reg_rdata[31:16] <= count_sum[31:16];
    if (!cnt_hit && !cfg_read) reg_rdata[15:0] <= '0;
    else                       reg_rdata[15:0] <= cnt_hit ? count_sum[15:0] : cfg_value;
  end

  // 802.1CB
  // Results, releases and sequence numbers come from frer_unit in the order of the
  // port's frames. A cut-through entry with a lookup is kept from the head of the ring
  // until its result passes it, and one that is discarded is read by the cut-through
  // reader with an empty mask, so its cells go back as after any read. A stored copy
  // with a lookup is queued at its end only if it has passed by then.
  localparam logic [1:0] CB_PASS = 2'd0, CB_DROP = 2'd1, CB_HOLD = 2'd2;   // as in frer_pkg

  typedef enum logic [1:0] {OWN_NONE, OWN_CT, OWN_SF} own_kind_t;

  typedef struct packed {
    own_kind_t       kind;
    logic            turn;                   // ring entry only, see the ring entry flags
    logic [CT_W-1:0] index;                  // ring entry, or the stored frame's tag
  } owner_t;

  typedef struct packed {
    logic       is_release;
    logic [1:0] code;                        // result code, or bit 0 forward for a release
  } cb_event_t;

  logic            res_in, rel_in, rel_fwd_in, number_in;
  logic [1:0]      code_in;
  logic [15:0]     number_q;
  logic [CT_W-1:0] ct_blocked_set;
  logic            bind_turn;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      res_in    <= 1'b0;
      rel_in    <= 1'b0;
      number_in <= 1'b0;
    end else begin
      res_in    <= cb_res_valid;
      rel_in    <= cb_rel_valid;
      number_in <= cb_seq_valid;
    end

  always_ff @(posedge clk) begin
    code_in    <= cb_res_code;
    rel_fwd_in <= cb_rel_forward;
    number_q   <= cb_seq;
    if (number_in) number_last <= number_q;
  end

  // owners, one per frame with a lookup, in binding order
  owner_t          owner_mem [32];
  logic [5:0]      owner_wr, owner_rd;
  owner_t          owner_head, owner_new;
  logic            owner_push, owner_pop, owner_any;
  logic [CT_W-1:0] sf_tag;                   // tag of the last stored copy bound with a lookup
  logic            sf_open, sf_pass;         // that copy is still being written, and has passed

  assign owner_push = bind_now && r_cls.cb_lookup;
  assign owner_new  = '{kind: b_ct ? OWN_CT : (b_sf ? OWN_SF : OWN_NONE), turn: bind_turn,
                        index: b_ct ? ct_wr[CT_W-1:0] : CT_W'(sf_tag + CT_W'(1))};
  assign owner_head = owner_mem[owner_rd[4:0]];
  assign owner_any  = owner_wr != owner_rd;

  always_ff @(posedge clk)
    if (owner_push) owner_mem[owner_wr[4:0]] <= owner_new;

  // events in arrival order, so that a release always follows the result that held its copy
  // A result and a release never come in one cycle, so the queue takes one event a cycle.
  cb_event_t       event_mem [4];
  logic [2:0]      event_wr, event_rd, event_count;
  cb_event_t       event_head;
  logic            event_do, event_result;
  logic            held;
  owner_t          held_owner;

  assign event_count  = event_wr - event_rd;
  assign event_head   = event_mem[event_rd[1:0]];
  assign event_result = event_count != '0 && !event_head.is_release;
  assign event_do     = event_count != '0 && (event_head.is_release || owner_any);
  assign owner_pop    = event_do && event_result;

  always_ff @(posedge clk)
    if (res_in || rel_in)
      event_mem[event_wr[1:0]] <= '{is_release: rel_in, code: rel_in ? {1'b0, rel_fwd_in} : code_in};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_wr <= '0;
      event_rd <= '0;
    end else begin
      if (res_in || rel_in) event_wr <= event_wr + 3'd1;
      if (event_do)         event_rd <= event_rd + 3'd1;
    end

  // outcome of the event at the head
  logic      go_owner, go_forward, go_discard, go_hold;
  owner_t    go_target;

  always_comb begin
    go_target  = event_head.is_release ? held_owner : owner_head;
    go_owner   = event_do && (!event_head.is_release || held);
    go_forward = go_owner && (event_head.is_release ? event_head.code[0] : event_head.code == CB_PASS);
    go_discard = go_owner && (event_head.is_release ? !event_head.code[0] : event_head.code == CB_DROP);
    go_hold    = go_owner && !event_head.is_release && event_head.code == CB_HOLD;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      owner_wr   <= '0;
      owner_rd   <= '0;
      held       <= 1'b0;
      held_owner <= '0;
      sf_tag     <= '0;
      sf_open    <= 1'b0;
      sf_pass    <= 1'b0;
    end else begin
      if (owner_push) owner_wr <= owner_wr + 6'd1;
      if (owner_pop)  owner_rd <= owner_rd + 6'd1;
      if (go_hold) begin
        held       <= 1'b1;
        held_owner <= go_target;
      end else if (event_do && event_head.is_release) begin
        held <= 1'b0;
      end

      // the stored copy being written takes its result until its end
      if (owner_push && owner_new.kind == OWN_SF) begin
        sf_tag  <= owner_new.index;
        sf_open <= 1'b1;
        sf_pass <= 1'b0;
      end else begin
        if (t_eof) sf_open <= 1'b0;
        if (go_forward && go_target.kind == OWN_SF && go_target.index == sf_tag && sf_open) sf_pass <= 1'b1;
      end
    end

  assign cb_keep = sf_pass;


  // SEQUENCE NUMBERS
  // At most one number per port is outstanding, so its frame is kept in one register.
  logic            number_wait, number_ct;
  logic [CT_W-1:0] number_index;
  logic            numbered_now;
  logic [15:0]     number_mem [1 << CT_W];

  assign numbered_now = bind_now && r_cls.hit && !r_cls.drop && r_cls.cb_role == ROLE_REPLICATE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      number_wait  <= 1'b0;
      number_ct    <= 1'b0;
      number_index <= '0;
    end else if (numbered_now) begin
      number_wait  <= 1'b1;
      number_ct    <= b_ct;
      number_index <= ct_wr[CT_W-1:0];
    end else if (number_in) begin
      number_wait  <= 1'b0;
    end

  always_ff @(posedge clk)
    if (number_in && number_ct) number_mem[number_index] <= number_q;

  // The cut-through reader sends XK_HDR1 only once its entry has the number, which comes
  // a few cycles after the start at worst. The flag is a cycle late, which only delays.
  // The one outstanding number names its entry, and that entry cannot be bound again
  // before its reader has passed XK_HDR1, so no per-entry flag is kept.
  always_ff @(posedge clk or posedge rst)
    if (rst) number_missing <= 1'b0;
    else     number_missing <= number_wait && number_ct && number_index == ctr_entry;

  // entries numbered at binding
  logic ct_numbered [1 << CT_W];

  always_ff @(posedge clk)
    if (bind_now && b_ct) ct_numbered[ct_blocked_set] <= numbered_now;

  // The number goes into XK_HDR1 in the cycle in which the header block's word is read.
  always_ff @(posedge clk)
    number_read <= (gnt[0] && rd_phase[0] == PH_HDR1 && ct_numbered[ctr_entry]) ? number_mem[ctr_entry] : '0;

  // RING ENTRY FLAGS
  // An entry with a lookup waits until its result or release, and is then forwarded or
  // discarded. The binding and the result each write a LUT RAM of their own with a turn
  // bit, and the entry waits while the two differ. The binding takes the turn opposite
  // to the one found in the result RAM, so the RAMs need no reset.
  typedef struct packed {
    logic lookup;
    logic turn;
  } bind_flags_t;

  typedef struct packed {
    logic discard;
    logic turn;
  } result_flags_t;

  bind_flags_t   ct_bind_mem [1 << CT_W];
  result_flags_t ct_result_mem [1 << CT_W];
  bind_flags_t   next_bind, head_bind;
  result_flags_t next_result, head_result;
  logic          head_discarded;
  logic          lookup_seen;               // an entry with a lookup was bound since the reset

  // The power-up zeros only keep four-state simulation free of unknown turns.
  initial
    for (int i = 0; i < (1 << CT_W); i++) begin
      ct_bind_mem[i]   = '0;
      ct_result_mem[i] = '0;
    end

  assign ct_blocked_set = ct_wr[CT_W-1:0];
  assign bind_turn      = !ct_result_mem[ct_blocked_set].turn;

  always_ff @(posedge clk) begin
    if (bind_now && b_ct)
      ct_bind_mem[ct_blocked_set] <= '{lookup: r_cls.cb_lookup, turn: bind_turn};
    if ((go_forward || go_discard) && go_target.kind == OWN_CT)
      ct_result_mem[go_target.index] <= '{discard: go_discard, turn: go_target.turn};
  end

  assign next_bind      = ct_bind_mem[ct_head_next[CT_W-1:0]];
  assign next_result    = ct_result_mem[ct_head_next[CT_W-1:0]];
  assign head_bind      = ct_bind_mem[ct_head[CT_W-1:0]];
  assign head_result    = ct_result_mem[ct_head[CT_W-1:0]];

  // Ports without 802.1CB never bind a lookup, so the flag stays low there and synthesis
  // drops both RAMs.
  always_ff @(posedge clk or posedge rst)
    if (rst)                     lookup_seen <= 1'b0;
    else if (owner_push && b_ct) lookup_seen <= 1'b1;

  assign next_blocked   = lookup_seen && next_bind.lookup &&
                          (next_bind.turn != next_result.turn || next_result.discard);
  assign head_discarded = lookup_seen && head_bind.lookup && head_bind.turn == head_result.turn && head_result.discard;

  // discard reads

  assign discard_start = !(st_valid && st_sched) && rd_free[0] && ct_head != ct_wr_seen && head_discarded;
  assign discard_busy  = (rd_discard && !rd_free[0]) || discard_start;

  always_ff @(posedge clk or posedge rst)
    if (rst)                rd_discard <= 1'b0;
    else if (ct_start)      rd_discard <= discard_start;

`ifndef SYNTHESIS
  logic checks_on;

  always_ff @(posedge clk or posedge rst)
    if (rst) checks_on <= 1'b0;
    else     checks_on <= 1'b1;

  always_ff @(posedge clk)
    if (checks_on) begin
      assert (!(st_valid && st_sched && !ct_start))
        else $error("ingress_buffer %0d: cut-through start not expected", PORT);
      assert (!(st_valid && !st_sched && !sf_start))
        else $error("ingress_buffer %0d: store-and-forward start not expected (lanes %03x class %0d queue %0d)",
                    PORT, st_lanes, st_class, sq);
      assert (!(to_pend && p_valid && !bind_pend))
        else $error("ingress_buffer %0d: classification result overrun", PORT);
      assert (!(cls_valid && (i_cls_valid || p_valid || to_pend || bind_now || ring_we)))
        else $error("ingress_buffer %0d: classification result replaced before it was used", PORT);
      assert (!(sof && a_active)) else $error("ingress_buffer %0d: sof inside a frame", PORT);
      assert (!(t_write && a_check != encode(a_asm)))
        else $error("ingress_buffer %0d: check bits summed by lane differ from the word's", PORT);
      assert (!(t_eof && t_sf_ok && fe_pend)) else $error("ingress_buffer %0d: copy sequencer overrun", PORT);
      assert (!(split_new && split_rest != '0 && sp_pend[split_class]))
        else $error("ingress_buffer %0d: split of class %0d overrun", PORT, split_class);
      assert (!(seq_done && seq_split && drop_event && !drop_pop))
        else $error("ingress_buffer %0d: dropped copies overrun", PORT);
      assert (!(st_valid && !st_sched && (st_lanes & (st_lanes - 9'd1)) != '0 && !st_mc))
        else $error("ingress_buffer %0d: start of several lanes without a multicast head", PORT);
      assert (!(ct_final_we && t_ct_idx != ct_ended[CT_W-1:0]))
        else $error("ingress_buffer %0d: cut-through frame ended out of ring order", PORT);
      assert (!(info_we && (ring_we || ring_we2)))
        else $error("ingress_buffer %0d: header word of a stored frame met a ring write", PORT);
      assert (!(res_in && rel_in)) else $error("ingress_buffer %0d: 802.1CB result and release in one cycle", PORT);
      assert (!((res_in || rel_in) && event_count[2])) else $error("ingress_buffer %0d: 802.1CB event queue overflows", PORT);
      assert (!(owner_push && (owner_wr - owner_rd) == 6'd32)) else $error("ingress_buffer %0d: 802.1CB owner queue overflows", PORT);
      assert (!(number_in && !number_wait)) else $error("ingress_buffer %0d: sequence number without a numbered frame", PORT);
      assert (!(numbered_now && number_wait)) else $error("ingress_buffer %0d: second numbered frame before the first number", PORT);
      assert (!(info_we && a_role == ROLE_REPLICATE && number_wait))
        else $error("ingress_buffer %0d: stored frame of role 1 ended before its number", PORT);
      assert (!(st_valid && st_sched && discard_start))
        else $error("ingress_buffer %0d: cut-through start on a discarded entry", PORT);
    end
`endif

endmodule
