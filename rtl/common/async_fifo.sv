// Dual-clock FIFO with Gray-coded pointers.
// Both sides must be reset together; rst_wr and rst_rd are the same reset
// synchronized into each clock.
module async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             clk_wr,
  input  logic             rst_wr,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             full,
  output logic [DEPTH_LOG2:0] wr_level,      // words in use as seen by the writer

  input  logic             clk_rd,
  input  logic             rst_rd,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,          // head word, valid while !empty
  output logic             empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [PW-1:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [PW-1:0] rd_gray_at_wr, wr_gray_at_rd;
  logic [PW-1:0] rd_bin_at_wr;

  function automatic logic [PW-1:0] to_gray(logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(logic [PW-1:0] g);
    logic [PW-1:0] b;
    b[PW-1] = g[PW-1];
    for (int i = PW - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // WRITE SIDE
  always_ff @(posedge clk_wr)
    if (wr_en && !full) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge clk_wr or posedge rst_wr)
    if (rst_wr) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en && !full) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  sync_bit #(.WIDTH(PW)) u_rd_to_wr (.clk(clk_wr), .rst(rst_wr), .d(rd_gray), .q(rd_gray_at_wr));

  assign rd_bin_at_wr = from_gray(rd_gray_at_wr);
  assign full     = (wr_gray == {~rd_gray_at_wr[PW-1:PW-2], rd_gray_at_wr[PW-3:0]});
  assign wr_level = wr_bin - rd_bin_at_wr;

  // READ SIDE
  always_ff @(posedge clk_rd or posedge rst_rd)
    if (rst_rd) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && !empty) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end

  sync_bit #(.WIDTH(PW)) u_wr_to_rd (.clk(clk_rd), .rst(rst_rd), .d(wr_gray), .q(wr_gray_at_rd));

  assign empty   = (rd_gray == wr_gray_at_rd);
  assign rd_data = mem[rd_bin[DEPTH_LOG2-1:0]];

endmodule
