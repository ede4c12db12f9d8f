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
        if (!ends) bench_error($sformatf("channel %0d packet complete but its burst is not closed as an end", record.channel));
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

  // One decision of the receive status rule, as far as the bench can place it
  class rule_decision;
    longint cycle;
    int grant_low;
    int grant_high;
    int arrived_low;
    int arrived_high;
    bit may_clear;
  endclass

  // The slots this block sends, against the receive status rule with bounded timing
  class status_rule_checker;
    int maxburst1 = 8;
    int maxburst2 = 4;
    int window = 1536 + 96;
    int rx_calendar[SLOTS];

    // A byte is formed up to decide_delay cycles before it is sent, and the formation and the
    // pipeline from the pins to the buffer take decide_delay together. The bench's receive line
    // is ahead of the pins by at most line_skew cycles. The client RX port may read a channel's
    // words ahead of the client, up to held_blocks blocks read but not yet taken at any time,
    // whether the client holds off or takes a word every clk_half cycle behind other channels.
    // A block counts as freed no later than the take of its last word, and no earlier than its
    // arrival.
    int decide_delay = 96;
    int line_skew = 8;
    int held_blocks = 2;
    int free_fault = 0;
    int judge_delay = 120;

    bit enabled = 1;
    bit resume_at_frame = 0;
    rule_decision history[CHANNELS][$];
    bit granted[CHANNELS];
    bit grant_unknown[CHANNELS];
    longint last_grant[CHANNELS];
    longint unsettled_cycle;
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
      for (int slot = 0; slot < SLOTS; slot++) rx_calendar[slot] = slot % CHANNELS;
      reset();
    endfunction

    function void reset();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        history[channel].delete();
        granted[channel] = 0;
        grant_unknown[channel] = 0;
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

    // Events with their cycles, old ones folded into a base count
    function void arrived(burst_record burst);
      int channel = burst.channel;
      if (burst.failed || channel < 0 || channel >= CHANNELS) return;
      foreach (burst.block_cycles[index]) arrival_cycles[channel].push_back(burst.block_cycles[index]);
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

    // Judge the decision at a channel's first slot in a frame, then record it
    function void decide(int index, int channel, bit [1:0] status, longint cycle);
      rule_decision decision = new();
      int arrived_low = arrivals_until(channel, cycle - decide_delay - line_skew);
      int arrived_high = arrivals_until(channel, cycle);
      int freed_low = freed_until(channel, cycle - decide_delay);
      int freed_high = freed_until(channel, cycle) + held_blocks;
      int margin_low, margin_high;
      int grants_low = 0;
      int grants_high = 0;
      int newest_clear = 0;
      bit clear_sure, clear_maybe;
      bit can_starve, can_hunger, can_satisfy;
      if (freed_high > arrived_high) freed_high = arrived_high;
      freed_low -= free_fault;
      freed_high -= free_fault;

      // step 1, with the decision times known to decide_delay
      if (grant_unknown[channel]) begin
        clear_sure = cycle - unsettled_cycle - decide_delay > window + 400;
        clear_maybe = 1;
      end else if (!granted[channel]) begin
        clear_sure = 1;
        clear_maybe = 1;
      end else begin
        clear_sure = cycle - last_grant[channel] - decide_delay > window;
        clear_maybe = cycle - last_grant[channel] + decide_delay > window;
      end
      if (clear_sure) history[channel].delete();

      // free less outstanding, from every decision since the count was last cleared
      margin_low = BLOCKS - arrived_high + freed_low;
      margin_high = BLOCKS - arrived_low + freed_high;
      foreach (history[channel][position]) if (history[channel][position].may_clear) newest_clear = position;
      for (int position = history[channel].size() - 1; position >= 0; position--) begin
        rule_decision earlier = history[channel][position];
        int term_low, term_high;
        grants_low += earlier.grant_low;
        grants_high += earlier.grant_high;
        term_low = BLOCKS + freed_low - grants_high - earlier.arrived_high;
        term_high = BLOCKS + freed_high - grants_low - earlier.arrived_low;
        if (term_low < margin_low) margin_low = term_low;
        if (!clear_maybe && position >= newest_clear && term_high < margin_high) margin_high = term_high;
      end

      // steps 3 to 5
      decisions_checked++;
      can_starve = margin_high >= maxburst1;
      can_hunger = margin_high >= maxburst2 && margin_low < maxburst1;
      can_satisfy = margin_low < maxburst2;
      if (status == STARVING) starving_seen++;
      if (status != FRAMING && !(status == STARVING ? can_starve : status == HUNGRY ? can_hunger : can_satisfy)) begin
        refused[status]++;
        errors.report($sformatf(
            "slot %0d for channel %0d at cycle %0d %s with free less outstanding %0d to %0d, %0d to %0d blocks held",
            index, channel, cycle, status == STARVING ? "STARVING" : status == HUNGRY ? "HUNGRY" : "SATISFIED",
            margin_low, margin_high, arrived_low - freed_high, arrived_high - freed_low));
      end

      decision.cycle = cycle;
      decision.grant_low = status == STARVING ? maxburst1 : status == HUNGRY ? maxburst2 : 0;
      decision.grant_high = decision.grant_low;
      decision.arrived_low = arrived_low;
      decision.arrived_high = arrived_high;
      decision.may_clear = clear_maybe;
      history[channel].push_back(decision);
      if (decision.grant_low > 0) begin
        granted[channel] = 1;
        grant_unknown[channel] = 0;
        last_grant[channel] = cycle;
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

    // After a change of configuration the outstanding counts are known only to lie within a region
    function void unsettle(longint now);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        rule_decision base = new();
        base.cycle = now;
        base.grant_low = 0;
        base.grant_high = BLOCKS;
        base.arrived_low = arrivals_until(channel, now - decide_delay - line_skew);
        base.arrived_high = arrivals_until(channel, now);
        base.may_clear = 1;
        history[channel].delete();
        history[channel].push_back(base);
        granted[channel] = 0;
        grant_unknown[channel] = 1;
      end
      unsettled_cycle = now;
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
      end
    endfunction
  endclass

endpackage
