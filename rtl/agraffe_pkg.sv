// ------------------------------------------------------------------
// agraffe_pkg.sv: frame schedule, latencies and address map
// ------------------------------------------------------------------
package agraffe_pkg;

  // ------------------------------------------------------------------
  // Frame
  // ------------------------------------------------------------------
  localparam int FRAME_CYCLES = 512;

  // ------------------------------------------------------------------
  // Unit latencies, in clk_dsp cycles
  // ------------------------------------------------------------------
  localparam int CAPTURE_LATENCY = 3;
  localparam int CHANNEL_LATENCY = 6;
  localparam int WINDOW_LATENCY = 4;
  localparam int FFT_LATENCY = 284;
  localparam int SPECTRUM_READ_LATENCY = 3;
  localparam int EXCISION_LATENCY = 6;

  // forward sample 0 at the FFT input, as a function of the channel count
  function automatic int fft_input_cycle(input int channels);
    return CAPTURE_LATENCY + CHANNEL_LATENCY * channels + WINDOW_LATENCY;
  endfunction

  // spectrum read of block k starts in frame k+1 at this cycle
  function automatic int spectrum_read_cycle(input int channels);
    return fft_input_cycle(channels) + 256 - EXCISION_LATENCY - SPECTRUM_READ_LATENCY;
  endfunction

  // ------------------------------------------------------------------
  // Register address map, unit select in address bits 15:12
  // ------------------------------------------------------------------
  localparam logic [3:0] UNIT_COMMAND = 4'h0;
  localparam logic [3:0] UNIT_CAPTURE = 4'h1;
  localparam logic [3:0] UNIT_EXCISION = 4'h2;
  localparam logic [3:0] UNIT_OUTPUT = 4'h3;
  localparam logic [3:0] UNIT_CHANNEL0 = 4'h4;

endpackage
