// Bank of 32-bit event counters in distributed RAM behind a read-only register slave.
module port_counters
  import tsn_pkg::*;
#(
  parameter int COUNT   = 8,                     // at most 8
  parameter int SPACING = 2                      // least cycles between two events of one counter
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [COUNT-1:0] event_in,             // one-cycle pulses, SPACING cycles apart per counter

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata
);

  localparam int ROUND = 2 * COUNT;              // one slot per counter half
  localparam int SW    = $clog2(ROUND);
  localparam int ZERO  = (1 << SW) - 1;          // entry that is never written, if the round leaves one free

  // Reads come at most every four cycles and take two slots each, so two flushes
  // of one counter are at most 2 * ROUND cycles apart.
  localparam int PW = $clog2((2 * ROUND + SPACING - 1) / SPACING + 1);

  // SLOTS
  // Slot 2i adds counter i's pre-counter to its low half, and slot 2i + 1 adds the
  // carry of that sum to its high half. A read takes the next pair of slots for its
  // own counter while the round waits, so it is answered within five cycles. A slot
  // is chosen in one cycle and its half updated in the next.
  logic [SW-1:0] slot;                           // position of the round
  logic [SW-1:0] active;                         // half updated in this cycle
  logic [2:0]    index;
  logic          waiting;                        // read accepted, its pair not yet begun
  logic          read_low;
  logic          read_high;
  logic [2:0]    want;
  logic          started;                        // every half cleared since reset

  assign read_low = waiting && !slot[0];
  assign active   = read_low ? SW'({want, 1'b0}) : read_high ? SW'({want, 1'b1}) : slot;
  assign index    = 3'(active >> 1);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot    <= '0;
      started <= 1'b0;
    end else if (!read_low && !read_high) begin
      slot <= (ROUND != (1 << SW) && slot == SW'(ROUND - 1)) ? '0 : slot + 1'b1;
      if (slot == SW'(ROUND - 1)) started <= 1'b1;
    end

  // PRE-COUNTERS
  // Events are taken only once the first round has cleared every half. This also
  // drops the false pulse that a pulse_sync gives two cycles after this reset when
  // its source toggle was left high.
  logic [PW-1:0] pending [COUNT];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < COUNT; i++) pending[i] <= '0;
    end else begin
      for (int i = 0; i < COUNT; i++)
        if (active == SW'(2 * i)) pending[i] <= PW'(event_in[i] && started);
        else if (event_in[i] && started) pending[i] <= PW'(ripple_up(8'(pending[i])));
    end

`ifndef SYNTHESIS
  // An event that finds its pre-counter full is lost, which the spacing rules out.
  always_ff @(posedge clk)
    if (!rst)
      for (int i = 0; i < COUNT; i++)
        assert (!(event_in[i] && started && active != SW'(2 * i) && &pending[i]))
          else $error("port_counters: pre-counter %0d overflows", i);
`endif

  // HALVES
  // The chosen slot and its pre-counter are registered, which keeps the slot
  // choice and the pre-counter select out of the path into the adder.
  logic [15:0]   ram [1 << SW];
  logic [15:0]   base;
  logic [PW-1:0] picked;
  logic [SW-1:0] update;                         // half updated in this cycle
  logic          update_started;
  logic          update_low_read;
  logic          update_high_read;
  logic [PW-1:0] add;
  logic [16:0]   sum;
  logic          carry;

  always_comb begin
    picked = '0;
    for (int i = 0; i < COUNT; i++)
      if (3'(i) == index) picked = pending[i];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      update           <= '0;
      update_started   <= 1'b0;
      update_low_read  <= 1'b0;
      update_high_read <= 1'b0;
      add              <= '0;
    end else begin
      update           <= active;
      update_started   <= started;
      update_low_read  <= read_low;
      update_high_read <= read_high;
      add              <= picked;
    end

  // The first round writes zeros. Where the round leaves an entry free, that
  // entry stays at its initial zero and is read instead of masking the sum.
  if (ROUND < (1 << SW)) begin : g_zero_entry
    initial ram[ZERO] = '0;
    assign base = ram[update_started ? update : SW'(ZERO)];
  end else begin : g_zero_mask
    assign base = update_started ? ram[update] : 16'd0;
  end
  assign sum  = {1'b0, base} + 17'(update[0] ? PW'(carry) : add);

  always_ff @(posedge clk)
    ram[update] <= sum[15:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) carry <= 1'b0;
    else     carry <= sum[16];

  // REGISTER SLAVE
  // The counters are read-only, so writes are acknowledged and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] wdata_ignored;
  /* verilator lint_on UNUSEDSIGNAL */
  assign wdata_ignored = reg_wdata;

  logic listed;

  assign listed = !reg_we && reg_addr[15:3] == '0 && {1'b0, reg_addr[2:0]} < 4'(COUNT);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      waiting   <= 1'b0;
      want      <= '0;
      read_high <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      if (reg_req && listed) begin
        waiting <= 1'b1;
        want    <= reg_addr[2:0];
      end else if (read_low) begin
        waiting <= 1'b0;
      end
      read_high <= read_low;
      reg_ack   <= (reg_req && !listed) || update_high_read;
    end

  // The read data is only looked at with reg_ack, so it has no reset.
  always_ff @(posedge clk)
    if (reg_req && !listed) reg_rdata <= '0;
    else begin
      if (update_low_read)  reg_rdata[15:0]  <= sum[15:0];
      if (update_high_read) reg_rdata[31:16] <= sum[15:0];
    end

endmodule
