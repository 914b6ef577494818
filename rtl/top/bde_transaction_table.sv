// Transaction table. Entries are taken in arrival order from the parser's
// commands, which are clk_div4 registers and so are applied in the first
// half only. A released entry is done when its count of outstanding units
// (lane words or pairs, staging rows, slot-model rows) reaches zero. On a
// core reset every entry with words in the lanes is ended with status 1 and
// its generation bit flips, so that late lane responses are dropped.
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
  output logic                   dispatch_write,
  output logic                   dispatch_gen,
  output logic [1:0]             dispatch_space,
  output logic [2:0]             dispatch_region,
  output logic [32:0]            dispatch_row_address,
  output logic [5:0]             dispatch_rows,
  output logic [4:0]             dispatch_first_byte,
  output logic [4:0]             dispatch_last_byte,

  input  logic                   start_valid,
  input  logic [4:0]             start_tag,

  input  logic [SOURCES*5-1:0]   unit_count,
  input  logic [SOURCES*5-1:0]   unit_tag,
  output logic [TABLE_ENTRIES-1:0] entry_gen,

  input  logic [4:0]             builder_index,
  output logic                   builder_done,
  output logic [3:0]             builder_status,
  output logic [15:0]            builder_tid,
  output logic [7:0]             builder_initiator,
  output logic [5:0]             builder_instruction,
  output logic                   builder_executing,
  output logic [2:0]             builder_region,
  output logic [4:0]             builder_first_byte,
  output logic [4:0]             builder_last_byte,
  output logic [5:0]             builder_rows
);

  // entries
  logic [15:0] tid [TABLE_ENTRIES];
  logic [7:0]  initiator [TABLE_ENTRIES];
  logic [5:0]  instruction [TABLE_ENTRIES];
  logic [3:0]  status [TABLE_ENTRIES];
  logic [2:0]  region [TABLE_ENTRIES];
  logic [7:0]  remaining [TABLE_ENTRIES];
  logic [TABLE_ENTRIES-1:0] executing;
  logic [TABLE_ENTRIES-1:0] in_lanes;
  logic [TABLE_ENTRIES-1:0] released;
  logic [TABLE_ENTRIES-1:0] ended;
  logic [TABLE_ENTRIES-1:0] dispatched;
  logic [TABLE_ENTRIES-1:0] done;

  // region descriptors, write buffer then reply buffer
  localparam int DESCRIPTORS = 2 * BUFFER_REGIONS;

  logic [1:0]  space [DESCRIPTORS];
  logic [32:0] row_address [DESCRIPTORS];
  logic [5:0]  rows [DESCRIPTORS];
  logic [4:0]  first_byte [DESCRIPTORS];
  logic [4:0]  last_byte [DESCRIPTORS];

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

  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      returned[e] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (held_tag[5*s +: 5] == 5'(e)) begin
          returned[e] = returned[e] + held_count[5*s +: 5];
        end
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      tail <= '0;
      released <= '0;
      ended <= '0;
      dispatched <= '0;
      entry_gen <= '0;
    end else begin
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (core_reset_div && dispatched[e] && in_lanes[e] && !done[e]) begin
          status[e] <= STATUS_GENERAL[3:0];
          ended[e] <= 1'b1;
          entry_gen[e] <= !entry_gen[e];
        end
        remaining[e] <= remaining[e] - {3'b0, returned[e]};
      end

      if (start_valid) begin
        dispatched[start_tag] <= 1'b1;
      end

      if (take_alloc) begin
        tail <= tail + 6'd1;
        tid[alloc_tag] <= alloc_tid;
        initiator[alloc_tag] <= alloc_initiator;
        instruction[alloc_tag] <= alloc_instruction;
        status[alloc_tag] <= alloc_status;
        region[alloc_tag] <= alloc_region;
        remaining[alloc_tag] <= alloc_units;
        executing[alloc_tag] <= alloc_executing;
        in_lanes[alloc_tag] <= alloc_space == SPACE_DESIGN;
        released[alloc_tag] <= alloc_executing && !alloc_instruction[5];
        ended[alloc_tag] <= !alloc_executing;
        dispatched[alloc_tag] <= 1'b0;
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

  // descriptor of a new executing entry
  logic [3:0] alloc_descriptor;

  assign alloc_descriptor = alloc_instruction[5] ? {1'b0, alloc_region} : 4'(BUFFER_REGIONS) + {1'b0, alloc_region};

  always_ff @(posedge clk_div2) begin
    if (take_alloc && alloc_executing) begin
      space[alloc_descriptor] <= alloc_space;
      row_address[alloc_descriptor] <= alloc_row_address;
      rows[alloc_descriptor] <= alloc_rows;
      first_byte[alloc_descriptor] <= alloc_first_byte;
      last_byte[alloc_descriptor] <= alloc_last_byte;
    end
  end

  // dispatcher port
  logic [3:0] dispatch_descriptor;

  assign dispatch_released = released[dispatch_index];
  assign dispatch_done = done[dispatch_index];
  assign dispatch_write = instruction[dispatch_index][5];
  assign dispatch_gen = entry_gen[dispatch_index];
  assign dispatch_region = region[dispatch_index];
  assign dispatch_descriptor = dispatch_write ? {1'b0, dispatch_region} : 4'(BUFFER_REGIONS) + {1'b0, dispatch_region};
  assign dispatch_space = space[dispatch_descriptor];
  assign dispatch_row_address = row_address[dispatch_descriptor];
  assign dispatch_rows = rows[dispatch_descriptor];
  assign dispatch_first_byte = first_byte[dispatch_descriptor];
  assign dispatch_last_byte = last_byte[dispatch_descriptor];

  // reply builder port
  logic [3:0] builder_descriptor;

  assign builder_done = done[builder_index];
  assign builder_status = status[builder_index];
  assign builder_tid = tid[builder_index];
  assign builder_initiator = initiator[builder_index];
  assign builder_instruction = instruction[builder_index];
  assign builder_executing = executing[builder_index];
  assign builder_region = region[builder_index];
  assign builder_descriptor = 4'(BUFFER_REGIONS) + {1'b0, builder_region};
  assign builder_first_byte = first_byte[builder_descriptor];
  assign builder_last_byte = last_byte[builder_descriptor];
  assign builder_rows = rows[builder_descriptor];

endmodule
