module kura_aging
  import kura_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          sweep_active,
  input  logic          aging_update_valid,
  input  aging_update_t aging_update,
  input  logic          register_read_request,
  input  logic [6:0]    register_read_row,
  output logic          register_read_grant,
  input  logic          register_read_cancel,
  input  logic          engine_read_request,
  input  logic [6:0]    engine_read_row,
  input  logic [5:0]    engine_read_bit,
  output logic          engine_read_grant,
  output logic          engine_read_value,
  output logic [31:0]   low_word,
  output logic [31:0]   high_word
);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    CLEAR
  } aging_state_t;

  aging_state_t  state;
  logic          register_turn;
  logic          read;
  logic [6:0]    read_row;
  logic          cancel;
  logic [6:0]    zero_row;
  logic [6:0]    held_row;
  logic          held_engine;
  logic [5:0]    held_bit;
  logic [63:0]   clear_mask;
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

  // read port
  // the register port and the engine take turns when both wait, so neither can hold the other off
  assign register_read_grant = state == IDLE && register_read_request && (register_turn || !engine_read_request);
  assign engine_read_grant = state == IDLE && engine_read_request && (!register_turn || !register_read_request);
  assign read = register_read_grant || engine_read_grant;
  assign read_row = engine_read_grant ? engine_read_row : register_read_row;
  assign cancel = state == CAPTURE && !held_engine && register_read_cancel;

  // write port, in order of priority
  assign clear = state != IDLE && !zeroing && !update && !cancel;
  assign clear_mask = held_engine ? 64'd1 << held_bit : '1;

  always_comb begin
    write_enable = 1'b1;
    write_address = held_row;
    write_data = '0;
    write_mask = clear_mask & ~protect;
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

  assign low_word = read_data[31:0];
  assign engine_read_value = read_data[held_bit];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      register_turn <= 1'b1;
      zero_row <= '0;
      held_row <= '0;
      held_engine <= 1'b0;
      held_bit <= '0;
      protect <= '0;
      high_word <= '0;
    end else begin
      if (zeroing)
        zero_row <= zero_row + 7'd1;

      case (state)
        IDLE: begin
          if (read) begin
            state <= CAPTURE;
            register_turn <= engine_read_grant;
            held_row <= read_row;
            held_engine <= engine_read_grant;
            held_bit <= engine_read_bit;
            protect <= kept;
          end
        end

        // a cancelled register read leaves the row and AGING_HIGH as they were
        CAPTURE: begin
          if (!held_engine && !cancel)
            high_word <= read_data[63:32];
          protect <= protect | kept;
          if (clear || cancel)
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
    .read_enable   (read),
    .read_address  (read_row),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

endmodule
