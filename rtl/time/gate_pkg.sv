// Types shared by the gate engines and their look-ahead converter.
package gate_pkg;

  // One class of a port's view, taken at one tick.
  typedef struct packed {
    logic        open;                       // gate in force
    logic        long_run;                   // open beyond the fabric's horizon
    logic [32:0] finish;                     // {next, finish} of the slot where the run ends
  } look_view_t;

  // Cycle timer state as each engine takes it, PHASE_PIPE_TICKS after the timer.
  // The flags are reset with the engine, the data follows the timer through a reset.
  typedef struct packed {
    logic        wrap;
    logic        run;
    logic        open_all;
    logic        resync;
    logic        next_valid;
    logic        swap_clear;
  } timer_flags_t;

  typedef struct packed {
    logic [31:0] phase_early_n;              // one tick ahead of phase, inverted
    logic        bank;                       // bank in force
    logic        next_bank;
    logic [31:0] list_time;                  // cycle time in force while resync, else of the next cycle
    logic [18:0] switch_ns;                  // CT_DELAY in ns
    logic        switch_nonzero;
    logic        switch_past_end;            // switch_ns >= next cycle time
  } timer_data_t;

  typedef struct packed {
    timer_flags_t flags;
    timer_data_t  data;
  } timer_copy_t;

  // Sum of two small counts, written out as logic. In the cost model a short
  // adder mapped to a carry chain costs more, and is slower, than these LUTs.
  function automatic logic [3:0] small_sum(input logic [3:0] a, input logic [3:0] b, input logic carry_in);
    logic [3:0] sum;
    logic       carry;
    carry = carry_in;
    for (int i = 0; i < 4; i++) begin
      sum[i] = a[i] ^ b[i] ^ carry;
      carry  = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
    end
    return sum;
  endfunction

endpackage
