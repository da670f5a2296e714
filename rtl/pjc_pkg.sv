// Shared sizes and settings of the jitter canceller.
package pjc_pkg;

  // SIZING
  localparam int PHASE_WIDTH = 10;                 // ramp phase and rotator angle, 10 to 14
  localparam int CORDIC_STAGES = (PHASE_WIDTH + 1) / 2;
  localparam int LATENCY = 47 + CORDIC_STAGES;     // input pins to output pins, cycles

  // STREAMS
  localparam int LANES = 16;
  localparam int LANE_BITS = 40;
  localparam int SLICE_LANES = 4;
  localparam int SLICE_BITS = SLICE_LANES * LANE_BITS;
  localparam int WINDOW = 8;

  // FORMATS
  localparam int SAMPLE_WIDTH = 10;
  localparam int COEF_WIDTH = 8;
  localparam int TONE_WIDTH = 16;
  localparam int TAP_WIDTH = 16;
  localparam int PHASE_LANE_WIDTH = 24;
  localparam int SLOPE_WIDTH = 18;
  localparam int ESTIMATE_WIDTH = 16;

  // DELAY LINE
  localparam int DELAY_WORDS = 38;                 // read address trails the write address

  // SCAN
  localparam int SLICE_CHAINS = 4;
  localparam int ESTIMATOR_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = TOP_CHAINS + ESTIMATOR_CHAINS + 4 * SLICE_CHAINS;

endpackage
