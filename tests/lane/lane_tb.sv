// Unit testbench of the lane partition

module lane_tb
  import bde_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
);

  localparam int HOST_WORDS = 8192;
  localparam int DESIGN_BASE = 14'h2000;

  // clocks with aligned rising edges
  logic clk_core = 1'b0;
  logic clk_div2 = 1'b0;
  int   cycle = 0;

  initial begin
    forever begin
      #1;
      cycle = cycle + 1;
      clk_core = 1'b1;
      clk_div2 = 1'b1;
      #1;
      clk_core = 1'b0;
      #1;
      cycle = cycle + 1;
      clk_core = 1'b1;
      clk_div2 = 1'b0;
      #1;
      clk_core = 1'b0;
    end
  end

  logic                                  rst_core_n = 1'b0;
  logic                                  rst_div2_n = 1'b0;
  logic [LANE_BANKS*WORD_INDEX_BITS-1:0] bank_cl_addr = '0;
  logic [LANE_BANKS*WORD_BITS-1:0]       bank_cl_wdata = '0;
  logic [LANE_BANKS*WORD_BYTES-1:0]      bank_cl_be = '0;
  logic [LANE_BANKS-1:0]                 bank_cl_rd = '0;
  logic [LANE_BANKS-1:0]                 bank_cl_wr = '0;
  logic [LANE_BANKS*WORD_INDEX_BITS-1:0] bank_mem_addr;
  logic [LANE_BANKS*WORD_BITS-1:0]       bank_mem_wdata;
  logic [LANE_BANKS*WORD_BYTES-1:0]      bank_mem_be;
  logic [LANE_BANKS-1:0]                 bank_mem_rd;
  logic [LANE_BANKS-1:0]                 bank_mem_wr;
  logic [LANE_BANKS*WORD_BITS-1:0]       bank_mem_rdata;
  logic                                  bank_up;
  logic                                  spine_req_valid = 1'b0;
  logic                                  spine_req_ready;
  logic                                  spine_req_write = 1'b0;
  logic                                  spine_req_pair = 1'b0;
  logic [WORD_INDEX_BITS-1:0]            spine_req_index = '0;
  logic [1:0]                            spine_req_mask = 2'b01;
  logic [2*WORD_BYTES-1:0]               spine_req_be = '0;
  logic [PAIR_BITS-1:0]                  spine_req_data = '0;
  logic [TAG_BITS-1:0]                   spine_req_tag = '0;
  logic                                  spine_req_gen = 1'b0;
  logic [ROW_BITS-1:0]                   spine_req_row = '0;
  logic                                  spine_rsp_valid;
  logic                                  spine_rsp_ready = 1'b0;
  logic                                  spine_rsp_write;
  logic                                  spine_rsp_pair;
  logic [1:0]                            spine_rsp_mask;
  logic [TAG_BITS-1:0]                   spine_rsp_tag;
  logic                                  spine_rsp_gen;
  logic [ROW_BITS-1:0]                   spine_rsp_row;
  logic [PAIR_BITS-1:0]                  spine_rsp_data;
  logic [WINDOW_BITS-1:0]                spine_win_occ = '0;
  logic [LANE_CHAINS-1:0]                scan_out;

  bde_lane #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_lane (
    .clk_core         (clk_core),
    .clk_div2         (clk_div2),
    .rst_core_n       (rst_core_n),
    .rst_div2_n       (rst_div2_n),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .bank_cl_addr     (bank_cl_addr),
    .bank_cl_wdata    (bank_cl_wdata),
    .bank_cl_be       (bank_cl_be),
    .bank_cl_rd       (bank_cl_rd),
    .bank_cl_wr       (bank_cl_wr),
    .bank_mem_addr    (bank_mem_addr),
    .bank_mem_wdata   (bank_mem_wdata),
    .bank_mem_be      (bank_mem_be),
    .bank_mem_rd      (bank_mem_rd),
    .bank_mem_wr      (bank_mem_wr),
    .bank_mem_rdata   (bank_mem_rdata),
    .bank_up          (bank_up),
    .spine_req_valid  (spine_req_valid),
    .spine_req_ready  (spine_req_ready),
    .spine_req_write  (spine_req_write),
    .spine_req_pair   (spine_req_pair),
    .spine_req_index  (spine_req_index),
    .spine_req_mask   (spine_req_mask),
    .spine_req_be     (spine_req_be),
    .spine_req_data   (spine_req_data),
    .spine_req_tag    (spine_req_tag),
    .spine_req_gen    (spine_req_gen),
    .spine_req_row    (spine_req_row),
    .spine_rsp_valid  (spine_rsp_valid),
    .spine_rsp_ready  (spine_rsp_ready),
    .spine_rsp_write  (spine_rsp_write),
    .spine_rsp_pair   (spine_rsp_pair),
    .spine_rsp_mask   (spine_rsp_mask),
    .spine_rsp_tag    (spine_rsp_tag),
    .spine_rsp_gen    (spine_rsp_gen),
    .spine_rsp_row    (spine_rsp_row),
    .spine_rsp_data   (spine_rsp_data),
    .spine_win_occ    (spine_win_occ)
  );

  int errors = 0;
  bit settled = 1'b0;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic int unsigned mix(input int unsigned value);
    int unsigned x;
    x = value * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA77;
    x = x ^ (x >> 13);
    return x;
  endfunction

  // design traffic and window
  bit          cluster_on = 1'b0;
  bit          pattern_on = 1'b0;
  bit [3:0]    force_busy = '0;
  int          steal_percent = 0;
  bit [3:0]    fixed_on = '0;
  bit          fixed_write [4];
  bit [13:0]   fixed_addr [4];
  bit [7:0]    fixed_be [4];
  bit [63:0]   fixed_data [4];

  function automatic bit forecast(input int step, input int bank);
    if (force_busy[bank]) begin
      return 1'b1;
    end
    return pattern_on && (mix(step * 4 + bank) % 4 == 0);
  endfunction

  // window: steps s(c) + WINDOW_LEAD and the one after, for the div2 cycle starting at c
  always @(posedge clk_div2) begin
    for (int b = 0; b < 4; b++) begin
      spine_win_occ[b] <= forecast(cycle + WINDOW_LEAD, b);
      spine_win_occ[4 + b] <= forecast(cycle + WINDOW_LEAD + 1, b);
    end
  end

  bit        expect_rd [8][4];
  bit        expect_wr [8][4];
  bit [13:0] expect_addr [8][4];
  bit [63:0] expect_data [8][4];
  bit [7:0]  expect_be [8][4];

  always @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      bit        rd;
      bit        wr;
      bit [13:0] addr;
      bit [63:0] data;
      bit [7:0]  be;
      int unsigned hash;
      hash = mix(cycle * 8 + b + 7);
      rd = 1'b0;
      wr = 1'b0;
      addr = 14'(DESIGN_BASE + (hash % 4096));
      data = {mix(hash), mix(hash + 1)};
      be = 8'(mix(hash + 2));
      if (cluster_on) begin
        if (fixed_on[b]) begin
          wr = fixed_write[b];
          rd = ~fixed_write[b];
          addr = fixed_addr[b];
          be = fixed_be[b];
          data = fixed_data[b];
        end else if (forecast(cycle, b) || (int'(mix(hash + 3) % 100) < steal_percent)) begin
          wr = hash[20];
          rd = ~hash[20];
        end
      end
      bank_cl_rd[b] <= rd;
      bank_cl_wr[b] <= wr;
      bank_cl_addr[b*14 +: 14] <= addr;
      bank_cl_wdata[b*64 +: 64] <= data;
      bank_cl_be[b*8 +: 8] <= be;
      expect_rd[cycle % 8][b] = rd;
      expect_wr[cycle % 8][b] = wr;
      expect_addr[cycle % 8][b] = addr;
      expect_data[cycle % 8][b] = data;
      expect_be[cycle % 8][b] = be;
    end
  end

  // bank model and design check
  logic [63:0] memory [4][16384];
  logic [63:0] read_stage1 [4];
  logic [63:0] read_stage2 [4];
  int          host_bank_accesses = 0;
  int          core_reset_cycles = 0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_mem_rdata[b*64 +: 64] = read_stage2[b];
    end
  end

  always @(posedge clk_core) begin
    int sampled;
    sampled = cycle - 1;
    for (int b = 0; b < 4; b++) begin
      bit [13:0] addr;
      addr = bank_mem_addr[b*14 +: 14];
      read_stage2[b] <= read_stage1[b];
      read_stage1[b] <= bank_mem_rd[b] ? memory[b][addr] : 64'hDEAD_DEAD_DEAD_DEAD;
      if (settled && bank_mem_rd[b] && bank_mem_wr[b]) begin
        fail($sformatf("bank %0d read and write together", b));
      end
      if (bank_mem_wr[b]) begin
        for (int k = 0; k < 8; k++) begin
          if (bank_mem_be[b*8 + k]) begin
            memory[b][addr][8*k +: 8] = bank_mem_wdata[b*64 + 8*k +: 8];
          end
        end
      end
      // the design's access of two cycles ago must go out unchanged
      if (core_reset_cycles == 0 && rst_core_n) begin
        if (expect_rd[(sampled - 2) % 8][b]) begin
          if (!bank_mem_rd[b] || bank_mem_addr[b*14 +: 14] != expect_addr[(sampled - 2) % 8][b]) begin
            fail($sformatf("bank %0d design read lost", b));
          end
        end
        if (expect_wr[(sampled - 2) % 8][b]) begin
          if (!bank_mem_wr[b] || bank_mem_addr[b*14 +: 14] != expect_addr[(sampled - 2) % 8][b]) begin
            fail($sformatf("bank %0d design write lost", b));
          end
          for (int k = 0; k < 8; k++) begin
            if (expect_be[(sampled - 2) % 8][b][k]) begin
              if (!bank_mem_be[b*8 + k] || bank_mem_wdata[b*64 + 8*k +: 8] != expect_data[(sampled - 2) % 8][b][8*k +: 8]) begin
                fail($sformatf("bank %0d design byte %0d changed", b, k));
              end
            end
          end
        end
        if (!expect_rd[(sampled - 2) % 8][b] && !expect_wr[(sampled - 2) % 8][b] && (bank_mem_rd[b] || bank_mem_wr[b])) begin
          host_bank_accesses = host_bank_accesses + 1;
        end
      end
    end
    if (!rst_core_n) begin
      core_reset_cycles = core_reset_cycles + 1;
      if (core_reset_cycles > 2 && (bank_mem_rd != 0 || bank_mem_wr != 0)) begin
        fail("bank strobe in core reset");
      end
      if (core_reset_cycles > 2 && bank_up) begin
        fail("bank_up high in core reset");
      end
    end else if (core_reset_cycles > 0 && bank_up) begin
      core_reset_cycles = 0;
    end
  end

  // no unknown control output once reset has been seen
  always @(posedge clk_core) begin
    if (settled && $isunknown({bank_mem_rd, bank_mem_wr, bank_up, spine_req_ready, spine_rsp_valid})) begin
      fail("unknown control output");
    end
  end

  // outcome counts, read inside the lane
  int retries = 0;
  int merges = 0;
  int forwards = 0;
  int shared_reads = 0;
  int resends = 0;

  always @(posedge clk_core) begin
    if (u_lane.g_coherence[0].u_coherence.outcome_valid && !u_lane.g_coherence[0].u_coherence.outcome_commit) retries++;
    if (u_lane.g_coherence[1].u_coherence.outcome_valid && !u_lane.g_coherence[1].u_coherence.outcome_commit) retries++;
    if (u_lane.g_coherence[2].u_coherence.outcome_valid && !u_lane.g_coherence[2].u_coherence.outcome_commit) retries++;
    if (u_lane.g_coherence[3].u_coherence.outcome_valid && !u_lane.g_coherence[3].u_coherence.outcome_commit) retries++;
    if (u_lane.g_coherence[0].u_coherence.merge_writes) merges++;
    if (u_lane.g_coherence[0].u_coherence.forward) forwards++;
    if (u_lane.g_coherence[0].u_coherence.share_read) shared_reads++;
  end

  always @(posedge clk_div2) begin
    if (u_lane.u_gearbox.resend) resends++;
  end

  // host side reference
  typedef struct packed {
    logic         write;
    logic         pair;
    logic [13:0]  index;
    logic [1:0]   mask;
    logic [15:0]  be;
    logic [127:0] data;
    logic [4:0]   tag;
    logic         gen;
    logic [7:0]   row;
  } beat_t;

  beat_t       pending [$];
  logic [63:0] shadow [4][HOST_WORDS];
  bit          known [4][HOST_WORDS];
  int          ack_count [int];
  beat_t       read_beat [int];
  logic [127:0] read_data [int];
  bit [1:0]    read_check [int];
  int          outstanding = 0;
  int          sequence_number = 0;
  bit          generation = 1'b0;
  bit          host_on = 1'b1;
  int          ready_percent = 100;
  int          grace_until = 0;
  int          ready_low_seen = 0;
  int          last_response_cycle = 0;
  logic [127:0] last_read_data;

  function automatic int ack_key(input logic gen, input logic [4:0] tag, input logic pair, input int word);
    return {gen, tag, pair, 1'(word)};
  endfunction

  function automatic int read_key(input logic gen, input logic [4:0] tag, input logic [7:0] row);
    return {gen, tag, row};
  endfunction

  task automatic accept_beat(input beat_t beat);
    if (beat.write) begin
      for (int w = 0; w < 2; w++) begin
        if (beat.mask[w]) begin
          int key;
          int bank;
          bank = {beat.pair, 1'(w)};
          key = ack_key(beat.gen, beat.tag, beat.pair, w);
          ack_count[key] = ack_count.exists(key) ? ack_count[key] + 1 : 1;
          outstanding = outstanding + 1;
          if (beat.index < HOST_WORDS) begin
            for (int k = 0; k < 8; k++) begin
              if (beat.be[8*w + k]) begin
                shadow[bank][beat.index][8*k +: 8] = beat.data[64*w + 8*k +: 8];
              end
            end
            if (beat.be[8*w +: 8] == 8'hFF) begin
              known[bank][beat.index] = 1'b1;
            end
          end
        end
      end
    end else begin
      int key;
      key = read_key(beat.gen, beat.tag, beat.row);
      if (read_beat.exists(key)) begin
        fail("bench reused a read key");
      end
      read_beat[key] = beat;
      read_check[key] = 2'b00;
      read_data[key] = '0;
      for (int w = 0; w < 2; w++) begin
        int bank;
        bank = {beat.pair, 1'(w)};
        if (beat.mask[w] && beat.index < HOST_WORDS && known[bank][beat.index]) begin
          read_check[key][w] = 1'b1;
          read_data[key][64*w +: 64] = shadow[bank][beat.index];
        end
      end
      outstanding = outstanding + 1;
    end
  endtask

  // spine driver and monitor
  always @(posedge clk_div2) begin
    if (spine_req_valid && spine_req_ready) begin
      if (pending.size() == 0) begin
        fail("bench lost its request");
      end else begin
        accept_beat(pending.pop_front());
      end
    end
    if (!spine_req_ready && rst_div2_n) begin
      ready_low_seen = ready_low_seen + 1;
    end

    if (spine_rsp_valid && spine_rsp_ready) begin
      last_response_cycle = cycle;
      if (spine_rsp_write) begin
        int key;
        int word;
        word = spine_rsp_mask[1] ? 1 : 0;
        key = ack_key(spine_rsp_gen, spine_rsp_tag, spine_rsp_pair, word);
        if (spine_rsp_mask != 2'b01 && spine_rsp_mask != 2'b10) begin
          fail($sformatf("ack mask %b", spine_rsp_mask));
        end else if (!ack_count.exists(key) || ack_count[key] == 0) begin
          if (cycle > grace_until) begin
            fail($sformatf("unexpected ack tag %0d", spine_rsp_tag));
          end
        end else begin
          ack_count[key] = ack_count[key] - 1;
          outstanding = outstanding - 1;
        end
      end else begin
        int key;
        key = read_key(spine_rsp_gen, spine_rsp_tag, spine_rsp_row);
        if (!read_beat.exists(key)) begin
          if (cycle > grace_until) begin
            fail($sformatf("unexpected read response tag %0d row %0d", spine_rsp_tag, spine_rsp_row));
          end
        end else begin
          if (spine_rsp_mask != read_beat[key].mask || spine_rsp_pair != read_beat[key].pair) begin
            fail("read response mask or pair");
          end
          for (int w = 0; w < 2; w++) begin
            if (read_check[key][w] && spine_rsp_data[64*w +: 64] != read_data[key][64*w +: 64]) begin
              fail($sformatf("read data word %0d index %0h: got %h expected %h", w, read_beat[key].index,
                             spine_rsp_data[64*w +: 64], read_data[key][64*w +: 64]));
            end
          end
          last_read_data = spine_rsp_data;
          read_beat.delete(key);
          outstanding = outstanding - 1;
        end
      end
    end

    if (!rst_div2_n) begin
      spine_req_valid <= 1'b0;
      spine_rsp_ready <= 1'b0;
    end else begin
      spine_rsp_ready <= int'($urandom % 100) < ready_percent;
      if (host_on && pending.size() > 0) begin
        beat_t head;
        head = pending[0];
        spine_req_valid <= 1'b1;
        {spine_req_write, spine_req_pair, spine_req_index, spine_req_mask, spine_req_be, spine_req_data,
         spine_req_tag, spine_req_gen, spine_req_row} <= head;
      end else begin
        spine_req_valid <= 1'b0;
      end
    end
  end

  task automatic send(input bit write, input bit pair, input int index, input bit [1:0] mask,
                      input bit [15:0] be, input bit [127:0] data);
    beat_t beat;
    beat.write = write;
    beat.pair = pair;
    beat.index = 14'(index);
    beat.mask = mask;
    beat.be = write ? be : 16'h0;
    beat.data = write ? data : '0;
    beat.tag = 5'(sequence_number);
    beat.gen = generation;
    beat.row = 8'(sequence_number);
    sequence_number = sequence_number + 1;
    pending.push_back(beat);
  endtask

  task automatic send_random(input int words, input int write_percent);
    bit [1:0] mask;
    bit [15:0] be;
    mask = 2'($urandom % 3 + 1);
    be = ($urandom % 4 == 0) ? 16'($urandom) : 16'hFFFF;
    send(int'($urandom % 100) < write_percent, 1'($urandom), int'($urandom % words), mask, be,
         {$urandom, $urandom, $urandom, $urandom});
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic drain(input string name, input int limit);
    int start;
    start = cycle;
    while ((pending.size() > 0 || outstanding > 0) && cycle - start < limit) begin
      @(posedge clk_core);
    end
    if (pending.size() > 0 || outstanding > 0) begin
      fail($sformatf("%s: %0d beats unsent and %0d responses missing", name, pending.size(), outstanding));
    end
    $display("%s: done at cycle %0d, errors %0d", name, cycle, errors);
  endtask

  task automatic forget_all();
    pending.delete();
    ack_count.delete();
    read_beat.delete();
    read_data.delete();
    read_check.delete();
    outstanding = 0;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < HOST_WORDS; i++) begin
        known[b][i] = 1'b0;
      end
    end
    generation = ~generation;
  endtask

  // same-word case: design op held for a while on bank 0, one host beat
  task automatic same_word_case(input string name, input bit design_write, input bit [7:0] design_be,
                                input bit host_write, input bit same, input bit expect_shared);
    int index;
    int stop;
    bit [63:0] original;
    bit [63:0] design_data;
    bit [63:0] host_data;
    index = 100 + int'($urandom % 100);
    original = {$urandom, $urandom};
    design_data = {$urandom, $urandom};
    host_data = {$urandom, $urandom};
    memory[0][index] = original;
    known[0][index] = 1'b0;
    fixed_write[0] = design_write;
    fixed_addr[0] = 14'(same ? index : index + 1);
    fixed_be[0] = design_be;
    fixed_data[0] = design_data;
    fixed_on[0] = 1'b1;
    wait_core(4);
    send(host_write, 1'b0, index, 2'b01, {8'h00, 8'hFF}, {64'h0, host_data});
    wait_core(60);
    stop = cycle;
    fixed_on[0] = 1'b0;
    drain(name, 400);
    if (expect_shared && last_response_cycle > stop) begin
      fail($sformatf("%s: host word waited for the design to stop", name));
    end
    if (!expect_shared && last_response_cycle <= stop) begin
      fail($sformatf("%s: host word completed while the design held its slot", name));
    end
    wait_core(10);
    if (host_write) begin
      bit [63:0] expected;
      for (int k = 0; k < 8; k++) begin
        expected[8*k +: 8] = (expect_shared && design_be[k]) ? design_data[8*k +: 8] : host_data[8*k +: 8];
      end
      if (memory[0][index] != expected) begin
        fail($sformatf("%s: memory %h expected %h", name, memory[0][index], expected));
      end
    end else begin
      bit [63:0] expected;
      if (expect_shared) begin
        expected = design_write ? design_data : original;
      end else begin
        expected = memory[0][index];
      end
      if (last_read_data[63:0] != expected) begin
        fail($sformatf("%s: read %h expected %h", name, last_read_data[63:0], expected));
      end
    end
  endtask

  initial begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 16384; i++) begin
        memory[b][i] = {mix(b * 16384 + i), mix(i)};
      end
      for (int i = 0; i < HOST_WORDS; i++) begin
        known[b][i] = 1'b1;
        shadow[b][i] = memory[b][i];
      end
      read_stage1[b] = '0;
      read_stage2[b] = '0;
    end

    // joint reset, divided side released first
    wait_core(12);
    settled = 1'b1;
    @(posedge clk_div2);
    rst_div2_n <= 1'b1;
    wait_core(8);
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    wait_core(8);
    cluster_on = 1'b1;
    pattern_on = 1'b1;
    wait_core(40);
    retries = 0;

    // paired writes with idle banks
    begin
      int start;
      start = cycle;
      for (int n = 0; n < 200; n++) begin
        send(1'b1, n[0], 2000 + n, 2'b11, 16'hFFFF, {$urandom, $urandom, $urandom, $urandom});
      end
      drain("paired writes", 20000);
      $display("paired writes: %0d core cycles for 400 words", cycle - start);
    end

    // write then read back
    for (int n = 0; n < 400; n++) begin
      send_random(64, 50);
    end
    drain("random traffic", 20000);
    if (retries != 0) begin
      fail($sformatf("%0d retries although the window was exact", retries));
    end

    // design steals slots on other words
    steal_percent = 40;
    ready_percent = 60;
    for (int n = 0; n < 600; n++) begin
      send_random(6, 60);
    end
    drain("steals, six words", 40000);

    // two writes and a read of one word while the design steals slots
    for (int n = 0; n < 100; n++) begin
      int index;
      index = int'($urandom % 4);
      send(1'b1, 1'b0, index, 2'b01, 16'h00FF, {64'h0, $urandom, $urandom});
      send(1'b1, 1'b0, index, 2'b01, 16'h00FF, {64'h0, $urandom, $urandom});
      send(1'b0, 1'b0, index, 2'b01, 16'h0, '0);
    end
    drain("lost slot order", 40000);
    steal_percent = 0;
    ready_percent = 100;

    // same-word outcomes
    pattern_on = 1'b0;
    wait_core(30);
    same_word_case("write meets write", 1'b1, 8'h0F, 1'b1, 1'b1, 1'b1);
    same_word_case("read meets read", 1'b0, 8'h00, 1'b0, 1'b1, 1'b1);
    same_word_case("full write meets read", 1'b1, 8'hFF, 1'b0, 1'b1, 1'b1);
    same_word_case("partial write meets read", 1'b1, 8'hF0, 1'b0, 1'b1, 1'b0);
    same_word_case("read meets write", 1'b0, 8'h00, 1'b1, 1'b1, 1'b0);
    same_word_case("other word meets write", 1'b1, 8'hFF, 1'b1, 1'b0, 1'b0);
    same_word_case("other word meets read", 1'b0, 8'h00, 1'b0, 1'b0, 1'b0);
    pattern_on = 1'b1;

    // queue full: every bank forecast busy
    force_busy = 4'hF;
    wait_core(30);
    ready_low_seen = 0;
    for (int n = 0; n < 60; n++) begin
      send_random(64, 50);
    end
    wait_core(300);
    if (ready_low_seen == 0) begin
      fail("spine_req_ready never fell with a full queue");
    end
    force_busy = 4'h0;
    drain("queue full", 20000);

    // core reset alone in traffic
    for (int n = 0; n < 300; n++) begin
      send_random(64, 50);
    end
    wait_core(150);
    cluster_on = 1'b0;
    host_on = 1'b0;
    wait_core(4);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    grace_until = cycle + 8;
    forget_all();
    wait_core(7);
    if (spine_req_ready) begin
      fail("spine_req_ready high in core reset");
    end
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    host_on = 1'b1;
    fixed_write[0] = 1'b1;
    fixed_addr[0] = 14'h3FFF;
    fixed_be[0] = 8'hFF;
    fixed_data[0] = 64'h0123_4567_89AB_CDEF;
    fixed_on[0] = 1'b1;
    memory[0][14'h3FFF] = '0;
    cluster_on = 1'b1;
    @(posedge bank_up);
    wait_core(1);
    fixed_on[0] = 1'b0;
    wait_core(4);
    if (memory[0][14'h3FFF] != 64'h0123_4567_89AB_CDEF) begin
      fail("access in the first cycle of bank_up was not taken");
    end
    grace_until = cycle;
    for (int n = 0; n < 200; n++) begin
      send_random(64, 50);
    end
    drain("core reset", 20000);

    // divided reset alone in traffic
    for (int n = 0; n < 300; n++) begin
      send_random(64, 50);
    end
    drain("before divided reset", 20000);
    force_busy = 4'hF;
    wait_core(30);
    for (int n = 0; n < 4; n++) begin
      send(1'b1, n[0], 300 + n, 2'b11, 16'hFFFF, {64'hA5A5_0000_0000_0000 + 64'(n), 64'h5A5A_0000_0000_0000 + 64'(n)});
    end
    for (int n = 0; n < 40; n++) begin
      send_random(64, 50);
    end
    wait_core(60);
    host_on = 1'b0;
    @(posedge clk_div2);
    @(posedge clk_div2);
    rst_div2_n <= 1'b0;
    grace_until = cycle + 2;
    forget_all();
    @(posedge clk_div2);
    @(posedge clk_div2);
    if (spine_req_ready || spine_rsp_valid) begin
      fail("spine handshake high in divided reset");
    end
    @(posedge clk_div2);
    rst_div2_n <= 1'b1;
    host_on = 1'b1;
    force_busy = 4'h0;
    wait_core(300);
    for (int n = 0; n < 4; n++) begin
      if (memory[{n[0], 1'b0}][300 + n] != 64'h5A5A_0000_0000_0000 + 64'(n)
          || memory[{n[0], 1'b1}][300 + n] != 64'hA5A5_0000_0000_0000 + 64'(n)) begin
        fail($sformatf("write %0d held in the queue was lost in the divided reset", n));
      end
    end
    for (int n = 0; n < 200; n++) begin
      send_random(64, 50);
    end
    drain("divided reset", 20000);

    // divided reset with reads in flight, then reads right after it
    for (int n = 0; n < 200; n++) begin
      send_random(64, 10);
    end
    wait_core(120);
    host_on = 1'b0;
    @(posedge clk_div2);
    @(posedge clk_div2);
    rst_div2_n <= 1'b0;
    grace_until = cycle + 2;
    forget_all();
    @(posedge clk_div2);
    rst_div2_n <= 1'b1;
    host_on = 1'b1;
    for (int n = 0; n < 64; n++) begin
      send(1'b0, n[0], n / 2, 2'b11, '0, '0);
    end
    for (int n = 0; n < 200; n++) begin
      send_random(64, 50);
    end
    drain("reads over a divided reset", 20000);

    $display("host accesses alone %0d, retries %0d, merged writes %0d, shared reads %0d, forwards %0d, resent beats %0d",
             host_bank_accesses, retries, merges, shared_reads, forwards, resends);
    if (errors == 0) begin
      $display("PASS lane_tb");
    end else begin
      $display("FAIL lane_tb: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("FAIL lane_tb: time-out");
    $finish;
  end

endmodule
