// Lane crossbar. Each lane has one output register, and one shared pending
// register holds a second beat. A row's first beat goes to its lane register
// and its second beat waits in the pending register, so back-to-back rows to
// different lanes move one beat a clk_div2 cycle. The slot model takes its
// requests from the pending register. Every load decision uses register
// state only, and the lanes' ready inputs just clear their output registers.
// Responses are registered per lane, checked against the entry's generation,
// and read data is handed to the reply buffer as whole macro rows.
module bde_lane_crossbar
  import bde_pkg::*;
(
  input  logic                   clk_div2,
  input  logic                   div_reset,
  input  logic                   core_reset_div,

  input  logic                   offer_valid,
  input  logic [1:0]             offer_space,
  input  logic                   offer_write,
  input  logic [4:0]             offer_tag,
  input  logic                   offer_gen,
  input  logic [16:0]            offer_row_address,
  input  logic [1:0]             offer_pairs,
  input  logic [31:0]            offer_be,
  input  logic [255:0]           offer_data,
  input  logic [7:0]             offer_reply_row,
  output logic                   offer_taken,

  output logic [LANES-1:0]       lane_req_valid,
  input  logic [LANES-1:0]       lane_req_ready,
  output logic [LANES-1:0]       lane_req_write,
  output logic [LANES-1:0]       lane_req_pair,
  output logic [LANES*14-1:0]    lane_req_index,
  output logic [LANES*2-1:0]     lane_req_mask,
  output logic [LANES*16-1:0]    lane_req_be,
  output logic [LANES*128-1:0]   lane_req_data,
  output logic [LANES*5-1:0]     lane_req_tag,
  output logic [LANES-1:0]       lane_req_gen,
  output logic [LANES*8-1:0]     lane_req_row,
  input  logic [LANES-1:0]       lane_rsp_valid,
  output logic [LANES-1:0]       lane_rsp_ready,
  input  logic [LANES-1:0]       lane_rsp_write,
  input  logic [LANES-1:0]       lane_rsp_pair,
  input  logic [LANES*2-1:0]     lane_rsp_mask,
  input  logic [LANES*5-1:0]     lane_rsp_tag,
  input  logic [LANES-1:0]       lane_rsp_gen,
  input  logic [LANES*8-1:0]     lane_rsp_row,
  input  logic [LANES*128-1:0]   lane_rsp_data,

  output logic                   slot_req_valid,
  input  logic                   slot_req_ready,
  output logic                   slot_req_write,
  output logic [8:0]             slot_req_row,
  output logic [15:0]            slot_req_be,
  output logic [127:0]           slot_req_data,
  input  logic                   slot_rsp_valid,
  output logic                   slot_rsp_ready,
  input  logic [127:0]           slot_rsp_data,

  input  logic [TABLE_ENTRIES-1:0] entry_gen,

  output logic [LANES-1:0]       lane_write_valid,
  output logic [LANES-1:0]       lane_write_pair,
  output logic [LANES*8-1:0]     lane_write_row,
  output logic [LANES*128-1:0]   lane_write_data,
  input  logic [LANES-1:0]       lane_write_grant,
  output logic                   slot_write_valid,
  output logic                   slot_write_pair,
  output logic [7:0]             slot_write_row,
  output logic [127:0]           slot_write_data,
  input  logic                   slot_write_grant,

  output logic [9:0]             unit_count,
  output logic [9:0]             unit_tag
);

  localparam int SLOT = LANES;

  typedef struct packed {
    logic         write;
    logic         pair;
    logic [13:0]  index;
    logic [1:0]   mask;
    logic [15:0]  be;
    logic [127:0] data;
    logic [4:0]   tag;
    logic         gen;
    logic [7:0]   row;
  } beat_t;

  // beats of the offered row
  logic         offer_slot;
  logic         offer_lanes;
  logic [3:0]   destination;
  logic [13:0]  offer_index;
  beat_t        beat_low;
  beat_t        beat_high;
  beat_t        first_beat;
  logic         two_beats;

  assign offer_slot = offer_space == SPACE_SLOT_MODEL;
  assign offer_lanes = offer_space == SPACE_DESIGN;
  assign destination = offer_slot ? 4'(SLOT) : {1'b0, offer_row_address[2:0]};
  assign offer_index = offer_slot ? {6'b0, offer_row_address[7:0]} : offer_row_address[16:3];

  assign beat_low = '{write: offer_write, pair: 1'b0, index: offer_index,
                      mask: {|offer_be[15:8], |offer_be[7:0]}, be: offer_be[15:0],
                      data: offer_data[127:0], tag: offer_tag, gen: offer_gen, row: offer_reply_row};
  assign beat_high = '{write: offer_write, pair: 1'b1, index: offer_index,
                       mask: {|offer_be[31:24], |offer_be[23:16]}, be: offer_be[31:16],
                       data: offer_data[255:128], tag: offer_tag, gen: offer_gen, row: offer_reply_row};
  assign first_beat = offer_pairs[0] ? beat_low : beat_high;
  assign two_beats = &offer_pairs;

  // output registers
  logic [LANES-1:0] main_valid;
  beat_t            main_beat [LANES];
  logic [LANES-1:0] main_done;
  logic             pending_valid;
  logic [3:0]       pending_destination;
  beat_t            pending_beat;
  logic             pending_to_slot;
  logic             slot_half;
  logic             slot_push;

  logic             pending_moves;
  logic             pending_free;
  logic             main_open;
  logic             offer_allowed;
  logic             lane_taken;
  logic             slot_place;
  logic             slot_taken;
  logic             to_main;
  logic             to_pending;
  beat_t            pending_load;

  assign pending_to_slot = pending_destination == 4'(SLOT);
  assign pending_moves = pending_valid && !pending_to_slot && !main_valid[pending_destination[2:0]];
  assign pending_free = !pending_valid || pending_moves;
  assign main_open = !main_valid[destination[2:0]] && !(pending_valid && pending_destination == destination);

  // Lane rows wait out a core reset, because the lanes drop what they get.
  assign offer_allowed = offer_valid && (offer_slot || (offer_lanes && !core_reset_div));
  assign lane_taken = offer_allowed && !offer_slot && (two_beats ? (main_open && pending_free) : (main_open || pending_free));

  // The slot model is served from the pending register alone. A slot row of
  // two beats therefore takes two offers of the same row, which the
  // dispatcher repeats until it is taken, and slot_half marks the first.
  assign slot_place = offer_allowed && offer_slot && pending_free;
  assign slot_taken = slot_place && (!two_beats || slot_half);

  assign offer_taken = lane_taken || slot_taken;
  assign to_main = lane_taken && main_open;
  assign to_pending = (lane_taken && (two_beats || !main_open)) || slot_place;

  assign pending_load = !two_beats ? first_beat : (offer_slot && !slot_half) ? beat_low : beat_high;

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      slot_half <= 1'b0;
    end else if (slot_place && two_beats) begin
      slot_half <= !slot_half;
    end
  end

  for (genvar d = 0; d < LANES; d++) begin : g_main
    logic from_pending;
    logic from_offer;

    assign from_pending = pending_moves && pending_destination[2:0] == 3'(d);
    assign from_offer = to_main && destination[2:0] == 3'(d);

    always_ff @(posedge clk_div2) begin
      if (div_reset || core_reset_div) begin
        main_valid[d] <= 1'b0;
      end else if (from_pending || from_offer) begin
        main_valid[d] <= 1'b1;
      end else if (main_done[d]) begin
        main_valid[d] <= 1'b0;
      end
    end

    always_ff @(posedge clk_div2) begin
      if (from_pending) begin
        main_beat[d] <= pending_beat;
      end else if (from_offer) begin
        main_beat[d] <= first_beat;
      end
    end
  end

  // A load goes ahead of the core-reset clear, because slot rows are still
  // taken in a core reset and only a lane beat may be dropped.
  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      pending_valid <= 1'b0;
      pending_destination <= '0;
    end else if (to_pending) begin
      pending_valid <= 1'b1;
      pending_destination <= destination;
    end else if (core_reset_div && !pending_to_slot) begin
      pending_valid <= 1'b0;
    end else if (pending_moves || slot_push) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (to_pending) begin
      pending_beat <= pending_load;
    end
  end

  // lane request ports
  for (genvar k = 0; k < LANES; k++) begin : g_lane_request
    assign main_done[k] = main_valid[k] && lane_req_ready[k];
    assign lane_req_valid[k] = main_valid[k];
    assign lane_req_write[k] = main_beat[k].write;
    assign lane_req_pair[k] = main_beat[k].pair;
    assign lane_req_index[14*k +: 14] = main_beat[k].index;
    assign lane_req_mask[2*k +: 2] = main_beat[k].mask;
    assign lane_req_be[16*k +: 16] = main_beat[k].be;
    assign lane_req_data[128*k +: 128] = main_beat[k].data;
    assign lane_req_tag[5*k +: 5] = main_beat[k].tag;
    assign lane_req_gen[k] = main_beat[k].gen;
    assign lane_req_row[8*k +: 8] = main_beat[k].row;
  end

  // slot model requests
  // The slot model raises req_ready only when it has done the row, and
  // takes no request until its response has gone, so one entry is enough.
  typedef struct packed {
    logic       write;
    logic       pair;
    logic [4:0] tag;
    logic [7:0] row;
  } slot_entry_t;

  slot_entry_t slot_first;
  logic        slot_held;
  logic        slot_pop;

  assign slot_req_valid = pending_valid && pending_to_slot && !slot_held;
  assign slot_req_write = pending_beat.write;
  assign slot_req_row = {pending_beat.index[7:0], pending_beat.pair};
  assign slot_req_be = pending_beat.be;
  assign slot_req_data = pending_beat.data;
  assign slot_push = slot_req_valid && slot_req_ready;

  assign slot_write_valid = slot_held && slot_rsp_valid && !slot_first.write;
  assign slot_write_pair = slot_first.pair;
  assign slot_write_row = slot_first.row;
  assign slot_write_data = slot_rsp_data;
  assign slot_rsp_ready = slot_first.write || slot_write_grant;
  assign slot_pop = slot_held && slot_rsp_valid && slot_rsp_ready;

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      slot_held <= 1'b0;
    end else if (slot_push) begin
      slot_held <= 1'b1;
    end else if (slot_pop) begin
      slot_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (slot_push) begin
      slot_first <= '{write: pending_beat.write, pair: pending_beat.pair,
                      tag: pending_beat.tag, row: pending_beat.row};
    end
  end

  assign unit_count[9:5] = {4'b0, slot_pop};
  assign unit_tag[9:5] = slot_first.tag;

  // lane responses
  logic [LANES-1:0]   unit_ready;
  logic [LANES*5-1:0] ready_tag;
  logic [LANES*2-1:0] ready_count;
  logic [LANES-1:0]   returned;

  for (genvar k = 0; k < LANES; k++) begin : g_lane_response
    logic         held;
    logic         checked;
    logic         fresh;
    logic         written;
    logic         ready;
    logic         write;
    logic         pair;
    logic [1:0]   mask;
    logic [4:0]   tag;
    logic         gen;
    logic [7:0]   row;
    logic [127:0] data;
    logic         capture;
    logic         usable;
    logic         dropped;
    logic         consumed;

    // The generation is compared one cycle after capture, from registers.
    assign capture = lane_rsp_valid[k] && ready;
    assign usable = held && checked && fresh && !core_reset_div;
    assign dropped = held && checked && !fresh;
    assign consumed = dropped || returned[k];
    assign unit_ready[k] = usable && (write || written);

    // Ready comes from a register, so a lane gets one response in three
    // cycles, which is more than its share of any transaction.
    // A core reset empties the register and keeps taking responses, so the
    // lane drains and nothing held can match a later generation again.
    always_ff @(posedge clk_div2) begin
      if (div_reset) begin
        held <= 1'b0;
        checked <= 1'b0;
        written <= 1'b0;
        ready <= 1'b0;
      end else if (core_reset_div) begin
        held <= 1'b0;
        checked <= 1'b0;
        written <= 1'b0;
        ready <= 1'b1;
      end else begin
        held <= (held && !consumed) || capture;
        checked <= held && !consumed;
        written <= held && !consumed && (written || lane_write_grant[k]);
        ready <= !((held && !consumed) || capture);
      end
    end

    always_ff @(posedge clk_div2) begin
      fresh <= gen == entry_gen[tag];
      if (capture) begin
        write <= lane_rsp_write[k];
        pair <= lane_rsp_pair[k];
        mask <= lane_rsp_mask[2*k +: 2];
        tag <= lane_rsp_tag[5*k +: 5];
        gen <= lane_rsp_gen[k];
        row <= lane_rsp_row[8*k +: 8];
        data <= lane_rsp_data[128*k +: 128];
      end
    end

    assign lane_rsp_ready[k] = ready;
    assign lane_write_valid[k] = usable && !write && !written;
    assign lane_write_pair[k] = pair;
    assign lane_write_row[8*k +: 8] = row;
    assign lane_write_data[128*k +: 128] = data;
    assign ready_tag[5*k +: 5] = tag;

    // An acknowledgement returns one unit for each word in its mask, and a
    // read response one unit for the pair.
    assign ready_count[2*k +: 2] = write ? {1'b0, mask[0]} + {1'b0, mask[1]} : 2'd1;
  end

  // One entry a cycle gets its units back, from every lane that has units
  // of that entry, so the table needs only one port for the lanes. The entry
  // is chosen a cycle ahead, among the units that are not returned now, to
  // keep the choice off the path into the table.
  logic [2:0]       return_pointer;
  logic [2:0]       next_lane;
  logic             next_any;
  logic [4:0]       return_tag;
  logic [4:0]       return_count;
  logic [LANES-1:0] waiting;

  always_comb begin
    return_count = '0;
    for (int k = 0; k < LANES; k++) begin
      returned[k] = unit_ready[k] && ready_tag[5*k +: 5] == return_tag;
      if (returned[k]) begin
        return_count = return_count + {3'b0, ready_count[2*k +: 2]};
      end
    end
  end

  assign waiting = unit_ready & ~returned;

  bde_round_robin u_return_pick (
    .request (waiting),
    .pointer (return_pointer),
    .found   (next_any),
    .winner  (next_lane)
  );

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      return_pointer <= '0;
      return_tag <= '0;
    end else if (next_any) begin
      return_pointer <= next_lane + 3'd1;
      return_tag <= ready_tag[5*next_lane +: 5];
    end
  end

  assign unit_count[4:0] = return_count;
  assign unit_tag[4:0] = return_tag;

endmodule
