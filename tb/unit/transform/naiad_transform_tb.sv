// Transform engine unit testbench

module naiad_transform_tb;
  import naiad_pkg::*;

  localparam int MAX_WINDOWS = 64;
  localparam int MAX_FRAMES = 16;
  localparam int REFERENCE_LATENCY = 15;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  // Device under test
  logic        in_valid;
  logic [15:0] in_data;
  sample_tag_t in_tag;
  logic        frame_abort;
  logic        result_start;
  symbol_tag_t result_tag;
  logic        result_valid;
  logic        result_ready;
  logic [6:0]  result_bin;
  logic        result_pilot_pass;
  logic [31:0] result_data;
  logic        carrier_done;
  logic        reference_valid;
  logic [6:0]  reference_bin;
  logic [31:0] reference_data;
  logic        reference_done;
  logic        update_valid;
  logic [1:0]  update_slot;
  logic [15:0] update_reference;
  logic [15:0] update_sample_index;
  logic [7:0]  update_window_count;

  naiad_transform u_dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .in_tag              (in_tag),
    .frame_abort         (frame_abort),
    .result_start        (result_start),
    .result_tag          (result_tag),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_bin          (result_bin),
    .result_pilot_pass   (result_pilot_pass),
    .result_data         (result_data),
    .carrier_done        (carrier_done),
    .reference_valid     (reference_valid),
    .reference_bin       (reference_bin),
    .reference_data      (reference_data),
    .reference_done      (reference_done),
    .update_valid        (update_valid),
    .update_slot         (update_slot),
    .update_reference    (update_reference),
    .update_sample_index (update_sample_index),
    .update_window_count (update_window_count)
  );

  // Vectors from the model
  logic [15:0] samples [MAX_WINDOWS * 256];
  logic [31:0] bin_values [MAX_WINDOWS * 124];
  logic [31:0] references [MAX_WINDOWS * 124];
  logic [15:0] times [MAX_WINDOWS * 256];
  int          frame_count;
  int          window_total;
  int          frame_symbols [MAX_FRAMES];
  int          frame_aborted [MAX_FRAMES];
  int          frame_gap [MAX_FRAMES];
  string       vector_dir;
  int          ready_percent;
  int          stall_window;
  int          stall_cycles;
  longint      stall_end = 0;

  // Bookkeeping shared by the processes
  longint      cycle = 0;
  int          errors = 0;
  int          checked_values = 0;
  int          checked_times = 0;
  int          checked_updates = 0;
  int          symbols_received = 0;
  int          expected_symbols = 0;
  int          expected_evens = 0;
  logic        window_is_data [MAX_WINDOWS];
  logic        window_is_last [MAX_WINDOWS];
  logic [7:0]  window_data_index [MAX_WINDOWS];
  logic [7:0]  window_counter [MAX_WINDOWS];
  logic [15:0] window_start_sample [MAX_WINDOWS];
  logic        window_dropped [MAX_WINDOWS];
  longint      window_end_cycle [MAX_WINDOWS];
  int          expected_queue [$];
  int          reference_queue [$];
  bit          stimulus_done = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Read the vectors and the frame plan
  initial begin
    int handle;
    int code;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "vectors";
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 75;
    end
    if (!$value$plusargs("stall_cycles=%d", stall_cycles)) begin
      stall_cycles = 1500;
    end
    $readmemh({vector_dir, "/samples.hex"}, samples);
    $readmemh({vector_dir, "/bins.hex"}, bin_values);
    $readmemh({vector_dir, "/references.hex"}, references);
    $readmemh({vector_dir, "/times.hex"}, times);
    handle = $fopen({vector_dir, "/schedule.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "no schedule in %s", vector_dir);
    end
    code = $fscanf(handle, "%d %d", frame_count, window_total);
    for (int frame = 0; frame < frame_count; frame++) begin
      code = $fscanf(handle, "%d %d %d", frame_symbols[frame], frame_aborted[frame], frame_gap[frame]);
    end
    $fclose(handle);
    if (!$value$plusargs("stall_window=%d", stall_window)) begin
      stall_window = window_total - 3;
    end
    $display("bench: %0d frames, %0d windows from %s, result_ready %0d%%, carrier held %0d cycles on window %0d",
      frame_count, window_total, vector_dir, ready_percent, stall_cycles, stall_window);
  end

  // Sample stream: one sample every two cycles, never stopping
  logic [15:0] sample_index = '0;
  logic [7:0]  window_counter_next = '0;

  task automatic send_sample(input logic [15:0] value, input sample_tag_t tag);
    @(negedge clk);
    in_valid = 1'b1;
    in_data = value;
    in_tag = tag;
    in_tag.sample_index = sample_index;
    @(negedge clk);
    in_valid = 1'b0;
    in_data = 'x;
    sample_index++;
  endtask

  task automatic send_idle(input int count);
    sample_tag_t tag;
    tag = '0;
    for (int n = 0; n < count; n++) begin
      send_sample(16'($urandom), tag);
    end
  endtask

  initial begin
    int window;
    sample_tag_t tag;
    in_valid = 1'b0;
    in_data = '0;
    in_tag = '0;
    frame_abort = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    window = 0;
    #1;
    for (int frame = 0; frame < frame_count; frame++) begin
      send_idle(frame_gap[frame]);
      for (int symbol = 0; symbol <= frame_symbols[frame]; symbol++) begin
        send_idle(12);
        window_is_data[window] = symbol > 0;
        window_is_last[window] = (symbol > 0) & (symbol == frame_symbols[frame]);
        window_data_index[window] = 8'(symbol - 1);
        window_counter[window] = window_counter_next;
        window_start_sample[window] = sample_index;
        window_dropped[window] = frame_aborted[frame] != 0;
        if (!window_dropped[window]) begin
          expected_queue.push_back(window);
          expected_symbols++;
          if (window_is_data[window] && !window_data_index[window][0]) begin
            expected_evens++;
          end
        end
        for (int n = 0; n < 256; n++) begin
          tag = '0;
          tag.in_window = 1'b1;
          tag.window_start = n == 0;
          tag.is_data = window_is_data[window];
          tag.frame_last = window_is_last[window];
          tag.data_index = window_data_index[window];
          tag.window_count = window_counter[window];
          if (window_dropped[window] && (n >= 70)) begin
            tag = '0;
          end
          send_sample(samples[window * 256 + n], tag);
          if (window_dropped[window] && (n == 69)) begin
            frame_abort = 1'b1;
            @(negedge clk);
            frame_abort = 1'b0;
          end
        end
        window_end_cycle[window] = cycle;
        window_counter_next++;
        window++;
        send_idle(4);
      end
    end
    send_idle(3000);
    stimulus_done = 1;
  end

  // Carrier stage: takes values with gaps, returns the reference of an even symbol bin by bin
  typedef struct {
    longint     due;
    logic [6:0] bin;
    int         window;
  } reference_event_t;

  reference_event_t pending_references [$];
  int               references_sent_window = -1;

  initial begin
    result_ready = 1'b0;
    carrier_done = 1'b0;
    forever begin
      int          window;
      int          count;
      int          total;
      logic [6:0]  expected_bin;
      logic        expected_pilot;
      logic        even;
      logic [31:0] expected_value;
      @(posedge clk);
      if (result_start) begin
        if (expected_queue.size() == 0) begin
          fail("result_start with no window expected");
          continue;
        end
        window = expected_queue.pop_front();
        if ((result_tag.is_data !== window_is_data[window]) || (result_tag.frame_last !== window_is_last[window]) ||
            (result_tag.window_count !== window_counter[window]) || (result_tag.window_start_index !== window_start_sample[window]) ||
            (window_is_data[window] && (result_tag.data_index !== window_data_index[window]))) begin
          fail($sformatf("window %0d: tag %p", window, result_tag));
        end
        even = window_is_data[window] && !window_data_index[window][0];
        total = window_is_data[window] ? 137 : 124;
        count = 0;

        // Hold one symbol back, so that the next two wait in the results queue
        if (window == stall_window) begin
          repeat (stall_cycles) @(posedge clk);
          stall_end = cycle;
        end
        while (count < total) begin
          @(negedge clk);
          result_ready = ($urandom_range(99) < ready_percent);
          @(posedge clk);
          if (result_valid && result_ready) begin
            if (window_is_data[window] && (count < 13)) begin
              expected_bin = 7'(5 + 10 * count);
              expected_pilot = 1'b1;
            end else begin
              expected_bin = 7'(4 + count - (window_is_data[window] ? 13 : 0));
              expected_pilot = 1'b0;
            end
            expected_value = bin_values[window * 124 + int'(expected_bin) - 4];
            if ((result_bin !== expected_bin) || (result_pilot_pass !== expected_pilot) || (result_data !== expected_value)) begin
              fail($sformatf("window %0d value %0d: bin %0d pilot %0b data %08x, expected bin %0d pilot %0b data %08x",
                window, count, result_bin, result_pilot_pass, result_data, expected_bin, expected_pilot, expected_value));
            end
            checked_values++;
            if (even && !expected_pilot) begin
              pending_references.push_back('{cycle + REFERENCE_LATENCY, expected_bin, window});
            end
            count++;
          end
        end
        @(negedge clk);
        result_ready = 1'b0;
        if (even) begin
          wait (pending_references.size() == 0);
          repeat (2) @(posedge clk);
          reference_queue.push_back(window);
        end else begin
          repeat (8) @(posedge clk);
        end
        @(negedge clk);
        carrier_done = 1'b1;
        @(negedge clk);
        carrier_done = 1'b0;
        symbols_received++;
      end
    end
  end

  initial begin
    reference_valid = 1'b0;
    reference_bin = '0;
    reference_data = '0;
    reference_done = 1'b0;
    forever begin
      @(negedge clk);
      reference_valid = 1'b0;
      reference_done = 1'b0;
      reference_data = 'x;
      if ((pending_references.size() != 0) && (pending_references[0].due <= cycle)) begin
        reference_event_t event_now;
        event_now = pending_references.pop_front();
        reference_valid = 1'b1;
        reference_bin = event_now.bin;
        reference_data = references[event_now.window * 124 + int'(event_now.bin) - 4];
        if (event_now.bin == 7'd127) begin
          @(negedge clk);
          reference_valid = 1'b0;
          reference_data = 'x;
          reference_done = 1'b1;
        end
      end
    end
  end

  // Bank contents, for the whole IFFT output
  function automatic logic [63:0] bank_word(input int bank, input int address);
    case (bank)
      0: bank_word = u_dut.u_bank0.g_64x64.u_macro.mem[address];
      1: bank_word = u_dut.u_bank1.g_64x64.u_macro.mem[address];
      2: bank_word = u_dut.u_bank2.g_64x64.u_macro.mem[address];
      default: bank_word = u_dut.u_bank3.g_64x64.u_macro.mem[address];
    endcase
  endfunction

  // RLS references: four slots after each IFFT, and the full time-domain reference in the banks
  int update_window = -1;

  always @(posedge clk) begin
    if (update_valid) begin
      logic [1:0]  region;
      logic [15:0] expected_reference;
      if (update_slot == 2'd0) begin
        if (reference_queue.size() == 0) begin
          fail("update with no IFFT expected");
          update_window = -1;
        end else begin
          update_window = reference_queue.pop_front();
          region = u_dut.u_sequencer.reference_region;
          for (int m = 0; m < 128; m++) begin
            int          word;
            logic [63:0] value;
            logic [31:0] point;
            word = (m < 64) ? m : ((m == 64) ? 0 : 128 - m);
            value = bank_word({region[1], word[5]}, {region[0], word[4:0]});
            point = (m >= 64) ? value[63:32] : value[31:0];
            if ((point[15:0] !== times[update_window * 256 + 2 * m]) || (point[31:16] !== times[update_window * 256 + 2 * m + 1])) begin
              fail($sformatf("window %0d: IFFT point %0d is %08x, expected %04x%04x", update_window, m, point,
                times[update_window * 256 + 2 * m + 1], times[update_window * 256 + 2 * m]));
            end
            checked_times += 2;
          end
        end
      end
      if (update_window >= 0) begin
        expected_reference = times[update_window * 256 + 40 + 64 * int'(update_slot)];
        if ((update_reference !== expected_reference) ||
            (update_sample_index !== 16'(window_start_sample[update_window] + 40 + 64 * int'(update_slot))) ||
            (update_window_count !== window_counter[update_window])) begin
          fail($sformatf("window %0d slot %0d: reference %04x index %0d count %0d, expected %04x", update_window,
            update_slot, update_reference, update_sample_index, update_window_count, expected_reference));
        end
        checked_updates++;
      end
    end
  end

  logic [1:0] last_slot = 2'd3;

  always @(posedge clk) begin
    if (update_valid) begin
      if (update_slot !== last_slot + 2'd1) begin
        fail($sformatf("update slot %0d after %0d", update_slot, last_slot));
      end
      last_slot <= update_slot;
    end
  end

  // Cycle counts: transform from its start to its last write, and a pair from the even window's end to the odd FFT's last write
  longint transform_start;
  longint last_write;
  logic   transform_inverse;
  int     transform_max [2] = '{0, 0};
  int     transform_count [2] = '{0, 0};
  int     pair_max = 0;
  int     pairs = 0;
  int     fft_window_queue [$];
  int     fft_window;
  int     even_pending = -1;
  logic   measuring = 1'b0;
  longint gated_edges = 0;

  always @(posedge u_dut.datapath_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // Cycles with both results queue entries taken
  int queue_full_cycles = 0;

  always @(posedge clk) begin
    if (u_dut.u_results.queue_count == 2'd2) begin
      queue_full_cycles <= queue_full_cycles + 1;
    end
  end

  // Staging occupancy and carrier pass lengths
  int     staging_max = 0;
  longint carrier_start;
  logic   carrier_even;
  int     carrier_max [2] = '{0, 0};
  longint pass_start;

  // Time a held pass from the end of the hold
  assign pass_start = (stall_end > carrier_start) ? stall_end : carrier_start;

  always @(posedge clk) begin
    if (int'(u_dut.u_loader.staging_count) > staging_max) begin
      staging_max <= int'(u_dut.u_loader.staging_count);
    end
    if (result_start) begin
      carrier_start <= cycle;
      carrier_even <= result_tag.is_data & !result_tag.data_index[0];
    end
    if (carrier_done && (int'(cycle - pass_start) > carrier_max[carrier_even])) begin
      carrier_max[carrier_even] <= int'(cycle - pass_start);
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (u_dut.u_sequencer.start_fft || u_dut.u_sequencer.start_ifft) begin
        transform_start = cycle;
        transform_inverse = u_dut.u_sequencer.start_ifft;
        measuring = 1'b1;
      end
      if (u_dut.u_sequencer.engine_write) begin
        last_write = cycle;
      end
      if (measuring && (u_dut.u_sequencer.state == u_dut.u_sequencer.IDLE || u_dut.u_sequencer.state == u_dut.u_sequencer.REFERENCES) &&
          !u_dut.u_sequencer.engine_write && (u_dut.u_sequencer.stage_valid == '0) && (cycle > transform_start + 8)) begin
        int length;
        measuring = 1'b0;
        length = int'(last_write - transform_start + 1);
        if (length > transform_max[transform_inverse]) begin
          transform_max[transform_inverse] = length;
        end
        transform_count[transform_inverse]++;
        if (length > 290) begin
          fail($sformatf("transform took %0d cycles", length));
        end
      end
    end
  end

  // Pair budget: FFT(even), carrier, IFFT, FFT(odd) after the even window's last sample
  initial begin
    forever begin
      @(posedge clk);
      if (result_start && result_tag.is_data) begin
        int window;
        window = -1;
        for (int w = 0; w < window_total; w++) begin
          if ((window_counter[w] == result_tag.window_count) && !window_dropped[w]) begin
            window = w;
          end
        end
        if (window >= 0) begin
          if (!result_tag.data_index[0]) begin
            even_pending = window;
          end else if ((even_pending >= 0) && (window == even_pending + 1)) begin
            int length;
            length = int'(last_write - window_end_cycle[even_pending]);
            $display("bench: pair of windows %0d and %0d done %0d cycles after the even window", even_pending, window, length);
            if (length > pair_max) begin
              pair_max = length;
            end
            pairs++;
            even_pending = -1;
          end
        end
      end
    end
  end

  // End of test
  initial begin
    wait (stimulus_done);
    repeat (20) @(posedge clk);
    if (symbols_received != expected_symbols) begin
      fail($sformatf("%0d symbols received, %0d expected", symbols_received, expected_symbols));
    end
    if (checked_updates != 4 * expected_evens) begin
      fail($sformatf("%0d updates, %0d expected", checked_updates, 4 * expected_evens));
    end
    if (stall_cycles > 0 && queue_full_cycles == 0) begin
      fail("the held symbol never left two datasets waiting in the results queue");
    end
    $display("bench: results queue held two datasets for %0d cycles", queue_full_cycles);
    $display("bench: %0d symbols, %0d values, %0d IFFT samples, %0d updates checked", symbols_received, checked_values,
      checked_times, checked_updates);
    $display("bench: FFT %0d runs, longest %0d cycles; IFFT %0d runs, longest %0d cycles (start to last write)",
      transform_count[0], transform_max[0], transform_count[1], transform_max[1]);
    $display("bench: %0d pairs, longest %0d cycles from the even window's end to the odd FFT's last write",
      pairs, pair_max);
    $display("bench: carrier pass longest %0d cycles for an even symbol, %0d for others; staging held at most %0d points",
      carrier_max[1], carrier_max[0], staging_max);
    $display("bench: datapath clock ran %0d of %0d cycles", gated_edges, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
