// Receive buffer unit testbench

`timescale 1ns / 1ps

module rx_buffer_tb;

  parameter int CHANNELS = 64;
  localparam int BLOCKS = 512 / CHANNELS;
  localparam int FREE_WIDTH = $clog2(BLOCKS + 1);
  localparam int ARRIVED_WIDTH = FREE_WIDTH + 1;
  localparam realtime LANE_HALF_PERIOD = 5.144ns;
  localparam int ERROR_WORDS_MAX = 7;

  typedef struct {
    bit          data_valid;
    bit [63:0]   data;
    bit          close;
    bit          close_eop;
    bit [2:0]    close_vbytes;
    bit          close_error;
    bit          dip4_fail;
    bit          burst_error;
    bit          open;
    bit [7:0]    channel;
    bit          sop;
    bit          marked;
  } entry_t;

  typedef struct {
    bit [63:0] data;
    bit [13:0] header;
    bit        block_end;
    bit        error_word;
  } word_t;

  // Clocks as clock_reset makes them: clk_half is high for one lane
  // half-period on every second lane edge
  logic clk_lane = 1'b0;
  logic clk_half = 1'b0;
  bit   half_edge_next = 1'b1;

  initial begin
    forever begin
      #(LANE_HALF_PERIOD);
      clk_lane = 1'b1;
      if (half_edge_next)
        clk_half = 1'b1;
      half_edge_next = !half_edge_next;
      #(LANE_HALF_PERIOD);
      clk_lane = 1'b0;
      clk_half = 1'b0;
    end
  end

  logic                           rst_lane_n = 1'b1;
  logic                           rst_half_n = 1'b1;
  logic                           entry_valid = 1'b0;
  logic                           entry_data_valid = 1'b0;
  logic [63:0]                    entry_data = '0;
  logic                           entry_close = 1'b0;
  logic                           entry_close_eop = 1'b0;
  logic [2:0]                     entry_close_vbytes = '0;
  logic                           entry_close_error = 1'b0;
  logic                           entry_dip4_fail = 1'b0;
  logic                           entry_burst_error = 1'b0;
  logic                           entry_open = 1'b0;
  logic [7:0]                     entry_channel = '0;
  logic                           entry_sop = 1'b0;
  logic                           client_rx_ready = 1'b0;
  logic [63:0]                    client_rx_data;
  logic [13:0]                    client_rx_header;
  logic                           client_rx_valid;
  logic [CHANNELS*FREE_WIDTH-1:0] rx_free_blocks;
  logic [CHANNELS*ARRIVED_WIDTH-1:0] rx_arrived_blocks;
  logic                           event_fifo_overflow;
  logic                           event_bad_channel;
  logic                           event_region_full;
  logic                           event_missing_sop;
  logic                           event_missing_eop;

  rx_buffer #(
    .CHANNELS(CHANNELS)
  ) u_rx_buffer (
    .clk_lane           (clk_lane),
    .clk_half           (clk_half),
    .rst_lane_n         (rst_lane_n),
    .rst_half_n         (rst_half_n),
    .test_mode          (1'b0),
    .entry_valid        (entry_valid),
    .entry_data_valid   (entry_data_valid),
    .entry_data         (entry_data),
    .entry_close        (entry_close),
    .entry_close_eop    (entry_close_eop),
    .entry_close_vbytes (entry_close_vbytes),
    .entry_close_error  (entry_close_error),
    .entry_dip4_fail    (entry_dip4_fail),
    .entry_burst_error  (entry_burst_error),
    .entry_open         (entry_open),
    .entry_channel      (entry_channel),
    .entry_sop          (entry_sop),
    .client_rx_ready    (client_rx_ready),
    .client_rx_data     (client_rx_data),
    .client_rx_header   (client_rx_header),
    .client_rx_valid    (client_rx_valid),
    .rx_free_blocks     (rx_free_blocks),
    .rx_arrived_blocks  (rx_arrived_blocks),
    .event_fifo_overflow(event_fifo_overflow),
    .event_bad_channel  (event_bad_channel),
    .event_region_full  (event_region_full),
    .event_missing_sop  (event_missing_sop),
    .event_missing_eop  (event_missing_eop)
  );

  // Test state
  int errors = 0;
  int words_taken = 0;
  int error_words_taken = 0;
  int ready_percent = 100;
  int gap_min = 1;
  int gap_max = 1;
  entry_t to_send [$];

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // Reference model of the buffer at entry level. The expected words of
  // every channel share one queue, in the order of each channel.
  word_t   expected [$];
  int      expected_count [CHANNELS];
  bit      model_open [CHANNELS];
  bit      model_error [CHANNELS];
  bit      model_stored [CHANNELS];
  int      model_free [CHANNELS];
  int      model_arrived [CHANNELS];
  int      landed_ahead [CHANNELS];
  int      dropped_error_words;
  bit      burst_active;
  bit [7:0] burst_channel;
  bit      burst_discard;
  bit      burst_cut;
  bit      burst_half_block;
  bit      pending_valid;
  word_t   pending;
  bit      check_pending;
  int      check_channel;
  bit      check_stored;
  entry_t  fifo_entries [$];
  int      expect_bad_channel;
  int      expect_region_full;
  int      expect_missing_sop;
  int      expect_missing_eop;
  int      expect_overflow;
  bit      entry_dropped;
  int      marked_taken;
  int      seen_bad_channel;
  int      seen_region_full;
  int      seen_missing_sop;
  int      seen_missing_eop;
  int      seen_overflow;

  function automatic bit [13:0] header_of(input int channel, input bit sop, input bit eop,
                                          input bit [2:0] vbytes, input bit err);
    return {8'(channel), sop, eop, vbytes, err};
  endfunction

  task automatic model_reset();
    expected.delete();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expected_count[channel] = 0;
      model_open[channel] = 0;
      model_error[channel] = 0;
      model_stored[channel] = 0;
      model_free[channel] = BLOCKS;
      model_arrived[channel] = 0;
      landed_ahead[channel] = 0;
    end
    dropped_error_words = 0;
    burst_active = 0;
    pending_valid = 0;
    check_pending = 0;
    fifo_entries.delete();
    expect_bad_channel = 0;
    expect_region_full = 0;
    expect_missing_sop = 0;
    expect_missing_eop = 0;
    expect_overflow = 0;
    entry_dropped = 0;
    marked_taken = 0;
    seen_bad_channel = 0;
    seen_region_full = 0;
    seen_missing_sop = 0;
    seen_missing_eop = 0;
    seen_overflow = 0;
  endtask

  task automatic model_push(input int channel, input word_t word);
    expected.push_back(word);
    expected_count[channel]++;
  endtask

  // Words of a channel that are still to be read from the buffer, in order
  function automatic void unread_words(input int channel, output word_t words [$]);
    int skip;
    words.delete();
    skip = landed_ahead[channel];
    foreach (expected[index]) begin
      if (expected[index].header[13:6] == 8'(channel)) begin
        if (skip > 0)
          skip--;
        else
          words.push_back(expected[index]);
      end
    end
  endfunction

  // Error words wait in at most two groups of consecutive words, each of at
  // most ERROR_WORDS_MAX words
  function automatic int error_groups(input word_t words [$]);
    int groups;
    groups = 0;
    foreach (words[index]) begin
      if (words[index].error_word && (index == 0 || !words[index-1].error_word))
        groups++;
    end
    return groups;
  endfunction

  function automatic int last_group_size(input word_t words [$]);
    int size;
    size = 0;
    for (int index = words.size() - 1; index >= 0 && words[index].error_word; index--)
      size++;
    return size;
  endfunction

  task automatic model_error_word(input int channel, input bit stored);
    word_t word;
    word_t words [$];
    unread_words(channel, words);
    if (last_group_size(words) >= ERROR_WORDS_MAX) begin
      dropped_error_words++;
      return;
    end
    word.data = '0;
    word.header = header_of(channel, !stored, 1, 0, 1);
    word.block_end = 0;
    word.error_word = 1;
    model_push(channel, word);
  endtask

  // End a packet whose burst holds no word on its last stored word while
  // that word has not landed in the output registers, else with an error word
  task automatic model_end(input int channel, input bit stored);
    word_t words [$];
    unread_words(channel, words);
    if (stored && words.size() > 0) begin
      for (int index = expected.size() - 1; index >= 0; index--) begin
        if (expected[index].header[13:6] == 8'(channel)) begin
          expected[index].header[4:0] = 5'b10001;
          break;
        end
      end
    end else begin
      model_error_word(channel, stored);
    end
  endtask

  function automatic bit groups_full(input int channel);
    word_t words [$];
    unread_words(channel, words);
    return error_groups(words) >= 2;
  endfunction

  task automatic model_entry(input entry_t entry);
    int channel;
    channel = burst_channel;

    // After a dropped entry, end the active burst with err and mark every open packet
    // The entry's data and close are lost, and its open applies as usual.
    if (entry.marked) begin
      marked_taken++;
      entry.data_valid = 0;
      entry.burst_error = 0;
      entry.close = 1;
      entry.close_eop = 1;
      entry.close_vbytes = 0;
      entry.close_error = 1;
      entry.dip4_fail = 1;
    end

    // Data
    if (entry.data_valid && burst_active && !burst_discard && !burst_cut) begin
      if (!burst_half_block && (model_free[channel] == 0 || groups_full(channel))) begin
        burst_cut = 1;
        model_error[channel] = 1;
        expect_region_full++;
      end else begin
        if (pending_valid)
          model_push(channel, pending);
        pending.data = entry.data;
        pending.header = header_of(channel, !model_stored[channel], 0, 0, 0);
        pending.block_end = burst_half_block;
        pending.error_word = 0;
        pending_valid = 1;
        if (!burst_half_block) begin
          model_free[channel]--;
          model_arrived[channel]++;
        end
        burst_half_block = !burst_half_block;
        model_stored[channel] = 1;
      end
    end
    if (entry.burst_error && burst_active && !burst_discard)
      model_error[channel] = 1;

    // Close
    if ((entry.close || entry.open) && burst_active) begin
      if (!burst_discard) begin
        bit ends;
        ends = entry.close && (entry.close_eop || entry.close_error);
        if (pending_valid) begin
          pending.block_end = 1;
          if (ends) begin
            pending.header[4] = 1;
            pending.header[3:1] = entry.close_eop ? entry.close_vbytes : 3'd0;
            pending.header[0] = entry.close_error || model_error[channel];
          end
          model_push(channel, pending);
        end else if (ends) begin
          model_end(channel, model_stored[channel]);
        end
        if (ends) begin
          model_open[channel] = 0;
          model_error[channel] = 0;
          model_stored[channel] = 0;
        end
      end
      burst_active = 0;
      pending_valid = 0;
    end

    // DIP-4 failure
    if (entry.dip4_fail) begin
      for (int other = 0; other < CHANNELS; other++) begin
        if (model_open[other])
          model_error[other] = 1;
      end
    end

    // Open
    if (entry.open) begin
      burst_active = 1;
      burst_channel = entry.channel;
      burst_discard = 0;
      burst_cut = 0;
      burst_half_block = 0;
      if (entry.channel >= CHANNELS) begin
        burst_discard = 1;
        expect_bad_channel++;
      end else if (!entry.sop && !model_open[entry.channel]) begin
        burst_discard = 1;
        expect_missing_sop++;
      end else if (entry.sop) begin
        // The buffer checks the open packet in the next cycle
        if (model_open[entry.channel]) begin
          expect_missing_eop++;
          check_pending = 1;
          check_channel = entry.channel;
          check_stored = model_stored[entry.channel];
        end
        model_open[entry.channel] = 1;
        model_error[entry.channel] = 0;
        model_stored[entry.channel] = 0;
      end
    end
  endtask

  // Follow the buffer at each clk_half edge: the word that landed in the
  // cycle, the missing eop check of the cycle, then the entry that the cycle
  // took, in the buffer's own order
  task automatic model_half_cycle();
    // Free a block once its last word lands in the output registers
    if (u_rx_buffer.u_output.land_valid) begin
      int channel;
      word_t words [$];
      channel = u_rx_buffer.u_output.land_header[13:6];
      if (channel < CHANNELS) begin
        unread_words(channel, words);
        if (words.size() == 0) begin
          fail($sformatf("word of channel %0d read with nothing expected", channel));
        end else begin
          if (words[0].block_end)
            model_free[channel]++;
          landed_ahead[channel]++;
        end
      end
    end

    if (check_pending)
      model_end(check_channel, check_stored);
    check_pending = 0;

    if (fifo_write_count != fifo_read_count)
      model_entry(fifo_entries.pop_front());
  endtask

  // Mirror of the write FIFO pointers, to know which entries are taken
  int fifo_write_count = 0;
  int fifo_read_count = 0;
  int lane_cycle = 0;
  bit half_edge_now;
  realtime entry_time [$];

  always @(posedge clk_lane) begin
    bit full;
    lane_cycle++;
    half_edge_now = clk_half;
    if (!rst_lane_n) begin
      fifo_write_count = 0;
      fifo_read_count = 0;
    end else begin
      full = fifo_write_count - fifo_read_count == 4;
      if (half_edge_now && rst_half_n)
        model_half_cycle();
      if (half_edge_now && rst_half_n && fifo_write_count != fifo_read_count)
        fifo_read_count++;
      if (entry_valid) begin
        if (full) begin
          expect_overflow++;
          entry_dropped = 1;
        end else begin
          entry_t entry;
          fifo_write_count++;
          entry.marked = entry_dropped;
          entry_dropped = 0;
          entry.data_valid = entry_data_valid;
          entry.data = entry_data;
          entry.close = entry_close;
          entry.close_eop = entry_close_eop;
          entry.close_vbytes = entry_close_vbytes;
          entry.close_error = entry_close_error;
          entry.dip4_fail = entry_dip4_fail;
          entry.burst_error = entry_burst_error;
          entry.open = entry_open;
          entry.channel = entry_channel;
          entry.sop = entry_sop;
          fifo_entries.push_back(entry);
        end
      end
    end
    if (event_fifo_overflow)
      seen_overflow++;
  end

  // Drive entries on the falling lane edge with the chosen gaps
  int gap_left = 0;

  always @(negedge clk_lane) begin
    entry_valid <= 1'b0;
    if (gap_left > 0) begin
      gap_left--;
    end else if (to_send.size() > 0) begin
      entry_t entry;
      entry = to_send.pop_front();
      entry_valid <= 1'b1;
      entry_data_valid <= entry.data_valid;
      entry_data <= entry.data;
      entry_close <= entry.close;
      entry_close_eop <= entry.close_eop;
      entry_close_vbytes <= entry.close_vbytes;
      entry_close_error <= entry.close_error;
      entry_dip4_fail <= entry.dip4_fail;
      entry_burst_error <= entry.burst_error;
      entry_open <= entry.open;
      entry_channel <= entry.channel;
      entry_sop <= entry.sop;
      gap_left = $urandom_range(gap_max, gap_min);
    end
  end

  // Client side: random ready, and the port rules
  bit        last_valid = 0;
  bit        last_ready = 0;
  bit [63:0] last_data;
  bit [13:0] last_header;
  int        since_turn [CHANNELS];
  bit        check_fairness = 0;

  always @(negedge clk_half) begin
    client_rx_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk_half) begin
    if (rst_half_n) begin
      if (last_valid && !last_ready) begin
        if (!client_rx_valid)
          fail("client_rx_valid fell before the word was taken");
        else if (client_rx_data != last_data || client_rx_header != last_header)
          fail("word changed before it was taken");
      end
      if (client_rx_valid && client_rx_ready) begin
        int channel;
        word_t word;
        channel = client_rx_header[13:6];
        words_taken++;
        if (channel >= CHANNELS || expected_count[channel] == 0) begin
          fail($sformatf("unexpected word channel %0d header %h data %h", channel, client_rx_header,
                         client_rx_data));
        end else begin
          for (int index = 0; index < expected.size(); index++) begin
            if (expected[index].header[13:6] == 8'(channel)) begin
              word = expected[index];
              expected.delete(index);
              break;
            end
          end
          expected_count[channel]--;
          landed_ahead[channel]--;
          if (word.error_word)
            error_words_taken++;
          if (word.data != client_rx_data || word.header != client_rx_header)
            fail($sformatf("channel %0d got header %h data %h, expected header %h data %h", channel,
                           client_rx_header, client_rx_data, word.header, word.data));
          if (check_fairness) begin
            for (int other = 0; other < CHANNELS; other++) begin
              if (other == channel || expected_count[other] == 0)
                since_turn[other] = 0;
              else
                since_turn[other]++;
              if (since_turn[other] > CHANNELS)
                fail($sformatf("channel %0d waited more than %0d words", other, CHANNELS));
            end
          end
        end
      end
      if (event_bad_channel)
        seen_bad_channel++;
      if (event_region_full)
        seen_region_full++;
      if (event_missing_sop)
        seen_missing_sop++;
      if (event_missing_eop)
        seen_missing_eop++;
    end
    last_valid = client_rx_valid;
    last_ready = client_rx_ready;
    last_data = client_rx_data;
    last_header = client_rx_header;
  end

  // Reset holds the port idle
  always @(posedge clk_half) begin
    if (!rst_half_n && client_rx_valid)
      fail("client_rx_valid high in reset");
  end

  // Never read a word in the cycle in which it is written
  int collisions = 0;

  always @(posedge clk_half) begin
    if (u_rx_buffer.u_bank0_lo.write_enable && u_rx_buffer.u_bank0_lo.read_enable
        && u_rx_buffer.u_bank0_lo.write_address == u_rx_buffer.u_bank0_lo.read_address)
      collisions++;
    if (u_rx_buffer.u_bank1_lo.write_enable && u_rx_buffer.u_bank1_lo.read_enable
        && u_rx_buffer.u_bank1_lo.write_address == u_rx_buffer.u_bank1_lo.read_address)
      collisions++;
  end

  // Entry builders
  function automatic entry_t blank();
    entry_t entry;
    entry = '{default: '0};
    return entry;
  endfunction

  function automatic bit [63:0] random_data();
    return {$urandom, $urandom};
  endfunction

  task automatic send_open(input int channel, input bit sop);
    entry_t entry;
    entry = blank();
    entry.open = 1;
    entry.channel = 8'(channel);
    entry.sop = sop;
    to_send.push_back(entry);
  endtask

  task automatic send_data(input int count);
    for (int index = 0; index < count; index++) begin
      entry_t entry;
      entry = blank();
      entry.data_valid = 1;
      entry.data = random_data();
      to_send.push_back(entry);
    end
  endtask

  task automatic send_close(input bit eop, input bit [2:0] vbytes, input bit close_error);
    entry_t entry;
    entry = blank();
    entry.close = 1;
    entry.close_eop = eop;
    entry.close_vbytes = vbytes;
    entry.close_error = close_error;
    to_send.push_back(entry);
  endtask

  task automatic send_burst(input int channel, input bit sop, input int words, input bit eop);
    send_open(channel, sop);
    send_data(words);
    send_close(eop, 3'($urandom_range(7)), 0);
  endtask

  // Sequencing
  task automatic wait_half(input int cycles);
    repeat (cycles) @(posedge clk_half);
  endtask

  task automatic wait_sent();
    while (to_send.size() > 0 || entry_valid)
      @(posedge clk_lane);
    wait_half(4);
  endtask

  function automatic int expected_words();
    return expected.size();
  endfunction

  task automatic drain(input string name);
    int timeout;
    int arrived_total;
    wait_sent();
    ready_percent = 100;
    timeout = 0;
    while ((expected_words() > 0 || client_rx_valid) && timeout < 5000) begin
      @(posedge clk_half);
      timeout++;
    end
    wait_half(8);
    if (expected_words() != 0)
      fail($sformatf("%s: %0d words never left", name, expected_words()));
    if (pending_valid)
      fail($sformatf("%s: the test left a burst open", name));
    if (client_rx_valid)
      fail($sformatf("%s: extra word on the port", name));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (rx_free_blocks[channel*FREE_WIDTH +: FREE_WIDTH] != FREE_WIDTH'(BLOCKS))
        fail($sformatf("%s: channel %0d has %0d free blocks after draining", name, channel,
                       rx_free_blocks[channel*FREE_WIDTH +: FREE_WIDTH]));
      if (rx_arrived_blocks[channel*ARRIVED_WIDTH +: ARRIVED_WIDTH] != ARRIVED_WIDTH'(model_arrived[channel]))
        fail($sformatf("%s: channel %0d counts %0d arrived blocks, expected %0d modulo %0d", name, channel,
                       rx_arrived_blocks[channel*ARRIVED_WIDTH +: ARRIVED_WIDTH], model_arrived[channel],
                       1 << ARRIVED_WIDTH));
    end
    if (seen_bad_channel != expect_bad_channel || seen_region_full != expect_region_full
        || seen_missing_sop != expect_missing_sop || seen_missing_eop != expect_missing_eop
        || seen_overflow != expect_overflow)
      fail($sformatf("%s: events bad %0d/%0d full %0d/%0d sop %0d/%0d eop %0d/%0d overflow %0d/%0d",
                     name, seen_bad_channel, expect_bad_channel, seen_region_full,
                     expect_region_full, seen_missing_sop, expect_missing_sop, seen_missing_eop,
                     expect_missing_eop, seen_overflow, expect_overflow));
    if (collisions != 0)
      fail($sformatf("%s: %0d reads in the cycle of their write", name, collisions));
    arrived_total = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      arrived_total += model_arrived[channel];
    $display("%t %s done, %0d words taken, %0d blocks arrived, %0d errors so far", $realtime, name, words_taken,
             arrived_total, errors);
  endtask

  task automatic apply_reset(input bit send_at_release);
    @(negedge clk_lane);
    rst_lane_n = 1'b0;
    rst_half_n = 1'b0;
    to_send.delete();
    model_reset();
    repeat (3) @(posedge clk_lane);
    @(negedge clk_lane);
    if (send_at_release)
      send_burst(4, 1, 3, 1);
    #1ps;
    rst_lane_n = 1'b1;
    wait_half(2);
    @(negedge clk_half);
    rst_half_n = 1'b1;
  endtask

  // Tests
  task automatic test_basic();
    gap_min = 1;
    gap_max = 1;
    ready_percent = 100;
    send_burst(1, 1, 8, 0);
    send_burst(1, 0, 8, 0);
    send_burst(1, 0, 3, 1);
    send_burst(CHANNELS - 1, 1, 1, 1);
    send_burst(2, 1, 5, 1);
    drain("basic");
  endtask

  task automatic test_latency();
    realtime start;
    realtime finish;
    real lane_cycles;
    for (int phase = 0; phase < 2; phase++) begin
      gap_min = 1;
      gap_max = 1;
      @(negedge clk_lane);
      if (phase == 1)
        @(negedge clk_lane);
      send_open(3, 1);
      send_data(3);
      send_close(1, 0, 0);
      // wait for the first data entry to be captured
      @(posedge clk_lane);
      while (!(entry_valid && entry_data_valid))
        @(posedge clk_lane);
      start = $realtime;
      $display("%t latency phase %0d: first data entry captured on a %s edge", $realtime, phase,
               clk_half ? "half" : "lane-only");
      @(posedge client_rx_valid);
      finish = $realtime;
      lane_cycles = (finish - start) / (2 * LANE_HALF_PERIOD);
      $display("%t latency phase %0d: %0.1f lane cycles from entry capture to output", $realtime,
               phase, lane_cycles);
      if (lane_cycles > 8.01)
        fail($sformatf("latency %0.1f lane cycles, over 8", lane_cycles));
      drain("latency");
    end
  endtask

  task automatic test_throughput();
    int active_channels;
    int total;
    int streak;
    active_channels = CHANNELS < 16 ? CHANNELS : 16;
    ready_percent = 0;
    gap_min = 1;
    gap_max = 1;
    for (int channel = 0; channel < active_channels; channel++)
      send_burst(channel * 3 % CHANNELS, 1, 2 * BLOCKS - 1 - channel % 3, 1);
    wait_sent();
    wait_half(4);
    total = expected_words();
    check_fairness = 1;
    for (int channel = 0; channel < CHANNELS; channel++)
      since_turn[channel] = 0;
    @(negedge clk_half);
    ready_percent = 100;
    client_rx_ready <= 1'b1;
    streak = 0;
    @(posedge clk_half);
    while (client_rx_valid) begin
      streak++;
      @(posedge clk_half);
    end
    $display("%t throughput: %0d words back to back of %0d waiting", $realtime, streak, total);
    if (streak != total)
      fail($sformatf("gap in the output: %0d words back to back of %0d", streak, total));
    check_fairness = 0;
    drain("throughput");
  endtask

  task automatic test_errors();
    entry_t entry;
    gap_min = 1;
    gap_max = 3;
    ready_percent = 70;

    // Bad channel and missing sop
    send_burst(CHANNELS, 1, 4, 1);
    send_burst(200, 1, 2, 1);
    send_burst(5, 0, 3, 1);

    // Missing eop ends the open packet on its last word, or with an error word once that word has left
    send_burst(6, 1, 4, 0);
    send_burst(6, 1, 2, 1);

    // Close errors with and without a stored word
    send_open(7, 1);
    send_data(3);
    send_close(0, 0, 1);
    send_open(8, 1);
    send_data(2);
    send_close(0, 0, 0);
    send_open(8, 0);
    send_close(1, 3, 1);

    // DIP-4 failure marks every open packet
    send_burst(9, 1, 2, 0);
    send_burst(10, 1, 4, 0);
    send_open(11, 1);
    send_data(2);
    entry = blank();
    entry.close = 1;
    entry.close_error = 1;
    entry.dip4_fail = 1;
    to_send.push_back(entry);
    send_burst(9, 0, 2, 1);
    send_burst(10, 0, 1, 1);

    // Format error of a burst
    send_open(12, 1);
    send_data(2);
    entry = blank();
    entry.data_valid = 1;
    entry.data = random_data();
    entry.burst_error = 1;
    to_send.push_back(entry);
    send_close(0, 0, 0);
    send_burst(12, 0, 2, 1);

    // Data, close and open in one entry, on one channel and then another
    send_open(13, 1);
    send_data(1);
    entry = blank();
    entry.data_valid = 1;
    entry.data = random_data();
    entry.close = 1;
    entry.open = 1;
    entry.channel = 13;
    to_send.push_back(entry);
    send_data(1);
    entry = blank();
    entry.data_valid = 1;
    entry.data = random_data();
    entry.close = 1;
    entry.close_eop = 1;
    entry.close_vbytes = 2;
    entry.open = 1;
    entry.channel = 14;
    entry.sop = 1;
    to_send.push_back(entry);
    entry = blank();
    entry.data_valid = 1;
    entry.data = random_data();
    entry.close = 1;
    entry.close_eop = 1;
    entry.close_vbytes = 1;
    to_send.push_back(entry);
    drain("errors");
  endtask

  task automatic test_region_full();
    int channel;
    gap_min = 1;
    gap_max = 1;
    ready_percent = 0;
    channel = CHANNELS / 2;

    // Fill the three output registers from another channel first, so that
    // nothing of the tested channel is read while it fills
    send_burst(0, 1, 3, 1);
    wait_sent();
    send_open(channel, 1);
    send_data(2 * BLOCKS + 3);
    send_close(0, 0, 0);
    send_burst(channel, 0, 2, 1);
    wait_sent();
    if (rx_free_blocks[channel*FREE_WIDTH +: FREE_WIDTH] != 0)
      fail("full region reports free blocks");
    drain("region full");
  endtask

  // Let the client take exactly this many words, then hold it off again
  task automatic take_words(input int count);
    int target;
    target = words_taken + count;
    @(posedge clk_half);
    ready_percent = 100;
    while (words_taken < target) begin
      @(posedge clk_half);
      #1ps;
    end
    ready_percent = 0;
    wait_half(6);
  endtask

  // Fill the three output registers from another channel, so that the
  // tested channel is read only when the client takes words
  task automatic hold_output(input int channel);
    int other;
    other = channel == 0 ? 1 : 0;
    ready_percent = 0;
    gap_min = 1;
    gap_max = 1;
    wait_half(2);
    send_burst(other, 1, 3, 1);
    wait_sent();
    wait_half(4);
  endtask

  function automatic int channel_free(input int channel);
    return int'(rx_free_blocks[channel*FREE_WIDTH +: FREE_WIDTH]);
  endfunction

  task automatic test_cut_packets();
    int channel;
    int dropped;
    int taken;
    channel = 21 % CHANNELS;
    taken = error_words_taken;

    // Fill the region and end its packet on its last stored word
    hold_output(channel);
    send_open(channel, 1);
    send_data(2 * BLOCKS + 3);
    send_close(0, 0, 0);
    send_burst(channel, 0, 2, 1);

    // Cut whole packets behind it, one of them ended by a missing eop and
    // followed by a packet with no words, until the count is full
    for (int packet = 0; packet < 4; packet++)
      send_burst(channel, 1, 2, 1);
    send_burst(channel, 1, 2, 0);
    send_open(channel, 1);
    send_close(1, 0, 0);
    send_burst(channel, 1, 3, 1);
    wait_sent();
    $display("%t cut packets: %0d words of channel %0d wait, %0d error words dropped", $realtime,
             expected_count[channel], channel, dropped_error_words);
    if (dropped_error_words != 0)
      fail("cut packets: an error word was dropped below the count limit");

    // Two more cut packets go over the count
    send_burst(channel, 1, 2, 1);
    send_burst(channel, 1, 1, 1);
    wait_sent();
    if (dropped_error_words != 2)
      fail($sformatf("cut packets: %0d error words dropped over the count, expected 2", dropped_error_words));
    drain("cut packets");
    $display("%t cut packets: %0d error words taken", $realtime, error_words_taken - taken);
    if (error_words_taken - taken != ERROR_WORDS_MAX)
      fail($sformatf("cut packets: %0d error words taken, expected %0d", error_words_taken - taken,
                     ERROR_WORDS_MAX));
    taken = error_words_taken;

    // Store a full packet, then cut one behind it
    hold_output(channel);
    send_burst(channel, 1, 2 * BLOCKS, 1);
    send_burst(channel, 1, 2, 1);
    wait_sent();
    if (channel_free(channel) != 0)
      fail("cut packets: region not full");

    // Free one block, store a packet in it, and cut two more
    take_words(2);
    if (channel_free(channel) != 1)
      fail($sformatf("cut packets: %0d blocks free after one was read", channel_free(channel)));
    send_burst(channel, 1, 1, 1);
    send_burst(channel, 1, 2, 1);
    send_burst(channel, 1, 3, 1);
    wait_sent();

    // With two groups waiting a free block takes no packet
    take_words(2);
    if (channel_free(channel) != 1)
      fail($sformatf("cut packets: %0d blocks free after a second was read", channel_free(channel)));
    dropped = dropped_error_words;
    send_burst(channel, 1, 1, 1);
    for (int packet = 0; packet < 6; packet++)
      send_burst(channel, 1, 2, 1);
    wait_sent();
    if (dropped_error_words - dropped != 2)
      fail($sformatf("cut packets: %0d error words of the second group dropped, expected 2",
                     dropped_error_words - dropped));
    drain("cut mixture");
    $display("%t cut mixture: %0d error words taken", $realtime, error_words_taken - taken);
    if (error_words_taken - taken != ERROR_WORDS_MAX + 1)
      fail($sformatf("cut mixture: %0d error words taken, expected %0d", error_words_taken - taken,
                     ERROR_WORDS_MAX + 1));
  endtask

  // Count the two ways in which a waiting last word gets its end
  int rewrites = 0;
  int ends_read = 0;

  always @(posedge clk_half) begin
    if (rst_half_n && u_rx_buffer.end_rewrite)
      rewrites++;
    if (rst_half_n && u_rx_buffer.read_valid_q && !u_rx_buffer.read_error_q && u_rx_buffer.missing_end)
      ends_read++;
  end

  // Missing eop while the open packet's last word waits, with the next
  // burst's first word in the cycle of the check and with a gap there. The
  // second packet's one word also has sop. Each gap ends two packets, and
  // each way must be seen.
  task automatic test_missing_eop();
    int channel;
    int rewrites_start;
    int ends_start;
    channel = 5;
    rewrites_start = rewrites;
    ends_start = ends_read;
    for (int gap = 1; gap <= 3; gap += 2) begin
      int rewrites_before;
      int ends_before;
      rewrites_before = rewrites;
      ends_before = ends_read;
      hold_output(channel);
      gap_min = gap;
      gap_max = gap;
      send_burst(channel, 1, 4, 0);
      send_burst(channel, 1, 1, 1);
      send_burst(channel, 1, 1, 0);
      send_burst(channel, 1, 2, 1);
      drain($sformatf("missing eop, gap %0d", gap));
      $display("%t missing eop, gap %0d: %0d descriptor rewrites, %0d ends found on read", $realtime, gap,
               rewrites - rewrites_before, ends_read - ends_before);
      if (rewrites - rewrites_before + ends_read - ends_before != 2)
        fail("missing eop: not every waiting last word got its end");
    end
    if (ends_read == ends_start)
      fail("missing eop: no end was found on read");
    if (rewrites == rewrites_start)
      fail("missing eop: no end was written into the descriptors");
  endtask

  task automatic test_overflow();
    gap_min = 0;
    gap_max = 0;
    ready_percent = 100;
    send_open(20, 1);
    send_data(10);
    send_close(1, 0, 0);
    wait_sent();
    gap_min = 1;
    gap_max = 1;
    send_close(1, 0, 0);
    drain("overflow");
    if (expect_overflow == 0)
      fail("overflow test made no overflow");
  endtask

  // Overflow the FIFO with an active burst, an open packet and an open in the burst of entries
  task automatic test_marked();
    int marked_before;
    int overflow_before;
    marked_before = marked_taken;
    overflow_before = expect_overflow;
    gap_min = 1;
    gap_max = 1;
    ready_percent = 100;
    send_burst(30 % CHANNELS, 1, 2, 0);
    send_open(31 % CHANNELS, 1);
    send_data(3);
    wait_sent();

    // Write one entry every lane cycle, twice what the FIFO retires
    gap_min = 0;
    gap_max = 0;
    send_data(4);
    send_open(32 % CHANNELS, 1);
    send_data(3);
    send_close(1, 4, 0);
    send_open(33 % CHANNELS, 1);
    send_data(2);
    wait_sent();

    // End every packet at the retire rate
    gap_min = 1;
    gap_max = 1;
    send_close(1, 2, 0);
    send_burst(30 % CHANNELS, 0, 1, 1);
    send_burst(31 % CHANNELS, 1, 1, 1);
    send_burst(32 % CHANNELS, 1, 1, 1);
    drain("marked entry");
    $display("%t marked entry: %0d entries dropped, %0d marked entries taken", $realtime,
             expect_overflow - overflow_before, marked_taken - marked_before);
    if (marked_taken == marked_before)
      fail("marked entry: no marked entry was taken");
  endtask

  task automatic test_random(input int bursts);
    int queued_blocks [CHANNELS];
    bit open [CHANNELS];
    int channel_count;
    channel_count = CHANNELS < 8 ? CHANNELS : 8;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      open[channel] = 0;
      queued_blocks[channel] = 0;
    end
    gap_min = 0;
    gap_max = 3;
    ready_percent = 60;
    for (int burst = 0; burst < bursts; burst++) begin
      int channel;
      int words;
      bit eop;
      entry_t entry;
      channel = $urandom_range(channel_count - 1) * (CHANNELS / channel_count);
      words = $urandom_range(8, 1);
      eop = $urandom_range(1);
      // Keep each region from filling while its words wait
      if (queued_blocks[channel] + BLOCKS - model_free[channel] + (words + 1) / 2 > BLOCKS) begin
        wait_sent();
        for (int other = 0; other < CHANNELS; other++)
          queued_blocks[other] = 0;
        while (BLOCKS - model_free[channel] + (words + 1) / 2 > BLOCKS)
          @(posedge clk_half);
      end
      queued_blocks[channel] += (words + 1) / 2;
      send_open(channel, !open[channel]);
      send_data(words);
      entry = blank();
      entry.close = 1;
      entry.close_eop = eop;
      entry.close_vbytes = 3'($urandom_range(7));
      entry.close_error = $urandom_range(15) == 0;
      to_send.push_back(entry);
      open[channel] = !(eop || entry.close_error);
    end

    // Send one more close at the retire rate, which the buffer ignores, so
    // that a last close lost to a full FIFO still ends its burst
    wait_sent();
    gap_min = 1;
    gap_max = 1;
    send_close(1, 0, 0);
    drain("random");
  endtask

  task automatic test_reset_in_traffic();
    gap_min = 1;
    gap_max = 1;
    ready_percent = 50;
    send_burst(4, 1, 8, 0);
    send_burst(5, 1, 8, 1);
    wait_half(12);
    gap_min = 1;
    gap_max = 1;
    ready_percent = 100;
    apply_reset(1);
    drain("reset in traffic");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("rx_buffer unit test, CHANNELS %0d, BLOCKS %0d, seed %0d", CHANNELS, BLOCKS, seed);
    model_reset();
    #1ps;
    rst_lane_n = 1'b0;
    rst_half_n = 1'b0;
    apply_reset(0);
    test_basic();
    test_latency();
    test_throughput();
    test_errors();
    test_region_full();
    test_cut_packets();
    test_missing_eop();
    test_overflow();
    test_marked();
    test_random(300);
    test_reset_in_traffic();
    if (errors == 0)
      $display("PASS rx_buffer, %0d words checked", words_taken);
    else
      $display("FAIL rx_buffer, %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("FAIL rx_buffer, watchdog");
    $finish;
  end

endmodule
