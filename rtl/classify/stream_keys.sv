// Stream table keys of one port, held as match bitmaps in distributed RAM.
module stream_keys (
  input  logic        clk,
  input  logic        rst,

  input  logic [14:0] key,               // {PCP, VID}
  output logic [63:0] match,             // combinational, one bit per entry
  output logic        flux,              // one entry is between its two bitmap writes

  output logic        ready,             // cleared after reset, loads are taken
  input  logic        load,              // bitmaps written in the next cycle
  input  logic        replace,           // remove the entry's old key first, one cycle more
  input  logic [5:0]  load_entry,
  input  logic [15:0] load_key           // {valid, PCP, VID}
);

  // The key splits into four chunks of at most four bits. Every chunk has one
  // 16 x 64 bitmap, addressed by the chunk value, whose bit e is set when entry
  // e is valid and has that chunk value. An entry matches when its bit is set
  // in all four bitmaps. Each bitmap is 16 separate 16 x 4 memories, one per
  // group of four entries, so that a write touches only the group of its entry.
  localparam int NGROUPS = 16;
  localparam int NCHUNKS = 4;

  typedef logic [15:0] key_t;            // {valid, PCP, VID}

  function automatic logic [3:0] chunk(logic [14:0] value, int c);
    return (c == 3) ? {1'b0, value[14:12]} : value[4*c +: 4];
  endfunction

  // CLEAR AFTER RESET
  logic [4:0] clear_row;                 // 16 when done

  assign ready = clear_row[4];

  always_ff @(posedge clk or posedge rst)
    if (rst)         clear_row <= '0;
    else if (!ready) clear_row <= clear_row + 5'd1;

  // KEY COPY
  // Four keys per row, so that the bitmap bits of a whole group follow from one read.
  key_t       row [4];
  logic [3:0] copy_addr;
  key_t       copy_data;
  logic [3:0] copy_we;

  // OPERATION
  // The copy row of a load is read in its own cycle and registered, so that the bitmap writes
  // start from flip-flops. A plain load writes the copy and the new key's bitmap bits in the next
  // cycle. A replace clears the old key's bits in that cycle and sets the new ones in the cycle
  // after. Loads must be at least two cycles apart, and three after a replace, because the copy
  // row is read before the previous load has written it.
  logic        first, second;            // first write, and second write of a replace
  logic        op_replace;
  logic [5:0]  op_entry;
  key_t        op_key;
  key_t        op_row [4];
  logic [14:0] op_old;                   // key being replaced
  logic [3:0]  op_group;
  logic [1:0]  op_slot;

  assign op_group = op_entry[5:2];
  assign op_slot  = op_entry[1:0];
  assign flux     = second;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first      <= 1'b0;
      second     <= 1'b0;
      op_replace <= 1'b0;
      op_entry   <= '0;
      op_key     <= '0;
      op_old     <= '0;
      for (int s = 0; s < 4; s++) op_row[s] <= '0;
    end else begin
      first  <= load && ready;
      second <= first && op_replace;
      if (load && ready) begin
        op_replace <= replace;
        op_entry   <= load_entry;
        op_key     <= load_key;
        op_old     <= row[load_entry[1:0]][14:0];
        for (int s = 0; s < 4; s++) op_row[s] <= row[s];
      end
    end

  // One write port per memory, with the clear folded in, so that each maps onto plain LUT RAM.
  // The load registers hold their reset value of zero until the clear is done, so the clear
  // writes zeros through the ordinary data path.
  assign copy_addr = ready ? (first ? op_group : load_entry[5:2]) : clear_row[3:0];
  assign copy_data = op_key;

  always_comb
    for (int s = 0; s < 4; s++) copy_we[s] = !ready || (first && op_slot == 2'(s));

  for (genvar s = 0; s < 4; s++) begin : g_copy
    key_t copy [NGROUPS];

    always_ff @(posedge clk)
      if (copy_we[s]) copy[copy_addr] <= copy_data;

    assign row[s] = copy[load_entry[5:2]];
  end

  // BITMAP WRITE
  // Each write sets the whole nibble of the group at one chunk address as it follows from the
  // registered copy row with the new key in its slot, so a write at any address is correct.
  logic [3:0] wr_addr [NCHUNKS];
  logic [3:0] wr_bits [NCHUNKS];

  always_comb
    for (int c = 0; c < NCHUNKS; c++) begin
      wr_addr[c] = chunk((first && op_replace) ? op_old : op_key[14:0], c);
      for (int s = 0; s < 4; s++)
        if (s == int'(op_slot)) wr_bits[c][s] = op_key[15] && chunk(op_key[14:0], c) == wr_addr[c];
        else                    wr_bits[c][s] = op_row[s][15] && chunk(op_row[s][14:0], c) == wr_addr[c];
    end

  // BITMAPS
  logic [3:0]         bits_addr [NCHUNKS];
  logic [3:0]         bits_data [NCHUNKS];
  logic [NGROUPS-1:0] bits_we;
  logic [3:0]         hits [NGROUPS][NCHUNKS];

  always_comb begin
    for (int c = 0; c < NCHUNKS; c++) begin
      bits_addr[c] = ready ? wr_addr[c] : clear_row[3:0];
      bits_data[c] = wr_bits[c];
    end
    for (int g = 0; g < NGROUPS; g++) bits_we[g] = !ready || ((first || second) && op_group == 4'(g));
  end

  for (genvar c = 0; c < NCHUNKS; c++) begin : g_chunk
    for (genvar g = 0; g < NGROUPS; g++) begin : g_group
      logic [3:0] bits [16];

      always_ff @(posedge clk)
        if (bits_we[g]) bits[bits_addr[c]] <= bits_data[c];

      assign hits[g][c] = bits[chunk(key, c)];
    end
  end

  always_comb
    for (int e = 0; e < 64; e++)
      match[e] = hits[e / 4][0][e % 4] && hits[e / 4][1][e % 4] && hits[e / 4][2][e % 4] &&
                 hits[e / 4][3][e % 4];

endmodule
