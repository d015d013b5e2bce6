// Sequence numbers for the frames of streams that leave on both redundant ports.
module frer_replicate
  import tsn_pkg::*;
  import frer_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core,

  input  logic [NPORTS-1:0]       cls_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  cls_t [NPORTS-1:0]       cls,             // only hit, drop, stream and cb_role are used
  // verilator lint_on UNUSEDSIGNAL
  output logic [NPORTS-1:0]       seq_valid,
  output logic [NPORTS-1:0][15:0] seq,

  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [15:0]             reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]             reg_wdata,       // bits 15:0 are the field
  // verilator lint_on UNUSEDSIGNAL
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata
);

  localparam int PW = $clog2(NPORTS);
  localparam int AW = PW + $clog2(CB_STREAMS);     // counter address, port then stream

  // REQUESTS
  // A port's frames are classified at least 12 cycles apart and wait at most
  // 7 cycles here, so one register per port is enough.
  logic [NPORTS-1:0]       pend;
  logic [NPORTS-1:0][5:0]  pend_stream;
  logic [NPORTS-1:0]       numbered;

  always_comb
    for (int p = 0; p < NPORTS; p++)
      numbered[p] = cls_valid[p] && cls[p].hit && !cls[p].drop && cls[p].cb_role == CB_ROLE_REPLICATE;

  // HOST REQUEST
  logic          host_pend, host_we;
  logic [AW-1:0] host_addr;
  logic [15:0]   host_value;

  // ARBITER
  // Round robin over the ports from the one after the last grant, the host last.
  // The turn is kept as the mask of the ports after that grant, so the grant is
  // the first request inside the mask, or the first request at all when the mask
  // has none. Both searches run side by side.
  logic [NPORTS-1:0] after;
  logic [NPORTS-1:0] ahead;
  logic [NPORTS-1:0] first_ahead, first_any, grant_onehot;
  logic [NPORTS-1:0] after_next;
  logic              grant_port, grant_host;
  logic [PW-1:0]     grant;
  logic [5:0]        grant_stream;

  assign ahead = pend & after;

  always_comb begin
    logic seen_ahead, seen_any;
    seen_ahead = 1'b0;
    seen_any   = 1'b0;
    for (int p = 0; p < NPORTS; p++) begin
      first_ahead[p] = ahead[p] && !seen_ahead;
      first_any[p]   = pend[p] && !seen_any;
      seen_ahead     = seen_ahead || ahead[p];
      seen_any       = seen_any || pend[p];
    end
  end

  assign grant_onehot = |ahead ? first_ahead : first_any;
  assign grant_port   = |pend;
  assign grant_host   = !grant_port && host_pend;

  always_comb begin
    logic passed;
    passed       = 1'b0;
    grant        = '0;
    grant_stream = '0;
    for (int p = 0; p < NPORTS; p++) begin
      if (grant_onehot[p]) grant = grant | PW'(p);
      grant_stream  = grant_stream | (pend_stream[p] & {6{grant_onehot[p]}});
      after_next[p] = passed;
      passed        = passed || grant_onehot[p];
    end
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      pend        <= '0;
      pend_stream <= '0;
      after       <= '1;
    end else begin
      if (grant_port) after <= after_next;
      pend <= (pend & ~grant_onehot) | numbered;
      for (int p = 0; p < NPORTS; p++)
        if (numbered[p]) pend_stream[p] <= cls[p].stream;
    end

  // ISSUE
  // The grant is registered before it addresses the RAM, and the decide stage
  // takes the RAM word without a register of its own, so a number still takes
  // four cycles from its request.
  typedef struct packed {
    logic          valid;
    logic          host;
    logic          we;
    logic [PW-1:0] port;
    logic [AW-1:0] addr;
    logic [15:0]   value;                        // host write only
  } op_t;

  op_t           rd, dec;
  logic          wr_valid;
  logic [AW-1:0] wr_addr;
  logic [15:0]   wr_data;
  logic          by_wr, by_old1;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) rd <= '0;
    else begin
      rd.valid <= grant_port || grant_host;
      rd.host  <= grant_host;
      rd.we    <= grant_host && host_we;
      rd.port  <= grant;
      rd.addr  <= grant_host ? host_addr : {grant, grant_stream};
      rd.value <= host_value;
    end

  // COUNTER RAM
  // The counters power up at zero and keep their values over a core reset.
  // A read of the address written in the same cycle is undefined, as in the
  // elimination unit, and the decide stage takes that word from old1.
  (* ram_style = "block", no_rw_check *) logic [15:0] mem [1 << AW];

  initial
    for (int i = 0; i < (1 << AW); i++) mem[i] = '0;

  logic [15:0] ram_q;
  logic [15:0] ram_word;

  always_ff @(posedge clk_core) begin
    if (wr_valid) mem[wr_addr] <= wr_data;
    ram_q <= mem[rd.addr];
  end

