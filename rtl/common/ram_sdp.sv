// Simple dual-port RAM with independent clocks and registered read.
// Infers DP16KD blocks; a read of an address written in the same cycle returns the old word.
module ram_sdp #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  clk_wr,
  input  logic                  wr_en,
  input  logic [DEPTH_LOG2-1:0] wr_addr,
  input  logic [WIDTH-1:0]      wr_data,

  input  logic                  clk_rd,
  input  logic                  rd_en,
  input  logic [DEPTH_LOG2-1:0] rd_addr,
  output logic [WIDTH-1:0]      rd_data
);

  logic [WIDTH-1:0] mem [1 << DEPTH_LOG2];

  always_ff @(posedge clk_wr)
    if (wr_en) mem[wr_addr] <= wr_data;

  always_ff @(posedge clk_rd)
    if (rd_en) rd_data <= mem[rd_addr];

endmodule
