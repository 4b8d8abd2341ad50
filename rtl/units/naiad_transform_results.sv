// Transform result stream

module naiad_transform_results
  import naiad_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Transformed datasets from the sequencer
  input  logic             push,
  input  logic [1:0]       push_region,
  input  symbol_tag_t      push_tag,
  input  logic             push_keep,
  output logic             space,

  // Read port, after the engine's reads
  input  logic             engine_read,
  input  logic             engine_read_set,
  input  logic [3:0][63:0] bank_read_data,
  output logic             stream_read,
  output logic [1:0]       stream_read_bank,
  output logic [5:0]       stream_read_address,

  // Region ownership
  output logic             stream_active,
  output logic [1:0]       stream_region,
  output logic [3:0]       region_release,

  // Carrier stage
  output logic             result_start,
  output symbol_tag_t      result_tag,
  output logic             result_valid,
  input  logic             result_ready,
  output logic [6:0]       result_bin,
  output logic             result_pilot_pass,
  output logic [31:0]      result_data,
  input  logic             carrier_done
);

  // Queue of datasets waiting for the carrier stage, two entries
  logic [1:0]       queue_count;
  logic [1:0][1:0]  queue_region;
  symbol_tag_t [1:0] queue_tag;
  logic [1:0]       queue_keep;
  logic             queue_pop;

  assign space = queue_count != 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_region[0] <= queue_region[1];
      queue_tag[0] <= queue_tag[1];
      queue_keep[0] <= queue_keep[1];
    end
    if (push) begin
      if ((queue_count == 2'd0) | ((queue_count == 2'd1) & queue_pop)) begin
        queue_region[0] <= push_region;
        queue_tag[0] <= push_tag;
        queue_keep[0] <= push_keep;
      end else begin
        queue_region[1] <= push_region;
        queue_tag[1] <= push_tag;
        queue_keep[1] <= push_keep;
      end
    end
  end

  // Symbol in progress
  logic       carrier_busy;
  logic       keep;
  logic       pilot_phase;
  logic [6:0] bin;

  assign queue_pop = (queue_count != 2'd0) & !carrier_busy & !stream_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      carrier_busy <= 1'b0;
      result_start <= 1'b0;
    end else begin
      result_start <= queue_pop;
      if (queue_pop) begin
        carrier_busy <= 1'b1;
      end else if (carrier_done) begin
        carrier_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      result_tag <= queue_tag[0];
    end
  end

  // Output buffer of three values keeps one read per cycle going
  logic [1:0]       buffer_count;
  logic [1:0]       buffer_head;
  logic [1:0]       buffer_tail;
  logic [2:0][39:0] buffer_entry;
  logic             buffer_pop;
  logic             in_flight;
  logic [6:0]       flight_bin;
  logic             flight_pilot;
  logic [1:0]       flight_bank;
  logic             flight_high;
  logic [63:0]      flight_word;
  logic             conflict;
  logic [5:0]       bin_word;
  logic             last_bin;

  // The engine's reads take the whole set first
  assign conflict = engine_read & (engine_read_set == stream_region[1]);
  assign stream_read = stream_active & !conflict & ({1'b0, buffer_count} + {2'b00, in_flight} < 3'd3);

  // Bin k shares a word with bin 128 - k, and bin 64 with bin 0
  assign bin_word = bin[6] ? 6'(7'd0 - bin) : bin[5:0];
  assign stream_read_bank = {stream_region[1], bin_word[5]};
  assign stream_read_address = {stream_region[0], bin_word[4:0]};
  assign last_bin = !pilot_phase & (bin == 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_active <= 1'b0;
    end else if (queue_pop) begin
      stream_active <= 1'b1;
    end else if (stream_read & last_bin) begin
      stream_active <= 1'b0;
    end
  end

  // Pilots 5, 15 ... 125 first for a data symbol, then bins 4 to 127
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      stream_region <= queue_region[0];
      keep <= queue_keep[0];
      pilot_phase <= queue_tag[0].is_data;
      bin <= queue_tag[0].is_data ? 7'd5 : 7'd4;
    end else if (stream_read) begin
      if (pilot_phase & (bin == 7'd125)) begin
        pilot_phase <= 1'b0;
        bin <= 7'd4;
      end else if (pilot_phase) begin
        bin <= bin + 7'd10;
      end else begin
        bin <= bin + 7'd1;
      end
    end
  end

  always_comb begin
    region_release = '0;
    if (stream_read & last_bin & !keep) begin
      region_release[stream_region] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= stream_read;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_read) begin
      flight_bin <= bin;
      flight_pilot <= pilot_phase;
      flight_bank <= stream_read_bank;
      flight_high <= bin[6];
    end
  end

  assign flight_word = bank_read_data[flight_bank];
  assign buffer_pop = result_valid & result_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
    end else begin
      buffer_count <= buffer_count + {1'b0, in_flight} - {1'b0, buffer_pop};
      if (in_flight) begin
        buffer_tail <= (buffer_tail == 2'd2) ? 2'd0 : buffer_tail + 2'd1;
      end
      if (buffer_pop) begin
        buffer_head <= (buffer_head == 2'd2) ? 2'd0 : buffer_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight) begin
      buffer_entry[buffer_tail] <= {flight_pilot, flight_bin, flight_high ? flight_word[63:32] : flight_word[31:0]};
    end
  end

  logic [39:0] head_entry;

  always_comb begin
    case (buffer_head)
      2'd1: head_entry = buffer_entry[1];
      2'd2: head_entry = buffer_entry[2];
      default: head_entry = buffer_entry[0];
    endcase
  end

  assign result_valid = buffer_count != 2'd0;
  assign result_pilot_pass = head_entry[39];
  assign result_bin = head_entry[38:32];
  assign result_data = head_entry[31:0];

endmodule
