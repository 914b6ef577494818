// Transaction table. Entries are taken in arrival order from the parser's
// commands, which are clk_div4 registers and so are applied in the first
// half only. Only what changes is kept here, and the fixed fields of an entry
// go to its own row of the reply buffer. A released entry is done when its
// count of outstanding units (lane words or pairs, staging rows, slot-model
// rows) reaches zero. On a core reset every entry with words in the lanes is
// ended with status 1 and its generation bit flips, so that late lane
// responses are dropped.
module bde_transaction_table
  import bde_pkg::*;
#(
  parameter int SOURCES = 4
) (
  input  logic                   clk_div2,
  input  logic                   div_reset,
  input  logic                   core_reset_div,
  input  logic                   first_half,

  input  logic                   alloc_valid,
  input  logic [4:0]             alloc_tag,
  input  logic [15:0]            alloc_tid,
  input  logic [7:0]             alloc_initiator,
  input  logic [5:0]             alloc_instruction,
  input  logic [3:0]             alloc_status,
  input  logic                   alloc_executing,
  input  logic [1:0]             alloc_space,
  input  logic [2:0]             alloc_region,
  input  logic [7:0]             alloc_units,
  input  logic [32:0]            alloc_row_address,
  input  logic [5:0]             alloc_rows,
  input  logic [4:0]             alloc_first_byte,
  input  logic [4:0]             alloc_last_byte,

  input  logic                   end_valid,
  input  logic [4:0]             end_tag,
  input  logic [3:0]             end_status,
  input  logic                   end_release,

  output logic [5:0]             tail,

  input  logic [4:0]             dispatch_index,
  output logic                   dispatch_released,
  output logic                   dispatch_done,
  output logic                   dispatch_gen,

  input  logic                   sent_valid,
  input  logic [4:0]             sent_tag,

  input  logic [SOURCES*5-1:0]   unit_count,
  input  logic [SOURCES*5-1:0]   unit_tag,
  output logic [TABLE_ENTRIES-1:0] entry_gen,

  input  logic [4:0]             builder_index,
  output logic                   builder_done,
  output logic [3:0]             builder_status,

  output logic                   info_valid,
  output logic [4:0]             info_tag,
  output logic [81:0]            info_data,
  input  logic                   info_grant
);

  // entries
  logic [3:0]  status [TABLE_ENTRIES];
  logic [7:0]  remaining [TABLE_ENTRIES];
  logic [TABLE_ENTRIES-1:0] released;
  logic [TABLE_ENTRIES-1:0] ended;
  logic [TABLE_ENTRIES-1:0] sent;
  logic [TABLE_ENTRIES-1:0] done;

  logic take_alloc;
  logic take_end;

  assign take_alloc = first_half && alloc_valid;
  assign take_end = first_half && end_valid;

  for (genvar e = 0; e < TABLE_ENTRIES; e++) begin : g_done
    assign done[e] = ended[e] || (released[e] && remaining[e] == 8'd0);
  end

  // returned units, registered first
  logic [SOURCES*5-1:0] held_count;
  logic [SOURCES*5-1:0] held_tag;
  logic [4:0]           returned [TABLE_ENTRIES];

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      held_count <= '0;
    end else begin
      held_count <= unit_count;
    end
    held_tag <= unit_tag;
  end

  // Source 0 (the lanes) returns several units at once and the others one
  // each. An entry lives in one space, so at most one source names it in a
  // cycle and the counts can be ORed instead of added.
  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      returned[e] = (held_tag[4:0] == 5'(e)) ? held_count[4:0] : 5'd0;
      for (int s = 1; s < SOURCES; s++) begin
        if (held_tag[5*s +: 5] == 5'(e) && held_count[5*s]) begin
          returned[e][0] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      tail <= '0;
      released <= '0;
      ended <= '0;
      sent <= '0;
      entry_gen <= '0;
    end else begin
      // An entry has words in the lanes once the crossbar has taken one of
      // its rows and until its last word is acknowledged.
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (core_reset_div && sent[e] && !done[e]) begin
          status[e] <= STATUS_GENERAL[3:0];
          ended[e] <= 1'b1;
          entry_gen[e] <= !entry_gen[e];
        end
        remaining[e] <= remaining[e] - {3'b0, returned[e]};
      end

      if (sent_valid) begin
        sent[sent_tag] <= 1'b1;
      end

      if (take_alloc) begin
        tail <= tail + 6'd1;
        status[alloc_tag] <= alloc_status;
        remaining[alloc_tag] <= alloc_units;
        released[alloc_tag] <= alloc_executing && !alloc_instruction[5];
        ended[alloc_tag] <= !alloc_executing;
        sent[alloc_tag] <= 1'b0;
      end

      if (take_end) begin
        status[end_tag] <= end_status;
        if (end_release) begin
          released[end_tag] <= 1'b1;
        end else begin
          ended[end_tag] <= 1'b1;
        end
      end
    end
  end

  // The reply header fields and the range of the command go to a spare row
  // of the reply buffer, from which the dispatcher and the builder read them
  // back. The parser starts no packet until they are written, so its alloc
  // registers still hold them.
  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      info_valid <= 1'b0;
    end else if (take_alloc) begin
      info_valid <= 1'b1;
    end else if (info_grant) begin
      info_valid <= 1'b0;
    end
  end

  assign info_tag = alloc_tag;
  assign info_data = {alloc_region, alloc_instruction[5], alloc_instruction[3], alloc_space, alloc_row_address,
                      alloc_rows, alloc_first_byte, alloc_last_byte, alloc_instruction[4], alloc_instruction[2],
                      alloc_initiator, alloc_tid};

  // dispatcher port
  assign dispatch_released = released[dispatch_index];
  assign dispatch_done = done[dispatch_index];
  assign dispatch_gen = entry_gen[dispatch_index];

  // reply builder port
  assign builder_done = done[builder_index];
  assign builder_status = status[builder_index];

endmodule
