// SNR report port checker

`timescale 1ns / 1ps

module snr_checker
  import naiad_tb_pkg::*;
(
  input  logic        clk,
  input  logic        snr_valid,
  input  logic        snr_ready,
  input  logic [31:0] snr_data,
  input  logic        armed
);

  // Error energies of every data symbol, REPORT_BINS words each
  logic [31:0]  energy[$];
  int unsigned  segment_first[$];
  int unsigned  segment_count = 0;

  // Next symbol that no report has covered yet
  int unsigned  segment = 0;
  int unsigned  symbol = 0;
  int unsigned  segment_end = 0;

  // Report being received
  logic         in_report = 1'b0;
  int unsigned  word_index = 0;
  int unsigned  report_number = 0;
  int unsigned  report_symbols = 0;
  logic [23:0]  sums[REPORT_BINS];

  // Totals
  int unsigned  reports = 0;
  int unsigned  words = 0;
  logic         loaded = 1'b0;

  // Read snr.hex
  initial begin : load
    string case_name;
    string path;
    string line;
    string text;
    int    file;
    int    line_number;
    int    lines;
    logic [31:0] word;
    logic [47:0] wide;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    if (case_name != "") begin
      path = case_file(case_name, "snr.hex");
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s", path));
      end
      segment_first.push_back(0);
      line_number = 0;
      lines = 0;
      while ($fgets(line, file) != 0) begin
        line_number++;
        text = clean_line(line);
        if (text == "") begin
          continue;
        end
        if (text == "RESET") begin
          if (lines % REPORT_BINS != 0) begin
            fail($sformatf("%s line %0d: the segment has %0d words, not whole symbols", path, line_number, lines));
          end
          segment_first.push_back(energy.size() / REPORT_BINS);
          lines = 0;
        end else if (parse_hex(text, 8, wide)) begin
          word = wide[31:0];
          energy.push_back(word);
          lines++;
        end else begin
          fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, text));
        end
      end
      $fclose(file);
      if (lines % REPORT_BINS != 0) begin
        fail($sformatf("%s: the last segment has %0d words, not whole symbols", path, lines));
      end
      segment_count = segment_first.size();
      segment_end = segment_count > 1 ? segment_first[1] : energy.size() / REPORT_BINS;
      $display("snr.hex: %0d symbols in %0d segments", energy.size() / REPORT_BINS, segment_count);
    end
    loaded = 1'b1;
  end

  // Start the segment after a core reset
  function automatic void next_segment();
    segment++;
    if (segment >= segment_count) begin
      fail($sformatf("snr.hex has %0d RESET lines, fewer than the core resets applied", segment_count - 1));
    end
    symbol = segment_first[segment];
    segment_end = segment + 1 < segment_count ? segment_first[segment + 1] : energy.size() / REPORT_BINS;
    in_report = 1'b0;
    word_index = 0;
    report_number = 0;
    $display("[%0t] SNR checker: segment %0d starts at symbol %0d", $realtime, segment, symbol);
  endfunction

  // Every report arrived whole, and what is left is less than one interval where no report can have been held up
  function automatic void final_check(input int unsigned interval, input logic ready_always);
    int unsigned left;
    if (segment + 1 != segment_count) begin
      fail($sformatf("snr.hex has %0d RESET lines, but %0d core resets were applied", segment_count - 1, segment));
    end
    if (in_report) begin
      fail($sformatf("SNR report %0d incomplete: %0d of %0d bin words arrived", report_number, word_index, REPORT_BINS));
    end
    left = segment_end - symbol;
    // A late report lets its successor's interval grow, and the last interval may then never be reported
    if (ready_always && interval != 0 && left >= interval) begin
      fail($sformatf("SNR reports missing: %0d symbols of the last segment unreported, REPORT_SYMBOLS is %0d", left, interval));
    end
    $display("SNR checker: %0d reports, %0d words, %0d symbols left unreported", reports, words, left);
  endfunction

  always @(posedge clk) begin
    logic [31:0]     word;
    logic [31:0]     wanted;
    longint unsigned total;
    int unsigned     count;
    int              bin;
    if (armed && snr_valid === 1'b1 && snr_ready === 1'b1) begin
      word = snr_data;
      words++;
      if (!loaded) begin
        fail("SNR word before snr.hex was read");
      end
      if ($isunknown(word)) begin
        fail($sformatf("SNR report %0d word %0d is unknown (0x%08h)", report_number, in_report ? word_index + 1 : 0, word));
      end
      if (!in_report) begin
        // Header
        count = word[15:0];
        wanted = {1'b1, 7'(report_number), 8'h00, word[15:0]};
        if (word !== wanted) begin
          fail($sformatf("SNR report %0d header: expected 1, number %0d, zero, count; got 0x%08h", report_number, report_number % 128, word));
        end
        if (count == 0) begin
          fail($sformatf("SNR report %0d header 0x%08h covers no symbol", report_number, word));
        end
        if (symbol + count > segment_end) begin
          fail($sformatf("SNR report %0d covers %0d symbols, but only %0d remain unreported in segment %0d",
                         report_number, count, segment_end - symbol, segment));
          count = segment_end - symbol;
        end
        for (int index = 0; index < REPORT_BINS; index++) begin
          total = 0;
          for (int step = 0; step < count; step++) begin
            total += energy[(symbol + step) * REPORT_BINS + index];
          end
          sums[index] = total > SUM_LIMIT ? 24'hFF_FFFF : total[23:0];
        end
        report_symbols = count;
        symbol += count;
        word_index = 0;
        in_report = 1'b1;
      end else begin
        // Bin word
        bin = report_bin(word_index);
        wanted = {1'b0, 7'(bin), sums[word_index]};
        if (word !== wanted) begin
          fail($sformatf("SNR report %0d word %0d (bin %0d, %0d symbols): expected 0x%08h, got 0x%08h",
                         report_number, word_index + 1, bin, report_symbols, wanted, word));
        end
        word_index++;
        if (word_index == REPORT_BINS) begin
          $display("[%0t] SNR report %0d checked: %0d symbols, up to symbol %0d of the case", $realtime, report_number,
                   report_symbols, symbol);
          in_report = 1'b0;
          report_number++;
          reports++;
        end
      end
    end
  end

endmodule
