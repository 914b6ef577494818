// Reset synchronizers and sequencing of the three domains.
// Each reset input is released through a synchronizer and two flops in its own
// domain, and every reset or reset state below comes from the last of them.
// The peers get each state re-timed or synchronized, stretched so that none
// of them misses a short reset. In a joint reset the core domain stays in
// reset until the divided reset has been released at the lane pins.
module bde_resets
  import bde_pkg::*;
(
  input  logic             clk_core,
  input  logic             clk_div2,
  input  logic             clk_fab,
  input  logic             rst_core_n,
  input  logic             rst_div_n,
  input  logic             rst_fab_n,
  input  logic             joint_reset,
  output logic             core_reset,
  output logic             div_reset,
  output logic             fab_reset,
  output logic             fab_held,
  output logic             core_reset_div,
  output logic             core_reset_fab,
  output logic             div_reset_fab,
  output logic             fab_reset_div,
  output logic [LANES-1:0] lane_rst_core_n,
  output logic [LANES-1:0] lane_rst_div2_n,
  output logic             host_up,
  output logic             stg_up
);

  logic core_synced;
  logic div_synced;
  logic fab_synced;
  logic core_stage;
  logic div_stage;
  logic fab_stage;

  // synchronizers
  bde_reset_sync u_core_sync (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .reset_out  (core_synced)
  );

  bde_reset_sync u_div_sync (
    .clk        (clk_div2),
    .reset_in_n (rst_div_n),
    .reset_out  (div_synced)
  );

  bde_reset_sync u_fab_sync (
    .clk        (clk_fab),
    .reset_in_n (rst_fab_n),
    .reset_out  (fab_synced)
  );

  assign fab_held = fab_synced;

  // divided domain
  logic div_lanes_first;
  logic div_lanes_last;
  logic div_reset_wide;

  always_ff @(posedge clk_div2) begin
    div_stage <= div_synced;
    div_reset <= div_stage;
    div_lanes_first <= div_reset;
    div_lanes_last <= div_lanes_first;
    div_reset_wide <= div_reset || div_lanes_first || div_lanes_last;
  end

  // core domain, held in a joint reset
  logic div_lanes_core;
  logic joint_hold;

  always_ff @(posedge clk_core) begin
    div_lanes_core <= div_lanes_last;
    if (core_synced) begin
      joint_hold <= joint_hold || div_lanes_core;
    end else begin
      joint_hold <= joint_hold && div_lanes_core;
    end
    core_stage <= core_synced;
    core_reset <= core_stage || joint_hold;
  end

  // core state for the divided and fabric domains
  logic [2:0] core_stretch;
  logic       core_reset_wide;

  always_ff @(posedge clk_core) begin
    core_stretch <= {core_stretch[1:0], core_reset};
    core_reset_wide <= core_reset || core_stretch != 3'b000;
  end

  always_ff @(posedge clk_div2) begin
    core_reset_div <= core_reset_wide;
  end

  // fabric domain
  logic fab_stretch;
  logic fab_reset_wide;

  always_ff @(posedge clk_fab) begin
    fab_stage <= fab_synced;
    fab_reset <= fab_stage;
    fab_stretch <= fab_reset;
    fab_reset_wide <= fab_reset || fab_stretch;
  end

  // crossings into clk_fab and clk_div2
  bde_sync u_core_to_fab (
    .clk      (clk_fab),
    .data_in  (core_reset_wide),
    .data_out (core_reset_fab)
  );

  bde_sync u_div_to_fab (
    .clk      (clk_fab),
    .data_in  (div_reset_wide),
    .data_out (div_reset_fab)
  );

  bde_sync u_fab_to_div (
    .clk      (clk_div2),
    .data_in  (fab_reset_wide),
    .data_out (fab_reset_div)
  );

  // lane pins, two stages and an own copy for every lane
  logic [LANES-1:0] lane_core_first;
  logic [LANES-1:0] lane_core_last;
  logic [LANES-1:0] lane_div_first;
  logic [LANES-1:0] lane_div_last;

  always_ff @(posedge clk_core) begin
    lane_core_first <= {LANES{core_reset}};
    lane_core_last <= lane_core_first;
  end

  always_ff @(posedge clk_div2) begin
    lane_div_first <= {LANES{div_reset}};
    lane_div_last <= lane_div_first;
  end

  assign lane_rst_core_n = ~lane_core_last;
  assign lane_rst_div2_n = ~lane_div_last;

  // divided domain up, for the host and the staging memory
  // host_up falls four clk_core cycles after div_reset, on or after the
  // clk_div4 edge at which the host port registers take the reset. A beat
  // that moves on that edge is then part of what the host drops.
  // Both also fall on the first edge of a joint reset, where the phase
  // flags restart and can run ahead of the divided clocks for a few cycles.
  logic host_down;

  always_ff @(posedge clk_core) begin
    host_down <= div_lanes_first;
    host_up <= !host_down && !joint_reset;
    stg_up <= !div_reset && !joint_reset;
  end

endmodule
