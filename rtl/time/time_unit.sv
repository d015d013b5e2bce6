// Time base and gate engines behind one set of unit ports.
module time_unit
  import tsn_pkg::*;
(
  input  logic              clk_tx,
  input  logic              rst_tx,
  input  logic              arst,
  input  logic              clk_core,
  input  logic              rst_core,

  input  logic [7:0]        sfd_toggle,
  input  logic [7:0][3:0]   sfd_tag,
  output logic [7:0]        ts_valid,
  output ts_rec_t [7:0]     ts_rec,
  input  logic [7:0]        ts_pop,
  output ticks_t            ticks_tx,
  output logic [7:0][3:0]   gate_tx,
  output ticks_t            core_now,
  output logic              core_bank,
  output logic              core_swap_pending,
  output logic [7:0][3:0]   gate_open,
  output ticks_t [7:0][3:0] gate_close,
  output logic              holdover,
  output logic              irq_pps_in,
  output logic              irq_swap_done,
  output logic              err_swap_refused,
  output logic              err_shadow_write,
  output logic              pps_out,
  input  logic              pps_in,
  output logic [31:0]       ptp_ns_tx,       // official PTP ns of the instant of ticks_tx, for the host path
  input  logic [15:0]       ct_delay,

  input  logic              time_reg_req,
  input  logic              time_reg_we,
  input  logic [15:0]       time_reg_addr,
  input  logic [31:0]       time_reg_wdata,
  output logic              time_reg_ack,
  output logic [31:0]       time_reg_rdata,

  input  logic              cyc_reg_req,
  input  logic              cyc_reg_we,
  input  logic [15:0]       cyc_reg_addr,
  input  logic [31:0]       cyc_reg_wdata,
  output logic              cyc_reg_ack,
  output logic [31:0]       cyc_reg_rdata
);

  // RESETS
  // Every crossing is reset by either side's reset, held until both clocks have
  // seen it.
  logic rst_tx_hard, rst_core_hard, crossing_reset, xrst_tx;
  // xrst_core is also sampled through a synchronizer, by the time register slave.
  /* verilator lint_off SYNCASYNCNET */
  logic xrst_core;
  /* verilator lint_on SYNCASYNCNET */

  assign crossing_reset = rst_tx || rst_core;

  reset_sync u_rst_tx_hard   (.clk(clk_tx),   .arst(arst),           .rst(rst_tx_hard));
  reset_sync u_rst_core_hard (.clk(clk_core), .arst(arst),           .rst(rst_core_hard));
  reset_sync u_xrst_tx       (.clk(clk_tx),   .arst(crossing_reset), .rst(xrst_tx));
  reset_sync u_xrst_core     (.clk(clk_core), .arst(crossing_reset), .rst(xrst_core));

  // TIME BASE
  logic [31:0] timer_phase, timer_cycle_time, timer_next_cycle_time;
  logic [1:0][31:0] timer_phase_early_n;
  logic        timer_wrap, timer_run, timer_open_all, timer_idle, timer_resync, timer_bank;
  logic        timer_next_valid, timer_next_bank, timer_swap_clear;
  logic        err_cycle_time_dropped, err_table_dropped;

  time_base u_time_base (
    .clk_tx(clk_tx), .rst_tx(rst_tx), .rst_tx_hard(rst_tx_hard), .xrst_tx(xrst_tx),
    .clk_core(clk_core), .rst_core(rst_core), .rst_core_hard(rst_core_hard), .xrst_core(xrst_core),
    .sfd_toggle(sfd_toggle), .sfd_tag(sfd_tag),
    .ts_valid(ts_valid), .ts_rec(ts_rec), .ts_pop(ts_pop),
    .ticks_tx(ticks_tx), .core_now(core_now), .core_bank(core_bank),
    .core_swap_pending(core_swap_pending), .holdover(holdover),
    .irq_pps_in(irq_pps_in), .irq_swap_done(irq_swap_done),
    .err_swap_refused(err_swap_refused), .err_cycle_time_dropped(err_cycle_time_dropped),
    .pps_out(pps_out), .pps_in(pps_in), .ptp_ns_tx(ptp_ns_tx),
    .reg_req(time_reg_req), .reg_we(time_reg_we), .reg_addr(time_reg_addr),
    .reg_wdata(time_reg_wdata), .reg_ack(time_reg_ack), .reg_rdata(time_reg_rdata),
    .timer_phase(timer_phase), .timer_phase_early_n(timer_phase_early_n), .timer_wrap(timer_wrap),
    .timer_run(timer_run), .timer_open_all(timer_open_all), .timer_idle(timer_idle), .timer_resync(timer_resync),
    .timer_bank(timer_bank),
    .timer_cycle_time(timer_cycle_time), .timer_next_valid(timer_next_valid),
    .timer_next_bank(timer_next_bank), .timer_next_cycle_time(timer_next_cycle_time),
    .timer_swap_clear(timer_swap_clear)
  );

  // GATE ENGINES
  gate_engine u_gate_engine (
    .clk_tx(clk_tx), .rst_tx(rst_tx), .xrst_tx(xrst_tx),
    .clk_core(clk_core), .rst_core(rst_core), .rst_core_hard(rst_core_hard), .xrst_core(xrst_core),
    .timer_phase(timer_phase), .timer_phase_early_n(timer_phase_early_n), .timer_wrap(timer_wrap),
    .timer_run(timer_run), .timer_open_all(timer_open_all), .timer_idle(timer_idle), .timer_resync(timer_resync),
    .timer_bank(timer_bank),
    .timer_cycle_time(timer_cycle_time), .timer_next_valid(timer_next_valid),
    .timer_next_bank(timer_next_bank), .timer_next_cycle_time(timer_next_cycle_time),
    .timer_swap_clear(timer_swap_clear), .ticks_tx(ticks_tx),
    .core_bank(core_bank), .core_swap_pending(core_swap_pending), .ct_delay(ct_delay),
    .gate_tx(gate_tx), .gate_open(gate_open), .gate_close(gate_close),
    .err_table_dropped(err_table_dropped),
    .reg_req(cyc_reg_req), .reg_we(cyc_reg_we), .reg_addr(cyc_reg_addr),
    .reg_wdata(cyc_reg_wdata), .reg_ack(cyc_reg_ack), .reg_rdata(cyc_reg_rdata)
  );

  // Both sources are clk_core pulses, registered.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) err_shadow_write <= 1'b0;
    else err_shadow_write <= err_cycle_time_dropped || err_table_dropped;

endmodule
