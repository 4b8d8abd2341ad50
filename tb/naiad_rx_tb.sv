// Naiad-RX testbench

`timescale 1ns / 1ps

module naiad_rx_tb;

  import naiad_tb_pkg::*;

  // Stimulus commands
  typedef enum logic [3:0] {
    COMMAND_BEAT,
    COMMAND_EARLY_BEAT,
    COMMAND_GAP,
    COMMAND_APB,
    COMMAND_SYNC,
    COMMAND_CORE_RESET,
    COMMAND_APB_RESET,
    COMMAND_SOFT,
    COMMAND_SNR,
    COMMAND_DELAY,
    COMMAND_TEST_MODE,
    COMMAND_END
  } command_kind_t;

  typedef struct packed {
    command_kind_t kind;
    logic [47:0]   value;
    logic [31:0]   count;
    ready_mode_t   mode;
    apb_command_t  apb;
    logic [31:0]   line;
  } command_t;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        sample_valid;
  logic [47:0] sample_data;
  logic        soft_valid;
  logic        soft_ready;
  logic        soft_last;
  logic [29:0] soft_data;
  logic        snr_valid;
  logic        snr_ready;
  logic [31:0] snr_data;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Run settings and the case's description
  string       case_name = "";
  real         clk_period_ns = 1.25;
  logic [31:0] seed = 32'd1;
  int unsigned case_frames = 1;
  int unsigned case_kernels = 0;
  logic        overflow_case = 1'b0;
  logic        workload_case = 1'b0;
  int unsigned apb_release_reads = 0;

  // Stimulus
  command_t    commands[$];
  int unsigned core_resets_listed = 0;
  longint unsigned clk_cycle = 0;
  longint unsigned next_beat_cycle = 0;
  longint unsigned watchdog_cycles = 0;
  int unsigned beats_sent = 0;
  int unsigned current_line = 0;
  int unsigned report_symbols = REPORT_SYMBOLS_RESET;
  logic        snr_ready_always = 1'b1;
  logic        core_armed = 1'b0;
  logic        apb_armed = 1'b0;
  logic        outputs_armed = 1'b0;

  // Ready patterns
  ready_mode_t soft_mode = READY_ALWAYS;
  int unsigned soft_count = 0;
  int unsigned soft_generation = 0;
  ready_mode_t snr_mode = READY_ALWAYS;
  int unsigned snr_count = 0;
  int unsigned snr_generation = 0;

  naiad_rx dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .sample_valid(sample_valid),
    .sample_data (sample_data),
    .soft_valid  (soft_valid),
    .soft_ready  (soft_ready),
    .soft_last   (soft_last),
    .soft_data   (soft_data),
    .snr_valid   (snr_valid),
    .snr_ready   (snr_ready),
    .snr_data    (snr_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  apb_master u_apb_master (
    .pclk   (pclk),
    .presetn(presetn),
    .psel   (apb_psel),
    .penable(apb_penable),
    .pwrite (apb_pwrite),
    .paddr  (apb_paddr),
    .pwdata (apb_pwdata),
    .prdata (apb_prdata),
    .pready (apb_pready),
    .pslverr(apb_pslverr),
    .idle   ()
  );

  ready_pattern u_soft_pattern (
    .clk       (clk),
    .mode      (soft_mode),
    .count     (soft_count),
    .generation(soft_generation),
    .seed      (seed),
    .ready     (soft_ready)
  );

  ready_pattern u_snr_pattern (
    .clk       (clk),
    .mode      (snr_mode),
    .count     (snr_count),
    .generation(snr_generation),
    .seed      (seed ^ 32'h5EED_0C0D),
    .ready     (snr_ready)
  );

  soft_checker u_soft_checker (
    .clk          (clk),
    .soft_valid   (soft_valid),
    .soft_ready   (soft_ready),
    .soft_last    (soft_last),
    .soft_data    (soft_data),
    .overflow_case(overflow_case),
    .armed        (outputs_armed)
  );

  snr_checker u_snr_checker (
    .clk      (clk),
    .snr_valid(snr_valid),
    .snr_ready(snr_ready),
    .snr_data (snr_data),
    .armed    (outputs_armed)
  );

  port_checker u_port_checker (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .core_armed (core_armed),
    .apb_armed  (apb_armed),
    .soft_valid (soft_valid),
    .soft_ready (soft_ready),
    .soft_last  (soft_last),
    .soft_data  (soft_data),
    .snr_valid  (snr_valid),
    .snr_ready  (snr_ready),
    .snr_data   (snr_data),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Core clock at +period_ns
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.25;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = !clk;
    end
  end

  // APB clock, offset so that its edges never meet the core's
  initial begin
    pclk = 1'b0;
    #3.7;
    forever begin
      #5.0;
      pclk = !pclk;
    end
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // Read case.txt
  function automatic void read_case();
    string        path;
    string        line;
    words_t       words;
    int           file;
    int unsigned  number;
    path = case_file(case_name, "case.txt");
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      words = split_words(clean_line(line));
      if (words.size() != 2 || !parse_decimal(words[1], number)) begin
        continue;
      end
      case (words[0])
        "frames": case_frames = number;
        "kernels": case_kernels = number;
        "overflow": overflow_case = number != 0;
        "workload": workload_case = number != 0;
        "apb_release_reads": apb_release_reads = number;
        default: ;
      endcase
    end
    $fclose(file);
  endfunction

  // Read stimulus.txt into commands
  function automatic void read_stimulus();
    string        path;
    string        line;
    words_t       words;
    int           file;
    int           line_number;
    int unsigned  number;
    logic [47:0]  first;
    logic [47:0]  second;
    logic [47:0]  third;
    logic         good;
    command_t     command;
    longint unsigned estimate;
    path = case_file(case_name, "stimulus.txt");
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    estimate = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      words = split_words(clean_line(line));
      if (words.size() == 0) begin
        continue;
      end
      command = '0;
      command.line = line_number;
      number = 0;
      good = 1'b0;
      case (words[0])
        "B", "BE": begin
          good = words.size() == 2 && parse_hex(words[1], 12, first);
          command.kind = words[0] == "B" ? COMMAND_BEAT : COMMAND_EARLY_BEAT;
          command.value = first;
          estimate += 8;
        end
        "G", "D", "CR", "AR", "END": begin
          good = words.size() == 2 && parse_decimal(words[1], number);
          command.count = number;
          case (words[0])
            "G": command.kind = COMMAND_GAP;
            "D": command.kind = COMMAND_DELAY;
            "CR": command.kind = COMMAND_CORE_RESET;
            "AR": command.kind = COMMAND_APB_RESET;
            default: command.kind = COMMAND_END;
          endcase
          if (words[0] == "CR") begin
            core_resets_listed++;
          end
          estimate += words[0] == "AR" ? 8 * number : number + 8;
        end
        "W", "WE": begin
          good = words.size() == 3 && parse_hex(words[1], 3, first) && parse_hex(words[2], 8, second);
          command.kind = COMMAND_APB;
          command.apb = '{kind: words[0] == "W" ? APB_WRITE : APB_WRITE_ERROR, address: first[11:0],
                          data: second[31:0], mask: '1, line: line_number};
          estimate += 1000;
        end
        "R": begin
          good = words.size() == 4 && parse_hex(words[1], 3, first) && parse_hex(words[2], 8, second)
                 && parse_hex(words[3], 8, third);
          command.kind = COMMAND_APB;
          command.apb = '{kind: APB_READ, address: first[11:0], data: second[31:0], mask: third[31:0],
                          line: line_number};
          estimate += 1000;
        end
        "RE": begin
          good = words.size() == 2 && parse_hex(words[1], 3, first);
          command.kind = COMMAND_APB;
          command.apb = '{kind: APB_READ_ERROR, address: first[11:0], data: '0, mask: '0, line: line_number};
          estimate += 1000;
        end
        "S": begin
          good = words.size() == 1;
          command.kind = COMMAND_SYNC;
        end
        "TM": begin
          good = words.size() == 2 && parse_decimal(words[1], number) && number <= 1;
          command.kind = COMMAND_TEST_MODE;
          command.count = number;
          estimate += 8;
        end
        "SOFT", "SNR": begin
          command.kind = words[0] == "SOFT" ? COMMAND_SOFT : COMMAND_SNR;
          if (words.size() == 2 && words[1] == "always") begin
            good = 1'b1;
            command.mode = READY_ALWAYS;
          end else if (words.size() == 3 && parse_decimal(words[2], number)) begin
            good = 1'b1;
            command.count = number;
            case (words[1])
              "every": command.mode = READY_EVERY;
              "random": command.mode = READY_RANDOM;
              "stall": command.mode = READY_STALL;
              default: good = 1'b0;
            endcase
            if (words[1] == "stall") begin
              estimate += number;
            end
          end
        end
        default: begin
          good = 1'b0;
        end
      endcase
      if (!good) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, clean_line(line)));
      end
      commands.push_back(command);
    end
    $fclose(file);
    watchdog_cycles = 2 * estimate + 200000;
    $display("stimulus.txt: %0d commands, %0d core resets", commands.size(), core_resets_listed);
  endfunction

  // One sample beat, eight cycles after the last unless a gap or a pause made it later
  task automatic send_beat(input logic [47:0] value);
    while (clk_cycle < next_beat_cycle) begin
      @(negedge clk);
    end
    sample_valid = 1'b1;
    sample_data = value;
    next_beat_cycle = clk_cycle + 8;
    @(negedge clk);
    sample_valid = 1'b0;
    beats_sent++;
    if (beats_sent % 1000 == 0) begin
      $display("[%0t] progress: %0d sample beats sent, %0d soft beats in %0d symbols, %0d SNR reports checked",
               $realtime, beats_sent, u_soft_checker.beats, u_soft_checker.symbols, u_snr_checker.reports);
    end
  endtask

  // One beat a cycle before the next is due, which the core must ignore or drop
  task automatic send_early_beat(input logic [47:0] value);
    while (clk_cycle + 1 < next_beat_cycle) begin
      @(negedge clk);
    end
    sample_valid = 1'b1;
    sample_data = value;
    @(negedge clk);
    sample_valid = 1'b0;
  endtask

  // Core reset for a number of cycles. Return in time for a beat on the fourth edge after release, the
  // last that the reset holds off, and make the next beat due on the fifth, the first that takes one.
  task automatic core_reset(input int unsigned cycles);
    $display("[%0t] core reset for %0d cycles", $realtime, cycles);
    rst_n = 1'b0;
    sample_valid = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    report_symbols = REPORT_SYMBOLS_RESET;
    snr_ready_always = snr_mode == READY_ALWAYS;
    u_soft_checker.next_segment();
    u_snr_checker.next_segment();
    repeat (3) begin
      @(negedge clk);
    end
    next_beat_cycle = clk_cycle + 1;
  endtask

  // APB reset for a number of pclk cycles, asserted at once
  task automatic apb_reset(input int unsigned cycles);
    $display("[%0t] APB reset for %0d pclk cycles", $realtime, cycles);
    presetn = 1'b0;
    repeat (cycles) begin
      @(negedge pclk);
    end
    presetn = 1'b1;
  endtask

  task automatic wait_apb_idle();
    while (!u_apb_master.idle) begin
      @(negedge clk);
    end
  endtask

  // Final reads and verdict
  task automatic finish_run(input int unsigned cycles);
    logic [31:0] dropped;
    logic [31:0] status;
    logic [31:0] kernels;
    logic [31:0] update_max;
    logic [31:0] interval_max;
    logic        error;
    logic        lost;
    int unsigned longest;
    repeat (cycles) begin
      @(negedge clk);
    end
    $display("[%0t] end of stimulus after %0d sample beats; checking that every output arrived", $realtime, beats_sent);
    u_soft_checker.final_check();
    u_snr_checker.final_check(report_symbols, snr_ready_always);
    wait_apb_idle();

    u_apb_master.read_register(ADDRESS_SOFT_DROPPED, dropped, error, lost);
    if (error || lost) begin
      fail("final read of SOFT_DROPPED failed");
    end
    if (dropped != u_soft_checker.missing) begin
      fail($sformatf("SOFT_DROPPED is %0d, but %0d soft beats are missing", dropped, u_soft_checker.missing));
    end

    u_apb_master.read_register(ADDRESS_STATUS, status, error, lost);
    if (error || lost) begin
      fail("final read of STATUS failed");
    end
    if (status[STATUS_WEIGHTS_LATE_BIT]) begin
      fail("STATUS.WEIGHTS_LATE is set: a weight set arrived after its window had begun");
    end

    u_apb_master.read_register(ADDRESS_KERNELS, kernels, error, lost);
    if (error || lost) begin
      fail("final read of KERNELS failed");
    end
    if (case_kernels != 0 && kernels != case_kernels) begin
      fail($sformatf("KERNELS reads %0d, but the case was made for %0d", kernels, case_kernels));
    end

    $display("port rules: %0d reads ended on the sixth pclk edge after an APB reset", u_port_checker.release_reads);
    if (u_port_checker.release_reads < apb_release_reads) begin
      fail($sformatf("only %0d of the case's %0d reads met the first pclk edge after an APB reset",
                     u_port_checker.release_reads, apb_release_reads));
    end

    if (workload_case) begin
      u_apb_master.read_register(ADDRESS_RLS_UPDATE_MAX, update_max, error, lost);
      if (error || lost) begin
        fail("final read of RLS_UPDATE_MAX failed");
      end
      u_apb_master.read_register(ADDRESS_RLS_INTERVAL_MAX, interval_max, error, lost);
      if (error || lost) begin
        fail("final read of RLS_INTERVAL_MAX failed");
      end
      longest = update_max[9:0] > interval_max[9:0] ? update_max[9:0] : interval_max[9:0];
      $display("workload: RLS_UPDATE_MAX %0d, RLS_INTERVAL_MAX %0d cycles", update_max[9:0], interval_max[9:0]);

      // The engine stays busy for a whole update before a waiting one starts
      if (update_max[9:0] == 0) begin
        fail("RLS_UPDATE_MAX is 0 after a workload with weight updates");
      end
      if (interval_max[9:0] < update_max[9:0]) begin
        fail($sformatf("RLS_INTERVAL_MAX %0d is shorter than RLS_UPDATE_MAX %0d", interval_max[9:0],
                       update_max[9:0]));
      end
      if (256 * longint'(interval_max[9:0]) > RLS_LIMIT_CYCLES * longint'(kernels) * longint'(kernels)) begin
        fail($sformatf("RLS_INTERVAL_MAX %0d exceeds the limit of %0d * %0d^2 / 256 cycles", interval_max[9:0],
                       RLS_LIMIT_CYCLES, kernels));
      end
      $display("FIGURE symbol_cycles %0d", u_soft_checker.symbol_cycles(case_frames));
      $display("FIGURE rls_update_cycles %0d", longest);
      $display("FIGURE kernels %0d", kernels);
    end

    repeat (8) begin
      @(negedge clk);
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Resets, then the stimulus in order
  initial begin : stimulus
    command_t command;
    logic     ended;
    $timeformat(-9, 1, " ns", 12);
    rst_n = 1'b0;
    presetn = 1'b0;
    sample_valid = 1'b0;
    sample_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case=NAME given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'd1;
    end
    read_case();
    read_stimulus();
    wait (u_soft_checker.loaded && u_snr_checker.loaded);
    $display("case %s: seed %0d, clk period %0.3f ns, overflow %0d, workload %0d", case_name, seed, clk_period_ns,
             overflow_case, workload_case);
    if (core_resets_listed + 1 != u_soft_checker.segment_count) begin
      fail($sformatf("stimulus.txt has %0d core resets, soft.hex %0d RESET lines", core_resets_listed,
                     u_soft_checker.segment_count - 1));
    end
    if (core_resets_listed + 1 != u_snr_checker.segment_count) begin
      fail($sformatf("stimulus.txt has %0d core resets, snr.hex %0d RESET lines", core_resets_listed,
                     u_snr_checker.segment_count - 1));
    end

    // Both resets at start; the outputs are judged once the core reset has acted
    fork
      begin
        repeat (8) begin
          @(negedge clk);
        end
        outputs_armed = 1'b1;
        repeat (56) begin
          @(negedge clk);
        end
        rst_n = 1'b1;
        repeat (5) begin
          @(negedge clk);
        end
        core_armed = 1'b1;
      end
      begin
        repeat (8) begin
          @(negedge pclk);
        end
        presetn = 1'b1;
        repeat (5) begin
          @(negedge pclk);
        end
        apb_armed = 1'b1;
      end
    join
    @(negedge clk);
    $display("[%0t] resets released, stimulus starts", $realtime);

    ended = 1'b0;
    foreach (commands[index]) begin
      command = commands[index];
      current_line = command.line;
      case (command.kind)
        COMMAND_BEAT: begin
          send_beat(command.value);
        end
        COMMAND_EARLY_BEAT: begin
          send_early_beat(command.value);
        end
        COMMAND_GAP: begin
          next_beat_cycle += command.count;
        end
        COMMAND_APB: begin
          if (command.apb.kind == APB_WRITE && command.apb.address == ADDRESS_REPORT_SYMBOLS) begin
            report_symbols = command.apb.data[7:0];
          end
          u_apb_master.push(command.apb);
        end
        COMMAND_SYNC: begin
          wait_apb_idle();
        end
        COMMAND_CORE_RESET: begin
          core_reset(command.count);
        end
        COMMAND_APB_RESET: begin
          fork
            automatic int unsigned cycles = command.count;
            apb_reset(cycles);
          join_none
        end
        COMMAND_SOFT: begin
          $display("[%0t] soft_ready pattern: %s %0d", $realtime, command.mode.name(), command.count);
          soft_mode = command.mode;
          soft_count = command.count;
          soft_generation = soft_generation + 1;
        end
        COMMAND_SNR: begin
          $display("[%0t] snr_ready pattern: %s %0d", $realtime, command.mode.name(), command.count);
          snr_mode = command.mode;
          if (command.mode != READY_ALWAYS) begin
            snr_ready_always = 1'b0;
          end
          snr_count = command.count;
          snr_generation = snr_generation + 1;
        end
        COMMAND_DELAY: begin
          repeat (command.count) begin
            @(negedge clk);
          end
        end
        COMMAND_TEST_MODE: begin
          $display("[%0t] test_mode %0d", $realtime, command.count);
          test_mode = command.count[0];
        end
        default: begin
          ended = 1'b1;
          finish_run(command.count);
        end
      endcase
      if (ended) begin
        break;
      end
    end
    if (!ended) begin
      fail("stimulus.txt has no END command");
    end
  end

  // Watchdog over the whole run
  always @(posedge clk) begin
    if (watchdog_cycles != 0 && clk_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog time-out: no verdict after %0d cycles, stimulus at line %0d, %0d soft beats, %0d SNR reports",
                     clk_cycle, current_line, u_soft_checker.beats, u_snr_checker.reports));
    end
  end

endmodule
