// APB register block

module naiad_apb (
  // APB side
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        core_reset_pclk,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core side
  input  logic        clk,
  input  logic        core_reset,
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

  // Handshake between the domains
  logic        core_reset_seen;
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  naiad_apb_slave u_slave (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .core_reset_pclk (core_reset_pclk),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_reset_seen (core_reset_seen),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  naiad_apb_registers u_registers (
    .clk                  (clk),
    .core_reset           (core_reset),
    .core_reset_seen      (core_reset_seen),
    .request              (request),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .acknowledge          (acknowledge),
    .response_data        (response_data),
    .response_error       (response_error),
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
