// Gate engines of all ports, their cycle tables and the cycle table register slave.
module gate_engine
  import tsn_pkg::*;
(
  input  logic                clk_tx,
  input  logic                rst_tx,
  input  logic                xrst_tx,
  input  logic                clk_core,
  input  logic                rst_core,
  input  logic                rst_core_hard, // arst only, released in clk_core
  input  logic                xrst_core,

  input  logic [31:0]         timer_phase,
  input  logic [31:0]         timer_phase_early,
  input  logic                timer_wrap,
  input  logic                timer_run,
  input  logic                timer_open_all,
  input  logic                timer_resync,
  input  logic [31:0]         timer_cycle_time,
  input  logic                timer_next_valid,
  input  logic                timer_next_bank,
  input  logic [31:0]         timer_next_cycle_time,
  input  ticks_t              ticks_tx,

  input  logic                core_bank,
  input  logic                core_swap_pending,

  output logic [7:0][3:0]     gate_tx,
  output logic [7:0][3:0]     gate_open,
  output ticks_t [7:0][3:0]   gate_close,
  output logic                err_table_dropped,

  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         reg_wdata,     // bits 31:28 fall outside both halves
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                reg_ack,
  output logic [31:0]         reg_rdata
);

  localparam int LOOK_W = NPORTS * NCLASS * (1 + 32);

  // HOST PORT SIGNALS
  logic [7:0]  host_we;
  logic [8:0]  host_addr;
  logic [35:0] host_wdata;
  logic [7:0][35:0] host_rdata;

  // ENGINES
  logic [7:0]              look_done;
  logic [7:0][3:0]         look_open;
  ticks_t [7:0][3:0]       look_close;
  logic                    look_start;

  assign look_start = ticks_tx[2:0] == 3'd0;

  for (genvar p = 0; p < NPORTS; p++) begin : g_port
    logic [8:0]  engine_addr;
    logic [35:0] engine_data;

    table_ram u_table (
      .clk_host(clk_core), .host_we(host_we[p]), .host_addr(host_addr),
      .host_wdata(host_wdata), .host_rdata(host_rdata[p]),
      .clk_engine(clk_tx), .engine_addr(engine_addr), .engine_rdata(engine_data)
    );

    gate_port u_engine (
      .clk(clk_tx), .rst(rst_tx),
      .phase(timer_phase), .phase_early(timer_phase_early), .wrap(timer_wrap), .run(timer_run), .open_all(timer_open_all),
      .resync(timer_resync), .cycle_time(timer_cycle_time),
      .next_valid(timer_next_valid), .next_bank(timer_next_bank),
      .next_cycle_time(timer_next_cycle_time),
      .ticks(ticks_tx), .look_start(look_start),
      .table_addr(engine_addr), .table_data(engine_data),
      .gate(gate_tx[p]), .look_open(look_open[p]), .look_close(look_close[p]),
      .look_done(look_done[p])
    );
  end

  // GATE SNAPSHOT INTO CLK_CORE
  logic [LOOK_W-1:0] look_tx, look_core;
  logic              look_busy, look_valid;

  assign look_tx = {look_open, look_close};

  // The engines run in step, so all finish together. A snapshot that finds the
  // handshake still busy is skipped and the next one follows eight ticks later.
  /* verilator lint_off UNUSEDSIGNAL */
  logic look_skipped;
  /* verilator lint_on UNUSEDSIGNAL */

  assign look_skipped = &look_done && look_busy;

  handshake_cdc #(.WIDTH(LOOK_W)) u_look (
    .clk_src(clk_tx), .rst_src(xrst_tx), .send(&look_done), .data_src(look_tx),
    .busy(look_busy),
    .clk_dst(clk_core), .rst_dst(xrst_core), .valid_dst(look_valid), .data_dst(look_core)
  );

  always_ff @(posedge clk_core or posedge rst_core_hard)
    if (rst_core_hard) begin
      gate_open  <= '1;
      gate_close <= '0;
    end else if (look_valid) begin
      {gate_open, gate_close} <= look_core;
    end

  // TABLE CLEAR AFTER ARST
  logic       clearing;
  logic [8:0] clear_addr;

  always_ff @(posedge clk_core or posedge rst_core_hard)
    if (rst_core_hard) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == '1) clearing <= 1'b0;
    end

  // CYCLE TABLE SLAVE
  // Address bits 15:12 are the port, 8:1 the entry and 0 the half. Writes go
  // through a read of the whole word, since one entry holds both halves.
  typedef enum logic [2:0] {T_IDLE, T_READ, T_MERGE, T_WRITE, T_DONE} table_state_t;

  table_state_t table_state;
  logic [2:0]   port_sel;
  logic         half_sel, write_sel;
  logic [27:0]  wdata_sel;
  logic [8:0]   slave_addr;
  logic [35:0]  slave_wdata;
  logic         slave_we;
  logic [35:0]  word;

  assign word        = host_rdata[port_sel];
  assign host_addr   = clearing ? clear_addr : slave_addr;
  assign host_wdata  = clearing ? 36'd0 : slave_wdata;

  always_comb
    for (int p = 0; p < NPORTS; p++)
      host_we[p] = clearing || (slave_we && port_sel == 3'(p));

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      table_state       <= T_IDLE;
      port_sel          <= '0;
      half_sel          <= 1'b0;
      write_sel         <= 1'b0;
      wdata_sel         <= '0;
      slave_addr        <= '0;
      slave_wdata       <= '0;
      slave_we          <= 1'b0;
      reg_ack           <= 1'b0;
      reg_rdata         <= '0;
      err_table_dropped <= 1'b0;
    end else begin
      reg_ack           <= 1'b0;
      err_table_dropped <= 1'b0;
      slave_we          <= 1'b0;
      case (table_state)
        T_IDLE:
          if (reg_req && !clearing) begin
            port_sel   <= reg_addr[14:12];
            half_sel   <= reg_addr[0];
            write_sel  <= reg_we;
            wdata_sel  <= reg_wdata[27:0];
            slave_addr <= {~core_bank, reg_addr[8:1]};
            if (reg_addr[15] || reg_addr[11:9] != '0) begin
              reg_rdata   <= '0;
              table_state <= T_DONE;
            end else if (reg_we && core_swap_pending) begin
              err_table_dropped <= 1'b1;
              table_state       <= T_DONE;
            end else begin
              table_state <= T_READ;
            end
          end
        T_READ:
          table_state <= T_MERGE;
        T_MERGE: begin
          reg_rdata <= half_sel ? {24'd0, word[35:28]} : {4'd0, word[27:0]};
          if (write_sel) begin
            slave_wdata <= half_sel ? {wdata_sel[7:0], word[27:0]} : {word[35:28], wdata_sel[27:0]};
            slave_we    <= 1'b1;
            table_state <= T_WRITE;
          end else begin
            table_state <= T_DONE;
          end
        end
        T_WRITE:
          table_state <= T_DONE;
        T_DONE: begin
          if (write_sel) reg_rdata <= '0;
          reg_ack     <= 1'b1;
          table_state <= T_IDLE;
        end
        default: table_state <= T_IDLE;
      endcase
    end

endmodule
