// Stream front testbench

`timescale 1ns / 1ps

module stream_tb;

  import naiad_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = !clk;

  // Stimulus and configuration
  logic        sample_valid = 1'b0;
  logic [47:0] sample_data = '0;
  logic        cfg_enable = 1'b1;
  logic [7:0]  cfg_threshold;
  logic [7:0]  cfg_frame_symbols;
  logic        weight_valid = 1'b0;
  logic [4:0]  weight_index = '0;
  logic [15:0] weight_data = '0;
  logic        weight_commit = 1'b0;
  logic [7:0]  weight_apply_window = '0;
  logic        rls_restart = 1'b0;

  // Chain under test
  logic        stream_valid;
  logic [11:0] stream_data;
  logic [15:0] stream_index;
  logic        buffer_write_enable;
  logic [7:0]  buffer_write_address;
  logic [47:0] buffer_write_data;
  logic [47:0] buffer_read_data;
  logic        event_spacing_error;
  logic        tagged_valid;
  logic [11:0] tagged_data;
  sample_tag_t tagged_tag;
  logic        frame_abort;
  logic        event_frame_found;
  logic        event_frame_dropped;
  logic        filtered_valid;
  logic [15:0] filtered_data;
  sample_tag_t filtered_tag;
  logic        event_weights_late;

  naiad_ingress u_ingress (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .sample_valid        (sample_valid),
    .sample_data         (sample_data),
    .stream_valid        (stream_valid),
    .stream_data         (stream_data),
    .stream_index        (stream_index),
    .buffer_write_enable (buffer_write_enable),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data   (buffer_write_data),
    .event_spacing_error (event_spacing_error)
  );

  naiad_sample_buffer u_sample_buffer (
    .clk          (clk),
    .write_enable (buffer_write_enable),
    .write_address(buffer_write_address),
    .write_data   (buffer_write_data),
    .read_enable  (1'b0),
    .read_address (8'd0),
    .read_data    (buffer_read_data)
  );

  naiad_correlator u_correlator (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .cfg_enable         (cfg_enable),
    .cfg_threshold      (cfg_threshold),
    .cfg_frame_symbols  (cfg_frame_symbols),
    .in_valid           (stream_valid),
    .in_data            (stream_data),
    .in_index           (stream_index),
    .out_valid          (tagged_valid),
    .out_data           (tagged_data),
    .out_tag            (tagged_tag),
    .frame_abort        (frame_abort),
    .event_frame_found  (event_frame_found),
    .event_frame_dropped(event_frame_dropped)
  );

  naiad_volterra u_volterra (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .in_valid           (tagged_valid),
    .in_data            (tagged_data),
    .in_tag             (tagged_tag),
    .weight_valid       (weight_valid),
    .weight_index       (weight_index),
    .weight_data        (weight_data),
    .weight_commit      (weight_commit),
    .weight_apply_window(weight_apply_window),
    .rls_restart        (rls_restart),
    .out_valid          (filtered_valid),
    .out_data           (filtered_data),
    .out_tag            (filtered_tag),
    .event_weights_late (event_weights_late)
  );

  // Vector files
  string vectors;
  int    config_file;
  int    beats_file;
  int    controls_file;
  int    correlator_file;
  int    volterra_file;
  int    events_file;
  int    late_file;
  int    terms_file;
  int    kernels;
  int    frame_symbols;
  int    threshold;
  int    sample_count;
  int    late_expected;

  int passed = 0;
  int failed = 0;
  int correlator_count = 0;
  int volterra_count = 0;
  int terms_count = 0;
  int late_seen = 0;
  int spacing_seen = 0;

  // Next expected event
  int    event_sample = -1;
  string event_name;

  task automatic next_event();
    if ($fscanf(events_file, "%d %s", event_sample, event_name) != 2) begin
      event_sample = -1;
    end
  endtask

  task automatic fail(input string text);
    failed++;
    if (failed <= 20) begin
      $display("FAIL %0t: %s", $time, text);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "vectors";
    end
    config_file = $fopen({vectors, "/config.txt"}, "r");
    beats_file = $fopen({vectors, "/beats.txt"}, "r");
    controls_file = $fopen({vectors, "/controls.txt"}, "r");
    correlator_file = $fopen({vectors, "/correlator.txt"}, "r");
    volterra_file = $fopen({vectors, "/volterra.txt"}, "r");
    events_file = $fopen({vectors, "/events.txt"}, "r");
    late_file = $fopen({vectors, "/late.txt"}, "r");
    terms_file = $fopen({vectors, "/terms.txt"}, "r");
    if (config_file == 0 || beats_file == 0 || controls_file == 0 || correlator_file == 0 ||
        volterra_file == 0 || events_file == 0 || late_file == 0 || terms_file == 0) begin
      $fatal(1, "cannot open the vectors in %s", vectors);
    end
    void'($fscanf(config_file, "%d %d %d %d", kernels, frame_symbols, threshold, sample_count));
    void'($fscanf(late_file, "%d", late_expected));
    if (kernels != KERNELS) begin
      $fatal(1, "vectors for %0d kernels, design has %0d", kernels, KERNELS);
    end
    cfg_threshold = 8'(threshold);
    cfg_frame_symbols = 8'(frame_symbols);
    next_event();
    $display("stream_tb: %s, %0d samples, %0d kernels", vectors, sample_count, kernels);
  end

  // Beats, eight cycles apart plus the listed gap
  initial begin
    int gap;
    logic [47:0] word;
    repeat (6) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    while ($fscanf(beats_file, "%d %h", gap, word) == 2) begin
      sample_valid <= 1'b1;
      sample_data <= word;
      @(posedge clk);
      sample_valid <= 1'b0;
      sample_data <= 'x;
      repeat (7 + gap) @(posedge clk);
    end
  end

  // Controls, run after the correlator has tagged their trigger sample
  initial begin
    int    trigger;
    string kind;
    int    value;
    int    window;
    int    weight;
    forever begin
      if ($fscanf(controls_file, "%d %s", trigger, kind) != 2) begin
        break;
      end
      if (kind == "E") begin
        void'($fscanf(controls_file, "%d", value));
      end else if (kind == "W") begin
        void'($fscanf(controls_file, "%h", window));
      end
      while (correlator_count <= trigger) begin
        @(posedge clk);
      end
      if (kind == "E") begin
        cfg_enable <= value[0];
      end else if (kind == "R") begin
        rls_restart <= 1'b1;
        @(posedge clk);
        rls_restart <= 1'b0;
      end else begin
        for (int i = 1; i < kernels; i++) begin
          void'($fscanf(controls_file, "%h", weight));
          weight_valid <= 1'b1;
          weight_index <= 5'(i);
          weight_data <= 16'(weight);
          @(posedge clk);
        end
        weight_valid <= 1'b0;
        weight_commit <= 1'b1;
        weight_apply_window <= 8'(window);
        @(posedge clk);
        weight_commit <= 1'b0;
      end
    end
  end

  // Check the tagged stream and the frame events
  always @(posedge clk) begin
    if (!rst && event_spacing_error) begin
      spacing_seen++;
    end
    if (!rst && event_weights_late) begin
      late_seen++;
    end
    if (!rst && (frame_abort || event_frame_found || event_frame_dropped) && !tagged_valid) begin
      fail("frame event without a sample");
    end
    if (!rst && tagged_valid) begin
      int in_window;
      int window_start;
      int is_data;
      int frame_last;
      int data_index;
      int window_count;
      int sample_index;
      int sample;
      int y;
      bit expect_found;
      bit expect_dropped;
      if ($fscanf(correlator_file, "%d %d %d %d %h %h %h %h", in_window, window_start, is_data,
                  frame_last, data_index, window_count, sample_index, sample) != 8) begin
        fail("correlator output beyond the vectors");
      end else if (tagged_tag.in_window !== 1'(in_window) || tagged_tag.window_start !== 1'(window_start) ||
                   tagged_tag.is_data !== 1'(is_data) || tagged_tag.frame_last !== 1'(frame_last) ||
                   tagged_tag.data_index !== 8'(data_index) || tagged_tag.window_count !== 8'(window_count) ||
                   tagged_tag.sample_index !== 16'(sample_index) || tagged_data !== 12'(sample)) begin
        fail($sformatf("sample %0d: tag %b %b %b %b %h %h %h x %h, expected %0d %0d %0d %0d %h %h %h x %h",
                       correlator_count, tagged_tag.in_window, tagged_tag.window_start,
                       tagged_tag.is_data, tagged_tag.frame_last, tagged_tag.data_index,
                       tagged_tag.window_count, tagged_tag.sample_index, tagged_data, in_window,
                       window_start, is_data, frame_last, data_index, window_count, sample_index,
                       sample));
      end else begin
        passed++;
      end
      expect_found = (event_sample == correlator_count) && (event_name == "found");
      expect_dropped = (event_sample == correlator_count) && (event_name == "dropped");
      if (event_frame_found !== expect_found || event_frame_dropped !== expect_dropped ||
          frame_abort !== expect_dropped) begin
        fail($sformatf("sample %0d: found %b dropped %b abort %b, expected found %b dropped %b",
                       correlator_count, event_frame_found, event_frame_dropped, frame_abort,
                       expect_found, expect_dropped));
      end else if (expect_found || expect_dropped) begin
        passed++;
        $display("stream_tb: frame %s at sample %0d", event_name, correlator_count);
      end
      if (event_sample == correlator_count) begin
        next_event();
      end
      correlator_count++;
    end
  end

  // Check the filter output and its tag
  always @(posedge clk) begin
    if (!rst && filtered_valid) begin
      int in_window;
      int window_start;
      int is_data;
      int frame_last;
      int data_index;
      int window_count;
      int sample_index;
      int y;
      if ($fscanf(volterra_file, "%d %d %d %d %h %h %h %h", in_window, window_start, is_data,
                  frame_last, data_index, window_count, sample_index, y) != 8) begin
        fail("filter output beyond the vectors");
      end else if (filtered_tag.in_window !== 1'(in_window) || filtered_tag.window_start !== 1'(window_start) ||
                   filtered_tag.is_data !== 1'(is_data) || filtered_tag.frame_last !== 1'(frame_last) ||
                   filtered_tag.data_index !== 8'(data_index) || filtered_tag.window_count !== 8'(window_count) ||
                   filtered_tag.sample_index !== 16'(sample_index) || filtered_data !== 16'(y)) begin
        fail($sformatf("filter sample %0d: y %h tag %h, expected y %h index %h", volterra_count,
                       filtered_data, filtered_tag, 16'(y), 16'(sample_index)));
      end else begin
        passed++;
      end
      volterra_count++;
    end
  end

  // Check every kernel term as it enters the products
  always @(posedge clk) begin
    if (!rst && u_volterra.valid[5]) begin
      int term;
      bit good;
      good = 1'b1;
      for (int i = 0; i < kernels; i++) begin
        if ($fscanf(terms_file, "%h", term) != 1) begin
          good = 1'b0;
        end else if (u_volterra.terms[i] !== 16'(term)) begin
          good = 1'b0;
          fail($sformatf("sample %0d: term %0d is %h, expected %h", terms_count, i,
                         u_volterra.terms[i], 16'(term)));
        end
      end
      if (good) begin
        passed++;
      end
      terms_count++;
    end
  end

  // Finish once every sample has left the filter
  initial begin
    int idle;
    idle = 0;
    wait (!rst);
    while (volterra_count < sample_count && idle < 2000) begin
      @(posedge clk);
      idle = filtered_valid ? 0 : idle + 1;
    end
    repeat (20) @(posedge clk);
    if (volterra_count != sample_count) begin
      fail($sformatf("%0d filter outputs, expected %0d", volterra_count, sample_count));
    end
    if (correlator_count != sample_count) begin
      fail($sformatf("%0d correlator outputs, expected %0d", correlator_count, sample_count));
    end
    if (event_sample != -1) begin
      fail($sformatf("event %s at sample %0d never came", event_name, event_sample));
    end
    if (late_seen != late_expected) begin
      fail($sformatf("%0d late weight sets, expected %0d", late_seen, late_expected));
    end
    if (spacing_seen != 0) begin
      fail($sformatf("%0d spacing errors", spacing_seen));
    end
    $display("stream_tb: %0d correlator samples, %0d filter samples, %0d late sets", correlator_count,
             volterra_count, late_seen);
    $display("stream_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("stream_tb failed");
    end
    $finish;
  end

endmodule
