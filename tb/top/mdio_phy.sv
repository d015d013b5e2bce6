// Clause 22 management port of the PHYs on one MDC/MDIO pair.
`timescale 1ns / 1fs
module mdio_phy #(
  parameter int          BUS      = 0,
  parameter logic [31:0] PHYS     = 32'h0000_000F,   // PHY addresses that answer
  parameter real         DELAY_NS = 300.0            // MDC rising edge to MDIO out
) (
  input logic mdc,
  inout wire  mdio
);

  import tb_dpi::*;

  // CLAUSE 22 FIGURES
  localparam real PERIOD_MIN_NS = 400.0;
  localparam real PULSE_MIN_NS  = 160.0;
  localparam real SETUP_NS      = 10.0;
  localparam real HOLD_NS       = 10.0;

  logic drive;
  logic value;
  logic owned;                                 // the PHY owns the line, pin timing of the master not checked

  assign mdio = drive ? value : 1'bz;

  logic [15:0] regs [32][32];

  initial begin
    drive = 1'b0;
    value = 1'b1;
    owned = 1'b0;
    for (int a = 0; a < 32; a++)
      for (int r = 0; r < 32; r++) regs[a][r] = 16'(tb_phy_reset_value(BUS, a, r));
  end

  function automatic void error(input string text);
    tb_error($sformatf("MDIO %0d: %s", BUS, text), now_fs());
  endfunction

  // PIN TIMING
  realtime last_rise, last_fall, last_change;

  initial begin
    last_rise   = 0;
    last_fall   = 0;
    last_change = 0;
  end

  always @(posedge mdc) begin
    if (last_rise > 0 && $realtime - last_rise < PERIOD_MIN_NS)
      error($sformatf("MDC period %.1f ns", $realtime - last_rise));
    if (last_fall > 0 && $realtime - last_fall < PULSE_MIN_NS)
      error($sformatf("MDC low for %.1f ns", $realtime - last_fall));
    if (!owned && last_change > 0 && $realtime - last_change < SETUP_NS)
      error($sformatf("MDIO setup %.1f ns before MDC rises", $realtime - last_change));
    last_rise = $realtime;
  end

  always @(negedge mdc) begin
    if (last_rise > 0 && $realtime - last_rise < PULSE_MIN_NS)
      error($sformatf("MDC high for %.1f ns", $realtime - last_rise));
    last_fall = $realtime;
  end

  always @(mdio) begin
    if (!owned && last_rise > 0 && $realtime - last_rise < HOLD_NS)
      error($sformatf("MDIO held %.1f ns after MDC rises", $realtime - last_rise));
    last_change = $realtime;
  end

  // FRAMES
  task automatic sample(output logic bit_value);
    @(posedge mdc);
    bit_value = mdio;
  endtask

  task automatic sample_bits(input int count, output logic [15:0] bits);
    logic b;
    bits = '0;
    for (int i = 0; i < count; i++) begin
      sample(b);
      bits = {bits[14:0], b};
    end
  endtask

  // The PHY changes MDIO DELAY_NS after each rising edge and checks at the next one that the line
  // carries its bit. The pins resolve a fight towards 1, so a master that still drives its idle
  // ones shows as a 1 where the PHY drives 0.
  task automatic answer(input logic [15:0] data);
    logic b;
    owned = 1'b1;
    #(DELAY_NS);
    drive = 1'b1;
    value = 1'b0;
    sample(b);
    if (b !== 1'b0) error("second turnaround bit not 0, the master still drives MDIO");
    for (int i = 15; i >= 0; i--) begin
      #(DELAY_NS);
      value = data[i];
      sample(b);
      if (b !== data[i]) error($sformatf("read data bit %0d fought on the line", i));
    end
    #(DELAY_NS);
    drive = 1'b0;
    value = 1'b1;
    @(negedge mdc);
    owned = 1'b0;
  endtask

  int          ones;
  logic        b;
  logic [15:0] field;
  logic [1:0]  op;
  logic [4:0]  phy;
  logic [4:0]  reg_addr;
  logic [15:0] data;
  longint      start_fs;

  initial begin
    forever begin
      ones = 0;
      sample(b);
      while (b === 1'b1) begin
        ones++;
        sample(b);
      end
      start_fs = now_fs();
      if (ones < 32) error($sformatf("start after %0d preamble ones", ones));
      sample(b);
      if (b !== 1'b1) begin
        error("start bits 00");
        continue;
      end

      sample_bits(2, field);
      op = field[1:0];
      sample_bits(5, field);
      phy = field[4:0];
      sample_bits(5, field);
      reg_addr = field[4:0];

      if (op == 2'b01) begin
        sample_bits(2, field);
        if (field[1:0] != 2'b10) error($sformatf("write turnaround %b", field[1:0]));
        sample_bits(16, field);
        data = field;
        if (PHYS[phy]) regs[phy][reg_addr] = data;
      end else if (op == 2'b10) begin
        sample(b);
        if (b !== 1'b1) error("first read turnaround bit driven low, the master did not release MDIO");
        if (PHYS[phy]) begin
          data = regs[phy][reg_addr];
          answer(data);
        end else begin
          sample_bits(16, field);
          sample(b);
          data = {field[14:0], b};
          if (data != 16'hFFFF) error($sformatf("read of absent PHY %0d sees 0x%04h on the line", phy, data));
        end
      end else begin
        error($sformatf("operation %b", op));
        continue;
      end

      tb_mdio_frame(BUS, int'(op), int'(phy), int'(reg_addr), int'(data), ones, start_fs, now_fs());
    end
  end

endmodule
