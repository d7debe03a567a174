// Case files, output-bus parser and result checks of the chip testbench.
package brx_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // FAILURE REPORTS

  // Every failure is counted, but a broken design can give thousands, so only
  // the first ones are printed in full.
  localparam int unsigned PRINTED_FAILURES = 1000;

  int unsigned failure_count  = 0;
  bit          reports_closed = 1'b0;  // set with the verdict, after which nothing more is printed

  function automatic void report_failure(string text);
    if (reports_closed)
      return;
    failure_count++;
    if (failure_count <= PRINTED_FAILURES)
      $display("FAIL %0.3f ns: %s", $realtime, text);
    else if (failure_count == PRINTED_FAILURES + 1)
      $display("FAIL %0.3f ns: further failures are counted, not printed", $realtime);
  endfunction

  // WORDS AND NUMBERS

  typedef string word_list_t[$];

  // Words of a line, up to a # comment.
  function automatic word_list_t split_words(string line);
    word_list_t words;
    int start = -1;

    for (int i = 0; i <= line.len(); i++) begin
      byte character = (i < line.len()) ? line.getc(i) : "#";
      bit  blank = character inside {" ", 8'h09, 8'h0a, 8'h0d, "#"};

      if (!blank && start < 0)
        start = i;
      if (blank && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end
      if (character == "#")
        break;
    end
    return words;
  endfunction

  function automatic string without_newline(string line);
    int last = line.len() - 1;

    while (last >= 0 && line.getc(last) inside {8'h0a, 8'h0d})
      last--;
    return (last < 0) ? "" : line.substr(0, last);
  endfunction

  function automatic int digit_value(byte character);
    if (character >= "0" && character <= "9")
      return int'(character) - int'("0");
    if (character >= "a" && character <= "f")
      return int'(character) - int'("a") + 10;
    if (character >= "A" && character <= "F")
      return int'(character) - int'("A") + 10;
    return -1;
  endfunction

  // Decimal with an optional sign, or hex with a 0x prefix.
  function automatic bit parse_number(string text, output longint value);
    int  position = 0;
    int  base     = 10;
    bit  negative = 1'b0;
    bit  any      = 1'b0;

    value = 0;
    if (text.len() > 0 && (text.getc(0) == "-" || text.getc(0) == "+")) begin
      negative = text.getc(0) == "-";
      position = 1;
    end
    if (text.len() > position + 1 && text.getc(position) == "0"
        && (text.getc(position + 1) == "x" || text.getc(position + 1) == "X")) begin
      base     = 16;
      position = position + 2;
    end
    for (int i = position; i < text.len(); i++) begin
      int digit = digit_value(text.getc(i));

      if (text.getc(i) == "_")
        continue;
      if (digit < 0 || digit >= base)
        return 1'b0;
      value = value * base + longint'(digit);
      any   = 1'b1;
    end
    if (negative)
      value = -value;
    return any;
  endfunction

  // Hex digits, with or without a 0x prefix.
  function automatic bit parse_hex(string text, output longint value);
    int position = 0;
    bit any      = 1'b0;

    value = 0;
    if (text.len() > 1 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X"))
      position = 2;
    for (int i = position; i < text.len(); i++) begin
      int digit = digit_value(text.getc(i));

      if (text.getc(i) == "_")
        continue;
      if (digit < 0)
        return 1'b0;
      value = value * 16 + longint'(digit);
      any   = 1'b1;
    end
    return any;
  endfunction

  // SCRIPT

  typedef enum int {
    ACTION_SPI_WRITE,
    ACTION_SPI_READ,
    ACTION_CORE_RESET,
    ACTION_SMP_RESET,
    ACTION_BIST_EN,
    ACTION_EXPECT_BIST,
    ACTION_TEST_MODE,
    ACTION_END
  } action_kind_e;

  class brx_tb_action;
    int           line;
    longint       cycle;
    action_kind_e kind;
    longint       first;   // address, length in ns, level or done
    longint       second;  // write data, expected read data or fail
    longint       third;   // read mask

    function bit is_spi();
      return kind == ACTION_SPI_WRITE || kind == ACTION_SPI_READ;
    endfunction
  endclass

  class brx_tb_script;
    brx_tb_action timed[$];  // resets, BIST and the end, at their own cycles
    brx_tb_action spi[$];    // SPI transactions, in order, each at or after its cycle
    longint       end_cycle = -1;
    bit           has_core_reset = 1'b0;
    bit           has_smp_reset  = 1'b0;
    longint       test_level     = 0;  // test_mode after the last line read

    function bit read(string path);
      int         file;
      int         line_number = 0;
      string      line;
      longint     last_cycle = 0;
      bit         ok = 1'b1;
      word_list_t words;

      file = $fopen(path, "r");
      if (file == 0) begin
        report_failure($sformatf("cannot open %s", path));
        return 1'b0;
      end

      while ($fgets(line, file) > 0) begin
        brx_tb_action action;
        int           arguments;
        bit           line_ok;

        line_number++;
        words = split_words(line);
        if (words.size() == 0)
          continue;

        action      = new();
        action.line = line_number;
        line_ok     = words.size() >= 2 && parse_number(words[0], action.cycle) && action.cycle >= 0;

        // Action and its arguments
        if (line_ok) begin
          case (words[1])
            "spi_write": begin
              action.kind = ACTION_SPI_WRITE;
              arguments   = 2;
            end
            "spi_read": begin
              action.kind = ACTION_SPI_READ;
              arguments   = 3;
            end
            "core_reset": begin
              action.kind = ACTION_CORE_RESET;
              arguments   = 1;
            end
            "smp_reset": begin
              action.kind = ACTION_SMP_RESET;
              arguments   = 1;
            end
            "bist_en": begin
              action.kind = ACTION_BIST_EN;
              arguments   = 1;
            end
            "expect_bist": begin
              action.kind = ACTION_EXPECT_BIST;
              arguments   = 2;
            end
            "test_mode": begin
              action.kind = ACTION_TEST_MODE;
              arguments   = 1;
            end
            "end": begin
              action.kind = ACTION_END;
              arguments   = 0;
            end
            default:
              line_ok = 1'b0;
          endcase
        end
        if (line_ok)
          line_ok = words.size() == arguments + 2;

        if (line_ok && action.is_spi()) begin
          line_ok = parse_hex(words[2], action.first) && action.first < 'h8000
                    && parse_hex(words[3], action.second) && action.second < 64'h1_0000_0000;
          if (line_ok && action.kind == ACTION_SPI_READ)
            line_ok = parse_hex(words[4], action.third) && action.third < 64'h1_0000_0000;
        end else if (line_ok && arguments > 0) begin
          line_ok = parse_number(words[2], action.first);
          if (line_ok && arguments > 1)
            line_ok = parse_number(words[3], action.second);
          if (action.kind == ACTION_CORE_RESET || action.kind == ACTION_SMP_RESET)
            line_ok = line_ok && action.first > 0;
          if (action.kind inside {ACTION_BIST_EN, ACTION_EXPECT_BIST, ACTION_TEST_MODE})
            line_ok = line_ok && action.first inside {0, 1} && action.second inside {0, 1};
        end

        // Order
        if (line_ok && end_cycle >= 0) begin
          report_failure($sformatf("%s line %0d: action after end", path, line_number));
          ok = 1'b0;
        end
        if (line_ok && action.cycle < last_cycle) begin
          report_failure($sformatf("%s line %0d: cycle %0d before the previous line's %0d",
                                   path, line_number, action.cycle, last_cycle));
          ok = 1'b0;
        end
        if (!line_ok) begin
          report_failure($sformatf("%s line %0d: cannot parse '%s'", path, line_number,
                                   without_newline(line)));
          ok = 1'b0;
          continue;
        end
        last_cycle = action.cycle;

        if (action.is_spi())
          spi.push_back(action);
        else
          timed.push_back(action);
        if (action.kind == ACTION_END)
          end_cycle = action.cycle;
        if (action.kind == ACTION_CORE_RESET)
          has_core_reset = 1'b1;
        if (action.kind == ACTION_SMP_RESET)
          has_smp_reset = 1'b1;
        if (action.kind == ACTION_TEST_MODE)
          test_level = action.first;
      end
      $fclose(file);

      // Whole script
      if (end_cycle < 0) begin
        report_failure($sformatf("%s: no end action", path));
        ok = 1'b0;
      end
      if (test_level != 0) begin
        report_failure($sformatf("%s: test_mode is still high at the end", path));
        ok = 1'b0;
      end
      if (!has_core_reset || !has_smp_reset) begin
        report_failure($sformatf("%s: both core_reset and smp_reset are needed to leave reset", path));
        ok = 1'b0;
      end
      return ok;
    endfunction
  endclass

  // EXPECTED BURSTS

  class brx_tb_burst;
    int          line;
    int          channel;
    int          tag;
    int          words;
    logic [31:0] status_w0;
    longint      timing;
    longint      frequency;
    longint      amplitude;
    longint      phase;
    longint      mse_max;
    longint      deadline;  // sample cycle by which the status segment has left, or -1
    logic [31:0] payload[];

    // Progress on the output bus
    int          next_sequence = 0;
    int          words_seen = 0;
    bit          short_segment = 1'b0;
    int          cleared_by_reset = 0;
    logic [31:0] wrong_bits[];
    bit          seen[];
    int          wrong_words = 0;

    function bit flagged();
      return status_w0[31:28] != 4'b0000;
    endfunction

    function int bits_per_symbol();
      return 2 * (int'(status_w0[27:26]) + 1);
    endfunction

    function int length();
      return int'(status_w0[11:0]);
    endfunction

    function string name();
      return $sformatf("burst channel %0d tag 0x%02x (expect line %0d)", channel, tag, line);
    endfunction

    function void clear_progress();
      next_sequence = 0;
      words_seen    = 0;
      short_segment = 1'b0;
      wrong_words   = 0;
      foreach (seen[i]) begin
        seen[i]       = 1'b0;
        wrong_bits[i] = '0;
      end
    endfunction

    // A symbol is correct when every one of its bits arrived and matched.
    function int correct_symbols();
      int count = 0;
      int width = bits_per_symbol();

      for (int symbol = 0; symbol < length(); symbol++) begin
        bit good = 1'b1;

        for (int position = symbol * width; position < (symbol + 1) * width; position++) begin
          int word = position / 32;

          if (word >= words || !seen[word] || wrong_bits[word][31 - position % 32])
            good = 1'b0;
        end
        if (good)
          count++;
      end
      return count;
    endfunction
  endclass

  // SCOREBOARD

  class brx_tb_scoreboard;
    brx_tb_burst bursts[$];
    brx_tb_burst open_bursts[$];
    int          orphan_segments[int];  // data segments of no expected burst, by channel and tag
    brx_tb_burst sending[8];            // each channel's burst that has sent data but not its status
    bit          trace = 1'b0;

    // Segment parser
    bit          in_segment = 1'b0;
    bit          after_segment = 1'b0;
    int          segment_bytes = 0;
    int          segment_length = 0;
    logic [31:0] segment_words[$];
    logic [31:0] current_word = '0;
    int          segment_count = 0;
    int          status_count = 0;
    int          unknown_reports = 0;
    longint      cycle = 0;             // sample cycle of the byte being taken
    longint      timed_count = 0;
    longint      least_margin = -1;

    // READING

    function bit read(string path);
      int         file;
      int         line_number = 0;
      string      line;
      bit         ok = 1'b1;
      brx_tb_burst burst;
      int         word_index = 0;
      word_list_t words;

      file = $fopen(path, "r");
      if (file == 0) begin
        report_failure($sformatf("cannot open %s", path));
        return 1'b0;
      end

      while ($fgets(line, file) > 0) begin
        longint value;
        bit     line_ok = 1'b1;

        line_number++;
        words = split_words(line);
        if (words.size() == 0)
          continue;

        // Payload words of the open block
        if (burst != null && word_index < burst.words) begin
          foreach (words[i]) begin
            if (word_index < burst.words && parse_hex(words[i], value) && value < 64'h1_0000_0000) begin
              burst.payload[word_index] = value[31:0];
              word_index++;
            end else begin
              line_ok = 1'b0;
            end
          end

        // Block header
        end else if (words[0] == "burst" && words.size() == 11) begin
          longint channel;
          longint tag;
          longint count;
          longint status;

          burst   = new();
          line_ok = parse_number(words[1], channel) && channel inside {[0:7]}
                    && parse_number(words[2], tag) && tag inside {[0:255]}
                    && parse_number(words[3], count) && count >= 0 && count < 'h10000
                    && parse_hex(words[4], status) && status < 64'h1_0000_0000
                    && parse_number(words[5], burst.timing)
                    && parse_number(words[6], burst.frequency)
                    && parse_number(words[7], burst.amplitude)
                    && parse_number(words[8], burst.phase)
                    && parse_number(words[9], burst.mse_max)
                    && parse_number(words[10], burst.deadline) && burst.deadline >= -1;
          if (line_ok) begin
            burst.line      = line_number;
            burst.channel   = int'(channel);
            burst.tag       = int'(tag);
            burst.words     = int'(count);
            burst.status_w0 = status[31:0];
            burst.payload   = new[burst.words];
            burst.wrong_bits = new[burst.words];
            burst.seen      = new[burst.words];
            burst.clear_progress();
            word_index      = 0;
            bursts.push_back(burst);
            open_bursts.push_back(burst);
            if (!check_block(burst, path))
              ok = 1'b0;
          end else begin
            burst = null;
          end
        end else begin
          line_ok = 1'b0;
        end

        if (!line_ok) begin
          report_failure($sformatf("%s line %0d: cannot parse '%s'", path, line_number,
                                   without_newline(line)));
          ok = 1'b0;
        end
      end
      $fclose(file);

      if (burst != null && word_index < burst.words) begin
        report_failure($sformatf("%s: %s has %0d of its %0d payload words", path, burst.name(),
                                 word_index, burst.words));
        ok = 1'b0;
      end
      return ok;
    endfunction

    // A decoded burst's word count follows from its length and modulation.
    function bit check_block(brx_tb_burst burst, string path);
      int bits;

      if (burst.status_w0[27:26] == 2'd3 || burst.length() == 0) begin
        report_failure($sformatf("%s: %s has modulation 3 or length 0 in its status word", path,
                                 burst.name()));
        return 1'b0;
      end
      if ((burst.status_w0[31] || burst.status_w0[29]) && burst.words != 0) begin
        report_failure($sformatf("%s: %s is late or not found but lists payload words", path,
                                 burst.name()));
        return 1'b0;
      end
      bits = burst.length() * burst.bits_per_symbol();
      if (!burst.flagged() && burst.words != (bits + 31) / 32) begin
        report_failure($sformatf("%s: %s has %0d payload words, its length and modulation give %0d",
                                 path, burst.name(), burst.words, (bits + 31) / 32));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // OUTPUT BUS

    // One byte taken at a rising edge of out_clk.
    function void take_byte(logic frame, logic [7:0] data);
      if ($isunknown({frame, data})) begin
        if (unknown_reports < 10)
          report_failure($sformatf("unknown value on the output bus (out_frame %b, out_data %b)",
                                   frame, data));
        unknown_reports++;
        return;
      end

      if (frame && in_segment) begin
        report_failure($sformatf("out_frame high in byte %0d of a %0d-byte segment",
                                 segment_bytes, segment_length));
        in_segment = 1'b0;
      end

      if (!in_segment) begin
        if (frame) begin
          if (after_segment)
            report_failure("segment starts without an idle byte after the previous one");
          in_segment     = 1'b1;
          segment_bytes  = 0;
          segment_length = 4;
          segment_words.delete();
        end else begin
          if (data != 8'h00)
            report_failure($sformatf("byte 0x%02x between segments", data));
          after_segment = 1'b0;
          return;
        end
      end

      current_word = {current_word[23:0], data};
      segment_bytes++;
      if (segment_bytes % 4 == 0) begin
        segment_words.push_back(current_word);
        if (segment_bytes == 4)
          segment_length = 4 + 4 * int'(current_word[2:0]);
      end
      if (segment_bytes == segment_length) begin
        in_segment    = 1'b0;
        after_segment = 1'b1;
        take_segment();
      end
    endfunction

    function brx_tb_burst find_open(int channel, int tag);
      foreach (open_bursts[i])
        if (open_bursts[i].channel == channel && open_bursts[i].tag == tag)
          return open_bursts[i];
      return null;
    endfunction

    function void take_segment();
      logic [31:0] header          = segment_words[0];
      int          kind            = int'(header[31:30]);
      int          channel         = int'(header[29:27]);
      int          tag             = int'(header[26:19]);
      int          sequence_number = int'(header[18:3]);
      int          count           = int'(header[2:0]);
      brx_tb_burst burst;

      segment_count++;
      if (trace)
        $display("SEGMENT %0.3f ns: kind %0d channel %0d tag 0x%02x sequence %0d count %0d",
                 $realtime, kind, channel, tag, sequence_number, count);

      if (count < 1 || count > 4)
        report_failure($sformatf("segment header 0x%08x: count %0d outside 1 to 4", header, count));
      if (kind > 1) begin
        report_failure($sformatf("segment header 0x%08x: unused kind %0d", header, kind));
        return;
      end

      burst = find_open(channel, tag);
      if (burst == null) begin
        if (kind == 1)
          report_failure($sformatf("status segment of channel %0d tag 0x%02x matches no expected burst (header 0x%08x)",
                                   channel, tag, header));
        else if (orphan_segments.exists(channel * 256 + tag))
          orphan_segments[channel * 256 + tag]++;
        else
          orphan_segments[channel * 256 + tag] = 1;
        return;
      end

      // A channel's bursts do not interleave: the next sends nothing before the status of the one before.
      if (sending[channel] != null && sending[channel] != burst)
        report_failure($sformatf("%s: segment while %s has sent data but not its status", burst.name(),
                                 sending[channel].name()));
      sending[channel] = (kind == 0) ? burst : null;

      if (kind == 0)
        take_data(burst, sequence_number, count);
      else
        take_status(burst, sequence_number, count);
    endfunction

    // DATA SEGMENTS

    function void take_data(brx_tb_burst burst, int sequence_number, int count);
      if (sequence_number != burst.next_sequence)
        report_failure($sformatf("%s: data segment with sequence %0d, expected %0d",
                                 burst.name(), sequence_number, burst.next_sequence));
      if (burst.short_segment)
        report_failure($sformatf("%s: data segment %0d follows a segment of fewer than four words",
                                 burst.name(), sequence_number));
      burst.next_sequence = sequence_number + 1;
      burst.short_segment = count < 4;

      for (int i = 1; i < segment_words.size(); i++) begin
        int          index = burst.words_seen;
        logic [31:0] got   = segment_words[i];

        burst.words_seen++;
        if (index >= burst.words) begin
          if (index == burst.words)
            report_failure($sformatf("%s: payload word %0d (0x%08x) beyond the %0d expected",
                                     burst.name(), index, got, burst.words));
          continue;
        end
        burst.seen[index]       = 1'b1;
        burst.wrong_bits[index] = got ^ burst.payload[index];
        if (got !== burst.payload[index]) begin
          burst.wrong_words++;
          if (burst.wrong_words <= 4)
            report_failure($sformatf("%s: payload word %0d is 0x%08x, expected 0x%08x",
                                     burst.name(), index, got, burst.payload[index]));
        end
      end
    endfunction

    // STATUS SEGMENT

    function void take_status(brx_tb_burst burst, int sequence_number, int count);
      logic [31:0] word [4];
      int          timing;
      int          frequency;
      int          amplitude;
      int          phase;
      longint      mse;
      int          delivered;
      int          difference;
      real         limit;

      status_count++;
      foreach (open_bursts[i])
        if (open_bursts[i] == burst) begin
          open_bursts.delete(i);
          break;
        end

      if (sequence_number != burst.next_sequence)
        report_failure($sformatf("%s: status segment with sequence %0d after %0d data segments",
                                 burst.name(), sequence_number, burst.next_sequence));
      if (count != 4) begin
        report_failure($sformatf("%s: status segment with %0d payload words", burst.name(), count));
        return;
      end
      foreach (word[i])
        word[i] = segment_words[i + 1];

      if (burst.wrong_words > 4)
        report_failure($sformatf("%s: %0d of %0d payload words wrong in all", burst.name(),
                                 burst.wrong_words, burst.words));
      if (word[0] !== burst.status_w0)
        report_failure($sformatf("%s: status word 0 is 0x%08x, expected 0x%08x", burst.name(),
                                 word[0], burst.status_w0));

      timing    = int'($signed(word[1][31:16]));
      frequency = int'($signed(word[1][15:0]));
      amplitude = int'(word[2][31:16]);
      phase     = int'(word[2][15:0]);
      mse       = longint'(word[3][31:16]);
      delivered = int'(word[3][15:0]);

      // Flagged bursts carry no estimates. An aborted or overrun burst may
      // have sent part of its payload, which was checked word by word.
      if (burst.flagged()) begin
        if (word[1] !== 32'h0 || word[2] !== 32'h0)
          report_failure($sformatf("%s: flagged burst with estimates 0x%08x 0x%08x, expected zero",
                                   burst.name(), word[1], word[2]));
        if (burst.status_w0[30] || burst.status_w0[28]) begin
          if (delivered > burst.length() || mse > burst.mse_max)
            report_failure($sformatf("%s: flagged burst delivered %0d of %0d symbols with mean squared error %0d (at most %0d)",
                                     burst.name(), delivered, burst.length(), mse, burst.mse_max));
        end else if (word[3] !== 32'h0 || burst.words_seen != 0) begin
          report_failure($sformatf("%s: late or missed burst with %0d payload words and status word 3 0x%08x",
                                   burst.name(), burst.words_seen, word[3]));
        end
        return;
      end

      // Decoded burst, whose status has a latest sample cycle
      if (burst.deadline < 0) begin
        report_failure($sformatf("%s: decoded burst without a status deadline", burst.name()));
      end else begin
        if (cycle > burst.deadline)
          report_failure($sformatf("%s: status segment ended at sample cycle %0d, after its bound %0d",
                                   burst.name(), cycle, burst.deadline));
        if (least_margin < 0 || burst.deadline - cycle < least_margin)
          least_margin = burst.deadline - cycle;
        timed_count++;
      end
      if (burst.words_seen != burst.words)
        report_failure($sformatf("%s: %0d payload words before its status, expected %0d",
                                 burst.name(), burst.words_seen, burst.words));
      if (delivered != burst.length())
        report_failure($sformatf("%s: %0d payload symbols delivered, expected %0d", burst.name(),
                                 delivered, burst.length()));
      if (mse > burst.mse_max)
        report_failure($sformatf("%s: mean squared error %0d above %0d", burst.name(), mse,
                                 burst.mse_max));

      difference = timing - int'(burst.timing);
      if (difference > 64 || difference < -64)
        report_failure($sformatf("%s: timing offset %0d, expected %0d within 64 (1/256 sample)",
                                 burst.name(), timing, burst.timing));

      limit = 4.0 + 0.05 * ((burst.frequency < 0) ? -burst.frequency : burst.frequency);
      difference = frequency - int'(burst.frequency);
      if (real'(difference) > limit || real'(difference) < -limit)
        report_failure($sformatf("%s: frequency offset %0d, expected %0d within %0.1f (2^-20 cycle a symbol)",
                                 burst.name(), frequency, burst.frequency, limit));

      limit = 0.06 * burst.amplitude;
      difference = amplitude - int'(burst.amplitude);
      if (real'(difference) > limit || real'(difference) < -limit)
        report_failure($sformatf("%s: amplitude %0d, expected %0d within %0.1f (1/16 LSB)",
                                 burst.name(), amplitude, burst.amplitude, limit));

      // Phase wraps at one cycle, 2^16 units.
      difference = int'($signed(16'(phase - int'(burst.phase))));
      if (difference > 1200 || difference < -1200)
        report_failure($sformatf("%s: carrier phase %0d, expected %0d within 1200 (2^-16 cycle)",
                                 burst.name(), phase, burst.phase));
    endfunction

    // CORE RESET

    // A core reset loses every burst in progress without a status segment, so
    // the partial segment and the data of unfinished bursts are dropped.
    function void core_reset_begins();
      in_segment    = 1'b0;
      after_segment = 1'b0;
      orphan_segments.delete();
      foreach (sending[c])
        sending[c] = null;
      foreach (open_bursts[i])
        if (open_bursts[i].next_sequence > 0) begin
          open_bursts[i].clear_progress();
          open_bursts[i].cleared_by_reset++;
        end
    endfunction

    // END OF THE RUN

    function void finish();
      if (in_segment)
        report_failure($sformatf("segment cut off at the end after %0d of %0d bytes", segment_bytes,
                                 segment_length));
      foreach (open_bursts[i]) begin
        string note = "";

        if (open_bursts[i].cleared_by_reset > 0)
          note = ", earlier data dropped at a core reset";
        report_failure($sformatf("%s: no status segment, %0d data segments and %0d payload words seen%s",
                                 open_bursts[i].name(), open_bursts[i].next_sequence,
                                 open_bursts[i].words_seen, note));
      end
      foreach (orphan_segments[key])
        report_failure($sformatf("%0d data segments of channel %0d tag 0x%02x match no expected burst",
                                 orphan_segments[key], key / 256, key % 256));
    endfunction

    // Correct payload symbols against expected ones, for each channel.
    function void count_symbols(output longint correct[8], output longint expected[8]);
      foreach (correct[c]) begin
        correct[c]  = 0;
        expected[c] = 0;
      end
      foreach (bursts[i])
        if (!bursts[i].flagged()) begin
          expected[bursts[i].channel] += longint'(bursts[i].length());
          correct[bursts[i].channel]  += longint'(bursts[i].correct_symbols());
        end
    endfunction
  endclass

endpackage
