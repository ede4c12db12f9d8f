// Transmit buffer

module tx_buffer #(
  parameter int CHANNELS = 64
) (
  input  logic                  clk_half,
  input  logic                  rst_half_n,
  input  logic                  test_mode,

  input  logic [63:0]           client_tx_data,
  input  logic [13:0]           client_tx_header,
  input  logic                  client_tx_valid,
  output logic                  client_tx_ready,
  output logic [7:0]            client_tx_space_channel,
  output logic [4:0]            client_tx_space_blocks,

  output logic [CHANNELS*3-1:0] sendable_blocks,
  input  logic                  burst_command_valid,
  // The scheduler only names channels below CHANNELS, so the high bits are unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            burst_command_channel,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]            burst_command_blocks,
  output logic                  burst_command_ready,

  output logic                  burst_word_valid,
  output logic [63:0]           burst_word_data,
  output logic                  burst_word_first,
  output logic [7:0]            burst_word_channel,
  output logic                  burst_word_sop,
  output logic                  burst_word_last,
  output logic                  burst_word_eop,
  output logic [2:0]            burst_word_vbytes,
  output logic                  burst_word_error,
  input  logic                  burst_word_space,

  output logic                  event_tx_bad_channel
);

  localparam int BLOCKS = 512 / CHANNELS;
  localparam int USED_BLOCKS = CHANNELS * BLOCKS;
  localparam int CHANNEL_WIDTH = $clog2(CHANNELS);
  localparam int BLOCK_WIDTH = $clog2(BLOCKS);
  localparam int FILL_WIDTH = $clog2(BLOCKS + 1);
  localparam int ROW_GROUPS = (USED_BLOCKS + 15) / 16;

  // Descriptor fields
  localparam int DESC_SOP = 6;
  localparam int DESC_EOP = 5;
  localparam int DESC_END_WORD = 4;
  localparam int DESC_ERROR = 0;

  // Input register and skid register
  logic                     hold_valid;
  logic [63:0]              hold_data;
  logic [13:0]              hold_header;
  logic                     skid_valid;
  logic                     skid_valid_next;
  logic [63:0]              skid_data;
  logic [13:0]              skid_header;
  logic                     port_accept;
  logic                     hold_done;

  // Fields of the held word
  logic [7:0]               hold_channel;
  logic                     hold_sop;
  logic                     hold_eop;
  logic [2:0]               hold_vbytes;
  logic                     hold_error;
  logic                     hold_in_range;
  logic [CHANNEL_WIDTH-1:0] hold_index;

  // Per-channel state
  logic [BLOCK_WIDTH-1:0]   write_block [CHANNELS];
  logic                     write_word [CHANNELS];
  logic                     packet_open [CHANNELS];
  logic                     block_sop [CHANNELS];
  logic [BLOCK_WIDTH-1:0]   schedule_block [CHANNELS];
  logic [FILL_WIDTH-1:0]    fill [CHANNELS];
  logic [FILL_WIDTH-1:0]    complete_count [CHANNELS];
  logic [CHANNELS-1:0]      channel_enable;
  logic [CHANNELS-1:0]      channel_clk;

  // Write side
  logic [BLOCK_WIDTH-1:0]   hold_block;
  logic                     hold_word;
  logic                     hold_open;
  logic                     hold_block_sop;
  logic                     hold_full;
  logic                     bad_word;
  logic                     abort_close;
  logic                     write_word_enable;
  logic                     write_event;
  logic                     write_allocate;
  logic                     write_complete;
  logic [8:0]               write_global;
  logic [9:0]               write_address;
  logic [6:0]               descriptor_data;

  // Descriptors
  logic [7*USED_BLOCKS-1:0] descriptor;
  logic [USED_BLOCKS-1:0]   descriptor_clk;
  logic [ROW_GROUPS-1:0]    row_high;
  logic [15:0]              row_low;

  // Burst commands
  logic                     command_accept;
  logic [CHANNEL_WIDTH-1:0] command_index;
  logic [BLOCK_WIDTH-1:0]   command_block;
  logic [8:0]               command_global;

  // Burst read
  logic                     current_valid;
  logic [CHANNEL_WIDTH-1:0] current_channel;
  logic [8:0]               current_global;
  logic [BLOCK_WIDTH-1:0]   current_block;
  logic [2:0]               current_left;
  logic                     current_word;
  logic                     current_first;
  logic                     queued_valid;
  logic [CHANNEL_WIDTH-1:0] queued_channel;
  logic [8:0]               queued_global;
  logic [BLOCK_WIDTH-1:0]   queued_block;
  logic [2:0]               queued_blocks;
  logic [6:0]               current_descriptor;
  logic                     read_issue;
  logic                     read_block_last;
  logic                     read_burst_last;
  logic                     current_free;
  logic                     read_bank;
  logic [31:0]              read_data_bank0_lo;
  logic [31:0]              read_data_bank0_hi;
  logic [31:0]              read_data_bank1_lo;
  logic [31:0]              read_data_bank1_hi;

  // Sendable blocks
  logic [2:0]               sendable_next [CHANNELS];

  // Next block in a region, wrapping at its end
  function automatic logic [BLOCK_WIDTH-1:0] block_after(input logic [BLOCK_WIDTH-1:0] block,
                                                         input logic [2:0] count);
    logic [BLOCK_WIDTH+1:0] sum;
    sum = (BLOCK_WIDTH+2)'(block) + (BLOCK_WIDTH+2)'(count);
    if (sum >= (BLOCK_WIDTH+2)'(BLOCKS)) begin
      sum = sum - (BLOCK_WIDTH+2)'(BLOCKS);
    end
    return sum[BLOCK_WIDTH-1:0];
  endfunction

  // First block of a channel's region
  function automatic logic [8:0] region_base(input logic [CHANNEL_WIDTH-1:0] channel);
    return 9'(channel) * 9'(BLOCKS);
  endfunction

  // Take words from the port through a skid register
  assign port_accept = client_tx_valid && client_tx_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (!hold_valid || hold_done) begin
      skid_valid_next = 1'b0;
    end else if (port_accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      hold_valid <= 1'b0;
      skid_valid <= 1'b0;
      client_tx_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      client_tx_ready <= !skid_valid_next;
      if (!hold_valid || hold_done) begin
        hold_valid <= skid_valid || port_accept;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (!hold_valid || hold_done) begin
      if (skid_valid) begin
        hold_data <= skid_data;
        hold_header <= skid_header;
      end else begin
        hold_data <= client_tx_data;
        hold_header <= client_tx_header;
      end
    end
    if (!skid_valid) begin
      skid_data <= client_tx_data;
      skid_header <= client_tx_header;
    end
  end

  // Decode the held word
  assign hold_channel = hold_header[13:6];
  assign hold_sop = hold_header[5];
  assign hold_eop = hold_header[4];
  assign hold_vbytes = hold_header[3:1];
  assign hold_error = hold_header[0];
  assign hold_in_range = hold_channel < 8'(CHANNELS);
  assign hold_index = hold_channel[CHANNEL_WIDTH-1:0];

  assign hold_block = write_block[hold_index];
  assign hold_word = write_word[hold_index];
  assign hold_open = packet_open[hold_index];
  assign hold_block_sop = block_sop[hold_index];
  assign hold_full = fill[hold_index] == FILL_WIDTH'(BLOCKS);

  // Drop a bad word, close an interrupted packet, or write the word
  // A sop on a channel whose packet stops inside a block first closes that
  // block as an aborted end, then the word is written in the next cycle.
  assign bad_word = hold_valid && (!hold_in_range || (!hold_sop && !hold_open));
  assign abort_close = hold_valid && hold_in_range && hold_sop && hold_open && hold_word;
  assign write_word_enable = hold_valid && !bad_word && !abort_close && !(hold_full && !hold_word);
  assign hold_done = bad_word || write_word_enable;
  assign write_event = abort_close || write_word_enable;
  assign write_allocate = write_word_enable && !hold_word;
  assign write_complete = abort_close || (write_word_enable && (hold_word || hold_eop));

  assign write_global = region_base(hold_index) + 9'(hold_block);
  assign write_address = {write_global, hold_word};

  always_comb begin
    if (abort_close) begin
      descriptor_data = {hold_block_sop, 1'b1, 1'b0, 3'd0, 1'b1};
    end else begin
      descriptor_data[DESC_SOP] = hold_word ? hold_block_sop : hold_sop;
      descriptor_data[DESC_EOP] = hold_eop;
      descriptor_data[DESC_END_WORD] = hold_word;
      descriptor_data[3:1] = hold_eop ? hold_vbytes : 3'd0;
      descriptor_data[DESC_ERROR] = hold_eop && hold_error;
    end
  end

  // Report each channel's free blocks in turn
  // The report of a channel reads its count after every word taken two or
  // more edges before, because a taken word is written one edge later.
  logic [CHANNEL_WIDTH-1:0] space_index;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      space_index <= '0;
      client_tx_space_channel <= 8'd0;
      client_tx_space_blocks <= 5'd0;
    end else begin
      space_index <= (space_index == CHANNEL_WIDTH'(CHANNELS - 1)) ? '0 : space_index + 1'b1;
      client_tx_space_channel <= 8'(space_index);
      client_tx_space_blocks <= 5'(BLOCKS) - 5'(fill[space_index]);
    end
  end

  // Count dropped words
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      event_tx_bad_channel <= 1'b0;
    end else begin
      event_tx_bad_channel <= bad_word;
    end
  end

  // Decode the block in two halves to share the row enables
  for (genvar h = 0; h < ROW_GROUPS; h++) begin : g_row_high
    assign row_high[h] = write_complete && (write_global[8:4] == 5'(h));
  end

  for (genvar l = 0; l < 16; l++) begin : g_row_low
    assign row_low[l] = write_global[3:0] == 4'(l);
  end

  // Store the descriptor of a block when it completes
  for (genvar r = 0; r < USED_BLOCKS; r++) begin : g_descriptor
    clock_gate u_descriptor_gate (
      .clk        (clk_half),
      .enable     (row_high[r/16] && row_low[r%16]),
      .test_enable(test_mode),
      .gated_clk  (descriptor_clk[r])
    );

    logic [6:0] row;

    always_ff @(posedge descriptor_clk[r]) begin
      row <= descriptor_data;
    end

    assign descriptor[7*r +: 7] = row;
  end

  // Take a burst command
  assign burst_command_ready = !queued_valid;
  assign command_accept = burst_command_valid && burst_command_ready;
  assign command_index = burst_command_channel[CHANNEL_WIDTH-1:0];
  assign command_block = schedule_block[command_index];
  assign command_global = region_base(command_index) + 9'(command_block);

  // Update each channel's pointers and counts
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic write_here;
    logic schedule_here;
    logic free_here;
    logic [FILL_WIDTH-1:0] fill_step;
    logic [FILL_WIDTH-1:0] complete_step;

    assign write_here = write_event && (hold_index == CHANNEL_WIDTH'(c));
    assign schedule_here = command_accept && (command_index == CHANNEL_WIDTH'(c));
    assign free_here = read_issue && read_block_last && (current_channel == CHANNEL_WIDTH'(c));
    assign channel_enable[c] = write_here || schedule_here || free_here || !rst_half_n;

    clock_gate u_channel_gate (
      .clk        (clk_half),
      .enable     (channel_enable[c]),
      .test_enable(test_mode),
      .gated_clk  (channel_clk[c])
    );

    assign fill_step = fill[c]
                       + FILL_WIDTH'(write_here && write_allocate)
                       - FILL_WIDTH'(free_here);
    assign complete_step = complete_count[c]
                           + FILL_WIDTH'(write_here && write_complete)
                           - (schedule_here ? FILL_WIDTH'(burst_command_blocks) : FILL_WIDTH'(0));

    always_ff @(posedge channel_clk[c] or negedge rst_half_n) begin
      if (!rst_half_n) begin
        write_block[c] <= '0;
        write_word[c] <= 1'b0;
        packet_open[c] <= 1'b0;
        block_sop[c] <= 1'b0;
        schedule_block[c] <= '0;
        fill[c] <= '0;
        complete_count[c] <= '0;
      end else begin
        fill[c] <= fill_step;
        complete_count[c] <= complete_step;
        if (schedule_here) begin
          schedule_block[c] <= block_after(schedule_block[c], burst_command_blocks);
        end
        if (write_here) begin
          if (write_complete) begin
            write_block[c] <= block_after(write_block[c], 3'd1);
            write_word[c] <= 1'b0;
          end else begin
            write_word[c] <= 1'b1;
            block_sop[c] <= hold_sop;
          end
          packet_open[c] <= !abort_close && !hold_eop;
        end
      end
    end
  end

  // Count each channel's sendable blocks, up to the first end of packet
  // A burst takes its sop from its first block alone, and must also stop
  // before any later block that starts a packet.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_sendable
    logic [BLOCKS-1:0] region_eop;
    logic [BLOCKS-1:0] region_sop;
    logic [2:0]        ahead_eop;
    logic [3:1]        ahead_sop;
    logic [3:0]        ahead_ready;

    for (genvar b = 0; b < BLOCKS; b++) begin : g_region_eop
      assign region_eop[b] = descriptor[7*(c*BLOCKS+b)+DESC_EOP];
      assign region_sop[b] = descriptor[7*(c*BLOCKS+b)+DESC_SOP];
    end

    for (genvar k = 0; k < 4; k++) begin : g_ahead
      assign ahead_ready[k] = complete_count[c] > FILL_WIDTH'(k);
    end

    for (genvar k = 0; k < 3; k++) begin : g_ahead_eop
      assign ahead_eop[k] = region_eop[block_after(schedule_block[c], 3'(k))];
    end

    for (genvar k = 1; k < 4; k++) begin : g_ahead_sop
      assign ahead_sop[k] = region_sop[block_after(schedule_block[c], 3'(k))];
    end

    always_comb begin
      if (ahead_ready[0] && ahead_eop[0]) begin
        sendable_next[c] = 3'd1;
      end else if (ahead_ready[1] && ahead_sop[1]) begin
        sendable_next[c] = 3'd1;
      end else if (ahead_ready[1] && ahead_eop[1]) begin
        sendable_next[c] = 3'd2;
      end else if (ahead_ready[2] && ahead_sop[2]) begin
        sendable_next[c] = 3'd2;
      end else if (ahead_ready[2] && ahead_eop[2]) begin
        sendable_next[c] = 3'd3;
      end else if (ahead_ready[3] && ahead_sop[3]) begin
        sendable_next[c] = 3'd3;
      end else if (ahead_ready[3]) begin
        sendable_next[c] = 3'd4;
      end else begin
        sendable_next[c] = 3'(complete_count[c]);
      end
    end

    always_ff @(posedge clk_half or negedge rst_half_n) begin
      if (!rst_half_n) begin
        sendable_blocks[3*c +: 3] <= 3'd0;
      end else begin
        sendable_blocks[3*c +: 3] <= sendable_next[c];
      end
    end
  end

  // Read the current burst one word per cycle
  assign current_descriptor = descriptor[7 * int'(current_global) +: 7];
  assign read_issue = current_valid && burst_word_space;
  assign read_block_last = current_word || (current_descriptor[DESC_EOP] && !current_descriptor[DESC_END_WORD]);
  assign read_burst_last = read_block_last && (current_left == 3'd1);
  assign current_free = !current_valid || (read_issue && read_burst_last);

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      current_valid <= 1'b0;
      queued_valid <= 1'b0;
    end else begin
      if (current_free) begin
        current_valid <= queued_valid || command_accept;
        queued_valid <= 1'b0;
      end else if (command_accept) begin
        queued_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (current_free) begin
      current_word <= 1'b0;
      current_first <= 1'b1;
      if (queued_valid) begin
        current_channel <= queued_channel;
        current_global <= queued_global;
        current_block <= queued_block;
        current_left <= queued_blocks;
      end else begin
        current_channel <= command_index;
        current_global <= command_global;
        current_block <= command_block;
        current_left <= burst_command_blocks;
      end
    end else if (read_issue) begin
      current_first <= 1'b0;
      if (read_block_last) begin
        current_word <= 1'b0;
        current_block <= block_after(current_block, 3'd1);
        current_left <= current_left - 3'd1;
        if (current_block == BLOCK_WIDTH'(BLOCKS - 1)) begin
          current_global <= current_global - 9'(BLOCKS - 1);
        end else begin
          current_global <= current_global + 9'd1;
        end
      end else begin
        current_word <= 1'b1;
      end
    end
    if (command_accept && !current_free) begin
      queued_channel <= command_index;
      queued_global <= command_global;
      queued_block <= command_block;
      queued_blocks <= burst_command_blocks;
    end
  end

  // Register the burst word sideband for the data edge
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      burst_word_valid <= 1'b0;
    end else begin
      burst_word_valid <= read_issue;
    end
  end

  always_ff @(posedge clk_half) begin
    if (read_issue) begin
      burst_word_first <= current_first;
      burst_word_channel <= 8'(current_channel);
      burst_word_sop <= current_first && current_descriptor[DESC_SOP];
      burst_word_last <= read_burst_last;
      burst_word_eop <= read_block_last && current_descriptor[DESC_EOP];
      burst_word_vbytes <= current_descriptor[3:1];
      burst_word_error <= read_block_last && current_descriptor[DESC_ERROR];
      read_bank <= current_global[8];
    end
  end

  // Pass the read data straight to the word FIFO, which takes it at the next edge
  assign burst_word_data = read_bank ? {read_data_bank1_hi, read_data_bank1_lo}
                                     : {read_data_bank0_hi, read_data_bank0_lo};

  // Store 1,024 words of 64 bits in two banks
  sram_512x32 u_bank0_lo (
    .clk          (clk_half),
    .write_enable (write_word_enable && !write_address[9]),
    .write_address(write_address[8:0]),
    .write_data   (hold_data[31:0]),
    .read_enable  (read_issue && !current_global[8]),
    .read_address ({current_global[7:0], current_word}),
    .read_data    (read_data_bank0_lo)
  );

  sram_512x32 u_bank0_hi (
    .clk          (clk_half),
    .write_enable (write_word_enable && !write_address[9]),
    .write_address(write_address[8:0]),
    .write_data   (hold_data[63:32]),
    .read_enable  (read_issue && !current_global[8]),
    .read_address ({current_global[7:0], current_word}),
    .read_data    (read_data_bank0_hi)
  );

  sram_512x32 u_bank1_lo (
    .clk          (clk_half),
    .write_enable (write_word_enable && write_address[9]),
    .write_address(write_address[8:0]),
    .write_data   (hold_data[31:0]),
    .read_enable  (read_issue && current_global[8]),
    .read_address ({current_global[7:0], current_word}),
    .read_data    (read_data_bank1_lo)
  );

  sram_512x32 u_bank1_hi (
    .clk          (clk_half),
    .write_enable (write_word_enable && write_address[9]),
    .write_address(write_address[8:0]),
    .write_data   (hold_data[63:32]),
    .read_enable  (read_issue && current_global[8]),
    .read_address ({current_global[7:0], current_word}),
    .read_data    (read_data_bank1_hi)
  );

endmodule
