// Soft-bit output FIFO

module naiad_carrier_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Beats from the demapper
  input  logic        push_valid,
  input  logic        push_last,
  input  logic [29:0] push_data,
  output logic        event_drop,

  // Soft-bit port
  output logic        soft_valid,
  input  logic        soft_ready,
  output logic        soft_last,
  output logic [29:0] soft_data
);

  localparam int DEPTH = 128;

  // The head sits in the port register, so the line holds the other DEPTH - 1 beats
  localparam int LINE = DEPTH - 1;

  logic [7:0] count;
  logic [6:0] second_index;

  // Keep one free entry for the last beat of a symbol
  logic accept;
  logic pop;

  assign accept = push_valid && (push_last ? (count < 8'(DEPTH)) : (count < 8'(DEPTH - 1)));
  assign pop = soft_valid && soft_ready;

  // Shift every accepted beat into the line, newest at entry 0
  logic        line_clk;
  logic [30:0] line [LINE];
  logic [30:0] second_beat;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  // Odd entries hold the beat inverted, so each stage takes the inverted output of the one before
  always_ff @(posedge line_clk) begin
    line[0] <= {push_last, push_data};
    for (int i = 1; i < LINE; i++) begin
      line[i] <= ~line[i-1];
    end
  end

  // Index 127 means one beat or none, when the second beat is not read
  logic [30:0] line_read;

  always_comb begin
    line_read = '0;
    for (int i = 0; i < LINE; i++) begin
      if (second_index == 7'(i)) begin
        line_read = line[i];
      end
    end
  end

  assign second_beat = line_read ^ {31{second_index[0]}};

  // Count the beats; the one after the head is count - 2 entries from the newest
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      second_index <= 7'd126;
    end else begin
      count <= count + 8'(accept) - 8'(pop);
      second_index <= second_index + 7'(accept) - 7'(pop);
    end
  end

  // Hold a copy of the oldest entry at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      soft_valid <= 1'b0;
    end else if (pop) begin
      soft_valid <= (count > 8'd1) || accept;
    end else if (count == '0) begin
      soft_valid <= accept;
    end
  end

  // Reset the last flag, so that it is known at the port before the first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      soft_last <= 1'b0;
    end else if (pop) begin
      soft_last <= (count > 8'd1) ? second_beat[30] : push_last;
    end else if (count == '0 && accept) begin
      soft_last <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (count > 8'd1) begin
        soft_data <= second_beat[29:0];
      end else begin
        soft_data <= push_data;
      end
    end else if (count == '0 && accept) begin
      soft_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_drop <= 1'b0;
    end else begin
      event_drop <= push_valid && !accept;
    end
  end

endmodule
