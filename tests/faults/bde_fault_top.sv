// Engine top with the testbench's host, staging, bank and AHB models, for the fault benches
module bde_fault_top;

  import bde_pkg::*;
  import bde_ref_pkg::*;

  localparam int REGISTER_KEY = 12'h008;
  localparam int REGISTER_SCHED_LENGTH = 12'h00C;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_div_n = 1'b0;
  logic rst_fab_n = 1'b0;

  logic [SCAN_CHAINS-1:0] scan_out;
  logic [255:0] host_in_data;
  logic host_in_valid;
  logic host_in_ready;
  logic host_in_last;
  logic [5:0] host_in_bytes;
  logic [255:0] host_out_data;
  logic host_out_valid;
  logic host_out_ready;
  logic host_out_last;
  logic [5:0] host_out_bytes;
  logic [255:0] stg_req_data;
  logic [31:0] stg_req_be;
  logic [32:0] stg_req_addr;
  logic stg_req_write;
  logic stg_req_valid;
  logic stg_req_ready;
  logic [255:0] stg_rsp_data;
  logic stg_rsp_valid;
  logic stg_rsp_ready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic other_slave_waiting;
  logic sched_start;
  logic host_phase;
  logic stg_phase;
  logic host_up;
  logic stg_up;
  logic [LANES-1:0] bank_up;
  logic [BANKS*14-1:0] bank_cl_addr;
  logic [BANKS*64-1:0] bank_cl_wdata;
  logic [BANKS*8-1:0] bank_cl_be;
  logic [BANKS-1:0] bank_cl_rd;
  logic [BANKS-1:0] bank_cl_wr;
  logic [BANKS*14-1:0] bank_mem_addr;
  logic [BANKS*64-1:0] bank_mem_wdata;
  logic [BANKS*8-1:0] bank_mem_be;
  logic [BANKS-1:0] bank_mem_rd;
  logic [BANKS-1:0] bank_mem_wr;
  logic [BANKS*64-1:0] bank_mem_rdata;

  bde dut (
    .clk_core       (clk_core),
    .clk_fab        (clk_fab),
    .rst_core_n     (rst_core_n),
    .rst_div_n      (rst_div_n),
    .rst_fab_n      (rst_fab_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_in_last   (host_in_last),
    .host_in_bytes  (host_in_bytes),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .host_out_last  (host_out_last),
    .host_out_bytes (host_out_bytes),
    .stg_req_data   (stg_req_data),
    .stg_req_be     (stg_req_be),
    .stg_req_addr   (stg_req_addr),
    .stg_req_write  (stg_req_write),
    .stg_req_valid  (stg_req_valid),
    .stg_req_ready  (stg_req_ready),
    .stg_rsp_data   (stg_rsp_data),
    .stg_rsp_valid  (stg_rsp_valid),
    .stg_rsp_ready  (stg_rsp_ready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout & ~other_slave_waiting),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .sched_start    (sched_start),
    .host_phase     (host_phase),
    .stg_phase      (stg_phase),
    .host_up        (host_up),
    .stg_up         (stg_up),
    .bank_up        (bank_up),
    .bank_cl_addr   (bank_cl_addr),
    .bank_cl_wdata  (bank_cl_wdata),
    .bank_cl_be     (bank_cl_be),
    .bank_cl_rd     (bank_cl_rd),
    .bank_cl_wr     (bank_cl_wr),
    .bank_mem_addr  (bank_mem_addr),
    .bank_mem_wdata (bank_mem_wdata),
    .bank_mem_be    (bank_mem_be),
    .bank_mem_rd    (bank_mem_rd),
    .bank_mem_wr    (bank_mem_wr),
    .bank_mem_rdata (bank_mem_rdata)
  );

  bde_host_agent host (
    .clk_core       (clk_core),
    .host_phase     (host_phase),
    .host_up        (host_up),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_in_last   (host_in_last),
    .host_in_bytes  (host_in_bytes),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .host_out_last  (host_out_last),
    .host_out_bytes (host_out_bytes)
  );

  bde_staging_model staging (
    .clk_core      (clk_core),
    .stg_phase     (stg_phase),
    .stg_up        (stg_up),
    .stg_req_data  (stg_req_data),
    .stg_req_be    (stg_req_be),
    .stg_req_addr  (stg_req_addr),
    .stg_req_write (stg_req_write),
    .stg_req_valid (stg_req_valid),
    .stg_req_ready (stg_req_ready),
    .stg_rsp_data  (stg_rsp_data),
    .stg_rsp_valid (stg_rsp_valid),
    .stg_rsp_ready (stg_rsp_ready)
  );

  bde_bank_model banks (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .bank_up        (bank_up),
    .sched_start    (sched_start),
    .bank_cl_addr   (bank_cl_addr),
    .bank_cl_wdata  (bank_cl_wdata),
    .bank_cl_be     (bank_cl_be),
    .bank_cl_rd     (bank_cl_rd),
    .bank_cl_wr     (bank_cl_wr),
    .bank_mem_addr  (bank_mem_addr),
    .bank_mem_wdata (bank_mem_wdata),
    .bank_mem_be    (bank_mem_be),
    .bank_mem_rd    (bank_mem_rd),
    .bank_mem_wr    (bank_mem_wr),
    .bank_mem_rdata (bank_mem_rdata)
  );

  bde_ahb_master ahb (
    .clk_fab             (clk_fab),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .other_slave_waiting (other_slave_waiting)
  );

  // clocks
  always #0.46875ns clk_core = !clk_core;

  initial begin
    #0.37ns;
    forever #1.25ns clk_fab = !clk_fab;
  end

  initial begin
    reference_model = new();
  end

  int unsigned next_transaction_id = 0;

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic register_write(int address, logic [31:0] data);
    bit error;
    ahb.write(12'(address), data, error);
    if (error) bench_error($sformatf("AHB write of %03h ended in ERROR", address));
  endtask

  // Every bank free in the steps where free[bank] is set, one bit a step
  function automatic void set_occupancy(int length, int pattern);
    for (int s = 0; s < SCHED_STEPS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        case (pattern)
          0: banks.occupancy[s][b] = (s % length) % 4 != b % 4;
          default: banks.occupancy[s][b] = 1'b0;
        endcase
      end
    end
  endfunction

  function automatic bde_command command(bit write, bit verify, bit reply, address_t address, int length);
    bde_command made = new();
    made.write = write;
    made.verify = verify;
    made.reply = reply;
    made.address = address;
    made.length = length;
    made.target = reference_model.target_address;
    made.key = reference_model.key;
    made.initiator = 8'($urandom);
    made.transaction_id = 16'(next_transaction_id++);
    if (write) made.fill_random();
    return made;
  endfunction

  task automatic send(bde_command made, string label);
    bde_packet packet = new(made.build(), label);
    host.send_queue.push_back(packet);
  endtask

  function automatic address_t slot_address(int offset);
    address_t address = '0;
    address[39:38] = SPACE_SLOT_MODEL;
    address[12:0] = 13'(offset);
    return address;
  endfunction

  // Returns 0 if the host still had packets or replies after limit cycles
  task automatic wait_idle(int limit, output bit done);
    int waited = 0;
    while ((!host.idle() || reference_model.replies_pending() > 0) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    done = waited < limit;
  endtask

  task automatic wait_up(int limit);
    int waited = 0;
    while ((host_up !== 1'b1 || stg_up !== 1'b1 || bank_up !== '1) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= limit) bench_error("the engine did not come up after a reset");
  endtask

  // The slot model holds the occupancy of banks.occupancy over length steps
  task automatic load_slot_model(int length);
    bde_command made;
    bit done;
    for (int first = 0; first < 4 * length; first += MAX_LENGTH) begin
      int count = 4 * length - first < MAX_LENGTH ? 4 * length - first : MAX_LENGTH;
      made = command(1, 1, 1, slot_address(first), count);
      made.data.delete();
      for (int i = 0; i < count; i++) begin
        byte unsigned value;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          value[bit_index] = banks.occupancy[(first + i) / 4][8 * ((first + i) % 4) + bit_index];
        end
        made.data.push_back(value);
      end
      send(made, "slot model load");
    end
    wait_idle(100000, done);
    if (!done) bench_error("slot model load never completed");
  endtask

  task automatic start_schedule(int length);
    banks.start_schedule(length);
    while (banks.restart_pending) @(negedge clk_core);
    forecast_quiet_until = core_cycle + 96;
  endtask

  // Power-on, the schedule, the slot model and the clusters
  task automatic power_on(int length, int pattern);
    cycles(64);
    outputs_judged = 1;
    rst_fab_n = 1'b1;
    cycles(30);
    rst_core_n = 1'b1;
    rst_div_n = 1'b1;
    wait_up(20000);
    register_write(REGISTER_SCHED_LENGTH, 32'(length));
    set_occupancy(length, pattern);
    load_slot_model(length);
    start_schedule(length);
    banks.cluster_enabled = 1;
  endtask

  // Last line of every fault bench
  task automatic finish(string name);
    if (error_count == 0) $display("%s: PASS", name);
    else $display("%s: FAIL, %0d errors", name, error_count);
    $finish;
  endtask

endmodule
