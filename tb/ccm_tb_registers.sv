module ccm_tb_registers
  import ccm_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  bit busy = 0;
  bit ack_seen = 0;
  int timeout = 3000;

  // one access at a time, handed to the clocked process below
  bit start = 0;
  bit done = 0;
  bit start_write = 0;
  logic [5:0] start_index = '0;
  logic [31:0] start_data = '0;
  bit result_acked = 0;
  logic [31:0] result_data = '0;
  int result_cycles = 0;
  int waited = 0;
  bit active = 0;
  bit gap = 0;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(posedge reg_clk) begin
    if (active) begin
      if (!reg_rst_n) begin
        result_acked <= 0;
        reg_req <= 0;
        active <= 0;
        gap <= 1;
      end else if (reg_ack && reg_req) begin
        result_acked <= 1;
        result_data <= reg_rdata;
        result_cycles <= waited + 1;
        reg_req <= 0;
        active <= 0;
        gap <= 1;
      end else if (waited == timeout) begin
        fail($sformatf("register %s of index %h not acknowledged in %0d cycles",
                       start_write ? "write" : "read", start_index, timeout));
        result_acked <= 0;
        reg_req <= 0;
        active <= 0;
        gap <= 1;
      end
      waited <= waited + 1;
    end else if (gap) begin
      gap <= 0;
      done <= 1;
    end else if (start && !done) begin
      reg_req <= 1;
      reg_write <= start_write;
      reg_addr <= start_index;
      reg_wdata <= start_data;
      active <= 1;
      waited <= 0;
    end
  end

  // one access: reset aborts it without an acknowledge
  task automatic access(input bit write, input logic [5:0] index, input logic [31:0] data,
                        output logic [31:0] read_data, output bit acked);
    while (busy)
      @(posedge reg_clk);
    busy = 1;
    start_write = write;
    start_index = index;
    start_data = data;
    done = 0;
    start = 1;
    while (!done)
      @(posedge reg_clk);
    start = 0;
    @(posedge reg_clk);
    done = 0;
    acked = result_acked;
    read_data = result_data;
    busy = 0;
  endtask

  task automatic write_register(input logic [5:0] index, input logic [31:0] data);
    logic [31:0] ignored;
    bit acked;
    access(1, index, data, ignored, acked);
  endtask

  task automatic read_register(input logic [5:0] index, output logic [31:0] data);
    bit acked;
    access(0, index, '0, data, acked);
  endtask

  // in shift mode the bench drives the port on the test clock edges itself
  task automatic shift_drive(bit request, logic [5:0] index);
    reg_req = request;
    reg_write = 0;
    reg_addr = index;
    reg_wdata = '0;
  endtask

  // acknowledge is one cycle long and only ends an access, also in capture mode until a
  // shift scans the register flops
  always @(posedge reg_clk) begin
    if (checking && reg_rst_n && register_functional) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      else if (reg_ack && !reg_req)
        fail("reg_ack with no access in progress");
      else if (reg_ack && ack_seen)
        fail("reg_ack high for more than one cycle");
    end
    ack_seen = reg_rst_n && reg_ack === 1'b1;
  end

endmodule
