// Carrier stage bank gates against release 1.1

`timescale 1ns / 1ps

module carrier_gating_tb;

  import naiad_pkg::*;

  localparam int MAX_COMMANDS = 16384;

  // Opcodes and ready patterns of the command stream
  localparam int SYMBOL = 1;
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

  // Inputs of both copies
  logic        scan_en = 1'b0;
  logic [7:0]  cfg_report_symbols = 8'd16;
  logic        table_commit = 1'b0;
  logic        table_request = 1'b0;
  logic        table_write = 1'b0;
  logic [6:0]  table_bin = '0;
  logic [2:0]  table_write_data = '0;
  logic        result_start = 1'b0;
  symbol_tag_t result_tag = '0;
  logic        result_valid = 1'b0;
  logic [6:0]  result_bin = '0;
  logic        result_pilot_pass = 1'b0;
  logic [31:0] result_data = '0;
  logic        soft_ready = 1'b1;
  logic        snr_ready = 1'b1;

  // Gated release
  logic        table_commit_pending;
  logic        table_done;
  logic [2:0]  table_read_data;
  logic        result_ready;
  logic        carrier_done;
  logic        reference_valid;
  logic [6:0]  reference_bin;
  logic [31:0] reference_data;
  logic        reference_done;
  logic        soft_valid;
  logic        soft_last;
  logic [29:0] soft_data;
  logic        snr_valid;
  logic [31:0] snr_data;
  logic        event_soft_overflow;

  naiad_carrier dut (.*);

  // Release 1.1
  logic        old_table_commit_pending;
  logic        old_table_done;
  logic [2:0]  old_table_read_data;
  logic        old_result_ready;
  logic        old_carrier_done;
  logic        old_reference_valid;
  logic [6:0]  old_reference_bin;
  logic [31:0] old_reference_data;
  logic        old_reference_done;
  logic        old_soft_valid;
  logic        old_soft_last;
  logic [29:0] old_soft_data;
  logic        old_snr_valid;
  logic [31:0] old_snr_data;
  logic        old_event_soft_overflow;

  reference_carrier u_release (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .cfg_report_symbols   (cfg_report_symbols),
    .table_commit         (table_commit),
    .table_commit_pending (old_table_commit_pending),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_bin            (table_bin),
    .table_write_data     (table_write_data),
    .table_done           (old_table_done),
    .table_read_data      (old_table_read_data),
    .result_start         (result_start),
    .result_tag           (result_tag),
    .result_valid         (result_valid),
    .result_ready         (old_result_ready),
    .result_bin           (result_bin),
    .result_pilot_pass    (result_pilot_pass),
    .result_data          (result_data),
    .carrier_done         (old_carrier_done),
    .reference_valid      (old_reference_valid),
    .reference_bin        (old_reference_bin),
    .reference_data       (old_reference_data),
    .reference_done       (old_reference_done),
    .soft_valid           (old_soft_valid),
    .soft_ready           (soft_ready),
    .soft_last            (old_soft_last),
    .soft_data            (old_soft_data),
    .snr_valid            (old_snr_valid),
    .snr_ready            (snr_ready),
    .snr_data             (old_snr_data),
    .event_soft_overflow  (old_event_soft_overflow)
  );

  int errors = 0;
  int compared_cycles = 0;
  int snr_mismatches = 0;
  int soft_mismatches = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // Compare every output and the gated banks in each cycle, after the edge has settled
  always @(negedge clk) begin
    if (!rst) begin
      compared_cycles++;
      if ({snr_valid, snr_data} !== {old_snr_valid, old_snr_data}) begin
        snr_mismatches++;
        fail($sformatf("SNR port %b %h, release 1.1 %b %h", snr_valid, snr_data, old_snr_valid, old_snr_data));
      end
      if ({soft_valid, soft_last, soft_data, event_soft_overflow}
          !== {old_soft_valid, old_soft_last, old_soft_data, old_event_soft_overflow}) begin
        soft_mismatches++;
        fail($sformatf("soft port %b %b %h, release 1.1 %b %b %h", soft_valid, soft_last, soft_data,
                       old_soft_valid, old_soft_last, old_soft_data));
      end
      if ({reference_valid, reference_bin, reference_data, reference_done}
          !== {old_reference_valid, old_reference_bin, old_reference_data, old_reference_done}) begin
        fail($sformatf("reference %b %0d %h, release 1.1 %b %0d %h", reference_valid, reference_bin,
                       reference_data, old_reference_valid, old_reference_bin, old_reference_data));
      end
      if ({result_ready, carrier_done, table_commit_pending, table_done, table_read_data}
          !== {old_result_ready, old_carrier_done, old_table_commit_pending, old_table_done, old_table_read_data}) begin
        fail("control outputs differ from release 1.1");
      end
      if ({dut.u_report.symbol_count, dut.u_report.report_symbols}
          !== {u_release.u_report.symbol_count, u_release.u_report.report_symbols}) begin
        fail($sformatf("interval counts %0d %0d, release 1.1 %0d %0d", dut.u_report.symbol_count,
                       dut.u_report.report_symbols, u_release.u_report.symbol_count,
                       u_release.u_report.report_symbols));
      end
      for (int j = 0; j < 13; j++) begin
        if (dut.u_estimate.table_entry[j] !== u_release.u_estimate.table_entry[j]) begin
          fail($sformatf("pilot table entry %0d %h, release 1.1 %h", j, dut.u_estimate.table_entry[j],
                         u_release.u_estimate.table_entry[j]));
        end
      end
    end
  end

  // Sample the clocks inside the high phase: which gates opened at this edge
  int interval_loads = 0;
  int interval_loads_closed = 0;
  int swaps_closed = 0;
  int words_closed = 0;
  int words = 0;
  int headers = 0;

  always @(posedge clk) begin
    logic        moved;
    logic [31:0] word;

    moved = snr_valid === 1'b1 && snr_ready === 1'b1;
    word = snr_data;
    #0.2;
    if (!rst) begin
      if (dut.u_report.symbol_count_clk === 1'b1 || dut.u_report.report_symbols_clk === 1'b1) begin
        interval_loads++;
        if (dut.gated_clk !== 1'b1) begin
          interval_loads_closed++;
        end
      end
      if (dut.u_report.report_symbols_clk === 1'b1 && dut.gated_clk !== 1'b1) begin
        swaps_closed++;
      end
      if (moved) begin
        words++;
        if (dut.gated_clk !== 1'b1) begin
          words_closed++;
        end
        if (word[31] === 1'b1) begin
          headers++;
          $display("carrier_gating_tb: report %0d of %0d symbols at %0t", word[30:24], word[15:0], $time);
        end
      end
    end
  end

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

  // Record each transfer and pass end at its edge
  logic result_moved = 1'b0;
  int   done_count = 0;

  always @(posedge clk) begin
    result_moved = result_valid && result_ready;
    if (carrier_done === 1'b1) begin
      done_count++;
    end
  end

  // Bit table access
  task automatic table_access(input logic write, input logic [6:0] bin, input logic [2:0] data);
    @(negedge clk);
    table_request = 1'b1;
    table_write = write;
    table_bin = bin;
    table_write_data = data;
    do @(negedge clk); while (table_done !== 1'b1);
    table_request = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // Send one symbol as the transform engine does
  logic [63:0] commands [MAX_COMMANDS];
  int          gap_percent = 10;
  int          symbols_sent = 0;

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
    $display("carrier_gating_tb: symbol %0d (%s %0d) done at %0t", symbols_sent, header[8] ? "data" : "preamble",
             header[7:0], $time);
    $fflush();
  endtask

  // Stop a run that hangs
  initial begin : watchdog
    repeat (2000000) @(posedge clk);
    $fatal(1, "carrier_gating_tb: timeout after %0d symbols", symbols_sent);
  end

  // Play the command stream
  initial begin : stimulus
    string       folder;
    logic [63:0] command;
    int          index;
    int          timeout;

    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 10;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "carrier_gating_tb: +vectors=FOLDER missing");
    end
    $readmemh({folder, "/commands.hex"}, commands);

    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (300) @(negedge clk);

    index = 0;
    forever begin
      command = commands[index];
      case (int'(command[63:60]))
        SYMBOL: begin
          send_symbol(index);
          index += command[8] ? 138 : 125;
          continue;
        end
        TABLE_WRITE: table_access(1'b1, command[14:8], command[2:0]);
        TABLE_READ: table_access(1'b0, command[14:8], 3'd0);
        COMMIT: begin
          @(negedge clk);
          table_commit = 1'b1;
          @(negedge clk);
          table_commit = 1'b0;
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
        end
        WAIT: repeat (command[15:0]) @(posedge clk);
        END: break;
        default: $fatal(1, "carrier_gating_tb: bad command %h at %0d", command, index);
      endcase
      index++;
    end

    // Drain both copies
    soft_mode = ALWAYS;
    snr_mode = ALWAYS;
    timeout = 0;
    while ((snr_valid === 1'b1 || old_snr_valid === 1'b1 || soft_valid === 1'b1 || old_soft_valid === 1'b1)
           && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (400) @(posedge clk);

    // The run must have met the case it is for
    if (interval_loads_closed == 0) begin
      fail("no interval count loaded while the carrier gate was closed");
    end
    if (headers == 0 || words_closed == 0) begin
      fail("no SNR report moved while the carrier gate was closed");
    end
    $display("carrier_gating_tb: %0d symbols, %0d cycles compared with release 1.1", symbols_sent, compared_cycles);
    $display("carrier_gating_tb: interval counts loaded %0d times, %0d with the carrier gate closed (%0d swaps)",
             interval_loads, interval_loads_closed, swaps_closed);
    $display("carrier_gating_tb: %0d report words in %0d reports, %0d of them with the carrier gate closed", words,
             headers, words_closed);
    $display("carrier_gating_tb: %0d errors, in %0d cycles at the SNR port and %0d at the soft-bit port", errors,
             snr_mismatches, soft_mismatches);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
