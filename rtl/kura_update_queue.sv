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

  logic         ready;
  logic         accept;
  logic         push;
  logic [127:0] push_data;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic         head_valid;
  logic         fetch;
  logic [5:0]   fetch_address;
  logic [6:0]   level_next;

  // The link is registered on both sides for its 415 ps budget, and an accepted word is written to the register
  // file one cycle later. The data register loads in every cycle to keep update_valid off a 128-flop enable. The
  // reset term keeps a transfer out of a reset cycle.
  assign update_ready = ready & rst_n;
  assign accept = update_valid & update_ready;

  always_ff @(posedge clk) begin
    push_data <= update_data;
  end

  // level counts the words in the register file
  assign level_next = level + 7'(push) - 7'(request_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
      ready <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      head_valid <= 1'b0;
    end else begin
      push <= accept;
      ready <= sweep_done && !(level_next[6] || (level_next == 7'(QUEUE_DEPTH - 1) && accept));
      if (push)
        write_pointer <= write_pointer + 6'd1;
      if (request_take)
        read_pointer <= read_pointer + 6'd1;
      level <= level_next;
      head_valid <= fetch || (head_valid && !request_take);
    end
  end

  // prefetch of the head
  // A word written at an edge can be read from the next edge on, because the register file returns the old word
  // on a read of a row that is written in the same cycle.
  assign fetch_address = request_take ? read_pointer + 6'd1 : read_pointer;
  assign fetch = (!head_valid || request_take) && (level > 7'(request_take));
  assign request_valid = head_valid;

  // low and high halves
  kura_regfile_64x64 u_low (
    .clk           (clk),
    .read_enable   (fetch),
    .read_address  (fetch_address),
    .read_data     (request_data[63:0]),
    .write_enable  (push),
    .write_address (write_pointer),
    .write_data    (push_data[63:0]),
    .write_mask    ('1)
  );

  kura_regfile_64x64 u_high (
    .clk           (clk),
    .read_enable   (fetch),
    .read_address  (fetch_address),
    .read_data     (request_data[127:64]),
    .write_enable  (push),
    .write_address (write_pointer),
    .write_data    (push_data[127:64]),
    .write_mask    ('1)
  );

endmodule
