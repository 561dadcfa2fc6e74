`timescale 1ns/1ps

interface kura_tb_if (
  input logic clk,
  input logic cfg_clk
);

  timeunit 1ps;
  timeprecision 1ps;

  // the bench class runs in ns, where $realtime reads whole units under Verilator
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic lookup_valid = 1'b0;
  logic [103:0] lookup_key = '0;
  logic [7:0] lookup_tag = '0;
  logic result_valid;
  logic result_hit;
  logic [14:0] result_value;
  logic result_error;
  logic [7:0] result_tag;

  logic update_valid = 1'b0;
  logic [127:0] update_data = '0;
  logic update_ready;
  logic update_status_valid;
  logic [31:0] update_status;
  logic update_status_ready = 1'b1;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

endinterface
