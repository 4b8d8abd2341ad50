// Carrier stage

module naiad_carrier
  import naiad_pkg::*;
  import naiad_tables::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Configuration
  input  logic [7:0]  cfg_report_symbols,

  // Bit table access and commit
  input  logic        table_commit,
  output logic        table_commit_pending,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [6:0]  table_bin,
  input  logic [2:0]  table_write_data,
  output logic        table_done,
  output logic [2:0]  table_read_data,

  // Transform results
  input  logic        result_start,
  input  symbol_tag_t result_tag,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [6:0]  result_bin,
  input  logic        result_pilot_pass,
  input  logic [31:0] result_data,
  output logic        carrier_done,

  // Reference spectrum
  output logic        reference_valid,
  output logic [6:0]  reference_bin,
  output logic [31:0] reference_data,
  output logic        reference_done,

  // Soft bits
  output logic        soft_valid,
  input  logic        soft_ready,
  output logic        soft_last,
  output logic [29:0] soft_data,

  // SNR reports
  output logic        snr_valid,
  input  logic        snr_ready,
  output logic [31:0] snr_data,

  output logic        event_soft_overflow
);

  // Bin store word
  localparam int ESTIMATE_LSB = 0;
  localparam int INVERSE_LSB = 28;
  localparam int ACTIVE_LSB = 56;
  localparam int PENDING_LSB = 59;

  function automatic logic data_bin(input logic [6:0] bin);
    data_bin = (bin >= 7'(FIRST_BIN)) && !is_pilot(bin);
  endfunction

  function automatic logic active_code(input logic [2:0] code);
    active_code = (code == 3'd1) || (code == 3'd2) || (code == 3'd4) || (code == 3'd6);
  endfunction

  function automatic logic pilot_negative(input logic [6:0] bin);
    pilot_negative = 1'b0;
    for (int j = 0; j < PILOT_COUNT; j++) begin
      if (bin == 7'(5 + 10 * j)) begin
        pilot_negative = PILOT_NEGATIVE[j];
      end
    end
  endfunction

  // Pilot that the interpolation of a bin reaches up to
  function automatic logic [3:0] upper_pilot(input logic [6:0] bin);
    int below;

    below = (int'(bin) - 5) / 10;
    if (int'(bin) < 5) begin
      below = 0;
    end
    if (below > 11) begin
      below = 11;
    end
    upper_pilot = 4'(below + 1);
  endfunction

  // Clear both stores after reset
  logic       sweep_active;
  logic [6:0] sweep_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // Track the symbol pass
  logic       pass_active;
  logic       pass_start;
  logic       pass_preamble;
  logic       pass_even;
  logic       pass_commit;
  logic       pass_end;
  logic       taking;
  logic [3:0] pilots_left;
  logic [6:0] next_bin;
  logic [3:0] inverse_count;
  logic       accept;

  logic       taking_next;
  logic [3:0] pilots_left_next;
  logic [6:0] next_bin_next;
  logic       preamble_next;

  assign accept = result_valid && result_ready;

  always_comb begin
    taking_next = taking;
    pilots_left_next = pilots_left;
    next_bin_next = next_bin;
    preamble_next = pass_preamble;
    if (result_start && !sweep_active) begin
      taking_next = 1'b1;
      preamble_next = !result_tag.is_data;
      pilots_left_next = result_tag.is_data ? 4'(PILOT_COUNT) : 4'd0;
      next_bin_next = 7'(FIRST_BIN);
    end else if (accept) begin
      if (pilots_left != '0) begin
        pilots_left_next = pilots_left - 4'd1;
      end else begin
        next_bin_next = next_bin + 7'd1;
        if (next_bin == 7'(LAST_BIN)) begin
          taking_next = 1'b0;
        end
      end
    end
  end

  // Hold the bins until the pilot inverses they need are in the table
  always_ff @(posedge clk) begin
    if (rst) begin
      taking <= 1'b0;
      pilots_left <= '0;
      next_bin <= '0;
      result_ready <= 1'b0;
    end else begin
      taking <= taking_next;
      pilots_left <= pilots_left_next;
      next_bin <= next_bin_next;
      result_ready <= taking_next && ((pilots_left_next != '0) || preamble_next
                                      || (inverse_count > upper_pilot(next_bin_next)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      pass_start <= 1'b0;
      pass_preamble <= 1'b0;
      pass_even <= 1'b0;
      pass_commit <= 1'b0;
    end else begin
      pass_start <= result_start && !sweep_active;
      if (result_start && !sweep_active) begin
        pass_active <= 1'b1;
        pass_preamble <= !result_tag.is_data;
        pass_even <= result_tag.is_data && !result_tag.data_index[0];
        pass_commit <= !result_tag.is_data && (table_commit_pending || table_commit);
      end else if (pass_end) begin
        pass_active <= 1'b0;
      end
    end
  end

  // Gate the datapath clock between symbols
  logic gated_clk;

  // Open the gate during reset from a flop, so that the raw reset reaches only flops
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= rst;
  end

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_reset || sweep_active || pass_active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Stored words
  logic        ram0_read_enable;
  logic [6:0]  ram0_read_address;
  logic [63:0] ram0_read_data;
  logic        ram0_write_enable;
  logic [6:0]  ram0_write_address;
  logic [63:0] ram0_write_data;
  logic [63:0] ram0_write_mask;
  logic        ram1_read_enable;
  logic [6:0]  ram1_read_address;
  logic [63:0] ram1_read_data;
  logic        ram1_write_enable;
  logic [6:0]  ram1_write_address;
  logic [63:0] ram1_write_data;
  logic [63:0] ram1_write_mask;

  sram_1r1w #(
    .DEPTH (128)
  ) u_ram0 (
    .clk           (clk),
    .read_enable   (ram0_read_enable),
    .read_address  (ram0_read_address),
    .read_data     (ram0_read_data),
    .write_enable  (ram0_write_enable),
    .write_address (ram0_write_address),
    .write_data    (ram0_write_data),
    .write_mask    (ram0_write_mask)
  );

  sram_1r1w #(
    .DEPTH (128)
  ) u_ram1 (
    .clk           (clk),
    .read_enable   (ram1_read_enable),
    .read_address  (ram1_read_address),
    .read_data     (ram1_read_data),
    .write_enable  (ram1_write_enable),
    .write_address (ram1_write_address),
    .write_data    (ram1_write_data),
    .write_mask    (ram1_write_mask)
  );

  // Take a bin
  logic        in_valid;
  logic        in_estimate;
  logic [6:0]  in_bin;
  logic [31:0] in_data;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    in_estimate <= result_pilot_pass || pass_preamble;
    in_bin <= result_bin;
    in_data <= result_data;
  end

  // Apply the known sign of a pilot or preamble bin
  logic               in_negative;
  logic signed [15:0] in_real;
  logic signed [15:0] in_imag;

  assign in_real = in_data[15:0];
  assign in_imag = in_data[31:16];
  assign in_negative = in_estimate && (pass_preamble ? PREAMBLE_NEGATIVE[in_bin] : pilot_negative(in_bin));

  logic               sign_valid;
  logic               sign_estimate;
  logic [6:0]         sign_bin;
  logic signed [16:0] sign_real;
  logic signed [16:0] sign_imag;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sign_valid <= 1'b0;
    end else begin
      sign_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    sign_estimate <= in_estimate;
    sign_bin <= in_bin;
    sign_real <= in_negative ? -17'(in_real) : 17'(in_real);
    sign_imag <= in_negative ? -17'(in_imag) : 17'(in_imag);
  end

  // Register the stored word
  logic               word_valid;
  logic               word_estimate;
  logic [6:0]         word_bin;
  logic signed [16:0] word_real;
  logic signed [16:0] word_imag;
  logic [58:0]        word;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= sign_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    word_estimate <= sign_estimate;
    word_bin <= sign_bin;
    word_real <= sign_real;
    word_imag <= sign_imag;
    word <= ram0_read_data[58:0];
  end

  // Pilot ratios and preamble inverses
  logic [3:0]  below_index;
  logic [3:0]  above_index;
  logic [63:0] below_entry;
  logic [63:0] above_entry;
  logic        estimate_table_read;
  logic [6:0]  estimate_table_bin;
  logic        estimate_write;
  logic [6:0]  estimate_write_bin;
  logic [27:0] estimate_write_value;
  logic [27:0] estimate_write_inverse;

  naiad_carrier_estimate u_estimate (
    .clk             (gated_clk),
    .rst             (rst),
    .pass_start      (pass_start),
    .preamble_pass   (pass_preamble),
    .in_valid        (word_valid && word_estimate),
    .in_real         (word_real),
    .in_imag         (word_imag),
    .in_inverse_real (word[INVERSE_LSB +: 14]),
    .in_inverse_imag (word[INVERSE_LSB + 14 +: 14]),
    .below_index     (below_index),
    .above_index     (above_index),
    .below_entry     (below_entry),
    .above_entry     (above_entry),
    .inverse_count   (inverse_count),
    .table_read      (estimate_table_read),
    .table_read_bin  (estimate_table_bin),
    .write_valid     (estimate_write),
    .write_bin       (estimate_write_bin),
    .write_estimate  (estimate_write_value),
    .write_inverse   (estimate_write_inverse)
  );

  // Equalize, demap and weigh each bin
  logic [6:0]  last_active_bin;
  logic        beat_valid;
  logic        beat_last;
  logic [29:0] beat_data;
  logic        equalized_reference;
  logic        energy_valid;
  logic [6:0]  energy_bin;
  logic [23:0] energy;

  naiad_carrier_equalizer u_equalizer (
    .clk              (gated_clk),
    .rst              (rst),
    .in_valid         (word_valid && !word_estimate),
    .in_bin           (word_bin),
    .in_real          (word_real[15:0]),
    .in_imag          (word_imag[15:0]),
    .in_estimate_real (word[ESTIMATE_LSB +: 14]),
    .in_estimate_imag (word[ESTIMATE_LSB + 14 +: 14]),
    .in_inverse_real  (word[INVERSE_LSB +: 14]),
    .in_inverse_imag  (word[INVERSE_LSB + 14 +: 14]),
    .in_code          (word[ACTIVE_LSB +: 3]),
    .last_active_bin  (last_active_bin),
    .below_index      (below_index),
    .above_index      (above_index),
    .below_entry      (below_entry),
    .above_entry      (above_entry),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_data        (beat_data),
    .reference_valid  (equalized_reference),
    .reference_bin    (reference_bin),
    .reference_data   (reference_data),
    .energy_valid     (energy_valid),
    .energy_bin       (energy_bin),
    .energy           (energy)
  );

  assign reference_valid = equalized_reference && pass_even;

  // Add the energy to the accumulating sum
  logic        accumulate_copy;
  logic        accumulate_fresh;
  logic        sum_read_valid;
  logic [6:0]  sum_read_bin;
  logic [23:0] sum_read_energy;
  logic        sum_old_valid;
  logic [6:0]  sum_old_bin;
  logic [23:0] sum_old_energy;
  logic [23:0] sum_old;
  logic        sum_write_valid;
  logic [6:0]  sum_write_bin;
  logic [23:0] sum_write;
  logic [24:0] sum_total;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sum_read_valid <= 1'b0;
      sum_old_valid <= 1'b0;
      sum_write_valid <= 1'b0;
    end else begin
      sum_read_valid <= energy_valid;
      sum_old_valid <= sum_read_valid;
      sum_write_valid <= sum_old_valid;
    end
  end

  assign sum_total = {1'b0, sum_old} + {1'b0, sum_old_energy};

  always_ff @(posedge gated_clk) begin
    sum_read_bin <= energy_bin;
    sum_read_energy <= energy;
    sum_old_bin <= sum_read_bin;
    sum_old_energy <= sum_read_energy;
    sum_old <= accumulate_copy ? ram1_read_data[55:32] : ram1_read_data[23:0];
    sum_write_bin <= sum_old_bin;
    if (accumulate_fresh) begin
      sum_write <= sum_old_energy;
    end else if (sum_total[24]) begin
      sum_write <= 24'hffffff;
    end else begin
      sum_write <= sum_total[23:0];
    end
  end

  // End the pass after its last write
  assign pass_end = pass_preamble ? (estimate_write && estimate_write_bin == 7'(LAST_BIN))
                                  : (sum_write_valid && sum_write_bin == 7'(LAST_BIN));

  logic symbol_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      carrier_done <= 1'b0;
      symbol_done <= 1'b0;
      reference_done <= 1'b0;
    end else begin
      carrier_done <= pass_active && pass_end;
      symbol_done <= pass_active && pass_end && !pass_preamble;
      reference_done <= reference_valid && reference_bin == 7'(LAST_BIN);
    end
  end

  // Copy the pending table and find the last active bin
  logic [2:0] pending_entry;

  always_ff @(posedge clk) begin
    pending_entry <= ram0_read_data[PENDING_LSB +: 3];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_commit_pending <= 1'b0;
      last_active_bin <= '0;
    end else begin
      if (pass_active && pass_end && pass_commit) begin
        table_commit_pending <= 1'b0;
      end else if (table_commit) begin
        table_commit_pending <= 1'b1;
      end
      if (pass_start && pass_commit) begin
        last_active_bin <= '0;
      end else if (estimate_write && pass_commit && data_bin(estimate_write_bin)
                   && active_code(pending_entry)) begin
        last_active_bin <= estimate_write_bin;
      end
    end
  end

  // Serve a bit table access when the pass leaves the port free
  logic pass_read;
  logic pass_write;
  logic table_armed;
  logic table_serve_read;
  logic table_serve_write;
  logic table_reading;

  assign pass_read = (in_valid && !pass_preamble) || (estimate_table_read && pass_commit);
  assign pass_write = estimate_write;
  assign table_serve_read = table_request && table_armed && !table_write && !sweep_active && !pass_read;
  assign table_serve_write = table_request && table_armed && table_write && !sweep_active && !pass_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_armed <= 1'b0;
      table_reading <= 1'b0;
      table_done <= 1'b0;
    end else begin
      if (!table_request) begin
        table_armed <= 1'b1;
      end else if (table_serve_read || table_serve_write) begin
        table_armed <= 1'b0;
      end
      table_reading <= table_serve_read;
      table_done <= table_serve_write || table_reading;
    end
  end

  assign table_read_data = pending_entry;

  // Bin store ports
  always_comb begin
    ram0_read_enable = 1'b0;
    ram0_read_address = in_bin;
    if (in_valid && !pass_preamble) begin
      ram0_read_enable = 1'b1;
    end else if (estimate_table_read && pass_commit) begin
      ram0_read_enable = 1'b1;
      ram0_read_address = estimate_table_bin;
    end else if (table_serve_read) begin
      ram0_read_enable = 1'b1;
      ram0_read_address = table_bin;
    end
  end

  always_comb begin
    ram0_write_enable = 1'b0;
    ram0_write_address = sweep_address;
    ram0_write_data = '0;
    ram0_write_mask = '1;
    if (sweep_active) begin
      ram0_write_enable = 1'b1;
    end else if (estimate_write) begin
      ram0_write_enable = 1'b1;
      ram0_write_address = estimate_write_bin;
      ram0_write_data[ESTIMATE_LSB +: 28] = estimate_write_value;
      ram0_write_data[INVERSE_LSB +: 28] = estimate_write_inverse;
      ram0_write_data[ACTIVE_LSB +: 3] = pending_entry;
      ram0_write_mask = '0;
      ram0_write_mask[55:0] = '1;
      ram0_write_mask[ACTIVE_LSB +: 3] = {3{pass_commit}};
    end else if (table_serve_write) begin
      ram0_write_enable = data_bin(table_bin);
      ram0_write_address = table_bin;
      ram0_write_data[PENDING_LSB +: 3] = table_write_data;
      ram0_write_mask = '0;
      ram0_write_mask[PENDING_LSB +: 3] = '1;
    end
  end

  // Sum store ports
  logic report_read_enable;
  logic [6:0] report_read_address;

  always_comb begin
    ram1_read_enable = energy_valid || report_read_enable;
    ram1_read_address = energy_valid ? energy_bin : report_read_address;
  end

  always_comb begin
    ram1_write_enable = sweep_active || sum_write_valid;
    ram1_write_address = sweep_active ? sweep_address : sum_write_bin;
    ram1_write_data = {8'd0, sum_write, 8'd0, sum_write};
    ram1_write_mask = '1;
    if (!sweep_active) begin
      ram1_write_mask = accumulate_copy ? 64'h00ffffff_00000000 : 64'h00000000_00ffffff;
    end
  end

  // Reports
  naiad_carrier_report u_report (
    .clk                (clk),
    .rst                (rst),
    .cfg_report_symbols (cfg_report_symbols),
    .symbol_done        (symbol_done),
    .accumulate_copy    (accumulate_copy),
    .accumulate_fresh   (accumulate_fresh),
    .read_free          (!energy_valid),
    .read_enable        (report_read_enable),
    .read_address       (report_read_address),
    .read_data          (ram1_read_data),
    .snr_valid          (snr_valid),
    .snr_ready          (snr_ready),
    .snr_data           (snr_data)
  );

  // Soft-bit output
  naiad_carrier_fifo u_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (beat_valid),
    .push_last  (beat_last),
    .push_data  (beat_data),
    .event_drop (event_soft_overflow),
    .soft_valid (soft_valid),
    .soft_ready (soft_ready),
    .soft_last  (soft_last),
    .soft_data  (soft_data)
  );

endmodule
