// APB reset pulse testbench

`timescale 1ns / 1ps

module apb_reset_tb;

  localparam logic [11:0] IDENTIFIER = 12'h000;
  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] FRAME_SYMBOLS = 12'h010;
  localparam logic [11:0] THRESHOLD = 12'h014;
  localparam logic [11:0] RLS_LAMBDA = 12'h018;
  localparam logic [11:0] REPORT_SYMBOLS = 12'h01C;
  localparam int TIMEOUT_CYCLES = 200;

  // Access phase cycles at which a cut is tried, past the end of an uncut access
  localparam int CUT_CYCLES = 12;

  // Clocks; pclk starts 3.7 ns late so that its edges never meet clk's
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #3.7;
    forever #5 pclk = ~pclk;
  end

  // Block with an idle sample port and ready sinks
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        soft_valid;
  logic        soft_last;
  logic [29:0] soft_data;
  logic        snr_valid;
  logic [31:0] snr_data;
  logic [7:0]  scan_out;

  naiad_rx dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .sample_valid (1'b0),
    .sample_data  (48'd0),
    .soft_valid   (soft_valid),
    .soft_ready   (1'b1),
    .soft_last    (soft_last),
    .soft_data    (soft_data),
    .snr_valid    (snr_valid),
    .snr_ready    (1'b1),
    .snr_data     (snr_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Count pclk edges and sample the handshake on each
  int  edge_count = 0;
  int  errors = 0;
  int  checks = 0;
  logic [31:0] identifier;
  logic ready_at_edge;
  logic error_at_edge;

  always @(posedge pclk) begin
    edge_count++;
    ready_at_edge = apb_pready;
    error_at_edge = apb_pslverr;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 1000) begin
      $display("ERROR: edge %0d: %s", edge_count, text);
    end
  endfunction

  // Drive the bus 1 ns after an edge, as a master on pclk does
  task automatic next_edge();
    @(posedge pclk);
    #1;
  endtask

  task automatic bus_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Plain transfer; returns read data and PSLVERR, and the edge on which PREADY ended it
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error, output int ended);
    int waited;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    next_edge();
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      #0.001;
      if (ready_at_edge) begin
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("transfer to %h timed out", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = error_at_edge;
    ended = edge_count;
    #1;
    bus_idle();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    int          ended;
    transfer(1'b1, address, data, read_data, error, ended);
    if (error) begin
      fail($sformatf("write of %h to %h ended with PSLVERR", data, address));
    end
    next_edge();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] read_data;
    logic        error;
    int          ended;
    transfer(1'b0, address, 32'd0, read_data, error, ended);
    checks++;
    if (error || read_data !== expected) begin
      fail($sformatf("%s: read of %h gave %h (PSLVERR %b), expected %h", what, address, read_data, error, expected));
    end
    next_edge();
  endtask

  // Cut an access to THRESHOLD by a presetn low time, cycles into its access phase, and start the next access
  // on the first edge after the release. Short pulses fall 2.5 ns after an edge; long ones span several edges.
  task automatic cut_access(input logic write, input int cycles, input real low_ns, input logic follow_write,
                            input logic [11:0] follow_address, input logic [31:0] follow_data,
                            input logic [31:0] follow_expected, input string what);
    logic [31:0] read_data;
    logic        error;
    int          release_edge;
    int          ended;
    logic        launched_ready;
    logic        launched_error;
    int          fall_edge;
    logic        held;

    // Setup, then the access phase for the given number of edges, watching for an early end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = THRESHOLD;
    apb_pwdata = 32'h0000_0033;
    next_edge();
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge pclk);
      #0.001;
      if (ready_at_edge) begin
        #1;
        bus_idle();
        break;
      end
      #1;
    end

    // Pulse or long reset 2.5 ns after an edge; the master, reset by the same pin, leaves the bus
    #1.5;
    launched_ready = apb_pready;
    launched_error = apb_pslverr;
    fall_edge = edge_count + 1;
    presetn = 1'b0;
    bus_idle();
    held = 1'b1;
    fork
      begin
        #(low_ns);
        presetn = 1'b1;
      end
      begin
        // While presetn is low, only the first edge may still show what the edge before the fall launched
        while (held) begin
          @(posedge pclk);
          #0.001;
          checks++;
          if ((ready_at_edge !== 1'b0 || error_at_edge !== 1'b0)
              && !(edge_count == fall_edge && ready_at_edge === launched_ready && error_at_edge === launched_error)) begin
            fail($sformatf("%s: PREADY %b PSLVERR %b at an edge in the reset", what, ready_at_edge, error_at_edge));
          end
          if (presetn) begin
            held = 1'b0;
          end
        end
      end
    join

    // The loop above stops on the first edge after the release: start the next access there
    release_edge = edge_count;
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = follow_write;
    apb_paddr = follow_address;
    apb_pwdata = follow_data;
    next_edge();
    apb_penable = 1'b1;
    ended = 0;
    for (int waited = 0; waited <= TIMEOUT_CYCLES; waited++) begin
      @(posedge pclk);
      #0.001;
      if (ready_at_edge) begin
        ended = edge_count;
        break;
      end
    end
    read_data = apb_prdata;
    error = error_at_edge;
    #1;
    bus_idle();

    // The fifth edge after the release takes the access, so PREADY can show on the sixth at the earliest
    checks++;
    if (ended == 0) begin
      fail($sformatf("%s: next access timed out", what));
    end else if (ended - release_edge < 5) begin
      fail($sformatf("%s: next access ended on edge %0d after the release, before the fifth had taken it (data %h, PSLVERR %b)",
                     what, ended - release_edge + 1, read_data, error));
    end else if (follow_address == IDENTIFIER && !follow_write && ended - release_edge != 5) begin
      fail($sformatf("%s: read of ID ended on edge %0d after the release, not on the sixth", what, ended - release_edge + 1));
    end else if (error || (!follow_write && read_data !== follow_expected)) begin
      fail($sformatf("%s: next access gave %h with PSLVERR %b, expected %h", what, read_data, error, follow_expected));
    end
    next_edge();
  endtask

  // Values of the registers that the idle-line cases read back
  localparam logic [31:0] CTRL_VALUE = 32'h0000_0002;
  localparam logic [31:0] FRAME_SYMBOLS_VALUE = 32'h0000_0020;
  localparam logic [31:0] THRESHOLD_OLD = 32'h0000_0060;
  localparam logic [31:0] THRESHOLD_WRITTEN = 32'h0000_005A;
  localparam logic [31:0] RLS_LAMBDA_VALUE = 32'h0042_FFBE;
  localparam logic [31:0] REPORT_SYMBOLS_VALUE = 32'h0000_0005;
  localparam logic [31:0] REPORT_SYMBOLS_RESET = 32'h0000_0010;

  // Cut a write of 90 to THRESHOLD, cycles into its access phase. From the fall of presetn the master, reset by
  // the same pin, leaves the bus idle (PSEL and PENABLE low) with its own values on PWRITE, PADDR and PWDATA,
  // here a write of idle_data to idle_address, and keeps them for eight edges after the release. Afterwards
  // THRESHOLD must hold its old or its written value and no other register may have changed. The write starts
  // one edge after the write before it (PLAIN), or back to back with it (BACK_TO_BACK), or in a core reset that
  // ends during its access phase (CORE_RESET), so that the slave waits for the core; the core reset sets every
  // register to its reset value, which the read-back then expects, and the cut write may take effect after it.
  localparam int PLAIN = 0;
  localparam int BACK_TO_BACK = 1;
  localparam int CORE_RESET = 2;

  task automatic cut_write_lines(input int cycles, input real low_ns, input logic [11:0] idle_address,
                                 input logic [31:0] idle_data, input int start, input string what);
    logic [31:0] read_data;
    logic        error;
    int          ended;
    logic        held;
    logic [31:0] report_symbols;

    write_register(CTRL, CTRL_VALUE);
    write_register(FRAME_SYMBOLS, FRAME_SYMBOLS_VALUE);
    write_register(THRESHOLD, THRESHOLD_OLD);
    write_register(RLS_LAMBDA, RLS_LAMBDA_VALUE);
    report_symbols = REPORT_SYMBOLS_VALUE;
    if (start == BACK_TO_BACK) begin
      transfer(1'b1, REPORT_SYMBOLS, REPORT_SYMBOLS_VALUE, read_data, error, ended);
      if (error) begin
        fail($sformatf("%s: write of REPORT_SYMBOLS ended with PSLVERR", what));
      end
    end else begin
      write_register(REPORT_SYMBOLS, REPORT_SYMBOLS_VALUE);
    end
    if (start == CORE_RESET) begin
      rst_n = 1'b0;
      report_symbols = REPORT_SYMBOLS_RESET;
      repeat (4) next_edge();
    end

    // Setup and access phase of the write, for the given number of edges; a core reset ends with the setup
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = THRESHOLD;
    apb_pwdata = THRESHOLD_WRITTEN;
    next_edge();
    rst_n = 1'b1;
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge pclk);
      #0.001;
      if (ready_at_edge) begin
        #1;
        bus_idle();
        break;
      end
      #1;
    end

    // Fall 2.5 ns after an edge; the master's reset values go onto the idle bus at once
    #1.5;
    presetn = 1'b0;
    bus_idle();
    apb_pwrite = 1'b1;
    apb_paddr = idle_address;
    apb_pwdata = idle_data;
    held = 1'b1;
    fork
      begin
        #(low_ns);
        presetn = 1'b1;
      end
      begin
        while (held) begin
          @(posedge pclk);
          if (presetn) begin
            held = 1'b0;
          end
        end
      end
    join
    repeat (8) next_edge();

    // Read back every configuration register
    expect_register(CTRL, CTRL_VALUE, what);
    expect_register(FRAME_SYMBOLS, FRAME_SYMBOLS_VALUE, what);
    transfer(1'b0, THRESHOLD, 32'd0, read_data, error, ended);
    checks++;
    if (error || (read_data !== THRESHOLD_OLD && read_data !== THRESHOLD_WRITTEN)) begin
      fail($sformatf("%s: read of THRESHOLD gave %h (PSLVERR %b), expected %h or %h", what, read_data, error,
                     THRESHOLD_OLD, THRESHOLD_WRITTEN));
    end
    next_edge();
    expect_register(RLS_LAMBDA, RLS_LAMBDA_VALUE, what);
    expect_register(REPORT_SYMBOLS, report_symbols, what);
  endtask

  // Widths of the short pulses, from a glitch to most of a pclk period
  real pulse_ns [4] = '{0.02, 1.0, 4.7, 7.3};

  // Idle-bus lines that a master in reset may drive: another value for the cut register, a write to another
  // register, and a control write that would start the core
  localparam int IDLE_LINES = 3;
  string start_name [3] = '{"plain", "back-to-back", "core reset"};
  logic [11:0] idle_address [IDLE_LINES] = '{THRESHOLD, REPORT_SYMBOLS, CTRL};
  logic [31:0] idle_data [IDLE_LINES] = '{32'h0000_0076, 32'h0000_0093, 32'h0000_0005};

  initial begin
    string       what;
    string       cases;
    logic [31:0] value;
    logic        error;
    int          ended;

    #40;
    presetn = 1'b1;
    #20;
    rst_n = 1'b1;
    repeat (20) next_edge();
    transfer(1'b0, IDENTIFIER, 32'd0, identifier, error, ended);
    next_edge();

    // +cases=reset or +cases=lines runs one group alone
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "all";
    end
    if (cases != "all" && cases != "reset" && cases != "lines") begin
      $fatal(1, "apb_reset_tb: unknown +cases=%s", cases);
    end
    if (cases != "lines") begin
      $display("apb_reset_tb: presetn cuts at each access phase cycle of a read and a write of THRESHOLD");
    end

    // Short pulses, followed by a read, a write, and a read of ID
    for (int write = 0; write < (cases == "lines" ? 0 : 2); write++) begin
      for (int cycles = 0; cycles < CUT_CYCLES; cycles++) begin
        foreach (pulse_ns[index]) begin
          what = $sformatf("%s cut after %0d cycles by a %.2f ns pulse", write ? "write" : "read", cycles, pulse_ns[index]);
          write_register(THRESHOLD, 32'h0000_0061);
          write_register(REPORT_SYMBOLS, 32'h0000_0005);
          cut_access(write, cycles, pulse_ns[index], 1'b0, REPORT_SYMBOLS, 32'd0, 32'h0000_0005, {what, ", read next"});
          value = 32'h0000_0010 + 32'(cycles);
          cut_access(write, cycles, pulse_ns[index], 1'b1, REPORT_SYMBOLS, value, 32'd0, {what, ", write next"});
          expect_register(REPORT_SYMBOLS, value, {what, ", write next"});
          cut_access(write, cycles, pulse_ns[index], 1'b0, IDENTIFIER, 32'd0, identifier, {what, ", ID next"});
        end

        // Long resets of two to five cycles
        what = $sformatf("%s cut after %0d cycles by a long reset", write ? "write" : "read", cycles);
        write_register(REPORT_SYMBOLS, 32'h0000_0005);
        cut_access(write, cycles, 10.0 * real'(2 + cycles % 4), 1'b0, REPORT_SYMBOLS, 32'd0, 32'h0000_0005, what);
      end
    end

    // Writes cut with other values on the idle bus's lines, by each pulse and by a long reset
    if (cases != "reset") begin
      $display("apb_reset_tb: presetn cuts at each access phase cycle of a write, with other values on the idle bus");
      for (int start = PLAIN; start <= CORE_RESET; start++) begin
        for (int cycles = 0; cycles < CUT_CYCLES; cycles++) begin
          for (int line = 0; line < IDLE_LINES; line++) begin
            foreach (pulse_ns[index]) begin
              what = $sformatf("%s write cut after %0d cycles by a %.2f ns pulse, idle bus %h to %h", start_name[start],
                               cycles, pulse_ns[index], idle_data[line], idle_address[line]);
              cut_write_lines(cycles, pulse_ns[index], idle_address[line], idle_data[line], start, what);
            end
            what = $sformatf("%s write cut after %0d cycles by a long reset, idle bus %h to %h", start_name[start], cycles,
                             idle_data[line], idle_address[line]);
            cut_write_lines(cycles, 10.0 * real'(2 + cycles % 4), idle_address[line], idle_data[line], start, what);
          end
        end
      end
    end

    $display("%s: %0d checks, %0d errors", errors == 0 ? "PASS" : "FAIL", checks, errors);
    if (errors != 0) begin
      $error("apb_reset_tb failed");
    end
    $finish;
  end

endmodule
