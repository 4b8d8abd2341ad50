// APB block unit testbench

module tb_apb;

  import naiad_pkg::*;

  localparam int CLK_HALF = 625;
  localparam int PCLK_HALF = 4987;
  localparam int DRIVE = 100;
  localparam int TIMEOUT_CYCLES = 2000;

  // Register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] APB_STATUS = 12'h004;
  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] FRAME_SYMBOLS = 12'h010;
  localparam logic [11:0] THRESHOLD = 12'h014;
  localparam logic [11:0] RLS_LAMBDA = 12'h018;
  localparam logic [11:0] REPORT_SYMBOLS = 12'h01C;
  localparam logic [11:0] TABLE_COMMIT = 12'h020;
  localparam logic [11:0] FRAMES_FOUND = 12'h024;
  localparam logic [11:0] FRAMES_DROPPED = 12'h028;
  localparam logic [11:0] SOFT_DROPPED = 12'h02C;
  localparam logic [11:0] RLS_UPDATES = 12'h030;
  localparam logic [11:0] RLS_UPDATE_MAX = 12'h034;
  localparam logic [11:0] RLS_INTERVAL_MAX = 12'h038;
  localparam logic [11:0] KERNEL_COUNT = 12'h03C;
  localparam logic [11:0] BIT_TABLE = 12'h400;

  localparam logic [31:0] IDENTIFIER = 32'h4E52_0100;

  // Clocks with a seed-dependent phase
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #($urandom_range(1, 2 * CLK_HALF));
    forever #CLK_HALF clk = ~clk;
  end

  initial begin
    #($urandom_range(1, 2 * PCLK_HALF));
    forever #PCLK_HALF pclk = ~pclk;
  end

  // Resets as the top makes them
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

  // Device under test
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        cfg_enable;
  logic        cfg_rls_enable;
  logic [7:0]  cfg_frame_symbols;
  logic [7:0]  cfg_threshold;
  logic [15:0] cfg_lambda;
  logic [15:0] cfg_lambda_inv;
  logic [7:0]  cfg_report_symbols;
  logic        rls_restart;
  logic        table_commit;
  logic        table_commit_pending;
  logic        table_request;
  logic        table_write;
  logic [6:0]  table_bin;
  logic [2:0]  table_write_data;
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

  naiad_apb u_dut (
    .pclk                 (pclk),
    .apb_reset            (apb_reset),
    .core_reset_pclk      (core_reset_pclk),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .clk                  (clk),
    .core_reset           (core_reset),
    .cfg_enable           (cfg_enable),
    .cfg_rls_enable       (cfg_rls_enable),
    .cfg_frame_symbols    (cfg_frame_symbols),
    .cfg_threshold        (cfg_threshold),
    .cfg_lambda           (cfg_lambda),
    .cfg_lambda_inv       (cfg_lambda_inv),
    .cfg_report_symbols   (cfg_report_symbols),
    .rls_restart          (rls_restart),
    .table_commit         (table_commit),
    .table_commit_pending (table_commit_pending),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_bin            (table_bin),
    .table_write_data     (table_write_data),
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
    .event_rls_reinit     (event_rls_reinit)
  );

  // Carrier stand-in
  logic commit_apply = 1'b0;
  int   done_delay = 3;
  int   carrier_requests;
  int   carrier_errors;

  carrier_standin u_carrier (
    .clk                  (clk),
    .rst                  (core_reset),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_bin            (table_bin),
    .table_write_data     (table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .table_commit         (table_commit),
    .table_commit_pending (table_commit_pending),
    .commit_apply         (commit_apply),
    .done_delay           (done_delay),
    .requests             (carrier_requests),
    .errors               (carrier_errors)
  );

  // Check bookkeeping
  int passes = 0;
  int failures = 0;

  task automatic check(input logic condition, input string what);
    if (condition === 1'b1) begin
      passes++;
    end else begin
      failures++;
      $display("%t FAIL %s", $time, what);
    end
  endtask

  // Watch the APB port
  int   monitor_failures = 0;
  logic apb_reset_seen = 1'b0;

  // The slave sees its reset from the edge after the one that raises it
  always @(posedge pclk) begin
    apb_reset_seen <= apb_reset;
    #DRIVE;
    if (apb_pready && !(apb_psel && apb_penable) && !apb_reset) begin
      monitor_failures++;
      $display("%t FAIL PREADY outside an access phase", $time);
    end
    if (apb_reset && apb_reset_seen && (apb_pready || apb_pslverr)) begin
      monitor_failures++;
      $display("%t FAIL PREADY or PSLVERR high during the APB reset", $time);
    end
  end

  // Count the pulses and check their width
  int restart_pulses = 0;
  int commit_pulses = 0;
  logic rls_restart_last = 1'b0;
  logic table_commit_last = 1'b0;

  always @(posedge clk) begin
    if (rls_restart === 1'b1) begin
      restart_pulses++;
    end
    if (table_commit === 1'b1) begin
      commit_pulses++;
    end
    if ((rls_restart === 1'b1) && rls_restart_last) begin
      monitor_failures++;
      $display("%t FAIL rls_restart longer than one cycle", $time);
    end
    if ((table_commit === 1'b1) && table_commit_last) begin
      monitor_failures++;
      $display("%t FAIL table_commit longer than one cycle", $time);
    end
    rls_restart_last = rls_restart === 1'b1;
    table_commit_last = table_commit === 1'b1;
  end

  // APB master
  logic apb_abort = 1'b0;

  task automatic apb_transfer(
    input  logic        write,
    input  logic [11:0] address,
    input  logic [31:0] data,
    output logic [31:0] read_data,
    output logic        error,
    output int          wait_cycles
  );
    @(posedge pclk);
    #DRIVE;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #DRIVE;
    apb_penable = 1'b1;
    wait_cycles = 0;
    read_data = 'x;
    error = 1'bx;
    forever begin
      @(posedge pclk);
      #DRIVE;
      if (apb_abort) begin
        wait_cycles = -1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        #DRIVE;
        break;
      end
      wait_cycles++;
      if (wait_cycles > TIMEOUT_CYCLES) begin
        failures++;
        $display("%t FAIL APB access to %h timed out", $time, address);
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = $urandom;
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error, input string what);
    logic [31:0] read_data;
    logic        error;
    int          wait_cycles;
    apb_transfer(1'b0, address, 32'h0, read_data, error, wait_cycles);
    check(error === expected_error, $sformatf("%s: PSLVERR %b, expected %b", what, error, expected_error));
    if (!expected_error) begin
      check(read_data === expected, $sformatf("%s: read %h, expected %h", what, read_data, expected));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expected_error, input string what);
    logic [31:0] read_data;
    logic        error;
    int          wait_cycles;
    apb_transfer(1'b1, address, data, read_data, error, wait_cycles);
    check(error === expected_error, $sformatf("%s: PSLVERR %b, expected %b", what, error, expected_error));
  endtask

  // Drive events in the clk domain
  task automatic pulse_events(input logic [5:0] events, input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
      {event_rls_reinit, event_weights_late, event_soft_overflow,
       event_frame_dropped, event_frame_found, event_spacing_error} = events;
      @(posedge clk);
      #1;
      {event_rls_reinit, event_weights_late, event_soft_overflow,
       event_frame_dropped, event_frame_found, event_spacing_error} = 6'd0;
    end
  endtask

  task automatic pulse_rls(input logic update, input logic [9:0] update_cycles, input logic interval, input logic [9:0] interval_cycles);
    @(posedge clk);
    #1;
    event_rls_update = update;
    rls_update_cycles = update_cycles;
    rls_interval_valid = interval;
    rls_interval_cycles = interval_cycles;
    @(posedge clk);
    #1;
    event_rls_update = 1'b0;
    rls_interval_valid = 1'b0;
    rls_update_cycles = 10'($urandom);
    rls_interval_cycles = 10'($urandom);
  endtask

  // Raise an event in exactly the cycle that applies a STATUS clear
  logic [3:0] clear_event_bits = 4'd0;

  always @(negedge clk) begin
    if (clear_event_bits != 4'd0) begin
      if (u_dut.u_registers.register_write && (u_dut.u_registers.register_index == 4'h3)) begin
        {event_rls_reinit, event_weights_late, event_soft_overflow, event_spacing_error} = clear_event_bits;
      end else begin
        {event_rls_reinit, event_weights_late, event_soft_overflow, event_spacing_error} = 4'd0;
      end
    end
  end

  // Bin helpers
  function automatic logic data_bin(input int bin);
    data_bin = (bin >= 4) && !is_pilot(7'(bin));
  endfunction

  function automatic logic [11:0] table_address(input int bin);
    table_address = BIT_TABLE + 12'(4 * bin);
  endfunction

  // Wait for both resets to end
  task automatic wait_out_of_reset();
    while (core_reset !== 1'b0 || core_reset_pclk !== 1'b0 || apb_reset !== 1'b0) begin
      @(posedge pclk);
    end
    repeat (2) @(posedge pclk);
  endtask

  task automatic check_no_unknown(input string what);
    check(!$isunknown({apb_pready, apb_pslverr, cfg_enable, cfg_rls_enable, cfg_frame_symbols,
                       cfg_threshold, cfg_lambda, cfg_lambda_inv, cfg_report_symbols,
                       rls_restart, table_commit, table_request}),
          $sformatf("%s: control outputs known", what));
  endtask

  // Reset values of every register
  task automatic test_reset_values();
    $display("%t test: reset values", $time);
    check_no_unknown("after reset");
    apb_read(ID, IDENTIFIER, 1'b0, "ID reset");
    apb_read(APB_STATUS, 32'd0, 1'b0, "APB_STATUS reset");
    apb_read(CTRL, 32'h2, 1'b0, "CTRL reset");
    apb_read(STATUS, 32'h0, 1'b0, "STATUS reset");
    apb_read(FRAME_SYMBOLS, 32'd32, 1'b0, "FRAME_SYMBOLS reset");
    apb_read(THRESHOLD, 32'd96, 1'b0, "THRESHOLD reset");
    apb_read(RLS_LAMBDA, 32'h0042FFBE, 1'b0, "RLS_LAMBDA reset");
    apb_read(REPORT_SYMBOLS, 32'd16, 1'b0, "REPORT_SYMBOLS reset");
    apb_read(TABLE_COMMIT, 32'd0, 1'b0, "TABLE_COMMIT reads zero");
    apb_read(FRAMES_FOUND, 32'd0, 1'b0, "FRAMES_FOUND reset");
    apb_read(FRAMES_DROPPED, 32'd0, 1'b0, "FRAMES_DROPPED reset");
    apb_read(SOFT_DROPPED, 32'd0, 1'b0, "SOFT_DROPPED reset");
    apb_read(RLS_UPDATES, 32'd0, 1'b0, "RLS_UPDATES reset");
    apb_read(RLS_UPDATE_MAX, 32'd0, 1'b0, "RLS_UPDATE_MAX reset");
    apb_read(RLS_INTERVAL_MAX, 32'd0, 1'b0, "RLS_INTERVAL_MAX reset");
    apb_read(KERNEL_COUNT, 32'(KERNELS), 1'b0, "KERNELS");
    apb_read(table_address(4), 32'd0, 1'b0, "BIT_TABLE[4] reset");
    apb_read(table_address(127), 32'd0, 1'b0, "BIT_TABLE[127] reset");
    check(cfg_enable === 1'b0 && cfg_rls_enable === 1'b1, "cfg_enable, cfg_rls_enable reset");
    check(cfg_frame_symbols === 8'd32 && cfg_threshold === 8'd96 && cfg_report_symbols === 8'd16,
          "cfg_frame_symbols, cfg_threshold, cfg_report_symbols reset");
    check(cfg_lambda === 16'hFFBE && cfg_lambda_inv === 16'h0042, "cfg_lambda, cfg_lambda_inv reset");
  endtask

  // Access rule of every register
  task automatic test_access_rules();
    int restarts;
    int commits;
    $display("%t test: access rules", $time);

    apb_write(ID, 32'hFFFF_FFFF, 1'b0, "ID write");
    apb_read(ID, IDENTIFIER, 1'b0, "ID ignores writes");
    apb_write(APB_STATUS, 32'hFFFF_FFFF, 1'b0, "APB_STATUS write");
    apb_read(APB_STATUS, 32'd0, 1'b0, "APB_STATUS ignores writes");

    restarts = restart_pulses;
    apb_write(CTRL, 32'hFFFF_FFF9, 1'b0, "CTRL write without restart");
    apb_read(CTRL, 32'h1, 1'b0, "CTRL keeps bits 1:0");
    check(cfg_enable === 1'b1 && cfg_rls_enable === 1'b0, "cfg_enable, cfg_rls_enable follow CTRL");
    check(restart_pulses == restarts, "no rls_restart without bit 2");
    apb_write(CTRL, 32'h0000_0006, 1'b0, "CTRL write with restart");
    apb_read(CTRL, 32'h2, 1'b0, "CTRL RLS_RESTART reads zero");
    check(restart_pulses == restarts + 1, "rls_restart pulses once");

    apb_write(FRAME_SYMBOLS, 32'hFFFF_FF05, 1'b0, "FRAME_SYMBOLS write");
    apb_read(FRAME_SYMBOLS, 32'h05, 1'b0, "FRAME_SYMBOLS keeps bits 7:0");
    check(cfg_frame_symbols === 8'h05, "cfg_frame_symbols follows");
    apb_write(THRESHOLD, 32'hABCD_EF7A, 1'b0, "THRESHOLD write");
    apb_read(THRESHOLD, 32'h7A, 1'b0, "THRESHOLD keeps bits 7:0");
    check(cfg_threshold === 8'h7A, "cfg_threshold follows");
    apb_write(RLS_LAMBDA, 32'h1234_F00D, 1'b0, "RLS_LAMBDA write");
    apb_read(RLS_LAMBDA, 32'h1234_F00D, 1'b0, "RLS_LAMBDA keeps 32 bits");
    check(cfg_lambda === 16'hF00D && cfg_lambda_inv === 16'h1234, "cfg_lambda pair follows");
    apb_write(REPORT_SYMBOLS, 32'h0000_1100, 1'b0, "REPORT_SYMBOLS write");
    apb_read(REPORT_SYMBOLS, 32'h00, 1'b0, "REPORT_SYMBOLS keeps bits 7:0");
    check(cfg_report_symbols === 8'h00, "cfg_report_symbols follows");

    commits = commit_pulses;
    apb_write(TABLE_COMMIT, 32'hFFFF_FFFE, 1'b0, "TABLE_COMMIT write of bit 0 low");
    check(commit_pulses == commits, "no table_commit without bit 0");
    apb_read(TABLE_COMMIT, 32'd0, 1'b0, "TABLE_COMMIT reads zero");

    apb_write(FRAMES_FOUND, 32'hFFFF_FFFF, 1'b0, "FRAMES_FOUND write");
    apb_read(FRAMES_FOUND, 32'd0, 1'b0, "FRAMES_FOUND ignores writes");
    apb_write(FRAMES_DROPPED, 32'hFFFF_FFFF, 1'b0, "FRAMES_DROPPED write");
    apb_read(FRAMES_DROPPED, 32'd0, 1'b0, "FRAMES_DROPPED ignores writes");
    apb_write(SOFT_DROPPED, 32'hFFFF_FFFF, 1'b0, "SOFT_DROPPED write");
    apb_read(SOFT_DROPPED, 32'd0, 1'b0, "SOFT_DROPPED ignores writes");
    apb_write(RLS_UPDATES, 32'hFFFF_FFFF, 1'b0, "RLS_UPDATES write");
    apb_read(RLS_UPDATES, 32'd0, 1'b0, "RLS_UPDATES ignores writes");
    apb_write(RLS_UPDATE_MAX, 32'hFFFF_FFFF, 1'b0, "RLS_UPDATE_MAX write");
    apb_read(RLS_UPDATE_MAX, 32'd0, 1'b0, "RLS_UPDATE_MAX ignores writes");
    apb_write(RLS_INTERVAL_MAX, 32'hFFFF_FFFF, 1'b0, "RLS_INTERVAL_MAX write");
    apb_read(RLS_INTERVAL_MAX, 32'd0, 1'b0, "RLS_INTERVAL_MAX ignores writes");
    apb_write(KERNEL_COUNT, 32'hFFFF_FFFF, 1'b0, "KERNELS write");
    apb_read(KERNEL_COUNT, 32'(KERNELS), 1'b0, "KERNELS ignores writes");

    apb_write(STATUS, 32'hFFFF_FFFF, 1'b0, "STATUS write of ones when clear");
    apb_read(STATUS, 32'd0, 1'b0, "STATUS stays clear");

    // Byte lanes 1:0 of the address are ignored
    apb_read(THRESHOLD | 12'h3, 32'h7A, 1'b0, "address bits 1:0 ignored");
  endtask

  // Sticky status, clearing, and an event in the clearing cycle
  task automatic test_status();
    $display("%t test: STATUS RW1C", $time);
    pulse_events(6'b000001, 1);
    apb_read(STATUS, 32'h1, 1'b0, "SPACING_ERROR sets");
    pulse_events(6'b001000, 1);
    pulse_events(6'b010000, 1);
    pulse_events(6'b100000, 1);
    apb_read(STATUS, 32'hF, 1'b0, "all four status bits set");
    apb_write(STATUS, 32'h0000_0005, 1'b0, "STATUS clear of bits 0 and 2");
    apb_read(STATUS, 32'hA, 1'b0, "STATUS bits 0 and 2 cleared");

    // Event on a bit being cleared and on one not being cleared
    clear_event_bits = 4'b0011;
    apb_write(STATUS, 32'h0000_000A, 1'b0, "STATUS clear with events");
    clear_event_bits = 4'b0000;
    apb_read(STATUS, 32'h3, 1'b0, "event wins over the clear of bit 1; bit 0 set; bit 3 cleared");

    // The same clear again, now without an event
    apb_write(STATUS, 32'h0000_000F, 1'b0, "STATUS clear all");
    apb_read(STATUS, 32'h0, 1'b0, "STATUS cleared");
  endtask

  // Counters and maxima
  task automatic test_counters();
    $display("%t test: counters", $time);
    pulse_events(6'b000010, 3);
    pulse_events(6'b000100, 5);
    pulse_events(6'b001000, 7);
    apb_read(FRAMES_FOUND, 32'd3, 1'b0, "FRAMES_FOUND counts");
    apb_read(FRAMES_DROPPED, 32'd5, 1'b0, "FRAMES_DROPPED counts");
    apb_read(SOFT_DROPPED, 32'd9, 1'b0, "SOFT_DROPPED counts, two drops from the status test included");
    apb_read(STATUS, 32'h2, 1'b0, "SOFT_OVERFLOW set by the drops");
    apb_write(STATUS, 32'h2, 1'b0, "clear SOFT_OVERFLOW");

    pulse_rls(1'b1, 10'd200, 1'b0, 10'd999);
    pulse_rls(1'b1, 10'd250, 1'b1, 10'd272);
    pulse_rls(1'b1, 10'd230, 1'b1, 10'd300);
    pulse_rls(1'b0, 10'd900, 1'b1, 10'd280);
    apb_read(RLS_UPDATES, 32'd3, 1'b0, "RLS_UPDATES counts");
    apb_read(RLS_UPDATE_MAX, 32'd250, 1'b0, "RLS_UPDATE_MAX holds the longest update");
    apb_read(RLS_INTERVAL_MAX, 32'd300, 1'b0, "RLS_INTERVAL_MAX holds the longest interval");

    // Wrap a counter by presetting it through the hierarchy
    @(posedge clk);
    #1;
    force u_dut.u_registers.frames_found = 32'hFFFF_FFFE;
    @(posedge clk);
    #1;
    release u_dut.u_registers.frames_found;
    pulse_events(6'b000010, 2);
    apb_read(FRAMES_FOUND, 32'd0, 1'b0, "FRAMES_FOUND wraps");
  endtask

  // Offsets that the map does not list
  task automatic test_unlisted();
    logic [11:0] address;
    $display("%t test: unlisted offsets", $time);
    apb_read(12'h040, 32'd0, 1'b1, "read 0x040");
    apb_write(12'h040, 32'h1, 1'b1, "write 0x040");
    apb_read(12'h3FC, 32'd0, 1'b1, "read 0x3FC");
    apb_read(12'h600, 32'd0, 1'b1, "read 0x600");
    apb_write(12'h600, 32'h7, 1'b1, "write 0x600");
    apb_read(12'hFFC, 32'd0, 1'b1, "read 0xFFC");
    apb_read(12'h800, 32'd0, 1'b1, "read 0x800");
    apb_write(12'hC10, 32'h7, 1'b1, "write 0xC10, an alias of FRAME_SYMBOLS in bits 5:2");
    apb_write(12'h410 | 12'h200, 32'h7, 1'b1, "write 0x610");
    repeat (20) begin
      address = 12'($urandom_range(12'h040, 12'h3FF));
      apb_read(address, 32'd0, 1'b1, $sformatf("read %h", address));
      address = 12'($urandom_range(12'h600, 12'hFFF));
      apb_write(address, $urandom, 1'b1, $sformatf("write %h", address));
    end
    apb_read(FRAME_SYMBOLS, 32'h05, 1'b0, "FRAME_SYMBOLS untouched by the unlisted writes");
    apb_read(table_address(4), 32'd0, 1'b0, "BIT_TABLE[4] untouched by the unlisted writes");
  endtask

  // Bit table against the slow carrier stand-in
  task automatic test_bit_table();
    logic [2:0] expected [0:127];
    int         requests;
    int         commits;
    logic [31:0] read_data;
    logic        error;
    int          wait_cycles;
    $display("%t test: bit table", $time);

    done_delay = 150;
    for (int bin = 0; bin < 128; bin++) begin
      expected[bin] = 3'd0;
    end

    // Write every entry, data and otherwise
    requests = carrier_requests;
    for (int bin = 0; bin < 128; bin++) begin
      logic [31:0] value;
      value = {29'($urandom), 3'(bin * 5 + 1)};
      if (bin % 16 == 0) begin
        done_delay = $urandom_range(0, 200);
      end
      apb_write(table_address(bin), value, 1'b0, $sformatf("BIT_TABLE[%0d] write", bin));
      if (data_bin(bin)) begin
        expected[bin] = value[2:0];
      end
    end
    check(carrier_requests == requests + 111, $sformatf("111 data bin writes reach the carrier, saw %0d", carrier_requests - requests));
    for (int bin = 0; bin < 128; bin++) begin
      check(u_carrier.pending[bin] === expected[bin], $sformatf("carrier entry of bin %0d", bin));
    end

    // Read every entry back, with a slow done
    done_delay = 180;
    for (int bin = 0; bin < 128; bin++) begin
      apb_read(table_address(bin), {29'd0, expected[bin]}, 1'b0, $sformatf("BIT_TABLE[%0d] read", bin));
    end

    // Commit, then a write while pending fails and a read is served
    commits = commit_pulses;
    apb_write(TABLE_COMMIT, 32'h1, 1'b0, "TABLE_COMMIT write");
    check(commit_pulses == commits + 1, "table_commit pulses once");
    apb_read(STATUS, 32'h100, 1'b0, "COMMIT_PENDING reads 1");
    apb_write(TABLE_COMMIT, 32'h1, 1'b0, "second TABLE_COMMIT while pending");
    apb_write(STATUS, 32'h100, 1'b0, "write 1 to COMMIT_PENDING");
    apb_read(STATUS, 32'h100, 1'b0, "COMMIT_PENDING is read only");
    requests = carrier_requests;
    apb_write(table_address(6), 32'h2, 1'b1, "BIT_TABLE[6] write while COMMIT_PENDING");
    apb_write(table_address(1), 32'h2, 1'b1, "BIT_TABLE[1] write while COMMIT_PENDING");
    check(carrier_requests == requests, "no carrier request for a refused write");
    check(u_carrier.pending[6] === expected[6], "refused write has no effect");
    apb_read(table_address(6), {29'd0, expected[6]}, 1'b0, "BIT_TABLE[6] read while COMMIT_PENDING");

    // COMMIT_PENDING falls while a write waits
    fork
      apb_transfer(1'b1, table_address(6), 32'h3, read_data, error, wait_cycles);
      begin
        repeat (3) @(posedge pclk);
        @(posedge clk);
        #1;
        commit_apply = 1'b1;
        @(posedge clk);
        #1;
        commit_apply = 1'b0;
      end
    join
    if (error === 1'b0) begin
      expected[6] = 3'd3;
    end
    check(wait_cycles >= 0 && wait_cycles <= TIMEOUT_CYCLES, "write racing the commit ends");
    check(u_carrier.pending[6] === expected[6], "write racing the commit landed only if served");
    apb_read(STATUS, 32'h0, 1'b0, "COMMIT_PENDING clear");
    apb_write(table_address(6), 32'h4, 1'b0, "BIT_TABLE[6] write after the commit");
    expected[6] = 3'd4;
    apb_read(table_address(6), 32'h4, 1'b0, "BIT_TABLE[6] read after the commit");
    done_delay = 3;
  endtask

  // Core reset: accesses during it, after it, and one cut off by it
  task automatic test_core_reset();
    logic [31:0] read_data;
    logic        error;
    int          wait_cycles;
    int          requests;
    logic        in_reset_at_start;
    time         reset_time;
    time         end_time;
    $display("%t test: core reset", $time);

    apb_write(FRAME_SYMBOLS, 32'd77, 1'b0, "FRAME_SYMBOLS before the core reset");

    // Cut off a table write by a long core reset
    done_delay = 400;
    requests = carrier_requests;
    fork
      apb_transfer(1'b1, table_address(9), 32'h5, read_data, error, wait_cycles);
      begin
        wait (table_request === 1'b1);
        repeat ($urandom_range(5, 100)) @(posedge clk);
        #($urandom_range(0, 1000));
        rst_n = 1'b0;
        reset_time = $time;
      end
    join
    end_time = $time;
    check(error === 1'b1, "table write cut off by the core reset ends with PSLVERR");
    check(end_time - reset_time < 6 * 2 * PCLK_HALF, $sformatf("cut-off access ends at once (%0t after the reset)", end_time - reset_time));

    // While the core is held in reset
    repeat (5) @(posedge pclk);
    apb_read(ID, IDENTIFIER, 1'b0, "ID during the core reset");
    apb_read(APB_STATUS, 32'h1, 1'b0, "CORE_IN_RESET during the core reset");
    apb_transfer(1'b0, CTRL, 32'h0, read_data, error, wait_cycles);
    check(error === 1'b1, "CTRL read during the core reset ends with PSLVERR");
    check(wait_cycles <= 10, $sformatf("PSLVERR during the core reset after %0d wait cycles", wait_cycles));
    apb_write(THRESHOLD, 32'h11, 1'b1, "THRESHOLD write during the core reset");
    apb_write(table_address(9), 32'h1, 1'b1, "BIT_TABLE write during the core reset");
    apb_read(table_address(9), 32'h0, 1'b1, "BIT_TABLE read during the core reset");
    apb_read(12'h044, 32'h0, 1'b1, "unlisted read during the core reset");

    // Start an access right after the release, before it reaches pclk
    @(posedge pclk);
    #($urandom_range(DRIVE + 1, 2 * PCLK_HALF - 1));
    rst_n = 1'b1;
    in_reset_at_start = core_reset_pclk;
    apb_transfer(1'b0, FRAME_SYMBOLS, 32'h0, read_data, error, wait_cycles);
    check(in_reset_at_start === 1'b1, "access started while the release had not reached pclk");
    check(error === 1'b0, "access started during the release is served");
    check(read_data === 32'd32, "FRAME_SYMBOLS back to its reset value");
    #(20 * CLK_HALF);
    check(carrier_requests == requests + 1, "no late carrier request from the cut-off access");
    check(u_carrier.pending[9] === 3'd0, "cut-off table write has no effect");
    check(table_request === 1'b0, "no table request after the core reset");
    check_no_unknown("after the core reset");
    done_delay = 3;
  endtask

  // A short core reset that ends while the pclk side still holds its request
  task automatic test_core_reset_short();
    logic [31:0] read_data;
    logic        error;
    int          wait_cycles;
    int          requests;
    $display("%t test: short core reset under a request", $time);
    apb_write(table_address(10), 32'h6, 1'b0, "BIT_TABLE[10] before the short reset");
    done_delay = 600;
    requests = carrier_requests;
    fork
      apb_transfer(1'b1, table_address(10), 32'h1, read_data, error, wait_cycles);
      begin
        wait (table_request === 1'b1);
        repeat (10) @(posedge clk);
        #($urandom_range(0, 1000));
        rst_n = 1'b0;
        #($urandom_range(100, 1500));
        rst_n = 1'b1;
        done_delay = 3;
      end
    join
    check(error === 1'b1, "access under a short core reset ends with PSLVERR");
    repeat (20) @(posedge pclk);
    check(carrier_requests == requests + 1, $sformatf("core takes no request raised before its reset (%0d requests)", carrier_requests - requests));
    check(u_carrier.pending[10] === 3'd0, "BIT_TABLE[10] cleared by the reset and not rewritten");
    apb_read(table_address(10), 32'h0, 1'b0, "BIT_TABLE[10] after the short reset");
  endtask

  // Access whose access phase is the first pclk cycle after the core reset ends there
  task automatic test_core_reset_first_cycle();
    logic [31:0] read_data;
    logic        error;
    int          wait_cycles;
    $display("%t test: access in the first cycle after the core reset", $time);
    rst_n = 1'b0;
    repeat (12) @(posedge pclk);
    #DRIVE;
    rst_n = 1'b1;

    // The setup phase goes with the edge before the release reaches the slave
    @(negedge u_core_reset_pclk_sync.retime1);
    #DRIVE;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = CTRL;
    @(posedge pclk);
    #DRIVE;
    check(core_reset_pclk === 1'b0, "core reset has just ended at pclk");
    apb_penable = 1'b1;
    wait_cycles = 0;
    forever begin
      @(posedge pclk);
      #DRIVE;
      if (apb_pready || wait_cycles > TIMEOUT_CYCLES) begin
        break;
      end
      wait_cycles++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #DRIVE;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    check(error === 1'b0, "first-cycle access after the core reset is served");
    check(read_data === 32'h2, "first-cycle access reads CTRL's reset value");
  endtask

  // APB reset alone, in mid-access and with accesses around it
  task automatic test_apb_reset();
    logic [31:0] read_data;
    logic        error;
    int          wait_cycles;
    logic [31:0] value;
    $display("%t test: APB reset", $time);

    apb_write(THRESHOLD, 32'h5A, 1'b0, "THRESHOLD before the APB reset");
    apb_write(CTRL, 32'h1, 1'b0, "CTRL before the APB reset");

    // Cut off a slow table write
    done_delay = 300;
    fork
      apb_transfer(1'b1, table_address(11), 32'h3, read_data, error, wait_cycles);
      begin
        wait (table_request === 1'b1);
        repeat ($urandom_range(1, 50)) @(posedge clk);
        #($urandom_range(0, 1000));
        presetn = 1'b0;
        @(posedge apb_reset);
        apb_abort = 1'b1;
        wait (apb_psel === 1'b0);
        apb_abort = 1'b0;
      end
    join
    check(wait_cycles == -1, "cut-off access got no response");
    repeat (6) @(posedge pclk);
    check(apb_pready === 1'b0 && apb_pslverr === 1'b0, "PREADY and PSLVERR low during the APB reset");
    check(cfg_threshold === 8'h5A && cfg_enable === 1'b1, "core keeps its configuration during the APB reset");

    // An access that starts during the reset is held until the fifth edge
    fork
      apb_transfer(1'b0, THRESHOLD, 32'h0, read_data, error, wait_cycles);
      begin
        repeat (4) @(posedge pclk);
        #DRIVE;
        presetn = 1'b1;
      end
    join
    check(error === 1'b0, "access started during the APB reset is served after it");
    check(read_data === 32'h5A, "THRESHOLD kept across the APB reset");
    check(wait_cycles >= 5, $sformatf("access held until the reset ends (%0d wait cycles)", wait_cycles));
    check(u_carrier.pending[11] === 3'd3 || u_carrier.pending[11] === 3'd0, "cut-off table write either landed or not");
    apb_read(table_address(11), {29'd0, u_carrier.pending[11]}, 1'b0, "BIT_TABLE[11] after the APB reset");
    done_delay = 3;

    // Access phase in the first cycle after the APB reset ends
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #DRIVE;
    presetn = 1'b1;
    @(negedge u_apb_reset_sync.retime1);
    #DRIVE;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = THRESHOLD;
    value = 32'($urandom_range(0, 255));
    apb_pwdata = value;
    @(posedge pclk);
    #DRIVE;
    check(apb_reset === 1'b0, "APB reset has just ended");
    apb_penable = 1'b1;
    wait_cycles = 0;
    forever begin
      @(posedge pclk);
      #DRIVE;
      if (apb_pready || wait_cycles > TIMEOUT_CYCLES) begin
        break;
      end
      wait_cycles++;
    end
    error = apb_pslverr;
    @(posedge pclk);
    #DRIVE;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    check(error === 1'b0, "first-cycle access after the APB reset is served");
    apb_read(THRESHOLD, value, 1'b0, "first-cycle write after the APB reset took effect");
    apb_read(ID, IDENTIFIER, 1'b0, "ID after the APB reset");
  endtask

  // APB resets at random points of register accesses
  task automatic test_apb_reset_random();
    logic [31:0] read_data;
    logic        error;
    int          wait_cycles;
    logic [31:0] value;
    $display("%t test: APB resets at random points", $time);
    for (int round = 0; round < 20; round++) begin
      value = $urandom;
      fork
        apb_transfer(1'b1, RLS_LAMBDA, value, read_data, error, wait_cycles);
        begin
          #($urandom_range(0, 8 * 2 * PCLK_HALF));
          presetn = 1'b0;
          @(posedge apb_reset);
          apb_abort = 1'b1;
          wait (apb_psel === 1'b0);
          apb_abort = 1'b0;
        end
      join
      repeat ($urandom_range(2, 8)) @(posedge pclk);
      #($urandom_range(0, 2 * PCLK_HALF));
      presetn = 1'b1;
      value = $urandom;
      apb_write(RLS_LAMBDA, value, 1'b0, $sformatf("round %0d write after the APB reset", round));
      apb_read(RLS_LAMBDA, value, 1'b0, $sformatf("round %0d read after the APB reset", round));
      check(cfg_lambda === value[15:0] && cfg_lambda_inv === value[31:16], $sformatf("round %0d cfg_lambda pair", round));
    end
  endtask

  // Core resets at random points of register accesses
  task automatic test_core_reset_random();
    logic [31:0] read_data;
    logic        error;
    logic        error_after;
    int          wait_cycles;
    logic [31:0] value;
    $display("%t test: core resets at random points", $time);
    for (int round = 0; round < 40; round++) begin
      value = {24'd0, 8'($urandom)};

      // Every other round a reset short enough to end in clk before pclk sees it
      fork
        apb_transfer(1'b1, REPORT_SYMBOLS, value, read_data, error, wait_cycles);
        begin
          #($urandom_range(0, 10 * 2 * PCLK_HALF));
          rst_n = 1'b0;
          if (round % 2 == 0) begin
            #($urandom_range(100, 2 * CLK_HALF));
          end else begin
            #($urandom_range(100, 4 * 2 * PCLK_HALF));
          end
          rst_n = 1'b1;
        end
      join
      check(wait_cycles >= 0 && wait_cycles <= TIMEOUT_CYCLES, $sformatf("round %0d access under a core reset ends", round));
      wait_out_of_reset();

      // A write served once the release reached pclk is kept; a refused one is not
      apb_transfer(1'b0, REPORT_SYMBOLS, 32'h0, read_data, error_after, wait_cycles);
      check(error_after === 1'b0, $sformatf("round %0d REPORT_SYMBOLS read after the core reset", round));
      if (error === 1'b1) begin
        check(read_data === 32'd16, $sformatf("round %0d refused write left the reset value, read %h", round, read_data));
      end else begin
        check(read_data === 32'd16 || read_data === value, $sformatf("round %0d served write, read %h", round, read_data));
      end
      value = {24'd0, 8'($urandom)};
      apb_write(REPORT_SYMBOLS, value, 1'b0, $sformatf("round %0d write after the core reset", round));
      apb_read(REPORT_SYMBOLS, value, 1'b0, $sformatf("round %0d read after the core reset", round));
    end
  endtask

  // End a run that stalls
  initial begin
    #1ms;
    $display("%0d passed, %0d failed", passes, failures + 1);
    $error("APB unit bench stalled");
    $finish;
  end

  // Sequence
  initial begin
    $display("%t start", $time);
    #($urandom_range(20000, 40000));
    presetn = 1'b1;
    #($urandom_range(0, 20000));
    rst_n = 1'b1;
    wait_out_of_reset();

    test_reset_values();
    test_access_rules();
    test_status();
    test_counters();
    test_unlisted();
    test_bit_table();
    test_core_reset();
    test_core_reset_short();
    test_core_reset_first_cycle();
    test_apb_reset();
    test_apb_reset_random();
    test_core_reset_random();

    repeat (10) @(posedge pclk);
    failures += monitor_failures + carrier_errors;
    $display("monitor failures %0d, carrier stand-in errors %0d", monitor_failures, carrier_errors);
    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $error("APB unit bench failed");
    end
    $finish;
  end

endmodule
