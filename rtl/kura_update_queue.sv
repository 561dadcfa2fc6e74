module kura_update_queue
  import kura_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sweep_done,
  input  logic         update_valid,
  input  logic [127:0] update_data,
  output logic         update_ready,
  output logic         request_valid,
  output logic [127:0] request_data,
  input  logic         request_take,
  output logic [6:0]   level
);

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       ready;
  logic       head_valid;
  logic       push;
  logic       fetch;
  logic       last_but_one;
  logic       full_next;
  logic [5:0] fetch_address;

  // ready is registered for the port budget; the reset term keeps a transfer out of a reset cycle
  assign update_ready = ready & rst_n;
  assign push = update_valid & update_ready;

  // prefetch of the head
  // A word written at an edge can be read from the next edge on, because the register file returns the old word
  // on a read of a row that is written in the same cycle.
  assign fetch_address = request_take ? read_pointer + 6'd1 : read_pointer;
  assign fetch = (!head_valid || request_take) && (level > {6'd0, request_take});

  assign last_but_one = level == 7'(QUEUE_DEPTH - 1);
  assign full_next = (level[6] && !request_take) || (last_but_one && push && !request_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      head_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 6'd1;
      if (request_take)
        read_pointer <= read_pointer + 6'd1;
      level <= level + 7'(push) - 7'(request_take);
      head_valid <= fetch || (head_valid && !request_take);
      ready <= sweep_done && !full_next;
    end
  end

  assign request_valid = head_valid;

  // low and high halves
  kura_regfile_64x64 u_low (
    .clk           (clk),
    .read_enable   (fetch),
    .read_address  (fetch_address),
    .read_data     (request_data[63:0]),
    .write_enable  (push),
    .write_address (write_pointer),
    .write_data    (update_data[63:0]),
    .write_mask    ('1)
  );

  kura_regfile_64x64 u_high (
    .clk           (clk),
    .read_enable   (fetch),
    .read_address  (fetch_address),
    .read_data     (request_data[127:64]),
    .write_enable  (push),
    .write_address (write_pointer),
    .write_data    (update_data[127:64]),
    .write_mask    ('1)
  );

endmodule
