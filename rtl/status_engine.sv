// Calendar and status engine

module status_engine #(
  parameter  int CHANNELS      = 64,
  localparam int FREE_WIDTH    = $clog2(512 / CHANNELS + 1),
  localparam int ARRIVED_WIDTH = FREE_WIDTH + 1
) (
  input  logic                           clk_lane_gated,
  input  logic                           clk_half,
  input  logic                           clk_qtr,
  input  logic                           rst_lane_n,
  input  logic                           rst_half_n,
  input  logic                           rst_qtr_n,
  input  logic                           test_mode,

  input  logic                           status_byte_valid,
  input  logic [7:0]                     status_byte,
  input  logic                           lock,
  input  logic                           dip4_over,
  input  logic [CHANNELS*FREE_WIDTH-1:0] rx_free_blocks,
  input  logic [CHANNELS*ARRIVED_WIDTH-1:0] rx_arrived_blocks,

  input  logic [3:0]                     cfg_maxburst1,
  input  logic [3:0]                     cfg_maxburst2,
  input  logic [11:0]                    cfg_loopmax,
  input  logic [3:0]                     cfg_dip2_lose,
  input  logic [3:0]                     cfg_dip2_regain,

  input  logic                           calendar_write,
  input  logic                           calendar_select_tx,
  input  logic [6:0]                     calendar_slot,
  input  logic [7:0]                     calendar_data,
  output logic [7:0]                     calendar_read_data,

  output logic [7:0]                     status_out_byte,
  output logic                           status_out_toggle,
  input  logic                           status_taken_toggle,

  output logic                           credit_toggle,
  output logic [3:0]                     credit_valid,
  output logic [31:0]                    credit_channel,
  output logic [7:0]                     credit_status,
  output logic                           credit_zero,

  output logic                           status_sync,
  output logic                           framing_only,
  output logic                           event_status_overflow,
  output logic                           event_dip2_error_toggle,
  output logic                           event_sync_loss_toggle
);

  logic        locked;
  logic        dip4_over_qtr;
  logic        send_frames;
  logic [7:0]  rx_calendar_read;
  logic [7:0]  tx_calendar_read;
  logic [19:0] rx_calendar_group;
  logic [31:0] rx_calendar_channels;
  logic [19:0] tx_calendar_group;
  logic [31:0] tx_calendar_channels;

  // Sample the lane-domain levels
  // Both reset to the framing-only state, so the first byte after reset
  // carries framing only whatever the lane domain shows.
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      locked <= 1'b0;
      dip4_over_qtr <= 1'b1;
    end else begin
      locked <= lock;
      dip4_over_qtr <= dip4_over;
    end
  end

  assign send_frames = locked && !dip4_over_qtr;

  // Calendars
  status_calendar #(
    .CHANNELS(CHANNELS)
  ) u_rx_calendar (
    .clk_half     (clk_half),
    .rst_half_n   (rst_half_n),
    .test_mode    (test_mode),
    .write        (calendar_write && !calendar_select_tx),
    .slot         (calendar_slot),
    .data         (calendar_data),
    .read_data    (rx_calendar_read),
    .read_group   (rx_calendar_group),
    .read_channels(rx_calendar_channels)
  );

  status_calendar #(
    .CHANNELS(CHANNELS)
  ) u_tx_calendar (
    .clk_half     (clk_half),
    .rst_half_n   (rst_half_n),
    .test_mode    (test_mode),
    .write        (calendar_write && calendar_select_tx),
    .slot         (calendar_slot),
    .data         (calendar_data),
    .read_data    (tx_calendar_read),
    .read_group   (tx_calendar_group),
    .read_channels(tx_calendar_channels)
  );

  assign calendar_read_data = calendar_select_tx ? tx_calendar_read : rx_calendar_read;

  // Send the receive status
  status_sender #(
    .CHANNELS(CHANNELS)
  ) u_sender (
    .clk_qtr            (clk_qtr),
    .rst_qtr_n          (rst_qtr_n),
    .test_mode          (test_mode),
    .send_frames        (send_frames),
    .status_taken_toggle(status_taken_toggle),
    .status_out_byte    (status_out_byte),
    .status_out_toggle  (status_out_toggle),
    .framing_only       (framing_only),
    .calendar_group     (rx_calendar_group),
    .calendar_channels  (rx_calendar_channels),
    .rx_free_blocks     (rx_free_blocks),
    .rx_arrived_blocks  (rx_arrived_blocks),
    .cfg_maxburst1      (cfg_maxburst1),
    .cfg_maxburst2      (cfg_maxburst2),
    .cfg_loopmax        (cfg_loopmax)
  );

  // Receive the transmit status
  status_receiver #(
    .CHANNELS(CHANNELS)
  ) u_receiver (
    .clk_lane_gated         (clk_lane_gated),
    .rst_lane_n             (rst_lane_n),
    .clk_qtr                (clk_qtr),
    .rst_qtr_n              (rst_qtr_n),
    .test_mode              (test_mode),
    .status_byte_valid      (status_byte_valid),
    .status_byte            (status_byte),
    .event_status_overflow  (event_status_overflow),
    .locked                 (locked),
    .cfg_dip2_lose          (cfg_dip2_lose),
    .cfg_dip2_regain        (cfg_dip2_regain),
    .calendar_group         (tx_calendar_group),
    .calendar_channels      (tx_calendar_channels),
    .credit_toggle          (credit_toggle),
    .credit_valid           (credit_valid),
    .credit_channel         (credit_channel),
    .credit_status          (credit_status),
    .credit_zero            (credit_zero),
    .status_sync            (status_sync),
    .event_dip2_error_toggle(event_dip2_error_toggle),
    .event_sync_loss_toggle (event_sync_loss_toggle)
  );

endmodule
