// Scan flush testbench

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int PROGRESS_CYCLES = 1000;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Hold the shift mode with both resets inactive
  // The clock gates' latches stay open while test_mode is high, so the race
  // of a flop against a latch that opens on its edge, which this simulator
  // resolves the wrong way, does not arise in shift.
  kotka_spi4 dut (
    .clk_lane         (1'b0),
    .rst_n            (1'b1),
    .clk_ring         (1'b0),
    .ring_rst_n       (1'b1),
    .scan_clk         (scan_clk),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .serdes_rx_symbols(40'd0),
    .serdes_tx_symbols(),
    .client_rx_data   (),
    .client_rx_header (),
    .client_rx_valid  (),
    .client_rx_ready  (1'b0),
    .client_tx_data   (64'd0),
    .client_tx_header (14'd0),
    .client_tx_valid  (1'b0),
    .client_tx_ready  (),
    .client_half_phase(),
    .ring_in_valid    (1'b0),
    .ring_in_start    (1'b0),
    .ring_in_data     (8'd0),
    .ring_out_valid   (),
    .ring_out_start   (),
    .ring_out_data    ()
  );

  // 25 MHz scan clock
  always #20 scan_clk = ~scan_clk;

  int lengths[CHAINS];
  bit inverted[CHAINS];
  int errors[CHAINS];
  int first_error[CHAINS];
  int compared[CHAINS];
  int last_one[CHAINS];
  int longest;
  int fill_cycles;
  int walk_cycles;
  int total_cycles;

  // 0011 repeated, one cycle later on each chain, then a walking one
  // The walking one starts at a different cycle on each chain, so that
  // crossed chains of equal length are told apart.
  function automatic bit pattern(int chain, int cycle);
    if (cycle < fill_cycles) begin
      return ((cycle + chain) >> 1) % 2 == 1;
    end
    return cycle == walk_start(chain);
  endfunction

  function automatic int walk_start(int chain);
    return fill_cycles + 4 * chain + 1;
  endfunction

  initial begin
    bit failed;
    int value;

    // Read the chains that the netlist trace found
    failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value)) begin
        $display("Scan flush: no +chain_length_%0d", chain);
        failed = 1;
      end
      lengths[chain] = value;
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value)) value = 0;
      inverted[chain] = value != 0;
      if (lengths[chain] > longest) longest = lengths[chain];
      errors[chain] = 0;
      first_error[chain] = -1;
      compared[chain] = 0;
      last_one[chain] = -1;
    end
    if (failed || longest == 0) begin
      $display("Scan flush: shift failed");
      $finish;
    end

    // Size the pattern from the longest chain
    fill_cycles = 4 * ((longest + 8) / 4);
    walk_cycles = 2 * longest + 4 * CHAINS + 8;
    total_cycles = fill_cycles + walk_cycles;
    $display("Scan flush: %0d chains, longest %0d flops, shifting %0d cycles (%0d of 0011, then a walking one)",
             CHAINS, longest, total_cycles, fill_cycles);

    // Shift, sampling each output before the next rising edge
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= fill_cycles + lengths[chain] && scan_out[chain] === (1'b1 ^ inverted[chain])) begin
          last_one[chain] = cycle;
        end
        if (cycle >= lengths[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle - lengths[chain]) ^ inverted[chain])) begin
            if (first_error[chain] < 0) first_error[chain] = cycle;
            errors[chain]++;
          end
        end
        scan_in[chain] <= pattern(chain, cycle);
      end
      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        $display("Scan flush: %0d of %0d cycles shifted", cycle + 1, total_cycles);
      end
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int seen_length;
      seen_length = last_one[chain] < 0 ? -1 : last_one[chain] - walk_start(chain);
      if (errors[chain] == 0 && seen_length == lengths[chain]) begin
        $display("Scan flush: chain %0d: %0d flops, %0d bits out as shifted in", chain, lengths[chain],
                 compared[chain]);
      end else begin
        failed = 1;
        $display("Scan flush: chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d", chain,
                 lengths[chain], errors[chain], compared[chain], first_error[chain]);
        if (seen_length < 0) begin
          $display("Scan flush: chain %0d: the walking one never came out", chain);
        end else begin
          $display("Scan flush: chain %0d: the walking one came out after %0d cycles", chain, seen_length);
        end
      end
    end
    $display("Scan flush: %0d cycles shifted", total_cycles);
    if (failed) begin
      $display("Scan flush: shift failed");
    end else begin
      $display("Scan flush: shift passed");
    end
    $finish;
  end

endmodule
