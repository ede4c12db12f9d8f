// Line parsing for the kotka_spi4 testbench

package kotka_line_pkg;

  import kotka_codec_pkg::*;

  int bench_errors = 0;
  int bench_errors_printed = 0;
  int bench_error_limit = 60;

  function automatic void bench_error(string message);
    bench_errors++;
    bench_errors_printed++;
    if (bench_errors_printed <= bench_error_limit) $display("%t BENCH ERROR %s", $realtime, message);
    if (bench_errors_printed == bench_error_limit) $display("%t further errors are counted only", $realtime);
  endfunction

  // One checker's errors: all are counted, the first few are printed
  class error_group;
    string name;
    int count;
    int shown = 8;

    function new(string name);
      this.name = name;
    endfunction

    function void report(string message);
      count++;
      if (count <= shown) bench_error(message);
      else bench_errors++;
      if (count == shown) $display("%t further %s errors are counted only", $realtime, name);
    endfunction

    function void summary();
      if (count > shown) $display("%s: %0d errors in all", name, count);
    endfunction
  endclass

  // Kind of each word of a lane cycle as the parser saw it, for the workload's cycle counts
  localparam int WORD_NONE = 0;
  localparam int WORD_PAYLOAD = 1;
  localparam int WORD_MARKER = 2;
  localparam int WORD_PAYLOAD_CONTROL = 3;
  localparam int WORD_IDLE_CONTROL = 4;
  localparam int WORD_PAD = 5;
  localparam int WORD_OTHER = 6;

  class burst_record;
    int channel;
    bit sop;
    bit [1:0] eops;
    bit failed;
    int words;
    longint start_cycle;
    longint end_cycle;
    longint last_word_cycle;
    longint block_cycles[$];
    byte unsigned data[$];
  endclass

  class frame_record;
    bit good;
    bit framing_only;
    longint end_cycle;
    bit [1:0] slots[SLOTS];
  endclass

  class status_byte_record;
    byte unsigned value;
    longint cycle;
    int frame_index;
    int frame_number;
    bit last_of_frame;
    bit cuts_frame;
  endclass

  // Status frames from status bytes, as the receiver of the status channel finds them
  class status_framer;
    string name;
    bit strict;
    byte unsigned bytes[$];
    bit in_frame;
    bit expect_start;
    int frame_number;
    frame_record frames[$];
    status_byte_record decided[$];
    int good_frames;
    int bad_frames;
    int framing_bytes;
    int status_bytes;
    byte unsigned last_value;
    error_group errors;

    function new(string name, bit strict);
      this.name = name;
      this.strict = strict;
      errors = new(name);
      reset();
    endfunction

    function void reset();
      bytes.delete();
      in_frame = 0;
      expect_start = 0;
      frame_number = 0;
      good_frames = 0;
      bad_frames = 0;
      framing_bytes = 0;
      status_bytes = 0;
    endfunction

    function void complain(string message);
      if (strict) errors.report({name, ": ", message});
    endfunction

    function void finish_frame(longint cycle, bit framing_only);
      frame_record frame = new();
      bit [1:0] values[132];
      bit [1:0] acc = 0;
      frame.framing_only = framing_only;
      frame.end_cycle = cycle;
      frame.good = 0;
      if (!framing_only) begin
        for (int index = 0; index < FRAME_BYTES; index++)
          for (int part = 0; part < 4; part++)
            values[4 * index + part] = bytes[index][7 - 2 * part -: 2];
        frame.good = 1;
        for (int slot = 0; slot < SLOTS; slot++) begin
          frame.slots[slot] = values[3 + slot];
          if (values[3 + slot] == FRAMING) frame.good = 0;
          acc = dip2_step(acc, values[3 + slot]);
        end
        if (acc != values[131]) frame.good = 0;
        if (frame.good) good_frames++;
        else begin
          bad_frames++;
          complain($sformatf("status frame ending at cycle %0d fails DIP-2 or has a slot of 11", cycle));
        end
      end
      frames.push_back(frame);
    endfunction

    function void push(byte unsigned value, longint cycle);
      status_byte_record record = new();
      record.value = value;
      record.cycle = cycle;
      record.frame_index = -1;
      record.frame_number = frame_number;
      record.last_of_frame = 0;
      record.cuts_frame = 0;
      status_bytes++;
      last_value = value;
      if (value == 8'hFF) begin
        framing_bytes++;
        record.cuts_frame = in_frame;
        in_frame = 0;
        expect_start = 0;
        bytes.delete();
        finish_frame(cycle, 1);
        decided.push_back(record);
        return;
      end
      if (frame_start(value)) begin
        if (in_frame) begin
          complain($sformatf("new frame start 0x%02h after %0d bytes", value, bytes.size()));
          bad_frames++;
          begin
            frame_record frame = new();
            frame.good = 0;
            frame.framing_only = 0;
            frame.end_cycle = cycle;
            frames.push_back(frame);
          end
        end
        in_frame = 1;
        expect_start = 0;
        frame_number++;
        record.frame_number = frame_number;
        bytes.delete();
      end else if (!in_frame) begin
        complain($sformatf("status byte 0x%02h outside a frame", value));

        // Count a lost frame start once, then hunt for the next start
        if (expect_start) begin
          frame_record frame = new();
          frame.good = 0;
          frame.framing_only = 0;
          frame.end_cycle = cycle;
          bad_frames++;
          frames.push_back(frame);
        end
        expect_start = 0;
        return;
      end
      bytes.push_back(value);
      record.frame_index = bytes.size() - 1;
      if (bytes.size() == FRAME_BYTES) begin
        record.last_of_frame = 1;
        finish_frame(cycle, 0);
        in_frame = 0;
        expect_start = 1;
        bytes.delete();
      end
      decided.push_back(record);
    endfunction
  endclass

  // Decodes an aligned four-lane stream and checks or counts every line rule
  class line_parser;
    string name;
    bit strict;
    bit lane_rd[4];
    longint cycle;
    longint last_align;
    bit seen_align;
    bit expect_control;
    bit [15:0] acc;
    bit tainted;
    longint word_index;
    longint pair_index;
    bit have_pair;
    int pair_payload;
    bit pair_is_payload;
    longint last_status_cycle;
    bit payload_closed;
    burst_record burst;
    burst_record done[$];
    status_framer framer;

    int code_errors;
    int disparity_errors;
    int dip4_errors;
    int rule_a_breaks;
    int rule_b_breaks;
    int long_bursts;
    int partial_bursts;
    int zero_bursts;
    int align_cycles;
    int payload_words;
    int bursts_closed;
    int full_bursts;
    bit last_cycle_align;
    error_group errors;
    int current_half;
    int last_status_half;

    // Kind and channel of the two words of the last cycle, and whether a payload word starts a block
    int word_kind[2];
    int word_channel[2];
    bit word_block_start[2];

    // Bursts closed by an idle pair or followed by a status marker, by lane phase of their last payload word
    int phase_followed_by_idle[4];
    int phase_followed_by_status[4];

    function new(string name, bit strict);
      this.name = name;
      this.strict = strict;
      framer = new({name, " status"}, strict);
      errors = new(name);
      reset();
    endfunction

    function void reset();
      for (int lane = 0; lane < 4; lane++) lane_rd[lane] = 0;
      cycle = 0;
      last_align = 0;
      seen_align = 0;
      expect_control = 0;
      acc = 0;
      tainted = 0;
      word_index = 0;
      pair_index = 0;
      have_pair = 0;
      pair_payload = 0;
      pair_is_payload = 0;
      last_status_cycle = -1000;
      payload_closed = 1;
      burst = null;
      done.delete();
      framer.reset();
      code_errors = 0;
      disparity_errors = 0;
      dip4_errors = 0;
      rule_a_breaks = 0;
      rule_b_breaks = 0;
      long_bursts = 0;
      partial_bursts = 0;
      zero_bursts = 0;
      align_cycles = 0;
      payload_words = 0;
      bursts_closed = 0;
      full_bursts = 0;
      for (int phase = 0; phase < 4; phase++) begin
        phase_followed_by_idle[phase] = 0;
        phase_followed_by_status[phase] = 0;
      end
    endfunction

    function void complain(string message);
      if (strict) errors.report($sformatf("%s cycle %0d: %s", name, cycle, message));
    endfunction

    function void close_burst(bit [1:0] eops, bit failed);
      if (burst == null) return;
      burst.eops = eops;
      burst.failed = failed;
      burst.end_cycle = cycle;

      // Count a zero-word burst of a good control word, whether or not the next one passes
      if (burst.words == 0 && burst.channel >= 0) begin
        zero_bursts++;
        complain("burst of no payload words");
      end
      if (!failed) begin
        if (burst.words > 32) begin
          long_bursts++;
          complain($sformatf("burst of %0d words", burst.words));
        end else if (burst.words > 0 && eops == 2'b00 && burst.words % 8 != 0) begin
          partial_bursts++;
          complain($sformatf("non-end burst of %0d words", burst.words));
        end
        if (eops == 2'b11 && burst.data.size() > 0) begin
          if (burst.data[burst.data.size() - 1] != 0) complain("one-byte end word without 0x00 in its low byte");
        end
      end
      if (burst.words == 32) full_bursts++;
      bursts_closed++;
      done.push_back(burst);
      burst = null;
    endfunction

    function void control(bit [15:0] value);
      bit [15:0] folded = rotate_left(acc) ^ (value | 16'h000F);
      bit failed = tainted || dip4_fold(folded) != value[3:0];
      acc = 0;
      tainted = 0;
      if (failed) begin
        dip4_errors++;
        complain($sformatf("control word 0x%04h fails DIP-4", value));
      end
      if (!value[15] && value[12:4] != 0) complain($sformatf("idle control word 0x%04h", value));
      pair_is_payload = value[15];
      pair_payload = 0;
      if (!value[15] && burst != null) begin
        if (burst.words > 0) phase_followed_by_idle[int'((burst.last_word_cycle - last_align) % 4)]++;
      end
      close_burst(value[14:13], failed);
      if (value[15]) begin
        burst = new();
        burst.channel = value[11:4];
        burst.sop = value[12];
        burst.words = 0;
        burst.start_cycle = cycle;
        if (failed) burst.channel = -1;
      end
      payload_closed = 0;
    endfunction

    function void marker(byte unsigned low, bit low_k, bit status);
      if (have_pair && pair_is_payload) begin
        if (word_index - pair_index < 4 * ((pair_payload + 3) / 4)) begin
          rule_a_breaks++;
          complain($sformatf("rule A: %0d words from pair to pair after %0d payload words",
                             word_index - pair_index, pair_payload));
        end
      end
      if (status && burst != null) begin
        if (burst.words > 0) phase_followed_by_status[int'((burst.last_word_cycle - last_align) % 4)]++;
      end
      have_pair = 1;
      pair_index = word_index;
      if (low_k) complain("marker with a K low byte");
      if (status) begin
        if (cycle - last_status_cycle < 4) begin
          rule_b_breaks++;
          complain($sformatf("rule B: status markers %0d cycles apart", cycle - last_status_cycle));
        end
        last_status_cycle = cycle;
        last_status_half = current_half;
        framer.push(low, cycle);
      end else if (low != 0) begin
        complain($sformatf("plain marker with low byte 0x%02h", low));
      end
      expect_control = 1;
    endfunction

    function void word(symbol_t high, symbol_t low);
      bit [15:0] value = {high.value, low.value};
      bit error = high.code_error || high.disparity_error || low.code_error || low.disparity_error;
      if (error) tainted = 1;
      word_kind[current_half] = WORD_OTHER;
      word_channel[current_half] = -1;
      word_block_start[current_half] = 0;
      if (expect_control) begin
        expect_control = 0;
        if (high.k || low.k) complain("K symbol in a control word");
        control(value);
        word_kind[current_half] = value[15] ? WORD_PAYLOAD_CONTROL : WORD_IDLE_CONTROL;
        word_channel[current_half] = value[11:4];
      end else if (high.k && (high.value == K28_2 || high.value == K28_4)) begin
        marker(low.value, low.k, high.value == K28_2);
        word_kind[current_half] = WORD_MARKER;
      end else if (high.k && high.value == K28_0) begin
        word_kind[current_half] = WORD_PAD;
        if (!(low.k && low.value == K28_0)) complain("pad with a data low byte");
        if (burst == null) complain("pad word outside a burst");
        payload_closed = 1;
      end else if (!high.k && !low.k) begin
        acc = rotate_left(acc) ^ value;
        payload_words++;
        if (burst == null) begin
          complain($sformatf("payload word 0x%04h outside a burst", value));
        end else if (payload_closed) begin
          complain($sformatf("payload word 0x%04h after a pad", value));
        end else begin
          word_kind[current_half] = WORD_PAYLOAD;
          word_channel[current_half] = burst.channel;
          word_block_start[current_half] = burst.words % 8 == 0;
          if (burst.words % 8 == 0 && burst.words < 32) burst.block_cycles.push_back(cycle);
          burst.words++;
          pair_payload++;
          burst.last_word_cycle = cycle;
          burst.data.push_back(high.value);
          burst.data.push_back(low.value);
        end
      end else begin
        complain($sformatf("unexpected K word %s%02h %s%02h", high.k ? "K" : "D", high.value,
                           low.k ? "K" : "D", low.value));
      end
      word_index++;
    endfunction

    // One lane cycle of symbols, lane n in bits 10n+9 to 10n
    function void push(bit [39:0] symbols);
      symbol_t decoded[4];
      bit all_comma = 1;
      for (int half = 0; half < 2; half++) begin
        word_kind[half] = WORD_NONE;
        word_channel[half] = -1;
        word_block_start[half] = 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        decoded[lane] = decode_symbol(symbols[10 * lane +: 10], lane_rd[lane], lane_rd[lane]);
        if (decoded[lane].code_error) begin
          code_errors++;
          if (seen_align) complain($sformatf("code error on lane %0d: %03h", lane, symbols[10 * lane +: 10]));
        end
        if (decoded[lane].disparity_error) begin
          disparity_errors++;
          if (seen_align) complain($sformatf("disparity error on lane %0d", lane));
        end
        if (!(decoded[lane].k && decoded[lane].value == K28_5) || decoded[lane].code_error) all_comma = 0;
      end
      last_cycle_align = all_comma;
      if (all_comma) begin
        if (seen_align && cycle - last_align != ALIGN_PERIOD)
          complain($sformatf("alignment cycle %0d cycles after the last", cycle - last_align));
        seen_align = 1;
        last_align = cycle;
        align_cycles++;
      end else if (seen_align) begin
        if (cycle - last_align >= ALIGN_PERIOD)
          complain("alignment cycle missing");
        for (int half = 0; half < 2; half++) begin
          current_half = half;
          word(decoded[2 * half], decoded[2 * half + 1]);
        end
      end
      cycle++;
    endfunction

    function bit [1:0] rd_of(int lane);
      return lane_rd[lane];
    endfunction
  endclass

endpackage
