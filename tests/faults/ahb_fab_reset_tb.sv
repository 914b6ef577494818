// AHB slave around a fabric reset, with a master that is never reset
module ahb_fab_reset_tb;

  import bde_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h52424445;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_TARGET = 12'h004;
  localparam logic [11:0] ADDRESS_KEY = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_COMMANDS = 12'h01C;
  localparam int COMMAND_EVENTS = 5;
  localparam int TRANSFER_LIMIT = 400;
  localparam int RESET_ANSWER_LIMIT = 8;
  localparam int DATA_PHASE_LIMIT = 30;
  localparam int CORE_RESET_CYCLES = 180;
  localparam int RESET_FAB_CYCLES = 60;
  localparam int RELEASE_OFFSETS [4] = '{200, 900, 1600, 2300};
  localparam int LATE_RELEASES [4] = '{50, 600, 1300, 2450};

  logic clk_core = 1'b0;
  logic clk_fab_port = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_div_n = 1'b0;
  logic rst_fab_n = 1'b0;

  always #(0.46875ns) clk_core = !clk_core;
  always #(1.25ns) clk_fab_port = !clk_fab_port;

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

  // The bus gives HREADY from another slave while other_ready is high, and
  // from this slave otherwise.
  logic        other_ready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [7:0]  cfg_target_addr;
  logic [7:0]  cfg_key;
  logic [11:0] cfg_sched_length;
  logic        cfg_ready;
  logic        evt_command = 1'b0;

  assign ahb_hready = other_ready || ahb_hreadyout;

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
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .cfg_target_addr      (cfg_target_addr),
    .cfg_key              (cfg_key),
    .cfg_sched_length     (cfg_sched_length),
    .cfg_ready            (cfg_ready),
    .evt_header_crc_error (1'b0),
    .evt_discard          (1'b0),
    .evt_command          (evt_command),
    .evt_error_reply      (1'b0)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors++;
    $error("ahb_fab_reset: FAIL %s", what);
  endtask

  task automatic expect_true(input logic condition, input string what);
    checks++;
    if (condition !== 1'b1) begin
      fail(what);
    end
  endtask

  // Outside a transfer the slave must show ready and OKAY, reset or not.
  // Each run of bad cycles is reported once, when it starts.
  bit judging = 0;
  bit in_transfer = 0;
  bit data_phase = 0;
  int idle_cycles = 0;
  int idle_reset_cycles = 0;
  int bad_cycles = 0;
  bit bad = 0;
  bit last_bad = 0;
  logic last_ready = 1'b1;
  logic last_resp = 1'b0;

  always @(negedge clk_fab) begin
    if (judging) begin
      if (!in_transfer) begin
        idle_cycles++;
        if (!rst_fab_n) begin
          idle_reset_cycles++;
        end
      end
      bad = $isunknown({ahb_hreadyout, ahb_hresp}) || (!in_transfer && (!ahb_hreadyout || ahb_hresp));
      if (bad) begin
        bad_cycles++;
        if (!last_bad) begin
          fail($sformatf("hreadyout %b hresp %b, %s, rst_fab_n %b", ahb_hreadyout, ahb_hresp,
                         in_transfer ? "in a transfer" : "with no transfer", rst_fab_n));
        end
      end
      last_bad = bad;
      if (last_ready === 1'b0 && last_resp === 1'b1 && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)) begin
        fail("first ERROR cycle not followed by the second");
      end
      if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1 && !(last_ready === 1'b0 && last_resp === 1'b1)) begin
        fail("second ERROR cycle without the first");
      end
    end
    last_ready = ahb_hreadyout;
    last_resp = ahb_hresp;
  end

  // One transfer, driven on the falling edge. With from_bus the address phase
  // is presented with HREADY high from another slave.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data, input bit from_bus,
                          output logic [31:0] read_data, output bit error, output int waits);
    int extended;
    bit error_first;

    in_transfer = 1;
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    other_ready = from_bus;
    extended = 0;
    while (ahb_hready !== 1'b1 && extended < TRANSFER_LIMIT) begin
      @(negedge clk_fab);
      extended++;
    end
    if (extended >= TRANSFER_LIMIT) begin
      fail($sformatf("address phase at %03h never taken", address));
      $finish;
    end

    // data phase
    @(negedge clk_fab);
    other_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? write_data : 32'($urandom);
    data_phase = 1;
    waits = 0;
    error_first = 0;
    while (ahb_hreadyout !== 1'b1 && waits < TRANSFER_LIMIT) begin
      if (ahb_hresp === 1'b1) begin
        if (error_first) begin
          fail($sformatf("ERROR to %03h with more than one first cycle", address));
        end
        error_first = 1;
      end else if (ahb_hresp !== 1'b0) begin
        fail($sformatf("hresp %b in a wait state of %03h", ahb_hresp, address));
      end else if (error_first) begin
        fail($sformatf("wait state after the first ERROR cycle of %03h", address));
      end
      @(negedge clk_fab);
      waits++;
    end
    data_phase = 0;
    if (waits >= TRANSFER_LIMIT) begin
      fail($sformatf("transfer to %03h never ended", address));
      $finish;
    end
    error = ahb_hresp === 1'b1;
    read_data = ahb_hrdata;
    if ($isunknown(ahb_hresp) || (!write && !error && $isunknown(read_data))) begin
      fail($sformatf("transfer to %03h ended with hresp %b data %h", address, ahb_hresp, read_data));
    end
    if (error != error_first) begin
      fail($sformatf("transfer to %03h is not a two-cycle ERROR (error %b, first cycle %b)", address, error, error_first));
    end
    @(posedge clk_fab);
    in_transfer = 0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    int waits;
    transfer(1'b0, address, '0, 1'b0, data, error, waits);
    expect_true(!error && data === expected, $sformatf("%s: %03h reads %h (error %b), expected %h", what, address, data, error, expected));
  endtask

  // configuration sent to the divided side and nothing pending
  task automatic wait_config(input string what);
    logic [31:0] status;
    bit error;
    int waits;
    int tries;
    tries = 0;
    do begin
      transfer(1'b0, ADDRESS_STATUS, '0, 1'b0, status, error, waits);
      tries++;
    end while ((error || status[2] !== 1'b0 || cfg_ready !== 1'b1) && tries < 100);
    expect_true(!error && status[2] === 1'b0 && cfg_ready === 1'b1, {what, ": configuration not sent"});
  endtask

  task automatic fab_reset_pulse(input int core_cycles);
    #(real'($urandom_range(2400, 1)) * 1ps);
    rst_fab_n = 1'b0;
    repeat (core_cycles) @(posedge clk_core);
    #(real'($urandom_range(900)) * 1ps);
    rst_fab_n = 1'b1;
  endtask

  // a fabric reset with no access
  task automatic reset_without_access();
    int idle_start;
    int reset_start;
    idle_start = idle_cycles;
    reset_start = idle_reset_cycles;
    fab_reset_pulse(CORE_RESET_CYCLES);
    repeat (20) @(negedge clk_fab);
    expect_true(idle_reset_cycles - reset_start >= 60 && idle_cycles - idle_start >= 80,
                $sformatf("no access: %0d cycles judged in the reset, %0d in all", idle_reset_cycles - reset_start, idle_cycles - idle_start));
    wait_config("no access");
    read_expect(ADDRESS_ID, ID_VALUE, "ID after a reset with no access");
  endtask

  // an access presented well inside the reset
  task automatic access_in_reset(input bit write, input int cycles_in, input bit from_bus);
    logic [31:0] data;
    bit error;
    int waits;
    bit answered_in_reset;
    string what;
    what = $sformatf("%s %0d cycles into the reset%s", write ? "KEY write" : "ID read", cycles_in, from_bus ? ", HREADY from the bus" : "");
    fork
      fab_reset_pulse(CORE_RESET_CYCLES);
      begin
        @(negedge rst_fab_n);
        repeat (cycles_in) @(posedge clk_fab);
        transfer(write, write ? ADDRESS_KEY : ADDRESS_ID, 32'h0000_005A, from_bus, data, error, waits);
        answered_in_reset = !rst_fab_n;
        $display("%s: error %b after %0d waits", what, error, waits);
        expect_true(error, $sformatf("%s: ended OKAY with data %h after %0d waits", what, data, waits));
        expect_true(waits <= RESET_ANSWER_LIMIT && answered_in_reset,
                    $sformatf("%s: answered after %0d waits, rst_fab_n %b", what, waits, rst_fab_n));
      end
    join
    wait_config(what);
    if (write) begin
      read_expect(ADDRESS_KEY, 32'h0, {what, ", KEY afterwards"});
      expect_true(cfg_key === 8'h00, $sformatf("%s: divided side holds key %h", what, cfg_key));
    end
  endtask

  // an access presented in one of the first cycles after the release
  int release_okay = 0;
  int release_error = 0;

  task automatic access_after_release(input bit write, input int cycle, input int offset_ps, input logic [7:0] value);
    logic [31:0] data;
    bit error;
    int waits;
    string what;
    what = $sformatf("%s in cycle %0d after the release at +%0d ps", write ? "KEY write" : "ID read", cycle, offset_ps);
    rst_fab_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(posedge clk_fab);
    fork
      begin
        #(real'(offset_ps) * 1ps);
        rst_fab_n = 1'b1;
      end
      begin
        repeat (cycle - 1) @(posedge clk_fab);
        transfer(write, write ? ADDRESS_KEY : ADDRESS_ID, {24'd0, value}, 1'b1, data, error, waits);
      end
    join
    $display("%s: error %b after %0d waits, data %h", what, error, waits, data);
    if (error) begin
      release_error++;
    end else begin
      release_okay++;
    end
    if (write) begin
      wait_config(what);
      read_expect(ADDRESS_KEY, error ? 32'h0 : {24'd0, value}, $sformatf("%s, ended with error %b, KEY afterwards", what, error));
      expect_true(cfg_key === (error ? 8'h00 : value), $sformatf("%s: divided side holds key %h", what, cfg_key));
    end else begin
      expect_true(error || data === ID_VALUE, $sformatf("%s: ended OKAY with data %h after %0d waits", what, data, waits));
    end
  endtask

  // an address phase taken while the pin is still low, just before it rises
  task automatic access_before_release(input bit write, input int delay_ps);
    logic [31:0] data;
    bit error;
    int waits;
    string what;
    what = $sformatf("%s taken %0d ps before the release", write ? "KEY write" : "ID read", delay_ps);
    rst_fab_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(posedge clk_fab);
    fork
      begin
        @(posedge clk_fab);
        #(real'(delay_ps) * 1ps);
        rst_fab_n = 1'b1;
      end
      transfer(write, write ? ADDRESS_KEY : ADDRESS_ID, 32'h0000_00A5, 1'b1, data, error, waits);
    join
    $display("%s: error %b after %0d waits, data %h", what, error, waits, data);
    expect_true(error, $sformatf("%s: ended OKAY with data %h after %0d waits", what, data, waits));
    wait_config(what);
    if (write) begin
      read_expect(ADDRESS_KEY, 32'h0, {what, ", KEY afterwards"});
    end
  endtask

  // a transfer in its data phase when the reset comes
  task automatic reset_in_data_phase(input bit write, input int cycles_in);
    logic [31:0] data;
    bit error;
    int waits;
    bit reset_came;
    bit ended_in_reset;
    string what;
    what = $sformatf("%s with the reset %0d cycles into the data phase", write ? "TARGET_ADDR write" : "COMMANDS read", cycles_in);
    fork
      begin
        transfer(write, write ? ADDRESS_TARGET : ADDRESS_COMMANDS, 32'h0000_0042, 1'b0, data, error, waits);
        ended_in_reset = !rst_fab_n;
      end
      begin
        repeat (cycles_in + 2) @(negedge clk_fab);
        #(real'($urandom_range(2400, 1)) * 1ps);
        reset_came = data_phase;
        rst_fab_n = 1'b0;
        repeat (RESET_FAB_CYCLES) @(posedge clk_fab);
        rst_fab_n = 1'b1;
      end
    join
    $display("%s: error %b after %0d waits", what, error, waits);
    expect_true(reset_came, {what, ": the data phase ended before the reset came"});
    expect_true(ended_in_reset && waits <= cycles_in + DATA_PHASE_LIMIT,
                $sformatf("%s: ended after %0d waits, %s", what, waits, ended_in_reset ? "in the reset" : "after the release"));
    expect_true(error || write || data === 32'(COMMAND_EVENTS), $sformatf("%s: ended OKAY with data %h", what, data));
    wait_config(what);
    read_expect(ADDRESS_TARGET, 32'hFE, {what, ", TARGET_ADDR afterwards"});
    read_expect(ADDRESS_COMMANDS, 32'(COMMAND_EVENTS), {what, ", COMMANDS afterwards"});
  endtask

  initial begin
    #(200us);
    fail("time-out");
    $finish;
  end

  initial begin
    int trials;

    // power-on, with outputs judged while rst_fab_n is still low
    repeat (64) @(posedge clk_core);
    judging = 1;
    repeat (40) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_div_n = 1'b1;
    repeat (20) @(posedge clk_core);
    rst_fab_n = 1'b1;
    wait_config("power-on");
    read_expect(ADDRESS_ID, ID_VALUE, "ID after power-on");
    repeat (COMMAND_EVENTS) begin
      @(negedge clk_div4);
      evt_command = 1'b1;
      @(negedge clk_div4);
      evt_command = 1'b0;
    end
    read_expect(ADDRESS_COMMANDS, 32'(COMMAND_EVENTS), "COMMANDS after power-on");

    reset_without_access();

    for (int cycles_in = 10; cycles_in <= 15; cycles_in++) begin
      access_in_reset(1'b0, cycles_in, 1'b1);
      access_in_reset(1'b1, cycles_in, 1'b1);
    end
    access_in_reset(1'b0, 12, 1'b0);
    access_in_reset(1'b1, 13, 1'b0);

    trials = 0;
    for (int cycle = 1; cycle <= 3; cycle++) begin
      for (int i = 0; i < 4; i++) begin
        access_after_release(1'b0, cycle, RELEASE_OFFSETS[i], 8'h00);
        access_after_release(1'b1, cycle, RELEASE_OFFSETS[i], 8'(8'h30 + trials));
        trials++;
      end
    end
    $display("accesses after the release: %0d OKAY, %0d ERROR", release_okay, release_error);
    for (int i = 0; i < 4; i++) begin
      access_before_release(1'b0, LATE_RELEASES[i]);
      access_before_release(1'b1, LATE_RELEASES[i]);
    end

    for (int cycles_in = 0; cycles_in <= 6; cycles_in++) begin
      reset_in_data_phase(1'b0, cycles_in);
      if (cycles_in <= 3) begin
        reset_in_data_phase(1'b1, cycles_in);
      end
    end

    reset_without_access();

    expect_true(release_okay + release_error == 24, "accesses after the release not all made");
    $display("checks %0d, cycles with no transfer %0d (%0d in a fabric reset), bad cycles %0d",
             checks, idle_cycles, idle_reset_cycles, bad_cycles);
    if (errors == 0 && checks > 100) begin
      $display("ahb_fab_reset: PASS");
    end else begin
      $error("ahb_fab_reset: FAIL (%0d errors, %0d checks)", errors, checks);
    end
    $finish;
  end

endmodule
