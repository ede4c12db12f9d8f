// kotka-spi4 top level

module kotka_spi4 #(
  parameter int CHANNELS = 32
) (
  input  logic        clk_lane,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [39:0] serdes_rx_symbols,
  output logic [39:0] serdes_tx_symbols,

  output logic [63:0] client_rx_data,
  output logic [13:0] client_rx_header,
  output logic        client_rx_valid,
  input  logic        client_rx_ready,

  input  logic [63:0] client_tx_data,
  input  logic [13:0] client_tx_header,
  input  logic        client_tx_valid,
  output logic        client_tx_ready,
  output logic [7:0]  client_tx_space_channel,
  output logic [4:0]  client_tx_space_blocks,

  output logic        client_half_phase,

  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [7:0]  ring_out_data
);

  localparam int BLOCKS = 512 / CHANNELS;
  localparam int FREE_WIDTH = $clog2(BLOCKS + 1);
  localparam int ARRIVED_WIDTH = FREE_WIDTH + 1;

  // clocks and resets
  logic       clk_lane_gated;
  logic       clk_half;
  logic       clk_qtr;
  logic       clk_ring_muxed;
  logic       rst_lane_n;
  logic       rst_half_n;
  logic       rst_qtr_n;
  logic       rst_ring_n;
  logic [1:0] lane_phase;

  clock_reset u_clock_reset (
    .clk_lane          (clk_lane),
    .rst_n             (rst_n),
    .clk_ring          (clk_ring),
    .ring_rst_n        (ring_rst_n),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .clk_lane_gated    (clk_lane_gated),
    .clk_half          (clk_half),
    .clk_qtr           (clk_qtr),
    .clk_ring_muxed    (clk_ring_muxed),
    .rst_lane_n        (rst_lane_n),
    .rst_half_n        (rst_half_n),
    .rst_qtr_n         (rst_qtr_n),
    .rst_ring_n        (rst_ring_n),
    .lane_phase        (lane_phase),
    .client_half_phase (client_half_phase)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // receive lanes
  logic [31:0] lane_rx_byte;
  logic [3:0]  lane_rx_k;
  logic [3:0]  lane_code_error;
  logic [3:0]  lane_disparity_error;
  logic [3:0]  lane_comma;

  rx_lane u_rx_lane0 (
    .clk                 (clk_lane_gated),
    .rst_n               (rst_lane_n),
    .symbol_in           (serdes_rx_symbols[9:0]),
    .out_byte            (lane_rx_byte[31:24]),
    .out_k               (lane_rx_k[3]),
    .out_code_error      (lane_code_error[0]),
    .out_disparity_error (lane_disparity_error[0]),
    .out_comma           (lane_comma[3])
  );

  rx_lane u_rx_lane1 (
    .clk                 (clk_lane_gated),
    .rst_n               (rst_lane_n),
    .symbol_in           (serdes_rx_symbols[19:10]),
    .out_byte            (lane_rx_byte[23:16]),
    .out_k               (lane_rx_k[2]),
    .out_code_error      (lane_code_error[1]),
    .out_disparity_error (lane_disparity_error[1]),
    .out_comma           (lane_comma[2])
  );

  rx_lane u_rx_lane2 (
    .clk                 (clk_lane_gated),
    .rst_n               (rst_lane_n),
    .symbol_in           (serdes_rx_symbols[29:20]),
    .out_byte            (lane_rx_byte[15:8]),
    .out_k               (lane_rx_k[1]),
    .out_code_error      (lane_code_error[2]),
    .out_disparity_error (lane_disparity_error[2]),
    .out_comma           (lane_comma[1])
  );

  rx_lane u_rx_lane3 (
    .clk                 (clk_lane_gated),
    .rst_n               (rst_lane_n),
    .symbol_in           (serdes_rx_symbols[39:30]),
    .out_byte            (lane_rx_byte[7:0]),
    .out_k               (lane_rx_k[0]),
    .out_code_error      (lane_code_error[3]),
    .out_disparity_error (lane_disparity_error[3]),
    .out_comma           (lane_comma[0])
  );

  // deskew
  logic        deskew_valid;
  logic [31:0] deskew_byte;
  logic [3:0]  deskew_k;
  logic [3:0]  deskew_error;
  logic        lock;
  logic        lock_lost;

  rx_deskew u_rx_deskew (
    .clk       (clk_lane_gated),
    .rst_n     (rst_lane_n),
    .in_byte   (lane_rx_byte),
    .in_k      (lane_rx_k),
    .in_error  ({lane_code_error[0] | lane_disparity_error[0],
                 lane_code_error[1] | lane_disparity_error[1],
                 lane_code_error[2] | lane_disparity_error[2],
                 lane_code_error[3] | lane_disparity_error[3]}),
    .in_comma  (lane_comma),
    .out_valid (deskew_valid),
    .out_byte  (deskew_byte),
    .out_k     (deskew_k),
    .out_error (deskew_error),
    .lock      (lock),
    .lock_lost (lock_lost)
  );

  // receive word layer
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
  logic        pair_received;
  logic [3:0]  cfg_dip4_limit;

  rx_word u_rx_word (
    .clk                 (clk_lane_gated),
    .rst_n               (rst_lane_n),
    .in_valid            (deskew_valid),
    .in_byte             (deskew_byte),
    .in_k                (deskew_k),
    .in_error            (deskew_error),
    .lock                (lock),
    .lock_lost           (lock_lost),
    .cfg_dip4_limit      (cfg_dip4_limit),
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
    .pair_received       (pair_received),
    .event_dip4_error    (event_dip4_error),
    .event_spacing_error (event_spacing_error),
    .dip4_over           (dip4_over)
  );

  // receive buffer
  logic [CHANNELS*FREE_WIDTH-1:0] rx_free_blocks;
  logic [CHANNELS*ARRIVED_WIDTH-1:0] rx_arrived_blocks;
  logic event_fifo_overflow;
  logic event_bad_channel;
  logic event_region_full;
  logic event_missing_sop;
  logic event_missing_eop;

  rx_buffer #(
    .CHANNELS (CHANNELS)
  ) u_rx_buffer (
    .clk_lane            (clk_lane_gated),
    .clk_half            (clk_half),
    .rst_lane_n          (rst_lane_n),
    .rst_half_n          (rst_half_n),
    .test_mode           (test_mode),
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
    .client_rx_ready     (client_rx_ready),
    .client_rx_data      (client_rx_data),
    .client_rx_header    (client_rx_header),
    .client_rx_valid     (client_rx_valid),
    .rx_free_blocks      (rx_free_blocks),
    .rx_arrived_blocks   (rx_arrived_blocks),
    .event_fifo_overflow (event_fifo_overflow),
    .event_bad_channel   (event_bad_channel),
    .event_region_full   (event_region_full),
    .event_missing_sop   (event_missing_sop),
    .event_missing_eop   (event_missing_eop)
  );

  // transmit buffer and scheduler
  logic [CHANNELS*3-1:0] sendable_blocks;
  logic        burst_command_valid;
  logic [7:0]  burst_command_channel;
  logic [2:0]  burst_command_blocks;
  logic        burst_command_ready;
  logic        burst_word_valid;
  logic [63:0] burst_word_data;
  logic        burst_word_first;
  logic [7:0]  burst_word_channel;
  logic        burst_word_sop;
  logic        burst_word_last;
  logic        burst_word_eop;
  logic [2:0]  burst_word_vbytes;
  logic        burst_word_error;
  logic        burst_word_space;
  logic        event_tx_bad_channel;

  tx_buffer #(
    .CHANNELS (CHANNELS)
  ) u_tx_buffer (
    .clk_half              (clk_half),
    .rst_half_n            (rst_half_n),
    .test_mode             (test_mode),
    .client_tx_data        (client_tx_data),
    .client_tx_header      (client_tx_header),
    .client_tx_valid       (client_tx_valid),
    .client_tx_ready       (client_tx_ready),
    .client_tx_space_channel(client_tx_space_channel),
    .client_tx_space_blocks(client_tx_space_blocks),
    .sendable_blocks       (sendable_blocks),
    .burst_command_valid   (burst_command_valid),
    .burst_command_channel (burst_command_channel),
    .burst_command_blocks  (burst_command_blocks),
    .burst_command_ready   (burst_command_ready),
    .burst_word_valid      (burst_word_valid),
    .burst_word_data       (burst_word_data),
    .burst_word_first      (burst_word_first),
    .burst_word_channel    (burst_word_channel),
    .burst_word_sop        (burst_word_sop),
    .burst_word_last       (burst_word_last),
    .burst_word_eop        (burst_word_eop),
    .burst_word_vbytes     (burst_word_vbytes),
    .burst_word_error      (burst_word_error),
    .burst_word_space      (burst_word_space),
    .event_tx_bad_channel  (event_tx_bad_channel)
  );

  logic        credit_toggle;
  logic [3:0]  credit_valid;
  logic [31:0] credit_channel;
  logic [7:0]  credit_status;
  logic        credit_zero;
  logic        cfg_tx_enable;
  logic [3:0]  cfg_maxburst1;
  logic [3:0]  cfg_maxburst2;

  tx_sched #(
    .CHANNELS (CHANNELS)
  ) u_tx_sched (
    .clk_half              (clk_half),
    .rst_half_n            (rst_half_n),
    .test_mode             (test_mode),
    .sendable_blocks       (sendable_blocks),
    .burst_command_ready   (burst_command_ready),
    .burst_command_valid   (burst_command_valid),
    .burst_command_channel (burst_command_channel),
    .burst_command_blocks  (burst_command_blocks),
    .credit_toggle         (credit_toggle),
    .credit_valid          (credit_valid),
    .credit_channel        (credit_channel),
    .credit_status         (credit_status),
    .credit_zero           (credit_zero),
    .cfg_tx_enable         (cfg_tx_enable),
    .cfg_maxburst1         (cfg_maxburst1),
    .cfg_maxburst2         (cfg_maxburst2)
  );

  // transmit word layer
  logic [7:0]  status_out_byte;
  logic        status_out_toggle;
  logic        status_taken_toggle;
  logic [31:0] lane_tx_byte;
  logic [3:0]  lane_tx_k;

  tx_word u_tx_word (
    .clk_lane_gated      (clk_lane_gated),
    .rst_lane_n          (rst_lane_n),
    .clk_half            (clk_half),
    .rst_half_n          (rst_half_n),
    .burst_word_valid    (burst_word_valid),
    .burst_word_data     (burst_word_data),
    .burst_word_first    (burst_word_first),
    .burst_word_channel  (burst_word_channel),
    .burst_word_sop      (burst_word_sop),
    .burst_word_last     (burst_word_last),
    .burst_word_eop      (burst_word_eop),
    .burst_word_vbytes   (burst_word_vbytes),
    .burst_word_error    (burst_word_error),
    .burst_word_space    (burst_word_space),
    .status_out_byte     (status_out_byte),
    .status_out_toggle   (status_out_toggle),
    .status_taken_toggle (status_taken_toggle),
    .pair_received       (pair_received),
    .lane_byte           (lane_tx_byte),
    .lane_k              (lane_tx_k)
  );

  // transmit lanes
  tx_lane u_tx_lane0 (
    .clk_lane_gated (clk_lane_gated),
    .rst_lane_n     (rst_lane_n),
    .in_byte        (lane_tx_byte[31:24]),
    .in_k           (lane_tx_k[3]),
    .symbol_out     (serdes_tx_symbols[9:0])
  );

  tx_lane u_tx_lane1 (
    .clk_lane_gated (clk_lane_gated),
    .rst_lane_n     (rst_lane_n),
    .in_byte        (lane_tx_byte[23:16]),
    .in_k           (lane_tx_k[2]),
    .symbol_out     (serdes_tx_symbols[19:10])
  );

  tx_lane u_tx_lane2 (
    .clk_lane_gated (clk_lane_gated),
    .rst_lane_n     (rst_lane_n),
    .in_byte        (lane_tx_byte[15:8]),
    .in_k           (lane_tx_k[1]),
    .symbol_out     (serdes_tx_symbols[29:20])
  );

  tx_lane u_tx_lane3 (
    .clk_lane_gated (clk_lane_gated),
    .rst_lane_n     (rst_lane_n),
    .in_byte        (lane_tx_byte[7:0]),
    .in_k           (lane_tx_k[0]),
    .symbol_out     (serdes_tx_symbols[39:30])
  );

  // status engine
  logic [11:0] cfg_loopmax;
  logic [3:0]  cfg_dip2_lose;
  logic [3:0]  cfg_dip2_regain;
  logic        calendar_write;
  logic        calendar_select_tx;
  logic [6:0]  calendar_slot;
  logic [7:0]  calendar_data;
  logic [7:0]  calendar_read_data;
  logic        status_sync;
  logic        framing_only;
  logic        event_status_overflow;
  logic        event_dip2_error_toggle;
  logic        event_sync_loss_toggle;

  status_engine #(
    .CHANNELS (CHANNELS)
  ) u_status_engine (
    .clk_lane_gated          (clk_lane_gated),
    .clk_half                (clk_half),
    .clk_qtr                 (clk_qtr),
    .rst_lane_n              (rst_lane_n),
    .rst_half_n              (rst_half_n),
    .rst_qtr_n               (rst_qtr_n),
    .test_mode               (test_mode),
    .status_byte_valid       (status_byte_valid),
    .status_byte             (status_byte),
    .lock                    (lock),
    .dip4_over               (dip4_over),
    .rx_free_blocks          (rx_free_blocks),
    .rx_arrived_blocks       (rx_arrived_blocks),
    .cfg_maxburst1           (cfg_maxburst1),
    .cfg_maxburst2           (cfg_maxburst2),
    .cfg_loopmax             (cfg_loopmax),
    .cfg_dip2_lose           (cfg_dip2_lose),
    .cfg_dip2_regain         (cfg_dip2_regain),
    .calendar_write          (calendar_write),
    .calendar_select_tx      (calendar_select_tx),
    .calendar_slot           (calendar_slot),
    .calendar_data           (calendar_data),
    .calendar_read_data      (calendar_read_data),
    .status_out_byte         (status_out_byte),
    .status_out_toggle       (status_out_toggle),
    .status_taken_toggle     (status_taken_toggle),
    .credit_toggle           (credit_toggle),
    .credit_valid            (credit_valid),
    .credit_channel          (credit_channel),
    .credit_status           (credit_status),
    .credit_zero             (credit_zero),
    .status_sync             (status_sync),
    .framing_only            (framing_only),
    .event_status_overflow   (event_status_overflow),
    .event_dip2_error_toggle (event_dip2_error_toggle),
    .event_sync_loss_toggle  (event_sync_loss_toggle)
  );

  // register ring
  reg_ring #(
    .CHANNELS (CHANNELS)
  ) u_reg_ring (
    .clk_ring_muxed          (clk_ring_muxed),
    .rst_ring_n              (rst_ring_n),
    .clk_half                (clk_half),
    .rst_half_n              (rst_half_n),
    .clk_lane_gated          (clk_lane_gated),
    .rst_lane_n              (rst_lane_n),
    .test_mode               (test_mode),
    .ring_in_valid           (ring_in_valid),
    .ring_in_start           (ring_in_start),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_start          (ring_out_start),
    .ring_out_data           (ring_out_data),
    .code_error              (lane_code_error),
    .disparity_error         (lane_disparity_error),
    .event_dip4_error        (event_dip4_error),
    .event_spacing_error     (event_spacing_error),
    .event_fifo_overflow     (event_fifo_overflow),
    .event_status_overflow   (event_status_overflow),
    .lock_lost               (lock_lost),
    .event_bad_channel       (event_bad_channel),
    .event_region_full       (event_region_full),
    .event_missing_sop       (event_missing_sop),
    .event_missing_eop       (event_missing_eop),
    .event_tx_bad_channel    (event_tx_bad_channel),
    .event_dip2_error_toggle (event_dip2_error_toggle),
    .event_sync_loss_toggle  (event_sync_loss_toggle),
    .lock                    (lock),
    .status_sync             (status_sync),
    .framing_only            (framing_only),
    .dip4_over               (dip4_over),
    .calendar_write          (calendar_write),
    .calendar_select_tx      (calendar_select_tx),
    .calendar_slot           (calendar_slot),
    .calendar_data           (calendar_data),
    .calendar_read_data      (calendar_read_data),
    .cfg_tx_enable           (cfg_tx_enable),
    .cfg_maxburst1           (cfg_maxburst1),
    .cfg_maxburst2           (cfg_maxburst2),
    .cfg_loopmax             (cfg_loopmax),
    .cfg_dip2_lose           (cfg_dip2_lose),
    .cfg_dip2_regain         (cfg_dip2_regain),
    .cfg_dip4_limit          (cfg_dip4_limit)
  );

endmodule
