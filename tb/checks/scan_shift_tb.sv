// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 20000;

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

  // Chains as the stitching stage states them
  int   chain_length [CHAINS];
  int   chain_inverter [CHAINS];
  logic chain_polarity [CHAINS];
  int   pattern_bits;
  int   cycles;
  int   seed;

  logic shifted_in [CHAINS][MAX_CYCLES];
  logic shifted_out [CHAINS][MAX_CYCLES];

  // Walking one, walking zero, alternating pairs, then random bits; each chain gets its own
  function automatic logic pattern_bit(int chain, int index);
    if (index < CHAINS)
      return logic'(index == chain);
    if (index < 2 * CHAINS)
      return logic'(index - CHAINS != chain);
    if (index < 4 * CHAINS)
      return logic'(((index + chain) / 2) % 2);
    return logic'($urandom_range(1, 0));
  endfunction

  // Delay and polarity at which a chain's output repeats its input, -1 if none
  function automatic int matching_delay(int chain, int cycles_run, output logic polarity);
    int delay;
    int index;
    bit same;
    bit inverse;
    for (delay = 1; delay + 16 <= cycles_run; delay++) begin
      same = 1;
      inverse = 1;
      for (index = delay; index < cycles_run; index++) begin
        if (shifted_out[chain][index] !== shifted_in[chain][index - delay])
          same = 0;
        if (shifted_out[chain][index] !== ~shifted_in[chain][index - delay])
          inverse = 0;
      end
      if (same || inverse) begin
        polarity = inverse;
        return delay;
      end
    end
    polarity = 1'bx;
    return -1;
  endfunction

  int   longest;
  int   chain;
  int   cycle;
  int   index;
  int   mismatches;
  int   unknowns;
  int   first_bad;
  int   failed;
  int   found_delay;
  logic found_polarity;

  initial begin
    // Read the chains and the run's length
    if (!$value$plusargs("pattern_bits=%d", pattern_bits))
      pattern_bits = 64;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverter=%%d", chain), chain_inverter[chain]) ||
          chain_length[chain] < 1) begin
        $display("scan_shift: FAIL chain %0d has no length or inverter setting", chain);
        $error("scan_shift: chain %0d not described", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end

      // Each flop's QN inverts, and an inverter at the port undoes an odd count
      chain_polarity[chain] = logic'((chain_length[chain] + chain_inverter[chain]) % 2);
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
    cycles = longest + pattern_bits;
    if (cycles > MAX_CYCLES) begin
      $error("scan_shift: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d pattern bits, %0d shift cycles at 10 ns",
             CHAINS, longest, pattern_bits, cycles);

    // Set scan shift mode with the resets idle
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    sample_valid = 1'b0;
    sample_data = '0;
    soft_ready = 1'b0;
    snr_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    #10;

    // Sample every output, then set the next input bit, while both clocks are low
    for (cycle = 0; cycle < cycles; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        shifted_in[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain] = shifted_in[chain][cycle];
      end
      #5;
      clk = 1'b1;
      pclk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
      if ((cycle + 1) % 500 == 0)
        $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Compare each output with its input, delayed by the chain's length
    failed = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      unknowns = 0;
      first_bad = -1;
      for (index = chain_length[chain]; index < cycles; index++) begin
        if ($isunknown(shifted_out[chain][index]))
          unknowns++;
        if (shifted_out[chain][index] !== (shifted_in[chain][index - chain_length[chain]] ^ chain_polarity[chain])) begin
          mismatches++;
          if (first_bad < 0)
            first_bad = index;
        end
      end
      if (mismatches == 0) begin
        $display("scan_shift: chain %0d length %0d inverted %0d checked %0d bits PASS", chain, chain_length[chain],
                 chain_polarity[chain], cycles - chain_length[chain]);
      end else begin
        failed++;
        found_delay = matching_delay(chain, cycles, found_polarity);
        $display("scan_shift: chain %0d length %0d inverted %0d checked %0d bits FAIL: %0d wrong, %0d unknown, first at cycle %0d",
                 chain, chain_length[chain], chain_polarity[chain], cycles - chain_length[chain], mismatches, unknowns,
                 first_bad);
        if (found_delay > 0)
          $display("scan_shift: chain %0d output repeats its input after %0d cycles, inverted %0d", chain, found_delay,
                   found_polarity);
        else
          $display("scan_shift: chain %0d output repeats its input at no delay", chain);
      end
    end

    $display("scan_shift: %0d chains, %0d passed, %0d failed", CHAINS, CHAINS - failed, failed);
    if (failed) begin
      $error("scan_shift: chains failed: %0d", failed);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
