module ccu_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic ring_side_rst_n,
  output logic core_active_ring
);

  logic core_release;
  logic ring_release;
  logic core_release_ring;
  logic core_release_ring_held;

  // release into each clock
  ccu_sync u_core_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_release)
  );

  ccu_sync u_ring_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(1'b1),
    .q(ring_release)
  );

  // core reset as seen by the ring half, asserting at once
  ccu_sync u_core_to_ring_sync (
    .clk(ring_clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_release_ring)
  );

  // The core reset clears the synchronizer at once, so one plain flip-flop more lets the ring node
  // see it change only at ring_clk edges.
  always_ff @(posedge ring_clk) begin
    core_release_ring_held <= core_release_ring;
  end

  // synchronizers bypassed in scan test
  assign core_rst_n = scan_mode ? rst_n : core_release;
  assign ring_side_rst_n = scan_mode ? ring_rst_n : ring_release;
  assign core_active_ring = scan_mode ? rst_n : core_release_ring_held;

endmodule
