// Unit bench of the slot model, its host rows and its window
`timescale 1ns/1ps
module slot_model_tb;

  import bde_pkg::*;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_div_n = 1'b0;
  logic clk_div2;
  logic clk_div4;
  logic div2_phase;
  logic div4_phase;

  always #0.5 clk_core = !clk_core;

  bde_clock_divider u_divider (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_div_n  (rst_div_n),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .div2_phase (div2_phase),
    .div4_phase (div4_phase)
  );

  logic         core_reset = 1'b1;
  logic         div_reset = 1'b1;
  logic         sched_start = 1'b0;
  logic [11:0]  sched_length = 12'd0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic         req_write = 1'b0;
  logic [8:0]   req_row = '0;
  logic [15:0]  req_be = '0;
  logic [127:0] req_data = '0;
  logic         rsp_valid;
  logic [127:0] rsp_data;
  logic [63:0]  lane_win_occ;

  bde_slot_model u_dut (
    .clk_core     (clk_core),
    .clk_div2     (clk_div2),
    .core_reset   (core_reset),
    .div_reset    (div_reset),
    .sched_start  (sched_start),
    .sched_length (sched_length),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_write    (req_write),
    .req_row      (req_row),
    .req_be       (req_be),
    .req_data     (req_data),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (1'b1),
    .rsp_data     (rsp_data),
    .lane_win_occ (lane_win_occ)
  );

  // reference model, one word of 32 banks a step
  logic [31:0] model [0:SCHED_STEPS-1];
  int          errors = 0;
  int          window_checks = 0;
  int          window_errors = 0;

  function automatic logic [127:0] model_row(input int row);
    return {model[4*row+3], model[4*row+2], model[4*row+1], model[4*row]};
  endfunction

  task automatic host_access(input logic write, input int row, input logic [15:0] be, input logic [127:0] data, output logic [127:0] read_back);
    @(negedge clk_div2);
    req_valid = 1'b1;
    req_write = write;
    req_row = 9'(row);
    req_be = be;
    req_data = data;
    while (!req_ready) begin
      @(negedge clk_div2);
    end
    @(negedge clk_div2);
    req_valid = 1'b0;
    while (!rsp_valid) begin
      @(negedge clk_div2);
    end
    read_back = rsp_data;
  endtask

  task automatic write_row(input int row, input logic [15:0] be, input logic [127:0] data);
    logic [127:0] unused;
    logic [127:0] merged;
    merged = model_row(row);
    for (int i = 0; i < 16; i++) begin
      if (be[i]) begin
        merged[8*i +: 8] = data[8*i +: 8];
      end
    end
    for (int j = 0; j < 4; j++) begin
      model[4*row+j] = merged[32*j +: 32];
    end
    host_access(1'b1, row, be, data, unused);
  endtask

  task automatic check_row(input int row);
    logic [127:0] read_back;
    host_access(1'b0, row, '0, '0, read_back);
    if (read_back !== model_row(row)) begin
      errors++;
      $error("row %0d read %h, expected %h", row, read_back, model_row(row));
    end
  endtask

  // schedule reference
  longint cycle = 0;
  longint start_cycle = -1;
  longint quiet_until = 0;
  int     length_value = 2048;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  function automatic int step_of(input longint c);
    return int'((c - start_cycle) % longint'(length_value));
  endfunction

  function automatic int matching_step(input logic [63:0] window);
    for (int s = 0; s < length_value; s++) begin
      logic [63:0] candidate;
      for (int k = 0; k < LANES; k++) begin
        candidate[8*k +: 4] = model[s][4*k +: 4];
        candidate[8*k+4 +: 4] = model[(s + 1) % length_value][4*k +: 4];
      end
      if (candidate === window) begin
        return s;
      end
    end
    return -1;
  endfunction

  // window check in the middle of the first clk_core cycle of each clk_div2 cycle
  logic div2_cycle_start = 1'b0;
  logic div2_phase_seen = 1'b0;

  always @(negedge clk_core) begin
    div2_cycle_start = div2_phase_seen;
    div2_phase_seen = div2_phase;
    if (div2_cycle_start && start_cycle >= 0 && cycle > quiet_until) begin
      int first;
      int second;
      logic [63:0] expected;
      first = (step_of(cycle) + WINDOW_LEAD) % length_value;
      second = (first + 1) % length_value;
      for (int k = 0; k < LANES; k++) begin
        expected[8*k +: 4] = model[first][4*k +: 4];
        expected[8*k+4 +: 4] = model[second][4*k +: 4];
      end
      window_checks++;
      if (lane_win_occ !== expected) begin
        window_errors++;
        if (window_errors <= 10) begin
          $error("cycle %0d step %0d: window %h, expected %h, matches step %0d", cycle, step_of(cycle), lane_win_occ, expected, matching_step(lane_win_occ));
        end
      end
    end
  end

  task automatic start_schedule(input int length);
    @(posedge clk_core);
    sched_length <= 12'(length);
    start_cycle = -1;
    length_value = (length == 0 || length > 2048) ? 2048 : length;
    repeat (8 + $urandom_range(0, 1)) @(negedge clk_core);
    sched_start = 1'b1;
    start_cycle = cycle;
    quiet_until = cycle + 32;
    @(negedge clk_core);
    sched_start = 1'b0;
  endtask

  task automatic run_window(input int length, input int cycles);
    int checks_before;
    int errors_before;
    checks_before = window_checks;
    errors_before = window_errors;
    start_schedule(length);
    repeat (cycles) @(posedge clk_core);
    $display("length %0d: %0d window checks, %0d wrong", length, window_checks - checks_before, window_errors - errors_before);
  endtask

  initial begin
    logic [127:0] data;
    int lengths [$];

    for (int s = 0; s < SCHED_STEPS; s++) begin
      model[s] = 32'hFFFF_FFFF;
    end
    repeat (4) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_div_n <= 1'b1;
    repeat (10) @(posedge clk_core);
    @(negedge clk_div2);
    div_reset <= 1'b0;
    core_reset <= 1'b0;

    // load every row, then patch bytes
    for (int row = 0; row < SCHED_STEPS / 4; row++) begin
      for (int j = 0; j < 4; j++) begin
        data[32*j +: 32] = $urandom();
      end
      write_row(row, 16'hFFFF, data);
    end
    for (int i = 0; i < 64; i++) begin
      int row;
      row = (i < 8) ? i : int'($urandom_range(0, SCHED_STEPS / 4 - 1));
      data = {$urandom(), $urandom(), $urandom(), $urandom()};
      write_row(row, 16'($urandom()), data);
    end
    for (int row = 0; row < SCHED_STEPS / 4; row++) begin
      check_row(row);
    end
    $display("host rows checked, %0d wrong", errors);

    // window at several lengths
    lengths = '{1000, 7};
    for (int length = 1; length <= 48; length++) begin
      lengths.push_back(length);
    end
    lengths = {lengths, 63, 64, 65, 100, 127, 2047, 2048, 0, 4095};
    foreach (lengths[i]) begin
      run_window(lengths[i], 2 * ((lengths[i] == 0) ? 2048 : lengths[i]) + 400);
    end

    // host traffic beside the window, rewriting rows with the same contents
    start_schedule(1000);
    repeat (100) @(posedge clk_core);
    for (int i = 0; i < 300; i++) begin
      int row;
      row = (i % 3 == 0) ? (i % 2) : int'($urandom_range(0, SCHED_STEPS / 4 - 1));
      if (i % 2 == 0) begin
        write_row(row, 16'hFFFF, model_row(row));
      end else begin
        check_row(row);
      end
    end
    $display("host traffic beside the window: %0d window checks, %0d wrong in all", window_checks, window_errors);

    // new data just ahead of the window, right again 32 steps after each write
    for (int i = 0; i < 100; i++) begin
      int row;
      row = ((step_of(cycle) + int'($urandom_range(16, 48))) % length_value) / 4;
      data = {$urandom(), $urandom(), $urandom(), $urandom()};
      quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
      write_row(row, 16'($urandom()), data);
      quiet_until = cycle + 32;
      repeat (32 + $urandom_range(0, 40)) @(posedge clk_core);
    end
    repeat (100) @(posedge clk_core);
    $display("new data beside the window: %0d window checks, %0d wrong in all", window_checks, window_errors);

    // a divided-domain reset keeps the rows and the cached rows
    start_cycle = -1;
    @(negedge clk_div2);
    div_reset <= 1'b1;
    repeat (4) @(negedge clk_div2);
    div_reset <= 1'b0;
    run_window(9, 400);
    check_row(0);
    check_row(1);

    $display("window: %0d checks, %0d wrong", window_checks, window_errors);
    if (errors == 0 && window_errors == 0) begin
      $display("slot_model: PASS");
    end else begin
      $error("slot_model: FAIL (%0d errors, %0d window errors)", errors, window_errors);
    end
    $finish;
  end

endmodule
