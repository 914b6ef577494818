// A packet waits at its first beat only for the buffer region it will take
module first_beat_region_tb;

  import bde_pkg::*;
  import bde_ref_pkg::*;

  bde_fault_top top ();

  // clk_div4 cycles
  localparam int TAKE_LIMIT = 64;
  localparam int HOLD_CYCLES = 600;
  localparam int FILL_LIMIT = 2000;

  int expected_taken;

  task automatic wait_taken(int limit, string what);
    longint start = top.host.div4_cycles;
    while (top.host.packets_accepted < expected_taken && top.host.div4_cycles - start < limit) begin
      top.cycles(1);
    end
    if (top.host.packets_accepted < expected_taken) begin
      bench_error($sformatf("%s not taken within %0d clk_div4 cycles, %0d of %0d packets taken",
                            what, limit, top.host.packets_accepted, expected_taken));
    end else begin
      $display("%s taken after %0d clk_div4 cycles", what, top.host.div4_cycles - start);
    end
  endtask

  task automatic expect_taken(bde_command made, string what);
    top.send(made, what);
    expected_taken++;
    wait_taken(TAKE_LIMIT, what);
  endtask

  // No beat of the packet may move while its region is taken.
  task automatic expect_held(bde_command made, string what);
    int taken = top.host.packets_accepted;
    top.send(made, what);
    expected_taken++;
    top.cycles(4 * HOLD_CYCLES);
    if (top.host.packets_accepted != taken || top.host.current == null || top.host.offset != 0) begin
      bench_error($sformatf("%s moved within %0d clk_div4 cycles while its region was taken", what, HOLD_CYCLES));
    end else begin
      $display("%s held at its first beat for %0d clk_div4 cycles", what, HOLD_CYCLES);
    end
  endtask

  task automatic release_replies(string what);
    bit done;
    top.host.hold_replies = 0;
    wait_taken(FILL_LIMIT, what);
    top.wait_idle(40000, done);
    if (!done) bench_error($sformatf("%s: %0d replies outstanding after the replies were released",
                                     what, reference_model.replies_pending()));
  endtask

  function automatic bde_packet header_crc_broken(bde_command made);
    byte_queue_t bytes = made.build();
    bde_packet packet;
    bytes[15] = bytes[15] ^ 8'h01;
    packet = new(bytes, "write with a wrong header CRC");
    return packet;
  endfunction

  // Seven writes hold every write region, and reads and packets that take
  // no region must still go in.
  task automatic held_writes();
    bde_command made;
    top.host.hold_replies = 1;
    top.cycles(8);
    for (int lane = 0; lane < BUFFER_REGIONS; lane++) begin
      top.send(top.command(1, 1, 1, design_address(4 * lane, 9, 0), 8), "held write");
      expected_taken++;
    end
    wait_taken(FILL_LIMIT, "seven held writes");

    expect_taken(top.command(0, 0, 1, 40'h80_0000_1000, 32), "staging read behind held writes");
    made = top.command(1, 1, 1, design_address(29, 9, 0), 8);
    made.key = made.key ^ 8'h5A;
    expect_taken(made, "write with a wrong key");
    top.host.send_queue.push_back(header_crc_broken(top.command(1, 1, 1, design_address(30, 9, 0), 8)));
    expected_taken++;
    wait_taken(TAKE_LIMIT, "write with a wrong header CRC");
    expect_held(top.command(1, 0, 1, design_address(31, 9, 0), 8), "eighth held write");
    release_replies("eighth held write");
  endtask

  // Seven reads hold every reply region, and writes and refused reads must
  // still go in.
  task automatic held_reads();
    top.host.hold_replies = 1;
    top.cycles(8);
    for (int lane = 0; lane < BUFFER_REGIONS; lane++) begin
      top.send(top.command(0, 0, 1, design_address(4 * lane, 9, 0), 8), "held read");
      expected_taken++;
    end
    wait_taken(FILL_LIMIT, "seven held reads");

    expect_taken(top.command(1, 1, 1, design_address(28, 9, 0), 8), "write behind held reads");
    expect_taken(top.command(0, 0, 1, 40'hC0_0000_0000, 8), "read of space 11");
    expect_held(top.command(0, 0, 1, 40'h80_0000_1000, 32), "eighth held read");
    release_replies("eighth held read");
  endtask

  // Every write region waits behind a staging read that the staging memory
  // does not take. A write with a wrong key, which takes no region, still
  // goes in, and its first row must not land in a region that is taken.
  task automatic stalled_staging();
    bde_command made;
    bit done;
    top.staging.ready_low_percent = 100;
    top.cycles(8);
    top.send(top.command(0, 0, 1, 40'h80_0000_2000, 32), "staging read that is not taken");
    expected_taken++;
    for (int region = 0; region < BUFFER_REGIONS; region++) begin
      top.send(top.command(1, region % 2, 1, 40'h80_0000_3000 + 40'(64 * region), 64), "staging write held behind a read");
      expected_taken++;
    end
    wait_taken(FILL_LIMIT, "seven held staging writes");

    made = top.command(1, 0, 1, 40'h80_0000_3000 + 40'd20, 8);
    made.key = made.key ^ 8'h5A;
    expect_taken(made, "write with a wrong key at row offset 20");
    expect_held(top.command(1, 1, 1, 40'h80_0000_3000 + 40'(64 * BUFFER_REGIONS), 64), "eighth staging write");

    top.staging.ready_low_percent = 0;
    wait_taken(FILL_LIMIT, "eighth staging write");
    top.send(top.command(0, 0, 1, 40'h80_0000_3000, 64 * (BUFFER_REGIONS + 1)), "staging writes read back");
    expected_taken++;
    top.wait_idle(40000, done);
    if (!done) bench_error($sformatf("staging writes: %0d replies outstanding", reference_model.replies_pending()));
  endtask

  initial begin
    top.power_on(64, 0);
    expected_taken = top.host.packets_accepted;

    held_writes();
    held_reads();

    // both again, with the replies of the first packets already gone
    held_writes();
    held_reads();
    stalled_staging();

    top.finish("first_beat_region");
  end

  initial begin
    #200us;
    bench_error("time-out");
    top.finish("first_beat_region");
  end

endmodule
