// The read pair collector holds each read request beat from its first queued
// word until its response leaves. Returned words land in the half of the pair
// that their bank owns, and a slot is complete once every word of its mask
// has arrived. A divided reset empties it, together with the reads in flight.
module lane_collector
  import bde_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                                 clk_core,
  input  logic                                 core_reset,
  input  logic                                 div_reset_core,

  output logic                                 slot_free_any,
  output logic [$clog2(SLOTS)-1:0]             slot_free_index,
  input  logic                                 slot_alloc,
  input  logic                                 alloc_pair,
  input  logic [1:0]                           alloc_mask,
  input  logic [TAG_BITS-1:0]                  alloc_tag,
  input  logic                                 alloc_gen,
  input  logic [ROW_BITS-1:0]                  alloc_row,

  input  logic [LANE_BANKS-1:0]                return_valid,
  input  logic [LANE_BANKS*$clog2(SLOTS)-1:0]  return_slot,
  input  logic [LANE_BANKS*WORD_BITS-1:0]      return_data,

  output logic [SLOTS-1:0]                     read_complete,
  input  logic [SLOTS-1:0]                     read_take,
  output logic [SLOTS-1:0]                     slot_pair,
  output logic [SLOTS*2-1:0]                   slot_mask,
  output logic [SLOTS*TAG_BITS-1:0]            slot_tag,
  output logic [SLOTS-1:0]                     slot_gen,
  output logic [SLOTS*ROW_BITS-1:0]            slot_row,
  output logic [SLOTS*PAIR_BITS-1:0]           slot_data
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [SLOTS-1:0] valid;
  logic [1:0]       arrived [SLOTS];

  // free slot
  always_comb begin
    slot_free_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!valid[s]) begin
        slot_free_index = SLOT_BITS'(s);
      end
    end
  end

  assign slot_free_any = ~&valid;

  // words arriving this cycle, by slot and half
  logic [1:0] landing [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int half = 0; half < 2; half++) begin
        landing[s][half] = (return_valid[half] & (return_slot[half*SLOT_BITS +: SLOT_BITS] == SLOT_BITS'(s)))
                         | (return_valid[2 + half] & (return_slot[(2 + half)*SLOT_BITS +: SLOT_BITS] == SLOT_BITS'(s)));
      end
    end
  end

  // slot state
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (core_reset || div_reset_core) begin
        valid[s] <= 1'b0;
        arrived[s] <= 2'b00;
      end else if (slot_alloc && slot_free_index == SLOT_BITS'(s)) begin
        valid[s] <= 1'b1;
        arrived[s] <= 2'b00;
      end else begin
        if (read_take[s]) begin
          valid[s] <= 1'b0;
        end
        arrived[s] <= arrived[s] | landing[s];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_alloc && slot_free_index == SLOT_BITS'(s)) begin
        slot_pair[s] <= alloc_pair;
        slot_mask[s*2 +: 2] <= alloc_mask;
        slot_tag[s*TAG_BITS +: TAG_BITS] <= alloc_tag;
        slot_gen[s] <= alloc_gen;
        slot_row[s*ROW_BITS +: ROW_BITS] <= alloc_row;
      end
    end
  end

  // data halves, even bank low
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar half = 0; half < 2; half++) begin : g_half
      always_ff @(posedge clk_core) begin
        if (landing[s][half]) begin
          if (slot_pair[s]) begin
            slot_data[s*PAIR_BITS + half*WORD_BITS +: WORD_BITS] <= return_data[(2 + half)*WORD_BITS +: WORD_BITS];
          end else begin
            slot_data[s*PAIR_BITS + half*WORD_BITS +: WORD_BITS] <= return_data[half*WORD_BITS +: WORD_BITS];
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      read_complete[s] = valid[s] & ((arrived[s] | ~slot_mask[s*2 +: 2]) == 2'b11);
    end
  end

endmodule
