// Key match of one port's stream table from the bitmap rows of its two block RAMs.
module stream_keys
  import tsn_pkg::*;
(
  input  logic             clk,

  input  logic [31:0]      row_low,          // bitmap row of key bits 6:0, one half of the entries
  input  logic [31:0]      row_high,         // bitmap row of key bits 13:7, the same half
  input  logic             key_top,          // key bit 14 (PCP bit 2)
  input  logic             take_lower,       // the rows hold entries 0 to 31
  input  logic             take_upper,       // the rows hold entries 32 to 63
  output logic [6:0]       first,            // {hit, lowest matching entry}

  input  logic             top_we,
  input  logic [5:0]       top_entry,
  input  logic             top_value
);

  // KEY BIT 14
  // The two bitmaps hold key bits 13:0, and the last bit of every key is kept in distributed RAM,
  // which like the block RAM keeps its contents over every reset. Word 0 of RAM k holds entries
  // 4k to 4k + 3 and word 1 entries 32 + 4k to 35 + 4k. A write changes one bit of the word that
  // it reads in the same cycle, which no compare needs then.
  logic [31:0] top;                         // key bit 14 of the half being matched
  logic        top_half;

  assign top_half = top_we ? top_entry[5] : take_upper;

  for (genvar k = 0; k < 8; k++) begin : g_top
    (* ram_style = "distributed" *) logic [3:0] top_ram [16];
    logic [3:0] word, word_next;

    initial
      for (int w = 0; w < 16; w++) top_ram[w] = '0;

    assign word = top_ram[{3'd0, top_half}];

    always_comb begin
      word_next = word;
      word_next[top_entry[1:0]] = top_value;
    end

    always_ff @(posedge clk)
      if (top_we && top_entry[4:2] == 3'(k)) top_ram[{3'd0, top_half}] <= word_next;

    assign top[4*k +: 4] = word;
  end

  // MATCH
  // One set of group registers serves both halves. The upper half is taken only when the lower
  // half has no hit, so the registers always hold the half with the lowest matching entry.
  logic [31:0]     match;
  logic            upper;                   // the groups hold entries 32 to 63
  logic [7:0]      group_hit;               // per group of four entries
  logic [7:0][1:0] group_low;               // lowest matching entry inside each group

  assign match = row_low & row_high & ~(top ^ {32{key_top}});

  always_ff @(posedge clk)
    if (take_lower || (take_upper && !(|group_hit))) begin
      upper <= take_upper;
      for (int g = 0; g < 8; g++) begin
        group_hit[g] <= |match[g*4 +: 4];
        group_low[g] <= lowest4(match[g*4 +: 4]);
      end
    end

  // LOWEST ENTRY
  // Without any hit this gives entry 63, which the lookup still reads.
  logic [1:0] quad_hit;
  logic [2:0] group_index;

  always_comb begin
    quad_hit[0]      = |group_hit[3:0];
    quad_hit[1]      = |group_hit[7:4];
    group_index[2]   = !quad_hit[0];
    group_index[1:0] = lowest4(group_hit[group_index[2]*4 +: 4]);
    first            = {|quad_hit, upper, group_index, group_low[group_index]};
  end

endmodule
