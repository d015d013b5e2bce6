// SECDED decoder for buffer words, with a side band that bypasses correction.
module buffer_secded_dec
  import buffer_ecc_pkg::*;
#(
  parameter int META_W = 8
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  input  logic              in_bypass,        // header words: pass the data unchanged
  input  logic [META_W-1:0] in_meta,
  input  logic [71:0]       in_word,          // {check, data}

  // one cycle after the input, correction results are combinational
  output logic              out_valid,
  output logic [META_W-1:0] out_meta,
  output logic [63:0]       out_data,
  output logic              out_corrected,
  output logic              out_uncorrectable
);

  // SYNDROME
  // The four lane words of a word share their position codes, so syndrome bits 4:0 come
  // from the XOR of the lane words, and bits 6:5 and the overall parity from the lanes'
  // own parities.
  logic              s_valid, s_bypass, s_parity;
  logic [META_W-1:0] s_meta;
  logic [63:0]       s_data;
  logic [6:0]        s_syndrome;
  logic [15:0]       lanes_xor;
  logic [3:0]        lane_parity;
  logic [4:0]        lanes_check;

  always_comb begin
    lanes_xor = in_word[15:0] ^ in_word[31:16] ^ in_word[47:32] ^ in_word[63:48];
    for (int l = 0; l < 4; l++) lane_parity[l] = ^in_word[16 * l +: 16];
    lanes_check = 5'(lane_check(lanes_xor, 2'd0));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s_valid <= 1'b0;
      s_meta  <= '0;
    end else begin
      s_valid <= in_valid;
      s_meta  <= in_meta;
    end

  always_ff @(posedge clk) begin
    s_bypass   <= in_bypass;
    s_data     <= in_word[63:0];
    s_syndrome <= in_word[70:64] ^ {lane_parity[2] ^ lane_parity[3], lane_parity[1] ^ lane_parity[3], lanes_check};
    s_parity   <= ^{in_word[71:64], lane_parity};
  end

  // CORRECTION
  // The syndrome is decoded in two halves, and each data bit flips on one pair of them.
  logic [63:0] flip;
  logic [7:0]  low_hit;
  logic [15:0] high_hit;
  logic        double_error, beyond;
  logic [6:0]  pos;

  always_comb begin
    for (int i = 0; i < 8; i++) low_hit[i] = s_parity && !s_bypass && s_syndrome[2:0] == 3'(i);
    for (int j = 0; j < 16; j++) high_hit[j] = s_syndrome[6:3] == 4'(j);
    for (int k = 0; k < 64; k++) begin
      pos     = data_pos(k);
      flip[k] = low_hit[pos[2:0]] && high_hit[pos[6:3]];
    end
    double_error = !s_parity && (s_syndrome != '0);
    beyond       = s_parity && !names_bit(s_syndrome);
  end

  assign out_valid         = s_valid;
  assign out_meta          = s_meta;
  assign out_data          = s_data ^ flip;
  assign out_corrected     = s_valid && !s_bypass && s_parity && !beyond;
  assign out_uncorrectable = s_valid && !s_bypass && (double_error || beyond);

endmodule
