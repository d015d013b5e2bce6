// CLOCK, RESET AND REGISTER PORT
logic        clk = 1'b0;
logic        rst = 1'b0;
logic        reg_req = 1'b0;
logic        reg_we = 1'b0;
logic [15:0] reg_addr = '0;
logic [31:0] reg_wdata = '0;
logic        reg_ack;
logic [31:0] reg_rdata;

initial begin
  #1.3;
  forever #(PERIOD / 2) clk = !clk;
end

// Raised after time 0, so that the asynchronous reset sees an edge.
initial #0.5 rst = 1'b1;

// RESULT BOOKKEEPING
int    case_errors;
int    total_pass;
int    total_fail;
string case_name;
int    cycle = 0;

function automatic void error(string msg);
  if (case_errors < 20) $display("    %s: %s (cycle %0d)", case_name, msg, cycle);
  case_errors++;
endfunction

task automatic report_case();
  if (acks != requests) error($sformatf("%0d acknowledges for %0d register requests", acks, requests));
  if (case_errors == 0) begin
    $display("PASS %s", case_name);
    total_pass++;
  end else begin
    $display("FAIL %s (%0d errors)", case_name, case_errors);
    total_fail++;
  end
endtask

// Inputs change only at the falling edge, and the monitors sample at the rising edge.
task automatic step(int n = 1);
  repeat (n) @(negedge clk);
endtask

// +case=name runs one case alone.
string only;

function automatic bit wanted(string name);
  return only == "" || only == name;
endfunction

// REGISTER ACCESS
// The monitor counts every acknowledge in acks and keeps the last one's edge and data.
int          acks;
int          ack_at;
logic [31:0] ack_data;
int          requests;

task automatic reg_access(bit we, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                          output int start);
  int seen;
  start     = cycle;
  seen      = acks;
  reg_req   = 1'b1;
  reg_we    = we;
  reg_addr  = addr;
  reg_wdata = wdata;
  requests++;
  @(negedge clk);
  reg_req = 1'b0;
  while (acks == seen && cycle - start <= 64) @(negedge clk);
  rdata = ack_data;
  if (acks == seen) error($sformatf("no acknowledge of 0x%04x", addr));
  else if (ack_at - start < 1 || ack_at - start > ACK_MAX)
    error($sformatf("acknowledge of 0x%04x %0d cycles after the request", addr, ack_at - start));
endtask

task automatic reg_write(logic [15:0] addr, logic [31:0] data);
  logic [31:0] unused;
  int at;
  reg_access(1'b1, addr, data, unused, at);
endtask

task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
  int at;
  reg_access(1'b0, addr, '0, data, at);
endtask
