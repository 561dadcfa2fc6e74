module kura_aging
  import kura_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          sweep_active,
  input  logic          aging_update_valid,
  input  aging_update_t aging_update,
  input  logic          read_request,
  input  logic [6:0]    read_row,
  output logic          read_ready,
  output logic [31:0]   low_word,
  output logic [31:0]   high_word
);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    CLEAR
  } aging_state_t;

  aging_state_t  state;
  logic [6:0]    zero_row;
  logic [6:0]    held_row;
  logic [63:0]   protect;
  logic [63:0]   read_data;
  logic          arrived_valid;
  aging_update_t arrived;
  logic          zeroing;
  logic          update;
  logic          update_set;
  logic [6:0]    update_row;
  logic [63:0]   update_mask;
  logic [6:0]    compare_row;
  logic [63:0]   kept;
  logic          clear;
  logic          write_enable;
  logic [6:0]    write_address;
  logic [63:0]   write_data;
  logic [63:0]   write_mask;

  // pipeline update
  // the update is registered before any logic because its wire from the east strip takes most of a cycle, and the
  // sweep flag with it; every update is delayed alike, so slot order holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid <= 1'b0;
      zeroing <= 1'b0;
    end else begin
      arrived_valid <= aging_update_valid;
      zeroing <= sweep_active;
    end
    arrived <= aging_update;
  end

  assign update = arrived_valid && (arrived.op == AGING_SET || arrived.op == AGING_CLEAR);
  assign update_set = arrived.op == AGING_SET;
  assign update_row = {arrived.way, arrived.bucket[8:4]};
  assign update_mask = 64'd1 << {arrived.bucket[3:0], arrived.slot};

  // write port, in order of priority
  assign clear = state != IDLE && !zeroing && !update;

  always_comb begin
    write_enable = 1'b1;
    write_address = held_row;
    write_data = '0;
    write_mask = ~protect;
    if (zeroing) begin
      write_address = zero_row;
      write_mask = '1;
    end else if (update) begin
      write_address = update_row;
      write_data = {64{update_set}};
      write_mask = update_mask;
    end else if (!clear) begin
      write_enable = 1'b0;
    end
  end

  // bits set since the read
  // a set at the read edge itself is missing from the read data, so it is kept like any later one
  assign compare_row = state == IDLE ? read_row : held_row;
  assign kept = update && update_set && update_row == compare_row ? update_mask : '0;

  assign read_ready = state == IDLE;
  assign low_word = read_data[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      zero_row <= '0;
      held_row <= '0;
      protect <= '0;
      high_word <= '0;
    end else begin
      if (zeroing)
        zero_row <= zero_row + 7'd1;

      case (state)
        IDLE: begin
          if (read_request) begin
            state <= CAPTURE;
            held_row <= read_row;
            protect <= kept;
          end
        end

        CAPTURE: begin
          high_word <= read_data[63:32];
          protect <= protect | kept;
          if (clear)
            state <= IDLE;
          else
            state <= CLEAR;
        end

        CLEAR: begin
          protect <= protect | kept;
          if (clear)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  kura_regfile_128x64 u_memory (
    .clk           (clk),
    .read_enable   (read_request),
    .read_address  (read_row),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

endmodule
