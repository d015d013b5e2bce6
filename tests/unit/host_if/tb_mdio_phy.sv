// Clause 22 PHY model and bit-level monitor for one MDIO master.
`timescale 1ns / 1ps
package tb_mdio_pkg;

  typedef struct {
    int          preamble;                   // driven ones before the start bits
    logic [31:0] bits;                       // ST, OP, PHYAD, REGAD, TA, DATA as seen on the line
    logic [31:0] driven;                     // mdio_oe at each of those rising edges
    realtime     start;
  } frame_t;

endpackage

module tb_mdio_phy
  import tb_mdio_pkg::*;
(
  input  logic mdc,
  input  logic mdio_o,
  input  logic mdio_oe,
  output logic mdio_i
);

  // SETTINGS
  realtime     out_delay = 0.001;            // PHY output delay after the MDC rising edge
  logic [15:0] read_data = 16'h0000;
  bit          arst_seen = 1'b0;             // set by the testbench when a global reset ends

  frame_t frames[$];
  int     errors = 0;
  string  first_error = "";
  realtime last_period = 0;

  // BUS
  // A released line reads as one through the board pull-up.
  logic phy_drive = 1'b0;
  logic phy_bit = 1'b1;
  logic line;

  assign line   = mdio_oe ? mdio_o : (phy_drive ? phy_bit : 1'b1);
  assign mdio_i = line;

  task automatic fail(input string text);
    errors++;
    if (first_error == "") first_error = text;
    $display("    %0.1f ns mdio %m: %s", $realtime, text);
  endtask

  always @(mdio_oe or phy_drive)
    if (mdio_oe && phy_drive) fail("master and PHY drive MDIO together");

  // CLAUSE 22 EDGE TIMING
  // Setup and hold of 10 ns around the MDC rising edge.
  realtime last_rise = -1000.0;
  realtime last_change = -1000.0;
  logic    last_oe = 1'b0;

  always @(mdio_o or mdio_oe) begin
    if ((mdio_oe || last_oe) && $realtime - last_rise < 10.0)
      fail($sformatf("MDIO changed %0.1f ns after the MDC rising edge", $realtime - last_rise));
    last_change = $realtime;
    last_oe = mdio_oe;
  end

  // MDC periods and levels since the last clear, the first after a reset included
  realtime min_period = 1.0e9, max_period = 0.0;
  realtime min_period_time = 0.0;               // rising edge that ended the shortest period
  realtime min_high = 1.0e9, min_low = 1.0e9;
  realtime last_fall = -1000.0;

  always @(posedge mdc) begin
    if (mdio_oe && $realtime - last_change < 10.0)
      fail($sformatf("MDIO changed %0.1f ns before the MDC rising edge", $realtime - last_change));
    if (!arst_seen && last_rise > 0.0) begin
      last_period = $realtime - last_rise;
      if (last_period < min_period) begin
        min_period = last_period;
        min_period_time = $realtime;
      end
      if (last_period > max_period) max_period = last_period;
    end
    if (!arst_seen && last_fall > last_rise && $realtime - last_fall < min_low) min_low = $realtime - last_fall;
    last_rise = $realtime;
    arst_seen = 1'b0;
  end

  always @(negedge mdc) begin
    if (last_rise > last_fall && $realtime - last_rise < min_high) min_high = $realtime - last_rise;
    last_fall = $realtime;
  end

  // FRAME MONITOR AND PHY
  int     ones = 0;
  int     index = -1;                        // bit after the preamble, -1 between frames
  frame_t current;
  logic   next_drive;
  logic   next_bit;
  bit     is_read;

  always @(posedge mdc) begin
    next_drive = phy_drive;
    next_bit   = phy_bit;

    if (index < 0) begin
      if (mdio_oe && mdio_o) ones++;
      else if (mdio_oe && !mdio_o && ones > 0) begin
        current.preamble = ones;
        current.start    = $realtime;
        current.bits     = '0;
        current.driven   = '0;
        current.bits[31] = 1'b0;
        current.driven[31] = 1'b1;
        index = 1;
        ones = 0;
      end else ones = 0;
    end else begin
      current.bits[31 - index]   = line;
      current.driven[31 - index] = mdio_oe;
      if (index == 3) is_read = (current.bits[29:28] == 2'b10);

      // read: TA2 low, then the data, each launched after the edge that ends the bit before
      if (is_read && index >= 14 && index <= 30) begin
        next_drive = 1'b1;
        next_bit   = (index == 14) ? 1'b0 : read_data[30 - index];
      end
      if (is_read && index == 31) next_drive = 1'b0;

      if (index == 31) begin
        frames.push_back(current);
        index = -1;
        is_read = 1'b0;
      end else index++;
    end

    if (next_drive != phy_drive || next_bit != phy_bit) begin
      #(out_delay);
      phy_drive = next_drive;
      phy_bit   = next_bit;
    end
  end

  function automatic void clear();
    frames = {};
    min_period = 1.0e9;
    max_period = 0.0;
    min_high = 1.0e9;
    min_low = 1.0e9;
    last_rise = -1000.0;
    last_fall = -1000.0;
    ones = 0;
    index = -1;
    is_read = 1'b0;
    phy_drive = 1'b0;
    phy_bit = 1'b1;
  endfunction

endmodule
