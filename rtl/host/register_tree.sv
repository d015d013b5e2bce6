// Register bus from the host interface to the slave groups, registered at each group both ways.
module register_tree
  import tsn_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core,

  input  logic                         m_req,
  input  logic                         m_we,
  input  logic [23:0]                  m_addr,
  input  logic [31:0]                  m_wdata,
  output logic                         m_ack,
  output logic [31:0]                  m_rdata,

  output logic [NPORTS-1:0][4:0]       port_req,      // port units 0 to 3, then the stream table
  output logic [NPORTS-1:0]            port_we,
  output logic [NPORTS-1:0][15:0]      port_addr,     // register number in bits 7:0
  output logic [NPORTS-1:0][15:0]      stream_addr,   // port in bits 15:12, offset in bits 11:0
  output logic [NPORTS-1:0][31:0]      port_wdata,
  input  logic [NPORTS-1:0][4:0]       port_ack,
  input  logic [NPORTS-1:0][4:0][31:0] port_rdata,

  output logic                         fabric_req,
  output logic                         fabric_we,
  output logic [15:0]                  fabric_addr,   // egress 0 to 8 in bits 15:12, register in bits 7:0
  output logic [31:0]                  fabric_wdata,
  input  logic                         fabric_ack,
  input  logic [31:0]                  fabric_rdata,

  output logic                         cycle_req,
  output logic                         time_req,
  output logic                         time_group_we,
  output logic [15:0]                  time_group_addr,
  output logic [31:0]                  time_group_wdata,
  input  logic                         cycle_ack,
  input  logic                         time_ack,
  input  logic [31:0]                  cycle_rdata,
  input  logic [31:0]                  time_rdata,

  output logic                         frer_req,
  output logic                         frer_we,
  output logic [15:0]                  frer_addr,
  output logic [31:0]                  frer_wdata,
  input  logic                         frer_ack,
  input  logic [31:0]                  frer_rdata,
  output logic                         hostq_req,
  output logic                         hostq_we,
  output logic [15:0]                  hostq_addr,
  output logic [31:0]                  hostq_wdata,
  input  logic                         hostq_ack,
  input  logic [31:0]                  hostq_rdata
);

  localparam int GROUPS = NPORTS + 4;
  localparam int FABRIC = NPORTS;
  localparam int TIME   = NPORTS + 1;
  localparam int FRER   = NPORTS + 2;
  localparam int HOSTQ  = NPORTS + 3;

  logic [GROUPS-1:0]       reply_ack;
  logic [GROUPS-1:0][31:0] reply_rdata;

  // GROUP HITS
  logic              port_block, stream_block, time_block, fabric_block;
  logic [NPORTS-1:0] port_hit;
  logic              fabric_hit, time_hit, frer_hit, hostq_hit, miss;

  assign port_block   = m_addr[23:16] == BLK_PORT && m_addr[15:12] < 4'(NPORTS);
  assign stream_block = m_addr[23:16] == BLK_STREAM && m_addr[15:12] < 4'(NPORTS);
  assign time_block   = m_addr[23:16] == BLK_CYCLE || m_addr[23:16] == BLK_TIME;
  assign fabric_block = m_addr[23:16] == BLK_PORT && m_addr[15:12] <= 4'(NPORTS);

  always_comb
    for (int p = 0; p < NPORTS; p++)
      port_hit[p] = m_addr[14:12] == 3'(p) && ((port_block && m_addr[11:8] < 4'd4) || stream_block);

  // The fabric's host lane answers as port 8, which has no other unit.
  assign fabric_hit = fabric_block && m_addr[11:8] == 4'd4;
  assign time_hit   = time_block;
  assign frer_hit   = m_addr[23:16] == BLK_FRER && m_addr[15:13] == 3'd0;
  assign hostq_hit  = m_addr[23:16] == BLK_HOSTQ;
  assign miss       = !(|port_hit || fabric_hit || time_hit || frer_hit || hostq_hit);

  // The master sets m_addr at least one cycle before it raises m_req and holds
  // it until the acknowledge, so the hits are registered from the address and
  // only an AND with m_req reaches the groups across the die.
  logic [NPORTS-1:0] port_hit_q;
  logic              fabric_hit_q, time_hit_q, frer_hit_q, hostq_hit_q, miss_q;

  always_ff @(posedge clk_core) begin
    port_hit_q   <= port_hit;
    fabric_hit_q <= fabric_hit;
    time_hit_q   <= time_hit;
    frer_hit_q   <= frer_hit;
    hostq_hit_q  <= hostq_hit;
    miss_q       <= miss;
  end

