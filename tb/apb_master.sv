// APB3 master

`timescale 1ns / 1ps

module apb_master
  import naiad_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr,
  output logic        idle
);

  apb_command_t queue[$];
  int unsigned  pushed = 0;
  int unsigned  finished = 0;
  logic [31:0]  query_data = '0;
  logic         query_error = 1'b0;
  logic         query_cut = 1'b0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    idle = 1'b1;
  end

  function automatic string describe(input apb_command_t command);
    string name;
    case (command.kind)
      APB_WRITE: name = "write";
      APB_WRITE_ERROR: name = "write expecting PSLVERR";
      APB_READ: name = "read";
      APB_READ_ERROR: name = "read expecting PSLVERR";
      default: name = "final read";
    endcase
    if (command.line == 0) begin
      return $sformatf("APB %s of 0x%03h", name, command.address);
    end
    return $sformatf("APB %s of 0x%03h (stimulus line %0d)", name, command.address, command.line);
  endfunction

  task automatic push(input apb_command_t command);
    queue.push_back(command);
    pushed++;
    idle = 1'b0;
  endtask

  // Queue a read and wait for its outcome
  task automatic read_register(
    input  logic [11:0] address,
    output logic [31:0] data,
    output logic        error,
    output logic        lost
  );
    apb_command_t command;
    int unsigned  ticket;
    command = '{kind: APB_QUERY, address: address, data: '0, mask: '0, line: '0};
    push(command);
    ticket = pushed;
    while (finished < ticket) begin
      @(posedge pclk);
    end
    data = query_data;
    error = query_error;
    lost = query_cut;
  endtask

  // Compare the outcome with what the command expects
  function automatic void judge(input apb_command_t command, input logic [31:0] read_data, input logic error);
    if ($isunknown(error)) begin
      fail($sformatf("%s: PSLVERR is unknown", describe(command)));
    end
    case (command.kind)
      APB_WRITE: begin
        if (error) begin
          fail($sformatf("%s ended with PSLVERR", describe(command)));
        end
      end
      APB_WRITE_ERROR, APB_READ_ERROR: begin
        if (!error) begin
          fail($sformatf("%s ended without PSLVERR", describe(command)));
        end
      end
      APB_READ: begin
        if (error) begin
          fail($sformatf("%s ended with PSLVERR", describe(command)));
        end
        if ((read_data & command.mask) !== command.data) begin
          fail($sformatf("%s: expected 0x%08h under mask 0x%08h, read 0x%08h",
                         describe(command), command.data, command.mask, read_data));
        end
      end
      default: begin
        if (!error && $isunknown(read_data)) begin
          fail($sformatf("%s: read data is unknown (0x%08h)", describe(command), read_data));
        end
      end
    endcase
  endfunction

  // Transfers, driven at the falling edge and sampled at the rising one, back to back while the queue holds more
  initial begin : transfers
    apb_command_t command;
    int unsigned  waited;
    logic         stopped;
    logic [31:0]  read_data;
    logic         error;
    forever begin
      @(negedge pclk);
      if (presetn !== 1'b1 || queue.size() == 0) begin
        psel = 1'b0;
        penable = 1'b0;
      end else begin
        command = queue.pop_front();
        stopped = 1'b0;

        // Setup phase
        psel = 1'b1;
        penable = 1'b0;
        pwrite = command.kind == APB_WRITE || command.kind == APB_WRITE_ERROR;
        paddr = command.address;
        pwdata = pwrite ? command.data : '0;
        @(negedge pclk);
        stopped = presetn !== 1'b1;

        // Access phase until PREADY
        if (!stopped) begin
          penable = 1'b1;
          waited = 0;
          forever begin
            @(posedge pclk);
            read_data = prdata;
            error = pslverr;
            if (presetn !== 1'b1) begin
              stopped = 1'b1;
              break;
            end
            if (pready === 1'b1) begin
              break;
            end
            waited++;
            if (waited > APB_TIMEOUT_CYCLES) begin
              fail($sformatf("%s: no PREADY after %0d pclk cycles (time-out)", describe(command), APB_TIMEOUT_CYCLES));
              break;
            end
          end
        end

        if (stopped) begin
          $display("[%0t] %s cut off by the APB reset, outcome not checked", $realtime, describe(command));
          query_cut = 1'b1;
        end else begin
          judge(command, read_data, error);
          query_data = read_data;
          query_error = error;
          query_cut = 1'b0;
        end
        finished++;
        idle = queue.size() == 0;
      end
    end
  end

endmodule
