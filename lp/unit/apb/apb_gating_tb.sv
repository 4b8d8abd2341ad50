// APB block bank gating testbench

`timescale 1ns / 1ps

module apb_gating_tb;

  import naiad_pkg::*;

  localparam int TIMEOUT_CYCLES = 2000;

  // Register offsets
  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] RLS_LAMBDA = 12'h018;
  localparam logic [11:0] TABLE_COMMIT = 12'h020;
  localparam logic [11:0] BIT_TABLE = 12'h400;

  // Clocks; pclk starts 3.7 ns late so that its edges never meet clk's
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #3.7;
    forever #5 pclk = ~pclk;
  end

  // Resets as the top makes them, shared by both blocks
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_reset;
  logic apb_reset;
  logic core_reset_pclk;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst       (core_reset)
  );

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (1'b0),
    .rst       (apb_reset)
  );

  reset_sync u_core_reset_pclk_sync (
    .clk       (pclk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst       (core_reset_pclk)
  );

  // Inputs shared by both blocks
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        table_commit_pending;
  logic        table_done;
  logic [2:0]  table_read_data;
  logic        event_spacing_error = 1'b0;
  logic        event_frame_found = 1'b0;
  logic        event_frame_dropped = 1'b0;
  logic        event_weights_late = 1'b0;
  logic        event_soft_overflow = 1'b0;
  logic        event_rls_update = 1'b0;
  logic [9:0]  rls_update_cycles = '0;
  logic [9:0]  rls_interval_cycles = '0;
  logic        rls_interval_valid = 1'b0;
  logic        event_rls_reinit = 1'b0;
  logic        event_rls_limited = 1'b0;

  // Outputs of each block, release 1.2's first
  typedef struct packed {
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
  } apb_side_t;

  typedef struct packed {
    logic        cfg_enable;
    logic        cfg_rls_enable;
    logic [7:0]  cfg_frame_symbols;
    logic [7:0]  cfg_threshold;
    logic [15:0] cfg_lambda;
    logic [15:0] cfg_lambda_inv;
    logic [7:0]  cfg_report_symbols;
    logic        rls_restart;
    logic        table_commit;
    logic        table_request;
    logic        table_write;
    logic [6:0]  table_bin;
    logic [2:0]  table_write_data;
  } core_side_t;

  apb_side_t  apb_out;
  apb_side_t  reference_apb_out;
  core_side_t core_out;
  core_side_t reference_core_out;

  naiad_apb dut (
    .pclk                 (pclk),
    .apb_reset            (apb_reset),
    .core_reset_pclk      (core_reset_pclk),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_out.prdata),
    .apb_pready           (apb_out.pready),
    .apb_pslverr          (apb_out.pslverr),
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (1'b0),
    .cfg_enable           (core_out.cfg_enable),
    .cfg_rls_enable       (core_out.cfg_rls_enable),
    .cfg_frame_symbols    (core_out.cfg_frame_symbols),
    .cfg_threshold        (core_out.cfg_threshold),
    .cfg_lambda           (core_out.cfg_lambda),
    .cfg_lambda_inv       (core_out.cfg_lambda_inv),
    .cfg_report_symbols   (core_out.cfg_report_symbols),
    .rls_restart          (core_out.rls_restart),
    .table_commit         (core_out.table_commit),
    .table_commit_pending (table_commit_pending),
    .table_request        (core_out.table_request),
    .table_write          (core_out.table_write),
    .table_bin            (core_out.table_bin),
    .table_write_data     (core_out.table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .event_spacing_error  (event_spacing_error),
    .event_frame_found    (event_frame_found),
    .event_frame_dropped  (event_frame_dropped),
    .event_weights_late   (event_weights_late),
    .event_soft_overflow  (event_soft_overflow),
    .event_rls_update     (event_rls_update),
    .rls_update_cycles    (rls_update_cycles),
    .rls_interval_cycles  (rls_interval_cycles),
    .rls_interval_valid   (rls_interval_valid),
    .event_rls_reinit     (event_rls_reinit),
    .event_rls_limited    (event_rls_limited)
  );

  release11_naiad_apb reference (
    .pclk                 (pclk),
    .apb_reset            (apb_reset),
    .core_reset_pclk      (core_reset_pclk),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (reference_apb_out.prdata),
    .apb_pready           (reference_apb_out.pready),
    .apb_pslverr          (reference_apb_out.pslverr),
    .clk                  (clk),
    .core_reset           (core_reset),
    .cfg_enable           (reference_core_out.cfg_enable),
    .cfg_rls_enable       (reference_core_out.cfg_rls_enable),
    .cfg_frame_symbols    (reference_core_out.cfg_frame_symbols),
    .cfg_threshold        (reference_core_out.cfg_threshold),
    .cfg_lambda           (reference_core_out.cfg_lambda),
    .cfg_lambda_inv       (reference_core_out.cfg_lambda_inv),
    .cfg_report_symbols   (reference_core_out.cfg_report_symbols),
    .rls_restart          (reference_core_out.rls_restart),
    .table_commit         (reference_core_out.table_commit),
    .table_commit_pending (table_commit_pending),
    .table_request        (reference_core_out.table_request),
    .table_write          (reference_core_out.table_write),
    .table_bin            (reference_core_out.table_bin),
    .table_write_data     (reference_core_out.table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .event_spacing_error  (event_spacing_error),
    .event_frame_found    (event_frame_found),
    .event_frame_dropped  (event_frame_dropped),
    .event_weights_late   (event_weights_late),
    .event_soft_overflow  (event_soft_overflow),
    .event_rls_update     (event_rls_update),
    .rls_update_cycles    (rls_update_cycles),
    .rls_interval_cycles  (rls_interval_cycles),
    .rls_interval_valid   (rls_interval_valid),
    .event_rls_reinit     (event_rls_reinit),
    .event_rls_limited    (event_rls_limited)
  );

  // Carrier stand-in, answering release 1.1's requests for both blocks. Both see the same answers,
  // which is sound only while their requests agree, and the comparison below checks that they do.
  logic commit_apply = 1'b0;
  int   done_delay = 3;
  int   carrier_requests;
  int   carrier_errors;

  carrier_standin u_carrier (
    .clk                  (clk),
    .rst                  (core_reset),
    .table_request        (reference_core_out.table_request),
    .table_write          (reference_core_out.table_write),
    .table_bin            (reference_core_out.table_bin),
    .table_write_data     (reference_core_out.table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .table_commit         (reference_core_out.table_commit),
    .table_commit_pending (table_commit_pending),
    .commit_apply         (commit_apply),
    .done_delay           (done_delay),
    .requests             (carrier_requests),
    .errors               (carrier_errors)
  );

  int cycle = 0;
  int errors = 0;
  logic compare = 1'b0;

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

  // Compare every output with release 1.1's, bit for bit, between the edges of its clock
  `define NAIAD_PORT(side, name) \
    if (side``_out.name !== reference_``side``_out.name) begin \
      mismatch($sformatf("%s %h, release 1.1 %h", `"name`", side``_out.name, reference_``side``_out.name)); \
    end

  always @(negedge clk) begin
    if (compare) begin
      `NAIAD_PORT(core, cfg_enable)
      `NAIAD_PORT(core, cfg_rls_enable)
      `NAIAD_PORT(core, cfg_frame_symbols)
      `NAIAD_PORT(core, cfg_threshold)
      `NAIAD_PORT(core, cfg_lambda)
      `NAIAD_PORT(core, cfg_lambda_inv)
      `NAIAD_PORT(core, cfg_report_symbols)
      `NAIAD_PORT(core, rls_restart)
      `NAIAD_PORT(core, table_commit)
      `NAIAD_PORT(core, table_request)
      `NAIAD_PORT(core, table_write)
      `NAIAD_PORT(core, table_bin)
      `NAIAD_PORT(core, table_write_data)
    end
  end

  always @(negedge pclk) begin
    if (compare) begin
      `NAIAD_PORT(apb, prdata)
      `NAIAD_PORT(apb, pready)
      `NAIAD_PORT(apb, pslverr)
    end
  end

  `undef NAIAD_PORT

  // Compare the gated banks with release 1.1's registers after every edge
  `define NAIAD_SAME(name) \
    if (dut.u_registers.name !== reference.u_registers.name) begin \
      mismatch($sformatf("bank %s differs from release 1.1", `"name`")); \
    end

  always @(negedge clk) begin
    if (compare) begin
      `NAIAD_SAME(access_data)
      `NAIAD_SAME(response_data)
      `NAIAD_SAME(frames_found)
      `NAIAD_SAME(frames_dropped)
      `NAIAD_SAME(soft_dropped)
      `NAIAD_SAME(rls_updates)
    end
  end

  `undef NAIAD_SAME

  // Time of the last rising edge of clk and of each bank clock
  localparam int GATES = 7;
  localparam string GATE_NAME [GATES] = '{"access_data", "lambda", "frames_found", "frames_dropped",
                                          "soft_dropped", "rls_updates", "response_data"};

  realtime clk_edge = -1.0;
  realtime gate_edge [GATES] = '{default: -1.0};

  always @(posedge clk) clk_edge = $realtime;
  always @(posedge dut.u_registers.access_data_clk) gate_edge[0] = $realtime;
  always @(posedge dut.u_registers.lambda_clk) gate_edge[1] = $realtime;
  always @(posedge dut.u_registers.frames_found_clk) gate_edge[2] = $realtime;
  always @(posedge dut.u_registers.frames_dropped_clk) gate_edge[3] = $realtime;
  always @(posedge dut.u_registers.soft_dropped_clk) gate_edge[4] = $realtime;
  always @(posedge dut.u_registers.rls_updates_clk) gate_edge[5] = $realtime;
  always @(posedge dut.u_registers.response_data_clk) gate_edge[6] = $realtime;

  // Loads of release 1.1's banks, taken before the edge from its own logic
  logic [GATES-1:0] load;

  always @(posedge clk) begin
    load[0] <= reference.u_registers.core_reset
               || (reference.u_registers.state == 2'd0 && reference.u_registers.request_sync
                   && reference.u_registers.request_armed);
    load[1] <= reference.u_registers.core_reset
               || (reference.u_registers.register_write && reference.u_registers.register_index == 4'h6);
    load[2] <= reference.u_registers.core_reset || reference.u_registers.event_frame_found;
    load[3] <= reference.u_registers.core_reset || reference.u_registers.event_frame_dropped;
    load[4] <= reference.u_registers.core_reset || reference.u_registers.event_soft_overflow;
    load[5] <= reference.u_registers.core_reset || reference.u_registers.event_rls_update;
    load[6] <= reference.u_registers.state == 2'd1
               || (reference.u_registers.state == 2'd2 && reference.u_registers.table_done);
  end

  // Each bank clock ticks exactly on release 1.1's loads
  int gate_edges [GATES] = '{default: 0};

  always @(negedge clk) begin
    if (compare) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (load[gate] && gate_edge[gate] != clk_edge) begin
          mismatch($sformatf("%s clock idle on a load", GATE_NAME[gate]));
        end else if (!load[gate] && gate_edge[gate] == clk_edge) begin
          mismatch($sformatf("%s clock ticked without a load", GATE_NAME[gate]));
        end
        gate_edges[gate] += int'(gate_edge[gate] == clk_edge);
      end
    end
  end

  // Events at random, a few in a hundred cycles each
  always @(negedge clk) begin
    event_spacing_error <= $urandom_range(0, 99) < 2;
    event_frame_found <= $urandom_range(0, 99) < 3;
    event_frame_dropped <= $urandom_range(0, 99) < 2;
    event_weights_late <= $urandom_range(0, 99) < 2;
    event_soft_overflow <= $urandom_range(0, 99) < 3;
    event_rls_update <= $urandom_range(0, 99) < 3;
    rls_update_cycles <= 10'($urandom);
    rls_interval_cycles <= 10'($urandom);
    rls_interval_valid <= $urandom_range(0, 99) < 3;
    event_rls_reinit <= $urandom_range(0, 99) < 2;
    event_rls_limited <= $urandom_range(0, 99) < 2;
  end

  // Apply a pending table commit after a while
  always @(negedge clk) begin
    commit_apply <= table_commit_pending && $urandom_range(0, 299) == 0;
  end

  // One APB transfer, dropped when the APB reset cuts it off
  int transfers = 0;
  int transfers_cut = 0;
  int transfers_refused = 0;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int wait_cycles;
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    wait_cycles = 0;
    forever begin
      @(posedge pclk);
      #0.1;
      if (apb_reset) begin
        transfers_cut++;
        break;
      end
      if (reference_apb_out.pready) begin
        transfers++;
        transfers_refused += int'(reference_apb_out.pslverr);
        @(posedge pclk);
        #0.1;
        break;
      end
      wait_cycles++;
      if (wait_cycles > TIMEOUT_CYCLES) begin
        mismatch($sformatf("APB access to %h timed out", address));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = $urandom;
  endtask

  // Pick an address: bit table bins most often, then the registers, then the rest of the map
  function automatic logic [11:0] pick_address();
    int kind;
    kind = $urandom_range(0, 99);
    if (kind < 45) begin
      return BIT_TABLE + 12'(4 * $urandom_range(0, 127));
    end else if (kind < 90) begin
      return 12'(4 * $urandom_range(0, 15));
    end else begin
      return 12'($urandom) & 12'hFFC;
    end
  endfunction

  // Reset either domain now and then, at any phase of a transfer
  int core_resets = 0;
  int apb_resets = 0;
  logic stimulus_done = 1'b0;

  initial begin
    @(posedge compare);
    while (!stimulus_done) begin
      #($urandom_range(2000, 30000) * 1ns);
      if (stimulus_done) begin
        break;
      end
      if ($urandom_range(0, 2) == 0) begin
        presetn = 1'b0;
        #($urandom_range(1, 60) * 1ns);
        presetn = 1'b1;
        apb_resets++;
      end else begin
        rst_n = 1'b0;
        #($urandom_range(1, 120) * 1ns);
        rst_n = 1'b1;
        core_resets++;
      end
    end
  end

  // Run the transfers
  initial begin
    int count;
    logic [11:0] address;
    logic        write;
    logic [31:0] data;

    if (!$value$plusargs("transfers=%d", count)) begin
      count = 3000;
    end
    $display("apb_gating_tb: %0d transfers", count);

    #40;
    presetn = 1'b1;
    #20;
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
    compare = 1'b1;

    for (int index = 0; index < count; index++) begin
      address = pick_address();
      write = $urandom_range(0, 1);
      data = $urandom;

      // Leave the RLS restart bit and the commit mostly alone
      if (address == CTRL && $urandom_range(0, 3) != 0) begin
        data[2] = 1'b0;
      end
      if (address == TABLE_COMMIT && write && $urandom_range(0, 3) != 0) begin
        write = 1'b0;
      end
      if (address == RLS_LAMBDA && $urandom_range(0, 1) == 0) begin
        write = 1'b1;
      end
      done_delay = $urandom_range(0, 6);

      apb_transfer(write, address, data);
      repeat ($urandom_range(0, 3)) @(posedge pclk);
    end
    stimulus_done = 1'b1;
    repeat (40) @(posedge pclk);

    // Check that the run reached every bank and every kind of access
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_edges[gate] == 0) begin
        mismatch($sformatf("%s clock never ticked", GATE_NAME[gate]));
      end
    end
    if (transfers < count / 2 || carrier_requests == 0 || core_resets == 0 || apb_resets == 0) begin
      mismatch($sformatf("%0d transfers, %0d table requests, %0d core and %0d APB resets", transfers,
                         carrier_requests, core_resets, apb_resets));
    end
    if (carrier_errors != 0) begin
      mismatch($sformatf("%0d carrier stand-in errors", carrier_errors));
    end

    $display("%s: %0d transfers (%0d refused, %0d cut by an APB reset), %0d table requests, %0d core and %0d APB resets, gate edges %0d %0d %0d %0d %0d %0d %0d in %0d cycles, %0d errors",
             errors == 0 ? "PASS" : "FAIL", transfers, transfers_refused, transfers_cut, carrier_requests, core_resets,
             apb_resets, gate_edges[0], gate_edges[1], gate_edges[2], gate_edges[3], gate_edges[4], gate_edges[5],
             gate_edges[6], cycle, errors);
    if (errors != 0) begin
      $error("apb_gating_tb failed");
    end
    $finish;
  end

endmodule
