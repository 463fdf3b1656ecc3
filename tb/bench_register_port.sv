// Register port driver

`timescale 1ns / 1ps

module bench_register_port
  import bench_pkg::*;
(
  input  logic        clock,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_irq
);

  int ack_limit = 3000;
  bit busy = 0;
  int next_ticket = 0;
  int now_serving = 0;
  bit in_reset = 1;
  longint accesses = 0;
  realtime slow_until = 0.0;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'h0;
    reg_wdata = 32'h0;
  end

  // Acknowledge only a held request, for one cycle

  always @(posedge clock) begin
    if (reg_ack === 1'b1 && reg_req !== 1'b1 && !in_reset)
      fail($sformatf("register port: acknowledge with no request held (address %03h)", reg_addr));
    if (^reg_ack === 1'bx && !in_reset)
      fail("register port: acknowledge unknown");
  end

  // Request handshake, driven from the clock edge so the design never sees a change mid-cycle
  bit start = 0;
  bit done = 0;
  bit request_write;
  bit [11:0] request_address;
  bit [31:0] request_data;
  bit [31:0] answer;
  int waited = 0;
  int waited_in_reset = 0;

  // Count clock edges, so that a run can time an acknowledge to the cycle
  longint edge_count = 0;
  longint ack_edge = 0;

  always @(posedge clock) begin
    edge_count++;
    if (reg_req === 1'b1 && reg_ack === 1'b1) begin
      answer = reg_rdata;
      ack_edge = edge_count;
      reg_req <= 1'b0;
      reg_we <= 1'b0;
      done = 1;
    end else if (reg_req === 1'b1) begin
      waited++;
      if (in_reset)
        waited_in_reset++;
      if (waited == ack_limit)
        fail($sformatf("register port: no acknowledge for %s %03h after %0d cycles", request_write ? "write" : "read",
                       request_address, waited));
    end else if (start) begin
      start = 0;
      waited = 0;
      waited_in_reset = 0;
      reg_req <= 1'b1;
      reg_we <= request_write;
      reg_addr <= request_address;
      reg_wdata <= request_data;
    end
  end

  // One access: hold the request until its acknowledge, then leave a gap
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data, output bit [31:0] result);
    int bound;
    int ticket;

    // Serve callers in turn, since several processes may share the port
    ticket = next_ticket;
    next_ticket++;
    wait (now_serving == ticket);
    busy = 1;
    request_write = write;
    request_address = address;
    request_data = data;
    done = 0;
    start = 1;
    wait (done);
    bound = (write && address == 12'h028) ? 64 : 8;
    if (in_reset || $realtime < slow_until || waited_in_reset > 0)
      bound = 280 + waited_in_reset;
    if (waited > bound)
      fail($sformatf("register port: %s %03h acknowledged after %0d cycles, bound %0d", write ? "write" : "read",
                     address, waited, bound));
    result = answer;
    accesses++;
    @(posedge clock);
    busy = 0;
    now_serving++;
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    access(1, address, data, unused);
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data);
    access(0, address, 0, data);
  endtask

endmodule
