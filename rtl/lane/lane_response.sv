// The response path chooses the next beat for the spine from the write
// acknowledgements waiting in the queue and the complete read pairs in the
// collector. The two kinds take turns when both wait. Within each kind the
// lowest waiting entry at or above a start position wins, and the start moves
// up by one on every grant, so no entry waits more than one sweep.
module lane_response
  import bde_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int SLOTS = 8
) (
  input  logic                          clk_core,
  input  logic                          core_reset,
  input  logic                          div_reset_core,
  input  logic                          phase_last,

  input  logic [DEPTH-1:0]              ack_pending,
  output logic [DEPTH-1:0]              ack_take,
  input  logic [DEPTH*TAG_BITS-1:0]     entry_tag,
  input  logic [DEPTH-1:0]              entry_gen,
  input  logic [DEPTH*2-1:0]            entry_bank,

  input  logic [SLOTS-1:0]              read_complete,
  output logic [SLOTS-1:0]              read_take,
  input  logic [SLOTS-1:0]              slot_pair,
  input  logic [SLOTS*2-1:0]            slot_mask,
  input  logic [SLOTS*TAG_BITS-1:0]     slot_tag,
  input  logic [SLOTS-1:0]              slot_gen,
  input  logic [SLOTS*ROW_BITS-1:0]     slot_row,
  input  logic [SLOTS*PAIR_BITS-1:0]    slot_data,

  output logic                          offer_valid,
  input  logic                          offer_room,
  output logic                          offer_write,
  output logic                          offer_pair,
  output logic [1:0]                    offer_mask,
  output logic [TAG_BITS-1:0]           offer_tag,
  output logic                          offer_gen,
  output logic [ROW_BITS-1:0]           offer_row,
  output logic [PAIR_BITS-1:0]          offer_data
);

  logic [DEPTH-1:0] ack_above;
  logic [SLOTS-1:0] read_above;
  logic [DEPTH-1:0] ack_next;
  logic [SLOTS-1:0] read_next;
  logic [DEPTH-1:0] ack_chosen;
  logic [SLOTS-1:0] read_chosen;
  logic             read_turn;

  // The grants are registered ahead of the offer register and refilled only
  // once empty. The gap this leaves costs nothing, because the offer moves on
  // at most once a clk_div2 cycle.
  lane_round_robin #(
    .WIDTH (DEPTH)
  ) u_ack_arbiter (
    .request  (ack_pending),
    .above    (ack_above),
    .grant    (ack_next)
  );

  lane_round_robin #(
    .WIDTH (SLOTS)
  ) u_read_arbiter (
    .request  (read_complete),
    .above    (read_above),
    .grant    (read_next)
  );

  logic ack_ready;
  logic read_ready;
  logic load;
  logic choose_read;
  logic choose_ack;

  assign load = ~offer_valid | (phase_last & offer_room);
  assign choose_read = load & read_ready & (read_turn | ~ack_ready);
  assign choose_ack = load & ack_ready & ~choose_read;
  assign ack_take = choose_ack ? ack_chosen : '0;
  assign read_take = choose_read ? read_chosen : '0;

  always_ff @(posedge clk_core) begin
    if (core_reset || div_reset_core) begin
      ack_ready <= 1'b0;
      read_ready <= 1'b0;
      ack_chosen <= '0;
      read_chosen <= '0;
      ack_above <= '1;
      read_above <= '1;
    end else begin
      if (choose_ack) begin
        ack_ready <= 1'b0;
        ack_chosen <= '0;
      end else if (!ack_ready) begin
        ack_ready <= |ack_pending;
        ack_chosen <= ack_next;
        if (|ack_pending) begin
          ack_above <= ~ack_above[DEPTH-2] ? '1 : {ack_above[DEPTH-2:0], 1'b0};
        end
      end
      if (choose_read) begin
        read_ready <= 1'b0;
        read_chosen <= '0;
      end else if (!read_ready) begin
        read_ready <= |read_complete;
        read_chosen <= read_next;
        if (|read_complete) begin
          read_above <= ~read_above[SLOTS-2] ? '1 : {read_above[SLOTS-2:0], 1'b0};
        end
      end
    end
  end

  // acknowledgement fields
  logic [TAG_BITS-1:0] ack_tag;
  logic                ack_gen;
  logic [1:0]          ack_bank;

  always_comb begin
    ack_tag = '0;
    ack_gen = 1'b0;
    ack_bank = '0;
    for (int i = 0; i < DEPTH; i++) begin
      ack_tag = ack_tag | ({TAG_BITS{ack_chosen[i]}} & entry_tag[i*TAG_BITS +: TAG_BITS]);
      ack_gen = ack_gen | (ack_chosen[i] & entry_gen[i]);
      ack_bank = ack_bank | ({2{ack_chosen[i]}} & entry_bank[i*2 +: 2]);
    end
  end

  // read pair fields
  logic                 read_pair;
  logic [1:0]           read_mask;
  logic [TAG_BITS-1:0]  read_tag;
  logic                 read_gen;
  logic [ROW_BITS-1:0]  read_row;
  logic [PAIR_BITS-1:0] read_data;

  always_comb begin
    read_pair = 1'b0;
    read_mask = '0;
    read_tag = '0;
    read_gen = 1'b0;
    read_row = '0;
    read_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      read_pair = read_pair | (read_chosen[s] & slot_pair[s]);
      read_mask = read_mask | ({2{read_chosen[s]}} & slot_mask[s*2 +: 2]);
      read_tag = read_tag | ({TAG_BITS{read_chosen[s]}} & slot_tag[s*TAG_BITS +: TAG_BITS]);
      read_gen = read_gen | (read_chosen[s] & slot_gen[s]);
      read_row = read_row | ({ROW_BITS{read_chosen[s]}} & slot_row[s*ROW_BITS +: ROW_BITS]);
      read_data = read_data | ({PAIR_BITS{read_chosen[s]}} & slot_data[s*PAIR_BITS +: PAIR_BITS]);
    end
  end

  // offer register
  always_ff @(posedge clk_core) begin
    if (core_reset || div_reset_core) begin
      offer_valid <= 1'b0;
      read_turn <= 1'b0;
    end else if (load) begin
      offer_valid <= choose_read | choose_ack;
      if (choose_read) begin
        read_turn <= 1'b0;
      end else if (choose_ack) begin
        read_turn <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (choose_read) begin
      offer_write <= 1'b0;
      offer_pair <= read_pair;
      offer_mask <= read_mask;
      offer_tag <= read_tag;
      offer_gen <= read_gen;
      offer_row <= read_row;
      offer_data <= read_data;
    end else if (choose_ack) begin
      offer_write <= 1'b1;
      offer_pair <= ack_bank[1];
      offer_mask <= ack_bank[0] ? 2'b10 : 2'b01;
      offer_tag <= ack_tag;
      offer_gen <= ack_gen;
      offer_row <= '0;
    end
  end

endmodule
