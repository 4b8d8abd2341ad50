// APB registers, core side

module naiad_apb_registers
  import naiad_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,

  // Crossing from the pclk side
  input  logic        core_reset_seen,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  // Configuration
  output logic        cfg_enable,
  output logic        cfg_rls_enable,
  output logic [7:0]  cfg_frame_symbols,
  output logic [7:0]  cfg_threshold,
  output logic [15:0] cfg_lambda,
  output logic [15:0] cfg_lambda_inv,
  output logic [7:0]  cfg_report_symbols,
  output logic        rls_restart,
  output logic        table_commit,
  input  logic        table_commit_pending,

  // Bit table access
  output logic        table_request,
  output logic        table_write,
  output logic [6:0]  table_bin,
  output logic [2:0]  table_write_data,
  input  logic        table_done,
  input  logic [2:0]  table_read_data,

  // Events
  input  logic        event_spacing_error,
  input  logic        event_frame_found,
  input  logic        event_frame_dropped,
  input  logic        event_weights_late,
  input  logic        event_soft_overflow,
  input  logic        event_rls_update,
  input  logic [9:0]  rls_update_cycles,
  input  logic [9:0]  rls_interval_cycles,
  input  logic        rls_interval_valid,
  input  logic        event_rls_reinit
);

  // Register word offsets
  localparam logic [3:0] CTRL = 4'h2;
  localparam logic [3:0] STATUS = 4'h3;
  localparam logic [3:0] FRAME_SYMBOLS = 4'h4;
  localparam logic [3:0] THRESHOLD = 4'h5;
  localparam logic [3:0] RLS_LAMBDA = 4'h6;
  localparam logic [3:0] REPORT_SYMBOLS = 4'h7;
  localparam logic [3:0] TABLE_COMMIT = 4'h8;
  localparam logic [3:0] FRAMES_FOUND = 4'h9;
  localparam logic [3:0] FRAMES_DROPPED = 4'hA;
  localparam logic [3:0] SOFT_DROPPED = 4'hB;
  localparam logic [3:0] RLS_UPDATES = 4'hC;
  localparam logic [3:0] RLS_UPDATE_MAX = 4'hD;
  localparam logic [3:0] RLS_INTERVAL_MAX = 4'hE;
  localparam logic [3:0] KERNEL_COUNT = 4'hF;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE,
    RELEASE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        core_reset_seen_sync;
  logic        pclk_reset_observed;
  logic        request_armed;
  logic        access_write;
  logic        access_table;
  logic [6:0]  access_index;
  logic [31:0] access_data;

  // Synchronize the request and the pclk side's view of the core reset
  sync_2ff u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  sync_2ff u_core_reset_seen_sync (
    .clk      (clk),
    .async_in (core_reset_seen),
    .sync_out (core_reset_seen_sync)
  );

  // Take no request until the core reset has reached pclk and left it, with
  // the request low. A short reset ends here before pclk has seen it, and a
  // request raised meanwhile would otherwise be served and then refused there.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pclk_reset_observed <= 1'b0;
      request_armed <= 1'b0;
    end else begin
      if (core_reset_seen_sync) begin
        pclk_reset_observed <= 1'b1;
      end
      if (pclk_reset_observed && !core_reset_seen_sync && !request_sync) begin
        request_armed <= 1'b1;
      end
    end
  end

  // Capture the access under the synchronized request
  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_write <= 1'b0;
      access_table <= 1'b0;
      access_index <= '0;
      access_data <= '0;
    end else if ((state == IDLE) && request_sync && request_armed) begin
      access_write <= request_write;
      access_table <= request_address[7];
      access_index <= request_address[6:0];
      access_data <= request_data;
    end
  end

  assign table_write = access_write;
  assign table_bin = access_index;
  assign table_write_data = access_data[2:0];

  // Decode the captured access
  logic       data_bin;
  logic       register_write;
  logic [3:0] register_index;
  logic       table_refused;

  assign data_bin = (access_index >= 7'(FIRST_BIN)) && !is_pilot(access_index);
  assign table_refused = access_write && table_commit_pending;
  assign register_write = (state == EXECUTE) && access_write && !access_table;
  assign register_index = access_index[3:0];

  // Control
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_enable <= 1'b0;
      cfg_rls_enable <= 1'b1;
      rls_restart <= 1'b0;
    end else begin
      rls_restart <= 1'b0;
      if (register_write && (register_index == CTRL)) begin
        cfg_enable <= access_data[0];
        cfg_rls_enable <= access_data[1];
        rls_restart <= access_data[2];
      end
    end
  end

  // Plain configuration
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_frame_symbols <= 8'd32;
      cfg_threshold <= 8'd96;
      cfg_lambda <= 16'hFFBE;
      cfg_lambda_inv <= 16'h0042;
      cfg_report_symbols <= 8'd16;
    end else if (register_write) begin
      if (register_index == FRAME_SYMBOLS) begin
        cfg_frame_symbols <= access_data[7:0];
      end
      if (register_index == THRESHOLD) begin
        cfg_threshold <= access_data[7:0];
      end
      if (register_index == RLS_LAMBDA) begin
        cfg_lambda <= access_data[15:0];
        cfg_lambda_inv <= access_data[31:16];
      end
      if (register_index == REPORT_SYMBOLS) begin
        cfg_report_symbols <= access_data[7:0];
      end
    end
  end

  // Commit request
  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_commit <= 1'b0;
    end else begin
      table_commit <= register_write && (register_index == TABLE_COMMIT) && access_data[0];
    end
  end

  // Sticky status; an event in the clearing cycle keeps its bit
  logic [3:0] status;
  logic [3:0] status_clear;
  logic [3:0] status_event;

  assign status_clear = (register_write && (register_index == STATUS)) ? access_data[3:0] : 4'd0;
  assign status_event = {event_rls_reinit, event_weights_late, event_soft_overflow, event_spacing_error};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_event;
    end
  end

  // Counters
  logic [31:0] frames_found;
  logic [31:0] frames_dropped;
  logic [31:0] soft_dropped;
  logic [31:0] rls_updates;
  logic [9:0]  rls_update_max;
  logic [9:0]  rls_interval_max;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      frames_found <= '0;
      frames_dropped <= '0;
      soft_dropped <= '0;
      rls_updates <= '0;
    end else begin
      if (event_frame_found) begin
        frames_found <= frames_found + 32'd1;
      end
      if (event_frame_dropped) begin
        frames_dropped <= frames_dropped + 32'd1;
      end
      if (event_soft_overflow) begin
        soft_dropped <= soft_dropped + 32'd1;
      end
      if (event_rls_update) begin
        rls_updates <= rls_updates + 32'd1;
      end
    end
  end

  // Longest update and interval
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rls_update_max <= '0;
      rls_interval_max <= '0;
    end else begin
      if (event_rls_update && (rls_update_cycles > rls_update_max)) begin
        rls_update_max <= rls_update_cycles;
      end
      if (rls_interval_valid && (rls_interval_cycles > rls_interval_max)) begin
        rls_interval_max <= rls_interval_cycles;
      end
    end
  end

  // Select the read value
  logic [31:0] read_value;

  always_comb begin
    case (register_index)
      CTRL:             read_value = {30'd0, cfg_rls_enable, cfg_enable};
      STATUS:           read_value = {23'd0, table_commit_pending, 4'd0, status};
      FRAME_SYMBOLS:    read_value = {24'd0, cfg_frame_symbols};
      THRESHOLD:        read_value = {24'd0, cfg_threshold};
      RLS_LAMBDA:       read_value = {cfg_lambda_inv, cfg_lambda};
      REPORT_SYMBOLS:   read_value = {24'd0, cfg_report_symbols};
      FRAMES_FOUND:     read_value = frames_found;
      FRAMES_DROPPED:   read_value = frames_dropped;
      SOFT_DROPPED:     read_value = soft_dropped;
      RLS_UPDATES:      read_value = rls_updates;
      RLS_UPDATE_MAX:   read_value = {22'd0, rls_update_max};
      RLS_INTERVAL_MAX: read_value = {22'd0, rls_interval_max};
      KERNEL_COUNT:     read_value = 32'(KERNELS);
      default:          read_value = '0;
    endcase
  end

  // Serve the access and hold the response until the request falls
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      table_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync && request_armed) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (!access_table || !data_bin || table_refused) begin
            state <= RELEASE;
            acknowledge <= 1'b1;
          end else begin
            state <= TABLE;
            table_request <= 1'b1;
          end
        end

        TABLE: begin
          if (table_done) begin
            state <= RELEASE;
            acknowledge <= 1'b1;
            table_request <= 1'b0;
          end
        end

        RELEASE: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Response, held without reset so that a core reset never changes it under the acknowledge
  always_ff @(posedge clk) begin
    if ((state == EXECUTE) && !access_table) begin
      response_data <= read_value;
      response_error <= 1'b0;
    end else if (state == EXECUTE) begin
      response_data <= '0;
      response_error <= table_refused;
    end else if ((state == TABLE) && table_done) begin
      response_data <= {29'd0, table_read_data};
      response_error <= 1'b0;
    end
  end

endmodule
