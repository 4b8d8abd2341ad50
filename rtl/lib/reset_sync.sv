// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic meta_n;
  logic sync_n;
  logic retime1;
  logic retime2;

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
    retime1 <= !sync_n;
    retime2 <= retime1;
  end

  // Scan controls the reset straight from the pin. The bypass is one kit cell,
  // so that synthesis cannot fold the pin into the logic that the reset drives
  // and the functional mode's case analysis on test_mode cuts it cleanly.
  logic arst;
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_pin_invert (
    .A (arst_n),
    .Y (arst)
  );

  INVx1_ASAP7_75t_R u_mode_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (arst),
    .B1 (test_mode_n),
    .B2 (retime2),
    .Y  (rst)
  );

endmodule
