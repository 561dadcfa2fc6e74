module kura_register_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  // only CONTROL[0] is writable, so one data bit crosses
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic        core_request,
  output logic        core_write,
  output logic [15:0] core_address,
  output logic        core_write_data,
  input  logic        core_acknowledge,
  input  logic        core_ready,
  input  logic [31:0] core_read_data
);

  logic cfg_reset_n;
  logic request;
  logic acknowledge;
  logic ready;
  logic request_rise;
  logic [1:0] request_seen;

  // register port reset
  kura_sync u_reset_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (cfg_rst_n),
    .q     (cfg_reset_n)
  );

  // front end
  // The reset reaches the front end two edges after the pin, so a request is passed only once cfg_req has been
  // sampled high at three edges in a row. A request raised as a reset ends is then cut by that reset before it is
  // passed, and is passed once afterwards.
  assign request_rise = cfg_req && &request_seen && !request && !acknowledge && ready && !cfg_ack;

  always_ff @(posedge cfg_clk) begin
    request_seen <= {request_seen[0], cfg_req};
  end

  // While the core side is in reset or sweeping, the request is held low. An access that was not yet
  // acknowledged rises again once ready returns, while cfg_ack stays high over one that was.
  // cfg_ack rises only while cfg_req is high and falls at the first edge that samples cfg_req low, so in the edges
  // before a register port reset reaches the front end an abandoned access is never acknowledged and an earlier
  // cfg_ack is already low. The next request still waits in request_rise for the core side's acknowledge to fall.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (request_rise)
        request <= 1'b1;
      else if (!cfg_req || !ready)
        request <= 1'b0;

      if (cfg_req && request && acknowledge && !cfg_ack) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= core_read_data;
      end else if (!cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // held request fields
  always_ff @(posedge cfg_clk) begin
    if (request_rise) begin
      core_write <= cfg_write;
      core_address <= cfg_addr;
      core_write_data <= cfg_wdata[0];
    end
  end

  // crossings
  kura_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (core_request)
  );

  // no reset here, so that the acknowledge and ready are still followed through a register port reset
  kura_sync u_acknowledge_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (core_acknowledge),
    .q     (acknowledge)
  );

  kura_sync u_ready_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready)
  );

endmodule
