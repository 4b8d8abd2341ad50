// Raw sample buffer

module naiad_sample_buffer (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [47:0] write_data,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [47:0] read_data
);

  logic [63:0] word;
  logic [63:0] ram0_read_data;
  logic [63:0] ram1_read_data;
  logic        read_upper;

  // Bits 63:48 are unused and written as zero
  assign word = {16'd0, write_data};

  // Address bit 7 selects the RAM
  sram_1r1w #(
    .DEPTH(128)
  ) u_ram0 (
    .clk          (clk),
    .read_enable  (read_enable && !read_address[7]),
    .read_address (read_address[6:0]),
    .read_data    (ram0_read_data),
    .write_enable (write_enable && !write_address[7]),
    .write_address(write_address[6:0]),
    .write_data   (word),
    .write_mask   ({64{1'b1}})
  );

  sram_1r1w #(
    .DEPTH(128)
  ) u_ram1 (
    .clk          (clk),
    .read_enable  (read_enable && read_address[7]),
    .read_address (read_address[6:0]),
    .read_data    (ram1_read_data),
    .write_enable (write_enable && write_address[7]),
    .write_address(write_address[6:0]),
    .write_data   (word),
    .write_mask   ({64{1'b1}})
  );

  // Select the RAM that was read
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_upper <= read_address[7];
    end
  end

  assign read_data = read_upper ? ram1_read_data[47:0] : ram0_read_data[47:0];

endmodule
