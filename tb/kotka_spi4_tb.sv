// kotka_spi4 top-level testbench

`timescale 1ns / 1ps

module kotka_spi4_tb;

  import kotka_codec_pkg::*;
  import kotka_line_pkg::*;
  import kotka_check_pkg::*;

  // Ports
  logic clk_lane = 0;
  logic rst_n = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  logic [39:0] serdes_rx_symbols = 0;
  wire [39:0] serdes_tx_symbols;
  wire [63:0] client_rx_data;
  wire [13:0] client_rx_header;
  wire client_rx_valid;
  logic client_rx_ready = 0;
  logic [63:0] client_tx_data = 0;
  logic [13:0] client_tx_header = 0;
  logic client_tx_valid = 0;
  wire client_tx_ready;
  wire [7:0] client_tx_space_channel;
  wire [4:0] client_tx_space_blocks;
  wire client_half_phase;
  logic clk_ring = 0;
  logic ring_rst_n = 0;
  logic ring_in_valid = 0;
  logic ring_in_start = 0;
  logic [7:0] ring_in_data = 0;
  wire ring_out_valid;
  wire ring_out_start;
  wire [7:0] ring_out_data;

  kotka_spi4 dut (.*);

  // Clocks
  real lane_period = 10.288;
  string test_name = "workload";
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", lane_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("turn_words=%d", turn_limit));
    forever #(lane_period / 2.0) clk_lane = !clk_lane;
  end

  // clk_ring at 50 ns starts off any lane edge and drifts against it. With +ring_gate (not in the resets
  // run) it stops low between ring accesses, RING_TAIL rising edges after the last one, and starts again
  // on the same grid of rising edges (28.7 ns + 50 ns k) RING_WAKE edges before the next access drives
  // its first byte. That would save evaluations of the design, but the block then behaves differently
  // (the one_channel run measures about 600 instead of 308 Mb/s), so clk_ring runs freely by default.
  localparam int RING_TAIL = 16;
  localparam int RING_WAKE = 4;
  bit ring_clock_gating = 0;
  bit ring_clock_stopped = 0;
  int ring_claims = 0;
  int ring_tail = 0;

  initial begin
    string name = "workload";
    void'($value$plusargs("test=%s", name));
    ring_clock_gating = name != "resets" && $test$plusargs("ring_gate");
    #3.7;
    forever begin
      if (ring_clock_gating && ring_claims == 0 && ring_tail == 0 && clk_ring == 1'b0) begin
        real next;
        ring_clock_stopped = 1;
        wait (ring_claims > 0);
        next = 28.7 + 50.0 * ($floor(($realtime - 28.7) / 50.0) + 1.0);
        #(next - $realtime);
        ring_clock_stopped = 0;
      end else begin
        #25.0;
      end
      clk_ring = !clk_ring;
      if (clk_ring && ring_tail > 0) ring_tail--;
    end
  end

  task automatic ring_clock_claim();
    ring_claims++;
    if (ring_clock_gating && (ring_clock_stopped || ring_tail < RING_WAKE) && !test_mode)
      repeat (RING_WAKE) @(posedge clk_ring);
  endtask

  function automatic void ring_clock_release();
    ring_claims--;
    if (ring_claims == 0) ring_tail = RING_TAIL;
  endfunction

  // scan_clk runs only in the resets run, because each of its edges costs a full evaluation: in its rst_n
  // part and in test mode. While it is off, its process waits without waking the simulator every 20 ns.
  bit scan_clock_on = 0;

  initial forever begin
    wait (scan_clock_on);
    #20.0;
    if (scan_clock_on) scan_clk = !scan_clk;
  end

  // The ring node runs on scan_clk in test mode, so the ring master follows it
  wire ring_clock = test_mode ? scan_clk : clk_ring;

  // Bench state shared by the processes below
  bit ring_trace = 0;
  bit client_trace = 0;
  int line_trace = 0;
  longint lane_cycle = 0;
  bit half_edge;
  bit loopback = 1;
  bit sender_on = 0;
  bit sender_filler = 0;
  int stream_index = 0;
  int line_delay = 0;
  bit [39:0] line_cycles[$];
  int lane_skew[4] = '{0, 0, 0, 0};
  int lane_slip[4] = '{0, 0, 0, 0};
  bit lane_start_rd[4] = '{0, 0, 0, 0};
  bit [9:0] delay_line[4][8];
  bit [9:0] previous_symbol[4];
  bit [39:0] next_rx_symbols;
  bit stream_ready = 1;
  bit follow_stream_ready = 0;
  bit rx_ready_setting = 1;
  longint reset_release_cycle = 0;
  longint reset_asserted_cycle = 0;
  bit tx_reset_check = 0;
  bit tx_first_cycle_seen = 0;
  int inject_frames = 0;
  int injected_frames = 0;
  bit expect_no_framing = 0;
  bit lane_monitors = 1;
  int rx_mute_cycles = 0;
  bit framing_watch = 0;

  line_parser tx_line = new("transmit line", 1);
  line_parser rx_line = new("receive line", 0);
  rx_scoreboard rx_board = new();
  tx_line_scoreboard tx_board = new();
  credit_checker credits = new();
  status_rule_checker status_rule = new();

  // Directed streams and their expectations
  bit [55:0] stream_memory[16384];
  bit [95:0] expect_memory[4096];
  bit [63:0] setup_memory[64];
  int stream_length = 0;
  longint content_cycle = -1;
  longint latency_start[$];
  int latency_channel[$];
  int latency_word[$];
  int latency_index[$];
  int round_pairs[2][2];
  int zero_groups[2][2];
  int failed_zero_pairs[2][2];

  event clear_mark;
  event content_mark;
  event stream_done;

  // Client TX driver state
  bit tx_loopback_expect = 1;
  bit tx_spread = 1;
  tx_packet tx_pending[CHANNELS][$];
  int tx_word_index[CHANNELS];
  int tx_blocks_used[CHANNELS];
  int tx_rr = 0;
  bit tx_raw_valid = 0;
  bit [63:0] tx_raw_data;
  bit [13:0] tx_raw_header;
  bit [63:0] tx_next_data;
  bit [13:0] tx_next_header;
  bit tx_next_valid = 0;
  longint tx_bytes = 0;
  longint tx_words_taken = 0;

  // Client RX monitor state
  int rx_packet_words[256];
  bit rx_hold_pending = 0;
  bit [63:0] rx_hold_data;
  bit [13:0] rx_hold_header;
  longint rx_bytes = 0;
  longint rx_words_taken = 0;

  // Client RX turns: words of bursts closed on the receive line at least RELEASE_CYCLES ago are surely releasable
  localparam int RELEASE_CYCLES = 40;
  bit turns_on = 0;
  int turn_limit = CHANNELS;
  int worst_turn_wait = 0;
  longint closed_cycle[$];
  int closed_channel[$];
  int closed_words[$];
  longint releasable_words[CHANNELS];
  longint taken_words[CHANNELS];
  int turn_wait[CHANNELS];
  bit turn_open[CHANNELS];

  // Blocks that left on the transmit line and have not yet been taken at client RX
  longint blocks_sent[CHANNELS];
  longint blocks_freed[CHANNELS];
  longint most_in_flight[CHANNELS];

  // Measurement window
  bit window_open = 0;
  longint window_tx_bytes = 0;
  longint window_rx_bytes = 0;
  longint window_channel_rx_bytes[CHANNELS];
  longint window_line_bytes = 0;
  longint window_start_cycle = 0;
  longint window_end_cycle = 0;

  // Lost status byte, design review D8. The marker of one status byte that the block sends becomes
  // a plain marker on the loopback path. Its two lanes then change running disparity, so they are
  // coded again with their own disparity until the next reset.
  int drop_frame_byte = -1;
  int dropped_status_bytes = 0;
  bit recode_lane[4] = '{0, 0, 0, 0};
  bit recode_rd[4];

  function automatic void drop_status_byte(ref bit [39:0] symbols, input bit rd_before[4]);
    bit [3:0] replace = 0;
    if (drop_frame_byte >= 0 && tx_line.framer.decided.size() > 0) begin
      status_byte_record last = tx_line.framer.decided[tx_line.framer.decided.size() - 1];
      if (last.cycle == tx_line.cycle - 1 && last.frame_index == drop_frame_byte) begin
        replace[2 * tx_line.last_status_half] = 1;
        replace[2 * tx_line.last_status_half + 1] = 1;
        drop_frame_byte = -1;
        dropped_status_bytes++;
        $display("%t status byte %02h dropped at transmit line cycle %0d", $realtime, last.value, last.cycle);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      bit rd = rd_before[lane];
      symbol_t symbol;
      if (!replace[lane] && !recode_lane[lane]) continue;
      if (!recode_lane[lane]) begin
        recode_lane[lane] = 1;
        recode_rd[lane] = rd_before[lane];
      end
      symbol = decode_symbol(symbols[10 * lane +: 10], rd, rd);
      if (replace[lane]) symbol.value = symbol.k ? K28_4 : 8'h00;
      symbols[10 * lane +: 10] = encode_symbol(symbol.value, symbol.k, recode_rd[lane], recode_rd[lane]);
    end
  endfunction

  always @(posedge clk_lane)
    if (!rst_n) recode_lane = '{0, 0, 0, 0};

  // One lost byte fails one frame. With DIP2_LOSE at 2, a second bad frame would also lose status
  // sync, so sync that holds shows that the frame after the lost byte was taken as good.
  int lost_byte_frames = 1;

  task automatic check_lost_status_byte();
    bit [31:0] errors, losses, state;
    int bad_before;
    int good_at_drop;
    longint start;
    void'($value$plusargs("lost_byte_frames=%d", lost_byte_frames));
    $display("%t one status byte lost on the loopback path, DIP2_LOSE 2", $realtime);
    reg_write(REG_SYNC, 32'h422);
    credits.lose = 2;
    reg_write(REG_DIP2_ERRORS, 0);
    reg_write(REG_SYNC_LOSSES, 0);
    bad_before = rx_line.framer.bad_frames;
    drop_frame_byte = 16;
    start = lane_cycle;
    while (dropped_status_bytes == 0 && lane_cycle - start < 2000) lane_cycles(4);
    if (dropped_status_bytes == 0) bench_error("no status byte dropped");
    good_at_drop = rx_line.framer.good_frames;
    while (rx_line.framer.good_frames < good_at_drop + 2 && lane_cycle - start < 4000) lane_cycles(4);
    reg_read(REG_DIP2_ERRORS, errors);
    reg_read(REG_SYNC_LOSSES, losses);
    reg_read(REG_STATE, state);
    $display("lost status byte: DIP2_ERRORS %0d, bad frames on the receive line %0d, SYNC_LOSSES %0d, STATE %08h",
             errors, rx_line.framer.bad_frames - bad_before, losses, state);
    if (errors != lost_byte_frames)
      bench_error($sformatf("one lost status byte failed %0d frames, expected %0d", errors, lost_byte_frames));
    if (rx_line.framer.bad_frames - bad_before != lost_byte_frames)
      bench_error($sformatf("the bench's framer found %0d bad frames for one lost byte", rx_line.framer.bad_frames - bad_before));
    if (losses != 0 || !state[1]) bench_error("status sync lost after one lost status byte with DIP2_LOSE 2");
    reg_write(REG_SYNC, 32'h424);
    credits.lose = 4;
  endtask

  // Transmit space report, design review C2. The bench counts each channel's blocks from the client
  // TX words it sees taken and frees a block when its last word is on the transmit line. A report
  // sampled at a clk_half edge was presented by the edge before, which drives it, and must count the
  // words taken two edges before that one, or three for a sop on an open packet. The bench takes a
  // freed block as counted from 4 lane cycles after its last word is on the line, and allows the
  // report to count it up to SPACE_READ_AHEAD cycles before, for the transmit pipeline.
  localparam int SPACE_READ_AHEAD = 48;
  localparam int SPACE_JUDGE_DELAY = 100;
  longint space_edge = 0;
  bit space_started = 0;
  int space_next_channel = -1;
  bit space_open[CHANNELS];
  int space_word_index[CHANNELS];
  int space_taken_base[CHANNELS];
  longint space_taken_edge[CHANNELS][$];
  int space_taken_delay[CHANNELS][$];
  int space_freed_base[CHANNELS];
  longint space_freed_cycle[CHANNELS][$];
  longint report_edge[$];
  longint report_cycle[$];
  int report_channel[$];
  int report_blocks[$];
  longint reports_checked = 0;
  int space_errors = 0;
  int worst_space_gap = 0;
  int worst_space_lead = 0;

  // Latest report of each channel, for a framer that offers only what fits
  bit tx_use_space = 0;
  longint last_report_edge[CHANNELS];
  int last_report_blocks[CHANNELS];
  int held_channel = -1;
  bit held_overfill = 0;
  int space_region = BLOCKS;
  int held_port_waits = 0;
  int port_waits = 0;

  function automatic void space_clear();
    space_edge = 0;
    space_started = 0;
    space_next_channel = -1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      space_open[channel] = 0;
      space_word_index[channel] = 0;
      space_taken_base[channel] = 0;
      space_taken_edge[channel].delete();
      space_taken_delay[channel].delete();
      space_freed_base[channel] = 0;
      space_freed_cycle[channel].delete();
      last_report_edge[channel] = -1;
      last_report_blocks[channel] = 0;
    end
    report_edge.delete();
    report_cycle.delete();
    report_channel.delete();
    report_blocks.delete();
  endfunction

  function automatic void space_error(string message);
    space_errors++;
    if (space_errors <= 8) bench_error(message);
    else bench_errors++;
  endfunction

  // Blocks of a burst on the transmit line, each freed at its last word
  function automatic void space_line_burst(burst_record burst);
    int blocks = (burst.data.size() + 15) / 16;
    if (burst.failed || burst.channel < 0 || burst.channel >= CHANNELS) return;
    for (int block = 0; block < blocks; block++)
      space_freed_cycle[burst.channel].push_back(block + 1 < burst.block_cycles.size() ? burst.block_cycles[block + 1]
                                                                                       : burst.last_word_cycle);
  endfunction

  function automatic int space_taken(int channel, longint at_edge, bit sure);
    int count = space_taken_base[channel];
    foreach (space_taken_edge[channel][index])
      if (space_taken_edge[channel][index] + (sure ? space_taken_delay[channel][index] : 1) <= at_edge) count++;
    return count;
  endfunction

  function automatic int space_freed(int channel, longint cycle);
    int count = space_freed_base[channel];
    foreach (space_freed_cycle[channel][index]) if (space_freed_cycle[channel][index] <= cycle) count++;
    return count;
  endfunction

  // Blocks that the framer started on a channel at or after an edge
  function automatic int space_started_since(int channel, longint at_edge);
    int count = 0;
    foreach (space_taken_edge[channel][index]) if (space_taken_edge[channel][index] >= at_edge) count++;
    return count;
  endfunction

  // A new block fits if the last report, less the blocks started from two edges before it, leaves one
  function automatic bit space_allows(int channel);
    if (last_report_edge[channel] < 0) return 0;
    return last_report_blocks[channel] - space_started_since(channel, last_report_edge[channel] - 2) > 0;
  endfunction

  // Take the words and the report of a clk_half edge, before the framer chooses its next word
  function automatic void space_half_edge();
    bit taken = client_tx_valid === 1'b1 && client_tx_ready === 1'b1 && rst_n;
    int channel = client_tx_header[13:6];
    int reported = client_tx_space_channel;
    space_edge++;
    if (client_tx_valid === 1'b1 && client_tx_ready !== 1'b1 && rst_n && space_started) begin
      port_waits++;
      if (channel == held_channel) held_port_waits++;
    end

    // blocks taken by client TX words
    if (taken && channel < CHANNELS) begin
      bit starts = 0;
      int delay = 2;
      if (client_tx_header[5]) begin
        if (space_open[channel]) delay = 3;
        space_open[channel] = 1;
        space_word_index[channel] = 0;
        starts = 1;
      end else if (space_open[channel]) begin
        space_word_index[channel]++;
        starts = space_word_index[channel] % 2 == 0;
      end
      if (client_tx_header[4]) space_open[channel] = 0;
      if (starts) begin
        space_taken_edge[channel].push_back(space_edge);
        space_taken_delay[channel].push_back(delay);
      end
    end

    // the report of this edge
    if (!space_started && client_tx_ready === 1'b1 && rst_n) space_started = 1;
    if (!space_started) return;
    if (client_tx_space_channel === 8'bx || client_tx_space_blocks === 5'bx || reported >= CHANNELS
        || client_tx_space_blocks > BLOCKS) begin
      space_error($sformatf("transmit space report channel %0d blocks %0d", client_tx_space_channel, client_tx_space_blocks));
      return;
    end
    if (space_next_channel >= 0 && reported != space_next_channel)
      space_error($sformatf("transmit space report names channel %0d where channel %0d is next", reported, space_next_channel));
    space_next_channel = (reported + 1) % CHANNELS;
    last_report_edge[reported] = space_edge - 1;
    last_report_blocks[reported] = client_tx_space_blocks;
    report_edge.push_back(space_edge - 1);
    report_cycle.push_back(tx_line.cycle);
    report_channel.push_back(reported);
    report_blocks.push_back(client_tx_space_blocks);
  endfunction

  // Judge each report once every block that it may count has left on the line, and fold old events
  always @(posedge clk_lane) begin
    if (!rst_n) begin
      if (lane_cycle > reset_asserted_cycle + 8 && (client_tx_space_channel !== 8'h0 || client_tx_space_blocks !== 5'h0))
        space_error($sformatf("transmit space report channel %0d blocks %0d in reset", client_tx_space_channel,
                              client_tx_space_blocks));
      space_clear();
    end else if (lane_monitors) begin
      while (report_cycle.size() > 0 && report_cycle[0] + SPACE_JUDGE_DELAY < tx_line.cycle) begin
        int channel;
        int most;
        int least;
        channel = report_channel[0];
        most = space_region - space_taken(channel, report_edge[0], 1) + space_freed(channel, report_cycle[0] + SPACE_READ_AHEAD);
        least = space_region - space_taken(channel, report_edge[0] + 1, 0) + space_freed(channel, report_cycle[0] - 4);
        if (most > space_region) most = space_region;

        // A word that the port took for a full region waits there and holds no block yet
        if (most < 0) most = 0;
        if (least < 0) least = 0;
        reports_checked++;
        if (report_blocks[0] > most) begin
          int lead = SPACE_READ_AHEAD;
          while (lead < 1000 && report_blocks[0] > space_region - space_taken(channel, report_edge[0], 1)
                                                   + space_freed(channel, report_cycle[0] + lead)) lead++;
          if (lead > worst_space_lead) worst_space_lead = lead;
        end
        if (report_blocks[0] > most || report_blocks[0] < least)
          space_error($sformatf("transmit space report at cycle %0d gives channel %0d %0d free blocks, the bench counts %0d to %0d",
                                report_cycle[0], channel, report_blocks[0], least, most));
        if (most - least > worst_space_gap) worst_space_gap = most - least;
        void'(report_edge.pop_front());
        void'(report_cycle.pop_front());
        void'(report_channel.pop_front());
        void'(report_blocks.pop_front());
      end
      if (tx_line.cycle % 64 == 0)
        for (int channel = 0; channel < CHANNELS; channel++) begin
          while (space_taken_edge[channel].size() > 0 && space_taken_edge[channel][0] < space_edge - 200) begin
            void'(space_taken_edge[channel].pop_front());
            void'(space_taken_delay[channel].pop_front());
            space_taken_base[channel]++;
          end
          while (space_freed_cycle[channel].size() > 0 && space_freed_cycle[channel][0] < tx_line.cycle - 400) begin
            void'(space_freed_cycle[channel].pop_front());
            space_freed_base[channel]++;
          end
        end
    end
  end

  // Burst and frame dispatch from the line parsers
  function automatic void dispatch_tx_line();
    while (tx_line.done.size() > 0) begin
      burst_record burst = tx_line.done.pop_front();
      if (!burst.failed && burst.channel >= 0 && burst.channel < CHANNELS) begin
        tx_blocks_used[burst.channel] -= (burst.data.size() + 15) / 16;
        if (tx_blocks_used[burst.channel] < 0) tx_blocks_used[burst.channel] = 0;
        blocks_sent[burst.channel] += (burst.data.size() + 15) / 16;
        if (blocks_sent[burst.channel] - blocks_freed[burst.channel] > most_in_flight[burst.channel])
          most_in_flight[burst.channel] = blocks_sent[burst.channel] - blocks_freed[burst.channel];
      end
      tally_burst(burst);
      tx_board.burst(burst);
      credits.burst(burst);
      space_line_burst(burst);
    end
    while (tx_line.framer.frames.size() > 0) begin
      frame_record frame = tx_line.framer.frames.pop_front();
      if (frame.framing_only && expect_no_framing)
        bench_error($sformatf("framing only sent at cycle %0d while the receiver is locked", frame.end_cycle));
      far_frame(frame);
    end
    if (count_cycles_on) foreach (tx_line.framer.decided[index]) note_status_byte(tx_line.framer.decided[index]);
    while (tx_line.framer.decided.size() > 0) status_rule.decided(tx_line.framer.decided.pop_front());
  endfunction

  function automatic void dispatch_rx_line();
    while (rx_line.done.size() > 0) begin
      burst_record burst = rx_line.done.pop_front();
      status_rule.arrived(burst);
      if (!burst.failed && burst.channel >= 0 && burst.channel < CHANNELS) begin
        closed_cycle.push_back(lane_cycle);
        closed_channel.push_back(burst.channel);
        closed_words.push_back((burst.data.size() + 7) / 8);
      end
    end
    while (rx_line.framer.frames.size() > 0) credits.frame(rx_line.framer.frames.pop_front());
    rx_line.framer.decided.delete();
    tx_board.frame_now = rx_line.framer.good_frames;
  endfunction

  // Status byte of a frame's last byte, changed so that DIP-2 fails with the same disparity
  function automatic bit [9:0] corrupt_symbol(bit [9:0] code, bit rd_before);
    bit rd = rd_before;
    bit rd_original;
    bit rd_candidate;
    symbol_t symbol = decode_symbol(code, rd, rd);
    bit [9:0] original = encode_symbol(symbol.value, 1'b0, rd_before, rd_original);
    for (int change = 1; change < 16; change++) begin
      byte unsigned candidate = symbol.value ^ change[7:0];
      bit [9:0] replacement;
      if (candidate[3:2] == 2'b11) continue;

      // Skip changes of slot 127 and DIP-2 by the same value, because they leave the frame good
      if (change[3:2] == change[1:0]) continue;
      replacement = encode_symbol(candidate, 1'b0, rd_before, rd_candidate);
      if (rd_candidate == rd_original) return replacement;
    end
    return code;
  endfunction

  // Lane cycle: monitors, loopback or sender, and the next receive symbols
  always @(posedge clk_lane) begin
    bit [39:0] sampled_tx;
    bit [39:0] pre_skew;
    bit [3:0] inject_lane;
    sampled_tx = serdes_tx_symbols;
    lane_cycle++;
    half_edge = client_half_phase;

    // ports in reset, after a grace of 8 lane cycles for a synchronous reset to act
    if (!rst_n && lane_cycle > reset_asserted_cycle + 8) begin
      if (sampled_tx !== 40'h0)
        bench_error($sformatf("serdes_tx_symbols is %010h in reset", sampled_tx));
      if (client_tx_ready !== 1'b0 || client_rx_valid !== 1'b0)
        bench_error($sformatf("client_tx_ready %b and client_rx_valid %b in reset", client_tx_ready, client_rx_valid));
    end else if (tx_reset_check && lane_monitors && !tx_first_cycle_seen && sampled_tx !== 40'h0) begin
      tx_first_cycle_seen = 1;
      if (sampled_tx != {4{10'h17C}})
        bench_error($sformatf("first transmit cycle after reset is %010h, not K28.5 at RD- on every lane", sampled_tx));
    end

    // transmit line
    if (rst_n && lane_monitors) begin
      bit rd_before[4];
      for (int lane = 0; lane < 4; lane++) rd_before[lane] = tx_line.lane_rd[lane];
      tx_line.push(sampled_tx);
      inject_lane = 0;
      if (inject_frames > 0 && tx_line.framer.decided.size() > 0) begin
        status_byte_record last;
        last = tx_line.framer.decided[tx_line.framer.decided.size() - 1];
        if (last.cycle == tx_line.cycle - 1 && last.last_of_frame) inject_lane[2 * tx_line.last_status_half + 1] = 1;
      end
      pre_skew = sampled_tx;
      for (int lane = 0; lane < 4; lane++)
        if (inject_lane[lane]) begin
          pre_skew[10 * lane +: 10] = corrupt_symbol(sampled_tx[10 * lane +: 10], rd_before[lane]);
          injected_frames++;
          inject_frames--;
        end
      drop_status_byte(pre_skew, rd_before);
      dispatch_tx_line();
    end else begin
      pre_skew = sampled_tx;
    end

    // receive line source, through the line delay of the run
    if (!loopback) begin
      pre_skew = 40'h0;
      if (sender_on) pre_skew = sender_cycle();
    end
    if (!loopback && far_on) pre_skew = far_cycle();
    if (line_delay > 0) begin
      line_cycles.push_back(pre_skew);
      pre_skew = line_cycles.size() > line_delay ? line_cycles.pop_front() : 40'h0;
    end
    if (rx_mute_cycles > 0 && lane_cycle <= reset_release_cycle + rx_mute_cycles) pre_skew = 40'h0;
    if (rst_n && lane_monitors) begin
      rx_line.push(pre_skew);
      dispatch_rx_line();
      watch_framing();
    end
    status_rule.tick(tx_line.cycle);
    if (count_cycles_on && rst_n && lane_monitors) count_tx_cycle();

    // skew and bit slip per lane
    for (int lane = 0; lane < 4; lane++) begin
      bit [9:0] delayed;
      for (int stage = 7; stage > 0; stage--) delay_line[lane][stage] = delay_line[lane][stage - 1];
      delay_line[lane][0] = pre_skew[10 * lane +: 10];
      delayed = delay_line[lane][lane_skew[lane]];
      if (lane_slip[lane] == 0)
        next_rx_symbols[10 * lane +: 10] = delayed;
      else
        next_rx_symbols[10 * lane +: 10] = 10'((delayed << lane_slip[lane]) | (previous_symbol[lane] >> (10 - lane_slip[lane])));
      previous_symbol[lane] = delayed;
    end

    if (half_edge && lane_monitors) client_half_edge();
    if (line_trace > 0 && rst_n) begin
      line_trace--;
      $display("%t cycle %0d tx %010h rx %010h next %010h half %0d", $realtime, lane_cycle, sampled_tx,
               serdes_rx_symbols, next_rx_symbols, half_edge);
    end
  end

  // Expect framing only from a reset release until an alignment cycle can have reached the receive lanes
  function automatic void watch_framing();
    if (!framing_watch) return;
    if (tx_line.framer.status_bytes > tx_line.framer.framing_bytes) begin
      bench_error($sformatf("status byte %02h sent at cycle %0d after reset, before the receiver could lock",
                            tx_line.framer.last_value, tx_line.cycle));
      framing_watch = 0;
    end else if (rx_line.align_cycles > 0) begin
      $display("%t %0d framing-only bytes sent after reset before the first alignment cycle came back",
               $realtime, tx_line.framer.framing_bytes);
      if (tx_line.framer.framing_bytes < 100) bench_error("too few status bytes sent after reset to check framing only");
      framing_watch = 0;
    end
  endfunction

  // Drive every input half a period after the edge that it follows
  bit was_half;

  always @(posedge clk_lane) was_half = client_half_phase;

  always @(negedge clk_lane) begin
    serdes_rx_symbols = next_rx_symbols;
    if (was_half) begin
      client_tx_valid = tx_next_valid;
      client_tx_data = tx_next_data;
      client_tx_header = tx_next_header;
      if (follow_stream_ready) client_rx_ready = stream_ready;
      else client_rx_ready = rx_ready_setting;
    end
  end

  // Directed sender: stream cycles, then idle pairs once the stream has ended
  function automatic bit [39:0] sender_cycle();
    bit [55:0] entry;
    bit [39:0] symbols;
    if (!sender_filler) begin
      entry = stream_memory[stream_index];
      if (entry[44] || stream_index >= stream_length) begin
        sender_filler = 1;
        -> stream_done;
      end else begin
        stream_ready = entry[40];
        if (entry[41]) begin
          latency_start.push_back(lane_cycle);
          latency_channel.push_back(int'(entry[55:51]));
          latency_word.push_back(int'(entry[50]));
          latency_index.push_back(stream_index);
        end
        if (entry[46]) round_pairs[entry[47]][half_edge]++;
        if (entry[48] && !(bench_fault == "zero_groups" && entry[49])) zero_groups[entry[49]][half_edge]++;
        if (!entry[41] && entry[52] && !(bench_fault == "zero_groups" && entry[53]))
          failed_zero_pairs[entry[53]][half_edge]++;
        if (entry[42]) begin
          -> clear_mark;
        end
        if (entry[43]) begin
          content_cycle = lane_cycle;
          -> content_mark;
        end
        stream_index++;
        return entry[39:0];
      end
    end
    stream_ready = 1;
    if (stream_index % ALIGN_PERIOD == 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        bit rd = rx_line.lane_rd[lane];
        symbols[10 * lane +: 10] = encode_symbol(K28_5, 1'b1, rd, rd);
      end
    end else begin
      byte unsigned bytes[4] = '{K28_4, 8'h00, 8'h00, 8'h0F};
      bit k[4] = '{1'b1, 1'b0, 1'b0, 1'b0};
      for (int lane = 0; lane < 4; lane++) begin
        bit rd = rx_line.lane_rd[lane];
        symbols[10 * lane +: 10] = encode_symbol(bytes[lane], k[lane], rd, rd);
      end
    end
    stream_index++;
    return symbols;
  endfunction

  // Client ports at a clk_half edge
  function automatic void client_half_edge();
    bit tx_taken;
    bit rx_taken;
    space_half_edge();
    tx_taken = client_tx_valid === 1'b1 && client_tx_ready === 1'b1 && rst_n;
    rx_taken = client_rx_valid === 1'b1 && client_rx_ready === 1'b1 && rst_n;
    if (client_trace && tx_taken) $display("%t client TX %s %016h", $realtime, header_text(client_tx_header), client_tx_data);
    if (client_trace && rx_taken) $display("%t client RX %s %016h", $realtime, header_text(client_rx_header), client_rx_data);

    // receive side
    if (rx_hold_pending && rst_n) begin
      if (client_rx_valid !== 1'b1 || client_rx_data !== rx_hold_data || client_rx_header !== rx_hold_header)
        bench_error("client RX word changed or dropped before it was taken");
    end
    rx_hold_pending = client_rx_valid === 1'b1 && client_rx_ready !== 1'b1 && rst_n;
    if (rx_hold_pending) status_rule.holding(tx_line.cycle);
    rx_hold_data = client_rx_data;
    rx_hold_header = client_rx_header;
    if (rx_taken) client_rx_word(client_rx_data, client_rx_header);
    check_turns(rx_taken, client_rx_header[13:6]);

    // transmit side
    if (tx_taken) begin
      client_tx_taken(client_tx_data, client_tx_header);
      tx_raw_valid = 0;
    end
    if (!tx_raw_valid) tx_choose_word();
    tx_next_valid = tx_raw_valid;
    tx_next_data = tx_raw_data;
    tx_next_header = tx_raw_header;
  endfunction

  // Count the words that other channels take while a channel surely has a word to release
  function automatic void check_turns(bit taken, int channel);
    if (turn_trace > 0) turn_trace_ready();
    while (closed_cycle.size() > 0 && closed_cycle[0] + RELEASE_CYCLES <= lane_cycle) begin
      if (turn_trace > 0) turn_trace_closed(closed_channel[0], closed_cycle[0]);
      releasable_words[closed_channel[0]] += closed_words[0];
      void'(closed_cycle.pop_front());
      void'(closed_channel.pop_front());
      void'(closed_words.pop_front());
    end
    if (taken && channel < CHANNELS) taken_words[channel]++;
    for (int other = 0; other < CHANNELS; other++) begin
      if (!turns_on || client_rx_ready !== 1'b1 || !rst_n || releasable_words[other] <= taken_words[other]
          || (taken && other == channel)) begin
        if (turn_trace > 0) turn_trace_end(other, taken && other == channel);
        turn_wait[other] = 0;
        turn_open[other] = 0;
        continue;
      end
      if (turn_trace > 0) turn_trace_edge(other, taken, channel);

      // The word taken at the edge where the wait begins was on the port before it began, and the
      // handshake holds it there, so it is not counted
      if (!turn_open[other]) begin
        turn_open[other] = 1;
        continue;
      end
      if (!taken) continue;
      turn_wait[other]++;
      if (turn_wait[other] > worst_turn_wait) worst_turn_wait = turn_wait[other];
      if (turn_wait[other] == turn_limit + 1)
        bench_error($sformatf("channel %0d waits %0d client RX words of other channels with a word to release",
                              other, turn_wait[other]));
    end
  endfunction

  function automatic void clear_turns();
    closed_cycle.delete();
    closed_channel.delete();
    closed_words.delete();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      releasable_words[channel] = 0;
      taken_words[channel] = 0;
      turn_wait[channel] = 0;
      turn_open[channel] = 0;
    end
  endfunction

  function automatic void client_rx_word(bit [63:0] data, bit [13:0] header);
    int channel = header[13:6];
    int count = header[4] ? (header[3:1] == 0 ? 8 : header[3:1]) : 8;
    bit error_word = rx_board.queues[channel].size() > 0 && rx_board.queues[channel][0].error_word;
    rx_words_taken++;
    rx_bytes += count;
    if (window_open) window_rx_bytes += count;
    if (window_open && channel < CHANNELS) window_channel_rx_bytes[channel] += count;
    if (header[5]) rx_packet_words[channel] = 0;

    // An error word holds no block, so it frees none
    if ((rx_packet_words[channel] % 2 == 1 || header[4]) && channel < CHANNELS && !error_word) begin
      status_rule.freed(channel, tx_line.cycle);
      blocks_freed[channel]++;
    end
    rx_packet_words[channel]++;
    rx_board.receive(data, header);
  endfunction

  // Client TX driver

  function automatic void client_tx_taken(bit [63:0] data, bit [13:0] header);
    int channel = header[13:6];
    int count = header[4] ? (header[3:1] == 0 ? 8 : header[3:1]) : 8;
    tx_words_taken++;
    if (channel >= CHANNELS) return;
    tx_bytes += count;
    if (window_open) window_tx_bytes += count;
    tx_board.client_word(data, header);
    if (count_cycles_on) note_tx_word(header);
    if (tx_loopback_expect) begin
      bit last_err = header[4] && header[0];
      rx_board.add(data, header, !last_err, header[4] && !last_err, 1'b0, last_err);
    end
  endfunction

  function automatic bit tx_word_fits(int channel);
    tx_packet packet = tx_pending[channel][0];
    int index = tx_word_index[channel];
    if (index % 2 == 1) return 1;
    if (tx_use_space && channel == held_channel && held_overfill) return 1;
    if (tx_use_space) return space_allows(channel);
    return tx_blocks_used[channel] < BLOCKS;
  endfunction

  function automatic void tx_choose_word();
    for (int step = 0; step < CHANNELS; step++) begin
      int channel = (tx_rr + step) % CHANNELS;
      if (tx_pending[channel].size() == 0) continue;
      if (tx_word_fits(channel)) begin
        tx_packet packet = tx_pending[channel][0];
        int index = tx_word_index[channel];
        int total = (packet.data.size() + 7) / 8;
        bit [63:0] data = 0;
        int count = packet.data.size() - 8 * index;
        if (count > 8) count = 8;
        for (int part = 0; part < count; part++) data[63 - 8 * part -: 8] = packet.data[8 * index + part];
        tx_raw_data = data;
        tx_raw_header = {channel[7:0], index == 0, index == total - 1,
                         index == total - 1 ? 3'(count & 7) : 3'b000,
                         index == total - 1 && packet.err};
        tx_raw_valid = 1;
        if (index % 2 == 0) tx_blocks_used[channel]++;
        tx_word_index[channel]++;
        if (tx_word_index[channel] == total) begin
          void'(tx_pending[channel].pop_front());
          tx_word_index[channel] = 0;
        end
        tx_rr = tx_spread ? channel + 1 : channel;
        if (tx_rr >= CHANNELS) tx_rr = 0;
        return;
      end
    end
  endfunction

  function automatic void tx_queue_packet(int channel, int length, bit err = 0);
    tx_packet packet = new();
    for (int index = 0; index < length; index++) packet.data.push_back($urandom % 256);
    packet.err = err;
    tx_pending[channel].push_back(packet);
  endfunction

  function automatic int tx_queued(int channel);
    return tx_pending[channel].size();
  endfunction

  function automatic int tx_backlog();
    int count = 0;
    for (int channel = 0; channel < CHANNELS; channel++) count += tx_pending[channel].size();
    return count;
  endfunction

  // Drop the packets that the port has not started, so that only open packets finish
  function automatic void tx_drop_unstarted();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int keep = tx_word_index[channel] > 0 ? 1 : 0;
      while (tx_pending[channel].size() > keep) void'(tx_pending[channel].pop_back());
    end
  endfunction

  function automatic void tx_flush();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      tx_pending[channel].delete();
      tx_word_index[channel] = 0;
      tx_blocks_used[channel] = 0;
    end
    tx_raw_valid = 0;
    tx_next_valid = 0;
  endfunction

  // Register ring master
  bit [55:0] ring_frames[$];
  int ring_byte_count = 0;
  bit [55:0] ring_building;
  bit ring_collecting = 0;
  bit ring_answer = 0;
  longint ring_last_byte = 0;
  longint ring_cycle = 0;


  always @(posedge ring_clock) begin
    ring_cycle++;
    if (ring_trace && (ring_in_valid || ring_out_valid))
      $display("%t ring in %0d %0d %02h, out %0d %0d %02h", $realtime, ring_in_valid, ring_in_start, ring_in_data,
               ring_out_valid, ring_out_start, ring_out_data);
    if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0 && ring_cycle > 2) bench_error("ring_out_valid high in ring reset");
      ring_collecting = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_out_start === 1'b1) begin
        if (ring_collecting) bench_error("ring response cut by a new start");
        ring_collecting = 1;
        ring_answer = ring_out_data[6] && ring_out_data[3:0] == 0;
        ring_byte_count = 0;
      end else if (ring_collecting && ring_answer && ring_cycle != ring_last_byte + 1) begin
        bench_error("gap between ring response bytes");
      end
      if (ring_collecting) begin
        ring_building = {ring_building[47:0], ring_out_data};
        ring_byte_count++;
        ring_last_byte = ring_cycle;
        if (ring_byte_count == 7) begin
          ring_frames.push_back(ring_building);
          ring_collecting = 0;
        end
      end
    end
  end

  bit ring_gaps = 0;

  // Send request bytes, with idle clk_ring cycles between them when ring_gaps is set
  task automatic ring_send(bit [7:0] request[7], int stop_after = 7);
    for (int index = 0; index < stop_after; index++) begin
      if (ring_gaps && index > 0) begin
        int idle = $urandom % 3;
        repeat (idle) begin
          @(posedge ring_clock);
          #5.0;
          ring_in_valid = 0;
          ring_in_start = 0;
        end
      end
      @(posedge ring_clock);
      #5.0;
      ring_in_valid = 1;
      ring_in_start = index == 0;
      ring_in_data = request[index];
    end
    @(posedge ring_clock);
    #5.0;
    ring_in_valid = 0;
    ring_in_start = 0;
    ring_in_data = 0;
  endtask

  task automatic ring_access(bit write, bit [15:0] address, bit [31:0] data_in, output bit [31:0] data_out,
                             output bit [1:0] status, input bit [3:0] node = 0);
    bit [7:0] request[7];
    bit [55:0] packed_request;
    bit [55:0] response;
    int waited = 0;
    packed_request = {write, 3'b000, node, address, data_in};
    for (int index = 0; index < 7; index++) request[index] = packed_request[55 - 8 * index -: 8];
    ring_clock_claim();
    ring_frames.delete();
    ring_send(request);
    while (ring_frames.size() == 0 && waited < 400) begin
      @(posedge ring_clock);
      waited++;
    end
    if (ring_frames.size() == 0) begin
      bench_error($sformatf("no ring response to %s of %s", write ? "write" : "read", register_name(address)));
      status = 2'b11;
      data_out = 0;
      ring_clock_release();
      return;
    end
    response = ring_frames.pop_front();
    ring_clock_release();
    status = response[53:52];
    data_out = response[31:0];
    if (node == 0) begin
      if (response[55] != write || response[54] != 1'b1 || response[51:48] != 0 || response[47:32] != address)
        bench_error($sformatf("ring response %014h does not answer %014h", response, packed_request));
      if (write && status == 2'b00 && data_out != data_in)
        bench_error($sformatf("ring write response data %08h for %08h", data_out, data_in));
    end else if (response != packed_request) begin
      bench_error($sformatf("frame for node %0d came back as %014h", node, response));
    end
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data, input bit [1:0] want_status = 2'b00);
    bit [1:0] status;
    ring_access(0, address, 0, data, status);
    if (status != want_status)
      bench_error($sformatf("ring read of %s answered status %02b, expected %02b", register_name(address),
                            status, want_status));
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data, bit [1:0] want_status = 2'b00);
    bit [31:0] echo;
    bit [1:0] status;
    ring_access(1, address, data, echo, status);
    if (status != want_status)
      bench_error($sformatf("ring write of %s answered status %02b, expected %02b", register_name(address),
                            status, want_status));
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] want, bit [31:0] mask = 32'hFFFFFFFF);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (want & mask))
      bench_error($sformatf("%s reads %08h, expected %08h", register_name(address), data, want));
    else
      $display("%t %s %08h", $realtime, register_name(address), data);
  endtask

  task automatic clear_counters();
    for (int address = REG_CODE_ERRORS; address <= REG_TX_BAD_CHANNEL; address++) reg_write(address[15:0], 0);
  endtask

  task automatic expect_clean_counters(bit [15:0] skip = 16'h0, bit [15:0] skip_too = 16'h0);
    for (int address = REG_CODE_ERRORS; address <= REG_TX_BAD_CHANNEL; address++)
      if (address[15:0] != skip && address[15:0] != skip_too) reg_expect(address[15:0], 0);
  endtask

  // Reset and link bring-up
  task automatic lane_cycles(int count);
    repeat (count) @(posedge clk_lane);
  endtask

  bit id_checked = 0;

  task automatic apply_reset(int cycles = 16);
    #2.0;
    rst_n = 0;
    reset_asserted_cycle = lane_cycle;
    tx_reset_check = 1;
    rx_board.clear();
    tx_board.clear();
    tx_flush();
    for (int channel = 0; channel < 256; channel++) rx_packet_words[channel] = 0;
    clear_turns();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      blocks_sent[channel] = 0;
      blocks_freed[channel] = 0;
      most_in_flight[channel] = 0;
    end
    lane_cycles(cycles);
    tx_line.reset();
    rx_line.reset();
    credits.reset(0);
    status_rule.reset();
    tx_first_cycle_seen = 0;
    @(posedge clk_lane);
    #3.0;
    rst_n = 1;
    reset_release_cycle = lane_cycle;
    if (!id_checked) begin
      id_checked = 1;
      lane_cycles(8);
      reg_expect(REG_ID, 32'h4B530000 | CHANNELS);
    end
  endtask

  task automatic wait_link(int limit_cycles = 12000);
    bit [31:0] state;
    longint start = lane_cycle;
    do begin
      reg_read(REG_STATE, state);
      if (lane_cycle - start > limit_cycles) begin
        bench_error($sformatf("no deskew lock and status sync after %0d lane cycles (STATE %08h)",
                              lane_cycle - start, state));
        finish_run();
      end
    end while (state[1:0] != 2'b11);
    $display("%t link up after %0d lane cycles", $realtime, lane_cycle - start);
  endtask

  // Lane settings of a run, which +skew=ABCD and +slip=ABCD (one digit a lane) override
  task automatic set_lanes(int skew0, int skew1, int skew2, int skew3, int slip0, int slip1, int slip2, int slip3);
    lane_skew = '{skew0, skew1, skew2, skew3};
    lane_slip = '{slip0, slip1, slip2, slip3};
    override_lanes();
    $display("lane skew %0d %0d %0d %0d symbols, bit slip %0d %0d %0d %0d", lane_skew[0], lane_skew[1],
             lane_skew[2], lane_skew[3], lane_slip[0], lane_slip[1], lane_slip[2], lane_slip[3]);
    check_lanes();
  endtask

  function automatic void override_lanes();
    string digits;
    if ($value$plusargs("skew=%s", digits) && digits.len() == 4)
      for (int lane = 0; lane < 4; lane++) lane_skew[lane] = digits[lane] - "0";
    if ($value$plusargs("slip=%s", digits) && digits.len() == 4)
      for (int lane = 0; lane < 4; lane++) lane_slip[lane] = digits[lane] - "0";
  endfunction

  // A slipped lane completes each symbol one cycle later, so it counts as one more symbol of skew
  function automatic void check_lanes();
    int least = 99;
    int most = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int delay = lane_skew[lane] + (lane_slip[lane] > 0 ? 1 : 0);
      if (delay < least) least = delay;
      if (delay > most) most = delay;
      if (lane_skew[lane] > 7 || lane_slip[lane] > 9) bench_error("lane setting out of range");
    end
    if (most - least > 4) bench_error($sformatf("lanes are %0d symbols apart, more than the four allowed", most - least));
  endfunction

  // Change flow-control registers while the status checker waits for the changes to settle
  task automatic configure(bit [15:0] address, bit [31:0] data, bit last = 1);
    status_rule.enabled = 0;
    reg_write(address, data);
    case (address)
      REG_MAXBURST: begin
        status_rule.maxburst1 = data[3:0];
        status_rule.maxburst2 = data[7:4];
        credits.maxburst1 = data[3:0];
        credits.maxburst2 = data[7:4];
      end
      REG_LOOPMAX: status_rule.window = data[11:0] + 52;
      default: begin
        if (address >= REG_RX_CALENDAR && address < REG_RX_CALENDAR + SLOTS)
          status_rule.rx_calendar[address - REG_RX_CALENDAR] = data[7:0];
        if (address >= REG_TX_CALENDAR && address < REG_TX_CALENDAR + SLOTS)
          credits.tx_calendar[address - REG_TX_CALENDAR] = data[7:0];
      end
    endcase
    if (last) begin
      lane_cycles(400);
      status_rule.unsettle(tx_line.cycle);
      status_rule.enabled = 1;
    end
  endtask

  task automatic drain(int limit_cycles);
    longint start = lane_cycle;
    while ((rx_board.pending() > 0 || tx_raw_valid || tx_backlog() > 0) && lane_cycle - start < limit_cycles)
      lane_cycles(16);
    lane_cycles(64);
  endtask

  task automatic expect_drained(string what);
    if (tx_backlog() > 0) bench_error($sformatf("%0d packets of %s never taken by the client TX port", tx_backlog(), what));
    if (rx_board.pending() > 0) begin
      bench_error($sformatf("%0d words of %s never reached client RX", rx_board.pending(), what));
      for (int channel = 0; channel < 256; channel++)
        if (rx_board.queues[channel].size() > 0)
          $display("  channel %0d: %0d words left, next %s, credit %0d, client TX blocks not yet on the line %0d",
                   channel, rx_board.queues[channel].size(), header_text(rx_board.queues[channel][0].header),
                   channel < CHANNELS ? credits.credit[channel % CHANNELS] : 0,
                   channel < CHANNELS ? tx_blocks_used[channel % CHANNELS] : 0);
    end
  endtask

  function automatic real mbps(longint bytes, longint cycles);
    return cycles == 0 ? 0.0 : real'(bytes) * 8.0 * 97.2 / real'(cycles);
  endfunction

  // Codec against the model's vectors
  task automatic check_codec();
    bit [31:0] vectors[640];
    int count = 0;
    $readmemh("tests/cases/codec_vectors.hex", vectors);
    for (int index = 0; index < 640; index++) begin
      bit [31:0] vector = vectors[index];
      bit rd_out;
      bit rd;
      bit [9:0] code;
      symbol_t symbol;
      if (!vector[31]) break;
      code = encode_symbol(vector[7:0], vector[30], vector[29], rd_out);
      if (code != vector[25:16] || rd_out != vector[28])
        bench_error($sformatf("encoder gives %03h for vector %08h", code, vector));
      rd = vector[29];
      symbol = decode_symbol(vector[25:16], rd, rd);
      if (symbol.value != vector[7:0] || symbol.k != vector[30] || symbol.code_error
          || symbol.disparity_error || rd != vector[28])
        bench_error($sformatf("decoder fails vector %08h", vector));
      count++;
    end
    if (count != 536) bench_error($sformatf("%0d codec vectors read, 536 expected", count));
  endtask

  // Directed streams
  task automatic load_case(string name);
    string directory = "tests/cases";
    string path;
    void'($value$plusargs("case_dir=%s", directory));
    path = {directory, "/", name};
    for (int index = 0; index < 16384; index++) stream_memory[index] = 0;
    for (int index = 0; index < 4096; index++) expect_memory[index] = 0;
    for (int index = 0; index < 64; index++) setup_memory[index] = 0;
    lane_start_rd = '{0, 0, 0, 0};
    $readmemh({path, "_stream.hex"}, stream_memory);
    $readmemh({path, "_expect.hex"}, expect_memory);
    $readmemh({path, "_setup.hex"}, setup_memory);
    stream_length = 0;
    while (stream_length < 16384 && !stream_memory[stream_length][44]) stream_length++;
    if (stream_length < 100) bench_error({"no stream in ", path});
    for (int index = 0; index < 64 && setup_memory[index][63:56] != 0; index++)
      if (setup_memory[index][63:56] == 8'd5) begin
        lane_skew[setup_memory[index][55:40]] = setup_memory[index][7:0];
        lane_slip[setup_memory[index][55:40]] = setup_memory[index][15:8];
      end else if (setup_memory[index][63:56] == 8'd6) begin
        lane_start_rd[setup_memory[index][55:40]] = setup_memory[index][0];
      end
    override_lanes();
    $display("case %s: %0d cycles, lane skew %0d %0d %0d %0d, bit slip %0d %0d %0d %0d, start RD+ %b%b%b%b", name,
             stream_length, lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3],
             lane_slip[0], lane_slip[1], lane_slip[2], lane_slip[3],
             lane_start_rd[0], lane_start_rd[1], lane_start_rd[2], lane_start_rd[3]);
    check_lanes();
  endtask

  task automatic load_expectations();
    int count = 0;
    for (int index = 0; index < 4096 && expect_memory[index][95]; index++) begin
      bit [95:0] entry = expect_memory[index];
      rx_board.add(entry[63:0], entry[77:64], entry[88], entry[89], entry[90], entry[91], entry[92]);
      count++;
    end
    $display("%0d client RX words expected", count);
  endtask

  task automatic start_sender();
    for (int lane = 0; lane < 4; lane++) rx_line.lane_rd[lane] = lane_start_rd[lane];
    round_pairs = '{'{0, 0}, '{0, 0}};
    zero_groups = '{'{0, 0}, '{0, 0}};
    failed_zero_pairs = '{'{0, 0}, '{0, 0}};
    stream_index = 0;
    sender_filler = 0;
    content_cycle = -1;
    latency_start.delete();
    latency_channel.delete();
    latency_word.delete();
    latency_index.delete();
    sender_on = 1;
  endtask

  function automatic int setup_value(int kind, bit [15:0] address, int missing);
    for (int index = 0; index < 64 && setup_memory[index][63:56] != 0; index++)
      if (setup_memory[index][63:56] == kind && setup_memory[index][55:40] == address)
        return setup_memory[index][31:0];
    return missing;
  endfunction

  task automatic check_setup_counters();
    for (int index = 0; index < 64 && setup_memory[index][63:56] != 0; index++) begin
      bit [63:0] entry = setup_memory[index];
      bit [31:0] data;
      if (entry[63:56] < 2 || entry[63:56] > 4) continue;
      reg_read(entry[55:40], data);
      case (entry[63:56])
        2: if (data != entry[31:0])
             bench_error($sformatf("%s is %0d, the model gives %0d", register_name(entry[55:40]), data, entry[31:0]));
        3: if (data < entry[31:0])
             bench_error($sformatf("%s is %0d, the model gives at least %0d", register_name(entry[55:40]), data, entry[31:0]));
        4: if (data > entry[31:0])
             bench_error($sformatf("%s is %0d, the model gives at most %0d", register_name(entry[55:40]), data, entry[31:0]));
        default: ;
      endcase
      if (entry[63:56] != 4) $display("%t %s %0d", $realtime, register_name(entry[55:40]), data);
    end
  endtask

  // The bench's own line parser against the model's counts for the same stream
  int base_code;
  int base_disparity;
  int base_dip4;
  int base_spacing;

  function automatic int parser_spacing();
    return rx_line.rule_a_breaks + rx_line.rule_b_breaks + rx_line.long_bursts + rx_line.partial_bursts
           + rx_line.zero_bursts;
  endfunction

  task automatic cross_check_parser();
    int code = rx_line.code_errors - base_code;
    int disparity = rx_line.disparity_errors - base_disparity;
    int dip4 = rx_line.dip4_errors - base_dip4;
    int spacing = parser_spacing() - base_spacing;
    if (code != setup_value(2, REG_CODE_ERRORS, -1) || dip4 != setup_value(2, REG_DIP4_ERRORS, -1)
        || spacing != setup_value(2, REG_SPACING_ERRORS, -1)
        || disparity != setup_value(3, REG_DISP_ERRORS, setup_value(2, REG_DISP_ERRORS, -1)))
      bench_error($sformatf("bench parser and model disagree: code %0d, disparity %0d, DIP-4 %0d, spacing %0d",
                            code, disparity, dip4, spacing));
  endtask

  task automatic directed_setup(string name);
    @(clear_mark);
    for (int index = 0; index < 64 && setup_memory[index][63:56] != 0; index++)
      if (setup_memory[index][63:56] == 1) reg_write(setup_memory[index][55:40], setup_memory[index][31:0]);
    clear_counters();
    base_code = rx_line.code_errors;
    base_disparity = rx_line.disparity_errors;
    base_dip4 = rx_line.dip4_errors;
    base_spacing = parser_spacing();
    if (content_cycle >= 0) bench_error("ring set-up ran into the test content");
    $display("%t counters cleared, test content follows", $realtime);
  endtask

  // Expect deskew lock from the stream's first alignment cycle, before the second one can give it
  task automatic expect_first_lock();
    bit [31:0] state;
    wait (stream_index >= 200);
    reg_read(REG_STATE, state);
    if (stream_index >= ALIGN_PERIOD)
      bench_error("ring read of STATE ran past the second alignment cycle");
    else if (!state[0])
      bench_error($sformatf("no deskew lock at stream cycle %0d after the first alignment cycle (STATE %08h)",
                            stream_index, state));
    else
      $display("%t deskew lock from the first alignment cycle", $realtime);
  endtask

  // Channels that the spacing stream never grants, with their data left in the block
  int withheld[4] = '{2, 6, 10, 18};

  // Expect no burst and no credit on a withheld channel, then drop its packets
  task automatic check_withheld();
    foreach (withheld[index]) begin
      int channel = withheld[index];
      if (credits.max_credit_seen[channel] > 0)
        bench_error($sformatf("withheld channel %0d was granted %0d blocks", channel, credits.max_credit_seen[channel]));
      if (credits.channel_bursts[channel] > 0)
        bench_error($sformatf("withheld channel %0d sent %0d bursts", channel, credits.channel_bursts[channel]));
      if (tx_board.queues[channel].size() != 2)
        bench_error($sformatf("channel %0d holds %0d client TX packets, 2 were offered", channel,
                              tx_board.queues[channel].size()));
      tx_board.queues[channel].delete();
    end
    $display("withheld channels 2, 6, 10 and 18 checked");
  endtask

  // Each fed channel of the spacing stream is granted at least 8 blocks in any 3 frames. A packet waits
  // behind at most a region of 16 blocks and has 8 of its own, so it leaves within 9 frames, and one
  // more covers the frame in progress when its first word was taken.
  localparam int SPACING_FRAME_LIMIT = 10;

  task automatic check_fed_channels();
    int fed[6] = '{0, 1, 3, 4, 8, 16};
    foreach (fed[index]) begin
      int channel = fed[index];
      $display("channel %0d: %0d packets on the line, at most %0d good frames from first client word to end",
               channel, tx_board.packets_sent[channel], tx_board.worst_frames[channel]);
      if (tx_board.packets_sent[channel] != 6)
        bench_error($sformatf("channel %0d sent %0d of its 6 packets", channel, tx_board.packets_sent[channel]));
    end
  endtask

  // Lane 0 alone at positive disparity behind every bit slip, where only a K28.5 at RD+ can align it
  task automatic sweep_lane0_slips();
    int case_slip = lane_slip[0];
    if (!lane_start_rd[0]) bench_error("lane 0 of the case does not start at positive disparity");
    for (int slip = 1; slip < 10; slip++) begin

      // the case's own slip is the lock of the main pass that follows
      if (slip == case_slip) continue;
      lane_slip[0] = slip;
      $display("lane 0 slipped by %0d bits", slip);
      apply_reset();
      lane_cycles(8);
      start_sender();
      expect_first_lock();
      sender_on = 0;
    end
    lane_slip[0] = case_slip;
  endtask

  task automatic run_directed(string name);
    load_case(name);
    loopback = 0;
    tx_loopback_expect = 0;
    follow_stream_ready = 1;
    status_rule.enabled = name == "spacing";
    if (name == "dip4") sweep_lane0_slips();
    apply_reset();
    load_expectations();
    lane_cycles(8);
    start_sender();
    fork
      directed_setup(name);
      expect_first_lock();
      begin
        int fed[6] = '{0, 1, 3, 4, 8, 16};
        @(clear_mark);
        if (name == "spacing") begin
          tx_board.frame_limit = SPACING_FRAME_LIMIT;
          for (int packet = 0; packet < 6; packet++)
            foreach (fed[index]) tx_queue_packet(fed[index], 8 + $urandom % 120);
          for (int packet = 0; packet < 2; packet++)
            foreach (withheld[index]) tx_queue_packet(withheld[index], 8 + $urandom % 57);
        end
      end
    join
    if (name == "errors") begin
      tx_offer_raw({8'd100, 6'b110000}, 64'h0123456789ABCDEF);
      tx_offer_raw({8'd2, 6'b000000}, 64'hFEDCBA9876543210);
    end
    if (name == "errors") start_credit_use();
    if (name == "dip4") fork check_dip4_limit(); join_none
    @(stream_done);
    $display("%t stream done", $realtime);
    drain(4000);
    check_setup_counters();
    cross_check_parser();
    expect_drained(name);
    if (name == "errors") check_credit_use();
    if (name == "dip4" && !dip4_limit_checked) bench_error("DIP-4 error run at DIP4_LIMIT never checked");
    if (name == "dip4_burst") begin
      check_phases("short rounds by pair word", "short round with its pair", round_pairs);
      check_phases("zero-word groups by pair word", "zero-word group with its first pair", zero_groups);
      check_phases("failing pairs after zero-word pairs by word", "failing pair after zero-word pairs",
                   failed_zero_pairs);
    end
    if (name == "spacing") begin
      check_withheld();
      check_fed_channels();
      if (tx_board.pending() > 0) bench_error($sformatf("%0d client TX packets never left on the line", tx_board.pending()));
      if (credits.bursts_checked == 0) bench_error("no transmit burst against received credits");
      reg_expect(REG_STATE, 32'h3, 32'h3);
      $display("status slots checked %0d, transmit bursts checked %0d", status_rule.slots_checked, credits.bursts_checked);
    end
  endtask

  // Expect flagged pairs of the dip4_burst stream on both words and in both clk_half phases
  // counts holds the pairs by word and clk_half phase; what names them in the
  // printed counts and one of them in the error.
  task automatic check_phases(string counted, string one, int counts[2][2]);
    $display("%s and clk_half phase: word 0 %0d and %0d, word 1 %0d and %0d", counted,
             counts[0][0], counts[0][1], counts[1][0], counts[1][1]);
    foreach (counts[word, phase])
      if (counts[word][phase] == 0)
        bench_error($sformatf("no %s on word %0d in clk_half phase %0d", one, word, phase));
  endtask

  // Raw client TX word, for words that the block must drop
  task automatic tx_offer_raw(bit [13:0] header, bit [63:0] data);
    while (tx_raw_valid) lane_cycles(1);
    tx_raw_data = data;
    tx_raw_header = header;
    tx_raw_valid = 1;
    while (tx_raw_valid) lane_cycles(1);
  endtask

  // Latency, review finding R4 and design review E45
  longint rx_sop_cycles[256][$];

  // Apply the lanes of the case's second pass, where it gives them
  function automatic void second_pass_lanes();
    for (int index = 0; index < 64 && setup_memory[index][63:56] != 0; index++)
      if (setup_memory[index][63:56] == 8'd7) begin
        lane_skew[setup_memory[index][55:40]] = setup_memory[index][7:0];
        lane_slip[setup_memory[index][55:40]] = setup_memory[index][15:8];
      end
    override_lanes();
    check_lanes();
  endfunction

  // Alignment cycles of the stream lie at multiples of ALIGN_PERIOD stream cycles from its start
  function automatic string alignment_text(int pair_index);
    int after = ALIGN_PERIOD - pair_index % ALIGN_PERIOD;
    if (after <= 16) return $sformatf("%0d lane cycles after the pair's first", after);
    return "none near";
  endfunction

  task automatic run_latency();
    int worst_lane_cycles = 0;
    int timed = 0;
    bit phase_seen[2] = '{0, 0};
    load_case("latency");
    loopback = 0;
    tx_loopback_expect = 0;
    follow_stream_ready = 1;
    status_rule.enabled = 0;
    for (int pass = 0; pass < 2; pass++) begin
      int half_parity = -1;
      int lane_min = 8;
      int sop_seen[256];
      if (pass == 1) second_pass_lanes();
      for (int lane = 0; lane < 4; lane++) begin
        int delay = lane_skew[lane] + (lane_slip[lane] > 0 ? 1 : 0);
        if (delay < lane_min) lane_min = delay;
      end
      $display("pass %0d: lane skew %0d %0d %0d %0d, bit slip %0d %0d %0d %0d, stream %0d lane cycles after reset",
               pass, lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3],
               lane_slip[0], lane_slip[1], lane_slip[2], lane_slip[3], 8 + pass);
      apply_reset();
      load_expectations();
      for (int channel = 0; channel < 256; channel++) begin
        rx_sop_cycles[channel].delete();
        sop_seen[channel] = 0;
      end
      lane_cycles(8 + pass);
      start_sender();

      // Record the clk_half edge that launches each first word
      // The loop samples at the falling edge, where the lane cycle count, half_edge and the port
      // all belong to the rising edge before it, whatever order the processes of that edge ran in.
      // Client RX is always ready, so each word seen at a clk_half edge is a new one.
      fork
        directed_setup("latency");
        forever begin
          @(negedge clk_lane);
          if (half_edge && half_parity < 0) half_parity = int'(lane_cycle % 2);
          if (client_rx_valid === 1'b1 && half_edge && client_rx_header[5])
            rx_sop_cycles[client_rx_header[13:6]].push_back(lane_cycle);
          if (sender_filler) break;
        end
      join
      drain(2000);

      // Count from the first symbol of the pair at the earliest lane to the launch of the first word
      for (int pair = 0; pair < latency_start.size(); pair++) begin
        int channel = latency_channel[pair];
        longint start = latency_start[pair] + 1 + lane_min;
        longint launch_edge;
        int lane_count;
        bit on_half = int'(start % 2) == half_parity;
        if (sop_seen[channel] >= rx_sop_cycles[channel].size()) begin
          bench_error($sformatf("timed burst on channel %0d never reached client RX", channel));
          continue;
        end
        launch_edge = rx_sop_cycles[channel][sop_seen[channel]];
        sop_seen[channel]++;
        lane_count = int'(launch_edge - start + 1);
        phase_seen[on_half] = 1;
        timed++;
        $display("pass %0d channel %0d: pair on word %0d at lane cycle %0d (%s), alignment cycle %s, first word launched after %0d lane cycles (%0d.%0d clk_half cycles)",
                 pass, channel, latency_word[pair], start, on_half ? "a clk_half edge" : "between clk_half edges",
                 alignment_text(latency_index[pair]), lane_count, lane_count / 2, 5 * (lane_count % 2));
        if (lane_count > worst_lane_cycles) worst_lane_cycles = lane_count;
      end
      check_setup_counters();
      expect_drained("latency");
    end
    if (!phase_seen[0] || !phase_seen[1]) bench_error("latency bursts did not meet both clk_half phases");

    // A count of 25 lane cycles is 12.5 clk_half cycles, so the figure rounds up
    $display("%0d timed bursts, worst %0d lane cycles", timed, worst_lane_cycles);
    $display("FIGURE rx_latency_half_cycles %0d", (worst_lane_cycles + 1) / 2);
    if (worst_lane_cycles > 24)
      bench_error($sformatf("receive latency %0d.%0d clk_half cycles, the limit is 12", worst_lane_cycles / 2,
                            5 * (worst_lane_cycles % 2)));
  endtask

  // Loopback runs
  task automatic start_loopback();
    loopback = 1;
    sender_on = 0;
    tx_loopback_expect = 1;
    follow_stream_ready = 0;
    rx_ready_setting = 1;
    expect_no_framing = 0;
    turns_on = 1;
    apply_reset();
    wait_link();
    expect_flow_defaults();
    clear_counters();
    expect_no_framing = 1;
  endtask

  // The flow-control checkers start from the reset values of the registers
  task automatic expect_flow_defaults();
    reg_expect(REG_MAXBURST, 32'h48);
    reg_expect(REG_LOOPMAX, 32'h100);
    reg_expect(REG_SYNC, 32'h424);
  endtask

  int feed_channels_first = 0;
  int feed_channels_count = 0;
  int feed_min = 512;
  int feed_max = 2048;
  int feed_short_percent = 10;
  int feed_depth = 2;
  bit feeding = 0;

  always @(posedge clk_lane) begin
    if (feeding && lane_cycle % 32 == 0 && rst_n)
      for (int channel = feed_channels_first; channel < feed_channels_first + feed_channels_count; channel++)
        while (tx_queued(channel) < feed_depth)
          tx_queue_packet(channel, ($urandom % 100) < feed_short_percent ? 40 + $urandom % 160
                                                                            : feed_min + $urandom % (feed_max - feed_min + 1));
  end

  // Lane cycles between link up and the start of the load, which moves the load against the
  // status frames and the calendars
  int load_start_cycles = 0;
  int later_windows = 0;

  initial begin
    void'($value$plusargs("load_start_cycles=%d", load_start_cycles));
    void'($value$plusargs("later_windows=%d", later_windows));
  end

  task automatic delay_load_start();
    if (load_start_cycles <= 0) return;
    $display("%t load starts %0d lane cycles after link up", $realtime, load_start_cycles);
    lane_cycles(load_start_cycles);
  endtask

  task automatic measure(int warm_cycles, int window_cycles, int parts = 1);
    lane_cycles(warm_cycles);
    window_tx_bytes = 0;
    window_rx_bytes = 0;
    foreach (window_channel_rx_bytes[channel]) window_channel_rx_bytes[channel] = 0;
    window_line_bytes = tx_board.payload_bytes;
    window_start_cycle = lane_cycle;
    window_open = 1;

    // Report each part of the window, to show whether the rates hold
    for (int part = 0; part < parts; part++) begin
      longint tx_start = window_tx_bytes;
      longint rx_start = window_rx_bytes;
      longint line_start = tx_board.payload_bytes;
      int cycles = window_cycles / parts;
      lane_cycles(cycles);
      if (parts > 1)
        $display("window part %0d: client TX %0d, transmit line %0d, client RX %0d Mb/s", part,
                 int'(mbps(window_tx_bytes - tx_start, cycles)), int'(mbps(tx_board.payload_bytes - line_start, cycles)),
                 int'(mbps(window_rx_bytes - rx_start, cycles)));
    end
    window_open = 0;
    window_end_cycle = lane_cycle;
    window_line_bytes = tx_board.payload_bytes - window_line_bytes;

    // Report the windows that follow, at the ports only, so that the figures stay the first window's
    for (int later = 1; later <= later_windows; later++) begin
      longint tx_start = tx_bytes;
      longint rx_start = rx_bytes;
      longint line_start = tx_board.payload_bytes;
      for (int part = 0; part < parts; part++) begin
        longint part_rx_start = rx_bytes;
        int cycles = window_cycles / parts;
        lane_cycles(cycles);
        $display("window %0d part %0d: client RX %0d Mb/s", later, part, int'(mbps(rx_bytes - part_rx_start, cycles)));
      end
      $display("window %0d: client TX %0d, transmit line %0d, client RX %0d Mb/s", later,
               int'(mbps(tx_bytes - tx_start, window_cycles)), int'(mbps(tx_board.payload_bytes - line_start, window_cycles)),
               int'(mbps(rx_bytes - rx_start, window_cycles)));
    end
  endtask

  function automatic bit tx_regions_full();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (tx_blocks_used[channel] < BLOCKS) return 0;
    return 1;
  endfunction

  task automatic run_workload();
    longint cycles;
    longint start;
    set_lanes(3, 0, 4, 1, 2, 0, 0, 9);
    start_cycle_counts();
    start_loopback();
    delay_load_start();
    feed_channels_first = 0;
    feed_channels_count = CHANNELS;
    feed_min = 512;
    feed_max = 1024;
    feed_short_percent = 0;
    feed_depth = 2;

    // Fill every transmit region before sending, so that client TX takes only what leaves on the line.
    // The fill follows the link bring-up, as the rate measurement is defined.
    reg_write(REG_CONTROL, 0);
    feeding = 1;
    start = lane_cycle;
    while (!tx_regions_full() && lane_cycle - start < 4000) lane_cycles(16);
    $display("%t transmit regions filled in %0d lane cycles", $realtime, lane_cycle - start);
    if (!tx_regions_full()) bench_error("transmit regions not filled with tx_enable at 0");
    reg_write(REG_CONTROL, 1);

    measure(2000, 9720, 5);
    feeding = 0;
    tx_drop_unstarted();
    cycles = window_end_cycle - window_start_cycle;
    $display("window of %0d lane cycles: client TX %0d bytes, transmit line %0d bytes, client RX %0d bytes",
             cycles, window_tx_bytes, window_line_bytes, window_rx_bytes);
    $display("transmit line payload %0d Mb/s, link ceiling with 64-byte bursts %0d Mb/s",
             int'(mbps(window_line_bytes, cycles)), int'(64.0 * 8.0 * 97.2 / 17.0 * 1023.0 / 1024.0));
    $display("FIGURE tx_payload_mbps %0d", int'(mbps(window_tx_bytes, cycles)));
    $display("FIGURE rx_payload_mbps %0d", int'(mbps(window_rx_bytes, cycles)));
    $display("transmit bursts %0d, of them 64-byte %0d", tx_board.bursts, tx_board.bursts_of_64);
    run_held_channel();
    drain(16000);
    report_cycle_counts();
    expect_drained("workload");
    if (tx_board.pending() > 0) bench_error($sformatf("%0d client TX packets never left on the line", tx_board.pending()));
    expect_clean_counters();
    $display("status decisions checked %0d in %0d slots, transmit bursts checked %0d", status_rule.decisions_checked,
             status_rule.slots_checked, credits.bursts_checked);
  endtask

  // Design review C2: a channel without TX slots fills its transmit region while the framer offers
  // every channel only what the space report leaves, so its words wait at the framer and the other
  // channels keep the link. The phase follows the workload's window with the regions still full.
  // The other channels' rate on the transmit line may fall short of the workload's by
  // HELD_RATE_TOLERANCE, three times the spread between the parts of the workload's own window.
  localparam int HELD_CHANNEL = 5;
  localparam int HELD_WINDOW = 1944;
  localparam real HELD_RATE_TOLERANCE = 0.03;

  task automatic run_held_channel();
    real workload_rate = mbps(window_line_bytes, window_end_cycle - window_start_cycle);
    real others_rate;
    longint others_start = 0;
    longint others_bytes = 0;
    longint start;
    int used;
    $display("%t channel %0d without TX slots, the framer offering only what the transmit space report leaves",
             $realtime, HELD_CHANNEL);
    held_channel = HELD_CHANNEL;
    tx_use_space = 1;
    feeding = 1;
    for (int slot = HELD_CHANNEL; slot < SLOTS; slot += CHANNELS)
      configure(REG_TX_CALENDAR + slot, 255, slot + CHANNELS >= SLOTS);

    // Wait for the held region to fill, then measure the others
    start = lane_cycle;
    do begin
      lane_cycles(16);
      used = space_taken(HELD_CHANNEL, space_edge, 0) - space_freed(HELD_CHANNEL, tx_line.cycle);
    end while (used < BLOCKS && lane_cycle - start < 3000);
    $display("%t channel %0d holds %0d blocks after %0d lane cycles", $realtime, HELD_CHANNEL, used, lane_cycle - start);
    if (used < BLOCKS) bench_error($sformatf("channel %0d never filled its transmit region", HELD_CHANNEL));
    held_port_waits = 0;
    port_waits = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel != HELD_CHANNEL) others_start += tx_board.channel_bytes[channel];
    for (int part = 0; part < 2; part++) begin
      longint line_start = tx_board.payload_bytes;
      longint client_start = tx_bytes;
      lane_cycles(HELD_WINDOW / 2);
      $display("held window part %0d: client TX %0d, transmit line %0d Mb/s", part,
               int'(mbps(tx_bytes - client_start, HELD_WINDOW / 2)), int'(mbps(tx_board.payload_bytes - line_start, HELD_WINDOW / 2)));
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel != HELD_CHANNEL) others_bytes += tx_board.channel_bytes[channel];
    others_bytes -= others_start;
    others_rate = mbps(others_bytes, HELD_WINDOW);
    $display("other channels with channel %0d held: %0d Mb/s on the transmit line over %0d lane cycles, the workload %0d Mb/s, tolerance %.0f%%",
             HELD_CHANNEL, int'(others_rate), HELD_WINDOW, int'(workload_rate), 100.0 * HELD_RATE_TOLERANCE);
    $display("client TX words offered but not taken: %0d, of channel %0d %0d; channel %0d packets waiting at the framer %0d, last report %0d free blocks",
             port_waits, HELD_CHANNEL, held_port_waits, HELD_CHANNEL, tx_queued(HELD_CHANNEL),
             last_report_blocks[HELD_CHANNEL]);
    if (others_rate < workload_rate * (1.0 - HELD_RATE_TOLERANCE))
      bench_error("the other channels lost rate while one transmit region was full");
    if (held_port_waits > 0)
      bench_error($sformatf("client_tx_ready held %0d words of the full channel %0d at the port", held_port_waits, HELD_CHANNEL));

    // The port may take a word for a full region and then hold every channel behind it
    if (port_waits > 0)
      bench_error($sformatf("client_tx_ready held %0d words at the port while the framer followed the space report", port_waits));
    if (tx_queued(HELD_CHANNEL) == 0 || last_report_blocks[HELD_CHANNEL] != 0)
      bench_error($sformatf("channel %0d words are not waiting at the framer behind a full region", HELD_CHANNEL));

    // Give the slots back, to the credit checker first, because a refresh it missed would fail a burst
    for (int slot = HELD_CHANNEL; slot < SLOTS; slot += CHANNELS) begin
      credits.tx_calendar[slot] = HELD_CHANNEL;
      configure(REG_TX_CALENDAR + slot, HELD_CHANNEL, slot + CHANNELS >= SLOTS);
    end
    held_channel = -1;
    tx_use_space = 0;
    feeding = 0;
    tx_drop_unstarted();
  endtask

  // One-sided workload, design review E1. This block's transmit side stays idle while the bench's
  // far end keeps a packet of 512 to 1,024 bytes open on every channel and sends on the credits of
  // the block's frames alone, in round-robin order after the last channel sent, each burst its
  // channel's next blocks up to 4 and up to its credit, as the block's own scheduler does. The
  // window is the workload's, opened when the far end starts its load.
  task automatic run_workload_one_sided();
    longint cycles;
    $display("%t one-sided workload: transmit side idle, far end at full load on %0d of %0d channels", $realtime,
             far_load_channels, CHANNELS);
    start_far_link();
    delay_load_start();

    // Load every channel and measure over the workload's window
    start_cycle_counts();
    far_load = 1;
    measure(2000, 9720, 5);
    far_load_ending = 1;
    cycles = window_end_cycle - window_start_cycle;
    report_far_window();
    $display("FIGURE rx_one_sided_mbps %0d", int'(mbps(window_rx_bytes, cycles)));
    report_channel_rates("one_sided", cycles);
    report_one_sided_frames();
    finish_far_load("one-sided workload");
  endtask

  // Bring the link up with the far end driving the receive lanes and sending its own status frames
  task automatic start_far_link();
    set_lanes(3, 0, 4, 1, 2, 0, 0, 9);
    loopback = 0;
    sender_on = 0;
    line_delay = 0;
    line_cycles.delete();
    tx_loopback_expect = 0;
    follow_stream_ready = 0;
    rx_ready_setting = 1;
    expect_no_framing = 0;
    turns_on = 1;
    status_rule.enabled = 1;
    apply_reset();
    far_reset();
    lane_cycles(8);
    far_status_on = 1;
    far_on = 1;
    wait_link();
    expect_flow_defaults();
    clear_counters();
    expect_no_framing = 1;
  endtask

  function automatic void report_far_window();
    longint cycles = window_end_cycle - window_start_cycle;
    $display("window of %0d lane cycles: client RX %0d bytes, far end bursts %0d, idle pairs %0d",
             cycles, window_rx_bytes, far_window_bursts, far_window_idle_pairs);
    $display("link ceiling with 64-byte bursts %0d Mb/s", int'(64.0 * 8.0 * 97.2 / 17.0 * 1023.0 / 1024.0));
    $display("far end credit in the window: %0d blocks granted, %0d blocks replaced by the next frame unspent",
             far_window_granted, far_window_unspent);
  endfunction

  // Print the mean, least and most client RX rate of the loaded channels over the window
  function automatic void report_channel_rates(string name, longint cycles);
    longint least = window_channel_rx_bytes[0];
    longint most = window_channel_rx_bytes[0];
    for (int channel = 1; channel < far_load_channels; channel++) begin
      if (window_channel_rx_bytes[channel] < least) least = window_channel_rx_bytes[channel];
      if (window_channel_rx_bytes[channel] > most) most = window_channel_rx_bytes[channel];
    end
    $display("client RX rate of the %0d loaded channels: %0d Mb/s on average, %0d to %0d Mb/s", far_load_channels,
             int'(mbps(window_rx_bytes, cycles) / far_load_channels), int'(mbps(least, cycles)), int'(mbps(most, cycles)));
    $display("FIGURE rx_%s_channel_mbps %0d", name, int'(mbps(window_rx_bytes, cycles) / far_load_channels));
  endfunction

  // Finish the far end's open packets, whose words it adds to the scoreboard as it sends them
  task automatic finish_far_load(string what);
    longint start = lane_cycle;
    while (far_packets_open() > 0 && lane_cycle - start < 16000) lane_cycles(16);
    if (far_packets_open() > 0) bench_error($sformatf("far end left %0d packets open", far_packets_open()));
    drain(16000);

    // Wait for the transmit regions as well, because their words do not come back on the receive lanes
    start = lane_cycle;
    while (tx_board.pending() > 0 && lane_cycle - start < 16000) lane_cycles(16);
    $display("%t client TX packets left on the line %0d lane cycles after the receive side drained, %0d still waiting",
             $realtime, lane_cycle - start, tx_board.pending());
    expect_drained(what);
    if (tx_board.pending() > 0) bench_error($sformatf("%0d client TX packets never left on the line", tx_board.pending()));
    expect_clean_counters();
    $display("status decisions checked %0d in %0d slots, transmit bursts checked %0d", status_rule.decisions_checked,
             status_rule.slots_checked, credits.bursts_checked);
  endtask

  // Design review E22. The far end loads all channels as in the one-sided workload while this block
  // sends at part load: 16-byte packets back to back on every channel (short), or a 64-byte packet
  // on the next channel every 18 to 40 lane cycles (spaced). The full run sends the workload's
  // long packets instead. The receive rate must meet the goal that holds whatever the other
  // direction carries, which is stated for traffic on all channels only.
  localparam int RATE_GOAL_MBPS = 2900;
  localparam int PACING_IDLE_CYCLES = 31;
  localparam int SHORT_BURST_BYTES = 16;
  int short_packet_bytes = SHORT_BURST_BYTES;
  int full_packet_bytes = 0;
  int spaced_min_cycles = 18;
  int spaced_max_cycles = 40;
  bit spaced_feeding = 0;
  longint spaced_due = 0;
  int spaced_channel = 0;

  initial begin
    void'($value$plusargs("short_packet_bytes=%d", short_packet_bytes));
    void'($value$plusargs("full_packet_bytes=%d", full_packet_bytes));
    void'($value$plusargs("spaced_min_cycles=%d", spaced_min_cycles));
    void'($value$plusargs("spaced_max_cycles=%d", spaced_max_cycles));
  end

  always @(posedge clk_lane) begin
    if (spaced_feeding && rst_n && lane_cycle >= spaced_due) begin
      tx_queue_packet(spaced_channel, 64);
      spaced_channel = (spaced_channel + 1) % CHANNELS;
      spaced_due = lane_cycle + spaced_min_cycles + $urandom % (spaced_max_cycles - spaced_min_cycles + 1);
    end
  end

  // Transmit bursts of the window by blocks, and the lane cycles from each burst's start to the next
  bit tally_on = 0;
  longint tally_blocks[5];
  longint tally_bytes_other = 0;
  longint tally_last_start = -1;
  longint tally_intervals = 0;
  longint tally_interval_cycles = 0;
  longint tally_short_intervals = 0;

  function automatic void tally_clear();
    foreach (tally_blocks[index]) tally_blocks[index] = 0;
    tally_bytes_other = 0;
    tally_last_start = -1;
    tally_intervals = 0;
    tally_interval_cycles = 0;
    tally_short_intervals = 0;
  endfunction

  function automatic void tally_burst(burst_record burst);
    int blocks = (burst.data.size() + 15) / 16;
    if (!tally_on || !window_open || burst.failed) return;
    if (blocks >= 1 && blocks <= 4) tally_blocks[blocks]++;
    if (burst.data.size() != SHORT_BURST_BYTES) tally_bytes_other++;
    if (tally_last_start >= 0) begin
      longint interval = burst.start_cycle - tally_last_start;
      tally_intervals++;
      tally_interval_cycles += interval;
      if (interval < PACING_IDLE_CYCLES) tally_short_intervals++;
    end
    tally_last_start = burst.start_cycle;
  endfunction

  task automatic run_workload_partial(string load);
    longint cycles;
    longint start;
    int rx_rate;
    int tx_rate;
    $display("%t workload with this side at %s transmit load and the far end at full load on %0d of %0d channels",
             $realtime, load, far_load_channels, CHANNELS);
    start_far_link();
    delay_load_start();
    start_cycle_counts();
    tally_clear();
    tally_on = 1;

    // Fill every transmit region before sending, as the workload does
    if (load == "short" || load == "full") begin
      feed_channels_first = 0;
      feed_channels_count = CHANNELS;
      feed_min = load == "short" ? short_packet_bytes : full_packet_bytes > 0 ? full_packet_bytes : 512;
      feed_max = load == "short" ? short_packet_bytes : full_packet_bytes > 0 ? full_packet_bytes : 1024;
      feed_short_percent = 0;
      feed_depth = 2;
      reg_write(REG_CONTROL, 0);
      feeding = 1;
      start = lane_cycle;
      while (!tx_regions_full() && lane_cycle - start < 4000) lane_cycles(16);
      $display("%t transmit regions filled in %0d lane cycles", $realtime, lane_cycle - start);
      if (!tx_regions_full()) bench_error("transmit regions not filled with tx_enable at 0");
      reg_write(REG_CONTROL, 1);
    end else begin
      spaced_due = lane_cycle;
      spaced_feeding = 1;
    end

    far_load = 1;
    measure(2000, 9720, 5);
    far_load_ending = 1;
    feeding = 0;
    spaced_feeding = 0;
    tx_drop_unstarted();
    cycles = window_end_cycle - window_start_cycle;
    report_far_window();
    rx_rate = int'(mbps(window_rx_bytes, cycles));
    tx_rate = int'(mbps(window_line_bytes, cycles));
    $display("client TX %0d bytes (%0d Mb/s), transmit line %0d bytes in the window",
             window_tx_bytes, int'(mbps(window_tx_bytes, cycles)), window_line_bytes);
    $display("transmit bursts of the window by blocks: 1: %0d, 2: %0d, 3: %0d, 4: %0d; %0d of %0d starts under %0d lane cycles after the previous, %.1f lane cycles apart on average",
             tally_blocks[1], tally_blocks[2], tally_blocks[3], tally_blocks[4], tally_short_intervals, tally_intervals,
             PACING_IDLE_CYCLES, tally_intervals == 0 ? 0.0 : real'(tally_interval_cycles) / real'(tally_intervals));
    $display("FIGURE rx_%s_tx_mbps %0d", load, rx_rate);
    $display("FIGURE tx_%s_tx_mbps %0d", load, tx_rate);
    report_channel_rates({load, "_tx"}, cycles);
    report_one_sided_frames();
    tally_on = 0;

    // The load must be the one named, or the rate says nothing about it
    if (tally_intervals < 100) bench_error($sformatf("only %0d transmit bursts in the window", tally_intervals + 1));
    if (load == "short" && tally_bytes_other > 0)
      bench_error($sformatf("%0d transmit bursts of the window do not carry %0d bytes", tally_bytes_other, SHORT_BURST_BYTES));
    if (load == "full" && 10 * tally_blocks[4] < 9 * (tally_intervals + 1))
      bench_error($sformatf("only %0d of %0d transmit bursts of the window carry 4 blocks", tally_blocks[4], tally_intervals + 1));
    if (load == "spaced" && 10 * tally_short_intervals < 9 * tally_intervals)
      bench_error($sformatf("only %0d of %0d transmit bursts start under %0d lane cycles after the previous one",
                            tally_short_intervals, tally_intervals, PACING_IDLE_CYCLES));
    if (far_load_channels < CHANNELS)
      $display("no rate is stated for %0d loaded channels, so the receive rate is not judged", far_load_channels);
    else if (rx_rate < RATE_GOAL_MBPS)
      bench_error($sformatf("client RX payload rate %0d Mb/s with this side at %s transmit load, the goal is %0d Mb/s",
                            rx_rate, load, RATE_GOAL_MBPS));
    finish_far_load({"workload with ", load, " transmit load"});
  endtask

  // Status that each channel's first slot carried in the frames that started in the window
  function automatic void report_one_sided_frames();
    int frames = 0;
    int status_total[3] = '{0, 0, 0};
    longint first = 0;
    longint last = 0;
    longint longest = 0;
    count_cycles_on = 0;
    if (bench_fault == "one_sided_frames") count_frame_cycle.delete();
    foreach (count_frame_cycle[number])
      if (count_frame_cycle[number] > window_start_cycle && count_frame_cycle[number] <= window_end_cycle) begin
        if (frames == 0) first = count_frame_cycle[number];
        else if (count_frame_cycle[number] - last > longest) longest = count_frame_cycle[number] - last;
        last = count_frame_cycle[number];
        frames++;
        for (int value = 0; value < 3; value++) status_total[value] += count_frame_status[4 * number + value];
        if (count_trace)
          $display("status frame %0d from lane cycle %0d of the window: STARVING %0d, HUNGRY %0d, SATISFIED %0d at first slots",
                   number, count_frame_cycle[number] - window_start_cycle, count_frame_status[4 * number],
                   count_frame_status[4 * number + 1], count_frame_status[4 * number + 2]);
      end
    $display("status frames of the window %0d, decisions STARVING %0d, HUNGRY %0d, SATISFIED %0d",
             frames, status_total[0], status_total[1], status_total[2]);
    if (frames > 1)
      $display("status frames of the window start %0d lane cycles apart on average, %0d at the longest",
               (last - first) / (frames - 1), longest);
    if (frames == 0) bench_error("no status frame started in the window");
  endfunction

  // Review finding R2: bursts ending in every lane phase, then idle pairs
  task automatic run_status_phase();
    set_lanes(0, 3, 2, 1, 0, 5, 1, 0);
    start_loopback();
    for (int packet = 0; packet < 200; packet++) begin

      // hold client RX off for a while, so that many channels have words waiting when it resumes
      if (packet == 60) rx_ready_setting = 0;
      if (packet == 110) rx_ready_setting = 1;
      tx_queue_packet((7 * packet) % CHANNELS, 1 + $urandom % 100);
      lane_cycles(5 + $urandom % 40);
    end
    drain(6000);
    expect_drained("status_phase");
    for (int phase = 0; phase < 4; phase++) begin
      $display("bursts ending in lane phase %0d: %0d followed by a status marker, %0d by an idle pair", phase,
               tx_line.phase_followed_by_status[phase], tx_line.phase_followed_by_idle[phase]);
      if (tx_line.phase_followed_by_status[phase] < 4)
        bench_error($sformatf("too few bursts end in lane phase %0d before a status marker", phase));
    end
    if (status_rule.slots_checked < 1000) bench_error("status stream barely checked");
    expect_clean_counters();
    reg_expect(REG_STATE, 32'h3, 32'hF);
    $display("status slots checked %0d, transmit bursts checked %0d", status_rule.slots_checked, credits.bursts_checked);
  endtask

  // Review finding R3: short packets back to back on one channel with a large credit
  task automatic run_packets();
    int lengths[12] = '{16, 8, 24, 1, 2, 15, 17, 32, 16, 16, 9, 40};
    set_lanes(1, 2, 0, 3, 4, 0, 6, 0);
    start_loopback();
    configure(REG_LOOPMAX, 256, 0);
    for (int slot = 3 + CHANNELS; slot < SLOTS; slot += CHANNELS) begin
      configure(REG_RX_CALENDAR + slot, 255, 0);
      configure(REG_TX_CALENDAR + slot, 255, 0);
    end
    configure(REG_MAXBURST, 32'h28);
    tx_spread = 0;
    for (int packet = 0; packet < 48; packet++) tx_queue_packet(3, lengths[packet % 12]);
    lane_cycles(1500);
    check_tx_disable();
    drain(12000);
    expect_drained("packets");
    if (tx_board.pending() > 0) bench_error($sformatf("%0d client TX packets never left on the line", tx_board.pending()));
    $display("largest credit seen on channel 3: %0d blocks", credits.max_credit_seen[3]);
    if (credits.max_credit_seen[3] < 5) bench_error("channel 3 never had a large credit");
    expect_clean_counters();
    run_first_slot_position();
    run_calendar_routing();
  endtask

  // Channel 3's only slot moves to slot 1, the first position of its status byte, with channel 2 beside it on
  // slot 2. Channel 2 fills its region while the client holds off, so that it is SATISFIED whenever idle
  // channel 3 is granted, and the status rule checker holds channel 3's windows to its own grants.
  task automatic run_first_slot_position();
    $display("%t channel 3 on slot 1 and channel 1 on slot 3 of both calendars, channel 2 filling its region", $realtime);
    rx_ready_setting = 0;
    for (int packet = 0; packet < 2; packet++) tx_queue_packet(2, 8 * BLOCKS);
    configure(REG_RX_CALENDAR + 1, 3, 0);
    configure(REG_TX_CALENDAR + 1, 3, 0);
    configure(REG_RX_CALENDAR + 3, 1, 0);
    configure(REG_TX_CALENDAR + 3, 1);
    lane_cycles(3 * status_rule.window + 400);
    rx_ready_setting = 1;
    drain(4000);
    expect_drained("first slot position");
    reg_expect(REG_RX_REGION_FULL, 0);
  endtask

  // Flow-control models back at the reset values of the registers and calendars
  function automatic void restore_flow_models();
    status_rule.maxburst1 = 8;
    status_rule.maxburst2 = 4;
    status_rule.window = 256 + 52;
    credits.maxburst1 = 8;
    credits.maxburst2 = 4;
    for (int slot = 0; slot < SLOTS; slot++) begin
      status_rule.rx_calendar[slot] = slot % CHANNELS;
      credits.tx_calendar[slot] = slot % CHANNELS;
    end
  endfunction

  // Channels 1, 5, 9 and 13 take the first slot of a set of four, ahead of their own, and channels 3, 7,
  // 11, 14 and 15, one bit 1 away from a channel in such a slot, have no TX slot and hold client TX
  // data. A refresh that misses its channel starves it, and one that also lands on the partner lets
  // the partner send without credit.
  int routed[8] = '{0, 1, 4, 5, 8, 9, 12, 13};
  int unrouted[5] = '{3, 7, 11, 14, 15};

  task automatic run_calendar_routing();
    int slots[$];
    longint bursts_before[5];
    $display("%t TX calendar with channels 1, 5, 9 and 13 first in a set and five channels without a slot", $realtime);
    tx_spread = 1;
    restore_flow_models();
    start_loopback();
    foreach (unrouted[index])
      for (int slot = unrouted[index]; slot < SLOTS; slot += CHANNELS) slots.push_back(slot);

    // Report the channels that lose their TX slots SATISFIED until they have lost them, because a channel
    // without a slot keeps the credit of its last refresh
    foreach (slots[index]) configure(REG_RX_CALENDAR + slots[index], 255, 0);
    lane_cycles(3 * 17 * FRAME_BYTES);
    for (int channel = 1; channel < 16; channel += 4) configure(REG_TX_CALENDAR + channel - 1, channel, 0);
    foreach (slots[index]) configure(REG_TX_CALENDAR + slots[index], 255, 0);
    foreach (slots[index]) configure(REG_RX_CALENDAR + slots[index], slots[index] % CHANNELS, index == slots.size() - 1);

    // A waiting channel may need three grants for its packet, each up to a window and two frames away
    tx_board.frame_limit = 3 * (status_rule.window / (4 * FRAME_BYTES) + 2);
    foreach (unrouted[index]) begin
      bursts_before[index] = credits.channel_bursts[unrouted[index]];
      tx_queue_packet(unrouted[index], 24 + 8 * index);
    end
    for (int round = 0; round < 4; round++) begin
      foreach (routed[index]) tx_queue_packet(routed[index], 16 + $urandom % 113);
      lane_cycles(250);
    end

    // Drop the client RX words of the channels without a slot, so that the drain waits for the others alone
    foreach (unrouted[index]) rx_board.queues[unrouted[index]].delete();
    drain(6000);
    foreach (unrouted[index]) begin
      int channel = unrouted[index];
      if (credits.channel_bursts[channel] != bursts_before[index])
        bench_error($sformatf("channel %0d without a TX slot sent %0d bursts", channel,
                              credits.channel_bursts[channel] - bursts_before[index]));
      if (tx_board.queues[channel].size() != 1)
        bench_error($sformatf("channel %0d without a TX slot holds %0d client TX packets, 1 was offered", channel,
                              tx_board.queues[channel].size()));
      tx_board.queues[channel].delete();
    end
    foreach (routed[index]) begin
      int channel = routed[index];
      $display("channel %0d: %0d packets on the line, at most %0d good frames from first client word to end, limit %0d",
               channel, tx_board.packets_sent[channel], tx_board.worst_frames[channel], tx_board.frame_limit);
      if (tx_board.packets_sent[channel] != 4)
        bench_error($sformatf("channel %0d sent %0d of its 4 packets", channel, tx_board.packets_sent[channel]));
    end
    tx_board.frame_limit = 0;
    expect_drained("calendar routing");
    if (tx_board.pending() > 0) bench_error($sformatf("%0d client TX packets never left on the line", tx_board.pending()));
    expect_clean_counters();
  endtask

  // CONTROL tx_enable at 0 leaves only idle pairs on the line
  task automatic check_tx_disable();
    int bursts;
    reg_write(REG_CONTROL, 0);
    lane_cycles(100);
    bursts = tx_line.bursts_closed;
    lane_cycles(1200);
    if (tx_line.bursts_closed != bursts)
      bench_error($sformatf("%0d bursts sent while tx_enable was 0", tx_line.bursts_closed - bursts));
    reg_expect(REG_CONTROL, 0);
    reg_write(REG_CONTROL, 1);
  endtask

  // Packets of one channel cut by the next sop. Each case drives its client TX words on channel 5 back
  // to back, one a clk_half edge, and the bench's own parser of the transmit line keeps channel 5's
  // bursts. A packet cut after whole blocks must leave in bursts of its own, the last closed with
  // eops 00, and the far end must end it with err and count RX_MISSING_EOP. One cut inside a block
  // must end with eops 01.
  localparam int SPLIT_CHANNEL = 5;
  localparam int SPLIT_CUT = 0;
  localparam int SPLIT_ABORT = 1;
  localparam int SPLIT_END = 2;

  bit split_watch = 0;
  line_parser split_line = new("sop split line", 0);
  bit [63:0] split_data[$];
  bit [13:0] split_header[$];
  int split_packet_words[$];
  int split_packet_end[$];

  always @(posedge clk_lane) if (split_watch && rst_n) split_line.push(serdes_tx_symbols);

  // Queue one packet of the case and its client RX words
  function automatic void split_packet(int words, int end_kind);
    for (int index = 0; index < words; index++) begin
      bit last = index == words - 1;
      bit [63:0] data = {$urandom, $urandom};
      bit [13:0] header = {8'(SPLIT_CHANNEL), index == 0, last && end_kind == SPLIT_END, 3'b000, 1'b0};
      split_data.push_back(data);
      split_header.push_back(header);
      if (last && end_kind != SPLIT_END)
        rx_board.add(data, {header[13:5], 1'b1, 3'b000, 1'b1}, 1'b1, 1'b0, 1'b0, 1'b1);
      else
        rx_board.add(data, header, 1'b1, 1'b1, 1'b0, 1'b0);
    end
    split_packet_words.push_back(words);
    split_packet_end.push_back(end_kind);
  endfunction

  // Drive the queued words, each from the clk_half edge after the previous one was taken
  task automatic split_drive();
    int index = 0;
    int edge_count = 0;
    longint taken = tx_words_taken;
    string edges = "";
    while (index < split_header.size()) begin
      @(posedge clk_lane);
      #1.0;
      if (!half_edge) continue;
      edge_count++;
      if (tx_words_taken != taken) begin
        edges = {edges, $sformatf(" %0d", edge_count - 1)};
        taken = tx_words_taken;
        index++;
      end
      tx_next_valid = index < split_header.size();
      if (tx_next_valid) begin
        tx_next_data = split_data[index];
        tx_next_header = split_header[index];
      end
    end
    $display("%t client TX words taken at clk_half edges%s", $realtime, edges);
  endtask

  function automatic int split_line_bytes();
    int bytes = 0;
    foreach (split_line.done[index])
      if (split_line.done[index].channel == SPLIT_CHANNEL && !split_line.done[index].failed)
        bytes += 2 * split_line.done[index].words;
    return bytes;
  endfunction

  // Check channel 5's bursts against the case's packets, byte by byte
  task automatic split_check(string name);
    int packet = 0;
    int sent = 0;
    int word = 0;
    string bursts = "";
    while (split_line.done.size() > 0) begin
      burst_record burst = split_line.done.pop_front();
      int bytes = 2 * burst.words;
      int size;
      if (burst.channel != SPLIT_CHANNEL) continue;
      bursts = {bursts, $sformatf(" [sop %0d, %0d words, eops %02b]", burst.sop, burst.words, burst.eops)};
      if (burst.failed) begin
        bench_error($sformatf("%s: burst on channel %0d failed DIP-4", name, SPLIT_CHANNEL));
        continue;
      end
      if (packet >= split_packet_words.size()) begin
        bench_error($sformatf("%s: burst of %0d words after the last packet", name, burst.words));
        continue;
      end
      size = 8 * split_packet_words[packet];
      if (burst.sop != (sent == 0))
        bench_error($sformatf("%s: burst with sop %0d at byte %0d of packet %0d", name, burst.sop, sent, packet));
      if (sent + bytes > size) begin
        bench_error($sformatf("%s: burst of %0d words runs %0d bytes past packet %0d of %0d bytes", name,
                              burst.words, sent + bytes - size, packet, size));
        bytes = size - sent;
      end
      for (int index = 0; index < bytes; index++)
        if (burst.data[index] != split_data[word + (sent + index) / 8][63 - 8 * ((sent + index) % 8) -: 8]) begin
          bench_error($sformatf("%s: byte %0d of packet %0d differs on the line", name, sent + index, packet));
          break;
        end
      sent += bytes;
      if (sent < size) begin
        if (burst.eops != 2'b00)
          bench_error($sformatf("%s: burst closed with eops %02b %0d bytes before packet %0d ends", name,
                                burst.eops, size - sent, packet));
      end else begin
        bit [1:0] want = split_packet_end[packet] == SPLIT_CUT ? 2'b00 : split_packet_end[packet] == SPLIT_ABORT ? 2'b01 : 2'b10;
        if (burst.eops != want)
          bench_error($sformatf("%s: packet %0d closed with eops %02b, expected %02b", name, packet, burst.eops, want));
        word += split_packet_words[packet];
        packet++;
        sent = 0;
      end
    end
    $display("%s: channel %0d bursts%s", name, SPLIT_CHANNEL, bursts);
    if (packet != split_packet_words.size() || sent != 0)
      bench_error($sformatf("%s: %0d of %0d packets left on the line", name, packet, split_packet_words.size()));
  endtask

  // Run one case, with tx_enable or channel 5's credit held off until Q is taken when asked
  task automatic split_case(string name, int p_words, int p_end, bit hold_enable, bit hold_credit, int missing_eop);
    bit [31:0] count;
    longint start;
    string open_text = p_end == SPLIT_CUT ? "open" : "open inside a block";
    string hold_text = hold_enable ? ", tx_enable 0 until Q is taken" : hold_credit ? ", no credit until Q is taken" : "";
    $display("%t case %s: packet P of %0d words, %s, then Q of 2 words%s", $realtime, name, p_words, open_text,
             hold_text);

    // Judge each case alone, whatever an earlier one left
    rx_board.queues[SPLIT_CHANNEL].delete();
    tx_board.queues[SPLIT_CHANNEL].delete();
    tx_board.building[SPLIT_CHANNEL] = null;
    split_data.delete();
    split_header.delete();
    split_packet_words.delete();
    split_packet_end.delete();
    split_line.done.delete();
    split_packet(p_words, p_end);
    split_packet(2, SPLIT_END);
    if (hold_enable) reg_write(REG_CONTROL, 0);
    if (hold_credit)
      for (int slot = SPLIT_CHANNEL; slot < SLOTS; slot += CHANNELS)
        configure(REG_RX_CALENDAR + slot, 255, slot + CHANNELS >= SLOTS);

    // A frame with the channel's slots unused refreshes its credit to 0
    start = lane_cycle;
    if (hold_credit) begin
      while (credits.credit[SPLIT_CHANNEL] != 0 && lane_cycle - start < 3000) lane_cycles(16);
      if (credits.credit[SPLIT_CHANNEL] != 0) bench_error($sformatf("%s: channel %0d kept its credit", name, SPLIT_CHANNEL));
      lane_cycles(300);
    end

    // An idle channel is SATISFIED for a while once its unspent grants add up, so wait for a credit
    if (!hold_enable && !hold_credit) begin
      while (credits.credit[SPLIT_CHANNEL] < 4 && lane_cycle - start < 4000) lane_cycles(4);
      if (credits.credit[SPLIT_CHANNEL] < 4) bench_error($sformatf("%s: channel %0d has no credit", name, SPLIT_CHANNEL));
    end
    split_drive();
    lane_cycles(200);
    if ((hold_enable || hold_credit) && split_line.done.size() > 0) bench_error($sformatf("%s: %0d bursts sent while held off", name, split_line.done.size()));
    if (hold_enable) reg_write(REG_CONTROL, 1);
    if (hold_credit)
      for (int slot = SPLIT_CHANNEL; slot < SLOTS; slot += CHANNELS)
        configure(REG_RX_CALENDAR + slot, SPLIT_CHANNEL, slot + CHANNELS >= SLOTS);
    // Wait for every byte of the case on the line, then for client RX
    start = lane_cycle;
    while (split_line_bytes() < 8 * split_data.size() && lane_cycle - start < 4000) lane_cycles(16);
    drain(400);
    split_check(name);
    expect_drained(name);
    reg_read(REG_RX_MISSING_EOP, count);
    $display("%s: RX_MISSING_EOP %0d, expected %0d", name, count, missing_eop);
    if (count != missing_eop) bench_error($sformatf("%s: RX_MISSING_EOP %0d, expected %0d", name, count, missing_eop));
    reg_write(REG_RX_MISSING_EOP, 0);
  endtask

  task automatic run_tx_sop_split();
    set_lanes(0, 2, 1, 3, 0, 5, 0, 0);
    start_loopback();
    tx_loopback_expect = 0;
    split_line.reset();
    split_watch = 1;
    while (!split_line.seen_align) lane_cycles(16);
    split_case("tx_enable held", 2, SPLIT_CUT, 1, 0, 1);
    split_case("Q behind P of 2 words", 2, SPLIT_CUT, 0, 0, 1);
    split_case("Q behind P of 4 words", 4, SPLIT_CUT, 0, 0, 1);
    split_case("credit held", 2, SPLIT_CUT, 0, 1, 1);
    split_case("abort of 1 word", 1, SPLIT_ABORT, 1, 0, 0);
    split_case("abort of 3 words", 3, SPLIT_ABORT, 1, 0, 0);
    split_watch = 0;
    if (tx_board.pending() > 0) bench_error($sformatf("%0d client TX packets never left on the line", tx_board.pending()));
    expect_clean_counters();
  endtask

  // Review finding R5: an idle channel takes a full credit, and a region overflows beyond LOOPMAX
  // LOOPMAX covers the line of 150 lane cycles each way, the far end's turnaround and its longest burst.
  localparam int CREDIT_LOOPMAX = 512;

  task automatic run_credit();
    longint offered;
    longint full_credit = -1;
    bit [31:0] data;
    set_lanes(2, 2, 0, 4, 0, 3, 0, 0);

    // A long line makes the loop several frames long, so that grants pile up once LOOPMAX is too short
    line_delay = 150;
    start_loopback();
    configure(REG_LOOPMAX, CREDIT_LOOPMAX);
    feed_channels_first = 0;
    feed_channels_count = 8;
    feed_min = 64;
    feed_max = 200;
    feeding = 1;
    lane_cycles(1200);
    feeding = 0;
    drain(4000);

    // channel 17 has been idle since reset, many windows ago
    offered = lane_cycle;
    tx_queue_packet(17, 128);
    while (full_credit < 0 && lane_cycle - offered < 3000) begin
      @(posedge clk_lane);
      if (tx_board.channel_bytes[17] >= 16 * credits.maxburst1) full_credit = lane_cycle;
    end
    $display("idle channel 17: MaxBurst1 blocks sent %0d lane cycles after the offer", full_credit - offered);
    if (full_credit < 0 || full_credit - offered > status_rule.window + 600 + 2 * line_delay)
      bench_error("idle channel 17 did not get a full MaxBurst1 credit within a window, two frames and the line");
    drain(4000);
    expect_drained("idle channel");

    // one slot for channel 21, the client holding off: no overflow within LOOPMAX
    for (int slot = 21 + CHANNELS; slot < SLOTS; slot += CHANNELS) begin
      configure(REG_RX_CALENDAR + slot, 255, 0);
      configure(REG_TX_CALENDAR + slot, 255, slot + CHANNELS >= SLOTS);
    end
    rx_ready_setting = 0;
    for (int packet = 0; packet < 2; packet++) tx_queue_packet(21, 160);
    lane_cycles(2000);
    reg_expect(REG_RX_REGION_FULL, 0);
    rx_ready_setting = 1;
    drain(5000);
    expect_drained("channel 21 within LOOPMAX");

    // a loop longer than LOOPMAX overflows the region
    turns_on = 0;
    // The status rule is left unchecked here, because the bench cannot tell which blocks the full region dropped.
    // A channel may keep the window of its last grant under the old LOOPMAX, so the hold-off waits out that window.
    configure(REG_LOOPMAX, 0, 0);
    lane_cycles(CREDIT_LOOPMAX + 52 + 600);
    rx_board.lossy[21] = 1;
    rx_ready_setting = 0;
    for (int packet = 0; packet < 3; packet++) tx_queue_packet(21, 160);
    lane_cycles(2000);
    rx_ready_setting = 1;
    drain(5000);
    reg_read(REG_RX_REGION_FULL, data);
    $display("beyond LOOPMAX: RX_REGION_FULL %0d, packets that lost words %0d", data, rx_board.lost_packets);
    if (data == 0) bench_error("no region overflow with a loop longer than LOOPMAX");
    if (rx_board.lost_packets == 0) bench_error("overflow beyond LOOPMAX lost no packet");
    expect_drained("channel 21 beyond LOOPMAX");
    expect_clean_counters(REG_RX_REGION_FULL);
  endtask

  // Far end of the reset count run: the bench's own transmitter. It sends plain markers only, and
  // each packet as one burst of whole blocks. Bursts planned for a cycle stand for blocks granted
  // before the reset of the block, and go out whatever the block reports. Other data waits for
  // the credits of the block's good frames, each refreshed by the channel's first slot.
  bit far_on = 0;
  longint far_index = 0;
  bit [17:0] far_words[$];
  bit [15:0] far_acc = 0;
  bit [1:0] far_eops = 0;
  int far_rr = 0;
  int far_credit[CHANNELS];
  int far_waiting[CHANNELS];
  int far_sent[CHANNELS];
  longint far_plan_cycle[$];
  int far_plan_channel[$];
  int far_plan_blocks[$];

  // Far end at full load, for the one-sided workload. While the far end runs, it also sends status
  // frames of its own, every slot STARVING, in every marker that rule B allows, so that this block
  // gains status sync.
  bit far_status_on = 0;
  bit far_load = 0;
  bit far_load_ending = 0;
  longint far_words_sent = 0;
  longint far_status_word = 0;
  int far_status_byte = 0;
  byte unsigned far_packet[CHANNELS][$];
  int far_packet_offset[CHANNELS];
  longint far_window_bursts = 0;
  longint far_window_idle_pairs = 0;
  longint far_window_granted = 0;
  longint far_window_unspent = 0;
  int far_load_channels = CHANNELS;

  initial begin
    void'($value$plusargs("load_channels=%d", far_load_channels));
    if (far_load_channels < 1 || far_load_channels > CHANNELS) begin
      bench_error($sformatf("+load_channels=%0d is outside 1 to %0d", far_load_channels, CHANNELS));
      far_load_channels = CHANNELS;
    end
  end

  function automatic void far_reset();
    far_on = 0;
    far_status_on = 0;
    far_load = 0;
    far_load_ending = 0;
    far_words.delete();
    far_acc = 0;
    far_eops = 0;
    far_index = 0;
    far_rr = 0;
    far_words_sent = 0;
    far_status_word = 0;
    far_status_byte = 0;
    far_window_bursts = 0;
    far_window_idle_pairs = 0;
    far_window_granted = 0;
    far_window_unspent = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      far_credit[channel] = 0;
      far_waiting[channel] = 0;
      far_sent[channel] = 0;
      far_packet[channel].delete();
      far_packet_offset[channel] = 0;
    end
  endfunction

  // Word position counts the words before the marker, so 8 words apart is 4 lane cycles or more
  function automatic bit [17:0] far_marker();
    longint position = far_words_sent + far_words.size();
    byte unsigned status;
    if (!far_status_on || position - far_status_word < 8) return {1'b1, K28_4, 1'b0, 8'h00};
    far_status_word = position;
    status = far_status_byte == 0 ? 8'hFC : 8'h00;
    far_status_byte = (far_status_byte + 1) % FRAME_BYTES;
    return {1'b1, K28_2, 1'b0, status};
  endfunction

  function automatic int far_packets_open();
    int count = 0;
    for (int channel = 0; channel < CHANNELS; channel++) if (far_packet[channel].size() > 0) count++;
    return count;
  endfunction

  function automatic void far_new_packet(int channel);
    int length = 512 + $urandom % 513;
    far_packet[channel].delete();
    far_packet_offset[channel] = 0;
    for (int index = 0; index < length; index++) far_packet[channel].push_back($urandom % 256);
  endfunction

  // Next burst of the loaded far end, or an idle pair when no channel has credit
  function automatic void far_load_next_words();
    if (far_load_ending && bench_fault == "far_stall") begin
      far_control(0, 0, 0);
      return;
    end
    for (int step = 0; step < far_load_channels; step++) begin
      int channel = (far_rr + step) % far_load_channels;
      if (far_packet[channel].size() == 0 && !far_load_ending) far_new_packet(channel);
      if (far_packet[channel].size() > 0 && far_credit[channel] > 0) begin
        far_rr = (channel + 1) % CHANNELS;
        far_packet_burst(channel);
        if (window_open) far_window_bursts++;
        return;
      end
    end
    if (window_open) far_window_idle_pairs++;
    far_control(0, 0, 0);
  endfunction

  // One burst of the channel's open packet: whole blocks, or the packet's end with pads for rule A
  function automatic void far_packet_burst(int channel);
    int length = far_packet[channel].size();
    int first = far_packet_offset[channel];
    int blocks = (length - first + 15) / 16;
    int bytes;
    int words;
    if (blocks > 4) blocks = 4;
    if (blocks > far_credit[channel]) blocks = far_credit[channel];
    bytes = 16 * blocks < length - first ? 16 * blocks : length - first;
    words = (bytes + 1) / 2;
    far_credit[channel] -= blocks;
    far_sent[channel] += blocks;
    far_control(1, first == 0, channel);
    for (int index = 0; index < words; index++) begin
      int at = first + 2 * index;
      bit [15:0] word = {far_packet[channel][at], at + 1 < length ? far_packet[channel][at + 1] : 8'h00};
      far_acc = rotate_left(far_acc) ^ word;
      far_words.push_back({1'b0, word[15:8], 1'b0, word[7:0]});
    end
    for (int used = 2 + words; used < 4 * ((words + 3) / 4); used++) far_words.push_back({1'b1, K28_0, 1'b1, K28_0});

    // Client RX words of the burst
    for (int index = first / 8; index < (first + bytes + 7) / 8; index++) begin
      bit [63:0] data = 0;
      bit last = 8 * index + 8 >= length;
      int count = last ? length - 8 * index : 8;
      for (int part = 0; part < count; part++) data[63 - 8 * part -: 8] = far_packet[channel][8 * index + part];
      rx_board.add(data, {channel[7:0], index == 0, last, last ? 3'(count & 7) : 3'b000, 1'b0}, 1, 1, 0, 0);
    end
    far_packet_offset[channel] += bytes;
    if (far_packet_offset[channel] == length) begin
      far_eops = bytes % 2 == 1 ? 2'b11 : 2'b10;
      far_packet[channel].delete();
      far_packet_offset[channel] = 0;
    end
  endfunction

  function automatic void far_control(bit payload, bit sop, int channel);
    bit [15:0] word = {payload, far_eops, sop, channel[7:0], 4'hF};
    word[3:0] = dip4_fold(rotate_left(far_acc) ^ word);
    far_acc = 0;
    far_eops = 0;
    far_words.push_back(far_marker());
    far_words.push_back({1'b0, word[15:8], 1'b0, word[7:0]});
  endfunction

  function automatic void far_burst(int channel, int blocks);
    byte unsigned bytes[$];
    far_control(1, 1, channel);
    for (int index = 0; index < 16 * blocks; index++) bytes.push_back($urandom % 256);
    for (int index = 0; index < 8 * blocks; index++) begin
      bit [15:0] word = {bytes[2 * index], bytes[2 * index + 1]};
      far_acc = rotate_left(far_acc) ^ word;
      far_words.push_back({1'b0, word[15:8], 1'b0, word[7:0]});
    end
    for (int index = 0; index < 2 * blocks; index++) begin
      bit [63:0] data;
      for (int part = 0; part < 8; part++) data[63 - 8 * part -: 8] = bytes[8 * index + part];
      rx_board.add(data, {channel[7:0], index == 0, index == 2 * blocks - 1, 3'b000, 1'b0}, 1, 1, 0, 0);
    end
    far_eops = 2'b10;
    far_sent[channel] += blocks;
  endfunction

  // Next words: a planned burst that is due, then one on credit, else an idle pair
  function automatic void far_next_words();
    if (far_plan_cycle.size() > 0 && far_plan_cycle[0] <= far_index) begin
      far_burst(far_plan_channel[0], far_plan_blocks[0]);
      void'(far_plan_cycle.pop_front());
      void'(far_plan_channel.pop_front());
      void'(far_plan_blocks.pop_front());
      return;
    end
    if (far_load) begin
      far_load_next_words();
      return;
    end
    for (int step = 0; step < CHANNELS; step++) begin
      int channel = (far_rr + step) % CHANNELS;
      if (far_waiting[channel] > 0 && far_credit[channel] > 0) begin
        int blocks = far_waiting[channel];
        if (blocks > far_credit[channel]) blocks = far_credit[channel];
        if (blocks > 4) blocks = 4;
        far_credit[channel] -= blocks;
        far_waiting[channel] -= blocks;
        far_rr = channel + 1;
        far_burst(channel, blocks);
        return;
      end
    end
    far_control(0, 0, 0);
  endfunction

  function automatic bit [39:0] far_cycle();
    bit [39:0] symbols;
    if (far_index % ALIGN_PERIOD == 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        bit rd = rx_line.lane_rd[lane];
        symbols[10 * lane +: 10] = encode_symbol(K28_5, 1'b1, rd, rd);
      end
    end else begin
      while (far_words.size() < 2) far_next_words();
      for (int half = 0; half < 2; half++) begin
        bit [17:0] word = far_words.pop_front();
        bit rd = rx_line.lane_rd[2 * half];
        far_words_sent++;
        symbols[20 * half +: 10] = encode_symbol(word[16:9], word[17], rd, rd);
        rd = rx_line.lane_rd[2 * half + 1];
        symbols[20 * half + 10 +: 10] = encode_symbol(word[7:0], word[8], rd, rd);
      end
    end
    far_index++;
    return symbols;
  endfunction

  // Credits from the frames that the block sends
  function automatic void far_frame(frame_record frame);
    bit refreshed[CHANNELS];
    if (!far_on) return;
    if (frame.framing_only || !frame.good) begin
      for (int channel = 0; channel < CHANNELS; channel++) far_credit[channel] = 0;
      return;
    end
    for (int channel = 0; channel < CHANNELS; channel++) refreshed[channel] = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      int channel = status_rule.rx_calendar[slot];
      if (channel < CHANNELS && !refreshed[channel]) begin
        refreshed[channel] = 1;
        if (far_load && window_open) far_window_unspent += far_credit[channel];
        far_credit[channel] = frame.slots[slot] == STARVING ? status_rule.maxburst1 :
                              frame.slots[slot] == HUNGRY ? status_rule.maxburst2 : 0;
        if (far_load && window_open) far_window_granted += far_credit[channel];
      end
    end
  endfunction

  // Design review D3: after rst_n, blocks that the far end was granted before the reset still
  // arrive. Channel 2 receives a whole region of them, channel 6 twelve blocks and channel 9
  // eight, spread over the first 360 cycles, within LOOPMAX of the first frame's last byte, while
  // the client holds off, and channels 2, 6, 9 and 12 have data waiting for new grants. Every
  // channel must stay SATISFIED until the reset count is dropped or its blocks have come, and no
  // region may overflow.
  localparam int RESET_COUNT_HOLD = 2600;
  int pre_reset_blocks = BLOCKS;

  task automatic run_reset_count();
    int channels[3] = '{2, 6, 9};
    int cycles[9] = '{30, 60, 90, 150, 180, 210, 270, 300, 340};
    int owners[9] = '{2, 6, 9, 2, 6, 9, 2, 6, 2};
    bit [31:0] full;
    longint released;
    longint start;
    void'($value$plusargs("pre_reset_blocks=%d", pre_reset_blocks));
    $display("%t rst_n while a far end still holds blocks granted before it", $realtime);
    loopback = 0;
    line_delay = 0;
    line_cycles.delete();
    turns_on = 0;
    tx_loopback_expect = 0;
    follow_stream_ready = 0;
    rx_ready_setting = 0;
    expect_no_framing = 0;
    for (int channel = 0; channel < 256; channel++) rx_board.lossy[channel] = 0;
    status_rule.enabled = 1;
    apply_reset();
    released = lane_cycle;
    lane_cycles(8);
    far_words.delete();
    far_acc = 0;
    far_eops = 0;
    far_index = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      far_credit[channel] = 0;
      far_waiting[channel] = 0;
      far_sent[channel] = 0;
    end
    foreach (cycles[index]) begin
      far_plan_cycle.push_back(cycles[index]);
      far_plan_channel.push_back(owners[index]);
      far_plan_blocks.push_back(4);
    end
    if (pre_reset_blocks > BLOCKS) begin
      far_plan_cycle.push_back(360);
      far_plan_channel.push_back(2);
      far_plan_blocks.push_back(pre_reset_blocks - BLOCKS);
    end
    foreach (channels[index]) far_waiting[channels[index]] = 8;
    far_waiting[12] = 8;
    far_on = 1;

    // The lanes carried no symbols from the release until the far end started
    lane_cycles(200);
    reg_write(REG_CODE_ERRORS, 0);
    reg_write(REG_DISP_ERRORS, 0);

    // Hold the client off past the end of the reset count and the grants that follow it
    wait (lane_cycle >= released + RESET_COUNT_HOLD);
    reg_read(REG_RX_REGION_FULL, full);
    $display("blocks received with the client holding off: channel 2 %0d, 6 %0d, 9 %0d, 12 %0d; RX_REGION_FULL %0d",
             far_sent[2], far_sent[6], far_sent[9], far_sent[12], full);
    $display("first grant sent at cycle %0d after the release, the reset count ends between %0d and %0d",
             status_rule.first_grant, status_rule.reset_count_end[0], status_rule.reset_count_end[1]);
    if (full != 0) bench_error($sformatf("%0d bursts overflowed a region after reset", full));
    if (status_rule.first_grant < 0 || status_rule.first_grant > status_rule.reset_count_end[1] + 2 * 4 * FRAME_BYTES + 96)
      bench_error("no grant soon after the end of the reset count");
    if (far_sent[12] == 0) bench_error("channel 12 was never granted after the reset count ended");
    rx_ready_setting = 1;

    // The far end sends its waiting data on new grants, and stays on with idle pairs to the end of the run
    start = lane_cycle;
    while ((far_waiting[2] > 0 || far_waiting[6] > 0 || far_waiting[9] > 0) && lane_cycle - start < 6000) lane_cycles(16);
    lane_cycles(200);
    drain(6000);
    expect_drained("reset count");
    expect_clean_counters();
  endtask

  // Review finding R6: one channel against one grant a frame, one region in flight and one region a window
  task automatic run_one_channel();
    int lead = 600;
    int frames_before;
    int frames;
    longint cycles;
    longint ceiling_bytes;
    longint floor_bytes;
    real measured;
    set_lanes(0, 1, 2, 3, 0, 0, 0, 0);
    start_loopback();
    feed_channels_first = 9;
    feed_channels_count = 1;
    feed_min = 64;
    feed_max = 128;
    feed_short_percent = 0;
    feed_depth = 2;
    feeding = 1;
    lane_cycles(1500 - lead);

    // Count the frames from lead cycles before the window, because their grants can still arrive in it
    frames_before = rx_line.framer.good_frames;
    measure(lead, 4480);
    frames = rx_line.framer.good_frames - frames_before;
    feeding = 0;
    tx_drop_unstarted();
    cycles = window_end_cycle - window_start_cycle;
    measured = mbps(window_rx_bytes, cycles);
    ceiling_bytes = 16 * credits.maxburst1 * frames;
    // A grant counts at most two frames and a generation's time after its decision, so a channel that is
    // granted nothing for that long and one more frame is then STARVING
    floor_bytes = 16 * credits.maxburst1 * (cycles / (status_rule.window + 4 * status_rule.maxburst1
                                                     + 3 * (cycles + lead) / (frames > 0 ? frames : 1)));
    $display("one channel: %0d bytes in %0d lane cycles, %.1f Mb/s, %0d frames of %0d lane cycles on average",
             window_rx_bytes, cycles, measured, frames, (cycles + lead) / (frames > 0 ? frames : 1));
    $display("one MaxBurst1 grant a frame allows %0d bytes, one MaxBurst1 grant a generation and three frames guarantees %0d bytes",
             ceiling_bytes, floor_bytes);
    $display("FIGURE one_channel_mbps %0d", int'(measured));
    if (window_rx_bytes > ceiling_bytes) bench_error("one channel received more than one MaxBurst1 grant a frame");
    if (window_rx_bytes < floor_bytes) bench_error("one channel received less than one MaxBurst1 grant a generation and three frames");
    drain(20000);
    $display("most blocks of channel 9 in flight or held: %0d, the region holds %0d", most_in_flight[9], BLOCKS);
    if (most_in_flight[9] > BLOCKS + status_rule.held_blocks)
      bench_error($sformatf("channel 9 had %0d blocks in flight, more than one region", most_in_flight[9]));
    expect_drained("one channel");
    expect_clean_counters();
  endtask

  // Review finding R7: DIP-2 errors until status sync is lost, then recovery
  task automatic run_dip2();
    bit [31:0] state;
    int frames_at_stop;
    int frames_to_regain;
    longint stop_cycle;
    set_lanes(3, 3, 2, 0, 1, 0, 0, 8);
    start_loopback();
    feed_channels_first = 0;
    feed_channels_count = 16;
    feed_min = 64;
    feed_max = 128;
    feeding = 1;
    lane_cycles(1000);
    inject_frames = 1000;
    do reg_read(REG_STATE, state); while (state[1] && injected_frames < 40);
    inject_frames = 0;
    stop_cycle = lane_cycle;
    frames_at_stop = rx_line.framer.good_frames;
    $display("%t status sync lost after %0d corrupted frames", $realtime, injected_frames);
    if (injected_frames < 4) bench_error("status sync lost before DIP2_LOSE bad frames");
    if (injected_frames > 6) bench_error("status sync not lost after DIP2_LOSE bad frames");
    do reg_read(REG_STATE, state); while (!state[1] && lane_cycle - stop_cycle < 8000);
    frames_to_regain = rx_line.framer.good_frames - frames_at_stop;
    $display("%t status sync regained after %0d good frames", $realtime, frames_to_regain);
    if (!state[1]) bench_error("status sync never regained");
    else if (frames_to_regain > 3) bench_error("status sync took more than DIP2_REGAIN good frames and one to be seen");
    lane_cycles(1500);
    feeding = 0;
    tx_drop_unstarted();
    drain(10000);
    expect_drained("dip2");
    if (tx_board.pending() > 0) bench_error($sformatf("%0d client TX packets never left after recovery", tx_board.pending()));
    reg_expect(REG_DIP2_ERRORS, injected_frames);
    reg_expect(REG_SYNC_LOSSES, 1);
    expect_clean_counters(REG_DIP2_ERRORS, REG_SYNC_LOSSES);
  endtask

  // Resets of each domain alone, in mid-traffic
  task automatic run_resets();
    bit [31:0] data;
    bit [1:0] status;
    bit [7:0] request[7];
    set_lanes(1, 0, 3, 2, 0, 4, 0, 0);
    ring_gaps = 1;
    start_loopback();
    feed_channels_first = 0;
    feed_channels_count = 16;
    feed_min = 64;
    feed_max = 128;
    feeding = 1;
    lane_cycles(800);
    configure(REG_LOOPMAX, 32'h500, 0);
    configure(REG_TX_CALENDAR + CHANNELS + 5, 9);
    lane_cycles(400);

    // lane, half and qtr domains alone, the receive lanes muted until the first alignment cycle has passed,
    // with scan_clk running from here through the rst_n part
    scan_clock_on = 1;
    $display("%t rst_n asserted in mid-traffic", $realtime);
    expect_no_framing = 0;
    rx_mute_cycles = 64;
    fork
      begin
        apply_reset(300);
        framing_watch = 1;
      end
      begin
        lane_cycles(20);
        reg_read(REG_ID, data, 2'b01);
        reg_write(REG_LOOPMAX, 32'h123, 2'b01);
      end
    join
    status_rule.window = 256 + 52;
    credits.tx_calendar[CHANNELS + 5] = 5;
    wait_link();
    rx_mute_cycles = 0;
    if (framing_watch) bench_error("no alignment cycle came back after reset");
    framing_watch = 0;
    expect_no_framing = 1;
    reg_expect(REG_ID, 32'h4B530000 | CHANNELS);
    reg_expect(REG_LOOPMAX, 32'h100);
    reg_expect(REG_MAXBURST, 32'h48);
    reg_expect(REG_SYNC, 32'h424);
    reg_expect(REG_CONTROL, 32'h1);
    reg_expect(REG_TX_CALENDAR + CHANNELS + 5, 5);
    if (!tx_first_cycle_seen) bench_error("no transmit cycle after reset");
    clear_counters();

    // scan_clk has run through the rst_n part, and runs again in test mode
    scan_clock_on = 0;
    lane_cycles(800);

    // ring node alone, with a request cut in half
    configure(REG_LOOPMAX, 32'h3F0);
    $display("%t ring_rst_n asserted in mid-request", $realtime);
    request = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_frames.delete();
    ring_send(request, 3);
    @(posedge clk_ring);
    #5.0;
    ring_rst_n = 0;
    repeat (10) @(posedge clk_ring);
    #5.0;
    ring_rst_n = 1;

    // Start the next request so that its first byte is sampled at the third clk_ring edge after the release
    @(posedge clk_ring);
    reg_expect(REG_ID, 32'h4B530000 | CHANNELS);
    if (ring_frames.size() > 0) bench_error("response to a request cut by ring reset");
    reg_expect(REG_LOOPMAX, 32'h3F0);
    ring_access(0, REG_ID, 0, data, status, 4'd3);
    reg_read(16'h0006, data, 2'b10);
    reg_write(16'h0007, 32'h55, 2'b10);
    lane_cycles(1000);
    feeding = 0;
    tx_drop_unstarted();
    drain(10000);
    expect_drained("resets");
    if (tx_board.pending() > 0) bench_error($sformatf("%0d client TX packets never left on the line", tx_board.pending()));
    expect_clean_counters();
    scan_clock_on = 1;
    run_test_mode();
  endtask

  // Ring reset while a read of SYNC is with the register side. The bench cannot see the handshake, so
  // ring_rst_n falls 1 ns after the first clk_half edge that follows the ring edge before a write frame's
  // start byte, with 1 to 3 idle ring cycles after the read. Each round starts the read at a ring edge
  // chosen so that this clk_half edge falls in the round's eighth of the clk_half cycle.
  localparam int RING_RESET_ROUNDS = 8;
  localparam realtime RING_PERIOD = 50.0;
  localparam bit [31:0] SYNC_RESET_VALUE = 32'h424;

  // Wait for the next clk_half edge and return its delay from now
  task automatic next_half_edge(output realtime delay);
    realtime start = $realtime;
    bit half_next = client_half_phase;
    @(posedge clk_lane);
    while (!half_next) begin
      @(negedge clk_lane);
      half_next = client_half_phase;
      @(posedge clk_lane);
    end
    delay = $realtime - start;
  endtask

  function automatic int half_phase_part(realtime delay);
    realtime half_period = 2.0 * lane_period;
    realtime phase = delay - half_period * $floor(delay / half_period);
    return int'($floor(phase / half_period * RING_RESET_ROUNDS)) % RING_RESET_ROUNDS;
  endfunction

  task automatic run_ring_reset_read();
    bit [7:0] read_frame[7] = '{8'h00, 8'h00, 8'h04, 8'h00, 8'h00, 8'h05, 8'h24};
    bit [7:0] write_frame[7] = '{8'h80, 8'h00, 8'h04, 8'h00, 8'h00, 8'h01, 8'h11};
    int misses[4] = '{0, 0, 0, 0};
    bit phase_seen[RING_RESET_ROUNDS];
    int phases = 0;
    apply_reset();
    lane_cycles(200);
    reg_expect(REG_SYNC, SYNC_RESET_VALUE);
    foreach (phase_seen[bin]) phase_seen[bin] = 0;
    for (int idle = 1; idle <= 3; idle++) begin
      for (int round = 0; round < RING_RESET_ROUNDS; round++) begin
        realtime start_delay;
        realtime half_delay;
        bit [31:0] data;
        int bin;
        int waits = 0;

        // Start at the ring edge that puts the clk_half edge in this round's part, 8 + idle edges later
        @(posedge clk_ring);
        next_half_edge(start_delay);
        while (half_phase_part(start_delay - RING_PERIOD * (8 + idle + waits)) != round && waits < 40) waits++;
        repeat (waits) @(posedge clk_ring);
        ring_frames.delete();
        ring_send(read_frame);

        // Find the first clk_half edge after the ring edge before the write's start byte
        repeat (idle) @(posedge clk_ring);
        next_half_edge(half_delay);

        // Reset the node and send the write frame into the reset
        #1.0;
        ring_rst_n = 0;
        ring_in_valid = 1;
        ring_in_start = 1;
        ring_in_data = write_frame[0];
        for (int index = 1; index < 7; index++) begin
          @(posedge clk_ring);
          #5.0;
          ring_in_start = 0;
          ring_in_data = write_frame[index];
        end
        @(posedge clk_ring);
        #5.0;
        ring_in_valid = 0;
        ring_in_data = 0;
        repeat (2) @(posedge clk_ring);
        #5.0;
        ring_rst_n = 1;
        repeat (4) @(posedge clk_ring);
        if (ring_frames.size() > 0) bench_error("ring response to a request cut by ring reset");

        // Read SYNC, and put it back if the read was written
        reg_read(REG_SYNC, data);
        bin = half_phase_part(half_delay);
        if (!phase_seen[bin]) begin
          phase_seen[bin] = 1;
          phases++;
        end
        $display("%t %0d idle ring cycles, clk_half edge %.2f ns after the ring edge: SYNC %08h", $realtime, idle,
                 half_delay, data);
        if (data != SYNC_RESET_VALUE) begin
          misses[idle]++;
          bench_error($sformatf("SYNC reads %08h after a read cut by ring reset, expected %08h", data, SYNC_RESET_VALUE));
          reg_write(REG_SYNC, SYNC_RESET_VALUE);
        end
      end
    end
    $display("ring reset read: SYNC changed in %0d, %0d and %0d of %0d rounds with 1, 2 and 3 idle ring cycles",
             misses[1], misses[2], misses[3], RING_RESET_ROUNDS);
    $display("ring reset read: clk_half edges fell in %0d of %0d parts of the clk_half cycle after the ring edge",
             phases, RING_RESET_ROUNDS);
    if (phases < RING_RESET_ROUNDS) bench_error("clk_half edges missed some parts of the clk_half cycle after the ring edge");
  endtask

  // Far end of the reset_lock run: idle pairs, status frames with every slot STARVING in every marker that
  // rule B allows, and an alignment cycle every 1,024 lane cycles. It keeps its own running disparity, skew
  // and bit slip, so that its line stays clean through the block's resets, and drives the receive lanes
  // 1 ns after each falling edge of clk_lane, over the loopback path's zeros. Lane 3 carries the control
  // word's constant low byte, which decodes without a code error at most offsets, so it comes first, and
  // its slip of 2 bits turns it into 0x97 at offset 0, which fails DIP-4 (slips 1, 3 and 6 give bytes that
  // pass). The slips of the other lanes make their idle symbols code errors at offset 0.
  localparam int LOCK_FIRST_EDGE = 3;
  localparam int LOCK_READ_DELAY = 520;
  int lock_skew[4] = '{3, 2, 1, 0};
  int lock_slip[4] = '{5, 4, 4, 2};
  longint lock_far_index = 0;
  bit lock_far_rd[4] = '{0, 0, 0, 0};
  bit [9:0] lock_far_line[4][8];
  bit [9:0] lock_far_last[4];
  longint lock_comma_edge[4];

  task automatic lock_far_run();
    int status_gap = 0;
    int frame_byte = 0;
    forever begin
      bit [39:0] symbols;
      byte unsigned values[4];
      bit k[4];
      @(posedge clk_lane);

      // Alignment cycle, or an idle pair with a status or plain marker
      if (lock_far_index % ALIGN_PERIOD == 0) begin
        values = '{K28_5, K28_5, K28_5, K28_5};
        k = '{1'b1, 1'b1, 1'b1, 1'b1};
      end else if (status_gap >= 4) begin
        values = '{K28_2, frame_byte == 0 ? 8'hFC : 8'h00, 8'h00, 8'h0F};
        k = '{1'b1, 1'b0, 1'b0, 1'b0};
        frame_byte = (frame_byte + 1) % FRAME_BYTES;
        status_gap = 0;
      end else begin
        values = '{K28_4, 8'h00, 8'h00, 8'h0F};
        k = '{1'b1, 1'b0, 1'b0, 1'b0};
      end
      status_gap++;

      // Code, skew and slip each lane
      for (int lane = 0; lane < 4; lane++) begin
        bit [9:0] code;
        bit [9:0] delayed;
        code = encode_symbol(values[lane], k[lane], lock_far_rd[lane], lock_far_rd[lane]);
        for (int stage = 7; stage > 0; stage--) lock_far_line[lane][stage] = lock_far_line[lane][stage - 1];
        lock_far_line[lane][0] = code;
        delayed = lock_far_line[lane][lock_skew[lane]];
        if (lock_slip[lane] == 0)
          symbols[10 * lane +: 10] = delayed;
        else
          symbols[10 * lane +: 10] = 10'((delayed << lock_slip[lane]) | (lock_far_last[lane] >> (10 - lock_slip[lane])));
        lock_far_last[lane] = delayed;
      end

      // Note the rising edge at which each lane's alignment comma is complete on the pins
      @(negedge clk_lane);
      for (int lane = 0; lane < 4; lane++)
        if (lock_far_index >= lock_skew[lane] && (lock_far_index - lock_skew[lane]) % ALIGN_PERIOD == 0)
          lock_comma_edge[lane] = lane_cycle + 1 + (lock_slip[lane] > 0 ? 1 : 0);
      lock_far_index++;
      #1.0;
      serdes_rx_symbols = symbols;
    end
  endtask

  // rst_n released at each lane cycle around the far end's alignment cycle. The release is placed so that
  // the earliest lane's comma is complete at the given rising edge of clk_lane after it, and the lanes'
  // commas come one edge apart, so that each lane's comma meets an edge alone. A lock at the first
  // alignment cycle must come with status sync before the next one, and without it the block must lock
  // at the next one and gain sync then, with no code, disparity or DIP-4 error at any time.
  task automatic run_reset_lock();
    int arrival = 99;
    int first_lock_edge = 99;
    int last_miss_edge = -99;
    bit [15:0] count_registers[4] = '{REG_DIP4_ERRORS, REG_CODE_ERRORS, REG_DISP_ERRORS, REG_LOCK_LOSSES};
    loopback = 0;
    sender_on = 0;
    far_on = 0;
    line_delay = 0;
    line_cycles.delete();
    tx_loopback_expect = 0;
    turns_on = 0;
    for (int lane = 0; lane < 4; lane++)
      if (lock_skew[lane] + 1 + (lock_slip[lane] > 0 ? 1 : 0) < arrival) arrival = lock_skew[lane] + 1 + (lock_slip[lane] > 0 ? 1 : 0);
    $display("reset lock: far end lanes skewed by %0d %0d %0d %0d symbols and slipped by %0d %0d %0d %0d bits",
             lock_skew[0], lock_skew[1], lock_skew[2], lock_skew[3], lock_slip[0], lock_slip[1], lock_slip[2], lock_slip[3]);
    fork lock_far_run(); join_none
    apply_reset();
    for (int target = -2; target <= 6; target++) begin
      longint index_now;
      longint align_index;
      longint release_cycle;
      int cycles;
      int edges[4];
      int earliest;
      bit first_lock;
      bit [31:0] state_first;
      bit [31:0] state_next;
      bit [31:0] counts_first[3];
      bit [31:0] counts_next[4];

      // Reset so that the release comes the right number of edges before the next alignment comma
      @(negedge clk_lane);
      #2.0;
      index_now = lock_far_index - 1;
      align_index = ALIGN_PERIOD * ((index_now + 17 + target - arrival + 1 + ALIGN_PERIOD - 1) / ALIGN_PERIOD);
      cycles = int'(align_index - index_now) + arrival - 1 - target;
      apply_reset(cycles);
      release_cycle = reset_release_cycle;
      lane_cycles(target + 8 > 0 ? target + 8 : 1);
      earliest = 99;
      for (int lane = 0; lane < 4; lane++) begin
        edges[lane] = int'(lock_comma_edge[lane] - release_cycle);
        if (edges[lane] < earliest) earliest = edges[lane];
      end
      if (earliest != target)
        bench_error($sformatf("earliest comma at edge %0d after the release, the bench aimed at %0d", earliest, target));

      // Read lock, sync and the counters before the next alignment cycle, and after it without a lock
      while (lane_cycle < release_cycle + earliest + LOCK_READ_DELAY) @(posedge clk_lane);
      reg_read(REG_STATE, state_first);
      for (int index = 0; index < 3; index++) reg_read(count_registers[index], counts_first[index]);
      first_lock = state_first[0];
      state_next = state_first;
      for (int index = 0; index < 3; index++) counts_next[index] = counts_first[index];
      counts_next[3] = 0;
      if (!first_lock) begin
        while (lane_cycle < release_cycle + earliest + ALIGN_PERIOD + LOCK_READ_DELAY) @(posedge clk_lane);
        reg_read(REG_STATE, state_next);
        for (int index = 0; index < 4; index++) reg_read(count_registers[index], counts_next[index]);
      end
      $display("%t lane commas at edges %0d %0d %0d %0d after the release: STATE %0h then %0h, DIP4_ERRORS %0d then %0d, CODE_ERRORS %0d then %0d, DISP_ERRORS %0d then %0d, LOCK_LOSSES %0d",
               $realtime, edges[0], edges[1], edges[2], edges[3], state_first, state_next, counts_first[0], counts_next[0],
               counts_first[1], counts_next[1], counts_first[2], counts_next[2], counts_next[3]);

      // A lock is either good from the first alignment cycle or taken at the next
      if (first_lock && earliest < first_lock_edge) first_lock_edge = earliest;
      if (!first_lock && earliest > last_miss_edge) last_miss_edge = earliest;
      if (first_lock != (earliest >= LOCK_FIRST_EDGE))
        bench_error($sformatf("%s at the first alignment cycle with the earliest comma at edge %0d after the release, the receiver takes symbols from edge %0d",
                              first_lock ? "lock" : "no lock", earliest, LOCK_FIRST_EDGE));
      if (state_next[1:0] != 2'b11)
        bench_error($sformatf("STATE %0h, no deskew lock and status sync within %0d lane cycles of the alignment cycle that gave lock",
                              state_next, LOCK_READ_DELAY));
      for (int index = 0; index < 3; index++)
        if (counts_first[index] != 0 || counts_next[index] != 0)
          bench_error($sformatf("%s counts %0d and %0d on a clean line after a release with the earliest comma at edge %0d",
                                register_name(count_registers[index]), counts_first[index], counts_next[index], earliest));
      if (counts_next[3] != 0) bench_error($sformatf("LOCK_LOSSES %0d after a reset", counts_next[3]));
    end
    $display("reset lock: lock at the first alignment cycle from an earliest comma at edge %0d, none up to edge %0d",
             first_lock_edge, last_miss_edge);
    $display("FIGURE reset_lock_first_edge %0d", first_lock_edge);
  endtask

  // Ring output changes only after a rising edge of scan_clk while the node runs on it
  bit scan_edge_check = 0;
  int scan_edge_errors = 0;

  always @(ring_out_valid or ring_out_start or ring_out_data)
    if (scan_edge_check && ring_rst_n && scan_clk !== 1'b1) begin
      scan_edge_errors++;
      if (scan_edge_errors <= 4)
        bench_error($sformatf("ring output changed to %0d %0d %02h while scan_clk is low", ring_out_valid,
                              ring_out_start, ring_out_data));
    end

  // Frame for another node, each byte expected on ring_out exactly one ring clock cycle after the node samples it
  task automatic check_pass_through(bit [55:0] frame);
    bit [7:0] sent[$];
    int mismatches = 0;
    for (int index = 0; index < 7; index++) sent.push_back(frame[55 - 8 * index -: 8]);
    for (int cycle = 0; cycle < 10; cycle++) begin
      @(posedge ring_clock);
      if (cycle >= 2) begin
        bit want_valid = cycle - 2 < 7;
        bit [7:0] want_data = want_valid ? sent[cycle - 2] : 8'h00;
        if (ring_out_valid !== want_valid || (want_valid && (ring_out_start !== (cycle == 2) || ring_out_data !== want_data))) begin
          if (mismatches++ < 3)
            bench_error($sformatf("pass-through cycle %0d: ring out %0d %0d %02h, expected %0d %0d %02h", cycle - 2,
                                  ring_out_valid, ring_out_start, ring_out_data, want_valid, cycle == 2, want_data));
        end
      end
      #5.0;
      ring_in_valid = cycle < 7;
      ring_in_start = cycle == 0;
      ring_in_data = cycle < 7 ? sent[cycle] : 8'h00;
    end
    if (mismatches == 0) $display("%t frame for node %0d passed on one scan_clk cycle later", $realtime, frame[51:48]);
  endtask

  // Test mode without shift: the ring node and its registers on scan_clk
  task automatic run_test_mode();
    bit [31:0] data;
    $display("%t test mode with scan_en at 0, clk_ring and clk_lane still running", $realtime);
    expect_no_framing = 0;
    lane_monitors = 0;
    loopback = 0;
    sender_on = 0;
    turns_on = 0;
    ring_gaps = 0;
    #2.0;
    rst_n = 0;
    ring_rst_n = 0;
    reset_asserted_cycle = lane_cycle;
    repeat (4) @(posedge scan_clk);
    test_mode = 1;
    repeat (4) @(posedge scan_clk);
    #5.0;
    ring_rst_n = 1;
    repeat (4) @(posedge scan_clk);
    scan_edge_check = 1;

    // ring node alone, the other domains held in reset
    check_pass_through({8'h05, 16'h0001, 32'hC0FFEE42});
    reg_read(REG_ID, data, 2'b01);

    // ring accesses on scan_clk once the other domains leave reset
    fork check_test_mode_transmitter(); join_none
    #2.0;
    rst_n = 1;
    repeat (40) @(posedge scan_clk);
    reg_expect(REG_ID, 32'h4B530000 | CHANNELS);
    reg_write(REG_LOOPMAX, 32'h2AB);
    reg_read(REG_STATE, data);
    reg_read(16'h0006, data, 2'b10);
    check_pass_through({8'h0C, 16'h0180, 32'h12345678});
    scan_edge_check = 0;
    $display("%t test mode checked, %0d ring output changes with scan_clk low", $realtime, scan_edge_errors);
    if (!test_mode_transmitter_checked) bench_error("transmitter in test mode never checked");
  endtask

  // DIP-4 error run at DIP4_LIMIT, from the stream flag that the dip4 case sets while the run is at the limit
  localparam int DIP4_OVER_LAG = 200;
  bit dip4_watch = 0;
  bit dip4_over_line = 0;
  bit dip4_limit_checked = 0;
  longint dip4_over_changed = 0;
  int dip4_status_seen = 0;
  int dip4_framing_seen = 0;
  int dip4_framing_held = 0;
  int dip4_watch_errors = 0;
  event dip4_over_rise;
  event dip4_over_fall;

  // Hold each status byte on the transmit line to the run, once the flag has been steady for DIP4_OVER_LAG cycles
  always @(negedge clk_lane) begin
    bit over;
    over = sender_on && !sender_filler && stream_index > 0 && stream_memory[stream_index - 1][45];
    if (over != dip4_over_line) begin
      dip4_over_line = over;
      dip4_over_changed = lane_cycle;
      if (over) -> dip4_over_rise;
      else -> dip4_over_fall;
    end
    if (dip4_watch && tx_line.framer.status_bytes != dip4_status_seen
        && lane_cycle - dip4_over_changed > DIP4_OVER_LAG) begin
      bit framing;
      framing = tx_line.framer.framing_bytes != dip4_framing_seen;
      if (framing && dip4_over_line) dip4_framing_held++;
      if (framing != dip4_over_line) begin
        string level;
        level = dip4_over_line ? "at" : "below";
        if (dip4_watch_errors < 3)
          bench_error($sformatf("status byte %02h sent at cycle %0d while the DIP-4 error run is %s DIP4_LIMIT",
                                tx_line.framer.last_value, tx_line.cycle, level));
        dip4_watch_errors++;
      end
    end
    dip4_status_seen = tx_line.framer.status_bytes;
    dip4_framing_seen = tx_line.framer.framing_bytes;
  end

  // Read STATE while the run holds the limit and after it has ended
  task automatic check_dip4_limit();
    bit [31:0] state;
    wait (content_cycle >= 0);
    lane_cycles(DIP4_OVER_LAG);
    dip4_watch = 1;
    @(dip4_over_rise);
    $display("%t DIP-4 error run at DIP4_LIMIT", $realtime);
    lane_cycles(DIP4_OVER_LAG);
    reg_read(REG_STATE, state);
    if (!dip4_over_line) bench_error("DIP-4 error run ended before STATE was read");
    else if (state[3:2] != 2'b11 || !state[0])
      bench_error($sformatf("STATE %08h with the DIP-4 error run at DIP4_LIMIT, expected lock, framing only and bit 3", state));
    @(dip4_over_fall);
    lane_cycles(DIP4_OVER_LAG);
    reg_read(REG_STATE, state);
    if (state[3:2] != 2'b00 || !state[0])
      bench_error($sformatf("STATE %08h after the DIP-4 error run ended, expected lock without bits 2 and 3", state));
    $display("%t %0d framing-only bytes while the DIP-4 error run was at DIP4_LIMIT", $realtime, dip4_framing_held);
    if (dip4_framing_held < 20) bench_error("too few framing-only bytes while the DIP-4 error run was at DIP4_LIMIT");
    dip4_limit_checked = 1;
  endtask

  // Credit use in the errors run: every channel holds one packet of MaxBurst1 blocks, one frame grants every
  // slot STARVING, and no status byte follows for long enough that every grant is spent. Channel 22 has no
  // slot in the TX calendar and must send nothing.
  localparam int CREDIT_USE_WITHHELD = 22;

  task automatic start_credit_use();
    for (int slot = CREDIT_USE_WITHHELD; slot < SLOTS; slot += CHANNELS) begin
      reg_write(REG_TX_CALENDAR + 16'(slot), 255);
      credits.tx_calendar[slot] = 255;
    end
    for (int slot = CREDIT_USE_WITHHELD; slot < SLOTS; slot += CHANNELS) reg_expect(REG_TX_CALENDAR + 16'(slot), 255);
    for (int channel = 0; channel < CHANNELS; channel++) tx_queue_packet(channel, 16 * credits.maxburst1);
  endtask

  task automatic check_credit_use();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel == CREDIT_USE_WITHHELD) begin
        if (credits.channel_bursts[channel] > 0)
          bench_error($sformatf("channel %0d without a TX slot sent %0d bursts", channel, credits.channel_bursts[channel]));
        if (tx_board.queues[channel].size() != 1)
          bench_error($sformatf("channel %0d without a TX slot holds %0d client TX packets, 1 was offered", channel,
                                tx_board.queues[channel].size()));
        tx_board.queues[channel].delete();
      end else if (tx_board.packets_sent[channel] != 1) begin
        bench_error($sformatf("channel %0d sent %0d of the %0d blocks of its one MaxBurst1 grant", channel,
                              (tx_board.channel_bytes[channel] + 15) / 16, credits.maxburst1));
      end
    end
    if (tx_board.pending() > 0) bench_error($sformatf("%0d client TX packets never left on the line", tx_board.pending()));
    $display("credit use: every channel with a slot sent its MaxBurst1 blocks on one grant, channel %0d sent none",
             CREDIT_USE_WITHHELD);
  endtask

  // In test mode the resets bypass their synchronizers, so the transmitter leaves reset with rst_n and
  // its first cycle, at the next scan_clk edge, is an alignment cycle
  bit test_mode_transmitter_checked = 0;

  task automatic check_test_mode_transmitter();
    bit [39:0] symbols;
    int edges = 0;
    @(posedge rst_n);
    do begin
      @(negedge scan_clk);
      symbols = serdes_tx_symbols;
      edges++;
    end while (symbols === 40'h0 && edges < 8);
    if (symbols !== {4{10'h17C}})
      bench_error($sformatf("first transmit cycle in test mode is %010h after %0d scan_clk cycles, not K28.5 at RD- on every lane",
                            symbols, edges));
    else
      $display("%t test mode: alignment cycle sent %0d scan_clk cycles after rst_n rose", $realtime, edges);
    test_mode_transmitter_checked = 1;
  endtask

  // Transmit line cycle counts of the workload window. Every lane cycle of the transmit line is
  // counted in half cycles (words), an alignment cycle as two, by the kind of its word: payload,
  // the two words of a payload pair, pad, alignment, and the two words of an idle pair, split by
  // whether some channel could send when the word was on the line. A channel could send while it
  // held a complete block that client TX took and that has not started on the transmit line, and
  // the credit checker's credit, less the blocks that started on the line since the frame that
  // set it, was at least one block.
  localparam int HALF_PAYLOAD = 0;
  localparam int HALF_PAYLOAD_PAIR = 1;
  localparam int HALF_IDLE_NONE = 2;
  localparam int HALF_IDLE_COULD = 3;
  localparam int HALF_IDLE_COULD_LONG = 4;
  localparam int HALF_PAD = 5;
  localparam int HALF_ALIGN = 6;
  localparam int HALF_OTHER = 7;
  localparam int HALF_MARKER = 8;
  localparam int HALF_KINDS = 9;
  bit count_cycles_on = 0;
  longint count_half_cycle[$];
  int count_half_kind[$];
  int count_marker_index = -1;
  int count_marker_could = HALF_IDLE_NONE;
  longint count_tx_complete[CHANNELS];
  int count_tx_words[CHANNELS];
  longint count_line_blocks[CHANNELS];
  int count_credit_used[CHANNELS];
  longint count_credit_cycle = -1;
  longint count_could_since[CHANNELS];
  longint count_frame_cycle[int];
  int count_frame_status[int];
  int count_first_frame[CHANNELS];
  bit count_trace = 0;

  initial count_trace = $test$plusargs("count_trace");

  // With +count_trace, the channels that could send for 250 lane cycles or more at an idle control word
  function automatic void count_trace_idle();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (count_could_since[channel] >= 0 && lane_cycle - count_could_since[channel] >= credits.latency)
        $display("count trace: idle pair at lane cycle %0d of the window, channel %0d could send since %0d: %0d complete client TX blocks, %0d on the line, credit %0d from the frame that ended at receive line cycle %0d, %0d used since",
                 lane_cycle - window_start_cycle, channel, count_could_since[channel] - window_start_cycle,
                 count_tx_complete[channel], count_line_blocks[channel], credits.credit[channel],
                 credits.applied_cycle, count_credit_used[channel]);
  endfunction

  function automatic void start_cycle_counts();
    count_half_cycle.delete();
    count_half_kind.delete();
    count_frame_cycle.delete();
    count_frame_status.delete();
    count_marker_index = -1;
    count_credit_cycle = -1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      count_tx_complete[channel] = 0;
      count_tx_words[channel] = 0;
      count_line_blocks[channel] = 0;
      count_credit_used[channel] = 0;
      count_could_since[channel] = -1;
      count_first_frame[channel] = -1;
    end
    count_cycles_on = 1;
  endfunction

  // A client TX block is complete with its second word or with the end of its packet
  function automatic void note_tx_word(bit [13:0] header);
    int channel = header[13:6];
    if (header[5]) count_tx_words[channel] = 0;
    if (count_tx_words[channel] % 2 == 1 || header[4]) count_tx_complete[channel]++;
    count_tx_words[channel]++;
  endfunction

  // Status of each channel at its first slot in each frame that the block sends
  function automatic void note_status_byte(status_byte_record record);
    if (record.frame_index < 0) return;
    if (record.frame_index == 0) begin
      count_frame_cycle[record.frame_number] = lane_cycle;
      for (int value = 0; value < 3; value++) count_frame_status[4 * record.frame_number + value] = 0;
    end
    if (!count_frame_cycle.exists(record.frame_number)) return;
    for (int part = 0; part < 4; part++) begin
      int value_index = 4 * record.frame_index + part;
      bit [1:0] value = record.value[7 - 2 * part -: 2];
      int channel;
      if (value_index < 3 || value_index >= 3 + SLOTS) continue;
      channel = status_rule.rx_calendar[value_index - 3];
      if (channel >= CHANNELS || count_first_frame[channel] == record.frame_number || value == FRAMING) continue;
      count_first_frame[channel] = record.frame_number;
      count_frame_status[4 * record.frame_number + int'(value)] += 1;
    end
  endfunction

  function automatic void count_push(int kind);
    count_half_cycle.push_back(lane_cycle);
    count_half_kind.push_back(kind);
  endfunction

  function automatic void count_tx_cycle();
    int could = HALF_IDLE_NONE;
    if (credits.applied_cycle != count_credit_cycle) begin
      count_credit_cycle = credits.applied_cycle;
      for (int channel = 0; channel < CHANNELS; channel++) count_credit_used[channel] = 0;
    end
    for (int half = 0; half < 2; half++)
      if (tx_line.word_kind[half] == WORD_PAYLOAD && tx_line.word_block_start[half]
          && tx_line.word_channel[half] >= 0 && tx_line.word_channel[half] < CHANNELS) begin
        count_line_blocks[tx_line.word_channel[half]]++;
        count_credit_used[tx_line.word_channel[half]]++;
      end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (count_tx_complete[channel] > count_line_blocks[channel]
          && credits.credit[channel] - count_credit_used[channel] >= 1) begin
        if (count_could_since[channel] < 0) count_could_since[channel] = lane_cycle;
        if (could == HALF_IDLE_NONE) could = HALF_IDLE_COULD;
        if (lane_cycle - count_could_since[channel] >= credits.latency) could = HALF_IDLE_COULD_LONG;
      end else begin
        count_could_since[channel] = -1;
      end
    end
    if (tx_line.last_cycle_align) begin
      count_push(HALF_ALIGN);
      count_push(HALF_ALIGN);
      return;
    end
    for (int half = 0; half < 2; half++)
      case (tx_line.word_kind[half])
        WORD_PAYLOAD: count_push(HALF_PAYLOAD);
        WORD_PAD: count_push(HALF_PAD);
        WORD_MARKER: begin
          count_marker_index = count_half_kind.size();
          count_marker_could = could;
          count_push(HALF_MARKER);
        end
        WORD_PAYLOAD_CONTROL, WORD_IDLE_CONTROL: begin
          int kind = tx_line.word_kind[half] == WORD_PAYLOAD_CONTROL ? HALF_PAYLOAD_PAIR : could;
          if (count_marker_index >= 0)
            count_half_kind[count_marker_index] = tx_line.word_kind[half] == WORD_PAYLOAD_CONTROL ? HALF_PAYLOAD_PAIR
                                                                                               : count_marker_could;
          count_marker_index = -1;
          count_push(kind);
          if (count_trace && kind == HALF_IDLE_COULD_LONG && window_open) count_trace_idle();
        end
        default: count_push(HALF_OTHER);
      endcase
  endfunction

  // Print the counts of the window, which must add up to it
  function automatic void report_cycle_counts();
    longint counts[HALF_KINDS];
    longint total = 0;
    longint want = 2 * (window_end_cycle - window_start_cycle);
    int frames = 0;
    int status_total[3] = '{0, 0, 0};
    count_cycles_on = 0;
    for (int kind = 0; kind < HALF_KINDS; kind++) counts[kind] = 0;
    foreach (count_half_cycle[index])
      if (count_half_cycle[index] > window_start_cycle && count_half_cycle[index] <= window_end_cycle)
        counts[count_half_kind[index]]++;
    if (bench_fault == "cycle_counts") counts[HALF_PAYLOAD]++;
    for (int kind = 0; kind < HALF_KINDS; kind++) total += counts[kind];
    $display("transmit line words of the window, in half cycles (an alignment cycle is two):");
    $display("FIGURE tx_halves_window %0d", want);
    $display("FIGURE tx_halves_payload %0d", counts[HALF_PAYLOAD]);
    $display("FIGURE tx_halves_payload_pairs %0d", counts[HALF_PAYLOAD_PAIR]);
    $display("FIGURE tx_halves_idle_pairs %0d", counts[HALF_IDLE_NONE] + counts[HALF_IDLE_COULD] + counts[HALF_IDLE_COULD_LONG]);
    $display("FIGURE tx_halves_idle_no_sender %0d", counts[HALF_IDLE_NONE]);
    $display("FIGURE tx_halves_idle_could_send %0d", counts[HALF_IDLE_COULD] + counts[HALF_IDLE_COULD_LONG]);
    $display("FIGURE tx_halves_idle_could_send_long %0d", counts[HALF_IDLE_COULD_LONG]);
    $display("FIGURE tx_halves_pads %0d", counts[HALF_PAD]);
    $display("FIGURE tx_halves_align %0d", counts[HALF_ALIGN]);
    if (total != want || counts[HALF_OTHER] != 0 || counts[HALF_MARKER] != 0)
      bench_error($sformatf("transmit line words of the window add up to %0d half cycles, not %0d (%0d other, %0d markers without a control word)",
                            total, want, counts[HALF_OTHER], counts[HALF_MARKER]));
    foreach (count_frame_cycle[number])
      if (count_frame_cycle[number] > window_start_cycle && count_frame_cycle[number] <= window_end_cycle) begin
        int starving = count_frame_status[4 * number];
        int hungry = count_frame_status[4 * number + 1];
        int satisfied = count_frame_status[4 * number + 2];
        int sum;
        if (bench_fault == "cycle_counts" && frames == 0) starving++;
        sum = starving + hungry + satisfied;
        frames++;
        status_total[0] += starving;
        status_total[1] += hungry;
        status_total[2] += satisfied;
        $display("status frame %0d from lane cycle %0d of the window: STARVING %0d, HUNGRY %0d, SATISFIED %0d at first slots",
                 number, count_frame_cycle[number] - window_start_cycle, starving, hungry, satisfied);
        if (sum != CHANNELS) bench_error($sformatf("status frame %0d decides %0d channels, not %0d", number, sum, CHANNELS));
      end
    $display("FIGURE tx_status_frames %0d", frames);
    $display("FIGURE tx_status_starving %0d", status_total[0]);
    $display("FIGURE tx_status_hungry %0d", status_total[1]);
    $display("FIGURE tx_status_satisfied %0d", status_total[2]);
    if (frames == 0) bench_error("no status frame started in the window");
  endfunction

  // Faults that a checker must catch, to see it fail once (+bench_fault=NAME, see tb/README.rst)
  string bench_fault = "";

  initial begin
    void'($value$plusargs("bench_fault=%s", bench_fault));
    if (bench_fault == "status_free") status_rule.free_fault = 3;
    if (bench_fault == "turn_limit") turn_limit = CHANNELS / 2;
  end

  // Client RX turns trace (+turn_trace=N): the words counted in every wait of N or more words
  int turn_trace = 0;
  bit turn_ready_now = 0;
  bit turn_ready_before = 0;
  longint turn_close_seen[CHANNELS];
  longint turn_start_cycle[CHANNELS];
  bit turn_start_rise[CHANNELS];
  longint turn_start_close[CHANNELS];
  int turn_start_word[CHANNELS];
  longint turn_trace_cycle[CHANNELS][$];
  int turn_trace_channel[CHANNELS][$];

  initial begin
    void'($value$plusargs("turn_trace=%d", turn_trace));
    for (int channel = 0; channel < CHANNELS; channel++) turn_start_cycle[channel] = -1;
  end

  function automatic void turn_trace_ready();
    turn_ready_before = turn_ready_now;
    turn_ready_now = client_rx_ready === 1'b1;
  endfunction

  function automatic void turn_trace_closed(int channel, longint cycle);
    if (channel < CHANNELS) turn_close_seen[channel] = cycle;
  endfunction

  function automatic void turn_trace_edge(int channel, bit taken, int taker);
    if (turn_start_cycle[channel] < 0) begin
      turn_start_cycle[channel] = lane_cycle;
      turn_start_rise[channel] = !turn_ready_before;
      turn_start_close[channel] = turn_close_seen[channel];
      turn_trace_cycle[channel].delete();
      turn_trace_channel[channel].delete();
      turn_start_word[channel] = taken ? taker : -1;
      return;
    end
    if (taken) begin
      turn_trace_cycle[channel].push_back(lane_cycle);
      turn_trace_channel[channel].push_back(taker);
    end
  endfunction

  function automatic void turn_trace_end(int channel, bit own_turn);
    if (turn_start_cycle[channel] < 0) return;
    if (turn_trace_cycle[channel].size() >= turn_trace) begin
      string words = "";
      foreach (turn_trace_cycle[channel][index])
        words = {words, $sformatf(" %0d@%0d", turn_trace_channel[channel][index],
                                  turn_trace_cycle[channel][index] - turn_start_cycle[channel])};
      $display("turn trace: channel %0d waited %0d words from lane cycle %0d (%s, last burst closed on the receive line at %0d, word of channel %0d on the port and not counted), %s at %0d; words channel@cycles after the start:%s",
               channel, turn_trace_cycle[channel].size(), turn_start_cycle[channel],
               turn_start_rise[channel] ? "client_rx_ready rose" : "word surely waiting",
               turn_start_close[channel], turn_start_word[channel], own_turn ? "its turn" : "wait cut",
               lane_cycle - turn_start_cycle[channel], words);
    end
    turn_start_cycle[channel] = -1;
  endfunction

  // Watchdog and verdict
  int timeout_us = 400;

  task automatic finish_run();
    if (turns_on || worst_turn_wait > 0)
      $display("client RX turns: at most %0d words of other channels while a channel had a word to release, limit %0d",
               worst_turn_wait, turn_limit);
    $display("transmit line: %0d alignment cycles, %0d bursts, %0d good and %0d bad status frames, %0d framing-only bytes",
             tx_line.align_cycles, tx_line.bursts_closed, tx_line.framer.good_frames, tx_line.framer.bad_frames,
             tx_line.framer.framing_bytes);
    $display("receive line: %0d alignment cycles, %0d bursts, %0d good and %0d bad status frames",
             rx_line.align_cycles, rx_line.bursts_closed, rx_line.framer.good_frames, rx_line.framer.bad_frames);
    status_rule.errors.summary();
    status_rule.summary();
    $display("transmit space reports checked %0d, widest bench range %0d blocks", reports_checked, worst_space_gap);
    if (worst_space_lead > 0)
      $display("transmit space report counted a block free up to %0d lane cycles before its last word left", worst_space_lead);
    if (reports_checked == 0 && rst_n) bench_error("no transmit space report checked");
    if (status_rule.first_grant >= 0)
      $display("status rule: first grant after the last reset sent at transmit line cycle %0d, the reset count ends between %0d and %0d",
               status_rule.first_grant, status_rule.reset_count_end[0], status_rule.reset_count_end[1]);
    credits.errors.summary();
    tx_line.errors.summary();
    tx_line.framer.errors.summary();
    $display("errors %0d, client TX words %0d, client RX words %0d, transmit bursts %0d",
             bench_errors, tx_words_taken, rx_words_taken, tx_board.bursts);
    if (bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    timeout_us = name == "workload" || name == "workload_one_sided" || name == "workload_short_tx"
                 || name == "workload_spaced_tx" || name == "workload_full_tx" ? 500 : name == "latency" ? 400 : 300;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(real'(timeout_us) * 1000.0);
    bench_error($sformatf("watchdog: run %s did not finish in %0d us", test_name, timeout_us));
    finish_run();
  end

  initial begin
    #40.0;
    ring_rst_n = 1;
  end

  // Status rule checker settings that a run can break on purpose, to see the checker fail
  initial begin
    int value;
    if ($value$plusargs("rule_reset_blocks=%d", value)) status_rule.reset_blocks = value;
    if ($value$plusargs("rule_replace_cycles=%d", value)) status_rule.replace_cycles = value;
    if ($value$plusargs("rule_region_blocks=%d", value)) status_rule.region_blocks = value;
    if ($value$plusargs("rule_take_off_cycles=%d", value)) status_rule.take_off_delay = value;
    if ($value$plusargs("space_region_blocks=%d", value)) space_region = value;
    held_overfill = $test$plusargs("held_overfill");
  end

  initial begin
    ring_trace = $test$plusargs("ring_trace");
    client_trace = $test$plusargs("client_trace");
    void'($value$plusargs("line_trace=%d", line_trace));
    build_decode_table();
    $display("run %s, seed %0d, clk_lane %.3f ns", test_name, seed, lane_period);
    void'($urandom(seed));
    check_codec();
    case (test_name)
      "workload": run_workload();
      "workload_one_sided": run_workload_one_sided();
      "workload_short_tx": run_workload_partial("short");
      "workload_spaced_tx": run_workload_partial("spaced");
      "workload_full_tx": run_workload_partial("full");
      "spacing": run_directed("spacing");
      "latency": run_latency();
      "dip4": run_directed("dip4");
      "dip4_burst": run_directed("dip4_burst");
      "errors": run_directed("errors");
      "rx_missing_eop": run_directed("rx_missing_eop");
      "status_phase": run_status_phase();
      "packets": run_packets();
      "credit": begin
        run_credit();
        run_reset_count();
      end
      "one_channel": run_one_channel();
      "dip2": begin
        run_dip2();
        check_lost_status_byte();
      end
      "resets": run_resets();
      "ring_reset_read": run_ring_reset_read();
      "reset_lock": run_reset_lock();
      "tx_sop_split": run_tx_sop_split();
      default: bench_error({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
