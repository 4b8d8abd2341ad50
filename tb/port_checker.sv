// Port rule assertions

`timescale 1ns / 1ps

module port_checker
  import naiad_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_armed,
  input  logic        apb_armed,

  input  logic        soft_valid,
  input  logic        soft_ready,
  input  logic        soft_last,
  input  logic [29:0] soft_data,
  input  logic        snr_valid,
  input  logic        snr_ready,
  input  logic [31:0] snr_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  // Edges since rst_n fell or rose, as sampled
  int unsigned core_low_edges = 0;
  int unsigned core_high_edges = 0;
  logic        core_long_reset = 1'b0;

  // Transfers held at the previous edge
  logic        soft_held = 1'b0;
  logic [30:0] soft_held_beat = '0;
  logic        snr_held = 1'b0;
  logic [31:0] snr_held_word = '0;

  // Edges since presetn fell or rose, as sampled
  int unsigned apb_low_edges = 0;
  int unsigned apb_high_edges = 0;
  logic        apb_long_reset = 1'b0;

  // Reads of ID or APB_STATUS waiting when the APB reset lets the first access through
  logic        release_read_waiting = 1'b0;
  int unsigned release_reads = 0;

  always @(posedge clk) begin
    logic quiet;
    logic in_reset;
    int unsigned low_edges;
    int unsigned high_edges;
    logic long_reset;

    // A core reset acts within four cycles and ends on the fifth edge after release
    low_edges = core_low_edges;
    high_edges = core_high_edges;
    long_reset = core_long_reset;
    if (rst_n !== 1'b1) begin
      low_edges = low_edges + 1;
      high_edges = 0;
    end else begin
      if (high_edges == 0) begin
        long_reset = low_edges >= 5;
      end
      low_edges = 0;
      high_edges = high_edges + 1;
    end
    core_low_edges <= low_edges > 1000 ? 1000 : low_edges;
    core_high_edges <= high_edges > 1000 ? 1000 : high_edges;
    core_long_reset <= long_reset;
    quiet = (low_edges >= 5) || (high_edges >= 1 && high_edges <= 5 && long_reset);
    in_reset = rst_n !== 1'b1 || quiet;

    if (core_armed) begin
      // Known outputs
      if ($isunknown(soft_valid)) begin
        fail("soft_valid is unknown");
      end
      if ($isunknown(snr_valid)) begin
        fail("snr_valid is unknown");
      end
      if (soft_valid === 1'b1 && $isunknown({soft_last, soft_data})) begin
        fail($sformatf("soft_data or soft_last unknown while soft_valid: %b %h", soft_last, soft_data));
      end
      if (snr_valid === 1'b1 && $isunknown(snr_data)) begin
        fail($sformatf("snr_data unknown while snr_valid: %h", snr_data));
      end

      // Quiet outputs during a core reset
      if (quiet && soft_valid !== 1'b0) begin
        fail("soft_valid high during a core reset");
      end
      if (quiet && snr_valid !== 1'b0) begin
        fail("snr_valid high during a core reset");
      end

      // Valid held with its data until ready
      if (soft_held && !in_reset) begin
        if (soft_valid !== 1'b1) begin
          fail($sformatf("soft_valid fell before soft_ready took beat 0x%08h", soft_held_beat));
        end else if ({soft_last, soft_data} !== soft_held_beat) begin
          fail($sformatf("soft beat changed while waiting for soft_ready: 0x%08h became 0x%08h", soft_held_beat,
                         {soft_last, soft_data}));
        end
      end
      if (snr_held && !in_reset) begin
        if (snr_valid !== 1'b1) begin
          fail($sformatf("snr_valid fell before snr_ready took word 0x%08h", snr_held_word));
        end else if (snr_data !== snr_held_word) begin
          fail($sformatf("SNR word changed while waiting for snr_ready: 0x%08h became 0x%08h", snr_held_word, snr_data));
        end
      end
    end

    soft_held <= core_armed && !in_reset && soft_valid === 1'b1 && soft_ready !== 1'b1;
    soft_held_beat <= {soft_last, soft_data};
    snr_held <= core_armed && !in_reset && snr_valid === 1'b1 && snr_ready !== 1'b1;
    snr_held_word <= snr_data;
  end

  always @(posedge pclk) begin
    int unsigned low_edges;
    int unsigned high_edges;
    logic long_reset;
    logic held_in_reset;

    // The slave takes its first access on the fifth edge after presetn rises, so PREADY shows first at the sixth
    low_edges = apb_low_edges;
    high_edges = apb_high_edges;
    long_reset = apb_long_reset;
    if (presetn !== 1'b1) begin
      low_edges = low_edges + 1;
      high_edges = 0;
    end else begin
      if (high_edges == 0) begin
        long_reset = low_edges >= 5;
      end
      low_edges = 0;
      high_edges = high_edges + 1;
    end
    apb_low_edges <= low_edges > 1000 ? 1000 : low_edges;
    apb_high_edges <= high_edges > 1000 ? 1000 : high_edges;
    apb_long_reset <= long_reset;
    held_in_reset = (low_edges >= 5) || (high_edges >= 1 && high_edges <= 5 && long_reset);

    if (apb_armed) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        fail($sformatf("apb_pready or apb_pslverr unknown: %b %b", apb_pready, apb_pslverr));
      end
      if (apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1)) begin
        fail($sformatf("apb_pready high outside an access phase (psel %b, penable %b)", apb_psel, apb_penable));
      end
      if (apb_pslverr === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1)) begin
        fail($sformatf("apb_pslverr high outside an access phase (psel %b, penable %b, pready %b)", apb_psel,
                       apb_penable, apb_pready));
      end
      if (held_in_reset && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
        fail("apb_pready or apb_pslverr high during an APB reset");
      end
      if (apb_pready === 1'b1 && apb_pwrite === 1'b0 && apb_pslverr === 1'b0 && $isunknown(apb_prdata)) begin
        fail($sformatf("apb_prdata unknown at the end of a read: %h", apb_prdata));
      end

      // The slave is in reset up to the fourth edge after any APB reset, so PREADY is low at the fifth. A
      // read of ID or APB_STATUS in its access phase there is taken and ends at the sixth.
      if (high_edges == 5 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
        fail("apb_pready or apb_pslverr high at the fifth pclk edge after presetn rose");
      end
      if (release_read_waiting) begin
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
          fail($sformatf("read of 0x%03h waiting at the fifth pclk edge after presetn rose did not end at the sixth (%b %b)",
                         apb_paddr, apb_pready, apb_pslverr));
        end
        release_reads <= release_reads + 1;
      end
    end
    release_read_waiting <= apb_armed && presetn === 1'b1 && high_edges == 5 && apb_psel === 1'b1
                            && apb_penable === 1'b1 && apb_pwrite === 1'b0 && apb_pready === 1'b0
                            && apb_paddr[11:3] == 9'd0;
  end

endmodule
