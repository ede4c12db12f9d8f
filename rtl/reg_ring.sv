// Register ring node and registers

module reg_ring #(
  parameter int CHANNELS = 64
) (
  input  logic        clk_ring_muxed,
  input  logic        rst_ring_n,
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        clk_lane_gated,
  input  logic        rst_lane_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [7:0]  ring_out_data,

  input  logic [3:0]  code_error,
  input  logic [3:0]  disparity_error,
  input  logic        event_dip4_error,
  input  logic        event_spacing_error,
  input  logic        event_fifo_overflow,
  input  logic        event_status_overflow,
  input  logic        lock_lost,
  input  logic        event_bad_channel,
  input  logic        event_region_full,
  input  logic        event_missing_sop,
  input  logic        event_missing_eop,
  input  logic        event_tx_bad_channel,
  input  logic        event_dip2_error_toggle,
  input  logic        event_sync_loss_toggle,

  input  logic        lock,
  input  logic        status_sync,
  input  logic        framing_only,
  input  logic        dip4_over,

  output logic        calendar_write,
  output logic        calendar_select_tx,
  output logic [6:0]  calendar_slot,
  output logic [7:0]  calendar_data,
  input  logic [7:0]  calendar_read_data,

  output logic        cfg_tx_enable,
  output logic [3:0]  cfg_maxburst1,
  output logic [3:0]  cfg_maxburst2,
  output logic [11:0] cfg_loopmax,
  output logic [3:0]  cfg_dip2_lose,
  output logic [3:0]  cfg_dip2_regain,
  output logic [3:0]  cfg_dip4_limit
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    HANDSHAKE,
    WAIT,
    RESPOND,
    SEND
  } node_state_t;

  localparam logic [1:0] STATUS_DONE    = 2'b00;
  localparam logic [1:0] STATUS_RESET   = 2'b01;
  localparam logic [1:0] STATUS_ADDRESS = 2'b10;

  // Ring side
  node_state_t state;
  logic [2:0]  in_count;
  logic        in_mine;
  logic        in_take;
  logic        request_write;
  logic [47:0] request_word;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        request_done;
  logic        address_known;
  logic        request;
  logic        handed_write;
  logic [15:0] handed_address;
  logic [11:0] handed_data;
  logic        acknowledge_ring;
  logic        half_ready_ring;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic [2:0]  send_index;
  logic [7:0]  send_byte;
  logic        start_mine;
  logic        pass_byte;
  logic        output_free;
  logic [2:0]  out_count;

  logic [8:0]  pass_entry [8];
  logic [3:0]  pass_write;
  logic [3:0]  pass_read;
  logic        pass_empty;
  logic        pass_push;
  logic        pass_pop;
  logic        sending;

  // Half side
  logic        request_half;
  logic        armed;
  logic        acknowledge_half;
  logic        access;
  logic        write_access;
  logic        half_alive;
  logic        half_settled;
  logic [31:0] read_value;
  logic [31:0] read_data_half;
  logic [11:0] clear_strobe;
  logic [11:0] clear_next;
  logic [15:0] counter [12];
  logic        dip2_error_copy;
  logic        sync_loss_copy;
  logic        dip2_error_event;
  logic        sync_loss_event;

  logic        control_enable;
  logic        maxburst_enable;
  logic        loopmax_enable;
  logic        sync_enable;
  logic        control_clk;
  logic        maxburst_clk;
  logic        loopmax_clk;
  logic        sync_clk;

  // Frame the input bytes
  // A frame for node 0 that arrives while a request is in progress is
  // taken off the ring without a response, because the master must wait.
  assign start_mine = (ring_in_data[3:0] == 4'd0) && !ring_in_data[6];
  assign pass_byte  = ring_in_valid && (ring_in_start ? !start_mine : !(in_mine && in_count != 3'd0 && in_count != 3'd7));
  assign request_done = ring_in_valid && !ring_in_start && in_take && (in_count == 3'd6);

  always_ff @(posedge clk_ring_muxed or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      in_count <= 3'd0;
      in_mine <= 1'b0;
      in_take <= 1'b0;
    end else if (ring_in_valid) begin
      if (ring_in_start) begin
        in_count <= 3'd1;
        in_mine <= start_mine;
        in_take <= start_mine && (state == IDLE);
      end else if (in_count != 3'd0 && in_count != 3'd7) begin
        in_count <= in_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_ring_muxed) begin
    if (ring_in_valid && ring_in_start && start_mine && state == IDLE) begin
      request_write <= ring_in_data[7];
    end
    if (ring_in_valid && !ring_in_start && in_take && in_count != 3'd0 && in_count != 3'd7) begin
      request_word <= {request_word[39:0], ring_in_data};
    end
  end

  assign request_address = request_word[47:32];
  assign request_data    = request_word[31:0];

  // Decode the address
  always_comb begin
    address_known = 1'b0;
    if (request_address <= 16'h0005) begin
      address_known = 1'b1;
    end
    if (request_address >= 16'h0010 && request_address <= 16'h001B) begin
      address_known = 1'b1;
    end
    if (request_address[15:8] == 8'h01) begin
      address_known = 1'b1;
    end
  end

  // Synchronize the handshake and the half reset state
  sync_2ff u_acknowledge_sync (
    .clk  (clk_ring_muxed),
    .rst_n(rst_ring_n),
    .d    (acknowledge_half),
    .q    (acknowledge_ring)
  );

  sync_2ff u_half_ready_sync (
    .clk  (clk_ring_muxed),
    .rst_n(rst_ring_n),
    .d    (half_alive),
    .q    (half_ready_ring)
  );

  sync_2ff u_request_sync (
    .clk  (clk_half),
    .rst_n(rst_half_n),
    .d    (request),
    .q    (request_half)
  );

  // Run the request
  always_ff @(posedge clk_ring_muxed or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      state <= IDLE;
      request <= 1'b0;
      send_index <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request_done) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!address_known || !half_ready_ring) begin
            state <= RESPOND;
          end else begin
            state <= HANDSHAKE;
          end
        end
        HANDSHAKE: begin
          if (!half_ready_ring) begin
            state <= RESPOND;
          end else if (!acknowledge_ring) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_ring || !half_ready_ring) begin
            request <= 1'b0;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (output_free) begin
            send_index <= 3'd0;
            state <= SEND;
          end
        end
        SEND: begin
          if (send_index == 3'd6) begin
            state <= IDLE;
          end else begin
            send_index <= send_index + 3'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hand the access to the half domain
  // The fields are copied as the request rises and held, with no ring reset, until the next request
  // rises. An access cut by ring_rst_n then completes as the access it was, because the half domain
  // sees the request fall within two clk_half edges, long before the node can take and raise another.
  always_ff @(posedge clk_ring_muxed) begin
    if (state == HANDSHAKE && half_ready_ring && !acknowledge_ring) begin
      handed_write <= request_write;
      handed_address <= request_address;
      handed_data <= request_data[11:0];
    end
  end

  always_ff @(posedge clk_ring_muxed) begin
    if (state == DECODE || state == HANDSHAKE || state == WAIT) begin
      if (state == DECODE && !address_known) begin
        response_status <= STATUS_ADDRESS;
        response_data <= request_write ? request_data : 32'd0;
      end else if (!half_ready_ring) begin
        response_status <= STATUS_RESET;
        response_data <= request_write ? request_data : 32'd0;
      end else if (state == WAIT && acknowledge_ring) begin
        response_status <= STATUS_DONE;
        response_data <= request_write ? request_data : read_data_half;
      end
    end
  end

  // Select the response byte
  always_comb begin
    case (send_index)
      3'd0:    send_byte = {request_write, 1'b1, response_status, 4'd0};
      3'd1:    send_byte = request_address[15:8];
      3'd2:    send_byte = request_address[7:0];
      3'd3:    send_byte = response_data[31:24];
      3'd4:    send_byte = response_data[23:16];
      3'd5:    send_byte = response_data[15:8];
      default: send_byte = response_data[7:0];
    endcase
  end

  // Queue passed bytes while the response goes out
  // The response starts only with the queue empty and no passed frame half
  // sent, so at most seven bytes wait behind it.
  assign sending    = (state == SEND);
  assign pass_empty = (pass_write == pass_read);
  assign pass_push  = pass_byte && (sending || !pass_empty);
  assign pass_pop   = !sending && !pass_empty;
  assign output_free = pass_empty && (out_count == 3'd0);

  always_ff @(posedge clk_ring_muxed or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      pass_write <= 4'd0;
      pass_read <= 4'd0;
    end else begin
      if (pass_push) begin
        pass_write <= pass_write + 4'd1;
      end
      if (pass_pop) begin
        pass_read <= pass_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_ring_muxed) begin
    if (pass_push) begin
      pass_entry[pass_write[2:0]] <= {ring_in_start, ring_in_data};
    end
  end

  // Drive the ring output
  always_ff @(posedge clk_ring_muxed or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
      out_count <= 3'd0;
    end else if (sending) begin
      ring_out_valid <= 1'b1;
      ring_out_start <= (send_index == 3'd0);
    end else if (pass_pop) begin
      ring_out_valid <= 1'b1;
      ring_out_start <= pass_entry[pass_read[2:0]][8];
      if (pass_entry[pass_read[2:0]][8]) begin
        out_count <= 3'd1;
      end else if (out_count != 3'd0) begin
        out_count <= (out_count == 3'd6) ? 3'd0 : out_count + 3'd1;
      end
    end else if (pass_byte) begin
      ring_out_valid <= 1'b1;
      ring_out_start <= ring_in_start;
      if (ring_in_start) begin
        out_count <= 3'd1;
      end else if (out_count != 3'd0) begin
        out_count <= (out_count == 3'd6) ? 3'd0 : out_count + 3'd1;
      end
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring_muxed) begin
    if (sending) begin
      ring_out_data <= send_byte;
    end else if (pass_pop) begin
      ring_out_data <= pass_entry[pass_read[2:0]][7:0];
    end else if (pass_byte) begin
      ring_out_data <= ring_in_data;
    end
  end

  // Take the request in the half domain
  // The request is acted on only after it has been seen low since the half
  // domain left reset and the synchronizer refilled, so a request abandoned
  // during the reset is never done.
  assign access       = request_half && armed && !acknowledge_half;
  assign write_access = access && handed_write;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      half_alive <= 1'b0;
      half_settled <= 1'b0;
      armed <= 1'b0;
      acknowledge_half <= 1'b0;
      clear_strobe <= '0;
    end else begin
      half_alive <= 1'b1;
      half_settled <= half_alive;
      clear_strobe <= clear_next;
      if (!request_half) begin
        armed <= half_settled;
        acknowledge_half <= 1'b0;
      end else if (access) begin
        acknowledge_half <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (access) begin
      read_data_half <= read_value;
    end
  end

  // Strobe counter clears for one half cycle
  always_comb begin
    for (int k = 0; k < 12; k++) begin
      clear_next[k] = write_access && (handed_address == 16'h0010 + 16'(k));
    end
  end

  // Read the addressed register
  always_comb begin
    read_value = 32'd0;
    case (handed_address)
      16'h0000: read_value = {16'h4B53, 8'h00, 8'(CHANNELS)};
      16'h0001: read_value = {31'd0, cfg_tx_enable};
      16'h0002: read_value = {24'd0, cfg_maxburst2, cfg_maxburst1};
      16'h0003: read_value = {20'd0, cfg_loopmax};
      16'h0004: read_value = {20'd0, cfg_dip4_limit, cfg_dip2_regain, cfg_dip2_lose};
      16'h0005: read_value = {28'd0, dip4_over, framing_only, status_sync, lock};
      default: begin
        for (int index = 0; index < 12; index++) begin
          if (handed_address == 16'h0010 + 16'(index)) begin
            read_value = {16'd0, counter[index]};
          end
        end
        if (handed_address[15:8] == 8'h01) begin
          read_value = {24'd0, calendar_read_data};
        end
      end
    endcase
  end

  // Write the calendars
  assign calendar_write     = write_access && (handed_address[15:8] == 8'h01);
  assign calendar_select_tx = handed_address[7];
  assign calendar_slot      = handed_address[6:0];
  assign calendar_data      = handed_data[7:0];

  // Write the configuration, one gated register each
  // The gates stay open while the half domain is in reset, so that its clock
  // edges load the reset values even where rst_half_n is low from power-up
  // and never falls. The other gated registers with a reset do the same.
  assign control_enable  = (write_access && (handed_address == 16'h0001)) || !rst_half_n;
  assign maxburst_enable = (write_access && (handed_address == 16'h0002)) || !rst_half_n;
  assign loopmax_enable  = (write_access && (handed_address == 16'h0003)) || !rst_half_n;
  assign sync_enable     = (write_access && (handed_address == 16'h0004)) || !rst_half_n;

  clock_gate u_control_gate (
    .clk        (clk_half),
    .enable     (control_enable),
    .test_enable(test_mode),
    .gated_clk  (control_clk)
  );

  clock_gate u_maxburst_gate (
    .clk        (clk_half),
    .enable     (maxburst_enable),
    .test_enable(test_mode),
    .gated_clk  (maxburst_clk)
  );

  clock_gate u_loopmax_gate (
    .clk        (clk_half),
    .enable     (loopmax_enable),
    .test_enable(test_mode),
    .gated_clk  (loopmax_clk)
  );

  clock_gate u_sync_gate (
    .clk        (clk_half),
    .enable     (sync_enable),
    .test_enable(test_mode),
    .gated_clk  (sync_clk)
  );

  always_ff @(posedge control_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      cfg_tx_enable <= 1'b1;
    end else begin
      cfg_tx_enable <= handed_data[0];
    end
  end

  always_ff @(posedge maxburst_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      cfg_maxburst1 <= 4'd8;
      cfg_maxburst2 <= 4'd4;
    end else begin
      cfg_maxburst1 <= handed_data[3:0];
      cfg_maxburst2 <= handed_data[7:4];
    end
  end

  always_ff @(posedge loopmax_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      cfg_loopmax <= 12'h100;
    end else begin
      cfg_loopmax <= handed_data[11:0];
    end
  end

  always_ff @(posedge sync_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      cfg_dip2_lose <= 4'd4;
      cfg_dip2_regain <= 4'd2;
      cfg_dip4_limit <= 4'd4;
    end else begin
      cfg_dip2_lose <= handed_data[3:0];
      cfg_dip2_regain <= handed_data[7:4];
      cfg_dip4_limit <= handed_data[11:8];
    end
  end

  // Count lane-domain events
  ring_counter #(
    .INCREMENT_WIDTH(3)
  ) u_code_errors (
    .clk      (clk_lane_gated),
    .rst_n    (rst_lane_n),
    .clear    (clear_strobe[0]),
    .increment(3'(code_error[0]) + 3'(code_error[1]) + 3'(code_error[2]) + 3'(code_error[3])),
    .count    (counter[0])
  );

  ring_counter #(
    .INCREMENT_WIDTH(3)
  ) u_disparity_errors (
    .clk      (clk_lane_gated),
    .rst_n    (rst_lane_n),
    .clear    (clear_strobe[1]),
    .increment(3'(disparity_error[0]) + 3'(disparity_error[1]) + 3'(disparity_error[2]) + 3'(disparity_error[3])),
    .count    (counter[1])
  );

  ring_counter u_dip4_errors (
    .clk      (clk_lane_gated),
    .rst_n    (rst_lane_n),
    .clear    (clear_strobe[2]),
    .increment(event_dip4_error),
    .count    (counter[2])
  );

  ring_counter #(
    .INCREMENT_WIDTH(2)
  ) u_spacing_errors (
    .clk      (clk_lane_gated),
    .rst_n    (rst_lane_n),
    .clear    (clear_strobe[3]),
    .increment(2'(event_spacing_error) + 2'(event_fifo_overflow) + 2'(event_status_overflow)),
    .count    (counter[3])
  );

  ring_counter u_lock_losses (
    .clk      (clk_lane_gated),
    .rst_n    (rst_lane_n),
    .clear    (clear_strobe[10]),
    .increment(lock_lost),
    .count    (counter[10])
  );

  // Count half-domain events
  ring_counter u_rx_bad_channel (
    .clk      (clk_half),
    .rst_n    (rst_half_n),
    .clear    (clear_strobe[4]),
    .increment(event_bad_channel),
    .count    (counter[4])
  );

  ring_counter u_rx_region_full (
    .clk      (clk_half),
    .rst_n    (rst_half_n),
    .clear    (clear_strobe[5]),
    .increment(event_region_full),
    .count    (counter[5])
  );

  ring_counter u_rx_missing_sop (
    .clk      (clk_half),
    .rst_n    (rst_half_n),
    .clear    (clear_strobe[6]),
    .increment(event_missing_sop),
    .count    (counter[6])
  );

  ring_counter u_rx_missing_eop (
    .clk      (clk_half),
    .rst_n    (rst_half_n),
    .clear    (clear_strobe[7]),
    .increment(event_missing_eop),
    .count    (counter[7])
  );

  ring_counter u_tx_bad_channel (
    .clk      (clk_half),
    .rst_n    (rst_half_n),
    .clear    (clear_strobe[11]),
    .increment(event_tx_bad_channel),
    .count    (counter[11])
  );

  // Count the status engine's toggles
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      dip2_error_copy <= 1'b0;
      sync_loss_copy <= 1'b0;
    end else begin
      dip2_error_copy <= event_dip2_error_toggle;
      sync_loss_copy <= event_sync_loss_toggle;
    end
  end

  assign dip2_error_event = (event_dip2_error_toggle != dip2_error_copy);
  assign sync_loss_event  = (event_sync_loss_toggle != sync_loss_copy);

  ring_counter u_dip2_errors (
    .clk      (clk_half),
    .rst_n    (rst_half_n),
    .clear    (clear_strobe[8]),
    .increment(dip2_error_event),
    .count    (counter[8])
  );

  ring_counter u_sync_losses (
    .clk      (clk_half),
    .rst_n    (rst_half_n),
    .clear    (clear_strobe[9]),
    .increment(sync_loss_event),
    .count    (counter[9])
  );

endmodule
