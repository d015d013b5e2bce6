// Reset asserted asynchronously and released on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic arst,                         // active high
  output logic rst
);

  logic meta;

  // Kept, or synthesis merges every synchronizer of the same clock and source
  // into one whose output crosses the die to each unit on general routing.
  (* keep *)
  always_ff @(posedge clk or posedge arst)
    if (arst) begin
      meta <= 1'b1;
      rst  <= 1'b1;
    end else begin
      meta <= 1'b0;
      rst  <= meta;
    end

endmodule
