// Hamming (71,64) code with an overall parity bit for buffer words.
package buffer_ecc_pkg;

  // Data bit k sits at position {k[5:4], LANE_CODES[k[3:0]]}, so the 16 bits of every lane
  // word have the same low codes and the writer can sum the check bits lane by lane. The
  // codes are the 16 values below 24 of weight 2 or 3, so no position is a power of two.
  localparam logic [15:0][4:0] LANE_CODES = {5'd22, 5'd21, 5'd19, 5'd14, 5'd13, 5'd11, 5'd7,
                                             5'd20, 5'd18, 5'd17, 5'd12, 5'd10, 5'd9, 5'd6, 5'd5, 5'd3};

  function automatic logic [4:0] lane_code(int j);
    return LANE_CODES[j];
  endfunction

  function automatic logic [6:0] data_pos(int k);
    return {2'(k / 16), lane_code(k % 16)};
  endfunction

  function automatic logic [6:0] hamming(logic [63:0] data);
    logic [6:0] check;
    logic [6:0] pos;
    check = '0;
    for (int k = 0; k < 64; k++) begin
      pos = data_pos(k);
      for (int i = 0; i < 7; i++)
        if (pos[i]) check[i] ^= data[k];
    end
    return check;
  endfunction

  // Data bits whose position has an even weight. The parity over a word and its Hamming
  // bits reduces to these, because every other data bit enters it an even number of times.
  function automatic logic [63:0] even_weight();
    logic [63:0] mask;
    for (int k = 0; k < 64; k++) mask[k] = !(^data_pos(k));
    return mask;
  endfunction

  // check bits 6:0 are the Hamming bits, bit 7 the parity over all 71 others
  function automatic logic [7:0] encode(logic [63:0] data);
    return {^(data & even_weight()), hamming(data)};
  endfunction

  // Share of one lane word in the check bits of its word. The lane number enters the
  // position bits 6:5 and the weight of every position by the same amount, so it only
  // gates the word's parity into them and picks which half of the parity counts.
  function automatic logic [7:0] lane_check(logic [15:0] data, logic [1:0] lane);
    logic [7:0] check;
    logic       even, odd;
    logic [4:0] code;
    check = '0;
    even  = 1'b0;
    odd   = 1'b0;
    for (int j = 0; j < 16; j++) begin
      code = lane_code(j);
      for (int i = 0; i < 5; i++)
        if (code[i]) check[i] ^= data[j];
      if (^code) odd ^= data[j];
      else       even ^= data[j];
    end
    check[5] = lane[0] && (even ^ odd);
    check[6] = lane[1] && (even ^ odd);
    check[7] = (lane[0] ^ lane[1]) ? odd : even;
    return check;
  endfunction

  // The syndrome names a bit of the word (or none), as opposed to a position outside it.
  function automatic logic names_bit(logic [6:0] syndrome);
    logic hit;
    hit = $countones(syndrome) <= 1;
    for (int j = 0; j < 16; j++)
      hit |= syndrome[4:0] == lane_code(j);
    return hit;
  endfunction

endpackage
