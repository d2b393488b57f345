package qrd_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int ENGINES = LANES / 4;
  localparam int TONE_INTERVAL = 32 / ENGINES;
  localparam int GROUP_SLOT = 16;

  // storage
  localparam int RESULT_SLOTS = 128;
  localparam int WORDS_PER_TONE = 16;
  localparam int BANK_TONES = 256;

  // word widths
  localparam int X_WIDTH = 20;
  localparam int U_WIDTH = 18;
  localparam int D_WIDTH = 21;
  localparam int L_WIDTH = 23;
  localparam int S_WIDTH = 40;
  localparam int Y_WIDTH = 17;
  localparam int E_WIDTH = 6;
  localparam int Q_WIDTH = 20;
  localparam int P_WIDTH = 18;
  localparam int PG_WIDTH = 22;

  // round(sqrt(2) 2^16), turns the root of w = abs(z)^2 into 1/sqrt(w / 2)
  localparam int SQRT2_Q16 = 92682;

  // unit latencies in cycles, read by the schedule generator
  localparam int SUMSQ_LATENCY = 3;
  localparam int ROOT_LATENCY = 7;
  localparam int PHASE_LATENCY = 6;
  localparam int VECTOR_LATENCY = 3;
  localparam int LANE_LATENCY = 4;
  localparam int TREE_LATENCY = 1;

  // copies of the sequencer's phase register, one set an engine
  localparam int COPY_FIELDS = 0;
  localparam int COPY_SUMSQ = 1;
  localparam int COPY_ROOT = 2;
  localparam int COPY_PHASE = 3;
  localparam int COPY_VECTOR = 4;
  localparam int COPY_TREE = 5;
  localparam int COPY_WORDS = 6;
  localparam int COPY_LANE = 7;
  localparam int PHASE_COPIES = COPY_LANE + 4;

  // bus tags
  localparam int IN_TAG_WIDTH = 14;
  localparam int OUT_TAG_WIDTH = 11;
  localparam int FT_WIDTH = 143;

endpackage
