// Shared constants and the candidate descriptor of the SSS and PBCH-DMRS detector.
package ssbd_pkg;

`ifndef SSBD_DMRS_CORRELATORS
`define SSBD_DMRS_CORRELATORS 4
`endif

  // FRAME SCHEDULE
  localparam int FRAME_CYCLES = 1152;
  localparam int SYM0_START = 0;
  localparam int SYM1_START = 384;
  localparam int SYM2_START = 640;
  localparam int SYM3_START = 896;
  localparam int SYMBOL_SAMPLES = 256;
  localparam int SYMBOL_STRIDE = 274;     // 256 samples and an 18-sample CP at 7.68 Msps
  localparam int TIMING_MAX = 458;        // last sample of symbol 3 must lie inside the 1,536-sample window

  // CAPTURE WINDOW
  localparam int WINDOW_WORDS = 768;
  localparam int WINDOW_COUNTS = 1024;
  localparam int WINDOW_BITS = 4;
  localparam int POINTER_BITS = WINDOW_BITS + 10;

  // PACKET TYPES
  localparam logic [1:0] PKT_CANDIDATE = 2'b00;
  localparam logic [1:0] PKT_CONFIG = 2'b01;
  localparam logic [1:0] RES_CANDIDATE = 2'b00;
  localparam logic [1:0] RES_STATUS = 2'b01;

  localparam int DMRS_CORRELATORS_DEFAULT = `SSBD_DMRS_CORRELATORS;

  // Candidate descriptor, with the configuration in force when the packet entered the FIFO
  typedef struct packed {
    logic [7:0]         tag;
    logic [3:0]         window;
    logic [8:0]         timing;
    logic signed [13:0] cfo;
    logic [1:0]         sector;
    logic               new_combination;
    logic               want_result;
    logic               detect_only;
    logic               half_frame;
    logic               lmax8;
    logic [2:0]         track_shift;
  } cand_t;

endpackage
