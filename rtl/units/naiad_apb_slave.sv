// APB slave, pclk side

module naiad_apb_slave (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        core_reset_pclk,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing to the core side
  output logic        core_reset_seen,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [31:0] IDENTIFIER = 32'h4E52_0100;
  localparam logic [2:0]  LAST_RESET_WAIT = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    LAUNCH,
    CROSS
  } state_t;

  state_t     state;
  logic [2:0] reset_wait_count;
  logic       acknowledge_sync;

  // Synchronize the acknowledge
  sync_2ff u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Decode the access
  logic [9:0] word;
  logic       access;
  logic       select_identifier;
  logic       select_apb_status;
  logic       select_register;
  logic       select_table;
  logic       handshake_idle;

  assign word = apb_paddr[11:2];
  assign access = apb_psel && apb_penable && !apb_pready;
  assign select_identifier = word == 10'd0;
  assign select_apb_status = word == 10'd1;
  assign select_register = (word[9:4] == 6'd0) && (word[3:1] != 3'd0);
  assign select_table = word[9:7] == 3'b010;
  assign handshake_idle = !request && !acknowledge_sync;

  // Sequence the access
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state <= IDLE;
      reset_wait_count <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (access) begin
            if (select_identifier) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b0;
              apb_prdata <= IDENTIFIER;
            end else if (select_apb_status) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b0;
              apb_prdata <= {31'd0, core_reset_pclk};
            end else if (select_register || select_table) begin
              state <= WAIT;
              reset_wait_count <= '0;
            end else begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end
          end
        end

        // A core reset that ends within eight cycles lets the access through
        WAIT: begin
          if (core_reset_pclk) begin
            if (reset_wait_count == LAST_RESET_WAIT) begin
              state <= IDLE;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else begin
              reset_wait_count <= reset_wait_count + 3'd1;
            end
          end else if (handshake_idle) begin
            state <= LAUNCH;
          end
        end

        LAUNCH: begin
          if (core_reset_pclk) begin
            state <= IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else begin
            state <= CROSS;
          end
        end

        CROSS: begin
          if (core_reset_pclk) begin
            state <= IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (acknowledge_sync) begin
            state <= IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_data;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Load the crossing data a cycle ahead of the request
  always_ff @(posedge pclk) begin
    if ((state == WAIT) && !apb_reset && !core_reset_pclk && handshake_idle) begin
      request_write <= apb_pwrite;
      request_address <= {select_table, word[6:0]};
      request_data <= apb_pwdata;
    end
  end

  // Tell the core side when the core reset has reached pclk
  always_ff @(posedge pclk) begin
    core_reset_seen <= core_reset_pclk;
  end

  // Keep the handshake running through an APB reset, so that the data stays
  // stable under a request that the core may already have seen
  always_ff @(posedge pclk) begin
    if (core_reset_pclk) begin
      request <= 1'b0;
    end else if ((state == LAUNCH) && !apb_reset) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

endmodule
