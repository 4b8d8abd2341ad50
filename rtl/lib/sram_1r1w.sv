// One-read one-write register file wrapper

module sram_1r1w #(
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [63:0]              read_data,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [63:0]              write_data,
  input  logic [63:0]              write_mask
);

  generate
    if (DEPTH == 128) begin : g_128x64
      fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
      );
    end else if (DEPTH == 64) begin : g_64x64
      fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
      );
    end else begin : g_unsupported
      $error("sram_1r1w: no register file of depth %0d", DEPTH);
    end
  endgenerate

endmodule
