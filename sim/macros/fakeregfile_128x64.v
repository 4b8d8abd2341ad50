// Register file model, 128 x 64

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  localparam integer WORDS = 128;

  reg [63:0] mem [0:WORDS-1];
  integer    word;

  // Merge a write into a word, bit by bit; an unknown mask bit leaves X unless both values agree
  function [63:0] merge;
    input [63:0] old_word;
    input [63:0] new_word;
    input [63:0] mask;
    integer      bit_index;
    begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        if (mask[bit_index] === 1'b1)
          merge[bit_index] = new_word[bit_index];
        else if (mask[bit_index] === 1'b0)
          merge[bit_index] = old_word[bit_index];
        else if (old_word[bit_index] === new_word[bit_index])
          merge[bit_index] = old_word[bit_index];
        else
          merge[bit_index] = 1'bx;
      end
    end
  endfunction

  // Read the old word; nonblocking writes keep a same-edge write out of it
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if ($isunknown(raddr_in))
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

  // Write the masked bits; an unknown enable or address corrupts what it may reach
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if ($isunknown(waddr_in)) begin
        for (word = 0; word < WORDS; word = word + 1)
          mem[word] <= merge(mem[word], {64{1'bx}}, {64{1'bx}} & wmask_in);
      end else if (wen_in === 1'b1) begin
        mem[waddr_in] <= merge(mem[waddr_in], wdata_in, wmask_in);
      end else begin
        mem[waddr_in] <= merge(mem[waddr_in], wdata_in, {64{1'bx}} & wmask_in);
      end
    end
  end

endmodule
