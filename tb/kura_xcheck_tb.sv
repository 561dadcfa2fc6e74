`timescale 1ns/1ps

module kura_xcheck_tb;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic lookup_valid;
  logic [103:0] lookup_key;
  logic [7:0] lookup_tag;
  logic update_valid;
  logic [127:0] update_data;
  logic update_status_ready;
  logic cfg_req;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;

  wire result_valid;
  wire result_hit;
  wire [14:0] result_value;
  wire result_error;
  wire [7:0] result_tag;
  wire update_ready;
  wire update_status_valid;
  wire [31:0] update_status;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [kura_pkg::SCAN_CHAINS-1:0] scan_out;

  kura_emt dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_rst_n),
    .lookup_valid        (lookup_valid),
    .lookup_key          (lookup_key),
    .lookup_tag          (lookup_tag),
    .result_valid        (result_valid),
    .result_hit          (result_hit),
    .result_value        (result_value),
    .result_error        (result_error),
    .result_tag          (result_tag),
    .update_valid        (update_valid),
    .update_data         (update_data),
    .update_ready        (update_ready),
    .update_status_valid (update_status_valid),
    .update_status       (update_status),
    .update_status_ready (update_status_ready),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out)
  );

  wire [5:0] control = {result_valid, result_hit, result_error, update_ready, update_status_valid, cfg_ack};
  integer unknown_cycles = 0;
  integer checked_cycles = 0;
  integer lookups = 0;
  integer results = 0;
  bit checking = 1'b0;

  always #0.4165 clk = (clk === 1'b0);

  always #2.0 cfg_clk = (cfg_clk === 1'b0);

  // every control output is known in every core cycle once both resets have acted
  always @(posedge clk)
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (^control === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 10)
          $display("XCHECK: at %0.3f ns result_valid %b result_hit %b result_error %b update_ready %b update_status_valid %b cfg_ack %b",
                   $realtime, result_valid, result_hit, result_error, update_ready, update_status_valid, cfg_ack);
      end
      if (result_valid === 1'b1)
        results = results + 1;
    end

  task automatic lookup(input logic [103:0] key);
    @(posedge clk);
    lookup_valid <= 1'b1;
    lookup_key <= key;
    lookup_tag <= key[7:0];
    @(posedge clk);
    lookup_valid <= 1'b0;
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    lookup_valid = 1'b0;
    update_valid = 1'b0;
    update_status_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;

    // both resets, long enough for the register port synchronizer at 4 ns
    repeat (30) @(posedge clk);
    checking = 1'b1;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    // lookups in the sweep, idle, then lookups on the cleared table
    lookup(104'h1);
    lookup(104'h0123_4567_89ab_cdef_0123_4567_89);
    repeat (600) @(posedge clk);
    for (int index = 0; index < 8; index++) begin
      lookup({13{index[7:0] + 8'h35}});
      lookups = lookups + 1;
    end
    repeat (30) @(posedge clk);

    if (unknown_cycles != 0 || results != lookups + 2) begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output, %0d results for %0d lookups", unknown_cycles,
               results, lookups + 2);
      $fatal(1);
    end
    $display("XCHECK PASS: no control output unknown in %0d cycles from reset on", checked_cycles);
    $finish;
  end

endmodule
