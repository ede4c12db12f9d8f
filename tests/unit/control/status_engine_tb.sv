// Status engine unit test

`timescale 1ns / 1ps

module status_engine_tb;

  parameter  int CHANNELS      = 32;
  localparam int BLOCKS        = 512 / CHANNELS;
  localparam int FREE_WIDTH    = $clog2(BLOCKS + 1);
  localparam int ARRIVED_WIDTH = FREE_WIDTH + 1;
  localparam int ARRIVED_WRAP  = 1 << ARRIVED_WIDTH;

  logic clk_lane = 1'b0;
  logic rst_n = 1'b0;
  logic clk_lane_gated;
  logic clk_half;
  logic clk_qtr;
  logic clk_ring_muxed;
  logic rst_lane_n;
  logic rst_half_n;
  logic rst_qtr_n;
  logic rst_ring_n;
  logic [1:0] lane_phase;
  logic client_half_phase;

  logic                           status_byte_valid = 1'b0;
  logic [7:0]                     status_byte = 8'd0;
  logic                           lock = 1'b0;
  logic                           dip4_over = 1'b0;
  logic [CHANNELS*FREE_WIDTH-1:0] rx_free_blocks = '0;
  logic [CHANNELS*ARRIVED_WIDTH-1:0] rx_arrived_blocks = '0;
  logic [3:0]                     cfg_maxburst1 = 4'd4;
  logic [3:0]                     cfg_maxburst2 = 4'd2;
  logic [11:0]                    cfg_loopmax = 12'h100;
  logic [3:0]                     cfg_dip2_lose = 4'd2;
  logic [3:0]                     cfg_dip2_regain = 4'd2;
  logic                           calendar_write = 1'b0;
  logic                           calendar_select_tx = 1'b0;
  logic [6:0]                     calendar_slot = 7'd0;
  logic [7:0]                     calendar_data = 8'd0;
  logic [7:0]                     calendar_read_data;
  logic [7:0]                     status_out_byte;
  logic                           status_out_toggle;
  logic                           status_taken_toggle = 1'b0;
  logic                           credit_toggle;
  logic [3:0]                     credit_valid;
  logic [31:0]                    credit_channel;
  logic [7:0]                     credit_status;
  logic                           credit_zero;
  logic                           status_sync;
  logic                           framing_only;
  logic                           event_status_overflow;
  logic                           event_dip2_error_toggle;
  logic                           event_sync_loss_toggle;

  int errors = 0;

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

  status_engine #(
    .CHANNELS(CHANNELS)
  ) dut (
    .test_mode(1'b0),
    .*
  );

  always #5.144 clk_lane = ~clk_lane;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  // Model of the calendars
  logic [7:0] rx_calendar [128];
  logic [7:0] tx_calendar [128];

  // Take status bytes like the transmitter, after a few lane cycles
  logic [7:0] sent [$];
  logic       taking = 1'b1;

  always @(posedge clk_lane_gated) begin
    if (taking && rst_lane_n && status_out_toggle != status_taken_toggle) begin
      repeat ($urandom_range(0, 2)) @(posedge clk_lane_gated);
      sent.push_back(status_out_byte);
      status_taken_toggle <= status_out_toggle;
    end
  end

  // Checks of the rule at given edges
  // Each check is counted by its rule, so that the summary shows which rules hold.
  int rule_runs [string];
  int rule_misses [string];

  task automatic rule_check(input string rule, input bit condition, input string detail);
    if (!rule_runs.exists(rule)) begin
      rule_runs[rule] = 0;
      rule_misses[rule] = 0;
    end
    rule_runs[rule]++;
    if (!condition) begin
      rule_misses[rule]++;
      check(1'b0, $sformatf("%s: %s", rule, detail));
    end
  endtask

  // Model of the receive status rule, run at every qtr edge
  // A decision reads the counts as they stand at the start of its cycle, so a
  // block that arrived since the last qtr edge is counted both as stored and
  // as outstanding. Every edge then takes at most one arrival off the oldest
  // count that is not 0, drops an expiring generation, moves the standing
  // grant at a replacement or drops the new grant at a cut, and adds the
  // grant of this byte, as in the engine. The retirement time follows
  // cfg_loopmax one qtr cycle late and is taken at each replacement.
  localparam int GENERATIONS  = 4;
  localparam int RESET_RETIRE = (256 + 55) / 4 + 8;

  int         qtr_time = 0;
  int         reset_at = 0;
  int         retire = RESET_RETIRE;
  int         generation_left [GENERATIONS];
  int         generation_head = 0;
  bit         last_handed = 1'b0;
  int         new_grant [CHANNELS];
  int         standing_grant [CHANNELS];
  int         replaced_grant [CHANNELS][GENERATIONS];
  int         seen [CHANNELS];
  int         granted [CHANNELS];
  bit         decided [CHANNELS];
  bit         frame_decided [CHANNELS];
  int         decision [CHANNELS];
  int         model_index = 0;
  int         model_dip = 0;
  logic [7:0] expected [$];
  logic       toggle_seen = 1'b0;
  int         grants = 0;
  int         repeats = 0;
  int         retirements = 0;
  int         ordered = 0;
  int         backlogs = 0;
  int         double_counts = 0;
  int         clamps = 0;
  int         wraps = 0;
  int         replacements = 0;
  int         merges = 0;
  int         expiries = 0;
  int         cut_drops = 0;
  int         restarts = 0;

  // Edges of replacements, cuts, decisions and grants, by qtr_time
  int         replace_log [$];
  int         cut_log [$];
  int         decision_log [CHANNELS][$];
  int         grant_edges [CHANNELS][$];
  int         grant_blocks [CHANNELS][$];

  function automatic int free_of(input int channel);
    return int'(rx_free_blocks[FREE_WIDTH*channel +: FREE_WIDTH]);
  endfunction

  function automatic int arrived_of(input int channel);
    return int'(rx_arrived_blocks[ARRIVED_WIDTH*channel +: ARRIVED_WIDTH]);
  endfunction

  function automatic int pending_of(input int channel);
    return (arrived_of(channel) - seen[channel] + ARRIVED_WRAP) % ARRIVED_WRAP;
  endfunction

  function automatic int outstanding_of(input int channel);
    int sum;
    sum = new_grant[channel] + standing_grant[channel];
    for (int k = 0; k < GENERATIONS; k++) begin
      sum += replaced_grant[channel][k];
    end
    return sum;
  endfunction

  function automatic void model_reset();
    reset_at = qtr_time;
    retire = RESET_RETIRE;
    generation_head = 0;
    last_handed = 1'b0;
    model_index = 0;
    for (int k = 0; k < GENERATIONS; k++) begin
      generation_left[k] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      new_grant[c] = 0;
      standing_grant[c] = BLOCKS;
      for (int k = 0; k < GENERATIONS; k++) begin
        replaced_grant[c][k] = 0;
      end
      seen[c] = 0;
      granted[c] = 0;
      decided[c] = 0;
      decision[c] = 2;
      decision_log[c].delete();
      grant_edges[c].delete();
      grant_blocks[c].delete();
    end
    replace_log.delete();
    cut_log.delete();
  endfunction

  // Take one arrival off the oldest count that is not 0
  // The generation after the head is the oldest, and the head the newest.
  function automatic void take_one(input int channel);
    int held;
    int slot;
    bit taken;
    if (pending_of(channel) == 0) begin
      return;
    end
    if (pending_of(channel) > 1) begin
      backlogs++;
    end
    held = int'(standing_grant[channel] > 0) + int'(new_grant[channel] > 0);
    for (int k = 0; k < GENERATIONS; k++) begin
      held += int'(replaced_grant[channel][k] > 0);
    end
    if (held > 1) begin
      ordered++;
    end
    if (held == 0) begin
      clamps++;
    end
    taken = 1'b0;
    for (int j = 1; j <= GENERATIONS; j++) begin
      slot = (generation_head + j) % GENERATIONS;
      if (!taken && replaced_grant[channel][slot] > 0) begin
        replaced_grant[channel][slot]--;
        taken = 1'b1;
      end
    end
    if (!taken && standing_grant[channel] > 0) begin
      standing_grant[channel]--;
      taken = 1'b1;
    end
    if (!taken && new_grant[channel] > 0) begin
      new_grant[channel]--;
      taken = 1'b1;
    end
    if (taken) begin
      retirements++;
    end
    seen[channel] = (seen[channel] + 1) % ARRIVED_WRAP;
    if (seen[channel] == 0) begin
      wraps++;
    end
  endfunction

  function automatic int decide(input int channel);
    int outstanding;
    int free;
    int status;
    if (channel >= CHANNELS) begin
      return 2;
    end
    if (decided[channel]) begin
      repeats++;
      return decision[channel];
    end

    // Grant by the free blocks that are not yet promised
    outstanding = outstanding_of(channel);
    if (pending_of(channel) > 0 && outstanding > 0) begin
      double_counts++;
    end
    free = free_of(channel);
    if (free >= outstanding + int'(cfg_maxburst1)) begin
      status = 0;
      granted[channel] = int'(cfg_maxburst1);
    end else if (free >= outstanding + int'(cfg_maxburst2)) begin
      status = 1;
      granted[channel] = int'(cfg_maxburst2);
    end else begin
      status = 2;
    end
    if (status != 2) begin
      grants++;
      grant_edges[channel].push_back(qtr_time);
      grant_blocks[channel].push_back(granted[channel]);
    end
    decided[channel] = 1;
    decision[channel] = status;
    decision_log[channel].push_back(qtr_time);
    return status;
  endfunction

  // Take one arrival off, drop expiring generations, replace or cut, then add the grants of this byte
  function automatic void update_counts(input bit replace, input bit cut);
    int next;
    bit fresh;
    int target;
    bit expire [GENERATIONS];
    next = (generation_head + 1) % GENERATIONS;
    fresh = (generation_left[next] == 0);
    target = fresh ? next : generation_head;
    for (int k = 0; k < GENERATIONS; k++) begin
      expire[k] = (generation_left[k] == 1) && !(replace && target == k);
    end
    if (replace) begin
      replacements++;
      if (!fresh) begin
        merges++;
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      take_one(c);
      for (int k = 0; k < GENERATIONS; k++) begin
        if (expire[k]) begin
          if (replaced_grant[c][k] > 0) begin
            expiries++;
          end
          replaced_grant[c][k] = 0;
        end
      end
      if (replace && frame_decided[c]) begin
        replaced_grant[c][target] += standing_grant[c];
        standing_grant[c] = new_grant[c];
        new_grant[c] = granted[c];
      end else if (cut) begin
        if (new_grant[c] > 0) begin
          cut_drops++;
        end
        new_grant[c] = granted[c];
      end else begin
        new_grant[c] += granted[c];
      end
      granted[c] = 0;
    end

    // Time the generations
    for (int k = 0; k < GENERATIONS; k++) begin
      if (replace && target == k) begin
        generation_left[k] = retire;
      end else if (generation_left[k] > 0) begin
        generation_left[k]--;
      end
    end
    if (replace && fresh) begin
      generation_head = next;
    end
  endfunction

  always @(posedge clk_qtr) begin
    logic [7:0] value;
    int   slot;
    int   status;
    logic in_reset;
    bit   handed;
    bit   replace;
    bit   cut;

    // Sample the reset at the edge, since it is released just after one
    in_reset = !rst_qtr_n;
    qtr_time++;
    #1;
    if (in_reset) begin
      model_reset();
    end else begin
      // The last byte is taken for sending at the next handover, of a frame byte or of framing only
      handed = (status_out_toggle != toggle_seen);
      replace = handed && last_handed;
      cut = handed && framing_only && model_index != 0;
      frame_decided = decided;
      if (handed) begin
        toggle_seen = status_out_toggle;
        if (framing_only) begin
          value = 8'hFF;
          if (model_index != 0) begin
            restarts++;
          end
          model_index = 0;
          last_handed = 1'b0;
        end else begin
          value = 8'h00;
          if (model_index == 0) begin
            for (int c = 0; c < CHANNELS; c++) begin
              decided[c] = 0;
            end
          end
          for (int p = 0; p < 4; p++) begin
            slot = 4 * model_index + p - 3;
            if (slot < 0) begin
              status = 3;
            end else if (slot > 127) begin
              status = model_dip;
            end else begin
              status = decide(int'(rx_calendar[slot]));
              model_dip = {model_dip[0], model_dip[1]} ^ status;
              if (slot == 0) begin
                model_dip = status;
              end
            end
            value = {value[5:0], 2'(status)};
          end
          last_handed = (model_index == 32);
          model_index = (model_index == 32) ? 0 : model_index + 1;
        end
        expected.push_back(value);
      end
      update_counts(replace, cut);
      if (replace) begin
        replace_log.push_back(qtr_time);
      end
      if (cut) begin
        cut_log.push_back(qtr_time);
      end
      retire = (int'(cfg_loopmax) + 55) / 4 + int'(cfg_maxburst1);
    end
  end

  // Compare the engine's totals with the model after every edge, and log them
  int count_mismatches = 0;
  int total_log [CHANNELS][$];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_rows
    always @(posedge clk_qtr) begin
      int total;
      #2;
      total = -1;
      if (rst_qtr_n) begin
        total = int'(dut.u_sender.g_channel[c].row_total);
        count_mismatches += int'(total != outstanding_of(c));
        rule_check("totals follow the rule at every edge", total == outstanding_of(c),
                   $sformatf("channel %0d total is %0d, expected %0d, %0d qtr cycles after reset",
                             c, total, outstanding_of(c), qtr_time - reset_at));
      end
      while (total_log[c].size() < qtr_time) begin
        total_log[c].push_back(-1);
      end
      total_log[c].push_back(total);
    end
  end

  function automatic int total_at(input int channel, input int cycle);
    if (cycle < 0 || cycle >= total_log[channel].size()) begin
      return -1;
    end
    return total_log[channel][cycle];
  endfunction

  function automatic int grant_at(input int channel, input int cycle);
    foreach (grant_edges[channel][i]) begin
      if (grant_edges[channel][i] == cycle) begin
        return grant_blocks[channel][i];
      end
    end
    return 0;
  endfunction

  function automatic int grant_after(input int channel, input int cycle);
    foreach (grant_edges[channel][i]) begin
      if (grant_edges[channel][i] > cycle) begin
        return grant_edges[channel][i];
      end
    end
    return -1;
  endfunction

  function automatic int replacement_after(input int cycle);
    foreach (replace_log[i]) begin
      if (replace_log[i] > cycle) begin
        return replace_log[i];
      end
    end
    return -1;
  endfunction

  function automatic int last_replacement();
    return replace_log.size() > 0 ? replace_log[replace_log.size() - 1] : -1;
  endfunction

  // Expect a channel's total at one edge
  task automatic expect_total(input string rule, input int channel, input int cycle, input int blocks);
    rule_check(rule, cycle > reset_at && total_at(channel, cycle) == blocks,
               $sformatf("channel %0d holds %0d at edge %0d, expected %0d", channel, total_at(channel, cycle), cycle, blocks));
  endtask

  // Expect a channel's total over a range of edges
  task automatic expect_held(input string rule, input int channel, input int first, input int last, input int blocks);
    int wrong;
    wrong = -1;
    for (int cycle = first; cycle <= last && wrong < 0; cycle++) begin
      if (total_at(channel, cycle) != blocks) begin
        wrong = cycle;
      end
    end
    rule_check(rule, first > reset_at && last >= first && wrong < 0,
               $sformatf("channel %0d holds %0d at edge %0d, expected %0d from edge %0d to %0d",
                         channel, total_at(channel, wrong), wrong, blocks, first, last));
  endtask

  // Expect a drop at one edge, besides the grant of that edge
  task automatic expect_drop(input string rule, input int channel, input int cycle, input int blocks);
    int earlier;
    int later;
    earlier = total_at(channel, cycle - 1);
    later = total_at(channel, cycle);
    rule_check(rule, cycle > reset_at + 1 && earlier >= 0 && later == earlier - blocks + grant_at(channel, cycle),
               $sformatf("channel %0d goes from %0d to %0d at edge %0d with a grant of %0d, expected a drop of %0d",
                         channel, earlier, later, cycle, grant_at(channel, cycle), blocks));
  endtask

  // Wait for edges, replacements and decisions, at a falling edge
  task automatic wait_edge(input int cycle);
    while (qtr_time < cycle) @(negedge clk_qtr);
  endtask

  task automatic wait_replacements(input int count);
    int wanted;
    wanted = replace_log.size() + count;
    while (replace_log.size() < wanted) @(negedge clk_qtr);
  endtask

  task automatic wait_decision(input int channel);
    int wanted;
    wanted = decision_log[channel].size() + 1;
    while (decision_log[channel].size() < wanted) @(negedge clk_qtr);
  endtask

  // Play the far end and the client: blocks arrive into free space and
  // leave again, a few channels per qtr cycle
  bit arriving = 1'b0;
  int arrival_events = 0;

  task automatic set_free(input int channel, input int value);
    rx_free_blocks[FREE_WIDTH*channel +: FREE_WIDTH] = FREE_WIDTH'(value);
  endtask

  task automatic arrive(input int channel, input int blocks);
    set_free(channel, free_of(channel) - blocks);
    rx_arrived_blocks[ARRIVED_WIDTH*channel +: ARRIVED_WIDTH] = ARRIVED_WIDTH'(arrived_of(channel) + blocks);
    arrival_events++;
  endtask

  always @(negedge clk_qtr) begin
    if (arriving) begin
      repeat (2) begin
        int channel;
        channel = $urandom_range(0, CHANNELS - 1);
        if (free_of(channel) > 0 && $urandom_range(0, 1) == 0) begin
          arrive(channel, $urandom_range(1, free_of(channel) < 4 ? free_of(channel) : 4));
        end
        channel = $urandom_range(0, CHANNELS - 1);
        if (free_of(channel) < BLOCKS) begin
          set_free(channel, free_of(channel) + $urandom_range(1, BLOCKS - free_of(channel) < 4 ? BLOCKS - free_of(channel) : 4));
        end
      end
    end
  end

  // Send status bytes into the receiver, one per qtr cycle at most
  task automatic push_byte(input logic [7:0] value);
    @(posedge clk_lane_gated);
    status_byte <= value;
    status_byte_valid <= 1'b1;
    @(posedge clk_lane_gated);
    status_byte_valid <= 1'b0;
    repeat (2) @(posedge clk_lane_gated);
  endtask

  task automatic push_frame(input logic [1:0] statuses [128], input logic corrupt, input int lost = -1);
    logic [1:0] values [132];
    logic [1:0] dip;
    dip = 2'b00;
    values[0] = 2'b11;
    values[1] = 2'b11;
    values[2] = 2'b11;
    for (int s = 0; s < 128; s++) begin
      values[s+3] = statuses[s];
      dip = {dip[0], dip[1]} ^ statuses[s];
    end
    values[131] = corrupt ? ~dip : dip;
    for (int b = 0; b < 33; b++) begin
      if (b != lost) begin
        push_byte({values[4*b], values[4*b+1], values[4*b+2], values[4*b+3]});
      end
    end
  endtask

  // Collect the credit sets
  logic [1:0] applied [128];
  logic [7:0] applied_channel [128];
  logic       applied_valid [128];
  int         sets = 0;
  logic       credit_seen = 1'b0;

  always @(posedge clk_half) begin
    if (rst_half_n && credit_toggle != credit_seen) begin
      credit_seen = credit_toggle;
      for (int j = 0; j < 4; j++) begin
        applied[4*(sets%32)+j] = credit_status[2*j +: 2];
        applied_channel[4*(sets%32)+j] = credit_channel[8*j +: 8];
        applied_valid[4*(sets%32)+j] = credit_valid[j];
      end
      sets++;
    end
  end

  // Only the first slot of a channel in a frame refreshes its credit
  function automatic logic first_tx_slot(input int slot);
    if (tx_calendar[slot] >= CHANNELS) begin
      return 1'b0;
    end
    for (int earlier = 0; earlier < slot; earlier++) begin
      if (tx_calendar[earlier] == tx_calendar[slot]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic write_calendar(input logic tx, input int slot, input int channel);
    @(posedge clk_half);
    calendar_write <= 1'b1;
    calendar_select_tx <= tx;
    calendar_slot <= 7'(slot);
    calendar_data <= 8'(channel);
    @(posedge clk_half);
    calendar_write <= 1'b0;
    #1;
    check(calendar_read_data == 8'(channel), "calendar reads back the written channel");
    if (tx) begin
      tx_calendar[slot] = 8'(channel);
    end else begin
      rx_calendar[slot] = 8'(channel);
    end
  endtask

  // Point every RX slot of a channel at another entry, with the frames held
  // The caller holds the frames again when it needs them held.
  task automatic route_rx_slots(input int channel, input int entry);
    lock = 1'b0;
    repeat (4) @(negedge clk_qtr);
    for (int s = channel; s < 128; s += 32) begin
      write_calendar(1'b0, s, entry);
    end
    @(negedge clk_qtr);
  endtask

  int compared = 0;

  // Edges and counts of the rule phases
  localparam int LONG_RETIRE  = (2000 + 55) / 4 + 8;
  localparam int SHORT_RETIRE = (0 + 55) / 4 + 8;

  int first_replacement;
  int reset_drop;
  int early_grants;
  int early_others;
  int late_grants;
  int phase_start;
  int decided_at;
  int replaced_at;
  int next_replaced_at;
  int cut_at;
  int cuts_before;
  int merges_before;
  int first_at;
  int second_at;
  int fifth_at;

  task automatic compare_sent(input string label);
    int count;
    count = 0;
    while (expected.size() > 0 && sent.size() > 0) begin
      logic [7:0] a;
      logic [7:0] b;
      a = expected.pop_front();
      b = sent.pop_front();
      check(a == b, $sformatf("%s: byte %0d sent %02x, expected %02x", label, count, b, a));
      count++;
    end
    check(sent.size() == 0 && expected.size() <= 1,
          $sformatf("%s: %0d bytes sent and %0d expected left over", label, sent.size(), expected.size()));
    compared += count;
    $display("status_engine_tb: %s, %0d bytes compared", label, count);
  endtask

  logic [1:0] frame [128];
  logic       dip2_toggle_before;
  logic       loss_toggle_before;
  int         dip2_events = 0;
  int         dip2_events_before;

  always @(event_dip2_error_toggle) begin
    if (rst_qtr_n) begin
      dip2_events++;
    end
  end

  initial begin
    for (int s = 0; s < 128; s++) begin
      rx_calendar[s] = 8'(s % CHANNELS);
      tx_calendar[s] = 8'(s % CHANNELS);
    end
    model_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      set_free(c, BLOCKS);
    end
    // Reset twice, since the simulator starts every flop at 0
    repeat (3) @(posedge clk_lane);
    rst_n = 1'b1;
    @(posedge rst_qtr_n);
    rst_n = 1'b0;
    repeat (3) @(posedge clk_lane);
    rst_n = 1'b1;
    @(posedge rst_qtr_n);

    // Send framing only without lock
    $display("status_engine_tb: framing only after reset");
    check(credit_zero && !status_sync, "credits zero and sync lost after reset");
    repeat (10) @(posedge clk_qtr);
    check(framing_only, "framing only without lock");
    compare_sent("no lock");
    check(calendar_read_data == 8'd0, "calendar slot 0 resets to 0");

    // Calendar with repeats in one byte and an unused channel
    $display("status_engine_tb: calendar writes");
    write_calendar(1'b0, 5, 9);
    write_calendar(1'b0, 6, 9);
    write_calendar(1'b0, 7, 9);
    write_calendar(1'b0, 8, 9);
    write_calendar(1'b0, 12, 200);
    write_calendar(1'b0, 13, CHANNELS);
    write_calendar(1'b0, 31, 200);
    write_calendar(1'b1, 3, 17);
    write_calendar(1'b1, 127, 70);
    calendar_slot = 7'd100;
    calendar_select_tx = 1'b1;
    #1;
    check(calendar_read_data == 8'(100 % CHANNELS), $sformatf("TX calendar slot 100 reset value, read %0d", calendar_read_data));

    // Hold every channel at SATISFIED with the reset count, unless its blocks arrive
    // The reset count stands until the first frame after reset is replaced,
    // and it is dropped RESET_RETIRE qtr cycles later. Channel 20 gets 12 of
    // its 16 blocks back, so it alone is granted early, and only the other 4
    // are left to drop.
    $display("status_engine_tb: reset count");
    cfg_maxburst1 = 4'd8;
    cfg_maxburst2 = 4'd4;
    set_free(5, 0);
    set_free(6, BLOCKS < 6 ? BLOCKS : 6);
    arrive(20, 12);
    set_free(20, BLOCKS);
    repeat (16) @(negedge clk_qtr);
    lock = 1'b1;
    wait_replacements(1);
    first_replacement = last_replacement();
    reset_drop = first_replacement + RESET_RETIRE;
    wait_edge(reset_drop + 33 * 4);
    compare_sent("reset count");
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != 20) begin
        expect_held("reset count stands until the first frame is replaced", c, reset_at + 1, reset_drop - 1, BLOCKS);
        expect_drop("reset count drops a retirement time after the first replacement", c, reset_drop, BLOCKS);
      end
    end
    expect_drop("reset count drops a retirement time after the first replacement", 20, reset_drop, BLOCKS - 12);
    early_grants = 0;
    early_others = 0;
    late_grants = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (grant_edges[c][i]) begin
        if (grant_edges[c][i] < reset_drop) begin
          early_grants++;
          early_others += int'(c != 20);
        end else begin
          late_grants++;
        end
      end
    end
    check(early_grants > 0 && early_others == 0,
          $sformatf("model saw %0d grants before the reset count was dropped, %0d of them not on channel 20", early_grants, early_others));
    check(late_grants >= CHANNELS - 1, $sformatf("model saw %0d grants after the reset count was dropped", late_grants));

    // Grant once per frame from full regions
    $display("status_engine_tb: one grant per frame");
    cfg_loopmax = 12'd2000;
    repeat (33 * 4) @(negedge clk_qtr);
    compare_sent("one grant per frame");
    check(repeats >= 3 * (128 - CHANNELS) && grants >= CHANNELS - 1, $sformatf("model saw %0d repeats and %0d grants", repeats, grants));

    // Let blocks arrive and take them off the counts, oldest first
    // With a retirement time of 521 qtr cycles, later replacements join the
    // newest generation.
    $display("status_engine_tb: arrivals with a long retirement time");
    arriving = 1'b1;
    repeat (33 * 30) @(negedge clk_qtr);
    compare_sent("arrivals");
    check(retirements > 50 && ordered > 0 && backlogs > 0 && double_counts > 0 && clamps > 0 && wraps > 0 && merges > 0,
          $sformatf("model saw %0d retirements, %0d with two counts held, %0d behind a backlog, %0d decisions counting an arrival twice, %0d dropped, %0d wrapped, %0d replacements joining the newest generation",
                    retirements, ordered, backlogs, double_counts, clamps, wraps, merges));

    // Drop generations with blocks left while newer grants are counted
    $display("status_engine_tb: arrivals with a short retirement time");
    cfg_loopmax = 12'd0;
    repeat (33 * 8) @(negedge clk_qtr);
    cfg_loopmax = 12'd200;
    cfg_maxburst1 = 4'd4;
    cfg_maxburst2 = 4'd2;
    repeat (33 * 8) @(negedge clk_qtr);
    compare_sent("short retirement");
    check(expiries > 50, $sformatf("model saw %0d generations dropped with blocks left", expiries));

    // Drain every channel by closing its free space
    // Two frames replace every standing grant by SATISFIED, and the longest
    // retirement time then drops the last generation.
    $display("status_engine_tb: counts drained without free space");
    arriving = 1'b0;
    cfg_maxburst1 = 4'd8;
    cfg_maxburst2 = 4'd4;
    cfg_loopmax = 12'h100;
    for (int c = 0; c < CHANNELS; c++) begin
      set_free(c, 0);
    end
    wait_replacements(2);
    repeat (600) @(negedge clk_qtr);
    compare_sent("drain");
    for (int c = 0; c < CHANNELS; c++) begin
      expect_total("counts drain without free space", c, qtr_time, 0);
    end

    // Hold a grant until the next frame's last byte, then retire it
    // Channel 0 is decided in byte 0, at the edge of the replacement, so its
    // grant belongs to the frame that starts there.
    $display("status_engine_tb: grants standing until the next frame");
    wait_replacements(1);
    phase_start = qtr_time;
    set_free(0, 8);
    set_free(24, 8);
    wait_replacements(4);
    decided_at = grant_after(24, phase_start);
    replaced_at = replacement_after(replacement_after(decided_at));
    wait_edge(replaced_at + RESET_RETIRE + 2);
    check(decided_at > 0 && total_at(24, decided_at - 1) == 0, "channel 24 starts with no count");
    expect_held("a grant stands until the next frame's last byte, then is retired", 24, decided_at, replaced_at + RESET_RETIRE - 1, 8);
    expect_drop("a grant stands until the next frame's last byte, then is retired", 24, replaced_at + RESET_RETIRE, 8);
    decided_at = grant_after(0, phase_start);
    replaced_at = replacement_after(replacement_after(decided_at));
    wait_edge(replaced_at + RESET_RETIRE + 2);
    check(replacement_after(decided_at - 1) == decided_at, "channel 0 is granted at a replacement");
    expect_held("a grant made at a replacement belongs to the next frame", 0, decided_at, replaced_at + RESET_RETIRE - 1, 8);
    expect_drop("a grant made at a replacement belongs to the next frame", 0, replaced_at + RESET_RETIRE, 8);
    set_free(0, 0);
    set_free(24, 0);
    compare_sent("standing grants");

    // Take arrivals off a generation, then the standing grant, then the new grant
    // Channel 31 is first decided in byte 16, so that blocks can arrive
    // between a replacement and its decision and between its decision and the
    // next replacement. It gets two grants of 8, the first replaced by the
    // second. Six blocks then arrive, leaving 2 of the replaced 8, and it is
    // HUNGRY. Four more take the 2 and then 2 of the standing 8, so the first
    // generation drops nothing and the next drops 6.
    $display("status_engine_tb: arrivals off the oldest count");
    wait_replacements(1);
    set_free(31, BLOCKS);
    wait_decision(31);
    wait_replacements(1);
    wait_decision(31);
    wait_replacements(1);
    replaced_at = last_replacement();
    arrive(31, 6);
    set_free(31, BLOCKS);
    wait_decision(31);
    decided_at = decision_log[31][decision_log[31].size() - 1];
    arrive(31, 4);
    set_free(31, BLOCKS);
    wait_replacements(1);
    next_replaced_at = last_replacement();
    wait_edge(next_replaced_at + RESET_RETIRE + 2);
    check(total_at(31, decided_at - 1) == 10 && grant_at(31, decided_at) == 4,
          $sformatf("channel 31 holds %0d after six arrivals and is granted %0d", total_at(31, decided_at - 1), grant_at(31, decided_at)));
    expect_drop("arrivals come off the replaced generation first", 31, replaced_at + RESET_RETIRE, 0);
    expect_drop("arrivals come off the standing grant before the new grant", 31, next_replaced_at + RESET_RETIRE, 6);
    set_free(31, 0);
    compare_sent("oldest count first");

    // Cut a frame with framing only after channels 3 and 10 are decided
    // Channel 3 holds a standing grant of 8 and a new grant of 8, channel 10
    // a new grant of 8. The cut drops the new grants at once, and the next
    // complete frame replaces the standing 8 of channel 3.
    $display("status_engine_tb: frame cut by framing only");
    wait_replacements(1);
    set_free(3, BLOCKS);
    wait_replacements(1);
    set_free(10, BLOCKS);
    wait_decision(10);
    cuts_before = cut_log.size();
    lock = 1'b0;
    while (cut_log.size() == cuts_before) @(negedge clk_qtr);
    cut_at = cut_log[cut_log.size() - 1];
    repeat (10) @(negedge clk_qtr);
    lock = 1'b1;
    wait_replacements(1);
    replaced_at = last_replacement();
    wait_edge(replaced_at + RESET_RETIRE + 2);
    expect_total("framing only drops the new grants of a cut frame", 3, cut_at - 1, 16);
    expect_total("framing only drops the new grants of a cut frame", 3, cut_at, 8);
    expect_total("framing only drops the new grants of a cut frame", 10, cut_at - 1, 8);
    expect_total("framing only drops the new grants of a cut frame", 10, cut_at, 0);
    expect_drop("a standing grant outlasts a cut frame until the next replacement", 3, replaced_at + RESET_RETIRE, 8);
    set_free(3, 0);
    set_free(10, 0);
    compare_sent("cut frame");

    // Take channel 27 out of the calendar while it holds a standing grant
    $display("status_engine_tb: channel out of the calendar");
    wait_replacements(1);
    set_free(27, 8);
    wait_decision(27);
    wait_replacements(1);
    replaced_at = last_replacement();
    route_rx_slots(27, 200);
    lock = 1'b1;
    wait_replacements(3);
    wait_edge(last_replacement() + RESET_RETIRE + 2);
    expect_held("a channel out of the calendar keeps its counts", 27, replaced_at, qtr_time, 8);
    route_rx_slots(27, 27);
    set_free(27, 0);
    compare_sent("out of the calendar");

    // Replace a fifth time while four generations run
    // With LOOPMAX 2000, a generation runs 521 qtr cycles and a frame takes
    // about 33. Channel 16 is replaced at the second frame, channel 14 at the
    // fourth and channel 15 at the fifth, which joins the fourth's generation
    // and starts its time again.
    $display("status_engine_tb: fifth replacement joining the newest generation");
    cfg_loopmax = 12'd2000;
    repeat (RESET_RETIRE + 8) @(negedge clk_qtr);
    merges_before = merges;
    phase_start = qtr_time;
    set_free(16, 8);
    lock = 1'b1;
    wait_replacements(2);
    set_free(14, 8);
    wait_replacements(1);
    set_free(15, 8);
    wait_replacements(2);
    lock = 1'b0;
    fifth_at = last_replacement();
    second_at = replace_log[replace_log.size() - 4];
    first_at = replace_log[replace_log.size() - 5];
    wait_edge(fifth_at + LONG_RETIRE + 2);
    check(merges == merges_before + 1 && fifth_at < first_at + LONG_RETIRE,
          $sformatf("model saw %0d replacements joining the newest generation", merges - merges_before));
    expect_held("an older generation keeps its time", 16, grant_after(16, phase_start), second_at + LONG_RETIRE - 1, 8);
    expect_drop("an older generation keeps its time", 16, second_at + LONG_RETIRE, 8);
    expect_held("the newest generation starts its time again at a fifth replacement", 14, grant_after(14, phase_start), fifth_at + LONG_RETIRE - 1, 8);
    expect_drop("the newest generation starts its time again at a fifth replacement", 14, fifth_at + LONG_RETIRE, 8);
    expect_held("a fifth replacement joins the newest generation", 15, grant_after(15, phase_start), fifth_at + LONG_RETIRE - 1, 8);
    expect_drop("a fifth replacement joins the newest generation", 15, fifth_at + LONG_RETIRE, 8);
    set_free(14, 0);
    set_free(15, 0);
    set_free(16, 0);
    compare_sent("fifth replacement");

    // Write LOOPMAX between two replacements
    // Channel 17 is replaced with LOOPMAX 2000, and channel 18 at the next
    // replacement, after LOOPMAX is written to 0.
    $display("status_engine_tb: LOOPMAX write at the next replacement");
    phase_start = qtr_time;
    set_free(17, 8);
    lock = 1'b1;
    wait_replacements(1);
    set_free(18, 8);
    wait_replacements(1);
    second_at = last_replacement();
    cfg_loopmax = 12'd0;
    wait_replacements(1);
    replaced_at = last_replacement();
    wait_edge(second_at + LONG_RETIRE + 2);
    expect_held("a LOOPMAX write takes effect at the next replacement", 18, grant_after(18, phase_start), replaced_at + SHORT_RETIRE - 1, 8);
    expect_drop("a LOOPMAX write takes effect at the next replacement", 18, replaced_at + SHORT_RETIRE, 8);
    expect_held("generations made before a LOOPMAX write keep their time", 17, grant_after(17, phase_start), second_at + LONG_RETIRE - 1, 8);
    expect_drop("generations made before a LOOPMAX write keep their time", 17, second_at + LONG_RETIRE, 8);
    compare_sent("LOOPMAX write");
    for (int c = 0; c < CHANNELS; c++) begin
      set_free(c, BLOCKS);
    end
    arriving = 1'b1;

    // Hold the far end back so that bytes wait
    $display("status_engine_tb: slow taker and long retirement time");
    cfg_loopmax = 12'd2000;
    repeat (2) @(posedge clk_qtr);
    repeat (20) begin
      @(negedge clk_qtr);
      taking = 1'b0;
      repeat ($urandom_range(1, 3)) @(negedge clk_qtr);
      taking = 1'b1;
    end
    repeat (33 * 2) @(negedge clk_qtr);
    compare_sent("slow taker");

    // Send a frame of framing only in mid-frame, then DIP-4 over the limit
    $display("status_engine_tb: lock loss and DIP-4 limit");
    repeat (7) @(negedge clk_qtr);
    lock = 1'b0;
    repeat (45) @(negedge clk_qtr);
    lock = 1'b1;
    repeat (20) @(negedge clk_qtr);
    dip4_over = 1'b1;
    repeat (5) @(negedge clk_qtr);
    check(framing_only, "framing only over the DIP-4 limit");
    dip4_over = 1'b0;
    repeat (33 * 3) @(negedge clk_qtr);
    arriving = 1'b0;
    repeat (10) @(negedge clk_qtr);
    compare_sent("lock loss");
    check(restarts >= 2 && cut_drops > 0, $sformatf("model saw %0d frames cut by framing only, %0d new grants dropped", restarts, cut_drops));
    $display("status_engine_tb: %0d grants, %0d repeats, %0d retirements, %0d with two counts held, %0d behind a backlog, %0d decisions counting an arrival twice, %0d arrivals dropped, %0d wrapped, %0d replacements, %0d joining the newest generation, %0d generations dropped with blocks left, %0d new grants cut, %0d arrival events, %0d count mismatches",
             grants, repeats, retirements, ordered, backlogs, double_counts, clamps, wraps, replacements, merges, expiries, cut_drops, arrival_events, count_mismatches);
    foreach (rule_runs[rule]) begin
      $display("status_engine_tb: rule %s: %s, %0d of %0d checks missed", rule, rule_misses[rule] == 0 ? "pass" : "FAIL", rule_misses[rule], rule_runs[rule]);
    end

    // Receive good frames until sync
    $display("status_engine_tb: receive and regain sync");
    for (int s = 0; s < 128; s++) begin
      frame[s] = 2'($urandom_range(0, 2));
    end
    push_frame(frame, 1'b0);
    repeat (40) @(posedge clk_qtr);
    check(!status_sync && credit_zero && sets == 0, "one good frame does not regain");
    push_frame(frame, 1'b0);
    repeat (40) @(posedge clk_qtr);
    check(status_sync && !credit_zero, "second good frame regains sync");
    check(sets == 32, $sformatf("32 credit sets applied, saw %0d", sets));
    for (int s = 0; s < 128; s++) begin
      check(applied[s] == frame[s], $sformatf("slot %0d status", s));
      check(applied_channel[s] == tx_calendar[s], $sformatf("slot %0d channel", s));
      check(applied_valid[s] == first_tx_slot(s), $sformatf("slot %0d valid", s));
    end

    // Back-to-back frames apply while the next one arrives
    $display("status_engine_tb: back-to-back frames");
    for (int s = 0; s < 128; s++) begin
      frame[s] = 2'($urandom_range(0, 2));
    end
    push_frame(frame, 1'b0);
    for (int s = 0; s < 128; s++) begin
      frame[s] = 2'($urandom_range(0, 2));
    end
    push_frame(frame, 1'b0);
    repeat (40) @(posedge clk_qtr);
    check(sets == 96, $sformatf("96 credit sets applied, saw %0d", sets));
    for (int s = 0; s < 128; s++) begin
      check(applied[s] == frame[s], $sformatf("back-to-back slot %0d status", s));
    end

    // A bad frame zeroes credits, and two lose sync
    $display("status_engine_tb: DIP-2 errors and sync loss");
    dip2_toggle_before = event_dip2_error_toggle;
    loss_toggle_before = event_sync_loss_toggle;
    push_frame(frame, 1'b1);
    repeat (4) @(posedge clk_qtr);
    check(credit_zero && status_sync, "bad frame zeroes credits, sync kept");
    check(event_dip2_error_toggle != dip2_toggle_before, "DIP-2 error event");
    push_frame(frame, 1'b0);
    repeat (40) @(posedge clk_qtr);
    check(!credit_zero && sets == 128, "good frame after a bad one applies");
    frame[40] = 2'b11;
    push_frame(frame, 1'b0);
    frame[40] = 2'b00;
    push_frame(frame, 1'b1);
    repeat (4) @(posedge clk_qtr);
    check(!status_sync && credit_zero, "two bad frames lose sync");
    check(event_sync_loss_toggle != loss_toggle_before, "sync loss event");
    check(sets == 128, "bad frames apply nothing");

    // Framing only and lock loss hold credits at zero
    $display("status_engine_tb: framing only received");
    push_frame(frame, 1'b0);
    push_frame(frame, 1'b0);
    repeat (40) @(posedge clk_qtr);
    check(status_sync && !credit_zero && sets == 160, "sync regained");
    push_byte(8'hFF);
    repeat (4) @(posedge clk_qtr);
    check(credit_zero && status_sync, "framing only zeroes credits");
    push_frame(frame, 1'b0);
    repeat (40) @(posedge clk_qtr);
    check(!credit_zero && sets == 192, "good frame after framing only applies");
    lock = 1'b0;
    repeat (3) @(posedge clk_qtr);
    check(credit_zero, "credits zero without lock");
    lock = 1'b1;
    repeat (3) @(posedge clk_qtr);
    check(credit_zero, "credits stay zero after lock returns");
    push_frame(frame, 1'b0);
    repeat (40) @(posedge clk_qtr);
    check(!credit_zero && sets == 224, "good frame after lock returns applies");

    // A lost byte fails its own frame, and the next start byte begins a good one
    // Two lost frames would lose sync, since DIP2_LOSE is 2.
    $display("status_engine_tb: lost byte inside a frame");
    for (int s = 0; s < 128; s++) begin
      frame[s] = 2'($urandom_range(0, 2));
    end
    dip2_events_before = dip2_events;
    loss_toggle_before = event_sync_loss_toggle;
    push_frame(frame, 1'b0, 17);
    push_frame(frame, 1'b0);
    repeat (40) @(posedge clk_qtr);
    check(dip2_events == dip2_events_before + 1, $sformatf("one DIP-2 error for one lost byte, saw %0d", dip2_events - dip2_events_before));
    check(status_sync && event_sync_loss_toggle == loss_toggle_before, "sync kept after one lost byte");
    check(!credit_zero && sets == 256, $sformatf("frame after the lost byte applies, %0d credit sets", sets));
    for (int s = 0; s < 128; s++) begin
      check(applied[s] == frame[s], $sformatf("slot %0d status after a lost byte", s));
    end

    // Overflow the status FIFO
    $display("status_engine_tb: status FIFO overflow");
    fork
      begin
        @(posedge clk_lane_gated);
        status_byte <= 8'h00;
        status_byte_valid <= 1'b1;
        repeat (6) @(posedge clk_lane_gated);
        status_byte_valid <= 1'b0;
      end
      begin
        int overflows;
        overflows = 0;
        repeat (10) begin
          @(posedge clk_lane_gated);
          #1;
          if (event_status_overflow) begin
            overflows++;
          end
        end
        // Six bytes meet four entries and one or two reads
        check(overflows >= 1 && overflows <= 2, $sformatf("one or two bytes dropped, saw %0d", overflows));
      end
    join

    if (errors == 0) begin
      $display("status_engine_tb: %0d status bytes checked", compared);
      $display("status_engine_tb: PASS");
    end else begin
      $display("status_engine_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("status_engine_tb: FAIL (watchdog)");
    $finish;
  end

endmodule
