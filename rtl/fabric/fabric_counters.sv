// Per-egress start and refusal counters behind the fabric's register slave.
module fabric_counters (
  input  logic             clk,
  input  logic             rst,

  input  logic [8:0]       sched_inc,
  input  logic [8:0]       sf_inc,
  input  logic [8:0]       refusals,

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,     // 15:12 egress port, 7:0 register
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata
);

  logic [3:0] port;
  logic [7:0] index;
  logic       listed;

  assign port   = reg_addr[15:12];
  assign index  = reg_addr[7:0];
  assign listed = !reg_we && port <= 4'd8 && index <= 8'h02;

  // START COUNTERS
  logic        sched_ack, sf_ack;
  logic [31:0] sched_value, sf_value;

  counter_bank #(.COUNT(9)) u_sched (
    .clk, .rst, .event_in(sched_inc),
    .rd_req(reg_req && listed && index == 8'h00), .rd_index(port),
    .rd_ack(sched_ack), .rd_value(sched_value)
  );

  counter_bank #(.COUNT(9)) u_sf (
    .clk, .rst, .event_in(sf_inc),
    .rd_req(reg_req && listed && index == 8'h01), .rd_index(port),
    .rd_ack(sf_ack), .rd_value(sf_value)
  );

  // REFUSAL COUNTERS
  logic        ref_ack;
  logic [31:0] ref_value;

  counter_bank #(.COUNT(9)) u_refusals (
    .clk, .rst, .event_in(refusals),
    .rd_req(reg_req && listed && index == 8'h02), .rd_index(port),
    .rd_ack(ref_ack), .rd_value(ref_value)
  );

  // REGISTER SLAVE
  // The counters are read-only, so a write is acknowledged and dropped.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= (reg_req && !listed) || sched_ack || sf_ack || ref_ack;
      if (reg_req && !listed) reg_rdata <= '0;
      else if (sched_ack)     reg_rdata <= sched_value;
      else if (sf_ack)        reg_rdata <= sf_value;
      else if (ref_ack)       reg_rdata <= ref_value;
    end

  logic unused;
  assign unused = ^{reg_wdata, reg_addr[11:8]};

endmodule
