module kura_sweep
  import kura_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic sweep_active,
  output logic front_sweep_active,
  output logic sweep_done,
  output logic [BUCKET_BITS-1:0] sweep_bucket
);

  logic started;
  logic last_bucket;

  // The count starts one edge after reset so that the first slot sampled out of reset clears bucket 0.
  // started equals the registered reset of each bank, and keep stops synthesis from merging it into one of them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_bucket <= '0;
    end else begin
      if (started && sweep_active) begin
        sweep_bucket <= sweep_bucket + 1'b1;
        if (sweep_bucket == BUCKET_BITS'(BUCKETS - 1)) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  // copies
  // The scheduler in the west strip has its own copy of sweep_active, and sweep_done is a flop of its own, so that
  // the register port and the queue in the south strip get it from beside them. The copies are kept, because
  // synthesis would merge them.
  assign last_bucket = started && sweep_active && (sweep_bucket == BUCKET_BITS'(BUCKETS - 1));

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_sweep_active <= 1'b1;
    end else if (last_bucket) begin
      front_sweep_active <= 1'b0;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
    end else if (last_bucket) begin
      sweep_done <= 1'b1;
    end
  end

endmodule
