// Preamble correlator

module naiad_correlator
  import naiad_pkg::*;
  import naiad_tables::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_enable,
  input  logic [7:0]  cfg_threshold,
  input  logic [7:0]  cfg_frame_symbols,

  input  logic        in_valid,
  input  logic [11:0] in_data,
  input  logic [15:0] in_index,

  output logic        out_valid,
  output logic [11:0] out_data,
  output sample_tag_t out_tag,
  output logic        frame_abort,
  output logic        event_frame_found,
  output logic        event_frame_dropped
);

  // The second preamble window opens 205 samples after the first peak, at position 0 of the
  // tracking count, so the sample after the peak search sits at its offset from the peak plus 68
  localparam int WINDOW_OFFSET = SYMBOL_SAMPLES - 63 - WINDOW_ADVANCE;
  localparam logic [8:0] LEAD_OFFSET = 9'(SYMBOL_SAMPLES - WINDOW_OFFSET + 1);
  localparam logic [8:0] LAST_POSITION = 9'(SYMBOL_SAMPLES - 1);
  localparam logic [8:0] LAST_WINDOW_POSITION = 9'(FFT_SAMPLES - 1);

  // Second peak over P+264 to P+280, good within one sample of P+272
  localparam logic [8:0] SECOND_FIRST = 9'd59;
  localparam logic [8:0] SECOND_LAST = 9'd75;
  localparam logic [8:0] SECOND_EARLY = 9'd66;
  localparam logic [8:0] SECOND_LATE = 9'd68;

  // Sample pipeline valids
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  // History x[n] to x[n-63]; zero before the first sample
  logic signed [11:0] history [64];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 64; k++) begin
        history[k] <= '0;
      end
    end else if (in_valid) begin
      history[0] <= in_data;
      for (int k = 1; k < 64; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  // Sum and difference of x[n] and x[n-64], which leaves the history now
  logic signed [12:0] difference1;
  logic signed [12:0] total1;
  logic        [15:0] index1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      difference1 <= signed'(in_data) - history[63];
      total1 <= signed'(in_data) + history[63];
      index1 <= in_index;
    end
  end

  // Running sums: all 64 taps, and energy as (x[n] - x[n-64]) (x[n] + x[n-64])
  logic signed [17:0] tap_sum;
  logic signed [25:0] energy_step2;
  logic        [28:0] energy;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_sum <= '0;
    end else if (valid1) begin
      tap_sum <= tap_sum + 18'(difference1);
    end
  end

  always_ff @(posedge clk) begin
    energy_step2 <= difference1 * total1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      energy <= '0;
    end else if (valid2) begin
      energy <= energy + 29'(energy_step2);
    end
  end

  // Gate the metric while no search or frame needs it; the history and running sums stay on clk
  logic metric_enable;
  logic metric_clk;
  logic frame_active_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      metric_enable <= 1'b0;
    end else begin
      metric_enable <= cfg_enable || frame_active_next;
    end
  end

  clock_gate u_metric_gate (
    .clk      (clk),
    .enable   (metric_enable),
    .scan_en  (scan_en),
    .gated_clk(metric_clk)
  );

  // A sample's metric is good once the gate has been open for its four metric stages
  logic [2:0] warm_count;
  logic       metric_warm;

  assign metric_warm = warm_count[2];

  always_ff @(posedge clk) begin
    if (rst || !metric_enable) begin
      warm_count <= '0;
    end else if (!metric_warm) begin
      warm_count <= warm_count + 3'd1;
    end
  end

  // Negative taps summed in groups of sixteen, C = (sum of all) - 2 (sum of negative)
  logic signed [15:0] group_next [4];
  logic signed [15:0] group2 [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      group_next[j] = '0;
      for (int k = 0; k < 16; k++) begin
        if (CORRELATOR_NEGATIVE[16*j+k]) begin
          group_next[j] = group_next[j] + 16'(history[63-16*j-k]);
        end
      end
    end
  end

  always_ff @(posedge metric_clk) begin
    for (int j = 0; j < 4; j++) begin
      group2[j] <= group_next[j];
    end
  end

  logic signed [16:0] negative_sum;
  logic signed [17:0] correlation3;

  always_comb begin
    negative_sum = '0;
    for (int j = 0; j < 4; j++) begin
      negative_sum = negative_sum + 17'(group2[j]);
    end
  end

  always_ff @(posedge metric_clk) begin
    correlation3 <= tap_sum - (18'(negative_sum) <<< 1);
  end

  // Threshold products: 4 C^2 against THRESHOLD E
  logic        [33:0] square4;
  logic        [35:0] limit4;
  logic               positive4;
  logic signed [17:0] correlation4;

  always_ff @(posedge metric_clk) begin
    square4 <= correlation3[16:0] * correlation3[16:0];
    limit4 <= cfg_threshold * energy;
    positive4 <= (correlation3 > 0);
    correlation4 <= correlation3;
  end

  logic               pass5;
  logic signed [17:0] correlation5;

  always_ff @(posedge metric_clk) begin
    pass5 <= positive4 && ({square4, 2'b00} >= limit4);
    correlation5 <= correlation4;
  end

  // Sample and index beside the metric; each copy holds for two cycles
  logic [11:0] sample3;
  logic [11:0] sample5;
  logic [15:0] index3;
  logic [15:0] index5;

  always_ff @(posedge clk) begin
    if (valid2) begin
      sample3 <= history[0];
      index3 <= index1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid4) begin
      sample5 <= sample3;
      index5 <= index3;
    end
  end

  // Frame state
  typedef enum logic [1:0] {
    SEARCH,
    PEAK,
    TRACK
  } frame_state_t;

  typedef enum logic [1:0] {
    LEAD,
    PREAMBLE,
    DATA
  } symbol_phase_t;

  frame_state_t       state;
  frame_state_t       state_next;
  symbol_phase_t      phase;
  logic [3:0]         peak_count;
  logic [3:0]         peak_age;
  logic signed [17:0] best;
  logic               second_good;
  logic [7:0]         frame_symbols;
  logic [8:0]         position;
  logic [7:0]         data_index;
  logic [7:0]         window_counter;
  logic [7:0]         window_count;

  // Per-sample decisions
  logic       start;
  logic       better;
  logic [3:0] age_next;
  logic       in_window;
  logic       window_start;
  logic       frame_last;
  logic       second_search;
  logic       second_place;
  logic       second_good_next;
  logic       second_decide;
  logic       frame_end;

  assign start = (state == SEARCH) && cfg_enable && metric_warm && pass5;
  assign better = (correlation5 > best);
  assign age_next = better ? 4'd0 : peak_age + 4'd1;

  assign in_window = (state == TRACK) && (phase != LEAD) && !position[8];
  assign window_start = (state == TRACK) && (phase != LEAD) && (position == '0);
  assign frame_last = (phase == DATA) && (data_index == frame_symbols - 8'd1);

  assign second_search = (state == TRACK) && (phase == PREAMBLE) && (position >= SECOND_FIRST) && (position <= SECOND_LAST);
  assign second_place = pass5 && (position >= SECOND_EARLY) && (position <= SECOND_LATE);
  assign second_good_next = (position == SECOND_FIRST || better) ? second_place : second_good;
  assign second_decide = second_search && (position == SECOND_LAST);
  assign frame_end = (state == TRACK) && frame_last && (position == LAST_WINDOW_POSITION);

  always_comb begin
    state_next = state;
    if (valid5) begin
      case (state)
        SEARCH: begin
          if (start) begin
            state_next = PEAK;
          end
        end
        PEAK: begin
          if (peak_count == 4'd15) begin
            state_next = TRACK;
          end
        end
        default: begin
          if ((second_decide && !second_good_next) || frame_end) begin
            state_next = SEARCH;
          end
        end
      endcase
    end
  end

  assign frame_active_next = (state_next != SEARCH);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEARCH;
    end else begin
      state <= state_next;
    end
  end

  // Peak search over n1 to n1+15, then the second peak over P+264 to P+280
  always_ff @(posedge clk) begin
    if (valid5) begin
      if (start) begin
        best <= correlation5;
        peak_age <= '0;
        peak_count <= 4'd1;
        frame_symbols <= (cfg_frame_symbols == '0) ? 8'd1 : cfg_frame_symbols;
      end else if (state == PEAK) begin
        if (better) begin
          best <= correlation5;
          frame_symbols <= (cfg_frame_symbols == '0) ? 8'd1 : cfg_frame_symbols;
        end
        peak_age <= age_next;
        peak_count <= peak_count + 4'd1;
      end else if (second_search) begin
        if (position == SECOND_FIRST || better) begin
          best <= correlation5;
        end
        second_good <= second_good_next;
      end
    end
  end

  // Symbol position: the window opens at position 0 after the lead
  always_ff @(posedge clk) begin
    if (valid5) begin
      if (state == PEAK) begin
        phase <= LEAD;
        position <= 9'(age_next) + LEAD_OFFSET;
        data_index <= '0;
      end else if (state == TRACK) begin
        if (position == LAST_POSITION) begin
          position <= '0;
          if (phase == LEAD) begin
            phase <= PREAMBLE;
          end else if (phase == PREAMBLE) begin
            phase <= DATA;
          end else begin
            data_index <= data_index + 8'd1;
          end
        end else begin
          position <= position + 9'd1;
        end
      end
    end
  end

  // Window counter
  always_ff @(posedge clk) begin
    if (rst) begin
      window_counter <= '0;
      window_count <= '0;
    end else if (valid5 && window_start) begin
      window_counter <= window_counter + 8'd1;
      window_count <= window_counter;
    end
  end

  // Tagged output
  sample_tag_t tag;

  // Fields other than the index are zero outside a window
  always_comb begin
    tag.in_window = in_window;
    tag.window_start = window_start;
    tag.is_data = in_window && (phase == DATA);
    tag.frame_last = in_window && frame_last;
    tag.data_index = (in_window && phase == DATA) ? data_index : 8'd0;
    tag.window_count = window_start ? window_counter : (in_window ? window_count : 8'd0);
    tag.sample_index = index5;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      frame_abort <= 1'b0;
      event_frame_found <= 1'b0;
      event_frame_dropped <= 1'b0;
    end else begin
      out_valid <= valid5;
      frame_abort <= valid5 && second_decide && !second_good_next;
      event_frame_found <= valid5 && second_decide && second_good_next;
      event_frame_dropped <= valid5 && second_decide && !second_good_next;
    end
  end

  always_ff @(posedge clk) begin
    if (valid5) begin
      out_data <= sample5;
      out_tag <= tag;
    end
  end

endmodule
