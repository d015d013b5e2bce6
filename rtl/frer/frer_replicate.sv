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
  // Round robin over the ports from turn, the host last.
  logic [PW-1:0] turn;
  logic          grant_port, grant_host;
  logic [PW-1:0] grant;

  always_comb begin
    grant_port = 1'b0;
    grant      = '0;
    for (int k = NPORTS - 1; k >= 0; k--)
      if (pend[PW'(turn + PW'(k))]) begin
        grant_port = 1'b1;
        grant      = PW'(turn + PW'(k));
      end
    grant_host = !grant_port && host_pend;
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      pend        <= '0;
      pend_stream <= '0;
      turn        <= '0;
    end else begin
      if (grant_port) begin
        pend[grant] <= 1'b0;
        turn        <= grant + 1'b1;
      end
      for (int p = 0; p < NPORTS; p++)
        if (numbered[p]) begin
          pend[p]        <= 1'b1;
          pend_stream[p] <= cls[p].stream;
        end
    end

  logic          is_valid, is_host, is_we;
  logic [PW-1:0] is_port;
  logic [AW-1:0] is_addr;
  logic [15:0]   is_value;

  assign is_valid = grant_port || grant_host;
  assign is_host  = grant_host;
  assign is_we    = grant_host && host_we;
  assign is_port  = grant;
  assign is_addr  = grant_host ? host_addr : {grant, pend_stream[grant]};
  assign is_value = host_value;

  // COUNTER RAM
  // The counters power up at zero and keep their values over a core reset.
  // A read of the address written in the same cycle is undefined, as in the
  // elimination unit, and the decide stage takes that word from old2.
  (* ram_style = "block", no_rw_check *) logic [15:0] mem [1 << AW];

  initial
    for (int i = 0; i < (1 << AW); i++) mem[i] = '0;

  logic          wr_valid;
  logic [AW-1:0] wr_addr;
  logic [15:0]   wr_data;
  logic [15:0]   ram_q;

  always_ff @(posedge clk_core) begin
    if (wr_valid) mem[wr_addr] <= wr_data;
    ram_q <= mem[is_addr];
  end

  // READ STAGE
  logic          rd_valid, rd_host, rd_we, rd_collide;
  logic [PW-1:0] rd_port;
  logic [AW-1:0] rd_addr;
  logic [15:0]   rd_value;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      rd_valid   <= 1'b0;
      rd_host    <= 1'b0;
      rd_we      <= 1'b0;
      rd_port    <= '0;
      rd_addr    <= '0;
      rd_value   <= '0;
      rd_collide <= 1'b0;
    end else begin
      rd_valid   <= is_valid;
      rd_host    <= is_host;
      rd_we      <= is_we;
      rd_port    <= is_port;
      rd_addr    <= is_addr;
      rd_value   <= is_value;
      rd_collide <= wr_valid && wr_addr == is_addr;
    end

  // DECIDE STAGE
  logic          dec_valid, dec_host, dec_we;
  logic [PW-1:0] dec_port;
  logic [AW-1:0] dec_addr;
  logic [15:0]   dec_value, dec_ram;
  logic          by_wr, by_old1, by_old2;
  logic          old1_valid;
  logic [AW-1:0] old1_addr;
  logic [15:0]   old1_data, old2_data;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      dec_valid <= 1'b0;
      dec_host  <= 1'b0;
      dec_we    <= 1'b0;
      dec_port  <= '0;
      dec_addr  <= '0;
      dec_value <= '0;
      by_wr     <= 1'b0;
      by_old1   <= 1'b0;
      by_old2   <= 1'b0;
    end else begin
      dec_valid <= rd_valid;
      dec_host  <= rd_host;
      dec_we    <= rd_we;
      dec_port  <= rd_port;
      dec_addr  <= rd_addr;
      dec_value <= rd_value;
      by_wr     <= dec_valid && dec_addr == rd_addr;
      by_old1   <= wr_valid && wr_addr == rd_addr;
      by_old2   <= old1_valid && old1_addr == rd_addr;
    end

`ifdef SYNTHESIS
  always_ff @(posedge clk_core) dec_ram <= ram_q;
`else
  always_ff @(posedge clk_core) dec_ram <= rd_collide ? 'x : ram_q;
`endif

  logic [15:0] current, next;

  always_comb begin
    if (by_wr)        current = wr_data;
    else if (by_old1) current = old1_data;
    else if (by_old2) current = old2_data;
    else              current = dec_ram;

    if (dec_host) next = dec_we ? dec_value : current;
    else          next = current + 16'd1;
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      seq_valid <= '0;
      seq       <= '0;
    end else begin
      seq_valid <= '0;
      if (dec_valid && !dec_host) begin
        seq_valid[dec_port] <= 1'b1;
        seq[dec_port]       <= current;
      end
    end

  // WRITE STAGE
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      wr_valid   <= 1'b0;
      wr_addr    <= '0;
      wr_data    <= '0;
      old1_valid <= 1'b0;
      old1_addr  <= '0;
      old1_data  <= '0;
      old2_data  <= '0;
    end else begin
      wr_valid   <= dec_valid;
      wr_addr    <= dec_addr;
      wr_data    <= next;
      old1_valid <= wr_valid;
      old1_addr  <= wr_addr;
      old1_data  <= wr_data;
      old2_data  <= old1_data;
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

      if (dec_valid && !dec_host) frames_numbered <= frames_numbered + 32'd1;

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

      if (dec_valid && dec_host) begin
        reg_ack   <= 1'b1;
        reg_rdata <= dec_we ? 32'd0 : {16'd0, current};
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
    if (dec_valid) shadow[dec_addr] <= next;

  always_ff @(posedge clk_core)
    if (running) begin
      if (dec_valid)
        assert (current == shadow[dec_addr])
          else $error("frer_replicate: number of port %0d stream %0d from a stale word", dec_addr[AW-1:6], dec_addr[5:0]);
      for (int p = 0; p < NPORTS; p++)
        assert (!(numbered[p] && pend[p] && !(grant_port && grant == PW'(p))))
          else $error("frer_replicate: port %0d classified a frame before its last number was drawn", p);
    end
`endif

endmodule
