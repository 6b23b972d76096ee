`timescale 1ns/1ps

module mbx_tb_apb (
  input  logic pclk,
  input  logic presetn,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic pready,
  input  logic pslverr
);
  import mbx_tb_checker::*;

  longint edges;
  int low_edges;
  int high_edges;
  bit checking;
  bit access;
  bit reset_seen;

  // 0 drives the inputs at the falling edge
  real input_delay_ns = 0.0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    edges = 0;
    low_edges = 0;
    high_edges = 0;
    checking = 0;
    access = 0;
    reset_seen = 0;
  end

  // apb_pready follows the synchronized reset by two edges
  always @(posedge pclk) begin
    edges++;
    if (!presetn) begin
      low_edges++;
      high_edges = 0;
      reset_seen = 1;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    if (checking) begin
      if (low_edges >= 3 && pready !== 1'b0) fail($sformatf("apb_pready %b at pclk edge %0d of the APB reset", pready, low_edges));
      if (low_edges >= 3 && pslverr !== 1'b0) fail("apb_pslverr high during the APB reset");
      if (high_edges >= 1 && high_edges <= 2 && pready !== 1'b0) begin
        fail($sformatf("apb_pready %b at pclk edge %0d after the APB reset", pready, high_edges));
      end
      if (high_edges >= 3 && pready !== 1'b1) fail($sformatf("apb_pready %b out of reset", pready));
      if (low_edges >= 1 && low_edges <= 2 && pready !== 1'b1) begin
        fail($sformatf("apb_pready %b at pclk edge %0d after presetn fell", pready, low_edges));
      end
    end
  end

  // checks start once the first reset has acted
  task automatic start_checking();
    checking = 1;
  endtask

  task automatic drive_point();
    if (input_delay_ns > 0.0) begin
      #(input_delay_ns);
    end else begin
      @(negedge pclk);
    end
  endtask

  // A transfer opens its setup phase at the drive point after the next edge, so transfers in a row
  // complete three edges apart. With back_to_back set it opens at once, which must be at the drive
  // point where the previous transfer ended, and completes two edges after it.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                          output logic [31:0] data, output bit error, output longint done_edge,
                          input bit back_to_back = 0);
    int waits = 0;
    bit in_reset = 0;
    if (!back_to_back) begin
      @(posedge pclk);
      drive_point();
    end
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? value : 32'($urandom());
    @(posedge pclk);
    drive_point();
    penable = 1;
    access = 1;
    do begin
      @(posedge pclk);
      waits++;
      if (!presetn || high_edges < 4) in_reset = 1;
    end while (pready !== 1'b1);
    access = 0;
    if (waits > 1 && !in_reset) fail($sformatf("APB access to %h took %0d wait states", address, waits - 1));
    data = prdata;
    error = pslverr;
    done_edge = edges;
    if (pslverr === 1'bx || (!write && ^prdata === 1'bx)) fail($sformatf("APB access to %h returned unknown bits", address));
    drive_point();
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 12'($urandom());
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    longint done_edge;
    transfer(0, address, '0, data, error, done_edge);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value, output bit error);
    logic [31:0] data;
    longint done_edge;
    transfer(1, address, value, data, error, done_edge);
  endtask

  // open the access phase and hold it, for an access across the APB reset
  task automatic begin_read(input logic [11:0] address);
    @(posedge pclk);
    drive_point();
    psel = 1;
    penable = 0;
    pwrite = 0;
    paddr = address;
    @(posedge pclk);
    drive_point();
    penable = 1;
    access = 1;
  endtask

  task automatic finish_access(output logic [31:0] data, output bit error, output int waited);
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1);
    access = 0;
    data = prdata;
    error = pslverr;
    drive_point();
    psel = 0;
    penable = 0;
  endtask

endmodule
