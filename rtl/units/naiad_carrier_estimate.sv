// Carrier pilot ratios and preamble inverse

module naiad_carrier_estimate (
  input  logic               clk,
  input  logic               rst,

  // Pass control
  input  logic               pass_start,
  input  logic               preamble_pass,

  // Pilot or preamble bin, sign already applied to the value
  input  logic               in_valid,
  input  logic signed [16:0] in_real,
  input  logic signed [16:0] in_imag,
  input  logic signed [13:0] in_inverse_real,
  input  logic signed [13:0] in_inverse_imag,

  // Pilot table reads for the interpolation
  input  logic [3:0]         below_index,
  input  logic [3:0]         above_index,
  output logic [63:0]        below_entry,
  output logic [63:0]        above_entry,
  output logic [3:0]         inverse_count,

  // Bit table read for the commit copy
  output logic               table_read,
  output logic [6:0]         table_read_bin,

  // Preamble result
  output logic               write_valid,
  output logic [6:0]         write_bin,
  output logic [27:0]        write_estimate,
  output logic [27:0]        write_inverse
);

  localparam int ENTRIES = 13;

  function automatic logic signed [15:0] sat16(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      sat16 = 16'sh7fff;
    end else if (value < -48'sd32768) begin
      sat16 = 16'sh8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic signed [13:0] sat14(input logic signed [47:0] value);
    if (value > 48'sd8191) begin
      sat14 = 14'sh1fff;
    end else if (value < -48'sd8192) begin
      sat14 = 14'sh2000;
    end else begin
      sat14 = value[13:0];
    end
  endfunction

  // Entry layout: bits 31:0 the ratio or preamble estimate, bits 63:32 the inverse
  logic [63:0] table_entry [ENTRIES];

  // Form the pilot products
  logic               product_valid;
  logic signed [30:0] product_rr;
  logic signed [30:0] product_ii;
  logic signed [30:0] product_ri;
  logic signed [30:0] product_ir;
  logic signed [13:0] estimate_real;
  logic signed [13:0] estimate_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_rr <= in_real * in_inverse_real;
    product_ii <= in_imag * in_inverse_imag;
    product_ri <= in_real * in_inverse_imag;
    product_ir <= in_imag * in_inverse_real;
    estimate_real <= sat14(48'(in_real));
    estimate_imag <= sat14(48'(in_imag));
  end

  // Round the ratio, or take the preamble estimate
  logic signed [31:0] ratio_real_sum;
  logic signed [31:0] ratio_imag_sum;
  logic signed [15:0] value_real_next;
  logic signed [15:0] value_imag_next;

  assign ratio_real_sum = 32'(product_rr) - 32'(product_ii) + 32'sd16;
  assign ratio_imag_sum = 32'(product_ri) + 32'(product_ir) + 32'sd16;

  always_comb begin
    if (preamble_pass) begin
      value_real_next = 16'(estimate_real);
      value_imag_next = 16'(estimate_imag);
    end else begin
      value_real_next = sat16(48'(ratio_real_sum >>> 5));
      value_imag_next = sat16(48'(ratio_imag_sum >>> 5));
    end
  end

  logic               value_valid;
  logic signed [15:0] value_real;
  logic signed [15:0] value_imag;
  logic [3:0]         write_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    value_real <= value_real_next;
    value_imag <= value_imag_next;
  end

  // Keep each value in the table until its inverse is formed
  always_ff @(posedge clk) begin
    if (pass_start) begin
      write_index <= '0;
    end else if (value_valid) begin
      write_index <= (write_index == 4'(ENTRIES - 1)) ? '0 : write_index + 4'd1;
    end
  end

  // Square the magnitude
  logic        square_valid;
  logic [31:0] square_real;
  logic [31:0] square_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= value_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_real <= 32'(value_real * value_real);
    square_imag <= 32'(value_imag * value_imag);
  end

  logic        norm_valid;
  logic [32:0] norm;

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    norm <= {1'b0, square_real} + {1'b0, square_imag};
  end

  // Reciprocal of the squared magnitude
  logic        recip_valid;
  logic [16:0] recip_mantissa;
  logic [5:0]  recip_exponent;
  logic        recip_zero;

  naiad_reciprocal u_reciprocal (
    .clk          (clk),
    .in_valid     (norm_valid),
    .in_value     (40'(norm)),
    .out_valid    (recip_valid),
    .out_mantissa (recip_mantissa),
    .out_exponent (recip_exponent),
    .out_zero     (recip_zero)
  );

  // Fetch the value that matches the next reciprocal
  logic [3:0] read_index;
  logic [3:0] read_index_next;
  logic [3:0] fetch_index;
  logic [6:0] read_bin;

  assign read_index_next = (read_index == 4'(ENTRIES - 1)) ? '0 : read_index + 4'd1;
  assign fetch_index = recip_valid ? read_index_next : read_index;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      read_index <= '0;
      read_bin <= 7'd4;
    end else if (recip_valid) begin
      read_index <= read_index_next;
      read_bin <= read_bin + 7'd1;
    end
  end

  logic [31:0]        fetch_word;
  logic signed [15:0] fetched_real;
  logic signed [13:0] fetched_imag;
  logic signed [16:0] fetched_conj_imag;

  // Indices past the last pilot never occur; read them as zero rather than unknown
  assign fetch_word = (fetch_index < 4'(ENTRIES)) ? table_entry[fetch_index][31:0] : '0;

  always_ff @(posedge clk) begin
    fetched_real <= fetch_word[15:0];
    fetched_imag <= fetch_word[29:16];
    fetched_conj_imag <= -17'(signed'(fetch_word[31:16]));
  end

  // Multiply the conjugate by the reciprocal
  logic               scale_valid;
  logic               scale_zero;
  logic [5:0]         scale_exponent;
  logic [3:0]         scale_index;
  logic [6:0]         scale_bin;
  logic [27:0]        scale_estimate;
  logic signed [33:0] scale_real;
  logic signed [33:0] scale_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= recip_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_zero <= recip_zero;
    scale_exponent <= recip_exponent;
    scale_index <= read_index;
    scale_bin <= read_bin;
    scale_estimate <= {fetched_imag, fetched_real[13:0]};
    scale_real <= fetched_real * signed'({1'b0, recip_mantissa});
    scale_imag <= fetched_conj_imag * signed'({1'b0, recip_mantissa});
  end

  // Shift by the exponent, keeping one bit below the rounding point
  logic signed [47:0] shifted_real;
  logic signed [47:0] shifted_imag;

  always_comb begin
    if (preamble_pass) begin
      shifted_real = (48'(scale_real) <<< 4) >>> scale_exponent;
      shifted_imag = (48'(scale_imag) <<< 4) >>> scale_exponent;
    end else begin
      shifted_real = (48'(scale_real) <<< 13) >>> scale_exponent;
      shifted_imag = (48'(scale_imag) <<< 13) >>> scale_exponent;
    end
  end

  logic               shift_valid;
  logic               shift_zero;
  logic [3:0]         shift_index;
  logic [6:0]         shift_bin;
  logic [27:0]        shift_estimate;
  logic signed [17:0] shift_real;
  logic signed [17:0] shift_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    shift_zero <= scale_zero;
    shift_index <= scale_index;
    shift_bin <= scale_bin;
    shift_estimate <= scale_estimate;
    shift_real <= clamp18(shifted_real);
    shift_imag <= clamp18(shifted_imag);
  end

  function automatic logic signed [17:0] clamp18(input logic signed [47:0] value);
    if (value > 48'sd131071) begin
      clamp18 = 18'sh1ffff;
    end else if (value < -48'sd131072) begin
      clamp18 = 18'sh20000;
    end else begin
      clamp18 = value[17:0];
    end
  endfunction

  // Round and saturate the inverse
  logic signed [18:0] rounded_real;
  logic signed [18:0] rounded_imag;
  logic signed [15:0] inverse_real;
  logic signed [15:0] inverse_imag;

  assign rounded_real = (19'(shift_real) + 19'sd1) >>> 1;
  assign rounded_imag = (19'(shift_imag) + 19'sd1) >>> 1;

  always_comb begin
    if (shift_zero) begin
      inverse_real = '0;
      inverse_imag = '0;
    end else if (preamble_pass) begin
      inverse_real = 16'(sat14(48'(rounded_real)));
      inverse_imag = 16'(sat14(48'(rounded_imag)));
    end else begin
      inverse_real = sat16(48'(rounded_real));
      inverse_imag = sat16(48'(rounded_imag));
    end
  end

  // Write the pilot table
  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (value_valid && write_index == 4'(j)) begin
        table_entry[j][31:0] <= {value_imag, value_real};
      end
      if (shift_valid && !preamble_pass && shift_index == 4'(j)) begin
        table_entry[j][63:32] <= {inverse_imag, inverse_real};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      inverse_count <= '0;
    end else if (shift_valid && !preamble_pass) begin
      inverse_count <= inverse_count + 4'd1;
    end
  end

  assign below_entry = (below_index < 4'(ENTRIES)) ? table_entry[below_index] : '0;
  assign above_entry = (above_index < 4'(ENTRIES)) ? table_entry[above_index] : '0;

  // Read the pending entry one stage ahead of the write
  assign table_read = scale_valid && preamble_pass;
  assign table_read_bin = scale_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= shift_valid && preamble_pass;
    end
  end

  always_ff @(posedge clk) begin
    write_bin <= shift_bin;
    write_estimate <= shift_estimate;
    write_inverse <= {inverse_imag[13:0], inverse_real[13:0]};
  end

endmodule
