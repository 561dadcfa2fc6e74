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

  kura_emt dut (
    .clk                 (clk),
    .rst_n               (bus.rst_n),
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (bus.cfg_rst_n),
    .lookup_valid        (bus.lookup_valid),
    .lookup_key          (bus.lookup_key),
    .lookup_tag          (bus.lookup_tag),
    .result_valid        (bus.result_valid),
    .result_hit          (bus.result_hit),
    .result_value        (bus.result_value),
    .result_error        (bus.result_error),
    .result_tag          (bus.result_tag),
    .update_valid        (bus.update_valid),
    .update_data         (bus.update_data),
    .update_ready        (bus.update_ready),
    .update_status_valid (bus.update_status_valid),
    .update_status       (bus.update_status),
    .update_status_ready (bus.update_status_ready),
    .cfg_req             (bus.cfg_req),
    .cfg_write           (bus.cfg_write),
    .cfg_addr            (bus.cfg_addr),
    .cfg_wdata           (bus.cfg_wdata),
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
