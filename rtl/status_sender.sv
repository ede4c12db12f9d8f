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
  localparam int LAST_BYTE     = 32;
  localparam int REGION        = 512 / CHANNELS;
  localparam logic [PERIOD_WIDTH-1:0] RESET_QUARTER = PERIOD_WIDTH'((13'h600 + 13'd111) >> 4);

  logic [5:0]               byte_index;
  logic [5:0]               byte_index_next;
  logic                     ready;
  logic                     commit;
  logic                     frame_start;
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

  // Store the channel state, in rows per channel
  // Each row counts its grants by the period in which they were made. Every
  // qtr cycle, a block that has arrived comes off the oldest count that is
  // not 0, and at the end of a period the oldest count is dropped, since all
  // its grants are more than a window old. A decision adds its grant to the
  // newest count. After reset the newest count holds a whole region, for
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
    logic [FREE_WIDTH-1:0]    row_next [PERIODS];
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
    end

    // Shift at a period end, and add the grant to the newest count
    assign row_added = (commit && row_evaluate) ? row_grant : '0;
    assign row_dropped = period_end ? row_after[0] : '0;

    always_comb begin
      for (int i = 0; i < PERIODS; i++) begin
        if (period_end) begin
          row_next[i] = (i == PERIODS - 1) ? '0 : row_after[i+1];
        end else begin
          row_next[i] = row_after[i];
        end
      end
      row_next[PERIODS-1] = row_next[PERIODS-1] + row_added;
    end

    always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
      if (!rst_qtr_n) begin
        for (int i = 0; i < PERIODS; i++) begin
          row_count[i] <= (i == PERIODS - 1) ? FREE_WIDTH'(REGION) : '0;
        end
        row_total <= FREE_WIDTH'(REGION);
        row_seen <= '0;
      end else begin
        row_count <= row_next;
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
