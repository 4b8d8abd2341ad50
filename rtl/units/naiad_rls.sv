// RLS engine

module naiad_rls #(
  parameter int KERNELS = naiad_pkg::KERNELS
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Configuration
  input  logic        cfg_rls_enable,
  input  logic [15:0] cfg_lambda,
  input  logic [15:0] cfg_lambda_inv,
  input  logic        rls_restart,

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

  // Weights to the Volterra filter
  output logic        weight_valid,
  output logic [4:0]  weight_index,
  output logic [15:0] weight_data,
  output logic        weight_commit,
  output logic [7:0]  weight_apply_window,

  // Events
  output logic        event_rls_update,
  output logic [9:0]  rls_update_cycles,
  output logic [9:0]  rls_interval_cycles,
  output logic        rls_interval_valid,
  output logic        event_rls_reinit
);

  // Sizes and RAM map: P, then weights, g and k in pairs, then the pending queue
  localparam int ADAPTED = KERNELS - 1;
  localparam int GROUPS = (ADAPTED + 3) / 4;
  localparam int ROW_PAIRS = 2 * GROUPS;
  localparam int USED_PAIRS = (ADAPTED + 1) / 2;
  localparam int WEIGHT_BASE = ROW_PAIRS * ROW_PAIRS;
  localparam int GAIN_BASE = WEIGHT_BASE + GROUPS;
  localparam int K_BASE = GAIN_BASE + GROUPS;
  localparam int QUEUE_BASE = K_BASE + GROUPS;
  localparam int QUEUE_DEPTH = 8;

  if (KERNELS < 12 || KERNELS > 20) begin : g_kernels_range
    $error("naiad_rls: KERNELS must be 12 to 20");
  end

  // Step kinds
  localparam logic [2:0] OP_G = 3'd0;
  localparam logic [2:0] OP_E = 3'd1;
  localparam logic [2:0] OP_A = 3'd2;
  localparam logic [2:0] OP_K = 3'd3;
  localparam logic [2:0] OP_W = 3'd4;
  localparam logic [2:0] OP_U = 3'd5;
  localparam logic [2:0] OP_V = 3'd6;
  localparam logic [2:0] OP_Q = 3'd7;

  localparam logic [2:0] SHIFT_0 = 3'd0;
  localparam logic [2:0] SHIFT_8 = 3'd1;
  localparam logic [2:0] SHIFT_15 = 3'd2;
  localparam logic [2:0] SHIFT_16 = 3'd3;
  localparam logic [2:0] SHIFT_24 = 3'd4;
  localparam logic [2:0] SHIFT_32 = 3'd5;

  typedef struct packed {
    logic       valid;
    logic [2:0] op;
    logic       first;
    logic       last;
    logic [7:0] index;
  } step_t;

  typedef enum logic [3:0] {
    S_INIT,
    S_IDLE,
    S_LOAD,
    S_G,
    S_E,
    S_A,
    S_WAIT_A,
    S_WAIT_R,
    S_K,
    S_W,
    S_KLOAD,
    S_U,
    S_DRAIN,
    S_SEND,
    S_COMMIT
  } state_t;

  function automatic logic [9:0] count_up(input logic [9:0] value);
    count_up = (value == 10'h3ff) ? value : value + 10'd1;
  endfunction

  function automatic logic [6:0] pair_address(input logic [3:0] row, input logic [3:0] column);
    pair_address = 7'(row * ROW_PAIRS + column);
  endfunction

  state_t state;

  // Clock gate for the datapath
  logic datapath_enable;
  logic datapath_clk;

  // Open the gate during reset from a flop, so that the raw reset reaches only flops
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= rst;
  end

  assign datapath_enable = gate_reset || rls_restart
                        || (state != S_IDLE && state != S_INIT && state != S_SEND && state != S_COMMIT);

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (datapath_enable),
    .scan_en  (scan_en),
    .gated_clk(datapath_clk)
  );

  // RAMs
  logic        read_enable0;
  logic        read_enable1;
  logic [6:0]  read_address0;
  logic [6:0]  read_address1;
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  logic        write_enable0;
  logic        write_enable1;
  logic [6:0]  write_address0;
  logic [6:0]  write_address1;
  logic [63:0] write_data0;
  logic [63:0] write_data1;

  sram_1r1w #(
    .DEPTH(128)
  ) u_ram0 (
    .clk          (clk),
    .read_enable  (read_enable0),
    .read_address (read_address0),
    .read_data    (read_data0),
    .write_enable (write_enable0),
    .write_address(write_address0),
    .write_data   (write_data0),
    .write_mask   ({64{1'b1}})
  );

  sram_1r1w #(
    .DEPTH(128)
  ) u_ram1 (
    .clk          (clk),
    .read_enable  (read_enable1),
    .read_address (read_address1),
    .read_data    (read_data1),
    .write_enable (write_enable1),
    .write_address(write_address1),
    .write_data   (write_data1),
    .write_mask   ({64{1'b1}})
  );

  // Copy arriving references and samples
  logic        entry_valid;
  logic [63:0] entry_word0;
  logic [63:0] entry_word1;
  logic        entry_taken;
  logic        copy_busy;

  naiad_rls_copy u_copy (
    .clk                (clk),
    .rst                (rst),
    .flush              (rls_restart),
    .cfg_rls_enable     (cfg_rls_enable),
    .update_valid       (update_valid),
    .update_slot        (update_slot),
    .update_reference   (update_reference),
    .update_sample_index(update_sample_index),
    .update_window_count(update_window_count),
    .buffer_read_enable (buffer_read_enable),
    .buffer_read_address(buffer_read_address),
    .buffer_read_data   (buffer_read_data),
    .entry_valid        (entry_valid),
    .entry_word0        (entry_word0),
    .entry_word1        (entry_word1),
    .entry_taken        (entry_taken),
    .busy               (copy_busy)
  );

  // Step pipeline: r reads the RAMs, d has the data, o to 2 follow the MAC stages
  step_t step_r;
  step_t step_d;
  step_t step_o;
  step_t step_p;
  step_t step_m;
  step_t step_a;
  step_t step_1;
  step_t step_2;

  // Update state held for the whole update
  logic [95:0]        samples;
  logic signed [15:0] reference;
  logic [7:0]         window_count;
  logic [1:0]         slot;
  logic [15:0]        lambda;
  logic [15:0]        lambda_inv;
  logic               diagonal_limit;

  // Regression terms
  logic [ADAPTED*16-1:0] terms;

  naiad_rls_terms #(
    .KERNELS(KERNELS)
  ) u_terms (
    .clk    (datapath_clk),
    .rst    (rst),
    .flush  (rls_restart),
    .start  (step_o.valid && step_o.op == OP_Q),
    .samples(samples),
    .terms  (terms)
  );

  // Terms past the last kernel read as zero
  logic [32*16-1:0] terms_padded;

  assign terms_padded = {{(32 - ADAPTED) * 16{1'b0}}, terms};

  // Sequencer counters
  logic [3:0]  row;
  logic [4:0]  column;
  logic [2:0]  chunk;
  logic        half_step;
  logic [2:0]  wait_count;
  logic [6:0]  init_address;
  logic [3:0]  init_row;
  logic [3:0]  init_column;
  logic        send_after_init;
  logic [2:0]  groups_written;
  logic [2:0]  gains_written;
  logic        last_written;

  // Pending queue
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_pop;

  // Products and narrowed results of the four MAC units
  logic signed [31:0] operand_a [4];
  logic signed [31:0] operand_b [4];
  logic signed [63:0] preload [4];
  logic signed [31:0] minuend [4];
  logic signed [63:0] accumulator [4];
  logic signed [31:0] result [4];
  logic [2:0]         shift_select;

  // Reciprocal
  logic               alpha_valid;
  logic               alpha_loss;
  logic [39:0]        alpha;
  logic               reciprocal_valid;
  logic [16:0]        reciprocal_mantissa;
  logic [5:0]         reciprocal_exponent;

  naiad_reciprocal u_reciprocal (
    .clk          (datapath_clk),
    .in_valid     (alpha_valid && !alpha_loss),
    .in_value     (alpha),
    .out_valid    (reciprocal_valid),
    .out_mantissa (reciprocal_mantissa),
    .out_exponent (reciprocal_exponent),
    .out_zero     ()
  );

  // Weight send
  logic        send_read;
  logic        send_data;
  logic [3:0]  send_pair;
  logic [3:0]  send_pair_read;
  logic [3:0]  send_pair_data;
  logic [3:0]  send_word_pair;
  logic [63:0] send_word;
  logic        send_low;
  logic        send_high;

  // Sequencer
  logic first_read;
  logic init_yield;

  assign init_yield = entry_valid && queue_count != 4'(QUEUE_DEPTH);

  assign first_read = step_r.valid && step_r.op == OP_G && step_r.index == 8'd0;

  always_ff @(posedge clk) begin
    step_r <= '0;
    read_enable0 <= 1'b0;
    read_enable1 <= 1'b0;
    send_read <= 1'b0;
    event_rls_reinit <= 1'b0;

    if (rst || rls_restart) begin
      state <= S_INIT;
      init_address <= '0;
      init_row <= '0;
      init_column <= '0;
      send_after_init <= 1'b0;
    end else begin
      unique case (state)
        // Initialization lets a waiting copy go first
        S_INIT: begin
          if (!init_yield) begin
            init_address <= init_address + 7'd1;
            if (init_column == 4'(ROW_PAIRS - 1)) begin
              init_column <= '0;
              init_row <= init_row + 4'd1;
            end else begin
              init_column <= init_column + 4'd1;
            end
            if (init_address == 7'(GAIN_BASE - 1)) begin
              state <= send_after_init ? S_SEND : S_IDLE;
              send_after_init <= 1'b0;
              send_pair <= '0;
              half_step <= 1'b0;
            end
          end
        end

        S_IDLE: begin
          if (queue_count != '0) begin
            step_r <= '{valid: 1'b1, op: OP_Q, first: 1'b1, last: 1'b1, index: 8'd0};
            read_enable0 <= 1'b1;
            read_enable1 <= 1'b1;
            read_address0 <= 7'(QUEUE_BASE) + 7'(queue_head);
            read_address1 <= 7'(QUEUE_BASE) + 7'(queue_head);
            lambda <= cfg_lambda;
            lambda_inv <= cfg_lambda_inv;
            wait_count <= 3'd5;
            state <= S_LOAD;
          end
        end

        // Wait until the terms stay ahead of the columns
        S_LOAD: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == '0) begin
            row <= '0;
            column <= '0;
            state <= S_G;
          end
        end

        // g = P phi, four rows at a time
        S_G: begin
          step_r <= '{valid: 1'b1, op: OP_G, first: column == '0, last: column == 5'(ADAPTED - 1),
                      index: {row[2:0], column}};
          read_enable0 <= 1'b1;
          read_enable1 <= 1'b1;
          if (!column[0]) begin
            read_address0 <= pair_address({row[2:0], 1'b0}, 4'(column >> 1));
            read_address1 <= pair_address({row[2:0], 1'b1}, 4'(column >> 1));
          end else begin
            read_address0 <= pair_address({row[2:0], 1'b1}, 4'(column >> 1));
            read_address1 <= pair_address({row[2:0], 1'b0}, 4'(column >> 1));
          end
          if (column == 5'(ADAPTED - 1)) begin
            column <= '0;
            row <= row + 4'd1;
            if (row == 4'(GROUPS - 1)) begin
              chunk <= '0;
              state <= S_E;
            end
          end else begin
            column <= column + 5'd1;
          end
        end

        // A priori error
        S_E: begin
          step_r <= '{valid: 1'b1, op: OP_E, first: chunk == '0, last: chunk == 3'(GROUPS - 1),
                      index: {5'd0, chunk}};
          read_enable0 <= 1'b1;
          read_enable1 <= 1'b1;
          read_address0 <= 7'(WEIGHT_BASE) + 7'(chunk);
          read_address1 <= 7'(WEIGHT_BASE) + 7'(chunk);
          chunk <= chunk + 3'd1;
          if (chunk == 3'(GROUPS - 1)) begin
            chunk <= '0;
            state <= S_A;
          end
        end

        // phi'g, once the group of g is written
        S_A: begin
          if (groups_written > chunk) begin
            step_r <= '{valid: 1'b1, op: OP_A, first: chunk == '0, last: chunk == 3'(GROUPS - 1),
                        index: {5'd0, chunk}};
            read_enable0 <= 1'b1;
            read_enable1 <= 1'b1;
            read_address0 <= 7'(GAIN_BASE) + 7'(chunk);
            read_address1 <= 7'(GAIN_BASE) + 7'(chunk);
            chunk <= chunk + 3'd1;
            if (chunk == 3'(GROUPS - 1)) begin
              state <= S_WAIT_A;
            end
          end
        end

        // Loss of definiteness replaces the update by a reinitialization
        S_WAIT_A: begin
          if (alpha_valid) begin
            if (alpha_loss) begin
              event_rls_reinit <= 1'b1;
              send_after_init <= slot == 2'd3;
              init_address <= '0;
              init_row <= '0;
              init_column <= '0;
              state <= S_INIT;
            end else begin
              state <= S_WAIT_R;
            end
          end
        end

        S_WAIT_R: begin
          if (reciprocal_valid) begin
            chunk <= '0;
            state <= S_K;
          end
        end

        // Gain k = g r
        S_K: begin
          step_r <= '{valid: 1'b1, op: OP_K, first: 1'b1, last: 1'b1, index: {5'd0, chunk}};
          read_enable0 <= 1'b1;
          read_enable1 <= 1'b1;
          read_address0 <= 7'(GAIN_BASE) + 7'(chunk);
          read_address1 <= 7'(GAIN_BASE) + 7'(chunk);
          chunk <= chunk + 3'd1;
          if (chunk == 3'(GROUPS - 1)) begin
            chunk <= '0;
            half_step <= 1'b0;
            state <= S_W;
          end
        end

        // Weights: w 2^24 first, then k e once k is written
        S_W: begin
          if (!half_step) begin
            step_r <= '{valid: 1'b1, op: OP_W, first: 1'b1, last: 1'b0, index: {5'd0, chunk}};
            read_enable0 <= 1'b1;
            read_enable1 <= 1'b1;
            read_address0 <= 7'(WEIGHT_BASE) + 7'(chunk);
            read_address1 <= 7'(WEIGHT_BASE) + 7'(chunk);
            half_step <= 1'b1;
          end else if (gains_written > chunk) begin
            step_r <= '{valid: 1'b1, op: OP_W, first: 1'b0, last: 1'b1, index: {5'd0, chunk}};
            read_enable0 <= 1'b1;
            read_enable1 <= 1'b1;
            read_address0 <= 7'(K_BASE) + 7'(chunk);
            read_address1 <= 7'(K_BASE) + 7'(chunk);
            half_step <= 1'b0;
            chunk <= chunk + 3'd1;
            if (chunk == 3'(GROUPS - 1)) begin
              state <= S_KLOAD;
            end
          end
        end

        // Fetch the gain pair of row 0
        S_KLOAD: begin
          read_enable0 <= 1'b1;
          read_address0 <= 7'(K_BASE);
          row <= '0;
          column <= '0;
          half_step <= 1'b0;
          state <= S_U;
        end

        // P update, one 2 x 2 block every two cycles on the upper triangle
        S_U: begin
          half_step <= !half_step;
          if (!half_step) begin
            step_r <= '{valid: 1'b1, op: OP_U, first: 1'b1, last: 1'b1, index: {row, column[3:0]}};
            if (!column[0]) begin
              read_enable0 <= 1'b1;
              read_address0 <= 7'(GAIN_BASE) + 7'(column >> 1);
            end else begin
              read_enable1 <= 1'b1;
              read_address1 <= 7'(GAIN_BASE) + 7'(column >> 1);
            end
            if (column == 5'(row) && row != 4'(USED_PAIRS - 1)) begin
              if (!column[0]) begin
                read_enable1 <= 1'b1;
                read_address1 <= 7'(K_BASE) + 7'(5'(row + 4'd1) >> 1);
              end else begin
                read_enable0 <= 1'b1;
                read_address0 <= 7'(K_BASE) + 7'(5'(row + 4'd1) >> 1);
              end
            end
            if (column == 5'(USED_PAIRS - 1)) begin
              row <= row + 4'd1;
              column <= 5'(row + 4'd1);
              if (row == 4'(USED_PAIRS - 1)) begin
                state <= S_DRAIN;
              end
            end else begin
              column <= column + 5'd1;
            end
          end
        end

        S_DRAIN: begin
          if (last_written) begin
            send_pair <= '0;
            half_step <= 1'b0;
            state <= (slot == 2'd3) ? S_SEND : S_IDLE;
          end
        end

        // Read the weights a pair every two cycles
        S_SEND: begin
          half_step <= !half_step;
          if (!half_step) begin
            send_read <= 1'b1;
            send_pair_read <= send_pair;
            read_enable0 <= !send_pair[0];
            read_enable1 <= send_pair[0];
            read_address0 <= 7'(WEIGHT_BASE) + 7'(send_pair >> 1);
            read_address1 <= 7'(WEIGHT_BASE) + 7'(send_pair >> 1);
          end else begin
            send_pair <= send_pair + 4'd1;
            if (send_pair == 4'(USED_PAIRS - 1)) begin
              wait_count <= 3'd3;
              state <= S_COMMIT;
            end
          end
        end

        default: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == '0) begin
            state <= S_IDLE;
          end
        end
      endcase
    end

    // The P word of a block is read three cycles after its gains
    if (step_o.valid && step_o.op == OP_U) begin
      read_enable0 <= 1'b1;
      read_enable1 <= 1'b1;
      read_address0 <= pair_address(step_o.index[7:4], step_o.index[3:0]);
      read_address1 <= pair_address(step_o.index[7:4], step_o.index[3:0]);
    end
  end

  // Steps written back
  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      groups_written <= '0;
      gains_written <= '0;
      last_written <= 1'b0;
    end else begin
      if (step_2.valid && step_2.op == OP_G && step_2.last) begin
        groups_written <= groups_written + 3'd1;
      end
      if (step_2.valid && step_2.op == OP_K) begin
        gains_written <= gains_written + 3'd1;
      end
      if (step_2.valid && step_2.op == OP_V
          && step_2.index == {4'(USED_PAIRS - 1), 4'(USED_PAIRS - 1)}) begin
        last_written <= 1'b1;
      end
    end
  end

  // Step stages on the datapath clock; a finished U step issues its V step
  always_ff @(posedge datapath_clk) begin
    if (rst || rls_restart) begin
      step_d <= '0;
      step_o <= '0;
      step_p <= '0;
      step_m <= '0;
      step_a <= '0;
      step_1 <= '0;
      step_2 <= '0;
    end else begin
      if (step_2.valid && step_2.op == OP_U) begin
        step_d <= '{valid: 1'b1, op: OP_V, first: 1'b1, last: 1'b1, index: step_2.index};
      end else begin
        step_d <= step_r;
      end
      step_o <= step_d;
      step_p <= step_o;
      step_m <= step_p;
      step_a <= step_m;
      step_1 <= step_a;
      step_2 <= step_1;
    end
  end

  // Load the pending update
  always_ff @(posedge datapath_clk) begin
    if (step_d.valid && step_d.op == OP_Q) begin
      reference <= read_data0[15:0];
      samples <= {read_data1[47:0], read_data0[63:16]};
      window_count <= read_data1[55:48];
      slot <= read_data1[57:56];
    end
  end

  // Gain pairs of the current and the next row of blocks
  logic [63:0] gain_row;
  logic [63:0] gain_next;
  logic        load_gain_read;
  logic        load_gain;

  always_ff @(posedge clk) begin
    load_gain_read <= state == S_KLOAD;
    load_gain <= load_gain_read;
  end

  always_ff @(posedge datapath_clk) begin
    if (load_gain) begin
      gain_next <= read_data0;
    end else if (step_d.valid && step_d.op == OP_U && step_d.index[7:4] == step_d.index[3:0]) begin
      gain_row <= gain_next;
      gain_next <= step_d.index[0] ? read_data0 : read_data1;
    end
  end

  // Operands
  logic [4:0]  step_column;
  logic [2:0]  step_chunk;
  logic [63:0] gain_pair;
  logic [63:0] gain_word;
  logic signed [31:0] error;
  logic signed [31:0] t_value [4];
  logic [16:0] lambda_factor;
  logic [23:0]        gain_multiplier;
  logic [2:0]  gain_shift;

  assign step_column = step_d.index[4:0];
  assign step_chunk = step_d.index[2:0];
  assign gain_pair = (step_d.index[7:4] == step_d.index[3:0]) ? gain_next : gain_row;
  assign gain_word = step_d.index[0] ? read_data1 : read_data0;
  assign lambda_factor = diagonal_limit ? 17'h10000 : 17'h10000 + 17'(lambda_inv);

  for (genvar m = 0; m < 4; m++) begin : g_operands
    always_comb begin
      unique case (step_d.op)
        OP_G: begin
          if (step_column[0] ^ (m >= 2)) begin
            operand_a[m] = read_data1[32*(m%2) +: 32];
          end else begin
            operand_a[m] = read_data0[32*(m%2) +: 32];
          end
          operand_b[m] = 32'($signed(terms_padded[16*step_column +: 16]));
        end
        OP_E, OP_A: begin
          operand_a[m] = (m >= 2) ? read_data1[32*(m%2) +: 32] : read_data0[32*(m%2) +: 32];
          operand_b[m] = 32'($signed(terms_padded[16*(4*step_chunk + m) +: 16]));
        end
        OP_K: begin
          operand_a[m] = (m >= 2) ? read_data1[32*(m%2) +: 32] : read_data0[32*(m%2) +: 32];
          operand_b[m] = 32'(gain_multiplier);
        end
        OP_W: begin
          operand_a[m] = (m >= 2) ? read_data1[32*(m%2) +: 32] : read_data0[32*(m%2) +: 32];
          operand_b[m] = step_d.first ? 32'sh01000000 : error;
        end
        OP_U: begin
          operand_a[m] = gain_pair[32*(m/2) +: 32];
          operand_b[m] = gain_word[32*(m%2) +: 32];
        end
        default: begin
          operand_a[m] = t_value[m];
          operand_b[m] = 32'(lambda_factor);
        end
      endcase
    end
  end

  // Diagonal limit: some old diagonal entry is 2^30 or more
  always_ff @(posedge datapath_clk) begin
    if (step_d.valid && step_d.op == OP_Q) begin
      diagonal_limit <= 1'b0;
    end else if (step_d.valid && step_d.op == OP_G) begin
      for (int m = 0; m < 4; m++) begin
        if (int'(step_column) == 4 * int'(step_d.index[7:5]) + m && operand_a[m][31:30] == 2'b01) begin
          diagonal_limit <= 1'b1;
        end
      end
    end
  end

  // Rounding constants preloaded into the accumulators
  for (genvar m = 0; m < 4; m++) begin : g_preload
    always_comb begin
      preload[m] = '0;
      unique case (step_m.op)
        OP_G: preload[m][14] = 1'b1;
        OP_E: preload[m][14] = m == 0;
        OP_A: preload[m][15] = m == 0;
        OP_K: begin
          unique case (gain_shift)
            SHIFT_8: preload[m][7] = 1'b1;
            SHIFT_16: preload[m][15] = 1'b1;
            SHIFT_24: preload[m][23] = 1'b1;
            SHIFT_32: preload[m][31] = 1'b1;
            default: preload[m] = '0;
          endcase
        end
        OP_V: preload[m][15] = 1'b1;
        default: preload[m][23] = 1'b1;
      endcase
    end
  end

  always_comb begin
    unique case (step_a.op)
      OP_K: shift_select = gain_shift;
      OP_W, OP_U: shift_select = SHIFT_24;
      OP_V: shift_select = SHIFT_16;
      default: shift_select = SHIFT_15;
    endcase
  end

  // The old P entry of each MAC unit's block position
  logic [127:0] p_word;

  always_ff @(posedge datapath_clk) begin
    if (step_m.valid && step_m.op == OP_U) begin
      p_word <= {read_data1, read_data0};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_minuend
    assign minuend[m] = p_word[64*(int'(step_1.index[4]) ^ (m % 2)) + 32*(m/2) +: 32];
  end

  for (genvar m = 0; m < 4; m++) begin : g_mac
    naiad_rls_mac u_mac (
      .clk             (datapath_clk),
      .operand_a       (operand_a[m]),
      .operand_b       (operand_b[m]),
      .accumulate      (step_m.valid),
      .accumulate_first(step_m.first),
      .preload         (preload[m]),
      .shift_select    (shift_select),
      .keep_wide       (step_a.op == OP_U),
      .subtract        (step_1.op == OP_U),
      .minuend         (minuend[m]),
      .accumulator     (accumulator[m]),
      .result          (result[m])
    );
  end

  // Hold t for the V step
  always_ff @(posedge datapath_clk) begin
    if (step_2.valid && step_2.op == OP_U) begin
      for (int m = 0; m < 4; m++) begin
        t_value[m] <= result[m];
      end
    end
  end

  // Sum the four partial dot products of e and alpha
  logic               sum_valid;
  logic               sum_alpha;
  logic signed [63:0] sum_low;
  logic signed [63:0] sum_high;
  logic               total_valid;
  logic               total_alpha;
  logic signed [63:0] total;

  always_ff @(posedge datapath_clk) begin
    if (rst || rls_restart) begin
      sum_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      sum_valid <= step_a.valid && step_a.last && (step_a.op == OP_E || step_a.op == OP_A);
      total_valid <= sum_valid;
    end
    sum_alpha <= step_a.op == OP_A;
    sum_low <= accumulator[0] + accumulator[1];
    sum_high <= accumulator[2] + accumulator[3];
    total_alpha <= sum_alpha;
    total <= sum_low + sum_high;
  end

  // e = sat32((d - phi0) 2^13 - rnd(w'phi, 15)) and alpha = lambda 2^7 + rnd(phi'g, 16)
  logic signed [49:0] error_wide;
  logic signed [48:0] alpha_wide;

  assign error_wide = ((50'(reference) - 50'($signed(samples[11:0])) * 50'sd16) <<< 13) - 50'(total >>> 15);
  assign alpha_wide = 49'(total >>> 16) + 49'({lambda, 7'd0});

  always_ff @(posedge datapath_clk) begin
    if (rst || rls_restart) begin
      alpha_valid <= 1'b0;
    end else begin
      alpha_valid <= total_valid && total_alpha;
    end
    if (total_valid && !total_alpha) begin
      if (error_wide > 50'sd2147483647) begin
        error <= 32'sh7fffffff;
      end else if (error_wide < -50'sd2147483648) begin
        error <= 32'sh80000000;
      end else begin
        error <= error_wide[31:0];
      end
    end
    if (total_valid && total_alpha) begin
      alpha <= alpha_wide[39:0];
      alpha_loss <= total[63] || alpha_wide == '0;
    end
  end

  // Gain scaling: multiply r by 2^f so that the remaining shift is a multiple of 8
  logic [2:0] fine_shift;
  logic [5:0] coarse_shift;

  assign fine_shift = 3'(3'd7 - reciprocal_exponent[2:0]);
  assign coarse_shift = reciprocal_exponent + 6'(fine_shift) - 6'd7;

  always_ff @(posedge datapath_clk) begin
    if (state == S_WAIT_R && reciprocal_valid) begin
      gain_multiplier <= {7'd0, reciprocal_mantissa} << fine_shift;
      unique case (coarse_shift[5:3])
        3'd0: gain_shift <= SHIFT_0;
        3'd1: gain_shift <= SHIFT_8;
        3'd2: gain_shift <= SHIFT_16;
        3'd3: gain_shift <= SHIFT_24;
        default: gain_shift <= SHIFT_32;
      endcase
    end
  end

  // Results written back; a mirror pair waits one cycle
  logic        hold_valid;
  logic [6:0]  hold_address;
  logic [63:0] hold_data0;
  logic [63:0] hold_data1;
  logic [3:0]  block_row;
  logic [3:0]  block_column;
  logic        block_diagonal;
  logic [63:0] direct_even;
  logic [63:0] direct_odd;
  logic [63:0] mirror_even;
  logic [63:0] mirror_odd;

  assign block_row = step_2.index[7:4];
  assign block_column = step_2.index[3:0];
  assign block_diagonal = block_row == block_column;
  assign direct_even = block_diagonal ? {result[1], result[0]} : {result[2], result[0]};
  assign direct_odd = {result[3], result[1]};
  assign mirror_even = {result[1], result[0]};
  assign mirror_odd = {result[3], result[2]};

  always_ff @(posedge datapath_clk) begin
    if (rst || rls_restart) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= step_2.valid && step_2.op == OP_V && !block_diagonal;
    end
    hold_address <= pair_address(block_column, block_row);
    hold_data0 <= block_column[0] ? mirror_odd : mirror_even;
    hold_data1 <= block_column[0] ? mirror_even : mirror_odd;
  end

  // Write port: sequencer first, then the copy of an arriving update
  logic [63:0] init_data0;
  logic [63:0] init_data1;
  logic [31:0] init_even;
  logic [31:0] init_odd;
  logic        init_diagonal;

  assign init_diagonal = (init_address < 7'(WEIGHT_BASE)) && init_row == init_column;
  assign init_even = (init_diagonal && 2 * int'(init_row) < ADAPTED) ? 32'h10000000 : 32'd0;
  assign init_odd = (init_diagonal && 2 * int'(init_row) + 1 < ADAPTED) ? 32'h10000000 : 32'd0;
  assign init_data0 = init_row[0] ? {init_odd, 32'd0} : {32'd0, init_even};
  assign init_data1 = init_row[0] ? {32'd0, init_even} : {init_odd, 32'd0};

  logic sequencer_write;

  always_comb begin
    sequencer_write = 1'b1;
    write_address0 = '0;
    write_data0 = {result[1], result[0]};
    write_data1 = {result[3], result[2]};
    if (state == S_INIT && !init_yield) begin
      write_address0 = init_address;
      write_data0 = init_data0;
      write_data1 = init_data1;
    end else if (hold_valid) begin
      write_address0 = hold_address;
      write_data0 = hold_data0;
      write_data1 = hold_data1;
    end else if (step_2.valid && step_2.op == OP_G && step_2.last) begin
      write_address0 = 7'(GAIN_BASE) + 7'(step_2.index[7:5]);
    end else if (step_2.valid && step_2.op == OP_K) begin
      write_address0 = 7'(K_BASE) + 7'(step_2.index[2:0]);
    end else if (step_2.valid && step_2.op == OP_W && step_2.last) begin
      write_address0 = 7'(WEIGHT_BASE) + 7'(step_2.index[2:0]);
    end else if (step_2.valid && step_2.op == OP_V) begin
      write_address0 = pair_address(block_row, block_column);
      write_data0 = block_row[0] ? direct_odd : direct_even;
      write_data1 = block_row[0] ? direct_even : direct_odd;
    end else begin
      sequencer_write = 1'b0;
      write_address0 = 7'(QUEUE_BASE) + 7'(queue_tail);
      write_data0 = entry_word0;
      write_data1 = entry_word1;
    end
  end

  assign entry_taken = !sequencer_write && entry_valid && queue_count != 4'(QUEUE_DEPTH);
  assign write_enable0 = sequencer_write || entry_taken;
  assign write_enable1 = sequencer_write || entry_taken;
  assign write_address1 = write_address0;

  // Pending queue
  assign queue_pop = state == S_IDLE && queue_count != '0;

  always_ff @(posedge clk) begin
    if (rst || rls_restart) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (entry_taken) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(entry_taken) - 4'(queue_pop);
    end
  end

  // Weight send
  function automatic logic [15:0] weight_round(input logic [31:0] value);
    logic signed [32:0] rounded;
    rounded = (33'($signed(value)) + 33'sd32768) >>> 16;
    weight_round = rounded[15:0];
    if (rounded > 33'sd32767) begin
      weight_round = 16'h7fff;
    end
  endfunction

  always_ff @(posedge clk) begin
    weight_valid <= 1'b0;
    weight_commit <= 1'b0;
    send_data <= send_read && !rls_restart;
    send_pair_data <= send_pair_read;
    if (rst || rls_restart) begin
      send_low <= 1'b0;
      send_high <= 1'b0;
      send_data <= 1'b0;
    end else begin
      send_low <= send_data;
      send_high <= send_low && 2 * int'(send_word_pair) + 1 < ADAPTED;
      if (send_data) begin
        send_word <= send_pair_data[0] ? read_data1 : read_data0;
        send_word_pair <= send_pair_data;
      end
      if (send_low) begin
        weight_valid <= 1'b1;
        weight_index <= 5'(2 * send_word_pair + 1);
        weight_data <= weight_round(send_word[31:0]);
      end
      if (send_high) begin
        weight_valid <= 1'b1;
        weight_index <= 5'(2 * send_word_pair + 2);
        weight_data <= weight_round(send_word[63:32]);
      end
      if (state == S_COMMIT && wait_count == '0) begin
        weight_commit <= 1'b1;
        weight_apply_window <= window_count + 8'(naiad_pkg::WEIGHT_APPLY_WINDOWS);
      end
    end
  end

  // Update duration and start-to-start interval
  logic [9:0] update_count;
  logic [9:0] interval_count;
  logic       interval_armed;
  logic       next_waiting;
  logic       final_write;

  assign final_write = step_2.valid && step_2.op == OP_V
                    && step_2.index == {4'(USED_PAIRS - 1), 4'(USED_PAIRS - 1)};

  always_ff @(posedge clk) begin
    event_rls_update <= 1'b0;
    rls_interval_valid <= 1'b0;
    update_count <= first_read ? 10'd1 : count_up(update_count);
    interval_count <= first_read ? 10'd1 : count_up(interval_count);
    if (rst || rls_restart) begin
      interval_armed <= 1'b0;
      next_waiting <= 1'b0;
    end else begin
      if (final_write) begin
        event_rls_update <= 1'b1;
        rls_update_cycles <= count_up(update_count);
      end
      if (first_read) begin
        rls_interval_valid <= interval_armed && next_waiting;
        rls_interval_cycles <= interval_count;
        interval_armed <= 1'b1;
        next_waiting <= queue_count != '0 || copy_busy;
      end
    end
  end

endmodule
