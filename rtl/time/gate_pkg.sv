// Types shared by the gate engines and their look-ahead converter.
package gate_pkg;

  typedef struct packed {
    logic [3:0]       open;                  // gates in force
    logic [3:1][3:0]  run;                   // gates of slots 1 to 3, closed if empty
    logic [3:0][32:0] finish;                // {next, finish} of slots 0 to 3
  } look_view_t;

endpackage
