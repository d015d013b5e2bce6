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
  output logic [15:0]      group_hit,        // per group of four entries
  output logic [15:0][1:0] group_low,        // lowest matching entry inside each group

  input  logic             top_we,
  input  logic [5:0]       top_entry,
  input  logic             top_value
);

  // KEY BIT 14
  // The two bitmaps hold key bits 13:0, and the last bit of every key is kept here. Like the
  // block RAM, these flip-flops keep their contents over every reset.
  logic [63:0] top;

  initial top = '0;

  always_ff @(posedge clk)
    if (top_we) top[top_entry] <= top_value;

  // MATCH
  logic [31:0] match;

  always_comb
    for (int i = 0; i < 32; i++)
      match[i] = row_low[i] && row_high[i] && ((take_upper ? top[32 + i] : top[i]) == key_top);

  always_ff @(posedge clk)
    for (int g = 0; g < 8; g++) begin
      if (take_lower) begin
        group_hit[g] <= |match[g*4 +: 4];
        group_low[g] <= lowest4(match[g*4 +: 4]);
      end
      if (take_upper) begin
        group_hit[8 + g] <= |match[g*4 +: 4];
        group_low[8 + g] <= lowest4(match[g*4 +: 4]);
      end
    end

endmodule
