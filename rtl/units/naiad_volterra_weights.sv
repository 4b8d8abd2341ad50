// Volterra weight sets

module naiad_volterra_weights #(
  parameter int KERNEL_COUNT = 16
) (
  input  logic                          clk,
  input  logic                          gated_clk,
  input  logic                          rst,

  input  logic                          weight_valid,
  input  logic [4:0]                    weight_index,
  input  logic [15:0]                   weight_data,
  input  logic                          weight_commit,
  input  logic [7:0]                    weight_apply_window,
  input  logic                          rls_restart,

  input  logic                          window_start,
  input  logic [7:0]                    window_count,

  output logic [KERNEL_COUNT-1:1][15:0] weights,
  output logic                          event_weights_late
);

  // Up to three sets wait at once: those of the even symbols among the last
  // five windows, when a frame gap delays their windows
  localparam int SLOTS = 3;

  logic [KERNEL_COUNT-1:1][15:0] pending [SLOTS];
  logic [SLOTS-1:0]              pending_valid;
  logic [SLOTS-1:0]              pending_late;
  logic [7:0]                    pending_window [SLOTS];
  logic [1:0]                    fill_slot;
  logic [1:0]                    head_slot;
  logic                          zero_request;

  // Fill the slot behind the last committed set
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int i = 1; i < KERNEL_COUNT; i++) begin
        if (weight_valid && fill_slot == 2'(slot) && weight_index == 5'(i)) begin
          pending[slot][i] <= weight_data;
        end
      end
    end
  end

  // Last window start seen at the switch point
  logic       window_seen;
  logic [7:0] last_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_seen <= 1'b0;
      last_window <= '0;
    end else if (window_start) begin
      window_seen <= 1'b1;
      last_window <= window_count;
    end
  end

  // A set is late when its window has begun, this cycle included
  logic       seen_now;
  logic [7:0] reference_window;
  logic [7:0] distance;
  logic       late;

  assign seen_now = window_start || window_seen;
  assign reference_window = window_start ? window_count : last_window;
  assign distance = weight_apply_window - reference_window;
  assign late = seen_now && (distance == '0 || distance[7]);

  // Oldest set; the slot index never reaches 3, which reads as an empty slot
  logic [KERNEL_COUNT-1:1][15:0] head_set;
  logic                          head_valid;
  logic                          head_late;
  logic [7:0]                    head_window;

  always_comb begin
    head_set = '0;
    head_valid = 1'b0;
    head_late = 1'b0;
    head_window = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (head_slot == 2'(slot)) begin
        head_set = pending[slot];
        head_valid = pending_valid[slot];
        head_late = pending_late[slot];
        head_window = pending_window[slot];
      end
    end
  end

  // Load the oldest set at its window, or at the next window start when late
  logic load;
  logic clear;

  assign load = window_start && head_valid && (head_late || window_count == head_window);
  assign clear = window_start && zero_request && !load;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst || rls_restart) begin
      pending_valid <= '0;
      fill_slot <= '0;
      head_slot <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (weight_commit && fill_slot == 2'(slot)) begin
          pending_valid[slot] <= 1'b1;
          pending_late[slot] <= late;
          pending_window[slot] <= weight_apply_window;
        end else if (load && head_slot == 2'(slot)) begin
          pending_valid[slot] <= 1'b0;
        end
      end
      if (weight_commit) begin
        fill_slot <= next_slot(fill_slot);
      end
      if (load) begin
        head_slot <= next_slot(head_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_request <= 1'b0;
      event_weights_late <= 1'b0;
    end else begin
      event_weights_late <= weight_commit && !rls_restart && late;
      if (rls_restart) begin
        zero_request <= 1'b1;
      end else if (window_start) begin
        zero_request <= 1'b0;
      end
    end
  end

  // Active set, on the filter's gated clock; window_start only comes with a sample in flight
  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      weights <= '0;
    end else if (load) begin
      weights <= head_set;
    end
  end

endmodule
