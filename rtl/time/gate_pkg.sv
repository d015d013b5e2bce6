// Types shared by the gate engines and their look-ahead converter.
package gate_pkg;

  // One class of a port's view, taken at one tick.
  typedef struct packed {
    logic        open;                       // gate in force
    logic [32:0] finish;                     // {next, finish} of the slot where the run ends
  } look_view_t;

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
