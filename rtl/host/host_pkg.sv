// Codes shared by the QSPI slave and the register bus master.
package host_pkg;

  // REGISTER MAP
  localparam logic [7:0]  BLOCK_GLOBAL     = 8'h00;
  localparam logic [7:0]  BLOCK_MDIO       = 8'h05;
  localparam logic [15:0] CT_DELAY_DEFAULT = 16'd125;   // ticks, 1.0 us

  // QSPI COMMANDS
  localparam logic [7:0] CMD_WRITE  = 8'h02;
  localparam logic [7:0] CMD_READ   = 8'h0B;
  localparam logic [7:0] CMD_STATUS = 8'h05;

  // READ REPLY CODES
  localparam logic [1:0] REPLY_OK      = 2'd0;
  localparam logic [1:0] REPLY_TIMEOUT = 2'd1;   // register bus gave no ack in 64 cycles
  localparam logic [1:0] REPLY_RESET   = 2'd2;   // core was in reset

  // READ STATUS BYTES
  localparam logic [7:0] ST_VALID   = 8'hA5;
  localparam logic [7:0] ST_LATE    = 8'h50;     // reply not back by the end of the turnaround
  localparam logic [7:0] ST_TIMEOUT = 8'h51;
  localparam logic [7:0] ST_RESET   = 8'h52;
  localparam logic [7:0] ST_BUSY    = 8'h53;     // an earlier read still outstanding, nothing issued

  // GLOBAL REGISTERS
  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_VERSION    = 16'h0001;
  localparam logic [15:0] REG_SCRATCH    = 16'h0002;
  localparam logic [15:0] REG_CONTROL    = 16'h0003;
  localparam logic [15:0] REG_STATUS     = 16'h0004;
  localparam logic [15:0] REG_ERROR      = 16'h0005;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0006;
  localparam logic [15:0] REG_IRQ_MASK   = 16'h0007;
  localparam logic [15:0] REG_CT_DELAY   = 16'h0008;
  localparam logic [15:0] REG_PHY_RESET  = 16'h0009;
  localparam logic [15:0] REG_PHY_INT    = 16'h000A;

  localparam logic [31:0] ID_VALUE      = 32'h4D54_534E;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  // MDIO REGISTERS
  localparam logic [15:0] REG_MDIO_LEFT  = 16'h0000;
  localparam logic [15:0] REG_MDIO_RIGHT = 16'h0010;

endpackage
