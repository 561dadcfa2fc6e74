`timescale 1ns/1ps

module kura_emt_tb;

  import kura_tb_pkg::*;

  real period_ns = 0.833;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [kura_pkg::SCAN_CHAINS-1:0] scan_out;

  kura_tb_if bus (
    .clk     (clk),
    .cfg_clk (cfg_clk)
  );

  // The design's inputs are copied from the interface at the falling edge of their clock. The bench writes the
  // interface through a virtual interface from class code, at or after the rising edge, and Verilator 5.046 then
  // re-evaluates no continuous assignment or event control that reads such a member (Verilator issues 4780 and
  // 6175). In the sign-off gate simulation of the routed top, a gate fed straight from lookup_key and lookup_valid
  // kept its start-up value and every lookup missed. The design samples its inputs at the rising edge, so it sees
  // the same values as before; an access that the register port's bench starts between a falling and a rising edge
  // of cfg_clk reaches the design one cfg_clk cycle later.
  logic rst_n_in;
  logic lookup_valid_in;
  logic [103:0] lookup_key_in;
  logic [7:0] lookup_tag_in;
  logic update_valid_in;
  logic [127:0] update_data_in;
  logic update_status_ready_in;
  logic cfg_rst_n_in;
  logic cfg_req_in;
  logic cfg_write_in;
  logic [15:0] cfg_addr_in;
  logic [31:0] cfg_wdata_in;
  function automatic void copy_core_inputs();
    rst_n_in = bus.rst_n;
    lookup_valid_in = bus.lookup_valid;
    lookup_key_in = bus.lookup_key;
    lookup_tag_in = bus.lookup_tag;
    update_valid_in = bus.update_valid;
    update_data_in = bus.update_data;
    update_status_ready_in = bus.update_status_ready;
  endfunction
  function automatic void copy_cfg_inputs();
    cfg_rst_n_in = bus.cfg_rst_n;
    cfg_req_in = bus.cfg_req;
    cfg_write_in = bus.cfg_write;
    cfg_addr_in = bus.cfg_addr;
    cfg_wdata_in = bus.cfg_wdata;
  endfunction
  initial begin
    copy_core_inputs();
    copy_cfg_inputs();
  end
  always @(negedge clk)
    copy_core_inputs();
  always @(negedge cfg_clk)
    copy_cfg_inputs();

  kura_emt dut (
    .clk                 (clk),
    .rst_n               (rst_n_in),
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_rst_n_in),
    .lookup_valid        (lookup_valid_in),
    .lookup_key          (lookup_key_in),
    .lookup_tag          (lookup_tag_in),
    .result_valid        (bus.result_valid),
    .result_hit          (bus.result_hit),
    .result_value        (bus.result_value),
    .result_error        (bus.result_error),
    .result_tag          (bus.result_tag),
    .update_valid        (update_valid_in),
    .update_data         (update_data_in),
    .update_ready        (bus.update_ready),
    .update_status_valid (bus.update_status_valid),
    .update_status       (bus.update_status),
    .update_status_ready (update_status_ready_in),
    .cfg_req             (cfg_req_in),
    .cfg_write           (cfg_write_in),
    .cfg_addr            (cfg_addr_in),
    .cfg_wdata           (cfg_wdata_in),
    .cfg_ack             (bus.cfg_ack),
    .cfg_rdata           (bus.cfg_rdata),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out)
  );

  kura_bench bench = new(bus);

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the register port clock starts off the core edges so that the two domains drift
  initial begin
    #1.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  always @(posedge clk)
    bench.core_edge();

  always @(posedge cfg_clk)
    bench.cfg_edge();

  initial
    bench.run();

endmodule
