// Divided clock periods and phase flags around joint and single resets
`timescale 1ps/1ps
module divider_joint_reset_tb;

  import bde_pkg::*;

  localparam time PERIOD = 1000;
  localparam int  JOINT_RESETS = 13;

  logic clk_core = 1'b0;
  logic clk_fab_port = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_div_n = 1'b0;
  logic rst_fab_n = 1'b0;

  always #(PERIOD / 2) clk_core = !clk_core;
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

  int     errors = 0;
  longint cycle = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20) begin
      $error("%s (cycle %0d)", what, cycle);
    end
  endfunction

  // Measurement starts after the first edges of power-on. The joint window
  // runs from the assertion of a joint reset until host_up and stg_up are
  // both high again, and only inside it may a divided period be longer.
  bit     settled = 1'b0;
  bit     joint_window = 1'b1;
  bit     down_seen = 1'b0;

  function automatic int cycles_since(input time last);
    return int'(($time - last + PERIOD / 2) / PERIOD);
  endfunction

  // divided periods
  bit  div2_rose = 1'b0;
  bit  div4_rose = 1'b0;
  time div2_last = 0;
  time div4_last = 0;
  int  div2_long = 0;
  int  div4_long = 0;
  int  long_periods = 0;
  int  div2_edges = 0;
  int  div4_edges = 0;

  always @(posedge clk_div2) begin
    int period;
    if (settled && clk_div2 === 1'b1) begin
      if (div2_last > 0) begin
        period = cycles_since(div2_last);
        if (period < 2) begin
          fail($sformatf("clk_div2 rose %0d ps after its previous edge", $time - div2_last));
        end else if (period != 2 && !joint_window) begin
          fail($sformatf("clk_div2 period of %0d cycles outside a joint reset", period));
        end else if (period != 2) begin
          div2_long++;
          long_periods++;
          if (period > 3 || div2_long > 1) begin
            fail($sformatf("clk_div2 period of %0d cycles, long period %0d of this joint reset", period, div2_long));
          end
        end
      end
      div2_last = $time;
      div2_rose = 1'b1;
      div2_edges++;
    end
  end

  always @(posedge clk_div4) begin
    int period;
    if (settled && clk_div4 === 1'b1) begin
      if (div4_last > 0) begin
        period = cycles_since(div4_last);
        if (period < 4) begin
          fail($sformatf("clk_div4 rose %0d ps after its previous edge", $time - div4_last));
        end else if (period != 4 && !joint_window) begin
          fail($sformatf("clk_div4 period of %0d cycles outside a joint reset", period));
        end else if (period != 4) begin
          div4_long++;
          long_periods++;
          if (period > 7 || div4_long > 1) begin
            fail($sformatf("clk_div4 period of %0d cycles, long period %0d of this joint reset", period, div4_long));
          end
        end
      end
      div4_last = $time;
      div4_rose = 1'b1;
      div4_edges++;
    end
  end

  always @(clk_div2 or clk_div4) begin
    if (settled && $isunknown({clk_div2, clk_div4})) begin
      fail("divided clock unknown");
    end
  end

  // flags at the ports, sampled on the falling edge
  logic   host_previous;
  logic   stg_previous;
  bit     previous_judged = 1'b0;
  bit     up_before = 1'b0;
  longint host_high_last = -1;
  longint stg_high_last = -1;
  int     up_cycles = 0;
  int     agreement_checks = 0;
  int     flag_checks = 0;

  always @(negedge clk_core) begin
    bit up;
    cycle++;

    // edges of the cycle just ended against its flags
    if (div4_rose && !div2_rose) begin
      fail("clk_div4 rose without clk_div2");
    end
    if (previous_judged) begin
      agreement_checks++;
      if (div2_rose !== stg_previous || div4_rose !== host_previous) begin
        fail($sformatf("edges of clk_div2 %b and clk_div4 %b after stg_phase %b and host_phase %b",
                       div2_rose, div4_rose, stg_previous, host_previous));
      end
    end
    div2_rose = 1'b0;
    div4_rose = 1'b0;

    // period of the flags while the divided domain is up
    up = host_up === 1'b1 && stg_up === 1'b1;
    if (settled && $isunknown({host_up, stg_up})) begin
      fail("host_up or stg_up unknown");
    end
    if (up) begin
      flag_checks++;
      if ($isunknown({host_phase, stg_phase})) begin
        fail("host_phase or stg_phase unknown");
      end else begin
        if (host_high_last >= 0 && host_phase != (cycle - host_high_last == 4)) begin
          fail($sformatf("host_phase %b %0d cycles after its previous high", host_phase, cycle - host_high_last));
        end
        if (stg_high_last >= 0 && stg_phase != (cycle - stg_high_last == 2)) begin
          fail($sformatf("stg_phase %b %0d cycles after its previous high", stg_phase, cycle - stg_high_last));
        end
        if ((host_high_last < 0 && up_cycles >= 4 && !host_phase) || (stg_high_last < 0 && up_cycles >= 2 && !stg_phase)) begin
          fail("no phase flag since host_up and stg_up rose");
        end
        if (host_phase && !stg_phase) begin
          fail("host_phase high without stg_phase");
        end
      end
      if (host_phase === 1'b1) begin
        host_high_last = cycle;
      end
      if (stg_phase === 1'b1) begin
        stg_high_last = cycle;
      end
      up_cycles++;
    end else begin
      host_high_last = -1;
      stg_high_last = -1;
      up_cycles = 0;
    end
    if (up_before && !up && rst_div_n === 1'b1) begin
      fail("host_up or stg_up fell while rst_div_n was high");
    end
    up_before = up;

    // end of the joint window
    if (joint_window && !up) begin
      down_seen = 1'b1;
    end else if (joint_window && down_seen) begin
      joint_window = 1'b0;
    end

    previous_judged = settled && !joint_window;
    host_previous = host_phase;
    stg_previous = stg_phase;
  end

  // stimulus, one step after each falling edge
  int joint_resets = 1;
  int restarts = 0;
  int scenarios = 0;

  task automatic next_cycle(input int count = 1);
    repeat (count) begin
      @(negedge clk_core);
      #1;
    end
  endtask

  // to the given number of cycles after a host_phase cycle
  task automatic align(input int phase);
    int waited;
    waited = 0;
    next_cycle();
    while (host_phase !== 1'b1 && waited < 8) begin
      next_cycle();
      waited++;
    end
    if (host_phase !== 1'b1) begin
      fail("no host_phase to align the reset to");
    end
    next_cycle(phase);
  endtask

  task automatic start_joint();
    joint_window = 1'b1;
    down_seen = 1'b0;
    div2_long = 0;
    div4_long = 0;
    joint_resets++;
  endtask

  // The phase flags restart at the first clk_core edge of a joint reset,
  // and stg_up is then low.
  task automatic expect_restart(input string what);
    restarts++;
    for (int i = 1; i <= 12; i++) begin
      next_cycle();
      if (i == 1 && stg_up !== 1'b0) begin
        fail($sformatf("%s: stg_up %b in the first cycle", what, stg_up));
      end
      if (host_phase !== 1'(i % 4 == 1) || stg_phase !== 1'(i % 2 == 1)) begin
        fail($sformatf("%s: cycle %0d host_phase %b stg_phase %b, expected %b and %b",
                       what, i, host_phase, stg_phase, i % 4 == 1, i % 2 == 1));
        break;
      end
    end
  endtask

  task automatic wait_up(input string what);
    int waited;
    waited = 0;
    while (!(host_up === 1'b1 && stg_up === 1'b1 && !joint_window) && waited < 200) begin
      next_cycle();
      waited++;
    end
    if (host_up !== 1'b1 || stg_up !== 1'b1 || joint_window) begin
      fail($sformatf("%s: host_up %b stg_up %b after %0d cycles", what, host_up, stg_up, waited));
    end else begin
      scenarios++;
    end
  endtask

  initial begin
    // power-on
    next_cycle(8);
    settled = 1'b1;
    next_cycle(32);
    rst_core_n = 1'b1;
    rst_div_n = 1'b1;
    rst_fab_n = 1'b1;
    wait_up("power-on");
    next_cycle(100);

    // joint resets in free running, released together or core first
    for (int phase = 0; phase < 4; phase++) begin
      align(phase);
      rst_core_n = 1'b0;
      rst_div_n = 1'b0;
      start_joint();
      expect_restart($sformatf("joint reset at phase %0d", phase));
      next_cycle(30);
      rst_core_n = 1'b1;
      if (phase % 2 == 1) begin
        next_cycle(10);
      end
      rst_div_n = 1'b1;
      wait_up($sformatf("joint reset at phase %0d", phase));
      next_cycle(80);
    end

    // rst_div_n falling while rst_core_n is held low
    for (int phase = 0; phase < 4; phase++) begin
      rst_core_n = 1'b0;
      next_cycle(20);
      if (host_up !== 1'b1 || stg_up !== 1'b1) begin
        fail("host_up or stg_up low in a core reset");
      end
      align(phase);
      rst_div_n = 1'b0;
      start_joint();
      expect_restart($sformatf("divided reset in a core reset at phase %0d", phase));
      next_cycle(30);
      rst_div_n = 1'b1;
      wait_up($sformatf("divided reset in a core reset at phase %0d", phase));
      next_cycle(20);
      rst_core_n = 1'b1;
      next_cycle(80);
    end

    // rst_core_n falling while rst_div_n is held low
    for (int phase = 0; phase < 4; phase++) begin
      rst_div_n = 1'b0;
      next_cycle(20);
      align(phase);
      rst_core_n = 1'b0;
      start_joint();
      expect_restart($sformatf("core reset in a divided reset at phase %0d", phase));
      next_cycle(30);
      rst_core_n = 1'b1;
      next_cycle(10);
      rst_div_n = 1'b1;
      wait_up($sformatf("core reset in a divided reset at phase %0d", phase));
      next_cycle(80);
    end

    // single resets, which leave the divider alone
    for (int phase = 0; phase < 4; phase++) begin
      align(phase);
      rst_div_n = 1'b0;
      next_cycle(40);
      if (host_up !== 1'b0 || stg_up !== 1'b0) begin
        fail("host_up or stg_up high in a divided reset");
      end
      rst_div_n = 1'b1;
      wait_up($sformatf("divided reset alone at phase %0d", phase));
      next_cycle(60);
      align(phase);
      rst_core_n = 1'b0;
      next_cycle(40);
      rst_core_n = 1'b1;
      next_cycle(60);
    end

    // every check reached
    if (joint_resets != JOINT_RESETS || restarts != JOINT_RESETS - 1 || scenarios != 17) begin
      fail($sformatf("%0d joint resets, %0d restarts checked, %0d returns to up", joint_resets, restarts, scenarios));
    end
    if (div2_edges < 1400 || div4_edges < 700 || agreement_checks < 2000 || flag_checks < 1800 || long_periods == 0) begin
      fail($sformatf("too few checks: %0d and %0d edges, %0d agreement and %0d flag checks, %0d long periods",
                     div2_edges, div4_edges, agreement_checks, flag_checks, long_periods));
    end
    $display("edges %0d and %0d, long periods %0d, agreement checks %0d, flag checks %0d, joint resets %0d",
             div2_edges, div4_edges, long_periods, agreement_checks, flag_checks, joint_resets);
    if (errors == 0) begin
      $display("divider_joint_reset: PASS");
    end else begin
      $display("divider_joint_reset: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(20000 * PERIOD);
    $display("divider_joint_reset: FAIL (time-out)");
    $finish;
  end

endmodule
