module kura_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;

  // two-flop synchronizer; rst_n is the destination domain's synchronized reset, or 1 for a reset synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b0;
      q <= 1'b0;
    end else begin
      first <= d;
      q <= first;
    end
  end

endmodule
