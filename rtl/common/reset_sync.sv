// Reset asserted asynchronously and released on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic arst,                         // active high
  output logic rst
);

  logic meta;

  always_ff @(posedge clk or posedge arst)
    if (arst) begin
      meta <= 1'b1;
      rst  <= 1'b1;
    end else begin
      meta <= 1'b0;
      rst  <= meta;
    end

endmodule
