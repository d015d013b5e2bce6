// RGMII transmit monitor: one record per frame with its SFD time and tick at the pins.
`timescale 1ns / 1fs
module rgmii_tx_mon #(
  parameter int PORT = 0
) (
  input logic       txc,
  input logic       tx_ctl,
  input logic [3:0] txd,
  input longint     tick
);

  import tb_dpi::*;

  byte unsigned frame [4096];
  int     count;
  int     preamble;
  logic   in_frame;
  logic   sfd_seen;
  logic   er_seen;
  logic   bad_preamble;
  logic   idle_error;
  logic [3:0] low;
  logic   en;
  longint rise_fs;
  longint rise_tick;
  longint sfd_fs;
  longint sfd_tick;

  initial begin
    in_frame   = 1'b0;
    idle_error = 1'b0;
  end

  always @(posedge txc) begin
    low       = txd;
    en        = tx_ctl;
    rise_fs   = now_fs();
    rise_tick = tick;
  end

  // TX_CTL on the falling edge is TX_EN xor TX_ER
  always @(negedge txc) begin
    logic [7:0] data;
    logic       err;
    data = {txd, low};
    err  = en ^ tx_ctl;
    if (en) begin
      if (!in_frame) begin
        in_frame     = 1'b1;
        count        = 0;
        preamble     = 0;
        sfd_seen     = 1'b0;
        er_seen      = 1'b0;
        bad_preamble = 1'b0;
      end
      if (err) er_seen = 1'b1;
      if (!sfd_seen) begin
        if (data == 8'hD5) begin
          sfd_seen = 1'b1;
          sfd_fs   = rise_fs;
          sfd_tick = rise_tick;
        end else begin
          if (data != 8'h55) bad_preamble = 1'b1;
          preamble++;
        end
      end else if (count < 4096) begin
        frame[count] = data;
        count++;
      end
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        tb_tx_frame(PORT, frame, count, sfd_fs, sfd_tick, preamble,
                    {28'd0, idle_error, bad_preamble, er_seen, sfd_seen});
        idle_error = 1'b0;
      end
      if (err) idle_error = 1'b1;
    end
  end

endmodule
