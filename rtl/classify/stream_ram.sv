// One 512x32 block RAM of the stream table with byte write lanes.
module stream_ram (
  input  logic        clk,
  input  logic [3:0]  wr_lanes,          // bits 7:0, 15:8, 23:16, 31:24
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data            // one cycle after rd_addr
);

  // A read of the word being written returns an undefined word, so the classifier never
  // issues both in one cycle. The attribute keeps Yosys from adding bypass logic for it.
  (* no_rw_check *) logic [31:0] mem [512];

  // The table powers up empty, every key invalid and every bitmap clear.
  initial
    for (int i = 0; i < 512; i++) mem[i] = '0;

  always_ff @(posedge clk)
    for (int lane = 0; lane < 4; lane++)
      if (wr_lanes[lane]) mem[wr_addr][lane*8 +: 8] <= wr_data[lane*8 +: 8];

  always_ff @(posedge clk)
    rd_data <= mem[rd_addr];

endmodule
