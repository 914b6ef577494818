// Unit bench of clocks, resets and registers together
`timescale 1ps/1ps
module infra_tb;

  import bde_pkg::*;

  logic clk_core = 1'b0;
  logic clk_fab_port = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_div_n = 1'b0;
  logic rst_fab_n = 1'b0;

  always #469 clk_core = !clk_core;
  always #1250 clk_fab_port = !clk_fab_port;

  logic clk_div2;
  logic clk_div4;
  logic clk_fab;
  logic host_phase;
  logic stg_phase;
  logic joint_reset;

  bde_clocks u_clocks (
    .clk_core     (clk_core),
    .clk_fab_port (clk_fab_port),
    .scan_mode    (1'b0),
    .rst_core_n   (rst_core_n),
    .rst_div_n    (rst_div_n),
    .clk_div2     (clk_div2),
    .clk_div4     (clk_div4),
    .clk_fab      (clk_fab),
    .host_phase   (host_phase),
    .stg_phase    (stg_phase),
    .joint_reset  (joint_reset)
  );

  logic             core_reset;
  logic             div_reset;
  logic             fab_reset;
  logic             fab_held;
  logic             core_reset_div;
  logic             core_reset_fab;
  logic             div_reset_fab;
  logic             fab_reset_div;
  logic [LANES-1:0] lane_rst_core_n;
  logic [LANES-1:0] lane_rst_div2_n;
  logic             host_up;
  logic             stg_up;

  bde_resets u_resets (
    .clk_core        (clk_core),
    .clk_div2        (clk_div2),
    .clk_fab         (clk_fab),
    .rst_core_n      (rst_core_n),
    .rst_div_n       (rst_div_n),
    .rst_fab_n       (rst_fab_n),
    .joint_reset     (joint_reset),
    .core_reset      (core_reset),
    .div_reset       (div_reset),
    .fab_reset       (fab_reset),
    .fab_held        (fab_held),
    .core_reset_div  (core_reset_div),
    .core_reset_fab  (core_reset_fab),
    .div_reset_fab   (div_reset_fab),
    .fab_reset_div   (fab_reset_div),
    .lane_rst_core_n (lane_rst_core_n),
    .lane_rst_div2_n (lane_rst_div2_n),
    .host_up         (host_up),
    .stg_up          (stg_up)
  );

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [7:0]  cfg_target_addr;
  logic [7:0]  cfg_key;
  logic [11:0] cfg_sched_length;
  logic        cfg_ready;
  logic [3:0]  event_pulse = '0;

  bde_registers u_registers (
    .clk_fab              (clk_fab),
    .clk_div2             (clk_div2),
    .clk_div4             (clk_div4),
    .fab_reset            (fab_reset),
    .fab_held             (fab_held),
    .div_reset            (div_reset),
    .core_reset_fab       (core_reset_fab),
    .div_reset_fab        (div_reset_fab),
    .fab_reset_div        (fab_reset_div),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .cfg_target_addr      (cfg_target_addr),
    .cfg_key              (cfg_key),
    .cfg_sched_length     (cfg_sched_length),
    .cfg_ready            (cfg_ready),
    .evt_header_crc_error (event_pulse[0]),
    .evt_discard          (event_pulse[1]),
    .evt_command          (event_pulse[2]),
    .evt_error_reply      (event_pulse[3])
  );

  int errors = 0;
  longint core_cycle = 0;

  task automatic expect_true(input logic condition, input string what);
    if (condition !== 1'b1) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // phase flags against the divided clocks
  // The flags restart in a joint reset a few cycles ahead of the divided
  // clocks, so they are judged only outside one.
  int phase_errors = 0;
  int div2_edges = 0;

  logic div2_expected;
  logic div4_expected;
  logic phase_judged;

  always @(negedge clk_core) begin
    div2_expected = stg_phase;
    div4_expected = host_phase;
    phase_judged = joint_reset === 1'b0;
  end

  always @(posedge clk_core) begin
    #10;
    if (phase_judged && !$isunknown({div2_expected, div4_expected}) && (clk_div2 !== div2_expected || clk_div4 !== div4_expected)) begin
      phase_errors++;
    end
  end

  always @(posedge clk_div2) begin
    div2_edges++;
  end

  // divided periods, irregular at most once in each joint reset
  int     irregular_periods = 0;
  longint div2_last_edge = -1;
  longint div4_last_edge = -1;

  always @(posedge clk_core) begin
    #20;
    if (clk_div2 === 1'b1) begin
      if (div2_last_edge >= 0 && core_cycle - div2_last_edge != 2) begin
        irregular_periods++;
      end
      div2_last_edge = core_cycle;
    end
    if (clk_div4 === 1'b1) begin
      if (div4_last_edge >= 0 && core_cycle - div4_last_edge != 4) begin
        irregular_periods++;
      end
      if (clk_div2 !== 1'b1) begin
        irregular_periods += 100;
      end
      div4_last_edge = core_cycle;
    end
  end

  // lanes leave the core reset after the divided reset, all in one cycle
  longint lane_div_release = -1;
  longint lane_core_release = -1;
  logic [LANES-1:0] lane_core_previous = '0;
  logic [LANES-1:0] lane_div_previous = '0;

  always @(negedge clk_core) begin
    core_cycle <= core_cycle + 1;
    lane_core_previous <= lane_rst_core_n;
    lane_div_previous <= lane_rst_div2_n;
    if (!$isunknown(lane_rst_core_n) && lane_rst_core_n !== {LANES{1'b0}} && lane_rst_core_n !== {LANES{1'b1}}) begin
      errors++;
      $error("lane core resets differ: %b", lane_rst_core_n);
    end
    if (!$isunknown(lane_rst_div2_n) && lane_rst_div2_n !== {LANES{1'b0}} && lane_rst_div2_n !== {LANES{1'b1}}) begin
      errors++;
      $error("lane divided resets differ: %b", lane_rst_div2_n);
    end
    if (lane_rst_div2_n === {LANES{1'b1}} && lane_div_previous !== {LANES{1'b1}}) begin
      lane_div_release = core_cycle;
    end
    if (lane_rst_core_n === {LANES{1'b1}} && lane_core_previous !== {LANES{1'b1}}) begin
      lane_core_release = core_cycle;
    end
  end

  // AHB-Lite master, driving and sampling on the falling edge
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] write_data, output logic [31:0] read_data, output logic error, output int waits);
    logic first_error_cycle;
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hreadyout) begin
      @(negedge clk_fab);
    end
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    waits = 0;
    first_error_cycle = 1'b0;
    while (!ahb_hreadyout) begin
      first_error_cycle = ahb_hresp;
      waits++;
      @(negedge clk_fab);
    end
    if (ahb_hresp && !first_error_cycle) begin
      errors++;
      $error("ERROR response without its first cycle at 0x%03h", address);
    end
    error = ahb_hresp;
    read_data = ahb_hrdata;
    @(posedge clk_fab);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    int waits;
    ahb_access(1'b0, address, 3'b010, '0, data, error, waits);
    if (error || data !== expected) begin
      errors++;
      $error("%s: read 0x%03h gave %h (error %b), expected %h", what, address, data, error, expected);
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] value, input logic expect_error, input string what);
    logic [31:0] data;
    logic error;
    int waits;
    ahb_access(1'b1, address, 3'b010, value, data, error, waits);
    if (error !== expect_error) begin
      errors++;
      $error("%s: write 0x%03h error %b, expected %b", what, address, error, expect_error);
    end
  endtask

  task automatic error_expect(input logic write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    logic error;
    int waits;
    ahb_access(write, address, size, '0, data, error, waits);
    if (!error || waits != 1) begin
      errors++;
      $error("%s: 0x%03h gave error %b after %0d waits, expected a two-cycle ERROR", what, address, error, waits);
    end
  endtask

  task automatic pulse_events(input int index, input int count);
    repeat (count) begin
      @(negedge clk_div4);
      event_pulse[index] = 1'b1;
      @(negedge clk_div4);
      event_pulse[index] = 1'b0;
    end
  endtask

  task automatic wait_config(input string what);
    int cycles;
    cycles = 0;
    while (cfg_ready !== 1'b1 && cycles < 200) begin
      @(negedge clk_div2);
      cycles++;
    end
    expect_true(cfg_ready, {what, ": configuration not sent again"});
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    int waits;
    int edges_before;

    // power-on, joint reset
    repeat (40) @(posedge clk_core);
    expect_true(!$isunknown({clk_div2, clk_div4, host_phase, stg_phase}), "divided clocks unknown in reset");
    expect_true(!$isunknown({core_reset, div_reset, lane_rst_core_n, lane_rst_div2_n, host_up, stg_up}), "reset state unknown in reset");
    expect_true(!$isunknown({ahb_hreadyout, ahb_hresp, cfg_ready}), "register outputs unknown in reset");
    expect_true(div2_edges > 10, "divided clock stopped in the joint reset");
    expect_true(!host_up && !stg_up, "host_up or stg_up high in reset");
    rst_div_n <= 1'b1;
    rst_core_n <= 1'b1;
    rst_fab_n <= 1'b1;
    repeat (60) @(posedge clk_core);
    expect_true(lane_div_release > 0 && lane_core_release > lane_div_release, "core lane reset released before the divided one");
    expect_true(host_up && stg_up, "host_up or stg_up low after reset");
    wait_config("power-on");
    expect_true(cfg_target_addr == 8'hFE && cfg_key == 8'h00 && cfg_sched_length == 12'h800, "reset configuration not sent");

    // register map
    read_expect(12'h000, 32'h52424445, "ID");
    read_expect(12'h004, 32'h000000FE, "TARGET_ADDR");
    read_expect(12'h00C, 32'h00000800, "SCHED_LENGTH");
    read_expect(12'h010, 32'h00000000, "STATUS");
    write_expect(12'h008, 32'h0000005A, 1'b0, "KEY");
    expect_true(cfg_key == 8'h5A, "KEY not taken by the divided domain when the write ended");
    ahb_access(1'b1, 12'h004, 3'b010, 32'h00000042, data, error, waits);
    expect_true(!error && waits > 2 && cfg_target_addr == 8'h42, "TARGET_ADDR write did not wait for the divided domain");
    write_expect(12'h00C, 32'h000003E8, 1'b0, "SCHED_LENGTH");
    expect_true(cfg_sched_length == 12'd1000, "SCHED_LENGTH not taken");
    read_expect(12'h008, 32'h0000005A, "KEY read back");
    error_expect(1'b0, 12'h024, 3'b010, "unmapped address");
    error_expect(1'b1, 12'h3FC, 3'b010, "unmapped address");
    error_expect(1'b0, 12'h000, 3'b001, "halfword read");
    error_expect(1'b1, 12'h008, 3'b000, "byte write");
    read_expect(12'h008, 32'h0000005A, "KEY after a refused byte write");

    // counters
    pulse_events(0, 3);
    pulse_events(1, 5);
    pulse_events(2, 7);
    pulse_events(3, 1);
    read_expect(12'h014, 32'd3, "HEADER_CRC_ERRORS");
    read_expect(12'h018, 32'd5, "DISCARDS");
    read_expect(12'h01C, 32'd7, "COMMANDS");
    read_expect(12'h020, 32'd1, "ERROR_REPLIES");
    write_expect(12'h018, 32'd0, 1'b0, "DISCARDS clear");
    read_expect(12'h018, 32'd0, "DISCARDS after clear");
    read_expect(12'h01C, 32'd7, "COMMANDS after clearing DISCARDS");
    @(negedge clk_div4);
    event_pulse[3] = 1'b1;
    repeat (70000) @(negedge clk_div4);
    event_pulse[3] = 1'b0;
    read_expect(12'h020, 32'h0000FFFF, "ERROR_REPLIES saturated");
    write_expect(12'h020, 32'd0, 1'b0, "ERROR_REPLIES clear");
    read_expect(12'h020, 32'd0, "ERROR_REPLIES after clear");

    // divided reset alone
    edges_before = div2_edges;
    rst_div_n <= 1'b0;
    repeat (20) @(posedge clk_core);
    expect_true(!host_up && !stg_up, "host_up or stg_up high in a divided reset");
    error_expect(1'b0, 12'h01C, 3'b010, "counter read in a divided reset");
    read_expect(12'h010, 32'h00000006, "STATUS in a divided reset");
    read_expect(12'h008, 32'h0000005A, "KEY in a divided reset");
    write_expect(12'h008, 32'h00000033, 1'b0, "KEY write in a divided reset");
    expect_true(!cfg_ready, "cfg_ready high in a divided reset");
    rst_div_n <= 1'b1;
    wait_config("divided reset");
    expect_true(cfg_key == 8'h33 && cfg_target_addr == 8'h42 && cfg_sched_length == 12'd1000, "configuration after a divided reset");
    read_expect(12'h01C, 32'd0, "COMMANDS after a divided reset");
    expect_true(div2_edges - edges_before > 20, "divided clock stopped in a divided reset");

    // fabric reset alone
    rst_fab_n <= 1'b0;
    repeat (6) @(posedge clk_fab);
    expect_true(ahb_hreadyout && !ahb_hresp, "hreadyout low or hresp high with no access in a fabric reset");
    rst_fab_n <= 1'b1;
    read_expect(12'h000, 32'h52424445, "ID right after a fabric reset");
    wait_config("fabric reset");
    read_expect(12'h008, 32'h00000000, "KEY after a fabric reset");
    expect_true(cfg_key == 8'h00 && cfg_target_addr == 8'hFE && cfg_sched_length == 12'h800, "reset values not sent after a fabric reset");

    // core reset alone
    edges_before = div2_edges;
    rst_core_n <= 1'b0;
    repeat (30) @(posedge clk_core);
    read_expect(12'h010, 32'h00000001, "STATUS in a core reset");
    expect_true(lane_rst_core_n == '0 && lane_rst_div2_n == '1, "lane resets in a core reset");
    expect_true(host_up && cfg_ready, "divided domain disturbed by a core reset");
    rst_core_n <= 1'b1;
    repeat (30) @(posedge clk_core);
    expect_true(lane_rst_core_n == '1, "lanes still in a core reset");
    expect_true(div2_edges - edges_before > 25, "divided clock stopped in a core reset");

    // joint reset in operation
    lane_div_release = -1;
    lane_core_release = -1;
    edges_before = div2_edges;
    rst_core_n <= 1'b0;
    rst_div_n <= 1'b0;
    repeat (30) @(posedge clk_core);
    expect_true(div2_edges - edges_before > 12, "divided clock stopped in a joint reset");
    rst_core_n <= 1'b1;
    repeat (10) @(posedge clk_core);
    rst_div_n <= 1'b1;
    repeat (60) @(posedge clk_core);
    expect_true(lane_div_release > 0 && lane_core_release > lane_div_release, "joint reset: core lane reset released first");
    wait_config("joint reset");

    expect_true(phase_errors == 0, "phase flags do not match the divided clocks");
    expect_true(irregular_periods <= 2, "divided clocks irregular outside the joint resets");
    expect_true(2 * div2_edges >= core_cycle - 4 && 2 * div2_edges <= core_cycle + 4, "divided clock has extra or missing edges");
    $display("phase mismatches %0d, irregular periods %0d, divided edges %0d", phase_errors, irregular_periods, div2_edges);
    if (errors == 0) begin
      $display("infra: PASS");
    end else begin
      $error("infra: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
