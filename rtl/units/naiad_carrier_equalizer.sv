// Carrier equalizer and demapper

module naiad_carrier_equalizer
  import naiad_tables::*;
(
  input  logic               clk,
  input  logic               rst,

  // Bin with its stored word
  input  logic               in_valid,
  input  logic [6:0]         in_bin,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  input  logic signed [13:0] in_estimate_real,
  input  logic signed [13:0] in_estimate_imag,
  input  logic signed [13:0] in_inverse_real,
  input  logic signed [13:0] in_inverse_imag,
  input  logic [2:0]         in_code,
  input  logic [6:0]         last_active_bin,

  // Pilot table
  output logic [3:0]         below_index,
  output logic [3:0]         above_index,
  input  logic [63:0]        below_entry,
  input  logic [63:0]        above_entry,

  // Soft-bit beat
  output logic               beat_valid,
  output logic               beat_last,
  output logic [29:0]        beat_data,

  // Reference value
  output logic               reference_valid,
  output logic [6:0]         reference_bin,
  output logic [31:0]        reference_data,

  // Error energy of a data bin
  output logic               energy_valid,
  output logic [6:0]         energy_bin,
  output logic [23:0]        energy
);

  typedef enum logic [2:0] {
    MODE_OFF,
    MODE_BPSK,
    MODE_QPSK,
    MODE_QAM16,
    MODE_QAM64,
    MODE_PILOT
  } mode_t;

  function automatic logic signed [15:0] sat16(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      sat16 = 16'sh7fff;
    end else if (value < -48'sd32768) begin
      sat16 = 16'sh8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic signed [4:0] sat5(input logic signed [19:0] value);
    if (value > 20'sd15) begin
      sat5 = 5'sh0f;
    end else if (value < -20'sd16) begin
      sat5 = 5'sh10;
    end else begin
      sat5 = value[4:0];
    end
  endfunction

  function automatic logic pilot_bin(input logic [6:0] bin);
    pilot_bin = 1'b0;
    for (int j = 0; j < 13; j++) begin
      if (bin == 7'(5 + 10 * j)) begin
        pilot_bin = 1'b1;
      end
    end
  endfunction

  function automatic logic pilot_negative(input logic [6:0] bin);
    pilot_negative = 1'b0;
    for (int j = 0; j < 13; j++) begin
      if (bin == 7'(5 + 10 * j)) begin
        pilot_negative = PILOT_NEGATIVE[j];
      end
    end
  endfunction

  // Pilot below the bin and the bin's offset from it
  function automatic logic [8:0] segment(input logic [6:0] bin);
    int below;
    int offset;

    below = (int'(bin) - 5) / 10;
    if (int'(bin) < 5) begin
      below = 0;
    end
    if (below > 11) begin
      below = 11;
    end
    offset = int'(bin) - (5 + 10 * below);
    segment = {4'(below), 5'(offset)};
  endfunction

  // Decode the active entry
  mode_t in_mode;

  always_comb begin
    if (pilot_bin(in_bin)) begin
      in_mode = MODE_PILOT;
    end else begin
      case (in_code)
        3'd1: in_mode = MODE_BPSK;
        3'd2: in_mode = MODE_QPSK;
        3'd4: in_mode = MODE_QAM16;
        3'd6: in_mode = MODE_QAM64;
        default: in_mode = MODE_OFF;
      endcase
    end
  end

  // Take pilot differences and the interpolation weight
  logic [8:0]         in_segment;
  logic signed [15:0] below_ratio_real;
  logic signed [15:0] below_ratio_imag;
  logic signed [15:0] below_inverse_real;
  logic signed [15:0] below_inverse_imag;
  logic signed [15:0] above_ratio_real;
  logic signed [15:0] above_ratio_imag;
  logic signed [15:0] above_inverse_real;
  logic signed [15:0] above_inverse_imag;

  assign in_segment = segment(in_bin);
  assign below_index = in_segment[8:5];
  assign above_index = in_segment[8:5] + 4'd1;

  assign below_ratio_real = below_entry[15:0];
  assign below_ratio_imag = below_entry[31:16];
  assign below_inverse_real = below_entry[47:32];
  assign below_inverse_imag = below_entry[63:48];
  assign above_ratio_real = above_entry[15:0];
  assign above_ratio_imag = above_entry[31:16];
  assign above_inverse_real = above_entry[47:32];
  assign above_inverse_imag = above_entry[63:48];

  logic               d_valid;
  logic [6:0]         d_bin;
  mode_t              d_mode;
  logic signed [15:0] d_real;
  logic signed [15:0] d_imag;
  logic signed [13:0] d_estimate_real;
  logic signed [13:0] d_estimate_imag;
  logic signed [13:0] d_inverse_real;
  logic signed [13:0] d_inverse_imag;
  logic signed [15:0] d_weight;
  logic signed [15:0] d_ratio_real;
  logic signed [15:0] d_ratio_imag;
  logic signed [15:0] d_base_real;
  logic signed [15:0] d_base_imag;
  logic signed [16:0] d_ratio_step_real;
  logic signed [16:0] d_ratio_step_imag;
  logic signed [16:0] d_inverse_step_real;
  logic signed [16:0] d_inverse_step_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_bin <= in_bin;
    d_mode <= in_mode;
    d_real <= in_real;
    d_imag <= in_imag;
    d_estimate_real <= in_estimate_real;
    d_estimate_imag <= in_estimate_imag;
    d_inverse_real <= in_inverse_real;
    d_inverse_imag <= in_inverse_imag;
    d_weight <= interpolation_weight(in_segment[4:0]);
    d_ratio_real <= below_ratio_real;
    d_ratio_imag <= below_ratio_imag;
    d_base_real <= below_inverse_real;
    d_base_imag <= below_inverse_imag;
    d_ratio_step_real <= 17'(above_ratio_real) - 17'(below_ratio_real);
    d_ratio_step_imag <= 17'(above_ratio_imag) - 17'(below_ratio_imag);
    d_inverse_step_real <= 17'(above_inverse_real) - 17'(below_inverse_real);
    d_inverse_step_imag <= 17'(above_inverse_imag) - 17'(below_inverse_imag);
  end

  // Multiply the steps by the weight
  logic               w_valid;
  logic [6:0]         w_bin;
  mode_t              w_mode;
  logic signed [15:0] w_real;
  logic signed [15:0] w_imag;
  logic signed [13:0] w_estimate_real;
  logic signed [13:0] w_estimate_imag;
  logic signed [13:0] w_inverse_real;
  logic signed [13:0] w_inverse_imag;
  logic signed [15:0] w_ratio_real;
  logic signed [15:0] w_ratio_imag;
  logic signed [15:0] w_base_real;
  logic signed [15:0] w_base_imag;
  logic signed [32:0] w_ratio_product_real;
  logic signed [32:0] w_ratio_product_imag;
  logic signed [32:0] w_inverse_product_real;
  logic signed [32:0] w_inverse_product_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_bin <= d_bin;
    w_mode <= d_mode;
    w_real <= d_real;
    w_imag <= d_imag;
    w_estimate_real <= d_estimate_real;
    w_estimate_imag <= d_estimate_imag;
    w_inverse_real <= d_inverse_real;
    w_inverse_imag <= d_inverse_imag;
    w_ratio_real <= d_ratio_real;
    w_ratio_imag <= d_ratio_imag;
    w_base_real <= d_base_real;
    w_base_imag <= d_base_imag;
    w_ratio_product_real <= d_ratio_step_real * d_weight;
    w_ratio_product_imag <= d_ratio_step_imag * d_weight;
    w_inverse_product_real <= d_inverse_step_real * d_weight;
    w_inverse_product_imag <= d_inverse_step_imag * d_weight;
  end

  // Interpolate the ratio and its inverse
  logic               i_valid;
  logic [6:0]         i_bin;
  mode_t              i_mode;
  logic signed [15:0] i_real;
  logic signed [15:0] i_imag;
  logic signed [13:0] i_estimate_real;
  logic signed [13:0] i_estimate_imag;
  logic signed [13:0] i_inverse_real;
  logic signed [13:0] i_inverse_imag;
  logic signed [15:0] i_ratio_real;
  logic signed [15:0] i_ratio_imag;
  logic signed [15:0] i_track_real;
  logic signed [15:0] i_track_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      i_valid <= 1'b0;
    end else begin
      i_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    i_bin <= w_bin;
    i_mode <= w_mode;
    i_real <= w_real;
    i_imag <= w_imag;
    i_estimate_real <= w_estimate_real;
    i_estimate_imag <= w_estimate_imag;
    i_inverse_real <= w_inverse_real;
    i_inverse_imag <= w_inverse_imag;
    i_ratio_real <= sat16(48'(w_ratio_real) + 48'((w_ratio_product_real + 33'sd8192) >>> 14));
    i_ratio_imag <= sat16(48'(w_ratio_imag) + 48'((w_ratio_product_imag + 33'sd8192) >>> 14));
    i_track_real <= sat16(48'(w_base_real) + 48'((w_inverse_product_real + 33'sd8192) >>> 14));
    i_track_imag <= sat16(48'(w_base_imag) + 48'((w_inverse_product_imag + 33'sd8192) >>> 14));
  end

  // Track the inverse and the estimate
  logic               t_valid;
  logic [6:0]         t_bin;
  mode_t              t_mode;
  logic signed [15:0] t_real;
  logic signed [15:0] t_imag;
  logic signed [29:0] t_inverse_rr;
  logic signed [29:0] t_inverse_ii;
  logic signed [29:0] t_inverse_ri;
  logic signed [29:0] t_inverse_ir;
  logic signed [29:0] t_estimate_rr;
  logic signed [29:0] t_estimate_ii;
  logic signed [29:0] t_estimate_ri;
  logic signed [29:0] t_estimate_ir;

  always_ff @(posedge clk) begin
    if (rst) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= i_valid;
    end
  end

  always_ff @(posedge clk) begin
    t_bin <= i_bin;
    t_mode <= i_mode;
    t_real <= i_real;
    t_imag <= i_imag;
    t_inverse_rr <= i_inverse_real * i_track_real;
    t_inverse_ii <= i_inverse_imag * i_track_imag;
    t_inverse_ri <= i_inverse_real * i_track_imag;
    t_inverse_ir <= i_inverse_imag * i_track_real;
    t_estimate_rr <= i_estimate_real * i_ratio_real;
    t_estimate_ii <= i_estimate_imag * i_ratio_imag;
    t_estimate_ri <= i_estimate_real * i_ratio_imag;
    t_estimate_ir <= i_estimate_imag * i_ratio_real;
  end

  logic               h_valid;
  logic [6:0]         h_bin;
  mode_t              h_mode;
  logic signed [15:0] h_real;
  logic signed [15:0] h_imag;
  logic signed [15:0] h_inverse_real;
  logic signed [15:0] h_inverse_imag;
  logic signed [15:0] h_channel_real;
  logic signed [15:0] h_channel_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= t_valid;
    end
  end

  always_ff @(posedge clk) begin
    h_bin <= t_bin;
    h_mode <= t_mode;
    h_real <= t_real;
    h_imag <= t_imag;
    h_inverse_real <= sat16(48'((31'(t_inverse_rr) - 31'(t_inverse_ii) + 31'sd8192) >>> 14));
    h_inverse_imag <= sat16(48'((31'(t_inverse_ri) + 31'(t_inverse_ir) + 31'sd8192) >>> 14));
    h_channel_real <= sat16(48'((31'(t_estimate_rr) - 31'(t_estimate_ii) + 31'sd8192) >>> 14));
    h_channel_imag <= sat16(48'((31'(t_estimate_ri) + 31'(t_estimate_ir) + 31'sd8192) >>> 14));
  end

  // Equalize
  logic               e_valid;
  logic [6:0]         e_bin;
  mode_t              e_mode;
  logic signed [15:0] e_channel_real;
  logic signed [15:0] e_channel_imag;
  logic signed [31:0] e_rr;
  logic signed [31:0] e_ii;
  logic signed [31:0] e_ri;
  logic signed [31:0] e_ir;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= h_valid;
    end
  end

  always_ff @(posedge clk) begin
    e_bin <= h_bin;
    e_mode <= h_mode;
    e_channel_real <= h_channel_real;
    e_channel_imag <= h_channel_imag;
    e_rr <= h_real * h_inverse_real;
    e_ii <= h_imag * h_inverse_imag;
    e_ri <= h_real * h_inverse_imag;
    e_ir <= h_imag * h_inverse_real;
  end

  logic               z_valid;
  logic [6:0]         z_bin;
  mode_t              z_mode;
  logic signed [15:0] z_channel_real;
  logic signed [15:0] z_channel_imag;
  logic signed [15:0] z_real;
  logic signed [15:0] z_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    z_bin <= e_bin;
    z_mode <= e_mode;
    z_channel_real <= e_channel_real;
    z_channel_imag <= e_channel_imag;
    z_real <= sat16(48'((33'(e_rr) - 33'(e_ii) + 33'sd32) >>> 6));
    z_imag <= sat16(48'((33'(e_ri) + 33'(e_ir) + 33'sd32) >>> 6));
  end

  // Scale to PAM units
  logic signed [15:0] z_scale;

  always_comb begin
    case (z_mode)
      MODE_BPSK: z_scale = 16'sd4096;
      MODE_QPSK: z_scale = 16'sd5793;
      MODE_QAM16: z_scale = 16'sd12953;
      default: z_scale = 16'sd26545;
    endcase
  end

  logic               a_valid;
  logic [6:0]         a_bin;
  mode_t              a_mode;
  logic signed [15:0] a_channel_real;
  logic signed [15:0] a_channel_imag;
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [31:0] a_product_real;
  logic signed [31:0] a_product_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= z_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_bin <= z_bin;
    a_mode <= z_mode;
    a_channel_real <= z_channel_real;
    a_channel_imag <= z_channel_imag;
    a_real <= z_real;
    a_imag <= z_imag;
    a_product_real <= z_real * z_scale;
    a_product_imag <= z_imag * z_scale;
  end

  logic               u_valid;
  logic [6:0]         u_bin;
  mode_t              u_mode;
  logic signed [15:0] u_channel_real;
  logic signed [15:0] u_channel_imag;
  logic signed [15:0] u_equalized_real;
  logic signed [15:0] u_equalized_imag;
  logic signed [15:0] u_real;
  logic signed [15:0] u_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    u_bin <= a_bin;
    u_mode <= a_mode;
    u_channel_real <= a_channel_real;
    u_channel_imag <= a_channel_imag;
    u_equalized_real <= a_real;
    u_equalized_imag <= a_imag;
    u_real <= sat16(48'((a_product_real + 32'sd8192) >>> 14));
    u_imag <= sat16(48'((a_product_imag + 32'sd8192) >>> 14));
  end

  // Decide each axis
  logic [1:0] u_bits_real;
  logic [1:0] u_bits_imag;

  always_comb begin
    case (u_mode)
      MODE_BPSK: begin
        u_bits_real = 2'd1;
        u_bits_imag = 2'd0;
      end
      MODE_QPSK: begin
        u_bits_real = 2'd1;
        u_bits_imag = 2'd1;
      end
      MODE_QAM16: begin
        u_bits_real = 2'd2;
        u_bits_imag = 2'd2;
      end
      MODE_QAM64: begin
        u_bits_real = 2'd3;
        u_bits_imag = 2'd3;
      end
      default: begin
        u_bits_real = 2'd0;
        u_bits_imag = 2'd0;
      end
    endcase
  end

  function automatic logic signed [4:0] decide(input logic signed [15:0] value, input logic [1:0] bits);
    logic signed [4:0] nearest;
    logic signed [4:0] limit;

    nearest = 5'(value >>> 12) * 5'sd2 + 5'sd1;
    limit = 5'((1 << bits) - 1);
    if (bits == 2'd0) begin
      decide = '0;
    end else if (nearest > limit) begin
      decide = limit;
    end else if (nearest < -limit) begin
      decide = -limit;
    end else begin
      decide = nearest;
    end
  endfunction

  function automatic logic signed [15:0] level(input logic signed [4:0] decision, input mode_t mode);
    logic [15:0] magnitude;
    logic [2:0]  size;

    size = decision[4] ? 3'(-decision) : 3'(decision);
    case (mode)
      MODE_BPSK: magnitude = 16'd16384;
      MODE_QPSK: magnitude = 16'd11585;
      MODE_QAM16: magnitude = (size == 3'd1) ? 16'd5181 : 16'd15543;
      MODE_QAM64: begin
        case (size)
          3'd1: magnitude = 16'd2528;
          3'd3: magnitude = 16'd7584;
          3'd5: magnitude = 16'd12641;
          default: magnitude = 16'd17697;
        endcase
      end
      default: magnitude = 16'd0;
    endcase
    if (decision == '0) begin
      level = '0;
    end else if (decision[4]) begin
      level = -signed'(magnitude);
    end else begin
      level = signed'(magnitude);
    end
  endfunction

  logic signed [4:0]  u_decision_real;
  logic signed [4:0]  u_decision_imag;
  logic signed [15:0] u_level_real;
  logic signed [15:0] u_level_imag;

  assign u_decision_real = decide(u_real, u_bits_real);
  assign u_decision_imag = decide(u_imag, u_bits_imag);

  always_comb begin
    if (u_mode == MODE_PILOT) begin
      u_level_real = pilot_negative(u_bin) ? -16'sd16384 : 16'sd16384;
      u_level_imag = '0;
    end else begin
      u_level_real = level(u_decision_real, u_mode);
      u_level_imag = level(u_decision_imag, u_mode);
    end
  end

  logic               q_valid;
  logic [6:0]         q_bin;
  mode_t              q_mode;
  logic signed [15:0] q_channel_real;
  logic signed [15:0] q_channel_imag;
  logic signed [15:0] q_level_real;
  logic signed [15:0] q_level_imag;
  logic signed [16:0] q_error_real;
  logic signed [16:0] q_error_imag;
  logic [4:0]         q_first_real;
  logic [4:0]         q_first_imag;
  logic [16:0]        q_magnitude_real;
  logic [16:0]        q_magnitude_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= u_valid;
    end
  end

  always_ff @(posedge clk) begin
    q_bin <= u_bin;
    q_mode <= u_mode;
    q_channel_real <= u_channel_real;
    q_channel_imag <= u_channel_imag;
    q_level_real <= u_level_real;
    q_level_imag <= u_level_imag;
    if (u_mode == MODE_OFF) begin
      q_error_real <= 17'(u_equalized_real);
      q_error_imag <= 17'(u_equalized_imag);
    end else begin
      q_error_real <= 17'(u_real) - 17'(u_decision_real) * 17'sd2048;
      q_error_imag <= 17'(u_imag) - 17'(u_decision_imag) * 17'sd2048;
    end
    q_first_real <= sat5(20'((17'(u_real) + 17'sd256) >>> 9));
    q_first_imag <= sat5(20'((17'(u_imag) + 17'sd256) >>> 9));
    q_magnitude_real <= u_real[15] ? 17'(-17'(u_real)) : 17'(u_real);
    q_magnitude_imag <= u_imag[15] ? 17'(-17'(u_imag)) : 17'(u_imag);
  end

  // Square the error and form the inner soft values
  logic               s_valid;
  logic [6:0]         s_bin;
  mode_t              s_mode;
  logic [32:0]        s_square_real;
  logic [32:0]        s_square_imag;
  logic signed [31:0] s_reference_rr;
  logic signed [31:0] s_reference_ii;
  logic signed [31:0] s_reference_ri;
  logic signed [31:0] s_reference_ir;
  logic [4:0]         s_first_real;
  logic [4:0]         s_first_imag;
  logic signed [17:0] s_second_real;
  logic signed [17:0] s_second_imag;
  logic signed [17:0] s_outer_real;
  logic signed [17:0] s_outer_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= q_valid;
    end
  end

  always_ff @(posedge clk) begin
    s_bin <= q_bin;
    s_mode <= q_mode;
    s_square_real <= 33'(q_error_real * q_error_real);
    s_square_imag <= 33'(q_error_imag * q_error_imag);
    s_reference_rr <= q_channel_real * q_level_real;
    s_reference_ii <= q_channel_imag * q_level_imag;
    s_reference_ri <= q_channel_real * q_level_imag;
    s_reference_ir <= q_channel_imag * q_level_real;
    s_first_real <= q_first_real;
    s_first_imag <= q_first_imag;
    if (q_mode == MODE_QAM16) begin
      s_second_real <= 18'(q_magnitude_real) - 18'sd4096;
      s_second_imag <= 18'(q_magnitude_imag) - 18'sd4096;
    end else begin
      s_second_real <= 18'(q_magnitude_real) - 18'sd8192;
      s_second_imag <= 18'(q_magnitude_imag) - 18'sd8192;
    end
    s_outer_real <= 18'(q_magnitude_real) - 18'sd8192;
    s_outer_imag <= 18'(q_magnitude_imag) - 18'sd8192;
  end

  // Assemble the beat
  function automatic logic [4:0] outer(input logic signed [17:0] distance);
    logic signed [17:0] value;

    if (distance[17]) begin
      value = distance + 18'sd4352;
    end else begin
      value = 18'sd4352 - distance;
    end
    outer = sat5(20'(value >>> 9));
  endfunction

  logic [4:0]  s_second_soft_real;
  logic [4:0]  s_second_soft_imag;
  logic [4:0]  s_third_soft_real;
  logic [4:0]  s_third_soft_imag;
  logic [29:0] s_beat;

  assign s_second_soft_real = sat5(20'((s_second_real + 18'sd256) >>> 9));
  assign s_second_soft_imag = sat5(20'((s_second_imag + 18'sd256) >>> 9));
  assign s_third_soft_real = outer(s_outer_real);
  assign s_third_soft_imag = outer(s_outer_imag);

  always_comb begin
    case (s_mode)
      MODE_BPSK: s_beat = {25'd0, s_first_real};
      MODE_QPSK: s_beat = {20'd0, s_first_imag, s_first_real};
      MODE_QAM16: s_beat = {10'd0, s_second_soft_imag, s_first_imag, s_second_soft_real, s_first_real};
      default: s_beat = {s_third_soft_imag, s_second_soft_imag, s_first_imag,
                         s_third_soft_real, s_second_soft_real, s_first_real};
    endcase
  end

  logic        s_active;
  logic        s_data;

  assign s_active = (s_mode != MODE_OFF) && (s_mode != MODE_PILOT);
  assign s_data = s_mode != MODE_PILOT;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      reference_valid <= 1'b0;
    end else begin
      beat_valid <= s_valid && s_active;
      reference_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= s_bin == last_active_bin;
    beat_data <= s_beat;
    reference_bin <= s_bin;
    reference_data[15:0] <= sat16(48'((33'(s_reference_rr) - 33'(s_reference_ii) + 33'sd8192) >>> 14));
    reference_data[31:16] <= sat16(48'((33'(s_reference_ri) + 33'(s_reference_ir) + 33'sd8192) >>> 14));
  end

  // Weigh the error energy
  logic        g_valid;
  logic [6:0]  g_bin;
  mode_t       g_mode;
  logic [33:0] g_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= s_valid && s_data;
    end
  end

  always_ff @(posedge clk) begin
    g_bin <= s_bin;
    g_mode <= s_mode;
    g_sum <= 34'(s_square_real) + 34'(s_square_imag);
  end

  logic        p_valid;
  logic [6:0]  p_bin;
  logic [49:0] p_product;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= g_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_bin <= g_bin;
    case (g_mode)
      MODE_BPSK: p_product <= 50'(g_sum) << 16;
      MODE_QPSK: p_product <= 50'(g_sum) << 15;
      MODE_QAM16: p_product <= 50'(g_sum) * 50'd6554;
      MODE_QAM64: p_product <= 50'(g_sum) * 50'd1560;
      default: p_product <= 50'(g_sum) << 12;
    endcase
  end

  logic [27:0] p_rounded;

  assign p_rounded = 28'((p_product + 50'd2097152) >> 22);

  always_ff @(posedge clk) begin
    if (rst) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    energy_bin <= p_bin;
    energy <= (p_rounded > 28'hffffff) ? 24'hffffff : p_rounded[23:0];
  end

endmodule
