// Slot model of 2,048 steps x 32 banks in two SRAMs, four steps a row, with
// even rows in macro 0 and odd rows in macro 1. Rows 0 and 1 are also held in
// registers, and each macro has one row register that we fill three cycles
// before the window reaches that row. The window shows two steps a clk_div2
// cycle, and host accesses, done as read-modify-write, take the macro cycles
// that the window leaves free.
module bde_slot_model
  import bde_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_div2,
  input  logic                 core_reset,
  input  logic                 div_reset,
  input  logic                 sched_start,
  input  logic [11:0]          sched_length,
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic                 req_write,
  input  logic [8:0]           req_row,
  input  logic [15:0]          req_be,
  input  logic [127:0]         req_data,
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [127:0]         rsp_data,
  output logic [LANES*8-1:0]   lane_win_occ
);

  // The picked step is registered from a sample of the counter that lags
  // the schedule by two steps, and it reaches the pins two cycles later,
  // hence eight more than WINDOW_LEAD. Rows are fetched three cycles ahead.
  localparam int SELECT_LEAD = WINDOW_LEAD + 8;
  localparam int FETCH_LEAD = SELECT_LEAD + 6;
  localparam int SETTLE_CYCLES = 4;

  // a lead modulo the schedule length, on seven bits since both leads are below 128
  function automatic logic [10:0] remainder_of(input logic [6:0] lead, input logic [10:0] last);
    logic [6:0] remainder;
    logic [6:0] length;
    if (last >= 11'(lead)) begin
      return 11'(lead);
    end
    length = 7'(last) + 7'd1;
    remainder = '0;
    for (int i = 6; i >= 0; i--) begin
      remainder = {remainder[5:0], lead[i]};
      if (remainder >= length) begin
        remainder = remainder - length;
      end
    end
    return 11'(remainder);
  endfunction

  // schedule length
  logic [10:0] last_step;
  logic [10:0] window_last;
  logic [5:0]  select_remainder;
  logic [5:0]  fetch_remainder;
  logic        small_schedule;

  always_ff @(posedge clk_div2) begin
    if (sched_length == 12'd0 || sched_length > 12'd2048) begin
      last_step <= 11'd2047;
    end else begin
      last_step <= 11'(sched_length - 12'd1);
    end
    window_last <= last_step;
    select_remainder <= 6'(remainder_of(7'(SELECT_LEAD), last_step));
    fetch_remainder <= 6'(remainder_of(7'(FETCH_LEAD), last_step));
  end

  assign small_schedule = window_last < 11'd8;

  // schedule step counter
  logic [10:0] last_core;
  logic        start_registered;
  logic [10:0] step_count;
  logic [10:0] step_after_count;
  logic [10:0] step_after_start;

  assign step_after_count = (step_count >= last_core) ? 11'd0 : step_count + 11'd1;
  assign step_after_start = (last_core == 11'd0) ? 11'd0 : 11'd1;

  always_ff @(posedge clk_core) begin
    last_core <= window_last;
    if (core_reset) begin
      start_registered <= 1'b0;
      step_count <= '0;
    end else begin
      start_registered <= sched_start;
      if (start_registered) begin
        step_count <= step_after_start;
      end else begin
        step_count <= step_after_count;
      end
    end
  end

  // steps picked in this cycle and steps fetched for three cycles later
  function automatic logic [10:0] next_step(input logic [10:0] step, input logic [10:0] last);
    return (step >= last) ? 11'd0 : step + 11'd1;
  endfunction

  function automatic logic [10:0] step_plus(input logic [10:0] step, input logic [10:0] lead, input logic [10:0] last);
    logic [11:0] sum;
    sum = {1'b0, step} + {1'b0, lead};
    return (sum > {1'b0, last}) ? 11'(sum - {1'b0, last} - 12'd1) : sum[10:0];
  endfunction

  logic [10:0] step_sample;
  logic        sample_in_range;
  logic [10:0] select_step;
  logic [10:0] select_next;
  logic [10:0] select_expected;
  logic [10:0] fetch_first;
  logic [10:0] fetch_second;
  logic        steady;
  logic [2:0]  settle;

  always_ff @(posedge clk_div2) begin
    step_sample <= step_count;
    sample_in_range <= step_sample <= window_last;
    select_step <= step_plus(step_sample, 11'(select_remainder), window_last);
    fetch_first <= step_plus(step_sample, 11'(fetch_remainder), window_last);
    select_expected <= next_step(select_next, window_last);
  end

  assign select_next = next_step(select_step, window_last);
  assign fetch_second = next_step(fetch_first, window_last);
  assign steady = sample_in_range && select_step == select_expected;

  always_ff @(posedge clk_div2) begin
    if (div_reset || !steady) begin
      settle <= 3'(SETTLE_CYCLES);
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // rows fetched for the window, one register per macro
  logic [1:0]   fetch_decide;
  logic [8:0]   fetch_row [0:1];
  logic [1:0]   fetch_read;
  logic [1:0]   fetch_capture;
  logic [8:0]   held_row [0:1];
  logic [1:0]   held_known;
  logic [127:0] row_register [0:1];
  logic [127:0] macro_read_data [0:1];
  logic [1:0]   host_store;

  // Two steps in a row meet at most one row of each macro, because rows 0
  // and 1 come from the cache.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (fetch_first >= 11'd8 && fetch_first[2] == 1'(m)) begin
        fetch_row[m] = fetch_first[10:2];
        fetch_decide[m] = 1'b1;
      end else begin
        fetch_row[m] = fetch_second[10:2];
        fetch_decide[m] = fetch_second >= 11'd8 && fetch_second[2] == 1'(m);
      end
      fetch_decide[m] = fetch_decide[m] && !small_schedule && !(held_known[m] && held_row[m] == fetch_row[m]);
    end
  end

  // A host write drops the tag of its macro, so the row is fetched again.
  always_ff @(posedge clk_div2) begin
    for (int m = 0; m < 2; m++) begin
      if (div_reset) begin
        fetch_read[m] <= 1'b0;
        fetch_capture[m] <= 1'b0;
        held_known[m] <= 1'b0;
      end else begin
        fetch_read[m] <= fetch_decide[m];
        fetch_capture[m] <= fetch_read[m];
        if (fetch_decide[m]) begin
          held_known[m] <= 1'b1;
        end else if (host_store[m]) begin
          held_known[m] <= 1'b0;
        end
      end
      if (fetch_decide[m]) begin
        held_row[m] <= fetch_row[m];
      end
      if (fetch_capture[m]) begin
        row_register[m] <= macro_read_data[m];
      end
    end
  end

  // window to the lanes
  // Until the steps follow the counter and the cache is loaded, every bank
  // is shown as taken, so that no lane plans a host access on a guess.
  logic [127:0] cache_row [0:1];
  logic [1:0]   cache_valid;
  logic [31:0]  step_first;
  logic [31:0]  step_second;
  logic         window_valid;
  logic [7:0]   lane_stage_first [0:LANES-1];
  logic [7:0]   lane_stage_last [0:LANES-1];

  function automatic logic [31:0] step_bits(input logic [10:0] step, input logic [127:0] cache_even,
                                            input logic [127:0] cache_odd, input logic [127:0] row_even,
                                            input logic [127:0] row_odd);
    logic [127:0] row;
    if (step < 11'd8) begin
      row = step[2] ? cache_odd : cache_even;
    end else begin
      row = step[2] ? row_odd : row_even;
    end
    return row[32*step[1:0] +: 32];
  endfunction

  assign step_first = step_bits(select_step, cache_row[0], cache_row[1], row_register[0], row_register[1]);
  assign step_second = step_bits(select_next, cache_row[0], cache_row[1], row_register[0], row_register[1]);
  assign window_valid = settle == 3'd0 && cache_valid == 2'b11;

  always_ff @(posedge clk_div2) begin
    for (int k = 0; k < LANES; k++) begin
      lane_stage_first[k] <= window_valid ? {step_second[4*k +: 4], step_first[4*k +: 4]} : 8'hFF;
      lane_stage_last[k] <= lane_stage_first[k];
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_win_occ[8*k +: 8] = lane_stage_last[k];
    end
  end

  // host access, one row at a time
  // The request stays on the inputs until req_ready, which we raise only
  // when the row has been read or written, so it needs no copy here.
  logic         host_active;
  logic         host_internal;
  logic [8:0]   host_row;
  logic         host_read_done;
  logic         host_read_issue;
  logic         host_capture;
  logic         store_pending;
  logic         store_now;
  logic [127:0] host_row_data;
  logic [127:0] merged_row;
  logic         refresh_start;
  logic         request_start;
  logic         response_taken;

  // The window has the macros first. While the schedule runs it reads each
  // macro once in four cycles, so a host access rarely waits.
  assign refresh_start = !host_active && cache_valid != 2'b11;
  assign request_start = !host_active && cache_valid == 2'b11 && req_valid;
  assign host_row = host_internal ? {8'd0, cache_valid[0]} : req_row;
  assign host_read_issue = host_active && !host_read_done && !fetch_read[host_row[0]];
  assign store_now = store_pending && !fetch_read[host_row[0]];
  assign req_ready = (host_capture && !host_internal && !req_write) || store_now;
  assign response_taken = rsp_valid && rsp_ready;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      merged_row[8*i +: 8] = req_be[i] ? req_data[8*i +: 8] : host_row_data[8*i +: 8];
    end
  end

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      host_active <= 1'b0;
      host_internal <= 1'b0;
      host_read_done <= 1'b0;
      host_capture <= 1'b0;
      store_pending <= 1'b0;
      rsp_valid <= 1'b0;
      cache_valid <= 2'b00;
    end else begin
      host_capture <= host_read_issue;
      if (request_start || refresh_start) begin
        host_active <= 1'b1;
        host_internal <= refresh_start;
        host_read_done <= 1'b0;
      end else if (host_read_issue) begin
        host_read_done <= 1'b1;
      end
      if (host_capture && host_internal) begin
        host_active <= 1'b0;
        cache_valid[host_row[0]] <= 1'b1;
      end
      if (host_capture && !host_internal && req_write) begin
        store_pending <= 1'b1;
      end
      if (store_now) begin
        store_pending <= 1'b0;
      end
      if (req_valid && req_ready) begin
        rsp_valid <= 1'b1;
      end
      if (response_taken) begin
        rsp_valid <= 1'b0;
        host_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (host_capture) begin
      host_row_data <= macro_read_data[host_row[0]];
    end
  end

  assign rsp_data = host_row_data;

  // cache updates, refresh after reset and write-through
  always_ff @(posedge clk_div2) begin
    if (host_capture && host_internal) begin
      cache_row[host_row[0]] <= macro_read_data[host_row[0]];
    end
    if (store_now && host_row[8:1] == 8'd0) begin
      cache_row[host_row[0]] <= merged_row;
    end
  end

  // macros
  logic [1:0] host_read;
  logic [7:0] macro_address [0:1];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      host_read[m] = host_read_issue && host_row[0] == 1'(m);
      host_store[m] = store_now && host_row[0] == 1'(m);
      macro_address[m] = fetch_read[m] ? held_row[m][8:1] : host_row[8:1];
    end
  end

  bde_sram_256x128 u_sram_even (
    .clk        (clk_div2),
    .enable     (fetch_read[0] || host_read[0] || host_store[0]),
    .write      (host_store[0]),
    .address    (macro_address[0]),
    .write_data (merged_row),
    .read_data  (macro_read_data[0])
  );

  bde_sram_256x128 u_sram_odd (
    .clk        (clk_div2),
    .enable     (fetch_read[1] || host_read[1] || host_store[1]),
    .write      (host_store[1]),
    .address    (macro_address[1]),
    .write_data (merged_row),
    .read_data  (macro_read_data[1])
  );

endmodule
