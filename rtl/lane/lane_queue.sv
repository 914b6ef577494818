// The host request queue holds one host word access an entry, with an age
// matrix for oldest-first picks and a same-word matrix that keeps accesses to
// one word in queue order. Picks, outcomes and insertion meet in one cycle,
// and the ready bits for the next pick come from the next state. A picked
// entry stays valid and blocks its same-word successors until its registered
// outcome commits it, and a retry simply makes it ready again.
module lane_queue
  import bde_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int SLOTS = 8
) (
  input  logic                                 clk_core,
  input  logic                                 core_reset,
  input  logic                                 div_reset_core,

  input  logic                                 word_valid,
  output logic                                 word_accept,
  input  logic                                 word_write,
  input  logic [1:0]                           word_bank,
  input  logic [WORD_INDEX_BITS-1:0]           word_index,
  input  logic [WORD_BITS-1:0]                 word_data,
  input  logic [WORD_BYTES-1:0]                word_be,
  input  logic [TAG_BITS-1:0]                  word_tag,
  input  logic                                 word_gen,
  input  logic                                 word_first,
  input  logic                                 word_no_response,
  input  logic [$clog2(SLOTS)-1:0]             word_slot_held,
  output logic [$clog2(SLOTS)-1:0]             word_slot,

  input  logic                                 slot_free_any,
  input  logic [$clog2(SLOTS)-1:0]             slot_free_index,
  output logic                                 slot_alloc,

  input  logic [LANE_BANKS-1:0]                bank_free,
  output logic [LANE_BANKS*DEPTH-1:0]          ready_bank,
  output logic [DEPTH*DEPTH-1:0]               age,
  input  logic [LANE_BANKS*DEPTH-1:0]          pick,

  output logic [LANE_BANKS-1:0]                candidate_valid,
  output logic [LANE_BANKS-1:0]                candidate_write,
  output logic [LANE_BANKS*WORD_INDEX_BITS-1:0] candidate_index,
  output logic [LANE_BANKS*WORD_BITS-1:0]      candidate_data,
  output logic [LANE_BANKS*WORD_BYTES-1:0]     candidate_be,
  output logic [LANE_BANKS*$clog2(DEPTH)-1:0]  candidate_entry,
  output logic [LANE_BANKS*$clog2(SLOTS)-1:0]  candidate_slot,

  input  logic [LANE_BANKS-1:0]                outcome_valid,
  input  logic [LANE_BANKS-1:0]                outcome_commit,
  input  logic [LANE_BANKS*DEPTH-1:0]          outcome_entry,

  output logic [DEPTH-1:0]                     ack_pending,
  input  logic [DEPTH-1:0]                     ack_take,
  output logic [DEPTH*TAG_BITS-1:0]            entry_tag,
  output logic [DEPTH-1:0]                     entry_gen,
  output logic [DEPTH*2-1:0]                   entry_bank
);

  localparam int ENTRY_BITS = $clog2(DEPTH);
  localparam int SLOT_BITS = $clog2(SLOTS);

  // entry state
  logic [DEPTH-1:0]           valid;
  logic [DEPTH-1:0]           picked;
  logic [DEPTH-1:0]           acking;
  logic [DEPTH-1:0]           no_response;
  logic [DEPTH-1:0]           write;
  logic [DEPTH-1:0]           gen;
  logic [1:0]                 bank [DEPTH];
  logic [WORD_INDEX_BITS-1:0] index [DEPTH];
  logic [WORD_BITS-1:0]       data [DEPTH];
  logic [WORD_BYTES-1:0]      byte_enable [DEPTH];
  logic [TAG_BITS-1:0]        tag [DEPTH];
  logic [SLOT_BITS-1:0]       slot [DEPTH];
  logic [DEPTH-1:0]           older [DEPTH];
  logic [DEPTH-1:0]           waits [DEPTH];
  logic [DEPTH-1:0]           ready [LANE_BANKS];
  logic [DEPTH-1:0]           selected [LANE_BANKS];

  // The free entry for the next insertion is chosen a cycle ahead and takes
  // the offered word in every cycle, accepted or not, so that the wide write
  // enables come straight from a register. Only the valid bit waits for the
  // accept. An entry freed now is seen one cycle later.
  logic [DEPTH-1:0] allocate;
  logic             free_any;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] free_after;
  logic [DEPTH-1:0] lowest_free;
  logic [DEPTH-1:0] lowest_free_after;

  assign free = ~valid & ~acking;
  assign free_after = free & ~allocate;

  always_comb begin
    lowest_free = '0;
    lowest_free_after = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free[i]) begin
        lowest_free = '0;
        lowest_free[i] = 1'b1;
      end
      if (free_after[i]) begin
        lowest_free_after = '0;
        lowest_free_after[i] = 1'b1;
      end
    end
  end

  // intake
  logic             needs_slot;
  logic [DEPTH-1:0] insert;

  assign needs_slot = ~word_write & word_first;
  // Reads are refused in a divided reset, because their collector slots are
  // being emptied.
  assign word_accept = word_valid & free_any & (slot_free_any | ~needs_slot) & (word_write | ~div_reset_core) & ~core_reset;
  assign slot_alloc = word_accept & needs_slot;
  assign word_slot = word_first ? slot_free_index : word_slot_held;
  assign insert = word_accept ? allocate : '0;

  // same word as the incoming access
  logic [DEPTH-1:0] same_word;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      same_word[i] = valid[i] & (bank[i] == word_bank) & (index[i] == word_index);
    end
  end

  // outcomes
  logic [DEPTH-1:0] decided;
  logic [DEPTH-1:0] committed;
  logic [DEPTH-1:0] dropped;
  logic [DEPTH-1:0] leaving;

  always_comb begin
    decided = '0;
    committed = '0;
    for (int b = 0; b < LANE_BANKS; b++) begin
      decided = decided | ({DEPTH{outcome_valid[b]}} & outcome_entry[b*DEPTH +: DEPTH]);
      committed = committed | ({DEPTH{outcome_valid[b] & outcome_commit[b]}} & outcome_entry[b*DEPTH +: DEPTH]);
    end
  end

  assign dropped = div_reset_core ? (valid & ~write) : '0;
  assign leaving = (committed & valid) | dropped;

  // next state
  logic [DEPTH-1:0] picked_now;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] acking_next;
  logic [DEPTH-1:0] picked_next;
  logic [DEPTH-1:0] blocked_next;
  logic [DEPTH-1:0] waits_next [DEPTH];

  always_comb begin
    picked_now = '0;
    for (int b = 0; b < LANE_BANKS; b++) begin
      picked_now = picked_now | pick[b*DEPTH +: DEPTH];
    end
  end

  assign valid_next = (valid & ~leaving) | insert;
  assign acking_next = div_reset_core ? '0 : (acking & ~ack_take) | (committed & valid & write & ~no_response);
  assign picked_next = ((picked & ~decided) | picked_now) & ~leaving;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate[i]) begin
        waits_next[i] = same_word & ~leaving;
      end else begin
        waits_next[i] = waits[i] & ~leaving;
      end
      blocked_next[i] = |(waits[i] & ~leaving);
    end
  end

  // state update
  // A new entry becomes ready one cycle after it is written, which keeps the
  // same-word compare out of the pick loop.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      valid <= '0;
      picked <= '0;
      acking <= '0;
      allocate <= DEPTH'(1);
      free_any <= 1'b1;
      for (int b = 0; b < LANE_BANKS; b++) begin
        ready[b] <= '0;
      end
    end else begin
      valid <= valid_next;
      picked <= picked_next;
      acking <= acking_next;
      if (word_accept) begin
        allocate <= lowest_free_after;
        free_any <= |free_after;
      end else begin
        allocate <= lowest_free;
        free_any <= |free;
      end
      for (int b = 0; b < LANE_BANKS; b++) begin
        for (int i = 0; i < DEPTH; i++) begin
          ready[b][i] <= valid[i] & ~leaving[i] & ~picked_next[i] & ~blocked_next[i] & (bank[i] == 2'(b)) & bank_free[b];
        end
      end
    end
  end

  // A column is cleared when its entry leaves, and a new row holds only the
  // entries present, so a free entry never appears older than anyone.
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < DEPTH; i++) begin
      waits[i] <= waits_next[i];
      if (allocate[i]) begin
        older[i] <= valid & ~leaving;
      end else begin
        older[i] <= older[i] & ~leaving;
      end
    end
  end

  // entry fields
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate[i]) begin
        bank[i] <= word_bank;
        write[i] <= word_write;
        gen[i] <= word_gen;
        index[i] <= word_index;
        data[i] <= word_data;
        byte_enable[i] <= word_be;
        tag[i] <= word_tag;
        slot[i] <= word_slot;
        no_response[i] <= word_no_response | div_reset_core;
      end else if (div_reset_core) begin
        no_response[i] <= 1'b1;
      end
    end
  end

  // Reads are dropped at every stage of a divided reset, and writes carry on.
  always_ff @(posedge clk_core) begin
    for (int b = 0; b < LANE_BANKS; b++) begin
      if (core_reset) begin
        selected[b] <= '0;
      end else if (div_reset_core) begin
        selected[b] <= pick[b*DEPTH +: DEPTH] & write;
      end else begin
        selected[b] <= pick[b*DEPTH +: DEPTH];
      end
    end
  end

  // candidate mux
  logic [LANE_BANKS-1:0]      mux_valid;
  logic [LANE_BANKS-1:0]      mux_write;
  logic [WORD_INDEX_BITS-1:0] mux_index [LANE_BANKS];
  logic [WORD_BITS-1:0]       mux_data [LANE_BANKS];
  logic [WORD_BYTES-1:0]      mux_be [LANE_BANKS];
  logic [ENTRY_BITS-1:0]      mux_entry [LANE_BANKS];
  logic [SLOT_BITS-1:0]       mux_slot [LANE_BANKS];

  always_comb begin
    for (int b = 0; b < LANE_BANKS; b++) begin
      mux_valid[b] = |selected[b];
      mux_write[b] = |(selected[b] & write);
      mux_index[b] = '0;
      mux_data[b] = '0;
      mux_be[b] = '0;
      mux_entry[b] = '0;
      mux_slot[b] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        mux_index[b] = mux_index[b] | ({WORD_INDEX_BITS{selected[b][i]}} & index[i]);
        mux_data[b] = mux_data[b] | ({WORD_BITS{selected[b][i]}} & data[i]);
        mux_be[b] = mux_be[b] | ({WORD_BYTES{selected[b][i]}} & byte_enable[i]);
        mux_entry[b] = mux_entry[b] | ({ENTRY_BITS{selected[b][i]}} & ENTRY_BITS'(i));
        mux_slot[b] = mux_slot[b] | ({SLOT_BITS{selected[b][i]}} & slot[i]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < LANE_BANKS; b++) begin
      if (core_reset) begin
        candidate_valid[b] <= 1'b0;
      end else begin
        candidate_valid[b] <= mux_valid[b] & (mux_write[b] | ~div_reset_core);
      end
      candidate_write[b] <= mux_write[b];
      candidate_index[b*WORD_INDEX_BITS +: WORD_INDEX_BITS] <= mux_index[b];
      candidate_data[b*WORD_BITS +: WORD_BITS] <= mux_data[b];
      candidate_be[b*WORD_BYTES +: WORD_BYTES] <= mux_be[b];
      candidate_entry[b*ENTRY_BITS +: ENTRY_BITS] <= mux_entry[b];
      candidate_slot[b*SLOT_BITS +: SLOT_BITS] <= mux_slot[b];
    end
  end

  // predictor and response views
  always_comb begin
    for (int b = 0; b < LANE_BANKS; b++) begin
      ready_bank[b*DEPTH +: DEPTH] = ready[b];
    end
    for (int i = 0; i < DEPTH; i++) begin
      age[i*DEPTH +: DEPTH] = older[i];
      entry_tag[i*TAG_BITS +: TAG_BITS] = tag[i];
      entry_bank[i*2 +: 2] = bank[i];
    end
  end

  assign entry_gen = gen;
  assign ack_pending = acking;

endmodule
