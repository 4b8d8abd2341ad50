// Soft-bit output FIFO

module naiad_carrier_fifo (
  input  logic        clk,
  input  logic        rst,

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

  logic [30:0] entry [DEPTH];
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer_next;
  logic [7:0]  count;

  // Keep one free entry for the last beat of a symbol
  logic accept;
  logic pop;

  assign accept = push_valid && (push_last ? (count < 8'(DEPTH)) : (count < 8'(DEPTH - 1)));
  assign pop = soft_valid && soft_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_pointer] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer_next <= 7'd1;
      count <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (pop) begin
        read_pointer_next <= read_pointer_next + 7'd1;
      end
      count <= count + 8'(accept) - 8'(pop);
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

  always_ff @(posedge clk) begin
    if (pop) begin
      if (count > 8'd1) begin
        {soft_last, soft_data} <= entry[read_pointer_next];
      end else begin
        {soft_last, soft_data} <= {push_last, push_data};
      end
    end else if (count == '0) begin
      {soft_last, soft_data} <= {push_last, push_data};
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
