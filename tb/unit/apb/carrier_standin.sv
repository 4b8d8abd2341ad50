// Carrier stand-in for the APB bench

module carrier_standin (
  input  logic       clk,
  input  logic       rst,
  input  logic       table_request,
  input  logic       table_write,
  input  logic [6:0] table_bin,
  input  logic [2:0] table_write_data,
  output logic       table_done,
  output logic [2:0] table_read_data,
  input  logic       table_commit,
  output logic       table_commit_pending,
  input  logic       commit_apply,
  input  int         done_delay,
  output int         requests,
  output int         errors
);

  logic [2:0] pending [0:127];
  logic       seen_low;
  logic       busy;
  int         remaining;
  logic       held_write;
  logic [6:0] held_bin;
  logic [2:0] held_data;
  logic       started = 1'b0;

  // Give junk read data outside the done cycle
  logic [2:0] done_data;
  assign table_read_data = table_done ? done_data : 3'($urandom);

  initial begin
    requests = 0;
    errors = 0;
  end

  // Serve one request at a time, after done_delay cycles
  always @(posedge clk) begin
    table_done <= 1'b0;
    if (rst) begin
      started <= 1'b1;
      for (int bin = 0; bin < 128; bin++) begin
        pending[bin] <= 3'd0;
      end
      seen_low <= 1'b0;
      busy <= 1'b0;
      table_commit_pending <= 1'b0;
    end else if (started) begin
      if (table_commit) begin
        table_commit_pending <= 1'b1;
      end else if (commit_apply) begin
        table_commit_pending <= 1'b0;
      end

      if (!table_request) begin
        seen_low <= 1'b1;
      end

      if (busy) begin
        if (!table_request) begin
          errors <= errors + 1;
          $display("%t carrier stand-in: request dropped before done", $time);
        end
        if ((table_write !== held_write) || (table_bin !== held_bin) || (table_write_data !== held_data)) begin
          errors <= errors + 1;
          $display("%t carrier stand-in: request changed while held", $time);
        end
        if (remaining == 0) begin
          busy <= 1'b0;
          seen_low <= 1'b0;
          table_done <= 1'b1;
          done_data <= pending[held_bin];
          if (held_write) begin
            pending[held_bin] <= held_data;
          end
        end else begin
          remaining <= remaining - 1;
        end
      end else if (table_request && seen_low) begin
        busy <= 1'b1;
        remaining <= done_delay;
        held_write <= table_write;
        held_bin <= table_bin;
        held_data <= table_write_data;
        requests <= requests + 1;
        if ((table_bin < 7'd4) || naiad_pkg::is_pilot(table_bin)) begin
          errors <= errors + 1;
          $display("%t carrier stand-in: request for bin %0d, which holds no entry", $time, table_bin);
        end
        if (table_write && table_commit_pending) begin
          errors <= errors + 1;
          $display("%t carrier stand-in: table write while a commit is pending", $time);
        end
      end
    end
  end

endmodule
