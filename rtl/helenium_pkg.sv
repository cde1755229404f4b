package helenium_pkg;

  // outstanding entries, 64 to 128; 64 brings the placed block nearest
  // to its planned 114,000 cells
  localparam int ENTRIES = 64;

endpackage
