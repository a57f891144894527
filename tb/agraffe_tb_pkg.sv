// ------------------------------------------------------------------
// agraffe_tb_pkg.sv: testbench script steps and array sizes
// ------------------------------------------------------------------
`timescale 1ns/1ps

package agraffe_tb_pkg;

  // ------------------------------------------------------------------
  // Test case files
  // ------------------------------------------------------------------
  localparam int SCRIPT_WORDS        = 16384;
  localparam int ADC_WORDS           = 16384;
  localparam int OUTPUT_WORDS        = 16384;
  localparam int SCRIPT_HEADER_WORDS = 12;
  localparam logic [31:0] SCRIPT_MAGIC = 32'hA6FF_0001;

  // ------------------------------------------------------------------
  // Script steps, opcode in bits 31:24 and argument in bits 23:0
  // ------------------------------------------------------------------
  localparam int OP_WAIT_SAMPLE    = 'h01;
  localparam int OP_WAIT_CYCLES    = 'h02;
  localparam int OP_SEND           = 'h03;
  localparam int OP_WAIT_SENT      = 'h04;
  localparam int OP_EXPECT         = 'h05;
  localparam int OP_RULE           = 'h06;
  localparam int OP_RESET_RULE     = 'h07;
  localparam int OP_READY          = 'h08;
  localparam int OP_DSP_RESET      = 'h09;
  localparam int OP_ADC_RESET      = 'h0A;
  localparam int OP_LOCK           = 'h0B;
  localparam int OP_EXPECT_STALL   = 'h0C;
  localparam int OP_THROUGHPUT     = 'h0D;
  localparam int OP_WAIT_RESPONSES = 'h0E;
  localparam int OP_RELEASE_DSP    = 'h0F;
  localparam int OP_RELEASE_ADC    = 'h10;
  localparam int OP_SEND_TIMED     = 'h11;
  localparam int OP_REPEAT_I_HALF  = 'h12;
  localparam int OP_FRAME_STOP     = 'h13;
  localparam int OP_PHASE_STEP     = 'h14;
  localparam int OP_TEST_SESSION   = 'h15;
  localparam int OP_END            = 'hFF;

  // ------------------------------------------------------------------
  // Response ready patterns
  // ------------------------------------------------------------------
  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  // ------------------------------------------------------------------
  // Response streams after a dsp reset
  // ------------------------------------------------------------------
  localparam int STREAMS      = 8;
  localparam int AWAIT_NONE   = 0;
  localparam int AWAIT_FILLER = 1;
  localparam int AWAIT_NOTICE = 2;

  // ------------------------------------------------------------------
  // Timing
  // ------------------------------------------------------------------
  localparam real INPUT_DELAY_NS      = 1.0;
  localparam int  HOP_SAMPLES         = 128;
  localparam int  RESET_ACCEPT_LIMIT  = 64;
  localparam int  MAX_REPORTED_ERRORS = 20;
  localparam int  QUIET_AFTER_RELEASE = 1000;

endpackage
