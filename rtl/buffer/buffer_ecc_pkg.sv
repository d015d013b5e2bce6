// Hamming (71,64) code with an overall parity bit for buffer words.
package buffer_ecc_pkg;

  // Data bit k sits at the k-th position of 1..71 that is not a power of two.
  function automatic logic [6:0] data_pos(int k);
    int skip;
    if (k < 1)       skip = 3;
    else if (k < 4)  skip = 4;
    else if (k < 11) skip = 5;
    else if (k < 26) skip = 6;
    else if (k < 57) skip = 7;
    else             skip = 8;
    return 7'(k + skip);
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

endpackage
