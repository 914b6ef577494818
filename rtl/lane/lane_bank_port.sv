// Port registers of the four banks and the return path of host reads. The
// cluster's access is registered at the pins, merged with the host candidate
// and registered again at the pins, two cycles in all. A host read's data is
// taken from the bank two cycles after its strobe, or from the design's own
// full-word write when it was forwarded.
module lane_bank_port
  import bde_pkg::*;
#(
  parameter int SLOT_BITS = 3
) (
  input  logic                                  clk_core,
  input  logic                                  core_reset,
  input  logic                                  div_reset_core,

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

  output logic [LANE_BANKS-1:0]                 design_rd,
  output logic [LANE_BANKS-1:0]                 design_wr,
  output logic [LANE_BANKS*WORD_INDEX_BITS-1:0] design_addr,
  output logic [LANE_BANKS*WORD_BITS-1:0]       design_wdata,
  output logic [LANE_BANKS*WORD_BYTES-1:0]      design_be,

  input  logic [LANE_BANKS-1:0]                 merge_rd,
  input  logic [LANE_BANKS-1:0]                 merge_wr,
  input  logic [LANE_BANKS*WORD_INDEX_BITS-1:0] merge_addr,
  input  logic [LANE_BANKS*WORD_BITS-1:0]       merge_wdata,
  input  logic [LANE_BANKS*WORD_BYTES-1:0]      merge_be,

  input  logic [LANE_BANKS-1:0]                 track_valid,
  input  logic [LANE_BANKS-1:0]                 track_forward,
  input  logic [LANE_BANKS*SLOT_BITS-1:0]       track_slot,

  output logic [LANE_BANKS-1:0]                 return_valid,
  output logic [LANE_BANKS*SLOT_BITS-1:0]       return_slot,
  output logic [LANE_BANKS*WORD_BITS-1:0]       return_data
);

  always_ff @(posedge clk_core) begin
    bank_up <= ~core_reset;
  end

  // input registers
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      design_rd <= '0;
      design_wr <= '0;
    end else begin
      design_rd <= bank_cl_rd;
      design_wr <= bank_cl_wr;
    end
    design_addr <= bank_cl_addr;
    design_wdata <= bank_cl_wdata;
    design_be <= bank_cl_be;
  end

  // output registers
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      bank_mem_rd <= '0;
      bank_mem_wr <= '0;
    end else begin
      bank_mem_rd <= merge_rd;
      bank_mem_wr <= merge_wr;
    end
    bank_mem_addr <= merge_addr;
    bank_mem_wdata <= merge_wdata;
    bank_mem_be <= merge_be;
  end

  // host read tracking
  // One stage a cycle from the strobe at the pins, so that the last stage
  // meets the data BANK_READ_LATENCY (2) cycles after the strobe.
  logic [LANE_BANKS-1:0]           issued_valid;
  logic [LANE_BANKS-1:0]           issued_forward;
  logic [LANE_BANKS*SLOT_BITS-1:0] issued_slot;
  logic [LANE_BANKS-1:0]           waiting_valid;
  logic [LANE_BANKS-1:0]           waiting_forward;
  logic [LANE_BANKS*SLOT_BITS-1:0] waiting_slot;
  logic [LANE_BANKS-1:0]           arriving_valid;
  logic [LANE_BANKS-1:0]           arriving_forward;
  logic [LANE_BANKS*SLOT_BITS-1:0] arriving_slot;
  logic [LANE_BANKS*WORD_BITS-1:0] forward_waiting;
  logic [LANE_BANKS*WORD_BITS-1:0] forward_arriving;

  always_ff @(posedge clk_core) begin
    if (core_reset || div_reset_core) begin
      issued_valid <= '0;
      waiting_valid <= '0;
      arriving_valid <= '0;
      return_valid <= '0;
    end else begin
      issued_valid <= track_valid;
      waiting_valid <= issued_valid;
      arriving_valid <= waiting_valid;
      return_valid <= arriving_valid;
    end
    issued_forward <= track_forward;
    issued_slot <= track_slot;
    waiting_forward <= issued_forward;
    waiting_slot <= issued_slot;
    arriving_forward <= waiting_forward;
    arriving_slot <= waiting_slot;
    return_slot <= arriving_slot;
  end

  // The forwarded word is the design's write now leaving on bank_mem_wdata.
  // It is delayed to meet the bank's read latency so that both kinds of
  // return share one write port into the collector.
  for (genvar bank = 0; bank < LANE_BANKS; bank++) begin : g_return
    always_ff @(posedge clk_core) begin
      if (issued_forward[bank]) begin
        forward_waiting[bank*WORD_BITS +: WORD_BITS] <= bank_mem_wdata[bank*WORD_BITS +: WORD_BITS];
      end
      if (waiting_forward[bank]) begin
        forward_arriving[bank*WORD_BITS +: WORD_BITS] <= forward_waiting[bank*WORD_BITS +: WORD_BITS];
      end
      if (arriving_forward[bank]) begin
        return_data[bank*WORD_BITS +: WORD_BITS] <= forward_arriving[bank*WORD_BITS +: WORD_BITS];
      end else begin
        return_data[bank*WORD_BITS +: WORD_BITS] <= bank_mem_rdata[bank*WORD_BITS +: WORD_BITS];
      end
    end
  end

endmodule
