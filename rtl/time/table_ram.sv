// Cycle table of one port, both banks, with a host port and an engine read port.
module table_ram (
  input  logic        clk_host,
  input  logic        host_we,
  input  logic [8:0]  host_addr,             // {bank, entry}
  input  logic [35:0] host_wdata,
  output logic [35:0] host_rdata,            // one cycle after host_addr

  input  logic        clk_engine,
  input  logic [8:0]  engine_addr,
  output logic [35:0] engine_rdata           // two cycles after engine_addr
);

  logic [35:0] mem [512];

  always_ff @(posedge clk_host) begin
    if (host_we) mem[host_addr] <= host_wdata;
    host_rdata <= mem[host_addr];
  end

  // The block RAM has no output register in this mapping and its clock to
  // output is over 4 ns, so the word is registered once in the fabric.
  logic [35:0] engine_read;

  always_ff @(posedge clk_engine) begin
    engine_read  <= mem[engine_addr];
    engine_rdata <= engine_read;
  end

endmodule
