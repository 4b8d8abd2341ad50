// Reciprocal unit testbench

module reciprocal_tb;

  localparam int LATENCY = 10;

  logic        clk = 1'b0;
  logic        in_valid = 1'b0;
  logic [39:0] in_value = '0;
  logic        out_valid;
  logic [16:0] out_mantissa;
  logic [5:0]  out_exponent;
  logic        out_zero;

  naiad_reciprocal dut (
    .clk          (clk),
    .in_valid     (in_valid),
    .in_value     (in_value),
    .out_valid    (out_valid),
    .out_mantissa (out_mantissa),
    .out_exponent (out_exponent),
    .out_zero     (out_zero)
  );

  always #1 clk = !clk;

  // Expected values per the specification's recip(n)
  function automatic logic [23:0] expected(input logic [39:0] n);
    int          e;
    logic [63:0] m;
    logic [63:0] r;

    e = 0;
    for (int i = 0; i < 40; i++) begin
      if (n[i]) begin
        e = i;
      end
    end
    if (e >= 15) begin
      m = 64'(n) >> (e - 15);
    end else begin
      m = 64'(n) << (15 - e);
    end
    r = (64'd1 << 31) / m;
    expected = {(n == 0), 6'(e), 17'(r)};
  endfunction

  logic [23:0] queue [$];
  int          checked = 0;
  int          errors = 0;
  int          corrupt;

  // Compare every output against the queued expectation
  always @(posedge clk) begin
    logic [23:0] want;
    logic [23:0] got;

    if (out_valid === 1'b1) begin
      want = queue.pop_front();
      got = {out_zero, out_exponent, out_mantissa};
      if (want[23]) begin
        got[22:0] = want[22:0];
      end
      if (corrupt != 0 && checked == corrupt) begin
        want = want ^ 24'd1;
      end
      if (got !== want) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR reciprocal: got %h want %h", got, want);
        end
      end
      checked++;
    end
  end

  task automatic send(input logic [39:0] value);
    in_valid <= 1'b1;
    in_value <= value;
    queue.push_back(expected(value));
    @(posedge clk);
  endtask

  initial begin
    logic [39:0] value;
    int          shift;

    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    repeat (LATENCY + 2) @(posedge clk);

    // Step through every mantissa at a random exponent
    $display("reciprocal: every mantissa");
    for (int m = 32768; m < 65536; m++) begin
      shift = $urandom_range(0, 24);
      value = 40'(m) << shift;
      if (shift > 0 && $urandom_range(0, 1) == 1) begin
        value = value | 40'($urandom_range(0, (1 << shift) - 1));
      end
      send(value);
    end

    // Try small values, powers of two and random words
    $display("reciprocal: small, powers of two and random values");
    for (int n = 0; n < 4096; n++) begin
      send(40'(n));
    end
    for (int e = 0; e < 40; e++) begin
      send(40'd1 << e);
      send((40'd1 << e) - 1);
      send((40'd1 << e) + 1);
    end
    send('1);
    for (int n = 0; n < 20000; n++) begin
      value = {$urandom(), $urandom()};
      value = value >> $urandom_range(0, 39);
      send(value);
      if ($urandom_range(0, 7) == 0) begin
        in_valid <= 1'b0;
        @(posedge clk);
      end
    end
    in_valid <= 1'b0;

    repeat (LATENCY + 4) @(posedge clk);
    if (queue.size() != 0) begin
      errors++;
      $display("ERROR reciprocal: %0d results missing", queue.size());
    end
    $display("reciprocal: %0d checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
