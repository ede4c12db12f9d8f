// Transmit burst scheduler

module tx_sched #(
  parameter int CHANNELS = 64
) (
  input  logic                  clk_half,
  input  logic                  rst_half_n,
  input  logic                  test_mode,

  input  logic [CHANNELS*3-1:0] sendable_blocks,
  input  logic                  burst_command_ready,
  output logic                  burst_command_valid,
  output logic [7:0]            burst_command_channel,
  output logic [2:0]            burst_command_blocks,

  input  logic                  credit_toggle,
  input  logic [3:0]            credit_valid,
  input  logic [31:0]           credit_channel,
  input  logic [7:0]            credit_status,
  input  logic                  credit_zero,

  input  logic                  cfg_tx_enable,
  input  logic [3:0]            cfg_maxburst1,
  input  logic [3:0]            cfg_maxburst2
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (CHANNELS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int PADDED = GROUPS * GROUP_SIZE;

  logic                     toggle_seen;
  logic                     apply;
  logic [3:0]               slot_blocks [4];
  logic [15:0]              slot_high [4];
  logic [15:0]              slot_low [4];
  logic [CHANNELS-1:0]      refresh;
  logic [3:0]               refresh_value [CHANNELS];

  logic [3:0]               credit [CHANNELS];
  logic [2:0]               sendable [CHANNELS];
  logic [2:0]               debit [CHANNELS];
  logic [CHANNELS-1:0]      credit_enable;
  logic [CHANNELS-1:0]      credit_clk;

  logic [PADDED-1:0]        last_grant;
  logic [PADDED-2:0]        last_position;
  logic [PADDED-2:0]        last_prefix;
  logic                     allowed;
  logic [PADDED-1:0]        eligible;
  logic [PADDED-1:0]        after_last;
  logic [PADDED-1:0]        grant_after;
  logic [PADDED-1:0]        grant_wrap;
  logic                     any_after;
  logic                     any_wrap;
  logic [PADDED-1:0]        grant;

  // Apply each credit set once
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= credit_toggle;
    end
  end

  assign apply = credit_toggle != toggle_seen;

  // Convert each slot status to blocks
  for (genvar s = 0; s < 4; s++) begin : g_slot
    always_comb begin
      case (credit_status[2*s +: 2])
        2'b00:   slot_blocks[s] = cfg_maxburst1;
        2'b01:   slot_blocks[s] = cfg_maxburst2;
        default: slot_blocks[s] = 4'd0;
      endcase
    end
  end

  // Decode each slot's channel in two halves
  for (genvar s = 0; s < 4; s++) begin : g_slot_decode
    for (genvar h = 0; h < 16; h++) begin : g_high
      assign slot_high[s][h] = apply && credit_valid[s] && (credit_channel[8*s+4 +: 4] == 4'(h));
    end
    for (genvar l = 0; l < 16; l++) begin : g_low
      assign slot_low[s][l] = credit_channel[8*s +: 4] == 4'(l);
    end
  end

  // Find the last slot of each channel in the set
  for (genvar c = 0; c < CHANNELS; c++) begin : g_refresh
    always_comb begin
      refresh[c] = 1'b0;
      refresh_value[c] = 4'd0;
      for (int s = 0; s < 4; s++) begin
        if (slot_high[s][c/16] && slot_low[s][c%16]) begin
          refresh[c] = 1'b1;
          refresh_value[c] = slot_blocks[s];
        end
      end
    end
  end

  // Size each channel's burst
  for (genvar c = 0; c < CHANNELS; c++) begin : g_debit
    assign sendable[c] = sendable_blocks[3*c +: 3];
    assign debit[c] = ({1'b0, sendable[c]} < credit[c]) ? sendable[c] : credit[c][2:0];
  end

  // Form the eligible set
  // sendable_blocks is registered in the buffer and shows a command one
  // cycle late, so the channel chosen in the previous cycle is left out.
  assign allowed = cfg_tx_enable && burst_command_ready && !credit_zero;

  for (genvar c = 0; c < PADDED; c++) begin : g_eligible
    if (c < CHANNELS) begin : g_real
      assign eligible[c] = allowed
                           && (credit[c] != 4'd0)
                           && (sendable[c] != 3'd0)
                           && !last_grant[c];
    end else begin : g_pad
      assign eligible[c] = 1'b0;
    end
  end

  // Pick round robin after the last channel
  // Spread the last position upwards in log steps
  // The top channel needs no position bit, since no channel comes after it.
  always_comb begin
    last_prefix = last_position;
    for (int step = 1; step < PADDED - 1; step = step * 2) begin
      last_prefix = last_prefix | (last_prefix << step);
    end
  end

  assign after_last = {last_prefix, 1'b0};

  tx_pick_first #(
    .WIDTH     (PADDED),
    .GROUP_SIZE(GROUP_SIZE)
  ) u_pick_after (
    .request(eligible & after_last),
    .grant  (grant_after),
    .any    (any_after)
  );

  tx_pick_first #(
    .WIDTH     (PADDED),
    .GROUP_SIZE(GROUP_SIZE)
  ) u_pick_wrap (
    .request(eligible),
    .grant  (grant_wrap),
    .any    (any_wrap)
  );

  assign grant = any_after ? grant_after : grant_wrap;
  assign burst_command_valid = any_wrap;

  // Encode the command
  for (genvar b = 0; b < 8; b++) begin : g_channel_bit
    logic [CHANNELS-1:0] has_bit;
    for (genvar c = 0; c < CHANNELS; c++) begin : g_has_bit
      assign has_bit[c] = ((c >> b) & 1) == 1;
    end
    assign burst_command_channel[b] = |(grant[CHANNELS-1:0] & has_bit);
  end

  for (genvar b = 0; b < 3; b++) begin : g_blocks_bit
    logic [CHANNELS-1:0] debit_bit;
    for (genvar c = 0; c < CHANNELS; c++) begin : g_debit_bit
      assign debit_bit[c] = debit[c][b];
    end
    assign burst_command_blocks[b] = |(grant[CHANNELS-1:0] & debit_bit);
  end

  // Remember the last channel chosen
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      last_grant <= '0;
      last_position <= '0;
    end else begin
      last_grant <= grant;
      if (burst_command_valid) begin
        last_position <= grant[PADDED-2:0];
      end
    end
  end

  // Update credits, a refresh wins over a debit
  for (genvar c = 0; c < CHANNELS; c++) begin : g_credit
    assign credit_enable[c] = credit_zero || refresh[c] || grant[c] || !rst_half_n;

    clock_gate u_credit_gate (
      .clk        (clk_half),
      .enable     (credit_enable[c]),
      .test_enable(test_mode),
      .gated_clk  (credit_clk[c])
    );

    always_ff @(posedge credit_clk[c] or negedge rst_half_n) begin
      if (!rst_half_n) begin
        credit[c] <= 4'd0;
      end else if (credit_zero) begin
        credit[c] <= 4'd0;
      end else if (refresh[c]) begin
        credit[c] <= refresh_value[c];
      end else begin
        credit[c] <= credit[c] - {1'b0, debit[c]};
      end
    end
  end

endmodule
