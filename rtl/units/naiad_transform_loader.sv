// Transform dataset loader

module naiad_transform_loader
  import naiad_pkg::*;
#(
  parameter int STAGING_DEPTH = 10
) (
  input  logic        clk,
  input  logic        rst,

  // Filter output
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  sample_tag_t in_tag,
  input  logic        frame_abort,

  // Region ownership
  input  logic [3:0]  region_free,
  output logic [3:0]  region_take,
  output logic [3:0]  region_release,

  // Loaded datasets, oldest first
  output logic        loaded_valid,
  output logic [1:0]  loaded_region,
  output symbol_tag_t loaded_tag,
  input  logic        loaded_take,

  // Staged points waiting for a free write port
  output logic        staging_empty,
  output logic        staging_write,
  output logic [1:0]  staging_bank,
  output logic [5:0]  staging_address,
  output logic        staging_high,
  output logic [31:0] staging_data,
  input  logic        staging_grant
);

  localparam int POINTER_WIDTH = $clog2(STAGING_DEPTH);

  logic        loading;
  logic [1:0]  load_region;
  symbol_tag_t load_tag;
  logic [7:0]  sample_count;
  logic [15:0] real_part;

  // Region for a new window: keep the other set free for the partner of a waiting dataset
  logic       preferred_set;
  logic [1:0] region_choice;
  logic       any_free;

  assign preferred_set = loaded_valid & loaded_region[1];
  assign any_free = |region_free;

  always_comb begin
    if (region_free[{preferred_set, 1'b0}]) begin
      region_choice = {preferred_set, 1'b0};
    end else if (region_free[{preferred_set, 1'b1}]) begin
      region_choice = {preferred_set, 1'b1};
    end else if (region_free[{!preferred_set, 1'b0}]) begin
      region_choice = {!preferred_set, 1'b0};
    end else begin
      region_choice = {!preferred_set, 1'b1};
    end
  end

  // Window events
  logic       window_begin;
  logic       window_accept;
  logic       abort_current;
  logic       drop_current;
  logic       sample_take;
  logic [7:0] sample_position;
  logic [1:0] sample_region;
  logic       window_complete;
  logic       queue_full;

  assign window_begin = in_valid & in_tag.in_window & in_tag.window_start;
  assign window_accept = window_begin & any_free;
  assign abort_current = frame_abort & loading & !load_tag.is_data;
  assign drop_current = loading & (abort_current | window_begin);
  assign sample_take = in_valid & in_tag.in_window & (window_begin ? any_free : (loading & !abort_current));
  assign sample_position = window_begin ? 8'd0 : sample_count;
  assign sample_region = window_begin ? region_choice : load_region;
  assign window_complete = sample_take & (sample_position == 8'd255);

  always_comb begin
    region_take = '0;
    region_release = '0;
    if (window_accept) begin
      region_take[region_choice] = 1'b1;
    end
    if (drop_current) begin
      region_release[load_region] = 1'b1;
    end
    if (window_complete & queue_full) begin
      region_release[load_region] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
    end else if (window_begin) begin
      loading <= any_free;
    end else if (abort_current | window_complete) begin
      loading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_accept) begin
      load_region <= region_choice;
      load_tag.is_data <= in_tag.is_data;
      load_tag.frame_last <= in_tag.frame_last;
      load_tag.data_index <= in_tag.data_index;
      load_tag.window_count <= in_tag.window_count;
      load_tag.window_start_index <= in_tag.sample_index;
    end
    if (sample_take) begin
      sample_count <= sample_position + 8'd1;
      if (!sample_position[0]) begin
        real_part <= in_data;
      end
    end
  end

  // Loaded queue, two entries
  logic [1:0]       queue_count;
  logic [1:0][1:0]  queue_region;
  symbol_tag_t [1:0] queue_tag;
  logic             queue_push;

  assign queue_full = queue_count == 2'd2;
  assign queue_push = window_complete & !queue_full;
  assign loaded_valid = queue_count != 2'd0;
  assign loaded_region = queue_region[0];
  assign loaded_tag = queue_tag[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, loaded_take};
    end
  end

  always_ff @(posedge clk) begin
    if (loaded_take) begin
      queue_region[0] <= queue_region[1];
      queue_tag[0] <= queue_tag[1];
    end
    if (queue_push) begin
      if ((queue_count == 2'd0) | ((queue_count == 2'd1) & loaded_take)) begin
        queue_region[0] <= load_region;
        queue_tag[0] <= load_tag;
      end else begin
        queue_region[1] <= load_region;
        queue_tag[1] <= load_tag;
      end
    end
  end

  // Staging buffer of complete points
  logic [STAGING_DEPTH-1:0][1:0]  staged_region;
  logic [STAGING_DEPTH-1:0][6:0]  staged_point;
  logic [STAGING_DEPTH-1:0][31:0] staged_data;
  logic [POINTER_WIDTH-1:0]       staging_head;
  logic [POINTER_WIDTH-1:0]       staging_tail;
  logic [POINTER_WIDTH:0]         staging_count;
  logic                           staging_push;
  logic                           staging_pop;
  logic [6:0]                     head_point;
  logic [1:0]                     head_region;

  assign staging_push = sample_take & sample_position[0];
  assign staging_pop = staging_write & staging_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      staging_head <= '0;
      staging_tail <= '0;
      staging_count <= '0;
    end else begin
      if (staging_push) begin
        staging_tail <= (staging_tail == POINTER_WIDTH'(STAGING_DEPTH - 1)) ? '0 : staging_tail + 1'b1;
      end
      if (staging_pop) begin
        staging_head <= (staging_head == POINTER_WIDTH'(STAGING_DEPTH - 1)) ? '0 : staging_head + 1'b1;
      end
      staging_count <= staging_count + (POINTER_WIDTH + 1)'(staging_push) - (POINTER_WIDTH + 1)'(staging_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (staging_push) begin
      staged_region[staging_tail] <= sample_region;
      staged_point[staging_tail] <= sample_position[7:1];
      staged_data[staging_tail] <= {in_data, real_part};
    end
  end

  // Point m goes to word m mod 64, half m / 64, bank by bits 0 and 5 of the word
  logic [31:0] head_data;

  always_comb begin
    head_point = '0;
    head_region = '0;
    head_data = '0;
    for (int entry = 0; entry < STAGING_DEPTH; entry++) begin
      if (staging_head == POINTER_WIDTH'(entry)) begin
        head_point = staged_point[entry];
        head_region = staged_region[entry];
        head_data = staged_data[entry];
      end
    end
  end

  assign staging_empty = staging_count == '0;
  assign staging_write = !staging_empty;
  assign staging_bank = {head_region[1], head_point[0] ^ head_point[5]};
  assign staging_address = {head_region[0], head_point[4:0]};
  assign staging_high = head_point[6];
  assign staging_data = head_data;

  // Dataset overrun: the engine fell behind the sample stream
  dataset_overrun_no_region: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(window_begin & !any_free));
  dataset_overrun_queue_full: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(window_complete & queue_full));
  staging_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(staging_push & !staging_pop & (staging_count == (POINTER_WIDTH + 1)'(STAGING_DEPTH))));

endmodule
