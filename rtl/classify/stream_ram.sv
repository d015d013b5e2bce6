// Stream table parameters of one port in a 512x36 block RAM with 9-bit write lanes.
module stream_ram (
  input  logic        clk,
  input  logic [3:0]  wr_lanes,          // bits 8:0, 17:9, 26:18, 35:27
  input  logic [8:0]  wr_addr,
  input  logic [35:0] wr_data,
  input  logic [8:0]  rd_addr,
  output logic [35:0] rd_data            // one cycle after rd_addr
);

  // A read of the word being written returns an undefined word, so the classifier never
  // issues both in one cycle. The attribute keeps Yosys from adding bypass logic for it.
  (* no_rw_check *) logic [35:0] mem [512];

  // The table powers up empty, every key invalid.
  initial
    for (int i = 0; i < 512; i++) mem[i] = '0;

  always_ff @(posedge clk)
    for (int lane = 0; lane < 4; lane++)
      if (wr_lanes[lane]) mem[wr_addr][lane*9 +: 9] <= wr_data[lane*9 +: 9];

  always_ff @(posedge clk)
    rd_data <= mem[rd_addr];

endmodule
