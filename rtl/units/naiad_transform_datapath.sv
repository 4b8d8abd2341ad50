// Transform datapath

module naiad_transform_datapath
  import naiad_tables::*;
(
  input  logic             clk,

  // Read data of the four banks, and the set read in the previous cycle
  input  logic [3:0][63:0] bank_read_data,
  input  logic             capture_set,

  // Pass and cycle at the operand stage
  input  logic             operand_inverse,
  input  logic [2:0]       operand_pass,
  input  logic [4:0]       operand_cycle,

  // Pass and cycle at the last stage
  input  logic             finish_inverse,
  input  logic [2:0]       finish_pass,
  input  logic [4:0]       finish_cycle,

  // Words for banks 0 and 1 of the written set
  output logic [1:0][63:0] write_data,
  output logic [1:0][4:0]  write_address
);

  // Register the read words of one set
  logic [1:0][63:0] read_word;

  always_ff @(posedge clk) begin
    read_word[0] <= capture_set ? bank_read_data[2] : bank_read_data[0];
    read_word[1] <= capture_set ? bank_read_data[3] : bank_read_data[1];
  end

  // Decode the operand stage; stage 7 is the split pass of either direction
  logic [2:0]  operand_stage;
  logic        operand_split;
  logic        operand_swap;
  logic [4:0]  twiddle_index;
  logic [4:0]  operand_negated;
  logic [31:0] twiddle_0;
  logic [31:0] twiddle_1;

  assign operand_stage = operand_pass - {2'd0, operand_inverse};
  assign operand_split = operand_stage == 3'd7;
  assign operand_negated = 5'd0 - operand_cycle;
  assign twiddle_index = operand_cycle << operand_stage;

  always_comb begin
    if (operand_split) begin
      operand_swap = operand_inverse & operand_cycle[0];
    end else if (operand_stage == 3'd0) begin
      operand_swap = operand_cycle[0];
    end else if (operand_stage == 3'd6) begin
      operand_swap = 1'b0;
    end else begin
      operand_swap = ^operand_cycle;
    end
  end

  // Lane 0 takes W(j), lane 1 W(j + 32) in DIF passes; split passes take W256(u) and W256(64 - u)
  always_comb begin
    if (operand_split) begin
      if (operand_cycle == 5'd0) begin
        twiddle_0 = twiddle256(7'd64);
      end else begin
        twiddle_0 = twiddle256({2'b00, operand_cycle});
      end
      twiddle_1 = twiddle256({2'b01, operand_negated});
    end else begin
      twiddle_0 = twiddle128({1'b0, twiddle_index});
      if (operand_stage == 3'd6) begin
        twiddle_1 = twiddle128(6'd0);
      end else begin
        twiddle_1 = twiddle128({1'b1, twiddle_index});
      end
    end
  end

  // Two butterflies
  logic [63:0] lane_word_0;
  logic [63:0] lane_word_1;
  logic        self_pair;
  logic        zero_first;
  logic [31:0] top_0;
  logic [31:0] bottom_0;
  logic [31:0] top_1;
  logic [31:0] bottom_1;

  assign lane_word_0 = operand_swap ? read_word[1] : read_word[0];
  assign lane_word_1 = operand_swap ? read_word[0] : read_word[1];

  // Bins 0 and 64 pair with themselves, and reference bins 1 to 3 are zero
  assign self_pair = operand_split & (operand_cycle == 5'd0);
  assign zero_first = operand_split & operand_inverse & (operand_cycle[4:2] == 3'd0) & (operand_cycle[1:0] != 2'd0);

  naiad_transform_butterfly u_lane0 (
    .clk        (clk),
    .first      (lane_word_0[31:0]),
    .second     (lane_word_0[63:32]),
    .twiddle    (twiddle_0),
    .inverse    (operand_inverse),
    .split      (operand_split),
    .self_pair  (self_pair),
    .zero_first (zero_first),
    .top        (top_0),
    .bottom     (bottom_0)
  );

  naiad_transform_butterfly u_lane1 (
    .clk        (clk),
    .first      (lane_word_1[31:0]),
    .second     (lane_word_1[63:32]),
    .twiddle    (twiddle_1),
    .inverse    (operand_inverse),
    .split      (operand_split),
    .self_pair  (1'b0),
    .zero_first (1'b0),
    .top        (top_1),
    .bottom     (bottom_1)
  );

  // Decode the last stage
  logic [2:0] finish_stage;
  logic       finish_split;
  logic [4:0] finish_negated;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [4:0] address_a;
  logic [4:0] address_b;
  logic       finish_swap;

  assign finish_stage = finish_pass - {2'd0, finish_inverse};
  assign finish_split = finish_stage == 3'd7;
  assign finish_negated = 5'd0 - finish_cycle;

  // Pair the four results for the next pass
  always_comb begin
    if (finish_stage <= 3'd5) begin
      word_a = {top_1, top_0};
      word_b = {bottom_1, bottom_0};
    end else if ((finish_split & !finish_inverse) | (finish_cycle == 5'd0)) begin
      word_a = {bottom_0, top_0};
      word_b = {bottom_1, top_1};
    end else begin
      word_a = {bottom_1, top_0};
      word_b = {bottom_0, top_1};
    end
  end

  // Place both words in the layout that the next pass reads
  always_comb begin
    address_a = finish_cycle;
    address_b = finish_negated;
    finish_swap = 1'b0;
    case (finish_stage)
      3'd0: begin
        address_a = {1'b0, finish_cycle[4:1]};
        address_b = {1'b1, finish_cycle[4:1]};
        finish_swap = ^finish_cycle;
      end
      3'd1: begin
        address_a = {finish_cycle[4], 1'b0, finish_cycle[3:1]};
        address_b = {finish_cycle[4], 1'b1, finish_cycle[3:1]};
        finish_swap = ^finish_cycle;
      end
      3'd2: begin
        address_a = {finish_cycle[4:3], 1'b0, finish_cycle[2:1]};
        address_b = {finish_cycle[4:3], 1'b1, finish_cycle[2:1]};
        finish_swap = ^finish_cycle;
      end
      3'd3: begin
        address_a = {finish_cycle[4:2], 1'b0, finish_cycle[1]};
        address_b = {finish_cycle[4:2], 1'b1, finish_cycle[1]};
        finish_swap = ^finish_cycle;
      end
      3'd4: begin
        address_a = {finish_cycle[4:1], 1'b0};
        address_b = {finish_cycle[4:1], 1'b1};
        finish_swap = ^finish_cycle;
      end
      3'd5: begin
        address_b = finish_cycle;
      end
      3'd7: begin
        finish_swap = finish_inverse & finish_cycle[0];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    write_data[0] <= finish_swap ? word_b : word_a;
    write_data[1] <= finish_swap ? word_a : word_b;
    write_address[0] <= finish_swap ? address_b : address_a;
    write_address[1] <= finish_swap ? address_a : address_b;
  end

endmodule
