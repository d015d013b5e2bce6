// Bank of 32-bit event counters behind a read-only register slave.
module port_counters #(
  parameter int COUNT = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [COUNT-1:0] event_in,         // one-cycle pulses, any number per cycle

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata
);

  logic [2:0]  settle;

  // A pulse_sync whose source toggle was left high by an earlier event gives one
  // false pulse two cycles after this reset ends, so events are ignored for the
  // first four cycles.
  always_ff @(posedge clk or posedge rst)
    if (rst) settle <= '0;
    else if (settle != 3'd4) settle <= settle + 3'd1;

  // COUNTERS
  localparam int IW = $clog2(COUNT);

  logic          rd_req;
  logic          rd_ack;
  logic [31:0]   rd_value;
  logic          listed;

  assign listed = reg_addr < 16'(COUNT) && !reg_we;
  assign rd_req = reg_req && listed;

  counter_bank #(.COUNT(COUNT)) u_bank (
    .clk, .rst,
    .event_in(settle == 3'd4 ? event_in : '0),
    .rd_req, .rd_index(IW'(reg_addr)), .rd_ack, .rd_value
  );

  // REGISTER SLAVE
  // The counters are read-only, so writes are acknowledged and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        write_ignored;
  logic [31:0] wdata_ignored;
  /* verilator lint_on UNUSEDSIGNAL */
  assign write_ignored = reg_we;
  assign wdata_ignored = reg_wdata;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= (reg_req && !listed) || rd_ack;
      if (reg_req && !listed) reg_rdata <= '0;
      else if (rd_ack)        reg_rdata <= rd_value;
    end

endmodule
