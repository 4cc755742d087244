package rpd_pkg;

  // sample time: 48 integer and 40 fraction bits of 160 ns
  localparam int TIME_INT  = 48;
  localparam int TIME_FRAC = 40;
  localparam int TIME_W    = TIME_INT + TIME_FRAC;
  localparam int RATIO_W   = 40;

  localparam logic [RATIO_W-1:0] RATIO_NOMINAL = 40'h40_0000_0000;

  localparam int PORTS          = 4;
  localparam int SAMPLE_W       = 16;

  localparam int QUEUE_WORDS    = 6656;
  localparam int QUEUE_ADDR_W   = 13;
  localparam int DESC_ENTRIES   = 128;
  localparam int MAX_BURST      = 368;

  localparam int SLOTS_PER_CAPTURE = 25000;
  localparam int SAMPLES_PER_SECOND = 6250000;

  typedef logic [TIME_W-1:0]  stime_t;
  typedef logic [RATIO_W-1:0] ratio_t;

  typedef struct packed {
    logic signed [SAMPLE_W-1:0] i;
    logic signed [SAMPLE_W-1:0] q;
  } iq_t;

endpackage
