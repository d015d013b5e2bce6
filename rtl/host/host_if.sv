// Host interface: QSPI slave, register bus master, global registers, resets and MDIO.
module host_if
  import host_pkg::*;
(
  input  logic        qspi_sck, qspi_cs_n,
  input  logic [3:0]  qspi_io_i,
  output logic [3:0]  qspi_io_o,
  output logic        qspi_io_oe,
  input  logic        arst,
  input  logic        clk_core, clk_tx,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  rx_clk,                        // receive resets are clk_core levels, so no receive clock is used here
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rst_core, rst_tx,
  output logic [7:0]  host_rx_reset,
  output logic        m_req, m_we, output logic [23:0] m_addr, output logic [31:0] m_wdata,
  input  logic        m_ack, input logic [31:0] m_rdata,
  output logic [15:0] ct_delay,
  output logic [7:0]  phy_reset_n,
  input  logic [7:0]  phy_int_n,
  input  logic [7:0]  rx_clock_ok,
  input  logic        holdover, irq_pps_in, irq_swap_done,
  input  logic        irq_rx, irq_ts, irq_drop,       // host frame path levels and pulse
  input  logic        err_swap_refused, err_shadow_write, err_uncorrectable,
  output logic        host_irq_n,
  output logic [1:0]  mdc, mdio_o, mdio_oe,
  input  logic [1:0]  mdio_i
);

  localparam int SOFT_CYCLES = 16;

  // HOST RESET
  // Everything in this unit on clk_core runs on rst_host, which only arst
  // drives, so the counters that time a soft reset are never held in the
  // reset they create.
  logic rst_host;
  reset_sync u_rst_host (.clk(clk_core), .arst(arst), .rst(rst_host));

  // SOFT RESET TIMERS
  // index 0 core, 1 clk_tx, 2 + i receive side of port i
  logic [9:0]      soft_start;
  logic [9:0][4:0] soft_count;
  logic [9:0]      soft_on;

  for (genvar i = 0; i < 10; i++) begin : g_soft
    always_ff @(posedge clk_core or posedge rst_host)
      if (rst_host) soft_count[i] <= '0;
      else if (soft_start[i]) soft_count[i] <= 5'(SOFT_CYCLES);
      else if (soft_count[i] != '0) soft_count[i] <= soft_count[i] - 5'd1;

    assign soft_on[i] = soft_count[i] != '0;
  end

  // DOMAIN RESETS
  // Both are asserted asynchronously by the soft reset level and released on
  // the second edge of their own clock after the level falls.
  reset_sync u_rst_core (.clk(clk_core), .arst(arst | soft_on[0]), .rst(rst_core));
  reset_sync u_rst_tx (.clk(clk_tx), .arst(arst | soft_on[1]), .rst(rst_tx));

  logic rst_tx_seen;
  sync_bit #(.RESET_VALUE(1'b1)) u_rst_tx_seen (.clk(clk_core), .rst(rst_host), .d(rst_tx), .q(rst_tx_seen));

  // QSPI SLAVE
  logic        wr_valid, wr_pop;
  logic [23:0] wr_addr;
  logic [31:0] wr_data;
  logic        rd_pending, rd_done;
  logic [23:0] rd_addr;
  logic [1:0]  rd_code;
  logic [31:0] rd_data;
  logic        drop_core, drop_full;

  host_qspi u_qspi (
    .qspi_sck   (qspi_sck),
    .qspi_cs_n  (qspi_cs_n),
    .qspi_io_i  (qspi_io_i),
    .qspi_io_o  (qspi_io_o),
    .qspi_io_oe (qspi_io_oe),
    .arst       (arst),
    .clk_core   (clk_core),
    .rst_host   (rst_host),
    .core_ready (!rst_core),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_pop     (wr_pop),
    .rd_pending (rd_pending),
    .rd_addr    (rd_addr),
    .rd_done    (rd_done),
    .rd_code    (rd_code),
    .rd_data    (rd_data),
    .drop_core  (drop_core),
    .drop_full  (drop_full)
  );

  // REGISTER BUS MASTER
  // Writes waiting in the FIFO go before a pending read. The last write of an
  // earlier transaction was pushed at least eight SCK periods before the read
  // request toggled, so the FIFO shows it first.
  typedef enum logic [1:0] {M_IDLE, M_DECODE, M_WAIT} master_t;

  master_t     master;
  logic [23:0] cmd_addr;
  logic [31:0] cmd_data;
  logic        cmd_we;
  logic [6:0]  wait_count;
  logic        cmd_global, cmd_mdio, cmd_local;
  logic        timeout;
  logic [31:0] local_rdata;

  assign cmd_global = cmd_addr[23:16] == BLOCK_GLOBAL;
  assign cmd_mdio   = cmd_addr[23:16] == BLOCK_MDIO;
  assign cmd_local  = cmd_global || cmd_mdio;
  assign timeout    = (master == M_WAIT) && !m_ack && (wait_count == 7'd64);

  assign wr_pop = (master == M_IDLE) && wr_valid;

  always_ff @(posedge clk_core or posedge rst_host)
    if (rst_host) begin
      master     <= M_IDLE;
      cmd_addr   <= '0;
      cmd_data   <= '0;
      cmd_we     <= 1'b0;
      wait_count <= '0;
      m_req      <= 1'b0;
    end else begin
      m_req <= 1'b0;

      unique case (master)
        M_IDLE:
          if (wr_valid) begin
            cmd_addr <= wr_addr;
            cmd_data <= wr_data;
            cmd_we   <= 1'b1;
            master   <= M_DECODE;
          end else if (rd_pending) begin
            cmd_addr <= rd_addr;
            cmd_we   <= 1'b0;
            master   <= M_DECODE;
          end

        M_DECODE:
          if (rst_core || cmd_local)
            master <= M_IDLE;
          else begin
            m_req      <= 1'b1;
            wait_count <= '0;
            master     <= M_WAIT;
          end

        M_WAIT: begin
          wait_count <= wait_count + 7'd1;
          if (m_ack || timeout)
            master <= M_IDLE;
        end

        default:
          master <= M_IDLE;
      endcase
    end

  assign m_we    = cmd_we;
  assign m_addr  = cmd_addr;
  assign m_wdata = cmd_data;

  // read replies and dropped writes
  logic local_write;

  assign local_write = (master == M_DECODE) && !rst_core && cmd_local && cmd_we;
  assign drop_core   = (master == M_DECODE) && rst_core && cmd_we;

  always_comb begin
    rd_done = 1'b0;
    rd_code = REPLY_OK;
    rd_data = '0;
    if (!cmd_we) begin
      if (master == M_DECODE && rst_core) begin
        rd_done = 1'b1;
        rd_code = REPLY_RESET;
      end else if (master == M_DECODE && cmd_local) begin
        rd_done = 1'b1;
        rd_data = local_rdata;
      end else if (master == M_WAIT && m_ack) begin
        rd_done = 1'b1;
        rd_data = m_rdata;
      end else if (timeout) begin
        rd_done = 1'b1;
        rd_code = REPLY_TIMEOUT;
      end
    end
  end

  // GLOBAL REGISTERS
  logic [31:0] scratch;
  logic [15:0] ct_delay_reg;
  logic [7:0]  phy_reset;
  logic [4:0]  errors;
  logic [15:0] irq_status;
  logic [15:0] irq_mask;

  logic global_write;
  logic [15:0] reg_index;

  assign reg_index    = cmd_addr[15:0];
  assign global_write = local_write && cmd_global;

  assign soft_start = (global_write && reg_index == REG_CONTROL)
                    ? {cmd_data[15:8], cmd_data[1:0]} : '0;

  // event inputs
  logic [7:0] phy_int_n_seen;
  logic [7:0] phy_int;
  logic       holdover_last;
  logic [4:0] error_set;
  logic [15:0] irq_set;

  sync_bit #(.WIDTH(8), .RESET_VALUE(1'b1)) u_phy_int (.clk(clk_core), .rst(rst_host), .d(phy_int_n), .q(phy_int_n_seen));

  assign phy_int   = ~phy_int_n_seen;
  assign error_set = {err_uncorrectable, err_shadow_write, err_swap_refused, drop_core || drop_full, timeout};
  assign irq_set   = {phy_int, 1'b0, irq_drop, irq_ts, irq_rx, holdover && !holdover_last, irq_swap_done, irq_pps_in,
                      |error_set};

  // A core soft reset clears ERROR and IRQ_STATUS when it starts, and events
  // during the reset (dropped writes) are still recorded.
  always_ff @(posedge clk_core or posedge rst_host)
    if (rst_host) begin
      scratch       <= '0;
      ct_delay_reg  <= CT_DELAY_DEFAULT;
      phy_reset     <= '0;
      errors        <= '0;
      irq_status    <= '0;
      irq_mask      <= '0;
      holdover_last <= 1'b0;
    end else begin
      holdover_last <= holdover;

      if (global_write && reg_index == REG_SCRATCH)   scratch      <= cmd_data;
      if (global_write && reg_index == REG_IRQ_MASK)  irq_mask     <= {cmd_data[15:8], 1'b0, cmd_data[6:0]};
      if (global_write && reg_index == REG_CT_DELAY)  ct_delay_reg <= cmd_data[15:0];
      if (global_write && reg_index == REG_PHY_RESET) phy_reset    <= cmd_data[7:0];

      if (soft_start[0])
        errors <= error_set;
      else if (global_write && reg_index == REG_ERROR)
        errors <= (errors & ~cmd_data[4:0]) | error_set;
      else
        errors <= errors | error_set;

      if (soft_start[0])
        irq_status <= irq_set;
      else if (global_write && reg_index == REG_IRQ_STATUS)
        irq_status <= (irq_status & ~{cmd_data[15:8], 1'b0, cmd_data[6:0]}) | irq_set;
      else
        irq_status <= irq_status | irq_set;
    end

  assign ct_delay = ct_delay_reg;

  // OUTPUT REGISTERS
  always_ff @(posedge clk_core or posedge rst_host)
    if (rst_host) begin
      host_irq_n    <= 1'b1;
      phy_reset_n   <= '1;
      host_rx_reset <= '0;
    end else begin
      host_irq_n    <= (irq_status & irq_mask) == '0;
      phy_reset_n   <= ~phy_reset;
      host_rx_reset <= phy_reset | soft_on[9:2];
    end

  // MDIO MASTERS
  logic [1:0]       mdio_busy;
  logic [1:0][15:0] mdio_data;
  logic [1:0]       mdio_start;

  assign mdio_start[0] = local_write && cmd_mdio && reg_index == REG_MDIO_LEFT;
  assign mdio_start[1] = local_write && cmd_mdio && reg_index == REG_MDIO_RIGHT;

  for (genvar i = 0; i < 2; i++) begin : g_mdio
    host_mdio u_mdio (
      .clk       (clk_core),
      .rst       (rst_host),
      .start     (mdio_start[i]),
      .command   (cmd_data),
      .busy      (mdio_busy[i]),
      .read_data (mdio_data[i]),
      .mdc       (mdc[i]),
      .mdio_o    (mdio_o[i]),
      .mdio_oe   (mdio_oe[i]),
      .mdio_i    (mdio_i[i])
    );
  end

  // LOCAL READS
  always_comb begin
    local_rdata = '0;
    if (cmd_global)
      unique case (reg_index)
        REG_ID:         local_rdata = ID_VALUE;
        REG_VERSION:    local_rdata = VERSION_VALUE;
        REG_SCRATCH:    local_rdata = scratch;
        REG_STATUS:     local_rdata = {16'b0, rx_clock_ok, 4'b0, holdover, 1'b0, !rst_tx_seen, !rst_core};
        REG_ERROR:      local_rdata = {27'b0, errors};
        REG_IRQ_STATUS: local_rdata = {16'b0, irq_status};
        REG_IRQ_MASK:   local_rdata = {16'b0, irq_mask};
        REG_CT_DELAY:   local_rdata = {16'b0, ct_delay_reg};
        REG_PHY_RESET:  local_rdata = {24'b0, phy_reset};
        REG_PHY_INT:    local_rdata = {24'b0, phy_int};
        default:        local_rdata = '0;
      endcase
    else if (cmd_mdio && reg_index == REG_MDIO_LEFT)
      local_rdata = {mdio_busy[0], 15'b0, mdio_data[0]};
    else if (cmd_mdio && reg_index == REG_MDIO_RIGHT)
      local_rdata = {mdio_busy[1], 15'b0, mdio_data[1]};
  end

endmodule
