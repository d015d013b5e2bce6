// Event counters of 32 bits kept in distributed RAM, flushed from small pre-counters.
module counter_bank #(
  parameter int COUNT    = 8,                   // at most 16
  parameter bit READ_NOW = 1'b0                 // read in the request cycle, requests two cycles apart
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [COUNT-1:0]         event_in,    // any number per cycle, one per counter

  input  logic                     rd_req,      // one request at a time
  input  logic [$clog2(COUNT)-1:0] rd_index,
  output logic                     rd_ack,      // 2 to COUNT + 2 cycles after rd_req, 1 with READ_NOW
  output logic [31:0]              rd_value
);

  localparam int IW = (COUNT > 1) ? $clog2(COUNT) : 1;
  localparam int PW = READ_NOW ? $clog2(2 * COUNT + 2) : $clog2(COUNT + 2);

  // PRE-COUNTERS
  // Each counter is flushed into the RAM once every COUNT cycles, so its
  // pre-counter never holds more than COUNT + 1 events. With READ_NOW a read
  // takes the adder for its own counter and holds the flush for that cycle,
  // which at most doubles the round while requests are two cycles apart.
  logic [PW-1:0]    pending [COUNT];
  logic [IW-1:0]    flush;
  logic [IW-1:0]    slot;                       // counter whose pre-counter is added this cycle
  logic             read_now;
  logic [COUNT-1:0] seen;                       // entry written since reset, else reads as zero

  assign read_now = READ_NOW && rd_req;
  assign slot     = read_now ? rd_index : flush;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < COUNT; i++) pending[i] <= '0;
      flush <= '0;
    end else begin
      for (int i = 0; i < COUNT; i++)
        if (IW'(i) == slot) pending[i] <= PW'(event_in[i]);
        else if (event_in[i]) pending[i] <= pending[i] + 1'b1;
      if (!read_now) flush <= (flush == IW'(COUNT - 1)) ? '0 : flush + 1'b1;
    end

  // FLUSH
  logic [31:0]   ram [COUNT];
  logic [31:0]   sum;
  logic [31:0]   base;
  logic [PW-1:0] add;

  assign base = seen[slot] ? ram[slot] : 32'd0;
  assign sum  = base + 32'(add);

  always_comb begin
    add = '0;
    for (int i = 0; i < COUNT; i++)
      if (IW'(i) == slot) add = pending[i];
  end

  always_ff @(posedge clk)
    ram[slot] <= sum;

  always_ff @(posedge clk or posedge rst)
    if (rst) seen <= '0;
    else     seen[slot] <= 1'b1;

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
      if (read_now) begin
        rd_ack   <= 1'b1;
        rd_value <= sum;
      end else if (rd_req) begin
        waiting <= 1'b1;
        want    <= rd_index;
      end else if (waiting && flush == want) begin
        waiting  <= 1'b0;
        rd_ack   <= 1'b1;
        rd_value <= sum;
      end
    end

endmodule
