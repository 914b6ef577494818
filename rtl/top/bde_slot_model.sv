// Slot model of 2,048 steps x 32 banks in two SRAMs, four steps a row, with even
// rows in macro 0 and odd rows in macro 1. We follow the clk_core schedule
// counter from clk_div2, read rows ahead into a small step buffer and give each
// lane two steps a cycle, WINDOW_LEAD steps ahead. The window takes one cycle in
// four of each macro and host writes use the other three as a read-modify-write.
// Rows 0 and 1 are also held in registers, so that the window keeps up across a
// wrap at any schedule length.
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

  // Twenty steps keep the window ahead across a wrap at every length, and
  // still keep a forecast no older than 32 steps after a host write.
  localparam int BUFFER_STEPS = 20;
  localparam int POINTER_BITS = $clog2(BUFFER_STEPS);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam int FILL_CYCLES = 8;

  // The first pop comes one cycle after the fill and reaches the lanes three
  // cycles later, and the sampled counter lags the schedule by two steps,
  // hence the extra ten.
  localparam int START_LEAD = WINDOW_LEAD + 2 * FILL_CYCLES + 10;

  // START_LEAD modulo the schedule length, on seven bits since START_LEAD is below 128
  function automatic logic [10:0] lead_remainder_of(input logic [10:0] last);
    logic [6:0] remainder;
    logic [6:0] length;
    if (last >= 11'(START_LEAD)) begin
      return 11'(START_LEAD);
    end
    length = 7'(last) + 7'd1;
    remainder = '0;
    for (int i = 6; i >= 0; i--) begin
      remainder = {remainder[5:0], START_LEAD[i]};
      if (remainder >= length) begin
        remainder = remainder - length;
      end
    end
    return 11'(remainder);
  endfunction

  // schedule length
  logic [10:0] last_step;
  logic [10:0] window_last;
  logic [10:0] last_previous;
  logic [10:0] lead_remainder;
  logic        small_schedule;
  logic        length_changed;

  always_ff @(posedge clk_div2) begin
    if (sched_length == 12'd0 || sched_length > 12'd2048) begin
      last_step <= 11'd2047;
    end else begin
      last_step <= 11'(sched_length - 12'd1);
    end
    window_last <= last_step;
    lead_remainder <= lead_remainder_of(last_step);
    last_previous <= window_last;
  end

  assign small_schedule = window_last < 11'd8;
  assign length_changed = window_last != last_previous;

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

  // step tracking in clk_div2
  logic [10:0] step_sample;
  logic [10:0] step_expected;
  logic [11:0] expected_sum;
  logic [11:0] expected_once;
  logic [11:0] start_sum;
  logic [10:0] start_step;
  logic        tracking;
  logic        running;
  logic [3:0]  fill_count;
  logic        underflow;
  logic        restart;
  logic        steady;

  assign expected_sum = {1'b0, step_sample} + 12'd2;
  assign expected_once = (expected_sum > {1'b0, window_last}) ? expected_sum - {1'b0, window_last} - 12'd1 : expected_sum;
  assign start_sum = {1'b0, step_sample} + {1'b0, lead_remainder};
  assign start_step = (start_sum > {1'b0, window_last}) ? 11'(start_sum - {1'b0, window_last} - 12'd1) : start_sum[10:0];

  always_ff @(posedge clk_div2) begin
    step_sample <= step_count;
    if (expected_once > {1'b0, window_last}) begin
      step_expected <= 11'(expected_once - {1'b0, window_last} - 12'd1);
    end else begin
      step_expected <= expected_once[10:0];
    end
  end

  assign restart = !tracking || step_sample != step_expected || length_changed || underflow;
  assign steady = tracking && !restart;

  // frame of four cycles, window slot of macro 0 in cycle 0 and of macro 1 in cycle 2
  logic [1:0] frame;
  logic       decision_cycle;
  logic       decision_macro;

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      frame <= '0;
    end else begin
      frame <= frame + 2'd1;
    end
  end

  // We decide in the cycle before each slot, so that the macros are driven
  // from flops. Cached steps are pushed in the slot cycle and SRAM rows in the
  // cycle after it, never both in one cycle.
  assign decision_cycle = frame[0];
  assign decision_macro = !frame[1];

  // producer state
  logic [10:0] produce_step;
  logic [COUNT_BITS-1:0] buffer_count;
  logic [COUNT_BITS-1:0] room;
  logic        in_cache;
  logic [3:0]  cache_count;
  logic [10:0] cache_next;
  logic        cache_decide;
  logic        cache_push;
  logic [2:0]  cache_start;
  logic [3:0]  cache_push_count;
  logic [10:0] read_step;
  logic [10:0] read_row_end;
  logic        read_at_end;
  logic [2:0]  read_count;
  logic [10:0] read_next;
  logic [COUNT_BITS-1:0] read_room_needed;
  logic        read_decide;
  logic        read_issue;
  logic [7:0]  read_address;
  logic        read_macro;
  logic [1:0]  read_first;
  logic [2:0]  read_issue_count;
  logic        read_inflight;
  logic        inflight_macro;
  logic [1:0]  inflight_first;
  logic [2:0]  inflight_count;

  // cached rows 0 and 1
  logic [127:0] cache_row [0:1];
  logic [31:0]  cache_steps [0:7];
  logic [2:0]   decide_index [0:8];
  logic [2:0]   push_index [0:8];
  logic [31:0]  cache_sequence [0:7];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      cache_steps[j] = cache_row[0][32*j +: 32];
      cache_steps[j+4] = cache_row[1][32*j +: 32];
    end
  end

  // step order through the cache, wrapping at the end of a short schedule
  always_comb begin
    decide_index[0] = produce_step[2:0];
    push_index[0] = cache_start;
    for (int j = 0; j < 8; j++) begin
      if (small_schedule && decide_index[j] == window_last[2:0]) begin
        decide_index[j+1] = 3'd0;
      end else begin
        decide_index[j+1] = decide_index[j] + 3'd1;
      end
      if (small_schedule && push_index[j] == window_last[2:0]) begin
        push_index[j+1] = 3'd0;
      end else begin
        push_index[j+1] = push_index[j] + 3'd1;
      end
    end
    for (int j = 0; j < 8; j++) begin
      cache_sequence[j] = cache_steps[push_index[j]];
    end
  end

  // producer
  assign room = COUNT_BITS'(BUFFER_STEPS) - buffer_count - (read_inflight ? COUNT_BITS'(inflight_count) : '0);
  assign in_cache = small_schedule || produce_step < 11'd8;
  assign cache_count = small_schedule ? 4'd8 : 4'd8 - {1'b0, produce_step[2:0]};
  assign cache_next = small_schedule ? {8'd0, decide_index[8]} : 11'd8;
  assign cache_decide = decision_cycle && steady && in_cache && room >= COUNT_BITS'(cache_count);

  assign read_step = cache_decide ? 11'd8 : produce_step;
  assign read_row_end = {read_step[10:2], 2'b11};
  assign read_at_end = read_row_end >= window_last;
  assign read_count = read_at_end ? 3'(window_last - read_step + 11'd1) : 3'd4 - {1'b0, read_step[1:0]};
  assign read_next = read_at_end ? 11'd0 : read_row_end + 11'd1;
  assign read_room_needed = (cache_decide ? COUNT_BITS'(cache_count) : '0) + COUNT_BITS'(read_count);
  assign read_decide = decision_cycle && steady && !small_schedule && read_step >= 11'd8 && read_step[2] == decision_macro && room >= read_room_needed;

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      tracking <= 1'b0;
      produce_step <= '0;
      cache_push <= 1'b0;
      read_issue <= 1'b0;
      read_inflight <= 1'b0;
    end else if (restart) begin
      tracking <= step_sample <= window_last;
      produce_step <= start_step;
      cache_push <= 1'b0;
      read_issue <= 1'b0;
      read_inflight <= 1'b0;
    end else begin
      if (read_decide) begin
        produce_step <= read_next;
      end else if (cache_decide) begin
        produce_step <= cache_next;
      end
      cache_push <= cache_decide;
      read_issue <= read_decide;
      read_inflight <= read_issue;
    end
    cache_start <= produce_step[2:0];
    cache_push_count <= cache_count;
    read_address <= read_step[10:3];
    read_macro <= decision_macro;
    read_first <= read_step[1:0];
    read_issue_count <= read_count;
    inflight_macro <= read_macro;
    inflight_first <= read_first;
    inflight_count <= read_issue_count;
  end

  // step buffer
  logic [127:0] macro_read_data [0:1];
  logic [127:0] pushed_row;
  logic [31:0]  buffer [0:BUFFER_STEPS-1];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic         push_valid;
  logic [3:0]   push_count;
  logic [31:0]  push_source [0:7];
  logic [2:0]   push_first;
  logic [POINTER_BITS-1:0] push_offset [0:BUFFER_STEPS-1];
  logic [POINTER_BITS:0]   write_sum;
  logic [POINTER_BITS:0]   read_sum;
  logic [POINTER_BITS:0]   second_sum;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [1:0]   pop_count;

  assign pushed_row = macro_read_data[inflight_macro];
  assign push_valid = !restart && (cache_push || read_inflight);
  assign push_count = cache_push ? cache_push_count : {1'b0, inflight_count};
  assign push_first = cache_push ? 3'd0 : {1'b0, inflight_first};
  assign pop_count = running ? 2'd2 : 2'd0;
  assign underflow = running && buffer_count < COUNT_BITS'(2);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (cache_push) begin
        push_source[j] = cache_sequence[j];
      end else if (j < 4) begin
        push_source[j] = pushed_row[32*j +: 32];
      end else begin
        push_source[j] = '0;
      end
    end
    for (int e = 0; e < BUFFER_STEPS; e++) begin
      if (POINTER_BITS'(e) >= write_pointer) begin
        push_offset[e] = POINTER_BITS'(e) - write_pointer;
      end else begin
        push_offset[e] = POINTER_BITS'(e + BUFFER_STEPS) - write_pointer;
      end
    end
  end

  // ring pointers
  assign write_sum = {1'b0, write_pointer} + (POINTER_BITS+1)'(push_count);
  assign read_sum = {1'b0, read_pointer} + (POINTER_BITS+1)'(pop_count);
  assign second_sum = {1'b0, read_pointer} + (POINTER_BITS+1)'(1);
  assign second_pointer = (second_sum >= (POINTER_BITS+1)'(BUFFER_STEPS)) ? POINTER_BITS'(second_sum - (POINTER_BITS+1)'(BUFFER_STEPS)) : POINTER_BITS'(second_sum);

  always_ff @(posedge clk_div2) begin
    for (int e = 0; e < BUFFER_STEPS; e++) begin
      if (push_valid && push_offset[e] < POINTER_BITS'(push_count)) begin
        buffer[e] <= push_source[push_first + push_offset[e][2:0]];
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (div_reset || restart) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= (write_sum >= (POINTER_BITS+1)'(BUFFER_STEPS)) ? POINTER_BITS'(write_sum - (POINTER_BITS+1)'(BUFFER_STEPS)) : POINTER_BITS'(write_sum);
      end
      read_pointer <= (read_sum >= (POINTER_BITS+1)'(BUFFER_STEPS)) ? POINTER_BITS'(read_sum - (POINTER_BITS+1)'(BUFFER_STEPS)) : POINTER_BITS'(read_sum);
      buffer_count <= buffer_count + (push_valid ? COUNT_BITS'(push_count) : '0) - COUNT_BITS'(pop_count);
    end
  end

  // fill, then two steps a cycle
  always_ff @(posedge clk_div2) begin
    if (div_reset || restart) begin
      running <= 1'b0;
      fill_count <= 4'(FILL_CYCLES - 1);
    end else if (!running) begin
      if (fill_count == 4'd0) begin
        running <= 1'b1;
      end else begin
        fill_count <= fill_count - 4'd1;
      end
    end
  end

  // window to the lanes
  // While the window is not running every bank is shown as taken, so that no
  // lane plans a host access on a guess.
  logic [63:0] window_steps;
  logic [31:0] popped_first;
  logic [31:0] popped_second;
  logic [7:0]  lane_stage_first [0:LANES-1];
  logic [7:0]  lane_stage_last [0:LANES-1];

  always_comb begin
    popped_first = '0;
    popped_second = '0;
    for (int e = 0; e < BUFFER_STEPS; e++) begin
      if (read_pointer == POINTER_BITS'(e)) begin
        popped_first = buffer[e];
      end
      if (second_pointer == POINTER_BITS'(e)) begin
        popped_second = buffer[e];
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (running) begin
      window_steps <= {popped_second, popped_first};
    end else begin
      window_steps <= '1;
    end
  end

  always_ff @(posedge clk_div2) begin
    for (int k = 0; k < LANES; k++) begin
      lane_stage_first[k] <= {window_steps[32+4*k +: 4], window_steps[4*k +: 4]};
      lane_stage_last[k] <= lane_stage_first[k];
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_win_occ[8*k +: 8] = lane_stage_last[k];
    end
  end

  // host access, one row at a time
  logic         host_active;
  logic         host_internal;
  logic         host_write;
  logic [8:0]   host_row;
  logic [15:0]  host_be;
  logic [127:0] host_data;
  logic         host_read_done;
  logic         host_read_issue;
  logic         host_capture;
  logic         host_finish;
  logic [127:0] host_row_data;
  logic [127:0] merged_row;
  logic [1:0]   cache_valid;
  logic         refresh_start;
  logic         response_taken;

  assign req_ready = !host_active && cache_valid == 2'b11;
  assign refresh_start = !host_active && cache_valid != 2'b11;
  assign host_read_issue = host_active && !host_read_done && frame == {host_row[0], 1'b1};
  assign response_taken = rsp_valid && rsp_ready;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      merged_row[8*i +: 8] = host_be[i] ? host_data[8*i +: 8] : host_row_data[8*i +: 8];
    end
  end

  always_ff @(posedge clk_div2) begin
    if (div_reset) begin
      host_active <= 1'b0;
      host_read_done <= 1'b0;
      host_capture <= 1'b0;
      host_finish <= 1'b0;
      rsp_valid <= 1'b0;
      cache_valid <= 2'b00;
    end else begin
      host_capture <= host_read_issue;
      host_finish <= host_capture && !host_internal;
      if (req_valid && req_ready) begin
        host_active <= 1'b1;
        host_internal <= 1'b0;
        host_read_done <= 1'b0;
      end else if (refresh_start) begin
        host_active <= 1'b1;
        host_internal <= 1'b1;
        host_read_done <= 1'b0;
      end else if (host_read_issue) begin
        host_read_done <= 1'b1;
      end
      if (host_capture && host_internal) begin
        host_active <= 1'b0;
        cache_valid[host_row[0]] <= 1'b1;
      end
      if (host_capture && !host_internal) begin
        rsp_valid <= 1'b1;
      end
      if (response_taken) begin
        rsp_valid <= 1'b0;
        host_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (req_valid && req_ready) begin
      host_write <= req_write;
      host_row <= req_row;
      host_be <= req_be;
      host_data <= req_data;
    end else if (refresh_start) begin
      host_write <= 1'b0;
      host_row <= {8'd0, cache_valid[0]};
    end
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
    if (host_finish && host_write && host_row[8:1] == 8'd0) begin
      cache_row[host_row[0]] <= merged_row;
    end
  end

  // macros
  logic [1:0] window_read;
  logic [1:0] host_read;
  logic [1:0] host_store;
  logic [7:0] macro_address [0:1];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      window_read[m] = read_issue && read_macro == 1'(m);
      host_read[m] = host_read_issue && host_row[0] == 1'(m);
      host_store[m] = host_finish && host_write && host_row[0] == 1'(m);
      macro_address[m] = window_read[m] ? read_address : host_row[8:1];
    end
  end

  bde_sram_256x128 u_sram_even (
    .clk        (clk_div2),
    .enable     (window_read[0] || host_read[0] || host_store[0]),
    .write      (host_store[0]),
    .address    (macro_address[0]),
    .write_data (merged_row),
    .read_data  (macro_read_data[0])
  );

  bde_sram_256x128 u_sram_odd (
    .clk        (clk_div2),
    .enable     (window_read[1] || host_read[1] || host_store[1]),
    .write      (host_store[1]),
    .address    (macro_address[1]),
    .write_data (merged_row),
    .read_data  (macro_read_data[1])
  );

endmodule
