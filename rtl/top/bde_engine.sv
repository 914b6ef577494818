// Datapath of the top. Host packets come in, lane, staging and slot-model
// accesses go out, and replies go back. The parser and reply builder run on
// clk_div4 and everything between them on clk_div2. A clk_div4 register is
// seen by the clk_div2 units for two cycles, so they act on it only in the
// first half, the clk_div2 cycle that starts with a clk_div4 edge.
module bde_engine
  import bde_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     clk_div2,
  input  logic                     clk_div4,
  input  logic                     core_reset,
  input  logic                     div_reset,
  input  logic                     joint_reset,
  input  logic                     core_reset_div,

  input  logic [7:0]               cfg_target_addr,
  input  logic [7:0]               cfg_key,
  input  logic [11:0]              cfg_sched_length,
  input  logic                     cfg_ready,

  output logic                     evt_header_crc_error,
  output logic                     evt_discard,
  output logic                     evt_command,
  output logic                     evt_error_reply,

  input  logic [255:0]             host_in_data,
  input  logic                     host_in_valid,
  output logic                     host_in_ready,
  input  logic                     host_in_last,
  input  logic [5:0]               host_in_bytes,
  output logic [255:0]             host_out_data,
  output logic                     host_out_valid,
  input  logic                     host_out_ready,
  output logic                     host_out_last,
  output logic [5:0]               host_out_bytes,

  output logic [255:0]             stg_req_data,
  output logic [31:0]              stg_req_be,
  output logic [32:0]              stg_req_addr,
  output logic                     stg_req_write,
  output logic                     stg_req_valid,
  input  logic                     stg_req_ready,
  input  logic [255:0]             stg_rsp_data,
  input  logic                     stg_rsp_valid,
  output logic                     stg_rsp_ready,

  input  logic                     sched_start,

  output logic [LANES-1:0]         lane_req_valid,
  input  logic [LANES-1:0]         lane_req_ready,
  output logic [LANES-1:0]         lane_req_write,
  output logic [LANES-1:0]         lane_req_pair,
  output logic [LANES*14-1:0]      lane_req_index,
  output logic [LANES*2-1:0]       lane_req_mask,
  output logic [LANES*16-1:0]      lane_req_be,
  output logic [LANES*128-1:0]     lane_req_data,
  output logic [LANES*5-1:0]       lane_req_tag,
  output logic [LANES-1:0]         lane_req_gen,
  output logic [LANES*8-1:0]       lane_req_row,
  input  logic [LANES-1:0]         lane_rsp_valid,
  output logic [LANES-1:0]         lane_rsp_ready,
  input  logic [LANES-1:0]         lane_rsp_write,
  input  logic [LANES-1:0]         lane_rsp_pair,
  input  logic [LANES*2-1:0]       lane_rsp_mask,
  input  logic [LANES*5-1:0]       lane_rsp_tag,
  input  logic [LANES-1:0]         lane_rsp_gen,
  input  logic [LANES*8-1:0]       lane_rsp_row,
  input  logic [LANES*128-1:0]     lane_rsp_data,
  output logic [LANES*8-1:0]       lane_win_occ
);

  localparam int SOURCES = 4;

  // clk_div4 phase seen from clk_div2
  logic div4_toggle;
  logic div4_toggle_seen;
  logic first_half;

  always_ff @(posedge clk_div4) begin
    if (div_reset) begin
      div4_toggle <= 1'b0;
    end else begin
      div4_toggle <= !div4_toggle;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      div4_toggle_seen <= 1'b0;
    end else begin
      div4_toggle_seen <= div4_toggle;
    end
  end

  assign first_half = div4_toggle ^ div4_toggle_seen;

  // parser to table and write buffer
  logic         alloc_valid;
  logic [4:0]   alloc_tag;
  logic [15:0]  alloc_tid;
  logic [7:0]   alloc_initiator;
  logic [5:0]   alloc_instruction;
  logic [3:0]   alloc_status;
  logic         alloc_executing;
  logic [1:0]   alloc_space;
  logic [2:0]   alloc_region;
  logic [7:0]   alloc_units;
  logic [32:0]  alloc_row_address;
  logic [5:0]   alloc_rows;
  logic [4:0]   alloc_first_byte;
  logic [4:0]   alloc_last_byte;
  logic         end_valid;
  logic [4:0]   end_tag;
  logic [3:0]   end_status;
  logic         end_release;
  logic         row_valid;
  logic [7:0]   row_address;
  logic [255:0] row_data;

  // table state
  logic [5:0]   table_tail;
  logic [5:0]   table_head;
  logic [6:0]   write_region_freed;
  logic [6:0]   reply_region_freed;
  logic [TABLE_ENTRIES-1:0] entry_gen;
  logic [SOURCES*5-1:0] unit_count;
  logic [SOURCES*5-1:0] unit_tag;

  // entry fields written to the reply buffer
  logic         info_valid;
  logic [4:0]   info_tag;
  logic [81:0]  info_data;
  logic         info_grant;

  // entry fields read back by the dispatcher
  logic         range_read;
  logic [7:0]   range_row;
  logic         range_half;
  logic         range_granted;
  logic [255:0] reply_read_data;

  bde_packet_parser u_parser (
    .clk_div4             (clk_div4),
    .div_reset            (div_reset),
    .joint_reset          (joint_reset),
    .cfg_target_addr      (cfg_target_addr),
    .cfg_key              (cfg_key),
    .cfg_ready            (cfg_ready),
    .host_in_data         (host_in_data),
    .host_in_valid        (host_in_valid),
    .host_in_ready        (host_in_ready),
    .host_in_last         (host_in_last),
    .host_in_bytes        (host_in_bytes),
    .table_head           (table_head),
    .write_region_freed   (write_region_freed),
    .reply_region_freed   (reply_region_freed),
    .info_busy            (info_valid),
    .alloc_valid          (alloc_valid),
    .alloc_tag            (alloc_tag),
    .alloc_tid            (alloc_tid),
    .alloc_initiator      (alloc_initiator),
    .alloc_instruction    (alloc_instruction),
    .alloc_status         (alloc_status),
    .alloc_executing      (alloc_executing),
    .alloc_space          (alloc_space),
    .alloc_region         (alloc_region),
    .alloc_units          (alloc_units),
    .alloc_row_address    (alloc_row_address),
    .alloc_rows           (alloc_rows),
    .alloc_first_byte     (alloc_first_byte),
    .alloc_last_byte      (alloc_last_byte),
    .end_valid            (end_valid),
    .end_tag              (end_tag),
    .end_status           (end_status),
    .end_release          (end_release),
    .row_valid            (row_valid),
    .row_address          (row_address),
    .row_data             (row_data),
    .evt_header_crc_error (evt_header_crc_error),
    .evt_discard          (evt_discard),
    .evt_command          (evt_command)
  );

  // dispatcher offer
  logic         offer_valid;
  logic [1:0]   offer_space;
  logic         offer_write;
  logic [4:0]   offer_tag;
  logic         offer_gen;
  logic [32:0]  offer_row_address;
  logic [1:0]   offer_pairs;
  logic [31:0]  offer_be;
  logic [255:0] offer_data;
  logic [7:0]   offer_reply_row;
  logic         offer_to_lanes;
  logic         offer_to_staging;

  // dispatcher port of the table
  logic [4:0]   dispatch_index;
  logic         dispatch_released;
  logic         dispatch_done;
  logic         dispatch_gen;
  logic         sent_valid;

  // builder port of the table
  logic [4:0]   builder_index;
  logic         builder_done;
  logic [3:0]   builder_status;

  bde_transaction_table #(.SOURCES(SOURCES)) u_table (
    .clk_div2             (clk_div2),
    .div_reset            (div_reset),
    .core_reset_div       (core_reset_div),
    .first_half           (first_half),
    .alloc_valid          (alloc_valid),
    .alloc_tag            (alloc_tag),
    .alloc_tid            (alloc_tid),
    .alloc_initiator      (alloc_initiator),
    .alloc_instruction    (alloc_instruction),
    .alloc_status         (alloc_status),
    .alloc_executing      (alloc_executing),
    .alloc_space          (alloc_space),
    .alloc_region         (alloc_region),
    .alloc_units          (alloc_units),
    .alloc_row_address    (alloc_row_address),
    .alloc_rows           (alloc_rows),
    .alloc_first_byte     (alloc_first_byte),
    .alloc_last_byte      (alloc_last_byte),
    .end_valid            (end_valid),
    .end_tag              (end_tag),
    .end_status           (end_status),
    .end_release          (end_release),
    .tail                 (table_tail),
    .dispatch_index       (dispatch_index),
    .dispatch_released    (dispatch_released),
    .dispatch_done        (dispatch_done),
    .dispatch_gen         (dispatch_gen),
    .sent_valid           (sent_valid),
    .sent_tag             (offer_tag),
    .unit_count           (unit_count),
    .unit_tag             (unit_tag),
    .entry_gen            (entry_gen),
    .builder_index        (builder_index),
    .builder_done         (builder_done),
    .builder_status       (builder_status),
    .info_valid           (info_valid),
    .info_tag             (info_tag),
    .info_data            (info_data),
    .info_grant           (info_grant)
  );

  // write buffer
  logic         buffer_read;
  logic [7:0]   buffer_address;
  logic [255:0] buffer_data;

  bde_write_buffer u_write_buffer (
    .clk_div2      (clk_div2),
    .first_half    (first_half),
    .write_valid   (row_valid),
    .write_address (row_address),
    .write_data    (row_data),
    .read_enable   (buffer_read),
    .read_address  (buffer_address),
    .read_data     (buffer_data)
  );

  bde_dispatcher u_dispatcher (
    .clk_div2             (clk_div2),
    .div_reset            (div_reset),
    .core_reset_div       (core_reset_div),
    .first_half           (first_half),
    .table_tail           (table_tail),
    .dispatch_index       (dispatch_index),
    .dispatch_released    (dispatch_released),
    .dispatch_done        (dispatch_done),
    .dispatch_gen         (dispatch_gen),
    .info_busy            (info_valid),
    .range_read           (range_read),
    .range_row            (range_row),
    .range_half           (range_half),
    .range_granted        (range_granted),
    .range_data           (reply_read_data),
    .buffer_read          (buffer_read),
    .buffer_address       (buffer_address),
    .buffer_data          (buffer_data),
    .offer_valid          (offer_valid),
    .offer_space          (offer_space),
    .offer_write          (offer_write),
    .offer_tag            (offer_tag),
    .offer_gen            (offer_gen),
    .offer_row_address    (offer_row_address),
    .offer_pairs          (offer_pairs),
    .offer_be             (offer_be),
    .offer_data           (offer_data),
    .offer_reply_row      (offer_reply_row),
    .offer_accept         (offer_to_lanes || offer_to_staging)
  );

  // slot model
  logic         slot_req_valid;
  logic         slot_req_ready;
  logic         slot_req_write;
  logic [8:0]   slot_req_row;
  logic [15:0]  slot_req_be;
  logic [127:0] slot_req_data;
  logic         slot_rsp_valid;
  logic         slot_rsp_ready;
  logic [127:0] slot_rsp_data;

  bde_slot_model u_slot_model (
    .clk_core     (clk_core),
    .clk_div2     (clk_div2),
    .core_reset   (core_reset),
    .div_reset    (div_reset),
    .sched_start  (sched_start),
    .sched_length (cfg_sched_length),
    .req_valid    (slot_req_valid),
    .req_ready    (slot_req_ready),
    .req_write    (slot_req_write),
    .req_row      (slot_req_row),
    .req_be       (slot_req_be),
    .req_data     (slot_req_data),
    .rsp_valid    (slot_rsp_valid),
    .rsp_ready    (slot_rsp_ready),
    .rsp_data     (slot_rsp_data),
    .lane_win_occ (lane_win_occ)
  );

  // reply buffer writers
  logic [LANES-1:0]     lane_write_valid;
  logic [LANES-1:0]     lane_write_pair;
  logic [LANES*8-1:0]   lane_write_row;
  logic [LANES*128-1:0] lane_write_data;
  logic [LANES-1:0]     lane_write_grant;
  logic                 slot_write_valid;
  logic                 slot_write_pair;
  logic [7:0]           slot_write_row;
  logic [127:0]         slot_write_data;
  logic                 slot_write_grant;
  logic                 staging_write_valid;
  logic [7:0]           staging_write_row;
  logic [255:0]         staging_write_data;

  assign sent_valid = offer_to_lanes && offer_space == SPACE_DESIGN;

  bde_lane_crossbar u_crossbar (
    .clk_div2          (clk_div2),
    .div_reset         (div_reset),
    .core_reset_div    (core_reset_div),
    .offer_valid       (offer_valid),
    .offer_space       (offer_space),
    .offer_write       (offer_write),
    .offer_tag         (offer_tag),
    .offer_gen         (offer_gen),
    .offer_row_address (offer_row_address[16:0]),
    .offer_pairs       (offer_pairs),
    .offer_be          (offer_be),
    .offer_data        (offer_data),
    .offer_reply_row   (offer_reply_row),
    .offer_taken       (offer_to_lanes),
    .lane_req_valid    (lane_req_valid),
    .lane_req_ready    (lane_req_ready),
    .lane_req_write    (lane_req_write),
    .lane_req_pair     (lane_req_pair),
    .lane_req_index    (lane_req_index),
    .lane_req_mask     (lane_req_mask),
    .lane_req_be       (lane_req_be),
    .lane_req_data     (lane_req_data),
    .lane_req_tag      (lane_req_tag),
    .lane_req_gen      (lane_req_gen),
    .lane_req_row      (lane_req_row),
    .lane_rsp_valid    (lane_rsp_valid),
    .lane_rsp_ready    (lane_rsp_ready),
    .lane_rsp_write    (lane_rsp_write),
    .lane_rsp_pair     (lane_rsp_pair),
    .lane_rsp_mask     (lane_rsp_mask),
    .lane_rsp_tag      (lane_rsp_tag),
    .lane_rsp_gen      (lane_rsp_gen),
    .lane_rsp_row      (lane_rsp_row),
    .lane_rsp_data     (lane_rsp_data),
    .slot_req_valid    (slot_req_valid),
    .slot_req_ready    (slot_req_ready),
    .slot_req_write    (slot_req_write),
    .slot_req_row      (slot_req_row),
    .slot_req_be       (slot_req_be),
    .slot_req_data     (slot_req_data),
    .slot_rsp_valid    (slot_rsp_valid),
    .slot_rsp_ready    (slot_rsp_ready),
    .slot_rsp_data     (slot_rsp_data),
    .entry_gen         (entry_gen),
    .lane_write_valid  (lane_write_valid),
    .lane_write_pair   (lane_write_pair),
    .lane_write_row    (lane_write_row),
    .lane_write_data   (lane_write_data),
    .lane_write_grant  (lane_write_grant),
    .slot_write_valid  (slot_write_valid),
    .slot_write_pair   (slot_write_pair),
    .slot_write_row    (slot_write_row),
    .slot_write_data   (slot_write_data),
    .slot_write_grant  (slot_write_grant),
    .unit_count        (unit_count[9:0]),
    .unit_tag          (unit_tag[9:0])
  );

  bde_staging_port u_staging (
    .clk_div2          (clk_div2),
    .div_reset         (div_reset),
    .offer_valid       (offer_valid),
    .offer_space       (offer_space),
    .offer_write       (offer_write),
    .offer_tag         (offer_tag),
    .offer_row_address (offer_row_address),
    .offer_be          (offer_be),
    .offer_data        (offer_data),
    .offer_reply_row   (offer_reply_row),
    .offer_taken       (offer_to_staging),
    .stg_req_data      (stg_req_data),
    .stg_req_be        (stg_req_be),
    .stg_req_addr      (stg_req_addr),
    .stg_req_write     (stg_req_write),
    .stg_req_valid     (stg_req_valid),
    .stg_req_ready     (stg_req_ready),
    .stg_rsp_data      (stg_rsp_data),
    .stg_rsp_valid     (stg_rsp_valid),
    .stg_rsp_ready     (stg_rsp_ready),
    .reply_valid       (staging_write_valid),
    .reply_row         (staging_write_row),
    .reply_data        (staging_write_data),
    .unit_count        (unit_count[19:10]),
    .unit_tag          (unit_tag[19:10])
  );

  // reply buffer and builder
  logic         reply_read_valid;
  logic [7:0]   reply_read_row;
  logic         reply_read_granted;

  bde_reply_buffer u_reply_buffer (
    .clk_div2      (clk_div2),
    .div_reset     (div_reset),
    .first_half    (first_half),
    .staging_valid (staging_write_valid),
    .staging_row   (staging_write_row),
    .staging_data  (staging_write_data),
    .slot_valid    (slot_write_valid),
    .slot_pair     (slot_write_pair),
    .slot_row      (slot_write_row),
    .slot_data     (slot_write_data),
    .slot_grant    (slot_write_grant),
    .lane_valid    (lane_write_valid),
    .lane_pair     (lane_write_pair),
    .lane_row      (lane_write_row),
    .lane_data     (lane_write_data),
    .lane_grant    (lane_write_grant),
    .info_valid    (info_valid),
    .info_tag      (info_tag),
    .info_data     (info_data),
    .info_grant    (info_grant),
    .range_read    (range_read),
    .range_row     (range_row),
    .range_half    (range_half),
    .range_granted (range_granted),
    .read_valid    (reply_read_valid),
    .read_row      (reply_read_row),
    .read_granted  (reply_read_granted),
    .read_data     (reply_read_data)
  );

  bde_reply_builder u_reply_builder (
    .clk_div4            (clk_div4),
    .div_reset           (div_reset),
    .cfg_target_addr     (cfg_target_addr),
    .table_tail          (table_tail),
    .table_head          (table_head),
    .builder_index       (builder_index),
    .builder_done        (builder_done),
    .builder_status      (builder_status),
    .write_region_freed  (write_region_freed),
    .reply_region_freed  (reply_region_freed),
    .info_busy           (info_valid),
    .read_valid          (reply_read_valid),
    .read_row            (reply_read_row),
    .read_granted        (reply_read_granted),
    .read_data           (reply_read_data),
    .host_out_data       (host_out_data),
    .host_out_valid      (host_out_valid),
    .host_out_ready      (host_out_ready),
    .host_out_last       (host_out_last),
    .host_out_bytes      (host_out_bytes),
    .evt_error_reply     (evt_error_reply)
  );

endmodule
