// Volterra post-equalizer

module naiad_volterra
  import naiad_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [11:0] in_data,
  input  sample_tag_t in_tag,

  input  logic        weight_valid,
  input  logic [4:0]  weight_index,
  input  logic [15:0] weight_data,
  input  logic        weight_commit,
  input  logic [7:0]  weight_apply_window,
  input  logic        rls_restart,

  output logic        out_valid,
  output logic [15:0] out_data,
  output sample_tag_t out_tag,
  output logic        event_weights_late
);

  // Two products per multiplier and sample, ceil((KERNELS-1)/2) multipliers
  localparam int MULTIPLIERS = KERNELS / 2;
  localparam int GROUPS = (MULTIPLIERS + 3) / 4;

  // Stage valids; samples come at least two cycles apart
  logic [10:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[9:1], in_valid};
    end
  end

  // Run the datapath only while a sample is in flight
  logic busy;
  logic filter_clk;

  // Open the gate during reset from a flop, so that the raw reset reaches only flops
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= rst;
  end

  assign busy = gate_reset || in_valid || (valid != '0);

  clock_gate u_filter_gate (
    .clk      (clk),
    .enable   (busy),
    .scan_en  (scan_en),
    .gated_clk(filter_clk)
  );

  // Tags, each copy held for two cycles
  sample_tag_t tag0;
  sample_tag_t tag2;
  sample_tag_t tag4;
  sample_tag_t tag6;
  sample_tag_t tag8;

  always_ff @(posedge filter_clk) begin
    if (in_valid) begin
      tag0 <= in_tag;
    end
    if (valid[2]) begin
      tag2 <= tag0;
    end
    if (valid[4]) begin
      tag4 <= tag2;
    end
    if (valid[6]) begin
      tag6 <= tag4;
    end
    if (valid[8]) begin
      tag8 <= tag6;
    end
  end

  // Terms of one sample, held in cycles 5 and 6
  logic [KERNELS-1:0][15:0] terms;

  naiad_volterra_terms #(
    .KERNEL_COUNT(KERNELS)
  ) u_terms (
    .clk         (filter_clk),
    .rst         (rst),
    .sample_valid(in_valid),
    .sample_data (in_data),
    .copy_valid  (valid[2]),
    .line_valid  (valid[4]),
    .terms       (terms)
  );

  // Weights switch as the window's first sample enters the products
  logic [KERNELS-1:1][15:0] weights;

  naiad_volterra_weights #(
    .KERNEL_COUNT(KERNELS)
  ) u_weights (
    .clk                (clk),
    .gated_clk          (filter_clk),
    .rst                (rst),
    .weight_valid       (weight_valid),
    .weight_index       (weight_index),
    .weight_data        (weight_data),
    .weight_commit      (weight_commit),
    .weight_apply_window(weight_apply_window),
    .rls_restart        (rls_restart),
    .window_start       (valid[4] && tag2.window_start),
    .window_count       (tag2.window_count),
    .weights            (weights),
    .event_weights_late (event_weights_late)
  );

  // Operands: kernels 1 to MULTIPLIERS in cycle 5, the rest in cycle 6
  logic signed [15:0] operand_term [MULTIPLIERS];
  logic signed [15:0] operand_weight [MULTIPLIERS];

  for (genvar j = 0; j < MULTIPLIERS; j++) begin : g_operand
    if (1 + j + MULTIPLIERS < KERNELS) begin : g_two
      always_ff @(posedge filter_clk) begin
        if (valid[6]) begin
          operand_term[j] <= terms[1 + j + MULTIPLIERS];
          operand_weight[j] <= weights[1 + j + MULTIPLIERS];
        end else begin
          operand_term[j] <= terms[1 + j];
          operand_weight[j] <= weights[1 + j];
        end
      end
    end else begin : g_one
      always_ff @(posedge filter_clk) begin
        operand_term[j] <= valid[6] ? 16'sd0 : terms[1 + j];
        operand_weight[j] <= weights[1 + j];
      end
    end
  end

  // Kernel products
  logic signed [31:0] product [MULTIPLIERS];

  always_ff @(posedge filter_clk) begin
    for (int j = 0; j < MULTIPLIERS; j++) begin
      product[j] <= operand_term[j] * operand_weight[j];
    end
  end

  // Partial sums of up to four products
  logic signed [33:0] group [GROUPS];

  always_ff @(posedge filter_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic signed [33:0] sum;
      sum = '0;
      for (int j = 4 * g; j < 4 * g + 4 && j < MULTIPLIERS; j++) begin
        sum = sum + 34'(product[j]);
      end
      group[g] <= sum;
    end
  end

  // x[n] for the fixed tap, held in cycles 7 and 8
  logic signed [11:0] fixed_sample;

  always_ff @(posedge filter_clk) begin
    if (valid[6]) begin
      fixed_sample <= terms[0][15:4];
    end
  end

  // Sum of both halves on phi[0] * 2^12 with the rounding constant
  logic signed [37:0] group_sum;
  logic signed [37:0] accumulator;

  always_comb begin
    group_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_sum = group_sum + 38'(group[g]);
    end
  end

  always_ff @(posedge filter_clk) begin
    if (valid[8]) begin
      accumulator <= {{10{fixed_sample[11]}}, fixed_sample, 16'h0800} + group_sum;
    end else if (valid[9]) begin
      accumulator <= accumulator + group_sum;
    end
  end

  // Output y[n] = sat16(accumulator >> 12)
  logic signed [25:0] output_wide;

  assign output_wide = accumulator[37:12];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[10];
    end
  end

  always_ff @(posedge filter_clk) begin
    if (valid[10]) begin
      if (output_wide > 26'sd32767) begin
        out_data <= 16'h7fff;
      end else if (output_wide < -26'sd32768) begin
        out_data <= 16'h8000;
      end else begin
        out_data <= output_wide[15:0];
      end
      out_tag <= tag8;
    end
  end

endmodule
