// Encodings and word formats of the 802.1CB units.
/* verilator lint_off UNUSEDPARAM */
package frer_pkg;

  // STREAM TABLE ROLE
  localparam logic [1:0] CB_ROLE_NONE      = 2'd0;
  localparam logic [1:0] CB_ROLE_REPLICATE = 2'd1;
  localparam logic [1:0] CB_ROLE_ELIMINATE = 2'd2;

  // LOOKUP RESULT
  localparam logic [1:0] CB_PASS = 2'd0;
  localparam logic [1:0] CB_DROP = 2'd1;
  localparam logic [1:0] CB_HOLD = 2'd2;

  // SIZES
  localparam int CB_STREAMS    = 64;
  localparam int CB_HIST_MAX   = 16;
  localparam int CB_SWEEP_UNIT = 1024;       // core cycles per unit of CB_RESET_INTERVAL
  localparam int CB_AGE_MAX    = 3;          // sweep visits without a passed copy before a reset
  localparam int CB_HOLD_LEAD  = 96;         // ticks, see the budgets

  // RECOVERY ENTRY, one block RAM word per stream
  typedef struct packed {
    logic        take_any;                   // next copy passes, recov and hist undefined
    logic [1:0]  age;                        // sweep visits since the last passed copy
    logic [15:0] recov;
    logic [15:0] hist;                       // bit i is recov - i
  } cb_entry_t;

  // COPY STATE, per redundant port
  typedef enum logic [2:0] {
    COPY_IDLE,
    COPY_PASSING,
    COPY_DROPPING,
    COPY_HELD_RX,
    COPY_HELD_GOOD,
    COPY_HELD_BAD
  } cb_copy_t;

  // The R-tag as it is inserted, first byte in bits 7:0.
  function automatic logic [47:0] rtag_word(logic [15:0] seq);
    return {seq[7:0], seq[15:8], 16'h0000, 8'hC1, 8'hF1};
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
