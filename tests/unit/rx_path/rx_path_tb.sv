// Receive path testbench

`timescale 1ns / 1ps

module rx_path_tb;

  `include "encode_8b10b.svh"

  parameter int CHANNELS = 32;
  localparam int BLOCKS = 512 / CHANNELS;
  localparam int FREE_WIDTH = $clog2(BLOCKS + 1);
  localparam int ALIGN_PERIOD = 1024;
  localparam realtime LANE_PERIOD = 10.288ns;
  localparam realtime HALF_PERIOD = 2 * LANE_PERIOD;
  localparam real LATENCY_LIMIT = 12.0;
  localparam real LATENCY_BUDGET = 11.0;
  localparam int LATENCY_CHANNEL = CHANNELS - 1;
  localparam int BUSY_CHANNELS = CHANNELS < 48 ? CHANNELS : 48;

  typedef struct packed {
    logic [15:0] word;
    logic        high_k;
    logic        low_k;
    logic        marker;
    logic        round;
  } line_word_t;

  typedef struct {
    bit [63:0] data;
    bit [13:0] header;
  } client_word_t;

  // Clocks and resets as the block makes them
  logic clk_lane = 1'b0;
  logic rst_n = 1'b0;

  always #(LANE_PERIOD / 2) clk_lane = ~clk_lane;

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

  clock_reset u_clock_reset (
    .clk_lane         (clk_lane),
    .rst_n            (rst_n),
    .clk_ring         (1'b0),
    .ring_rst_n       (1'b0),
    .scan_clk         (1'b0),
    .test_mode        (1'b0),
    .clk_lane_gated   (clk_lane_gated),
    .clk_half         (clk_half),
    .clk_qtr          (clk_qtr),
    .clk_ring_muxed   (clk_ring_muxed),
    .rst_lane_n       (rst_lane_n),
    .rst_half_n       (rst_half_n),
    .rst_qtr_n        (rst_qtr_n),
    .rst_ring_n       (rst_ring_n),
    .lane_phase       (lane_phase),
    .client_half_phase(client_half_phase)
  );

  // Lanes
  logic [39:0] serdes_rx_symbols = '0;
  logic [7:0]  lane_byte [4];
  logic        lane_k [4];
  logic        lane_code_error [4];
  logic        lane_disparity_error [4];
  logic        lane_comma [4];

  for (genvar n = 0; n < 4; n++) begin : g_lane
    rx_lane u_rx_lane (
      .clk                (clk_lane_gated),
      .rst_n              (rst_lane_n),
      .symbol_in          (serdes_rx_symbols[10 * n + 9 -: 10]),
      .out_byte           (lane_byte[n]),
      .out_k              (lane_k[n]),
      .out_code_error     (lane_code_error[n]),
      .out_disparity_error(lane_disparity_error[n]),
      .out_comma          (lane_comma[n])
    );
  end

  // Deskew
  logic [31:0] deskew_in_byte;
  logic [3:0]  deskew_in_k;
  logic [3:0]  deskew_in_error;
  logic [3:0]  deskew_in_comma;
  logic        deskew_valid;
  logic [31:0] deskew_byte;
  logic [3:0]  deskew_k;
  logic [3:0]  deskew_error;
  logic        lock;
  logic        lock_lost;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      deskew_in_byte[31 - 8 * n -: 8] = lane_byte[n];
      deskew_in_k[3 - n] = lane_k[n];
      deskew_in_error[3 - n] = lane_code_error[n] | lane_disparity_error[n];
      deskew_in_comma[3 - n] = lane_comma[n];
    end
  end

  rx_deskew u_rx_deskew (
    .clk      (clk_lane_gated),
    .rst_n    (rst_lane_n),
    .in_byte  (deskew_in_byte),
    .in_k     (deskew_in_k),
    .in_error (deskew_in_error),
    .in_comma (deskew_in_comma),
    .out_valid(deskew_valid),
    .out_byte (deskew_byte),
    .out_k    (deskew_k),
    .out_error(deskew_error),
    .lock     (lock),
    .lock_lost(lock_lost)
  );

  // Word layer
  logic        entry_valid;
  logic        entry_data_valid;
  logic [63:0] entry_data;
  logic        entry_close;
  logic        entry_close_eop;
  logic [2:0]  entry_close_vbytes;
  logic        entry_close_error;
  logic        entry_dip4_fail;
  logic        entry_burst_error;
  logic        entry_open;
  logic [7:0]  entry_channel;
  logic        entry_sop;
  logic        status_byte_valid;
  logic [7:0]  status_byte;
  logic        event_dip4_error;
  logic        event_spacing_error;
  logic        dip4_over;

  rx_word u_rx_word (
    .clk                (clk_lane_gated),
    .rst_n              (rst_lane_n),
    .in_valid           (deskew_valid),
    .in_byte            (deskew_byte),
    .in_k               (deskew_k),
    .in_error           (deskew_error),
    .lock               (lock),
    .lock_lost          (lock_lost),
    .cfg_dip4_limit     (4'd4),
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
    .status_byte_valid  (status_byte_valid),
    .status_byte        (status_byte),
    .event_dip4_error   (event_dip4_error),
    .event_spacing_error(event_spacing_error),
    .dip4_over          (dip4_over)
  );

  // Receive buffer
  logic                           client_rx_ready = 1'b1;
  logic [63:0]                    client_rx_data;
  logic [13:0]                    client_rx_header;
  logic                           client_rx_valid;
  logic [CHANNELS*FREE_WIDTH-1:0] rx_free_blocks;
  logic                           event_fifo_overflow;
  logic                           event_bad_channel;
  logic                           event_region_full;
  logic                           event_missing_sop;
  logic                           event_missing_eop;

  rx_buffer #(
    .CHANNELS(CHANNELS)
  ) u_rx_buffer (
    .clk_lane           (clk_lane_gated),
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
    .event_fifo_overflow(event_fifo_overflow),
    .event_bad_channel  (event_bad_channel),
    .event_region_full  (event_region_full),
    .event_missing_sop  (event_missing_sop),
    .event_missing_eop  (event_missing_eop)
  );

  int errors = 0;
  int case_errors_before = 0;

  // Print the first 30 failures of each case
  task automatic fail(input string message);
    errors++;
    if (errors - case_errors_before <= 30) $display("%t FAIL %s", $realtime, message);
  endtask

  function automatic logic [3:0] fold_dip4(input logic [15:0] value);
    return value[15:12] ^ value[11:8] ^ value[7:4] ^ value[3:0];
  endfunction

  function automatic logic [15:0] rotate(input logic [15:0] value);
    return {value[14:0], value[15]};
  endfunction

  function automatic bit [13:0] header_of(input int channel, input bit sop, input bit eop,
                                          input bit [2:0] vbytes, input bit error);
    return {8'(channel), sop, eop, vbytes, error};
  endfunction

  // Reference receiver, fed with the words that reach the word layer
  client_word_t expected [CHANNELS][$];
  int           expected_total;

  bit          reference_locked;
  bit          reference_control_pending;
  bit          reference_burst_open;
  bit          reference_payload_burst;
  bit          reference_payload_ended;
  bit          reference_idle_closed;
  bit          reference_failed_closed;
  bit          reference_open_held;
  int          reference_held_channel;
  bit          reference_held_sop;
  int          reference_payload_count;
  logic [15:0] reference_accumulator;
  logic [15:0] reference_pack [$];

  // Packet state per channel and the burst being stored
  bit           channel_open [CHANNELS];
  bit           channel_error [CHANNELS];
  bit           channel_stored [CHANNELS];
  bit           buffer_keep;
  int           buffer_channel;
  bit           buffer_pending_valid;
  client_word_t buffer_pending;

  // Events and the closes that case 4 must reach
  int reference_dip4_errors;
  int reference_lock_losses;
  int reference_missing_sop;
  int reference_missing_eop;
  int failed_close_held;
  int failed_close_partial;
  int lost_close_held;
  int lost_close_partial;
  int failed_after_idle_close;
  int lost_after_idle_close;
  int lost_after_failed_close;

  task automatic expect_word(input int channel, input client_word_t word);
    expected[channel].push_back(word);
    expected_total++;
  endtask

  task automatic expect_error_word(input int channel);
    client_word_t word;
    word.data = '0;
    word.header = header_of(channel, !channel_stored[channel], 1, 0, 1);
    expect_word(channel, word);
  endtask

  task automatic buffer_open(input int channel, input bit sop);
    buffer_keep = 0;
    if (!sop && !channel_open[channel]) begin
      reference_missing_sop++;
      return;
    end
    if (sop) begin
      if (channel_open[channel]) begin
        reference_missing_eop++;
        expect_error_word(channel);
      end
      channel_open[channel] = 1;
      channel_error[channel] = 0;
      channel_stored[channel] = 0;
    end
    buffer_keep = 1;
    buffer_channel = channel;
    buffer_pending_valid = 0;
  endtask

  task automatic buffer_store(input logic [15:0] pack [$]);
    client_word_t word;
    if (!buffer_keep) return;
    word.data = '0;
    for (int i = 0; i < pack.size(); i++) word.data[63 - 16 * i -: 16] = pack[i];
    word.header = header_of(buffer_channel, !channel_stored[buffer_channel], 0, 0, 0);
    if (buffer_pending_valid) expect_word(buffer_channel, buffer_pending);
    buffer_pending = word;
    buffer_pending_valid = 1;
    channel_stored[buffer_channel] = 1;
  endtask

  task automatic buffer_close(input bit eop, input bit [2:0] vbytes, input bit error, input bit burst_error);
    bit ends;
    if (!buffer_keep) return;
    if (burst_error) channel_error[buffer_channel] = 1;
    ends = eop || error;
    if (buffer_pending_valid) begin
      if (ends) buffer_pending.header = header_of(buffer_channel, buffer_pending.header[5], 1,
                                                  eop ? vbytes : 3'd0,
                                                  error || channel_error[buffer_channel]);
      expect_word(buffer_channel, buffer_pending);
    end else if (ends) begin
      expect_error_word(buffer_channel);
    end
    if (ends) begin
      channel_open[buffer_channel] = 0;
      channel_error[buffer_channel] = 0;
      channel_stored[buffer_channel] = 0;
    end
    buffer_keep = 0;
    buffer_pending_valid = 0;
  endtask

  task automatic buffer_dip4_fail();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel_open[channel]) channel_error[channel] = 1;
    end
  endtask

  // Store what is packed, and give the valid bytes of the last word
  task automatic reference_flush(output bit [2:0] vbytes);
    vbytes = 3'(2 * reference_pack.size());
    if (reference_pack.size() != 0) buffer_store(reference_pack);
    reference_pack = {};
  endtask

  task automatic reference_forget();
    reference_control_pending = 0;
    reference_burst_open = 0;
    reference_payload_burst = 0;
    reference_payload_ended = 0;
    reference_idle_closed = 0;
    reference_failed_closed = 0;
    reference_open_held = 0;
    reference_payload_count = 0;
    reference_accumulator = '0;
    reference_pack = {};
  endtask

  task automatic reference_reset();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expected[channel] = {};
      channel_open[channel] = 0;
      channel_error[channel] = 0;
      channel_stored[channel] = 0;
    end
    expected_total = 0;
    buffer_keep = 0;
    buffer_pending_valid = 0;
    reference_locked = 0;
    reference_forget();
  endtask

  task automatic reference_lock_loss();
    reference_lock_losses++;
    if (reference_idle_closed) lost_after_idle_close++;
    if (reference_failed_closed) lost_after_failed_close++;
    if (reference_burst_open) begin
      bit [2:0] vbytes;
      if (reference_payload_count > 0 && reference_pack.size() == 0) lost_close_held++;
      if (reference_pack.size() != 0) lost_close_partial++;
      reference_flush(vbytes);
      buffer_close(1, vbytes, 1, 0);
    end
    buffer_dip4_fail();
    reference_forget();
  endtask

  task automatic reference_control(input logic [15:0] word);
    logic [15:0] check;
    bit          failed;
    logic [1:0]  eops;
    int          stored;
    check = rotate(reference_accumulator) ^ {word[15:4], 4'hF};
    failed = fold_dip4(check) != word[3:0];
    eops = word[14:13];
    stored = reference_payload_count > 32 ? 32 : reference_payload_count;
    if (failed && reference_idle_closed) failed_after_idle_close++;

    // Close the previous burst
    if (reference_burst_open) begin
      bit [2:0] vbytes;
      bit       format_break;
      format_break = reference_payload_burst
                     && (reference_payload_count == 0 || reference_payload_count > 32
                         || (!failed && eops == 2'b00 && reference_payload_count % 8 != 0));
      if (failed && stored > 0 && reference_pack.size() == 0) failed_close_held++;
      if (failed && reference_pack.size() != 0) failed_close_partial++;
      reference_flush(vbytes);
      if (failed) buffer_close(1, vbytes, 1, format_break);
      else if (eops == 2'b00) buffer_close(0, 3'd0, 0, format_break);
      else if (eops == 2'b11) buffer_close(1, vbytes - 3'd1, 0, format_break);
      else buffer_close(1, vbytes, eops == 2'b01, format_break);
    end

    // Hold the open of the next burst until its first payload word
    // A burst that ends before one comes is dropped whole.
    if (failed) begin
      reference_dip4_errors++;
      buffer_dip4_fail();
    end
    reference_idle_closed = reference_burst_open && !failed && !word[15];
    reference_failed_closed = reference_burst_open && failed;
    reference_open_held = !failed && word[15];
    reference_held_channel = int'(word[11:4]);
    reference_held_sop = word[12];
    reference_burst_open = 0;
    reference_payload_burst = reference_open_held;
    reference_control_pending = 0;
    reference_payload_ended = 0;
    reference_payload_count = 0;
    reference_accumulator = '0;
    reference_pack = {};
  endtask

  task automatic reference_word(input line_word_t item);
    logic [15:0] word;
    word = item.word;
    if (reference_control_pending) begin
      reference_control(word);
    end else if (item.high_k && (word[15:8] == 8'h5C || word[15:8] == 8'h9C)) begin
      reference_control_pending = 1;
      reference_payload_ended = 1;
    end else if (item.high_k && item.low_k && word == 16'h1C1C) begin
      reference_payload_ended = 1;
    end else if (!item.high_k && !item.low_k) begin
      reference_accumulator = rotate(reference_accumulator) ^ word;
      if (!reference_payload_ended) begin
        if (reference_open_held) begin
          buffer_open(reference_held_channel, reference_held_sop);
          reference_open_held = 0;
          reference_burst_open = 1;
        end
        if (reference_burst_open && reference_payload_count < 32) begin
          reference_pack.push_back(word);
          if (reference_pack.size() == 4) begin
            buffer_store(reference_pack);
            reference_pack = {};
          end
        end
        reference_payload_count++;
      end
    end else begin
      fail($sformatf("reference met an unexpected line word %04h", word));
    end
  endtask

  // Line sender
  line_word_t  line_queue [$];
  bit          lane_bits [4][$];
  logic        lane_disparity [4];
  int          lane_delay [4] = '{0, 23, 40, 35};
  int          cycle = 0;
  bit          sending = 0;
  bit          skip_alignment = 0;
  int          last_status_cycle = -100;
  logic [7:0]  status_next = 8'hFC;
  logic [15:0] dip4_accumulator = '0;
  logic [1:0]  previous_eops = 2'b00;
  bit          corrupt_next = 0;
  int          pairs_on_word [2];
  int          fill_pairs = 0;
  int          words_sent = 0;
  int          bursts_sent = 0;
  bit          round_next = 0;
  int          round_pairs [2][2];

  // Latency probe
  bit      latency_marker_next = 0;
  bit      latency_armed = 0;
  realtime latency_start;
  bit      latency_start_on_half;
  real     latency_measured;

  task automatic push_word(input logic [15:0] word, input logic high_k, input logic low_k, input bit marker,
                           input bit round = 0);
    line_word_t item;
    item.word = word;
    item.high_k = high_k;
    item.low_k = low_k;
    item.marker = marker;
    item.round = round;
    line_queue.push_back(item);
  endtask

  // Send a control pair, closing the previous burst
  task automatic send_pair(input bit payload, input bit sop, input logic [7:0] channel);
    logic [15:0] control;
    control = {payload, previous_eops, sop, channel, 4'hF};
    control[3:0] = fold_dip4(rotate(dip4_accumulator) ^ control);
    if (corrupt_next) begin
      control[0] = ~control[0];
      corrupt_next = 0;
    end
    dip4_accumulator = '0;
    push_word({8'h9C, 8'h00}, 1'b1, 1'b0, 1, round_next);
    push_word(control, 1'b0, 1'b0, 0);
    round_next = 0;
  endtask

  // Send a burst and the pads that rule A asks for, no more
  task automatic send_burst(input int channel, input bit sop, input int words, input logic [1:0] eops);
    send_pair(1, sop, 8'(channel));
    for (int i = 0; i < words; i++) begin
      logic [15:0] payload;
      payload = 16'($urandom);
      if (i == words - 1 && eops == 2'b11) payload[7:0] = 8'h00;
      dip4_accumulator = rotate(dip4_accumulator) ^ payload;
      push_word(payload, 1'b0, 1'b0, 0);
    end
    for (int used = words + 2; used < 4 * ((words + 3) / 4); used++) push_word(16'h1C1C, 1'b1, 1'b1, 0);
    previous_eops = eops;
    words_sent += (words + 3) / 4;
    bursts_sent++;
  endtask

  task automatic send_idle();
    send_pair(0, 0, 8'd0);
    previous_eops = 2'b00;
  endtask

  // Send payload words outside any burst, covered by the next DIP-4
  task automatic send_stray(input int words);
    for (int i = 0; i < words; i++) begin
      logic [15:0] payload;
      payload = 16'($urandom);
      dip4_accumulator = rotate(dip4_accumulator) ^ payload;
      push_word(payload, 1'b0, 1'b0, 0);
    end
  endtask

  // Drive one lane cycle onto the pins
  task automatic drive_cycle();
    logic [7:0] lane_value [4];
    logic       lane_control [4];
    line_word_t item [2];
    bit         alignment;
    bit         skipped;
    alignment = cycle % ALIGN_PERIOD == 0;
    skipped = alignment && skip_alignment;
    if (skipped) begin
      alignment = 0;
      skip_alignment = 0;
    end
    if (alignment) begin
      for (int n = 0; n < 4; n++) begin
        lane_value[n] = 8'hBC;
        lane_control[n] = 1'b1;
      end
    end else begin
      if (line_queue.size() < 2) fill_pairs++;
      while (line_queue.size() < 2) send_idle();
      for (int p = 0; p < 2; p++) begin
        item[p] = line_queue.pop_front();
        if (item[p].marker) begin
          pairs_on_word[p]++;
          if (item[p].round) round_pairs[p][lane_phase[0]]++;
          if (cycle - last_status_cycle >= 4) begin
            last_status_cycle = cycle;
            item[p].word = {8'h5C, status_next};
            status_next = status_next + 8'd7;
          end
          if (latency_marker_next) begin
            latency_marker_next = 0;
            latency_armed = 1;
            latency_start = $realtime + LANE_PERIOD / 2;
            latency_start_on_half = lane_phase[0];
          end
        end
        lane_value[2 * p] = item[p].word[15:8];
        lane_control[2 * p] = item[p].high_k;
        lane_value[2 * p + 1] = item[p].word[7:0];
        lane_control[2 * p + 1] = item[p].low_k;
      end
    end

    // Follow the receiver: lost at a missing alignment cycle, locked again at the next one
    if (skipped && reference_locked) begin
      reference_locked = 0;
      reference_lock_loss();
    end else if (alignment) begin
      reference_locked = 1;
    end else if (reference_locked) begin
      reference_word(item[0]);
      reference_word(item[1]);
    end

    // Encode and serialize each lane
    for (int n = 0; n < 4; n++) begin
      logic [9:0] code;
      logic       next;
      code = encode(lane_value[n], lane_control[n], lane_disparity[n], next);
      lane_disparity[n] = next;
      for (int b = 0; b < 10; b++) lane_bits[n].push_back(code[b]);
    end
    for (int n = 0; n < 4; n++) begin
      for (int b = 0; b < 10; b++) serdes_rx_symbols[10 * n + b] = lane_bits[n].pop_front();
    end
    cycle++;
  endtask

  task automatic run_cycles(input int count);
    repeat (count) begin
      @(negedge clk_lane);
      if (sending) drive_cycle();
    end
  endtask

  // Send what is queued, evened up with a pad so that the queue can run dry
  task automatic send_queued();
    if (line_queue.size() % 2 == 1) push_word(16'h1C1C, 1'b1, 1'b1, 0);
    while (line_queue.size() > 0) run_cycles(1);
  endtask

  // Client port and event monitors
  int      words_taken = 0;
  int      eop_words_taken = 0;
  int      dip4_events = 0;
  int      spacing_events = 0;
  int      overflow_events = 0;
  int      lock_losses = 0;
  int      region_full_events = 0;
  int      bad_channel_events = 0;
  int      missing_sop_events = 0;
  int      missing_eop_events = 0;
  int      fifo_peak = 0;
  int      good_words_taken = 0;
  int      good_words_skip_channel = -1;
  realtime latency_launch;

  // Words kept for a case to judge, with the overflow count when each was taken
  bit           capture_client = 0;
  client_word_t captured [$];
  int           captured_overflows [$];

  always @(posedge clk_lane_gated) begin
    if (rst_lane_n) begin
      int occupancy;
      occupancy = int'(3'(u_rx_buffer.u_fifo.write_pointer - u_rx_buffer.u_fifo.read_pointer));
      if (occupancy > fifo_peak) fifo_peak = occupancy;
      if (event_fifo_overflow && overflow_events == 0 && sending)
        $display("%t first write FIFO overflow of the case, at lane cycle %0d of the sender", $realtime, cycle);
      if (event_fifo_overflow) overflow_events++;
      if (event_dip4_error) dip4_events++;
      if (event_spacing_error) spacing_events++;
      if (lock_lost) lock_losses++;
    end
  end

  // Print the write FIFO lane cycle by lane cycle from the next failed control word
  // The FIFO takes rx_word's entry one lane cycle after its control word, and
  // counts an overflow one lane cycle after the write that found it full.
  bit fifo_trace_armed = 0;
  int fifo_trace_cycles = 0;

  always @(posedge clk_lane_gated) begin
    if (fifo_trace_armed && u_rx_word.dip4_fail_now) begin
      fifo_trace_armed = 0;
      fifo_trace_cycles = 16;
    end
    if (fifo_trace_cycles > 0) begin
      $display("  cycle +%02d: control word failed %0d, FIFO write %0d, pointers %0d/%0d (%0d of 4), overflow %0d",
               16 - fifo_trace_cycles, u_rx_word.dip4_fail_now, u_rx_buffer.u_fifo.write,
               u_rx_buffer.u_fifo.write_pointer, u_rx_buffer.u_fifo.read_pointer,
               int'(3'(u_rx_buffer.u_fifo.write_pointer - u_rx_buffer.u_fifo.read_pointer)), event_fifo_overflow);
      fifo_trace_cycles--;
    end
  end

  always @(posedge clk_half) begin
    if (rst_half_n) begin
      if (event_region_full) region_full_events++;
      if (event_bad_channel) bad_channel_events++;
      if (event_missing_sop) missing_sop_events++;
      if (event_missing_eop) missing_eop_events++;
      if (client_rx_valid && client_rx_ready) begin
        int           channel;
        client_word_t want;
        channel = int'(client_rx_header[13:6]);
        words_taken++;
        if (client_rx_header[4]) eop_words_taken++;
        if (!client_rx_header[0] && channel != good_words_skip_channel) good_words_taken++;
        if (capture_client) begin
          captured.push_back('{client_rx_data, client_rx_header});
          captured_overflows.push_back(overflow_events);
        end else if (channel >= CHANNELS || expected[channel].size() == 0) begin
          fail($sformatf("unexpected word, header %h data %h", client_rx_header, client_rx_data));
        end else begin
          want = expected[channel].pop_front();
          expected_total--;
          if (client_rx_data !== want.data || client_rx_header !== want.header)
            fail($sformatf("channel %0d got header %h data %h, expected header %h data %h", channel,
                           client_rx_header, client_rx_data, want.header, want.data));
        end
        // The word was launched one clk_half cycle before this sampling edge
        if (latency_armed && channel == LATENCY_CHANNEL) begin
          latency_armed = 0;
          latency_launch = $realtime - HALF_PERIOD;
          latency_measured = (latency_launch - latency_start) / HALF_PERIOD;
        end
      end
    end
  end

  // Sequencing
  string case_names [$];
  bit    case_passed [$];

  task automatic begin_case(input string name);
    case_names.push_back(name);
    case_errors_before = errors;
  endtask

  task automatic end_case();
    case_passed.push_back(errors == case_errors_before);
    $display("  %s: %s", case_names[$], errors == case_errors_before ? "passed" : "FAILED");
  endtask

  task automatic reset_counters();
    words_taken = 0;
    eop_words_taken = 0;
    dip4_events = 0;
    spacing_events = 0;
    overflow_events = 0;
    lock_losses = 0;
    region_full_events = 0;
    bad_channel_events = 0;
    missing_sop_events = 0;
    missing_eop_events = 0;
    fifo_peak = 0;
    good_words_taken = 0;
    round_pairs = '{'{0, 0}, '{0, 0}};
    fill_pairs = 0;
    words_sent = 0;
    bursts_sent = 0;
    pairs_on_word = '{0, 0};
    reference_dip4_errors = 0;
    reference_lock_losses = 0;
    reference_missing_sop = 0;
    reference_missing_eop = 0;
    failed_close_held = 0;
    failed_close_partial = 0;
    lost_close_held = 0;
    lost_close_partial = 0;
    failed_after_idle_close = 0;
    lost_after_idle_close = 0;
    lost_after_failed_close = 0;
  endtask

  task automatic check_count(input string name, input int got, input int want);
    if (got != want) fail($sformatf("%s is %0d, expected %0d", name, got, want));
  endtask

  // Run until the client port has taken every expected word
  task automatic wait_empty(input int limit);
    int timeout;
    timeout = 0;
    while ((expected_total > 0 || client_rx_valid) && timeout < limit) begin
      run_cycles(1);
      timeout++;
    end
  endtask

  // Close the last burst and wait until every expected word has left
  task automatic drain(input string name);
    send_idle();
    send_idle();
    send_queued();
    wait_empty(2000);
    run_cycles(40);
    if (expected_total != 0) fail($sformatf("%s: %0d words never left", name, expected_total));
    check_count({name, ": FIFO overflow events"}, overflow_events, 0);
    check_count({name, ": region full events"}, region_full_events, 0);
    check_count({name, ": bad channel events"}, bad_channel_events, 0);
    check_count({name, ": spacing events"}, spacing_events, 0);
    check_count({name, ": DIP-4 events"}, dip4_events, reference_dip4_errors);
    check_count({name, ": lock losses"}, lock_losses, reference_lock_losses);
    check_count({name, ": missing sop events"}, missing_sop_events, reference_missing_sop);
    check_count({name, ": missing eop events"}, missing_eop_events, reference_missing_eop);
  endtask

  // Start the sender with the block just out of reset and lock on its first alignment cycle
  task automatic start_line();
    reference_reset();
    for (int n = 0; n < 4; n++) begin
      lane_disparity[n] = 1'b0;
      lane_bits[n] = {};
      for (int b = 0; b < lane_delay[n]; b++) lane_bits[n].push_back(1'b0);
    end
    line_queue = {};
    cycle = 0;
    sending = 1;
    run_cycles(30);
    if (!lock) fail("no deskew lock on the first alignment cycle");
  endtask

  // Reset the block while the line runs on, and relock on the next alignment cycle
  // The release is moved by one lane cycle until clk_half has the other phase
  // against the line.
  task automatic reset_in_traffic();
    bit phase_before;
    phase_before = lane_phase[0] ^ cycle[0];
    for (int parity = 0; parity < 2; parity++) begin
      while (cycle % ALIGN_PERIOD != ALIGN_PERIOD / 2) run_cycles(1);
      rst_n = 1'b0;
      reference_reset();
      run_cycles(4);
      while (cycle % 2 != parity) run_cycles(1);
      rst_n = 1'b1;
      while (cycle % ALIGN_PERIOD != 20) run_cycles(1);
      if (!lock) fail("no deskew lock after the reset");
      if ((lane_phase[0] ^ cycle[0]) != phase_before) break;
    end
    if ((lane_phase[0] ^ cycle[0]) == phase_before) fail("the reset did not turn the clk_half phase over");
  endtask

  // Case 1: back-to-back 64-byte bursts with the client always ready
  task automatic case_back_to_back(input int bursts);
    int remaining [CHANNELS];
    int start_cycle;
    $display("case 1: %0d back-to-back 64-byte bursts on %0d channels", bursts, BUSY_CHANNELS);
    begin_case("case 1, back-to-back 64-byte bursts");
    reset_counters();
    for (int channel = 0; channel < CHANNELS; channel++) remaining[channel] = 0;
    start_cycle = cycle;
    for (int burst = 0; burst < bursts; burst++) begin
      int channel;
      bit sop;
      channel = $urandom_range(BUSY_CHANNELS - 1);
      sop = remaining[channel] == 0;
      if (sop) remaining[channel] = $urandom_range(4, 1);
      remaining[channel]--;
      send_burst(channel, sop, 32, remaining[channel] == 0 ? 2'b10 : 2'b00);
      if (burst == 0) fill_pairs = 0;
      while (line_queue.size() > 40) run_cycles(1);
      if (burst % 500 == 499)
        $display("  %0d bursts sent, %0d words taken, FIFO peak %0d", burst + 1, words_taken, fifo_peak);
    end

    // Finish the open packets
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (remaining[channel] > 0) send_burst(channel, 0, 32, 2'b10);
      while (line_queue.size() > 40) run_cycles(1);
    end
    while (line_queue.size() > 2) run_cycles(1);
    $display("  %0d bursts in %0d lane cycles, %0d idle pairs between them", bursts_sent, cycle - start_cycle,
             fill_pairs);
    check_count("case 1: idle pairs between bursts", fill_pairs, 0);
    drain("case 1");
    check_count("case 1: words taken", words_taken, words_sent);
    $display("  %0d words taken of %0d sent, FIFO peak %0d of 4, %0d overflow events", words_taken, words_sent,
             fifo_peak, overflow_events);
    end_case();
  endtask

  // Case 2: bursts at the exact rule A spacing, pairs on both words
  task automatic case_rule_a(input int bursts);
    int lengths [8] = '{1, 4, 5, 8, 9, 21, 3, 7};
    int length_count [8];
    bit open [CHANNELS];
    $display("case 2: %0d bursts of 1, 4, 5, 8, 9, 21, 3 and 7 words at the rule A limit", bursts);
    begin_case("case 2, bursts at the rule A limit");
    reset_counters();
    length_count = '{default: 0};
    for (int channel = 0; channel < CHANNELS; channel++) open[channel] = 0;
    for (int burst = 0; burst < bursts; burst++) begin
      int         pick;
      int         channel;
      int         words;
      logic [1:0] eops;
      pick = $urandom_range(7);
      words = lengths[pick];
      length_count[pick]++;
      channel = $urandom_range(CHANNELS / 2 - 1);
      if (words == 8 && $urandom_range(1) == 1) eops = 2'b00;
      else if (words == 5 || words == 21) eops = 2'b11;
      else eops = $urandom_range(1) == 1 ? 2'b11 : 2'b10;
      send_burst(channel, !open[channel], words, eops);
      if (burst == 0) fill_pairs = 0;
      open[channel] = eops == 2'b00;
      while (line_queue.size() > 40) run_cycles(1);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (open[channel]) send_burst(channel, 0, 8, 2'b10);
    end
    while (line_queue.size() > 2) run_cycles(1);
    check_count("case 2: idle pairs between bursts", fill_pairs, 0);
    drain("case 2");
    check_count("case 2: words taken", words_taken, words_sent);
    if (pairs_on_word[0] == 0 || pairs_on_word[1] == 0) fail("case 2 did not put pairs on both words");
    $display("  bursts by length 1:%0d 4:%0d 5:%0d 8:%0d 9:%0d 21:%0d 3:%0d 7:%0d", length_count[0],
             length_count[1], length_count[2], length_count[3], length_count[4], length_count[5],
             length_count[6], length_count[7]);
    $display("  %0d words taken, pairs on word 0: %0d, on word 1: %0d, FIFO peak %0d of 4", words_taken,
             pairs_on_word[0], pairs_on_word[1], fifo_peak);
    end_case();
  endtask

  // Case 3: latency from the first symbol of the pair at the earliest lane to client_rx_valid
  real latency_worst [2];

  task automatic measure_latency(input bit pair_on_word1, input int words, input bit next_burst = 0);
    int timeout;
    string where;
    string follow;
    while (cycle % ALIGN_PERIOD != ALIGN_PERIOD - 60) run_cycles(1);
    send_queued();
    wait_empty(40);

    // Put the alignment cycle between the pair and the payload
    while (cycle % ALIGN_PERIOD != ALIGN_PERIOD - 1) run_cycles(1);
    if (pair_on_word1) push_word(16'h1C1C, 1'b1, 1'b1, 0);
    latency_marker_next = 1;
    send_burst(LATENCY_CHANNEL, 1, words, 2'b10);
    send_idle();

    // Put the next burst's control word on word 1, one pad after the idle pair
    if (next_burst) begin
      push_word(16'h1C1C, 1'b1, 1'b1, 0);
      send_burst(3, 1, 8, 2'b10);
      send_idle();
    end

    timeout = 0;
    while ((latency_marker_next || latency_armed) && timeout < 200) begin
      run_cycles(1);
      timeout++;
    end
    if (latency_armed || latency_marker_next) begin
      fail("latency burst never reached the client port");
      latency_armed = 0;
      latency_marker_next = 0;
      return;
    end
    where = latency_start_on_half ? "on a clk_half edge" : "between clk_half edges";
    follow = "idle pair";
    if (next_burst) follow = "idle pair, pad and 8-word burst";
    $display("  pair on word %0d, %0d-word burst, %s, start %s: %4.1f clk_half cycles (%0d lane cycles)",
             pair_on_word1, words, follow, where, latency_measured, int'(2 * latency_measured));
    if (pair_on_word1 && latency_measured > latency_worst[latency_start_on_half])
      latency_worst[latency_start_on_half] = latency_measured;
    // Compare whole lane cycles, since the division leaves a rounding error
    if (int'(2 * latency_measured) > int'(2 * LATENCY_LIMIT))
      fail($sformatf("latency %0.1f clk_half cycles is over the limit of %0.1f", latency_measured, LATENCY_LIMIT));
  endtask

  task automatic case_latency();
    $display("case 3: receive latency, lane delays %0d %0d %0d %0d bits, alignment cycle between pair and payload",
             lane_delay[0], lane_delay[1], lane_delay[2], lane_delay[3]);
    begin_case("case 3, receive latency");
    reset_counters();
    measure_latency(1, 1);
    measure_latency(1, 4);
    measure_latency(1, 8);
    measure_latency(1, 9);
    measure_latency(1, 32);
    measure_latency(1, 8, 1);
    measure_latency(0, 4);
    measure_latency(0, 8);
    drain("case 3");
    end_case();
  endtask

  // Case 4: a DIP-4 failure and a lock loss end the packet with err
  task automatic lose_lock_after(input int payload_words, input int channel);
    // Line the burst up so that the given number of its words precede the missing alignment cycle
    while (cycle % ALIGN_PERIOD != ALIGN_PERIOD - 60) run_cycles(1);
    send_queued();
    while (cycle % ALIGN_PERIOD != ALIGN_PERIOD - 1 - payload_words / 2) run_cycles(1);
    skip_alignment = 1;
    send_burst(channel, 1, 32, 2'b00);
    run_cycles(40);
    if (lock) fail("deskew kept its lock without the alignment cycle");
    run_cycles(ALIGN_PERIOD);
    if (!lock) fail("no deskew lock on the next alignment cycle");
  endtask

  // Send a burst and one idle pair so that the missing alignment cycle comes right after the pair
  task automatic lose_lock_after_idle(input int channel, input int words, input logic [1:0] eops);
    int cycles;
    cycles = (4 * ((words + 3) / 4) > words + 2 ? 4 * ((words + 3) / 4) : words + 2) / 2 + 1;
    while (cycle % ALIGN_PERIOD != ALIGN_PERIOD - 60) run_cycles(1);
    send_queued();
    while (cycle % ALIGN_PERIOD != ALIGN_PERIOD - cycles) run_cycles(1);
    skip_alignment = 1;
    send_burst(channel, 1, words, eops);
    send_idle();
    run_cycles(40);
    if (lock) fail("deskew kept its lock without the alignment cycle");
    run_cycles(ALIGN_PERIOD);
    if (!lock) fail("no deskew lock on the next alignment cycle");
  endtask

  task automatic case_errors();
    $display("case 4: DIP-4 failures and lock losses in mid-burst");
    begin_case("case 4, DIP-4 failure and lock loss");
    reset_counters();

    // Fail the control word that closes a burst of whole words, with another packet open
    send_burst(10, 1, 32, 2'b00);
    send_burst(11, 1, 16, 2'b00);
    corrupt_next = 1;
    send_burst(10, 0, 32, 2'b00);
    send_burst(10, 0, 8, 2'b10);
    send_burst(11, 0, 8, 2'b10);

    // Fail it after a partial word, then after an idle pair
    send_burst(12, 1, 13, 2'b10);
    corrupt_next = 1;
    send_idle();
    corrupt_next = 1;
    send_idle();
    send_burst(10, 1, 5, 2'b11);

    // Fail the control word after an idle pair that closed a burst
    send_burst(17, 1, 8, 2'b00);
    send_idle();
    corrupt_next = 1;
    send_burst(18, 1, 4, 2'b10);
    send_burst(17, 0, 8, 2'b10);
    send_burst(19, 1, 5, 2'b11);
    send_idle();
    corrupt_next = 1;
    send_idle();

    // Put stray payload words between an idle pair that closed a burst and the next pair
    send_burst(22, 1, 6, 2'b10);
    send_idle();
    send_stray(2);
    send_burst(23, 1, 4, 2'b10);
    drain("case 4 DIP-4");
    $display("  %0d DIP-4 failures, %0d with a held word, %0d with a partial word, %0d after an idle close",
             dip4_events, failed_close_held, failed_close_partial, failed_after_idle_close);
    if (failed_close_held == 0 || failed_close_partial == 0)
      fail("DIP-4 failures did not meet both a held and a partial word");
    check_count("case 4: DIP-4 failures after an idle close", failed_after_idle_close, 2);

    // Lose the lock with a held word and with a partial word, and another packet open
    reset_counters();
    send_burst(13, 1, 8, 2'b00);
    lose_lock_after(8, 14);
    send_burst(13, 0, 8, 2'b10);
    send_burst(14, 1, 4, 2'b10);
    send_burst(15, 1, 16, 2'b00);
    lose_lock_after(10, 16);
    send_burst(15, 0, 8, 2'b10);
    send_burst(16, 1, 9, 2'b11);

    // Lose the lock right after an idle pair that closed a burst
    lose_lock_after_idle(20, 8, 2'b00);
    send_burst(20, 0, 8, 2'b10);
    lose_lock_after_idle(21, 5, 2'b11);
    drain("case 4 lock loss");
    $display("  %0d lock losses, %0d with a held word, %0d with a partial word, %0d after an idle close",
             lock_losses, lost_close_held, lost_close_partial, lost_after_idle_close);
    if (lost_close_held == 0 || lost_close_partial == 0)
      fail("lock losses did not meet both a held and a partial word");
    check_count("case 4: lock losses after an idle close", lost_after_idle_close, 2);
    end_case();
  endtask

  // Case 5: packets of one burst each, with exactly one idle pair between bursts
  task automatic case_idle_pair(input int bursts, input int words);
    string name;
    name = $sformatf("case 5, %0d-byte packets with one idle pair", 2 * words);
    $display("case 5: %0d-byte packets with one idle pair between bursts, %0d bursts with pairs on each word",
             2 * words, bursts);
    begin_case(name);
    for (int pair_word = 0; pair_word < 2; pair_word++) begin
      int on_word [2];
      string part;
      part = $sformatf("%s, pairs on word %0d", name, pair_word);
      send_queued();
      reset_counters();

      // Shift the stream by one word to put the pairs on word 1
      if (pair_word == 1) push_word(16'h1C1C, 1'b1, 1'b1, 0);
      for (int burst = 0; burst < bursts; burst++) begin
        send_burst($urandom_range(BUSY_CHANNELS - 1), 1, words, 2'b10);
        send_idle();
        while (line_queue.size() > 40) run_cycles(1);
        if (burst % 250 == 249)
          $display("  pairs on word %0d: %0d bursts sent, %0d words taken, FIFO peak %0d, %0d overflow events",
                   pair_word, burst + 1, words_taken, fifo_peak, overflow_events);
      end
      while (line_queue.size() > 2) run_cycles(1);
      on_word = pairs_on_word;
      check_count({part, ": idle pairs added by the sender"}, fill_pairs, 0);
      check_count({part, ": pairs on the other word"}, on_word[1 - pair_word], 0);
      drain(part);
      check_count({part, ": words taken"}, words_taken, words_sent);
      check_count({part, ": packet ends taken"}, eop_words_taken, bursts_sent);
      $display("  pairs on word %0d: %0d bursts, %0d words taken of %0d sent, %0d packet ends", pair_word,
               bursts_sent, words_taken, words_sent, eop_words_taken);
      $display("  pairs on word %0d: FIFO peak %0d of 4, %0d overflow events", pair_word, fifo_peak, overflow_events);
    end
    end_case();
  endtask

  // Case 6: idle pairs that fail DIP-4 back to back, with packets open across them
  task automatic case_failing_idle(input int pairs);
    $display("case 6: %0d idle pairs in a row that fail DIP-4, two packets open across them", pairs);
    begin_case("case 6, failing idle pairs back to back");
    send_queued();
    reset_counters();
    send_burst(5, 1, 32, 2'b00);
    send_burst(12, 1, 24, 2'b00);
    fifo_trace_armed = 1;
    for (int pair = 0; pair < pairs; pair++) begin
      corrupt_next = 1;
      send_idle();
    end

    // Open a packet at once after the run, then end the open ones
    send_burst(9, 1, 20, 2'b10);
    send_burst(5, 0, 10, 2'b10);
    send_burst(12, 0, 8, 2'b11);
    drain("case 6");
    $display("  %0d DIP-4 failures, FIFO peak %0d of 4, %0d overflow events", dip4_events, fifo_peak,
             overflow_events);
    end_case();
  endtask

  // Case 7: a one-word packet and an idle pair that fails DIP-4, three lane cycles a round
  localparam int ROUND_OPEN_CHANNEL = 30;
  localparam int ROUND_UNUSED_CHANNEL = 14;
  localparam int ROUND_SHIFT_CHANNEL = 31;
  int round_channels [5] = '{3, 8, 17, 26, 29};

  task automatic case_short_failing(input int rounds, input int parts);
    int good_sent;
    int start_cycle;
    $display("case 7: %0d rounds of a one-word packet and an idle pair that fails DIP-4 on %0d channels, then good packets",
             rounds, $size(round_channels));
    begin_case("case 7, a failing idle pair after every one-word burst");
    send_queued();
    reset_counters();
    good_words_skip_channel = ROUND_OPEN_CHANNEL;
    good_sent = 0;

    // Keep a packet open across the rounds
    send_burst(ROUND_OPEN_CHANNEL, 1, 32, 2'b00);
    start_cycle = cycle;
    for (int part = 0; part < parts; part++) begin

      // Move the pairs to the other word with a three-word packet
      if (part > 0) begin
        send_burst(ROUND_SHIFT_CHANNEL, 1, 3, 2'b10);
        send_idle();
        good_sent++;
      end
      for (int round = 0; round < rounds / parts; round++) begin
        round_next = 1;
        send_burst(round_channels[(part * rounds / parts + round) % $size(round_channels)], 1, 1,
                   round % 2 == 0 ? 2'b10 : 2'b11);
        corrupt_next = 1;
        send_idle();
        while (line_queue.size() > 40) run_cycles(1);
      end
      $display("  part %0d: %0d rounds sent, %0d words taken, FIFO peak %0d, %0d overflow events", part,
               (part + 1) * (rounds / parts), words_taken, fifo_peak, overflow_events);
    end

    // Good packets at once after the last round, on the same channels and on an unused one
    foreach (round_channels[i]) send_burst(round_channels[i], 1, 32, 2'b00);
    send_burst(ROUND_UNUSED_CHANNEL, 1, 32, 2'b00);
    foreach (round_channels[i]) send_burst(round_channels[i], 0, 9 + i, 2'b11);
    send_burst(ROUND_UNUSED_CHANNEL, 0, 8, 2'b10);
    send_burst(ROUND_OPEN_CHANNEL, 0, 8, 2'b10);
    foreach (round_channels[i]) send_burst(round_channels[i], 1, 5, 2'b10);
    foreach (round_channels[i]) good_sent += 8 + (9 + i + 3) / 4 + 2;
    good_sent += 8 + 2;
    while (line_queue.size() > 2) run_cycles(1);
    $display("  %0d lane cycles from the first round to the last good packet, %0d idle pairs added",
             cycle - start_cycle, fill_pairs);
    check_count("case 7: idle pairs added by the sender", fill_pairs, 0);
    foreach (round_pairs[word, phase])
      if (round_pairs[word][phase] == 0)
        fail($sformatf("case 7: no round with its pair on word %0d in lane phase %0d", word, phase));
    $display("  rounds by pair word and clk_half phase: word 0 %0d and %0d, word 1 %0d and %0d",
             round_pairs[0][0], round_pairs[0][1], round_pairs[1][0], round_pairs[1][1]);
    drain("case 7");
    check_count("case 7: words of the good packets taken", good_words_taken, good_sent);
    $display("  %0d DIP-4 failures, %0d words taken of %0d sent, %0d of %0d words of the good packets",
             dip4_events, words_taken, words_sent, good_words_taken, good_sent);
    $display("  FIFO peak %0d of 4, %0d overflow events", fifo_peak, overflow_events);
    good_words_skip_channel = -1;
    end_case();
  endtask

  // Case 8: random legal mixes of bursts, idle pairs and DIP-4 failures
  localparam int MIX_CHANNELS = 8;
  localparam int MIX_SEGMENT_PAIRS = 250;

  task automatic case_random_mix(input int pairs);
    bit open [MIX_CHANNELS];
    int sent;
    int good_bursts;
    int failing_bursts;
    int good_idles;
    int failing_idles;
    int idle_runs;
    int start_cycle;
    int next_report;
    int next_mix;
    int dense_segments;
    bit dense;
    bit last_short;
    $display("case 8: %0d pairs of random legal mixes with DIP-4 failures on %0d channels", pairs, MIX_CHANNELS);
    begin_case("case 8, random mix with DIP-4 failures");
    send_queued();
    reset_counters();
    open = '{default: 0};
    sent = 0;
    good_bursts = 0;
    failing_bursts = 0;
    good_idles = 0;
    failing_idles = 0;
    idle_runs = 0;
    next_report = 1000;
    next_mix = 0;
    dense_segments = 0;
    dense = 0;
    last_short = 0;
    start_cycle = cycle;
    while (sent < pairs) begin
      int pick;

      // Draw the mix anew every segment. A dense one follows most good bursts of 1 to 4 words with a
      // failing idle pair, which writes the most entries per lane cycle that the rules allow.
      if (sent >= next_mix) begin
        dense = $urandom_range(1);
        dense_segments += int'(dense);
        next_mix += MIX_SEGMENT_PAIRS;
      end
      pick = $urandom_range(99);
      if (dense) pick = last_short ? (pick < 90 ? 80 : 60) : (pick < 80 ? 20 : pick);
      last_short = 0;
      if (pick < 50) begin
        int         channel;
        int         words;
        bit         ends;
        logic [1:0] eops;

        // A non-end burst is one whole block, an end burst 1 to 8 words
        channel = $urandom_range(MIX_CHANNELS - 1);
        ends = dense || $urandom_range(2) != 0;
        words = !ends ? 8 : dense ? $urandom_range(4, 1) : $urandom_range(8, 1);
        eops = !ends ? 2'b00 : $urandom_range(1) == 1 ? 2'b11 : 2'b10;
        if (pick < 12) begin
          corrupt_next = 1;
          failing_bursts++;
        end else begin
          good_bursts++;
          last_short = words <= 4;
        end
        send_burst(channel, !open[channel], words, eops);
        open[channel] = !ends;
        sent++;
      end else if (pick < 70) begin
        send_idle();
        good_idles++;
        sent++;
      end else if (pick < 92) begin
        corrupt_next = 1;
        send_idle();
        failing_idles++;
        sent++;
      end else begin
        int count;
        count = $urandom_range(4, 2);
        for (int i = 0; i < count; i++) begin
          corrupt_next = $urandom_range(1);
          if (corrupt_next) failing_idles++;
          else good_idles++;
          send_idle();
        end
        idle_runs++;
        sent += count;
      end
      while (line_queue.size() > 40) run_cycles(1);
      if (sent >= next_report) begin
        next_report += 1000;
        $display("  %0d pairs sent, %0d words taken, FIFO peak %0d, %0d overflow events", sent, words_taken,
                 fifo_peak, overflow_events);
      end
    end

    // End the sender's open packets
    for (int channel = 0; channel < MIX_CHANNELS; channel++)
      if (open[channel]) send_burst(channel, 0, 8, 2'b10);
    while (line_queue.size() > 2) run_cycles(1);
    check_count("case 8: idle pairs added by the sender", fill_pairs, 0);
    if (pairs_on_word[0] == 0 || pairs_on_word[1] == 0) fail("case 8 did not put pairs on both words");
    $display("  %0d lane cycles: bursts %0d good and %0d failing, idle pairs %0d good and %0d failing, %0d idle runs",
             cycle - start_cycle, good_bursts, failing_bursts, good_idles, failing_idles, idle_runs);
    $display("  pairs on word 0: %0d, on word 1: %0d, %0d of %0d segments dense", pairs_on_word[0], pairs_on_word[1],
             dense_segments, (pairs + MIX_SEGMENT_PAIRS - 1) / MIX_SEGMENT_PAIRS);
    drain("case 8");
    $display("  %0d DIP-4 failures, %0d missing sop, %0d missing eop, %0d words taken", dip4_events,
             missing_sop_events, missing_eop_events, words_taken);
    $display("  FIFO peak %0d of 4, %0d overflow events", fifo_peak, overflow_events);
    end_case();
  endtask

  // Case 9: a lock loss right after an idle pair that fails DIP-4 and closes a short burst
  task automatic lose_lock_after_failed_idle(input int channel, input int words);
    int cycles;
    cycles = (4 * ((words + 3) / 4) > words + 2 ? 4 * ((words + 3) / 4) : words + 2) / 2 + 1;
    while (cycle % ALIGN_PERIOD != ALIGN_PERIOD - 60) run_cycles(1);
    send_queued();
    while (cycle % ALIGN_PERIOD != ALIGN_PERIOD - cycles) run_cycles(1);
    skip_alignment = 1;
    send_burst(channel, 1, words, 2'b10);
    corrupt_next = 1;
    send_idle();
    run_cycles(40);
    if (lock) fail("deskew kept its lock without the alignment cycle");
    run_cycles(ALIGN_PERIOD);
    if (!lock) fail("no deskew lock on the next alignment cycle");
  endtask

  task automatic case_lock_after_failure();
    $display("case 9: lock losses right after an idle pair that fails DIP-4 and closes a short burst");
    begin_case("case 9, lock loss after a failing idle pair");
    send_queued();
    reset_counters();

    // Keep a packet open across both, then start new packets on the closed channels
    send_burst(24, 1, 32, 2'b00);
    lose_lock_after_failed_idle(25, 1);
    lose_lock_after_failed_idle(26, 5);
    send_burst(24, 0, 8, 2'b10);
    send_burst(25, 1, 4, 2'b10);
    send_burst(26, 1, 9, 2'b11);
    drain("case 9");
    check_count("case 9: lock losses right after a failing idle pair", lost_after_failed_close, 2);
    $display("  %0d lock losses, %0d right after a failing idle pair that closed a burst, %0d missing eop events",
             lock_losses, lost_after_failed_close, missing_eop_events);
    end_case();
  endtask

  // Case 10: zero-word bursts back to back between an open packet and a good packet
  localparam int ZERO_OPEN_CHANNEL = 20;
  localparam int ZERO_MAX_PAIRS = 12;

  // Wait for 100 quiet lane cycles at the client port
  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    for (int waited = 0; quiet < 100 && waited < 3000; waited++) begin
      run_cycles(1);
      quiet = client_rx_valid ? 0 : quiet + 1;
    end
    if (quiet < 100) fail("the client port did not go quiet within 3000 lane cycles");
  endtask

  function automatic bit same_word(input client_word_t a, input client_word_t b);
    return a.data == b.data && a.header == b.header;
  endfunction

  // Compare the captured words of every channel with the reference, then clear it
  task automatic compare_captured(input string part);
    client_word_t got [$];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      got = captured.find(word) with (word.header[13:6] == 8'(channel));
      if (got.size() != expected[channel].size())
        fail($sformatf("%s: channel %0d got %0d words, expected %0d", part, channel, got.size(),
                       expected[channel].size()));
      foreach (got[i])
        if (i < expected[channel].size() && !same_word(got[i], expected[channel][i]))
          fail($sformatf("%s: channel %0d word %0d has header %h data %h, expected header %h data %h", part,
                         channel, i, got[i].header, got[i].data, expected[channel][i].header,
                         expected[channel][i].data));
    end
    for (int channel = 0; channel < CHANNELS; channel++) expected[channel] = {};
    expected_total = 0;
  endtask

  task automatic zero_word_run(input int pairs, input int pair_word, input int phase);
    string        part;
    int           good_channel;
    client_word_t good_words [$];
    client_word_t open_words [$];
    int           on_channel [256];
    string        elsewhere;
    int           errors_before;
    part = $sformatf("case 10, %0d zero-word pairs on word %0d, clk_half phase %0d", pairs, pair_word, phase);
    good_channel = pairs + 3;
    errors_before = errors;

    // Start clear of the alignment cycle, on the given clk_half phase
    send_queued();
    while (cycle % ALIGN_PERIOD < 20 || cycle % ALIGN_PERIOD > ALIGN_PERIOD - 200 || lane_phase[0] != phase)
      run_cycles(1);
    reset_counters();
    captured = {};
    captured_overflows = {};
    capture_client = 1;

    // Queue the whole stream before its first word goes out
    if (pair_word == 1) push_word(16'h1C1C, 1'b1, 1'b1, 0);
    send_burst(ZERO_OPEN_CHANNEL, 1, 16, 2'b00);
    for (int channel = 1; channel <= pairs; channel++) send_burst(channel, 1, 0, 2'b10);
    send_burst(good_channel, 1, 8, 2'b10);
    send_idle();
    send_queued();
    check_count({part, ": idle pairs added by the sender"}, fill_pairs, 0);
    check_count({part, ": pairs on the other word"}, pairs_on_word[1 - pair_word], 0);
    wait_quiet();

    // End the open packet so that the next run starts with none
    send_burst(ZERO_OPEN_CHANNEL, 0, 8, 2'b10);
    send_idle();
    send_queued();
    wait_quiet();
    capture_client = 0;

    // Take what the reference receiver expects and forget the rest
    good_words = expected[good_channel];
    open_words = expected[ZERO_OPEN_CHANNEL];
    check_count({part, ": words of the good packet in the reference"}, good_words.size(), 2);
    check_count({part, ": words of the open packet in the reference"}, open_words.size(), 6);
    if (open_words.size() == 6 && (!open_words[5].header[4] || open_words[5].header[0]))
      fail($sformatf("%s: the reference ends the open packet with header %h", part, open_words[5].header));

    // Compare every channel word by word with the reference
    on_channel = '{default: 0};
    foreach (captured[i]) on_channel[captured[i].header[13:6]]++;
    elsewhere = "";
    foreach (on_channel[channel]) begin
      if (on_channel[channel] == 0 || channel == good_channel || channel == ZERO_OPEN_CHANNEL) continue;
      elsewhere = {elsewhere, $sformatf(", %0d on channel %0d", on_channel[channel], channel)};
    end
    compare_captured(part);

    // Count each zero-word burst once, as a spacing error and as nothing else
    check_count({part, ": spacing events"}, spacing_events, pairs);
    check_count({part, ": FIFO overflow events"}, overflow_events, 0);
    check_count({part, ": missing sop events"}, missing_sop_events, 0);
    check_count({part, ": missing eop events"}, missing_eop_events, 0);
    check_count({part, ": bad channel events"}, bad_channel_events, 0);

    if (errors != errors_before) elsewhere = {elsewhere, ", FAILED"};
    $display("  %2d pairs, word %0d, phase %0d: %0d overflows, FIFO peak %0d, %0d spacing events, good packet %0d of 2 words on channel %0d, open packet %0d of 6 words on channel %0d%s",
             pairs, pair_word, phase, overflow_events, fifo_peak, spacing_events, on_channel[good_channel],
             good_channel, on_channel[ZERO_OPEN_CHANNEL], ZERO_OPEN_CHANNEL, elsewhere);
  endtask

  task automatic case_zero_word();
    int failed_runs;
    $display("case 10: 1 to %0d zero-word pairs back to back after an open packet on channel %0d, then a good 8-word packet",
             ZERO_MAX_PAIRS, ZERO_OPEN_CHANNEL);
    begin_case("case 10, zero-word bursts back to back");
    failed_runs = 0;
    for (int pairs = 1; pairs <= ZERO_MAX_PAIRS; pairs++)
      for (int pair_word = 0; pair_word < 2; pair_word++)
        for (int phase = 0; phase < 2; phase++) begin
          int errors_before;
          errors_before = errors;
          zero_word_run(pairs, pair_word, phase);
          if (errors != errors_before) failed_runs++;
        end
    $display("  %0d of %0d runs failed", failed_runs, 4 * ZERO_MAX_PAIRS);
    end_case();
  endtask

  // Case 11: bursts that break rule A fast enough to overflow the write FIFO
  // Every payload word carries its channel in the high byte and its place in
  // the channel's stream in the low byte, so that each word at the client port
  // can be traced to the packet that it was sent in.
  localparam int FAST_CHANNELS = 8;
  localparam int FAST_FIRST_CHANNEL = 1;
  localparam int FAST_OPEN_CHANNELS [2] = '{24, 25};

  int          fast_sequence [CHANNELS];
  logic [15:0] fast_packets [CHANNELS][$][$];
  logic [15:0] fast_packet_now [CHANNELS][$];

  function automatic logic [15:0] fast_word(input int channel);
    fast_sequence[channel]++;
    return {8'(channel), 8'(fast_sequence[channel])};
  endfunction

  // Send a burst with no pads after it, so that the next pair may break rule A
  task automatic send_tight_burst(input int channel, input bit sop, input int words, input logic [1:0] eops);
    send_pair(1, sop, 8'(channel));
    if (sop) fast_packet_now[channel] = {};
    for (int i = 0; i < words; i++) begin
      logic [15:0] payload;
      payload = fast_word(channel);
      dip4_accumulator = rotate(dip4_accumulator) ^ payload;
      push_word(payload, 1'b0, 1'b0, 0);
      fast_packet_now[channel].push_back(payload);
    end
    if (eops != 2'b00) fast_packets[channel].push_back(fast_packet_now[channel]);
    previous_eops = eops;
  endtask

  // Send a burst with its pads, for the packets before and after the fast part
  task automatic send_traced_burst(input int channel, input bit sop, input int words, input logic [1:0] eops);
    send_tight_burst(channel, sop, words, eops);
    for (int used = words + 2; used < 4 * ((words + 3) / 4); used++) push_word(16'h1C1C, 1'b1, 1'b1, 0);
  endtask

  // Check the client words of one run against what was sent
  task automatic check_traced(input string part, output int packets_clean, output int packets_error);
    logic [15:0] received [CHANNELS][$];
    bit          in_packet [CHANNELS];
    int          last_sequence [CHANNELS];
    packets_clean = 0;
    packets_error = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      received[channel] = {};
      in_packet[channel] = 0;
      last_sequence[channel] = 0;
    end
    foreach (captured[i]) begin
      int         channel;
      bit [13:0]  header;
      int         halves;
      header = captured[i].header;
      channel = int'(header[13:6]);
      if (channel >= CHANNELS) begin
        fail($sformatf("%s: word on channel %0d, header %h", part, channel, header));
        continue;
      end

      // Follow the packet from its sop word
      if (header[5]) begin
        if (in_packet[channel]) fail($sformatf("%s: channel %0d starts a packet inside another", part, channel));
        in_packet[channel] = 1;
        received[channel] = {};
      end else if (!in_packet[channel]) begin
        fail($sformatf("%s: channel %0d got a word outside any packet, header %h data %h", part, channel, header,
                       captured[i].data));
      end

      // Take the valid half words, which must all be of this channel and in order
      halves = header[4] && header[3:1] != 3'd0 ? (int'(header[3:1]) + 1) / 2 : 4;
      for (int h = 0; h < halves; h++) begin
        logic [15:0] half;
        half = captured[i].data[63 - 16 * h -: 16];
        if (half == 16'd0) continue;
        if (int'(half[15:8]) != channel)
          fail($sformatf("%s: a word of channel %0d arrived in a packet of channel %0d, data %h", part,
                         half[15:8], channel, captured[i].data));
        else if (int'(half[7:0]) <= last_sequence[channel])
          fail($sformatf("%s: channel %0d word %0d arrived after word %0d", part, channel, half[7:0],
                         last_sequence[channel]));
        else
          last_sequence[channel] = int'(half[7:0]);
        received[channel].push_back(half);
      end

      // A packet that ends without err must be exactly a packet that was sent
      if (header[4]) begin
        in_packet[channel] = 0;
        if (header[0]) begin
          packets_error++;
        end else begin
          bit found;
          found = 0;
          foreach (fast_packets[channel][k])
            if (received[channel].size() > 0 && fast_packets[channel][k].size() == received[channel].size()
                && fast_packets[channel][k][0] == received[channel][0]) begin
              found = 1;
              foreach (received[channel][w])
                if (received[channel][w] != fast_packets[channel][k][w]) found = 0;
            end
          if (found) packets_clean++;
          else fail($sformatf("%s: channel %0d ended a packet of %0d words without err that was not sent so",
                              part, channel, received[channel].size()));
        end
      end
    end
  endtask

  task automatic fast_run(input int bursts, input int pair_word, input int phase);
    string part;
    string verdict;
    bit    packet_open [CHANNELS];
    int    packets_clean;
    int    packets_error;
    int    errors_before;
    part = $sformatf("case 11, word %0d, clk_half phase %0d", pair_word, phase);
    errors_before = errors;

    // Start clear of the alignment cycle, on the given clk_half phase
    send_queued();
    while (cycle % ALIGN_PERIOD < 20 || cycle % ALIGN_PERIOD > ALIGN_PERIOD - 700 || lane_phase[0] != phase)
      run_cycles(1);
    reset_counters();
    captured = {};
    captured_overflows = {};
    capture_client = 1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      fast_sequence[channel] = 0;
      fast_packets[channel] = {};
      fast_packet_now[channel] = {};
      packet_open[channel] = 0;
    end

    // Open two long packets, then send short bursts whose pairs come too soon
    if (pair_word == 1) push_word(16'h1C1C, 1'b1, 1'b1, 0);
    foreach (FAST_OPEN_CHANNELS[k]) send_traced_burst(FAST_OPEN_CHANNELS[k], 1, 8, 2'b00);
    for (int burst = 0; burst < bursts; burst++) begin
      int channel;
      int words;
      bit ends;
      channel = FAST_FIRST_CHANNEL + $urandom_range(FAST_CHANNELS - 1);
      words = $urandom_range(3) == 0 ? $urandom_range(8, 2) : 1;
      ends = $urandom_range(3) != 0;
      send_tight_burst(channel, !packet_open[channel], words, ends ? 2'b10 : 2'b00);
      packet_open[channel] = !ends;
    end

    // Return to rule A, end every packet, and send one good packet on each channel
    // The idle pairs let the write FIFO drain before the good packets.
    repeat (8) send_idle();
    foreach (FAST_OPEN_CHANNELS[k]) send_traced_burst(FAST_OPEN_CHANNELS[k], 0, 8, 2'b10);
    for (int channel = FAST_FIRST_CHANNEL; channel < FAST_FIRST_CHANNEL + FAST_CHANNELS; channel++) begin
      if (packet_open[channel]) send_traced_burst(channel, 0, 4, 2'b10);
      send_traced_burst(channel, 1, 8, 2'b10);
    end
    send_idle();
    send_idle();
    send_queued();
    wait_quiet();
    capture_client = 0;
    for (int channel = 0; channel < CHANNELS; channel++) expected[channel] = {};
    expected_total = 0;

    // Check the words, then that the good packets after the fast part arrived whole
    check_traced(part, packets_clean, packets_error);
    for (int channel = FAST_FIRST_CHANNEL; channel < FAST_FIRST_CHANNEL + FAST_CHANNELS; channel++) begin
      client_word_t got [$];
      got = captured.find(word) with (word.header[13:6] == 8'(channel) && word.header[4]);
      if (got.size() == 0 || got[$].header[0] || got[$].data[63:56] != 8'(channel))
        fail($sformatf("%s: the good packet after the fast part did not end cleanly on channel %0d", part,
                       channel));
    end
    if (overflow_events == 0) fail($sformatf("%s: the stream never overflowed the write FIFO", part));
    if (spacing_events == 0) fail($sformatf("%s: no spacing event for the bursts that break rule A", part));
    verdict = errors != errors_before ? ", FAILED" : "";
    $display("  word %0d, phase %0d: %0d bursts, %0d overflows, %0d spacing events, %0d missing sop, %0d missing eop, %0d packets whole, %0d with err%s",
             pair_word, phase, bursts, overflow_events, spacing_events, missing_sop_events, missing_eop_events,
             packets_clean, packets_error, verdict);
  endtask

  task automatic case_fast(input int bursts);
    $display("case 11: %0d short bursts on %0d channels whose pairs break rule A, two packets open across them",
             bursts, FAST_CHANNELS);
    begin_case("case 11, write FIFO overflow");
    for (int pair_word = 0; pair_word < 2; pair_word++)
      for (int phase = 0; phase < 2; phase++)
        fast_run(bursts, pair_word, phase);
    end_case();
  endtask

  // Case 12: zero-word pairs after a good packet, which must not hold up its first word
  // The stream has no alignment cycle in it, and one can fall between its pair
  // and payload in the field, so the bound is the limit less one lane cycle.
  localparam int HELD_MAX_PAIRS = 16;
  localparam real HELD_LATENCY_BOUND = LATENCY_LIMIT - 0.5;

  real held_latency_worst;

  task automatic held_close_run(input int pairs, input int pair_word, input int phase);
    string        part;
    int           timeout;
    real          latency;
    bit           measured;
    string        verdict;
    int           errors_before;
    part = $sformatf("case 12, %0d zero-word pairs on word %0d, clk_half phase %0d", pairs, pair_word, phase);
    errors_before = errors;

    // Start clear of the alignment cycle, on the given clk_half phase
    send_queued();
    while (cycle % ALIGN_PERIOD < 20 || cycle % ALIGN_PERIOD > ALIGN_PERIOD - 200 || lane_phase[0] != phase)
      run_cycles(1);
    reset_counters();
    captured = {};
    captured_overflows = {};
    capture_client = 1;

    // Send the good packet, the zero-word pairs and the idle pair that ends them
    if (pair_word == 1) push_word(16'h1C1C, 1'b1, 1'b1, 0);
    latency_marker_next = 1;
    send_burst(LATENCY_CHANNEL, 1, 8, 2'b10);
    for (int channel = 1; channel <= pairs; channel++) send_burst(channel, 1, 0, 2'b10);
    send_idle();
    send_queued();
    check_count({part, ": idle pairs added by the sender"}, fill_pairs, 0);
    check_count({part, ": pairs on the other word"}, pairs_on_word[1 - pair_word], 0);

    // Wait for the first word of the good packet
    timeout = 0;
    while ((latency_marker_next || latency_armed) && timeout < 200) begin
      run_cycles(1);
      timeout++;
    end
    measured = !(latency_marker_next || latency_armed);
    latency = latency_measured;
    latency_marker_next = 0;
    latency_armed = 0;
    wait_quiet();
    capture_client = 0;

    // Compare every channel word by word with the reference
    check_count({part, ": words of the good packet in the reference"}, expected[LATENCY_CHANNEL].size(), 2);
    compare_captured(part);
    check_count({part, ": spacing events"}, spacing_events, pairs);
    check_count({part, ": FIFO overflow events"}, overflow_events, 0);

    // Hold the first word to the bound
    if (!measured) fail($sformatf("%s: the good packet never reached the client port", part));
    else if (int'(2 * latency) > int'(2 * HELD_LATENCY_BOUND))
      fail($sformatf("%s: first word after %0.1f clk_half cycles, over the bound of %0.1f", part, latency,
                     HELD_LATENCY_BOUND));
    if (measured && latency > held_latency_worst) held_latency_worst = latency;
    verdict = "";
    if (errors != errors_before) verdict = ", FAILED";
    $display("  %2d pairs, word %0d, phase %0d: first word after %4.1f clk_half cycles (%0d lane cycles)%s",
             pairs, pair_word, phase, latency, int'(2 * latency), verdict);
  endtask

  task automatic case_held_close();
    int failed_runs;
    $display("case 12: a good 8-word packet, then 1 to %0d zero-word pairs and an idle pair, bound %0.1f clk_half cycles",
             HELD_MAX_PAIRS, HELD_LATENCY_BOUND);
    begin_case("case 12, zero-word pairs after a good packet");
    held_latency_worst = 0.0;
    failed_runs = 0;
    for (int pairs = 1; pairs <= HELD_MAX_PAIRS; pairs++)
      for (int pair_word = 0; pair_word < 2; pair_word++)
        for (int phase = 0; phase < 2; phase++) begin
          int errors_before;
          errors_before = errors;
          held_close_run(pairs, pair_word, phase);
          if (errors != errors_before) failed_runs++;
        end
    $display("  %0d of %0d runs failed, worst first word after %0.1f clk_half cycles", failed_runs,
             4 * HELD_MAX_PAIRS, held_latency_worst);
    end_case();
  endtask

  initial begin
    int seed;
    int passed;
    int rounds;
    int round_parts;
    int mix_pairs;
    int fast_bursts;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 320;
    if (!$value$plusargs("round_parts=%d", round_parts)) round_parts = 4;
    if (!$value$plusargs("mix_pairs=%d", mix_pairs)) mix_pairs = 6000;
    if (!$value$plusargs("fast_bursts=%d", fast_bursts)) fast_bursts = 120;
    void'($urandom(seed));
    $display("rx_path test, CHANNELS %0d, seed %0d", CHANNELS, seed);
    latency_worst = '{0.0, 0.0};

    // Release the reset with the line quiet, then start the sender
    repeat (4) @(negedge clk_lane);
    rst_n = 1'b1;
    repeat (8) @(negedge clk_lane);
    start_line();
    $display("deskew locked, lane delays %0d %0d %0d %0d bits", lane_delay[0], lane_delay[1], lane_delay[2],
             lane_delay[3]);

    case_back_to_back(2000);
    case_rule_a(600);
    case_latency();
    case_errors();
    case_idle_pair(1000, 30);
    case_idle_pair(1000, 2);
    case_failing_idle(700);

    // Again with the other clk_half phase
    reset_in_traffic();
    $display("block reset in traffic, clk_half phase turned over");
    case_latency();
    case_rule_a(200);
    case_short_failing(rounds, round_parts);

    // Start the random mix and the lock losses from a fresh block
    reset_in_traffic();
    $display("block reset in traffic, clk_half phase turned over");
    case_random_mix(mix_pairs);
    reset_in_traffic();
    $display("block reset in traffic, clk_half phase turned over");
    case_lock_after_failure();
    reset_in_traffic();
    $display("block reset in traffic, clk_half phase turned over");
    case_zero_word();
    case_fast(fast_bursts);
    case_held_close();

    $display("worst latency, pair on word 1: %0.1f clk_half cycles starting on a clk_half edge, %0.1f between edges",
             latency_worst[1], latency_worst[0]);
    $display("worst latency after zero-word pairs: %0.1f clk_half cycles, bound %0.1f", held_latency_worst,
             HELD_LATENCY_BOUND);
    $display("limit %0.1f, budget %0.1f", LATENCY_LIMIT, LATENCY_BUDGET);
    if (latency_worst[0] == 0.0 || latency_worst[1] == 0.0) fail("latency was not measured on both clk_half phases");
    passed = 0;
    foreach (case_passed[i]) passed += int'(case_passed[i]);
    $display("%0d passed, %0d failed", passed, case_passed.size() - passed);
    if (errors == 0) $display("PASS rx_path, %0d lane cycles", cycle);
    else $display("FAIL rx_path with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL rx_path, watchdog");
    $finish;
  end

endmodule
