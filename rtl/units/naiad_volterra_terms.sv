// Volterra term generators and term lines

module naiad_volterra_terms #(
  parameter int KERNEL_COUNT = 16
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         sample_valid,
  input  logic [11:0]                  sample_data,
  input  logic                         copy_valid,
  input  logic                         line_valid,

  output logic [KERNEL_COUNT-1:0][15:0] terms
);

  // Kernel order
  localparam int LINEAR = 0;
  localparam int SQUARE = 1;
  localparam int CROSS = 2;
  localparam int CUBE = 3;
  localparam int CROSS_TWO = 4;

  function automatic int kernel_kind(input int index);
    case (index)
      6, 7, 11, 16: kernel_kind = SQUARE;
      8, 14, 17: kernel_kind = CROSS;
      9, 10, 15, 18: kernel_kind = CUBE;
      19: kernel_kind = CROSS_TWO;
      default: kernel_kind = LINEAR;
    endcase
  endfunction

  // Delay of the term's newest sample: x[n-tap]
  function automatic int kernel_tap(input int index);
    case (index)
      6, 8, 9, 19: kernel_tap = 0;
      7, 10, 14: kernel_tap = 1;
      11, 15, 17: kernel_tap = 2;
      16, 18: kernel_tap = 3;
      12: kernel_tap = 6;
      13: kernel_tap = 7;
      default: kernel_tap = index;
    endcase
  endfunction

  function automatic int line_depth(input int kind);
    line_depth = 0;
    for (int i = 0; i < KERNEL_COUNT; i++) begin
      if (kernel_kind(i) == kind && kernel_tap(i) >= line_depth) begin
        line_depth = kernel_tap(i) + 1;
      end
    end
  endfunction

  localparam int LINEAR_DEPTH = line_depth(LINEAR);
  localparam int SQUARE_DEPTH = line_depth(SQUARE);
  localparam int CROSS_DEPTH = line_depth(CROSS);
  localparam int CUBE_DEPTH = line_depth(CUBE);
  localparam int CROSS_TWO_DEPTH = line_depth(CROSS_TWO);

  if (KERNEL_COUNT < 12 || KERNEL_COUNT > 20) begin : g_kernel_range
    $error("naiad_volterra_terms: KERNEL_COUNT %0d outside 12 to 20", KERNEL_COUNT);
  end

  // Newest samples x[n], x[n-1] and, for x0 x2, x[n-2]
  localparam int RECENT_DEPTH = (CROSS_TWO_DEPTH > 0) ? 3 : 2;

  logic signed [11:0] recent [RECENT_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < RECENT_DEPTH; k++) begin
        recent[k] <= '0;
      end
    end else if (sample_valid) begin
      recent[0] <= sample_data;
      for (int k = 1; k < RECENT_DEPTH; k++) begin
        recent[k] <= recent[k-1];
      end
    end
  end

  // Products with the rounding constant of rnd(x, 7); the dropped bits are not kept
  logic signed [23:0] square_full;
  logic signed [23:0] cross_full;
  logic signed [16:0] square_product;
  logic signed [16:0] cross_product;

  assign square_full = recent[0] * recent[0] + 24'sd64;
  assign cross_full = recent[0] * recent[1] + 24'sd64;

  always_ff @(posedge clk) begin
    square_product <= square_full[23:7];
    cross_product <= cross_full[23:7];
  end

  // Saturate to 16 bits after dropping the rounded bits
  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -17'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic signed [15:0] square_term;
  logic signed [15:0] cross_term;
  logic signed [11:0] sample_copy;

  always_ff @(posedge clk) begin
    square_term <= saturate(square_product);
    cross_term <= saturate(cross_product);
  end

  always_ff @(posedge clk) begin
    if (copy_valid) begin
      sample_copy <= recent[0];
    end
  end

  // Cube from the rounded and saturated square
  logic signed [27:0] cube_full;
  logic signed [16:0] cube_product;
  logic signed [15:0] square_delayed;
  logic signed [15:0] cross_delayed;

  assign cube_full = square_term * sample_copy + 28'sd1024;

  always_ff @(posedge clk) begin
    cube_product <= cube_full[27:11];
    square_delayed <= square_term;
    cross_delayed <= cross_term;
  end

  // Term lines, all shifted together so that they hold one sample's terms for two cycles
  logic signed [11:0] linear_line [LINEAR_DEPTH];
  logic signed [15:0] square_line [SQUARE_DEPTH];
  logic signed [15:0] cross_line [CROSS_DEPTH];
  logic signed [15:0] cube_line [CUBE_DEPTH];
  logic signed [15:0] cross_two_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < LINEAR_DEPTH; k++) begin
        linear_line[k] <= '0;
      end
      for (int k = 0; k < SQUARE_DEPTH; k++) begin
        square_line[k] <= '0;
      end
      for (int k = 0; k < CROSS_DEPTH; k++) begin
        cross_line[k] <= '0;
      end
      for (int k = 0; k < CUBE_DEPTH; k++) begin
        cube_line[k] <= '0;
      end
    end else if (line_valid) begin
      linear_line[0] <= sample_copy;
      square_line[0] <= square_delayed;
      cross_line[0] <= cross_delayed;
      cube_line[0] <= saturate(cube_product);
      for (int k = 1; k < LINEAR_DEPTH; k++) begin
        linear_line[k] <= linear_line[k-1];
      end
      for (int k = 1; k < SQUARE_DEPTH; k++) begin
        square_line[k] <= square_line[k-1];
      end
      for (int k = 1; k < CROSS_DEPTH; k++) begin
        cross_line[k] <= cross_line[k-1];
      end
      for (int k = 1; k < CUBE_DEPTH; k++) begin
        cube_line[k] <= cube_line[k-1];
      end
    end
  end

  // Cross term x0 x2, only at 20 kernels
  if (CROSS_TWO_DEPTH > 0) begin : g_cross_two
    logic signed [23:0] cross_two_full;
    logic signed [16:0] cross_two_product;
    logic signed [15:0] cross_two_term;
    logic signed [15:0] cross_two_delayed;

    assign cross_two_full = recent[0] * recent[RECENT_DEPTH-1] + 24'sd64;

    always_ff @(posedge clk) begin
      cross_two_product <= cross_two_full[23:7];
      cross_two_term <= saturate(cross_two_product);
      cross_two_delayed <= cross_two_term;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        cross_two_line <= '0;
      end else if (line_valid) begin
        cross_two_line <= cross_two_delayed;
      end
    end
  end else begin : g_no_cross_two
    assign cross_two_line = '0;
  end

  // Terms in kernel order; a linear term is x * 16
  for (genvar i = 0; i < KERNEL_COUNT; i++) begin : g_term
    if (kernel_kind(i) == LINEAR) begin : g_linear
      assign terms[i] = {linear_line[kernel_tap(i)], 4'b0000};
    end else if (kernel_kind(i) == SQUARE) begin : g_square
      assign terms[i] = square_line[kernel_tap(i)];
    end else if (kernel_kind(i) == CROSS) begin : g_cross
      assign terms[i] = cross_line[kernel_tap(i)];
    end else if (kernel_kind(i) == CUBE) begin : g_cube
      assign terms[i] = cube_line[kernel_tap(i)];
    end else begin : g_cross_two_term
      assign terms[i] = cross_two_line;
    end
  end

endmodule
