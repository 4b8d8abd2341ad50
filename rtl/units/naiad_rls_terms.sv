// RLS regression terms

module naiad_rls_terms #(
  parameter int KERNELS = naiad_pkg::KERNELS
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        flush,
  input  logic                        start,
  input  logic [95:0]                 samples,
  output logic [(KERNELS-1)*16-1:0]   terms
);

  localparam int ADAPTED = KERNELS - 1;

  localparam logic [1:0] LINEAR = 2'd0;
  localparam logic [1:0] PRODUCT = 2'd1;
  localparam logic [1:0] CUBE = 2'd2;

  // Kernel table of the specification
  function automatic logic [7:0] kernel(input int index);
    unique case (index)
      1: kernel = {LINEAR, 3'd1, 3'd1};
      2: kernel = {LINEAR, 3'd2, 3'd2};
      3: kernel = {LINEAR, 3'd3, 3'd3};
      4: kernel = {LINEAR, 3'd4, 3'd4};
      5: kernel = {LINEAR, 3'd5, 3'd5};
      6: kernel = {PRODUCT, 3'd0, 3'd0};
      7: kernel = {PRODUCT, 3'd1, 3'd1};
      8: kernel = {PRODUCT, 3'd0, 3'd1};
      9: kernel = {CUBE, 3'd0, 3'd0};
      10: kernel = {CUBE, 3'd1, 3'd1};
      11: kernel = {PRODUCT, 3'd2, 3'd2};
      12: kernel = {LINEAR, 3'd6, 3'd6};
      13: kernel = {LINEAR, 3'd7, 3'd7};
      14: kernel = {PRODUCT, 3'd1, 3'd2};
      15: kernel = {CUBE, 3'd2, 3'd2};
      16: kernel = {PRODUCT, 3'd3, 3'd3};
      17: kernel = {PRODUCT, 3'd2, 3'd3};
      18: kernel = {CUBE, 3'd3, 3'd3};
      default: kernel = {PRODUCT, 3'd0, 3'd2};
    endcase
  endfunction

  function automatic logic signed [11:0] sample(input logic [95:0] all, input logic [2:0] tap);
    sample = all[12*tap +: 12];
  endfunction

  // Step through the adapted kernels, one per cycle
  logic       running;
  logic [4:0] index;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      running <= 1'b0;
      index <= '0;
    end else if (start) begin
      running <= 1'b1;
      index <= 5'd1;
    end else if (running) begin
      if (index == 5'(ADAPTED)) begin
        running <= 1'b0;
      end
      index <= index + 5'd1;
    end
  end

  logic [7:0] entry;

  always_comb begin
    entry = '0;
    for (int i = 1; i < KERNELS; i++) begin
      if (index == 5'(i)) begin
        entry = kernel(i);
      end
    end
  end

  // Select the samples
  logic               stage1_valid;
  logic [1:0]         stage1_kind;
  logic [4:0]         stage1_index;
  logic signed [11:0] stage1_a;
  logic signed [11:0] stage1_b;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= running;
    end
    stage1_kind <= entry[7:6];
    stage1_index <= index;
    stage1_a <= sample(samples, entry[5:3]);
    stage1_b <= sample(samples, entry[2:0]);
  end

  // Multiply the pair
  logic               stage2_valid;
  logic [1:0]         stage2_kind;
  logic [4:0]         stage2_index;
  logic signed [11:0] stage2_a;
  logic signed [23:0] stage2_product;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
    stage2_kind <= stage1_kind;
    stage2_index <= stage1_index;
    stage2_a <= stage1_a;
    stage2_product <= stage1_a * stage1_b;
  end

  // Round and saturate the square or cross term
  logic signed [17:0] product_rounded;
  logic signed [15:0] product_term;

  assign product_rounded = 18'((25'(stage2_product) + 25'sd64) >>> 7);
  assign product_term = (product_rounded > 18'sd32767) ? 16'sh7fff : product_rounded[15:0];

  logic               stage3_valid;
  logic [1:0]         stage3_kind;
  logic [4:0]         stage3_index;
  logic signed [11:0] stage3_a;
  logic signed [15:0] stage3_term;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
    stage3_kind <= stage2_kind;
    stage3_index <= stage2_index;
    stage3_a <= stage2_a;
    if (stage2_kind == LINEAR) begin
      stage3_term <= 16'(stage2_a) <<< 4;
    end else begin
      stage3_term <= product_term;
    end
  end

  // Multiply by the sample again for a cube
  logic               stage4_valid;
  logic [1:0]         stage4_kind;
  logic [4:0]         stage4_index;
  logic signed [15:0] stage4_term;
  logic signed [27:0] stage4_product;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
    stage4_kind <= stage3_kind;
    stage4_index <= stage3_index;
    stage4_term <= stage3_term;
    stage4_product <= stage3_term * stage3_a;
  end

  // Round and saturate the cube, then store the term
  logic signed [17:0] cube_rounded;
  logic signed [15:0] cube_term;
  logic signed [15:0] final_term;

  assign cube_rounded = 18'((29'(stage4_product) + 29'sd1024) >>> 11);
  assign cube_term = (cube_rounded > 18'sd32767) ? 16'sh7fff
                   : (cube_rounded < -18'sd32768) ? 16'sh8000
                   : cube_rounded[15:0];
  assign final_term = (stage4_kind == CUBE) ? cube_term : stage4_term;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ADAPTED; i++) begin
      if (stage4_valid && stage4_index == 5'(i + 1)) begin
        terms[16*i +: 16] <= final_term;
      end
    end
  end

endmodule
