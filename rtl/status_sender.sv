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
  localparam int PERIOD_WIDTH  = 9;
  localparam int PERIODS       = 5;
  localparam int GENERATIONS   = 4;
  localparam int LAST_BYTE     = 32;
  localparam int REGION        = 512 / CHANNELS;
  localparam logic [PERIOD_WIDTH-1:0] RESET_QUARTER = PERIOD_WIDTH'((13'h600 + 13'd111) >> 4);

  logic [5:0]               byte_index;
  logic [5:0]               byte_index_next;
  logic                     ready;
  logic                     commit;
  logic                     frame_start;
  logic                     frame_end;
  logic                     framing_sent;
  logic                     replace_event;
  logic [PERIOD_WIDTH-1:0]  replace_left [GENERATIONS];
  logic [GENERATIONS-1:0]   replace_expire;
  logic [1:0]               replace_head;
  logic [1:0]               replace_slot;
  logic                     replace_fresh;
  logic [PERIOD_WIDTH-1:0]  quarter;
  logic [PERIOD_WIDTH-1:0]  period_left;
  logic                     period_end;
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

  // Cut time into periods of a quarter window
  // A quarter is ceil((LOOPMAX + 96) / 16) qtr cycles, so four whole periods
  // cover the window. The counting restarts at reset with the reset LOOPMAX.
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      quarter <= RESET_QUARTER;
      period_left <= RESET_QUARTER - 1'b1;
    end else begin
      quarter <= PERIOD_WIDTH'((13'(cfg_loopmax) + 13'd111) >> 4);
      period_left <= period_end ? quarter - 1'b1 : period_left - 1'b1;
    end
  end

  assign period_end = (period_left == '0);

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
  assign frame_end = commit && (byte_index == 6'(LAST_BYTE));
  assign framing_sent = ready && !send_frames;
  assign replace_event = frame_end || framing_sent;

  // Time the replaced grants of the last four replacing bytes
  // Each generation is dropped one period after its byte. When all four are
  // still held, the newest takes the next byte's grants and its time starts
  // again, which keeps those grants longer and is safe.
  assign replace_fresh = (replace_left[replace_head] <= PERIOD_WIDTH'(1));
  assign replace_slot = replace_fresh ? replace_head : replace_head - 2'd1;

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      for (int k = 0; k < GENERATIONS; k++) replace_left[k] <= '0;
      replace_head <= '0;
    end else begin
      for (int k = 0; k < GENERATIONS; k++) begin
        if (replace_event && replace_slot == 2'(k)) begin
          replace_left[k] <= quarter;
        end else if (replace_left[k] != '0) begin
          replace_left[k] <= replace_left[k] - 1'b1;
        end
      end
      if (replace_event && replace_fresh) replace_head <= replace_head + 2'd1;
    end
  end

  always_comb begin
    for (int k = 0; k < GENERATIONS; k++) begin
      replace_expire[k] = (replace_left[k] == PERIOD_WIDTH'(1)) && !(replace_event && replace_slot == 2'(k) && !replace_fresh);
    end
  end

  // Store the channel state, in rows per channel
  // Each row holds the new and the standing grant, the replaced grants by
  // generation, and five period counts for the reset count. Every qtr
  // cycle, a block that has arrived comes off the oldest of them that is
  // not 0: the period counts, the generations, the standing grant, then the
  // new one. After reset the newest period count holds a whole region, for
  // blocks granted before the reset. The line brings at most one block a qtr
  // cycle, so taking one arrival a cycle keeps up with it.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                     row_evaluate;
    logic [FREE_WIDTH-1:0]    row_grant;
    logic [1:0]               row_status;
    logic                     decision_enable;
    logic                     decision_clk;
    logic [FREE_WIDTH-1:0]    row_count [PERIODS];
    logic [FREE_WIDTH-1:0]    row_after [PERIODS];
    logic [FREE_WIDTH-1:0]    row_shifted [PERIODS];
    logic [FREE_WIDTH-1:0]    row_next [PERIODS];
    logic [FREE_WIDTH-1:0]    row_current;
    logic [FREE_WIDTH-1:0]    row_current_after;
    logic [FREE_WIDTH-1:0]    row_current_next;
    logic [FREE_WIDTH-1:0]    row_new;
    logic [FREE_WIDTH-1:0]    row_new_after;
    logic [FREE_WIDTH-1:0]    row_new_next;
    logic [FREE_WIDTH-1:0]    row_replaced;
    logic                     row_replace;
    logic                     row_held;
    logic [FREE_WIDTH-1:0]    row_old [GENERATIONS];
    logic [FREE_WIDTH-1:0]    row_old_after [GENERATIONS];
    logic [FREE_WIDTH-1:0]    row_old_next [GENERATIONS];
    logic [FREE_WIDTH-1:0]    row_old_dropped;
    int                       row_target;
    logic [FREE_WIDTH-1:0]    row_total;
    logic [FREE_WIDTH-1:0]    row_dropped;
    logic [FREE_WIDTH-1:0]    row_added;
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
      for (int i = 0; i < PERIODS; i++) begin
        row_after[i] = row_count[i];
        if (row_arrival && !row_taken && row_count[i] != '0) begin
          row_after[i] = row_count[i] - 1'b1;
          row_taken = 1'b1;
        end
      end
      for (int j = 0; j < GENERATIONS; j++) begin
        row_old_after[j] = row_old[j];
      end
      for (int j = 0; j < GENERATIONS; j++) begin
        if (row_arrival && !row_taken && row_old[2'(replace_head + 2'(j))] != '0) begin
          row_old_after[2'(replace_head + 2'(j))] = row_old[2'(replace_head + 2'(j))] - 1'b1;
          row_taken = 1'b1;
        end
      end
      row_current_after = row_current;
      if (row_arrival && !row_taken && row_current != '0) begin
        row_current_after = row_current - 1'b1;
        row_taken = 1'b1;
      end
      row_new_after = row_new;
      if (row_arrival && !row_taken && row_new != '0) begin
        row_new_after = row_new - 1'b1;
        row_taken = 1'b1;
      end
    end

    // Replace the far end's credit at the frame's last byte or at framing only
    // A grant of this frame waits as the new grant until the frame's last
    // byte, then stands as the far end's credit until the last byte of the
    // next frame that decides the channel. What is left of the grant that it
    // replaces joins the newest period count while one holds blocks, so that
    // counts drop in the order of their grants, and a generation otherwise.
    assign row_added = (commit && row_evaluate) ? row_grant : '0;
    assign row_replace = framing_sent || (frame_end && (row_decided || row_evaluate));
    assign row_dropped = (period_end ? row_after[0] : '0) + row_old_dropped;
    always_comb begin
      row_old_dropped = '0;
      for (int j = 0; j < GENERATIONS; j++) begin
        if (replace_expire[j]) row_old_dropped = row_old_dropped + row_old_after[j];
      end
    end

    always_comb begin
      row_replaced = '0;
      row_current_next = row_current_after;
      row_new_next = row_new_after + row_added;
      if (framing_sent) begin
        row_replaced = row_current_after + row_new_after;
        row_current_next = '0;
        row_new_next = '0;
      end else if (row_replace) begin
        row_replaced = row_current_after;
        row_current_next = row_new_after + row_added;
        row_new_next = '0;
      end
    end

    always_comb begin
      for (int i = 0; i < PERIODS; i++) begin
        if (period_end) begin
          row_shifted[i] = (i == PERIODS - 1) ? '0 : row_after[i+1];
        end else begin
          row_shifted[i] = row_after[i];
        end
      end
      row_held = 1'b0;
      row_target = 0;
      for (int i = 0; i < PERIODS; i++) begin
        if (row_shifted[i] != '0) begin
          row_held = 1'b1;
          row_target = i;
        end
      end
      for (int i = 0; i < PERIODS; i++) begin
        row_next[i] = row_shifted[i] + ((row_held && i == row_target) ? row_replaced : '0);
      end
      for (int j = 0; j < GENERATIONS; j++) begin
        row_old_next[j] = (replace_expire[j] ? '0 : row_old_after[j])
                          + ((!row_held && replace_event && replace_slot == 2'(j)) ? row_replaced : '0);
      end
    end

    always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
      if (!rst_qtr_n) begin
        for (int i = 0; i < PERIODS; i++) begin
          row_count[i] <= (i == PERIODS - 1) ? FREE_WIDTH'(REGION) : '0;
        end
        for (int j = 0; j < GENERATIONS; j++) row_old[j] <= '0;
        row_current <= '0;
        row_new <= '0;
        row_total <= FREE_WIDTH'(REGION);
        row_seen <= '0;
      end else begin
        row_count <= row_next;
        row_old <= row_old_next;
        row_current <= row_current_next;
        row_new <= row_new_next;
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
