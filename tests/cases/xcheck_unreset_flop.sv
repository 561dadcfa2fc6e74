// stand-in for kura_emt whose cfg_ack comes from a flop without reset; scripts/xcheck.sh must fail on it
module kura_emt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         lookup_valid,
  input  logic [103:0] lookup_key,
  input  logic [7:0]   lookup_tag,
  output logic         result_valid,
  output logic         result_hit,
  output logic [14:0]  result_value,
  output logic         result_error,
  output logic [7:0]   result_tag,
  input  logic         update_valid,
  input  logic [127:0] update_data,
  output logic         update_ready,
  output logic         update_status_valid,
  output logic [31:0]  update_status,
  input  logic         update_status_ready,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic [9:0] valid_delay;
  logic ack_toggle;

  always_ff @(posedge clk)
    valid_delay <= rst_n ? {valid_delay[8:0], lookup_valid} : 10'b0;

  always_ff @(posedge cfg_clk)
    ack_toggle <= ack_toggle ^ cfg_req;

  assign result_valid = valid_delay[9];
  assign result_hit = 1'b0;
  assign result_value = '0;
  assign result_error = 1'b0;
  assign result_tag = '0;
  assign update_ready = 1'b0;
  assign update_status_valid = 1'b0;
  assign update_status = '0;
  assign cfg_ack = ack_toggle;
  assign cfg_rdata = '0;
  assign scan_out = '0;

endmodule
