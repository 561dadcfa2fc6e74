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

  // link registers
  // the data register loads every cycle to keep update_valid, which arrives 415 ps late, off a 128-flop enable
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
  // a word is read no earlier than the edge after its write, since a read of a row written at the same edge
  // returns the old word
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
