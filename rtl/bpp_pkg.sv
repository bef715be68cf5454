// Bauchite-BPP package

package bpp_pkg;

  // sizing
  parameter int BIN_LANES = 1;

  // number formats
  localparam int SAMPLE_W   = 8;
  localparam int SPECTRUM_W = 16;
  localparam int ESTIMATE_W = 20;
  localparam int PREAMBLE_W = 8;
  localparam int PHASOR_W   = 16;
  localparam int TAP_W      = 12;
  localparam int TAG_W      = 5;

  // sizes
  localparam int FFT_POINTS  = 512;
  localparam int BEATS       = 256;
  localparam int BLOCKS      = 7;
  localparam int SCAN_CHAINS = 17;

  // bit-reversed pair index
  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      bitrev8[i] = value[7 - i];
    end
  endfunction

endpackage
