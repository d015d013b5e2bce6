// The 802.1CB units with the request queues of ports 0 and 4 and their register slave.
module frer_unit
  import tsn_pkg::*;
  import frer_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core,

  input  logic [NPORTS-1:0]       cls_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  cls_t [NPORTS-1:0]       cls,             // only hit, drop, stream and cb_role are taken
  // verilator lint_on UNUSEDSIGNAL
  output logic [NPORTS-1:0]       seq_valid,
  output logic [NPORTS-1:0][15:0] seq,

  input  logic [1:0]              cb_lookup,       // index 0 is port 0, 1 is port 4
  input  logic [1:0]              cb_end,
  input  logic [1:0][5:0]         cb_stream,
  input  logic [1:0][15:0]        cb_seq,
  input  logic [1:0]              cb_good,
  output logic [1:0]              res_valid,
  output logic [1:0][1:0]         res_code,
  output logic [1:0]              rel_valid,
  output logic [1:0]              rel_forward,

  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [15:0]             reg_addr,        // offset in block 0x06, bit 12 selects the unit
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata
);

  localparam int Q_LOG2 = 5;

  // NUMBERING INPUT
  // Only the fields that frer_replicate reads cross the die, each through a register.
  logic [NPORTS-1:0] numbered_valid;
  cls_t [NPORTS-1:0] numbered_cls;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) numbered_valid <= '0;
    else          numbered_valid <= cls_valid;

  always_ff @(posedge clk_core)
    for (int p = 0; p < NPORTS; p++) begin
      numbered_cls[p]         <= '0;
      numbered_cls[p].hit     <= cls[p].hit;
      numbered_cls[p].drop    <= cls[p].drop;
      numbered_cls[p].stream  <= cls[p].stream;
      numbered_cls[p].cb_role <= cls[p].cb_role;
    end

  // REQUEST QUEUES
  // The queue is the input register of each port's requests. Lookups that arrive
  // behind a held copy wait here in arrival order, with the ends between them.
  typedef struct packed {
    logic        is_end;
    logic        good;
    logic [5:0]  stream;
    logic [15:0] number;
  } request_t;

  logic [1:0]       rq_valid, rq_end, rq_good, rq_ready;
  logic [1:0][5:0]  rq_stream;
  logic [1:0][15:0] rq_seq;

  for (genvar p = 0; p < 2; p++) begin : g_queue
    request_t          mem [1 << Q_LOG2];
    logic [Q_LOG2:0]   wr, rd;
    logic              push, pop;
    request_t          incoming, head;

    assign push     = cb_lookup[p] || cb_end[p];
    assign incoming = '{is_end: cb_end[p], good: cb_good[p], stream: cb_stream[p], number: cb_seq[p]};
    assign head     = mem[rd[Q_LOG2-1:0]];
    assign pop      = rq_valid[p] && rq_ready[p];

    always_ff @(posedge clk_core)
      if (push) mem[wr[Q_LOG2-1:0]] <= incoming;

    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core) begin
        wr <= '0;
        rd <= '0;
      end else begin
        if (push) wr <= wr + 1'b1;
        if (pop)  rd <= rd + 1'b1;
      end

    assign rq_valid[p]  = wr != rd;
    assign rq_end[p]    = head.is_end;
    assign rq_good[p]   = head.good;
    assign rq_stream[p] = head.stream;
    assign rq_seq[p]    = head.number;

`ifndef SYNTHESIS
    always_ff @(posedge clk_core)
      if (!rst_core) begin
        assert (!(cb_lookup[p] && cb_end[p]))
          else $error("frer_unit: port %0d offers a lookup and an end in one cycle", p == 0 ? 0 : 4);
        assert (!(push && (wr - rd) == (Q_LOG2+1)'(1 << Q_LOG2)))
          else $error("frer_unit: request queue of port %0d overflows", p == 0 ? 0 : 4);
      end
`endif
  end

  // REGISTER SLAVES
  logic        elim_req, rep_req, elim_ack, rep_ack;
  logic [31:0] elim_rdata, rep_rdata;

  assign elim_req  = reg_req && !reg_addr[12];
  assign rep_req   = reg_req && reg_addr[12];
  assign reg_ack   = elim_ack || rep_ack;
  assign reg_rdata = (elim_ack ? elim_rdata : '0) | (rep_ack ? rep_rdata : '0);

  // UNITS
  frer_eliminate u_eliminate (
    .clk_core, .rst_core,
    .rq_valid, .rq_end, .rq_stream, .rq_seq, .rq_good, .rq_ready,
    .res_valid, .res_code, .rel_valid, .rel_forward,
    .reg_req(elim_req), .reg_we, .reg_addr, .reg_wdata, .reg_ack(elim_ack), .reg_rdata(elim_rdata)
  );

  frer_replicate u_replicate (
    .clk_core, .rst_core,
    .cls_valid(numbered_valid), .cls(numbered_cls),
    .seq_valid, .seq,
    .reg_req(rep_req), .reg_we, .reg_addr, .reg_wdata, .reg_ack(rep_ack), .reg_rdata(rep_rdata)
  );

endmodule
