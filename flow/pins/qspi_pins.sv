// The QSPI slave alone on the chip's own QSPI pins, to time its pin-to-pin paths.
module qspi_pins (
  input  logic [1:0] rgmii_rxc,
  input  logic       reset_n,
  input  logic       pps_in,
  output logic       host_irq_n,
  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io
);

  // PADS AS IN THE CHIP TOP
  logic       qspi_sck_global, clk;
  logic [3:0] qspi_io_o, qspi_io_i;
  logic       qspi_io_oe;

  DCCA u_glb_qspi_sck (.CLKI(qspi_sck), .CE(1'b1), .CLKO(qspi_sck_global));
  DCCA u_glb_clk (.CLKI(rgmii_rxc[0]), .CE(1'b1), .CLKO(clk));

  for (genvar q = 0; q < 4; q++) begin : g_qspi
    BB u_pad (.I(qspi_io_o[q]), .T(!qspi_io_oe), .O(qspi_io_i[q]), .B(qspi_io[q]));
  end

  // BUS SIDE
  // The register bus is a shift register fed from two pins, and every bus output
  // is folded into one pin, so that no part of the slave is optimized away.
  logic        arst;
  logic [92:0] bus_in;
  logic        wr_valid, rd_pending, drop_full;
  logic [23:0] wr_addr, rd_addr;
  logic [31:0] wr_data;

  assign arst = !reset_n;

  always_ff @(posedge clk) begin
    bus_in     <= {bus_in[91:0], pps_in ^ rgmii_rxc[1]};
    host_irq_n <= ^{wr_valid, wr_addr, wr_data, rd_pending, rd_addr, drop_full};
  end

  host_qspi u_qspi (
    .qspi_sck   (qspi_sck_global),
    .qspi_cs_n  (qspi_cs_n),
    .qspi_io_i  (qspi_io_i),
    .qspi_io_o  (qspi_io_o),
    .qspi_io_oe (qspi_io_oe),
    .arst       (arst),
    .clk_core   (clk),
    .rst_host   (bus_in[0]),
    .core_ready (bus_in[1]),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_pop     (bus_in[2]),
    .rd_pending (rd_pending),
    .rd_addr    (rd_addr),
    .rd_done    (bus_in[3]),
    .rd_code    (bus_in[5:4]),
    .rd_data    (bus_in[37:6]),
    .drop_core  (bus_in[38]),
    .drop_full  (drop_full)
  );

endmodule
