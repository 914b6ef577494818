// The gearbox moves request beats from clk_div2 to clk_core one word at a
// time and response beats back, as plain synchronous transfers. The core side
// finds the clk_div2 phase from a toggle flop sampled on clk_core and acts on
// the divided side's flops only in the core cycle that ends with a clk_div2
// edge. Both spine directions are registered at the pins with a skid, because
// spine_req_ready is registered here and spine_rsp_ready is seen a cycle late.
module lane_gearbox
  import bde_pkg::*;
#(
  parameter int SLOT_BITS = 3
) (
  input  logic                       clk_core,
  input  logic                       clk_div2,
  input  logic                       core_reset,
  input  logic                       div_reset,

  input  logic                       spine_req_valid,
  output logic                       spine_req_ready,
  input  logic                       spine_req_write,
  input  logic                       spine_req_pair,
  input  logic [WORD_INDEX_BITS-1:0] spine_req_index,
  input  logic [1:0]                 spine_req_mask,
  input  logic [2*WORD_BYTES-1:0]    spine_req_be,
  input  logic [PAIR_BITS-1:0]       spine_req_data,
  input  logic [TAG_BITS-1:0]        spine_req_tag,
  input  logic                       spine_req_gen,
  input  logic [ROW_BITS-1:0]        spine_req_row,

  output logic                       spine_rsp_valid,
  input  logic                       spine_rsp_ready,
  output logic                       spine_rsp_write,
  output logic                       spine_rsp_pair,
  output logic [1:0]                 spine_rsp_mask,
  output logic [TAG_BITS-1:0]        spine_rsp_tag,
  output logic                       spine_rsp_gen,
  output logic [ROW_BITS-1:0]        spine_rsp_row,
  output logic [PAIR_BITS-1:0]       spine_rsp_data,

  input  logic [WINDOW_BITS-1:0]     spine_win_occ,

  output logic                       div_reset_core,
  output logic                       phase_last,
  output logic [WINDOW_BITS-1:0]     window_bits,

  output logic                       word_valid,
  input  logic                       word_accept,
  output logic                       word_write,
  output logic                       word_pair,
  output logic [1:0]                 word_bank,
  output logic [1:0]                 word_mask,
  output logic [WORD_INDEX_BITS-1:0] word_index,
  output logic [WORD_BITS-1:0]       word_data,
  output logic [WORD_BYTES-1:0]      word_be,
  output logic [TAG_BITS-1:0]        word_tag,
  output logic                       word_gen,
  output logic [ROW_BITS-1:0]        word_row,
  output logic                       word_first,
  output logic                       word_no_response,
  output logic [SLOT_BITS-1:0]       word_slot_held,
  input  logic [SLOT_BITS-1:0]       word_slot,

  input  logic                       offer_valid,
  output logic                       offer_room,
  input  logic                       offer_write,
  input  logic                       offer_pair,
  input  logic [1:0]                 offer_mask,
  input  logic [TAG_BITS-1:0]        offer_tag,
  input  logic                       offer_gen,
  input  logic [ROW_BITS-1:0]        offer_row,
  input  logic [PAIR_BITS-1:0]       offer_data
);

  localparam int REQUEST_BITS = 1 + 1 + WORD_INDEX_BITS + 2 + 2 * WORD_BYTES + PAIR_BITS + TAG_BITS + 1 + ROW_BITS;
  localparam int RESPONSE_BITS = 1 + 1 + 2 + TAG_BITS + 1 + ROW_BITS + PAIR_BITS;

  // phase detection
  logic div_toggle;
  logic toggle_seen;
  logic core_reset_delayed;
  logic core_reset_stretch;
  logic core_reset_div;

  // A joint reset is the only time the toggle is cleared, so a reset of one
  // domain alone never disturbs the phase seen by the other.
  always_ff @(posedge clk_div2) begin
    if (div_reset && core_reset_div) begin
      div_toggle <= 1'b0;
    end else begin
      div_toggle <= ~div_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    toggle_seen <= div_toggle;
    phase_last <= toggle_seen ^ div_toggle;
  end

  // reset state across
  always_ff @(posedge clk_core) begin
    core_reset_delayed <= core_reset;
    core_reset_stretch <= core_reset | core_reset_delayed;
    div_reset_core <= div_reset;
  end

  always_ff @(posedge clk_div2) begin
    core_reset_div <= core_reset_stretch;
  end

  logic side_down;

  assign side_down = div_reset | core_reset_div;

  // window bits
  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      window_bits <= '0;
    end else begin
      window_bits <= spine_win_occ;
    end
  end

  // request pin register
  logic                    input_valid;
  logic [REQUEST_BITS-1:0] input_beat;

  always_ff @(posedge clk_div2) begin
    if (side_down) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= spine_req_valid & spine_req_ready;
    end
  end

  always_ff @(posedge clk_div2) begin
    input_beat <= {spine_req_write, spine_req_pair, spine_req_index, spine_req_mask, spine_req_be,
                   spine_req_data, spine_req_tag, spine_req_gen, spine_req_row};
  end

  // request skid buffer
  // Ready is decided before the pins are seen, so it counts a beat as coming
  // whenever ready is high. Two held beats and the pin register then cover
  // every beat sent while ready was high.
  logic [REQUEST_BITS-1:0] held_beat [2];
  logic                    read_pointer;
  logic                    write_pointer;
  logic [1:0]              held_count;
  logic [1:0]              held_count_next;
  logic                    head_valid;
  logic                    head_seen;
  logic [REQUEST_BITS-1:0] head_beat;
  logic                    head_take;
  logic                    bypass;
  logic                    push;
  logic                    pop_held;

  assign head_valid = ((held_count != 2'd0) | input_valid) & ~side_down;

  always_ff @(posedge clk_core) begin
    head_seen <= head_valid;
  end
  assign head_beat = (held_count != 2'd0) ? held_beat[read_pointer] : input_beat;
  assign bypass = (held_count == 2'd0) & head_take;
  assign push = input_valid & ~bypass;
  assign pop_held = head_take & (held_count != 2'd0);
  assign held_count_next = held_count + {1'b0, push} - {1'b0, pop_held};

  always_ff @(posedge clk_div2) begin
    if (side_down) begin
      held_count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      spine_req_ready <= 1'b0;
    end else begin
      held_count <= held_count_next;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop_held) begin
        read_pointer <= ~read_pointer;
      end
      spine_req_ready <= ({1'b0, held_count_next} + {2'b00, spine_req_ready}) <= 3'd1;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (push) begin
      held_beat[write_pointer] <= input_beat;
    end
  end

  // core side beat register
  logic                    beat_valid;
  logic [REQUEST_BITS-1:0] beat;
  logic [1:0]              beat_done;
  logic                    beat_no_response;
  logic [SLOT_BITS-1:0]    beat_slot;
  logic                    beat_write;
  logic                    beat_pair;
  logic [WORD_INDEX_BITS-1:0] beat_index;
  logic [1:0]              beat_mask;
  logic [2*WORD_BYTES-1:0] beat_be;
  logic [PAIR_BITS-1:0]    beat_data;
  logic [TAG_BITS-1:0]     beat_tag;
  logic                    beat_gen;
  logic [ROW_BITS-1:0]     beat_row;
  logic                    upper_word;
  logic                    last_word;
  logic                    beat_free;

  assign {beat_write, beat_pair, beat_index, beat_mask, beat_be, beat_data, beat_tag, beat_gen, beat_row} = beat;

  assign upper_word = ~(beat_mask[0] & ~beat_done[0]);
  assign last_word = upper_word | ~beat_mask[1];

  assign word_valid = beat_valid;
  assign word_write = beat_write;
  assign word_pair = beat_pair;
  assign word_bank = {beat_pair, upper_word};
  assign word_mask = beat_mask;
  assign word_index = beat_index;
  assign word_data = upper_word ? beat_data[WORD_BITS +: WORD_BITS] : beat_data[0 +: WORD_BITS];
  assign word_be = upper_word ? beat_be[WORD_BYTES +: WORD_BYTES] : beat_be[0 +: WORD_BYTES];
  assign word_tag = beat_tag;
  assign word_gen = beat_gen;
  assign word_row = beat_row;
  assign word_first = (beat_done == 2'b00);
  assign word_no_response = beat_no_response;
  assign word_slot_held = beat_slot;

  assign beat_free = ~beat_valid | (word_accept & last_word);
  assign head_take = phase_last & head_seen & beat_free & ~core_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
      beat_done <= 2'b00;
      beat_no_response <= 1'b0;
    end else if (head_take) begin
      beat_valid <= 1'b1;
      beat_done <= 2'b00;
      beat_no_response <= div_reset_core;
    end else begin
      if (word_accept) begin
        beat_done[upper_word] <= 1'b1;
        if (last_word) begin
          beat_valid <= 1'b0;
        end
      end
      // A divided reset drops a held read, but a held write still goes to the bank.
      if (div_reset_core) begin
        beat_no_response <= 1'b1;
        if (!beat_write) begin
          beat_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_take) begin
      beat <= head_beat;
    end
    if (word_accept && word_first) begin
      beat_slot <= word_slot;
    end
  end

  // response skid
  logic                     ready_seen;
  logic                     shown_valid;
  logic [RESPONSE_BITS-1:0] shown_beat;
  logic [RESPONSE_BITS-1:0] output_beat;
  logic                     resend;

  assign output_beat = {spine_rsp_write, spine_rsp_pair, spine_rsp_mask, spine_rsp_tag, spine_rsp_gen,
                        spine_rsp_row, spine_rsp_data};

  // A beat shown in the last cycle is known to have moved only now, through
  // the registered ready. One that did not move is shown again, and the beat
  // shown meanwhile waits in its place, so no beat is ever shown twice.
  assign resend = shown_valid & ~ready_seen;

  // The divided flops hold still for a whole clk_div2 cycle, so a copy taken
  // at the middle edge is exact in the cycle that ends with the next edge.
  always_ff @(posedge clk_core) begin
    offer_room <= ~resend & ~side_down;
  end

  always_ff @(posedge clk_div2) begin
    ready_seen <= spine_rsp_ready;
  end

  always_ff @(posedge clk_div2) begin
    if (side_down) begin
      spine_rsp_valid <= 1'b0;
      shown_valid <= 1'b0;
    end else begin
      shown_valid <= spine_rsp_valid;
      spine_rsp_valid <= resend | offer_valid;
    end
  end

  always_ff @(posedge clk_div2) begin
    shown_beat <= output_beat;
    if (resend) begin
      {spine_rsp_write, spine_rsp_pair, spine_rsp_mask, spine_rsp_tag, spine_rsp_gen,
       spine_rsp_row, spine_rsp_data} <= shown_beat;
    end else if (offer_valid) begin
      {spine_rsp_write, spine_rsp_pair, spine_rsp_mask, spine_rsp_tag, spine_rsp_gen,
       spine_rsp_row, spine_rsp_data} <= {offer_write, offer_pair, offer_mask, offer_tag, offer_gen,
                                          offer_row, offer_data};
    end
  end

endmodule
