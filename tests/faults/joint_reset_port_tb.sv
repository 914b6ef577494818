// Host and staging ports across joint resets at each phase of clk_div4, in traffic
module joint_reset_port_tb;

  import bde_pkg::*;
  import bde_ref_pkg::*;

  localparam int SCHEDULE_LENGTH = 64;
  localparam int ROUNDS = 3;
  localparam int PHASES = 4;
  localparam int BOTH_AT_ONCE = 0;
  localparam int DIVIDED_IN_CORE = 1;
  localparam int CORE_IN_DIVIDED = 2;

  bde_fault_top top ();

  // divided clock edges since the last falling clk_core edge
  bit div4_rose;
  bit div2_rose;

  always @(posedge top.dut.clk_div4) begin
    if (top.dut.clk_div4 === 1'b1) div4_rose = 1;
  end

  always @(posedge top.dut.clk_div2) begin
    if (top.dut.clk_div2 === 1'b1) div2_rose = 1;
  end

  // port state of the cycle that ends at each rising clk_core edge
  typedef struct {
    logic host_phase;
    logic stg_phase;
    logic host_up;
    logic stg_up;
    logic host_in_ready;
    logic host_in_valid;
  } port_state_t;

  port_state_t ended;
  bit ended_valid;
  bit started;
  bit joint_before;
  bit first_edge_seen;
  bit first_cycle_next;

  // counts of what the monitors judged
  int flag_checks;
  int first_cycle_checks;
  int closed_checks;
  int held_back_edges;
  int joint_starts;
  int phase_seen [PHASES + 1];
  int since_div4_edge;

  always @(posedge top.clk_core) begin
    bit joint_now;

    ended = '{host_phase: top.host_phase, stg_phase: top.stg_phase, host_up: top.host_up,
              stg_up: top.stg_up, host_in_ready: top.host_in_ready, host_in_valid: top.host_in_valid};
    ended_valid = 1;

    // the cycle after the first edge of a joint reset
    if (first_cycle_next) begin
      first_cycle_next = 0;
      first_cycle_checks++;
      if (ended.host_up !== 1'b0 || ended.stg_up !== 1'b0) begin
        bench_error($sformatf("host_up %b stg_up %b in the cycle after the first edge of a joint reset",
                              ended.host_up, ended.stg_up));
      end
    end

    joint_now = top.rst_core_n === 1'b0 && top.rst_div_n === 1'b0;
    if (started && joint_now && !joint_before) begin
      first_cycle_next = 1;
      first_edge_seen = 1;
      joint_starts++;
    end
    joint_before = joint_now;
  end

  always @(negedge top.clk_core) begin
    if (ended_valid) begin
      ended_valid = 0;
      if (ended.host_up === 1'b1) started = 1;

      // flags against the divided clocks while the ports are up
      if (started && ended.host_up === 1'b1) begin
        flag_checks++;
        if ($isunknown(ended.host_phase)) begin
          bench_error("host_phase unknown while host_up is high");
        end else if (ended.host_phase != div4_rose) begin
          bench_error($sformatf("host_phase %b with host_up high, but clk_div4 %s at the end of the cycle",
                                ended.host_phase, div4_rose ? "rose" : "did not rise"));
        end
      end
      if (started && ended.stg_up === 1'b1) begin
        if ($isunknown(ended.stg_phase)) begin
          bench_error("stg_phase unknown while stg_up is high");
        end else if (ended.stg_phase != div2_rose) begin
          bench_error($sformatf("stg_phase %b with stg_up high, but clk_div2 %s at the end of the cycle",
                                ended.stg_phase, div2_rose ? "rose" : "did not rise"));
        end
      end

      // no beat at the host port while host_up is low
      if (started && ended.host_up !== 1'b1 && ended.host_phase === 1'b1) begin
        closed_checks++;
        if (!div4_rose) begin
          held_back_edges++;
        end else if (ended.host_in_ready !== 1'b0) begin
          bench_error($sformatf("host_in_ready %b at a clk_div4 edge with host_up low%s", ended.host_in_ready,
                                ended.host_in_valid === 1'b1 ? ", and a beat moved" : ""));
        end
      end

      // clk_core edges from the last clk_div4 edge to the first edge of a joint reset
      since_div4_edge = div4_rose ? 0 : since_div4_edge + 1;
      if (first_edge_seen) begin
        first_edge_seen = 0;
        phase_seen[since_div4_edge < PHASES ? since_div4_edge : PHASES]++;
        $display("cycle %0d: joint reset, first edge %0d clk_core edges after a clk_div4 edge",
                 core_cycle, since_div4_edge);
      end
    end
    div4_rose = 0;
    div2_rose = 0;
  end

  // traffic
  int next_index = 16'h0100;

  task automatic traffic(int count);
    for (int i = 0; i < count; i++) begin
      address_t address;
      int length = 8 * $urandom_range(1, 32);
      if (i % 3 == 2) begin
        address = 40'h80_0000_0000 + 40'(64 * $urandom_range(4095));
      end else begin
        address = design_address($urandom_range(BANKS - 1), next_index, 0);
        next_index++;
      end
      top.send(top.command(1, $urandom_range(1), 1, address, length), "write");
      top.send(top.command(0, 0, 1, address, length), "read");
    end
  endtask

  // replies pending and the host part-way through a long packet, with
  // enough of it left to be under way still when the reset falls
  task automatic wait_in_flight(int limit);
    int waited = 0;
    while (!(reference_model.replies_pending() > 0 && top.host.current != null && top.host.offset > 0
             && top.host.current.bytes.size() - top.host.offset > 384) && waited < limit) begin
      top.cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      bench_error($sformatf("%0d packets taken and %0d replies pending, but no long packet under way before a reset",
                            top.host.packets_accepted, reference_model.replies_pending()));
    end
  endtask

  task automatic drain(string what);
    bit done;
    top.wait_idle(20000, done);
    if (!done) begin
      bench_error($sformatf("%s: %0d replies pending and %0d packets unsent", what,
                            reference_model.replies_pending(), top.host.send_queue.size()));
    end
    if (reference_model.early_replies.size() != 0) begin
      bench_error($sformatf("%s: %0d replies with no command", what, reference_model.early_replies.size()));
    end
  endtask

  // a falling clk_core edge the given number of cycles after a host_phase cycle
  task automatic align(int phase);
    int waited = 0;
    top.cycles(1);
    while (top.host_phase !== 1'b1 && waited < 8) begin
      top.cycles(1);
      waited++;
    end
    if (top.host_phase !== 1'b1) bench_error("no host_phase to align a reset to");
    top.cycles(phase);
  endtask

  task automatic odd_time();
    int offset = $urandom_range(20, 420);
    if ($urandom_range(1)) offset += 480;
    #(offset * 1ps);
  endtask

  task automatic core_down();
    top.rst_core_n = 1'b0;
    reference_model.core_reset_asserted();
  endtask

  int resets_done;

  function automatic string kind_name(int kind);
    case (kind)
      BOTH_AT_ONCE: return "both inputs at once";
      DIVIDED_IN_CORE: return "rst_div_n in a core reset";
      default: return "rst_core_n in a divided reset";
    endcase
  endfunction

  task automatic joint_reset(int kind, int phase);
    string what = $sformatf("joint reset %0d (%s, phase %0d)", resets_done, kind_name(kind), phase);
    int replies;

    traffic(3);
    top.send(top.command(1, 0, 1, design_address(0, next_index++, 0), MAX_LENGTH), "long write");
    traffic(3);
    wait_in_flight(20000);
    top.banks.cluster_enabled = 0;
    forecast_quiet_until = FOREVER_CYCLE;
    top.cycles(4);

    // one reset first when the two fall apart
    if (kind == DIVIDED_IN_CORE) begin
      core_down();
      top.cycles($urandom_range(8, 16));
    end else if (kind == CORE_IN_DIVIDED) begin
      top.rst_div_n = 1'b0;
      top.cycles($urandom_range(8, 16));
    end

    align(phase);
    if (kind != DIVIDED_IN_CORE) core_down();
    top.rst_div_n = 1'b0;
    top.cycles($urandom_range(20, 40));

    odd_time();
    if (kind == CORE_IN_DIVIDED) begin
      top.rst_core_n = 1'b1;
      top.cycles($urandom_range(2, 8));
      odd_time();
    end
    top.rst_div_n = 1'b1;
    if (kind == DIVIDED_IN_CORE) begin
      top.cycles($urandom_range(2, 8));
      odd_time();
    end
    top.rst_core_n = 1'b1;

    top.wait_up(20000);
    reference_model.core_window = 0;
    top.banks.cluster_enabled = 1;
    top.start_schedule(SCHEDULE_LENGTH);

    replies = reference_model.replies_checked;
    traffic(4);
    drain(what);
    if (reference_model.replies_checked - replies < 8) begin
      bench_error($sformatf("%s: %0d replies checked after the reset", what, reference_model.replies_checked - replies));
    end
    resets_done++;
  endtask

  int kinds [ROUNDS] = '{BOTH_AT_ONCE, DIVIDED_IN_CORE, CORE_IN_DIVIDED};

  initial begin
    top.power_on(SCHEDULE_LENGTH, 0);
    top.banks.access_percent = 100;
    traffic(8);
    drain("traffic before the resets");

    foreach (kinds[round]) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        joint_reset(kinds[round], phase);
      end
    end

    // every check reached
    $display("%0d joint resets, first edges at %0d %0d %0d %0d clk_core edges after clk_div4",
             joint_starts, phase_seen[0], phase_seen[1], phase_seen[2], phase_seen[3]);
    $display("%0d flag checks, %0d closed-port checks, %0d held-back clk_div4 edges, %0d replies checked",
             flag_checks, closed_checks, held_back_edges, reference_model.replies_checked);
    if (joint_starts != ROUNDS * PHASES || first_cycle_checks != joint_starts || resets_done != ROUNDS * PHASES) begin
      bench_error($sformatf("%0d joint resets seen, %0d first cycles checked, %0d resets completed",
                            joint_starts, first_cycle_checks, resets_done));
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      if (phase_seen[phase] != ROUNDS) begin
        bench_error($sformatf("%0d joint resets began %0d clk_core edges after a clk_div4 edge, expected %0d",
                              phase_seen[phase], phase, ROUNDS));
      end
    end
    if (flag_checks < 5000 || closed_checks < ROUNDS * PHASES || held_back_edges == 0) begin
      bench_error("too few checks reached");
    end
    top.finish("joint_reset_port");
  end

  initial begin
    #400us;
    bench_error("time-out");
    top.finish("joint_reset_port");
  end

endmodule
