// Transmit path unit test

`timescale 1ns/1ps

module tx_path_tb;

  localparam int CHANNELS = 64;
  localparam real LANE_PERIOD = 10.288;

  // Clocks and resets
  logic        clk_lane = 1'b0;
  logic        rst_n = 1'b0;
  logic        clk_lane_gated;
  logic        clk_half;
  logic        clk_qtr;
  logic        clk_ring_muxed;
  logic        rst_lane_n;
  logic        rst_half_n;
  logic        rst_qtr_n;
  logic        rst_ring_n;
  logic [1:0]  lane_phase;
  logic        client_half_phase;

  // Client TX port
  logic [63:0] client_tx_data = '0;
  logic [13:0] client_tx_header = '0;
  logic        client_tx_valid = 1'b0;
  logic        client_tx_ready;

  // Between the units
  logic [CHANNELS*3-1:0] sendable_blocks;
  logic        burst_command_valid;
  logic [7:0]  burst_command_channel;
  logic [2:0]  burst_command_blocks;
  logic        burst_command_ready;
  logic        burst_word_valid;
  logic [63:0] burst_word_data;
  logic        burst_word_first;
  logic [7:0]  burst_word_channel;
  logic        burst_word_sop;
  logic        burst_word_last;
  logic        burst_word_eop;
  logic [2:0]  burst_word_vbytes;
  logic        burst_word_error;
  logic        burst_word_space;
  logic        event_tx_bad_channel;

  // Status engine side
  logic        credit_toggle = 1'b0;
  logic [3:0]  credit_valid = '0;
  logic [31:0] credit_channel = '0;
  logic [7:0]  credit_status = '0;
  logic        credit_zero = 1'b0;
  logic [7:0]  status_out_byte = '0;
  logic        status_out_toggle = 1'b0;
  logic        status_taken_toggle;
  logic        pair_received = 1'b0;

  // Configuration
  logic        cfg_tx_enable = 1'b1;
  logic [3:0]  cfg_maxburst1 = 4'd4;
  logic [3:0]  cfg_maxburst2 = 4'd2;

  // Line
  logic [31:0] lane_byte;
  logic [3:0]  lane_k;
  logic [9:0]  symbol_out [4];

  always #(LANE_PERIOD / 2) clk_lane = !clk_lane;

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

  tx_buffer #(.CHANNELS(CHANNELS)) u_tx_buffer (
    .clk_half             (clk_half),
    .rst_half_n           (rst_half_n),
    .test_mode            (1'b0),
    .client_tx_data       (client_tx_data),
    .client_tx_header     (client_tx_header),
    .client_tx_valid      (client_tx_valid),
    .client_tx_ready      (client_tx_ready),
    .sendable_blocks      (sendable_blocks),
    .burst_command_valid  (burst_command_valid),
    .burst_command_channel(burst_command_channel),
    .burst_command_blocks (burst_command_blocks),
    .burst_command_ready  (burst_command_ready),
    .burst_word_valid     (burst_word_valid),
    .burst_word_data      (burst_word_data),
    .burst_word_first     (burst_word_first),
    .burst_word_channel   (burst_word_channel),
    .burst_word_sop       (burst_word_sop),
    .burst_word_last      (burst_word_last),
    .burst_word_eop       (burst_word_eop),
    .burst_word_vbytes    (burst_word_vbytes),
    .burst_word_error     (burst_word_error),
    .burst_word_space     (burst_word_space),
    .event_tx_bad_channel (event_tx_bad_channel)
  );

  tx_sched #(.CHANNELS(CHANNELS)) u_tx_sched (
    .clk_half             (clk_half),
    .rst_half_n           (rst_half_n),
    .test_mode            (1'b0),
    .sendable_blocks      (sendable_blocks),
    .burst_command_ready  (burst_command_ready),
    .burst_command_valid  (burst_command_valid),
    .burst_command_channel(burst_command_channel),
    .burst_command_blocks (burst_command_blocks),
    .credit_toggle        (credit_toggle),
    .credit_valid         (credit_valid),
    .credit_channel       (credit_channel),
    .credit_status        (credit_status),
    .credit_zero          (credit_zero),
    .cfg_tx_enable        (cfg_tx_enable),
    .cfg_maxburst1        (cfg_maxburst1),
    .cfg_maxburst2        (cfg_maxburst2)
  );

  tx_word u_tx_word (
    .clk_lane_gated     (clk_lane_gated),
    .rst_lane_n         (rst_lane_n),
    .clk_half           (clk_half),
    .rst_half_n         (rst_half_n),
    .burst_word_valid   (burst_word_valid),
    .burst_word_data    (burst_word_data),
    .burst_word_first   (burst_word_first),
    .burst_word_channel (burst_word_channel),
    .burst_word_sop     (burst_word_sop),
    .burst_word_last    (burst_word_last),
    .burst_word_eop     (burst_word_eop),
    .burst_word_vbytes  (burst_word_vbytes),
    .burst_word_error   (burst_word_error),
    .burst_word_space   (burst_word_space),
    .status_out_byte    (status_out_byte),
    .status_out_toggle  (status_out_toggle),
    .status_taken_toggle(status_taken_toggle),
    .pair_received      (pair_received),
    .lane_byte          (lane_byte),
    .lane_k             (lane_k)
  );

  for (genvar n = 0; n < 4; n++) begin : g_lane
    tx_lane u_tx_lane (
      .clk_lane_gated(clk_lane_gated),
      .rst_lane_n    (rst_lane_n),
      .in_byte       (lane_byte[31-8*n -: 8]),
      .in_k          (lane_k[3-n]),
      .symbol_out    (symbol_out[n])
    );
  end

  // ------------------------------------------------------------------
  // Bookkeeping

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  // Expected packets per channel
  typedef struct {
    byte unsigned data[$];
    bit           error;
    bit           cut;
  } packet_t;

  packet_t expected[CHANNELS][$];
  int      packets_sent = 0;
  int      packets_received = 0;
  int      bad_words_sent = 0;
  int      bad_events = 0;

  // Client words waiting for the port
  logic [63:0] word_data_queue[$];
  logic [13:0] word_header_queue[$];

  function automatic logic [13:0] header(input int channel, input bit sop, input bit eop,
                                         input int vbytes, input bit error);
    return {8'(channel), sop, eop, 3'(vbytes), error};
  endfunction

  // Queue a packet as client words
  task automatic send_packet(input int channel, input int length, input bit error);
    packet_t packet;
    int words;
    words = (length + 7) / 8;
    for (int i = 0; i < length; i++) begin
      packet.data.push_back(8'($urandom));
    end
    packet.error = error;
    expected[channel].push_back(packet);
    packets_sent++;
    for (int w = 0; w < words; w++) begin
      logic [63:0] data;
      bit last;
      int valid;
      last = (w == words - 1);
      valid = last ? length - 8 * w : 8;
      data = '0;
      for (int b = 0; b < 8; b++) begin
        if (b < valid) begin
          data[63-8*b -: 8] = packet.data[8*w+b];
        end else begin
          data[63-8*b -: 8] = 8'($urandom);
        end
      end
      word_data_queue.push_back(data);
      word_header_queue.push_back(header(channel, w == 0, last, last ? valid % 8 : 0, last && error));
    end
  endtask

  task automatic send_bad_word(input int channel, input bit sop);
    word_data_queue.push_back({$urandom, $urandom});
    word_header_queue.push_back(header(channel, sop, 1'b0, 0, 1'b0));
    bad_words_sent++;
  endtask

  // Drive the client port a little after each edge to keep clear of the
  // gated clocks inside the units
  always @(posedge clk_half) begin
    if (client_tx_valid && client_tx_ready) begin
      void'(word_data_queue.pop_front());
      void'(word_header_queue.pop_front());
    end
    #1;
    if (word_data_queue.size() > 0) begin
      client_tx_valid = 1'b1;
      client_tx_data = word_data_queue[0];
      client_tx_header = word_header_queue[0];
    end else begin
      client_tx_valid = 1'b0;
    end
  end

  // Note the first edge with client_tx_ready high
  bit first_ready_seen = 1'b0;
  bit first_ready_valid = 1'b0;

  always @(posedge clk_half) begin
    if (client_tx_ready && !first_ready_seen) begin
      first_ready_seen = 1'b1;
      first_ready_valid = client_tx_valid;
    end
  end

  // Check the port while the half domain is in reset
  always @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n && client_tx_ready) begin
      fail("client_tx_ready high in reset");
    end
  end

  always @(posedge clk_half) begin
    if (rst_half_n && event_tx_bad_channel) begin
      bad_events++;
    end
  end

  // ------------------------------------------------------------------
  // Status engine model

  typedef struct {
    logic [3:0]  valid;
    logic [31:0] channel;
    logic [7:0]  status;
  } credit_set_t;

  credit_set_t credit_queue[$];
  int          status_bytes_presented = 0;
  byte unsigned status_sent[$];
  bit          status_enable = 1'b1;

  always @(posedge clk_qtr) begin
    bit present;
    present = status_enable && (status_out_toggle == status_taken_toggle);
    #1;
    if (rst_qtr_n) begin
      if (credit_queue.size() > 0) begin
        credit_set_t set;
        set = credit_queue.pop_front();
        credit_valid = set.valid;
        credit_channel = set.channel;
        credit_status = set.status;
        credit_toggle = !credit_toggle;
      end
      if (present) begin
        byte unsigned value;
        value = 8'($urandom);
        status_sent.push_back(value);
        status_out_byte = value;
        status_out_toggle = !status_out_toggle;
        status_bytes_presented++;
      end
    end
  end

  // Status pacing: once no burst has left for 31 lane cycles, a frame byte in
  // an idle pair goes out 17 lane cycles after the last status byte, or
  // earlier once a pair was received since. Pairs arrive at random, one lane
  // cycle in twelve. Each send is noted here and judged by the line monitor,
  // which sees whether its pair was idle and how long the line has been idle.
  // It judges from 33 idle cycles on, to stay clear of the edge of the count.
  // +pace_gap=N expects N cycles instead.
  int          pace_gap = 17;
  longint      pace_cycle = 0;
  longint      pace_last_send = -100;
  bit          pace_pair = 1'b0;
  logic        pace_toggle = 1'b0;
  int          pace_send_gap[$];
  bit          pace_send_pair[$];
  int          paced_early = 0;
  longint      marker_cycle = 0;
  longint      status_marker_cycle = 0;
  longint      payload_marker_cycle = 0;

  initial begin
    void'($value$plusargs("pace_gap=%d", pace_gap));
  end

  always @(negedge clk_lane) begin
    pace_cycle++;
    if (!rst_lane_n) begin
      pace_toggle = status_taken_toggle;
      pace_pair = 1'b0;
    end else begin
      if (status_taken_toggle !== pace_toggle) begin
        pace_send_gap.push_back(int'(pace_cycle - pace_last_send));
        pace_send_pair.push_back(pace_pair);
        pace_last_send = pace_cycle;
        pace_pair = 1'b0;
      end else if (pair_received) begin
        pace_pair = 1'b1;
      end
      pace_toggle = status_taken_toggle;
    end
    pair_received = ($urandom % 12) == 0;
  end

  // Grant one status to each of a list of channels
  task automatic grant(input int channels[$], input logic [1:0] status);
    for (int i = 0; i < channels.size(); i += 4) begin
      credit_set_t set;
      set.valid = '0;
      set.channel = '0;
      set.status = '0;
      for (int s = 0; s < 4 && i + s < channels.size(); s++) begin
        set.valid[s] = 1'b1;
        set.channel[8*s +: 8] = 8'(channels[i+s]);
        set.status[2*s +: 2] = status;
      end
      credit_queue.push_back(set);
    end
  endtask

  // Keep granting the channel list while auto_grant is set
  bit auto_grant = 1'b0;
  int channel_list[$];

  always @(posedge clk_half) begin
    if (auto_grant && credit_queue.size() == 0) begin
      grant(channel_list, 2'b00);
    end
  end

  // ------------------------------------------------------------------
  // Line monitor

  longint      line_cycle = 0;
  longint      word_index = 0;
  bit          expect_control = 1'b0;
  bit          after_marker_status = 1'b0;
  bit          seen_pair = 1'b0;
  logic [15:0] dip_acc = '0;
  longint      pair_start = 0;
  int          burst_words = 0;
  bit          burst_open = 1'b0;
  int          burst_channel = 0;
  bit          burst_sop = 1'b0;
  bit          burst_ended_by_pad = 1'b0;
  byte unsigned burst_bytes[$];
  longint      last_status_cycle = -100;
  int          status_received = 0;
  bit          packet_open [CHANNELS];
  byte unsigned packet_bytes [CHANNELS][$];
  longint      payload_words = 0;
  longint      payload_pairs = 0;
  longint      idle_pairs = 0;
  longint      alignment_cycles = 0;
  logic [31:0] previous_lane_byte;
  logic [3:0]  previous_lane_k;
  bit          previous_valid = 1'b0;
  logic        lane_disparity [4];

  function automatic logic [15:0] rotate_left(input logic [15:0] value);
    return {value[14:0], value[15]};
  endfunction

  // Close a burst with the eops of the control word after it
  task automatic close_burst(input logic [1:0] eops);
    int keep;
    if (!burst_open) begin
      if (eops != 2'b00) begin
        fail($sformatf("eops %b with no burst before it", eops));
      end
      return;
    end
    burst_open = 1'b0;
    if (burst_words > 32) begin
      fail($sformatf("burst of %0d words", burst_words));
    end
    keep = burst_bytes.size();
    if (eops == 2'b00) begin
      if (burst_words % 8 != 0) begin
        fail($sformatf("burst without end of %0d words", burst_words));
      end
    end else if (eops == 2'b11) begin
      if (burst_bytes[keep-1] != 8'h00) begin
        fail("one-byte end word with a non-zero low byte");
      end
      keep--;
    end
    for (int i = 0; i < keep; i++) begin
      packet_bytes[burst_channel].push_back(burst_bytes[i]);
    end
    if (eops != 2'b00) begin
      packet_t packet;
      packets_received++;
      packet_open[burst_channel] = 1'b0;
      if (expected[burst_channel].size() == 0) begin
        fail($sformatf("unexpected packet on channel %0d", burst_channel));
      end else begin
        packet = expected[burst_channel].pop_front();
        if (packet.error != (eops == 2'b01)) begin
          fail($sformatf("channel %0d packet error %0d, eops %b", burst_channel, packet.error, eops));
        end
        // An abort does not tell whether the last word held one byte
        if (eops == 2'b01 && packet_bytes[burst_channel].size() == packet.data.size() + 1) begin
          void'(packet_bytes[burst_channel].pop_back());
        end
        if (packet_bytes[burst_channel].size() != packet.data.size()) begin
          fail($sformatf("channel %0d packet of %0d bytes, expected %0d", burst_channel,
                         packet_bytes[burst_channel].size(), packet.data.size()));
        end else begin
          foreach (packet.data[i]) begin
            if (packet.data[i] != packet_bytes[burst_channel][i]) begin
              fail($sformatf("channel %0d byte %0d is %h, expected %h", burst_channel, i,
                             packet_bytes[burst_channel][i], packet.data[i]));
              break;
            end
          end
        end
      end
      packet_bytes[burst_channel].delete();
    end
  endtask

  // A packet cut by the next sop after whole blocks ends at that sop's burst
  task automatic finish_cut(input int channel);
    packet_t packet;
    packet = expected[channel].pop_front();
    packets_received++;
    if (packet_bytes[channel].size() != packet.data.size()) begin
      fail($sformatf("channel %0d cut packet of %0d bytes, expected %0d", channel,
                     packet_bytes[channel].size(), packet.data.size()));
    end else begin
      foreach (packet.data[i]) begin
        if (packet.data[i] != packet_bytes[channel][i]) begin
          fail($sformatf("channel %0d cut packet byte %0d is %h, expected %h", channel, i,
                         packet_bytes[channel][i], packet.data[i]));
          break;
        end
      end
    end
    packet_bytes[channel].delete();
  endtask

  // A frame byte in an idle pair before pace_gap cycles needs a received pair
  task automatic judge_pace(input int index);
    if (index >= pace_send_gap.size()) begin
      fail($sformatf("status byte %0d on the line before its send", index));
    end else if (status_sent[index] != 8'hFF && pace_send_gap[index] < pace_gap) begin
      if (!pace_send_pair[index]) begin
        fail($sformatf("status byte %0d sent in an idle pair %0d lane cycles after the last with no pair received",
                       index, pace_send_gap[index]));
      end
      paced_early++;
    end
  endtask

  task automatic take_word(input logic [15:0] word, input logic [1:0] k);
    if (expect_control) begin
      logic [15:0] checked_word;
      logic [3:0] dip;
      if (k != 2'b00) begin
        fail($sformatf("control word %h has k %b", word, k));
      end
      checked_word = {word[15:4], 4'hF};
      dip_acc = rotate_left(dip_acc) ^ checked_word;
      dip = dip_acc[15:12] ^ dip_acc[11:8] ^ dip_acc[7:4] ^ dip_acc[3:0];
      if (dip != word[3:0]) begin
        fail($sformatf("control word %h has DIP-4 %h, expected %h", word, word[3:0], dip));
      end
      dip_acc = '0;
      expect_control = 1'b0;
      if (after_marker_status && !word[15] && status_marker_cycle - payload_marker_cycle >= 33) begin
        judge_pace(status_received - 1);
      end
      if (word[15]) begin
        payload_marker_cycle = marker_cycle;
      end
      after_marker_status = 1'b0;
      close_burst(word[14:13]);
      if (word[15]) begin
        payload_pairs++;
        burst_open = 1'b1;
        burst_channel = int'(word[11:4]);
        burst_sop = word[12];
        burst_words = 0;
        burst_bytes.delete();
        if (burst_channel >= CHANNELS) begin
          fail($sformatf("burst for channel %0d", burst_channel));
          burst_channel = 0;
        end
        if (burst_sop && packet_open[burst_channel] && expected[burst_channel].size() > 0
            && expected[burst_channel][0].cut) begin
          finish_cut(burst_channel);
        end else if (burst_sop == packet_open[burst_channel]) begin
          fail($sformatf("channel %0d sop %0d with packet open %0d", burst_channel, burst_sop,
                         packet_open[burst_channel]));
        end
        packet_open[burst_channel] = 1'b1;
      end else begin
        idle_pairs++;
        burst_words = 0;
        if (word[12:4] != 9'd0) begin
          fail($sformatf("idle control word %h", word));
        end
      end
    end else if (k == 2'b10) begin
      // Marker: check rule A against the previous pair
      if (seen_pair && (word_index - pair_start) < 4 * ((burst_words + 3) / 4)) begin
        fail($sformatf("rule A: %0d payload words in %0d words", burst_words, word_index - pair_start));
      end
      seen_pair = 1'b1;
      pair_start = word_index;
      marker_cycle = line_cycle;
      burst_ended_by_pad = 1'b0;
      if (word[15:8] == 8'h5C) begin
        if (line_cycle - last_status_cycle < 4) begin
          fail($sformatf("rule B: status markers %0d cycles apart", line_cycle - last_status_cycle));
        end
        last_status_cycle = line_cycle;
        if (status_received >= status_sent.size()) begin
          fail("status byte never presented");
        end else if (status_sent[status_received] != word[7:0]) begin
          fail($sformatf("status byte %0d is %h, expected %h", status_received, word[7:0],
                         status_sent[status_received]));
        end
        status_received++;
        after_marker_status = 1'b1;
        status_marker_cycle = line_cycle;
      end else if (word != 16'h9C00) begin
        fail($sformatf("marker word %h", word));
      end
      expect_control = 1'b1;
    end else if (k == 2'b11) begin
      if (word != 16'h1C1C) begin
        fail($sformatf("pad word %h", word));
      end
      if (!burst_open) begin
        fail("pad word outside a burst");
      end
      burst_ended_by_pad = 1'b1;
    end else if (k == 2'b00) begin
      if (!burst_open || burst_ended_by_pad) begin
        fail($sformatf("payload word %h outside a burst", word));
      end else begin
        dip_acc = rotate_left(dip_acc) ^ word;
        burst_words++;
        payload_words++;
        burst_bytes.push_back(word[15:8]);
        burst_bytes.push_back(word[7:0]);
      end
    end else begin
      fail($sformatf("word %h with k %b", word, k));
    end
    word_index++;
  endtask

  // Decode the lanes and check them against the bytes of the cycle before
  logic [7:0] decoded_byte [4];
  logic       decoded_k [4];
  logic       decoded_code_error [4];
  logic       decoded_disparity_error [4];
  logic       decoded_disparity [4];

  for (genvar n = 0; n < 4; n++) begin : g_decode
    decode_8b10b u_decode (
      .symbol         (symbol_out[n]),
      .disparity_in   (lane_disparity[n]),
      .data           (decoded_byte[n]),
      .k              (decoded_k[n]),
      .code_error     (decoded_code_error[n]),
      .disparity_error(decoded_disparity_error[n]),
      .disparity_out  (decoded_disparity[n])
    );
  end

  always @(posedge clk_lane_gated or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      line_cycle = 0;
      previous_valid = 1'b0;
      for (int n = 0; n < 4; n++) begin
        lane_disparity[n] = 1'b0;
      end
    end else begin
      // Symbols of the previous cycle
      if (previous_valid) begin
        for (int n = 0; n < 4; n++) begin
          if (decoded_code_error[n] || decoded_disparity_error[n]
              || decoded_byte[n] != previous_lane_byte[31-8*n -: 8] || decoded_k[n] != previous_lane_k[3-n]) begin
            fail($sformatf("lane %0d symbol %b does not carry %h", n, symbol_out[n], previous_lane_byte[31-8*n -: 8]));
          end
          lane_disparity[n] = decoded_disparity[n];
        end
      end
      previous_valid = 1'b1;
      previous_lane_byte = lane_byte;
      previous_lane_k = lane_k;

      // Words of this cycle
      if (lane_k == 4'hF && lane_byte == 32'hBCBCBCBC) begin
        alignment_cycles++;
        if (line_cycle % 1024 != 0) begin
          fail($sformatf("alignment cycle at line cycle %0d", line_cycle));
        end
      end else begin
        if (line_cycle % 1024 == 0) begin
          fail($sformatf("no alignment cycle at line cycle %0d", line_cycle));
        end
        take_word(lane_byte[31:16], lane_k[3:2]);
        take_word(lane_byte[15:0], lane_k[1:0]);
      end
      line_cycle++;
    end
  end

  // ------------------------------------------------------------------
  // Test sequence

  task automatic wait_half(input int cycles);
    repeat (cycles) @(posedge clk_half);
    #1;
  endtask

  task automatic wait_delivered(input int limit);
    int waited = 0;
    while (packets_received < packets_sent && waited < limit) begin
      wait_half(1);
      waited++;
    end
    if (packets_received < packets_sent) begin
      fail($sformatf("%0d of %0d packets delivered", packets_received, packets_sent));
    end
  endtask

  longint start_cycle;
  longint start_words;
  longint start_idle;
  real    payload_mbps;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      packet_open[c] = 1'b0;
    end

    // A word offered before reset ends must wait for client_tx_ready
    $display("tx_path_tb: reset");
    send_packet(3, 40, 1'b0);
    repeat (5) @(posedge clk_lane);
    #1;
    rst_n = 1'b1;
    @(posedge rst_half_n);
    wait_half(4);
    if (!client_tx_ready) begin
      fail("client_tx_ready low after reset");
    end
    if (!first_ready_seen || !first_ready_valid) begin
      fail("no word offered at the first edge with client_tx_ready high");
    end
    grant('{3}, 2'b00);
    wait_delivered(200);

    // Mixed packets on a few channels with changing credits
    $display("tx_path_tb: mixed packets, errors and credits");
    for (int i = 0; i < 120; i++) begin
      int channel;
      channel = 8 * int'($urandom % 6) + int'($urandom % 2);
      send_packet(channel, 1 + int'($urandom % 150), ($urandom % 8) == 0);
      if (i % 10 == 0) begin
        send_bad_word(CHANNELS + int'($urandom % 100), 1'b1);
        send_bad_word(63, 1'b0);
      end
    end
    for (int round = 0; round < 400; round++) begin
      channel_list.delete();
      for (int c = 0; c < 6; c++) begin
        channel_list.push_back(8 * c);
        channel_list.push_back(8 * c + 1);
      end
      grant(channel_list, 2'($urandom % 3));
      wait_half(8);
      if (packets_received == packets_sent) begin
        break;
      end
    end
    grant(channel_list, 2'b00);
    wait_delivered(2000);
    if (bad_events != bad_words_sent) begin
      fail($sformatf("%0d bad word events for %0d bad words", bad_events, bad_words_sent));
    end

    // A sop on a channel with a packet open inside a block aborts that packet
    $display("tx_path_tb: sop into an open packet");
    begin
      packet_t aborted;
      logic [63:0] data;
      data = {$urandom, $urandom};
      for (int b = 0; b < 8; b++) begin
        aborted.data.push_back(data[63-8*b -: 8]);
      end
      aborted.error = 1'b1;
      expected[5].push_back(aborted);
      packets_sent++;
      word_data_queue.push_back(data);
      word_header_queue.push_back(header(5, 1'b1, 1'b0, 0, 1'b0));
      send_packet(5, 20, 1'b0);
      grant('{5}, 2'b00);
      wait_delivered(200);
    end

    // A sop on a channel whose open packet fills whole blocks ends that packet
    // without an end, and the two packets leave in bursts of their own
    $display("tx_path_tb: sop after whole blocks of an open packet");
    begin
      packet_t cut;
      cut.error = 1'b0;
      cut.cut = 1'b1;
      grant('{5}, 2'b10);
      wait_half(8);
      for (int w = 0; w < 2; w++) begin
        logic [63:0] data;
        data = {$urandom, $urandom};
        for (int b = 0; b < 8; b++) begin
          cut.data.push_back(data[63-8*b -: 8]);
        end
        word_data_queue.push_back(data);
        word_header_queue.push_back(header(5, w == 0, 1'b0, 0, 1'b0));
      end
      expected[5].push_back(cut);
      packets_sent++;
      send_packet(5, 16, 1'b0);
      wait_half(12);
      grant('{5}, 2'b00);
      wait_delivered(200);
    end

    // Transmit disabled and credits held at zero send only idle pairs
    $display("tx_path_tb: tx_enable low and credit_zero");
    cfg_tx_enable = 1'b0;
    begin
      longint pairs_before;
      pairs_before = payload_pairs;
      send_packet(9, 64, 1'b0);
      grant('{9}, 2'b00);
      wait_half(100);
      if (payload_pairs != pairs_before) begin
        fail("burst sent with tx_enable low");
      end
      credit_zero = 1'b1;
      cfg_tx_enable = 1'b1;
      wait_half(100);
      if (payload_pairs != pairs_before) begin
        fail("burst sent with credit_zero high");
      end
      credit_zero = 1'b0;
      wait_half(50);
      if (payload_pairs != pairs_before) begin
        fail("credit survived credit_zero");
      end
      grant('{9}, 2'b00);
      wait_delivered(200);
    end

    // Back-to-back 64-byte bursts over many channels
    $display("tx_path_tb: sustained 64-byte bursts");
    cfg_maxburst1 = 4'd8;
    channel_list.delete();
    for (int c = 0; c < 24; c++) begin
      channel_list.push_back(2 * c + 10);
    end
    for (int i = 0; i < 16; i++) begin
      foreach (channel_list[c]) begin
        send_packet(channel_list[c], 64, 1'b0);
      end
    end
    auto_grant = 1'b1;
    wait_half(60);
    start_cycle = line_cycle;
    start_words = payload_words;
    start_idle = idle_pairs;
    wait_half(2000);
    payload_mbps = real'(payload_words - start_words) * 16.0 / (real'(line_cycle - start_cycle) * LANE_PERIOD) * 1000.0;
    $display("tx_path_tb: payload %0.1f Mb/s over %0d lane cycles, %0d idle pairs", payload_mbps,
             line_cycle - start_cycle, idle_pairs - start_idle);
    if (idle_pairs != start_idle) begin
      fail("idle pairs between bursts under sustained load");
    end
    if (payload_mbps < 2900.0) begin
      fail($sformatf("sustained payload %0.1f Mb/s is under 2900", payload_mbps));
    end
    wait_delivered(4000);
    auto_grant = 1'b0;

    // Back-to-back short bursts from a preloaded buffer
    $display("tx_path_tb: back-to-back short bursts");
    cfg_tx_enable = 1'b0;
    for (int i = 0; i < 3; i++) begin
      foreach (channel_list[c]) begin
        send_packet(channel_list[c], 1 + int'($urandom % 32), ($urandom % 16) == 0);
      end
    end
    while (word_data_queue.size() > 0) begin
      wait_half(1);
    end
    wait_half(4);
    start_idle = payload_pairs;
    cfg_tx_enable = 1'b1;
    auto_grant = 1'b1;
    while (payload_pairs == start_idle) begin
      wait_half(1);
    end
    start_idle = idle_pairs;
    start_words = payload_pairs;
    wait_half(60);
    $display("tx_path_tb: %0d short bursts in 60 half cycles, %0d idle pairs", payload_pairs - start_words,
             idle_pairs - start_idle);
    if (idle_pairs != start_idle) begin
      fail("idle pairs between short bursts");
    end
    wait_delivered(2000);
    auto_grant = 1'b0;

    // Let the status stream run across a few more cycles of traffic
    wait_half(100);
    status_enable = 1'b0;
    wait_half(40);
    if (status_received != status_sent.size()) begin
      fail($sformatf("%0d status bytes sent, %0d presented", status_received, status_sent.size()));
    end
    if (alignment_cycles < line_cycle / 1024) begin
      fail("alignment cycles missing");
    end

    $display("tx_path_tb: %0d status bytes sent before %0d lane cycles after a received pair", paced_early, pace_gap);
    if (paced_early == 0) begin
      fail("no status byte went early on a received pair");
    end
    $display("tx_path_tb: %0d packets, %0d status bytes, %0d alignment cycles, %0d errors",
             packets_received, status_received, alignment_cycles, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
