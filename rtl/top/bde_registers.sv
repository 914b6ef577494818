// AHB-Lite register slave in clk_fab. The configuration is sent to clk_div2 and
// the event counters live in clk_div4, both behind four-phase handshakes, and a
// configuration write or counter access holds hreadyout low until the far side
// acknowledges. After a reset of either side the configuration is sent again,
// and cfg_ready stays low until the divided side has taken it.
module bde_registers (
  input  logic        clk_fab,
  input  logic        clk_div2,
  input  logic        clk_div4,
  input  logic        fab_reset,
  input  logic        fab_held,
  input  logic        div_reset,
  input  logic        core_reset_fab,
  input  logic        div_reset_fab,
  input  logic        fab_reset_div,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic [7:0]  cfg_target_addr,
  output logic [7:0]  cfg_key,
  output logic [11:0] cfg_sched_length,
  output logic        cfg_ready,

  input  logic        evt_header_crc_error,
  input  logic        evt_discard,
  input  logic        evt_command,
  input  logic        evt_error_reply
);

  localparam logic [31:0] ID_VALUE = 32'h52424445;

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_TARGET_ADDR = 10'd1;
  localparam logic [9:0] INDEX_KEY = 10'd2;
  localparam logic [9:0] INDEX_SCHED_LENGTH = 10'd3;
  localparam logic [9:0] INDEX_STATUS = 10'd4;
  localparam logic [9:0] INDEX_LAST_COUNTER = 10'd8;

  localparam logic [7:0] TARGET_ADDR_RESET = 8'hFE;
  localparam logic [7:0] KEY_RESET = 8'h00;
  localparam logic [11:0] SCHED_LENGTH_RESET = 12'h800;

  typedef enum logic [3:0] {
    BUS_IDLE,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND,
    BUS_CONFIG_DATA,
    BUS_CONFIG_WAIT,
    BUS_COUNTER_WAIT,
    BUS_RESET_FIRST,
    BUS_RESET_SECOND,
    BUS_RESET_WAIT
  } bus_state_t;

  // handshake resets, each side with the other side's reset
  logic fab_channel_reset;
  logic div_channel_reset;

  assign fab_channel_reset = fab_reset || div_reset_fab;
  assign div_channel_reset = div_reset || fab_reset_div;

  // configuration registers
  logic [7:0]  target_addr;
  logic [7:0]  key;
  logic [11:0] sched_length;

  // configuration crossing
  logic        config_start;
  logic        config_idle;
  logic        config_done;
  logic        config_take;
  logic [27:0] config_taken;
  logic        config_unused_response;
  logic        write_pending;
  logic        resend_pending;
  logic        carries_write;
  logic        config_needed_fab;

  bde_handshake #(
    .REQUEST_WIDTH  (28),
    .RESPONSE_WIDTH (1)
  ) u_config_handshake (
    .clk_request       (clk_fab),
    .reset_request     (fab_channel_reset),
    .start             (config_start),
    .request_value     ({target_addr, key, sched_length}),
    .idle              (config_idle),
    .done              (config_done),
    .response_data     (config_unused_response),
    .clk_acknowledge   (clk_div2),
    .reset_acknowledge (div_channel_reset),
    .take              (config_take),
    .request_data      (config_taken),
    .response_value    (1'b0)
  );

  bde_sync u_config_needed_sync (
    .clk      (clk_fab),
    .data_in  (!cfg_ready),
    .data_out (config_needed_fab)
  );

  assign config_start = config_idle && !fab_channel_reset && (write_pending || resend_pending || config_needed_fab);

  // divided side of the configuration
  always_ff @(posedge clk_div2) begin
    if (div_channel_reset) begin
      cfg_ready <= 1'b0;
      cfg_target_addr <= TARGET_ADDR_RESET;
      cfg_key <= KEY_RESET;
      cfg_sched_length <= SCHED_LENGTH_RESET;
    end else if (config_take) begin
      cfg_ready <= 1'b1;
      cfg_target_addr <= config_taken[27:20];
      cfg_key <= config_taken[19:12];
      cfg_sched_length <= config_taken[11:0];
    end
  end

  // counter crossing
  logic        counter_start;
  logic        counter_idle;
  logic        counter_done;
  logic [15:0] counter_response;
  logic        counter_take;
  logic [2:0]  counter_request;
  logic [15:0] counter_value;
  logic        counter_started;
  logic        counter_clear;
  logic [1:0]  counter_index;

  bde_handshake #(
    .REQUEST_WIDTH  (3),
    .RESPONSE_WIDTH (16)
  ) u_counter_handshake (
    .clk_request       (clk_fab),
    .reset_request     (fab_channel_reset),
    .start             (counter_start),
    .request_value     ({counter_clear, counter_index}),
    .idle              (counter_idle),
    .done              (counter_done),
    .response_data     (counter_response),
    .clk_acknowledge   (clk_div4),
    .reset_acknowledge (div_channel_reset),
    .take              (counter_take),
    .request_data      (counter_request),
    .response_value    (counter_value)
  );

  // event counters in clk_div4, saturating
  logic [15:0] counter [0:3];
  logic [3:0]  event_pulse;

  assign event_pulse = {evt_error_reply, evt_command, evt_discard, evt_header_crc_error};
  assign counter_value = counter[counter_request[1:0]];

  always_ff @(posedge clk_div4) begin
    for (int i = 0; i < 4; i++) begin
      if (div_reset) begin
        counter[i] <= '0;
      end else if (counter_take && counter_request[2] && counter_request[1:0] == 2'(i)) begin
        counter[i] <= {15'd0, event_pulse[i]};
      end else if (event_pulse[i] && counter[i] != 16'hFFFF) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  // bus
  bus_state_t  bus_state;
  bus_state_t  bus_next;
  logic        accept;
  logic        fab_held_sampled;
  logic        replay;
  logic        request;
  logic [9:0]  held_index;
  logic        held_write;
  logic [2:0]  held_size;
  logic [9:0]  address_index;
  logic        write;
  logic        size_legal;
  logic        is_config;
  logic        is_counter;
  logic [1:0]  config_index;
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic        load_read;
  logic        data_phase_busy;

  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1] && (bus_state == BUS_IDLE || bus_state == BUS_ERROR_SECOND);

  // An address phase taken in a fabric reset is answered with ERROR if
  // fab_held is still high at the second edge after it, because the pin was
  // then low when the address was taken. Otherwise it is carried out once
  // fab_reset falls. fab_held is asserted asynchronously, so we register it
  // before the state machine reads it.
  always_ff @(posedge clk_fab) begin
    fab_held_sampled <= fab_held;
  end

  assign replay = bus_state == BUS_RESET_WAIT && !fab_held_sampled && !fab_reset;
  assign request = (accept && !fab_reset) || replay;

  // decode
  assign address_index = replay ? held_index : ahb_haddr[11:2];
  assign write = replay ? held_write : ahb_hwrite;
  assign size_legal = (replay ? held_size : ahb_hsize) == 3'b010;
  assign is_config = address_index >= INDEX_TARGET_ADDR && address_index <= INDEX_SCHED_LENGTH;
  assign is_counter = address_index > INDEX_STATUS && address_index <= INDEX_LAST_COUNTER;
  assign status_value = {29'd0, write_pending || resend_pending || config_needed_fab || !config_idle, div_reset_fab, core_reset_fab};
  assign counter_start = bus_state == BUS_COUNTER_WAIT && counter_idle && !counter_started;
  assign data_phase_busy = bus_state == BUS_CONFIG_DATA || bus_state == BUS_CONFIG_WAIT || bus_state == BUS_COUNTER_WAIT;

  always_comb begin
    case (address_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_TARGET_ADDR: read_value = {24'd0, target_addr};
      INDEX_KEY: read_value = {24'd0, key};
      INDEX_SCHED_LENGTH: read_value = {20'd0, sched_length};
      INDEX_STATUS: read_value = status_value;
      default: read_value = '0;
    endcase
  end

  // next state
  always_comb begin
    bus_next = bus_state;
    load_read = 1'b0;
    case (bus_state)
      BUS_ERROR_FIRST: bus_next = BUS_ERROR_SECOND;
      BUS_CONFIG_DATA: bus_next = div_reset_fab ? BUS_IDLE : BUS_CONFIG_WAIT;
      BUS_CONFIG_WAIT: begin
        if ((config_done && carries_write) || div_reset_fab) begin
          bus_next = BUS_IDLE;
        end
      end
      BUS_COUNTER_WAIT: begin
        if (div_reset_fab) begin
          bus_next = BUS_ERROR_FIRST;
        end else if (counter_done) begin
          bus_next = BUS_IDLE;
        end
      end
      BUS_RESET_FIRST: bus_next = BUS_RESET_SECOND;
      BUS_RESET_SECOND: bus_next = BUS_RESET_WAIT;
      BUS_RESET_WAIT: begin
        if (fab_held_sampled) begin
          bus_next = BUS_ERROR_FIRST;
        end
      end
      default: bus_next = BUS_IDLE;
    endcase
    if (fab_reset && data_phase_busy) begin
      bus_next = BUS_ERROR_FIRST;
    end
    if (accept && fab_reset) begin
      bus_next = BUS_RESET_FIRST;
    end else if (request) begin
      if (!size_legal || address_index > INDEX_LAST_COUNTER) begin
        bus_next = BUS_ERROR_FIRST;
      end else if (is_counter) begin
        bus_next = div_reset_fab ? BUS_ERROR_FIRST : BUS_COUNTER_WAIT;
      end else if (is_config && write) begin
        bus_next = BUS_CONFIG_DATA;
      end else begin
        bus_next = BUS_IDLE;
        load_read = !write;
      end
    end
  end

  // The state has no reset, because an access can be taken in any cycle of
  // a fabric reset. An unknown state at power-on takes the default branch.
  always_ff @(posedge clk_fab) begin
    bus_state <= bus_next;
    ahb_hreadyout <= bus_next == BUS_IDLE || bus_next == BUS_ERROR_SECOND;
    ahb_hresp <= bus_next == BUS_ERROR_FIRST || bus_next == BUS_ERROR_SECOND;
  end

  always_ff @(posedge clk_fab) begin
    if (accept && fab_reset) begin
      held_index <= ahb_haddr[11:2];
      held_write <= ahb_hwrite;
      held_size <= ahb_hsize;
    end
    if (request) begin
      config_index <= address_index[1:0];
      counter_clear <= write;
      counter_index <= 2'(address_index - INDEX_STATUS - 10'd1);
    end
    if (fab_reset) begin
      ahb_hrdata <= '0;
    end else if (load_read) begin
      ahb_hrdata <= read_value;
    end else if (bus_state == BUS_COUNTER_WAIT && counter_done) begin
      ahb_hrdata <= {16'd0, counter_response};
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset || bus_state != BUS_COUNTER_WAIT) begin
      counter_started <= 1'b0;
    end else if (counter_start) begin
      counter_started <= 1'b1;
    end
  end

  // register writes and the send flags
  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      target_addr <= TARGET_ADDR_RESET;
      key <= KEY_RESET;
      sched_length <= SCHED_LENGTH_RESET;
    end else if (bus_state == BUS_CONFIG_DATA) begin
      case (config_index)
        2'd1: target_addr <= ahb_hwdata[7:0];
        2'd2: key <= ahb_hwdata[7:0];
        default: sched_length <= ahb_hwdata[11:0];
      endcase
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_channel_reset) begin
      write_pending <= 1'b0;
      resend_pending <= 1'b1;
      carries_write <= 1'b0;
    end else begin
      if (config_start) begin
        write_pending <= 1'b0;
        resend_pending <= 1'b0;
        carries_write <= write_pending;
      end else if (config_done) begin
        carries_write <= 1'b0;
      end
      if (bus_state == BUS_CONFIG_DATA) begin
        write_pending <= 1'b1;
      end
    end
  end

endmodule
