// Known outputs after reset

`timescale 1ns / 1ps

module reset_x_tb;

  localparam int PORTS = 9;
  localparam int RESET_PCLK_CYCLES = 16;
  localparam int SETTLE_PCLK_CYCLES = 8;
  localparam int CHECK_PCLK_CYCLES = 8;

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

  naiad_rx dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .soft_valid   (soft_valid),
    .soft_ready   (soft_ready),
    .soft_last    (soft_last),
    .soft_data    (soft_data),
    .snr_valid    (snr_valid),
    .snr_ready    (snr_ready),
    .snr_data     (snr_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks at their functional periods, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever #5 pclk = ~pclk;
  end

  // Outputs by name; control ports must be known, and some have a value that the interface states
  string port_name [PORTS] = '{"soft_valid", "soft_last", "snr_valid", "apb_pready", "apb_pslverr", "scan_out",
                               "soft_data", "snr_data", "apb_prdata"};
  bit    port_control [PORTS] = '{1, 1, 1, 1, 1, 1, 0, 0, 0};
  int    port_expected [PORTS] = '{0, -1, 0, -1, 0, -1, -1, -1, -1};
  int    unknown_count [PORTS];
  int    wrong_count [PORTS];
  real   first_unknown_ns [PORTS];

  function automatic logic [47:0] port_value(int index);
    case (index)
      0: return 48'(soft_valid);
      1: return 48'(soft_last);
      2: return 48'(snr_valid);
      3: return 48'(apb_pready);
      4: return 48'(apb_pslverr);
      5: return 48'(scan_out);
      6: return 48'(soft_data);
      7: return 48'(snr_data);
      default: return 48'(apb_prdata);
    endcase
  endfunction

  bit checking;
  int samples;

  // Sample every output between clk edges while the window is open
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < PORTS; index++) begin
        if ($isunknown(port_value(index))) begin
          if (unknown_count[index] == 0)
            first_unknown_ns[index] = $realtime;
          unknown_count[index]++;
        end else if (port_expected[index] >= 0 && port_value(index) != 48'(port_expected[index])) begin
          wrong_count[index]++;
        end
      end
    end
  end

  int failed;
  int controls;

  initial begin
    // Hold both resets with the inputs idle and functional mode set
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sample_valid = 1'b0;
    sample_data = '0;
    soft_ready = 1'b1;
    snr_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    checking = 1'b0;
    for (int index = 0; index < PORTS; index++) begin
      unknown_count[index] = 0;
      wrong_count[index] = 0;
    end
    $display("reset_x: both resets low for %0d pclk cycles, clk at 1.25 ns and pclk at 10 ns", RESET_PCLK_CYCLES);
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);

    // Release both resets between clock edges
    #1.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset_x: resets released at %0d ps", longint'($realtime * 1000.0));
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);

    // Watch the outputs for a few cycles
    $display("reset_x: checking the outputs from %0.2f ns for %0d pclk cycles", $realtime, CHECK_PCLK_CYCLES);
    checking = 1'b1;
    repeat (CHECK_PCLK_CYCLES) @(posedge pclk);
    checking = 1'b0;

    // Report each port
    failed = 0;
    controls = 0;
    for (int index = 0; index < PORTS; index++) begin
      controls += port_control[index];
      if (!port_control[index]) begin
        $display("reset_x: %s data, not defined after reset: unknown in %0d of %0d samples", port_name[index],
                 unknown_count[index], samples);
      end else if (unknown_count[index] == 0 && wrong_count[index] == 0) begin
        if (port_expected[index] >= 0)
          $display("reset_x: %s control, known in all %0d samples, at %0d PASS", port_name[index], samples,
                   port_expected[index]);
        else
          $display("reset_x: %s control, known in all %0d samples PASS", port_name[index], samples);
      end else begin
        failed++;
        if (unknown_count[index] > 0)
          $display("reset_x: %s control, unknown in %0d of %0d samples from %0.2f ns FAIL", port_name[index],
                   unknown_count[index], samples, first_unknown_ns[index]);
        else
          $display("reset_x: %s control, not %0d in %0d of %0d samples FAIL", port_name[index],
                   port_expected[index], wrong_count[index], samples);
      end
    end

    $display("reset_x: %0d control ports, %0d passed, %0d failed", controls, controls - failed, failed);
    if (failed) begin
      $error("reset_x: control ports failed: %0d", failed);
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
