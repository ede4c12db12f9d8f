// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  import kotka_codec_pkg::*;

  localparam realtime LANE_HALF_PERIOD = 5.144ns;
  localparam realtime RING_HALF_PERIOD = 25ns;
  localparam int FREE_CYCLES = 8;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 400;
  localparam int ALIGN_WAIT_CYCLES = 16;
  localparam int RESPONSE_WAIT_CYCLES = 64;
  localparam int FRAME_BYTES = 7;
  localparam int PROGRESS_CYCLES = 100;
  localparam int REPORT_LIMIT = 3;

  logic        clk_lane = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_start = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic [7:0]  scan_out;
  logic [39:0] serdes_tx_symbols;
  logic [63:0] client_rx_data;
  logic [13:0] client_rx_header;
  logic        client_rx_valid;
  logic        client_tx_ready;
  logic        client_half_phase;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [7:0]  ring_out_data;

  // Functional mode, idle client, lanes looped back
  // The receiver sees the block's own idle stream, so that the receive path
  // runs from reset as it does on a quiet link.
  kotka_spi4 dut (
    .clk_lane         (clk_lane),
    .rst_n            (rst_n),
    .clk_ring         (clk_ring),
    .ring_rst_n       (ring_rst_n),
    .scan_clk         (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .serdes_rx_symbols(serdes_tx_symbols),
    .serdes_tx_symbols(serdes_tx_symbols),
    .client_rx_data   (client_rx_data),
    .client_rx_header (client_rx_header),
    .client_rx_valid  (client_rx_valid),
    .client_rx_ready  (1'b1),
    .client_tx_data   (64'd0),
    .client_tx_header (14'd0),
    .client_tx_valid  (1'b0),
    .client_tx_ready  (client_tx_ready),
    .client_half_phase(client_half_phase),
    .ring_in_valid    (ring_in_valid),
    .ring_in_start    (ring_in_start),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_start   (ring_out_start),
    .ring_out_data    (ring_out_data)
  );

  always #(LANE_HALF_PERIOD) clk_lane = ~clk_lane;
  always #(RING_HALF_PERIOD) clk_ring = ~clk_ring;

  typedef enum {FREE, RESET, RUN} phase_t;

  phase_t phase = FREE;
  phase_t ring_phase = FREE;
  int     lane_cycle = 0;
  int     reset_cycle = 0;
  int     release_cycle = 0;
  int     failures = 0;
  int     failure_count[string];
  realtime first_failure[string];

  // Count a failure under its signal and show the first few
  function automatic void fail(string signal, string what);
    failures++;
    if (!failure_count.exists(signal)) begin
      failure_count[signal] = 0;
      first_failure[signal] = $realtime;
    end
    failure_count[signal]++;
    if (failure_count[signal] <= REPORT_LIMIT) $display("Four-state: %0t: %s", $realtime, what);
  endfunction

  // Check that an output is known
  function automatic void check_known(string signal, logic [63:0] value, int width);
    logic [63:0] mask;
    string bits;
    mask = (64'd1 << width) - 64'd1;
    bits = $sformatf("%b", value);
    if ($isunknown(value & mask)) begin
      fail(signal, $sformatf("%s is unknown (%s)", signal, bits.substr(64 - width, 63)));
    end
  endfunction

  // Check that an output is 0 in reset
  function automatic void check_zero(string signal, logic [63:0] value);
    if (value !== 64'd0) fail(signal, $sformatf("%s is %0h in reset", signal, value));
  endfunction

  // Lane and half outputs, sampled away from the rising edge
  int          lane_checks = 0;
  int          data_checks = 0;
  int          tx_ready_cycle = -1;
  int          align_cycle = -1;
  int          symbols_checked = 0;
  bit          lane_rd[4];
  logic [7:0]  unknown_scan_bits = 8'd0;

  always @(negedge clk_lane) begin
    lane_cycle++;
    if (phase == RESET && lane_cycle > reset_cycle + SETTLE_CYCLES) begin
      check_zero("client_tx_ready", client_tx_ready);
      check_zero("client_rx_valid", client_rx_valid);
      check_zero("serdes_tx_symbols", serdes_tx_symbols);
      check_known("client_half_phase", client_half_phase, 1);
    end
    if (phase == RUN) begin
      lane_checks++;
      check_known("client_rx_valid", client_rx_valid, 1);
      check_known("client_tx_ready", client_tx_ready, 1);
      check_known("client_half_phase", client_half_phase, 1);
      check_known("serdes_tx_symbols", serdes_tx_symbols, 40);
      check_known("scan_out", scan_out, 8);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if ($isunknown(scan_out[bit_index])) unknown_scan_bits[bit_index] = 1'b1;
      end
      if (client_rx_valid === 1'b1) begin
        data_checks++;
        check_known("client_rx_data", client_rx_data, 64);
        check_known("client_rx_header", client_rx_header, 14);
      end
      if (tx_ready_cycle < 0 && client_tx_ready === 1'b1) tx_ready_cycle = lane_cycle - release_cycle;
      check_symbols();
    end
  end

  // The transmitter leaves reset with an alignment cycle, then sends valid
  // symbols with the right running disparity on every lane.
  function automatic void check_symbols();
    symbol_t symbol;
    bit [9:0] code;
    bit rd;
    if ($isunknown(serdes_tx_symbols)) return;
    if (align_cycle < 0) begin
      if (serdes_tx_symbols == 40'd0) begin
        if (lane_cycle > release_cycle + ALIGN_WAIT_CYCLES) begin
          fail("serdes_tx_symbols", "serdes_tx_symbols still 0 after reset");
        end
        return;
      end
      align_cycle = lane_cycle - release_cycle;
    end
    for (int lane = 0; lane < 4; lane++) begin
      code = serdes_tx_symbols[10 * lane +: 10];

      // Take the first symbol's running disparity from the symbol itself
      if (symbols_checked < 4) begin
        symbol = decode_symbol(code, 1'b0, rd);
        if (symbol.code_error || symbol.disparity_error) symbol = decode_symbol(code, 1'b1, rd);
        if (symbol.code_error || !symbol.k || symbol.value != K28_5) begin
          fail("serdes_tx_symbols", $sformatf("lane %0d starts with %03h, not K28.5", lane, code));
        end
      end else begin
        symbol = decode_symbol(code, lane_rd[lane], rd);
        if (symbol.code_error) begin
          fail("serdes_tx_symbols", $sformatf("lane %0d sends %03h, not a valid symbol", lane, code));
        end else if (symbol.disparity_error) begin
          fail("serdes_tx_symbols", $sformatf("lane %0d sends %03h with the wrong disparity", lane, code));
        end
      end
      lane_rd[lane] = rd;
    end
    symbols_checked += 4;
  endfunction

  // Ring outputs, sampled away from the rising edge
  int         ring_checks = 0;
  int         ring_data_checks = 0;
  logic [7:0] response[$];

  always @(negedge clk_ring) begin
    if (ring_phase == RESET) begin
      check_zero("ring_out_valid", ring_out_valid);
    end
    if (ring_phase == RUN) begin
      ring_checks++;
      check_known("ring_out_valid", ring_out_valid, 1);
      check_known("ring_out_start", ring_out_start, 1);
      if (ring_out_valid === 1'b1) begin
        ring_data_checks++;
        check_known("ring_out_data", ring_out_data, 8);
        response.push_back(ring_out_data);
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    build_decode_table();

    // Run from the unknown start state
    $display("Four-state: running %0d lane cycles from the unknown state", FREE_CYCLES);
    repeat (FREE_CYCLES) @(negedge clk_lane);

    // Assert both resets with the clocks running
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    phase = RESET;
    ring_phase = RESET;
    reset_cycle = lane_cycle;
    $display("Four-state: %0t: rst_n and ring_rst_n asserted for %0d lane cycles", $realtime, RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk_lane);

    // Release the lane reset, then the ring reset away from a ring edge
    rst_n = 1'b1;
    phase = RUN;
    release_cycle = lane_cycle;
    $display("Four-state: %0t: rst_n released", $realtime);
    @(negedge clk_ring);
    ring_rst_n = 1'b1;
    ring_phase = RUN;
    $display("Four-state: %0t: ring_rst_n released", $realtime);

    // Run with idle inputs
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk_lane);
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("Four-state: %0d of %0d lane cycles after reset, %0d failures", cycle, RUN_CYCLES, failures);
      end
    end

    // Read the ID register once, so that ring_out_data is seen with its valid
    $display("Four-state: %0t: reading register 0x%04h on the ring", $realtime, REG_ID);
    for (int index = 0; index < FRAME_BYTES; index++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_start = index == 0;
      ring_in_data = index == 1 ? REG_ID[15:8] : index == 2 ? REG_ID[7:0] : 8'h00;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = 8'h00;
    for (int cycle = 0; cycle < RESPONSE_WAIT_CYCLES && response.size() < FRAME_BYTES; cycle++) begin
      @(negedge clk_ring);
    end
    if (response.size() < FRAME_BYTES) begin
      fail("ring_out_valid", $sformatf("%0d of %0d response bytes on the ring", response.size(), FRAME_BYTES));
    end else begin
      $display("Four-state: %0t: ring response %h %h%h %h%h%h%h", $realtime, response[0], response[1], response[2],
               response[3], response[4], response[5], response[6]);
    end

    // Summary
    if (tx_ready_cycle < 0) begin
      fail("client_tx_ready", "client_tx_ready stayed low after reset");
    end else begin
      $display("Four-state: client_tx_ready rose %0d lane cycles after rst_n was released", tx_ready_cycle);
    end
    if (align_cycle < 0) begin
      fail("serdes_tx_symbols", "no alignment cycle after reset");
    end else begin
      $display("Four-state: alignment cycle %0d lane cycles after rst_n was released, %0d symbols decoded",
               align_cycle, symbols_checked);
    end
    $display("Four-state: %0d lane samples, %0d with client_rx_valid high", lane_checks, data_checks);
    $display("Four-state: %0d ring samples, %0d with ring_out_valid high", ring_checks, ring_data_checks);
    if (unknown_scan_bits != 8'd0) $display("Four-state: scan_out bits unknown after reset: %b", unknown_scan_bits);
    foreach (failure_count[signal]) begin
      $display("Four-state: %0s: %0d failures, the first at %0t", signal, failure_count[signal], first_failure[signal]);
    end
    if (failures > 0) begin
      $error("four-state reset check failed");
      $display("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
