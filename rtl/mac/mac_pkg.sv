// Constants and the CRC step shared by the receive and transmit MACs.
package mac_pkg;

  localparam logic [7:0]  PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0]  SFD_BYTE      = 8'hD5;
  localparam int          PREAMBLE_LEN  = 7;

  // TRANSMIT SYMBOLS (MAC to output stage, one per tick)
  typedef enum logic [2:0] {
    SYM_IDLE,
    SYM_PRE,
    SYM_SFD,
    SYM_DATA,
    SYM_FCS
  } sym_kind_t;

  typedef struct packed {
    sym_kind_t   kind;
    logic [1:0]  index;                          // FCS byte
    logic        stomp;                          // FCS byte sent inverted
    logic [7:0]  data;
  } tx_sym_t;

  // Ethernet CRC-32, reflected, one byte, first bit in bit 0
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return c;
  endfunction

endpackage
