// Transform pass sequencer

module naiad_transform_sequencer
  import naiad_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Loaded datasets
  input  logic             loaded_valid,
  input  logic [1:0]       loaded_region,
  input  symbol_tag_t      loaded_tag,
  input  logic             staging_empty,
  output logic             loaded_take,

  // Region ownership
  input  logic [3:0]       region_free,
  output logic [3:0]       region_take,
  output logic [3:0]       region_release,

  // Results for the carrier stage
  input  logic             result_space,
  input  logic             stream_active,
  input  logic [1:0]       stream_region,
  output logic             result_push,
  output logic [1:0]       result_region,
  output symbol_tag_t      result_push_tag,
  output logic             result_keep,

  // Reference spectrum from the carrier stage
  input  logic             reference_valid,
  input  logic [6:0]       reference_bin,
  input  logic [31:0]      reference_data,
  input  logic             reference_done,
  output logic             reference_write,
  output logic [1:0]       reference_write_bank,
  output logic [5:0]       reference_write_address,
  output logic             reference_write_high,
  output logic [31:0]      reference_write_data,

  // Engine reads
  output logic             engine_read,
  output logic             engine_read_set,
  output logic [1:0]       engine_read_enable,
  output logic [1:0][5:0]  engine_read_address,
  input  logic [3:0][63:0] bank_read_data,

  // Datapath control
  output logic             datapath_enable,
  output logic             capture_set,
  output logic             operand_inverse,
  output logic [2:0]       operand_pass,
  output logic [4:0]       operand_cycle,
  output logic             finish_inverse,
  output logic [2:0]       finish_pass,
  output logic [4:0]       finish_cycle,
  output logic             engine_write,
  output logic             engine_write_set,
  output logic             engine_write_high,

  // Time-domain references to the RLS engine
  output logic             update_valid,
  output logic [1:0]       update_slot,
  output logic [15:0]      update_reference,
  output logic [15:0]      update_sample_index,
  output logic [7:0]       update_window_count
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    REFERENCES
  } state_t;

  state_t      state;
  logic        inverse;
  logic [1:0]  input_region;
  logic [1:0]  partner_region;
  symbol_tag_t tag;
  logic [7:0]  issue_count;
  logic [5:1]       stage_valid;
  logic [5:1]       stage_inverse;
  logic [6:1][2:0]  stage_pass;
  logic [5:1][4:0]  stage_cycle;
  logic             read_set;

  // Held from an even symbol's FFT until its IFFT
  logic        reference_pending;
  logic        reference_seen;
  logic [1:0]  even_region;
  logic [1:0]  reference_region;
  logic [15:0] even_start_index;
  logic [7:0]  even_window_count;

  // Reference reads
  logic [2:0]  reference_slot;
  logic        capture_valid;
  logic [1:0]  capture_slot;

  // Partner in the other set
  logic        partner_set;
  logic        partner_available;
  logic [1:0]  partner_choice;
  logic        even_symbol;
  logic        start_fft;
  logic        start_ifft;

  assign partner_set = !loaded_region[1];
  assign partner_available = region_free[{partner_set, 1'b0}] | region_free[{partner_set, 1'b1}];
  assign partner_choice = region_free[{partner_set, 1'b0}] ? {partner_set, 1'b0} : {partner_set, 1'b1};
  assign even_symbol = tag.is_data & !tag.data_index[0];

  // The IFFT of an even symbol comes before the next FFT, once the stream no longer reads its region
  assign start_ifft = (state == IDLE) & reference_pending & reference_seen & !(stream_active & (stream_region == even_region));
  assign start_fft = (state == IDLE) & !reference_pending & loaded_valid & staging_empty & partner_available;
  assign loaded_take = start_fft;

  always_comb begin
    region_take = '0;
    if (start_fft) begin
      region_take[partner_choice] = 1'b1;
    end
  end

  // A word is written six cycles after its read; these cycle orders keep every read of the next pass
  // at least nine cycles behind that write, so passes follow each other without a gap
  logic [2:0] issue_pass;
  logic [4:0] issue_time;
  logic [2:0] issue_stage;
  logic       issue_split;
  logic [4:0] issue_cycle;
  logic       issue_region_select;
  logic [1:0] issue_region;

  assign issue_pass = issue_count[7:5];
  assign issue_time = issue_count[4:0];
  assign issue_stage = issue_pass - {2'd0, inverse};
  assign issue_split = issue_stage == 3'd7;
  assign issue_region_select = issue_pass[0];
  assign issue_region = issue_region_select ? partner_region : input_region;

  always_comb begin
    if (issue_split & inverse) begin
      issue_cycle = issue_time ^ 5'd16;
    end else if (issue_split | (issue_stage == 3'd6)) begin
      issue_cycle = {issue_time[3:0], issue_time[4]};
    end else begin
      issue_cycle = issue_time;
    end
  end

  // Read addresses of the two words of a cycle
  logic [4:0] issue_negated;
  logic [4:0] read_address_a;
  logic [4:0] read_address_b;
  logic       read_swap;

  assign issue_negated = 5'd0 - issue_cycle;

  always_comb begin
    read_address_a = issue_cycle;
    read_address_b = issue_negated;
    read_swap = ^issue_cycle;
    case (issue_stage)
      3'd0: begin
        read_address_b = issue_cycle;
        read_swap = issue_cycle[0];
      end
      3'd1: begin
        read_address_a = {issue_cycle[4], 1'b0, issue_cycle[3:1]};
        read_address_b = {issue_cycle[4], 1'b1, issue_cycle[3:1]};
      end
      3'd2: begin
        read_address_a = {issue_cycle[4:3], 1'b0, issue_cycle[2:1]};
        read_address_b = {issue_cycle[4:3], 1'b1, issue_cycle[2:1]};
      end
      3'd3: begin
        read_address_a = {issue_cycle[4:2], 1'b0, issue_cycle[1]};
        read_address_b = {issue_cycle[4:2], 1'b1, issue_cycle[1]};
      end
      3'd4: begin
        read_address_a = {issue_cycle[4:1], 1'b0};
        read_address_b = {issue_cycle[4:1], 1'b1};
      end
      3'd5: begin
        read_address_b = issue_cycle;
      end
      3'd6: begin
        read_address_a = {issue_cycle[0], issue_cycle[1], issue_cycle[2], issue_cycle[3], issue_cycle[4]};
        read_address_b = {issue_negated[0], issue_negated[1], issue_negated[2], issue_negated[3], issue_negated[4]};
        read_swap = 1'b0;
      end
      default: begin
        read_swap = inverse & issue_cycle[0];
      end
    endcase
  end

  // Reference positions 40 + 64 slot are points 20 + 32 slot, real part
  logic [6:0] slot_point;
  logic [5:0] slot_word;

  assign slot_point = 7'd20 + {reference_slot[1:0], 5'd0};
  assign slot_word = slot_point[6] ? 6'(7'd0 - slot_point) : slot_point[5:0];

  // Read port
  always_comb begin
    engine_read = 1'b0;
    engine_read_set = issue_region[1];
    engine_read_enable = 2'b00;
    engine_read_address[0] = {issue_region[0], read_swap ? read_address_b : read_address_a};
    engine_read_address[1] = {issue_region[0], read_swap ? read_address_a : read_address_b};
    if (state == RUN) begin
      engine_read = 1'b1;
      engine_read_enable = 2'b11;
    end else if ((state == REFERENCES) & !reference_slot[2]) begin
      engine_read = 1'b1;
      engine_read_set = reference_region[1];
      engine_read_enable[slot_word[5]] = 1'b1;
      engine_read_address[0] = {reference_region[0], slot_word[4:0]};
      engine_read_address[1] = {reference_region[0], slot_word[4:0]};
    end
  end

  // Engine state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      inverse <= 1'b0;
      issue_count <= '0;
      reference_slot <= '0;
    end else begin
      case (state)
        IDLE: begin
          issue_count <= '0;
          if (start_ifft) begin
            state <= RUN;
            inverse <= 1'b1;
          end else if (start_fft) begin
            state <= RUN;
            inverse <= 1'b0;
          end
        end
        RUN: begin
          issue_count <= issue_count + 8'd1;
          if (issue_count == 8'd255) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          reference_slot <= '0;
          if ((stage_valid == '0) & !engine_write) begin
            if (inverse) begin
              state <= REFERENCES;
            end else if (result_space) begin
              state <= IDLE;
            end
          end
        end
        REFERENCES: begin
          if (!reference_slot[2]) begin
            reference_slot <= reference_slot + 3'd1;
          end else if (!capture_valid & !update_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Regions and tag of the transform
  always_ff @(posedge clk) begin
    if (start_ifft) begin
      input_region <= reference_region;
      partner_region <= even_region;
    end else if (start_fft) begin
      input_region <= loaded_region;
      partner_region <= partner_choice;
      tag <= loaded_tag;
    end
  end

  // An FFT's end hands its result on, and keeps the partner region for an even symbol's reference
  logic fft_done;
  logic ifft_done;

  assign fft_done = (state == DRAIN) & !inverse & (stage_valid == '0) & !engine_write & result_space;
  assign ifft_done = (state == REFERENCES) & reference_slot[2] & !capture_valid & !update_valid;
  assign result_push = fft_done;
  assign result_region = input_region;
  assign result_push_tag = tag;
  assign result_keep = even_symbol;

  always_comb begin
    region_release = '0;
    if (fft_done & !even_symbol) begin
      region_release[partner_region] = 1'b1;
    end
    if (ifft_done) begin
      region_release[even_region] = 1'b1;
      region_release[reference_region] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_pending <= 1'b0;
      reference_seen <= 1'b0;
    end else begin
      if (fft_done & even_symbol) begin
        reference_pending <= 1'b1;
        reference_seen <= 1'b0;
      end else if (start_ifft) begin
        reference_pending <= 1'b0;
      end
      if (reference_done & reference_pending) begin
        reference_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fft_done & even_symbol) begin
      even_region <= input_region;
      reference_region <= partner_region;
      even_start_index <= tag.window_start_index;
      even_window_count <= tag.window_count;
    end
  end

  // Reference spectrum writes, registered first
  logic        reference_valid_r;
  logic [6:0]  reference_bin_r;
  logic [31:0] reference_data_r;
  logic [5:0]  reference_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_valid_r <= 1'b0;
    end else begin
      reference_valid_r <= reference_valid & reference_pending & !reference_seen;
    end
  end

  always_ff @(posedge clk) begin
    reference_bin_r <= reference_bin;
    reference_data_r <= reference_data;
  end

  // Bin k shares a word with bin 128 - k, and bin 64 with bin 0
  assign reference_word = reference_bin_r[6] ? 6'(7'd0 - reference_bin_r) : reference_bin_r[5:0];
  assign reference_write = reference_valid_r;
  assign reference_write_bank = {reference_region[1], reference_word[0] ^ reference_word[5]};
  assign reference_write_address = {reference_region[0], reference_word[4:0]};
  assign reference_write_high = reference_bin_r[6];
  assign reference_write_data = reference_data_r;

  // Control pipeline: read, operands, products, sums, last stage, write
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      engine_write <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:1], state == RUN};
      engine_write <= stage_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    stage_inverse[1] <= inverse;
    stage_pass[1] <= issue_pass;
    stage_cycle[1] <= issue_cycle;
    read_set <= issue_region[1];
    for (int index = 2; index <= 5; index++) begin
      stage_inverse[index] <= stage_inverse[index - 1];
      stage_pass[index] <= stage_pass[index - 1];
      stage_cycle[index] <= stage_cycle[index - 1];
    end
    stage_pass[6] <= stage_pass[5];
  end

  logic [1:0] write_region;

  assign write_region = stage_pass[6][0] ? input_region : partner_region;
  assign datapath_enable = |stage_valid;
  assign capture_set = read_set;
  assign operand_inverse = stage_inverse[2];
  assign operand_pass = stage_pass[2];
  assign operand_cycle = stage_cycle[2];
  assign finish_inverse = stage_inverse[5];
  assign finish_pass = stage_pass[5];
  assign finish_cycle = stage_cycle[5];
  assign engine_write_set = write_region[1];
  assign engine_write_high = write_region[0];

  // Time-domain references, one per cycle
  logic [1:0]  capture_bank;
  logic        capture_high;
  logic [63:0] capture_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      capture_valid <= (state == REFERENCES) & !reference_slot[2];
      update_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_slot <= reference_slot[1:0];
    capture_bank <= {reference_region[1], slot_word[5]};
    capture_high <= slot_point[6];
  end

  assign capture_word = bank_read_data[capture_bank];

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      update_slot <= capture_slot;
      update_reference <= capture_high ? capture_word[47:32] : capture_word[15:0];
      update_sample_index <= even_start_index + 16'd40 + {8'd0, capture_slot, 6'd0};
      update_window_count <= even_window_count;
    end
  end

endmodule
