// Register file read hold under a gated read clock

`timescale 1ns / 1ps

module macro_gating_tb;

  localparam int DEPTH = 128;
  localparam int HOLD_CYCLES = 64;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic [63:0] read_data;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [63:0] write_data = '0;

  int errors = 0;
  int read_edges = 0;
  int write_edges = 0;

  always #0.625 clk = ~clk;

  sram_1r1w #(.DEPTH(DEPTH)) dut (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .write_mask   ({64{1'b1}})
  );

  // Count the edges that reach the macro's clock pins
  always @(posedge dut.g_128x64.u_macro.rclk) read_edges++;
  always @(posedge dut.g_128x64.u_macro.wclk) write_edges++;

  function automatic logic [63:0] pattern(int address);
    return {32'hA5C3_0000 | address, 32'h0F0F_0000 + address * 3};
  endfunction

  task automatic fail(string message);
    errors++;
    $display("FAIL: %s", message);
  endtask

  initial begin
    int edges;
    logic [63:0] held;

    // Fill every word; inputs change on the falling edge
    @(negedge clk);
    for (int address = 0; address < DEPTH; address++) begin
      write_enable = 1'b1;
      write_address = address;
      write_data = pattern(address);
      @(negedge clk);
    end
    write_enable = 1'b0;
    if (write_edges != DEPTH) fail($sformatf("%0d write clock edges for %0d writes", write_edges, DEPTH));

    // Read one word
    read_enable = 1'b1;
    read_address = 7'd42;
    @(negedge clk);
    read_enable = 1'b0;
    if (read_data !== pattern(42)) fail($sformatf("word 42 reads %h", read_data));
    held = read_data;

    // Idle reads with a moving address, and writes to the held word: the data must hold and the read clock stay still
    edges = read_edges;
    for (int cycle = 0; cycle < HOLD_CYCLES; cycle++) begin
      read_address = cycle;
      write_enable = cycle % 2;
      write_address = 7'd42;
      write_data = ~pattern(cycle);
      @(negedge clk);
      if (read_data !== held) fail($sformatf("read data changed to %h in idle cycle %0d", read_data, cycle));
    end
    write_enable = 1'b0;
    if (read_edges != edges)
      fail($sformatf("%0d read clock edges in %0d cycles with the read enable low", read_edges - edges, HOLD_CYCLES));

    // The next enabled read takes the new word
    read_enable = 1'b1;
    read_address = 7'd42;
    @(negedge clk);
    read_enable = 1'b0;
    if (read_data !== ~pattern(HOLD_CYCLES - 1)) fail($sformatf("word 42 reads %h after the idle cycles", read_data));

    // Scan shift opens both gates
    scan_en = 1'b1;
    edges = read_edges;
    repeat (8) @(negedge clk);
    if (read_edges - edges != 8) fail($sformatf("%0d read clock edges in 8 cycles of scan shift", read_edges - edges));
    scan_en = 1'b0;

    $display("macro_gating_tb: %0d read and %0d write clock edges in %0d cycles", read_edges, write_edges,
             DEPTH + HOLD_CYCLES + 11);
    if (errors == 0) $display("PASS: read data held for %0d idle cycles with no read clock edge", HOLD_CYCLES);
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
