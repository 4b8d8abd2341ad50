// Ingress and sample buffer testbench

`timescale 1ns / 1ps

module ingress_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = !clk;

  logic        sample_valid = 1'b0;
  logic [47:0] sample_data = '0;
  logic        stream_valid;
  logic [11:0] stream_data;
  logic [15:0] stream_index;
  logic        buffer_write_enable;
  logic [7:0]  buffer_write_address;
  logic [47:0] buffer_write_data;
  logic        buffer_read_enable = 1'b0;
  logic [7:0]  buffer_read_address = '0;
  logic [47:0] buffer_read_data;
  logic        event_spacing_error;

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
    .read_enable  (buffer_read_enable),
    .read_address (buffer_read_address),
    .read_data    (buffer_read_data)
  );

  int passed = 0;
  int failed = 0;

  task automatic fail(input string text);
    failed++;
    if (failed <= 20) begin
      $display("FAIL %0t: %s", $time, text);
    end
  endtask

  // Reference: a beat is taken at least eight cycles after the last taken one, and only when the
  // reset is low in its cycle and the next
  int          cycle = 0;
  int          last_taken = 0;
  bit          taken_any = 1'b0;
  bit          pending_beat = 1'b0;
  logic [47:0] pending_data;
  int          pending_cycle;
  logic [11:0] expected_samples [$];
  logic [15:0] expected_index [$];
  int          next_index = 0;
  logic [47:0] expected_writes [$];
  int          expected_addresses [$];
  int          dropped_expected = 0;
  int          dropped_seen = 0;
  int          taken_count = 0;
  int          last_stream = -10;

  always @(posedge clk) begin
    cycle++;
    if (pending_beat && !rst) begin
      taken_any = 1'b1;
      last_taken = pending_cycle;
      taken_count++;
      expected_writes.push_back(pending_data);
      expected_addresses.push_back(next_index % 256);
      for (int i = 0; i < 4; i++) begin
        expected_samples.push_back(pending_data[12*i +: 12]);
        expected_index.push_back(16'((next_index * 4 + i) % 65536));
      end
      next_index++;
    end
    pending_beat = 1'b0;
    if (rst) begin
      taken_any = 1'b0;
      next_index = 0;
      expected_samples.delete();
      expected_index.delete();
      expected_writes.delete();
      expected_addresses.delete();
    end else if (sample_valid) begin
      if (!taken_any || cycle - last_taken >= 8) begin
        pending_beat = 1'b1;
        pending_data = sample_data;
        pending_cycle = cycle;
      end else begin
        dropped_expected++;
      end
    end
  end

  // Compare the serialized samples, their spacing and the spacing events
  always @(posedge clk) begin
    if (!rst && event_spacing_error) begin
      dropped_seen++;
    end
    if (!rst && stream_valid) begin
      if (cycle - last_stream < 2) begin
        fail("samples closer than two cycles");
      end
      last_stream = cycle;
      if (expected_samples.size() == 0) begin
        fail("unexpected sample");
      end else begin
        logic [11:0] sample;
        logic [15:0] index;
        sample = expected_samples.pop_front();
        index = expected_index.pop_front();
        if (stream_data !== sample || stream_index !== index) begin
          fail($sformatf("sample %h index %h, expected %h index %h", stream_data, stream_index, sample,
                         index));
        end else begin
          passed++;
        end
      end
    end
  end

  // Buffer writes against the taken beats, and random reads against the words written
  logic [47:0] ram [256];
  bit          ram_written [256];
  int          read_pending = 0;
  logic [47:0] read_expected;

  always @(posedge clk) begin
    if (read_pending) begin
      if (buffer_read_data !== read_expected) begin
        fail($sformatf("read %h, expected %h", buffer_read_data, read_expected));
      end else begin
        passed++;
      end
    end
    read_pending = buffer_read_enable && ram_written[buffer_read_address];
    read_expected = ram[buffer_read_address];
    if (buffer_write_enable) begin
      if (expected_writes.size() == 0) begin
        fail("unexpected buffer write");
      end else begin
        logic [47:0] word;
        int address;
        word = expected_writes.pop_front();
        address = expected_addresses.pop_front();
        if (buffer_write_data !== word || buffer_write_address !== 8'(address)) begin
          fail($sformatf("write %h at %0d, expected %h at %0d", buffer_write_data,
                         buffer_write_address, word, address));
        end else begin
          passed++;
        end
      end
      ram[buffer_write_address] = buffer_write_data;
      ram_written[buffer_write_address] = 1'b1;
    end
  end

  initial begin
    buffer_read_enable <= 1'b0;
    forever begin
      @(posedge clk);
      buffer_read_enable <= ($urandom_range(0, 3) == 0);
      buffer_read_address <= 8'($urandom_range(0, 255));
    end
  end

  // Beats: regular, random spacing with early ones, long gaps, and resets in mid traffic
  task automatic send_beats(input int count, input int low, input int high);
    for (int b = 0; b < count; b++) begin
      sample_valid <= 1'b1;
      sample_data <= {$urandom, $urandom};
      @(posedge clk);
      sample_valid <= 1'b0;
      repeat ($urandom_range(low, high) - 1) @(posedge clk);
    end
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    send_beats(300, 8, 8);
    send_beats(300, 1, 12);
    send_beats(20, 20, 60);
    rst <= 1'b1;
    send_beats(3, 2, 2);
    rst <= 1'b0;
    send_beats(400, 6, 10);
    @(posedge clk);
    sample_valid <= 1'b1;
    sample_data <= {$urandom, $urandom};
    rst <= 1'b1;
    @(posedge clk);
    sample_valid <= 1'b0;
    rst <= 1'b0;
    send_beats(17000, 8, 9);
    repeat (40) @(posedge clk);
    if (expected_samples.size() != 0 || expected_writes.size() != 0) begin
      fail($sformatf("%0d samples never came", expected_samples.size()));
    end
    if (dropped_seen != dropped_expected) begin
      fail($sformatf("%0d spacing errors, expected %0d", dropped_seen, dropped_expected));
    end else begin
      passed++;
    end
    $display("ingress_tb: %0d beats taken, %0d dropped", taken_count, dropped_expected);
    $display("ingress_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("ingress_tb failed");
    end
    $finish;
  end

endmodule
