// Rate-state epoch tick of the classifiers, one for the whole switch.
module age_epoch #(
  parameter int AGE_LOG2 = 28              // epoch in core cycles (3.4 s)
) (
  input  logic clk_core,
  input  logic rst_core,
  output logic epoch_tick                  // one cycle in every 2^AGE_LOG2 - 1
);

  // Feedback taps of a maximal-length XNOR LFSR for each width
  function automatic logic [31:0] lfsr_taps(int width);
    case (width)
      8:  return 32'h0000_00B8;
      9:  return 32'h0000_0110;
      10: return 32'h0000_0240;
      11: return 32'h0000_0500;
      12: return 32'h0000_0829;
      13: return 32'h0000_100D;
      14: return 32'h0000_2015;
      15: return 32'h0000_6000;
      16: return 32'h0000_D008;
      17: return 32'h0001_2000;
      18: return 32'h0002_0400;
      19: return 32'h0004_0023;
      20: return 32'h0009_0000;
      21: return 32'h0014_0000;
      22: return 32'h0030_0000;
      23: return 32'h0042_0000;
      24: return 32'h00E1_0000;
      25: return 32'h0120_0000;
      26: return 32'h0200_0023;
      27: return 32'h0400_0013;
      28: return 32'h0900_0000;
      29: return 32'h1400_0000;
      30: return 32'h2000_0029;
      31: return 32'h4800_0000;
      default: return 32'h8020_0003;
    endcase
  endfunction

  localparam logic [AGE_LOG2-1:0] TAPS = AGE_LOG2'(lfsr_taps(AGE_LOG2));

  logic [AGE_LOG2-1:0] count;

  // The tick is registered so that it can reach every port.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      count      <= '0;
      epoch_tick <= 1'b0;
    end else begin
      count      <= {count[AGE_LOG2-2:0], ~^(count & TAPS)};
      epoch_tick <= count == '0;
    end

endmodule
