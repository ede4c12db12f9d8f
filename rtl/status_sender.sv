// Status frame sender

module status_sender #(
  parameter  int CHANNELS      = 64,
  localparam int FREE_WIDTH    = $clog2(512 / CHANNELS + 1),
  localparam int ARRIVED_WIDTH = FREE_WIDTH + 1
) (
  input  logic                              clk_qtr,
  input  logic                              rst_qtr_n,
  input  logic                              test_mode,
  input  logic                              send_frames,
  input  logic                              status_taken_toggle,
  output logic [7:0]                        status_out_byte,
  output logic                              status_out_toggle,
  output logic                              framing_only,
  output logic [19:0]                       calendar_group,
  input  logic [31:0]                       calendar_channels,
  input  logic [CHANNELS*FREE_WIDTH-1:0]    rx_free_blocks,
  input  logic [CHANNELS*ARRIVED_WIDTH-1:0] rx_arrived_blocks,
  input  logic [3:0]                        cfg_maxburst1,
  input  logic [3:0]                        cfg_maxburst2,
  input  logic [11:0]                       cfg_loopmax
);

  localparam int CHANNEL_WIDTH = $clog2(CHANNELS);
  localparam int ROOM_WIDTH    = FREE_WIDTH + 3;
  localparam int RETIRE_WIDTH  = 11;
  localparam int GENERATIONS   = 4;
  localparam int LAST_BYTE     = 32;
  localparam int REGION        = 512 / CHANNELS;
  localparam logic [RETIRE_WIDTH-1:0] RESET_RETIRE = RETIRE_WIDTH'(((13'h100 + 13'd55) >> 2) + 13'd8);

  logic [5:0]               byte_index;
  logic [5:0]               byte_index_next;
  logic                     ready;
  logic                     commit;
  logic                     frame_start;
  logic                     last_handed;
  logic                     frame_open;
  logic                     replace;
  logic                     cut;
  logic [RETIRE_WIDTH-1:0]  retire_cycles;
  logic [RETIRE_WIDTH-1:0]  generation_left [GENERATIONS];
  logic                     generation_shift;
  logic [GENERATIONS-1:0]   generation_expire;
  logic [1:0]               dip;
  logic [1:0]               dip_next;
  logic [7:0]               frame_byte;

  logic [7:0]               slot_channel [4];
  logic [3:0]               slot_active;
  logic [3:0]               slot_in_range;
  logic [3:0]               next_in_range;
  logic [CHANNEL_WIDTH-1:0] slot_row [4];

  logic [FREE_WIDTH-1:0]    kept [CHANNELS];
  logic [CHANNELS-1:0]      decided;
  logic [1:0]               decision [CHANNELS];

  logic [FREE_WIDTH-1:0]    slot_free [4];
  logic [FREE_WIDTH-1:0]    slot_kept [4];
  logic [3:0]               slot_decided;
  logic [1:0]               slot_decision [4];
  logic [ROOM_WIDTH-1:0]    room [4];
  logic [ROOM_WIDTH-1:0]    room_starving [4];
  logic [ROOM_WIDTH-1:0]    room_hungry [4];
  logic [3:0]               slot_first;
  logic [1:0]               slot_evaluated [4];
  logic [FREE_WIDTH-1:0]    slot_grant [4];
  logic [1:0]               slot_status [4];
  logic [1:0]               value [4];

  // Hand over a byte once the previous one is taken
  assign ready  = (status_out_toggle == status_taken_toggle);
  assign commit = ready && send_frames;

  always_comb begin
    byte_index_next = byte_index;
    if (ready) begin
      if (!send_frames || byte_index == 6'(LAST_BYTE)) begin
        byte_index_next = 6'd0;
      end else begin
        byte_index_next = byte_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      byte_index <= 6'd0;
      status_out_toggle <= 1'b0;
      framing_only <= 1'b0;
    end else begin
      byte_index <= byte_index_next;
      if (ready) begin
        status_out_toggle <= ~status_out_toggle;
        framing_only <= ~send_frames;
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (ready) begin
      status_out_byte <= send_frames ? frame_byte : 8'hFF;
    end
    if (commit) begin
      dip <= dip_next;
    end
  end

  // Track the frame whose bytes are handed over
  // The last byte has been taken for sending at the next handover, which is
  // when the far end's credit is replaced. A byte of framing only handed over
  // while a frame is open cuts that frame, and the far end never applies it.
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      last_handed <= 1'b0;
      frame_open <= 1'b0;
    end else if (ready) begin
      last_handed <= commit && (byte_index == 6'(LAST_BYTE));
      frame_open <= commit && (byte_index != 6'(LAST_BYTE));
    end
  end

  assign replace = ready && last_handed;
  assign cut = ready && !send_frames && frame_open;

  // Time the generations of replaced grants
  // A generation is dropped ceil((LOOPMAX + 52) / 4) + MaxBurst1 qtr cycles
  // after the replacement that made it. A far end that lost a byte of the
  // frame fails it only at the next status byte, which can wait a burst of
  // MaxBurst1 blocks, so that wait is part of the time. When all four still
  // run, the newest takes the replaced grants and its time starts again,
  // which only keeps them longer.
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      retire_cycles <= RESET_RETIRE;
    end else begin
      retire_cycles <= RETIRE_WIDTH'(((13'(cfg_loopmax) + 13'd55) >> 2) + 13'(cfg_maxburst1));
    end
  end

  // Keep the generations in age order, the oldest first
  // A replacement shifts them down once the oldest has been dropped, and
  // otherwise joins the newest.
  assign generation_shift = replace && (generation_left[0] == '0);

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      for (int k = 0; k < GENERATIONS; k++) begin
        generation_left[k] <= '0;
      end
    end else begin
      for (int k = 0; k < GENERATIONS - 1; k++) begin
        if (generation_shift) begin
          generation_left[k] <= (generation_left[k+1] != '0) ? generation_left[k+1] - 1'b1 : '0;
        end else if (generation_left[k] != '0) begin
          generation_left[k] <= generation_left[k] - 1'b1;
        end
      end
      if (replace) begin
        generation_left[GENERATIONS-1] <= retire_cycles;
      end else if (generation_left[GENERATIONS-1] != '0) begin
        generation_left[GENERATIONS-1] <= generation_left[GENERATIONS-1] - 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < GENERATIONS; k++) begin
      generation_expire[k] = (generation_left[k] == RETIRE_WIDTH'(1)) && !(replace && k == GENERATIONS - 1 && !generation_shift);
    end
  end

  // Fetch the calendar slots of the next byte
  // Position 3 holds slot 4b and positions 0 to 2 hold slots 4b-3 to 4b-1.
  assign calendar_group[4:0]   = byte_index_next[4:0];
  assign calendar_group[9:5]   = byte_index_next[4:0] - 5'd1;
  assign calendar_group[14:10] = byte_index_next[4:0] - 5'd1;
  assign calendar_group[19:15] = byte_index_next[4:0] - 5'd1;

  assign next_in_range[0] = (byte_index_next != 6'd0);
  assign next_in_range[1] = (byte_index_next != 6'd0);
  assign next_in_range[2] = (byte_index_next != 6'd0);
  assign next_in_range[3] = (byte_index_next != 6'(LAST_BYTE));

  always_ff @(posedge clk_qtr) begin
    for (int p = 0; p < 4; p++) begin
      slot_channel[p] <= calendar_channels[8*((p+1)%4) +: 8];
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      slot_active <= '0;
      slot_in_range <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        slot_in_range[p] <= next_in_range[p];
        slot_active[p] <= next_in_range[p] && (calendar_channels[8*((p+1)%4) +: 8] < 8'(CHANNELS));
      end
    end
  end

  // Read the channel state of each slot
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      slot_row[p] = slot_channel[p][CHANNEL_WIDTH-1:0];
      slot_free[p] = rx_free_blocks[FREE_WIDTH*slot_row[p] +: FREE_WIDTH];
      slot_kept[p] = kept[slot_row[p]];
      slot_decided[p] = decided[slot_row[p]] && !frame_start;
      slot_decision[p] = decision[slot_row[p]];
    end
  end

  // Evaluate each slot as if it were its channel's first in the frame
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      room[p] = ROOM_WIDTH'(slot_free[p]) - ROOM_WIDTH'(slot_kept[p]);
      room_starving[p] = room[p] - ROOM_WIDTH'(cfg_maxburst1);
      room_hungry[p] = room[p] - ROOM_WIDTH'(cfg_maxburst2);
      if (!room_starving[p][ROOM_WIDTH-1]) begin
        slot_evaluated[p] = 2'b00;
        slot_grant[p] = FREE_WIDTH'(cfg_maxburst1);
      end else if (!room_hungry[p][ROOM_WIDTH-1]) begin
        slot_evaluated[p] = 2'b01;
        slot_grant[p] = FREE_WIDTH'(cfg_maxburst2);
      end else begin
        slot_evaluated[p] = 2'b10;
        slot_grant[p] = '0;
      end
    end
  end

  // Decide at the first slot of a channel and repeat at the later ones
  // Slots of one channel in the same byte read the same row, so they reach
  // the same decision and write the same values.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      slot_first[p] = slot_active[p] && !slot_decided[p];
      if (!slot_active[p]) begin
        slot_status[p] = 2'b10;
      end else if (slot_decided[p]) begin
        slot_status[p] = slot_decision[p];
      end else begin
        slot_status[p] = slot_evaluated[p];
      end
    end
  end

  // Assemble the byte with framing and DIP-2
  always_comb begin
    dip_next = (byte_index == 6'd0) ? 2'b00 : dip;
    for (int p = 0; p < 4; p++) begin
      value[p] = slot_status[p];
      if (slot_in_range[p]) begin
        dip_next = {dip_next[0], dip_next[1]} ^ slot_status[p];
      end
    end
    if (byte_index == 6'd0) begin
      value[0] = 2'b11;
      value[1] = 2'b11;
      value[2] = 2'b11;
    end
    if (byte_index == 6'(LAST_BYTE)) begin
      value[3] = dip_next;
    end
    frame_byte = {value[0], value[1], value[2], value[3]};
  end

  assign frame_start = (byte_index == 6'd0);

  // Store the channel state, in rows per channel
  // Each row holds the new grant of the frame being formed, the standing
  // grant that the far end may hold, and the replaced grants by generation.
  // Every qtr cycle, a block that has arrived comes off the oldest of them
  // that is not 0. After reset the standing grant holds a whole region, for
  // blocks granted before the reset. The line brings at most one block a qtr
  // cycle, so taking one arrival a cycle keeps up with it.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                     row_evaluate;
    logic [FREE_WIDTH-1:0]    row_grant;
    logic [1:0]               row_status;
    logic                     decision_enable;
    logic                     decision_clk;
    logic [FREE_WIDTH-1:0]    row_replaced [GENERATIONS];
    logic [FREE_WIDTH-1:0]    row_replaced_after [GENERATIONS];
    logic [FREE_WIDTH-1:0]    row_replaced_kept [GENERATIONS];
    logic [FREE_WIDTH-1:0]    row_replaced_next [GENERATIONS];
    logic [FREE_WIDTH-1:0]    row_standing;
    logic [FREE_WIDTH-1:0]    row_standing_after;
    logic [FREE_WIDTH-1:0]    row_new;
    logic [FREE_WIDTH-1:0]    row_new_after;
    logic [FREE_WIDTH-1:0]    row_total;
    logic [FREE_WIDTH-1:0]    row_dropped;
    logic [FREE_WIDTH-1:0]    row_added;
    logic                     row_replace;
    logic [ARRIVED_WIDTH-1:0] row_seen;
    logic                     row_arrival;
    logic                     row_taken;
    logic                     row_decided;
    logic [1:0]               row_decision;

    always_comb begin
      row_evaluate = 1'b0;
      row_grant = '0;
      row_status = 2'b10;
      for (int p = 0; p < 4; p++) begin
        if (slot_first[p] && slot_row[p] == CHANNEL_WIDTH'(c)) begin
          row_evaluate = 1'b1;
          row_grant = slot_grant[p];
          row_status = slot_evaluated[p];
        end
      end
    end

    // Take one arrival off the oldest count that is not 0
    assign row_arrival = rx_arrived_blocks[ARRIVED_WIDTH*c +: ARRIVED_WIDTH] != row_seen;

    always_comb begin
      row_taken = 1'b0;
      for (int k = 0; k < GENERATIONS; k++) begin
        row_replaced_after[k] = row_replaced[k];
        if (row_arrival && !row_taken && row_replaced[k] != '0) begin
          row_replaced_after[k] = row_replaced[k] - 1'b1;
          row_taken = 1'b1;
        end
      end
      row_standing_after = row_standing;
      if (row_arrival && !row_taken && row_standing != '0) begin
        row_standing_after = row_standing - 1'b1;
        row_taken = 1'b1;
      end
      row_new_after = row_new;
      if (row_arrival && !row_taken && row_new != '0) begin
        row_new_after = row_new - 1'b1;
        row_taken = 1'b1;
      end
    end

    // Replace the standing grant at the end of a frame that decided the row
    assign row_added = (commit && row_evaluate) ? row_grant : '0;
    assign row_replace = replace && row_decided;

    always_comb begin
      row_dropped = '0;
      for (int k = 0; k < GENERATIONS; k++) begin
        row_replaced_kept[k] = generation_expire[k] ? '0 : row_replaced_after[k];
        if (generation_expire[k]) begin
          row_dropped = row_dropped + row_replaced_after[k];
        end
      end
      if (cut) begin
        row_dropped = row_dropped + row_new_after;
      end
      for (int k = 0; k < GENERATIONS - 1; k++) begin
        row_replaced_next[k] = generation_shift ? row_replaced_kept[k+1] : row_replaced_kept[k];
      end
      row_replaced_next[GENERATIONS-1] = (generation_shift ? '0 : row_replaced_kept[GENERATIONS-1])
                                         + (row_replace ? row_standing_after : '0);
    end

    always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
      if (!rst_qtr_n) begin
        for (int k = 0; k < GENERATIONS; k++) begin
          row_replaced[k] <= '0;
        end
        row_standing <= FREE_WIDTH'(REGION);
        row_new <= '0;
        row_total <= FREE_WIDTH'(REGION);
        row_seen <= '0;
      end else begin
        row_replaced <= row_replaced_next;
        if (row_replace) begin
          row_standing <= row_new_after;
          row_new <= row_added;
        end else if (cut) begin
          row_standing <= row_standing_after;
          row_new <= row_added;
        end else begin
          row_standing <= row_standing_after;
          row_new <= row_new_after + row_added;
        end
        row_total <= row_total - FREE_WIDTH'(row_taken) - row_dropped + row_added;
        row_seen <= row_seen + ARRIVED_WIDTH'(row_arrival);
      end
    end

    // Keep the decision of the frame
    assign decision_enable = (commit && (row_evaluate || frame_start)) || !rst_qtr_n;

    clock_gate u_decision_gate (
      .clk        (clk_qtr),
      .enable     (decision_enable),
      .test_enable(test_mode),
      .gated_clk  (decision_clk)
    );

    always_ff @(posedge decision_clk or negedge rst_qtr_n) begin
      if (!rst_qtr_n) begin
        row_decided <= 1'b0;
        row_decision <= 2'b10;
      end else begin
        row_decided <= commit && row_evaluate;
        row_decision <= row_status;
      end
    end

    assign kept[c] = row_total;
    assign decided[c] = row_decided;
    assign decision[c] = row_decision;
  end

endmodule
