// Rate of back-to-back 256-byte writes at every offset within a row
module unaligned_write_rate_tb;

  import bde_pkg::*;
  import bde_ref_pkg::*;

  bde_fault_top top ();

  localparam int WRITES = 64;
  localparam int INDEX_BASE = 16'h0800;
  localparam real RATE_LIMIT = 9.0;

  function automatic address_t write_address(int number, int offset);
    address_t address = '0;
    address[21:8] = 14'(INDEX_BASE + number);
    return address + address_t'(offset);
  endfunction

  task automatic wait_done(string what);
    bit done;
    top.wait_idle(100000, done);
    if (!done) bench_error($sformatf("%s: %0d replies outstanding", what, reference_model.replies_pending()));
  endtask

  // clk_div4 cycles a write between the first and the last reply
  task automatic measure(int first, string what, output real per_write);
    per_write = 0.0;
    if (top.host.reply_cycles.size() < first + WRITES) begin
      bench_error($sformatf("%s: %0d of %0d replies", what, top.host.reply_cycles.size() - first, WRITES));
      return;
    end
    per_write = real'(top.host.reply_cycles[first + WRITES - 1] - top.host.reply_cycles[first]) / real'(WRITES - 1);
  endtask

  task automatic read_back(string what);
    for (int first = 0; first < WRITES * 256 + 32; first += MAX_LENGTH) begin
      top.send(top.command(0, 0, 1, write_address(0, 0) + address_t'(first), MAX_LENGTH), what);
    end
    wait_done(what);
  endtask

  task automatic stream(int offset);
    int first = top.host.reply_cycles.size();
    string what = $sformatf("offset %0d", offset);
    real per_write;
    for (int number = 0; number < WRITES; number++) begin
      top.send(top.command(1, number % 2, 1, write_address(number, offset), 256), what);
    end
    wait_done(what);
    measure(first, what, per_write);
    $display("offset %2d: %0.2f clk_div4 cycles a write", offset, per_write);
    if (per_write > RATE_LIMIT) begin
      bench_error($sformatf("%s: %0.2f clk_div4 cycles a write, above %0.1f", what, per_write, RATE_LIMIT));
    end
    read_back({what, " read back"});
  endtask

  // Writes whose last row comes after their last beat, each followed by one
  // that writes a row at its first beat or ends in its first beat
  task automatic mixed();
    int first = top.host.reply_cycles.size();
    real per_write;
    for (int number = 0; number < WRITES; number++) begin
      if (number % 4 == 3) begin
        top.send(top.command(1, number % 8 == 3, 1, write_address(number, number % 8 == 3 ? 20 : 4), 9),
                 "one-beat write after a long one");
      end else begin
        top.send(top.command(1, number % 2, 1, write_address(number, number % 2 ? 24 : 8), 256), "mixed offsets");
      end
    end
    wait_done("mixed offsets");
    measure(first, "mixed offsets", per_write);
    $display("mixed offsets: %0.2f clk_div4 cycles a write", per_write);
    read_back("mixed offsets read back");

    for (int number = 0; number < 5 * WRITES; number++) begin
      int offset = $urandom_range(WRITES * 256 - 1);
      int length = $urandom_range(1, 320);
      bit write = $urandom_range(4) != 0;
      top.send(top.command(write, write && $urandom_range(1), $urandom_range(1), write_address(0, offset), length),
               "random write or read");
    end
    wait_done("random writes and reads");
    read_back("random writes read back");
  endtask

  initial begin
    top.power_on(64, 0);
    top.banks.access_percent = 100;

    for (int offset = 0; offset < 32; offset++) begin
      stream(offset);
    end
    mixed();

    top.finish("unaligned_write_rate");
  end

  initial begin
    #2ms;
    bench_error("time-out");
    top.finish("unaligned_write_rate");
  end

endmodule
