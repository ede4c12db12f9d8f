// Transmit word layer

module tx_word (
  input  logic        clk_lane_gated,
  input  logic        rst_lane_n,
  input  logic        clk_half,
  input  logic        rst_half_n,

  input  logic        burst_word_valid,
  input  logic [63:0] burst_word_data,
  input  logic        burst_word_first,
  input  logic [7:0]  burst_word_channel,
  input  logic        burst_word_sop,
  input  logic        burst_word_last,
  input  logic        burst_word_eop,
  input  logic [2:0]  burst_word_vbytes,
  input  logic        burst_word_error,
  output logic        burst_word_space,

  input  logic [7:0]  status_out_byte,
  input  logic        status_out_toggle,
  output logic        status_taken_toggle,
  input  logic        pair_received,

  output logic [31:0] lane_byte,
  output logic [3:0]  lane_k
);

  localparam int FIFO_DEPTH = 8;
  localparam int QUEUE_DEPTH = 8;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_PAD = 2'd2;
  localparam logic [1:0] KIND_IDLE_MARKER = 2'd3;

  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_2 = 8'h5C;
  localparam logic [7:0] K28_4 = 8'h9C;
  localparam logic [7:0] K28_5 = 8'hBC;

  // Burst word FIFO
  logic [63:0] fifo_data [FIFO_DEPTH];
  logic        fifo_first [FIFO_DEPTH];
  logic [7:0]  fifo_channel [FIFO_DEPTH];
  logic        fifo_sop [FIFO_DEPTH];
  logic        fifo_last [FIFO_DEPTH];
  logic        fifo_eop [FIFO_DEPTH];
  logic [2:0]  fifo_vbytes [FIFO_DEPTH];
  logic        fifo_error [FIFO_DEPTH];
  logic [3:0]  fifo_write_pointer;
  logic [3:0]  fifo_write_next;
  logic [3:0]  fifo_read_pointer;
  logic        fifo_nonempty;
  logic [2:0]  head;

  // Word queue in line order
  logic [15:0] queue_word [QUEUE_DEPTH];
  logic [1:0]  queue_kind [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic [3:0]  queue_after_pop;
  logic        queue_starved;
  logic        queue_pop;

  // Burst framing
  logic        in_burst;
  logic [1:0]  pending_eops;
  logic [15:0] dip_acc;
  logic        room;
  logic        push_pair;
  logic        push_entry;
  logic [2:0]  push_count;
  logic [15:0] push_word [4];
  logic [1:0]  push_kind [4];
  logic [2:0]  entry_words;
  logic [15:0] entry_word [4];
  logic [15:0] entry_acc;
  logic [1:0]  entry_eops;
  logic        start_burst;
  logic [15:0] control_raw;
  logic [15:0] control_acc;
  logic [3:0]  control_dip;

  // Line output
  logic [9:0]  cycle_count;
  logic        align;
  logic [2:0]  status_gap;
  logic signed [5:0] status_due;
  logic signed [5:0] status_late;
  logic [1:0]  status_releases;
  logic        status_released;
  logic        status_paced;
  logic        status_ready;
  logic        status_send;
  logic [15:0] out_word [2];
  logic [1:0]  out_kind [2];
  logic [15:0] line_word [2];
  logic [1:0]  line_k [2];

  // DIP-4 fold of the accumulator
  function automatic logic [3:0] dip4_fold(input logic [15:0] acc);
    return acc[15:12] ^ acc[11:8] ^ acc[7:4] ^ acc[3:0];
  endfunction

  function automatic logic [15:0] rotate_left(input logic [15:0] value);
    return {value[14:0], value[15]};
  endfunction

  // Write the FIFO on clk_half
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      fifo_write_pointer <= 4'd0;
      burst_word_space <= 1'b0;
    end else begin
      fifo_write_pointer <= fifo_write_next;
      burst_word_space <= (fifo_write_next - fifo_read_pointer) <= 4'(FIFO_DEPTH - 4);
    end
  end

  assign fifo_write_next = fifo_write_pointer + 4'(burst_word_valid);

  always_ff @(posedge clk_half) begin
    if (burst_word_valid) begin
      fifo_data[fifo_write_pointer[2:0]] <= burst_word_data;
      fifo_first[fifo_write_pointer[2:0]] <= burst_word_first;
      fifo_channel[fifo_write_pointer[2:0]] <= burst_word_channel;
      fifo_sop[fifo_write_pointer[2:0]] <= burst_word_sop;
      fifo_last[fifo_write_pointer[2:0]] <= burst_word_last;
      fifo_eop[fifo_write_pointer[2:0]] <= burst_word_eop;
      fifo_vbytes[fifo_write_pointer[2:0]] <= burst_word_vbytes;
      fifo_error[fifo_write_pointer[2:0]] <= burst_word_error;
    end
  end

  // Read the FIFO head on clk_lane
  assign fifo_nonempty = fifo_write_pointer != fifo_read_pointer;
  assign head = fifo_read_pointer[2:0];

  // Count the alignment cycles
  // The output register resets to an alignment cycle, which is cycle 0.
  assign align = cycle_count == 10'd0;

  always_ff @(posedge clk_lane_gated or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      cycle_count <= 10'd1;
    end else begin
      cycle_count <= cycle_count + 10'd1;
    end
  end

  // Leave room in the queue for the largest unit
  // The queue is empty only in the first cycle after reset, which sends an
  // idle pair of its own while the producer fills the queue.
  assign queue_starved = queue_count < 4'd2;
  assign queue_pop = !align && !queue_starved;
  assign queue_after_pop = queue_pop ? queue_count - 4'd2 : queue_count;
  assign room = queue_after_pop <= 4'(QUEUE_DEPTH - 4);
  assign push_entry = room && in_burst && fifo_nonempty;
  assign push_pair = room && !in_burst;
  assign start_burst = fifo_nonempty && fifo_first[head];

  // Cut the last entry of a packet to its valid bytes
  always_comb begin
    entry_words = 3'd4;
    if (fifo_last[head] && fifo_eop[head] && (fifo_vbytes[head] != 3'd0)) begin
      entry_words = {1'b0, fifo_vbytes[head][2:1]} + 3'(fifo_vbytes[head][0]);
    end
  end

  always_comb begin
    entry_word[0] = fifo_data[head][63:48];
    entry_word[1] = fifo_data[head][47:32];
    entry_word[2] = fifo_data[head][31:16];
    entry_word[3] = fifo_data[head][15:0];
    if (fifo_last[head] && fifo_eop[head] && fifo_vbytes[head][0]) begin
      entry_word[fifo_vbytes[head][2:1]][7:0] = 8'h00;
    end
  end

  always_comb begin
    if (!fifo_eop[head]) begin
      entry_eops = 2'b00;
    end else if (fifo_error[head]) begin
      entry_eops = 2'b01;
    end else if (fifo_vbytes[head][0]) begin
      entry_eops = 2'b11;
    end else begin
      entry_eops = 2'b10;
    end
  end

  // Fold the entry's payload words into DIP-4
  always_comb begin
    entry_acc = dip_acc;
    for (int w = 0; w < 4; w++) begin
      if (3'(w) < entry_words) begin
        entry_acc = rotate_left(entry_acc) ^ entry_word[w];
      end
    end
  end

  // Build the control word
  assign control_raw = start_burst
                       ? {1'b1, pending_eops, fifo_sop[head], fifo_channel[head], 4'hF}
                       : {1'b0, pending_eops, 1'b0, 8'h00, 4'hF};
  assign control_acc = rotate_left(dip_acc) ^ control_raw;
  assign control_dip = dip4_fold(control_acc);

  // Choose the words to push
  always_comb begin
    push_count = 3'd0;
    for (int w = 0; w < 4; w++) begin
      push_word[w] = entry_word[w];
      push_kind[w] = KIND_DATA;
    end
    if (push_pair) begin
      push_count = 3'd2;
      push_word[0] = 16'h0000;
      push_kind[0] = start_burst ? KIND_MARKER : KIND_IDLE_MARKER;
      push_word[1] = {control_raw[15:4], control_dip};
    end else if (push_entry) begin
      push_count = entry_words;
      if (entry_words == 3'd1) begin
        push_count = 3'd2;
        push_word[1] = {K28_0, K28_0};
        push_kind[1] = KIND_PAD;
      end
    end
  end

  // Track the burst and its end
  always_ff @(posedge clk_lane_gated or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      in_burst <= 1'b0;
      pending_eops <= 2'b00;
      dip_acc <= 16'h0000;
      fifo_read_pointer <= 4'd0;
    end else begin
      if (push_pair) begin
        in_burst <= start_burst;
        pending_eops <= 2'b00;
        dip_acc <= 16'h0000;
      end else if (push_entry) begin
        dip_acc <= entry_acc;
        fifo_read_pointer <= fifo_read_pointer + 4'd1;
        if (fifo_last[head]) begin
          in_burst <= 1'b0;
          pending_eops <= entry_eops;
        end
      end
    end
  end

  // Write the queue
  for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : g_queue
    logic [2:0] offset;
    assign offset = 3'(s) - queue_write;

    always_ff @(posedge clk_lane_gated) begin
      if (offset < push_count) begin
        queue_word[s] <= push_word[offset[1:0]];
        queue_kind[s] <= push_kind[offset[1:0]];
      end
    end
  end

  always_ff @(posedge clk_lane_gated or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_write <= queue_write + push_count;
      queue_count <= queue_after_pop + 4'(push_count);
      if (queue_pop) begin
        queue_read <= queue_read + 3'd2;
      end
    end
  end

  // Put a waiting status byte in a marker, keeping rule B
  // A frame byte waits, in any marker, for a marker received from the far end
  // or until it is due. A far end at full load then gets about one frame per
  // round of its scheduler over the channels whatever this side sends, and
  // spends its credits before the next frame replaces them. Framing only is
  // not paced.
  assign status_paced = status_released || (status_out_byte == 8'hFF);
  assign status_ready = (status_out_toggle != status_taken_toggle) && status_gap[2];

  always_comb begin
    if (queue_starved) begin
      out_word[0] = 16'h0000;
      out_kind[0] = KIND_IDLE_MARKER;
      out_word[1] = 16'h000F;
      out_kind[1] = KIND_DATA;
    end else begin
      out_word[0] = queue_word[queue_read];
      out_kind[0] = queue_kind[queue_read];
      out_word[1] = queue_word[queue_read + 3'd1];
      out_kind[1] = queue_kind[queue_read + 3'd1];
    end
  end

  always_comb begin
    status_send = 1'b0;
    for (int w = 0; w < 2; w++) begin
      line_word[w] = out_word[w];
      line_k[w] = 2'b00;
      if (out_kind[w] == KIND_PAD) begin
        line_k[w] = 2'b11;
      end else if (out_kind[w] == KIND_MARKER || out_kind[w] == KIND_IDLE_MARKER) begin
        line_k[w] = 2'b10;
        if (status_ready && status_paced) begin
          line_word[w] = {K28_2, status_out_byte};
          status_send = !align;
        end else begin
          line_word[w] = {K28_4, 8'h00};
        end
      end
    end
  end

  // Schedule the next frame byte
  // A byte is due 17 lane cycles after the previous status byte, less what
  // that byte was late by, so that bytes held for markers keep 17 lane cycles
  // a byte on average and a frame never lasts much over 33 x 17 lane cycles.
  // The lateness carried is cut at 31.
  assign status_late = status_due[5] ? status_due : 6'sd0;

  // Bank up to two received markers, one for each byte
  // A count rather than a flag, so that two far-end markers between two of
  // this side's markers release two bytes. Otherwise a short burst at a
  // packet's end loses a release, and frames at full load grow longer.
  always_ff @(posedge clk_lane_gated or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      status_releases <= 2'd0;
    end else if (status_send) begin
      status_releases <= status_releases - 2'(status_releases != 2'd0) + 2'(pair_received);
    end else if (pair_received && status_releases != 2'd2) begin
      status_releases <= status_releases + 2'd1;
    end
  end

  always_ff @(posedge clk_lane_gated or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      status_gap <= 3'd4;
      status_due <= 6'sd0;
      status_released <= 1'b1;
      status_taken_toggle <= 1'b0;
    end else begin
      if (status_send) begin
        status_gap <= 3'd1;
        status_due <= status_late + 6'sd16;
        status_released <= (status_late <= -6'sd16) || (status_releases > 2'd1) || pair_received;
        status_taken_toggle <= !status_taken_toggle;
      end else begin
        if (!status_gap[2]) begin
          status_gap <= status_gap + 3'd1;
        end
        if (status_due != -6'sd31) begin
          status_due <= status_due - 6'sd1;
        end
        if (pair_received || status_releases != 2'd0 || status_due <= 6'sd1) begin
          status_released <= 1'b1;
        end
      end
    end
  end

  // Stripe word 0 to lanes 0 and 1, word 1 to lanes 2 and 3
  always_ff @(posedge clk_lane_gated or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      lane_byte <= {4{K28_5}};
      lane_k <= 4'hF;
    end else if (align) begin
      lane_byte <= {4{K28_5}};
      lane_k <= 4'hF;
    end else begin
      lane_byte <= {line_word[0], line_word[1]};
      lane_k <= {line_k[0], line_k[1]};
    end
  end

endmodule
