// Dual-clock FIFO in block RAM with Gray-coded pointers and a fall-through output stage.
// Both sides must be reset together, rst_wr and rst_rd being one request synchronized into each clock.
module bram_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9,
  parameter int PLENTY     = 5                   // rd_plenty threshold, at most 7
) (
  input  logic                  clk_wr,
  input  logic                  rst_wr,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_room,         // room for the writes that can be on their way, see below

  input  logic                  clk_rd,
  input  logic                  rst_rd,
  input  logic                  rd_pop,
  input  logic                  rd_drain,        // registered: the head is popped in every cycle while set
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_plenty        // at least PLENTY words present as seen by the reader, two cycles old
);

  localparam int PW = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  logic [PW-1:0] wr_bin, wr_gray;
  logic [PW-1:0] rd_bin, rd_gray, wr_gray_at_rd;
  logic [PW-1:0] wr_bin_at_rd;                   // decoded a cycle after the synchronizer
  logic [PW-1:0] unread;                         // written but not yet fetched from the RAM
  logic          room_at_rd;
  logic          write;
  logic          fetch;
  logic          move;
  logic          ram_valid;
  logic [WIDTH-1:0] ram_data;

  // WRITE SIDE
  // The reader judges the room and sends one bit, so the writer keeps no copy of
  // the read pointer. The writer tests wr_room before every write, so the FIFO is
  // never full here.
  assign write = wr_en && !rst_wr;

  always_ff @(posedge clk_wr or posedge rst_wr)
    if (rst_wr) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  sync_bit u_room (.clk(clk_wr), .rst(rst_wr), .d(room_at_rd), .q(wr_room));

  // STORAGE
  ram_sdp #(
    .WIDTH      (WIDTH),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) u_ram (
    .clk_wr  (clk_wr),
    .wr_en   (write),
    .wr_addr (wr_bin[DEPTH_LOG2-1:0]),
    .wr_data (wr_data),
    .clk_rd  (clk_rd),
    .rd_en   (fetch),
    .rd_addr (rd_bin[DEPTH_LOG2-1:0]),
    .rd_data (ram_data)
  );

  // READ SIDE
  // The level of the reader counts the words still in the RAM and those in the
  // two output registers. A table of the small cases replaces the adders.
  function automatic logic [31:0] plenty_cases();
    for (int i = 0; i < 32; i++)
      plenty_cases[i] = (i >> 2) + (i & 1) + ((i >> 1) & 1) >= PLENTY;
  endfunction

  localparam logic [31:0] PLENTY_TABLE = plenty_cases();

  assign unread = wr_bin_at_rd - rd_bin;

  // GRAY DECODE
  // Bit i is the parity of Gray bits PW-1 to i. The parities of whole groups of
  // four bits from the top are kept as nets, and each bit takes the groups above
  // its own and the bits of its own group. Keeping every decoded bit instead let
  // the mapper rebuild one chain of PW - 1 XORs, the longest routed clk_tx path.
  localparam int GROUPS = (PW + 3) / 4;

  (* keep *) logic [GROUPS-2:0] group_parity;   // the lowest group's own parity is never needed
  logic [PW-1:0]                wr_decoded;

  for (genvar k = 0; k < GROUPS - 1; k++) begin : g_group
    localparam int TOP    = PW - 1 - 4 * k;
    localparam int BOTTOM = TOP >= 3 ? TOP - 3 : 0;
    assign group_parity[k] = ^wr_gray_at_rd[TOP:BOTTOM];
  end

  for (genvar i = 0; i < PW; i++) begin : g_decode
    localparam int GROUP = (PW - 1 - i) / 4;
    localparam int TOP   = PW - 1 - 4 * GROUP;
    if (GROUP == 0) begin : g_first
      assign wr_decoded[i] = ^wr_gray_at_rd[TOP:i];
    end else begin : g_later
      assign wr_decoded[i] = (^group_parity[GROUP-1:0]) ^ (^wr_gray_at_rd[TOP:i]);
    end
  end

  // The block RAM output has a long clock-to-out, so every word is copied into a
  // fabric register before the reader sees it. A fetch waits until the RAM output
  // register is empty, so it depends on registered state alone and never on rd_pop.
  // Words then follow each other at most every second cycle, which the reader allows
  // for. rd_bin counts words fetched into the RAM output register, which frees their
  // slots.
  // While rd_drain is set the reader pops the head in every cycle, so a fetch need
  // not wait for the RAM output register to empty and words move one a cycle.
  // rd_drain is a register, so rd_pop still stays off the fetch.
  assign move  = ram_valid && (!rd_valid || rd_pop);
  assign fetch = rd_gray != wr_gray_at_rd && (!ram_valid || rd_drain) && !rst_rd;

  always_ff @(posedge clk_rd or posedge rst_rd)
    if (rst_rd) begin
      rd_bin      <= '0;
      rd_gray     <= '0;
      ram_valid   <= 1'b0;
      rd_valid    <= 1'b0;
      rd_data     <= '0;
      wr_bin_at_rd <= '0;
      rd_plenty   <= 1'b0;
      room_at_rd  <= 1'b0;
    end else begin
      if (fetch) begin
        rd_bin  <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end
      if (fetch) ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;

      // The head loads whenever it is free, a word or not, so that the pop reaches
      // its enables through one LUT. rd_valid marks what it holds.
      if (!rd_valid || rd_pop) begin
        rd_valid <= ram_valid;
        rd_data  <= ram_data;
      end

      wr_bin_at_rd <= wr_decoded;
      rd_plenty    <= |unread[PW-1:3] || PLENTY_TABLE[{unread[2:0], ram_valid, rd_valid}];
      // Room while the reader sees fewer than DEPTH - 16 words in the RAM. Writes
      // that it cannot see yet, from the pointer crossing, this register, the bit's
      // own crossing and the writer's output register, are at most seven.
      room_at_rd   <= !unread[PW-1] && !(&unread[PW-2:4]);
    end

`ifndef SYNTHESIS
  // A fetch into a full RAM output register that does not move loses a word.
  always_ff @(posedge clk_rd or posedge rst_rd)
    if (!rst_rd)
      assert (!(fetch && ram_valid && !move))
        else $error("bram_fifo: word fetched over one that did not move (rd_drain without a pop)");
`endif

  sync_bit #(.WIDTH(PW)) u_wr_to_rd (.clk(clk_rd), .rst(rst_rd), .d(wr_gray), .q(wr_gray_at_rd));

endmodule
