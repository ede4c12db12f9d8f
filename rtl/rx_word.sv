// Receive word layer

module rx_word (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_byte,
  input  logic [3:0]  in_k,
  input  logic [3:0]  in_error,
  input  logic        lock,
  input  logic        lock_lost,
  input  logic [3:0]  cfg_dip4_limit,
  output logic        entry_valid,
  output logic        entry_data_valid,
  output logic [63:0] entry_data,
  output logic        entry_close,
  output logic        entry_close_eop,
  output logic [2:0]  entry_close_vbytes,
  output logic        entry_close_error,
  output logic        entry_dip4_fail,
  output logic        entry_burst_error,
  output logic        entry_open,
  output logic [7:0]  entry_channel,
  output logic        entry_sop,
  output logic        status_byte_valid,
  output logic [7:0]  status_byte,
  output logic        pair_received,
  output logic        event_dip4_error,
  output logic        event_spacing_error,
  output logic        dip4_over
);

  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_2 = 8'h5C;
  localparam logic [7:0] K28_4 = 8'h9C;
  localparam logic [6:0] MAX_PAYLOAD = 7'd32;
  localparam logic [6:0] COUNT_FULL = 7'd127;

  // Fold the accumulator into DIP-4
  function automatic logic [3:0] fold_dip4(input logic [15:0] value);
    fold_dip4 = value[15:12] ^ value[11:8] ^ value[7:4] ^ value[3:0];
  endfunction

  // Round a payload count up to whole groups of four words
  function automatic logic [7:0] rule_a_words(input logic [6:0] count);
    rule_a_words = ({1'b0, count} + 8'd3) & 8'hFC;
  endfunction

  function automatic logic [6:0] saturate_increment(input logic [6:0] value);
    saturate_increment = (value == COUNT_FULL) ? value : value + 7'd1;
  endfunction

  // Line state
  logic        control_pending;
  logic        burst_open;
  logic        payload_burst;
  logic        payload_ended;
  logic [6:0]  payload_count;
  logic [63:0] pack_data;
  logic [1:0]  pack_count;
  logic        pack_held;
  logic        pack_frozen;
  logic        close_held;
  logic        held_data_valid;
  logic        held_eop;
  logic [2:0]  held_vbytes;
  logic        held_error;
  logic        held_burst_error;
  logic        held_failure;
  logic        open_held;
  logic [1:0]  close_words;
  logic [1:0]  pair_slack;
  logic [7:0]  held_channel;
  logic        held_sop;
  logic [15:0] dip4_accumulator;
  logic        error_pending;
  logic        pair_seen;
  logic [6:0]  pair_distance;
  logic        status_seen;
  logic [2:0]  status_cycles;
  logic [3:0]  dip4_run;
  logic        dip4_fail_written;

  // Next state
  logic        control_pending_next;
  logic        burst_open_next;
  logic        payload_burst_next;
  logic        payload_ended_next;
  logic [6:0]  payload_count_next;
  logic [63:0] pack_data_next;
  logic [1:0]  pack_count_next;
  logic        pack_held_next;
  logic        pack_frozen_next;
  logic        close_held_next;
  logic        held_data_valid_next;
  logic        held_eop_next;
  logic [2:0]  held_vbytes_next;
  logic        held_error_next;
  logic        held_burst_error_next;
  logic        held_failure_next;
  logic        open_held_next;
  logic [1:0]  close_words_next;
  logic [1:0]  pair_slack_next;
  logic [7:0]  held_channel_next;
  logic        held_sop_next;
  logic [15:0] dip4_accumulator_next;
  logic        error_pending_next;
  logic        pair_seen_next;
  logic [6:0]  pair_distance_next;
  logic        status_marker;
  logic [3:0]  dip4_run_next;

  // Entry and events of this cycle
  logic        data_valid_now;
  logic [63:0] data_now;
  logic        close_now;
  logic        close_eop_now;
  logic [2:0]  close_vbytes_now;
  logic        close_error_now;
  logic        dip4_fail_now;
  logic        burst_error_now;
  logic        open_now;
  logic [7:0]  channel_now;
  logic        sop_now;
  logic        status_valid_now;
  logic [7:0]  status_now;
  logic        pair_now;
  logic        spacing_now;
  logic        control_good_now;
  logic        held_fail_now;
  logic        dip4_entry_now;

  // Per-word decode
  logic [15:0] word;
  logic        high_k;
  logic        low_k;
  logic        word_error;
  logic        is_control;
  logic        is_marker;
  logic        is_status;
  logic        is_pad;
  logic        is_data;
  logic        control_bad;
  logic        control_fail;
  logic        size_break;
  logic        block_break;
  logic        format_break;
  logic [1:0]  eops;
  logic [15:0] dip4_check;
  logic [7:0]  slack_words;
  logic [2:0]  own_words;

  always_comb begin
    control_pending_next = control_pending;
    burst_open_next = burst_open;
    payload_burst_next = payload_burst;
    payload_ended_next = payload_ended;
    payload_count_next = payload_count;
    pack_data_next = pack_data;
    pack_count_next = pack_count;
    pack_held_next = pack_held;
    pack_frozen_next = pack_frozen;
    close_held_next = close_held;
    held_data_valid_next = held_data_valid;
    held_eop_next = held_eop;
    held_vbytes_next = held_vbytes;
    held_error_next = held_error;
    held_burst_error_next = held_burst_error;
    held_failure_next = held_failure;
    open_held_next = open_held;
    close_words_next = close_words;
    pair_slack_next = pair_slack;
    held_channel_next = held_channel;
    held_sop_next = held_sop;
    dip4_accumulator_next = dip4_accumulator;
    error_pending_next = error_pending;
    pair_seen_next = pair_seen;
    pair_distance_next = pair_distance;
    status_marker = 1'b0;

    data_valid_now = 1'b0;
    data_now = pack_data;
    close_now = 1'b0;
    close_eop_now = 1'b0;
    close_vbytes_now = 3'd0;
    close_error_now = 1'b0;
    dip4_fail_now = 1'b0;
    burst_error_now = 1'b0;
    open_now = 1'b0;
    channel_now = 8'd0;
    sop_now = 1'b0;
    status_valid_now = 1'b0;
    status_now = 8'd0;
    pair_now = 1'b0;
    spacing_now = 1'b0;
    control_good_now = 1'b0;
    held_fail_now = 1'b0;

    word = 16'd0;
    high_k = 1'b0;
    low_k = 1'b0;
    word_error = 1'b0;
    is_control = 1'b0;
    is_marker = 1'b0;
    is_status = 1'b0;
    is_pad = 1'b0;
    is_data = 1'b0;
    control_bad = 1'b0;
    control_fail = 1'b0;
    size_break = 1'b0;
    block_break = 1'b0;
    format_break = 1'b0;
    eops = 2'b00;
    dip4_check = 16'd0;
    slack_words = 8'd0;
    own_words = 3'd0;

    // Close an open burst with err on lock loss
    // The loss is handled like a DIP-4 failure, so other open packets get err too.
    if (lock_lost) begin
      dip4_fail_now = 1'b1;
      if (burst_open) begin
        data_valid_now = pack_held | (pack_count != 2'd0);
        close_now = 1'b1;
        close_eop_now = 1'b1;
        close_error_now = 1'b1;
        close_vbytes_now = {pack_count, 1'b0};
      end

      // Write a held close as its control word stated or failed it
      if (close_held) begin
        data_valid_now = held_data_valid;
        close_now = 1'b1;
        close_eop_now = held_eop;
        close_vbytes_now = held_vbytes;
        close_error_now = held_error;
        burst_error_now = held_burst_error;
      end
    end

    // Process word 0 and then word 1
    // Words are packed whether or not a burst is open, and entries are gated by
    // burst_open from the start of the cycle, to keep the DIP-4 check off the
    // packing path. A control word always follows its marker and empties the
    // pack, so no entry depends on a control word earlier in the same cycle.
    // For the same reason a held close is always from an earlier cycle, but
    // the marker before a control word can write it alone. No later step of
    // the cycle clears an entry that an earlier word wrote.
    if (lock & in_valid) begin
      for (int p = 0; p < 2; p++) begin
        word = in_byte[31 - 16 * p -: 16];
        high_k = in_k[3 - 2 * p];
        low_k = in_k[2 - 2 * p];
        word_error = in_error[3 - 2 * p] | in_error[2 - 2 * p];

        // Classify the word
        is_control = control_pending_next;
        is_marker = ~is_control & high_k & ((word[15:8] == K28_2) | (word[15:8] == K28_4));
        is_status = is_marker & (word[15:8] == K28_2);
        is_pad = ~is_control & high_k & low_k & (word[15:8] == K28_0) & (word[7:0] == K28_0);
        is_data = ~is_control & ~high_k & ~low_k;
        control_bad = is_control & (high_k | low_k);

        // Collect errors up to the next control word
        // A K symbol where none belongs is handled like a code error.
        if (word_error | (~is_control & ~is_marker & ~is_pad & ~is_data) | (is_status & low_k)) begin
          error_pending_next = 1'b1;
        end

        // Write a held close alone once four words belong to it
        // The pair of a payload control word becomes the close's own when the
        // next word shows a zero-word burst. Markers of later pairs belong to
        // the opens of their bursts, so they are never counted.
        if (close_held_next & ~held_failure_next) begin
          own_words = {1'b0, close_words_next};
          if (open_held_next & ~payload_ended_next & (is_marker | is_pad)) begin
            own_words = own_words + 3'd2;
          end
          if (is_pad | (is_data & (payload_ended_next | ~open_held_next))) begin
            own_words = own_words + 3'd1;
          end
          if (own_words[2]) begin
            data_valid_now = held_data_valid_next;
            close_now = 1'b1;
            close_eop_now = held_eop_next;
            close_vbytes_now = held_vbytes_next;
            close_error_now = held_error_next;
            burst_error_now = held_burst_error_next;
            close_held_next = 1'b0;
          end else begin
            close_words_next = own_words[1:0];
          end
        end

        // Start of a pair
        if (is_marker) begin
          if (pair_seen_next & ({1'b0, pair_distance_next} < rule_a_words(payload_count_next))) begin
            spacing_now = 1'b1;
          end

          // Keep the words by which the pair came later than rule A asks, up to two
          slack_words = {1'b0, pair_distance_next} - rule_a_words(payload_count_next);
          if (~pair_seen_next | slack_words[7] | (slack_words == 8'd0)) begin
            pair_slack_next = 2'd0;
          end else if (slack_words == 8'd1) begin
            pair_slack_next = 2'd1;
          end else begin
            pair_slack_next = 2'd2;
          end
          pair_seen_next = 1'b1;
          pair_distance_next = 7'd0;
          pair_now = 1'b1;
          control_pending_next = 1'b1;
          payload_ended_next = 1'b1;
          if (is_status) begin
            status_marker = 1'b1;
            status_valid_now = 1'b1;
            status_now = word[7:0];
            if (status_seen & (status_cycles < 3'd4)) begin
              spacing_now = 1'b1;
            end
          end
        end

        // Control word
        if (is_control) begin
          eops = word[14:13];
          dip4_check = {dip4_accumulator_next[14:0], dip4_accumulator_next[15]} ^ {word[15:4], 4'hF};
          control_fail = (fold_dip4(dip4_check) != word[3:0]) | error_pending_next | control_bad;
          size_break = payload_burst_next & ((payload_count_next == 7'd0) | (payload_count_next > MAX_PAYLOAD));
          block_break = payload_burst_next & (eops == 2'b00) & (payload_count_next[2:0] != 3'd0);
          format_break = size_break | (~control_fail & block_break);
          if (format_break) begin
            spacing_now = 1'b1;
          end

          // Write what the previous control word held
          // held_failure tells whether that word, or a failed one before a
          // zero-word burst, failed DIP-4.
          if (close_held_next) begin
            data_valid_now = held_data_valid;
            data_now = pack_data_next;
            close_now = 1'b1;
            close_eop_now = held_eop;
            close_vbytes_now = held_vbytes;
            close_error_now = held_error;
            burst_error_now = held_burst_error;
            held_fail_now = held_failure;
          end

          // Close the previous burst with its last packed word
          if (burst_open) begin
            held_data_valid_next = pack_held_next | (pack_count_next != 2'd0);
            if (control_fail) begin
              held_eop_next = 1'b1;
              held_error_next = 1'b1;
              held_vbytes_next = {pack_count_next, 1'b0};
            end else begin
              held_eop_next = eops != 2'b00;
              held_error_next = eops == 2'b01;
              if (eops == 2'b00) begin
                held_vbytes_next = 3'd0;
              end else if (eops == 2'b11) begin
                held_vbytes_next = {pack_count_next, 1'b0} - 3'd1;
              end else begin
                held_vbytes_next = {pack_count_next, 1'b0};
              end
            end
            held_burst_error_next = format_break;
            held_failure_next = control_fail;

            // Load the last word into the entry register, where a failed close keeps it
            data_now = pack_data_next;
          end

          // Hold a failure that has nothing to write with
          // The first failed control word after a good one, with no burst open,
          // nothing held and no close written at the marker before it, holds an
          // empty close that carries its failure. The buffer ignores a close
          // with no burst active. A close written at the marker keeps its entry
          // and takes the failure into it, as a close still held would.
          if (control_fail & ~burst_open & ~close_held_next & ~close_now & ~dip4_fail_written) begin
            held_data_valid_next = 1'b0;
            held_eop_next = 1'b0;
            held_error_next = 1'b0;
            held_vbytes_next = 3'd0;
            held_burst_error_next = 1'b0;
            held_failure_next = 1'b1;
          end

          // Count the words that the close of the burst has to itself
          // These are the words by which the pair came later than rule A asks,
          // and the pair itself if it is idle.
          if (burst_open) begin
            own_words = {1'b0, pair_slack_next} + (word[15] ? 3'd0 : 3'd2);
            close_words_next = own_words[1:0];
          end

          // Write the close at once when four words belong to it
          if (burst_open & ~control_fail & own_words[2]) begin
            data_valid_now = held_data_valid_next;
            close_now = 1'b1;
            close_eop_now = held_eop_next;
            close_vbytes_now = held_vbytes_next;
            close_error_now = held_error_next;
            burst_error_now = held_burst_error_next;
          end

          // Hold the close unless it is written now or this control word writes a held one
          // The next control word writes it, so that the open after the pair
          // shares its entry instead of taking one of its own. A failure is
          // held too, since a failed pair after a short burst would otherwise
          // add an entry that the write side has no time for. A payload
          // control word holds what it would write until its first payload
          // word, so that a zero-word burst writes nothing.
          if ((burst_open & (control_fail | ~own_words[2]))
              | (close_held_next & ~control_fail & word[15])
              | (control_fail & ~close_held_next & ~close_now & ~dip4_fail_written)) begin
            close_held_next = 1'b1;
            data_valid_now = 1'b0;
            close_now = 1'b0;
            held_fail_now = 1'b0;
          end else begin
            close_held_next = 1'b0;
          end

          // Hold the open of the next burst unless the control word failed
          // An open still held here belonged to a zero-word burst and is dropped.
          // The channel and sop are taken at every control word, to keep the
          // DIP-4 check off their registers.
          open_held_next = 1'b0;
          held_channel_next = word[11:4];
          held_sop_next = word[12];
          if (control_fail) begin
            dip4_fail_now = 1'b1;
          end else begin
            control_good_now = 1'b1;
            open_held_next = word[15];
          end

          control_pending_next = 1'b0;
          burst_open_next = 1'b0;
          payload_burst_next = ~control_fail & word[15];
          payload_ended_next = 1'b0;
          payload_count_next = 7'd0;
          pack_count_next = 2'd0;
          pack_held_next = 1'b0;
          pack_frozen_next = ~word[15];
          dip4_accumulator_next = 16'd0;
          error_pending_next = 1'b0;
        end

        // Payload word
        if (is_data) begin
          dip4_accumulator_next = {dip4_accumulator_next[14:0], dip4_accumulator_next[15]} ^ word;
          if (~payload_ended_next) begin
            // Write the held open with what its control word held
            // The held word is still in data_now, since no payload word has
            // been packed since that control word.
            if (open_held_next) begin
              // Take the close fields only while a close is held
              if (close_held_next) begin
                data_valid_now = held_data_valid_next;
                close_now = 1'b1;
                close_eop_now = held_eop_next;
                close_vbytes_now = held_vbytes_next;
                close_error_now = held_error_next;
                burst_error_now = held_burst_error_next;
                held_fail_now = held_failure_next;
              end
              open_now = 1'b1;
              channel_now = held_channel_next;
              sop_now = held_sop_next;
              close_held_next = 1'b0;
              open_held_next = 1'b0;
              burst_open_next = 1'b1;
            end

            // Leave the pack alone after an idle control word, which may hold its last word
            if ((payload_count_next < MAX_PAYLOAD) & ~pack_frozen_next) begin
              // Release the held word, since the burst goes on
              if (burst_open & pack_held_next) begin
                data_valid_now = 1'b1;
                data_now = pack_data_next;
              end
              case (pack_count_next)
                2'd0: pack_data_next = {word, 48'd0};
                2'd1: pack_data_next[47:32] = word;
                2'd2: pack_data_next[31:16] = word;
                default: pack_data_next[15:0] = word;
              endcase
              pack_held_next = pack_count_next == 2'd3;
              pack_count_next = pack_count_next + 2'd1;
            end
            payload_count_next = saturate_increment(payload_count_next);
          end
        end

        // Pad word
        if (is_pad) begin
          payload_ended_next = 1'b1;
        end

        pair_distance_next = saturate_increment(pair_distance_next);
      end
    end

    // Forget the line state without lock
    if (~lock) begin
      control_pending_next = 1'b0;
      burst_open_next = 1'b0;
      payload_burst_next = 1'b0;
      payload_ended_next = 1'b0;
      payload_count_next = 7'd0;
      pack_count_next = 2'd0;
      pack_held_next = 1'b0;
      pack_frozen_next = 1'b0;
      close_held_next = 1'b0;
      open_held_next = 1'b0;
      dip4_accumulator_next = 16'd0;
      error_pending_next = 1'b0;
      pair_seen_next = 1'b0;
      pair_distance_next = 7'd0;
    end
  end

  // Count consecutive DIP-4 failures
  always_comb begin
    dip4_run_next = dip4_run;
    if (dip4_fail_now & ~lock_lost) begin
      if (dip4_run != 4'd15) begin
        dip4_run_next = dip4_run + 4'd1;
      end
    end else if (control_good_now) begin
      dip4_run_next = 4'd0;
    end
  end

  // Write a lock loss at once
  // A failed control word writes its failure with the next control word's
  // entry, or with the close that it writes itself. One that follows a failed
  // one writes none of its own, since nothing opens between the two and the
  // buffer marks every open packet at the first one's entry.
  assign dip4_entry_now = lock_lost;

  // Remember a written failure until a good control word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dip4_fail_written <= 1'b0;
    end else if (~lock | control_good_now) begin
      dip4_fail_written <= 1'b0;
    end else if (dip4_fail_now) begin
      dip4_fail_written <= 1'b1;
    end
  end

  // Update the line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_pending <= 1'b0;
      burst_open <= 1'b0;
      payload_burst <= 1'b0;
      payload_ended <= 1'b0;
      payload_count <= 7'd0;
      pack_count <= 2'd0;
      pack_held <= 1'b0;
      pack_frozen <= 1'b0;
      close_held <= 1'b0;
      open_held <= 1'b0;
      close_words <= 2'd0;
      pair_slack <= 2'd0;
      dip4_accumulator <= 16'd0;
      error_pending <= 1'b0;
      pair_seen <= 1'b0;
      pair_distance <= 7'd0;
      status_seen <= 1'b0;
      status_cycles <= 3'd0;
      dip4_run <= 4'd0;
      dip4_over <= 1'b0;
    end else begin
      control_pending <= control_pending_next;
      burst_open <= burst_open_next;
      payload_burst <= payload_burst_next;
      payload_ended <= payload_ended_next;
      payload_count <= payload_count_next;
      pack_count <= pack_count_next;
      pack_held <= pack_held_next;
      pack_frozen <= pack_frozen_next;
      close_held <= close_held_next;
      open_held <= open_held_next;
      close_words <= close_words_next;
      pair_slack <= pair_slack_next;
      dip4_accumulator <= dip4_accumulator_next;
      error_pending <= error_pending_next;
      pair_seen <= pair_seen_next;
      pair_distance <= pair_distance_next;
      dip4_run <= dip4_run_next;
      dip4_over <= dip4_run >= cfg_dip4_limit;
      if (~lock) begin
        status_seen <= 1'b0;
      end else if (status_marker) begin
        status_seen <= 1'b1;
      end
      if (status_marker) begin
        status_cycles <= 3'd1;
      end else if (status_cycles != 3'd7) begin
        status_cycles <= status_cycles + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pack_data <= pack_data_next;
    held_data_valid <= held_data_valid_next;
    held_eop <= held_eop_next;
    held_vbytes <= held_vbytes_next;
    held_error <= held_error_next;
    held_burst_error <= held_burst_error_next;
    held_failure <= held_failure_next;
    held_channel <= held_channel_next;
    held_sop <= held_sop_next;
  end

  // Register the entry, the status byte and the events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_data_valid <= 1'b0;
      entry_close <= 1'b0;
      entry_close_eop <= 1'b0;
      entry_close_error <= 1'b0;
      entry_dip4_fail <= 1'b0;
      entry_burst_error <= 1'b0;
      entry_open <= 1'b0;
      status_byte_valid <= 1'b0;
      pair_received <= 1'b0;
      event_dip4_error <= 1'b0;
      event_spacing_error <= 1'b0;
    end else begin
      entry_valid <= data_valid_now | close_now | open_now | dip4_entry_now;
      entry_data_valid <= data_valid_now;
      entry_close <= close_now;
      entry_close_eop <= close_eop_now;
      entry_close_error <= close_error_now;
      entry_dip4_fail <= dip4_fail_now | held_fail_now;
      entry_burst_error <= burst_error_now;
      entry_open <= open_now;
      status_byte_valid <= status_valid_now;
      pair_received <= pair_now;
      event_dip4_error <= dip4_fail_now & ~lock_lost;
      event_spacing_error <= spacing_now;
    end
  end

  // Keep the word of a close that a failed control word holds
  // The words of the burst dropped after a failed payload control word go
  // through the pack, so the held close takes its word from the entry
  // register, which keeps it from the failed word's cycle until the close is
  // written, across any zero-word bursts between. The hold comes from
  // registers, off the DIP-4 check's path.
  always_ff @(posedge clk) begin
    if (~(close_held & held_failure)) begin
      entry_data <= data_now;
    end
  end

  always_ff @(posedge clk) begin
    entry_close_vbytes <= close_vbytes_now;
    entry_channel <= channel_now;
    entry_sop <= sop_now;
    status_byte <= status_now;
  end

endmodule
