// Sizes, encodings and inter-unit word formats of the switch.
// Each unit uses only some of these constants, so unused ones are not reported.
/* verilator lint_off UNUSEDPARAM */
package tsn_pkg;

  // PORTS AND CLASSES
  localparam int NPORTS      = 8;
  localparam int NDEST       = 9;            // eight ports and the host
  localparam int HOST        = 8;
  localparam int NCLASS      = 4;
  localparam int CLASS_SCHED = 3;            // 3 scheduled, 2..1 rate-constrained, 0 best effort
  localparam int RED_PORT_A  = 0;            // redundant pair
  localparam int RED_PORT_B  = 4;

  // FRAMES
  localparam int LEN_W          = 11;        // byte counts up to 2047
  localparam int MIN_FRAME      = 64;        // with FCS
  localparam int MAX_FRAME      = 1522;      // with FCS
  localparam int MAX_FRAME_RTAG = 1528;      // on the redundant ports
  localparam int WIRE_OVERHEAD  = 20;        // preamble, SFD and IFG in bytes
  localparam int ROOM_W         = 7;         // lane room to the buffers: bound, backlog in 32-tick steps

  // TIME
  localparam int TICK_NS        = 8;         // one clk_tx period, one byte time
  localparam int CT_DELAY_RESET = 125;       // cut-through delay in ticks (1.0 us)
  localparam int G2W_TICKS      = 72;        // grant-to-wire latency bound
  localparam int CORE_ERR_TICKS = 4;         // core-time error bound
  localparam int GATE_LEAD_TICKS = 10;       // the gate at each transmit MAC runs this far ahead of ticks_tx
  localparam int GATE_PIPE_TICKS  = 2;       // registers of gate_tx in front of each transmit MAC
  localparam int PHASE_PIPE_TICKS = 2;       // cycle timer to each gate engine
  localparam int VIEW_PIPE_TICKS  = 2;       // each gate engine's view to the look-ahead converter
  localparam int TICKS_PIPE_TICKS = 2;       // ticks_tx to each transmit port's own copy
  typedef logic [31:0] ticks_t;              // free-running clk_tx count, compared modulo 2^32

  // INGRESS BUFFER
  localparam int WORD_BYTES  = 8;
  localparam int CELL_WORDS  = 8;            // 64-byte cells
  localparam int BUF_WORDS   = 3072;
  localparam int NCELLS      = 384;
  localparam int CELL_W      = 9;

  // RECEIVE LANE (rx FIFO to classifier to buffer), first byte in bits 7:0
  typedef struct packed {
    logic        sof;
    logic        eof;
    logic        half;                       // eof word holds one byte, in bits 7:0
    logic [15:0] data;
  } lane_t;

  // receive status, valid with eof
  typedef struct packed {
    logic truncated;                         // clock loss, flush or FIFO overflow
    logic rx_err;                            // RX_ER seen
    logic runt;                              // under 64 bytes with FCS
    logic oversize;                          // over the port's limit
    logic fcs_bad;
  } rx_status_t;

  // TIMESTAMP RECORD (clk_tx to clk_core, one per start-of-frame delimiter)
  typedef struct packed {
    logic [3:0]  tag;
    logic        sched_on;                   // the cycle timer is running
    logic        bank;                       // schedule bank in force at the SFD
    logic [15:0] cycle;                      // cycle number, low bits
    logic [31:0] phase;                      // ns since the cycle start
    ticks_t      ticks;                      // free-running count
    logic [31:0] ptp_ns;                     // PTP nanoseconds, low word
  } ts_rec_t;

  // CLASSIFICATION RESULT (classifier to buffer, one per frame, at or before eof)
  localparam int DROP_NONE      = 0;
  localparam int DROP_WINDOW    = 1;         // scheduled frame started outside its window
  localparam int DROP_RATE      = 2;         // BAG violated
  localparam int DROP_LENGTH    = 3;         // over the stream's maximum length
  localparam int DROP_NO_ROUTE  = 4;         // empty egress mask
  localparam int DROP_NO_TS     = 5;         // no timestamp with a matching tag
  localparam int DROP_DISABLED  = 6;         // port disabled
  localparam int DROP_RX        = 7;         // runt, oversize or RX_ER known at header time
  localparam int DROP_NO_SCHED  = 8;         // scheduled stream while no schedule runs

  typedef struct packed {
    logic        drop;
    logic [3:0]  reason;
    logic        hit;                        // stream table hit
    logic [5:0]  stream;
    logic [1:0]  tclass;
    logic [8:0]  mask;
    logic [1:0]  cb_role;                    // 802.1CB role of the stream
    logic        cb_lookup;                  // a recovery lookup was made, its result goes to the buffer
    logic        vlan;                       // the frame carries an 802.1Q tag
    logic        rtag;                       // the frame carries an R-tag
    logic        trap;                       // copy to the host with its timestamp
    ticks_t      ts_ticks;                   // ingress timestamp
    logic [31:0] ts_ns;                      // ingress PTP ns, low word, for the host
    ticks_t      release_tick;               // scheduled only
    ticks_t      deadline;                   // scheduled only, ingress term
  } cls_t;

  // CROSSBAR WORD (ingress read port to egress lanes)
  localparam logic [1:0] XK_HDR0 = 2'd0;     // data = {deadline, release}
  localparam logic [1:0] XK_HDR1 = 2'd1;     // data = xhdr1_t
  localparam logic [1:0] XK_DATA = 2'd2;
  localparam logic [1:0] XK_LAST = 2'd3;

  typedef struct packed {
    logic        valid;
    logic [8:0]  mask;
    logic [1:0]  kind;
    logic [2:0]  bytes;                      // LAST only: valid bytes, 0 means 8
    logic        err;                        // LAST only: end with a stomped FCS
    logic [63:0] data;                       // first byte in bits 7:0
  } xword_t;

  typedef struct packed {
    logic [31:0] ts_ns;                      // ingress PTP ns, read by the host path only
    logic [4:0]  reserved;
    logic        vlan;
    logic        rtag;
    logic [3:0]  ingress;
    logic [1:0]  cb_role;
    logic [15:0] rtag_seq;                   // role 1 only, else 0
    logic        sched;                      // release and deadline apply
    logic [1:0]  tclass;
  } xhdr1_t;

  // TRANSMIT FIFO CONTROL (egress lane to transmit MAC, 32 data bits a word)
  localparam logic [3:0] TF_RELEASE  = 4'b0001;  // data = release
  localparam logic [3:0] TF_DEADLINE = 4'b0010;  // data = deadline
  localparam logic [3:0] TF_FLAGS    = 4'b0011;  // data = tf_flags_t
  localparam logic [3:0] TF_DATA     = 4'b0100;  // four bytes
  localparam logic [3:0] TF_LAST1    = 4'b1000;  // last word, 1 to 4 bytes
  localparam logic [3:0] TF_LAST2    = 4'b1001;
  localparam logic [3:0] TF_LAST3    = 4'b1010;
  localparam logic [3:0] TF_LAST4    = 4'b1011;
  localparam logic [3:0] TF_LAST_ERR = 4'b1100;  // ends a frame that must be stomped, no data

  typedef struct packed {
    logic [15:0] reserved;
    logic [3:0]  ingress;
    logic        rtag_inserted;
    logic        rtag_removed;
    logic        sched;
    logic        tsreq;                      // return the egress timestamp
    logic [5:0]  reserved2;
    logic [1:0]  tclass;
  } tf_flags_t;

  // REGISTER BUS
  localparam int RA_W = 24;                  // word address
  localparam logic [7:0] BLK_GLOBAL = 8'h00;
  localparam logic [7:0] BLK_PORT   = 8'h01;
  localparam logic [7:0] BLK_STREAM = 8'h02;
  localparam logic [7:0] BLK_CYCLE  = 8'h03;
  localparam logic [7:0] BLK_TIME   = 8'h04;
  localparam logic [7:0] BLK_MDIO   = 8'h05;
  localparam logic [7:0] BLK_FRER   = 8'h06;
  localparam logic [7:0] BLK_HOSTQ  = 8'h07;

  // functions
  // Only the sign of the difference matters, so its other bits go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic ticks_before(ticks_t a, ticks_t b);  // a earlier than b
    ticks_t d;
    d = a - b;
    return d[31];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Short counters are written out bit by bit, because a carry chain costs more
  // cells than the LUTs for a counter of a few bits. Callers cut the result to
  // their own width.
  function automatic logic [7:0] ripple_up(logic [7:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 8; i++) begin
      ripple_up[i] = value[i] ^ carry;
      carry        = carry & value[i];
    end
  endfunction

  function automatic logic [7:0] ripple_down(logic [7:0] value);
    logic borrow;
    borrow = 1'b1;
    for (int i = 0; i < 8; i++) begin
      ripple_down[i] = value[i] ^ borrow;
      borrow         = borrow & !value[i];
    end
  endfunction

  // Lowest set bit of four. Bit 3 is never tested, so an empty input must be flagged apart.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] lowest4(logic [3:0] v);
    if (v[0])      return 2'd0;
    else if (v[1]) return 2'd1;
    else if (v[2]) return 2'd2;
    else           return 2'd3;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // value <= limit for a constant limit, from the lowest bit up, in gates where the
  // mapper would give a compare its own carry chain
  function automatic logic at_most(logic [12:0] value, logic [12:0] limit);
    logic fits;
    fits = 1'b1;
    for (int b = 0; b < 13; b++) fits = limit[b] ? !value[b] || fits : !value[b] && fits;
    return fits;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