`ifndef SYNTHESIS
  logic [23:0] m_addr_last;

  always_ff @(posedge clk_core) m_addr_last <= m_addr;

  always_ff @(posedge clk_core)
    if (!rst_core && m_req)
      assert (m_addr == m_addr_last)
        else $error("register_tree: m_addr changed in the cycle of m_req");
`endif

  // PORT GROUPS
  // Every group loads its request registers only when it is addressed, so no
  // two groups have registers with equal inputs that synthesis could merge,
  // and each slave decodes from its own group's address.
  for (genvar p = 0; p < NPORTS; p++) begin : g_port
    logic        load, req, we, stream, active;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [4:0]  select;
    logic        ack;
    logic [31:0] rdata;

    assign load = m_req && port_hit_q[p];

    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core) begin
        req    <= 1'b0;
        we     <= 1'b0;
        stream <= 1'b0;
        addr   <= '0;
        wdata  <= '0;
        active <= 1'b0;
      end else begin
        req <= load;
        if (m_req) active <= port_hit_q[p];
        if (load) begin
          we     <= m_we;
          stream <= m_addr[23:16] == BLK_STREAM;
          addr   <= m_addr[11:0];
          wdata  <= m_wdata;
        end
      end

    // A port-block address reaches the group only with a unit below 4, so
    // bits 11:10 are zero and bits 9:8 give the unit.
    always_comb begin
      for (int u = 0; u < 4; u++) select[u] = !stream && addr[9:8] == 2'(u);
      select[4] = stream;
    end

    assign port_req[p]    = select & {5{req}};
    assign port_we[p]     = we;
    assign port_addr[p]   = {8'd0, addr[7:0]};
    assign stream_addr[p] = {4'(p), addr};
    assign port_wdata[p]  = wdata;

    // reply
    logic [4:0] target;

    assign target = select & {5{active}};

    always_comb begin
      ack   = 1'b0;
      rdata = '0;
      for (int u = 0; u < 5; u++) begin
        ack   = ack | (port_ack[p][u] & target[u]);
        rdata = rdata | (port_rdata[p][u] & {32{target[u]}});
      end
    end

    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core) begin
        reply_ack[p]   <= 1'b0;
        reply_rdata[p] <= '0;
      end else begin
        reply_ack[p]   <= ack;
        reply_rdata[p] <= rdata;
      end
  end

  // FABRIC GROUP
  logic       fabric_load, fabric_active;
  logic [3:0] fabric_port;
  logic [7:0] fabric_register;

  assign fabric_load = m_req && fabric_hit_q;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      fabric_req      <= 1'b0;
      fabric_we       <= 1'b0;
      fabric_port     <= '0;
      fabric_register <= '0;
      fabric_wdata    <= '0;
      fabric_active   <= 1'b0;
    end else begin
      fabric_req <= fabric_load;
      if (m_req) fabric_active <= fabric_hit_q;
      if (fabric_load) begin
        fabric_we       <= m_we;
        fabric_port     <= m_addr[15:12];
        fabric_register <= m_addr[7:0];
        fabric_wdata    <= m_wdata;
      end
    end

  assign fabric_addr = {fabric_port, 4'd0, fabric_register};

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      reply_ack[FABRIC]   <= 1'b0;
      reply_rdata[FABRIC] <= '0;
    end else begin
      reply_ack[FABRIC]   <= fabric_ack && fabric_active;
      reply_rdata[FABRIC] <= fabric_rdata;
    end

  // TIME GROUP
  logic time_load, time_group_req, time_group_cycle, time_active;

  assign time_load = m_req && time_hit_q;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      time_group_req   <= 1'b0;
      time_group_we    <= 1'b0;
      time_group_cycle <= 1'b0;
      time_group_addr  <= '0;
      time_group_wdata <= '0;
      time_active      <= 1'b0;
    end else begin
      time_group_req <= time_load;
      if (m_req) time_active <= time_hit_q;
      if (time_load) begin
        time_group_we    <= m_we;
        time_group_cycle <= m_addr[23:16] == BLK_CYCLE;
        time_group_addr  <= m_addr[15:0];
        time_group_wdata <= m_wdata;
      end
    end

  assign cycle_req = time_group_req && time_group_cycle;
  assign time_req  = time_group_req && !time_group_cycle;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      reply_ack[TIME]   <= 1'b0;
      reply_rdata[TIME] <= '0;
    end else begin
      reply_ack[TIME]   <= time_active && (time_group_cycle ? cycle_ack : time_ack);
      reply_rdata[TIME] <= !time_active ? '0 : time_group_cycle ? cycle_rdata : time_rdata;
    end

  // 802.1CB GROUP
  logic        frer_load, frer_active;
  logic [12:0] frer_offset;

  assign frer_load = m_req && frer_hit_q;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      frer_req    <= 1'b0;
      frer_we     <= 1'b0;
      frer_offset <= '0;
      frer_wdata  <= '0;
      frer_active <= 1'b0;
    end else begin
      frer_req <= frer_load;
      if (m_req) frer_active <= frer_hit_q;
      if (frer_load) begin
        frer_we     <= m_we;
        frer_offset <= m_addr[12:0];
        frer_wdata  <= m_wdata;
      end
    end

  assign frer_addr = {3'd0, frer_offset};

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      reply_ack[FRER]   <= 1'b0;
      reply_rdata[FRER] <= '0;
    end else begin
      reply_ack[FRER]   <= frer_ack && frer_active;
      reply_rdata[FRER] <= frer_rdata;
    end

  // HOST FRAME GROUP
  logic hostq_load, hostq_active;

  assign hostq_load = m_req && hostq_hit_q;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      hostq_req    <= 1'b0;
      hostq_we     <= 1'b0;
      hostq_addr   <= '0;
      hostq_wdata  <= '0;
      hostq_active <= 1'b0;
    end else begin
      hostq_req <= hostq_load;
      if (m_req) hostq_active <= hostq_hit_q;
      if (hostq_load) begin
        hostq_we    <= m_we;
        hostq_addr  <= m_addr[15:0];
        hostq_wdata <= m_wdata;
      end
    end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      reply_ack[HOSTQ]   <= 1'b0;
      reply_rdata[HOSTQ] <= '0;
    end else begin
      reply_ack[HOSTQ]   <= hostq_ack && hostq_active;
      reply_rdata[HOSTQ] <= hostq_rdata;
    end

  // ROOT
  // The single-slave groups register their slave's data ungated, and their
  // active flags are applied here, where the gate shares a LUT with the OR.
  // A miss is answered here in the cycle after m_req, with zero data.
  logic [2:0]  replied;                          // active flags of fabric, 802.1CB and host frames
  logic [31:0] gathered;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) replied <= '0;
    else          replied <= {hostq_active, frer_active, fabric_active};

  always_comb begin
    gathered = (reply_rdata[FABRIC] & {32{replied[0]}}) | (reply_rdata[FRER] & {32{replied[1]}}) |
               (reply_rdata[HOSTQ] & {32{replied[2]}}) | reply_rdata[TIME];
    for (int p = 0; p < NPORTS; p++) gathered |= reply_rdata[p];
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      m_ack   <= 1'b0;
      m_rdata <= '0;
    end else begin
      m_ack <= (m_req && miss_q) || |reply_ack;
      if (m_req && miss_q) m_rdata <= '0;
      else if (|reply_ack) m_rdata <= gathered;
    end

endmodule
