// Clause 22 MDIO master with MDC at clk_core / 32.
module host_mdio (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,             // ignored while busy
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] command,           // MDIO register layout, bits 19:16 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        busy,
  output logic [15:0] read_data,
  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i             // raw pin
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  // MDC DIVIDER
  // MDC rises when phase wraps to 0. Bits change at phase 16, the falling edge,
  // and read data is taken at phase 0, 384 ns after the previous rising edge
  // once the synchronizer is counted, against the PHY's 300 ns maximum.
  logic [4:0] phase, phase_next;

  assign phase_next = phase + 5'd1;

  // Phase starts at 31 so that the first MDC rising edge after reset already
  // ends a full period.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase <= '1;
      mdc   <= 1'b0;
    end else begin
      phase <= phase_next;
      mdc   <= !phase_next[4];
    end

  logic falling, rising;

  assign falling = phase == 5'd15;
  assign rising  = phase == 5'd31;

  // FRAME
  logic        mdio_seen;
  logic [63:0] frame;
  logic [6:0]  bit_count;                // bits driven so far
  logic        reading;
  logic [14:0] read_shift;
  logic        start_ok;

  sync_bit #(.RESET_VALUE(1'b1)) u_mdio_seen (.clk(clk), .rst(rst), .d(mdio_i), .q(mdio_seen));

  assign start_ok = start && !busy && (command[31:30] == OP_WRITE || command[31:30] == OP_READ);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy       <= 1'b0;
      reading    <= 1'b0;
      frame      <= '0;
      bit_count  <= '0;
      read_shift <= '0;
      read_data  <= '0;
      mdio_o     <= 1'b1;
      mdio_oe    <= 1'b0;
    end else begin
      if (start_ok) begin
        busy      <= 1'b1;
        reading   <= command[31:30] == OP_READ;
        bit_count <= '0;
        // preamble, start, operation, PHY, register, turnaround, data
        frame <= {32'hFFFF_FFFF, 2'b01, command[31:30], command[29:25], command[24:20],
                  (command[31:30] == OP_READ) ? 18'h3_FFFF : {2'b10, command[15:0]}};
      end

      if (busy && falling) begin
        if (bit_count != 7'd64) begin
          mdio_o    <= frame[63];
          mdio_oe   <= !reading || bit_count < 7'd46;
          frame     <= {frame[62:0], 1'b1};
          bit_count <= bit_count + 7'd1;
        end else if (!reading) begin
          mdio_o  <= 1'b1;
          mdio_oe <= 1'b0;
          busy    <= 1'b0;
        end
      end

      if (busy && rising && reading && bit_count >= 7'd49) begin
        read_shift <= {read_shift[13:0], mdio_seen};
        if (bit_count == 7'd64) begin
          read_data <= {read_shift[14:0], mdio_seen};
          busy      <= 1'b0;
        end
      end
    end

endmodule
