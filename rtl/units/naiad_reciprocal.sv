// Reciprocal mantissa and exponent

module naiad_reciprocal (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [39:0] in_value,
  output logic        out_valid,
  output logic [16:0] out_mantissa,
  output logic [5:0]  out_exponent,
  output logic        out_zero
);

  // Quotient bits below the leading one, two restoring steps per stage
  localparam int STEPS = 15;
  localparam int STEPS_PER_STAGE = 2;
  localparam int STAGES = (STEPS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;

  // Find the leading one
  logic [5:0] leading;

  always_comb begin
    leading = '0;
    for (int i = 0; i < 40; i++) begin
      if (in_value[i]) begin
        leading = 6'(i);
      end
    end
  end

  logic        found_valid;
  logic        found_zero;
  logic [5:0]  found_exponent;
  logic [39:0] found_value;

  always_ff @(posedge clk) begin
    found_valid <= in_valid;
    found_zero <= in_value == '0;
    found_exponent <= leading;
    found_value <= in_value;
  end

  // Normalize to a 16-bit mantissa in [2^15, 2^16)
  logic [54:0] widened;

  assign widened = {found_value, 15'd0} >> found_exponent;

  logic        norm_valid;
  logic        norm_zero;
  logic [5:0]  norm_exponent;
  logic [15:0] norm_mantissa;

  always_ff @(posedge clk) begin
    norm_valid <= found_valid;
    norm_zero <= found_zero;
    norm_exponent <= found_exponent;
    norm_mantissa <= widened[15:0];
  end

  // The top quotient bit is one, leaving 2^16 - m as the first remainder
  logic [15:0] first_remainder;

  assign first_remainder = 16'(17'h10000 - {1'b0, norm_mantissa});

  // Restoring division, quotient bits 14 down to 0
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST = STEPS - 1 - s * STEPS_PER_STAGE;
    localparam int COUNT = (FIRST + 1 < STEPS_PER_STAGE) ? FIRST + 1 : STEPS_PER_STAGE;
    localparam int LOW = FIRST - COUNT + 1;

    logic        valid_in;
    logic        zero_in;
    logic [5:0]  exponent_in;
    logic [15:0] divisor_in;
    logic [15:0] remainder_in;
    logic [14:0] quotient_in;

    if (s == 0) begin : g_first
      assign valid_in = norm_valid;
      assign zero_in = norm_zero;
      assign exponent_in = norm_exponent;
      assign divisor_in = norm_mantissa;
      assign remainder_in = first_remainder;
      assign quotient_in = '0;
    end else begin : g_next
      assign valid_in = g_stage[s-1].valid_q;
      assign zero_in = g_stage[s-1].zero_q;
      assign exponent_in = g_stage[s-1].exponent_q;
      assign divisor_in = g_stage[s-1].g_carry.divisor_q;
      assign remainder_in = g_stage[s-1].g_carry.remainder_q;
      assign quotient_in = {g_stage[s-1].quotient_q, {(FIRST + 1){1'b0}}};
    end

    logic [15:0] remainder;
    logic [14:0] quotient;

    always_comb begin
      logic [16:0] doubled;
      logic [17:0] difference;

      remainder = remainder_in;
      quotient = quotient_in;
      for (int step = 0; step < COUNT; step++) begin
        doubled = {remainder, 1'b0};
        difference = {1'b0, doubled} - {2'b00, divisor_in};
        quotient[FIRST - step] = !difference[17];
        remainder = difference[17] ? doubled[15:0] : difference[15:0];
      end
    end

    logic          valid_q;
    logic          zero_q;
    logic [5:0]    exponent_q;
    logic [14:LOW] quotient_q;

    always_ff @(posedge clk) begin
      valid_q <= valid_in;
      zero_q <= zero_in;
      exponent_q <= exponent_in;
      quotient_q <= quotient[14:LOW];
    end

    if (s < STAGES - 1) begin : g_carry
      logic [15:0] divisor_q;
      logic [15:0] remainder_q;

      always_ff @(posedge clk) begin
        divisor_q <= divisor_in;
        remainder_q <= remainder;
      end
    end
  end

  // Only m = 2^15 gives an all-ones quotient, and its reciprocal is 2^16
  logic [14:0] quotient_final;
  logic        all_ones;

  assign quotient_final = g_stage[STAGES-1].quotient_q;
  assign all_ones = &quotient_final;

  assign out_valid = g_stage[STAGES-1].valid_q;
  assign out_zero = g_stage[STAGES-1].zero_q;
  assign out_exponent = g_stage[STAGES-1].exponent_q;
  assign out_mantissa = {all_ones, !all_ones, quotient_final & {15{!all_ones}}};

endmodule
