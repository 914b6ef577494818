// Slot-model commands behind design reads, across core resets at swept points
module slot_core_reset_tb;

  import bde_pkg::*;
  import bde_ref_pkg::*;

  localparam int SCHEDULE_LENGTH = 512;
  localparam int LOADED_BYTES = 4 * SCHEDULE_LENGTH;
  localparam int SLOT_BYTES = 8192;
  localparam int POINTS = 87;
  localparam int REPLY_LIMIT = 4000;
  localparam int MIN_SLOT_OFFERS_IN_RESET = 6;

  localparam int SLOT_READ = 0;
  localparam int SLOT_WRITE = 1;
  localparam int SLOT_WRITE_QUIET = 2;

  localparam int RULE_OK = 0;
  localparam int RULE_GENERAL = 1;
  localparam int RULE_EITHER = 2;

  bde_fault_top top ();

  // what the bench knows of each command of a reset point, by transaction id
  class tracked_command;
    string label;
    bit    lane_read;
    bit    slot_read;
    int    offset;
    int    length;
    int    units;
    int    rule;
    bit    judged;
  endclass

  tracked_command tracked [int];
  int  reply_order [$];
  byte unsigned slot_shadow [SLOT_BYTES];
  bit  slot_known [SLOT_BYTES];

  // statistics of the sweep
  int points_lost;
  int general_replies;
  int slot_offers_in_reset;
  int rule_count [3];
  bit point_slot_offered;

  // header beat of the watched slot command
  int  watched_id = -1;
  longint header_cycle;
  bit  header_seen;
  bit  packet_start = 1;

  always @(posedge top.clk_core) begin
    if (top.host_up !== 1'b1) begin
      packet_start = 1;
    end else if (top.host_phase === 1'b1 && top.host_in_valid && top.host_in_ready === 1'b1) begin
      if (packet_start && int'({top.host_in_data[47:40], top.host_in_data[55:48]}) == watched_id) begin
        header_seen = 1;
        header_cycle = core_cycle;
      end
      packet_start = top.host_in_last;
    end
  end

  // bank_up low since the reset
  bit bank_down_seen;

  always @(negedge top.clk_core) begin
    if (top.bank_up !== '1) begin
      bank_down_seen = 1;
    end
  end

  // replies at the host port
  byte unsigned reply_bytes [$];

  always @(posedge top.clk_core) begin
    if (top.host_up !== 1'b1) begin
      reply_bytes.delete();
    end else if (outputs_judged && top.host_phase === 1'b1 && top.host_out_valid === 1'b1 && top.host_out_ready) begin
      for (int i = 0; i < int'(top.host_out_bytes) && i < 32; i++) begin
        reply_bytes.push_back(top.host_out_data[8*i +: 8]);
      end
      if (top.host_out_last) begin
        judge_reply(reply_bytes);
        reply_bytes.delete();
      end
    end
  end

  function automatic void judge_reply(byte_queue_t reply);
    int id;
    tracked_command made;
    byte unsigned status;

    if (reply.size() < 8) begin
      bench_error($sformatf("reply of %0d bytes", reply.size()));
      return;
    end
    id = int'({reply[5], reply[6]});
    if (!tracked.exists(id)) begin
      return;
    end
    made = tracked[id];
    tracked.delete(id);
    if (reply_order.size() == 0 || reply_order[0] != id) begin
      bench_error($sformatf("%s (id %0d): reply out of order", made.label, id));
    end
    foreach (reply_order[i]) begin
      if (reply_order[i] == id) begin
        reply_order.delete(i);
        break;
      end
    end

    status = reply[3];
    case (made.rule)
      RULE_OK: if (status != STATUS_OK) begin
        bench_error($sformatf("%s (id %0d): status %0d, expected 0", made.label, id, status));
      end
      RULE_GENERAL: if (status != STATUS_GENERAL) begin
        bench_error($sformatf("%s (id %0d): status %0d, expected 1 for words in the lanes", made.label, id, status));
      end
      default: if (status != STATUS_OK && status != STATUS_GENERAL) begin
        bench_error($sformatf("%s (id %0d): status %0d, expected 0 or 1", made.label, id, status));
      end
    endcase
    if (status == STATUS_GENERAL) begin
      general_replies++;
    end

    if (made.slot_read && status == STATUS_OK) begin
      if (reply.size() != 13 + made.length) begin
        bench_error($sformatf("%s (id %0d): %0d reply bytes, expected %0d", made.label, id, reply.size(), 13 + made.length));
        return;
      end
      for (int i = 0; i < made.length; i++) begin
        if (slot_known[made.offset + i] && reply[12 + i] != slot_shadow[made.offset + i]) begin
          bench_error($sformatf("%s (id %0d): slot byte %0d is %02h, expected %02h", made.label, id,
                                made.offset + i, reply[12 + i], slot_shadow[made.offset + i]));
          break;
        end
      end
    end
  endfunction

  // We count the rows the crossbar takes for each entry and the units the
  // lanes return, and judge each design read at the first clk_div2 edge of
  // the core reset. A unit returned within a cycle or two of that edge may
  // count either way.
  int tag_id [TABLE_ENTRIES];
  int rows_taken [TABLE_ENTRIES];
  int units_back [TABLE_ENTRIES];
  int units_one_ago [TABLE_ENTRIES];
  int units_two_ago [TABLE_ENTRIES];
  int units_three_ago [TABLE_ENTRIES];
  bit reset_before;

  always @(posedge top.dut.u_engine.clk_div2) begin
    bit reset_now;

    reset_now = top.dut.u_engine.core_reset_div === 1'b1;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      units_three_ago[e] = units_two_ago[e];
      units_two_ago[e] = units_one_ago[e];
      units_one_ago[e] = units_back[e];
    end

    if (reset_now && !reset_before) begin
      judge_reset_point();
    end
    reset_before = reset_now;

    if (top.dut.u_engine.u_table.take_alloc === 1'b1) begin
      int tag;
      tag = int'(top.dut.u_engine.u_table.alloc_tag);
      tag_id[tag] = int'(top.dut.u_engine.u_table.alloc_tid);
      rows_taken[tag] = 0;
      units_back[tag] = 0;
      units_one_ago[tag] = 0;
      units_two_ago[tag] = 0;
      units_three_ago[tag] = 0;
    end
    if (top.dut.u_engine.u_crossbar.offer_valid === 1'b1 && top.dut.u_engine.u_crossbar.offer_taken === 1'b1
        && top.dut.u_engine.u_crossbar.offer_space == SPACE_DESIGN) begin
      rows_taken[top.dut.u_engine.u_crossbar.offer_tag]++;
    end
    if (reset_now && top.dut.u_engine.u_crossbar.offer_valid === 1'b1
        && top.dut.u_engine.u_crossbar.offer_space == SPACE_SLOT_MODEL) begin
      point_slot_offered = 1;
    end
    units_back[top.dut.u_engine.u_crossbar.unit_tag[4:0]] += int'(top.dut.u_engine.u_crossbar.unit_count[4:0]);
  end

  function automatic void judge_reset_point();
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      tracked_command made;
      if (!tracked.exists(tag_id[e]) || !tracked[tag_id[e]].lane_read || tracked[tag_id[e]].judged) begin
        continue;
      end
      made = tracked[tag_id[e]];
      made.judged = 1;
      if (rows_taken[e] == 0 || units_three_ago[e] >= made.units) begin
        made.rule = RULE_OK;
      end else if (units_one_ago[e] < made.units) begin
        made.rule = RULE_GENERAL;
      end else begin
        made.rule = RULE_EITHER;
      end
      rule_count[made.rule]++;
    end
  endfunction

  // commands
  function automatic tracked_command track(bde_command made, string label, bit lane_read, int units);
    tracked_command entry = new();
    entry.label = label;
    entry.lane_read = lane_read;
    entry.slot_read = !lane_read && !made.write;
    entry.offset = int'(made.address[12:0]);
    entry.length = made.length;
    entry.units = units;
    entry.rule = RULE_OK;
    if (made.reply) begin
      tracked[int'(made.transaction_id)] = entry;
      reply_order.push_back(int'(made.transaction_id));
    end
    return entry;
  endfunction

  task automatic design_read(int point, int number);
    int length;
    int first;
    int units;
    address_t address;
    bde_command made;

    length = $urandom_range(1, 200);
    first = $urandom_range(0, DESIGN_OWNED_INDEX * 256 - length);
    address = '0;
    address[21:0] = 22'(first);
    units = (first + length - 1) / 16 - first / 16 + 1;
    made = top.command(0, 0, 1, address, length);
    void'(track(made, $sformatf("point %0d design read %0d", point, number), 1, units));
    top.send(made, "design read");
  endtask

  task automatic slot_read(int offset, int length, string label);
    bde_command made;
    made = top.command(0, 0, 1, top.slot_address(offset), length);
    void'(track(made, label, 0, 0));
    top.send(made, label);
  endtask

  function automatic void slot_shadow_write(bde_command made);
    for (int i = 0; i < made.length; i++) begin
      slot_shadow[int'(made.address[12:0]) + i] = made.data[i];
      slot_known[int'(made.address[12:0]) + i] = 1;
    end
  endfunction

  // Reads stay in the loaded steps and writes go above them, where the
  // window never looks, so their data can be random.
  task automatic reset_point(int point, int kind, int delay, int hold);
    int length;
    int offset;
    string label;
    bde_command slot_command;
    int waited;

    top.banks.cluster_enabled = 0;
    point_slot_offered = 0;
    header_seen = 0;
    length = $urandom_range(1, 190);
    if (kind == SLOT_READ) begin
      offset = $urandom_range(0, LOADED_BYTES - length);
      label = $sformatf("point %0d slot read of %0d bytes at %0d", point, length, offset);
      slot_command = top.command(0, 0, 1, top.slot_address(offset), length);
    end else begin
      offset = $urandom_range(LOADED_BYTES, SLOT_BYTES - length);
      label = $sformatf("point %0d slot write of %0d bytes at %0d%s", point, length, offset,
                        kind == SLOT_WRITE_QUIET ? " without reply" : "");
      slot_command = top.command(1, 1, kind == SLOT_WRITE, top.slot_address(offset), length);
      slot_shadow_write(slot_command);
    end

    // three design reads and the slot command, back to back
    for (int i = 0; i < 3; i++) begin
      design_read(point, i);
    end
    void'(track(slot_command, label, 0, 0));
    watched_id = int'(slot_command.transaction_id);
    top.send(slot_command, label);

    waited = 0;
    while (!header_seen && waited < REPLY_LIMIT) begin
      top.cycles(1);
      waited++;
    end
    if (!header_seen) begin
      bench_error($sformatf("%s: header beat never taken", label));
      recover(offset, length);
      return;
    end
    while (core_cycle < header_cycle + delay) begin
      top.cycles(1);
    end

    #($urandom_range(800) * 1ps);
    top.rst_core_n = 1'b0;
    bank_down_seen = 0;
    reference_model.core_reset_asserted();
    forecast_quiet_until = FOREVER_CYCLE;
    top.cycles(hold);
    #($urandom_range(800) * 1ps);
    top.rst_core_n = 1'b1;

    // bank_up falls some cycles after rst_core_n, so we wait for the fall
    // before waiting for bank_up again.
    waited = 0;
    while (!bank_down_seen && waited < 100) begin
      top.cycles(1);
      waited++;
    end
    if (!bank_down_seen) begin
      bench_error($sformatf("%s: bank_up stayed high through a core reset of %0d cycles", label, hold));
    end
    top.wait_up(REPLY_LIMIT);
    top.start_schedule(SCHEDULE_LENGTH);
    top.banks.cluster_enabled = 1;
    reference_model.core_window = 0;

    // the slot command's bytes and a design read after the reset
    slot_read(offset, length, $sformatf("point %0d slot read back", point));
    design_read(point, 3);

    waited = 0;
    while (reply_order.size() > 0 && waited < REPLY_LIMIT) begin
      top.cycles(1);
      waited++;
    end
    if (point_slot_offered) begin
      slot_offers_in_reset++;
    end
    if (reply_order.size() > 0) begin
      points_lost++;
      bench_error($sformatf({"%s, reset %0d cycles after its header for %0d cycles: ",
                             "%0d replies missing after %0d cycles, first %s"},
                            label, delay, hold, reply_order.size(), REPLY_LIMIT, tracked[reply_order[0]].label));
      recover(offset, length);
    end
  endtask

  // A divided reset drops the stuck entries, so the sweep can go on.
  task automatic recover(int offset, int length);
    top.host.send_queue.delete();
    tracked.delete();
    reply_order.delete();
    for (int i = 0; i < length; i++) begin
      slot_known[offset + i] = 0;
    end
    forecast_quiet_until = FOREVER_CYCLE;
    top.rst_div_n = 1'b0;
    top.cycles(24);
    top.rst_div_n = 1'b1;
    top.wait_up(REPLY_LIMIT);
    top.start_schedule(SCHEDULE_LENGTH);
  endtask

  initial begin
    bit done;

    top.power_on(SCHEDULE_LENGTH, 0);
    for (int i = 0; i < LOADED_BYTES; i++) begin
      for (int b = 0; b < 8; b++) begin
        slot_shadow[i][b] = top.banks.occupancy[i / 4][8 * (i % 4) + b];
      end
      slot_known[i] = 1;
    end

    // every delay and kind once, with random holds
    for (int point = 0; point < POINTS; point++) begin
      reset_point(point, point % 3, 12 + (point / 3) % 29, $urandom_range(5, 45));
    end

    top.wait_idle(REPLY_LIMIT, done);
    if (!done) begin
      bench_error("replies still missing at the end");
    end
    $display($sformatf({"slot_core_reset: %0d reset points, %0d with a slot-model offer in the reset, ",
                        "%0d lost, %0d replies with status 1"}, POINTS, slot_offers_in_reset, points_lost, general_replies));
    $display("slot_core_reset: design reads at the reset: %0d with no words in the lanes, %0d with words, %0d on the edge",
             rule_count[RULE_OK], rule_count[RULE_GENERAL], rule_count[RULE_EITHER]);
    if (slot_offers_in_reset < MIN_SLOT_OFFERS_IN_RESET) begin
      bench_error($sformatf("only %0d reset points met a slot-model offer, %0d needed", slot_offers_in_reset,
                            MIN_SLOT_OFFERS_IN_RESET));
    end
    if (general_replies == 0) begin
      bench_error("no reset point ended a design read with status 1");
    end
    top.finish("slot_core_reset");
  end

  // time-out of the whole run
  initial begin
    #2ms;
    bench_error("time-out of the run");
    top.finish("slot_core_reset");
  end

endmodule
