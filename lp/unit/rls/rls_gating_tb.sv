// RLS bank gating testbench

`timescale 1ns / 1ps

module rls_gating_tb #(
  parameter int KERNELS = naiad_pkg::KERNELS
);

  localparam int ADAPTED = KERNELS - 1;
  localparam int USED_PAIRS = (ADAPTED + 1) / 2;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  // Inputs shared by both engines
  logic        cfg_rls_enable = 1'b1;
  logic [15:0] cfg_lambda = 16'hffbe;
  logic [15:0] cfg_lambda_inv = 16'h0042;
  logic        rls_restart = 1'b0;
  logic        update_valid = 1'b0;
  logic [1:0]  update_slot = '0;
  logic [15:0] update_reference = '0;
  logic [15:0] update_sample_index = '0;
  logic [7:0]  update_window_count = '0;

  // Outputs of the gated engine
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
  logic        event_rls_limited;

  // Outputs of release 1.1's engine
  logic        reference_read_enable;
  logic [7:0]  reference_read_address;
  logic [47:0] reference_read_data;
  logic        reference_weight_valid;
  logic [4:0]  reference_weight_index;
  logic [15:0] reference_weight_data;
  logic        reference_weight_commit;
  logic [7:0]  reference_apply_window;
  logic        reference_rls_update;
  logic [9:0]  reference_update_cycles;
  logic [9:0]  reference_interval_cycles;
  logic        reference_interval_valid;
  logic        reference_rls_reinit;
  logic        reference_rls_limited;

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
    .event_rls_reinit   (event_rls_reinit),
    .event_rls_limited  (event_rls_limited)
  );

  release11_naiad_rls #(
    .KERNELS(KERNELS)
  ) reference (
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
    .buffer_read_enable (reference_read_enable),
    .buffer_read_address(reference_read_address),
    .buffer_read_data   (reference_read_data),
    .weight_valid       (reference_weight_valid),
    .weight_index       (reference_weight_index),
    .weight_data        (reference_weight_data),
    .weight_commit      (reference_weight_commit),
    .weight_apply_window(reference_apply_window),
    .event_rls_update   (reference_rls_update),
    .rls_update_cycles  (reference_update_cycles),
    .rls_interval_cycles(reference_interval_cycles),
    .rls_interval_valid (reference_interval_valid),
    .event_rls_reinit   (reference_rls_reinit),
    .event_rls_limited  (reference_rls_limited)
  );

  // Sample buffer with a read port for each engine
  logic [47:0] buffer [256];

  always_ff @(posedge clk) begin
    if (buffer_read_enable) begin
      buffer_read_data <= buffer[buffer_read_address];
    end
    if (reference_read_enable) begin
      reference_read_data <= buffer[reference_read_address];
    end
  end

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // Report a mismatch, the first few in full
  task automatic mismatch(input string what);
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
    errors++;
  endtask

  // Compare every output with release 1.1's, bit for bit, between the edges
  always @(negedge clk) begin
    if (!rst) begin
      if ({buffer_read_enable, buffer_read_address} !== {reference_read_enable, reference_read_address}) begin
        mismatch($sformatf("buffer read %b %h, release 1.1 %b %h", buffer_read_enable, buffer_read_address,
                           reference_read_enable, reference_read_address));
      end
      if ({weight_valid, weight_index, weight_data}
          !== {reference_weight_valid, reference_weight_index, reference_weight_data}) begin
        mismatch($sformatf("weight %b %0d %h, release 1.1 %b %0d %h", weight_valid, weight_index, weight_data,
                           reference_weight_valid, reference_weight_index, reference_weight_data));
      end
      if ({weight_commit, weight_apply_window} !== {reference_weight_commit, reference_apply_window}) begin
        mismatch($sformatf("commit %b %0d, release 1.1 %b %0d", weight_commit, weight_apply_window,
                           reference_weight_commit, reference_apply_window));
      end
      if ({event_rls_update, rls_update_cycles, rls_interval_valid, rls_interval_cycles, event_rls_reinit,
           event_rls_limited}
          !== {reference_rls_update, reference_update_cycles, reference_interval_valid,
               reference_interval_cycles, reference_rls_reinit, reference_rls_limited}) begin
        mismatch("events differ from release 1.1");
      end
    end
  end

  // Compare the gated banks with release 1.1's registers after every edge. A bit that release 1.1 has
  // never loaded is unknown there and is not compared, because an unknown enable at power-up lets a
  // gate pass an edge where release 1.1's hold keeps the unknown value.
  `define NAIAD_SAME(name) \
    if ((dut.name ^ reference.name) !== (reference.name ^ reference.name)) begin \
      mismatch($sformatf("bank %s differs from release 1.1", `"name`")); \
    end

  always @(negedge clk) begin
    if (!rst) begin
      `NAIAD_SAME(send_word)
      `NAIAD_SAME(send_word_pair)
      `NAIAD_SAME(weight_data)
      `NAIAD_SAME(weight_index)
      `NAIAD_SAME(lambda)
      `NAIAD_SAME(lambda_inv)
      `NAIAD_SAME(reference)
      `NAIAD_SAME(samples)
      `NAIAD_SAME(window_count)
      `NAIAD_SAME(slot)
      `NAIAD_SAME(gain_next)
      `NAIAD_SAME(gain_row)
      `NAIAD_SAME(p_word)
      `NAIAD_SAME(t_value[0])
      `NAIAD_SAME(t_value[1])
      `NAIAD_SAME(t_value[2])
      `NAIAD_SAME(t_value[3])
      `NAIAD_SAME(error)
      `NAIAD_SAME(alpha)
      `NAIAD_SAME(alpha_loss)
      `NAIAD_SAME(gain_multiplier)
      `NAIAD_SAME(gain_shift)
      `NAIAD_SAME(g_mac[0].u_mac.accumulator)
      `NAIAD_SAME(g_mac[1].u_mac.accumulator)
      `NAIAD_SAME(g_mac[2].u_mac.accumulator)
      `NAIAD_SAME(g_mac[3].u_mac.accumulator)
      `NAIAD_SAME(u_terms.terms)
      `NAIAD_SAME(u_copy.fifo_reference[0])
      `NAIAD_SAME(u_copy.fifo_reference[1])
      `NAIAD_SAME(u_copy.fifo_reference[2])
      `NAIAD_SAME(u_copy.fifo_reference[3])
      `NAIAD_SAME(u_copy.fifo_index[0])
      `NAIAD_SAME(u_copy.fifo_index[1])
      `NAIAD_SAME(u_copy.fifo_index[2])
      `NAIAD_SAME(u_copy.fifo_index[3])
      `NAIAD_SAME(u_copy.fifo_count_value[0])
      `NAIAD_SAME(u_copy.fifo_count_value[1])
      `NAIAD_SAME(u_copy.fifo_count_value[2])
      `NAIAD_SAME(u_copy.fifo_count_value[3])
      `NAIAD_SAME(u_copy.fifo_slot[0])
      `NAIAD_SAME(u_copy.fifo_slot[1])
      `NAIAD_SAME(u_copy.fifo_slot[2])
      `NAIAD_SAME(u_copy.fifo_slot[3])
      `NAIAD_SAME(u_copy.reference)
      `NAIAD_SAME(u_copy.window_count)
      `NAIAD_SAME(u_copy.slot)
      `NAIAD_SAME(u_copy.offset)
      `NAIAD_SAME(u_copy.gathered)
    end
  end

  `undef NAIAD_SAME

  // Time of the last rising edge of each clock of interest
  realtime clk_edge = -1.0;
  realtime datapath_edge = -1.0;
  realtime send_word_edge = -1.0;
  realtime weight_data_edge = -1.0;

  always @(posedge clk) clk_edge = $realtime;
  always @(posedge dut.datapath_clk) datapath_edge = $realtime;
  always @(posedge dut.send_word_clk) send_word_edge = $realtime;
  always @(posedge dut.weight_data_clk) weight_data_edge = $realtime;

  // Loads of release 1.1's send banks and its send states, taken before the edge from its own logic
  logic send_word_load;
  logic weight_data_load;
  logic sending;

  always @(posedge clk) begin
    send_word_load <= reference.send_data && !(reference.rst || reference.rls_restart);
    weight_data_load <= (reference.send_low || reference.send_high) && !(reference.rst || reference.rls_restart);
    sending <= (reference.state.name() == "S_SEND" || reference.state.name() == "S_COMMIT")
               && !(reference.gate_reset || reference.rls_restart);
  end

  // The send banks' gates open exactly on release 1.1's loads, with the datapath clock idle
  int send_word_loads = 0;
  int weight_data_loads = 0;
  int loads_gate_closed = 0;
  int send_cycles = 0;
  int datapath_edges = 0;

  always @(posedge dut.datapath_clk) begin
    datapath_edges++;
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (send_word_load != (send_word_edge == clk_edge)) begin
        mismatch(send_word_load ? "send_word clock idle on a load" : "send_word clock ticked without a load");
      end
      if (weight_data_load != (weight_data_edge == clk_edge)) begin
        mismatch(weight_data_load ? "weight_data clock idle on a load" : "weight_data clock ticked without a load");
      end
      if (send_word_load || weight_data_load) begin
        if (datapath_edge == clk_edge) begin
          mismatch("datapath clock ticked on a send load");
        end else begin
          loads_gate_closed += int'(send_word_load) + int'(weight_data_load);
        end
      end
      if (sending) begin
        send_cycles++;
        if (datapath_edge == clk_edge) begin
          mismatch("datapath clock ticked in the weight send");
        end
      end
      send_word_loads += int'(send_word_load);
      weight_data_loads += int'(weight_data_load);
    end
  end

  // Count the weight sets and check the expected count at the end
  int sets_expected = 0;
  int sets_committed = 0;

  always @(posedge clk) begin
    if (!rst && reference_weight_commit) begin
      sets_committed++;
    end
  end

  // Run the command file, driving the inputs at the falling edge
  string path;
  int    file;
  string line;

  task automatic wait_sets();
    int start;
    start = cycle;
    while (sets_committed < sets_expected) begin
      @(negedge clk);
      if (cycle - start > TIMEOUT) begin
        $fatal(1, "timeout waiting for %0d weight sets", sets_expected - sets_committed);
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

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    $display("running %s with KERNELS = %0d", path, KERNELS);

    repeat (12) @(negedge clk);
    rst = 1'b0;

    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%s", command);
      if (command == "X") begin
        fields = $sscanf(line, "%s %h %h", command, a, b);
        buffer[(a >> 2) & 255][12 * (a & 3) +: 12] = 12'(b);
      end else if (command == "U") begin
        fields = $sscanf(line, "%s %d %h %h %h", command, a, b, c, d);
        update_valid = 1'b1;
        update_slot = 2'(a);
        update_sample_index = 16'(b);
        update_reference = 16'(c);
        update_window_count = 8'(d);
        @(negedge clk);
        update_valid = 1'b0;
      end else if (command == "G") begin
        fields = $sscanf(line, "%s %d", command, a);
        repeat (a) @(negedge clk);
      end else if (command == "C") begin
        fields = $sscanf(line, "%s %h %h %d", command, a, b, c);
        cfg_lambda = 16'(a);
        cfg_lambda_inv = 16'(b);
        cfg_rls_enable = c != 0;
        @(negedge clk);
      end else if (command == "R") begin
        rls_restart = 1'b1;
        @(negedge clk);
        rls_restart = 1'b0;
      end else if (command == "E") begin
        sets_expected++;
      end else if (command == "W") begin
        wait_sets();
        repeat (50) @(negedge clk);
      end else if (command == "N" || command == "I") begin
        continue;
      end else if (command == "END") begin
        break;
      end else begin
        $fatal(1, "unknown command: %s", line);
      end
    end
    $fclose(file);

    wait_sets();
    repeat (500) @(negedge clk);

    // Check that the send ran, fully on the send gates
    if (sets_committed != sets_expected || sets_expected == 0) begin
      mismatch($sformatf("%0d weight sets committed, expected %0d", sets_committed, sets_expected));
    end
    if (send_word_loads != sets_committed * USED_PAIRS || weight_data_loads != sets_committed * ADAPTED) begin
      mismatch($sformatf("%0d send_word and %0d weight_data loads for %0d sets", send_word_loads,
                         weight_data_loads, sets_committed));
    end
    if (loads_gate_closed != send_word_loads + weight_data_loads) begin
      mismatch($sformatf("only %0d of %0d send loads with the datapath clock idle", loads_gate_closed,
                         send_word_loads + weight_data_loads));
    end
    if (send_cycles < sets_committed * 2 * USED_PAIRS) begin
      mismatch($sformatf("only %0d cycles in the weight send for %0d sets", send_cycles, sets_committed));
    end
    if (datapath_edges == 0 || datapath_edges >= cycle) begin
      mismatch($sformatf("datapath clock ticked %0d times in %0d cycles", datapath_edges, cycle));
    end

    $display("%s: %0d weight sets, %0d send_word and %0d weight_data loads, %0d with the datapath clock idle, %0d send cycles, %0d datapath edges in %0d cycles, %0d errors",
             errors == 0 ? "PASS" : "FAIL", sets_committed, send_word_loads, weight_data_loads, loads_gate_closed,
             send_cycles, datapath_edges, cycle, errors);
    if (errors != 0) begin
      $error("rls_gating_tb failed");
    end
    $finish;
  end

endmodule
