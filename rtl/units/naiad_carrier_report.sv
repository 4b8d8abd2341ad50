// SNR interval and report engine

module naiad_carrier_report (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  cfg_report_symbols,

  // Interval control
  input  logic        symbol_done,
  output logic        accumulate_copy,
  output logic        accumulate_fresh,

  // Sum reads when the carrier pass leaves the port free
  input  logic        read_free,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,

  // SNR port
  output logic        snr_valid,
  input  logic        snr_ready,
  output logic [31:0] snr_data
);

  localparam int DEPTH = 4;

  function automatic logic pilot_bin(input logic [6:0] bin);
    pilot_bin = 1'b0;
    for (int j = 0; j < 13; j++) begin
      if (bin == 7'(5 + 10 * j)) begin
        pilot_bin = 1'b1;
      end
    end
  endfunction

  // Count the symbols of the interval
  logic [15:0] symbol_count;
  logic [15:0] symbol_count_next;
  logic [6:0]  report_number;
  logic [15:0] report_symbols;
  logic        report_copy;
  logic        busy;
  logic        finish;
  logic        swap;

  assign symbol_count_next = (symbol_count == 16'hffff) ? symbol_count : symbol_count + 16'd1;
  assign swap = symbol_done && !busy && (cfg_report_symbols != '0)
                && (symbol_count_next >= 16'(cfg_report_symbols));
  assign accumulate_fresh = symbol_count == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_count <= '0;
      accumulate_copy <= 1'b0;
      report_copy <= 1'b0;
      report_number <= '0;
      report_symbols <= '0;
      busy <= 1'b0;
    end else begin
      if (swap) begin
        symbol_count <= '0;
        accumulate_copy <= !accumulate_copy;
        report_copy <= accumulate_copy;
        report_symbols <= symbol_count_next;
        busy <= 1'b1;
      end else begin
        if (symbol_done) begin
          symbol_count <= symbol_count_next;
        end
        if (finish) begin
          busy <= 1'b0;
          report_number <= report_number + 7'd1;
        end
      end
    end
  end

  // Walk the data bins
  logic        header_pending;
  logic [6:0]  read_bin;
  logic        reading;
  logic        returning;
  logic [6:0]  return_bin;
  logic [2:0]  count;
  logic        push;
  logic [31:0] push_word;
  logic        pop;

  assign reading = busy && !header_pending && (read_bin != '0);
  assign read_enable = reading && read_free && (3'(count) + 3'(returning) < 3'(DEPTH));
  assign read_address = read_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_pending <= 1'b0;
      read_bin <= '0;
      returning <= 1'b0;
    end else begin
      if (swap) begin
        header_pending <= 1'b1;
        read_bin <= 7'd4;
      end else if (header_pending) begin
        header_pending <= 1'b0;
      end
      if (read_enable) begin
        if (read_bin == 7'd127) begin
          read_bin <= '0;
        end else if (pilot_bin(read_bin + 7'd1)) begin
          read_bin <= read_bin + 7'd2;
        end else begin
          read_bin <= read_bin + 7'd1;
        end
      end
      returning <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    return_bin <= read_bin;
  end

  // Queue header and bin words ahead of the port
  always_comb begin
    push = 1'b0;
    push_word = {1'b1, report_number, 8'd0, report_symbols};
    if (returning) begin
      push = 1'b1;
      push_word = {1'b0, return_bin, report_copy ? read_data[55:32] : read_data[23:0]};
    end else if (header_pending) begin
      push = 1'b1;
    end
  end

  logic [31:0] word [DEPTH];

  assign pop = snr_valid && snr_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (push && 3'(i) == count - 3'd1) begin
          word[i] <= push_word;
        end else if (i < DEPTH - 1) begin
          word[i] <= word[i+1];
        end
      end else if (push && 3'(i) == count) begin
        word[i] <= push_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      snr_valid <= 1'b0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
      snr_valid <= (count + 3'(push) - 3'(pop)) != '0;
    end
  end

  assign snr_data = word[0];
  assign finish = busy && !header_pending && (read_bin == '0) && !returning && (count == 3'd1) && pop;

endmodule
