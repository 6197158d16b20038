// Symbol port sink and symbol word checker
`timescale 1ns/1ps
module symbol_sink (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        started,
  input  longint      cycle,
  input  logic        sym_valid,
  input  logic [31:0] sym_data,
  output logic        sym_ready
);

  localparam int WORDS = 1 << 13;
  localparam int SHOWN = 10;
  localparam longint WINDOW = 8192;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Word files, entry 0 holds the count. The preset top nibble shows entries the file did not write.
  logic [35:0] expected [0:WORDS];
  logic [35:0] truth [0:WORDS];
  logic [35:0] report [0:WORDS];
  int          expected_count = 0;
  int          truth_count = 0;
  int          report_count = 0;
  bit          matched [WORDS];

  // Words taken since the last core reset
  logic [31:0] words [WORDS];
  longint      arrival [WORDS];
  int          word_count = 0;
  int          last_window = -1;
  bit          open_context [64];
  int          context_index [64];

  int          ready_mode = READY_HIGH;
  bit          late_check = 1;
  bit          armed = 0;
  bit          waiting = 0;
  logic [31:0] waiting_word = 0;
  int          errors = 0;
  int          unexpected = 0;

  initial sym_ready = 1;

  // Symbol word fields
  function automatic int window_of(input logic [35:0] word);
    return int'(word[30:24]);
  endfunction

  function automatic int context_of(input logic [35:0] word);
    return int'(word[13:8]);
  endfunction

  function automatic int copies_of(input logic [35:0] word);
    return int'(word[15:14]) + 1;
  endfunction

  function automatic int index_of(input logic [35:0] word);
    return int'(word[23:16]);
  endfunction

  // A packet is its channel, context and preamble window (window - 1 - index, modulo 128)
  function automatic bit same_packet(input logic [31:0] a, input logic [31:0] b);
    return a[31] == b[31] && a[13:8] == b[13:8] && 7'(a[30:24] - a[23:16]) == 7'(b[30:24] - b[23:16]);
  endfunction

  function automatic int preamble_window(input logic [31:0] word);
    return int'(7'(word[30:24] - word[23:16] - 7'd1));
  endfunction

  function automatic void fail(input string reason);
    errors++;
    if (errors <= SHOWN)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, reason);
  endfunction

  function automatic bit present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle != 0)
      $fclose(handle);
    return handle != 0;
  endfunction

  // Reads a word file into one of the three tables and returns its count
  task automatic load(input string path, input int which, output int count);
    logic [35:0] table_words [0:WORDS];
    count = 0;
    if (!present(path)) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    for (int i = 0; i <= WORDS; i++)
      table_words[i] = 36'hf_0000_0000;
    $readmemh(path, table_words);
    count = int'(table_words[0][31:0]);
    if (table_words[0][35:32] != 0 || count < 0 || count >= WORDS) begin
      fail($sformatf("%s gives a bad line count", path));
      count = 0;
      return;
    end
    for (int i = 1; i <= count; i++)
      if (table_words[i][35:32] != 0) begin
        fail($sformatf("%s: line %0d is missing or malformed", path, i));
        break;
      end
    if (table_words[count + 1][35:32] != 4'hf)
      fail($sformatf("%s holds more lines than its count", path));
    for (int i = 0; i <= count; i++) begin
      case (which)
        0: expected[i] = table_words[i];
        1: truth[i] = table_words[i];
        default: report[i] = table_words[i];
      endcase
    end
  endtask

  task automatic load_case(input string folder);
    truth_count = 0;
    report_count = 0;
    load({folder, "/expect.hex"}, 0, expected_count);
    for (int i = 2; i <= expected_count; i++)
      if (window_of(expected[i]) < window_of(expected[i - 1]))
        fail($sformatf("%s/expect.hex is not sorted by window", folder));
    if (present({folder, "/truth.hex"}))
      load({folder, "/truth.hex"}, 1, truth_count);
    if (present({folder, "/truth_report.hex"}))
      load({folder, "/truth_report.hex"}, 2, report_count);
  endtask

  function automatic int first_expected_window();
    return expected_count > 0 ? window_of(expected[1]) : 0;
  endfunction

  function automatic int last_expected_window();
    return expected_count > 0 ? window_of(expected[expected_count]) : 0;
  endfunction

  function automatic void restart();
    word_count = 0;
    last_window = -1;
    unexpected = 0;
    for (int i = 0; i < WORDS; i++)
      matched[i] = 0;
    for (int i = 0; i < 64; i++)
      open_context[i] = 0;
  endfunction

  function automatic void take(input logic [31:0] word);
    int window;
    int context_number;
    int index;
    bit found;
    longint earliest;
    window = window_of(word);
    context_number = context_of(word);
    index = index_of(word);

    if (word_count < WORDS) begin
      words[word_count] = word;
      arrival[word_count] = cycle;
      word_count++;
    end

    found = 0;
    for (int i = 1; i <= expected_count; i++)
      if (!found && !matched[i] && expected[i][31:0] == word) begin
        matched[i] = 1;
        found = 1;
      end
    if (!found) begin
      unexpected++;
      fail($sformatf("unexpected symbol word %08h (window %0d, context %0d, index %0d, symbol %0d)",
                     word, window, context_number, index, word[6:0]));
    end

    if (window < last_window)
      fail($sformatf("symbol word %08h of window %0d after a word of window %0d", word, window, last_window));
    last_window = window;

    if (open_context[context_number] && index <= context_index[context_number])
      fail($sformatf("symbol word %08h: index %0d of context %0d after index %0d",
                     word, index, context_number, context_index[context_number]));
    open_context[context_number] = !word[7];
    context_index[context_number] = index;

    // The bins of data window w are read in head window w+2, from its cycle 256
    earliest = WINDOW * (window + 2) + 256;
    if (cycle < earliest)
      fail($sformatf("symbol word %08h of window %0d left in cycle %0d, before its bins were read", word, window, cycle));
    if (late_check && cycle > WINDOW * (window + 3) + 1024)
      fail($sformatf("symbol word %08h of window %0d left late, in cycle %0d", word, window, cycle));
  endfunction

  always @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1;
      // Registers whose reset was already low at power-up clear only at the first edge, so it is not judged
      if (armed && sym_valid !== 1'b0)
        fail("sym_valid high during core reset");
      waiting = 0;
      restart();
    end else if (armed) begin
      if (!started && sym_valid !== 1'b0)
        fail("sym_valid high before the time base started");
      if (waiting && (sym_valid !== 1'b1 || sym_data !== waiting_word))
        fail($sformatf("sym_valid or sym_data changed before word %08h was taken", waiting_word));
      if (sym_valid === 1'b1 && sym_ready)
        take(sym_data);
      waiting = sym_valid === 1'b1 && !sym_ready;
      waiting_word = sym_data;
    end

    case (ready_mode)
      READY_HIGH: sym_ready <= 1;
      READY_RANDOM: sym_ready <= $urandom_range(3, 0) != 0;
      default: sym_ready <= 0;
    endcase
  end

  // Every expected word arrived
  function automatic int missing(input bit show);
    int count;
    count = 0;
    for (int i = 1; i <= expected_count; i++)
      if (!matched[i]) begin
        count++;
        if (show)
          fail($sformatf("symbol word %08h (window %0d, context %0d, index %0d) never arrived",
                         expected[i][31:0], window_of(expected[i]), context_of(expected[i]), index_of(expected[i])));
      end
    return count;
  endfunction

  function automatic bit arrived(input logic [31:0] word);
    for (int i = 0; i < word_count; i++)
      if (words[i] == word)
        return 1;
    return 0;
  endfunction

  // Packets of the truth file all of whose words arrived, counted where most of them overlap in time
  function automatic int packets_combined();
    int most;
    int active;
    int first_window [WORDS];
    int last_window [WORDS];
    int packets;
    bit counted [WORDS];
    logic [31:0] key;
    logic [31:0] other;
    bit whole;
    packets = 0;
    for (int i = 1; i <= truth_count; i++)
      counted[i] = 0;
    for (int i = 1; i <= truth_count; i++) begin
      if (!counted[i]) begin
        key = truth[i][31:0];
        whole = 1;
        first_window[packets] = window_of(key);
        last_window[packets] = window_of(key);
        for (int j = i; j <= truth_count; j++) begin
          other = truth[j][31:0];
          if (same_packet(other, key)) begin
            counted[j] = 1;
            if (!arrived(other))
              whole = 0;
            if (window_of(other) < first_window[packets])
              first_window[packets] = window_of(other);
            if (window_of(other) > last_window[packets])
              last_window[packets] = window_of(other);
          end
        end
        if (whole)
          packets++;
      end
    end

    // Runs stay inside one lap of the 7-bit window field
    most = 0;
    for (int window = 0; window < 128; window++) begin
      active = 0;
      for (int k = 0; k < packets; k++)
        if (first_window[k] <= window && window <= last_window[k])
          active++;
      if (active > most)
        most = active;
    end
    return most;
  endfunction

  // Symbol errors of the packets in truth_report.hex, printed per packet and not judged
  function automatic void report_errors();
    bit counted [WORDS];
    logic [31:0] key;
    logic [31:0] other;
    int sent;
    int wrong;
    int lost;
    bit found;
    for (int i = 1; i <= report_count; i++)
      counted[i] = 0;
    for (int i = 1; i <= report_count; i++) begin
      if (!counted[i]) begin
        key = report[i][31:0];
        sent = 0;
        wrong = 0;
        lost = 0;
        for (int j = i; j <= report_count; j++) begin
          other = report[j][31:0];
          if (same_packet(other, key)) begin
            counted[j] = 1;
            sent++;
            found = 0;
            for (int k = 0; k < word_count; k++)
              if (!found && words[k][31:7] == other[31:7]) begin
                found = 1;
                if (words[k][6:0] != other[6:0])
                  wrong++;
              end
            if (!found)
              lost++;
          end
        end
        $display("symbol errors: channel %0d context %0d preamble window %0d: %0d of %0d symbols wrong, %0d missing",
                 key[31], context_of(key), preamble_window(key), wrong, sent, lost);
      end
    end
  endfunction

  // Cycles per multiply-accumulate of one lane: consecutive words of a lane in one window are
  // 128 x copies cycles apart at one multiply-accumulate per cycle.
  function automatic real lane_mac_cycles(input int lanes, output int pairs);
    longint interval;
    longint macs;
    int previous;
    interval = 0;
    macs = 0;
    pairs = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      previous = -1;
      for (int i = 0; i < word_count; i++) begin
        if (context_of(words[i]) % lanes == lane) begin
          if (previous >= 0 && window_of(words[previous]) == window_of(words[i])) begin
            interval += arrival[i] - arrival[previous];
            macs += 128 * copies_of(words[i]);
            pairs++;
          end
          previous = i;
        end
      end
    end
    return macs > 0 ? real'(interval) / real'(macs) : 0.0;
  endfunction

endmodule
