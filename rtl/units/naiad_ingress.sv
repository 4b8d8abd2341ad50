// Sample ingress

module naiad_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [47:0] sample_data,

  output logic        stream_valid,
  output logic [11:0] stream_data,
  output logic [15:0] stream_index,

  output logic        buffer_write_enable,
  output logic [7:0]  buffer_write_address,
  output logic [47:0] buffer_write_data,

  output logic        event_spacing_error
);

  // Port registers
  logic        port_valid;
  logic [47:0] port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= sample_data;
  end

  // Spacing check: gap counts cycles since the last taken beat, less one, and stops at 7
  logic [2:0] gap;
  logic       take;

  assign take = port_valid && (gap == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= 3'd7;
    end else if (take) begin
      gap <= 3'd0;
    end else if (gap != 3'd7) begin
      gap <= gap + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_spacing_error <= 1'b0;
    end else begin
      event_spacing_error <= port_valid && !take;
    end
  end

  // Taken beat and its word index
  logic [47:0] beat;
  logic [13:0] beat_index;
  logic        beat_seen;

  always_ff @(posedge clk) begin
    if (take) begin
      beat <= port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= '0;
      beat_seen <= 1'b0;
    end else if (take) begin
      beat_index <= beat_seen ? beat_index + 14'd1 : 14'd0;
      beat_seen <= 1'b1;
    end
  end

  // Buffer write in the cycle after the take
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_enable <= 1'b0;
    end else begin
      buffer_write_enable <= take;
    end
  end

  assign buffer_write_address = beat_index[7:0];
  assign buffer_write_data = beat;

  // Serialize one sample every two cycles, sample 0 first; gap[2:1] is the slot of the sample in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= !gap[0];
    end
  end

  always_comb begin
    case (gap[2:1])
      2'd0: stream_data = beat[11:0];
      2'd1: stream_data = beat[23:12];
      2'd2: stream_data = beat[35:24];
      default: stream_data = beat[47:36];
    endcase
  end

  assign stream_index = {beat_index, gap[2:1]};

endmodule
