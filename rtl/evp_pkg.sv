// Shared sizes of the Mitosis-EVP pipeline.
package evp_pkg;

  // LINE GEOMETRY
  localparam int COLUMNS      = 256;
  localparam int COL_W        = 8;
  localparam int LINE_W       = 30;
  localparam int PIX_W        = 12;
  localparam int CHANNELS     = 4;

  // LABELS
  localparam int LABELS       = 256;
  localparam int LABEL_W      = 8;
  localparam int MERGE_DEPTH  = 128;

  // FEATURES
  localparam int MOMENT_CHANNELS = 3;           // 3 moment channels; 4 would need a 14th macro
  localparam int FEATURE_WORDS   = 7;
  localparam int ENTRY_W         = 64 * FEATURE_WORDS;

  // Run addend widths
  localparam int RUN_AREA_W   = 9;
  localparam int RUN_SUMX_W   = 16;
  localparam int RUN_SUMX2_W  = 24;
  localparam int RUN_SUM_W    = 20;
  localparam int RUN_SUMSQ_W  = 32;

  // Entry field widths
  localparam int AREA_W       = 14;
  localparam int SUMX_W       = 22;
  localparam int MOM_W        = 30;
  localparam int SUM_W        = 26;
  localparam int SUMSQ_W      = 38;
  localparam int AREA_MAX     = (1 << AREA_W) - 1;

  // Flags, as in the entry and in record beat 0
  localparam int FLAG_LOST     = 0;
  localparam int FLAG_OVERFLOW = 1;
  localparam int FLAG_DROPPED  = 2;

  // Queues
  localparam int OP_QUEUE_DEPTH     = 32;
  localparam int ADDEND_QUEUE_DEPTH = 16;

  // Macros behind BIST, in BIST index order
  localparam int MACROS = 13;

endpackage
