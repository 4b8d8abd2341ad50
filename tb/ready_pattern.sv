// Ready pattern generator

`timescale 1ns / 1ps

module ready_pattern
  import naiad_tb_pkg::*;
(
  input  logic        clk,
  input  ready_mode_t mode,
  input  int unsigned count,
  input  int unsigned generation,
  input  logic [31:0] seed,
  output logic        ready
);

  logic [31:0] lfsr;
  int unsigned phase;
  int unsigned seen_generation;
  logic        seeded;

  initial begin
    ready = 1'b1;
    lfsr = 32'h1;
    phase = 0;
    seen_generation = 0;
    seeded = 1'b0;
  end

  // Step a Galois LFSR sixteen times, so that cycles are nearly independent
  function automatic logic [31:0] advance(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    for (int step = 0; step < 16; step++) begin
      next = next[0] ? (next >> 1) ^ 32'h8020_0003 : next >> 1;
    end
    return next;
  endfunction

  // Change at the falling edge, away from the sampling one
  always @(negedge clk) begin
    logic [31:0] state;
    state = seeded ? lfsr : ((seed == 0) ? 32'h1 : seed);
    state = advance(state);
    lfsr <= state;
    seeded <= 1'b1;

    // Restart the pattern at every new command
    if (generation != seen_generation) begin
      seen_generation <= generation;
      phase <= 1;
      case (mode)
        READY_EVERY: ready <= 1'b1;
        READY_RANDOM: ready <= (state % 100) < count;
        READY_STALL: ready <= count == 0;
        default: ready <= 1'b1;
      endcase
    end else begin
      phase <= phase + 1;
      case (mode)
        READY_EVERY: ready <= count <= 1 || (phase % count) == 0;
        READY_RANDOM: ready <= (state % 100) < count;
        READY_STALL: ready <= phase >= count;
        default: ready <= 1'b1;
      endcase
    end
  end

endmodule
