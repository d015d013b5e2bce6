// Event counters of 32 bits kept in distributed RAM, flushed from small pre-counters.
module counter_bank #(
  parameter int COUNT = 8                       // at most 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [COUNT-1:0]         event_in,    // any number per cycle, one per counter

  input  logic                     rd_req,      // one request at a time
  input  logic [$clog2(COUNT)-1:0] rd_index,
  output logic                     rd_ack,      // 2 to COUNT + 2 cycles after rd_req
  output logic [31:0]              rd_value
);

  localparam int IW = (COUNT > 1) ? $clog2(COUNT) : 1;
  localparam int PW = $clog2(COUNT + 2);        // holds the events of one flush round

  // PRE-COUNTERS
  // Each counter is flushed into the RAM once every COUNT cycles, so its
  // pre-counter never holds more than COUNT + 1 events.
  logic [PW-1:0]   pending [COUNT];
  logic [IW-1:0]   flush;
  logic [COUNT-1:0] seen;                       // entry written since reset, else reads as zero

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < COUNT; i++) pending[i] <= '0;
      flush <= '0;
    end else begin
      for (int i = 0; i < COUNT; i++)
        if (IW'(i) == flush) pending[i] <= PW'(event_in[i]);
        else if (event_in[i]) pending[i] <= pending[i] + 1'b1;
      flush <= (flush == IW'(COUNT - 1)) ? '0 : flush + 1'b1;
    end

  // FLUSH
  logic [31:0]   ram [COUNT];
  logic [31:0]   sum;
  logic [31:0]   base;
  logic [PW-1:0] add;

  assign base = seen[flush] ? ram[flush] : 32'd0;
  assign sum  = base + 32'(add);

  always_comb begin
    add = '0;
    for (int i = 0; i < COUNT; i++)
      if (IW'(i) == flush) add = pending[i];
  end

  always_ff @(posedge clk)
    ram[flush] <= sum;

  always_ff @(posedge clk or posedge rst)
    if (rst) seen <= '0;
    else     seen[flush] <= 1'b1;

  // READ
  // A read waits for the flush of its counter and returns the value written
  // then, so it never adds a pre-counter of its own.
  logic          waiting;
  logic [IW-1:0] want;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      waiting  <= 1'b0;
      want     <= '0;
      rd_ack   <= 1'b0;
      rd_value <= '0;
    end else begin
      rd_ack <= 1'b0;
      if (rd_req) begin
        waiting <= 1'b1;
        want    <= rd_index;
      end else if (waiting && flush == want) begin
        waiting  <= 1'b0;
        rd_ack   <= 1'b1;
        rd_value <= sum;
      end
    end

endmodule
