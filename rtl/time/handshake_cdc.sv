// Toggle handshake that carries a value held stable until the acknowledge returns.
module handshake_cdc #(
  parameter int WIDTH = 32
) (
  input  logic             clk_src,
  input  logic             rst_src,
  input  logic             send,             // taken only while !busy
  input  logic [WIDTH-1:0] data_src,
  output logic             busy,

  input  logic             clk_dst,
  input  logic             rst_dst,
  output logic             valid_dst,        // one cycle
  output logic [WIDTH-1:0] data_dst          // stable from valid_dst until the next send
);

  logic [WIDTH-1:0] payload;
  logic request, request_dst, request_seen, acknowledge;

  // SOURCE
  always_ff @(posedge clk_src or posedge rst_src)
    if (rst_src) request <= 1'b0;
    else if (send && !busy) request <= ~request;

  always_ff @(posedge clk_src)
    if (send && !busy) payload <= data_src;

  sync_bit u_acknowledge (.clk(clk_src), .rst(rst_src), .d(request_seen), .q(acknowledge));

  assign busy = request != acknowledge;

  // DESTINATION
  sync_bit u_request (.clk(clk_dst), .rst(rst_dst), .d(request), .q(request_dst));

  always_ff @(posedge clk_dst or posedge rst_dst)
    if (rst_dst) begin
      request_seen <= 1'b0;
      valid_dst    <= 1'b0;
    end else begin
      request_seen <= request_dst;
      valid_dst    <= request_dst != request_seen;
    end

  // The payload stays unchanged from the request toggle until the acknowledge
  // has returned, which is at least two source cycles after valid_dst, so the
  // destination reads it without a register of its own.
  assign data_dst = payload;

endmodule
