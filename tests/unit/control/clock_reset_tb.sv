// Clock and reset unit test

`timescale 1ns / 1ps

module clock_reset_tb;

  logic       clk_lane = 1'b0;
  logic       rst_n = 1'b0;
  logic       clk_ring = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       scan_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       clk_lane_gated;
  logic       clk_half;
  logic       clk_qtr;
  logic       clk_ring_muxed;
  logic       rst_lane_n;
  logic       rst_half_n;
  logic       rst_qtr_n;
  logic       rst_ring_n;
  logic [1:0] lane_phase;
  logic       client_half_phase;

  int errors = 0;
  int lane_edges = 0;
  int half_edges = 0;
  int qtr_edges = 0;
  int ring_edges = 0;
  int lane_at_half_release = -1;
  int lane_at_qtr_release = -1;
  int lane_at_lane_release = -1;

  clock_reset dut (.*);

  always #5.144 clk_lane = ~clk_lane;
  always #25 clk_ring = ~clk_ring;
  always #20 scan_clk = ~scan_clk;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Check the divided edges against the phase
  always @(posedge clk_lane_gated) begin
    lane_edges++;
  end

  always @(posedge clk_half) begin
    half_edges++;
    #1;
    if (!test_mode) begin
      check(lane_phase[0] == 1'b0, "clk_half edge starts an even phase");
    end
  end

  always @(posedge clk_qtr) begin
    qtr_edges++;
    #1;
    if (!test_mode) begin
      check(lane_phase == 2'd0, "clk_qtr edge starts phase 0");
    end
  end

  always @(posedge clk_ring_muxed) begin
    ring_edges++;
  end

  always @(posedge rst_lane_n) lane_at_lane_release = lane_edges;
  always @(posedge rst_half_n) lane_at_half_release = lane_edges;
  always @(posedge rst_qtr_n) lane_at_qtr_release = lane_edges;

  initial begin
    int start;

    $display("clock_reset_tb: reset");
    #100;
    check(!rst_lane_n && !rst_half_n && !rst_qtr_n && !rst_ring_n, "resets low while pins low");
    check(lane_phase == 2'd0, "phase held in reset");
    check(half_edges == 0 && qtr_edges == 0, "divided clocks stopped in reset");

    // Release on a falling lane edge
    @(negedge clk_lane);
    start = lane_edges;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) @(posedge clk_lane);
    $display("clock_reset_tb: releases at lane edges %0d %0d %0d after %0d",
             lane_at_lane_release, lane_at_half_release, lane_at_qtr_release, start);
    check(lane_at_lane_release == start + 2, "rst_lane_n two lane edges after rst_n");
    check(lane_at_half_release == lane_at_lane_release + 4, "rst_half_n two half edges after rst_lane_n");
    check(lane_at_qtr_release == lane_at_lane_release + 8, "rst_qtr_n two qtr edges after rst_lane_n");
    check(rst_ring_n, "rst_ring_n released");

    // Count edges over 64 lane cycles
    $display("clock_reset_tb: division");
    @(posedge clk_lane);
    #1;
    lane_edges = 0;
    half_edges = 0;
    qtr_edges = 0;
    repeat (64) begin
      @(posedge clk_lane);
      #1;
      check(client_half_phase == lane_phase[0], "client_half_phase equals lane_phase[0]");
      check(clk_half == (lane_phase == 2'd0 || lane_phase == 2'd2), "clk_half high at its phases");
      check(clk_qtr == (lane_phase == 2'd0), "clk_qtr high at phase 0");
    end
    $display("clock_reset_tb: %0d lane, %0d half, %0d qtr edges", lane_edges, half_edges, qtr_edges);
    check(lane_edges == 64 && half_edges == 32 && qtr_edges == 16, "edge counts 64, 32, 16");

    // Assert rst_n alone
    $display("clock_reset_tb: reset in mid-run");
    #3;
    rst_n = 1'b0;
    #1;
    check(!rst_lane_n && !rst_half_n && !rst_qtr_n, "domains reset asynchronously");
    check(rst_ring_n, "ring reset unaffected");
    repeat (4) @(posedge clk_lane);
    rst_n = 1'b1;
    repeat (20) @(posedge clk_lane);
    check(rst_lane_n && rst_half_n && rst_qtr_n, "domains released again");

    // Reset the ring alone
    $display("clock_reset_tb: ring reset");
    ring_rst_n = 1'b0;
    #1;
    check(!rst_ring_n && rst_lane_n, "ring reset alone");
    #80;
    ring_rst_n = 1'b1;
    ring_edges = 0;
    @(posedge rst_ring_n);
    check(ring_edges == 2, "rst_ring_n two ring edges after ring_rst_n");

    // Shift mode
    $display("clock_reset_tb: shift mode");
    test_mode = 1'b1;
    lane_edges = 0;
    half_edges = 0;
    qtr_edges = 0;
    ring_edges = 0;
    #400;
    check(lane_edges == 10 && half_edges == 10 && qtr_edges == 10 && ring_edges == 10, "every clock on scan_clk");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    check(!rst_lane_n && !rst_half_n && !rst_qtr_n && !rst_ring_n, "pins reach the domains in shift");
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    check(rst_lane_n && rst_half_n && rst_qtr_n && rst_ring_n, "release follows the pins in shift");

    if (errors == 0) begin
      $display("clock_reset_tb: PASS");
    end else begin
      $display("clock_reset_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("clock_reset_tb: FAIL (watchdog)");
    $finish;
  end

endmodule
