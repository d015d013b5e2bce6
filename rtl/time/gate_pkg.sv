// Types shared by the gate engines and their look-ahead converter.
package gate_pkg;

  // One half of a port's view: two classes, taken at one tick.
  typedef struct packed {
    logic [1:0]       open;                  // gates in force
    logic [1:0][32:0] finish;                // {next, finish} of the slot where each run ends
  } look_view_t;

endpackage
