// KEY and TARGET_ADDR changes while a first beat waits for a buffer region
module config_change_region_tb;

  import bde_pkg::*;
  import bde_ref_pkg::*;

  bde_fault_top top ();

  localparam int REGISTER_TARGET = 12'h004;
  localparam int REGISTER_KEY = 12'h008;
  localparam int RANGES = BUFFER_REGIONS + 1;
  localparam int INDEX_BASE = 16'h0400;
  localparam address_t STAGING_ADDRESS = 40'h80_0000_2000;
  localparam int MIN_WINDOW_HITS = 3;

  // clk_core cycles
  localparam int EARLIEST = -40;
  localparam int LATEST = 24;
  localparam int LEAD = 40;
  localparam int FAB_RESET_CYCLES = 24;
  localparam int RELEASE_DELAY = 1000;
  localparam int TAKE_LIMIT = 8000;
  localparam int DRAIN_LIMIT = 40000;

  typedef struct {
    string name;
    bit write;
    bit by_reset;
    byte unsigned old_key;
    byte unsigned old_target;
    byte unsigned new_key;
    byte unsigned new_target;
  } sweep_case_t;

  // The fabric reset cases change towards the reset values 0x00 and 0xFE.
  localparam int CASES = 6;
  sweep_case_t cases [CASES] = '{
    '{"read, KEY write", 0, 0, 8'h3C, 8'hFE, 8'hA5, 8'hFE},
    '{"write, KEY write", 1, 0, 8'h3C, 8'hFE, 8'hA5, 8'hFE},
    '{"read, TARGET_ADDR write", 0, 0, 8'h3C, 8'hFE, 8'h3C, 8'h42},
    '{"write, TARGET_ADDR write", 1, 0, 8'h3C, 8'hFE, 8'h3C, 8'h42},
    '{"read, KEY back to 0x00 in a fabric reset", 0, 1, 8'h3C, 8'hFE, 8'h00, 8'hFE},
    '{"write, TARGET_ADDR back to 0xFE in a fabric reset", 1, 1, 8'h00, 8'h42, 8'h00, 8'hFE}
  };

  // statistics of each case
  int current_case = -1;
  int window_hits [CASES];
  int wrong_data [CASES];
  int executed_held [CASES];
  int refused [CASES];
  int discarded [CASES];
  int waited [CASES];

  // design ranges and what the bench expects in them
  address_t range_address [RANGES];
  int range_length [RANGES];
  byte_queue_t image [RANGES];

  // what the bench knows of each packet, by transaction id
  class tracked_packet;
    string label;
    bit write;
    int range;
    int length;
    byte unsigned initiator;
    byte unsigned instruction;
    byte unsigned targets [2];
    bit refusable;
    bit optional;
    byte_queue_t data;
    bit replied;
    byte unsigned status;
  endclass

  tracked_packet tracked [int];
  int expected_taken;
  bit judging;

  // replies at the host port
  byte unsigned reply_bytes [$];

  always @(negedge top.clk_core) begin
    if (judging && top.host_phase === 1'b1 && top.host_out_valid === 1'b1 && top.host_out_ready === 1'b1) begin
      for (int i = 0; i < int'(top.host_out_bytes) && i < 32; i++) begin
        reply_bytes.push_back(top.host_out_data[8*i +: 8]);
      end
      if (top.host_out_last) begin
        judge_reply(reply_bytes);
        reply_bytes.delete();
      end
    end
  end

  // Bytes from another range, found by their first eight
  function automatic string source_of(byte_queue_t reply, int first, int count, int own);
    for (int range = 0; range < RANGES; range++) begin
      if (range == own) continue;
      for (int start = 0; start + count <= image[range].size(); start++) begin
        bit same = 1;
        for (int i = 0; i < count && same; i++) begin
          same = reply[first + i] == image[range][start + i];
        end
        if (same) return $sformatf(", the bytes of range %0d from its byte %0d", range, start);
      end
    end
    return "";
  endfunction

  function automatic void judge_reply(byte_queue_t reply);
    tracked_packet entry;
    int id;
    int header_bytes;
    int mismatches;
    int first_bad;

    if (reply.size() < 8) begin
      bench_error($sformatf("reply of %0d bytes", reply.size()));
      return;
    end
    id = int'({reply[5], reply[6]});
    if (!tracked.exists(id)) begin
      bench_error($sformatf("reply with transaction id %0d, which no packet awaits", id));
      return;
    end
    entry = tracked[id];
    if (entry.replied) begin
      bench_error($sformatf("%s: second reply", entry.label));
      return;
    end
    entry.replied = 1;
    entry.status = reply[3];

    // header
    header_bytes = entry.write ? 7 : 11;
    if (reply.size() <= header_bytes || reply[0] != entry.initiator || reply[1] != 8'h01
        || reply[2] != (entry.instruction & 8'h3F) || !(reply[4] == entry.targets[0] || reply[4] == entry.targets[1])
        || crc8(reply, 0, header_bytes) != reply[header_bytes]) begin
      bench_error($sformatf("%s: reply of %0d bytes with a header that is not its own, status %0d, target %02h",
                            entry.label, reply.size(), reply[3], reply[4]));
      return;
    end
    if (!(entry.status == STATUS_OK || (entry.refusable && entry.status == STATUS_KEY))) begin
      bench_error($sformatf("%s: status %0d", entry.label, entry.status));
      return;
    end

    // data
    if (entry.write || entry.status != STATUS_OK) begin
      if (reply.size() != header_bytes + 1 || (!entry.write && {reply[8], reply[9], reply[10]} != 24'd0)) begin
        bench_error($sformatf("%s: reply of %0d bytes with status %0d", entry.label, reply.size(), entry.status));
      end
      return;
    end
    if (reply.size() != 13 + entry.length || {reply[8], reply[9], reply[10]} != 24'(entry.length)) begin
      bench_error($sformatf("%s: reply of %0d bytes, expected %0d", entry.label, reply.size(), 13 + entry.length));
      return;
    end
    mismatches = 0;
    first_bad = 0;
    for (int i = entry.length - 1; i >= 0; i--) begin
      if (reply[12 + i] != entry.data[i]) begin
        mismatches++;
        first_bad = i;
      end
    end
    if (mismatches > 0) begin
      int count = entry.length - first_bad < 8 ? entry.length - first_bad : 8;
      bench_error($sformatf("%s: %0d of %0d bytes differ from range %0d, first at byte %0d (%02h, expected %02h)%s",
                            entry.label, mismatches, entry.length, entry.range, first_bad, reply[12 + first_bad],
                            entry.data[first_bad], source_of(reply, 12 + first_bad, count, entry.range)));
      if (current_case >= 0) wrong_data[current_case]++;
    end
    if (crc8(reply, 12, entry.length) != reply[12 + entry.length]) begin
      bench_error($sformatf("%s: wrong data CRC", entry.label));
    end
  endfunction

  // first beats at the host port and the configuration at each clk_div4 edge
  int watched_id = -1;
  bit watched_waited;
  bit watched_taken;
  bit watched_held;
  bit decode_pending;
  bit decode_seen;
  bit packet_start = 1;
  logic [7:0] key_before;
  logic [7:0] target_before;
  logic [7:0] check_key;
  logic [7:0] check_target;
  logic [7:0] decode_key;
  logic [7:0] decode_target;

  // At this falling edge the values are those that the next clk_div4 edge
  // takes. A first beat taken at edge e was checked with the configuration
  // of edge e-1 and is decoded with that of edge e+1.
  always @(negedge top.clk_core) begin
    if (top.host_phase === 1'b1) begin
      if (decode_pending) begin
        decode_pending = 0;
        decode_seen = 1;
        decode_key = top.dut.cfg_key;
        decode_target = top.dut.cfg_target_addr;
      end
      if (top.host_in_valid && packet_start && int'({top.host_in_data[47:40], top.host_in_data[55:48]}) == watched_id) begin
        if (top.host_in_ready === 1'b1) begin
          watched_taken = 1;
          watched_held = top.host.hold_replies;
          check_key = key_before;
          check_target = target_before;
          decode_pending = 1;
        end else begin
          watched_waited = 1;
        end
      end
      if (top.host_in_valid && top.host_in_ready === 1'b1) begin
        packet_start = top.host_in_last;
      end
      key_before = top.dut.cfg_key;
      target_before = top.dut.cfg_target_addr;
    end
  end

  // packets
  function automatic bde_command range_command(bit write, int range);
    return top.command(write, write, 1, range_address[range], range_length[range]);
  endfunction

  function automatic tracked_packet track(bde_command made, string label, int range, bit either, byte unsigned other_target);
    tracked_packet entry = new();
    entry.label = label;
    entry.write = made.write;
    entry.range = range;
    entry.length = made.length;
    entry.initiator = made.initiator;
    entry.instruction = made.instruction();
    entry.targets[0] = made.target;
    entry.targets[1] = other_target;
    entry.refusable = either && made.key != reference_model.key;
    entry.optional = either && made.target != reference_model.target_address;
    if (!made.write && range >= 0) entry.data = image[range];
    tracked[int'(made.transaction_id)] = entry;
    return entry;
  endfunction

  task automatic send_range(bit write, int range, string label, byte unsigned other_target);
    bde_command made = range_command(write, range);
    void'(track(made, label, range, 0, other_target));
    if (write) image[range] = made.data;
    top.send(made, label);
    expected_taken++;
  endtask

  task automatic send_staging_read(string label, byte unsigned other_target);
    bde_command made = top.command(0, 0, 1, STAGING_ADDRESS, 64);
    tracked_packet entry = track(made, label, -1, 0, other_target);
    for (int i = 0; i < 64; i++) begin
      byte unsigned value;
      void'(reference_model.peek(STAGING_ADDRESS + address_t'(i), value));
      entry.data.push_back(value);
    end
    top.send(made, label);
    expected_taken++;
  endtask

  task automatic wait_taken(string what);
    int waited_cycles = 0;
    while (top.host.packets_accepted < expected_taken && waited_cycles < TAKE_LIMIT) begin
      top.cycles(1);
      waited_cycles++;
    end
    if (top.host.packets_accepted < expected_taken) begin
      bench_error($sformatf("%s: %0d of %0d packets taken after %0d clk_core cycles",
                            what, top.host.packets_accepted, expected_taken, TAKE_LIMIT));
    end
  endtask

  // Every entry of the table retired, so every reply has left
  task automatic drain(string what);
    int waited_cycles = 0;
    int quiet = 0;
    while (quiet < 16 && waited_cycles < DRAIN_LIMIT) begin
      top.cycles(1);
      waited_cycles++;
      quiet = top.host.idle() && top.dut.u_engine.u_parser.entries_used == 0 && reply_bytes.size() == 0 ? quiet + 1 : 0;
    end
    if (quiet < 16) bench_error($sformatf("%s: the engine still busy after %0d clk_core cycles", what, DRAIN_LIMIT));
    foreach (tracked[id]) begin
      if (!tracked[id].replied && !tracked[id].optional) begin
        bench_error($sformatf("%s: no reply", tracked[id].label));
      end
    end
  endtask

  // The reference model cannot know the configuration that a packet at the
  // window saw, so its expectations are put back in line after each point.
  task automatic resync_model();
    reference_model.outstanding.delete();
    reference_model.early_replies.delete();
    for (int range = 0; range < RANGES; range++) begin
      for (int i = 0; i < image[range].size(); i++) begin
        reference_model.poke(range_address[range] + address_t'(i), image[range][i]);
      end
    end
  endtask

  function automatic void drop_expectation(string label);
    foreach (reference_model.outstanding[i]) begin
      if (reference_model.outstanding[i].label == label) begin
        reference_model.outstanding.delete(i);
        return;
      end
    end
  endfunction

  // Replies that leave after a TARGET_ADDR change carry the new value.
  function automatic void loosen_target();
    foreach (reference_model.outstanding[i]) begin
      reference_model.outstanding[i].care[4] = 0;
      reference_model.outstanding[i].care[reference_model.outstanding[i].write ? 7 : 11] = 0;
    end
  endfunction

  task automatic set_config(byte unsigned key, byte unsigned target);
    if (reference_model.key != key) begin
      top.register_write(REGISTER_KEY, 32'(key));
      reference_model.key = key;
    end
    if (reference_model.target_address != target) begin
      top.register_write(REGISTER_TARGET, 32'(target));
      reference_model.target_address = target;
    end
  endtask

  task automatic change_config(sweep_case_t sweep);
    if (sweep.by_reset) begin
      top.rst_fab_n = 1'b0;
      reference_model.reset_config();
      top.cycles(FAB_RESET_CYCLES);
      top.rst_fab_n = 1'b1;
    end else begin
      set_config(sweep.new_key, sweep.new_target);
    end
  endtask

  task automatic read_back(string what);
    for (int range = 0; range < RANGES; range++) begin
      send_range(0, range, $sformatf("%s, range %0d read back", what, range), reference_model.target_address);
    end
    wait_taken(what);
    drain(what);
    tracked.delete();
  endtask

  task automatic sweep_point(int number, int offset);
    sweep_case_t sweep = cases[number];
    string what = $sformatf("%s at %0d", sweep.name, offset);
    string label = {what, ", eighth packet"};
    bde_command made;
    tracked_packet eighth;
    bit executed;

    set_config(sweep.old_key, sweep.old_target);

    // Seven packets hold every region of their buffer. Writes wait behind a
    // two-row staging read that the staging memory does not take, which
    // stops the dispatcher at its second row. Their data is then still in
    // the write buffer when the eighth packet comes.
    top.host.hold_replies = 1;
    top.cycles(8);
    if (sweep.write) begin
      top.staging.ready_low_percent = 100;
      send_staging_read({what, ", staging read that is not taken"}, sweep.new_target);
    end
    for (int range = 0; range < BUFFER_REGIONS; range++) begin
      send_range(sweep.write, range, $sformatf("%s, held %s of range %0d", what, sweep.write ? "write" : "read", range),
                 sweep.new_target);
    end
    wait_taken({what, ", held packets"});

    made = range_command(sweep.write, BUFFER_REGIONS);
    made.key = sweep.new_key;
    made.target = sweep.new_target;
    eighth = track(made, label, BUFFER_REGIONS, 1, sweep.old_target);
    watched_id = int'(made.transaction_id);
    watched_waited = 0;
    watched_taken = 0;
    watched_held = 0;
    decode_seen = 0;

    // offer and change, from a clk_div4 edge
    while (top.host_phase !== 1'b1) top.cycles(1);
    fork
      begin
        top.cycles(LEAD + offset);
        change_config(sweep);
      end
      begin
        top.cycles(LEAD);
        top.send(made, label);
        expected_taken++;
      end
    join

    // The replies stay held until every read has its rows in the reply
    // buffer, so that a region given twice shows in the data.
    top.cycles(RELEASE_DELAY);

    // release
    if (watched_taken) drop_expectation(label);
    if (sweep.new_target != sweep.old_target) loosen_target();
    top.host.hold_replies = 0;
    top.staging.ready_low_percent = 0;
    wait_taken(what);
    drain(what);

    // outcome of the eighth packet
    executed = eighth.replied && eighth.status == STATUS_OK;
    if (watched_held) begin
      if (executed) begin
        executed_held[number]++;
        bench_error($sformatf("%s: executed though taken while every %s region was held",
                              label, sweep.write ? "write" : "reply"));
      end else if (eighth.replied) begin
        refused[number]++;
      end else begin
        discarded[number]++;
      end
    end else begin
      waited[number]++;
      if (!executed) bench_error($sformatf("%s: waited for a region and was then not executed", label));
    end
    if (watched_taken && watched_held && watched_waited && decode_seen
        && (check_key != made.key || check_target != made.target)
        && decode_key == made.key && decode_target == made.target) begin
      window_hits[number]++;
      $display("%s: checked with KEY %02h TARGET_ADDR %02h, decoded with KEY %02h TARGET_ADDR %02h, %s",
               what, check_key, check_target, decode_key, decode_target,
               executed ? "executed" : eighth.replied ? "refused" : "discarded");
    end
    if (executed && sweep.write) image[BUFFER_REGIONS] = made.data;
    tracked.delete();
    watched_id = -1;

    resync_model();
    read_back(what);
  endtask

  initial begin
    top.power_on(SCHED_STEPS, 1);
    judging = 1;
    expected_taken = top.host.packets_accepted;

    // eight ranges written
    for (int range = 0; range < RANGES; range++) begin
      range_length[range] = $urandom_range(100, 500);
      range_address[range] = address_t'((INDEX_BASE + 4 * range) << 8) + address_t'($urandom_range(255));
      send_range(1, range, $sformatf("range %0d written", range), reference_model.target_address);
    end
    wait_taken("ranges written");
    drain("ranges written");
    tracked.delete();
    read_back("ranges written");

    for (int number = 0; number < CASES; number++) begin
      current_case = number;
      for (int offset = EARLIEST; offset <= LATEST; offset++) begin
        sweep_point(number, offset);
      end
      $display($sformatf({"%s: %0d offsets, %0d in the window, %0d executed while every region was held, ",
                          "%0d replies with wrong data, %0d refused, %0d discarded, %0d waited"},
                         cases[number].name, LATEST - EARLIEST + 1, window_hits[number], executed_held[number],
                         wrong_data[number], refused[number], discarded[number], waited[number]));
      if (window_hits[number] < MIN_WINDOW_HITS) begin
        bench_error($sformatf("%s: %0d offsets met the window, %0d needed", cases[number].name, window_hits[number],
                              MIN_WINDOW_HITS));
      end
    end

    top.finish("config_change_region");
  end

  initial begin
    #3ms;
    bench_error("time-out");
    top.finish("config_change_region");
  end

endmodule
