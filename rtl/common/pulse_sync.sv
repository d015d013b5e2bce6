// Carries single-cycle pulses between clocks through a toggle.
// Pulses must be at least three destination cycles apart.
module pulse_sync (
  input  logic clk_src,
  input  logic rst_src,
  input  logic pulse_src,
  input  logic clk_dst,
  input  logic rst_dst,
  output logic pulse_dst
);

  logic toggle_src;
  logic toggle_dst;
  logic toggle_last;

  always_ff @(posedge clk_src or posedge rst_src)
    if (rst_src) toggle_src <= 1'b0;
    else if (pulse_src) toggle_src <= ~toggle_src;

  sync_bit u_sync (.clk(clk_dst), .rst(rst_dst), .d(toggle_src), .q(toggle_dst));

  always_ff @(posedge clk_dst or posedge rst_dst)
    if (rst_dst) toggle_last <= 1'b0;
    else toggle_last <= toggle_dst;

  assign pulse_dst = toggle_dst ^ toggle_last;

endmodule
