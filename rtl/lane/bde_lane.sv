// The lane partition sits between one cluster and its four banks and carries
// host word accesses from the spine into the bank slots that the design leaves
// idle. Request beats cross from clk_div2 in the gearbox, wait in the request
// queue until the slot predictor sees a free step on their bank, and are merged
// with the design's own access at the bank ports. Write acknowledgements and
// collected read pairs return to the spine through the gearbox.
module bde_lane
  import bde_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                          clk_core,
  input  logic                          clk_div2,
  input  logic                          rst_core_n,
  input  logic                          rst_div2_n,

  input  logic                          scan_en,
  input  logic [LANE_CHAINS-1:0]        scan_in,
  output logic [LANE_CHAINS-1:0]        scan_out,

  input  logic [LANE_BANKS*WORD_INDEX_BITS-1:0] bank_cl_addr,
  input  logic [LANE_BANKS*WORD_BITS-1:0]       bank_cl_wdata,
  input  logic [LANE_BANKS*WORD_BYTES-1:0]      bank_cl_be,
  input  logic [LANE_BANKS-1:0]                 bank_cl_rd,
  input  logic [LANE_BANKS-1:0]                 bank_cl_wr,
  output logic [LANE_BANKS*WORD_INDEX_BITS-1:0] bank_mem_addr,
  output logic [LANE_BANKS*WORD_BITS-1:0]       bank_mem_wdata,
  output logic [LANE_BANKS*WORD_BYTES-1:0]      bank_mem_be,
  output logic [LANE_BANKS-1:0]                 bank_mem_rd,
  output logic [LANE_BANKS-1:0]                 bank_mem_wr,
  input  logic [LANE_BANKS*WORD_BITS-1:0]       bank_mem_rdata,
  output logic                                  bank_up,

  input  logic                          spine_req_valid,
  output logic                          spine_req_ready,
  input  logic                          spine_req_write,
  input  logic                          spine_req_pair,
  input  logic [WORD_INDEX_BITS-1:0]    spine_req_index,
  input  logic [1:0]                    spine_req_mask,
  input  logic [2*WORD_BYTES-1:0]       spine_req_be,
  input  logic [PAIR_BITS-1:0]          spine_req_data,
  input  logic [TAG_BITS-1:0]           spine_req_tag,
  input  logic                          spine_req_gen,
  input  logic [ROW_BITS-1:0]           spine_req_row,

  output logic                          spine_rsp_valid,
  input  logic                          spine_rsp_ready,
  output logic                          spine_rsp_write,
  output logic                          spine_rsp_pair,
  output logic [1:0]                    spine_rsp_mask,
  output logic [TAG_BITS-1:0]           spine_rsp_tag,
  output logic                          spine_rsp_gen,
  output logic [ROW_BITS-1:0]           spine_rsp_row,
  output logic [PAIR_BITS-1:0]          spine_rsp_data,

  input  logic [WINDOW_BITS-1:0]        spine_win_occ
);

  localparam int SLOTS = QUEUE_DEPTH / 2;
  localparam int ENTRY_BITS = $clog2(QUEUE_DEPTH);
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic core_reset;
  logic div_reset;

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // Each reset pin feeds one flop, so that the wide reset fanout starts at a
  // register inside the partition and the pin keeps its whole port budget.
  always_ff @(posedge clk_core) begin
    core_reset <= ~rst_core_n;
  end

  always_ff @(posedge clk_div2) begin
    div_reset <= ~rst_div2_n;
  end

  // gearbox to queue
  logic                       div_reset_core;
  logic                       phase_last;
  logic [WINDOW_BITS-1:0]     window_bits;
  logic                       word_valid;
  logic                       word_accept;
  logic                       word_write;
  logic                       word_pair;
  logic [1:0]                 word_bank;
  logic [1:0]                 word_mask;
  logic [WORD_INDEX_BITS-1:0] word_index;
  logic [WORD_BITS-1:0]       word_data;
  logic [WORD_BYTES-1:0]      word_be;
  logic [TAG_BITS-1:0]        word_tag;
  logic                       word_gen;
  logic [ROW_BITS-1:0]        word_row;
  logic                       word_first;
  logic                       word_no_response;
  logic [SLOT_BITS-1:0]       word_slot_held;
  logic [SLOT_BITS-1:0]       word_slot;

  // response offer
  logic                       offer_valid;
  logic                       offer_room;
  logic                       offer_write;
  logic                       offer_pair;
  logic [1:0]                 offer_mask;
  logic [TAG_BITS-1:0]        offer_tag;
  logic                       offer_gen;
  logic [ROW_BITS-1:0]        offer_row;
  logic [PAIR_BITS-1:0]       offer_data;

  lane_gearbox #(
    .SLOT_BITS (SLOT_BITS)
  ) u_gearbox (
    .clk_core         (clk_core),
    .clk_div2         (clk_div2),
    .core_reset       (core_reset),
    .div_reset        (div_reset),
    .spine_req_valid  (spine_req_valid),
    .spine_req_ready  (spine_req_ready),
    .spine_req_write  (spine_req_write),
    .spine_req_pair   (spine_req_pair),
    .spine_req_index  (spine_req_index),
    .spine_req_mask   (spine_req_mask),
    .spine_req_be     (spine_req_be),
    .spine_req_data   (spine_req_data),
    .spine_req_tag    (spine_req_tag),
    .spine_req_gen    (spine_req_gen),
    .spine_req_row    (spine_req_row),
    .spine_rsp_valid  (spine_rsp_valid),
    .spine_rsp_ready  (spine_rsp_ready),
    .spine_rsp_write  (spine_rsp_write),
    .spine_rsp_pair   (spine_rsp_pair),
    .spine_rsp_mask   (spine_rsp_mask),
    .spine_rsp_tag    (spine_rsp_tag),
    .spine_rsp_gen    (spine_rsp_gen),
    .spine_rsp_row    (spine_rsp_row),
    .spine_rsp_data   (spine_rsp_data),
    .spine_win_occ    (spine_win_occ),
    .div_reset_core   (div_reset_core),
    .phase_last       (phase_last),
    .window_bits      (window_bits),
    .word_valid       (word_valid),
    .word_accept      (word_accept),
    .word_write       (word_write),
    .word_pair        (word_pair),
    .word_bank        (word_bank),
    .word_mask        (word_mask),
    .word_index       (word_index),
    .word_data        (word_data),
    .word_be          (word_be),
    .word_tag         (word_tag),
    .word_gen         (word_gen),
    .word_row         (word_row),
    .word_first       (word_first),
    .word_no_response      (word_no_response),
    .word_slot_held   (word_slot_held),
    .word_slot        (word_slot),
    .offer_valid      (offer_valid),
    .offer_room       (offer_room),
    .offer_write      (offer_write),
    .offer_pair       (offer_pair),
    .offer_mask       (offer_mask),
    .offer_tag        (offer_tag),
    .offer_gen        (offer_gen),
    .offer_row        (offer_row),
    .offer_data       (offer_data)
  );

  // queue, predictor and candidates
  logic [LANE_BANKS-1:0]                   bank_free;
  logic [LANE_BANKS*QUEUE_DEPTH-1:0]       ready_bank;
  logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0]      age;
  logic [LANE_BANKS*QUEUE_DEPTH-1:0]       pick;
  logic                                    slot_free_any;
  logic [SLOT_BITS-1:0]                    slot_free_index;
  logic                                    slot_alloc;
  logic [LANE_BANKS-1:0]                   candidate_valid;
  logic [LANE_BANKS-1:0]                   candidate_write;
  logic [LANE_BANKS*WORD_INDEX_BITS-1:0]   candidate_index;
  logic [LANE_BANKS*WORD_BITS-1:0]         candidate_data;
  logic [LANE_BANKS*WORD_BYTES-1:0]        candidate_be;
  logic [LANE_BANKS*ENTRY_BITS-1:0]        candidate_entry;
  logic [LANE_BANKS*SLOT_BITS-1:0]         candidate_slot;
  logic [LANE_BANKS-1:0]                   outcome_valid;
  logic [LANE_BANKS-1:0]                   outcome_commit;
  logic [LANE_BANKS*QUEUE_DEPTH-1:0]       outcome_entry;
  logic [QUEUE_DEPTH-1:0]                  ack_pending;
  logic [QUEUE_DEPTH-1:0]                  ack_take;
  logic [QUEUE_DEPTH*TAG_BITS-1:0]         entry_tag;
  logic [QUEUE_DEPTH-1:0]                  entry_gen;
  logic [QUEUE_DEPTH*2-1:0]                entry_bank;

  lane_queue #(
    .DEPTH (QUEUE_DEPTH),
    .SLOTS (SLOTS)
  ) u_queue (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .div_reset_core   (div_reset_core),
    .word_valid       (word_valid),
    .word_accept      (word_accept),
    .word_write       (word_write),
    .word_bank        (word_bank),
    .word_index       (word_index),
    .word_data        (word_data),
    .word_be          (word_be),
    .word_tag         (word_tag),
    .word_gen         (word_gen),
    .word_first       (word_first),
    .word_no_response      (word_no_response),
    .word_slot_held   (word_slot_held),
    .word_slot        (word_slot),
    .slot_free_any    (slot_free_any),
    .slot_free_index  (slot_free_index),
    .slot_alloc       (slot_alloc),
    .bank_free        (bank_free),
    .ready_bank       (ready_bank),
    .age              (age),
    .pick             (pick),
    .candidate_valid       (candidate_valid),
    .candidate_write       (candidate_write),
    .candidate_index       (candidate_index),
    .candidate_data        (candidate_data),
    .candidate_be          (candidate_be),
    .candidate_entry       (candidate_entry),
    .candidate_slot        (candidate_slot),
    .outcome_valid    (outcome_valid),
    .outcome_commit   (outcome_commit),
    .outcome_entry    (outcome_entry),
    .ack_pending      (ack_pending),
    .ack_take         (ack_take),
    .entry_tag        (entry_tag),
    .entry_gen        (entry_gen),
    .entry_bank       (entry_bank)
  );

  lane_predictor #(
    .DEPTH (QUEUE_DEPTH)
  ) u_predictor (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .phase_last   (phase_last),
    .window_bits  (window_bits),
    .bank_free    (bank_free),
    .ready_bank   (ready_bank),
    .age          (age),
    .pick         (pick)
  );

  // bank ports and coherence
  logic [LANE_BANKS-1:0]                   design_rd;
  logic [LANE_BANKS-1:0]                   design_wr;
  logic [LANE_BANKS*WORD_INDEX_BITS-1:0]   design_addr;
  logic [LANE_BANKS*WORD_BITS-1:0]         design_wdata;
  logic [LANE_BANKS*WORD_BYTES-1:0]        design_be;
  logic [LANE_BANKS-1:0]                   merge_rd;
  logic [LANE_BANKS-1:0]                   merge_wr;
  logic [LANE_BANKS*WORD_INDEX_BITS-1:0]   merge_addr;
  logic [LANE_BANKS*WORD_BITS-1:0]         merge_wdata;
  logic [LANE_BANKS*WORD_BYTES-1:0]        merge_be;
  logic [LANE_BANKS-1:0]                   track_valid;
  logic [LANE_BANKS-1:0]                   track_forward;
  logic [LANE_BANKS*SLOT_BITS-1:0]         track_slot;
  logic [LANE_BANKS-1:0]                   return_valid;
  logic [LANE_BANKS*SLOT_BITS-1:0]         return_slot;
  logic [LANE_BANKS*WORD_BITS-1:0]         return_data;

  lane_bank_port #(
    .SLOT_BITS (SLOT_BITS)
  ) u_bank_port (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .div_reset_core  (div_reset_core),
    .bank_cl_addr    (bank_cl_addr),
    .bank_cl_wdata   (bank_cl_wdata),
    .bank_cl_be      (bank_cl_be),
    .bank_cl_rd      (bank_cl_rd),
    .bank_cl_wr      (bank_cl_wr),
    .bank_mem_addr   (bank_mem_addr),
    .bank_mem_wdata  (bank_mem_wdata),
    .bank_mem_be     (bank_mem_be),
    .bank_mem_rd     (bank_mem_rd),
    .bank_mem_wr     (bank_mem_wr),
    .bank_mem_rdata  (bank_mem_rdata),
    .bank_up         (bank_up),
    .design_rd       (design_rd),
    .design_wr       (design_wr),
    .design_addr     (design_addr),
    .design_wdata    (design_wdata),
    .design_be       (design_be),
    .merge_rd        (merge_rd),
    .merge_wr        (merge_wr),
    .merge_addr      (merge_addr),
    .merge_wdata     (merge_wdata),
    .merge_be        (merge_be),
    .track_valid     (track_valid),
    .track_forward   (track_forward),
    .track_slot      (track_slot),
    .return_valid    (return_valid),
    .return_slot     (return_slot),
    .return_data     (return_data)
  );

  for (genvar bank = 0; bank < LANE_BANKS; bank++) begin : g_coherence
    lane_coherence #(
      .DEPTH      (QUEUE_DEPTH),
      .SLOT_BITS  (SLOT_BITS)
    ) u_coherence (
      .clk_core        (clk_core),
      .core_reset      (core_reset),
      .design_rd       (design_rd[bank]),
      .design_wr       (design_wr[bank]),
      .design_addr     (design_addr[bank*WORD_INDEX_BITS +: WORD_INDEX_BITS]),
      .design_wdata    (design_wdata[bank*WORD_BITS +: WORD_BITS]),
      .design_be       (design_be[bank*WORD_BYTES +: WORD_BYTES]),
      .host_valid      (candidate_valid[bank]),
      .host_write      (candidate_write[bank]),
      .host_index      (candidate_index[bank*WORD_INDEX_BITS +: WORD_INDEX_BITS]),
      .host_data       (candidate_data[bank*WORD_BITS +: WORD_BITS]),
      .host_be         (candidate_be[bank*WORD_BYTES +: WORD_BYTES]),
      .host_entry      (candidate_entry[bank*ENTRY_BITS +: ENTRY_BITS]),
      .host_slot       (candidate_slot[bank*SLOT_BITS +: SLOT_BITS]),
      .merge_rd        (merge_rd[bank]),
      .merge_wr        (merge_wr[bank]),
      .merge_addr      (merge_addr[bank*WORD_INDEX_BITS +: WORD_INDEX_BITS]),
      .merge_wdata     (merge_wdata[bank*WORD_BITS +: WORD_BITS]),
      .merge_be        (merge_be[bank*WORD_BYTES +: WORD_BYTES]),
      .track_valid     (track_valid[bank]),
      .track_forward   (track_forward[bank]),
      .track_slot      (track_slot[bank*SLOT_BITS +: SLOT_BITS]),
      .outcome_valid   (outcome_valid[bank]),
      .outcome_commit  (outcome_commit[bank]),
      .outcome_entry   (outcome_entry[bank*QUEUE_DEPTH +: QUEUE_DEPTH])
    );
  end

  // read pairs and responses
  logic [SLOTS-1:0]              read_complete;
  logic [SLOTS-1:0]              read_take;
  logic [SLOTS-1:0]              slot_pair;
  logic [SLOTS*2-1:0]            slot_mask;
  logic [SLOTS*TAG_BITS-1:0]     slot_tag;
  logic [SLOTS-1:0]              slot_gen;
  logic [SLOTS*ROW_BITS-1:0]     slot_row;
  logic [SLOTS*PAIR_BITS-1:0]    slot_data;

  lane_collector #(
    .SLOTS (SLOTS)
  ) u_collector (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .div_reset_core   (div_reset_core),
    .slot_free_any    (slot_free_any),
    .slot_free_index  (slot_free_index),
    .slot_alloc       (slot_alloc),
    .alloc_pair       (word_pair),
    .alloc_mask       (word_mask),
    .alloc_tag        (word_tag),
    .alloc_gen        (word_gen),
    .alloc_row        (word_row),
    .return_valid     (return_valid),
    .return_slot      (return_slot),
    .return_data      (return_data),
    .read_complete    (read_complete),
    .read_take        (read_take),
    .slot_pair        (slot_pair),
    .slot_mask        (slot_mask),
    .slot_tag         (slot_tag),
    .slot_gen         (slot_gen),
    .slot_row         (slot_row),
    .slot_data        (slot_data)
  );

  lane_response #(
    .DEPTH (QUEUE_DEPTH),
    .SLOTS (SLOTS)
  ) u_response (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .div_reset_core  (div_reset_core),
    .phase_last      (phase_last),
    .ack_pending     (ack_pending),
    .ack_take        (ack_take),
    .entry_tag       (entry_tag),
    .entry_gen       (entry_gen),
    .entry_bank      (entry_bank),
    .read_complete   (read_complete),
    .read_take       (read_take),
    .slot_pair       (slot_pair),
    .slot_mask       (slot_mask),
    .slot_tag        (slot_tag),
    .slot_gen        (slot_gen),
    .slot_row        (slot_row),
    .slot_data       (slot_data),
    .offer_valid     (offer_valid),
    .offer_room      (offer_room),
    .offer_write     (offer_write),
    .offer_pair      (offer_pair),
    .offer_mask      (offer_mask),
    .offer_tag       (offer_tag),
    .offer_gen       (offer_gen),
    .offer_row       (offer_row),
    .offer_data      (offer_data)
  );

endmodule
