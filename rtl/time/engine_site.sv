// One port's gate engine with its table, its copy of the timer and the registers of its view.
module engine_site
  import tsn_pkg::*;
  import gate_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk_tx,
  input  logic         rst_tx,
  input  logic         xrst_tx,
  input  logic         clk_core,
  input  logic         rst_core,

  input  timer_copy_t  timer,                // the timer's state of this tick
  input  logic         switch_early,         // phase_early_n of the tick before at or past switch_ns
  input  logic [4:0]   sweep_ahead,          // the converter's {port, class} of this tick plus 3
  output logic [3:0]   gate,
  output look_view_t   view,                 // zero unless this port was read

  input  logic         host_select,
  input  logic         host_we,
  input  logic [8:0]   host_addr,
  input  logic [35:0]  host_wdata,
  output logic [35:0]  host_rdata
`ifndef SYNTHESIS
  ,
  output timer_copy_t  timer_seen,           // the state the engine follows
  output logic [4:0]   sweep_seen            // the sweep the engine reads by
`endif
);

  // TIMER COPY
  // The eight engines' lines have equal inputs, so every stage is kept, or
  // synthesis would merge them into one line that reaches every port.
  timer_flags_t [PHASE_PIPE_TICKS-1:0] flags_line;
  timer_data_t  [PHASE_PIPE_TICKS-1:0] data_line;
  timer_copy_t                         seen;

  (* keep *)
  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      for (int i = 0; i < PHASE_PIPE_TICKS; i++)
        flags_line[i] <= '{wrap: 1'b0, run: 1'b0, open_all: 1'b1, resync: 1'b0, next_valid: 1'b0, swap_clear: 1'b0};
    end else begin
      flags_line[0] <= timer.flags;
      for (int i = 1; i < PHASE_PIPE_TICKS; i++) flags_line[i] <= flags_line[i-1];
    end

  (* keep *)
  always_ff @(posedge clk_tx) begin
    data_line[0] <= timer.data;
    for (int i = 1; i < PHASE_PIPE_TICKS; i++) data_line[i] <= data_line[i-1];
  end

  assign seen = '{flags: flags_line[PHASE_PIPE_TICKS-1], data: data_line[PHASE_PIPE_TICKS-1]};

`ifndef SYNTHESIS
  assign timer_seen = seen;
`endif

  // SWITCH POINT REACHED
  // The gate engine compares the phase with switch_ns once for each side of the
  // die, a tick ahead of the timer copy, so the flag takes the same two stages.
  logic [PHASE_PIPE_TICKS-1:0] switch_line;
  logic                        switch_reached;

  (* keep *)
  always_ff @(posedge clk_tx) begin
    switch_line[0] <= switch_early;
    for (int i = 1; i < PHASE_PIPE_TICKS; i++) switch_line[i] <= switch_line[i-1];
  end

  assign switch_reached = switch_line[PHASE_PIPE_TICKS-1];

  // LOOK-AHEAD SWEEP
  // The converter's sweep plus 3 comes over in two registers, so that port_sweep
  // is the converter's sweep plus one in every tick. Both reset to the values
  // they hold in the first tick after xrst_tx, and a site whose release lands
  // late is back in step two ticks after it.
  logic [4:0] sweep_copy;                    // converter's sweep of the tick before, plus 3
  logic [4:0] port_sweep;                    // {port, class} read in the next tick

  (* keep *)
  always_ff @(posedge clk_tx or posedge xrst_tx)
    if (xrst_tx) begin
      sweep_copy <= 5'd2;
      port_sweep <= 5'd1;
    end else begin
      sweep_copy <= sweep_ahead;
      port_sweep <= sweep_copy;
    end

`ifndef SYNTHESIS
  assign sweep_seen = port_sweep;
`endif

  // TABLE AND ENGINE
  logic [8:0]  engine_addr;
  logic [35:0] engine_data;
  look_view_t  engine_view;

  // HOST PORT
  // The table slave sits with the time base, across the die from most sites,
  // so the request and the read word are registered here, a cycle each way.
  // The registers of the eight sites differ only in select and enable, and
  // are kept so that synthesis shares none of them. The read word of a table
  // that was not addressed is cleared in the site register, where the clear
  // is the flip-flop's own synchronous reset, so the slave combines the eight
  // words in an OR.
  logic        table_select, table_we, read_select;
  logic [8:0]  table_addr;
  logic [35:0] table_wdata, table_rdata;

  (* keep *)
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      table_select <= 1'b0;
      table_we     <= 1'b0;
    end else begin
      table_select <= host_select;
      table_we     <= host_we;
    end

  (* keep *)
  always_ff @(posedge clk_core) begin
    table_addr  <= host_addr;
    table_wdata <= host_wdata;
    read_select <= table_select;
    host_rdata  <= read_select ? table_rdata : '0;
  end

  table_ram u_table (
    .clk_host(clk_core), .host_we(table_we), .host_addr(table_addr),
    .host_wdata(table_wdata), .host_rdata(table_rdata),
    .clk_engine(clk_tx), .engine_addr(engine_addr), .engine_rdata(engine_data)
  );

  gate_port u_engine (
    .clk(clk_tx), .rst(rst_tx),
    .phase_early_n(seen.data.phase_early_n), .wrap(seen.flags.wrap), .run(seen.flags.run),
    .open_all(seen.flags.open_all), .resync(seen.flags.resync), .bank(seen.data.bank),
    .next_valid(seen.flags.next_valid), .next_bank(seen.data.next_bank), .swap_clear(seen.flags.swap_clear),
    .list_time(seen.data.list_time), .switch_ns(seen.data.switch_ns), .switch_nonzero(seen.data.switch_nonzero),
    .switch_past_end(seen.data.switch_past_end), .switch_reached(switch_reached),
    .table_addr(engine_addr), .table_data(engine_data),
    .gate(gate),
    .look_take_next(port_sweep[4:2] == 3'(PORT)), .look_class_next(port_sweep[1:0]), .view(engine_view)
  );

  // VIEW TOWARD THE CONVERTER
  look_view_t [VIEW_PIPE_TICKS-1:0] view_line;

  always_ff @(posedge clk_tx) begin
    view_line[0] <= engine_view;
    for (int i = 1; i < VIEW_PIPE_TICKS; i++) view_line[i] <= view_line[i-1];
  end

  assign view = view_line[VIEW_PIPE_TICKS-1];

endmodule
