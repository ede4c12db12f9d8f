// Receive buffer

module rx_buffer #(
  parameter  int CHANNELS = 64,
  localparam int BLOCKS = 512 / CHANNELS,
  localparam int FREE_WIDTH = $clog2(BLOCKS + 1),
  localparam int ARRIVED_WIDTH = FREE_WIDTH + 1
) (
  input  logic                           clk_lane,
  input  logic                           clk_half,
  input  logic                           rst_lane_n,
  input  logic                           rst_half_n,
  input  logic                           test_mode,
  input  logic                           entry_valid,
  input  logic                           entry_data_valid,
  input  logic [63:0]                    entry_data,
  input  logic                           entry_close,
  input  logic                           entry_close_eop,
  input  logic [2:0]                     entry_close_vbytes,
  input  logic                           entry_close_error,
  input  logic                           entry_dip4_fail,
  input  logic                           entry_burst_error,
  input  logic                           entry_open,
  input  logic [7:0]                     entry_channel,
  input  logic                           entry_sop,
  input  logic                           client_rx_ready,
  output logic [63:0]                    client_rx_data,
  output logic [13:0]                    client_rx_header,
  output logic                           client_rx_valid,
  output logic [CHANNELS*FREE_WIDTH-1:0] rx_free_blocks,
  output logic [CHANNELS*ARRIVED_WIDTH-1:0] rx_arrived_blocks,
  output logic                           event_fifo_overflow,
  output logic                           event_bad_channel,
  output logic                           event_region_full,
  output logic                           event_missing_sop,
  output logic                           event_missing_eop
);

  localparam int POINTER_WIDTH = $clog2(BLOCKS);
  localparam int INDEX_WIDTH = $clog2(CHANNELS);
  localparam int ROWS = CHANNELS * BLOCKS;
  localparam int ENTRY_WIDTH = 83;
  localparam int COUNT_WIDTH = 3;

  // Descriptor fields
  localparam int SOP = 6;
  localparam int EOP = 5;
  localparam int LAST = 4;
  localparam int ERR = 0;

  function automatic logic [POINTER_WIDTH-1:0] next_block(input logic [POINTER_WIDTH-1:0] block);
    if (block == POINTER_WIDTH'(BLOCKS - 1))
      return '0;
    return block + 1'b1;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] previous_block(input logic [POINTER_WIDTH-1:0] block);
    if (block == '0)
      return POINTER_WIDTH'(BLOCKS - 1);
    return block - 1'b1;
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] add_words(input logic [COUNT_WIDTH-1:0] count,
                                                      input logic [1:0] words);
    logic [COUNT_WIDTH:0] sum;
    sum = (COUNT_WIDTH + 1)'(count) + (COUNT_WIDTH + 1)'(words);
    if (sum[COUNT_WIDTH])
      return '1;
    return sum[COUNT_WIDTH-1:0];
  endfunction

  function automatic logic [8:0] row_of(input logic [INDEX_WIDTH-1:0] channel,
                                        input logic [POINTER_WIDTH-1:0] block);
    return 9'(32'(channel) * BLOCKS + 32'(block));
  endfunction

  // Write FIFO
  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head;
  logic                   head_marked;
  logic                   taken_data_valid;
  logic                   taken_close;
  logic                   taken_close_eop;
  logic [2:0]             taken_close_vbytes;
  logic                   taken_close_error;
  logic                   taken_dip4_fail;
  logic                   taken_burst_error;
  logic                   head_data_valid;
  logic [63:0]            head_data;
  logic                   head_close;
  logic                   head_close_eop;
  logic [2:0]             head_close_vbytes;
  logic                   head_close_error;
  logic                   head_dip4_fail;
  logic                   head_burst_error;
  logic                   head_open;
  logic [7:0]             head_channel;
  logic                   head_sop;

  rx_buffer_fifo #(
    .WIDTH(ENTRY_WIDTH)
  ) u_fifo (
    .clk_lane   (clk_lane),
    .clk_half   (clk_half),
    .rst_lane_n (rst_lane_n),
    .rst_half_n (rst_half_n),
    .write      (entry_valid),
    .write_entry({entry_data_valid, entry_data, entry_close, entry_close_eop, entry_close_vbytes,
                  entry_close_error, entry_dip4_fail, entry_burst_error, entry_open, entry_channel,
                  entry_sop}),
    .overflow   (event_fifo_overflow),
    .read_valid (head_valid),
    .read_entry (head),
    .read_marked(head_marked)
  );

  assign {taken_data_valid, head_data, taken_close, taken_close_eop, taken_close_vbytes, taken_close_error,
          taken_dip4_fail, taken_burst_error, head_open, head_channel, head_sop} = head;

  // Handle the first entry after a dropped one like a lock loss
  // The active burst ends with err on its last stored word, every open packet
  // is marked, and the entry's data and close are discarded, so that no word
  // lands in the packet of a burst whose close or open was lost. The entry's
  // open still applies, at the next cycle as always.
  assign head_data_valid = taken_data_valid && !head_marked;
  assign head_close = taken_close || head_marked;
  assign head_close_eop = taken_close_eop || head_marked;
  assign head_close_vbytes = head_marked ? 3'd0 : taken_close_vbytes;
  assign head_close_error = taken_close_error || head_marked;
  assign head_dip4_fail = taken_dip4_fail || head_marked;
  assign head_burst_error = taken_burst_error && !head_marked;

  // Open burst and its current block
  logic                     burst_active;
  logic [7:0]               burst_channel;
  logic                     burst_sop;
  logic                     open_check;
  logic                     discard;
  logic                     cut;
  logic                     half_block;
  logic [POINTER_WIDTH-1:0] current_block;
  logic                     block_sop;
  logic                     pending_valid;
  logic                     pending_word;

  // Per-channel state
  logic [CHANNELS-1:0]      packet_open;
  logic [CHANNELS-1:0]      packet_error;
  logic [CHANNELS-1:0]      packet_stored;
  logic [CHANNELS-1:0]      newest_sop;
  logic [CHANNELS-1:0]      newest_last;
  logic [POINTER_WIDTH-1:0] write_block [CHANNELS];
  logic [POINTER_WIDTH-1:0] read_block [CHANNELS];
  logic [CHANNELS-1:0]      read_word;
  logic [FREE_WIDTH-1:0]    free_blocks [CHANNELS];
  logic [ARRIVED_WIDTH-1:0] arrived_blocks [CHANNELS];
  logic [COUNT_WIDTH-1:0]   error_count [CHANNELS];
  logic [CHANNELS-1:0]      error_sop;
  logic [FREE_WIDTH-1:0]    error_ahead [CHANNELS];
  logic [COUNT_WIDTH-1:0]   later_count [CHANNELS];
  logic [CHANNELS-1:0]      later_sop;
  logic [FREE_WIDTH-1:0]    later_ahead [CHANNELS];

  // Look up the burst channel. A channel of CHANNELS or more reads some
  // other entry, which is never used because the open check discards that
  // burst.
  logic [CHANNELS-1:0]      write_select;
  logic [INDEX_WIDTH-1:0]   write_index;
  logic                     bad_channel;
  logic                     open_now;
  logic                     error_now;
  logic                     stored_now;
  logic                     errors_waiting_now;
  logic                     later_ahead_now;
  logic                     later_waiting_now;
  logic [POINTER_WIDTH-1:0] write_block_now;
  logic [FREE_WIDTH-1:0]    free_now;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      write_select[channel] = burst_channel == 8'(channel);
    end
  end

  assign write_index = burst_channel[INDEX_WIDTH-1:0];
  assign open_now = packet_open[write_index];
  assign error_now = packet_error[write_index];
  assign stored_now = packet_stored[write_index];
  assign errors_waiting_now = error_count[write_index] != '0;
  assign later_ahead_now = later_ahead[write_index] != '0;
  assign later_waiting_now = later_count[write_index] != '0;
  assign write_block_now = write_block[write_index];
  assign free_now = free_blocks[write_index];

  assign bad_channel = burst_channel >= 8'(CHANNELS);

  // Check the burst that the previous entry opened
  logic check_missing_sop;
  logic check_missing_eop;
  logic check_start;
  logic discard_now;
  logic keep;
  logic error_checked;
  logic stored_checked;

  assign check_missing_sop = open_check && !bad_channel && !burst_sop && !open_now;
  assign check_missing_eop = open_check && !bad_channel && burst_sop && open_now;
  assign check_start = open_check && !bad_channel && burst_sop;
  assign discard_now = open_check ? (bad_channel || check_missing_sop) : discard;
  assign keep = burst_active && !discard_now;
  assign error_checked = error_now && !check_start;
  assign stored_checked = stored_now && !check_start;

  // Find the packet's last stored word. It is the newest word of the
  // channel, so it is still in the buffer, unread, while the region holds a
  // block.
  logic       word_left;
  logic       missing_on_word;
  logic [8:0] newest_row;

  assign word_left = free_now != FREE_WIDTH'(BLOCKS);
  assign missing_on_word = check_missing_eop && stored_now && word_left;
  assign newest_row = row_of(write_index, previous_block(write_block_now));

  // Store the data word, starting a block where needed. A channel with two
  // groups of error words waiting takes no new block, because a block after
  // the second group would need a third. Its bursts are cut as if its region
  // were full.
  logic                     make_missing;
  logic                     groups_full;
  logic                     store_try;
  logic                     region_full;
  logic                     store;
  logic                     allocate;
  logic [POINTER_WIDTH-1:0] store_block;
  logic                     store_sop;
  logic                     error_data;
  logic                     stored_data;
  logic                     pending_after;
  logic                     pending_word_after;
  logic [POINTER_WIDTH-1:0] block_after;

  assign store_try = head_valid && head_data_valid && keep && !cut;
  assign groups_full = later_waiting_now || (make_missing && errors_waiting_now && later_ahead_now);
  assign region_full = store_try && !half_block && (free_now == '0 || groups_full);
  assign store = store_try && !region_full;
  assign allocate = store && !half_block;
  assign store_block = half_block ? current_block : write_block_now;
  assign store_sop = allocate ? !stored_checked : block_sop;
  assign error_data = error_checked || region_full || (head_valid && head_burst_error && keep);
  assign stored_data = stored_checked || store;
  assign pending_after = pending_valid || store;
  assign pending_word_after = store ? half_block : pending_word;
  assign block_after = store ? store_block : current_block;

  // Close the burst, and end its packet on the last stored word or with an
  // error word. An open without a close also ends the burst.
  logic closing;
  logic ends;
  logic end_on_word;
  logic end_error;
  logic empty_on_word;
  logic end_rewrite;
  logic make_empty;
  logic make_error;
  logic [1:0] make_words;
  logic make_error_sop;
  logic dip4_fail;

  assign closing = head_valid && (head_close || head_open) && burst_active;
  assign ends = closing && keep && head_close && (head_close_eop || head_close_error);
  assign end_on_word = ends && pending_after;
  assign end_error = head_close_error || error_data;
  assign dip4_fail = head_valid && head_dip4_fail;

  // End a packet that has no word of this burst on its last stored word
  // while that word is unread, else with an error word. A missing eop whose
  // check meets the new burst's first store leaves the word as it is, and the
  // read side ends it, because that store takes the descriptor port and its
  // block starts with sop.
  assign empty_on_word = ends && !pending_after && stored_checked && word_left;
  assign end_rewrite = (missing_on_word && !store) || empty_on_word;

  // Make up to two error words, the packet that a missing eop ends first.
  // Only the first can lack sop.
  assign make_missing = check_missing_eop && !missing_on_word;
  assign make_empty = ends && !pending_after && !empty_on_word;
  assign make_error = make_missing || make_empty;
  assign make_words = 2'(make_missing) + 2'(make_empty);
  assign make_error_sop = make_missing ? !stored_now : !stored_data;

  // Descriptor write
  logic       descriptor_write;
  logic [8:0] descriptor_row;
  logic [6:0] descriptor_value;

  assign descriptor_write = store || end_on_word || end_rewrite;
  assign descriptor_row = end_rewrite ? newest_row : row_of(write_index, block_after);

  always_comb begin
    descriptor_value = {store_sop, 1'b0, pending_word_after, 3'd0, 1'b0};
    if (end_rewrite)
      descriptor_value = {newest_sop[write_index], 1'b1, newest_last[write_index], 3'd0, 1'b1};
    if (end_on_word) begin
      descriptor_value[EOP] = 1'b1;
      descriptor_value[3:1] = head_close_eop ? head_close_vbytes : 3'd0;
      descriptor_value[ERR] = end_error;
    end
  end

  // Update the open burst
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      burst_active <= 1'b0;
      burst_channel <= 8'd0;
      burst_sop <= 1'b0;
      open_check <= 1'b0;
      discard <= 1'b0;
      cut <= 1'b0;
      half_block <= 1'b0;
      current_block <= '0;
      block_sop <= 1'b0;
      pending_valid <= 1'b0;
      pending_word <= 1'b0;
    end else begin
      current_block <= block_after;
      block_sop <= store_sop;
      pending_word <= pending_word_after;
      pending_valid <= pending_after && !closing;

      if (head_valid && head_open) begin
        burst_active <= 1'b1;
        burst_channel <= head_channel;
        burst_sop <= head_sop;
        open_check <= 1'b1;
        discard <= 1'b0;
        cut <= 1'b0;
        half_block <= 1'b0;
      end else begin
        burst_active <= burst_active && !closing;
        open_check <= 1'b0;
        discard <= discard_now;
        cut <= cut || region_full;
        half_block <= (half_block ^ store) && !closing;
      end
    end
  end

  // Events
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      event_bad_channel <= 1'b0;
      event_missing_sop <= 1'b0;
      event_missing_eop <= 1'b0;
      event_region_full <= 1'b0;
    end else begin
      event_bad_channel <= open_check && bad_channel;
      event_missing_sop <= check_missing_sop;
      event_missing_eop <= check_missing_eop;
      event_region_full <= region_full;
    end
  end

  // Write port. The SRAM's own input registers hold the write, so a word
  // stored at an edge is written before any read that its release allows.
  logic       write_enable;
  logic [9:0] write_address;

  assign write_enable = store;
  assign write_address = {row_of(write_index, store_block), half_block};

  // Descriptors
  logic [8:0]      read_row_q;
  logic [8:0]      next_row_q;
  logic [6:0]      descriptor;
  logic [ROWS-1:0] last_word;
  logic [ROWS-1:0] first_word;

  rx_buffer_descriptors #(
    .ROWS(ROWS)
  ) u_descriptors (
    .clk_half    (clk_half),
    .test_mode   (test_mode),
    .write_enable(descriptor_write),
    .write_row   (descriptor_row),
    .write_value (descriptor_value),
    .read_row    (read_row_q),
    .read_value  (descriptor),
    .last_word   (last_word),
    .first_word  (first_word)
  );

  // Requests of the read side. A channel may send a word of its first error
  // group once the blocks ahead of it have gone, or a stored word other than
  // the pending last word of the open burst. That word is next to read only
  // when its block is the one block in use.
  logic [CHANNELS-1:0] due;
  logic [CHANNELS-1:0] request;
  logic [CHANNELS-1:0] end_of_block;
  logic [CHANNELS-1:0] next_used;
  logic [CHANNELS-1:0] grant;
  logic                any_request;
  logic                space;
  logic                issue;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [BLOCKS-1:0] channel_last;
      logic              used;
      logic              pending_hit;
      channel_last = last_word[channel*BLOCKS +: BLOCKS];
      used = free_blocks[channel] != FREE_WIDTH'(BLOCKS);
      pending_hit = pending_valid && write_select[channel] && free_blocks[channel] == FREE_WIDTH'(BLOCKS - 1)
                    && read_word[channel] == pending_word;
      due[channel] = error_count[channel] != '0 && error_ahead[channel] == '0;
      request[channel] = due[channel] || (used && !pending_hit);
      end_of_block[channel] = read_word[channel] || !channel_last[read_block[channel]];
      next_used[channel] = free_blocks[channel] < FREE_WIDTH'(BLOCKS - 1) || (write_select[channel] && allocate);
    end
  end

  rx_buffer_arbiter #(
    .CHANNELS(CHANNELS)
  ) u_arbiter (
    .clk    (clk_half),
    .rst_n  (rst_half_n),
    .request(request),
    .advance(space),
    .grant  (grant),
    .any    (any_request)
  );

  assign issue = any_request && space;

  // Select the granted channel's read position
  logic [INDEX_WIDTH-1:0]   read_index;
  logic [POINTER_WIDTH-1:0] read_block_select;
  logic                     read_word_select;
  logic                     granted_due;
  logic                     granted_error_sop;
  logic                     granted_next_used;
  logic [8:0]               read_row;
  logic                     read_sram;

  always_comb begin
    read_index = '0;
    read_block_select = '0;
    read_word_select = 1'b0;
    granted_due = 1'b0;
    granted_error_sop = 1'b0;
    granted_next_used = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_index = read_index | ({INDEX_WIDTH{grant[channel]}} & INDEX_WIDTH'(channel));
      read_block_select = read_block_select | ({POINTER_WIDTH{grant[channel]}} & read_block[channel]);
      read_word_select = read_word_select | (grant[channel] & read_word[channel]);
      granted_due = granted_due | (grant[channel] & due[channel]);
      granted_error_sop = granted_error_sop | (grant[channel] & error_sop[channel]);
      granted_next_used = granted_next_used | (grant[channel] & next_used[channel]);
    end
  end

  assign read_row = row_of(read_index, read_block_select);
  assign read_sram = issue && !granted_due;

  // Per-channel pointers, fill counts and packet state
  logic [CHANNELS-1:0] freeing;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      freeing[channel] = issue && grant[channel] && !due[channel] && end_of_block[channel];
    end
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      packet_open <= '0;
      packet_error <= '0;
      packet_stored <= '0;
      newest_sop <= '0;
      newest_last <= '0;
      read_word <= '0;
      error_sop <= '0;
      later_sop <= '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        write_block[channel] <= '0;
        read_block[channel] <= '0;
        free_blocks[channel] <= FREE_WIDTH'(BLOCKS);
        arrived_blocks[channel] <= '0;
        error_count[channel] <= '0;
        error_ahead[channel] <= '0;
        later_count[channel] <= '0;
        later_ahead[channel] <= '0;
      end
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic                   open_next;
        logic                   selected;
        logic [COUNT_WIDTH-1:0] count;
        logic                   sop;
        logic [FREE_WIDTH-1:0]  ahead;
        logic [COUNT_WIDTH-1:0] later;
        logic                   later_first_sop;
        logic [FREE_WIDTH-1:0]  between;
        selected = write_select[channel];

        // Packet state of the burst channel, then DIP-4 errors on every open packet
        open_next = packet_open[channel];
        if (selected) begin
          open_next = !ends && (check_start || open_now);
          packet_stored[channel] <= !ends && stored_data;
        end
        packet_open[channel] <= open_next;
        if (selected)
          packet_error[channel] <= (!ends && error_data) || (dip4_fail && open_next);
        else
          packet_error[channel] <= packet_error[channel] || (dip4_fail && open_next);

        // Keep the sop and last-word fields of the newest block
        if (selected && store) begin
          newest_sop[channel] <= store_sop;
          newest_last[channel] <= half_block;
        end

        // Allocate and free blocks
        if (selected && allocate) begin
          write_block[channel] <= next_block(write_block[channel]);
          arrived_blocks[channel] <= arrived_blocks[channel] + 1'b1;
        end
        free_blocks[channel] <= free_blocks[channel] - FREE_WIDTH'(selected && allocate)
                                + FREE_WIDTH'(freeing[channel]);

        // Advance the read position
        if (issue && grant[channel] && !due[channel]) begin
          if (end_of_block[channel]) begin
            read_block[channel] <= next_block(read_block[channel]);
            read_word[channel] <= 1'b0;
          end else begin
            read_word[channel] <= 1'b1;
          end
        end

        // Queue error words in at most two groups. Each group holds
        // consecutive error words, leaves once the blocks ahead of it are
        // freed, and has sop on its first word only. Until the later group
        // gets a word, its block count grows with every block stored after
        // the first group.
        count = error_count[channel];
        sop = error_sop[channel];
        ahead = error_ahead[channel];
        later = later_count[channel];
        later_first_sop = later_sop[channel];
        between = later_ahead[channel];

        // Send one word of the first group, or count down a freed block
        if (issue && grant[channel] && due[channel]) begin
          count = count - 1'b1;
          sop = 1'b1;
        end
        if (freeing[channel] && ahead != '0)
          ahead = ahead - 1'b1;

        // Move the later group up when the first has gone
        if (count == '0 && later != '0) begin
          count = later;
          sop = later_first_sop;
          ahead = between;
          later = '0;
          between = '0;
        end

        // Queue new words behind every stored block, joining the last group when
        // no block came after it. A full count drops the word.
        if (selected && make_error) begin
          if (count == '0) begin
            count = COUNT_WIDTH'(make_words);
            sop = make_error_sop;
            ahead = FREE_WIDTH'(BLOCKS) - free_now - FREE_WIDTH'(freeing[channel]);
            between = '0;
          end else if (later != '0) begin
            later = add_words(later, make_words);
          end else if (between == '0) begin
            count = add_words(count, make_words);
          end else begin
            later = COUNT_WIDTH'(make_words);
            later_first_sop = make_error_sop;
          end
        end

        // Count blocks stored after the first group
        if (selected && allocate && count != '0 && later == '0)
          between = between + 1'b1;

        error_count[channel] <= count;
        error_sop[channel] <= sop;
        error_ahead[channel] <= ahead;
        later_count[channel] <= later;
        later_sop[channel] <= later_first_sop;
        later_ahead[channel] <= between;
      end
    end
  end

  // Publish the counts of every channel
  // The arrived count wraps, and it changes at the same edge as the free
  // count, so that a reader sampling both sees every block in both or in neither.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_free
    assign rx_free_blocks[channel*FREE_WIDTH +: FREE_WIDTH] = free_blocks[channel];
    assign rx_arrived_blocks[channel*ARRIVED_WIDTH +: ARRIVED_WIDTH] = arrived_blocks[channel];
  end

  // Read stage, with the SRAM's own input registers
  logic        read_valid_q;
  logic        read_sram_q;
  logic        read_bank_q;
  logic        read_word_q;
  logic [7:0]  read_channel_q;
  logic        read_error_q;
  logic        read_error_sop_q;
  logic        read_next_used_q;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      read_valid_q <= 1'b0;
      read_sram_q <= 1'b0;
    end else begin
      read_valid_q <= issue;
      read_sram_q <= read_sram;
    end
  end

  always_ff @(posedge clk_half) begin
    read_bank_q <= read_row[8];
    read_row_q <= read_row;
    read_word_q <= read_word_select;
    read_channel_q <= 8'(read_index);
    read_error_q <= granted_due;
    read_error_sop_q <= granted_error_sop;
    read_next_used_q <= granted_next_used;
    next_row_q <= row_of(read_index, next_block(read_block_select));
  end

  // Header of the landing word. The last word of a block without eop ends
  // its packet with err when the next block of the channel is in use and
  // starts with sop, which a missing eop leaves.
  logic        header_eop;
  logic        missing_end;
  logic [13:0] land_header;

  assign header_eop = descriptor[EOP] && read_word_q == descriptor[LAST];
  assign missing_end = !descriptor[EOP] && read_word_q == descriptor[LAST] && read_next_used_q
                       && first_word[next_row_q];

  always_comb begin
    if (read_error_q)
      land_header = {read_channel_q, read_error_sop_q, 1'b1, 3'd0, 1'b1};
    else
      land_header = {read_channel_q, descriptor[SOP] && !read_word_q, header_eop || missing_end,
                     header_eop ? descriptor[3:1] : 3'd0, (header_eop && descriptor[ERR]) || missing_end};
  end

  // SRAM banks
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;

  sram_512x32 u_bank0_lo (
    .clk          (clk_half),
    .write_enable (write_enable && !write_address[9]),
    .write_address(write_address[8:0]),
    .write_data   (head_data[31:0]),
    .read_enable  (read_sram && !read_row[8]),
    .read_address ({read_row[7:0], read_word_select}),
    .read_data    (bank0_data[31:0])
  );

  sram_512x32 u_bank0_hi (
    .clk          (clk_half),
    .write_enable (write_enable && !write_address[9]),
    .write_address(write_address[8:0]),
    .write_data   (head_data[63:32]),
    .read_enable  (read_sram && !read_row[8]),
    .read_address ({read_row[7:0], read_word_select}),
    .read_data    (bank0_data[63:32])
  );

  sram_512x32 u_bank1_lo (
    .clk          (clk_half),
    .write_enable (write_enable && write_address[9]),
    .write_address(write_address[8:0]),
    .write_data   (head_data[31:0]),
    .read_enable  (read_sram && read_row[8]),
    .read_address ({read_row[7:0], read_word_select}),
    .read_data    (bank1_data[31:0])
  );

  sram_512x32 u_bank1_hi (
    .clk          (clk_half),
    .write_enable (write_enable && write_address[9]),
    .write_address(write_address[8:0]),
    .write_data   (head_data[63:32]),
    .read_enable  (read_sram && read_row[8]),
    .read_address ({read_row[7:0], read_word_select}),
    .read_data    (bank1_data[63:32])
  );

  // Client RX port
  rx_buffer_output u_output (
    .clk_half        (clk_half),
    .rst_half_n      (rst_half_n),
    .land_valid      (read_valid_q),
    .land_bank0      (read_sram_q && !read_bank_q),
    .land_bank1      (read_sram_q && read_bank_q),
    .bank0_data      (bank0_data),
    .bank1_data      (bank1_data),
    .land_header     (land_header),
    .client_rx_ready (client_rx_ready),
    .space           (space),
    .client_rx_data  (client_rx_data),
    .client_rx_header(client_rx_header),
    .client_rx_valid (client_rx_valid)
  );

endmodule
