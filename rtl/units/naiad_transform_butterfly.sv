// Transform butterfly lane

module naiad_transform_butterfly (
  input  logic        clk,

  // Operands, {imag, real}, and mode of the pass
  input  logic [31:0] first,
  input  logic [31:0] second,
  input  logic [31:0] twiddle,
  input  logic        inverse,
  input  logic        split,
  input  logic        self_pair,
  input  logic        zero_first,

  // Results of the last stage, not registered
  output logic [31:0] top,
  output logic [31:0] bottom
);

  // Operand selection
  logic signed [15:0] first_real;
  logic signed [15:0] first_imag;
  logic signed [15:0] second_real;
  logic signed [15:0] second_imag;

  always_comb begin
    first_real = first[15:0];
    first_imag = first[31:16];
    if (self_pair) begin
      first_real = second[15:0];
      first_imag = second[31:16];
    end
    if (zero_first) begin
      first_real = '0;
      first_imag = '0;
    end
  end

  assign second_real = second[15:0];
  assign second_imag = second[31:16];

  // Sum and difference, with the second operand conjugated in split passes
  logic signed [16:0] sum_real_a;
  logic signed [16:0] sum_imag_a;
  logic signed [16:0] difference_real_a;
  logic signed [16:0] difference_imag_a;

  always_ff @(posedge clk) begin
    sum_real_a <= first_real + second_real;
    difference_real_a <= first_real - second_real;
    if (split) begin
      sum_imag_a <= first_imag - second_imag;
      difference_imag_a <= first_imag + second_imag;
    end else begin
      sum_imag_a <= first_imag + second_imag;
      difference_imag_a <= first_imag - second_imag;
    end
  end

  // Twiddle factor, parts exchanged in split passes
  logic signed [15:0] factor_x_a;
  logic signed [15:0] factor_y_a;
  logic               conjugate_a;
  logic               split_a;
  logic               shift14_a;
  logic               self_pair_a;

  always_ff @(posedge clk) begin
    factor_x_a <= split ? twiddle[31:16] : twiddle[15:0];
    factor_y_a <= split ? twiddle[15:0] : twiddle[31:16];
    conjugate_a <= inverse ^ split;
    split_a <= split;
    shift14_a <= inverse & !split;
    self_pair_a <= self_pair;
  end

  // Partial products
  logic signed [32:0] product_1;
  logic signed [32:0] product_2;
  logic signed [32:0] product_3;
  logic signed [32:0] product_4;
  logic signed [16:0] sum_real_m;
  logic signed [16:0] sum_imag_m;
  logic               conjugate_m;
  logic               split_m;
  logic               shift14_m;
  logic               self_pair_m;

  always_ff @(posedge clk) begin
    product_1 <= difference_real_a * factor_x_a;
    product_2 <= difference_imag_a * factor_y_a;
    product_3 <= difference_real_a * factor_y_a;
    product_4 <= difference_imag_a * factor_x_a;
    sum_real_m <= sum_real_a;
    sum_imag_m <= sum_imag_a;
    conjugate_m <= conjugate_a;
    split_m <= split_a;
    shift14_m <= shift14_a;
    self_pair_m <= self_pair_a;
  end

  // Complex product
  logic signed [33:0] product_real;
  logic signed [33:0] product_imag;
  logic signed [16:0] sum_real_p;
  logic signed [16:0] sum_imag_p;
  logic               split_p;
  logic               shift14_p;
  logic               self_pair_p;

  always_ff @(posedge clk) begin
    if (conjugate_m) begin
      product_real <= product_1 + product_2;
      product_imag <= product_4 - product_3;
    end else begin
      product_real <= product_1 - product_2;
      product_imag <= product_4 + product_3;
    end
    sum_real_p <= sum_real_m;
    sum_imag_p <= sum_imag_m;
    split_p <= split_m;
    shift14_p <= shift14_m;
    self_pair_p <= self_pair_m;
  end

  // Round, shift and saturate one part: (+-sum * 2^14 +- product + half) >> shift
  function automatic logic [15:0] finish(
    input logic signed [16:0] sum_part,
    input logic               use_sum,
    input logic               negate_sum,
    input logic signed [33:0] product_part,
    input logic               use_product,
    input logic               negate_product,
    input logic               shift14
  );
    logic [34:0] sum_term;
    logic [34:0] product_term;
    logic [34:0] constant;
    logic [34:0] total;
    logic [20:0] shifted;
    sum_term = '0;
    if (use_sum) begin
      sum_term = {{4{sum_part[16]}}, sum_part, 14'd0} ^ {35{negate_sum}};
    end
    product_term = '0;
    if (use_product) begin
      product_term = {product_part[33], product_part} ^ {35{negate_product}};
    end
    constant = shift14 ? 35'd8192 : 35'd16384;
    constant = constant + 35'(use_sum & negate_sum) + 35'(use_product & negate_product);
    total = sum_term + product_term + constant;
    shifted = shift14 ? total[34:14] : {total[34], total[34:15]};
    if (shifted[20:15] == {6{shifted[15]}}) begin
      finish = shifted[15:0];
    end else begin
      finish = shifted[20] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  // Outputs: DIF gives (sum, product), split gives (S + U, conj(S - U))
  logic [15:0] top_real;
  logic [15:0] top_imag;

  assign top_real = finish(sum_real_p, 1'b1, 1'b0, product_real, split_p, 1'b0, shift14_p);
  assign top_imag = finish(sum_imag_p, 1'b1, 1'b0, product_imag, split_p, 1'b0, shift14_p);
  assign top = self_pair_p ? 32'd0 : {top_imag, top_real};
  assign bottom[15:0] = finish(sum_real_p, split_p, 1'b0, product_real, 1'b1, split_p, shift14_p);
  assign bottom[31:16] = finish(sum_imag_p, split_p, split_p, product_imag, 1'b1, 1'b0, shift14_p);

endmodule
