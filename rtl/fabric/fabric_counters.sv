// Per-egress start and refusal counters behind the fabric's register slave.
module fabric_counters
  import tsn_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [8:0]       sched_inc,
  input  logic [8:0]       sf_inc,
  input  logic [8:0]       refusals,

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,     // 15:12 egress port, 7:0 register
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata
);

  // The 27 counters are kept in one distributed RAM, indexed 9 x register +
  // port, and flushed from 5-bit pre-counters in turn, one a cycle.
  localparam int COUNT = 27;

  logic [3:0] port;
  logic [7:0] index;
  logic       listed;

  assign port   = reg_addr[15:12];
  assign index  = reg_addr[7:0];
  assign listed = !reg_we && port <= 4'd8 && index <= 8'h02;

  // PRE-COUNTERS
  // Each pre-counter is a 5-bit shift register with XNOR feedback, which
  // steps through 31 states from zero, so that an event costs a shift and
  // only the feedback bit needs a LUT. The flushed state is turned into a
  // count once, after the select. The clear at the counter's turn and at
  // reset is the flip-flops' own synchronous reset.
  function automatic logic [4:0] shift_up(logic [4:0] state);
    return {state[3:0], !(state[4] ^ state[2])};
  endfunction

  function automatic logic [4:0] shift_count(logic [4:0] state);
    logic [4:0] step = '0;
    shift_count = '0;
    for (int n = 0; n < 31; n++) begin
      if (step == state) shift_count = 5'(n);
      step = shift_up(step);
    end
  endfunction

  logic [COUNT-1:0]      events, turn;       // turn: one-hot copy of slot
  logic [COUNT-1:0]      turn_next;          // turn of the next slot
  logic [COUNT-1:0]      clear;              // turn_next, or all set in the first cycle
  logic [COUNT-1:0][4:0] pending;
  logic [4:0]            slot, slot_next;
  logic                  first_round;        // the RAM holds no value yet

  assign events    = {refusals, sf_inc, sched_inc};
  assign turn_next = {turn[COUNT-2:0], turn[COUNT-1]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot        <= '0;
      turn        <= COUNT'(1);
      clear       <= '1;
      first_round <= 1'b1;
    end else begin
      slot  <= slot_next;
      turn  <= turn_next;
      clear <= {turn_next[COUNT-2:0], turn_next[COUNT-1]};
      if (turn[COUNT-1]) first_round <= 1'b0;
    end

  // A pre-counter is taken a cycle before its flush, and the event of that
  // cycle starts the next count. The clear is a register of its own, so that
  // it drives the flip-flops' reset without a LUT. No event comes while it is
  // all set, because every source of one is reset with rst_core.
  always_ff @(posedge clk)
    for (int k = 0; k < COUNT; k++) begin
      if (clear[k])
        pending[k][4:1] <= '0;
      else if (events[k])
        pending[k][4:1] <= pending[k][3:0];

      if (clear[k])
        pending[k][0] <= events[k];
      else if (events[k])
        pending[k][0] <= shift_up(pending[k])[0];
    end

  // FLUSH
  // The counter and the count of the next slot are read a cycle ahead into
  // registers, so that the 32-bit add starts from flip-flops. The next slot
  // was last written 26 cycles before.
  logic [31:0] ram [32];
  logic [31:0] stored, sum;
  logic [4:0]  taken, add;

  // The slot steps in LUT4s, which cost less than a short carry chain.
  function automatic logic [4:0] count_up(logic [4:0] value);
    logic carry = 1'b1;
    for (int b = 0; b < 5; b++) begin
      count_up[b] = value[b] ^ carry;
      carry       = carry && value[b];
    end
  endfunction

  assign slot_next = turn[COUNT-1] ? '0 : count_up(slot);

  always_comb
    for (int b = 0; b < 5; b++) begin
      logic [COUNT-1:0] term;
      for (int k = 0; k < COUNT; k++) term[k] = turn_next[k] && pending[k][b];
      taken[b] = |term;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) add <= '0;
    else     add <= shift_count(taken);

  always_ff @(posedge clk or posedge rst)
    if (rst)                                  stored <= '0;
    else if (first_round && !turn[COUNT-1])   stored <= '0;
    else                                      stored <= ram[slot_next];

  assign sum = stored + 32'(add);

  always_ff @(posedge clk) ram[slot] <= sum;

  // REGISTER SLAVE
  // A read waits for the flush of its counter and returns the value written
  // then. The counters are read-only, so a write is acknowledged and dropped.
  logic       waiting;
  logic [4:0] want;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      waiting   <= 1'b0;
      want      <= '0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      if (reg_req && !listed) begin
        reg_ack   <= 1'b1;
        reg_rdata <= '0;
      end else if (reg_req) begin
        waiting <= 1'b1;
        want    <= 5'(port) + {index[1:0], 1'b0, index[1:0]};  // 9 x register + port
      end else if (waiting && slot == want) begin
        waiting   <= 1'b0;
        reg_ack   <= 1'b1;
        reg_rdata <= sum;
      end
    end

  logic unused;
  assign unused = ^{reg_wdata, reg_addr[11:8]};

endmodule
