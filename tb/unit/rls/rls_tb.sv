// RLS engine unit testbench

`timescale 1ns / 1ps

module rls_tb #(
  parameter int KERNELS = naiad_pkg::KERNELS
);

  localparam int ADAPTED = KERNELS - 1;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  // Unit ports
  logic        cfg_rls_enable = 1'b1;
  logic [15:0] cfg_lambda = 16'hffbe;
  logic [15:0] cfg_lambda_inv = 16'h0042;
  logic        rls_restart = 1'b0;
  logic        update_valid = 1'b0;
  logic [1:0]  update_slot = '0;
  logic [15:0] update_reference = '0;
  logic [15:0] update_sample_index = '0;
  logic [7:0]  update_window_count = '0;
  logic        buffer_read_enable;
  logic [7:0]  buffer_read_address;
  logic [47:0] buffer_read_data;
  logic        weight_valid;
  logic [4:0]  weight_index;
  logic [15:0] weight_data;
  logic        weight_commit;
  logic [7:0]  weight_apply_window;
  logic        event_rls_update;
  logic [9:0]  rls_update_cycles;
  logic [9:0]  rls_interval_cycles;
  logic        rls_interval_valid;
  logic        event_rls_reinit;

  naiad_rls #(
    .KERNELS(KERNELS)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .cfg_rls_enable     (cfg_rls_enable),
    .cfg_lambda         (cfg_lambda),
    .cfg_lambda_inv     (cfg_lambda_inv),
    .rls_restart        (rls_restart),
    .update_valid       (update_valid),
    .update_slot        (update_slot),
    .update_reference   (update_reference),
    .update_sample_index(update_sample_index),
    .update_window_count(update_window_count),
    .buffer_read_enable (buffer_read_enable),
    .buffer_read_address(buffer_read_address),
    .buffer_read_data   (buffer_read_data),
    .weight_valid       (weight_valid),
    .weight_index       (weight_index),
    .weight_data        (weight_data),
    .weight_commit      (weight_commit),
    .weight_apply_window(weight_apply_window),
    .event_rls_update   (event_rls_update),
    .rls_update_cycles  (rls_update_cycles),
    .rls_interval_cycles(rls_interval_cycles),
    .rls_interval_valid (rls_interval_valid),
    .event_rls_reinit   (event_rls_reinit)
  );

  // Sample buffer: 256 words of four samples, read data one cycle after the address
  logic [47:0] buffer [256];

  always_ff @(posedge clk) begin
    if (buffer_read_enable) begin
      buffer_read_data <= buffer[buffer_read_address];
    end
  end

  // Expected weight sets in order
  logic [7:0]  expected_apply [$];
  logic [15:0] expected_weights [$];
  int          sets_checked = 0;
  int          errors = 0;

  // Collect the weights of a set and check it at the commit
  logic [15:0] received [ADAPTED];
  int          received_count [ADAPTED];

  initial begin
    for (int i = 0; i < ADAPTED; i++) begin
      received_count[i] = 0;
    end
  end

  always @(posedge clk) begin
    if (weight_valid) begin
      if (weight_index < 1 || weight_index > ADAPTED) begin
        $display("ERROR weight index %0d out of range", weight_index);
        errors++;
      end else begin
        received[weight_index - 1] = weight_data;
        received_count[weight_index - 1]++;
      end
    end
    if (weight_commit) begin
      if (expected_apply.size() == 0) begin
        $display("ERROR unexpected weight set, apply window %0d", weight_apply_window);
        errors++;
      end else begin
        logic [7:0] apply;
        int         mismatches;
        apply = expected_apply.pop_front();
        mismatches = 0;
        if (weight_apply_window !== apply) begin
          $display("ERROR set %0d apply window %0d, expected %0d", sets_checked, weight_apply_window, apply);
          mismatches++;
        end
        for (int i = 0; i < ADAPTED; i++) begin
          logic [15:0] value;
          value = expected_weights.pop_front();
          if (received_count[i] != 1 || received[i] !== value) begin
            if (mismatches < 4) begin
              $display("ERROR set %0d weight %0d: got %h (%0d times), expected %h",
                       sets_checked, i + 1, received[i], received_count[i], value);
            end
            mismatches++;
          end
        end
        if (mismatches != 0) begin
          errors++;
        end
        sets_checked++;
      end
      for (int i = 0; i < ADAPTED; i++) begin
        received_count[i] = 0;
      end
    end
  end

  // Control outputs are never unknown once the reset is released
  always @(posedge clk) begin
    if (!rst && $isunknown({weight_valid, weight_commit, event_rls_update, rls_interval_valid,
                            event_rls_reinit, buffer_read_enable})) begin
      $display("ERROR control output unknown at cycle %0d", cycle);
      errors++;
    end
  end

  // Events and measured cycles
  int updates_seen = 0;
  int reinits_seen = 0;
  int update_max = 0;
  int interval_max = 0;
  int intervals_seen = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (event_rls_update) begin
        updates_seen++;
        if (int'(rls_update_cycles) > update_max) begin
          update_max = rls_update_cycles;
        end
      end
      if (rls_interval_valid) begin
        intervals_seen++;
        if (int'(rls_interval_cycles) > interval_max) begin
          interval_max = rls_interval_cycles;
        end
      end
      if (event_rls_reinit) begin
        reinits_seen++;
      end
    end
  end

  // Run the command file
  string path;
  int    file;
  string line;
  int    expected_updates;
  int    expected_reinits;
  int    cycle;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic wait_sets();
    int start;
    start = cycle;
    while (expected_apply.size() != 0) begin
      @(posedge clk);
      if (cycle - start > TIMEOUT) begin
        $fatal(1, "timeout waiting for %0d weight sets", expected_apply.size());
      end
    end
  endtask

  initial begin
    string command;
    int    fields;
    int    a;
    int    b;
    int    c;
    int    d;
    int    lines_run;

    cycle = 0;
    expected_updates = -1;
    expected_reinits = -1;
    lines_run = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    $display("running %s with KERNELS = %0d", path, KERNELS);

    repeat (12) @(posedge clk);
    rst <= 1'b0;

    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%s", command);
      lines_run++;
      if (command == "X") begin
        fields = $sscanf(line, "%s %h %h", command, a, b);
        buffer[(a >> 2) & 255][12 * (a & 3) +: 12] = 12'(b);
      end else if (command == "U") begin
        fields = $sscanf(line, "%s %d %h %h %h", command, a, b, c, d);
        update_valid <= 1'b1;
        update_slot <= 2'(a);
        update_sample_index <= 16'(b);
        update_reference <= 16'(c);
        update_window_count <= 8'(d);
        @(posedge clk);
        update_valid <= 1'b0;
      end else if (command == "G") begin
        fields = $sscanf(line, "%s %d", command, a);
        repeat (a) @(posedge clk);
      end else if (command == "C") begin
        fields = $sscanf(line, "%s %h %h %d", command, a, b, c);
        cfg_lambda <= 16'(a);
        cfg_lambda_inv <= 16'(b);
        cfg_rls_enable <= c != 0;
        @(posedge clk);
      end else if (command == "R") begin
        rls_restart <= 1'b1;
        @(posedge clk);
        rls_restart <= 1'b0;
      end else if (command == "E") begin
        string rest;
        int    offset;
        fields = $sscanf(line, "%s %h", command, a);
        expected_apply.push_back(8'(a));
        offset = 5;
        for (int i = 0; i < ADAPTED; i++) begin
          rest = line.substr(offset, offset + 3);
          fields = $sscanf(rest, "%h", b);
          expected_weights.push_back(16'(b));
          offset += 5;
        end
      end else if (command == "W") begin
        wait_sets();
        repeat (50) @(posedge clk);
      end else if (command == "N") begin
        fields = $sscanf(line, "%s %d", command, expected_updates);
      end else if (command == "I") begin
        fields = $sscanf(line, "%s %d", command, expected_reinits);
      end else if (command == "END") begin
        break;
      end else begin
        $fatal(1, "unknown command: %s", line);
      end
    end
    $fclose(file);

    wait_sets();
    repeat (500) @(posedge clk);

    if (updates_seen != expected_updates) begin
      $display("ERROR %0d updates reported, expected %0d", updates_seen, expected_updates);
      errors++;
    end
    if (reinits_seen != expected_reinits) begin
      $display("ERROR %0d reinitializations reported, expected %0d", reinits_seen, expected_reinits);
      errors++;
    end
    if (KERNELS == 16 && (update_max > 320 || interval_max > 320)) begin
      $display("ERROR update %0d or interval %0d cycles above 320", update_max, interval_max);
      errors++;
    end
    $display("MEASURE kernels %0d update_cycles %0d interval_cycles %0d intervals %0d",
             KERNELS, update_max, interval_max, intervals_seen);
    $display("%s: %0d weight sets checked, %0d updates, %0d reinitializations, %0d errors",
             errors == 0 ? "PASS" : "FAIL", sets_checked, updates_seen, reinits_seen, errors);
    if (errors != 0) begin
      $error("rls_tb failed");
    end
    $finish;
  end

endmodule
