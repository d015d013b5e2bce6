// Transmit output stage: tx_data registers, FCS generation and the stomped end of a frame that loses its MAC.
module tx_out
  import tsn_pkg::*;
  import mac_pkg::*;
(
  input  logic        clk_tx,
  input  logic        rst,                      // arst only
  input  tx_sym_t     sym,
  output logic [7:0]  tx_data,
  output logic        tx_en,
  output logic        tx_err,
  output logic        wire_busy,                 // a frame or its gap is on the wire
  output logic        ev_sent,
  output logic        ev_stomped
);

  localparam int IFG_TICKS = 12;

  typedef enum logic [1:0] {O_OFF, O_PRE, O_FRAME, O_FCS} ostate_t;

  ostate_t     state;
  logic [31:0] crc;
  logic        frame_byte;                       // a data byte goes out now
  logic [7:0]  crc_byte;
  logic [1:0]  index;
  logic        forced;                           // the MAC went away, every further byte is stomped
  logic        stomped;
  logic [3:0]  ifg;
  logic        fcs_expected;
  logic        fcs_stomp;

  // Stomping is done by the FCS alone, so TX_ER is never driven.
  assign tx_err = 1'b0;

  assign fcs_expected = sym.kind == SYM_FCS && sym.index == index;
  assign fcs_stomp    = forced || !fcs_expected || sym.stomp;

  always_ff @(posedge clk_tx or posedge rst)
    if (rst) begin
      state      <= O_OFF;
      tx_en      <= 1'b0;
      index      <= '0;
      forced     <= 1'b0;
      stomped    <= 1'b0;
      ifg        <= '0;
      ev_sent    <= 1'b0;
      ev_stomped <= 1'b0;
      wire_busy  <= 1'b0;
    end else begin
      ev_sent    <= 1'b0;
      ev_stomped <= 1'b0;
      // Registered ahead, to be exactly state != O_OFF || ifg > 1 of the next tick.
      // Leaving O_PRE or the FCS loads the gap, so only an idle wire can fall free.
      wire_busy  <= !(state == O_OFF && sym.kind != SYM_PRE && ifg <= 4'd2);
      if (ifg != '0) ifg <= 4'(ripple_down(8'(ifg)));

      case (state)
        O_OFF, O_PRE: begin
          if (sym.kind == SYM_PRE) begin
            tx_en   <= 1'b1;
            state   <= O_PRE;
          end else if (sym.kind == SYM_SFD && state == O_PRE) begin
            index   <= '0;
            forced  <= 1'b0;
            stomped <= 1'b0;
            state   <= O_FRAME;
          end else begin
            // a preamble without its SFD is simply dropped
            tx_en   <= 1'b0;
            if (state == O_PRE) begin
              ifg   <= 4'(IFG_TICKS);
              state <= O_OFF;
            end
          end
        end

        default: begin
          if (!frame_byte) begin
            stomped <= stomped | fcs_stomp;
            forced  <= forced | !fcs_expected;
            index   <= 2'(ripple_up(8'(index)));
            state   <= O_FCS;
            if (index == 2'd3) begin
              ifg        <= 4'(IFG_TICKS);
              ev_sent    <= 1'b1;
              ev_stomped <= stomped | fcs_stomp;
              state      <= O_OFF;
            end
          end
        end
      endcase
    end

  // DATA OUTPUT
  // tx_data has no reset. It is cleared in every idle cycle, which arst forces,
  // and the PHY ignores it while tx_en is low. The preamble byte and the SFD
  // differ in bit 7 alone.
  logic idle_byte;                               // neither preamble nor SFD before the frame

  assign idle_byte = (state == O_OFF || state == O_PRE) && sym.kind != SYM_PRE &&
                     !(sym.kind == SYM_SFD && state == O_PRE);

  always_ff @(posedge clk_tx)
    if (idle_byte)                             tx_data <= '0;
    else if (state == O_OFF || state == O_PRE) tx_data <= {sym.kind == SYM_SFD, PREAMBLE_BYTE[6:0]};
    else if (frame_byte)                       tx_data <= sym.data;
    else                                       tx_data <= ~crc[7:0] ^ {8{fcs_stomp}};

  // FCS
  // The CRC register needs no reset, because the SFD presets it. Each FCS byte
  // is taken from its low byte, and the same byte step fed with that byte shifts
  // the register right by eight, which brings up the next FCS byte.
  assign frame_byte = state == O_FRAME && sym.kind == SYM_DATA;
  assign crc_byte   = frame_byte ? sym.data : crc[7:0];

  always_ff @(posedge clk_tx)
    if (state != O_FRAME && state != O_FCS) crc <= '1;
    else                                    crc <= crc32_byte(crc, crc_byte);

`ifndef SYNTHESIS
  always_ff @(posedge clk_tx)
    if (!rst)
      assert (wire_busy == (state != O_OFF || ifg > 4'd1))
        else $error("tx_out: registered wire_busy differs from the wire state");
`endif

endmodule
