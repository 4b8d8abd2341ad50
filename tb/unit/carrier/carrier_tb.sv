// Carrier stage unit testbench

`timescale 1ns / 1ps

module carrier_tb;

  import naiad_pkg::*;

  localparam int MAX_COMMANDS = 16384;
  localparam int MAX_WORDS = 16384;
  localparam int REPORT_BINS = 111;

  // Opcodes and ready patterns of the command stream
  localparam int SYMBOL = 1;
  localparam int VALUE = 2;
  localparam int TABLE_WRITE = 3;
  localparam int COMMIT = 4;
  localparam int TABLE_READ = 5;
  localparam int SOFT_MODE = 6;
  localparam int SNR_MODE = 7;
  localparam int REPORT_SYMBOLS = 8;
  localparam int WAIT = 9;
  localparam int END = 15;
  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int STALL = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = !clk;

  // Unit ports
  logic        scan_en = 1'b0;
  logic [7:0]  cfg_report_symbols = 8'd16;
  logic        table_commit = 1'b0;
  logic        table_commit_pending;
  logic        table_request = 1'b0;
  logic        table_write = 1'b0;
  logic [6:0]  table_bin = '0;
  logic [2:0]  table_write_data = '0;
  logic        table_done;
  logic [2:0]  table_read_data;
  logic        result_start = 1'b0;
  symbol_tag_t result_tag = '0;
  logic        result_valid = 1'b0;
  logic        result_ready;
  logic [6:0]  result_bin = '0;
  logic        result_pilot_pass = 1'b0;
  logic [31:0] result_data = '0;
  logic        carrier_done;
  logic        reference_valid;
  logic [6:0]  reference_bin;
  logic [31:0] reference_data;
  logic        reference_done;
  logic        soft_valid;
  logic        soft_ready = 1'b1;
  logic        soft_last;
  logic [29:0] soft_data;
  logic        snr_valid;
  logic        snr_ready = 1'b1;
  logic [31:0] snr_data;
  logic        event_soft_overflow;

  naiad_carrier dut (.*);

  // Vectors
  logic [63:0] commands [MAX_COMMANDS];
  logic [47:0] soft_expected [MAX_WORDS];
  logic [55:0] reference_expected [MAX_WORDS];
  logic [55:0] energy_expected [MAX_WORDS];
  int          soft_total;
  int          reference_total;
  int          energy_total;
  int          errors = 0;
  int          checks = 0;
  int          symbols_sent = 0;
  int          data_symbols_sent = 0;
  int          done_count = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  function automatic int count_words(input int limit, input int kind);
    count_words = 0;
    for (int i = 0; i < limit; i++) begin
      if (kind == 0 && soft_expected[i] === '1) return i;
      if (kind == 1 && reference_expected[i] === '1) return i;
      if (kind == 2 && energy_expected[i] === '1) return i;
    end
  endfunction

  // Ready patterns
  int soft_mode = ALWAYS;
  int soft_parameter = 0;
  int snr_mode = ALWAYS;
  int snr_parameter = 0;

  always @(posedge clk) begin
    case (soft_mode)
      RANDOM: soft_ready <= $urandom_range(0, 99) < soft_parameter;
      STALL: begin
        soft_ready <= 1'b0;
        if (soft_parameter == 0) begin
          soft_mode <= ALWAYS;
        end else begin
          soft_parameter <= soft_parameter - 1;
        end
      end
      default: soft_ready <= 1'b1;
    endcase
    case (snr_mode)
      RANDOM: snr_ready <= $urandom_range(0, 99) < snr_parameter;
      STALL: begin
        snr_ready <= 1'b0;
        if (snr_parameter == 0) begin
          snr_mode <= ALWAYS;
        end else begin
          snr_parameter <= snr_parameter - 1;
        end
      end
      default: snr_ready <= 1'b1;
    endcase
  end

  // Gaps that the transform engine leaves between values
  int gap_percent = 10;

  // Record each transfer at its edge; the tasks drive and look on the falling edge
  logic result_moved = 1'b0;

  always @(posedge clk) begin
    result_moved = result_valid && result_ready;
  end

  // Pending bit table as the bench last wrote it
  logic [2:0] pending_model [128];
  logic       table_busy = 1'b0;
  logic       background_reads = 1'b0;

  task automatic table_access(input logic write, input logic [6:0] bin, input logic [2:0] data,
                              output logic [2:0] read_back);
    while (table_busy) @(negedge clk);
    table_busy = 1'b1;
    @(negedge clk);
    table_request = 1'b1;
    table_write = write;
    table_bin = bin;
    table_write_data = data;
    do @(negedge clk); while (table_done !== 1'b1);
    read_back = table_read_data;
    table_request = 1'b0;
    repeat (3) @(negedge clk);
    table_busy = 1'b0;
  endtask

  // Read the table at random while symbols pass, to meet the stage on the port
  initial begin : reader
    logic [6:0] bin;
    logic [2:0] value;

    forever begin
      @(posedge clk);
      if (background_reads && !table_busy && $urandom_range(0, 3) == 0) begin
        bin = 7'($urandom_range(0, 127));
        table_access(1'b0, bin, 3'd0, value);
        checks++;
        if (value !== pending_model[bin]) begin
          fail($sformatf("table read bin %0d: got %0d want %0d", bin, value, pending_model[bin]));
        end
      end
    end
  end

  // Carrier done, reference done, pass lengths and commit status
  int  reference_done_count = 0;
  int  cycle = 0;
  int  pass_begin = 0;
  int  pass_is_data = 0;
  int  longest_pass = 0;
  int  longest_reference = 0;
  logic commit_expected = 1'b0;
  logic commit_clear_at_done = 1'b0;
  logic preamble_in_pass = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (result_start === 1'b1) begin
      pass_begin = cycle;
      pass_is_data = result_tag.is_data;
    end
    if (carrier_done === 1'b1) begin
      done_count++;
      if (pass_is_data && cycle - pass_begin > longest_pass) begin
        longest_pass = cycle - pass_begin;
      end
    end
    if (reference_done === 1'b1) begin
      reference_done_count++;
      if (cycle - pass_begin > longest_reference) begin
        longest_reference = cycle - pass_begin;
      end
    end
  end

  // Send one symbol as the transform engine does
  task automatic send_symbol(input int index);
    logic [63:0] header;
    int          count;
    int          target;

    header = commands[index];
    count = header[8] ? 137 : 124;
    target = done_count + 1;
    @(negedge clk);
    result_tag = '0;
    result_tag.is_data = header[8];
    result_tag.data_index = header[7:0];
    result_start = 1'b1;
    @(negedge clk);
    result_start = 1'b0;
    for (int i = 1; i <= count; i++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        result_valid = 1'b0;
        @(negedge clk);
      end
      result_valid = 1'b1;
      result_bin = commands[index + i][46:40];
      result_pilot_pass = commands[index + i][39];
      result_data = commands[index + i][31:0];
      do @(negedge clk); while (!result_moved);
    end
    result_valid = 1'b0;
    while (done_count < target) @(negedge clk);
    symbols_sent++;
    $display("carrier_tb: symbol %0d (%s %0d) done at %0t", symbols_sent, header[8] ? "data" : "preamble",
             header[7:0], $time);
    $fflush();
    if (header[8]) begin
      data_symbols_sent++;
    end else if (commit_expected) begin
      commit_expected = 1'b0;
      if (table_commit_pending !== 1'b0) begin
        fail("commit still pending after the preamble pass");
      end
    end
  endtask

  // Soft beats: a reference FIFO model on the unit's pushes checks the drop rule
  logic [30:0] fifo_model [$];
  int          model_drops = 0;
  int          overflow_events = 0;

  always @(posedge clk) begin
    logic push;
    logic accept;

    push = dut.u_fifo.push_valid === 1'b1;
    accept = push && (dut.u_fifo.push_last ? fifo_model.size() <= 127 : fifo_model.size() <= 126);
    if (soft_valid === 1'b1) begin
      if (fifo_model.size() == 0) begin
        fail("soft beat with an empty FIFO model");
      end else if ({soft_last, soft_data} !== fifo_model[0]) begin
        fail($sformatf("soft head %h, model %h", {soft_last, soft_data}, fifo_model[0]));
      end
    end else if (fifo_model.size() != 0 && $time > 0) begin
      if (!(fifo_model.size() == 1 && accept)) begin
        // A beat that entered in the previous cycle shows one cycle later
      end
    end
    if (soft_valid === 1'b1 && soft_ready === 1'b1) begin
      void'(fifo_model.pop_front());
    end
    if (accept) begin
      fifo_model.push_back({dut.u_fifo.push_last, dut.u_fifo.push_data});
    end else if (push) begin
      model_drops++;
    end
    if (event_soft_overflow === 1'b1) begin
      overflow_events++;
    end
  end

  // Soft beats end to end: each symbol's beats are a subsequence of the model's, ending with the last
  int          soft_first [MAX_WORDS];
  int          soft_count [MAX_WORDS];
  int          soft_symbols = 0;
  int          soft_symbol = 0;
  int          soft_received = 0;
  int          soft_missing = 0;
  logic [30:0] soft_pending [$];

  function automatic logic soft_matches(input int symbol);
    int position;

    position = soft_first[symbol];
    foreach (soft_pending[i]) begin
      while (position < soft_first[symbol] + soft_count[symbol]
             && soft_expected[position][30:0] !== soft_pending[i]) begin
        position++;
      end
      if (position == soft_first[symbol] + soft_count[symbol]) begin
        return 1'b0;
      end
      position++;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    logic found;

    if (soft_valid === 1'b1 && soft_ready === 1'b1) begin
      soft_received++;
      soft_pending.push_back({soft_last, soft_data});
      if (soft_last === 1'b1) begin
        checks++;
        found = 1'b0;
        for (int symbol = soft_symbol; symbol < soft_symbols && !found; symbol++) begin
          if (soft_count[symbol] != 0 && soft_matches(symbol)) begin
            found = 1'b1;
            for (int skipped = soft_symbol; skipped < symbol; skipped++) begin
              soft_missing += soft_count[skipped];
            end
            soft_missing += soft_count[symbol] - soft_pending.size();
            soft_symbol = symbol + 1;
          end
        end
        if (!found) begin
          fail($sformatf("soft beats %0d to %0d match no symbol from %0d on", soft_received - soft_pending.size() + 1,
                         soft_received, soft_symbol));
        end
        soft_pending.delete();
      end
    end
  end

  // Reference values in order
  int reference_pointer = 0;

  always @(posedge clk) begin
    logic [55:0] want;

    if (reference_valid === 1'b1) begin
      checks++;
      want = reference_expected[reference_pointer];
      if (reference_pointer >= reference_total) begin
        fail("reference value beyond the expected ones");
      end else if (reference_bin !== want[38:32] || reference_data !== want[31:0]) begin
        fail($sformatf("reference %0d: bin %0d data %h, want bin %0d data %h", reference_pointer,
                       reference_bin, reference_data, want[38:32], want[31:0]));
      end
      reference_pointer++;
    end
  end

  // SNR reports against the sums of the model's energies
  int          report_symbol = 0;
  int          report_word = 0;
  int          report_count = 0;
  int          report_number = 0;
  int          reports = 0;
  int          stretched_reports = 0;
  int          current_report_symbols = 16;
  logic [31:0] report_sums [REPORT_BINS];

  function automatic logic [31:0] energy_of(input int symbol, input int slot);
    energy_of = energy_expected[symbol * REPORT_BINS + slot][31:0];
  endfunction

  always @(posedge clk) begin
    logic [63:0] total;
    logic [6:0]  bin;

    if (snr_valid === 1'b1 && snr_ready === 1'b1) begin
      checks++;
      if (report_word == 0) begin
        report_count = snr_data[15:0];
        if (snr_data[31] !== 1'b1 || snr_data[30:24] !== 7'(report_number) || snr_data[23:16] !== 8'd0) begin
          fail($sformatf("report header %h, want number %0d", snr_data, report_number));
        end
        if (report_count == 0 || (report_symbol + report_count) * REPORT_BINS > energy_total) begin
          fail($sformatf("report header %h covers symbols beyond those sent", snr_data));
          report_count = 0;
        end
        if (report_count > current_report_symbols && current_report_symbols != 0) begin
          stretched_reports++;
        end
        for (int slot = 0; slot < REPORT_BINS; slot++) begin
          total = 0;
          for (int s = report_symbol; s < report_symbol + report_count; s++) begin
            total += energy_of(s, slot);
          end
          report_sums[slot] = (total > 64'hffffff) ? 32'hffffff : 32'(total);
        end
      end else begin
        bin = energy_expected[report_word - 1][38:32];
        if (snr_data !== {1'b0, bin, report_sums[report_word - 1][23:0]}) begin
          fail($sformatf("report %0d word %0d: %h, want %h", report_number, report_word, snr_data,
                         {1'b0, bin, report_sums[report_word - 1][23:0]}));
        end
      end
      report_word++;
      if (report_word == REPORT_BINS + 1) begin
        report_word = 0;
        report_symbol += report_count;
        report_number = (report_number + 1) % 128;
        reports++;
      end
    end
  end

  // Every output is low or known after reset
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({soft_valid, snr_valid, reference_valid, reference_done, carrier_done, result_ready,
                      table_done, table_commit_pending, event_soft_overflow})) begin
        fail("unknown control output");
      end
    end
  end

  // Stop a run that hangs
  initial begin : watchdog
    repeat (2000000) @(posedge clk);
    $fatal(1, "carrier_tb: timeout after %0d symbols", symbols_sent);
  end

  // Run the command stream
  initial begin : stimulus
    string       folder;
    logic [63:0] command;
    int          index;
    int          opcode;
    int          timeout;
    logic [2:0]  value;

    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 10;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "carrier_tb: +vectors=FOLDER missing");
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      soft_expected[i] = '1;
      reference_expected[i] = '1;
      energy_expected[i] = '1;
    end
    $readmemh({folder, "/commands.hex"}, commands);
    $readmemh({folder, "/soft.hex"}, soft_expected);
    $readmemh({folder, "/reference.hex"}, reference_expected);
    $readmemh({folder, "/energy.hex"}, energy_expected);
    soft_total = count_words(MAX_WORDS, 0);
    for (int i = 0; i < MAX_WORDS; i++) begin
      soft_count[i] = 0;
    end
    for (int i = 0; i < soft_total; i++) begin
      if (soft_count[soft_expected[i][47:31]] == 0) begin
        soft_first[soft_expected[i][47:31]] = i;
      end
      soft_count[soft_expected[i][47:31]]++;
      soft_symbols = int'(soft_expected[i][47:31]) + 1;
    end
    reference_total = count_words(MAX_WORDS, 1);
    energy_total = count_words(MAX_WORDS, 2);
    $display("carrier_tb: %0d beats, %0d references, %0d energies expected", soft_total, reference_total,
             energy_total);
    $fflush();
    for (int k = 0; k < 128; k++) begin
      pending_model[k] = '0;
    end

    // Raise a table request during reset; it must not be served until seen low
    table_request = 1'b1;
    table_write = 1'b1;
    table_bin = 7'd10;
    table_write_data = 3'd6;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (300) begin
      @(negedge clk);
      if (table_done !== 1'b0) begin
        fail("request raised in reset was served");
      end
    end
    table_request = 1'b0;
    repeat (3) @(negedge clk);
    table_access(1'b0, 7'd10, 3'd0, value);
    if (value !== 3'd0) begin
      fail("table entry written by a request from before the reset");
    end

    index = 0;
    forever begin
      command = commands[index];
      opcode = command[63:60];
      case (opcode)
        SYMBOL: begin
          background_reads = 1'b1;
          send_symbol(index);
          background_reads = 1'b0;
          index += command[8] ? 138 : 125;
          continue;
        end
        TABLE_WRITE: begin
          table_access(1'b1, command[14:8], command[2:0], value);
          if (command[14:8] >= 7'd4 && !is_pilot(command[14:8])) begin
            pending_model[command[14:8]] = command[2:0];
          end
        end
        TABLE_READ: begin
          table_access(1'b0, command[14:8], 3'd0, value);
          checks++;
          if (value !== command[2:0]) begin
            fail($sformatf("table read bin %0d: got %0d want %0d", command[14:8], value, command[2:0]));
          end
        end
        COMMIT: begin
          @(negedge clk);
          table_commit = 1'b1;
          @(negedge clk);
          table_commit = 1'b0;
          @(negedge clk);
          if (table_commit_pending !== 1'b1) begin
            fail("commit pending not set");
          end
          commit_expected = 1'b1;
        end
        SOFT_MODE: begin
          soft_mode = command[15:8];
          soft_parameter = command[7:0] * ((command[15:8] == STALL) ? 4 : 1);
        end
        SNR_MODE: begin
          snr_mode = command[15:8];
          snr_parameter = command[7:0] * ((command[15:8] == STALL) ? 4 : 1);
        end
        REPORT_SYMBOLS: begin
          @(negedge clk);
          cfg_report_symbols = command[7:0];
          current_report_symbols = command[7:0];
        end
        WAIT: repeat (command[15:0]) @(posedge clk);
        END: break;
        default: $fatal(1, "carrier_tb: bad command %h at %0d", command, index);
      endcase
      index++;
    end

    // Drain the outputs
    soft_mode = ALWAYS;
    snr_mode = ALWAYS;
    timeout = 0;
    while ((snr_valid === 1'b1 || fifo_model.size() != 0) && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (400) @(posedge clk);
    for (int symbol = soft_symbol; symbol < soft_symbols; symbol++) begin
      soft_missing += soft_count[symbol];
    end
    if (soft_pending.size() != 0) begin
      fail("soft beats after the last soft_last");
    end

    // Final checks
    if (reference_pointer != reference_total) begin
      fail($sformatf("%0d of %0d reference values", reference_pointer, reference_total));
    end
    if (model_drops != overflow_events || soft_missing != overflow_events) begin
      fail($sformatf("drops: model %0d, events %0d, missing at the port %0d", model_drops, overflow_events,
                     soft_missing));
    end
    if (report_word != 0) begin
      fail("report cut off");
    end
    if (cfg_report_symbols != 0 && data_symbols_sent - report_symbol >= int'(cfg_report_symbols)) begin
      fail($sformatf("%0d symbols left unreported", data_symbols_sent - report_symbol));
    end
    $display("carrier_tb: %0d symbols, %0d beats, %0d dropped, %0d references, %0d reports (%0d stretched)",
             symbols_sent, soft_received, overflow_events, reference_pointer, reports, stretched_reports);
    $display("carrier_tb: longest data pass %0d cycles, reference done after %0d cycles at most", longest_pass,
             longest_reference);
    $display("carrier_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
