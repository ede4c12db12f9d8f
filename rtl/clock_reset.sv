// Clocks and resets

module clock_reset (
  input  logic       clk_lane,
  input  logic       rst_n,
  input  logic       clk_ring,
  input  logic       ring_rst_n,
  input  logic       scan_clk,
  input  logic       test_mode,
  output logic       clk_lane_gated,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic       clk_ring_muxed,
  output logic       rst_lane_n,
  output logic       rst_half_n,
  output logic       rst_qtr_n,
  output logic       rst_ring_n,
  output logic [1:0] lane_phase,
  output logic       client_half_phase
);

  logic clk_lane_muxed;
  logic lane_sync_q;
  logic half_sync_q;
  logic qtr_sync_q;
  logic ring_sync_q;
  logic qtr_enable;

  // Select scan_clk in shift
  clock_mux u_lane_mux (
    .clk0   (clk_lane),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(clk_lane_muxed)
  );

  clock_mux u_ring_mux (
    .clk0   (clk_ring),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(clk_ring_muxed)
  );

  // Match the lane tree to the divided trees
  clock_gate u_lane_gate (
    .clk        (clk_lane_muxed),
    .enable     (1'b1),
    .test_enable(test_mode),
    .gated_clk  (clk_lane_gated)
  );

  // Divide by 2 and by 4
  assign qtr_enable = (lane_phase == 2'd3);

  clock_gate u_half_gate (
    .clk        (clk_lane_muxed),
    .enable     (lane_phase[0]),
    .test_enable(test_mode),
    .gated_clk  (clk_half)
  );

  clock_gate u_qtr_gate (
    .clk        (clk_lane_muxed),
    .enable     (qtr_enable),
    .test_enable(test_mode),
    .gated_clk  (clk_qtr)
  );

  // Count the lane phase
  always_ff @(posedge clk_lane_gated or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      lane_phase <= 2'd0;
      client_half_phase <= 1'b0;
    end else begin
      lane_phase <= lane_phase + 2'd1;
      client_half_phase <= ~lane_phase[0];
    end
  end

  // Synchronize reset releases
  sync_2ff u_lane_sync (
    .clk  (clk_lane_gated),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (lane_sync_q)
  );

  sync_2ff u_half_sync (
    .clk  (clk_half),
    .rst_n(rst_lane_n),
    .d    (1'b1),
    .q    (half_sync_q)
  );

  sync_2ff u_qtr_sync (
    .clk  (clk_qtr),
    .rst_n(rst_lane_n),
    .d    (1'b1),
    .q    (qtr_sync_q)
  );

  sync_2ff u_ring_sync (
    .clk  (clk_ring_muxed),
    .rst_n(ring_rst_n),
    .d    (1'b1),
    .q    (ring_sync_q)
  );

  // Bypass the synchronizers in shift
  // The reset pins drive the domains directly while test_mode is high, so the
  // synchronizer flops can shift without pulsing a reset. The selects are kit
  // muxes because synthesis merged them into gates whose consensus term let
  // the raw reset reach every register in functional mode.
  reset_mux u_lane_reset (
    .rst0_n   (lane_sync_q),
    .rst1_n   (rst_n),
    .select   (test_mode),
    .rst_out_n(rst_lane_n)
  );

  reset_mux u_half_reset (
    .rst0_n   (half_sync_q),
    .rst1_n   (rst_n),
    .select   (test_mode),
    .rst_out_n(rst_half_n)
  );

  reset_mux u_qtr_reset (
    .rst0_n   (qtr_sync_q),
    .rst1_n   (rst_n),
    .select   (test_mode),
    .rst_out_n(rst_qtr_n)
  );

  reset_mux u_ring_reset (
    .rst0_n   (ring_sync_q),
    .rst1_n   (ring_rst_n),
    .select   (test_mode),
    .rst_out_n(rst_ring_n)
  );

endmodule
