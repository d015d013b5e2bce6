// RGMII receive source with its own drifting PHY clock and the PHY's clock delay.
`timescale 1ns / 1fs
module rgmii_rx_bfm #(
  parameter int PORT = 0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  longint     tick,                     // free-running count in force now
  input  longint     tick_fs                   // when it took that value
);

  import tb_dpi::*;

  byte unsigned frame [2048];
  int     length;
  int     preamble;
  int     er_at;
  int     stop_at;
  int     slot;
  int     work;
  int     idle;
  longint target_fs;
  longint stop_fs;
  longint wake_fs;
  real    quarter;                             // quarter period in ns

  function automatic void retune();
    quarter = 2.0 * (1.0 + tb_rx_ppm(PORT, now_fs()) * 1.0e-6);
  endfunction

  // One PHY clock: data launched on the PHY's edges, RXC a quarter period later (RGMII-ID).
  task automatic cycle(input logic [3:0] rise_nibble, input logic rise_ctl,
                       input logic [3:0] fall_nibble, input logic fall_ctl);
    rxd    = rise_nibble;
    rx_ctl = rise_ctl;
    #(quarter);
    rxc = 1'b1;
    #(quarter);
    rxd    = fall_nibble;
    rx_ctl = fall_ctl;
    #(quarter);
    rxc = 1'b0;
    #(quarter);
  endtask

  task automatic stop_clock(input longint duration_fs);
    rxc    = 1'b0;
    rx_ctl = 1'b0;
    rxd    = 4'h0;
    #(real'(duration_fs) * 1.0e-6);
  endtask

  task automatic send_frame();
    for (int i = 0; i < preamble; i++) cycle(4'h5, 1'b1, 4'h5, 1'b1);

    // SFD, reported at the RXC edge that samples its first nibble
    rxd    = 4'h5;
    rx_ctl = 1'b1;
    #(quarter);
    rxc = 1'b1;
    tb_rx_sfd(PORT, slot, now_fs(), tick, tick_fs);
    #(quarter);
    rxd = 4'hD;
    #(quarter);
    rxc = 1'b0;
    #(quarter);

    for (int i = 0; i < length; i++) begin
      if (i == stop_at) begin
        stop_clock(stop_fs);
        tb_rx_done(PORT, slot, i, now_fs());
        return;
      end
      // RX_CTL on the falling edge is RX_DV xor RX_ER
      cycle(frame[i][3:0], 1'b1, frame[i][7:4], i != er_at);
    end
    tb_rx_done(PORT, slot, length, now_fs());
  endtask

  initial begin
    rxc     = 1'b0;
    rx_ctl  = 1'b0;
    rxd     = 4'h0;
    idle    = 1000;
    work    = RX_NONE;
    wake_fs = 0;
    retune();

    forever begin
      if (work == RX_NONE && now_fs() >= wake_fs) begin
        work = tb_rx_next(PORT, tick, tick_fs, now_fs(), frame, length, target_fs, preamble,
                          er_at, stop_at, stop_fs, slot);
        if (work == RX_NONE) wake_fs = target_fs;
        else retune();
      end

      if (work == RX_STOP) begin
        stop_clock(stop_fs);
        tb_rx_done(PORT, slot, 0, now_fs());
        work = RX_NONE;
        idle = 0;
      end else if (work == RX_FRAME && idle >= 12 &&
                   now_fs() + longint'((preamble * 4.0 + 1.0) * quarter * 1.0e6) >= target_fs) begin
        send_frame();
        work = RX_NONE;
        idle = 0;
      end else begin
        cycle(4'h0, 1'b0, 4'h0, 1'b0);
        if (idle < 1000) idle++;
      end
    end
  end

endmodule
