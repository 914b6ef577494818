// The coherence check meets one bank's host candidate with the design's
// access of the same step and decides what goes to the bank. The design always
// keeps its slot. The host word commits when it can share the access (same
// word write-write, read-read, or a read against a full-word design write) or
// when the design leaves the bank idle, and retries otherwise.
module lane_coherence
  import bde_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int SLOT_BITS = 3
) (
  input  logic                       clk_core,
  input  logic                       core_reset,

  input  logic                       design_rd,
  input  logic                       design_wr,
  input  logic [WORD_INDEX_BITS-1:0] design_addr,
  input  logic [WORD_BITS-1:0]       design_wdata,
  input  logic [WORD_BYTES-1:0]      design_be,

  input  logic                       host_valid,
  input  logic                       host_write,
  input  logic [WORD_INDEX_BITS-1:0] host_index,
  input  logic [WORD_BITS-1:0]       host_data,
  input  logic [WORD_BYTES-1:0]      host_be,
  input  logic [$clog2(DEPTH)-1:0]   host_entry,
  input  logic [SLOT_BITS-1:0]       host_slot,

  output logic                       merge_rd,
  output logic                       merge_wr,
  output logic [WORD_INDEX_BITS-1:0] merge_addr,
  output logic [WORD_BITS-1:0]       merge_wdata,
  output logic [WORD_BYTES-1:0]      merge_be,

  output logic                       track_valid,
  output logic                       track_forward,
  output logic [SLOT_BITS-1:0]       track_slot,

  output logic                       outcome_valid,
  output logic                       outcome_commit,
  output logic [DEPTH-1:0]           outcome_entry
);

  logic design_access;
  logic same_word;
  logic full_word;
  logic host_alone;
  logic merge_writes;
  logic share_read;
  logic forward;
  logic commit;

  assign design_access = design_rd | design_wr;
  assign same_word = design_addr == host_index;
  assign full_word = &design_be;

  // outcome table
  assign host_alone = host_valid & ~design_access;
  assign merge_writes = host_valid & same_word & design_wr & host_write;
  assign share_read = host_valid & same_word & design_rd & ~host_write;
  assign forward = host_valid & same_word & design_wr & ~host_write & full_word;
  assign commit = host_alone | merge_writes | share_read | forward;

  // merged access
  logic [WORD_BYTES-1:0] host_byte;

  always_comb begin
    for (int k = 0; k < WORD_BYTES; k++) begin
      host_byte[k] = host_alone | (merge_writes & ~design_be[k]);
    end
  end

  assign merge_rd = design_rd | (host_alone & ~host_write);
  assign merge_wr = design_wr | (host_alone & host_write);
  assign merge_addr = host_alone ? host_index : design_addr;
  assign merge_be = host_alone ? host_be : (design_be | (merge_writes ? host_be : '0));

  always_comb begin
    for (int k = 0; k < WORD_BYTES; k++) begin
      merge_wdata[8*k +: 8] = host_byte[k] ? host_data[8*k +: 8] : design_wdata[8*k +: 8];
    end
  end

  // read return
  assign track_valid = commit & ~host_write;
  assign track_forward = forward;
  assign track_slot = host_slot;

  // registered outcome, entry decoded ahead of the queue update
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      outcome_valid <= 1'b0;
    end else begin
      outcome_valid <= host_valid;
    end
    outcome_commit <= commit;
    for (int i = 0; i < DEPTH; i++) begin
      outcome_entry[i] <= host_entry == $clog2(DEPTH)'(i);
    end
  end

endmodule
