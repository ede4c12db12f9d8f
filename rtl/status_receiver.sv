// Status frame receiver

module status_receiver #(
  parameter int CHANNELS = 64
) (
  input  logic        clk_lane_gated,
  input  logic        rst_lane_n,
  input  logic        clk_qtr,
  input  logic        rst_qtr_n,
  input  logic        test_mode,
  input  logic        status_byte_valid,
  input  logic [7:0]  status_byte,
  output logic        event_status_overflow,
  input  logic        locked,
  input  logic [3:0]  cfg_dip2_lose,
  input  logic [3:0]  cfg_dip2_regain,
  output logic [19:0] calendar_group,
  input  logic [31:0] calendar_channels,
  output logic        credit_toggle,
  output logic [3:0]  credit_valid,
  output logic [31:0] credit_channel,
  output logic [7:0]  credit_status,
  output logic        credit_zero,
  output logic        status_sync,
  output logic        event_dip2_error_toggle,
  output logic        event_sync_loss_toggle
);

  localparam int LAST_BYTE = 32;

  logic [7:0] fifo_entry [4];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       fifo_full;

  logic [7:0] rx_byte;
  logic       rx_byte_valid;
  logic       in_frame;
  logic       expect_start;
  logic       missed_start;
  logic [5:0] frame_index;
  logic [1:0] frame_dip;
  logic       frame_bad;
  logic [3:0] bad_run;
  logic [3:0] good_run;

  logic       framing_byte;
  logic       start_byte;
  logic       data_byte;
  logic       restart;
  logic [1:0] dip_next;
  logic       bad_next;
  logic       frame_end;
  logic       frame_good;
  logic       frame_failed;
  logic       regain;
  logic       apply_start;
  logic       apply_active;
  logic [4:0] apply_set;
  logic [4:0] set_index;

  logic [7:0] frame_row [LAST_BYTE+1];
  logic [7:0] set_status;

  // Write the status FIFO on the lane clock
  assign fifo_full = ((write_pointer - read_pointer) == 3'd4);

  always_ff @(posedge clk_lane_gated or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      write_pointer <= 3'd0;
      event_status_overflow <= 1'b0;
    end else begin
      event_status_overflow <= status_byte_valid && fifo_full;
      if (status_byte_valid && !fifo_full) begin
        write_pointer <= write_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_lane_gated) begin
    if (status_byte_valid && !fifo_full) begin
      fifo_entry[write_pointer[1:0]] <= status_byte;
    end
  end

  // Drain one byte per qtr cycle
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      read_pointer <= 3'd0;
      rx_byte_valid <= 1'b0;
    end else begin
      rx_byte_valid <= (write_pointer != read_pointer);
      if (write_pointer != read_pointer) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (write_pointer != read_pointer) begin
      rx_byte <= fifo_entry[read_pointer[1:0]];
    end
  end

  // Classify the byte
  // A start pattern inside a frame can only come from a lost byte, since no
  // slot holds 11. It fails the open frame and starts the next one.
  assign framing_byte = rx_byte_valid && (rx_byte == 8'hFF);
  assign start_byte   = rx_byte_valid && (rx_byte[7:2] == 6'h3F) && (rx_byte[1:0] != 2'b11);
  assign restart      = locked && start_byte && in_frame;
  assign data_byte    = rx_byte_valid && in_frame && !framing_byte && !start_byte;
  assign frame_end    = locked && data_byte && (frame_index == 6'(LAST_BYTE));

  // Check slot values and DIP-2
  always_comb begin
    dip_next = frame_dip;
    bad_next = frame_bad;
    for (int p = 0; p < 4; p++) begin
      if (p < 3 || frame_index != 6'(LAST_BYTE)) begin
        dip_next = {dip_next[0], dip_next[1]} ^ rx_byte[7-2*p -: 2];
        if (rx_byte[7-2*p -: 2] == 2'b11) begin
          bad_next = 1'b1;
        end
      end
    end
  end

  assign frame_good   = frame_end && !bad_next && (dip_next == rx_byte[1:0]);
  // A frame must follow the previous one at once, so a first byte that is not
  // a frame start fails that frame instead of leaving the old credits alive.
  assign missed_start = locked && rx_byte_valid && expect_start && !in_frame && !start_byte && !framing_byte;
  assign frame_failed = (frame_end && !frame_good) || missed_start || restart;
  assign regain       = (5'(good_run) + 5'd1 >= 5'(cfg_dip2_regain));
  assign apply_start  = frame_good && (status_sync || regain);

  // Track the frame
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      expect_start <= 1'b0;
    end else if (!locked || framing_byte) begin
      expect_start <= 1'b0;
    end else if (frame_end) begin
      expect_start <= 1'b1;
    end else if (rx_byte_valid) begin
      expect_start <= 1'b0;
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      in_frame <= 1'b0;
      frame_index <= 6'd0;
    end else if (!locked || framing_byte || frame_end) begin
      in_frame <= 1'b0;
    end else if (start_byte) begin
      in_frame <= 1'b1;
      frame_index <= 6'd1;
    end else if (data_byte) begin
      frame_index <= frame_index + 6'd1;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (start_byte) begin
      frame_dip <= rx_byte[1:0];
      frame_bad <= 1'b0;
    end else if (data_byte) begin
      frame_dip <= dip_next;
      frame_bad <= bad_next;
    end
  end

  // Keep status sync
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      status_sync <= 1'b0;
      bad_run <= 4'd0;
      good_run <= 4'd0;
      credit_zero <= 1'b1;
      event_dip2_error_toggle <= 1'b0;
      event_sync_loss_toggle <= 1'b0;
    end else begin
      if (!locked || framing_byte || frame_failed) begin
        credit_zero <= 1'b1;
      end else if (apply_start) begin
        credit_zero <= 1'b0;
      end
      if (locked && framing_byte) begin
        good_run <= 4'd0;
      end
      if (frame_good) begin
        bad_run <= 4'd0;
        if (!status_sync) begin
          if (regain) begin
            status_sync <= 1'b1;
            good_run <= 4'd0;
          end else begin
            good_run <= good_run + 4'd1;
          end
        end
      end
      if (frame_failed) begin
        good_run <= 4'd0;
        event_dip2_error_toggle <= ~event_dip2_error_toggle;
        if (status_sync) begin
          if (5'(bad_run) + 5'd1 >= 5'(cfg_dip2_lose)) begin
            status_sync <= 1'b0;
            bad_run <= 4'd0;
            event_sync_loss_toggle <= ~event_sync_loss_toggle;
          end else begin
            bad_run <= bad_run + 4'd1;
          end
        end
      end
    end
  end

  // Store the frame, one gated row per byte
  for (genvar i = 0; i <= LAST_BYTE; i++) begin : g_row
    logic       row_enable;
    logic       row_clk;
    logic [7:0] row_value;

    if (i == 0) begin : g_first
      assign row_enable = start_byte;
    end else begin : g_rest
      assign row_enable = data_byte && (frame_index == 6'(i));
    end

    clock_gate u_gate (
      .clk        (clk_qtr),
      .enable     (row_enable),
      .test_enable(test_mode),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_value <= rx_byte;
    end

    assign frame_row[i] = row_value;
  end

  // Apply a good frame, one set of four slots per qtr cycle
  // A set is read from the rows before the next frame can overwrite them,
  // because the next frame's byte n is stored no earlier than set n.
  assign set_index = apply_start ? 5'd0 : apply_set;
  assign set_status = {frame_row[6'(set_index)][1:0], frame_row[6'(set_index) + 6'd1][7:2]};
  assign calendar_group = {4{set_index}};

  // Refresh each channel once per frame, at its first slot
  // The frame is applied over 32 qtr cycles, so a later slot of a channel
  // would refresh a credit that had already been spent on the first one.
  logic [CHANNELS-1:0] applied;
  logic [CHANNELS-1:0] applied_next;
  logic [3:0]          first_slot;

  always_comb begin
    applied_next = apply_start ? '0 : applied;
    for (int j = 0; j < 4; j++) begin
      logic [7:0] channel;
      channel = calendar_channels[8*j +: 8];
      first_slot[j] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel == 8'(c) && !applied_next[c]) begin
          first_slot[j] = 1'b1;
        end
      end
      for (int k = 0; k < j; k++) begin
        if (calendar_channels[8*k +: 8] == channel) begin
          first_slot[j] = 1'b0;
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (calendar_channels[8*j +: 8] == 8'(c)) begin
          applied_next[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      apply_active <= 1'b0;
      apply_set <= 5'd0;
      credit_toggle <= 1'b0;
      credit_valid <= 4'd0;
      applied <= '0;
    end else if (apply_start || apply_active) begin
      apply_active <= (set_index != 5'd31);
      apply_set <= set_index + 5'd1;
      credit_toggle <= ~credit_toggle;
      credit_valid <= first_slot;
      applied <= applied_next;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (apply_start || apply_active) begin
      credit_channel <= calendar_channels;
      for (int j = 0; j < 4; j++) begin
        credit_status[2*j +: 2] <= set_status[6-2*j +: 2];
      end
    end
  end

endmodule
