// Naiad-RX receive baseband

module naiad_rx
  import naiad_pkg::*;
(
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Samples from the converter front end
  input  logic        sample_valid,
  input  logic [47:0] sample_data,

  // Soft bits to the FEC decoder
  output logic        soft_valid,
  input  logic        soft_ready,
  output logic        soft_last,
  output logic [29:0] soft_data,

  // SNR reports to the MAC
  output logic        snr_valid,
  input  logic        snr_ready,
  output logic [31:0] snr_data,

  // APB3 configuration
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_reset;
  logic apb_reset;
  logic core_reset_pclk;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (core_reset)
  );

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst       (apb_reset)
  );

  reset_sync u_core_reset_pclk_sync (
    .clk       (pclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (core_reset_pclk)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // Configuration
  logic        cfg_enable;
  logic        cfg_rls_enable;
  logic [7:0]  cfg_frame_symbols;
  logic [7:0]  cfg_threshold;
  logic [15:0] cfg_lambda;
  logic [15:0] cfg_lambda_inv;
  logic [7:0]  cfg_report_symbols;
  logic        rls_restart;
  logic        table_commit;

  // Bit table access from APB
  logic        table_request;
  logic        table_write;
  logic [6:0]  table_bin;
  logic [2:0]  table_write_data;
  logic        table_done;
  logic [2:0]  table_read_data;
  logic        table_commit_pending;

  // Events for status and counters
  logic        event_spacing_error;
  logic        event_frame_found;
  logic        event_frame_dropped;
  logic        event_weights_late;
  logic        event_soft_overflow;
  logic        event_rls_update;
  logic [9:0]  rls_update_cycles;
  logic [9:0]  rls_interval_cycles;
  logic        rls_interval_valid;
  logic        event_rls_reinit;

  // Sample stream from ingress
  logic        sample_stream_valid;
  logic [11:0] sample_stream_data;
  logic [15:0] sample_stream_index;

  // Sample buffer ports
  logic        buffer_write_enable;
  logic [7:0]  buffer_write_address;
  logic [47:0] buffer_write_data;
  logic        buffer_read_enable;
  logic [7:0]  buffer_read_address;
  logic [47:0] buffer_read_data;

  // Tagged stream from the correlator to the filter
  logic        tagged_valid;
  logic [11:0] tagged_data;
  sample_tag_t tagged_tag;
  logic        frame_abort;

  // Filter output to the transform loader
  logic        filtered_valid;
  logic [15:0] filtered_data;
  sample_tag_t filtered_tag;

  // Weight transfer from the RLS engine to the filter
  logic        weight_valid;
  logic [4:0]  weight_index;
  logic [15:0] weight_data;
  logic        weight_commit;
  logic [7:0]  weight_apply_window;

  // Transform results to the carrier stage
  logic        result_valid;
  logic        result_ready;
  logic [6:0]  result_bin;
  logic        result_pilot_pass;
  logic [31:0] result_data;
  logic        result_start;
  symbol_tag_t result_tag;
  logic        carrier_done;

  // Reference spectrum from the carrier stage back to the transform engine
  logic        reference_valid;
  logic [6:0]  reference_bin;
  logic [31:0] reference_data;
  logic        reference_done;

  // Time-domain references to the RLS engine
  logic        update_valid;
  logic [1:0]  update_slot;
  logic [15:0] update_reference;
  logic [15:0] update_sample_index;
  logic [7:0]  update_window_count;

  naiad_ingress u_ingress (
    .clk                 (clk),
    .rst                 (core_reset),
    .scan_en             (scan_en),
    .sample_valid        (sample_valid),
    .sample_data         (sample_data),
    .stream_valid        (sample_stream_valid),
    .stream_data         (sample_stream_data),
    .stream_index        (sample_stream_index),
    .buffer_write_enable (buffer_write_enable),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data   (buffer_write_data),
    .event_spacing_error (event_spacing_error)
  );

  naiad_sample_buffer u_sample_buffer (
    .clk          (clk),
    .write_enable (buffer_write_enable),
    .write_address(buffer_write_address),
    .write_data   (buffer_write_data),
    .read_enable  (buffer_read_enable),
    .read_address (buffer_read_address),
    .read_data    (buffer_read_data)
  );

  naiad_correlator u_correlator (
    .clk                (clk),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .cfg_enable         (cfg_enable),
    .cfg_threshold      (cfg_threshold),
    .cfg_frame_symbols  (cfg_frame_symbols),
    .in_valid           (sample_stream_valid),
    .in_data            (sample_stream_data),
    .in_index           (sample_stream_index),
    .out_valid          (tagged_valid),
    .out_data           (tagged_data),
    .out_tag            (tagged_tag),
    .frame_abort        (frame_abort),
    .event_frame_found  (event_frame_found),
    .event_frame_dropped(event_frame_dropped)
  );

  naiad_volterra u_volterra (
    .clk                (clk),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .in_valid           (tagged_valid),
    .in_data            (tagged_data),
    .in_tag             (tagged_tag),
    .weight_valid       (weight_valid),
    .weight_index       (weight_index),
    .weight_data        (weight_data),
    .weight_commit      (weight_commit),
    .weight_apply_window(weight_apply_window),
    .rls_restart        (rls_restart),
    .out_valid          (filtered_valid),
    .out_data           (filtered_data),
    .out_tag            (filtered_tag),
    .event_weights_late (event_weights_late)
  );

  naiad_transform u_transform (
    .clk                   (clk),
    .rst                   (core_reset),
    .scan_en               (scan_en),
    .in_valid              (filtered_valid),
    .in_data               (filtered_data),
    .in_tag                (filtered_tag),
    .frame_abort           (frame_abort),
    .result_start          (result_start),
    .result_tag            (result_tag),
    .result_valid          (result_valid),
    .result_ready          (result_ready),
    .result_bin            (result_bin),
    .result_pilot_pass     (result_pilot_pass),
    .result_data           (result_data),
    .carrier_done          (carrier_done),
    .reference_valid       (reference_valid),
    .reference_bin         (reference_bin),
    .reference_data        (reference_data),
    .reference_done        (reference_done),
    .update_valid          (update_valid),
    .update_slot           (update_slot),
    .update_reference      (update_reference),
    .update_sample_index   (update_sample_index),
    .update_window_count   (update_window_count)
  );

  naiad_carrier u_carrier (
    .clk                  (clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .cfg_report_symbols   (cfg_report_symbols),
    .table_commit         (table_commit),
    .table_commit_pending (table_commit_pending),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_bin            (table_bin),
    .table_write_data     (table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .result_start         (result_start),
    .result_tag           (result_tag),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .result_bin           (result_bin),
    .result_pilot_pass    (result_pilot_pass),
    .result_data          (result_data),
    .carrier_done         (carrier_done),
    .reference_valid      (reference_valid),
    .reference_bin        (reference_bin),
    .reference_data       (reference_data),
    .reference_done       (reference_done),
    .soft_valid           (soft_valid),
    .soft_ready           (soft_ready),
    .soft_last            (soft_last),
    .soft_data            (soft_data),
    .snr_valid            (snr_valid),
    .snr_ready            (snr_ready),
    .snr_data             (snr_data),
    .event_soft_overflow  (event_soft_overflow)
  );

  naiad_rls u_rls (
    .clk                 (clk),
    .rst                 (core_reset),
    .scan_en             (scan_en),
    .cfg_rls_enable      (cfg_rls_enable),
    .cfg_lambda          (cfg_lambda),
    .cfg_lambda_inv      (cfg_lambda_inv),
    .rls_restart         (rls_restart),
    .update_valid        (update_valid),
    .update_slot         (update_slot),
    .update_reference    (update_reference),
    .update_sample_index (update_sample_index),
    .update_window_count (update_window_count),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .weight_valid        (weight_valid),
    .weight_index        (weight_index),
    .weight_data         (weight_data),
    .weight_commit       (weight_commit),
    .weight_apply_window (weight_apply_window),
    .event_rls_update    (event_rls_update),
    .rls_update_cycles   (rls_update_cycles),
    .rls_interval_cycles (rls_interval_cycles),
    .rls_interval_valid  (rls_interval_valid),
    .event_rls_reinit    (event_rls_reinit)
  );

  naiad_apb u_apb (
    .pclk                 (pclk),
    .apb_reset            (apb_reset),
    .core_reset_pclk      (core_reset_pclk),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .clk                  (clk),
    .core_reset           (core_reset),
    .cfg_enable           (cfg_enable),
    .cfg_rls_enable       (cfg_rls_enable),
    .cfg_frame_symbols    (cfg_frame_symbols),
    .cfg_threshold        (cfg_threshold),
    .cfg_lambda           (cfg_lambda),
    .cfg_lambda_inv       (cfg_lambda_inv),
    .cfg_report_symbols   (cfg_report_symbols),
    .rls_restart          (rls_restart),
    .table_commit         (table_commit),
    .table_commit_pending (table_commit_pending),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_bin            (table_bin),
    .table_write_data     (table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .event_spacing_error  (event_spacing_error),
    .event_frame_found    (event_frame_found),
    .event_frame_dropped  (event_frame_dropped),
    .event_weights_late   (event_weights_late),
    .event_soft_overflow  (event_soft_overflow),
    .event_rls_update     (event_rls_update),
    .rls_update_cycles    (rls_update_cycles),
    .rls_interval_cycles  (rls_interval_cycles),
    .rls_interval_valid   (rls_interval_valid),
    .event_rls_reinit     (event_rls_reinit)
  );

endmodule