`ifdef SYNTHESIS
  assign ram_word = ram_q;
`else
  logic ram_collide;

  always_ff @(posedge clk_core) ram_collide <= wr_valid && wr_addr == rd.addr;

  assign ram_word = ram_collide ? 'x : ram_q;
`endif

  // READ STAGE
  // The bypass selects come from the stages ahead. An operation issued one cycle
  // earlier is in the write stage when this one decides, and one issued two
  // cycles earlier was written in the cycle of this read.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      by_wr   <= 1'b0;
      by_old1 <= 1'b0;
    end else begin
      by_wr   <= dec.valid && dec.addr == rd.addr;
      by_old1 <= wr_valid && wr_addr == rd.addr;
    end

  // DECIDE STAGE
  logic [15:0] old1_data;
  logic [15:0] current;
  logic [15:0] wr_base;                          // current, or the host's value
  logic        wr_step;                          // a frame's number advances the counter

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) dec <= '0;
    else          dec <= rd;

  assign current = by_wr ? wr_data : by_old1 ? old1_data : ram_word;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      seq_valid <= '0;
      seq       <= '0;
    end else begin
      seq_valid <= '0;
      if (dec.valid && !dec.host) begin
        seq_valid[dec.port] <= 1'b1;
        seq[dec.port]       <= current;
      end
    end

  // WRITE STAGE
  // The increment is made here, behind the register, so that the RAM word
  // reaches a register through the bypass select alone.
  assign wr_data = wr_base + 16'(wr_step);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      wr_valid  <= 1'b0;
      wr_addr   <= '0;
      wr_base   <= '0;
      wr_step   <= 1'b0;
      old1_data <= '0;
    end else begin
      wr_valid  <= dec.valid;
      wr_addr   <= dec.addr;
      wr_base   <= (dec.host && dec.we) ? dec.value : current;
      wr_step   <= !dec.host;
      old1_data <= wr_data;
    end

  // REGISTERS
  logic        sel_seq, sel_count;
  logic [31:0] frames_numbered;

  assign sel_seq   = reg_addr[15:AW] == 7'h08;
  assign sel_count = reg_addr == 16'h1200;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      host_pend       <= 1'b0;
      host_we         <= 1'b0;
      host_addr       <= '0;
      host_value      <= '0;
      frames_numbered <= '0;
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
    end else begin
      reg_ack <= 1'b0;

      if (dec.valid && !dec.host) frames_numbered <= frames_numbered + 32'd1;

      if (grant_host) host_pend <= 1'b0;

      if (reg_req) begin
        if (sel_seq) begin
          host_pend  <= 1'b1;
          host_we    <= reg_we;
          host_addr  <= reg_addr[AW-1:0];
          host_value <= reg_wdata[15:0];
        end else begin
          reg_ack   <= 1'b1;
          reg_rdata <= (sel_count && !reg_we) ? frames_numbered : 32'd0;
        end
      end

      if (dec.valid && dec.host) begin
        reg_ack   <= 1'b1;
        reg_rdata <= dec.we ? 32'd0 : {16'd0, current};
      end
    end

`ifndef SYNTHESIS
  // CHECKS
  logic        running;
  logic [15:0] shadow [1 << AW];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) running <= 1'b0;
    else          running <= 1'b1;

  initial
    for (int i = 0; i < (1 << AW); i++) shadow[i] = '0;

  always_ff @(posedge clk_core)
    if (dec.valid) shadow[dec.addr] <= (dec.host && dec.we) ? dec.value : current + 16'(!dec.host);

  always_ff @(posedge clk_core)
    if (running) begin
      if (dec.valid)
        assert (current == shadow[dec.addr])
          else $error("frer_replicate: number of port %0d stream %0d from a stale word", dec.addr[AW-1:6], dec.addr[5:0]);
      for (int p = 0; p < NPORTS; p++)
        assert (!(numbered[p] && pend[p] && !(grant_port && grant == PW'(p))))
          else $error("frer_replicate: port %0d classified a frame before its last number was drawn", p);
    end
`endif

endmodule
