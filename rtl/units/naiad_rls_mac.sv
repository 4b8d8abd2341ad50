// RLS multiply-accumulate unit

module naiad_rls_mac (
  input  logic               clk,

  // Operand stage
  input  logic signed [31:0] operand_a,
  input  logic signed [31:0] operand_b,

  // Accumulate stage
  input  logic               accumulate,
  input  logic               accumulate_first,
  input  logic signed [63:0] preload,

  // Narrowing stages
  input  logic [2:0]         shift_select,
  input  logic               keep_wide,
  input  logic               subtract,
  input  logic signed [31:0] minuend,

  output logic signed [63:0] accumulator,
  output logic signed [31:0] result
);

  localparam logic [2:0] SHIFT_0 = 3'd0;
  localparam logic [2:0] SHIFT_8 = 3'd1;
  localparam logic [2:0] SHIFT_15 = 3'd2;
  localparam logic [2:0] SHIFT_16 = 3'd3;
  localparam logic [2:0] SHIFT_24 = 3'd4;
  localparam logic [2:0] SHIFT_32 = 3'd5;

  // Register operands
  logic signed [31:0] a_q;
  logic signed [31:0] b_q;

  always_ff @(posedge clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
  end

  // Form four 16 x 16 partial products
  logic signed [31:0] high_high;
  logic signed [32:0] high_low;
  logic signed [32:0] low_high;
  logic        [31:0] low_low;

  always_ff @(posedge clk) begin
    high_high <= $signed(a_q[31:16]) * $signed(b_q[31:16]);
    high_low <= $signed(a_q[31:16]) * $signed({1'b0, b_q[15:0]});
    low_high <= $signed({1'b0, a_q[15:0]}) * $signed(b_q[31:16]);
    low_low <= a_q[15:0] * b_q[15:0];
  end

  // Sum the partial products
  logic signed [63:0] product;

  always_ff @(posedge clk) begin
    product <= (64'(high_high) <<< 32)
             + (64'(high_low) <<< 16)
             + (64'(low_high) <<< 16)
             + $signed({32'd0, low_low});
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (accumulate) begin
      accumulator <= (accumulate_first ? preload : accumulator) + product;
    end
  end

  // Shift right and find whether the top bits are all sign
  logic signed [63:0] shifted;
  logic               fits;
  logic [63:0]        same_as_sign;

  assign same_as_sign = accumulator ^ {64{~accumulator[63]}};

  always_comb begin
    unique case (shift_select)
      SHIFT_0: begin
        shifted = accumulator;
        fits = &same_as_sign[63:31];
      end
      SHIFT_8: begin
        shifted = accumulator >>> 8;
        fits = &same_as_sign[63:39];
      end
      SHIFT_15: begin
        shifted = accumulator >>> 15;
        fits = &same_as_sign[63:46];
      end
      SHIFT_16: begin
        shifted = accumulator >>> 16;
        fits = &same_as_sign[63:47];
      end
      SHIFT_24: begin
        shifted = accumulator >>> 24;
        fits = &same_as_sign[63:55];
      end
      default: begin
        shifted = accumulator >>> 32;
        fits = &same_as_sign[63:63];
      end
    endcase
  end

  // Saturate to 32 bits, or keep 40 bits for the subtraction
  logic signed [39:0] narrowed;

  always_ff @(posedge clk) begin
    if (keep_wide || fits) begin
      narrowed <= shifted[39:0];
    end else if (accumulator[63]) begin
      narrowed <= -40'sd2147483648;
    end else begin
      narrowed <= 40'sd2147483647;
    end
  end

  // Subtract from the minuend and saturate
  logic signed [40:0] difference;

  assign difference = 41'(minuend) - 41'(narrowed);

  always_ff @(posedge clk) begin
    if (!subtract) begin
      result <= narrowed[31:0];
    end else if (difference > 41'sd2147483647) begin
      result <= 32'sh7fffffff;
    end else if (difference < -41'sd2147483648) begin
      result <= 32'sh80000000;
    end else begin
      result <= difference[31:0];
    end
  end

endmodule
