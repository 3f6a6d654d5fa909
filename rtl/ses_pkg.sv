// ============================================================================
// ses_pkg.sv  shared sizes of the sort-and-seal sender
// ============================================================================

package ses_pkg;

  // Presorter group size
  localparam int GROUP_SIZE = 8;

  // Tag and lane widths
  localparam int KEY_BITS    = 32;
  localparam int HANDLE_BITS = 32;
  localparam int TAG_BITS    = KEY_BITS + HANDLE_BITS;
  localparam int LANES       = 4;

  // Slices and destinations
  localparam int SLICES          = 8;
  localparam int DESTS_PER_SLICE = 8;
  localparam int DEST_BITS       = 6;

  // Runs and storage
  localparam int RUN_TAGS          = 128;
  localparam int BANKS             = 6;
  localparam int BANK_WORDS        = 256;
  localparam int SEGMENTS          = 48;
  localparam int SEGMENT_WORDS     = 32;
  localparam int SCRATCH_SEGMENTS  = 4;
  localparam int SLICE_QUEUE_DEPTH = 16;

  // Egress streams and link
  localparam int STREAM_ENTRIES = 6;
  localparam int LINK_CREDITS   = 64;

  // Seal monitor
  localparam int SEAL_BITS = 12;

endpackage
