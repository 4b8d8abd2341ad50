// RLS reference and sample copy

module naiad_rls_copy (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        cfg_rls_enable,

  // References from the transform engine
  input  logic        update_valid,
  input  logic [1:0]  update_slot,
  input  logic [15:0] update_reference,
  input  logic [15:0] update_sample_index,
  input  logic [7:0]  update_window_count,

  // Sample buffer read port
  output logic        buffer_read_enable,
  output logic [7:0]  buffer_read_address,
  input  logic [47:0] buffer_read_data,

  // Entry for the pending queue
  output logic        entry_valid,
  output logic [63:0] entry_word0,
  output logic [63:0] entry_word1,
  input  logic        entry_taken,
  output logic        busy
);

  localparam int DEPTH = 4;

  // Arrivals wait here until the sample buffer has been read
  logic [15:0] fifo_reference [DEPTH];
  logic [15:0] fifo_index [DEPTH];
  logic [7:0]  fifo_count_value [DEPTH];
  logic [1:0]  fifo_slot [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fill;
  logic        push;
  logic        pop;

  assign push = update_valid && cfg_rls_enable && (fill != 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_reference[write_pointer] <= update_reference;
      fifo_index[write_pointer] <= update_sample_index;
      fifo_count_value[write_pointer] <= update_window_count;
      fifo_slot[write_pointer] <= update_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill + 3'(push) - 3'(pop);
    end
  end

  // Read the three buffer words that hold x[n-7] to x[n]
  typedef enum logic [2:0] {
    IDLE,
    READ0,
    READ1,
    READ2,
    GATHER,
    HOLD
  } copy_state_t;

  copy_state_t state;
  logic [15:0] first_sample;
  logic [7:0]  word_address;
  logic [1:0]  offset;
  logic [15:0] reference;
  logic [7:0]  window_count;
  logic [1:0]  slot;
  logic [143:0] gathered;

  assign first_sample = fifo_index[read_pointer] - 16'd7;
  assign pop = (state == IDLE) && (fill != '0);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE: begin
          if (pop) begin
            state <= READ0;
          end
        end
        READ0: state <= READ1;
        READ1: state <= READ2;
        READ2: state <= GATHER;
        GATHER: state <= HOLD;
        default: begin
          if (entry_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      word_address <= first_sample[9:2];
      offset <= first_sample[1:0];
      reference <= fifo_reference[read_pointer];
      window_count <= fifo_count_value[read_pointer];
      slot <= fifo_slot[read_pointer];
    end else if (state == READ0 || state == READ1) begin
      word_address <= word_address + 8'd1;
    end
  end

  assign buffer_read_enable = (state == READ0) || (state == READ1) || (state == READ2);
  assign buffer_read_address = word_address;

  // Collect the words, earliest sample lowest
  always_ff @(posedge clk) begin
    if (state == READ1 || state == READ2 || state == GATHER) begin
      gathered <= {buffer_read_data, gathered[143:48]};
    end
  end

  // Pick x[n-7] at the offset; x[n-k] sits 7-k samples above it
  logic [95:0] window;
  logic [11:0] x [8];

  assign window = gathered[12*offset +: 96];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      x[k] = window[12*(7-k) +: 12];
    end
  end

  assign entry_word0 = {x[3], x[2], x[1], x[0], reference};
  assign entry_word1 = {6'd0, slot, window_count, x[7], x[6], x[5], x[4]};

  assign entry_valid = (state == HOLD);
  assign busy = (state != IDLE) || (fill != '0);

endmodule
