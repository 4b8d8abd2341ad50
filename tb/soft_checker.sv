// Soft-bit port checker

`timescale 1ns / 1ps

module soft_checker
  import naiad_tb_pkg::*;
(
  input  logic        clk,
  input  logic        soft_valid,
  input  logic        soft_ready,
  input  logic        soft_last,
  input  logic [29:0] soft_data,
  input  logic        overflow_case,
  input  logic        armed
);

  // Expected beats of every segment, a segment ending at each core reset
  logic [31:0]  expected[$];
  int unsigned  segment_first[$];
  int unsigned  segment_count = 0;

  // Position in the expected beats
  int unsigned  segment = 0;
  int unsigned  position = 0;
  int unsigned  segment_end = 0;
  int unsigned  symbol_in_segment = 0;
  int unsigned  beat_in_symbol = 0;

  // Beats of the symbol being received, in the overflow case
  logic [31:0]  received[$];

  // Totals
  longint unsigned cycle = 0;
  int unsigned  beats = 0;
  int unsigned  symbols = 0;
  int unsigned  missing = 0;
  longint unsigned symbol_start_cycle[$];
  logic         loaded = 1'b0;

  // Read soft.hex
  initial begin : load
    string case_name;
    string path;
    string line;
    string text;
    int    file;
    int    line_number;
    logic [31:0] word;
    logic [47:0] wide;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    if (case_name != "") begin
      path = case_file(case_name, "soft.hex");
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s", path));
      end
      segment_first.push_back(0);
      line_number = 0;
      while ($fgets(line, file) != 0) begin
        line_number++;
        text = clean_line(line);
        if (text == "") begin
          continue;
        end
        if (text == "RESET") begin
          segment_first.push_back(expected.size());
        end else if (parse_hex(text, 8, wide)) begin
          word = wide[31:0];
          expected.push_back(word);
        end else begin
          fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, text));
        end
      end
      $fclose(file);
      segment_count = segment_first.size();
      segment_end = segment_count > 1 ? segment_first[1] : expected.size();
      $display("soft.hex: %0d beats in %0d segments", expected.size(), segment_count);
    end
    loaded = 1'b1;
  end

  function automatic string place();
    return $sformatf("segment %0d symbol %0d beat %0d", segment, symbol_in_segment, beat_in_symbol);
  endfunction

  // Whether received[0 .. count-1] is a subsequence of expected[first .. last]
  function automatic bit subsequence(input int unsigned count, input int unsigned first, input int unsigned last);
    int unsigned taken;
    int unsigned index;
    taken = 0;
    for (index = first; index <= last && taken < count; index++) begin
      if (expected[index] === received[taken]) begin
        taken++;
      end
    end
    return taken == count;
  endfunction

  function automatic int unsigned symbol_end(input int unsigned first);
    int unsigned index;
    index = first;
    while (index < segment_end && !expected[index][30]) begin
      index++;
    end
    return index;
  endfunction

  // Match a received symbol that may have lost beats, skipping symbols that lost every beat
  function automatic void match_symbol();
    int unsigned first;
    int unsigned last;
    int unsigned lost;
    int unsigned symbol_before;
    first = position;
    lost = 0;
    symbol_before = symbol_in_segment;
    while (first < segment_end) begin
      last = symbol_end(first);
      if (last >= segment_end) begin
        break;
      end
      if (received.size() <= last - first + 1
          && expected[last] === received[received.size() - 1]
          && subsequence(received.size() - 1, first, last - 1)) begin
        lost += last - first + 1 - received.size();
        missing += lost;
        position = last + 1;
        symbol_in_segment++;
        received.delete();
        return;
      end
      lost += last - first + 1;
      first = last + 1;
      symbol_in_segment++;
    end
    fail($sformatf("soft beats of a symbol (%0d beats, first 0x%08h, last 0x%08h) are no subsequence of any expected symbol from segment %0d symbol %0d",
                   received.size(), received[0], received[received.size() - 1], segment, symbol_before));
  endfunction

  // Start the segment after a core reset
  function automatic void next_segment();
    if (overflow_case && received.size() != 0) begin
      if (!subsequence(received.size(), position, segment_end - 1)) begin
        fail($sformatf("soft beats cut by the core reset are no subsequence of the expected ones from %s", place()));
      end
      received.delete();
    end
    segment++;
    if (segment >= segment_count) begin
      fail($sformatf("soft.hex has %0d RESET lines, fewer than the core resets applied", segment_count - 1));
    end
    position = segment_first[segment];
    segment_end = segment + 1 < segment_count ? segment_first[segment + 1] : expected.size();
    symbol_in_segment = 0;
    beat_in_symbol = 0;
    missing = 0;
    symbol_start_cycle.delete();
    $display("[%0t] soft-bit checker: segment %0d starts at expected beat %0d", $realtime, segment, position);
  endfunction

  // Every beat arrived, or was dropped by the rule of the overflow case
  function automatic void final_check();
    int unsigned first;
    int unsigned last;
    if (segment + 1 != segment_count) begin
      fail($sformatf("soft.hex has %0d RESET lines, but %0d core resets were applied", segment_count - 1, segment));
    end
    if (overflow_case) begin
      if (received.size() != 0) begin
        fail($sformatf("%0d soft beats at the end without soft_last, from %s", received.size(), place()));
      end
      first = position;
      while (first < segment_end) begin
        last = symbol_end(first);
        missing += last - first + 1;
        first = last + 1;
      end
      position = segment_end;
    end else if (position != segment_end) begin
      fail($sformatf("soft-bit beats missing: %0d of %0d arrived in the last segment, next expected 0x%08h at %s",
                     position - segment_first[segment], segment_end - segment_first[segment], expected[position], place()));
    end
    $display("soft-bit checker: %0d beats, %0d symbols, %0d missing in the last segment", beats, symbols, missing);
  endfunction

  // Cycles per data symbol over an even count of symbols
  function automatic int symbol_cycles(input int unsigned frames);
    int unsigned count;
    int unsigned span;
    count = symbol_start_cycle.size();
    if (frames > 1) begin
      count = count / frames;
    end
    span = (count - 1) & ~32'd1;
    if (count < 3 || span == 0) begin
      fail($sformatf("workload: %0d symbols received, too few to measure the symbol rate", count));
      return 0;
    end
    return int'(real'(symbol_start_cycle[span] - symbol_start_cycle[0]) / real'(span));
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    logic [31:0] word;
    if (armed && soft_valid === 1'b1 && soft_ready === 1'b1) begin
      word = {1'b0, soft_last, soft_data};
      if (!loaded) begin
        fail("soft beat before soft.hex was read");
      end
      if (beat_in_symbol == 0) begin
        symbol_start_cycle.push_back(cycle);
      end
      beats++;
      if (overflow_case) begin
        received.push_back(word);
        if (received.size() > 256) begin
          fail($sformatf("256 soft beats without soft_last, from %s", place()));
        end
        if (soft_last === 1'b1) begin
          match_symbol();
        end
      end else begin
        if (position >= segment_end) begin
          fail($sformatf("unexpected soft beat 0x%08h after all %0d beats of segment %0d", word,
                         segment_end - segment_first[segment], segment));
        end else if (word !== expected[position]) begin
          fail($sformatf("soft beat mismatch at %s (beat %0d of the case): expected 0x%08h, got 0x%08h",
                         place(), position, expected[position], word));
        end
        position++;
        if (soft_last === 1'b1) begin
          symbol_in_segment++;
        end
      end
      if (soft_last === 1'b1) begin
        symbols++;
        beat_in_symbol = 0;
      end else begin
        beat_in_symbol++;
      end
    end
  end

endmodule
