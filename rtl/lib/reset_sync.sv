// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic meta_n;
  logic sync_n;
  logic retime1_n;
  logic retime2_n;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Retime the assertion too, so that running logic never sees an asynchronous edge
  always_ff @(posedge clk) begin
    retime1_n <= sync_n;
    retime2_n <= retime1_n;
  end

  // Scan controls the reset straight from the pin
  assign rst = test_mode ? !arst_n : !retime2_n;

endmodule
