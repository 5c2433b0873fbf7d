// Cluster finder package

package macroom_pkg;

  // Sizing
  localparam int PEAKS_PER_VIEW = 3;
  localparam int PEAK_INDEX_W = $clog2(PEAKS_PER_VIEW);
  localparam int TRIPLETS = PEAKS_PER_VIEW * PEAKS_PER_VIEW * PEAKS_PER_VIEW;
  localparam int TRIPLET_INDEX_W = $clog2(TRIPLETS);

  // Strip and peak formats
  localparam int VIEWS = 3;
  localparam int LANES = 4;
  localparam int BEATS = 9;
  localparam int STRIPS = LANES * BEATS;
  localparam int RAW_W = 13;
  localparam int GAIN_W = 16;
  localparam int ENERGY_W = 16;
  localparam int CENTROID_W = 9;
  localparam int KEY_W = ENERGY_W + 2;

  // Cluster output
  localparam int SLOTS = 4;
  localparam int SEQ_W = 4;
  localparam int WORD_W = 64;

  // Window tag carried beside the data: {discard, sequence number}
  localparam int TAG_W = SEQ_W + 1;

endpackage
