// Calls between the testbench and its C++ harness.
`timescale 1ns / 1fs
package tb_dpi;

  // HOST OPERATIONS
  localparam int OP_END       = 0;
  localparam int OP_WRITE     = 1;
  localparam int OP_READ      = 2;
  localparam int OP_STATUS    = 3;
  localparam int OP_WAIT      = 4;
  localparam int OP_WAIT_TICK = 5;
  localparam int OP_RESET_PIN = 6;
  localparam int OP_DRAIN     = 7;
  localparam int OP_PPS_IN    = 8;
  localparam int OP_PPS_LEVEL = 9;

  // RECEIVE WORK
  localparam int RX_NONE  = 0;
  localparam int RX_FRAME = 1;
  localparam int RX_STOP  = 2;

  import "DPI-C" function int tb_start(input string scenario, input int seed, input int full);
  import "DPI-C" function int tb_finish();

  import "DPI-C" function int tb_host_next(input longint tick, input longint tick_fs, input longint now_fs,
                                           output int unsigned addr, output int count,
                                           output int unsigned words[256], output longint arg);
  import "DPI-C" function void tb_host_done(input int op, input longint tick_start, input longint fs_start,
                                            input longint tick_end, input longint fs_end, input int count,
                                            input int unsigned words[256], input byte unsigned status[256],
                                            input int attempts);
  import "DPI-C" function int tb_idle(input longint now_fs);
  import "DPI-C" function void tb_error(input string message, input longint now_fs);

  import "DPI-C" function int tb_rx_next(input int port, input longint tick, input longint tick_fs,
                                         input longint now_fs, output byte unsigned data[2048],
                                         output int length, output longint target_fs, output int preamble,
                                         output int er_at, output int stop_at, output longint stop_fs,
                                         output int slot);
  import "DPI-C" function void tb_rx_sfd(input int port, input int slot, input longint time_fs, input longint tick,
                                         input longint tick_fs);
  import "DPI-C" function void tb_rx_done(input int port, input int slot, input int sent, input longint now_fs);
  import "DPI-C" function real tb_rx_ppm(input int port, input longint now_fs);

  import "DPI-C" function void tb_tx_frame(input int port, input byte unsigned data[4096], input int length,
                                           input longint sfd_fs, input longint sfd_tick, input int preamble,
                                           input int flags);

  // FABRIC STARTS, READ BY THE GRANT PROBE OF tb_top
  import "DPI-C" function void tb_fabric_start(input int port, input int dest, input int tclass, input int sched,
                                               input longint tick, input longint tick_fs, input longint now_fs);

  // PPS, INTERRUPT AND MDIO PINS
  import "DPI-C" function void tb_pin_edge(input int pin, input int level, input longint tick, input longint tick_fs,
                                           input longint now_fs);
  import "DPI-C" function int tb_phy_reset_value(input int bus, input int phy, input int reg_addr);
  import "DPI-C" function void tb_mdio_frame(input int bus, input int op, input int phy, input int reg_addr,
                                             input int data, input int preamble, input longint start_fs,
                                             input longint end_fs);

  localparam int PIN_PPS_OUT = 0;
  localparam int PIN_IRQ_N   = 1;

  // The simulator truncates $realtime to whole units when it is scaled in the same expression, so it
  // is read into a variable first.
  function automatic longint now_fs();
    real ns;
    ns = $realtime;
    return longint'(ns * 1.0e6);
  endfunction

endpackage
