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
  logic [11:0]                    cfg_loopmax = 12'h600;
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

  // Model of the receive status rule, run at every qtr edge
  // The period length follows cfg_loopmax one qtr cycle late and is taken at
  // each period end. A decision reads the counts as they stand at the start
  // of its cycle, so a block that arrived since the last qtr edge is counted
  // both as stored and as outstanding. Every edge then takes at most one
  // arrival off the oldest count that is not 0, drops the oldest count at a
  // period end and adds the grant to the newest count, as in the engine.
  localparam int PERIODS       = 5;
  localparam int RESET_QUARTER = (1536 + 111) / 16;

  int         qtr_time = 0;
  int         reset_at = 0;
  int         quarter = RESET_QUARTER;
  int         period_left = RESET_QUARTER - 1;
  bit         period_end = 1'b0;
  int         counts [CHANNELS][PERIODS];
  int         seen [CHANNELS];
  int         granted [CHANNELS];
  bit         decided [CHANNELS];
  int         decision [CHANNELS];
  int         model_index = 0;
  int         model_dip = 0;
  logic [7:0] expected [$];
  logic       toggle_seen = 1'b0;
  int         first_grant_at = -1;
  int         grants = 0;
  int         repeats = 0;
  int         retirements = 0;
  int         ordered = 0;
  int         backlogs = 0;
  int         double_counts = 0;
  int         clamps = 0;
  int         wraps = 0;
  int         drops = 0;
  int         granted_drops = 0;
  int         end_decisions = 0;
  int         restarts = 0;
  int         early_grants = 0;
  int         early_others = 0;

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
    sum = 0;
    for (int i = 0; i < PERIODS; i++) begin
      sum += counts[channel][i];
    end
    return sum;
  endfunction

  function automatic void model_reset();
    reset_at = qtr_time;
    quarter = RESET_QUARTER;
    period_left = RESET_QUARTER - 1;
    model_index = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < PERIODS; i++) begin
        counts[c][i] = (i == PERIODS - 1) ? BLOCKS : 0;
      end
      seen[c] = 0;
      granted[c] = 0;
      decided[c] = 0;
      decision[c] = 2;
    end
  endfunction

  // Take one arrival off the oldest count that is not 0
  function automatic void take_one(input int channel);
    int held;
    if (pending_of(channel) == 0) begin
      return;
    end
    if (pending_of(channel) > 1) begin
      backlogs++;
    end
    held = 0;
    for (int i = 0; i < PERIODS; i++) begin
      if (counts[channel][i] > 0) begin
        held++;
      end
    end
    if (held > 1) begin
      ordered++;
    end
    if (held == 0) begin
      clamps++;
    end
    for (int i = 0; i < PERIODS; i++) begin
      if (counts[channel][i] > 0) begin
        counts[channel][i]--;
        retirements++;
        break;
      end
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
    if (period_end && counts[channel][0] > 0) begin
      end_decisions++;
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
      if (qtr_time - reset_at <= PERIODS * RESET_QUARTER) begin
        early_grants++;
        if (channel != 20) begin
          early_others++;
        end
      end
      if (first_grant_at < 0) begin
        first_grant_at = qtr_time - reset_at;
      end
    end
    decided[channel] = 1;
    decision[channel] = status;
    return status;
  endfunction

  // Take one arrival off, end the period, then add the grants of this byte
  function automatic void update_counts();
    for (int c = 0; c < CHANNELS; c++) begin
      take_one(c);
      if (period_end) begin
        if (counts[c][0] > 0) begin
          drops++;
          for (int i = 1; i < PERIODS; i++) begin
            if (counts[c][i] > 0) begin
              granted_drops++;
              break;
            end
          end
        end
        for (int i = 0; i < PERIODS - 1; i++) begin
          counts[c][i] = counts[c][i+1];
        end
        counts[c][PERIODS-1] = 0;
      end
      counts[c][PERIODS-1] += granted[c];
      granted[c] = 0;
    end
  endfunction

  always @(posedge clk_qtr) begin
    logic [7:0] value;
    int   slot;
    int   status;
    logic in_reset;

    // Sample the reset at the edge, since it is released just after one
    in_reset = !rst_qtr_n;
    qtr_time++;
    #1;
    if (in_reset) begin
      model_reset();
    end else begin
      period_end = (period_left == 0);
      if (status_out_toggle != toggle_seen) begin
        toggle_seen = status_out_toggle;
        if (framing_only) begin
          value = 8'hFF;
          if (model_index != 0) begin
            restarts++;
          end
          model_index = 0;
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
          model_index = (model_index == 32) ? 0 : model_index + 1;
        end
        expected.push_back(value);
      end
      update_counts();
      period_left = period_end ? quarter - 1 : period_left - 1;
      quarter = (int'(cfg_loopmax) + 111) / 16;
    end
  end

  // Compare the engine's count rows and totals with the model after every edge
  int count_mismatches = 0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_rows
    always @(posedge clk_qtr) begin
      #2;
      if (rst_qtr_n) begin
        for (int i = 0; i < PERIODS; i++) begin
          if (int'(dut.u_sender.g_channel[c].row_count[i]) != counts[c][i]) begin
            count_mismatches++;
            check(1'b0, $sformatf("channel %0d count %0d is %0d, expected %0d, %0d qtr cycles after reset",
                                  c, i, dut.u_sender.g_channel[c].row_count[i], counts[c][i], qtr_time - reset_at));
          end
        end
        if (int'(dut.u_sender.g_channel[c].row_total) != outstanding_of(c)) begin
          count_mismatches++;
          check(1'b0, $sformatf("channel %0d total is %0d, expected %0d, %0d qtr cycles after reset",
                                c, dut.u_sender.g_channel[c].row_total, outstanding_of(c), qtr_time - reset_at));
        end
      end
    end
  end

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

  int compared = 0;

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
    write_calendar(1'b1, 3, 17);
    write_calendar(1'b1, 127, 70);
    calendar_slot = 7'd100;
    calendar_select_tx = 1'b1;
    #1;
    check(calendar_read_data == 8'(100 % CHANNELS), $sformatf("TX calendar slot 100 reset value, read %0d", calendar_read_data));

    // Hold every channel at SATISFIED with the reset count, unless its blocks arrive
    // Channel 20 gets 12 of its 16 blocks back, so it alone is granted early.
    $display("status_engine_tb: reset count");
    cfg_maxburst1 = 4'd8;
    cfg_maxburst2 = 4'd4;
    set_free(5, 0);
    set_free(6, BLOCKS < 6 ? BLOCKS : 6);
    arrive(20, 12);
    set_free(20, BLOCKS);
    @(negedge clk_qtr);
    lock = 1'b1;
    while (qtr_time - reset_at < PERIODS * RESET_QUARTER + 33 * 4) @(negedge clk_qtr);
    compare_sent("reset count");
    check(first_grant_at > 0 && early_grants > 0 && early_others == 0,
          $sformatf("model saw %0d grants before the reset count was dropped, %0d of them not on channel 20", early_grants, early_others));
    check(grants - early_grants >= CHANNELS - 1, $sformatf("model saw %0d grants after the reset count was dropped", grants - early_grants));

    // Grant once per frame from full regions
    $display("status_engine_tb: one grant per frame");
    cfg_loopmax = 12'd2000;
    repeat (33 * 4) @(negedge clk_qtr);
    compare_sent("one grant per frame");
    check(repeats >= 3 * (128 - CHANNELS) && grants >= CHANNELS - 1, $sformatf("model saw %0d repeats and %0d grants", repeats, grants));

    // Let blocks arrive and take them off the counts, oldest first
    $display("status_engine_tb: arrivals with long periods");
    arriving = 1'b1;
    repeat (33 * 30) @(negedge clk_qtr);
    compare_sent("arrivals");
    check(retirements > 50 && ordered > 0 && backlogs > 0 && double_counts > 0 && clamps > 0 && wraps > 0,
          $sformatf("model saw %0d retirements, %0d with two counts held, %0d behind a backlog, %0d decisions counting an arrival twice, %0d dropped, %0d wrapped",
                    retirements, ordered, backlogs, double_counts, clamps, wraps));

    // Drop counts with blocks left while newer grants are counted
    $display("status_engine_tb: arrivals with short periods");
    cfg_loopmax = 12'd0;
    repeat (33 * 8) @(negedge clk_qtr);
    cfg_loopmax = 12'd200;
    cfg_maxburst1 = 4'd4;
    cfg_maxburst2 = 4'd2;
    repeat (33 * 8) @(negedge clk_qtr);
    compare_sent("short periods");
    check(drops > 50 && granted_drops > 20, $sformatf("model saw %0d counts dropped with blocks left, %0d of them with newer grants", drops, granted_drops));

    // Decide in the last cycle of a period, while the oldest count still holds blocks
    // A LOOPMAX of 30 makes periods of 8 qtr cycles, so the grants of one
    // frame reach the oldest count about when the next frame decides.
    $display("status_engine_tb: decisions at a period end");
    arriving = 1'b0;
    cfg_maxburst1 = 4'd8;
    cfg_maxburst2 = 4'd4;
    cfg_loopmax = 12'd30;
    for (int c = 0; c < CHANNELS; c++) begin
      set_free(c, BLOCKS);
    end
    repeat (33 * 4) @(negedge clk_qtr);
    compare_sent("decisions at a period end");
    check(end_decisions > CHANNELS / 4, $sformatf("model saw %0d decisions at a period end with the oldest count held", end_decisions));
    arriving = 1'b1;

    // Hold the far end back so that bytes wait
    $display("status_engine_tb: slow taker and long periods");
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
    check(restarts >= 2, $sformatf("model saw %0d frames cut by framing only", restarts));
    $display("status_engine_tb: %0d grants, %0d repeats, %0d retirements, %0d with two counts held, %0d behind a backlog, %0d decisions counting an arrival twice, %0d arrivals dropped, %0d wrapped, %0d drops, %0d with newer grants, %0d decisions at a period end, %0d arrival events, %0d count mismatches",
             grants, repeats, retirements, ordered, backlogs, double_counts, clamps, wraps, drops, granted_drops, end_decisions, arrival_events, count_mismatches);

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
