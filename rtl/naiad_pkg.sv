// Naiad-RX shared definitions

package naiad_pkg;

  // Volterra kernel count, 12 to 20
  localparam int KERNELS = 12;

  // Adapted weights: every kernel but the fixed linear tap on x[n]
  localparam int ADAPTED = KERNELS - 1;

  // Frame and carrier plan
  localparam int SYMBOL_SAMPLES = 272;
  localparam int PREFIX_SAMPLES = 16;
  localparam int FFT_SAMPLES = 256;
  localparam int WINDOW_ADVANCE = 4;
  localparam int FIRST_BIN = 4;
  localparam int LAST_BIN = 127;
  localparam int PILOT_COUNT = 13;

  // RLS update positions within an even data symbol's window
  localparam int UPDATES_PER_SYMBOL = 4;

  // Delay from an even symbol's window to the window whose start takes its weights
  localparam int WEIGHT_APPLY_WINDOWS = 5;

  // Sideband carried with every sample from the correlator to the transform loader
  typedef struct packed {
    logic        in_window;
    logic        window_start;
    logic        is_data;
    logic        frame_last;
    logic [7:0]  data_index;
    logic [7:0]  window_count;
    logic [15:0] sample_index;
  } sample_tag_t;

  // Description of a symbol handed from the transform engine to later stages
  typedef struct packed {
    logic        is_data;
    logic        frame_last;
    logic [7:0]  data_index;
    logic [7:0]  window_count;
    logic [15:0] window_start_index;
  } symbol_tag_t;

  function automatic logic is_pilot(input logic [6:0] bin);
    is_pilot = (bin >= 7'd5) && (bin <= 7'd125) && ((bin - 7'd5) % 7'd10 == 7'd0);
  endfunction

endpackage
