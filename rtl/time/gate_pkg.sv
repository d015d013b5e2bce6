// Types shared by the gate engines and their look-ahead converter.
package gate_pkg;

  // One class of a port's view, taken at one tick.
  typedef struct packed {
    logic        open;                       // gate in force
    logic [32:0] finish;                     // {next, finish} of the slot where the run ends
  } look_view_t;

endpackage
