// A transmit port's own copy of ticks_tx, three ticks old, from a pipelined broadcast.
module tick_copy
  import tsn_pkg::*;
#(
  parameter int STAGES = TICKS_PIPE_TICKS
) (
  input  logic   clk_tx,
  input  logic   rst_keep,                   // arst only, like the time base's count
  input  ticks_t ticks_tx,                   // the time base's count
  output ticks_t ticks_delayed               // ticks_tx of STAGES + 1 ticks before
);

  // BROADCAST LINE
  // The eight ports' lines have equal inputs, so every stage is kept, or
  // synthesis would merge them into one line that reaches every port. Each
  // stage resets to the count it holds in the first tick after the reset.
  ticks_t [STAGES-1:0] line;

  (* keep *)
  always_ff @(posedge clk_tx or posedge rst_keep)
    if (rst_keep) begin
      for (int i = 0; i < STAGES; i++) line[i] <= -ticks_t'(i + 1);
    end else begin
      line[0] <= ticks_tx;
      for (int i = 1; i < STAGES; i++) line[i] <= line[i-1];
    end

  // LAST STAGE
  // No adder brings the count up to date. The MAC adds the lag to the constants
  // of its time compares instead, which saves a carry chain in every port.
  (* keep *)
  always_ff @(posedge clk_tx or posedge rst_keep)
    if (rst_keep) ticks_delayed <= -ticks_t'(STAGES + 1);
    else ticks_delayed <= line[STAGES-1];

endmodule
