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

  logic [31:0] value [COUNT];
  logic [2:0]  settle;

  // A pulse_sync whose source toggle was left high by an earlier event gives one
  // false pulse two cycles after this reset ends, so events are ignored for the
  // first four cycles.
  always_ff @(posedge clk or posedge rst)
    if (rst) settle <= '0;
    else if (settle != 3'd4) settle <= settle + 3'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < COUNT; i++) value[i] <= '0;
    end else if (settle == 3'd4) begin
      for (int i = 0; i < COUNT; i++)
        if (event_in[i]) value[i] <= value[i] + 32'd1;
    end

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
      reg_ack <= reg_req;
      if (reg_req) begin
        reg_rdata <= '0;
        for (int i = 0; i < COUNT; i++)
          if (reg_addr == 16'(i)) reg_rdata <= value[i];
      end
    end

endmodule
