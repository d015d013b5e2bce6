// Per-egress start and refusal counters behind the fabric's register slave.
module fabric_counters (
  input  logic             clk,
  input  logic             rst,

  input  logic [8:0]       sched_inc,
  input  logic [8:0]       sf_inc,
  input  logic [8:0][4:0]  refusals,

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,     // 15:12 egress port, 7:0 register
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata
);

  logic [8:0][31:0] sched_count;
  logic [8:0][31:0] sf_count;
  logic [8:0][31:0] refusal_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sched_count   <= '0;
      sf_count      <= '0;
      refusal_count <= '0;
    end else
      for (int p = 0; p < 9; p++) begin
        sched_count[p]   <= sched_count[p] + 32'(sched_inc[p]);
        sf_count[p]      <= sf_count[p] + 32'(sf_inc[p]);
        refusal_count[p] <= refusal_count[p] + 32'(refusals[p]);
      end

  // REGISTER SLAVE
  // The counters are read-only, so a write is acknowledged and dropped.
  logic [3:0] port;
  logic [7:0] index;

  assign port  = reg_addr[15:12];
  assign index = reg_addr[7:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req) begin
        reg_rdata <= '0;
        if (!reg_we && port <= 4'd8)
          case (index)
            8'h00:   reg_rdata <= sched_count[port];
            8'h01:   reg_rdata <= sf_count[port];
            8'h02:   reg_rdata <= refusal_count[port];
            default: reg_rdata <= '0;
          endcase
      end
    end

  logic unused;
  assign unused = ^{reg_wdata, reg_addr[11:8]};

endmodule
