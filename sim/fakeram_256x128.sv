module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];

    // upsets requested by the testbench, never on a row written at the same edge; Icarus cannot assign a package
    // variable, so the four-state run leaves them out
`ifndef KURA_NO_UPSETS
    if (kura_upset_pkg::pending != 0) begin
      for (int row = 0; row < 256; row++) begin
        if (kura_upset_pkg::pending != 0 && mem[row][119] && mem[row][118:15] == kura_upset_pkg::key
            && !(ce_in && we_in && addr_in == 8'(row))) begin
          mem[row] <= mem[row] ^ kura_upset_pkg::mask;
          kura_upset_pkg::pending = kura_upset_pkg::pending - 1;
          kura_upset_pkg::applied = kura_upset_pkg::applied + 1;
        end
      end
    end
`endif
  end

endmodule
