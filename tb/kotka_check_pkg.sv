// Scoreboards and flow-control checkers for the kotka_spi4 testbench

package kotka_check_pkg;

  import kotka_codec_pkg::*;
  import kotka_line_pkg::*;

  class expected_word;
    bit [63:0] data;
    bit [13:0] header;
    bit check_data;
    bit check_vbytes;
    bit error_word;
    bit merge;
    bit optional;

    function bit sop();
      return header[5];
    endfunction

    function bit eop();
      return header[4];
    endfunction

    function bit err();
      return header[0];
    endfunction
  endclass

  function automatic string header_text(bit [13:0] header);
    return $sformatf("ch %0d sop %0d eop %0d vbytes %0d err %0d", header[13:6], header[5], header[4],
                     header[3:1], header[0]);
  endfunction

  function automatic bit [63:0] valid_mask(bit [2:0] vbytes);
    int count = vbytes == 0 ? 8 : vbytes;
    return ~64'h0 << (8 * (8 - count));
  endfunction

  // Client RX words against the words expected for each channel, in order
  class rx_scoreboard;
    expected_word queues[256][$];
    bit lossy[256];
    bit packet_lost[256];
    longint received;
    longint payload_bytes;
    longint errors_seen;
    longint lost_packets;

    function void clear();
      for (int channel = 0; channel < 256; channel++) begin
        queues[channel].delete();
        packet_lost[channel] = 0;
      end
    endfunction

    function void add(bit [63:0] data, bit [13:0] header, bit check_data, bit check_vbytes,
                      bit error_word, bit merge, bit optional = 0);
      expected_word word = new();
      word.optional = optional;
      word.data = data;
      word.header = header;
      word.check_data = check_data;
      word.check_vbytes = check_vbytes;
      word.error_word = error_word;
      word.merge = merge;
      queues[header[13:6]].push_back(word);
    endfunction

    function int pending();
      int count = 0;
      for (int channel = 0; channel < 256; channel++)
        foreach (queues[channel][index]) if (!queues[channel][index].optional) count++;
      return count;
    endfunction

    function bit data_matches(expected_word want, bit [63:0] data, bit [13:0] header);
      if (!want.check_data) return 1;
      if (want.eop() && !want.err() && want.check_vbytes)
        return ((data ^ want.data) & valid_mask(header[3:1])) == 0;
      return data == want.data;
    endfunction

    function bit word_matches(expected_word want, bit [63:0] data, bit [13:0] header);
      if (want.error_word)
        return header[5:0] == {want.sop(), 1'b1, 3'b000, 1'b1} && data == 0;
      if (header[5] != want.sop() || header[4] != want.eop() || header[0] != want.err()) return 0;
      if (want.check_vbytes && header[3:1] != want.header[3:1]) return 0;
      if (!header[4] && header[3:1] != 0) return 0;
      return data_matches(want, data, header);
    endfunction

    function void drop_packet(int channel);
      while (queues[channel].size() > 0) begin
        expected_word word = queues[channel].pop_front();
        if (word.eop()) break;
      end
    endfunction

    function void receive_again(bit [63:0] data, bit [13:0] header);
      received--;
      if (header[0]) errors_seen--;
      if (header[4]) payload_bytes -= header[3:1] == 0 ? 8 : header[3:1];
      else payload_bytes -= 8;
      receive(data, header);
    endfunction

    function void receive(bit [63:0] data, bit [13:0] header);
      int channel = header[13:6];
      expected_word want;
      received++;
      if (header[0]) errors_seen++;
      if (header[4]) payload_bytes += header[3:1] == 0 ? 8 : header[3:1];
      else payload_bytes += 8;
      if (queues[channel].size() == 0) begin
        bench_error($sformatf("client RX word that was never sent: %s data %016h", header_text(header), data));
        return;
      end
      // Words that the block may or may not have kept are passed over when they do not come
      while (queues[channel].size() > 1 && queues[channel][0].optional
             && !word_matches(queues[channel][0], data, header))
        void'(queues[channel].pop_front());
      want = queues[channel][0];
      if (word_matches(want, data, header)) begin
        void'(queues[channel].pop_front());
        if (header[4]) begin
          if (packet_lost[channel] && !header[0])
            bench_error($sformatf("channel %0d packet lost words but ended without err", channel));
          packet_lost[channel] = 0;
        end
        return;
      end

      // the end of an errored packet may come as its last word or as an error word after it
      if (want.merge && !want.eop() && queues[channel].size() > 1) begin
        if (queues[channel][1].error_word && header[4] && header[0] && header[5] == want.sop()
            && data_matches(want, data, 14'h0)) begin
          void'(queues[channel].pop_front());
          void'(queues[channel].pop_front());
          return;
        end
      end
      if (want.merge && want.eop() && want.err() && !want.error_word && !header[4] && !header[0]
          && header[5] == want.sop() && header[3:1] == 0 && (!want.check_data || data == want.data)) begin
        want.error_word = 1;
        want.header[5] = 0;
        return;
      end

      // in a lossy phase words may be missing, and a packet may end early, but then with err
      if (lossy[channel]) begin
        for (int index = 0; index < queues[channel].size(); index++) begin
          expected_word candidate = queues[channel][index];
          bit first_kept = index > 0 && header[5] && queues[channel][0].sop() && !candidate.sop()
                           && word_matches(candidate, data, {header[13:6], 1'b0, header[4:0]});
          bit exact = index > 0 && (word_matches(candidate, data, header) || first_kept);
          bit truncated = header[4] && header[0] && !candidate.error_word && header[5] == candidate.sop()
                          && data_matches(candidate, data, 14'h0);
          if (index > 0 && queues[channel][index - 1].eop()) break;
          if (exact || truncated) begin
            for (int skip = 0; skip < index; skip++) void'(queues[channel].pop_front());
            if (index > 0 || (truncated && !candidate.eop())) begin
              packet_lost[channel] = 1;
              lost_packets++;
            end
            if (header[4]) begin
              if (!candidate.eop()) drop_packet(channel);
              else void'(queues[channel].pop_front());
              if (!header[0] && packet_lost[channel])
                bench_error($sformatf("channel %0d packet lost words but ended without err", channel));
              packet_lost[channel] = 0;
            end else begin
              void'(queues[channel].pop_front());
            end
            return;
          end
        end
        if (header[4] && header[0] && data == 0 && header[3:1] == 0) begin
          drop_packet(channel);
          lost_packets++;
          packet_lost[channel] = 0;
          return;
        end
        if (header[5]) begin
          for (int index = 1; index < queues[channel].size(); index++) begin
            expected_word candidate = queues[channel][index];
            if (candidate.sop() && data_matches(candidate, data, 14'h0)) begin
              bench_error($sformatf("channel %0d: %0d expected words vanished with no end of packet or error word",
                                    channel, index));
              for (int skip = 0; skip < index; skip++) void'(queues[channel].pop_front());
              packet_lost[channel] = 0;
              receive_again(data, header);
              return;
            end
          end
        end
      end

      bench_error($sformatf("client RX mismatch: got %s data %016h, expected %s data %016h%s%s",
                            header_text(header), data, header_text(want.header), want.data,
                            want.error_word ? " (error word)" : "", want.check_data ? "" : " (data not checked)"));
      void'(queues[channel].pop_front());
    endfunction
  endclass

  class tx_packet;
    byte unsigned data[$];
    bit err;
    bit complete;
    bit cut;
    int sent;
    int taken_frame;
  endclass

  // Bursts on the transmit line against the packets that the client TX port took
  class tx_line_scoreboard;
    tx_packet queues[CHANNELS][$];
    tx_packet building[CHANNELS];
    longint bursts;
    longint bursts_of_64;
    longint payload_bytes;
    longint channel_bytes[CHANNELS];

    // Good status frames received, and the most that may pass between a packet's first client word and its end on the line
    int frame_now;
    int frame_limit;
    int worst_frames[CHANNELS];
    int packets_sent[CHANNELS];

    function void clear();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        queues[channel].delete();
        building[channel] = null;
        worst_frames[channel] = 0;
        packets_sent[channel] = 0;
      end
    endfunction

    function void client_word(bit [63:0] data, bit [13:0] header);
      int channel = header[13:6];
      int count = header[4] ? (header[3:1] == 0 ? 8 : header[3:1]) : 8;
      if (channel >= CHANNELS) return;
      if (header[5]) begin
        if (building[channel] != null) begin
          building[channel].cut = 1;
          building[channel].complete = 1;

          // The cut packet's whole blocks may have left already, without an end
          if (building[channel].sent == building[channel].data.size()) begin
            packets_sent[channel]++;
            void'(queues[channel].pop_back());
          end
        end
        building[channel] = new();
        building[channel].taken_frame = frame_now;
        queues[channel].push_back(building[channel]);
      end
      if (building[channel] == null) return;
      for (int index = 0; index < count; index++) building[channel].data.push_back(data[63 - 8 * index -: 8]);
      if (header[4]) begin
        building[channel].err = header[0];
        building[channel].complete = 1;
        building[channel] = null;
      end
    endfunction

    function int pending();
      int count = 0;
      for (int channel = 0; channel < CHANNELS; channel++) count += queues[channel].size();
      return count;
    endfunction

    function void burst(burst_record record);
      tx_packet packet;
      int count = record.data.size();
      bit ends;
      bursts++;
      if (count == 64) bursts_of_64++;
      if (record.failed) return;
      if (record.channel < 0 || record.channel >= CHANNELS) begin
        bench_error($sformatf("transmit burst for channel %0d", record.channel));
        return;
      end
      if (queues[record.channel].size() == 0) begin
        bench_error($sformatf("transmit burst of %0d bytes on channel %0d that the client never gave",
                              count, record.channel));
        return;
      end
      packet = queues[record.channel][0];
      if (record.sop != (packet.sent == 0))
        bench_error($sformatf("transmit burst on channel %0d has sop %0d at byte %0d of its packet",
                              record.channel, record.sop, packet.sent));
      ends = record.eops != 2'b00;
      if (ends && record.eops[1] && count > 0) count -= record.eops[0];
      if (packet.sent + count > packet.data.size()) begin
        bench_error($sformatf("transmit burst on channel %0d runs %0d bytes past its packet of %0d",
                              record.channel, packet.sent + count - packet.data.size(), packet.data.size()));
        count = packet.data.size() - packet.sent;
      end
      for (int index = 0; index < count; index++) begin
        if (record.data[index] != packet.data[packet.sent + index]) begin
          bench_error($sformatf("transmit burst on channel %0d: byte %0d is %02h, expected %02h",
                                record.channel, packet.sent + index, record.data[index],
                                packet.data[packet.sent + index]));
          break;
        end
      end
      packet.sent += count;
      payload_bytes += count;
      channel_bytes[record.channel] += count;
      if (packet.complete && packet.sent == packet.data.size()) begin

        // A packet cut by the next sop goes out without an end after whole blocks, or aborted inside a block
        if (packet.cut) begin
          if (record.eops != (packet.data.size() % 16 == 0 ? 2'b00 : 2'b01))
            bench_error($sformatf("channel %0d packet cut by a sop after %0d bytes closed with eops %02b",
                                  record.channel, packet.data.size(), record.eops));
        end else if (!ends) bench_error($sformatf("channel %0d packet complete but its burst is not closed as an end", record.channel));
        else if (packet.err && record.eops != 2'b01)
          bench_error($sformatf("channel %0d packet marked err closed with eops %02b", record.channel, record.eops));
        else if (!packet.err && record.eops == 2'b01)
          bench_error($sformatf("channel %0d packet aborted on the line", record.channel));
        else if (!packet.err && record.eops != (packet.data.size() % 2 ? 2'b11 : 2'b10))
          bench_error($sformatf("channel %0d packet of %0d bytes closed with eops %02b", record.channel,
                                packet.data.size(), record.eops));
        packets_sent[record.channel]++;
        if (frame_now - packet.taken_frame > worst_frames[record.channel])
          worst_frames[record.channel] = frame_now - packet.taken_frame;
        if (frame_limit > 0 && frame_now - packet.taken_frame > frame_limit)
          bench_error($sformatf("channel %0d packet of %0d bytes left the line %0d good status frames after its first client word, the limit is %0d",
                                record.channel, packet.data.size(), frame_now - packet.taken_frame, frame_limit));
        void'(queues[record.channel].pop_front());
      end else if (ends) begin
        bench_error($sformatf("channel %0d burst closed as an end %0d bytes before its packet ends",
                              record.channel, packet.data.size() - packet.sent));
      end
    endfunction
  endclass

  // Transmit credits from the frames this block receives, per the Transmit credits rules
  class credit_checker;
    int maxburst1 = 8;
    int maxburst2 = 4;
    int lose = 4;
    int regain = 2;
    int tx_calendar[SLOTS];
    int latency = 250;
    bit sync;
    int bad_run;
    int good_run;
    int credit[CHANNELS];
    longint history_cycle[$];
    int history_credit[$];
    longint applied_cycle;
    int spent[CHANNELS];
    int max_credit_seen[CHANNELS];
    longint bursts_checked;
    longint channel_bursts[CHANNELS];
    longint frames_applied;
    error_group errors = new("transmit credit");

    function new();
      for (int slot = 0; slot < SLOTS; slot++) tx_calendar[slot] = slot % CHANNELS;
      reset(0);
    endfunction

    // History of credits, CHANNELS entries per application
    function void record(longint cycle);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        history_credit.push_back(credit[channel]);
        spent[channel] = 0;
      end
      history_cycle.push_back(cycle);
      applied_cycle = cycle;
      while (history_cycle.size() > 2 && history_cycle[1] < cycle - 4 * latency) begin
        void'(history_cycle.pop_front());
        for (int channel = 0; channel < CHANNELS; channel++) void'(history_credit.pop_front());
      end
    endfunction

    function void reset(longint cycle);
      sync = 0;
      bad_run = 0;
      good_run = 0;
      for (int channel = 0; channel < CHANNELS; channel++) credit[channel] = 0;
      history_cycle.delete();
      history_credit.delete();
      record(cycle);
    endfunction

    function void zero(longint cycle);
      for (int channel = 0; channel < CHANNELS; channel++) credit[channel] = 0;
      record(cycle);
    endfunction

    function void frame(frame_record received);
      bit refreshed[CHANNELS];
      if (received.framing_only) begin
        good_run = 0;
        zero(received.end_cycle);
        return;
      end
      if (!received.good) begin
        good_run = 0;
        bad_run++;
        if (sync && bad_run >= lose) sync = 0;
        zero(received.end_cycle);
        return;
      end
      bad_run = 0;
      good_run++;
      if (!sync && good_run >= regain) sync = 1;
      if (!sync) begin
        zero(received.end_cycle);
        return;
      end
      // Refresh each channel once, by its first slot in the frame
      for (int channel = 0; channel < CHANNELS; channel++) refreshed[channel] = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        int channel = tx_calendar[slot];
        if (channel < CHANNELS && !refreshed[channel]) begin
          refreshed[channel] = 1;
          credit[channel] = received.slots[slot] == STARVING ? maxburst1 :
                            received.slots[slot] == HUNGRY ? maxburst2 : 0;
        end
      end
      for (int channel = 0; channel < CHANNELS; channel++)
        if (credit[channel] > max_credit_seen[channel]) max_credit_seen[channel] = credit[channel];
      frames_applied++;
      record(received.end_cycle);
    endfunction

    function void burst(burst_record sent);
      int blocks = (sent.data.size() + 15) / 16;
      int best = 0;
      int channel = sent.channel;
      longint cycle = sent.start_cycle;
      if (sent.failed || channel < 0 || channel >= CHANNELS) return;
      bursts_checked++;
      channel_bursts[channel]++;
      for (int index = history_cycle.size() - 1; index >= 0; index--) begin
        if (history_credit[CHANNELS * index + channel] > best) best = history_credit[CHANNELS * index + channel];
        if (history_cycle[index] <= cycle - latency) break;
      end
      if (best == 0)
        errors.report($sformatf("burst on channel %0d at cycle %0d without credit", channel, cycle));
      else if (blocks > best)
        errors.report($sformatf("burst of %0d blocks on channel %0d at cycle %0d over a credit of %0d",
                              blocks, channel, cycle, best));
      if (cycle > applied_cycle + latency) begin
        spent[channel] += blocks;
        if (spent[channel] > credit[channel])
          errors.report($sformatf("channel %0d sent %0d blocks on a credit of %0d", channel,
                                spent[channel], credit[channel]));
      end
    endfunction
  endclass

  // A grant as the bench places it: the cycle its byte was sent and the cycles between which the block drops it
  class rule_grant;
    longint cycle;
    int blocks;
    int generation = -1;
    longint drop_early;
    longint drop_late;
  endclass

  // The slots this block sends, against the receive status rule with bounded timing
  class status_rule_checker;
    int maxburst1 = 8;
    int maxburst2 = 4;
    int window = 256 + 52;
    int rx_calendar[SLOTS];

    // A byte is formed up to decide_delay cycles before it is sent, and the formation and the
    // pipeline from the pins to the buffer take decide_delay together. The bench's receive line
    // is ahead of the pins by at most line_skew cycles. The client RX port may read a channel's
    // words ahead of the client, up to held_blocks blocks read but not yet taken at any time,
    // whether the client holds off or takes a word every clk_half cycle behind other channels.
    // A block counts as freed no later than the take of its last word, and no earlier than its
    // arrival.
    int decide_delay = 96;
    int replace_skew = 8;
    int line_skew = 8;
    int held_blocks = 2;
    int free_fault = 0;
    int judge_delay = 120;

    // An arrival comes off the counts at the first clk_qtr edge after it reaches the buffer, so
    // one block can count as stored and as outstanding at a decision. Seen from the sent byte,
    // that block can be any one seen up to take_off_delay cycles before: the formation and the
    // buffer pipeline (decide_delay), line_skew to the pins, one lane cycle to the sampling edge
    // and one clk_qtr cycle of unknown phase.
    int take_off_delay = 96 + 8 + 1 + 4;

    // The rule as the bench holds the block to it: the reset count, and the lane cycles that a
    // replaced grant outlives the last byte of the frame that replaced it, window and a burst of
    // MaxBurst1 blocks when negative
    int reset_blocks = BLOCKS;
    int replace_cycles = -1;
    int region_blocks = BLOCKS;
    localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
    localparam int GENERATIONS = 4;

    bit enabled = 1;
    bit resume_at_frame = 0;
    int window_applied;
    longint unsettle_late;
    longint epoch;
    int base_most;
    int base_least;
    rule_grant base[CHANNELS];
    int generation_number;
    longint generation_early[GENERATIONS];
    longint generation_late[GENERATIONS];
    int generation_id[GENERATIONS];
    int generation_head;
    rule_grant grants[CHANNELS][$];
    longint decision_cycles[CHANNELS][$];
    longint epoch_arrivals[CHANNELS][$];
    longint epoch_take_offs[CHANNELS][$];
    longint first_grant;
    longint reset_count_end[2];
    longint arrival_cycles[CHANNELS][$];
    int arrival_base[CHANNELS];
    longint freed_cycles[CHANNELS][$];
    int freed_base[CHANNELS];
    longint last_hold_cycle = -100000;
    int decided_frame[CHANNELS];
    bit [1:0] decided_status[CHANNELS];
    status_byte_record waiting[$];
    longint slots_checked;
    longint decisions_checked;
    longint starving_seen;
    error_group errors = new("status rule");
    int refused[4];

    function new();
      reset();
    endfunction

    // The block resets its registers and calendars, and the standing grant of every channel holds
    // the reset count until the first frame after reset replaces it
    function void reset();
      maxburst1 = 8;
      maxburst2 = 4;
      window = 256 + 52;
      window_applied = window;
      unsettle_late = 0;
      for (int slot = 0; slot < SLOTS; slot++) rx_calendar[slot] = slot % CHANNELS;
      epoch = 0;
      base_most = reset_blocks;
      base_least = reset_blocks;
      reset_count_end = '{NEVER, NEVER};
      first_grant = -1;
      generation_number = 0;
      generation_head = 0;
      for (int index = 0; index < GENERATIONS; index++) begin
        generation_early[index] = -NEVER;
        generation_late[index] = -NEVER;
        generation_id[index] = -1;
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        base[channel] = new();
        base[channel].cycle = 0;
        base[channel].drop_early = NEVER;
        base[channel].drop_late = NEVER;
        grants[channel].delete();
        decision_cycles[channel].delete();
        epoch_arrivals[channel].delete();
        epoch_take_offs[channel].delete();
        arrival_cycles[channel].delete();
        arrival_base[channel] = 0;
        freed_cycles[channel].delete();
        freed_base[channel] = 0;
        decided_frame[channel] = -1;
      end
      last_hold_cycle = -100000;
      resume_at_frame = 0;
      waiting.delete();
    endfunction

    // Latest clk_qtr edge that takes off a block seen on the line at a cycle
    function longint take_off_after(longint arrival);
      return arrival + decide_delay + line_skew + 4;
    endfunction

    // Events with their cycles, old ones folded into a base count
    function void arrived(burst_record burst);
      int channel = burst.channel;
      if (burst.failed || channel < 0 || channel >= CHANNELS) return;
      foreach (burst.block_cycles[index]) begin
        arrival_cycles[channel].push_back(burst.block_cycles[index]);
        epoch_arrivals[channel].push_back(burst.block_cycles[index]);
        epoch_take_offs[channel].push_back(take_off_after(burst.block_cycles[index]));
      end
      while (arrival_cycles[channel].size() > 0 && arrival_cycles[channel][0] < burst.end_cycle - 4000) begin
        void'(arrival_cycles[channel].pop_front());
        arrival_base[channel]++;
      end
    endfunction

    function void freed(int channel, longint cycle);
      if (channel < 0 || channel >= CHANNELS) return;
      freed_cycles[channel].push_back(cycle);
      while (freed_cycles[channel].size() > 0 && freed_cycles[channel][0] < cycle - 4000) begin
        void'(freed_cycles[channel].pop_front());
        freed_base[channel]++;
      end
    endfunction

    function void holding(longint cycle);
      last_hold_cycle = cycle;
    endfunction

    function int arrivals_until(int channel, longint cycle);
      int index = arrival_cycles[channel].size();
      while (index > 0 && arrival_cycles[channel][index - 1] > cycle) index--;
      return arrival_base[channel] + index;
    endfunction

    function int freed_until(int channel, longint cycle);
      int index = freed_cycles[channel].size();
      while (index > 0 && freed_cycles[channel][index - 1] > cycle) index--;
      return freed_base[channel] + index;
    endfunction

    // A grant stands until a frame replaces it, so its drop is placed only then
    function rule_grant place_grant(int channel, longint cycle, int blocks);
      rule_grant grant = new();
      grant.cycle = cycle;
      grant.blocks = blocks;
      grant.drop_early = NEVER;
      grant.drop_late = NEVER;
      return grant;
    endfunction

    // Open a generation for a frame whose last byte reached the pins at a cycle. The block
    // replaces at the first clk_qtr edge after the byte went into its marker, a few lane cycles
    // either side of that. The next generation is surely free, surely running, when the newest
    // takes the replaced grants and its time starts again, or either.
    function int open_generation(longint cycle);
      int next = (generation_head + 1) % GENERATIONS;
      int delay = replace_cycles < 0 ? window + 4 * maxburst1 : replace_cycles;
      longint early = cycle - replace_skew + delay;
      longint late = cycle + replace_skew + delay + 4;
      bit surely_free = generation_late[next] < cycle - replace_skew;
      bit surely_running = generation_early[next] > cycle + replace_skew;
      if (!surely_free) begin
        int merged = generation_id[generation_head];
        generation_late[generation_head] = late;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (base[channel].generation == merged && base[channel].drop_late < late) base[channel].drop_late = late;
          foreach (grants[channel][index])
            if (grants[channel][index].generation == merged && grants[channel][index].drop_late < late)
              grants[channel][index].drop_late = late;
        end
      end
      if (surely_running) return generation_id[generation_head];
      generation_head = next;
      generation_number++;
      generation_id[next] = generation_number;
      generation_early[next] = early;
      generation_late[next] = late;
      return generation_number;
    endfunction

    // Replace the standing grant of a channel, the reset count included, by a frame whose
    // decision of the channel came at a cycle
    function void replace(int channel, longint decided_at, int generation);
      int slot = generation_head;
      foreach (generation_id[index]) if (generation_id[index] == generation) slot = index;
      if (base[channel].drop_late == NEVER) begin
        base[channel].generation = generation;
        base[channel].drop_early = generation_early[slot];
        base[channel].drop_late = generation_late[slot] > unsettle_late ? generation_late[slot] : unsettle_late;
        if (reset_count_end[0] == NEVER) reset_count_end = '{base[channel].drop_early, base[channel].drop_late};
      end
      foreach (grants[channel][index]) begin
        rule_grant grant = grants[channel][index];
        if (grant.cycle >= decided_at || grant.drop_late != NEVER) continue;
        grant.generation = generation;
        grant.drop_early = generation_early[slot];
        grant.drop_late = generation_late[slot];
      end
    endfunction

    // Drop the grants of a frame that framing only cut, since the far end never applies it
    function void cut(int frame_number, longint cycle);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (decided_frame[channel] != frame_number || grants[channel].size() == 0) continue;
        if (grants[channel][grants[channel].size() - 1].cycle == decision_cycles[channel][decision_cycles[channel].size() - 1])
          void'(grants[channel].pop_back());
      end
    endfunction

    // Most the counts can hold at a decision sent at a cycle: only the drops that surely came
    // before it, grants placed at their sending, and blocks taken off as soon as the bench sees
    // them, before any drop, where they may be spent on a count about to go. The last block seen
    // within take_off_delay of the sent byte stays on the counts.
    function int outstanding_most(int channel, longint now);
      int left[$];
      int head = 0;
      int dropped = 0;
      int next_arrival = 0;
      int next_grant = 0;
      int last_arrival = epoch_arrivals[channel].size();
      int total = 0;
      left.push_back(base_most);
      while (next_arrival < epoch_arrivals[channel].size() && epoch_arrivals[channel][next_arrival] < epoch)
        next_arrival++;
      while (last_arrival > 0 && epoch_arrivals[channel][last_arrival - 1] > now) last_arrival--;
      if (last_arrival > next_arrival && epoch_arrivals[channel][last_arrival - 1] > now - take_off_delay)
        last_arrival--;
      forever begin
        longint arrival_time = now + 1;
        longint grant_time = now + 1;
        longint drop_time = now + 1;
        if (next_arrival < last_arrival) arrival_time = epoch_arrivals[channel][next_arrival];
        if (next_grant < grants[channel].size()) grant_time = grants[channel][next_grant].cycle;
        if (dropped == 0) drop_time = base[channel].drop_late;
        else if (dropped <= next_grant) drop_time = grants[channel][dropped - 1].drop_late;
        if (drop_time >= now - decide_delay) drop_time = now + 1;
        if (arrival_time > now && grant_time > now && drop_time > now) break;
        if (arrival_time <= drop_time && arrival_time <= grant_time) begin
          while (head < left.size() && left[head] == 0) head++;
          if (head < left.size()) left[head]--;
          next_arrival++;
        end else if (drop_time <= grant_time) begin
          left[dropped] = 0;
          dropped++;
        end else begin
          left.push_back(grants[channel][next_grant].blocks);
          next_grant++;
        end
      end
      foreach (left[index]) total += left[index];
      return total;
    endfunction

    // Least the counts can hold: every drop that may have come before the decision, grants at
    // their earliest formation, and only the blocks that surely reached the buffer, each taken
    // off at its latest update. That is its latest clk_qtr edge, or a decision of the channel that surely
    // saw the block, where it comes off after any drop up to that decision but before its grant.
    function int outstanding_least(int channel, longint now);
      int left[$];
      int head = 0;
      int dropped = 0;
      int next_arrival = 0;
      int next_grant = 0;
      int next_decision = 0;
      int total = 0;
      longint sure = decide_delay + line_skew;
      left.push_back(base_least);
      forever begin
        longint arrival_time = now + 1;
        longint arrival_after_drops = now + 1;
        longint grant_time = now + 1;
        longint drop_time = now + 1;
        if (next_arrival < epoch_arrivals[channel].size() && epoch_arrivals[channel][next_arrival] <= now - sure) begin
          longint seen = epoch_arrivals[channel][next_arrival];
          arrival_time = epoch_take_offs[channel][next_arrival];
          arrival_after_drops = arrival_time;
          while (next_decision < decision_cycles[channel].size() && decision_cycles[channel][next_decision] - sure < seen)
            next_decision++;
          if (next_decision < decision_cycles[channel].size()
              && decision_cycles[channel][next_decision] - decide_delay < arrival_time) begin
            arrival_time = decision_cycles[channel][next_decision] - decide_delay;
            arrival_after_drops = decision_cycles[channel][next_decision] + 1;
          end else if (next_decision >= decision_cycles[channel].size() && now - decide_delay < arrival_time) begin
            arrival_time = now - decide_delay;
            arrival_after_drops = now + 1;
          end
          if (arrival_time > now) arrival_time = now;
        end
        if (next_grant < grants[channel].size()) grant_time = grants[channel][next_grant].cycle - decide_delay;
        if (dropped == 0) drop_time = base[channel].drop_early;
        else if (dropped <= next_grant) drop_time = grants[channel][dropped - 1].drop_early;
        if (drop_time > now) drop_time = now + 1;
        if (arrival_time > now && grant_time > now && drop_time > now) break;
        if (drop_time <= now && drop_time < arrival_after_drops && drop_time <= grant_time) begin
          left[dropped] = 0;
          dropped++;
        end else if (arrival_time <= now && arrival_time <= grant_time) begin
          while (head < left.size() && left[head] == 0) head++;
          if (head < left.size()) left[head]--;
          next_arrival++;
        end else begin
          left.push_back(grants[channel][next_grant].blocks);
          next_grant++;
        end
      end
      foreach (left[index]) total += left[index];
      return total;
    endfunction

    // Judge the decision at a channel's first slot in a frame, then record it
    function void decide(int index, int channel, bit [1:0] status, longint cycle);
      int arrived_low = arrivals_until(channel, cycle - decide_delay - line_skew);
      int arrived_high = arrivals_until(channel, cycle);
      int freed_low = freed_until(channel, cycle - decide_delay);
      int freed_high = freed_until(channel, cycle) + held_blocks;
      int most = outstanding_most(channel, cycle);
      int least = outstanding_least(channel, cycle);
      int margin_low, margin_high;
      int blocks;
      bit can_starve, can_hunger, can_satisfy;
      if (freed_high > arrived_high) freed_high = arrived_high;
      freed_low -= free_fault;
      freed_high -= free_fault;

      // free less outstanding. The blocks that arrived count on both sides, and free less
      // outstanding only falls as more of them are counted, so each bound takes its own end.
      margin_low = region_blocks - arrived_high + freed_low - most;
      margin_high = region_blocks - arrived_low + freed_high - least;

      // steps 3 to 5
      decisions_checked++;
      can_starve = margin_high >= maxburst1;
      can_hunger = margin_high >= maxburst2 && margin_low < maxburst1;
      can_satisfy = margin_low < maxburst2;
      if (status == STARVING) starving_seen++;
      if (status != FRAMING && !(status == STARVING ? can_starve : status == HUNGRY ? can_hunger : can_satisfy)) begin
        refused[status]++;
        errors.report($sformatf(
            "slot %0d for channel %0d at cycle %0d %s with free less outstanding %0d to %0d, outstanding %0d with %0d arrived to %0d with %0d arrived",
            index, channel, cycle, status == STARVING ? "STARVING" : status == HUNGRY ? "HUNGRY" : "SATISFIED",
            margin_low, margin_high, least, arrived_low, most, arrived_high));
      end

      decision_cycles[channel].push_back(cycle);
      blocks = status == STARVING ? maxburst1 : status == HUNGRY ? maxburst2 : 0;
      if (blocks > 0) begin
        grants[channel].push_back(place_grant(channel, cycle, blocks));
        if (first_grant < 0) first_grant = cycle;
      end
    endfunction

    function void slot(int index, bit [1:0] status, int frame_number, longint cycle);
      int channel = rx_calendar[index];
      slots_checked++;
      if (status == FRAMING) begin
        errors.report($sformatf("slot %0d carries 11", index));
        return;
      end
      if (channel >= CHANNELS) begin
        if (status != SATISFIED)
          errors.report($sformatf("slot %0d of an unused calendar entry reported %02b", index, status));
        return;
      end
      if (decided_frame[channel] != frame_number) begin
        decided_frame[channel] = frame_number;
        decided_status[channel] = status;
        decide(index, channel, status, cycle);
      end else if (status != decided_status[channel]) begin
        errors.report($sformatf("slot %0d for channel %0d at cycle %0d gives %02b, its first slot in the frame %02b",
                                index, channel, cycle, status, decided_status[channel]));
      end
    endfunction

    // After a change of configuration the counts are known only to hold at most a region, the
    // grants of the frame that resumes the check included. They stand until the first frame that
    // the check follows replaces them, and generations made before may still run their old time.
    function void unsettle(longint now);
      int longest = window > window_applied ? window : window_applied;
      window_applied = window;
      epoch = now;
      base_most = BLOCKS;
      base_least = 0;
      unsettle_late = now + longest + 4;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        base[channel] = new();
        base[channel].cycle = now;
        base[channel].drop_early = now;
        base[channel].drop_late = NEVER;
        grants[channel].delete();
        decision_cycles[channel].delete();
        while (epoch_arrivals[channel].size() > 0
               && epoch_arrivals[channel][0] < now - 2 * (decide_delay + line_skew + longest)) begin
          void'(epoch_arrivals[channel].pop_front());
          void'(epoch_take_offs[channel].pop_front());
        end
      end
      resume_at_frame = 1;
    endfunction

    function void summary();
      if (errors.count > 0)
        $display("status rule: decisions that the rule does not allow: %0d STARVING, %0d HUNGRY, %0d SATISFIED",
                 refused[STARVING], refused[HUNGRY], refused[SATISFIED]);
    endfunction

    function void decided(status_byte_record record);
      waiting.push_back(record);
    endfunction

    // Judge bytes once the arrivals and frees around them are known
    function void tick(longint now);
      while (waiting.size() > 0) begin
        status_byte_record record = waiting[0];
        if (record.cycle + judge_delay >= now) break;
        void'(waiting.pop_front());
        if (enabled && record.cuts_frame) cut(record.frame_number, record.cycle);
        if (!enabled || record.frame_index < 0) continue;
        if (resume_at_frame) begin
          if (record.frame_index != 0) continue;
          resume_at_frame = 0;
        end
        for (int part = 0; part < 4; part++) begin
          int value_index = 4 * record.frame_index + part;
          if (value_index >= 3 && value_index < 3 + SLOTS)
            slot(value_index - 3, record.value[7 - 2 * part -: 2], record.frame_number, record.cycle);
        end

        // The frame's last byte replaces the standing grant of every channel decided in it
        if (record.last_of_frame) begin
          int generation = open_generation(record.cycle);
          for (int channel = 0; channel < CHANNELS; channel++)
            if (decided_frame[channel] == record.frame_number && decision_cycles[channel].size() > 0)
              replace(channel, decision_cycles[channel][decision_cycles[channel].size() - 1], generation);
        end
      end
    endfunction
  endclass

endpackage
