// Receive front end testbench

module rx_front_tb;

  `include "encode_8b10b.svh"

  localparam int ALIGN_PERIOD = 1024;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [39:0] serdes_rx_symbols = '0;

  always #5 clk = ~clk;

  // Units under test
  logic [7:0] lane_byte [4];
  logic       lane_k [4];
  logic       lane_code_error [4];
  logic       lane_disparity_error [4];
  logic       lane_comma [4];

  for (genvar n = 0; n < 4; n++) begin : g_lane
    rx_lane u_rx_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .symbol_in           (serdes_rx_symbols[10 * n + 9 -: 10]),
      .out_byte            (lane_byte[n]),
      .out_k               (lane_k[n]),
      .out_code_error      (lane_code_error[n]),
      .out_disparity_error (lane_disparity_error[n]),
      .out_comma           (lane_comma[n])
    );
  end

  logic [31:0] deskew_in_byte;
  logic [3:0]  deskew_in_k;
  logic [3:0]  deskew_in_error;
  logic [3:0]  deskew_in_comma;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      deskew_in_byte[31 - 8 * n -: 8] = lane_byte[n];
      deskew_in_k[3 - n] = lane_k[n];
      deskew_in_error[3 - n] = lane_code_error[n] | lane_disparity_error[n];
      deskew_in_comma[3 - n] = lane_comma[n];
    end
  end

  logic        deskew_valid;
  logic [31:0] deskew_byte;
  logic [3:0]  deskew_k;
  logic [3:0]  deskew_error;
  logic        lock;
  logic        lock_lost;

  rx_deskew u_rx_deskew (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_byte   (deskew_in_byte),
    .in_k      (deskew_in_k),
    .in_error  (deskew_in_error),
    .in_comma  (deskew_in_comma),
    .out_valid (deskew_valid),
    .out_byte  (deskew_byte),
    .out_k     (deskew_k),
    .out_error (deskew_error),
    .lock      (lock),
    .lock_lost (lock_lost)
  );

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
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (deskew_valid),
    .in_byte             (deskew_byte),
    .in_k                (deskew_k),
    .in_error            (deskew_error),
    .lock                (lock),
    .lock_lost           (lock_lost),
    .cfg_dip4_limit      (4'd2),
    .entry_valid         (entry_valid),
    .entry_data_valid    (entry_data_valid),
    .entry_data          (entry_data),
    .entry_close         (entry_close),
    .entry_close_eop     (entry_close_eop),
    .entry_close_vbytes  (entry_close_vbytes),
    .entry_close_error   (entry_close_error),
    .entry_dip4_fail     (entry_dip4_fail),
    .entry_burst_error   (entry_burst_error),
    .entry_open          (entry_open),
    .entry_channel       (entry_channel),
    .entry_sop           (entry_sop),
    .status_byte_valid   (status_byte_valid),
    .status_byte         (status_byte),
    .event_dip4_error    (event_dip4_error),
    .event_spacing_error (event_spacing_error),
    .dip4_over           (dip4_over)
  );

  // Sender model
  typedef struct packed {
    logic [15:0] word;
    logic        high_k;
    logic        low_k;
    logic        marker;
  } line_word_t;

  typedef struct {
    logic [7:0]  channel;
    logic        sop;
    logic [63:0] words [$];
    logic        eop;
    logic [2:0]  vbytes;
    logic        error;
    logic        burst_error;
  } burst_t;

  line_word_t line_queue [$];
  bit         lane_bits [4][$];
  logic       lane_disparity [4];
  int         skew [4];
  int         offset [4];
  int         cycle = 0;
  int         last_status_cycle = -100;
  logic [7:0] status_sent [$];
  logic [7:0] status_next = 8'hFC;
  bit         force_status = 0;
  bit         align_enable = 1;
  int         corrupt_at_cycle = -1;

  logic [15:0] dip4_accumulator = '0;
  logic [1:0]  previous_eops = 2'b00;
  bit          previous_open = 0;
  bit          previous_long = 0;
  int          previous_words = 0;
  bit          fail_next = 0;
  bit          drop_next = 0;

  burst_t expected [$];
  burst_t current;
  int     expected_dip4 = 0;
  int     expected_spacing = 0;
  int     expected_fail_entries = 0;
  int     marker_cycle [$];

  function automatic logic [3:0] fold_dip4(input logic [15:0] value);
    fold_dip4 = value[15:12] ^ value[11:8] ^ value[7:4] ^ value[3:0];
  endfunction

  function automatic logic [15:0] rotate(input logic [15:0] value);
    rotate = {value[14:0], value[15]};
  endfunction

  task automatic push_word(input logic [15:0] word, input logic high_k, input logic low_k, input bit marker);
    line_word_t item;
    item.word = word;
    item.high_k = high_k;
    item.low_k = low_k;
    item.marker = marker;
    line_queue.push_back(item);
  endtask

  // Send a control pair, closing the previous burst
  task automatic send_pair(input bit payload, input bit sop, input logic [7:0] channel);
    logic [15:0] control;
    logic [15:0] accumulated;
    int          last_words;
    bit          failed;
    control = {payload, previous_eops, sop, channel, 4'hF};
    accumulated = rotate(dip4_accumulator) ^ control;
    control[3:0] = fold_dip4(accumulated);
    failed = fail_next;
    if (fail_next) begin
      control[0] = ~control[0];
      fail_next = 0;
    end
    dip4_accumulator = '0;
    push_word({8'h9C, 8'h00}, 1'b1, 1'b0, 1);
    push_word(control, 1'b0, 1'b0, 0);

    // Drop a zero-word burst whole and count it once, ignoring the close stated for it
    if (previous_open && previous_words == 0) begin
      expected_spacing++;
    end else if (previous_open) begin
      last_words = ((previous_words > 32 ? 32 : previous_words) - 1) % 4 + 1;
      if (failed) begin
        current.eop = 1;
        current.error = 1;
        current.vbytes = 3'((2 * last_words) % 8);
      end else begin
        current.eop = previous_eops != 2'b00;
        current.error = previous_eops == 2'b01;
        case (previous_eops)
          2'b00: current.vbytes = 3'd0;
          2'b11: current.vbytes = 3'((2 * last_words - 1) % 8);
          default: current.vbytes = 3'((2 * last_words) % 8);
        endcase
      end
      current.burst_error = previous_long;
      expected.push_back(current);
    end
    if (previous_long) expected_spacing++;
    if (failed) begin
      expected_dip4++;
      expected_fail_entries++;
    end
    previous_open = payload && !failed;
    previous_long = 0;
    current.words = {};
    current.channel = channel;
    current.sop = sop;
  endtask

  // Send a burst of payload words and the pads that rule A needs
  task automatic send_burst(input logic [7:0] channel, input bit sop, input int words,
                            input logic [1:0] eops, input bit pad);
    logic [63:0] packed_word;
    int          stored;
    send_pair(1, sop, channel);
    packed_word = '0;
    stored = 0;
    for (int i = 0; i < words; i++) begin
      logic [15:0] payload;
      payload = 16'($urandom);
      if (i == words - 1 && eops == 2'b11) payload[7:0] = 8'h00;
      dip4_accumulator = rotate(dip4_accumulator) ^ payload;
      push_word(payload, 1'b0, 1'b0, 0);
      if (i < 32) begin
        packed_word[63 - 16 * (i % 4) -: 16] = payload;
        stored++;
        if (i % 4 == 3 || i == words - 1 || i == 31) begin
          current.words.push_back(packed_word);
          packed_word = '0;
        end
      end
    end
    if (pad) begin
      for (int used = words + 2; used < 4 * ((words + 3) / 4); used++) begin
        push_word({8'h1C, 8'h1C}, 1'b1, 1'b1, 0);
      end
    end else if (words + 2 < 4 * ((words + 3) / 4)) begin
      expected_spacing++;
    end
    previous_eops = eops;
    previous_words = words;
    previous_long = words > 32;
  endtask

  task automatic send_idle();
    send_pair(0, 0, 8'd0);
    previous_eops = 2'b00;
  endtask

  // Drive one lane cycle onto the pins
  task automatic drive_cycle();
    logic [7:0] lane_value [4];
    logic       lane_control [4];
    line_word_t item [2];
    if (align_enable && cycle % ALIGN_PERIOD == 0) begin
      for (int n = 0; n < 4; n++) begin
        lane_value[n] = 8'hBC;
        lane_control[n] = 1'b1;
      end
    end else begin
      while (line_queue.size() < 2) send_idle();
      for (int p = 0; p < 2; p++) begin
        item[p] = line_queue.pop_front();
        if (item[p].marker) begin
          marker_cycle.push_back(cycle);
          if (force_status || cycle - last_status_cycle >= 4) begin
            if (cycle - last_status_cycle < 4) expected_spacing++;
            force_status = 0;
            last_status_cycle = cycle;
            item[p].word = {8'h5C, status_next};
            status_sent.push_back(status_next);
            status_next = status_next + 8'd7;
          end
        end
        lane_value[2 * p] = item[p].word[15:8];
        lane_control[2 * p] = item[p].high_k;
        lane_value[2 * p + 1] = item[p].word[7:0];
        lane_control[2 * p + 1] = item[p].low_k;
      end
    end

    // Encode and serialize each lane
    for (int n = 0; n < 4; n++) begin
      logic [9:0] code;
      logic       next;
      code = encode(lane_value[n], lane_control[n], lane_disparity[n], next);
      if (cycle == corrupt_at_cycle && n == 0) begin
        // Replace the symbol with an illegal one that leaves the same disparity
        code = next ? 10'h28F : 10'h170;
      end
      lane_disparity[n] = next;
      for (int b = 0; b < 10; b++) lane_bits[n].push_back(code[b]);
    end
    for (int n = 0; n < 4; n++) begin
      for (int b = 0; b < 10; b++) serdes_rx_symbols[10 * n + b] = lane_bits[n].pop_front();
    end
    cycle++;
  endtask

  // Scoreboard
  burst_t received [$];
  burst_t building;
  bit     building_open = 0;
  int     failures = 0;
  int     fail_entries = 0;
  int     dip4_events = 0;
  int     spacing_events = 0;
  int     lock_losses = 0;
  int     empty_closes = 0;
  int     code_flags = 0;
  int     status_index = 0;
  logic [7:0] status_last;
  bit     checking = 0;
  bit     saw_over = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int n = 0; n < 4; n++) begin
        if (lock && (lane_code_error[n] || lane_disparity_error[n])) code_flags++;
      end
      if (event_dip4_error) dip4_events++;
      if (event_spacing_error) spacing_events++;
      if (lock_lost) lock_losses++;
      if (dip4_over) saw_over = 1;
      if (status_byte_valid) begin
        // Status bytes are sent as a sequence in steps of 7
        if (checking && status_index > 0 && status_byte !== status_last + 8'd7) begin
          $display("FAIL status byte %02h after %02h", status_byte, status_last);
          failures++;
        end
        status_last = status_byte;
        status_index++;
      end
      if (entry_valid) begin
        if (entry_dip4_fail) fail_entries++;
        if (entry_data_valid) begin
          if (!building_open) begin
            $display("FAIL data entry without an open burst");
            failures++;
          end
          building.words.push_back(entry_data);
        end
        if (entry_close && building_open) begin
          // Check that the last word rides with the close
          if (!entry_data_valid && building.words.size() != 0) begin
            $display("FAIL close of channel %0d without its last word", building.channel);
            failures++;
          end
          building.eop = entry_close_eop;
          building.vbytes = entry_close_vbytes;
          building.error = entry_close_error;
          building.burst_error = entry_burst_error;
          received.push_back(building);
          building_open = 0;
        end else if (entry_close) begin
          // Skip the empty close of a failure held with nothing open
          // The buffer ignores a close with no burst active, so it must carry
          // the failure and nothing else.
          if (entry_data_valid || !entry_dip4_fail || entry_close_eop || entry_close_vbytes != 3'd0
              || entry_close_error || entry_burst_error) begin
            $display("FAIL close without an open burst");
            failures++;
          end else begin
            empty_closes++;
          end
        end
        if (entry_open) begin
          if (building_open) begin
            $display("FAIL open while a burst is open");
            failures++;
          end
          building.words = {};
          building.channel = entry_channel;
          building.sop = entry_sop;
          building_open = 1;
        end
      end
    end
  end

  function automatic bit same_burst(input burst_t got, input burst_t want, input bit prefix);
    same_burst = got.channel == want.channel && got.sop == want.sop;
    if (prefix) begin
      if (got.words.size() > want.words.size()) return 0;
    end else begin
      same_burst &= got.words.size() == want.words.size();
      same_burst &= got.eop == want.eop && got.vbytes == want.vbytes;
      same_burst &= got.error == want.error && got.burst_error == want.burst_error;
    end
    for (int i = 0; i < got.words.size() && i < want.words.size(); i++) begin
      logic [63:0] mask;
      // A burst cut short ends with a zero-padded word of vbytes bytes
      mask = '1;
      if (prefix && i == got.words.size() - 1 && got.vbytes != 3'd0) mask = ~(64'hFFFFFFFFFFFFFFFF >> (8 * got.vbytes));
      same_burst &= (got.words[i] & mask) == (want.words[i] & mask);
      if (prefix) same_burst &= (got.words[i] & ~mask) == 64'd0;
    end
  endfunction

  task automatic compare_bursts(input string phase);
    int count;
    count = expected.size() < received.size() ? expected.size() : received.size();
    if (expected.size() != received.size()) begin
      $display("FAIL %s: %0d bursts received, %0d expected", phase, received.size(), expected.size());
      failures++;
    end
    for (int i = 0; i < count; i++) begin
      if (!same_burst(received[i], expected[i], 0)) begin
        $display("FAIL %s: burst %0d channel %0d differs (words %0d/%0d eop %0d/%0d vbytes %0d/%0d err %0d/%0d burst_err %0d/%0d)",
                 phase, i, expected[i].channel, received[i].words.size(), expected[i].words.size(),
                 received[i].eop, expected[i].eop, received[i].vbytes, expected[i].vbytes,
                 received[i].error, expected[i].error, received[i].burst_error, expected[i].burst_error);
        failures++;
      end
    end
    $display("%s: %0d bursts compared", phase, count);
  endtask

  task automatic check_count(input string name, input int got, input int want);
    if (got != want) begin
      $display("FAIL %s is %0d, expected %0d", name, got, want);
      failures++;
    end
  endtask

  task automatic run_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      drive_cycle();
    end
  endtask

  task automatic run_traffic(input int bursts);
    for (int i = 0; i < bursts; i++) begin
      int kind;
      kind = $urandom_range(0, 5);
      if (kind == 0) begin
        send_idle();
      end else if (kind < 3) begin
        send_burst(8'($urandom_range(0, 63)), 1'($urandom), 8 * $urandom_range(1, 4), 2'b00, 1);
      end else begin
        send_burst(8'($urandom_range(0, 63)), 1'($urandom), $urandom_range(1, 32), kind == 5 ? 2'b11 : 2'b10, 1);
      end
      while (line_queue.size() > 8) run_cycles(1);
    end
  endtask

  // Worst-case latency: pair on word 1 and an alignment cycle before its payload
  int latency_start;
  int latency;
  bit latency_armed = 0;

  always @(posedge clk) begin
    if (latency_armed && entry_valid && entry_data_valid) begin
      latency = cycle - latency_start - 1;
      latency_armed = 0;
    end
  end

  // Measure from the marker's cycle at the pins to the first data entry
  // A burst of four words keeps its only packed word until its close is
  // written, one lane cycle more than a longer burst. A following burst writes
  // the close with its first payload word, here in the lane cycle of its
  // control word. When an idle pair follows, the word waits for the control
  // word after that pair, one lane cycle more.
  task automatic measure_latency(input int words, input int budget, input bit idle_after);
    while (cycle % ALIGN_PERIOD != ALIGN_PERIOD - 20) run_cycles(1);
    if (line_queue.size() % 2 == 1) push_word({8'h1C, 8'h1C}, 1'b1, 1'b1, 0);
    while (line_queue.size() > 0) run_cycles(1);
    while (cycle % ALIGN_PERIOD != ALIGN_PERIOD - 2) run_cycles(1);
    push_word({8'h1C, 8'h1C}, 1'b1, 1'b1, 0);
    send_burst(8'd20, 1, words, 2'b10, 1);
    if (!idle_after) send_burst(8'd21, 1, 8, 2'b10, 1);
    send_idle();
    latency_start = cycle;
    latency = 0;
    latency_armed = 1;
    run_cycles(40);
    if (idle_after) $display("pin to first data entry, burst of %0d words, then an idle pair: %0d lane cycles", words, latency);
    else $display("pin to first data entry, burst of %0d words, then a burst: %0d lane cycles", words, latency);
    if (latency > budget) begin
      $display("FAIL latency over the budget of %0d lane cycles", budget);
      failures++;
    end
  endtask

  initial begin
    int seed;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    skew = '{0, 4, 2, 1};
    offset = '{0, 0, 9, 5};
    for (int n = 0; n < 4; n++) begin
      lane_disparity[n] = 1'b0;
      for (int b = 0; b < 10 * skew[n] + offset[n]; b++) lane_bits[n].push_back(1'b0);
    end

    // Reset with the line idle
    repeat (3) begin
      @(negedge clk);
      drive_cycle();
    end
    rst_n = 1'b1;
    $display("reset released");

    // Lock on the first alignment cycle
    run_cycles(ALIGN_PERIOD + 20);
    if (!lock) begin
      $display("FAIL no deskew lock after the first alignment cycle");
      failures++;
    end
    $display("deskew locked, skew 0 4 2 1 cycles, bit offsets 0 0 9 5");
    check_count("code and disparity flags", code_flags, 0);
    received = {};
    expected = {};
    status_index = 0;
    checking = 1;
    status_sent = {};

    // Random traffic across several alignment cycles
    run_traffic(300);
    send_idle();
    run_cycles(40);
    compare_bursts("traffic");
    check_count("DIP-4 events", dip4_events, 0);
    check_count("spacing events", spacing_events, expected_spacing);
    check_count("lock losses", lock_losses, 0);
    if (status_index < status_sent.size() - 4 || status_index > status_sent.size() + 4) begin
      $display("FAIL %0d status bytes received, %0d sent", status_index, status_sent.size());
      failures++;
    end

    // Failed DIP-4 closes the open burst with err and drops the next one
    send_burst(8'd5, 1, 16, 2'b00, 1);
    fail_next = 1;
    send_burst(8'd6, 1, 8, 2'b10, 1);
    send_burst(8'd7, 1, 5, 2'b10, 1);
    fail_next = 1;
    send_idle();
    send_idle();
    run_cycles(60);
    compare_bursts("DIP-4 failure");
    check_count("DIP-4 events", dip4_events, 2);
    check_count("DIP-4 fail entries", fail_entries, 2);
    check_count("dip4_over after single failures", int'(saw_over), 0);
    fail_next = 1;
    send_idle();
    fail_next = 1;
    send_idle();
    send_idle();
    run_cycles(40);

    // The second failure in a row writes no entry of its own
    expected_dip4 = 4;
    expected_fail_entries = 3;
    check_count("DIP-4 events", dip4_events, expected_dip4);
    check_count("dip4_over after two failures in a row", int'(saw_over), 1);
    check_count("dip4_over after a good control word", int'(dip4_over), 0);

    // The first of the two holds an empty close with its failure, and the second writes it
    check_count("empty closes", empty_closes, 1);
    $display("failures in a row: %0d empty close", empty_closes);

    // Long burst, rule A and rule B breaks
    send_burst(8'd9, 1, 40, 2'b10, 1);
    send_burst(8'd10, 1, 5, 2'b11, 0);
    send_idle();
    run_cycles(40);
    force_status = 1;
    send_idle();
    send_idle();
    run_cycles(40);
    compare_bursts("format and spacing");
    check_count("spacing events", spacing_events, expected_spacing);

    // Send two zero-word bursts inside a packet, the second closed with an eop
    send_burst(8'd13, 1, 8, 2'b00, 1);
    send_burst(8'd14, 1, 0, 2'b00, 1);
    send_burst(8'd15, 0, 0, 2'b10, 1);
    send_burst(8'd13, 0, 4, 2'b10, 1);
    send_idle();
    run_cycles(40);
    compare_bursts("zero-word bursts");
    check_count("spacing events", spacing_events, expected_spacing);

    // Code error inside a burst fails the next control word
    send_burst(8'd11, 1, 32, 2'b00, 1);
    send_burst(8'd12, 1, 8, 2'b10, 1);
    send_idle();
    while (line_queue.size() > 36) run_cycles(1);
    corrupt_at_cycle = cycle + 4;
    expected_dip4++;
    expected_fail_entries++;
    run_cycles(80);
    check_count("DIP-4 events", dip4_events, expected_dip4);
    if (code_flags == 0) begin
      $display("FAIL no code error flagged");
      failures++;
    end

    // Expect burst 11 closed with err and burst 12 dropped
    void'(expected.pop_back());
    if (received.size() == 0 || received[$].channel != 8'd11 || !received[$].error
        || !received[$].eop || received[$].words.size() != 8) begin
      $display("FAIL burst with a code error not closed with err");
      failures++;
    end
    void'(expected.pop_back());
    void'(received.pop_back());
    compare_bursts("code error");
    check_count("DIP-4 fail entries", fail_entries, expected_fail_entries);
    check_count("dip4_over after a good control word", int'(dip4_over), 0);

    // Measure the worst-case latency from the pin to the first entry
    measure_latency(8, 13, 1);
    measure_latency(4, 14, 0);
    measure_latency(4, 15, 1);
    compare_bursts("latency");

    // Lock loss in mid-burst
    while (cycle % ALIGN_PERIOD != ALIGN_PERIOD - 40) run_cycles(1);
    received = {};
    expected = {};
    for (int i = 0; i < 6; i++) send_burst(8'd30, i == 0, 32, 2'b00, 1);
    align_enable = 0;
    run_cycles(120);
    align_enable = 1;
    checking = 0;
    check_count("lock losses", lock_losses, 1);
    if (lock) begin
      $display("FAIL lock held without alignment cycles");
      failures++;
    end
    if (received.size() < 2 || !received[$].error || !received[$].eop) begin
      $display("FAIL burst open at lock loss was not closed with err");
      failures++;
    end else if (!same_burst(received[$], expected[received.size() - 1], 1)) begin
      $display("FAIL burst closed by lock loss holds wrong words");
      failures++;
    end
    check_count("DIP-4 fail entries", fail_entries, expected_fail_entries + 1);
    $display("lock lost in mid-burst, %0d bursts before it", received.size() - 1);
    run_cycles(ALIGN_PERIOD);
    if (!lock) begin
      $display("FAIL no relock on the next alignment cycle");
      failures++;
    end else begin
      $display("relocked");
    end

    if (failures == 0) $display("PASS rx_front");
    else $display("FAIL rx_front with %0d errors", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
