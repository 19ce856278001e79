// Sizes, register map and fixed constants of the fair dropping engine.
package afd_pkg;

  // SIZING
  localparam int QUEUES_PER_PORT = 16;                // 8 to 16
  localparam int PORTS = 4;
  localparam int QUEUES = PORTS * QUEUES_PER_PORT;    // active loops
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int SCAN_CHAINS = 16;                    // top-level chains, last one on mgmt_clk
  localparam int PARTITION_SCAN_CHAINS = 4;

  // DESCRIPTOR AND VERDICT
  localparam int TUPLE_BITS = 104;
  localparam int LENGTH_BITS = 14;
  localparam int QUEUE_BITS = 4;
  localparam int HANDLE_BITS = 16;
  localparam int RANDOM_BITS = 16;
  localparam int EPOCH_BITS = 12;
  localparam int SHARE_BITS = 24;
  localparam int DEPTH_BITS = 20;
  localparam int GLOBAL_QUEUE_BITS = 6;

  // FLOW-TABLE WORD
  localparam int TAG_BITS = 27;
  localparam int COUNTER_BITS = 24;
  localparam int SET_BITS = 8;
  localparam int STALE_LAG = 24;                      // lag at which a way is stale
  localparam int AGE_PERIOD_BITS = 10;                // set ages count periods of 1,024 epochs
  localparam int AGE_GROUP_SETS = 16;                 // sets behind one clock gate
  localparam int WORD_TAG_LSB = 0;
  localparam int WORD_COUNTER_LSB = 27;
  localparam int WORD_EPOCH_LSB = 51;
  localparam int WORD_VALID = 63;

  // HASH POLYNOMIALS (MSB first, zero initial value, no final inversion)
  localparam logic [7:0] SET_CRC_POLY = 8'h07;
  localparam logic [31:0] TAG_CRC_POLY = 32'h04C1_1DB7;

  // LFSRS (Galois, shift left, 16 steps per descriptor)
  localparam logic [31:0] SAMPLE_LFSR_POLY = 32'h0040_0007;   // x^32 + x^22 + x^2 + x + 1
  localparam logic [31:0] RANDOM_LFSR_POLY = 32'h4600_0001;   // x^32 + x^30 + x^26 + x^25 + 1
  localparam logic [31:0] SAMPLE_SEED_RESET [PORTS] = '{32'h1357_9BDF, 32'h2468_ACE1, 32'h0F1E_2D3C, 32'h4B5A_6978};
  localparam logic [31:0] RANDOM_SEED_RESET [PORTS] = '{32'h9E37_79B9, 32'h7F4A_7C15, 32'h85EB_CA6B, 32'hC2B2_AE35};

  // DIVIDER
  localparam int QUOTIENT_BITS = 16;
  localparam int DIVIDER_STAGES = 8;

  // FAIR-SHARE LOOP WORD {share, previous depth, fraction}
  localparam int FRACTION_BITS = 20;
  localparam int GAIN_BITS = 16;
  localparam int LOOP_SHARE_LSB = 40;
  localparam int LOOP_DEPTH_LSB = 20;

  // LATENCIES IN CLK CYCLES
  localparam int VERDICT_LATENCY = 18;                // descriptor pin sample to verdict pin
  localparam int FAIR_BROADCAST_DELAY = 6;            // loop read to fs_valid at afd_fair

  // REGISTER MAP (word addresses on the register port)
  localparam logic [15:0] TOP_BASE = 16'h0000;
  localparam logic [15:0] PORT_BASE = 16'h1000;       // port p at PORT_BASE + p * 16'h1000
  localparam logic [15:0] FAIR_BASE = 16'h5000;

  localparam logic [11:0] TOP_ID = 12'h000;
  localparam logic [11:0] TOP_EPOCH_CYCLES = 12'h001;
  localparam logic [11:0] TOP_EPOCH = 12'h002;
  localparam logic [11:0] TOP_SAMPLE_PROBABILITY = 12'h003;
  localparam logic [11:0] TOP_SAMPLE_SEED = 12'h004;  // + port
  localparam logic [11:0] TOP_RANDOM_SEED = 12'h008;  // + port
  localparam logic [11:0] TOP_VERDICTS = 12'h010;     // + port
  localparam logic [11:0] TOP_DROPS = 12'h014;        // + port

  localparam logic [11:0] PORT_STATUS = 12'h000;
  localparam logic [11:0] PORT_SCRUB_POSITION = 12'h004;   // + way
  localparam logic [11:0] PORT_PROTOCOL_ERRORS = 12'h008;
  localparam logic [11:0] PORT_QUEUE_ERRORS = 12'h009;
  localparam logic [11:0] PORT_FAIR_SHARE = 12'h100;       // + queue
  localparam logic [11:0] PORT_PACKETS = 12'h200;          // + queue
  localparam logic [11:0] PORT_DROPS = 12'h300;            // + queue

  localparam logic [11:0] FAIR_CONTROL = 12'h000;
  localparam logic [11:0] FAIR_LOOP_CYCLES = 12'h001;
  localparam logic [11:0] FAIR_KI = 12'h002;
  localparam logic [11:0] FAIR_KP = 12'h003;
  localparam logic [11:0] FAIR_SHARE_MIN = 12'h004;
  localparam logic [11:0] FAIR_SHARE_MAX = 12'h005;
  localparam logic [11:0] FAIR_STATUS = 12'h006;
  localparam logic [11:0] FAIR_TARGET = 12'h100;           // + global queue
  localparam logic [11:0] FAIR_DEPTH = 12'h200;            // + global queue
  localparam logic [11:0] FAIR_LOOP_SHARE = 12'h300;       // + global queue
  localparam logic [11:0] FAIR_LOOP_PREVIOUS = 12'h400;    // + global queue

  // RESET VALUES
  localparam logic [23:0] EPOCH_CYCLES_RESET = 24'd4096;
  localparam logic [23:0] EPOCH_CYCLES_MIN = 24'd1024;
  localparam logic [15:0] SAMPLE_PROBABILITY_RESET = 16'h0400;
  localparam logic [15:0] LOOP_CYCLES_RESET = 16'd256;
  localparam logic [15:0] LOOP_CYCLES_MIN = 16'd128;
  localparam logic [23:0] SHARE_MAX_RESET = 24'hFF_FFFF;
  localparam logic [31:0] ID_VALUE = {16'hAFD0, 8'h01, 8'(QUEUES_PER_PORT)};

endpackage
